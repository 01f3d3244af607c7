=================================
Hand-off checks of release 1.3
=================================

Release 1.3 (release commit ``dcaa28e``, run 9: final DEF sha256
``94a0f69c...``, GDS sha256 ``e72afc54...``) is the layout that the chip
takes. This record covers two of its hand-off checks that had reached only
part of it: the sign-off's DRC deck, which runs on a draw of the die's
windows, and a proof of the final netlist against the RTL. Both ran on
builds of run 9 in the project's folder; the layout was not changed.

The checks ran on two builds of the same layout. The first (2026-12-23 and
24) ran the default draw and 30 seeds and the first proofs. The second was
rebuilt from an empty build folder on 2026-12-24 with ``make
words-eco-layout``: its final DEF is the same byte for byte (sha256
``94a0f69c...``), and its GDS, streamed again with the build's date in its
header, has sha256 ``d97977b7...``. On it ran the second batch of screens,
all 33 draws of ``DRC_DRAW_SEEDS`` (the 31 and two seeds found by the
screens) and the proof of the final netlist again.

The deck over the die's windows
===============================

The sign-off's ``drc`` check holds the GDS to the database and runs the
kit's deck on a draw of 52 of the die's 256 windows of 10 um (a die of
319.68 by 79.92 um, 32 columns by 8 rows), weighted toward windows with
more signal wire; ``--seed`` draws others. Each draw here is that check,
``signoff run signoff/fde_words.toml --only drc [--seed N] -j 4 --out
build/signoff/drc_words/NAME``, three at a time (``make
words-drc-draws``). ``scripts/drc_windows.py`` reads which window each of
a draw's window files holds (from its via cuts, which lie inside one
window and a margin of 1 um), prints each draw's drc line and verdict as
the command printed them, and fails on a window that no draw ran on.

Choice of seeds
---------------

Seeds 1 to 12 ran in order. Their union with the default draw grew to 217
windows, and the windows still missing lay over the memories, where there
is little signal wire. The remaining seeds were chosen with
``scripts/drc_seed_screen.py``: it starts the drc check with a seed, waits
until the check has written its window files, stops it before the deck
runs and reads which windows the seed draws. A seed draws the same windows
whatever its ``-j`` (seed 1 screened at ``-j 1`` drew the 52 windows of
its full run). Seeds that added windows to the union were then run in
full. A screen is no DRC run: only the full runs below count.

The screens ran on 235 seeds beside seed 1: 13-35, 41-63, 71-80, 82-106,
151-175, 221-244, 300-314, 340-354, 380-394, 420-429, 460-469, 500-509,
540-549, 580-589 and 620-629, three to twelve side by side. A window
inside a memory is drawn rarely: of the 248 draws seen (the default draw,
the 30 seeds run in full and the screens), four windows were drawn once,
and (9,1) and (31,6) in none. The seeds kept after seeds 1 to 12 were 24,
29, 77, 87, 13, 28, 15, 20, 25, 27, 71, 85, 152 and 224, then 581, 169,
345 and 585, each of which added one of the windows inside a memory.

A second batch of screens ran on the rebuild: 454 seeds (1000-1035,
1050-1085, 1100-1135, 1150-1185, 1200-1235, 1250-1285, 1300-1335,
1350-1385, 1400-1435, 1450-1485, 1500-1535, 1550-1585, 1600-1610 and
1650-1660), twelve to fourteen side by side at ``-j 1``, 49 to 70 s each.
Seed 1, screened again on the rebuild, drew the same 52 windows as its
full run on the first build. Of these screens, seeds 1009, 1011 and 1119
drew (31,6) and seed 1135 drew (9,1), and the screens were stopped there;
(6,2), drawn once before, was drawn by none of the 454. Over the 702
draws seen in all, (9,1) was drawn once and (31,6) three times. Seeds
1009 and 1135 were added to ``DRC_DRAW_SEEDS``.

The first screens kept each screen's folder (some 650 MB: the layout and
every window's GDS) and filled the disk; the three draws then running
(the default draw, seeds 24 and 29) stopped and were run again from the
start, and the screen now removes its folder once it has read it.

Draws run in full
-----------------

``make words-drc-draws`` ran the 33 draws on the rebuild (the default
draw and 32 seeds, in the order of ``DRC_DRAW_SEEDS``), three at a time
at ``-j 4`` on an otherwise idle 15-core machine, in 82 minutes 30
seconds, and then ``make words-drc-windows``. Each draw drew the same
windows as on the first build, and seeds 1009 and 1135 the windows of
their screens. The windows that each draw ran on, by column and row from
the die's lower left, are in the script's output, the excerpt *DRC draws
of release 1.3* beside this record. Times are the drc check's own: 350 to
494 s on the rebuild; the 31 draws of the first build ran at ``-j 4``
with three draws side by side and up to twelve screens beside them (980
to 1,539 s) and passed the same way.

