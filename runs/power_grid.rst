==============================================
Power grid on M8 and M9 (grid attempts 1 to 3)
==============================================

The grid of run 3 reached the rails through M7 risers 0.544 um wide at
2.5 um pitch for each supply, with M7 straps of the same width over the
memories. Those shapes took 10,136 um2 of M7, 40.8% of the core area,
although the specification keeps M1 to M7 for signals. The attempts below
remove every M7 strap and keep to M8 and M9, with only the landing pads of
via stacks below. All of them start from the layout of commit ``3def962``
(run 3), with the floorplan, macros, RTL and the scripts of the later
stages unchanged.

Two limits of the grid builder shape every attempt. It builds no via stack
through an M8 strap of the stack's own net, and a strap of the other net
blocks the stack, so no M8 strap may lie over a rail. Each M8 strap
therefore sits in a gap between two rails (0.13 um wide, the supplies in
turn). The builder also left the bottom rails between the south memories
without a via (PDN-0179) at most M9 offsets, so each M9 layout was given an
offset that reaches every rail.

Method
======

Each grid was first built on the clock-tree database of run 3, with the
run's grid removed, and its drop computed as the final stage does: one feed
point for each bump of the 40 um array on the nearest M9 strap of its net,
the typical corner, 2 mW for each memory, parasitics estimated from the
placement. On run 3's own grid this gave 2.09% (VDD) and 2.45% (VSS),
against 2.07% and 2.46% from the final stage, so the grid-stage figures
below can be compared with the flow's. The M7 area is the union of the
supply nets' special wires and via shapes on M7. The cause of each drop was
found by repeating the analysis with the resistance of M8 or M9 set to a
tenth. These grid-stage runs used scratch scripts that are not part of the
project. Grid attempt 2 stands in ``flow/pdn_stacks.tcl``, and ``make
PDN_SCRIPT=flow/pdn_stacks.tcl layout`` builds it in place of the kept grid;
its sign-off drop needs the feed points moved onto its straps (VDD at
x = 8.91 + 40k um, VSS at 30.16 + 40k um, k = 0 to 7).

Attempts
========

.. list-table::
   :header-rows: 1

   * - Grid
     - M9 straps
     - M7 used by supply
     - Drop VDD / VSS
     - Overflow, total / M7
     - DRC
     - Setup SS / hold FF
     - Stopped by
   * - run 3
     - 3.2 um at 10 um, M7 risers
     - 10,136 um2, 40.8%
     - 2.07% / 2.46% (final)
     - 17 edges / not split by layer
     - 0
     - +24.1 / +7.6 ps (final)
     - M7 use
   * - grid attempt 1
     - 3.2 um at 10 um
     - 72 um2, 0.29%
     - 8.15% / 13.26% (grid stage)
     - not routed
     - not routed
     - not timed
     - drop along the rails
   * - grid attempt 2
     - 0.75 um at 2.5 um
     - 271 um2, 1.09%
     - 5.66% / 5.90% (final)
     - 0 / 0
     - 0
     - +31.1 / +7.9 ps (final)
     - drop on M9
   * - grid attempt 3
     - 4 to 6 um under the bumps, 0.75 um between
     - 77 to 102 um2
     - 17.2% / 26.1% (grid stage, 6 um)
     - not routed
     - not routed
     - not timed
     - straps dropped by the builder

Grid attempt 1 kept the M9 straps of run 3 (moved 0.25 um, offset 1.75 um) and
joined each rail to every M9 strap of its net by a stack of two cut
columns. A rail then runs up to 5 um to the nearest stack of its supply.
Along one row at y = 16.2 um the VSS drop rose from 31 mV over a strap to
47 mV midway between two, and with M8 and M9 at a tenth of their
resistance the drop still read 7.2% and 10.8%. The 18 nm rails, not the
straps, set the drop.

Grid attempt 2 puts the M9 straps of each supply at 2.5 um, so that no point of
a rail lies more than 1.25 um from a stack. The straps are 0.75 um wide,
the widest that keeps the 0.5 um spacing M9 needs below 1 um of width
(60% of M9). At the grid stage the drop fell to 5.79% and 6.08%. With M9
at a tenth of its resistance it read 2.90% and 3.04%, with M8 at a tenth
4.28%, and with both 1.98% and 2.24%, so M9 now dominates. The worst cells
lie in the dense logic at x = 140 to 150 um, at the top edge for VDD and at
the bottom edge for VSS, about 29 um from the nearest bump row of their
supply, where the current has only the narrow M9 straps to climb. Stacks of
four columns lowered the drop only to 5.47% and 5.68%, at 653 um2 of M7,
since their pads then span the whole strap.

