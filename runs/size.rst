=====================================
Size by unit and transform length
=====================================

The flat synthesis of the frozen RTL gives 59,442 cells, 16,809 of them
registers, and 9,599 um2 of cell area, with the nine memories apart. The
routed layout of run 3 holds 69,028 placed cells, 1.161 times as many, the rest
being clock tree, hold and repair buffers. The plan estimated about 52,000
placed cells. This record splits the synthesized count by unit, derives the
counts that a 128-point and a 512-point transform would give, and compares
each with the estimate. ``FFT_LEN`` stays at 256.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Figures
   * - flat synthesis
     - ``make synth`` (``THREADS=4``, own build folder)
     - 59,442 cells, 16,809 registers, 9,599.4 um2; the netlist is byte for
       byte that of run 3
   * - units kept
     - ``make unit-sizes``, first pass (``units``)
     - per-unit table below, 59,949 cells
   * - units and FFT stages kept
     - ``make unit-sizes``, second pass (``stages``)
     - per-stage figures below, 61,294 cells

All three ran at 4 threads on commit ``3def962`` (RTL and synthesis script
unchanged since ``eac9c23``), the last two with ``tools/unit_sizes.tcl`` as
added with this record. That script runs the flow's synthesis script
unchanged and only keeps the hierarchy of the units, or of the units and the
FFT stages, so the libraries, the cells kept out, the register policy and
the constraints are those of the flat run. It writes
``unit_sizes/units/unit_sizes.txt`` and ``unit_sizes/stages/unit_sizes.txt``
in the build folder, one line an instance.

Units at 256
============

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Share
     - Registers
     - Clock gates
     - Cell area (um2)
     - Macros
   * - ``u_hold``
     - 47
     - 0.1%
     - 21
     - 1
     - 7.6
     -
   * - ``u_inbuf``
     - 1,085
     - 1.8%
     - 401
     - 46
     - 184.0
     - 1
   * - ``u_fwd_fft``
     - 13,995
     - 23.3%
     - 4,275
     - 155
     - 2,316.0
     - 1
   * - ``u_weight_banks``
     - 206
     - 0.3%
     - 130
     - 1
     - 48.3
     - 2
   * - ``u_weighting``
     - 2,411
     - 4.0%
     - 394
     - 5
     - 338.2
     -
   * - ``u_inv_fft``
     - 13,706
     - 22.9%
     - 4,252
     - 155
     - 2,290.8
     - 1
   * - ``u_slicer``
     - 333
     - 0.6%
     - 111
     - 15
     - 53.8
     -
   * - ``u_trk_fft``
     - 11,372
     - 19.0%
     - 3,170
     - 281
     - 1,829.7
     -
   * - ``u_spec_store``
     - 386
     - 0.6%
     - 166
     - 12
     - 71.0
     - 2
   * - ``u_estimator``
     - 7,211
     - 12.0%
     - 1,509
     - 17
     - 1,069.9
     - 2
   * - ``u_weight_calc``
     - 7,301
     - 12.2%
     - 1,764
     - 9
     - 1,117.4
     -
   * - ``u_core_regs``
     - 534
     - 0.9%
     - 198
     - 30
     - 84.7
     -
   * - ``u_monitor``
     - 368
     - 0.6%
     - 141
     - 22
     - 67.9
     -
   * - ``u_ring_node``
     - 943
     - 1.6%
     - 274
     - 15
     - 145.4
     -
   * - top level (reset registers, ring clock multiplexer)
     - 51
     - 0.1%
     - 3
     - 0
     - 4.5
     -
   * - sum, units kept
     - 59,949
     -
     - 16,809
     - 764
     - 9,629.3
     - 9
   * - flat synthesis
     - 59,442
     -
     - 16,809
     - 764
     - 9,599.4
     - 9

The three transforms hold 65% of the cells, and the estimator and the weight
calculator another 24%.

The registers agree unit by unit: the flat netlist keeps the register names,
and counting its flops by instance prefix gives the same 15 figures. The 764
clock gates agree in total. The flat netlist leaves the 290 gates that
synthesis inferred at the top level, while the run with kept units puts
them in their units. The kept run has 507 more cells (0.85%) and 29.9 um2
more area (0.3%). Of these, 446 are inverters, and the remaining 61 are a
different mix of complex gates. The flops (``DFFHQN``) have an inverted
output only, so a register that drives a unit's output port needs an
inverter inside the unit, which flat synthesis folds into the logic that
reads it. The kept netlist has 555 inverters between a flop and an output
port of its unit. The per-unit figures are therefore a little high for
units with many registered outputs (``u_core_regs`` has 160 such
inverters), and their sum is 0.85% over the flat count.

FFT stages at 256
=================

