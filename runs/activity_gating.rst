=====================================
Activity gating, release 1.2 (run 7)
=====================================

Release 1.2 changes the RTL by a patch (``eco/activity_gating.patch``,
applied by make to a copy in ``build/rtl_gated``) and lays the block out
afresh in ``build/fde_gated`` with release 1.1's outline, pins, macro
places, trunk, grid and scan plan. Release 1.1's leakage recovery then
runs on the routed database (``build/fde_gated_eco``). The whole sign-off
of ``signoff/fde_gated.toml`` on run 7 (layout of commit ``15d7c8a``) gives
the figures below unless a line names the project's own script.

Reason
======

``make power-report`` on release 1.1's sign-off (``fde_eco``, 87.75 mW at
TT on the workload) split the power by kind. Every memory clock pin took
an edge in every cycle and cost 3.03 mW of internal power, whatever the
enables did, and every unit's gate was enabled by ``run`` alone.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.1
     - Release 1.2
   * - memories (Liberty)
     - 46.64
     - 6.16
   * - memories (2 mW each, fixed)
     - 18.00
     - 18.00
   * - clock network
     - 7.43
     - 3.69
   * - clock gates
     - 0.48
     - 0.41
   * - registers
     - 12.12
     - 4.22
   * - logic
     - 3.08
     - 2.58
   * - total (sign-off ``power_mw``)
     - 87.75
     - 35.06

By unit, the memories' units fell the most: the weight banks from 12.56 to
1.48 mW, the estimator from 11.67 to 2.37 mW, the forward and inverse FFTs
from 9.12 and 9.02 to 2.45 and 2.36 mW, the spectrum store from 6.48 to
0.90 mW and the input buffer from 6.48 to 0.69 mW. The flow's clock tree
fell from 7.43 to 3.69 mW, since the tree behind a closed gate stands.

The workload of the sign-off starts a block every 1,617 cycles on average
(48 blocks in 68.9 us), 3.74 times the interval at line rate, so every
share below is smaller than at line rate.

Sections and memory gates
=========================

Each section's gate opened in this share of the workload's cycles, read
from the sign-off's activity at each gate's output (the rest is idle):

.. list-table::
   :header-rows: 1

   * - Section
     - Depth
     - Open
   * - FFT stage 1 (forward, inverse, tracking)
     - 130
     - 0.202
   * - FFT stages 2 to 8
     - 69 to 2
     - 0.188 to 0.160
   * - weighting
     - 8
     - 0.163
   * - slicer
     - 2
     - 0.160
   * - estimator
     - 16
     - 0.226
   * - weight calculator
     - 24
     - 0.138
   * - spectrum store write side
     - 1
     - 0.159

Clock edges at each memory clock pin per block of the workload (release
1.1: 1,617 at every pin):

.. list-table::
   :header-rows: 1

   * - Memory pin
     - Edges a block
   * - input buffer ``rclk``, ``wclk``
     - 92, 50
   * - forward FFT delay ``rclk``, ``wclk``
     - 169, 322
   * - inverse FFT delay ``rclk``, ``wclk``
     - 177, 333
   * - estimator ``rclk``, ``wclk``
     - 159, 337
   * - reference ``clk``
     - 91
   * - spectrum stores ``clk``
     - 149, 155
   * - weight bank 0 ``rclk``, ``wclk``
     - 175, 144
   * - weight bank 1 ``rclk``, ``wclk``
     - 178, 129

A registered request holds through frozen cycles, which the workload's
random ``soft_ready`` makes, so a delay memory's write clock sees about 322
edges for its 256 writes a block.

Layout
======

The gated netlist is 911 cells larger after synthesis (60,353 against
59,442), with 29 section gates, 15 memory gates, 27 gates that synthesis
inferred for the new enables, one gate fewer in the weight banks, and 143
more flops (the busy counts and the request registers). Its first layout
(run 6, commit ``b5455c7``) took one more row from the floorplan's
utilization rule, so the core grew by 0.27 um and 81 pins moved; the
sign-off's frozen check failed on pins and outline, and its electrical
check on one hold buffer whose output slew was 0.384 ns at SS (limit
0.32 ns). That run was stopped. Run 7 keeps release 1.1's 292 rows
(``FLOORPLAN_ROWS``); its frozen and electrical checks pass.

The leakage recovery first read setup -158.9 ps and hold -272.2 ps on run
7's database, against +27.6 and +26.9 ps in the flow. With both modes
loaded, the port budgets of ``func`` counted from a ring register that only
``shift`` clocks by ``clk``, so the reference had no clock latency in
``func``. Release 1.2 gives the stage ``ECO_MODES=func``; shift is then
timed by the one-mode checks that follow. Release 1.1's recovery, which
keeps both modes, still rebuilds its DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage (run 7, flow)
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
   * - placement
     - +41.3
     - (ideal)
     - -
     - -
   * - clock tree
     - +30.8
     - +6.4
     - -
     - -
   * - global route
     - +25.2
     - +8.1
     - 57
     - -
   * - detailed route, ECO, final
     - +27.6
     - +8.5
     - -
     - 0
   * - leakage recovery
     - +10.0
     - +8.3
     - -
     - -

