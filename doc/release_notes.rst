=============
Release notes
=============

``fde`` is the frequency-domain equalizer of a UWB receiver's 802.15.4ab
high-rate BPSK path: a flat block on ASAP7 with nine SRAM macros and a
1.125 GHz core clock. It cuts 8-bit I/Q samples into overlapping
256-sample blocks, transforms them, weights every bin by its MMSE weight,
transforms back and slices 192 soft values per block, while a third
transform carries the decisions back into the estimate that tracks the
channel. The specification describes it, and the interface description
gives its ports and registers.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Sign-off configuration
     - Sign-off command
     - Specification
   * - 1.5
     - ``02d0c30``
     - run 12, release 1.4's RTL with the two mends laid out afresh as
       release 1.4, with the leakage recovery
     - ``signoff/fde_mends.toml``
     - SIGNOFF PASS, 31 passed
     - layer plan met (own check)
   * - 1.4
     - ``4d08274``
     - run 11, release 1.3's RTL laid out afresh on a supply grid of M8
       and M9 alone, with the leakage recovery
     - ``signoff/fde_grid.toml``
     - SIGNOFF PASS, 31 passed
     - layer plan met (own check)
   * - 1.3.1
     - ``58cb2e3``
     - run 9, release 1.3's layout unchanged, with the memories timed by
       corner
     - ``signoff/fde_corners.toml``
     - SIGNOFF PASS, 30 passed (release run)
     - not signed off against the layer plan (open)
   * - 1.3
     - ``dcaa28e``
     - run 9, the RTL with memory access per word laid out afresh in
       release 1.2's floorplan, with the leakage recovery
     - ``signoff/fde_words.toml``
     - SIGNOFF PASS, 31 passed (release run)
     - not signed off against the layer plan (open)
   * - 1.2
     - ``0c03316``
     - run 7, the RTL with activity gating laid out afresh, with the
       leakage recovery
     - ``signoff/fde_gated.toml``
     - SIGNOFF PASS, 31 passed
     - not signed off against the layer plan (open)
   * - 1.1
     - ``5cdc471``
     - run 5, leakage recovery on run 4 (ECO stage of ``427015f``)
     - ``signoff/fde_eco.toml``
     - SIGNOFF PASS, 30 passed
     - not signed off against the layer plan (open)
   * - 1.0
     - ``c5421bb``
     - run 4, commit ``4c5f516``
     - ``signoff/fde.toml``
     - SIGNOFF PASS, 30 passed
     - not signed off against the layer plan (open)

Releases 1.0 and 1.1 pass the sign-off command, whose verdicts are in the
run records *Leakage recovery on run 4 (run 5)* and *Sign-off of run 4*;
release 1.2's verdict is below. After release 1.2 moved the design file
into each configuration and named the files of the planted faults, both
earlier configurations were run whole again on their own layouts at commit
``a254efb`` and gave ``SIGNOFF PASS fde_eco: 31 passed`` and ``SIGNOFF
PASS fde: 30 passed``. Releases 1.0 to 1.3.1 are not signed off against
the specification's layer plan, which keeps M1 to M7 for signals: their
grid reaches the rails through M7 risers that take 10,136 um2 of M7
(40.8% of the core), because the best grid on M8 and M9 alone then
dropped 7.07% (VDD) and 5.80% (VSS) at sign-off against the 3% limit (run
record *Power grid on M8 and M9*). Release 1.4 meets the layer plan. The
sign-off command does not judge it, so the project's own check stands in.

Release 1.5
===========

Release 1.5 is release 1.4 with two mends of its RTL, laid out afresh as
release 1.4 was: in its floorplan, with its macros, pins and clock
structure, on its grid of M8 and M9 alone, with the memories timed by
corner at every stage, the scan chains, spares, the flow's ECO round and
the leakage recovery. The mends are two patches applied after release
1.3's to their own copy of the RTL (run record *Monitor clears and block
settings (release 1.5)*):

- ``eco/monitor_clears.patch``: a write to ``MON_BLOCK`` or ``MON_TRACK``
  clears that register alone. The ring node sends a clear bit for each
  monitor in the status clear, and the core gives each monitor its own
  clear.
- ``eco/block_settings.patch``: every block keeps its own packet's
  settings for all input that the interface allows. The core keeps the
  settings of the last four packets by a packet number, and copies the
  block's packet's settings into one of four block slots (``g mod 4``) at
  each block start. The slicer, estimator, weight calculator and tracking
  monitor read the block's slot (specification, Packets and blocks).

The changes at the ports are these two behaviours alone: against release
1.1's RTL with the same two patches, the lockstep bench finds no mismatch
in its 8 scenarios, while against release 1.1 itself the scenarios
``status`` and ``mix`` read a monitor that release 1.1 had cleared with
the other.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.4
     - Release 1.5
     - Run
   * - each monitor cleared alone; every block with its own packet's
       settings
     - the interface's registers; specification, Packets and blocks
     - fails the mends' bench (3 of 3 runs)
     - passes the mends' bench (3 of 3 runs)
     - ``make mends-bench mends-bench-1.4``, sign-off bench
   * - supply on M3 to M7 beyond landing pads
     - none
     - none
     - none
     - ``make layer-plan``
   * - static drop VDD / VSS, line rate
     - at most 3%
     - 2.03% / 2.28%
     - 2.05% / 2.29%
     - sign-off
   * - setup, ``func``, SS / TT / FF
     - no violation
     - +10.6 / +254.1 / +350.3 ps
     - +14.1 / +256.7 / +337.8 ps
     - sign-off
   * - setup, ``shift``, SS / TT / FF
     - no violation
     - +5,015.0 / +5,333.5 / +5,485.0 ps
     - +5,079.7 / +5,384.2 / +5,527.9 ps
     - sign-off
   * - hold, both modes, SS / TT / FF
     - no violation
     - +29.4 / +17.8 / +9.5 ps
     - +26.5 / +15.7 / +6.9 ps
     - sign-off
   * - memory inputs, setup SS / hold FF
     - no violation
     - +10.2 / +62.9 ps
     - +11.1 / +66.6 ps
     - ``make mends-timing``
   * - power at TT, line rate
     - at most 62 mW
     - 56.05 mW
     - 56.15 mW
     - sign-off goal
   * - leakage (``leakage_power_mw``)
     - at most 1.2315 mW
     - 1.2169 mW
     - 1.2155 mW
     - sign-off goal
   * - placed cells
     - about 52,000
     - 69,942
     - 70,051
     - flow

Hand-off checks
---------------

- The hand-off views for each mode and corner (``make mends-handoff``),
  read back with no findings. The LEF's supply pins are ``VDD`` and
  ``VSS`` on 126 M9 straps of 0.75 um each. The integration notes give
  the insertion delays, chains and port timing of these views.
- The proof of the final netlist with the libraries of all three
  flavours: equivalent, 2,635 of 2,635 compare points, 29 s at 4
  threads; a copy with the inverter ahead of ``u_hold.soft_data[0]`` made
  a buffer fails it.
- The feed points of release 1.4 (``signoff/fde_grid_bumps.toml``) are
  those of release 1.5's final DEF (``make grid-bumps-check`` with release
  1.5's folders).