The second pass also keeps the butterflies, delay lines and twiddle units
inside the transforms. Its further borders add 1,345 cells (61,294 in all),
so these figures serve for the differences between lengths, and the
derivation adds those differences to the flat count.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Registers
     - Cell area (um2)
   * - BF I stage, 12 bits, span 2 or more (mean of 10)
     - 448 (443 to 453)
     - 98
     - 60.5
   * - BF II stage, 12 bits (mean of 8)
     - 614 (610 to 622)
     - 100 or 101
     - 78.3
   * - span-1 stage (forward, inverse, tracking)
     - 447, 395, 453
     - 71, 72, 71
     - 58.9, 52.7, 59.3
   * - tracking stages 1 and 2 (2-bit and 3-bit data)
     - 108, 222
     - 29, 46
     - 16.2, 29.5
   * - memory delay of 128, wrapper logic
     - 117
     - 55
     - 22.7
   * - register ring, 62 x 24 bits (forward, inverse)
     - 2,505, 2,477
     - 1,518
     - 576.6, 574.8
   * - register ring, 30 x 24 bits (three transforms)
     - 1,248 to 1,250
     - 749
     - 283.5 to 283.7
   * - register ring, 14 x 24 bits
     - 625 to 627
     - 364
     - 138.3 to 138.7
   * - register ring, 6 x 24 bits
     - 294 to 297
     - 171
     - 64.2 to 64.3
   * - register ring, 126 x 2 bits (tracking)
     - 829
     - 261
     - 153.2
   * - register ring, 62 x 6 bits (tracking)
     - 792
     - 384
     - 167.3
   * - shift register, 3 x 24 and 1 x 24 bits
     - 144, 48
     - 72, 24
     - 24.1, 8.0
   * - twiddle unit, level 256 (forward, inverse)
     - 2,023, 2,063
     - 181
     - 251.1 (mean)
   * - twiddle unit, level 64 (forward, inverse, tracking)
     - 1,579, 1,634, 1,596
     - 181
     - 211.2 (mean of the first two)
   * - twiddle unit, level 16 (forward, inverse, tracking)
     - 1,467, 1,455, 1,450
     - 181
     - 197.1 (mean of the first two)
   * - twiddle unit, level 256, 3-bit data (tracking)
     - 1,221
     - 127
     - 141.9

In the forward transform the three twiddle units hold 35% of the cells, the
register rings 33% and the eight butterflies 29%. The inverse transform's
last stage (span 128, 343 cells) is left out of the BF I mean, because the
slicer never reads the imaginary part of its output.

A register ring of ``E`` entries of ``W`` bits holds exactly ``E W + W +
ceil(log2 E)`` registers. Its cells fit ``1.51 E W + 2.95 E + 69`` by least
squares over the 13 rings, within 21 cells of each, and its area
``0.364 E W + 0.402 E + 9.8`` um2. A twiddle unit has 181 registers at any
level (its table is logic). Its cells are 1,461, 1,607 and 2,043 at levels
16, 64 and 256 (mean of the forward and inverse units), which is 3.04 cells
a table entry from 16 to 64 and 2.27 from 64 to 256. Levels in between are
taken on these lines, level 8 on the first and level 512 on the second
extended: 1,437 at 8, 1,510 at 32, 1,752 at 128 and 2,624 at 512.

Structure at 128 and 512
========================

``FFT_LEN`` is not a parameter of the RTL. The stage list of each
transform, the 9-bit frame counters, the twiddle tables and the memory
wrappers are written for 256, so no synthesis at 128 or 512 was run and the
counts below are derived. The derivation keeps the RTL's own rules: a span
of 128 or more is a two-port memory holding two values a word, spans of 8 to
64 are register rings, and spans of 1 to 4 are shift registers. The tracking
transform keeps its 2-bit and 6-bit lines in its first two stages as rings.
An odd number of stages ends with a lone BF I stage, and a twiddle unit
follows every second stage. Data widths stay as at 256. The estimator, the
weight calculator, the weighting, the slicer and the control units keep
their logic. Only their counters and addresses change by one bit.

.. list-table::
   :header-rows: 1

   * - Item
     - 128
     - 256
     - 512
   * - butterfly stages (BF I + BF II)
     - 7 (4 + 3)
     - 8 (4 + 4)
     - 9 (5 + 4)
   * - forward and inverse delay lines, each
     - rings 62, 30, 14, 6; shift 3, 1
     - memory 128; rings 62, 30, 14, 6; shift 3, 1
     - memories 256, 128; rings 62, 30, 14, 6; shift 3, 1
   * - tracking delay lines
     - rings 62 x 2, 30 x 6, 14, 6; shift 3, 1
     - rings 126 x 2, 62 x 6, 30, 14, 6; shift 3, 1
     - rings 254 x 2, 126 x 6, 62, 30, 14, 6; shift 3, 1
   * - twiddle levels, each transform
     - 128, 32, 8
     - 256, 64, 16
     - 512, 128, 32, 8