The memory gates stand beside their macros' clock pins, on the side that
faces the logic (``flow/cts_gated.tcl``), and each section gate at the
centre of its registers. The worst path to a section or memory gate
enable has +14.0 ps at SS (``make paths``, ``runs/worst_paths_gated.txt``):
``u_core_regs.cfg0[0]`` through the weight calculator's start logic to its
section gate, 13 cells. The freeze enable reaches every clock gate with
+144.3 ps and every memory enable with +160.4 ps.

Sign-off
========

The first whole run on run 7 passed 29 checks and failed two: faults,
whose copies of the project lacked the built files over 1 MB once the
build folder passed 3 GB, and record, which had no rows for
``fde_gated`` yet. Commit ``0c03316`` names each fault's files and records
the rows; ``--release`` then gave ``SIGNOFF PASS fde_gated: 31 passed``,
and a clean clone's ``make signoff`` ``SIGNOFF PASS fde_gated: 30 passed``
(lock not applicable there), with every DEF equal byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 5)
     - Release 1.2 (run 7)
   * - setup func SS / TT / FF (ps)
     - +13.8 / +256.5 / +344.0
     - +15.1 / +252.5 / +351.3
   * - setup shift SS / TT / FF (ns)
     - +5.09 / +5.36 / +5.51
     - +5.11 / +5.38 / +5.53
   * - hold, both modes, SS / TT / FF (ps)
     - +28.6 / +15.2 / +9.0
     - +27.4 / +16.0 / +7.8
   * - endpoints within 20 ps at SS (flow)
     - 698
     - 539
   * - skew / insertion SS (own script, ps)
     - 41.7 / 328.2
     - 43.9 / 324.6
   * - skew / insertion FF (own script, ps)
     - 32.8 / 210.0
     - 27.4 / 205.3
   * - port spread SS / FF (own script, ps)
     - 17.1 / -
     - 16.1 / 10.4
   * - static drop VDD / VSS
     - 2.46% (worse rail)
     - 0.94% / 0.58%
   * - leakage of the cells at TT (uW)
     - 62.7
     - 52.5 (L 35.8, SL 11.1, R 5.6)
   * - ``leakage_power_mw``
     - 1.2228
     - 1.2257
   * - SLVT share (own script)
     - 2.7%
     - 2.4%
   * - cells (no fill or tap), flops, clock gates, hold buffers
     - 66,401, 16,857, 764, 2,669
     - 67,565, 17,000, 834, 2,735
   * - scan chains
     - 16 of 1,050 to 1,051
     - 16 of 1,059 to 1,060, all flushed
   * - throughput, tracking latency
     - 256, 1,142 cycles
     - 256, 1,142 cycles

Functional checks
=================

The locked testbench passes on the patched RTL and on its netlists (12
runs, gate-level from three random starts and from ones). The lockstep
bench (``make lockstep-gated``) compared release 1.1 and release 1.2 in 8
scenarios with 0 mismatches: 92,122 soft transfers and 19,750 ring bytes.
It fails on a slicer section one cycle short, on the inverse FFT's last
section one cycle short and on a reference access that is no work for the
estimator, and passes on a copy that changes ``soft_data`` only between
transfers. Equivalence of the RTL with the netlists passes. The four-state
reset simulation passes on the RTL and on the final netlist (800 checks
each), and the scan flush of all 16 chains passes on the final netlist.

The mutant draw has 29 of 30 over all modules and 19 of 20 in control
logic caught with the activity bench, 27 and 18 by the design's own bench
alone. The three survivors in the new logic were gates left open, which
no port shows. They are caught by the activity bench, an extra bench of
the configuration that fails when a gate opens without work. The two that
remain are release 1.1's reasoned survivors (bit 0 of the forward FFT's
output tag, and the estimator's valid pipeline without reset).

Not done or open
================

- The weight banks' read gates take their request from the forward FFT's
  output registers through two levels, not from a register of the
  weighting one cycle ahead.
- The activity bench's exact rule (no start within the section's depth)
  runs only on the RTL. On the mutants' flattened netlist it falls back on
  the gates and macros, with 6 and 64 cycles of slack.
- The drop on the workload is 0.94%, but the workload runs at 0.27 of line
  rate. The grid on M8 and M9 alone was not tried again (design review A4),
  and the layer plan stays open.
- The leakage recovery times setup and hold but not slew. On run 6 it
  left one hold buffer at 0.384 ns of output slew at SS, which the
  sign-off's electrical check found; on run 7 every slew is within the
  limit.
- Memories' timing and power rest on typical-only views and are estimates.