- The DRC deck on every window of the new GDS. Release 1.4's 21 seeds
  drew 249 of its 256 windows; the seven left lie in or beside memories.
  134 seeds were screened on it (5000 to 5138, in part), and the five
  fewest that draw the seven (5016, 5030, 5034, 5063, 5085) joined
  ``MENDS_DRC_DRAW_SEEDS``. With the default draw, the 27 draws each
  passed with no marker, together over all 256 windows (``make
  mends-drc-draws``).

Release sign-off
----------------

Release 1.5's first whole sign-off (``--record -j 4``) wrote the record
but is not counted, since its layout folder was overwritten while it ran
(run record). The second, on the rebuilt folder (``signoff run
signoff/fde_mends.toml -j 6``, 31 minutes), gave ``SIGNOFF PASS
fde_mends: 31 passed``, with antenna, rebuilt and levels not applicable,
the record 17 of 17 and the frozen check's ports, pins, pin order and
outline unchanged from release 1.4's final DEF. ``signoff run
signoff/fde_mends.toml --release -j 6`` with its own ``--out`` gave
``SIGNOFF PASS fde_mends: 31 passed``, the record 17 of 17, in 28
minutes (excerpt ``runs/release_run_1.5.txt``).

A clean clone of commit ``eab407c`` with an empty build folder ran ``make
signoff`` at 8 threads for 67 minutes: every release's final DEF equal to
its released hash, including release 1.5's ``3338e96c...`` and
``9b3bb0ad...``, release 1.3 failing the layer plan as it must, release
1.5's own checks, and its whole sign-off, which failed only the record
check because the rows were not yet committed. With the rows pulled
(``1d03532``), the clone's ``signoff run signoff/fde_mends.toml -j 4``
gave ``SIGNOFF PASS fde_mends: 30 passed`` (the lock not applicable in a
clone), in 39 minutes. Its memory timing excerpt equals the committed
one. Pulled to ``f84e2ca``, the same clone ran ``make mends-drc-draws``
in 81 minutes: the 27 draws each passed, together over all 256 windows.
The verdict of release 1.5
is SIGNOFF PASS, with the layer plan met by the project's own check.

Open items of release 1.5
-------------------------

- The mends' bench meets the settings defect at line rate only on about
  a fifth of the ready window's phases against these packets, and plays
  four phases. It judges soft values within 4 of their chips on an
  identity channel, and bounds ``MON_BLOCK`` under stalls to 0 or 256
  rather than predicting it. Its short-packet case needs the buffer not
  to overflow with a packet at one sample a cycle, which holds for its
  packets but which the interface promises only at line rate.
- Hold at FF is +6.9 ps, against +9.5 ps in release 1.4; a chip that
  times the block flat should expect a few ps less.
- The open items of release 1.4 stand.

Release 1.4
===========

Release 1.4 is release 1.3's RTL, with its patches unchanged, laid out
afresh in release 1.3's floorplan, with its macros, pins and clock
structure, on a supply grid of M8 and M9 alone. Below M8 the supply has
only the cell rails (M1 and M2) and the landing pads of the via stacks
that join them, and the memories' M4 supply pins, to the M9 straps. The
plan of the grid is *Supply grid on M8, M9* and the runs that led to it
are in the run record *Power grid on M8 and M9, fourth attempt*.

The grid
--------

M9 straps 0.75 um wide run the height of the block, VDD and VSS in turn,
2.5 um apart for each net. M8 straps 0.13 um wide lie in the gaps between
the rails, the supplies in turn, and continue across each memory wherever
its stacks leave room (``flow/pdn_grid.tcl``). The last change took the
drop from 3.57% (VDD) and 3.16% (VSS) to 2.04% and 2.29%, because a
memory's current had reached it only down the three or four M9 straps
above it. The supply pins of the LEF are the M9 straps. The bump array is
release 1.3's (integration notes, Power).

The memories are timed by corner at every stage of the flow
(``MEMORY_CORNERS=1`` reads ``constraints/memory_corners.sdc`` for the
corners of each session), so repair saw their corner checks: their input
setup at SS rose from +1.3 ps (release 1.3.1) to +10.2 ps and their hold
at FF from +12.5 to +62.9 ps. The scan chains, spares, the flow's ECO
round and the leakage recovery are as in release 1.3. No macro moved.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.3.1
     - Release 1.4
     - Run
   * - supply on M3 to M7 beyond landing pads
     - none
     - 10,136 um2 on M7 (303 shapes)
     - none
     - ``make layer-plan``, ``make layer-plan-1.3``
   * - static drop VDD / VSS, line rate
     - at most 3%
     - 1.23% / 0.76%
     - 2.03% / 2.28%
     - sign-off
   * - setup, ``func``, SS / TT / FF
     - no violation
     - +7.7 / +257.3 / +353.8 ps
     - +10.6 / +254.1 / +350.3 ps
     - sign-off
   * - setup, ``shift``, SS / TT / FF
     - no violation
     - +5,092.7 / +5,389.9 / +5,527.8 ps
     - +5,015.0 / +5,333.5 / +5,485.0 ps
     - sign-off
   * - hold, both modes, SS / TT / FF
     - no violation
     - +29.1 / +17.1 / +8.5 ps
     - +29.4 / +17.8 / +9.5 ps
     - sign-off
   * - memory inputs, setup SS / hold FF
     - no violation
     - +1.3 / +12.5 ps
     - +10.2 / +62.9 ps
     - ``make grid-timing``
   * - power at TT, line rate
     - at most 62 mW
     - 56.19 mW
     - 56.05 mW
     - sign-off goal
   * - leakage (``leakage_power_mw``)
     - at most 1.2315 mW
     - 1.2175 mW
     - 1.2169 mW
     - sign-off goal
   * - placed cells
     - about 52,000
     - 67,974
     - 69,942
     - flow

Hand-off checks
---------------

- The DRC deck on every window of the new GDS. Release 1.3's 32 seeds
  drew only 251 of its 256 windows, since its windows inside memories hold
  less signal wire, which the draw is weighted toward. 396 seeds were
  screened on release 1.4's GDS (``scripts/drc_seed_screen.py
  --seed-list``, and ranges 2000-2035, 3000-3999 and 4000-4399 in part);
  window (31,5), inside the east-end memory, was drawn by one of them
  (seed 3024). The fewest seeds that draw every window, 21, are
  ``GRID_DRC_DRAW_SEEDS``; with the default draw, the 22 draws each passed
  with no marker, together over all 256 windows (clean clone below).
- The proof of the final netlist with the libraries of all three
  flavours: equivalent; a copy with the inverter ahead of
  ``u_hold.soft_data[0]`` made a buffer fails it (the recovery had swapped
  that inverter to RVT, so the planted fault names the RVT cells).
- Hand-off views for each mode and corner, written afresh one session
  each (``make grid-handoff``) and read back with no findings (``make
  grid-handoff-check``). The LEF has the new supply pins: ``VDD`` on 127
  and ``VSS`` on 127 M9 straps of 0.75 um, with no M8 shapes.
- The feed points of the sign-off's drop check
  (``signoff/fde_grid_bumps.toml``, generated by ``scripts/bump_points.py``)
  equal those of the final DEF (``make grid-bumps-check``).

