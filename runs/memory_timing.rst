==========================
Memory timing by corner
==========================

The nine memories have typical views only (0.7 V, 25 C): every memory
drives its read data about 218 ps after its clock, and its inputs have a
setup and a hold of 50 ps. Until release 1.3 the constraints derated the
memories by 10% at every corner, late and early, and left their setup and
hold checks as the views give them. That is the sign-off's floor for an instance with
only a typical view, not a model of the slow or fast corner. This record
covers release 1.3.1: the memories timed at SS and FF by the kit's own
corner ratios, release 1.3's layout timed again under them, and the
release that resulted.

The layout is release 1.3's (run 9, release commit ``dcaa28e``), rebuilt
in the project's build folder on 2026-12-24 by ``make words-eco-layout``:
final DEF sha256 ``94a0f69c...``, as released, and GDS sha256
``b101d08a...`` (streamed again with the build's date). The scripts and
constraints are those of commit ``58cb2e3``.

The ratios
==========

``scripts/memory_ratios.py`` reads the kit's SEQ Liberty at TT, SS and FF
(``$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT,SRAM}_{TT,SS,FF}_nldm_220123.lib``)
and writes ``scripts/memory_ratios.txt``:

- cells ``DFFHQNx1``, ``DFFHQNx2`` and ``DFFHQNx3``, the rising-edge
  flops. A memory latches its address, enables and write data at its
  clock edge as a flop latches D, and drives its read data after that
  edge as a flop drives its output;
- flavours LVT, RVT, SLVT and SRAM. The SRAM flavour is the kit's
  threshold for memory arrays, the nearest that the kit has to a memory;
  the logic flavours stand for a memory's periphery;
- arcs: clock to QN (rise and fall), and the setup and hold of D (rise
  and fall constraints);
- table points: clock transition 10, 20 and 40 ps (the memories' clock
  pins see 19 to 20 ps at TT in this layout); loads of 1.44, 2.88 and
  5.76 fF, the points that the three cells share (read data carries up
  to 4.8 fF); data transition 10 to 80 ps (the memories' inputs see up to
  101 ps). A check whose TT value is under 10 ps gives no ratio: hold
  times lie near or below zero, and the setup tables step by 2.44 ps.
  Of the 576 check points at TT, 370 were left out so; every flavour, cell and
  corner kept at least one point of each arc.

The most pessimistic ratio of each flavour (corner value over TT):

.. list-table::
   :header-rows: 1

   * - Flavour
     - SS read, largest
     - SS setup, largest
     - SS hold, largest
     - FF read, smallest
     - FF setup, largest
     - FF hold, largest
   * - LVT
     - 1.46
     - 1.38
     - 1.58
     - 0.74
     - 1.01
     - 1.02
   * - RVT
     - 1.54
     - 1.69
     - 1.64
     - 0.70
     - 0.95
     - 1.11
   * - SLVT
     - 1.40
     - 1.31
     - 1.57
     - 0.77
     - 0.81
     - 1.10
   * - SRAM
     - 1.63
     - 2.02
     - 1.92
     - 0.66
     - 0.89
     - 0.99

The arcs disagree: the SRAM flavour moves most at SS and in the read at
FF, and RVT in the hold at FF. The ratios taken are the most pessimistic
of all: SS read 1.63, setup 2.02, hold 1.92; FF read 0.66, setup 1.01,
hold 1.11. For comparison, the first table point of ``DFFHQNx1`` LVT
alone gives 1.40, 1.68 and 1.87 at SS. The script fails on a missing
library, cell, arc or table point, and on constraints whose ratios differ
from its choice; ``tests/test_memory_ratios.py`` (in ``make
script-test``) shows each failure on spoiled copies of the kit's
libraries, and that the committed table is what the kit gives (6 passed).

The derates
===========

``constraints/memory_corners.sdc`` is read after ``constraints/fde.sdc``
and replaces its flat memory derates. The corner comes from
``SDC_CORNER`` (the flow's sessions) or ``SIGNOFF_CORNER``. A delay
derate is the ratio times the 5% on-chip variation that every other cell
gets; a check derate is the ratio, since the constraints derate no flop's
checks. Neither goes below the 10% floor of a view of one corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Delay, late
     - Delay, early
     - Setup check (late)
     - Hold check (early)
     - Pessimistic side
   * - SS
     - 1.7115
     - 0.90
     - 2.02
     - 1.92
     - setup: a slower read and a larger setup. Hold: a larger hold need,
       and the floor's early derate, which lets the read come sooner than
       the model would
   * - TT
     - 1.10
     - 0.90
     - 1.10
     - 1.10
     - the view's own corner: the floor in both directions
   * - FF
     - 1.10
     - 0.627
     - 1.10
     - 1.11
     - hold: a faster read and a larger hold need. Setup: the floor,
       since the FF ratios (read 0.66, setup 1.01) would be optimistic

The timer applies ``-late -cell_check`` to setup checks and ``-early
-cell_check`` to hold checks; a trial on one memory pin showed each move
alone before the file was written. The timing sessions below report one
memory's arcs before and after (``u_inbuf.u_ram.u_macro``,
``fakeregfile_128x64``), in ps:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS before / after
     - TT before / after
     - FF before / after
   * - hold of ``raddr_in[0]``
     - 50.00 / 96.00
     - 50.00 / 55.00
     - 50.00 / 55.50
   * - setup of ``raddr_in[0]``
     - 50.00 / 101.00
     - 50.00 / 55.00
     - 50.00 / 55.00
   * - clock to ``rdata_out[0]``, late
     - 239.80 / 373.11
     - 239.80 / 239.80
     - 239.80 / 239.80
   * - clock to ``rdata_out[0]``, early
     - 196.20 / 196.20
     - 196.20 / 196.20
     - 196.20 / 136.69

