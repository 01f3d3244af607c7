=================
Integration notes
=================

The equalizer is a flat hard block with nine SRAM macros inside. It sits in
the receiver strip with its north edge against the front end's digital
section and its south edge against the demodulator. This page lists what the
chip needs to provide and what it can rely on. Ports and registers are in
the interface description, and the processing in the specification.

Conditions on the neighbours
============================

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Condition
   * - front end
     - One ``smp_sync`` per packet, on a preamble sample at least 64
       samples after the start of the preamble.
       At least ``192 (M + 2) + 64`` preamble samples follow it. Every
       sample of a packet arrives within 600 ``clk`` cycles of the sample
       192 before it. At most one sample a cycle, never throttled.
   * - front end
     - ``CTRL.main_delay`` is set before the packet to the delay of the
       strongest path relative to the sync sample, from the acquisition.
   * - demodulator
     - Accepts every value marked by ``soft_valid``. Keeps ``soft_ready``
       high in at least 700 of every 1,000 consecutive cycles, with no low
       run longer than 200 cycles.
   * - ring master
     - Sends six-byte packets with at least one idle cycle between them.
       Polls ``REF_CTRL.busy``, and while it is set starts no reference
       access and writes no ``REF_ADDR``. Writes the reference spectrum
       before the packet that uses it, and the configuration at least 13
       ring cycles before that packet's sync.

Clocks and resets
=================

``clk`` runs at 0.888 ns and ``ring_clk`` at 10 ns, asynchronous to each
other. Both resets are synchronous to their clocks and active low. Each
domain can be reset alone, with the outcomes listed in the specification
(Reset of one domain). ``rst_n`` must be low for at least four cycles of
``clk``, and ``ring_rst_n`` for at least four cycles of ``ring_clk``.
After power-up the first packet must start at least 20 ring cycles after
both resets have ended, since the core's copy of the configuration is
loaded only by the ring.