.. list-table::
   :header-rows: 1

   * - Draw
     - drc check
     - Verdict
     - Time on the rebuild (s)
     - Time on the first build (s)
     - New windows
     - Union
   * - default
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 368
     - 1217
     - 52
     - 52
   * - seed 1
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 359
     - 1219
     - 40
     - 92
   * - seed 2
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 350
     - 1140
     - 27
     - 119
   * - seed 3
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 404
     - 1221
     - 24
     - 143
   * - seed 4
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 402
     - 1250
     - 15
     - 158
   * - seed 5
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 386
     - 1196
     - 17
     - 175
   * - seed 6
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 438
     - 1257
     - 8
     - 183
   * - seed 7
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 421
     - 1336
     - 9
     - 192
   * - seed 8
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 424
     - 1338
     - 9
     - 201
   * - seed 9
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 479
     - 1382
     - 4
     - 205
   * - seed 10
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 470
     - 1223
     - 2
     - 207
   * - seed 11
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 472
     - 1184
     - 5
     - 212
   * - seed 12
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 482
     - 1121
     - 5
     - 217
   * - seed 24
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 494
     - 1173
     - 6
     - 223
   * - seed 29
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 493
     - 1156
     - 5
     - 228
   * - seed 77
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 472
     - 1047
     - 5
     - 233
   * - seed 87
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 452
     - 1005
     - 4
     - 237
   * - seed 13
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 477
     - 1116
     - 3
     - 240
   * - seed 28
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 458
     - 1152
     - 2
     - 242
   * - seed 15
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 472
     - 1108
     - 1
     - 243
   * - seed 20
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 451
     - 1059
     - 1
     - 244
   * - seed 25
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 485
     - 997
     - 1
     - 245
   * - seed 27
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 457
     - 1018
     - 1
     - 246
   * - seed 71
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 459
     - 980
     - 1
     - 247
   * - seed 85
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 454
     - 1282
     - 1
     - 248
   * - seed 152
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 418
     - 1188
     - 1
     - 249
   * - seed 224
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 443
     - 1291
     - 1
     - 250
   * - seed 581
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 456
     - 1539
     - 1
     - 251
   * - seed 169
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 461
     - 1225
     - 1
     - 252
   * - seed 345
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 454
     - 1236
     - 1
     - 253
   * - seed 585
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 456
     - 1199
     - 1
     - 254
   * - seed 1009
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 450
     - not run
     - 1
     - 255
   * - seed 1135
     - PASS, 3 of 3
     - SIGNOFF PARTIAL
     - 434
     - not run
     - 1
     - 256


What was found
--------------

Every draw passed: each drc check held the GDS to the database (wires,
vias, pins and cells) and found no marker outside the rules that stock
blocks break (``drc_violations`` 0). No marker was found, so nothing was
traced or fixed: release 1.3 stays as released, and no metal-only ECO or
release 1.3.1 was made.

Together the 33 draws ran the deck on all 256 of the die's windows. The
last two were added by the seeds found in the second batch of screens:

- (9,1), x 90 to 100 um, y 10 to 20 um, by seed 1135: inside the spec
  store's second memory (``fakeram_256x64`` at x 85.5 to 102.3 um, y 0.6
  to 42.6 um);
- (31,6), x 310 to 320 um, y 60 to 70 um, by seed 1009: inside the
  inverse FFT's delay memory (``fakeregfile_64x64`` at x 309.2 to 317.5
  um, y 51.4 to 79.4 um) and the strip east of it to the die's edge.

The draw weights windows by their signal wire, and a window inside a
memory has almost none. What such a window holds for the deck is the
memory's abstract (the memories are black boxes, taken as their LEF pins
and obstructions), the grid's straps and vias over it and, for (31,6),
the row ends by the die's edge. ``make words-drc-windows`` passes on the
33 draws, and so the last step of ``make signoff``.

The window script on a bad input
--------------------------------