Both modes give the same values. The timer warns of a derate over 2 (the
setup check at SS); the sign-off's sdc check notes it and passes.

Release 1.3's layout timed again
================================

``make corners-timing`` times the final layout in each mode at SS, TT and
FF, one mode and corner a session on the corner's SPEF, first under
``constraints/fde.sdc`` alone and then with ``constraints/memory_corners.sdc``
read after it. ``runs/memory_timing_1.3.1.txt`` holds the whole table and
the worst path of each group. Worst slack in ps, ``func``:

.. list-table::
   :header-rows: 1

   * - Group
     - SS before / after
     - TT before / after
     - FF before / after
   * - (a) memory read data to its register, setup
     - 534.8 / 401.5
     - 561.6 / 561.6
     - 573.5 / 573.5
   * - (a) the same, hold
     - 122.9 / 122.9
     - 136.5 / 136.5
     - 144.2 / 84.7
   * - (b) memory inputs (address, enables, write data, mask), setup
     - 52.3 / 1.3
     - 305.6 / 300.6
     - 444.6 / 439.6
   * - (c) memory inputs, hold
     - 79.3 / 33.3
     - 40.6 / 35.6
     - 18.0 / 12.5
   * - (d) whole design, setup
     - 10.0 / 1.3
     - 252.4 / 252.4
     - 340.5 / 340.5
   * - (d) whole design, hold
     - 29.7 / 29.7
     - 17.7 / 17.7
     - 8.8 / 8.8

In ``shift`` (10 ns) the setup groups keep over 5 ns (b: 5,133.0 /
5,082.0 ps at SS) and the hold groups equal ``func``'s. Every path meets.
``scripts/memory_timing.py`` fails on a missing session file or group and
on a negative slack after: given a copy of the sessions' files with one
worst-path file removed and the FF hold of group (c) set to -3.5 ps, it
printed both (``shift_typical: no figures or no paths``; ``(c) memory
inputs, hold misses in func at fast: -3.5 ps``) and exited 1.

The sign-off's own timing, with its own extraction (``signoff run ...
--only timing``, each with its own ``--out``), gives for the whole design
before (``signoff/fde_words.toml``) and after (``signoff/fde_corners.toml``):

.. list-table::
   :header-rows: 1

   * - Slack
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +15.3 / +7.7 ps
     - +257.3 / +257.3 ps
     - +353.8 / +353.8 ps
   * - setup, ``shift``
     - +5,143.7 / +5,092.7 ps
     - +5,394.9 / +5,389.9 ps
     - +5,532.8 / +5,527.8 ps
   * - hold, both modes
     - +29.1 / +29.1 ps
     - +17.1 / +17.1 ps
     - +8.5 / +8.5 ps

The worst paths after:

- (b) and (d) setup at SS, +1.3 ps in the project's session and +7.7 ps
  in the sign-off's, the same path in both: from
  ``u_fwd_fft.u_delay128.pointer_q[1]`` through the pointer's address
  logic to ``raddr_in[5]`` of the forward FFT's delay memory
  (``u_fwd_fft.u_delay128.u_ram.u_macro``, a ``fakeregfile_64x64``).
  Thirteen of the 19 gates on it are hold buffers that the flow put there
  for the memory's 50 ps hold at FF. It lost 51 ps, the growth of the
  setup check.
- (c) hold at FF, +12.5 ps: ``u_core_regs.ref_wdata[25]`` through one
  inverter to ``wd_in[25]`` of the estimator's reference memory, whose
  hold check is now 55.5 ps.
- (a) hold at FF, +84.7 ps: the read sooner by 59.5 ps.

No path fails, so no ECO was made: release 1.3.1 is release 1.3's layout,
unchanged.

Release 1.3.1
=============