``clk`` enters on the west edge and reaches the registers through the
block's own trunk and tree. The chip balances its clock to the block with
these insertion delays of release 1.5, from the ``clk`` pin to the
register and memory clock pins, with extracted wires (run 12, its final
layout, ``make eco-clock-skew`` in ``make mends-checks``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - SS
     - 299.1
     - 318.6
     - 331.8
   * - TT
     - 227.6
     - 243.7
     - 253.3
   * - FF
     - 186.6
     - 200.7
     - 208.1

The port budgets below count from the mean.

Test
====

``test_mode`` is 0 in functional operation. In test it is 1, the ring domain
runs on ``clk``, and the 16 scan chains shift with ``scan_en`` high at up to
100 MHz (the ``shift`` mode's 10 ns period). ``scan_en`` must be low in
functional operation. The chains run from ``scan_in[i]`` to
``scan_out[i]``, 17,229 flops in chains of 1,076 to 1,077 in release 1.5
(run 12), each inverting once a flop, since the scan flop has only an
inverted output. Each chain flushed on release 1.5's final netlist
(``make scan-sim``, in ``make mends-checks``). The spare
flops are not in any chain.

Timing at the boundary
======================

Port delays are counted from the mean clock arrival at the block's
registers. The block samples every input in a register at its pin and
drives every output from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Clock
   * - ``smp_*``
     - 310 ps input delay
     - ``clk``
   * - ``soft_ready``
     - 400 ps input delay
     - ``clk``
   * - ``soft_data``, ``soft_valid``, ``soft_first``
     - 355 ps output delay
     - ``clk``
   * - ``ring_in``, ``ring_in_frame``
     - 4.5 ns input delay
     - ``ring_clk``
   * - ``ring_out``, ``ring_out_frame``
     - 4.5 ns output delay
     - ``ring_clk``

Power
=====

From release 1.4 the block's supply pins are its M9 straps (126 of each
net in release 1.5), VDD and VSS in turn, 0.75 um wide and 2.5 um apart
for each net, running the height of the block, and its supply uses M8 and
M9 alone below the chip's metal
(releases 1.0 to 1.3.1 have 3.2 um straps at a 10 um pitch and supply
risers on M7). The chip must feed them from power bumps at a pitch of
40 um or less for each supply, as the sign-off's drop analysis assumes:

.. list-table:: Bumps that the drop assumes (block coordinates)
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Feed point
   * - VDD
     - 9.16 + 40k, k = 0 to 7
     - 10, 50
     - on the bump, on a VDD strap
   * - VSS
     - 34.16 + 40k, k = 0 to 7
     - 30, 70
     - on the VSS strap 0.626 um east of the bump

Each bump feeds one point of its net's M9, the one nearest to it
(``signoff/fde_grid_bumps.toml``, the same points in release 1.5's final
DEF, run 12, and in release 1.4's, run 11). The array is an assumption of this
block until the chip's bump plan confirms it. Denser bumps, or a bump
column nearer the east end (the last VDD column lies 30.5 um from it),
lower the drop.

For the chip's power budget, release 1.5 draws 56.15 mW at TT at line
rate (its sign-off, run 12), measured on the workload run from 47,640 to
67,390 ns (every block start and soft value of three back-to-back
packets, blocks every 448.9 cycles against 432.7 at line rate;
specification, Power workload). Its idle and whole-run power were not
measured. Release 1.3, whose logic differs from release 1.5's only by
the two mends, draws 22.91 mW idle, configured and without samples, with
the ring writing the reference memory (5,000 to 45,000 ns), of which
18 mW is the fixed 2 mW counted for each macro, and 32.66 mW over the
whole workload run. The memories' power rests on typical-only views and
is an estimate.

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Release
     - Line rate
     - Idle
     - Whole workload run
   * - 1.5
     - 56.15
     - not run
     - not run
   * - 1.4
     - 56.05
     - not run
     - not run
   * - 1.3
     - 56.19
     - 22.91
     - 32.66
   * - 1.2
     - 64.39
     - 22.97
     - 35.06
   * - 1.1
     - 95.00
     - 85.30
     - 87.75
   * - 1.0
     - 95.90
     - 85.66
     - 88.3

The 3% is the block's own share of the static drop: from the feed points
on its M9 straps to the cells, at the workload's power with 2 mW counted
for each macro. The chip's drop from its supply to the bumps (package,
bumps and any redistribution) comes on top, so a chip budget of, for
example, 5% leaves 2% for the levels above the block. The block's measured
drop is in the sign-off record (run 4; release 1.2: run 7; release 1.3 at
line rate: run 9, 1.23% VDD and 0.76% VSS; release 1.4 at line rate, on
the grid of M8 and M9: run 11, 2.04% VDD and 2.29% VSS; release 1.5:
run 12, 2.05% VDD and 2.29% VSS, worst at the memories
``u_inv_fft/u_delay128/u_ram/u_macro`` and
``u_fwd_fft/u_delay128/u_ram/u_macro``). The block does not judge current
density and the kit gives no limit for it; the highest currents at line
rate are in the run record *Power grid on M8 and M9, fourth attempt*.

Spare cells
===========

The block holds 24 groups of spare cells for metal-only changes, twelve
along the middle of each half of the strip at a pitch of 26.3 um (run 4:
288 cells, 37.8 um2). Each group has two ``INVx2``, two ``BUFx4``, two
``NAND2x1``, two ``NOR2x1``, one ``AO22x1`` and two ``SDFHx1``, all LVT
in release 1.0 and all RVT in release 1.1, and a ``TIELOx1`` that ties
every input low. Their instances are named
``spare_south_N_*`` and ``spare_north_N_*``. The outputs are open, the spare
flops are clocked by ``clk`` with ``D``, ``SI`` and ``SE`` tied low, and
none is in a scan chain. A change reconnects the inputs from the tie net
to the new logic.

Hand-off views
==============

The release handed over is release 1.5. ``make mends-handoff`` writes its
views under ``build/fde_mends_views/handoff``, each timing view and each
SDC in a session with its own mode and corner only:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fde.gds``
     - layout, the memories as empty cells
   * - ``fde.lef``
     - abstract with pins and obstructions
   * - ``fde.v``
     - final netlist
   * - ``fde_slow.spef``, ``fde_typical.spef``, ``fde_fast.spef``
     - parasitics
   * - ``fde_func_slow.lib`` to ``fde_func_fast.lib``,
       ``fde_shift_slow.lib`` to ``fde_shift_fast.lib``
     - a timing view of each mode at SS, TT and FF
   * - ``fde_func_slow.sdc`` to ``fde_shift_fast.sdc``
     - the constraints of each mode and corner, with the ports' reference
       registers of that corner
   * - ``fde_constraints.sdc``
     - the constraint sources as the chip reads them
   * - ``fde_views.sdc``
     - the same without the ports' driving cells, as the Liberty views
       were timed

The ``shift`` views time every synchronous port against ``clk`` at the
10 ns shift period, with ``test_mode`` at 1 and ``ring_clk`` held low, so
the chip can time scan shift from the views as it times ``func``.

The GDS holds the memories as empty cells under their own names, so the
chip must merge a layout for each of them. The kit has an abstract and a
Liberty view of each memory under ``$FLOW_HOME/platforms/asap7`` but no
layout.

.. list-table::
   :header-rows: 1

   * - Cell to merge
     - Instances
     - Abstract and timing in the kit
   * - ``fakeregfile_128x64``
     - 4
     - ``lef/fakeregfile_128x64.lef``, ``lib/NLDM/fakeregfile_128x64.lib``
   * - ``fakeregfile_64x64``
     - 2
     - ``lef/fakeregfile_64x64.lef``, ``lib/NLDM/fakeregfile_64x64.lib``
   * - ``fakeram_256x64``
     - 2
     - ``lef/fakeram_256x64.lef``, ``lib/NLDM/fakeram_256x64.lib``
   * - ``fakeram7_256x32``
     - 1
     - ``lef/fakeram7_256x32.lef``, ``lib/NLDM/fakeram7_256x32.lib``

The netlist and GDS hold cells of three flavours, so the chip must read
them with all three:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells in release 1.5
     - Liberty (``$FLOW_HOME/platforms/asap7/lib/NLDM``)
     - Layout and abstract
   * - RVT (``_R``)
     - 39,092 (the spare cells included)
     - ``asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*_nldm_*.lib.gz``,
       ``asap7sc7p5t_SEQ_RVT_*_nldm_220123.lib``
     - ``asap7sc7p5t_28_R_220121a.gds``, ``asap7sc7p5t_28_R_1x_220121a.lef``
   * - LVT (``_L``)
     - 29,420
     - the same groups with ``LVT``
     - ``asap7sc7p5t_28_L_220121a.gds``, ``asap7sc7p5t_28_L_1x_220121a.lef``
   * - SLVT (``_SL``)
     - 1,539
     - the same groups with ``SLVT``
     - ``asap7sc7p5t_28_SL_220121a.gds``, ``asap7sc7p5t_28_SL_1x_220121a.lef``

The hand-off GDS already holds the cells' layouts of all three flavours;
only the memories are left to merge. Fill, decap and tap cells stay LVT and
SLVT. Release 1.5's outline, pins and pin order are release 1.4's, and
release 1.3's before it.

The earlier releases' views stay as released:

.. list-table::
   :header-rows: 1

   * - Release
     - Target
     - Folder
   * - 1.4
     - ``make grid-handoff``
     - ``build/fde_grid_views/handoff``
   * - 1.3.1
     - ``make corners-handoff``
     - ``build/fde_corners/handoff``
   * - 1.3
     - ``make words-eco-layout``
     - ``build/fde_words_eco/handoff``
   * - 1.2
     - ``make gated-eco-layout``
     - ``build/fde_gated_eco/handoff``
   * - 1.1
     - ``make eco-handoff``
     - ``build/fde_eco/handoff``
   * - 1.0
     - ``make handoff``
     - ``build/fde/handoff``

Releases 1.0 to 1.3 have one SDC for each mode, timed with a flat 10%
derate on the memories, and releases 1.0 to 1.3.1 keep supply risers on
M7.

Proofs of the netlists
----------------------

Four comparisons tie release 1.5's netlists to its RTL. The figures are
from release 1.5's sign-off and own checks (run 12).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - By
     - Result
   * - synthesized (``build/fde_mends/synth/fde.v``)
     - the RTL
     - the sign-off's ``rtl`` check
     - not a full proof: 19 of 19 outputs and 16,232 of 17,250
       registers' next states proved; 1,018 of 52,780 compare points
       (``u_estimator.g_ii_s10[10]`` and 1,017 more) rest on 64 random
       runs of 20,000 cycles, with no difference
   * - placed (``build/fde_mends/3_2_place.v``)
     - the RTL
     - the flow's proof (``make equivalence``)
     - equivalent; the proof's certificate was checked
   * - final, as in the hand-off views (``fde.v``), after the clock tree,
       hold and repair buffers, the router's repairs, the ECO stage and
       the swaps to RVT
     - the synthesized netlist
     - the sign-off's ``equiv`` check
     - proved: 19 of 19 outputs, 17,244 registers' next states, 17,229
       clocks and resets, 1,065 macro inputs
   * - the same final netlist
     - the RTL
     - the flow's proof with the LVT, SLVT and RVT libraries (``make
       eco-equivalence``, in release 1.5's own checks)
     - equivalent: 2,635 of 2,635 compare points, the proof's
       certificate checked, in 29 s at 4 threads

So the final netlist is proven equal to the RTL directly, not only
through the synthesized netlist, whose own comparison with the RTL is
partial. Every comparison holds ``scan_en`` at 0 (the sign-off's also
``test_mode``) and leaves the scan outputs out. The flow's proofs let
registers be merged or re-encoded rather than paired one to one, let an
unknown value of the RTL (a read past the end of a delay line) take any
value, and do not look for glitches on clocks or resets, which the
sign-off's structure and crossing checks judge. The proof of the final
netlist fails on a copy with the first output register of the soft values
given an inverted D input (``make eco-equivalence-fault``).

Constraints and the memories' timing
------------------------------------

The chip should use release 1.5's constraints and views. The memories
have a typical view only (0.7 V, 25 C), and the slow and fast corners of
a memory are modelled by how the kit's own flops move from TT: ``scripts/memory_ratios.py`` reads
the clock-to-output delay and the setup and hold of ``DFFHQNx1`` to
``DFFHQNx3`` in the LVT, RVT, SLVT and SRAM flavours at the memories'
clock slews, loads and data slews, and takes the most pessimistic ratio
(its output, ``scripts/memory_ratios.txt``, lists every one). This is a
model taken from the kit's flops, not from a memory; a memory compiler's
own corner views, when the chip has them, replace it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Read (clock to output), late
     - Read, early
     - Setup check
     - Hold check
   * - SS
     - x1.71 (ratio 1.63 with the 5% on-chip variation of every cell)
     - x0.90 (the floor; a faster read is the pessimistic side for hold)
     - x2.02
     - x1.92
   * - TT
     - x1.10
     - x0.90
     - x1.10
     - x1.10
   * - FF
     - x1.10 (the floor; a slower read is the pessimistic side for setup)
     - x0.627 (ratio 0.66 with the 5% variation)
     - x1.10 (ratio 1.01, below the floor)
     - x1.11

On the memories' views this is a read of 373 ps late at SS (240 ps in
the view) and 137 ps early at FF (196 ps in the view), a setup of 101 ps
and a hold of 96 ps at SS, and a hold of 55.5 ps at FF (run record *Memory
timing by corner*). No derate is below the 10% that a view of one corner
gets, in either direction. Release 1.5's layout is timed so at every
stage of the flow; its memory groups at every mode and corner are in
``runs/memory_timing_1.5.txt`` (``make mends-timing``), the closest being
the memory inputs' setup at SS, +11.1 ps.