Release sign-off
----------------

Release 1.4's first whole sign-off in the project's folder (``signoff run
signoff/fde_grid.toml --record -j 8``) failed only the frozen check's list
of exceptions, which named the supply pins although the check does not
compare them; it wrote the record (15 figures). The configuration was
corrected, and the second whole sign-off (``-j 6``, 20 minutes) gave
``SIGNOFF PASS fde_grid: 31 passed``, with antenna, rebuilt and levels not
applicable, the record 17 of 17 and the frozen check's ports, pins, pin
order and outline unchanged from release 1.3's final DEF.

``signoff run signoff/fde_grid.toml --release -j 6`` in the project's
folder at commit ``3f0d5f6``, with its own ``--out``, gave ``SIGNOFF PASS
fde_grid: 31 passed`` (antenna, rebuilt and levels not applicable), the
record 17 of 17, in 26 minutes 55 seconds beside the DRC seed screens
(excerpt ``runs/release_run_1.4.txt``).

A clean clone of commit ``8240a04`` with an empty build folder ran ``make
signoff`` at 8 threads in 1 hour 33 minutes 15 seconds and passed: every
release's final DEF equal to its released hash (``make released-defs``),
release 1.3.1's layout equal to release 1.3's, release 1.3 failing the
layer plan check as it must, release 1.4's own checks, ``SIGNOFF PASS
fde_grid: 30 passed`` (the lock not applicable in a clone) and release
1.4's 22 DRC draws, each of which passed (376 to 474 s), together over all
256 windows of the die. Release 1.4's final DEF was ``4dc07191...`` (before the
leakage recovery ``238762b0...``), its GDS of that build ``29db8119...``,
and the timing excerpt equal to the committed one but for its commit
line. The verdict of release 1.4 is SIGNOFF PASS, with the layer plan
met by the project's own check.

Open items of release 1.4
-------------------------

- The drop rests on the assumed bump array, one feed point a bump. The
  worst points are memories, at 14.2 mV (VDD) and 16.0 mV (VSS).
- Current density is not judged by the sign-off, and the kit gives no
  limit for it; the highest currents are in the run record. The dynamic
  drop was not analysed, and no decap was placed for it.
- The memories' corners are the kit's flops' ratios, as in release 1.3.1.
- Size: 69,942 placed cells, 34% over the first estimate.
- The open items of release 1.3 stand but for the layer plan.

Release 1.3.1
=============

Release 1.3.1 is release 1.3's layout, byte for byte, under constraints
that time the nine memories at the slow and fast corners. The memories
have typical views only (0.7 V, 25 C), and until release 1.3 the
constraints derated them by a flat 10% at every corner and did not derate
their setup and hold checks, which is the sign-off's floor for such an
instance and no model of a corner. The run record is *Memory timing by
corner*.

How the memories are timed
--------------------------

``scripts/memory_ratios.py`` reads the kit's flops (``DFFHQNx1`` to
``DFFHQNx3`` in the LVT, RVT, SLVT and SRAM flavours) at SS, TT and FF,
at the table points that the memories' pins see in this layout, and
takes the most pessimistic ratio of each arc to TT. The SRAM flavour, the
kit's threshold for memory arrays, moves most. This is a model taken from
the kit's flops, not from the memories.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ratios (read, setup, hold)
     - Derates on the memories (delay late, early; setup check; hold check)
   * - SS
     - 1.63, 2.02, 1.92
     - 1.7115, 0.90; 2.02; 1.92
   * - TT
     - 1, 1, 1
     - 1.10, 0.90; 1.10; 1.10 (the floor)
   * - FF
     - 0.66, 1.01, 1.11
     - 1.10, 0.627; 1.10; 1.11

A delay derate is the ratio with the 5% on-chip variation of every other
cell; a check derate is the ratio. In the direction where a corner's
ratio would be optimistic (an earlier read at SS, a later read or a
smaller setup at FF) the floor of 10% stands. The memories' read is then
373 ps late at SS and 137 ps early at FF, against 240 and 196 ps before;
their setup 101 ps and hold 96 ps at SS, and hold 55.5 ps at FF, against
50 ps.

Constraint files for the chip: ``constraints/fde.sdc`` and then
``constraints/memory_corners.sdc``, in one mode and one corner
(``SDC_CORNER`` or ``SIGNOFF_CORNER``), or the hand-off folder's SDC of
that mode and corner (``build/fde_corners/handoff/fde_MODE_CORNER.sdc``).
Releases 1.0 to 1.3 keep ``constraints/fde.sdc`` alone, as released, and
still build byte for byte.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.3 (memories derated 10%)
     - Release 1.3.1
     - Run
   * - setup, ``func``, SS / TT / FF
     - no violation
     - +15.3 / +257.3 / +353.8 ps
     - +7.7 / +257.3 / +353.8 ps
     - sign-off
   * - setup, ``shift``, SS / TT / FF
     - no violation
     - +5,143.7 / +5,394.9 / +5,532.8 ps
     - +5,092.7 / +5,389.9 / +5,527.8 ps
     - sign-off
   * - hold, both modes, SS / TT / FF
     - no violation
     - +29.1 / +17.1 / +8.5 ps
     - +29.1 / +17.1 / +8.5 ps
     - sign-off
   * - memory read data to its register, setup / hold, worst corner
     - no violation
     - +534.8 (SS) / +122.9 (SS) ps
     - +401.5 (SS) / +84.7 (FF) ps
     - ``make corners-timing``
   * - memory inputs, setup, SS
     - no violation
     - +52.3 ps
     - +1.3 ps
     - ``make corners-timing``
   * - memory inputs, hold, SS / TT / FF
     - no violation
     - +79.3 / +40.6 / +18.0 ps
     - +33.3 / +35.6 / +12.5 ps
     - ``make corners-timing``
   * - power at TT, line rate
     - at most 62 mW
     - 56.19 mW
     - 56.19 mW
     - sign-off goal
   * - leakage (``leakage_power_mw``)
     - at most 1.2315 mW
     - 1.2175 mW
     - 1.2175 mW
     - sign-off goal

The project's sessions (``make corners-timing``) time the layout on the
hand-off SPEF, one mode and corner a session; the sign-off extracts
afresh. The two agree on the path that binds, a memory read address at
SS (+1.3 ps there, +7.7 ps in the sign-off).

What the chip sees change
-------------------------

- The layout, GDS, abstract and netlist are release 1.3's.
- The hand-off folder (``make corners-handoff``, under
  ``build/fde_corners/handoff``) holds an SDC for each mode and corner in
  place of one for each mode, since the memories' derates and the ports'
  reference registers differ by corner. ``make corners-handoff-check``
  reads every view back (no findings).
- The Liberty views differ from release 1.3's in the minimum period of
  ``clk`` at SS (877.98 to 886.67 ps) and, in ``shift``, in the setup of
  ``scan_en``, which reaches memory inputs (51 ps at SS, 5 ps at TT and
  FF).

Release sign-off
----------------