- Layout: ``make corners-layout`` copies release 1.3's final database,
  DEF, netlist and GDS into ``build/fde_corners/final``, and ``make
  corners-layout-check`` holds each to release 1.3's byte for byte (DEF
  ``94a0f69c...``, netlist ``fabdf600...``, database ``948552bb...``,
  GDS ``b101d08a...`` in this build). Given a release 1.3 folder whose DEF
  names another design, it fails (``FAIL: build/fde_corners/final/fde.def
  differs``, exit 2).
- Configuration: ``signoff/fde_corners.toml``, with release 1.3's goals,
  power window, activity bench and planted faults, and both modes reading
  ``constraints/fde.sdc`` then ``constraints/memory_corners.sdc``. It has
  no ``[frozen]`` table: its first whole run with one, whose start was
  release 1.3's final DEF, stopped that check with ``error run:
  frozen.start is the final layout itself``. The sign-off compares a
  layout with the start of a fix, and here there is no fix; the byte
  check above stands in for it.
- Hand-off views (``make corners-handoff``), written afresh one mode and
  corner a session: six Liberty views, six SDC files (one for each mode
  and corner, since the memories' derates and the ports' reference
  registers differ by corner), three SPEF files, and release 1.3's GDS,
  abstract and netlist. ``make corners-handoff-check`` read them back
  with no findings, and listed the memories' derates in each SDC, alike
  for all four memory cells. Its first read-back failed with 8 findings,
  the timer's warning of a derate over 2 on each memory's setup check at
  SS; the check now accepts that warning only on a line that sets a
  memory's check derate. Given an SDC with one
  memory's late delay derate changed to 1.5, the check failed
  (``memories differ in -cell_delay -late derate: 1.5000, 1.7115``, exit
  1); given one with it changed to 2.02, it failed on the warning as well
  (``read: Warning 469: ... line 284, derating factor greater than
  2.0.``, exit 1). Against
  release 1.3's views, the Liberty views differ only in the minimum period
  of ``clk`` at SS (877.98 to 886.67 ps) and, in ``shift``, in the setup
  of ``scan_en``, which reaches memory inputs (51 ps at SS, 5 ps at TT
  and FF).

Whole sign-off
--------------

``signoff run signoff/fde_corners.toml --record -j 8`` in the project's
folder, on this build, took 16 minutes 4 seconds and gave ``SIGNOFF PASS
fde_corners: 29 passed``, with frozen, antenna, rebuilt, levels and
record not applicable: the record had no row of ``fde_corners`` yet and
was written to ``runs/signoff.csv`` (15 figures), not compared. Its
figures: setup slack +7.7 ps, hold slack +8.5 ps, power 56.194 mW at line
rate, leakage 1.2175 mW, 89,106 timed endpoints, 11,772 um2 of cells.
Every check that judges the layout (placement, structure, grid, lvs,
equiv, rtl, drc on the default draw of 52 windows, ir, routing, macros,
gatesim) passed as for release 1.3; the timing checks passed with the
new constraints (slack 36 of 36, sdc 21 of 21, with the note
``derating factor greater than 2.0`` on the memories' setup check).

``signoff run signoff/fde_corners.toml --release -j 6``, with its own
``--out``, at commit ``991424f`` on the same build took 19 minutes 6
seconds and gave ``SIGNOFF PASS fde_corners: 30 passed``, the record 17 of
17 (excerpt ``release_run_1.3.1.txt`` beside this record).

A clean clone of commit ``991424f`` with an empty build folder ran ``make
signoff`` at 8 threads in 2 hours 14 minutes 22 seconds, beside the
release run above. Every release's final DEF was byte for byte as
released (``d16b7d3f...``, ``84409f62...``, ``10862eb6...``,
``f2c26a47...``, ``68804c91...``, ``94a0f69c...``); release 1.3's own
checks passed, its whole sign-off gave ``SIGNOFF PASS fde_words: 30
passed`` and its 33 DRC draws each passed (412 to 517 s) over every
window. Release 1.3.1's own checks then passed: the layout equal to
release 1.3's byte for byte (DEF ``94a0f69c...``, GDS ``ae7378a9...`` of
that build), the kit's ratios equal to the committed table, the timing by
group equal to the committed excerpt but for its commit line, and the
hand-off read-back with no findings. Its whole sign-off gave ``SIGNOFF
PASS fde_corners: 29 passed``, the record 17 of 17; the lock check had
nothing to compare in a clone outside the project's folder.

What was not run
================

- The DRC draws over every window were not run again on this build's GDS:
  the layout is release 1.3's, whose DEF is unchanged and whose draws
  passed on every window (run record *Hand-off checks of release 1.3*).
  ``make signoff`` runs them again on each clean build.
- The proof of the final netlist, power and drop, and the leakage goal
  were not run apart from the whole sign-off: no cell changed.
- The ratios are the flops', not a memory's. A memory's sense amplifier,
  bit lines and self-timed read can move differently from a flop's
  clock-to-output, so the memories' typical-only views stay an open item.