The constraint files:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/fde.sdc``, then ``constraints/memory_corners.sdc``
     - the sources, read in this order in one mode (``SDC_MODE`` or the
       sign-off's ``SIGNOFF_MODE``: ``func`` or ``shift``) and one corner
       (``SDC_CORNER`` or ``SIGNOFF_CORNER``: ``slow``, ``typical`` or
       ``fast``, or ``SS``, ``TT``, ``FF``). A session that holds the slow
       and fast corners together names both and gets the more pessimistic
       derate in each direction. The second file stops with an error when
       no corner is named.
   * - ``fde_func_slow.sdc`` ... ``fde_shift_fast.sdc`` in
       ``build/fde_mends_views/handoff``
     - the same constraints as written out for each mode and corner, each
       in a session of its own, with the ports' reference registers of
       that corner; read the one of the corner being timed

No memory pin is a port and every memory's read data is registered in its
wrapper, so the memories' corner model reaches the Liberty views only
through the minimum period of ``clk`` and, in ``shift``, the setup of
``scan_en``, which reaches memory inputs.

Reading the views back
----------------------

``make handoff-check`` reads the hand-off folder on its own, with nothing
from the build but the kit's technology LEF and the Liberty views of the
kit's cells and memories. It takes the expected ports, edges, directions and
clocks from the port table of the interface description, the die from the
specification (Floorplan) and the budgets, drivers, loads and clocks from
the sign-off limits and configuration. It exits non-zero on any finding.

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Expected
   * - LEF
     - OpenROAD, ``read_lef`` of the technology LEF and the abstract
     - class BLOCK, size equal to the die, every port a pin on its edge on
       M5 (north, south) or M4 (west), ``VDD`` and ``VSS`` on M8 or M9
       only and on M9 at least, obstructions covering M1 to M7 whole
   * - Liberty, each mode and corner
     - a reading of the text in Python for pins and arcs, and OpenSTA with
       the view in a one-instance top design for the port timing
     - every view present, every port with its direction, clocks marked,
       setup and hold arcs at every synchronous input and clock-to-output
       arcs at every output, all related to the port's own clock in the
       mode (``clk`` for every port in ``shift``), no arcs at a port that
       the mode's constraints hold constant, and every port within the
       mode's budget
   * - SDC, each mode and corner
     - a text check, then OpenSTA on a copy in a folder of its own, with
       no environment but the path, with ``fde.v``, the kit's Liberty and
       the SPEF of its corner
     - SDC commands only, no file, variable or path of the build machine,
       no warning in the read, the clocks of the sign-off limits, the
       memory derates of its corner, no negative slack
   * - GDS
     - KLayout
     - ``fde`` the only top cell and within the die, a cell for every
       cell of the netlist, the memories and only they empty

Results
-------

On release 1.5's views (run 12, ``make mends-checks``) the check reported
no finding. The LEF is 319.68 x 79.92 um with 18 pins on the north edge
and 11 on the south edge on M5, 56 on the west edge on M4, ``VDD`` and
``VSS`` each on 126 M9 straps of 0.75 um, and obstructions over the whole
block on M1 to M9. Each ``func`` view has the 85 signal pins, clocks
``clk`` and ``ring_clk``, 46 inputs with setup and hold arcs and 35
outputs with clock-to-output arcs. ``scan_en`` and ``test_mode`` have no
arcs, since ``func`` holds them at 0. Each ``shift`` view has the same 85
pins, the clock ``clk`` alone, 47 inputs with setup and hold arcs
(``scan_en`` among them) and 35 outputs with clock-to-output arcs, and no
arcs at ``ring_clk`` and ``test_mode``. The GDS has the one top cell
``fde`` with an extent of 0 to 319.68 by 0 to 79.92 um, and the four memory
cells above are its only empty cells.

Every SDC reads without a warning, and each gives the memories the
derates of its corner. With the hand-off netlist and the SPEF of the
corner, OpenSTA finds these worst slacks, and the sign-off's own
extraction the figures in its record:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +10.2 / +253.9 / +337.2
     - +26.4 / +16.6 / +7.6
   * - ``shift``
     - +5074.7 / +5382.8 / +5527.6
     - +26.4 / +16.6 / +7.6

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers
(`Timing at the boundary`_). In the Liberty view that reference is taken as
the middle of the shortest and longest clock tree path at the clock pin's
transition: 313.1 / 238.7 / 196.2 ps for ``clk`` and 168.4 / 125.5 /
100.9 ps for ``ring_clk`` at SS / TT / FF. The ports are driven and loaded
as the sign-off limits give, with 27 ps of setup and 8 ps of hold
uncertainty. Each figure is the worst slack of the group in ps in
``func``, from release 1.5's Liberty views (run 12, ``make
mends-checks``). The port groups were not timed one by one from the
netlist for release 1.5; the whole design's worst slacks from the
netlist are in the table above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``smp_*`` in
     - 310 ps
     - 350.9 / 416.4 / 448.6
     - 73.8 / 43.3 / 27.1
   * - ``soft_ready`` in
     - 400 ps
     - 260.9 / 323.7 / 356.7
     - 110.6 / 68.5 / 48.6
   * - ``soft_data``, ``soft_valid``, ``soft_first`` out
     - 355 ps
     - 353.7 / 399.9 / 427.1
     - 88.2 / 60.6 / 43.5
   * - ``rst_n`` in
     - 300 ps
     - 322.0 / 391.9 / 431.5
     - 126.1 / 88.1 / 65.1
   * - ``scan_in`` in
     - 300 ps
     - 290.6 / 371.9 / 419.6
     - 61.7 / 43.3 / 29.2
   * - ``scan_out`` out
     - 300 ps
     - 232.3 / 328.4 / 382.0
     - 155.9 / 107.8 / 78.8
   * - ``ring_in``, ``ring_in_frame`` in
     - 4.5 ns
     - 4937.0 / 5100.0 / 5185.7
     - 96.5 / 66.7 / 49.7
   * - ``ring_rst_n`` in
     - 4.5 ns
     - 5239.6 / 5311.7 / 5350.2
     - 153.4 / 101.3 / 72.5
   * - ``ring_out``, ``ring_out_frame`` out
     - 4.5 ns
     - 5239.7 / 5313.6 / 5354.8
     - 167.4 / 116.2 / 85.1