Release 1.3.1's whole sign-off in the project's folder (``signoff run
signoff/fde_corners.toml --record -j 8``, 16 minutes 4 seconds) gave
``SIGNOFF PASS fde_corners: 29 passed``, with frozen, antenna, rebuilt,
levels and record not applicable; the record had no row of release 1.3.1
and was written (15 figures), not compared.

``signoff run signoff/fde_corners.toml --release -j 6`` in the project's
folder at commit ``991424f``, with its own ``--out``, gave ``SIGNOFF PASS
fde_corners: 30 passed`` (frozen, antenna, rebuilt and levels not
applicable), the record check 17 of 17, in 19 minutes 6 seconds beside a
clean-clone build (excerpt ``runs/release_run_1.3.1.txt``). The release
bars count the design's own bench alone for mutants: 26 of 30 and 18 of
20 caught, as for release 1.3.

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
nothing to compare in a clone outside the project's folder. The verdict of release 1.3.1 is SIGNOFF PASS, not signed off
against the layer plan.

Open items of release 1.3.1
---------------------------

- The memories' corners are the kit's flops' ratios, not a memory's: a
  memory's bit lines, sense amplifiers and self-timed read can move
  otherwise, so the typical-only memory views stay open.
- The sign-off refuses a ``[frozen]`` table whose start is the final
  layout itself, so ``signoff/fde_corners.toml`` has none; ``make
  corners-layout-check`` holds the layout to release 1.3's byte for byte
  in its place.
- The open items of release 1.3 stand, the layer plan among them.

Release 1.3
===========

Release 1.3 accesses each memory word once, where release 1.2 wrote the
delay memories, the estimator memory and the weight banks one half-word a
cycle and read each weight word twice, and it clocks a memory port only in
a cycle with an access (specification, Memory access per word). The change
is a second patch, ``eco/word_access.patch``, applied after the activity
gating's to a copy of the RTL, and the RTL is laid out afresh with release
1.2's floorplan and settings, then the leakage recovery. Release 1.3 also
judges power on the workload run's sustained traffic (specification,
Power workload): until release 1.2 the figure averaged a run that is 70%
configuration. The run record is *Power at line rate, release 1.3 (runs 8
and 9)*.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.2 (run 7)
     - Release 1.3 (run 9)
     - Run
   * - power at TT, line rate
     - at most 62 mW
     - 64.39 mW
     - 56.19 mW
     - 1.2: one-off run; 1.3: sign-off goal
   * - leakage (``leakage_power_mw``)
     - at most 1.2315 mW
     - 1.2257 mW (whole run)
     - 1.2175 mW (line rate), cells 54.5 uW at TT (L 37.4, SL 11.5, R 5.5)
     - sign-off goal, leakage report
   * - transfers at the ports
     - as release 1.1
     - 0 mismatches in 8 scenarios
     - 0 mismatches in 8 scenarios
     - ``make lockstep-words``
   * - setup, ``func``, SS / TT / FF
     - no violation
     - +15.1 / +252.5 / +351.3 ps
     - +15.3 / +257.3 / +353.8 ps
     - sign-off
   * - setup, ``shift``, SS / TT / FF
     - no violation
     - +5.11 / +5.38 / +5.53 ns
     - +5.14 / +5.39 / +5.53 ns
     - sign-off
   * - hold, both modes, SS / TT / FF
     - no violation
     - +27.4 / +16.0 / +7.8 ps
     - +29.1 / +17.1 / +8.5 ps
     - sign-off
   * - endpoints within 20 ps of setup at SS
     - (margin)
     - 539
     - 713
     - flow, after the recovery
   * - memory gate enables, worst setup at SS
     - no violation
     - (request enables)
     - +180.3 ps; from ``ready_q`` +186.6 ps
     - ``make words-paths``
   * - skew / insertion / port spread, SS
     - 80 ps / - / 30 ps
     - 43.9 / 324.6 / 16.1 ps
     - 44.4 / 329.2 / 11.2 ps
     - own script
   * - skew / insertion / port spread, FF
     - 80 ps / - / 30 ps
     - 27.4 / 205.3 / 10.4 ps
     - 30.8 / 209.5 / 7.9 ps
     - own script
   * - static drop per rail
     - 3%
     - 1.71% at line rate (one-off run)
     - 1.23% (VDD), 0.76% (VSS) at line rate
     - sign-off
   * - SLVT share
     - at most 32%
     - 2.4%
     - 2.5%
     - own script
   * - cells, flops, clock gates, hold buffers
     - (size)
     - 67,565 / 17,000 / 834 / 2,735
     - 67,974 / 17,060 / 852 / 3,183
     - final netlist
   * - scan chains
     - 16, balanced
     - 1,059 to 1,060 flops
     - 1,066 to 1,067 flops, all flushed
     - ``make scan-sim``
   * - throughput, tracking latency
     - 256 cycles, at most 1,200
     - 256, 1,142
     - 256, 1,142
     - sign-off bench
   * - DRC, LVS, routing
     - clean
     - clean (sampled windows, see below)
     - clean; no M5 patch against rule M5.W.3
     - sign-off, ``scripts/m5_patch_check.py``

Power by window and kind
------------------------

.. list-table:: Power at TT by kind (mW, ``make power-report``); line rate 47,640 to 67,390 ns, idle 5,000 to 45,000 ns
   :header-rows: 1

   * - Kind
     - 1.1 line
     - 1.2 line
     - 1.3 line
     - 1.1 idle
     - 1.2 idle
     - 1.3 idle
   * - memories, from their views
     - 46.67
     - 18.46
     - 10.37
     - 46.63
     - 1.18
     - 1.18
   * - memories, 2 mW each
     - 18.00
     - 18.00
     - 18.00
     - 18.00
     - 18.00
     - 18.00
   * - clock network
     - 6.64
     - 6.26
     - 6.08
     - 7.83
     - 2.66
     - 2.57
   * - clock gates
     - 0.54
     - 0.59
     - 0.61
     - 0.44
     - 0.32
     - 0.33
   * - registers
     - 14.21
     - 12.46
     - 12.65
     - 11.69
     - 0.69
     - 0.69
   * - logic
     - 8.93
     - 8.62
     - 8.49
     - 0.71
     - 0.13
     - 0.15
   * - total
     - 95.00
     - 64.39
     - 56.19
     - 85.30
     - 22.97
     - 22.91 mW

On the whole workload run the releases draw 88.3 (1.0), 87.75 (1.1),
35.06 (1.2) and 32.66 mW (1.3); release 1.0 draws 95.90 mW at line rate
and 85.66 mW idle. The memory clock pins' edges per cycle at line rate
fell from 5.69 to 3.00, against 3.02 word accesses that the window's
blocks need: 0.95 to 1.01 edges per word at every port, where release 1.2
had 2.5 to 2.8 at the half-word ports and about 1.3 elsewhere. (The needs
count every block of the window whole, and the last block's weight writes
fall after the window's end, hence the ratios below 1.)

What the chip sees change
-------------------------

Power at line rate falls as above, and the idle power (configured, no
samples) is in the integration notes. The memory clock gates now take the
freeze enable, and the clock insertion, skew and hold stay as in release
1.2's tree. The hand-off views (``make words-eco-layout``, under
``build/fde_words_eco/handoff``) read back with no findings, with release
1.2's outline and pins.

