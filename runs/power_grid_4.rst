=========================================
Power grid on M8 and M9, fourth attempt
=========================================

Releases 1.0 to 1.3.1 reach the cell rails through M7 risers, 10,136 um2
of supply metal on a layer that the specification keeps for signals. The
three earlier grids on M8 and M9 alone (run record *Power grid on M8 and
M9*) stopped at a sign-off drop of 7.07% (VDD) and 5.80% (VSS) at release
1.0's power. Since then the block's power at line rate has fallen to
about 57 mW, with the memories' own power at about a fifth of what it
was, so the fourth attempt starts from grid attempt 2 on release 1.3's
RTL and floorplan. The plan of the grid, as it was reviewed before the
designed run, is in *Supply grid on M8, M9* (``doc/grid_plan.rst``).

Every drop below is the sign-off's (``signoff run signoff/grid_trial.toml
--only power,ir``, ``make grid-drop``) on a routed layout, at the line-rate
window of the workload run (47,640 to 67,390 ns), with each bump fed at
the nearest point of its net's M9 (``scripts/bump_points.py``). The VDD
points lie on the bumps. The VSS points lie 0.626 um east of theirs, on
the nearest VSS strap, since the straps of the two nets alternate every
1.25 um and the VSS bumps fall between two.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Drop VDD
     - Drop VSS
     - Worst points
     - Power
     - Router
   * - run 10 (step 1)
     - grid attempt 2 (``flow/pdn_stacks.tcl``) as it stands
     - 3.57%, 25.0 mV
     - 3.16%, 22.1 mV
     - ``u_inv_fft.u_delay128.u_ram.u_macro`` (VDD),
       ``u_estimator.u_est_ram.u_macro`` (VSS)
     - 56.99 mW
     - 8 edges of overflow at global route, 0 violations
   * - run 11
     - M8 carried across the memories (``flow/pdn_grid.tcl``)
     - 2.04%, 14.3 mV
     - 2.29%, 16.0 mV
     - ``u_inv_fft.u_delay128.u_ram.u_macro`` (VDD),
       ``u_fwd_fft.u_delay128.u_ram.u_macro`` (VSS)
     - 56.99 mW
     - 8 edges of overflow at global route, 0 violations

Run 11 met the 3% limit on both rails, so the stop rule (at most three
designed runs) was not reached, and release 1.4 was laid out on its grid.
Release 1.4's final DEF before the leakage recovery is run 11's, byte for
byte.

.. code-block:: text

   run 10  FAIL  ir  0 of 2 items passed, 399 s
                 fail drop/VDD: 3.5721 % (at most 3), 25 mV at u_inv_fft.u_delay128.u_ram.u_macro (313.34, 65.28)
                 fail drop/VSS: 3.162 % (at most 3), 22.1 mV at u_estimator.u_est_ram.u_macro (132.484, 62.304)
   run 11  PASS  ir  2 of 2 items passed, 439 s
                 drop/VDD: 2.0439 % (at most 3), 14.3 mV at u_inv_fft.u_delay128.u_ram.u_macro (313.34, 65.28)
                 drop/VSS: 2.2924 % (at most 3), 16 mV at u_fwd_fft.u_delay128.u_ram.u_macro (51.268, 65.28)

Cause
=====

Run 10's voltage map (``runs/drop_run10_VDD.png``, ``runs/drop_run10_VSS.png``,
drawn by ``make drop-map`` from the sign-off's ``ir/NET.voltage.csv``)
has its worst points on memories, each of them a single point at the
memory's centre, with the logic around them 5 to 10 mV better. The
current file shows why. The east-end memory draws 5.5 mA, and all of it
comes up the three VDD M9 straps above it, about 2 mA in each, from its
south edge. The grid builder stops the core's M8 straps at every memory,
so M9 is the only way in, and a 0.75 um strap of 0.401 ohm a square has
0.53 ohm/um.

The flow's own analysis, with each instance's power from the sign-off's
power report and a 0.75 um source at each bump, ranked the changes. It
reads 4.01% and 4.09% on run 10, against 3.57% and 3.16% at sign-off, with
the same worst points. With M9 at a tenth of its resistance it read
1.38% and 1.04%, with M8 at a tenth 2.99% and 3.17%, and with every via at
a tenth 3.46% and 3.69%. M9 held most of the drop. These ranking sessions
ran the flow's analysis from a scratch script that is not part of the
project; only the sign-off's figures decide.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Outcome
   * - M8 across the memories: each core M8 strap that meets a memory's
       west edge continues across it wherever the memory's own stacks
       leave 40 nm, joined to the memory's M9 straps of its net and to the
       core strap that resumes east of it (250 straps, 963 vias)
     - a memory's current reached it only down the three or four M9
       straps of its net above it
     - made (run 11): 25.0 to 14.3 mV (VDD), 22.1 to 16.0 mV (VSS)
   * - a wide M9 pad at each bump site, over three straps of the bump's
       net
     - one bump feeds one 0.75 um strap
     - not made: the pad must cut the other net's straps over it and 1 um
       around it, and at (314.16, 70) that cuts the VDD straps over the
       east-end memory. The flow's estimate rose from 4.0% to between 4.5%
       and 10.3% (VDD) for pads of 5 to 10 um, and a 6 um source in place
       of 0.75 um lowered it only to 3.7%, so crowding at the feed point is
       small
   * - the 62 vias that the grid builder could not make from M4 to M9 at
       the edges of ``u_inbuf`` and ``u_inv_fft.u_delay128``
     - an M9 strap overlaps the end of a pin by 17 nm, too little for a cut
     - not made: each such pin keeps its stacks at the other straps of its
       net, and the worst point fell without them