On the default draw alone the script fails, as it must (run again on the
rebuild's default draw, with the same result but its time):

.. code-block:: text

   python3 scripts/drc_windows.py --die 319.68 79.92 --window 10 build/signoff/drc_words/default
   default
     PASS  drc          3 of 3 items passed, 368 s
     SIGNOFF PARTIAL fde_words (not signed off): 1 passed; not run: lock, design, ... record
     note: the deck ran on 52 of the die's 256 windows
     windows: 52, new: 52, union: 52 of 256
     ran on: (0,5)* (1,3)* ... (30,4)*
   draws: 1; windows run: 52 of 256; not drawn: 204
     not drawn: (0,0) at x 0-10, y 0-10 um
     ...
     not drawn: (31,7) at x 310-320, y 70-80 um
   FAIL: 204 windows of the die were not run

(exit 1; the verdict and window lines are shortened here). Its eleven tests in ``make
script-test`` (part of ``make check``) write small draws and see it fail
on a missing printed output, a missing verdict, a failing drc line, a
failing report, a window file without via cuts, cuts across two windows,
two files on one window, and window counts that disagree with the note.
The default draw of the ``--only drc`` run holds the same 52 windows as
the default draw of release 1.3's whole sign-off.

Proof of the final netlist
==========================

``make eco-equivalence`` (in release 1.3's own checks, so in ``make
signoff``) proves the final netlist as written into the hand-off views
(``build/fde_words_eco/handoff/fde.v``, equal to the final database's
netlist) equal to release 1.3's RTL (``build/rtl_words``). The reference
is the RTL read by synthesis without ``scan_out``; the netlist's copy has
``scan_out`` as an inner wire. The libraries are every group of slow
Liberty of the LVT, SLVT and RVT flavours and the four memories' views;
the netlist holds cells of all three flavours after the leakage swaps.

The proof ended equivalent (exit 0), its certificate checked, under
these assumptions: ``scan_en`` held at 0; registers free, not paired one
to one; the RTL starting in whatever state serves; an unknown value of the
RTL free to take any value; glitches on clocks and resets not looked for;
a library clock gate taken as its flops' enable; the nine memories
compared at their pins. The verdict lines of the three proofs, as the
proof printed them, are in the excerpt *Proofs of release 1.3's final
netlist* in the tools folder.

All 2,635 compare points (19 outputs, 1,551 register inputs, 1,065 memory
inputs) were compared, with no point left open, in 47.2 s of wall time at
3 threads (103.5 s of processor time, 2.1 GB); the whole step, with the
reference, took 49 s. The 86,784 instances dropped from the netlist are
exactly its fill, decap and tap cells. On the rebuild ``make eco-equivalence`` ran
again, with the first three draws beside it: equivalent, certificate
checked, 2,635 of 2,635 points compared, none open, 18.4 s of wall time at
3 threads (35.7 s of processor time); the whole step took 19 s.

Planted faults
--------------

``make eco-equivalence-fault`` runs the same proof on a copy of the final
netlist in which ``tests/faults/change_gate.py`` turns the inverter that
drives the D pin of ``u_hold.soft_data[0]`` (instance ``_081134_``) into a
buffer. The target passes only when the proof exits 1:

.. code-block:: text

   planted fault: _081134_ INVx1_ASAP7_75t_L -> BUFx2_ASAP7_75t_L (output net _035239_, 1 readers)
   planted fault found: the proof exits 1

The proof found the difference at the output ``soft_data[0]`` and ended
not equivalent (exit 1), in 5 minutes 55 seconds at 3 threads.

The first planted fault, ``make eco-equivalence-fault-deep``, turns the
first AND gate of the datapath with a read output (instance ``_065141_``,
``AND2x2_ASAP7_75t_R`` to ``OR2x2_ASAP7_75t_R``, five readers) into an OR.
The proof did not decide it: after 23 minutes at 3 threads it ended with
no answer (exit 2), having found no relation between the registers; its
random runs made paired registers differ, but no port showed it, so it
gave no trace. The target fails (``FAIL: the proof on the planted fault exits 2, not
1``), as a check that finds no answer must, but the fault is not shown. It stays as a listed miss and is not part of
``make signoff``.

Clean-clone rebuild
===================

A clean clone of commit ``e33c3ab`` (the seeds of ``DRC_DRAW_SEEDS``)
with an empty build folder ran ``make signoff`` with the flow at 8
threads, beside the runs of this record's last steps, in 2 hours 7
minutes 10 seconds. Every release's final DEF was equal to the working
build's (``d16b7d3f...``, ``84409f62...``, ``10862eb6...``,
``f2c26a47...``, ``68804c91...``, ``94a0f69c...``); release 1.3's own
checks passed, among them the proof of the final netlist and its planted
fault (``planted fault found: the proof exits 1``); the whole sign-off
ended with ``SIGNOFF PASS fde_words: 30 passed``, record 17 of 17, power
56.194 mW (its lock check N/A outside the project's folder); and the 33
draws each passed (422 to 544 s at ``-j 4``, three side by side, on a GDS
of its own build, sha256 ``e6646823...``) with the same windows as the
draws above, so ``make words-drc-windows`` ended with ``PASS: every
window of the die was run, and every draw passed``.

What was not run
================

- No new layout, sign-off or release: the deck found no marker, so
  release 1.3 stays as released, and ``signoff run
  signoff/fde_words.toml --release`` was not run again.
- The deeper planted fault of the proof: no answer (above).