Checks of release 1.3
---------------------

- The plan was reviewed before the RTL (design review W1 to W4).
- The locked testbench on the RTL and its netlists (bench 16 of 16,
  gatesim 24 of 24); its saturation case now drives the weights into
  their clamp, so that a clamped weight's low bits reach the soft values.
- The lockstep bench against release 1.1 in its 8 scenarios, with
  ``corereset`` and ``ringreset`` also under seeds 2 to 5, and two planted
  faults in the new logic (a delay word written at the even pointer, a
  weight read at the odd position) caught.
- The activity bench with ``+words``: an edge only with an access, no word
  accessed twice in a row, whole-word masks and every driven data bit
  written as 0 and as 1.
- Mutants 29 of 30 and 19 of 20 (86.7% and 90% by the design's bench alone, as the release counts them), the two survivors those reasoned for release 1.1; coverage of lines 99.5% and branches 99.1%.
- Equivalence with the RTL of the placed netlist and of the final netlist
  of the hand-off views by the flow's proofs (the final one with the LVT,
  SLVT and RVT libraries; section *Hand-off checks* below), the four-state
  reset simulation of the RTL and the final netlist (800 checks each), the
  scan flush of all 16 chains, the power windows held to the workload run,
  and the hand-off read-back.

Open items of release 1.3
-------------------------

- Releases 1.0 to 1.2 keep 231 M5 grid patches of 336 nm that the deck's
  rule M5.W.3 forbids; their sign-offs passed on a sample of windows that
  missed them. Their layouts stay as released.
- The weight bank read gates still take their enable through the
  weighting's position logic, not from a register a cycle ahead.
- The activity bench's input-buffer slack grew by one word (4 cycles) with
  ``+words``, and a word accessed again a pointer lap later (128 or more
  unfrozen cycles) is not counted as a repeat.
- The line-rate window holds three short packets, 18 of its 48 blocks in
  training or waiting for trained weights; a longer packet spends more of
  its time in tracking.
- The proof of the final netlist does not decide a deep planted fault
  (an AND of the datapath turned into an OR): it ends with no answer after
  23 minutes, which fails the check but gives no trace. A fault at an
  output register is found.
- The open items of releases 1.2, 1.1 and 1.0 stand, the layer plan among
  them.

Release sign-off
----------------

A clean clone of commit ``46a76da`` (the release commit ``dcaa28e`` with
records only after it) with an empty build folder ran ``make signoff``
with the flow at 8 threads on an otherwise idle machine: synthesis and
release 1.0's layout (final DEF sha256 ``d16b7d3f...``), release 1.1's
recovery (``84409f62...``), release 1.2's layout (``10862eb6...``) and
recovery (``f2c26a47...``), release 1.3's layout (``68804c91...``) and
recovery (``94a0f69c...``), each equal byte for byte to the working
build of runs 4, 5, 7 and 9, so the changes to ``flow/pdn.tcl`` and to
the saturation case leave the earlier releases' layouts as released;
every release's hand-off views; release 1.3's own checks (``make
words-checks``: clock skew, SLVT share, scan flush, reset simulation of
the RTL and the netlist, timing in one session a mode and corner,
leakage reports, equivalence of the placed netlist, hand-off read-back,
the lockstep bench in its 8 scenarios, the power windows and the M5
patch check; the activity bench runs in CI, not here); and the whole
sign-off of ``signoff/fde_words.toml``. It took 1 hour 19 minutes 2
seconds, of which the sign-off took 27 minutes 27 seconds, and ended
with ``SIGNOFF PASS fde_words: 30 passed``, the record check 17 of 17
(power 56.194 mW at line rate); the lock check had nothing to compare in
a clone outside the project's folder.

``signoff run signoff/fde_words.toml --release`` on run 9 in the project's
folder gave ``SIGNOFF PASS fde_words: 31 passed``, the record check 17 of
17, in 47 minutes 7 seconds at 8 threads on a shared machine. The release
bars count the design's own bench alone for mutants: 26 of 30 and 18 of
20. The whole sign-offs of releases 1.0, 1.1 and 1.2 were run again on
their unchanged layouts with the changed saturation case, each released
configuration with its own ``--out``: ``SIGNOFF PASS fde: 30 passed``
(43 minutes 47 seconds at 7 threads), ``SIGNOFF PASS fde_eco: 31
passed`` (44 minutes 17 seconds at 8 threads) and ``SIGNOFF PASS
fde_gated: 31 passed`` (44 minutes 35 seconds at 7 threads, beside
release 1.0's run), each with the record check 17 of 17. Their deck ran
on the default draw of sampled windows (52 of 256), so the M5 grid
patches of those layouts stay open. The verdict of release 1.3 is
SIGNOFF PASS, not signed off against the layer plan.

Hand-off checks
---------------

These ran after the release on run 9's layout, which they leave unchanged
(run record *Hand-off checks of release 1.3*):

- The sign-off's DRC deck over the die: the default draw and 32 further
  draws of its ``drc`` check (seeds listed in ``DRC_DRAW_SEEDS``) each
  passed, with no marker outside the rules that stock blocks break, so the
  layout stays as released and no ECO was made. Together they
  ran the deck on all 256 of the die's windows of 10 um, on a rebuild of
  run 9 with the same final DEF. The last two, (9,1) and (31,6), inside
  memories, are drawn by seeds 1135 and 1009, which
  ``scripts/drc_seed_screen.py`` found among 690 screened seeds (702
  draws seen in all). ``make signoff`` runs these draws after the
  whole sign-off (``make words-drc-draws``), and
  ``scripts/drc_windows.py`` fails while a window has not been run. A
  clean clone of commit ``e33c3ab`` with an empty build folder ran
  ``make signoff`` in 2 hours 7 minutes at 8 threads: every release's
  final DEF byte for byte, release 1.3's own checks,
  ``SIGNOFF PASS fde_words: 30 passed`` and the 33 draws, each passing,
  over every window.
- The final netlist of the hand-off views, proven equal to the RTL by the
  flow's proof with the LVT, SLVT and RVT libraries (``make
  eco-equivalence``, now in release 1.3's own checks): equivalent, 2,635
  of 2,635 compare points, 47 s at 3 threads, the proof's certificate
  checked. A copy whose first soft-value output register has an inverted D
  input fails it (not equivalent, exit 1).
- Which netlist is proven by what: the placed and the final netlist
  against the RTL by the flow's proofs; the final netlist against the
  synthesized one by the sign-off's ``equiv`` check (every output,
  register and memory input proved); the synthesized netlist against the
  RTL by the sign-off's ``rtl`` check, which is not a full proof (1,015 of
  52,273 compare points rest on random cycles). The integration notes
  list them (*Proofs of the netlists*).

Release 1.2
===========

Release 1.2 stops the clocks of the pipeline's sections while they hold no
value that a later cycle reads, and gives each memory clock pin an edge
only when its port is accessed (specification, Activity gating). The RTL
in ``rtl/`` stays frozen; the change is the patch ``eco/activity_gating.patch``,
which make applies to a copy. Its reason was release 1.1's power report:
the nine memories' clock pins took 46.6 of the 87.75 mW at TT on the
whole workload run, with an edge in every cycle. The patched RTL is laid
out afresh with release 1.1's outline, pins, macro places, trunk, grid and
scan plan, and release 1.1's leakage recovery runs on its routed database
(run record *Activity gating, release 1.2 (run 7)*). The transfers at the
ports are those of release 1.1 in every cycle, and the interface, the
testbench and the chip's integration stand unchanged.