The first build of run 11's grid left 514 router markers on M8 and V8: the
carried straps came within 40 nm of the fill that the memory's stacks
leave on M8, and some vias were placed twice where a core via already
stood at the memory's edge. The second build also left 39 markers, where a
strap stopped 29 nm short of the core strap resuming east of a memory.
Each was mended in the grid script before the run; run 11 routed with no
marker.

Supply metal by layer
=====================

From the layer plan check (``make layer-plan`` on release 1.4,
``make layer-plan-1.3`` on release 1.3), which reads the final DEF and
fails on any supply shape on M3 to M7 beyond a landing pad of a via stack
(at most 1 um on a side and joined to cuts of its net above and below, or
on M4 to a memory's supply pin). Areas are in um2, both nets together.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.3 (M7 risers)
     - Release 1.4 (M8 and M9)
   * - M1, M2 (rails)
     - 1,387 / 1,389
     - 1,387 / 1,391
   * - M3 (pads)
     - 518
     - 150
   * - M4 (pads)
     - 414
     - 132
   * - M5 (pads)
     - 876
     - 257
   * - M6 (pads)
     - 929
     - 312
   * - M7
     - 10,136, all of it risers and straps (303 shapes beyond a pad)
     - 271, pads only
   * - M8
     - 14,480
     - 10,683
   * - M9
     - 15,898
     - 14,909

Release 1.3 fails the check on its 303 M7 shapes, as it must; release 1.4
passes with 31,084 pads on M3 and 34,427 on each of M4 to M7, the largest
0.168 by 0.054 um. The memories' own supply pins (775.6 um2 on M4) and the
rails are named as allowed and not counted against the plan.

Timing
======

Release 1.4 is laid out with the memories timed by corner at every stage
of the flow (``constraints/memory_corners.sdc``, read for the corners that
each session loads), so repair saw the memories' corner checks. Slack in
ps from the whole sign-offs, and from the project's own sessions for the
memory groups (``make corners-timing`` on release 1.3's layout, ``make
grid-timing`` on release 1.4's, excerpt ``runs/memory_timing_1.4.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3.1 (run 9)
     - Release 1.4 (run 11)
   * - setup ``func`` SS / TT / FF
     - +7.7 / +257.3 / +353.8
     - +10.6 / +254.1 / +350.3
   * - setup ``shift`` SS / TT / FF
     - +5,092.7 / +5,389.9 / +5,527.8
     - +5,015.0 / +5,333.5 / +5,485.0
   * - hold, both modes, SS / TT / FF
     - +29.1 / +17.1 / +8.5
     - +29.4 / +17.8 / +9.5
   * - (a) memory read data to its register, setup SS / hold FF
     - +401.5 / +84.7
     - +406.7 / +99.6
   * - (b) memory inputs, setup SS / TT / FF
     - +1.3 / +300.6 / +439.6
     - +10.2 / +290.4 / +421.9
   * - (c) memory inputs, hold SS / TT / FF
     - +33.3 / +35.6 / +12.5
     - +128.0 / +103.3 / +62.9
   * - (d) whole design, setup SS (own session)
     - +1.3
     - +10.0

The memory inputs gained 9 ps of setup at SS and 50 ps of hold at FF,
since repair now sees their corner checks. No path fails at any corner in
either mode, so release 1.4 needed no ECO beyond the flow's own round and
the leakage recovery.

Current
=======

The sign-off does not judge current density, and the kit gives no limit
for it. The highest currents from the sign-off's current files of
release 1.4 (``scripts/current_figures.py``), for the chip team:

.. list-table::
   :header-rows: 1

   * - Layer or via
     - VDD, highest (mA)
     - VSS, highest (mA)
     - Where
   * - M9 strap (0.75 um)
     - 3.69 (4.92 mA/um)
     - 3.37 (4.50 mA/um)
     - the strap under a bump, beside its feed point
   * - M8 strap (0.13 um)
     - 0.469 (3.61 mA/um)
     - 0.398 (3.06 mA/um)
     - beside a bump
   * - M8 to M9 vias at a crossing
     - 0.857
     - 0.770
     - beside a bump
   * - memory stack, each via level M4 to M8 (two cuts)
     - 0.237
     - 0.300
     - memories' pins
   * - rail stack, M2 to M3 and M3 to M4 (two cuts)
     - 0.057
     - 0.057
     - rails beside a bump
   * - M1 / M2 rail (18 nm)
     - 0.011 / 0.021
     - 0.011 / 0.017
     -

These are static currents at the line-rate window's average power; peaks
within a cycle are higher.

Release 1.4
===========

Release 1.4's whole sign-off gave ``SIGNOFF PASS fde_grid: 31 passed``, as
did its release run (``runs/release_run_1.4.txt``). A clean clone of commit ``8240a04`` with an empty build folder ran ``make
signoff`` at 8 threads in 1 hour 33 minutes 15 seconds and passed: every
release's final DEF equal to its released hash (``make released-defs``),
release 1.3.1's layout equal to release 1.3's, release 1.3 failing the
layer plan check as it must, release 1.4's own checks, ``SIGNOFF PASS
fde_grid: 30 passed`` (the lock not applicable in a clone) and release
1.4's 22 DRC draws, each of which passed (376 to 474 s), together over all
256 windows of the die.

Not run
=======

- A dynamic drop analysis, and decap placed for it.
- Stacking at every second M9 strap, which would halve the pads on M3 to
  M7.
