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
       At least ``192 (M + 2) + 64`` preamble samples follow it. Within a
       packet every 192 consecutive samples arrive within 600 cycles of
       ``clk``. At most one sample a cycle, never throttled.
   * - front end
     - ``CTRL.main_delay`` is set before the packet to the delay of the
       strongest path relative to the sync sample, from the acquisition.
   * - demodulator
     - Accepts every value marked by ``soft_valid``. Keeps ``soft_ready``
       high in at least 700 of every 1,000 consecutive cycles, with no low
       run longer than 200 cycles.
   * - ring master
     - Sends six-byte packets with at least one idle cycle between them,
       polls ``REF_CTRL.busy`` before each reference access, and writes the
       reference spectrum and the configuration before the packet that
       uses them.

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
these insertion delays, from the ``clk`` pin to the register and memory
clock pins, with extracted wires (run 4, layout of commit ``0b916f9``,
``make clock-skew``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - SS
     - 301.3
     - 321.6
     - 342.3
   * - TT
     - 229.4
     - 247.0
     - 265.6
   * - FF
     - 187.7
     - 204.2
     - 220.8

The port budgets below count from the mean.

Test
====

``test_mode`` is 0 in functional operation. In test it is 1, the ring domain
runs on ``clk``, and the 16 scan chains shift with ``scan_en`` high at up to
100 MHz (the ``shift`` mode's 10 ns period). ``scan_en`` must be low in
functional operation. The chains run from ``scan_in[i]`` to
``scan_out[i]``, 16,809 flops in chains of 1,050 to 1,051 (run 4), each
inverting once a flop, since the scan flop has only an inverted output.
Each chain flushed on the routed netlist (``make scan-sim``). The spare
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

From release 1.4 the block's supply pins are its M9 straps, VDD and VSS
in turn, 0.75 um wide and 2.5 um apart for each net, running the height of
the block, and its supply uses M8 and M9 alone below the chip's metal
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
(``signoff/fde_grid_bumps.toml``). The array is an assumption of this
block until the chip's bump plan confirms it. Denser bumps, or a bump
column nearer the east end (the last VDD column lies 30.5 um from it),
lower the drop.

For the chip's power budget, release 1.3 draws 56.19 mW at TT at line
rate, measured on the workload run from 47,640 to 67,390 ns (every block
start and soft value of three back-to-back packets, blocks every 448.9
cycles against 432.7 at line rate; specification, Power workload). Idle,
configured and without samples, with the ring writing the reference
memory (5,000 to 45,000 ns), it draws 22.91 mW, of which 18 mW is the
fixed 2 mW counted for each macro. Over the whole workload run it draws
32.66 mW. The memories' power rests on typical-only views and is an
estimate.

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Release
     - Line rate
     - Idle
     - Whole workload run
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
the grid of M8 and M9: run 11, 2.04% VDD and 2.29% VSS, worst at the
memories ``u_inv_fft/u_delay128/u_ram/u_macro`` and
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

``make handoff`` writes these under ``build/fde/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fde.gds``
     - layout, the memories as empty cells
   * - ``fde.lef``
     - abstract with pins and obstructions
   * - ``fde_func_slow.lib``, ``fde_func_typical.lib``,
       ``fde_func_fast.lib``
     - timing views of ``func``, each written in a session with its own
       mode and corner only
   * - ``fde_shift_slow.lib``, ``fde_shift_typical.lib``,
       ``fde_shift_fast.lib``
     - timing views of ``shift``, written in the same way
   * - ``fde.v``
     - final netlist
   * - ``fde_slow.spef``, ``fde_typical.spef``, ``fde_fast.spef``
     - parasitics
   * - ``fde_func.sdc``, ``fde_shift.sdc``
     - constraints of each mode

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

Release 1.1 (``make eco-handoff``) writes the same files under
``build/fde_eco/handoff`` for the layout after the leakage recovery. Its
netlist and GDS hold cells of three flavours, so the chip must read them
with all three:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells in release 1.1
     - Liberty (``$FLOW_HOME/platforms/asap7/lib/NLDM``)
     - Layout and abstract
   * - RVT (``_R``)
     - 37,777 (the spare cells included)
     - ``asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*_nldm_*.lib.gz``,
       ``asap7sc7p5t_SEQ_RVT_*_nldm_220123.lib``
     - ``asap7sc7p5t_28_R_220121a.gds``, ``asap7sc7p5t_28_R_1x_220121a.lef``
   * - LVT (``_L``)
     - 26,849
     - the same groups with ``LVT``
     - ``asap7sc7p5t_28_L_220121a.gds``, ``asap7sc7p5t_28_L_1x_220121a.lef``
   * - SLVT (``_SL``)
     - 1,766
     - the same groups with ``SLVT``
     - ``asap7sc7p5t_28_SL_220121a.gds``, ``asap7sc7p5t_28_SL_1x_220121a.lef``

The hand-off GDS already holds the cells' layouts of all three flavours;
only the memories are left to merge. Fill, decap and tap cells stay LVT and
SLVT. The abstract equals release 1.0's but for obstructions on the RVT
implant layers (``RVTN``, ``RVTP``). The Liberty views of release 1.1
replace those of release 1.0; since the cells on port paths kept their
flavour, every port group's worst slack moved by 0.3 ps or less, and the
insertion in the views by 0.3 ps or less, since no clock cell changed.

Release 1.2 (``make gated-eco-layout``) writes the same files under
``build/fde_gated_eco/handoff``, with the same three flavours (RVT 36,376
cells, LVT 29,580, SLVT 1,600 placed). Its outline, pins and pin order are
release 1.1's. The chip sees three changes:

- Power at TT on the workload falls from 87.75 mW to 35.06 mW, of which
  18 mW are the 2 mW counted for each memory. The static drop inside the
  block falls to 0.94% on the workload, which runs at 0.27 of line rate;
  at line rate the memories and sections are busy longer and the current
  is higher.
- Every memory clock pin is behind a clock gate of its own, so the memory
  pins' clock arrival is that of the new tree. The insertion in the
  Liberty views is 319.7 / 244.9 / 202.3 ps at SS / TT / FF, and the
  chip's tree must be balanced against these views, not release 1.1's.
- The Liberty views cover ``func`` and ``shift`` at every corner, as those
  of releases 1.0 and 1.1 now do. Every port keeps at least 240 ps of
  setup and 18 ps of hold slack in either reading.

Release 1.3 (``make words-eco-layout``) writes the same files under
``build/fde_words_eco/handoff``, with the same three flavours, release
1.2's outline, pins and pin order, and 56.19 mW at TT at line rate.

Proofs of the netlists
----------------------

Four comparisons tie release 1.3's netlists to its RTL. The figures are
from release 1.3's sign-off (run 9) and from the flow's proofs run on the
layout of release commit ``dcaa28e`` (final DEF sha256 ``94a0f69c...``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - By
     - Result
   * - synthesized (``build/fde_words/synth/fde.v``)
     - the RTL
     - the sign-off's ``rtl`` check
     - not a full proof: 19 of 19 outputs and 16,066 of 17,081
       registers' next states proved; 1,015 of 52,273 compare points
       (``u_estimator.g_ii_s10[10]`` and 1,014 more) rest on 64 random
       runs of 20,000 cycles, with no difference
   * - placed (``build/fde_words/3_2_place.v``)
     - the RTL
     - the flow's proof (``make equivalence``)
     - equivalent; the proof's certificate was checked
   * - final, as in the hand-off views (``handoff/fde.v``), after the
       clock tree, hold and repair buffers, the router's repairs, the
       ECO stage and the swaps to RVT
     - the synthesized netlist
     - the sign-off's ``equiv`` check
     - proved: 19 of 19 outputs, 17,075 registers' next states, 17,060
       clocks and resets, 1,065 macro inputs
   * - the same final netlist
     - the RTL
     - the flow's proof with the LVT, SLVT and RVT libraries (``make
       eco-equivalence``, in release 1.3's own checks)
     - equivalent: 2,635 of 2,635 compare points, the proof's
       certificate checked, in 47 s at 3 threads

So the final netlist is proven equal to the RTL directly, not only
through the synthesized netlist, whose own comparison with the RTL is
partial. Every comparison holds ``scan_en`` at 0 (the sign-off's also
``test_mode``) and leaves the scan outputs out. The flow's proofs let
registers be merged or re-encoded rather than paired one to one, let an
unknown value of the RTL (a read past the end of a delay line) take any
value, and do not look for glitches on clocks or resets, which the
sign-off's structure and crossing checks judge. The proof of the final
netlist fails on a copy with the first output register of the soft values
given an inverted D input (run record *Hand-off checks of release 1.3*).

Release 1.3.1: constraints and the memories' timing
---------------------------------------------------

Release 1.3.1 is release 1.3's layout, byte for byte, under constraints
that time the memories by corner. The chip should use release 1.3.1's
constraints and views; release 1.3's stay as released.

The memories have a typical view only (0.7 V, 25 C). Until release 1.3
the constraints derated them by 10% at every corner, early and late, and
left their setup and hold checks as the view gives them (50 ps each).
From release 1.3.1 the slow and fast corners of a memory are modelled by
how the kit's own flops move from TT: ``scripts/memory_ratios.py`` reads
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

On the memories' views this is a read of 373 ps late at SS (240 ps
before) and 137 ps early at FF (196 ps before), a setup of 101 ps and a
hold of 96 ps at SS, and a hold of 55.5 ps at FF (run record *Memory
timing by corner*). No derate is below the 10% that a view of one corner
gets, in either direction.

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
       ``build/fde_corners/handoff``
     - the same constraints as written out for each mode and corner, each
       in a session of its own, with the ports' reference registers of
       that corner; read the one of the corner being timed

``make corners-handoff`` writes release 1.3.1's views under
``build/fde_corners/handoff``: the six Liberty views and six SDC files,
the three SPEF files, and release 1.3's GDS, abstract and netlist. No
memory pin is a port and every memory's read data is registered in its
wrapper, so the Liberty views differ from release 1.3's only where a path
ends at a memory: the minimum period of ``clk`` at SS (877.98 ps in
release 1.3, 886.67 ps; the worst internal path is a memory address at
SS), and in ``shift`` the setup of ``scan_en``, which reaches memory
inputs, by the growth of the memories' setup check (51 ps at SS, 5 ps at
TT and FF). The views at TT and FF in ``func`` are unchanged.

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
   * - SDC, each mode
     - a text check, then OpenSTA on a copy in a folder of its own, with
       no environment but the path, with ``fde.v``, the kit's Liberty and
       the SPEF of each corner
     - SDC commands only, no file, variable or path of the build machine,
       no warning in the read, the clocks of the sign-off limits, no
       negative slack
   * - GDS
     - KLayout
     - ``fde`` the only top cell and within the die, a cell for every
       cell of the netlist, the memories and only they empty

Results
-------

On the layout of run 4 (commit ``4c5f516``) the check reported no finding.
On the layout before it, whose scan order had put a ring register at the
head of chain 5, it found ``scan_in[5]`` with setup and hold arcs against
``ring_clk``, and the scan order was corrected (run record *Clock trunk and
scan order*). The LEF is 319.68 x 79.92 um with 18 pins on the north edge
and 11 on the south edge on M5, 56 on the west edge on M4, ``VDD`` on 31
and ``VSS`` on 32 M9 straps of 3.2 um (no M8 shapes), and obstructions
over the whole block on M1 to M9. Each Liberty view has the 85 signal
pins, clocks ``clk`` and ``ring_clk``, 46 inputs with setup and hold arcs
and 35 outputs with clock-to-output arcs. ``scan_en`` and ``test_mode``
have no arcs, since ``func`` holds them at 0. The GDS has the one top cell
``fde`` with an extent of 0 to 319.68 by 0 to 79.92 um, and the four memory
cells above are its only empty cells. The ``shift`` views, added later and
read back on the layouts of runs 4 and 5, have the same 85 pins, the clock
``clk`` alone, 47 inputs with setup and hold arcs (``scan_en`` among them)
and 35 outputs with clock-to-output arcs, no arcs at ``ring_clk`` and
``test_mode``. Against the 4 ns shift budgets every port keeps at least
5.08 ns of setup slack at SS and 14.5 ps of hold slack at FF, from the
view or from the netlist (``make handoff-check``).

Both constraint files read without a warning. ``fde_func.sdc`` creates
``clk`` at 888 ps and ``ring_clk`` at 10 ns, and ``fde_shift.sdc`` creates
``clk`` at 10 ns. With the hand-off netlist and SPEF, OpenSTA finds these
worst slacks; the flow's own timing of the final layout gives +21.3 ps
setup at SS and +8.1 ps hold at FF, and the sign-off's own extraction the
figures in its record.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +23.3 / +265.4 / +345.8
     - +24.5 / +14.6 / +8.1
   * - ``shift``
     - +5317.3 / +5492.2 / +5589.9
     - +24.5 / +14.6 / +8.1

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers
(`Timing at the boundary`_). In the Liberty view that reference is taken as
the middle of the shortest and longest clock tree path at the clock pin's
transition: 325.9 / 251.6 / 208.4 ps for ``clk`` and 164.7 / 122.8 / 99.0 ps
for ``ring_clk`` at SS / TT / FF. The flow puts the mean arrival of ``clk``
at 328.4 ps at SS. The ports are driven and loaded as the sign-off limits
give, with 27 ps of setup and 8 ps of hold uncertainty. Each figure is the
worst slack of the group in ps, from the Liberty view and from the
netlist with its SPEF and ``fde_func.sdc`` (run 4).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - From
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``smp_*`` in
     - 310 ps
     - view
     - 328.1 / 399.4 / 436.6
     - 78.8 / 47.6 / 29.7
   * -
     -
     - netlist
     - 301.1 / 383.9 / 426.5
     - 56.9 / 27.1 / 10.7
   * - ``soft_ready`` in
     - 400 ps
     - view
     - 271.9 / 330.5 / 360.1
     - 81.4 / 54.4 / 40.5
   * -
     -
     - netlist
     - 244.8 / 315.0 / 350.1
     - 59.6 / 33.9 / 21.3
   * - ``soft_data``, ``soft_valid``, ``soft_first`` out
     - 355 ps
     - view
     - 331.6 / 385.1 / 414.7
     - 92.4 / 58.6 / 38.8
   * -
     -
     - netlist
     - 334.0 / 382.3 / 410.0
     - 92.9 / 63.3 / 45.3
   * - ``rst_n`` in
     - 300 ps
     - view
     - 382.1 / 433.3 / 461.4
     - 77.0 / 53.4 / 36.4
   * -
     -
     - netlist
     - 355.0 / 417.8 / 451.4
     - 55.2 / 32.9 / 17.3
   * - ``scan_in`` in
     - 300 ps
     - view
     - 297.3 / 373.7 / 416.7
     - 66.5 / 44.3 / 30.0
   * -
     -
     - netlist
     - 272.6 / 360.8 / 406.5
     - 43.1 / 22.1 / 10.9
   * - ``scan_out`` out
     - 300 ps
     - view
     - 203.0 / 299.1 / 356.2
     - 130.1 / 88.7 / 64.8
   * -
     -
     - netlist
     - 195.8 / 288.8 / 345.8
     - 128.8 / 91.7 / 70.0
   * - ``ring_in``, ``ring_in_frame`` in
     - 4.5 ns
     - view
     - 4864.7 / 5043.8 / 5143.9
     - 89.2 / 63.4 / 47.2
   * -
     -
     - netlist
     - 4864.8 / 5043.7 / 5143.8
     - 82.8 / 57.2 / 40.6
   * - ``ring_rst_n`` in
     - 4.5 ns
     - view
     - 5257.0 / 5321.6 / 5356.5
     - 138.8 / 92.6 / 67.5
   * -
     -
     - netlist
     - 5242.1 / 5310.7 / 5347.6
     - 126.8 / 84.1 / 60.9
   * - ``ring_out``, ``ring_out_frame`` out
     - 4.5 ns
     - view
     - 5261.4 / 5328.3 / 5366.3
     - 147.4 / 101.7 / 74.0
   * -
     -
     - netlist
     - 5257.3 / 5325.8 / 5364.9
     - 142.8 / 98.2 / 71.1

The view is up to 27 ps more generous than the netlist at the ``clk``
inputs, and up to 23 ps at hold. Part of the setup difference is the
reference: the netlist's constraints take it on a clock path derated by
5% (about 16 ps at SS), while the middle of the view's tree lies 2.5 ps
below the flow's mean arrival. The rest, and the hold difference, were not
traced. Every port keeps at least 195 ps of setup and 10.7 ps of hold
slack in either reading.

Points for the chip
-------------------

- Each Liberty view holds one mode at one corner. A chip that times
  ``func`` and ``shift`` together must give each mode its own views.
- Each output has two clock-to-output arcs of type ``rising_edge``. The
  one with ``sdf_cond`` holds the early times. OpenSTA times both, so hold
  takes the early arc and setup the late one. A reader that treats ``sdf_cond`` as a
  condition must be checked for the same result.
- The port delays in ``fde_func.sdc`` and ``fde_shift.sdc`` refer to the
  clock pins of a register of each domain (``-reference_pin``), so these
  files apply only with ``fde.v``, not with the Liberty views.
- In ``func`` OpenSTA reports 274 clock pins of the ring node's registers
  reached by both clocks. The constant on ``test_mode`` does not block
  ``clk`` at the multiplexer's AND-OR cell (``u_ring_clock_mux.u_mux``), so
  those registers are timed against ``clk`` as well. This is pessimistic and
  was met.
- The clock pins are ``USE SIGNAL`` in the LEF. The obstructions on M8 and
  M9 cover the supply straps too. A via from the chip's bumps onto an M9
  strap under the obstruction was not tried with the chip's router.
- The fill, decap and tap cells of ``fde.v`` have no Liberty view and are
  read as black boxes.