The leakage recovery of release 1.2 runs in ``func`` alone. With both
modes loaded in one session, the flow's timer took a ring-node register as
the port budgets' reference, as it had on release 1.1's layout. Every
check and hand-off view is now made one mode a session, as sign-off times
them.

.. image:: fde_units.png
   :alt: placement of the block by unit, west edge on the left

The picture shows the placement of run 7 (layout of commit ``15d7c8a``) by
unit, drawn from the routed DEF by ``make picture-units``. Each top-level
unit has its own colour, the nine memories are outlined and named, spare
cells are black and cells inserted by the flow are grey. Synthesis
flattens the design and a logic cell takes the unit of the registers that
it feeds, so unit borders are close but not exact. The samples enter the
forward FFT at the west end, the estimator and the weights follow in the
middle, and the equalized blocks leave the inverse FFT at the east end.
The tracking FFT lies in the south of the eastern half, below the weight
calculator.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.1 (run 5)
     - Release 1.2 (run 7)
     - Run
   * - power at TT, whole workload run
     - at most 62 mW
     - 87.75 mW
     - 35.06 mW (memories 24.16 mW, 18 of it counted at 2 mW each)
     - sign-off goal, run 7
   * - leakage (``leakage_power_mw``)
     - at most 1.2315 mW
     - 1.2228 mW
     - 1.2257 mW (cells 52.5 uW)
     - sign-off goal, run 7
   * - transfers at the ports
     - as release 1.1
     - -
     - 0 mismatches in 8 scenarios
     - ``make lockstep-gated``
   * - core clock at SS, OCV 5%, 27 ps uncertainty
     - 0.888 ns
     - +13.8 ps (func), +5.09 ns (shift)
     - +15.1 ps (func), +5.11 ns (shift)
     - sign-off, run 7
   * - setup at TT and FF, func
     - no violation
     - +256.5 ps, +344.0 ps
     - +252.5 ps, +351.3 ps
     - sign-off, run 7
   * - hold, both modes, SS / TT / FF
     - no violation
     - +28.6 / +15.2 / +9.0 ps
     - +27.4 / +16.0 / +7.8 ps
     - sign-off, run 7
   * - outline, ports, pins, pin order
     - those of release 1.1
     - -
     - unchanged
     - sign-off frozen check, run 7
   * - skew in the core domain, every corner
     - 80 ps
     - 41.7 ps at SS, 32.8 ps at FF
     - 43.9 ps at SS, 27.4 ps at FF
     - ``make clock-skew`` on run 7
   * - clock insertion, mean
     - (for the chip's balancing)
     - 328.2 ps at SS, 210.0 ps at FF
     - 324.6 ps at SS, 205.3 ps at FF
     - ``make clock-skew`` on run 7
   * - port registers from the mean clock arrival
     - 30 ps
     - 21.6 ps
     - 18.4 ps
     - sign-off, run 7
   * - throughput, tracking latency
     - 256 cycles, at most 1,200
     - 256, 1,142
     - 256, 1,142
     - sign-off bench
   * - static drop per rail
     - 3%
     - 2.46%
     - 0.94% (VDD), 0.58% (VSS)
     - sign-off, run 7
   * - SLVT share of placed cells
     - at most 32%
     - 2.7%
     - 2.4%
     - own script, run 7
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - sign-off, run 7

Power by kind
-------------

.. list-table:: Power at TT, whole workload run (mW, ``make power-report``)
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Release 1.2
   * - memories, from their views
     - 46.64
     - 6.16
   * - memories, 2 mW each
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
   * - total
     - 87.75
     - 35.06

Each memory clock pin took between 50 and 337 edges per block of the
workload, against 1,617 (one each cycle) in release 1.1. The sections'
gates opened in 14% to 23% of the workload's cycles. The workload starts
a block every 1,617 cycles, 3.74 times the interval at line rate, so at
line rate the saving is smaller.

What the chip sees change
-------------------------

The power falls as above. Every memory clock pin is now behind a clock
gate of its own, so the memories' clock insertion and the hold at their
pins are those of the new tree; the skew over every register and memory
clock pin stays within 43.9 ps at SS. The hand-off views (``make
gated-eco-layout``, under ``build/fde_gated_eco/handoff``) hold Liberty
views of ``func`` and ``shift`` at every corner, like those of release 1.1
now, and read back with no findings. The abstract keeps release 1.1's
outline and pins.

Checks of release 1.2
---------------------

- The locked testbench on the patched RTL and its netlists, coverage and
  mutants through the sign-off command, with an activity bench that
  catches gates left open.
- The lockstep bench against release 1.1 (design review A1, A2), with
  planted faults caught.
- Equivalence of the placed netlist with the RTL (the flow's proof), and
  of the final netlist with the synthesized one (the sign-off's ``equiv``
  check), whose own comparison with the RTL (the sign-off's ``rtl`` check)
  rests in part on random cycles; the four-state reset simulation of the
  RTL and the final netlist, and the scan flush of all 16 chains (1,059 to
  1,060 flops).
- Timing of every section and memory gate enable at SS: +14.0 ps worst
  (design review A3).

Open items of release 1.2
-------------------------

- The weight bank read gates take their request from the forward FFT's
  output registers through two levels, not from a register one cycle ahead.
- The three mutants in the new logic that survive the design's own bench
  are caught only by the activity bench, which does not count at a
  release.
- The drop was read on the workload, which runs at 0.27 of line rate. The
  grid on M8 and M9 alone was not tried again (design review A4).
- The points in the integration notes (Points for the chip) stay for the
  chip to check.
- The open items of releases 1.1 and 1.0 stand, the layer plan among them.

Release sign-off
----------------

A clean clone of commit ``0c03316`` with an empty build folder ran ``make
signoff`` with the flow at 8 threads: synthesis and release 1.0's layout
(DEF sha256 ``d16b7d3f...``, equal to run 4's), release 1.1's recovery
(``84409f62...``, equal to run 5's), the patched RTL's layout
(``10862eb6...``) and its recovery (``f2c26a47...``), each equal byte for
byte to run 7's working build, every release's hand-off views, the
project's own checks on release 1.2 (``make gated-checks``: clock skew,
SLVT share, scan flush, reset simulation of the RTL and the netlist,
timing in one session a mode and corner, leakage reports, equivalence of
the placed netlist, hand-off read-back and the lockstep bench) and the
whole sign-off of ``signoff/fde_gated.toml``. It took 1 hour 8 minutes 50
seconds on a shared machine and ended with ``SIGNOFF PASS fde_gated: 30
passed``, the record check within 2% of all 17 recorded figures; the lock
check had nothing to compare in a clone outside the project's folder.

``signoff run signoff/fde_gated.toml --release`` on run 7 in the project's
folder gave ``SIGNOFF PASS fde_gated: 31 passed`` in 34 minutes 43 seconds,
sharing the machine with the clean clone's flow. A first whole run had
failed only on the planted faults' missing files and the empty record,
both fixed in ``0c03316``. The release bars count the design's own bench
alone for coverage and mutants (lines 99.3%,
branches 98.9%, mutants 27 of 30 and 18 of 20). The layer plan, a key of
the project's own in the pending list, is not judged by the command and
stays open. The verdict of release 1.2 is SIGNOFF PASS, not signed off
against the layer plan.

Release 1.1
===========

Release 1.1 is release 1.0's routed block after a leakage recovery, made
as an ECO on its final database (run record *Leakage recovery on run 4
(run 5)*). Cells were swapped between threshold-voltage flavours of the
same footprint (SLVT, LVT, RVT) where setup slack at SS allowed, in order
of leakage saved per ps, keeping 10 ps of setup in both modes. No cell was
added, removed or moved and no wire changed: the sign-off's frozen check
counts 40,260 cells resized and nothing else. The clock network, the
cells on paths from and to the ports, and the cells whose RVT twin lacks
arcs at FF kept their flavour; the 288 spare cells are RVT now.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0 (run 4)
     - Release 1.1 (run 5)
     - Run
   * - leakage of the cells at TT, whole workload run
     - at most 71.5 uW (half of release 1.0's)
     - 143.1 uW (memories 1,160 uW apart, an estimate)
     - 62.7 uW
     - sign-off goal, run 5
   * - core clock at SS, OCV 5%, 27 ps uncertainty
     - 0.888 ns
     - +28.8 ps (func), +5.33 ns (shift)
     - +13.8 ps (func), +5.09 ns (shift)
     - sign-off, run 5
   * - setup at TT and FF, func
     - no violation
     - +269.5 ps, +343.9 ps
     - +256.5 ps, +344.0 ps
     - sign-off, run 5
   * - hold, both modes, SS / TT / FF
     - no violation
     - +24.7 / +13.6 / +7.6 ps
     - +28.6 / +15.2 / +9.0 ps
     - sign-off, run 5
   * - skew in the core domain, every corner
     - 80 ps
     - 41.6 ps at SS, 32.7 ps at FF
     - 41.7 ps at SS, 32.8 ps at FF
     - ``make eco-clock-skew``, run 5
   * - port registers from the mean clock arrival
     - 30 ps
     - 21.6 ps
     - 21.6 ps
     - sign-off, run 5
   * - clock insertion, mean
     - (for the chip's balancing)
     - 328.4 ps at SS, 210.1 ps at FF
     - 328.2 ps at SS, 210.0 ps at FF
     - ``make eco-clock-skew``, run 5
   * - throughput, tracking latency
     - 256 cycles, at most 1,200
     - 256, 1,142
     - 256, 1,142
     - sign-off bench
   * - bit-exact outputs under back-pressure
     - every value
     - 12 of 12 bench runs, and on the gate netlists from random starts
     - the same
     - sign-off bench
   * - static drop per rail
     - 3%
     - 2.46% on the worse rail
     - 2.46%
     - sign-off, run 5
   * - power at TT, whole workload run
     - (reported)
     - 88.26 mW, 7.9 mW of it in the clock network
     - 87.75 mW, 7.9 mW in the clock network
     - sign-off, run 5
   * - SLVT share of placed cells
     - at most 32%
     - 7.7%
     - 2.7%
     - ``make slvt-share-eco``, run 5
   * - outline, starting utilization
     - 4:1, 52%, die at most 25,600 um2
     - core 315.36 x 78.84 um, die 319.68 x 79.92 um (25,549 um2), 52.1%
       at start, 60.4% routed
     - the same (frozen)
     - sign-off goal, run 5
   * - layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, power M8, M9 and M7 risers (open)
     - the same (frozen)
     - run 5
   * - scan
     - 16 chains, balanced
     - 16 chains of 1,050 to 1,051 flops, ordered by clock leaf, all
       flushed on the routed netlist
     - the same, flushed on the new netlist
     - ``make scan-sim``, run 5
   * - size
     - about 52,000 placed cells
     - 59,442 synthesized, 66,104 placed, 63,435 without the 2,669 hold
       buffers (27% and 22% over the estimate), spare cells apart (288
       cells, 37.8 um2)
     - the same (frozen)
     - run 5
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - sign-off, run 5

Leakage by flavour
------------------

.. list-table:: Leakage of the cells at TT, whole workload run (uW)
   :header-rows: 1

   * - Flavour
     - Release 1.0 cells
     - Release 1.0
     - Release 1.1 cells
     - Release 1.1
   * - LVT
     - 61,281
     - 97.7
     - 26,849
     - 39.3
   * - SLVT
     - 5,111
     - 45.4
     - 1,766
     - 17.1
   * - RVT
     - 0
     - 0
     - 37,777
     - 6.3
   * - all cells
     - 66,392
     - 143.1
     - 66,392
     - 62.7

At SS (100 C) the flow's power report, which averages the cells' states,
gives 1,047 uW for the cells of release 1.0 and 488 uW for those of
release 1.1. The nine memories add 1,160 uW at every corner, from
typical views only, so that figure is an estimate. Power at TT on the
whole workload run fell from 88.26 mW to 87.75 mW; the dynamic part went
from 86.96 mW to 86.53 mW.

Views and integration
---------------------

``make eco-handoff`` writes the views of release 1.1 under
``build/fde_eco/handoff``. The netlist and GDS hold cells of all three
flavours, so the chip reads the kit's RVT Liberty and abstracts as well
as the LVT and SLVT ones; the integration notes list them. The abstract
equals release 1.0's but for obstructions on the RVT implant layers, and
``make eco-handoff-check`` found nothing in the views.

Open items of release 1.1
-------------------------

- The 698 endpoints within 20 ps of zero at SS leave little slack to a
  later change of the logic.
- The 907 cells on port paths, the clock network and the 897 cells whose
  RVT twin lacks arcs at FF kept their flavour; no swap back to a faster
  flavour was tried.
- The open items of release 1.0 below stand.

Release sign-off
----------------

A clean clone of commit ``fd45ffd`` with an empty build folder, brought
to ``5cdc471`` (documents and the sign-off record only) while its flow
ran, ran ``make signoff`` with the flow at 8 threads:
synthesis, release 1.0's layout to GDS (its DEF equal to run 4's byte for
byte), the leakage recovery (its DEF equal to run 5's byte for byte), both
releases' hand-off views, the project's own checks on release 1.1 (clock
skew, SLVT share, scan flush, reset simulation of the netlist, timing in
one session a mode and corner, leakage reports, hand-off read-back) and the
whole sign-off of ``signoff/fde_eco.toml``. It took 1 hour 12 minutes 11 seconds (the
sign-off about 40 minutes of it), sharing the machine with the release
sign-off below and a CI run, and ended with ``SIGNOFF PASS fde_eco: 30
passed``, the record check within 2% of all 17 recorded figures; the lock
check had nothing to compare in a clone outside the project's folder.

On the layout of run 5, ``signoff run signoff/fde_eco.toml --release``
gave ``SIGNOFF PASS fde_eco: 31 passed``, the record check within 2% of
all 17 recorded figures and nothing open, in 48 minutes 43 seconds while
the clean clone's flow and a CI run shared the machine. An earlier clean
clone of ``427015f`` had rebuilt both layouts byte for byte and stopped
at the leakage report, whose SPEF of release 1.0 the stage had not yet
asked for; ``fd45ffd`` mends that. The commits after ``5cdc471`` change
documents only. The ``make signoff`` of that time is ``make signoff-1.1``
now. The verdict of release 1.1 is SIGNOFF PASS, not signed off against
the layer plan.

Release 1.0
===========

Release 1.0 is the layout of commit ``4c5f516`` (run 4), released at
commit ``c5421bb``; the commits between them change only documents,
records and the project's own checks.
Every figure below comes from that layout; the release sign-off ran on a
rebuild of it from a clean clone (Release sign-off, below).

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run
   * - core clock at SS, OCV 5%, 27 ps uncertainty
     - 0.888 ns
     - setup slack +28.8 ps (func), +5.33 ns (shift)
     - sign-off, run 4
   * - hold, both modes, every corner
     - no violation
     - +7.6 ps at FF
     - sign-off, run 4
   * - skew in the core domain, every corner
     - 80 ps
     - 41.6 ps at SS, 32.7 ps at FF, memory clock pins included
     - ``make clock-skew``, run 4
   * - port registers from the mean clock arrival
     - 30 ps
     - 21.6 ps
     - sign-off, run 4
   * - throughput
     - a block per 256 cycles
     - 256 cycles
     - sign-off bench
   * - tracking latency
     - at most 1,200 cycles
     - 1,142 cycles
     - sign-off bench
   * - bit-exact outputs under back-pressure
     - every value
     - 12 of 12 bench runs, and on the gate netlists from random starts
     - sign-off bench
   * - static drop per rail
     - 3%
     - 2.46% on the worse rail, 2 mW per macro, bumps at 40 um assumed
     - sign-off, run 4
   * - power at TT, whole workload run
     - (reported)
     - 88.3 mW, 64.6 mW of it in the memories (an estimate from their
       typical views) and 7.9 mW in the clock network
     - sign-off, run 4
   * - SLVT share of placed cells
     - at most 32%
     - 7.7%
     - ``make slvt-share-final``, run 4
   * - die area at 52% starting utilization, 4:1
     - at most 25,600 um2
     - 25,549 um2 (319.68 x 79.92 um), core 315.36 x 78.84 um, 52.1% at
       start, 60.4% routed
     - sign-off goal, run 4
   * - scan
     - 16 balanced chains
     - 16 chains of 1,050 to 1,051 flops, ordered by clock leaf, flushed
       on the routed netlist
     - ``make scan-sim``, run 4
   * - DRC, LVS, routing
     - clean
     - no marker outside the stock rules, LVS clean, no router violation
     - sign-off, run 4
   * - size
     - about 52,000 placed cells
     - 66,104 placed (63,435 without the 2,669 hold buffers), 59,442
       synthesized, 27% and 22% over the estimate
     - run 4 (over the estimate, see below)
   * - layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, power also on M7 risers
     - run 4 (open, see below)

The clock reaches the registers 328.4 ps after the ``clk`` pin at
SS and 210.1 ps at FF (mean, ``make clock-skew``). The block holds 24
spare-cell groups for metal-only changes, 288 cells and 37.8 um2, apart
from the figures above.

What was checked
----------------

The project's sign-off command judges the block as a whole: the
testbench, coverage (99.3% of lines, 98.9% of branches) and mutants
(96.7% and 95.0% caught) on the RTL, gate simulation of the synthesized
and final netlists, equivalence of the synthesized netlist with the RTL
(in part on random cycles) and of the final netlist with the synthesized
one, structure and clock-domain crossings, placement,
grid, routing, DRC and LVS of the GDS, timing in both modes at SS, TT and
FF with the layout's extracted parasitics, electrical limits, power and
the static drop, the goals, the locked limits and the planted faults of
the project's own checks.

Beside it the project runs its own checks, each seen to fail once on a
planted fault (run records *Own checks on planted faults* and *Scan
flush and clock-gate test enable*): the floorplan and scan-end check of the placement, the SLVT
share, the clock skew and port spread at three corners, the four-state
reset simulation, the scan flush of every chain on the routed netlist, an
equivalence proof of the placed netlist against the RTL, and the read-back
of the hand-off views (``make handoff-check``). ``make check`` runs the
model tests, the reset simulation, the functional sign-off with coverage
and mutants, the flow through placement with its checks, the scan flush
and the early sign-off, and is what continuous integration runs.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF, a Liberty view for each of SS,
TT and FF, the SPEF of each corner, the final netlist and the SDC of each
mode. They were read back on their own with the kit's files, and the
integration notes give what was found and the port timing at each
corner. The GDS holds the memories as empty cells: the chip must merge
layouts of ``fakeregfile_128x64``, ``fakeregfile_64x64``,
``fakeram_256x64`` and ``fakeram7_256x32``.

Open items and estimates
------------------------

- The grid keeps M7 risers under the M8 and M9 straps (10,136 um2 of M7),
  so the release is not signed off against the layer plan. A grid on M8
  and M9 alone routed clean with 1% of M7 for via landings but dropped
  5.7% to 7.1% from 40 um bumps (run record *Power grid on M8 and M9*).
  That grid stays available as ``flow/pdn_stacks.tcl`` for a denser bump
  plan, and ``make check-floorplan`` prints the supply metal of each
  layer.
- The drop analysis assumes power bumps at a 40 um pitch for each supply,
  which the chip's bump plan must confirm. The 3% is the block's own
  share, from its M9 straps down.
- The memories have typical-only timing and power views, so their paths,
  the power and the drop near them are estimates.
- The block is 27% over the 52,000 placed cells first estimated, and a
  128-point transform would still need about 62,900 placed cells (run
  record *Size by unit and transform length*), so ``FFT_LEN`` stays at
  256.
- The clock trunk lengthened the insertion at SS by 33 ps, from 295 ps to
  328 ps, since the clock must reach the middle of the strip before it
  splits. It halved the hold buffers (run record *Clock trunk and scan
  order*).
- Two mutants survive with written reasons (run record *Mutants and
  their survivors*).
- The Liberty views time ``func`` only; in ``shift`` the chip times the
  block from the netlist, the SPEF and the shift SDC.

Release sign-off
----------------

A clean clone of commit ``e8cdf4d`` with an empty build folder ran ``make
signoff``: synthesis, the layout to GDS, the hand-off views, the
project's own checks (clock skew, scan flush, reset simulation, SLVT share,
hand-off read-back) and the whole sign-off. It took 36 minutes 32 seconds
with the flow at 8 threads (a CI run shared the machine for the first 11
minutes), and ended with ``SIGNOFF PASS fde: 30
passed``, the record check within 2% of every recorded figure. Its final
DEF equals that of run 4 byte for byte. On that layout ``signoff run
signoff/fde.toml --release`` gave ``SIGNOFF PASS fde: 30 passed`` in
30 minutes 43 seconds, with nothing open. The commits after
``e8cdf4d`` change documents only. The verdict of release 1.0 is SIGNOFF
PASS, not signed off against the layer plan.