Every port keeps at least 232 ps of setup and 27.1 ps of hold slack in
``func``. Against the 4 ns shift budgets every port keeps at least
5.10 ns of setup slack at SS and 27.1 ps of hold slack at FF.

Points for the chip
-------------------

- Each Liberty view holds one mode at one corner. A chip that times
  ``func`` and ``shift`` together must give each mode its own views.
- Each output has two clock-to-output arcs of type ``rising_edge``. The
  one with ``sdf_cond`` holds the early times. OpenSTA times both, so hold
  takes the early arc and setup the late one. A reader that treats
  ``sdf_cond`` as a condition must be checked for the same result.
- The port delays in ``fde_func_slow.sdc`` to ``fde_shift_fast.sdc``
  refer to the clock pins of a register of each domain
  (``-reference_pin``), so these files apply only with ``fde.v``, not with
  the Liberty views.
- In ``func`` OpenSTA reports the clock pins of the ring node's registers
  reached by both clocks. The constant on ``test_mode`` does not block
  ``clk`` at the multiplexer's AND-OR cell (``u_ring_clock_mux.u_mux``), so
  those registers are timed against ``clk`` as well. This is pessimistic and
  was met.
- The clock pins are ``USE SIGNAL`` in the LEF. The obstructions on M8 and
  M9 cover the supply straps too. A via from the chip's bumps onto an M9
  strap under the obstruction was not tried with the chip's router.
- The fill, decap and tap cells of ``fde.v`` have no Liberty view and are
  read as black boxes.