Grid attempt 3 aimed at that climb with a wide strap of each supply under every
bump column and narrow pairs between. The grid builder kept only part of
the narrow straps (M9 at 41 to 43% of the core in place of about 55%), and
the drop rose (with 4.5 um straps part of the VDD grid was cut off). It was
not carried further.

Best grid on M8 and M9
======================

Grid attempt 2 is the best grid found on M8 and M9 alone: M1 and M2 rails,
M8 straps 0.13 um wide in every gap between rails, M9 straps 0.75 um wide
alternating every 1.25 um, and stacks of two columns at 0.114 um from each
rail and each memory M4 supply pin to every M9 strap of its net above. The
grid builder reported 62 vias it could not make, all from M4 to M9 at the
edges of two memories (``u_inbuf/u_ram/u_macro`` and
``u_inv_fft/u_delay128/u_ram/u_macro``) where a strap overhangs the pin
ends. The grid check found both supply nets connected.

The flow ran from the grid to the GDS in 5 to 10 minutes at 4 threads, and
a second run after the comments of the grid script were edited gave the
same DEF at the grid, routing and final stages.

.. code-block:: text

              stage  setup func SS  hold func SS  hold func FF  overflow  DRC  IR VDD/VSS %
            4_1_cts       26.3/0.0      14.9/0.0       5.4/0.0         -    -           -/-
   5_1_global_route       25.3/0.0      20.6/0.0       6.0/0.0         0    -           -/-
          5_1_route       31.1/0.0      14.4/0.0       5.8/0.0         0    0           -/-
            5_2_eco       31.1/0.0      25.0/0.0       7.9/0.0         -    0           -/-
            6_final       31.1/0.0      25.0/0.0       7.9/0.0         -    -     5.66/5.90

Global routing left no overflow, against 17 edges in run 3, and the routed
M7 wire fell from 8,173 um to 6,736 um. The stack pads take 150 um2 on M3,
257 um2 on M5 and 271 um2 on M7 (run 3: 518, 875 and 10,136 um2). The
global router reports no usage per layer, so the M7 overflow is taken from
the total, which is zero.

Sign-off of grid, IR drop, routing, power and macros on this layout:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 85 s
   PASS  macros       19 of 19 items passed, 110 s
   PASS  routing      6 of 6 items passed, 729 s
   PASS  power        4 of 4 items passed, 784 s
   FAIL  ir           0 of 2 items passed, 953 s
         fail drop/VDD: 7.067 % (at most 3), 49.5 mV at u_inv_fft.u_delay128.u_ram.u_macro (313.34, 65.28)
         fail drop/VSS: 5.7971 % (at most 3), 40.6 mV at u_estimator.u_est_ram.u_macro (132.484, 62.304)
   figures: wire_length_um=2.99e+05 power_mw=88.005

The sign-off drop is higher than the flow's although it counts less power
(88.0 mW on the workload, against 152 mW from the flow's default
activity). Its worst points lie on memories far from a bump of their
supply: the east-end memory, 23 um beyond the last VDD bump column and
15 um above its row, and the estimator's memory, 18 um from the nearest
VSS bump column. Run 3 read 2.46% at sign-off on the worse rail.

Outcome
=======

The static drop of grid attempt 2 is above the 3% limit on both rails,
5.66% and 5.90% from the final stage and 7.07% and 5.80% at sign-off. The
cause is the resistance of M9: the narrow straps carry each supply up to
29 um from a bump row, with no other upright layer beside them. A grid on
M8 and M9 alone needs either more upright metal than M9 leaves room for or
more bumps, and the bump array was kept as it is. The remaining sign-off
checks were not run on that layout.

The block therefore keeps the grid of run 3, with its M7 risers, which
holds the drop within 3% and signs off. The use of M7 for supply stays an
open item against the specification's layer plan. Grid attempt 2 routed
with no overflow and left more room on M7, so it is the starting point once
the chip's bump plan is known: with bumps denser than 40 um, or a bump
column near each end of the strip, its drop would have to be measured
again.

A fourth attempt, on release 1.3's RTL at about 57 mW, carried the core's
M8 straps across the memories and met the limit (run record *Power grid
on M8 and M9, fourth attempt*); release 1.4 is laid out on that grid.