.. list-table:: Memories (words x bits)
   :header-rows: 1

   * - Memory
     - 128
     - 256
     - 512
   * - input buffer, two-port
     - 64 x 64
     - 128 x 64
     - 256 x 64, which the platform lacks
   * - forward and inverse delay, two-port, each
     - none
     - 64 x 64
     - 128 x 64 and 64 x 64
   * - spectrum store, single-port, two
     - 128 x 64
     - 256 x 64
     - 512 x 64, which the platform lacks
   * - estimate ``H``, two-port
     - 64 x 64
     - 128 x 64
     - 256 x 64, which the platform lacks
   * - weight banks, two-port, two
     - 64 x 64
     - 128 x 64
     - 256 x 64, which the platform lacks
   * - reference ``R``, single-port
     - 128 x 32, which the platform lacks (a 256 x 32 half used)
     - 256 x 32
     - 512 x 32, which the platform lacks
   * - macros
     - 7
     - 9
     - 11

Note that at 128 every register ring of 256 stays in the forward and inverse
transforms: the span that goes is the 128 one, which is a memory.

Derivation
==========

Each line adds to or takes from the flat count at 256. Ring figures at other
sizes come from the fit, twiddle figures from the lines above.

.. list-table:: 128 points
   :header-rows: 1

   * - Change
     - Cells
     - Registers
   * - forward or inverse: memory delay of 128 gone
     - -117
     - -55
   * - forward or inverse: one BF II stage fewer
     - -614
     - -100
   * - forward or inverse: twiddle levels 256, 64, 16 to 128, 32, 8
     - -291 - 97 - 24 = -412
     - 0
   * - forward or inverse, each
     - -1,143
     - -155
   * - tracking: ring 126 x 2 to 62 x 2 (829 to 439)
     - -390
     - -129
   * - tracking: ring 62 x 6 to 30 x 6 (792 to 429)
     - -363
     - -193
   * - tracking: ring 30 x 24 gone
     - -1,248
     - -749
   * - tracking: one BF II stage fewer
     - -614
     - -100
   * - tracking: twiddle levels as above
     - -412
     - 0
   * - tracking
     - -3,027
     - -1,171
   * - block, ``2 x (-1,143) - 3,027``
     - -5,313
     - -1,481

.. list-table:: 512 points
   :header-rows: 1

   * - Change
     - Cells
     - Registers
   * - forward or inverse: memory delay of 256 added
     - +117
     - +55
   * - forward or inverse: one BF I stage more
     - +448
     - +98
   * - forward or inverse: twiddle levels 256, 64, 16 to 512, 128, 32
     - +581 + 145 + 49 = +775
     - 0
   * - forward or inverse: twiddle unit of level 8 added
     - +1,437
     - +181
   * - forward or inverse, each
     - +2,777
     - +334
   * - tracking: ring 126 x 2 to 254 x 2 (829 to 1,585)
     - +756
     - +257
   * - tracking: ring 62 x 6 to 126 x 6 (792 to 1,581)
     - +789
     - +385
   * - tracking: ring 62 x 24 added (mean of the forward and inverse ones)
     - +2,491
     - +1,518
   * - tracking: one BF I stage more
     - +448
     - +98
   * - tracking: twiddle levels and the level-8 unit as above
     - +2,212
     - +181
   * - tracking
     - +6,696
     - +2,439
   * - block, ``2 x 2,777 + 6,696``
     - +12,250
     - +3,107

Comparison with the estimate
============================

Placed counts are the synthesized ones times 69,028 / 59,442 = 1.161, the
ratio of the routed layout of run 3. The estimate of 52,000 placed cells
corresponds to 44,780 synthesized cells at that ratio.

.. list-table::
   :header-rows: 1

   * - Length
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Placed cells
     - Against 52,000
   * - 128 (derived)
     - 54,129
     - 15,328
     - 8,767
     - about 62,900
     - +21%
   * - 256 (flat synthesis, run 3 layout)
     - 59,442
     - 16,809
     - 9,599
     - 69,028
     - +33%
   * - 512 (derived)
     - 71,692
     - 19,916
     - 11,512
     - about 83,300
     - +60%

The areas at 128 and 512 are derived the same way from the area columns
(-832 and +1,912 um2). A 128-point transform would remove 9% of the cells
and would still exceed the estimate by a fifth. The figure of about 36,000
cells that the placement record gave for 128 is not borne out. The
transform length stays at 256.

Open points
===========

- No synthesis ran at 128 or 512, since the length is not a parameter of
  the RTL.
- Twiddle tables of levels 8, 32, 128 and 512 were not synthesized. Their
  sizes come from straight lines through the three measured levels, and
  level 512 lies beyond them.
- Some 60 frame counters, pointers and addresses gain or lose one bit at
  the other lengths. A few hundred cells, left out.
- At 512 the one more BF I stage doubles the gain, so the 12-bit data would
  have half its headroom. Wider data were not counted.
- The part figures come from the run with the most borders, which is 3.1%
  above the flat count. The differences carry that offset.
- The placed-to-synthesized ratio of run 3 is assumed at every length.
  The hold buffers of the scan links, some 5,800 cells at 256, follow the
  register count rather than the cell count.
