=================================================
Monitor clears and block settings (release 1.5)
=================================================

Two defects of the RTL that releases 1.0 to 1.4 lay out were mended in
release 1.5, as two patches applied after release 1.3's
(``eco/monitor_clears.patch``, ``eco/block_settings.patch``), and the
mended RTL was laid out afresh as release 1.4 was (run 12).

A write to either monitor cleared both
======================================

The interface gives ``MON_BLOCK`` and ``MON_TRACK`` as two registers, each
read and write to clear. The ring node turned a write to either address
into the same clear bit of the status clear, and the core had a single
``mon_clear``, wired to both the input buffer (``MON_BLOCK``) and the
tracking monitor (``MON_TRACK``). A write to ``MON_BLOCK`` after a packet
that had set both (256 and 1,142) left ``MON_TRACK`` reading 0.

The ring node now sends a clear bit for each monitor (bits 2 and 3 of the
status clear), and the core gives each monitor its own clear
(``mon_block_clear``, ``mon_track_clear``), two cycles after the command
as before.

A block of an earlier packet took the settings of a later one
=============================================================

The core loaded the configuration set of the packet bit (``cfg0`` or
``cfg1``) at the cycle after each sync. The slicer, the estimator and the
weight calculator chose a set by the block's packet bit only when the
block's first value reached them, at ``t0 + 566``, ``t0 + 847`` and
``t0 + 863`` unfrozen cycles, while the tracking monitor decided at the
block start whether the block writes weights. A block writes its last
weight 1,148 unfrozen cycles after it starts, and the ready window
stretches that past the 1,444 clock cycles of a 640-sample packet at line
rate, so a second newer sync could reload the block's set first. Samples
at one a cycle shorten the packet to 640 cycles with the same effect.

In the line-rate case, block 4 of a packet with ``M = 1`` reached the
weight calculator after the sync of the packet two later (``M = 16``),
was judged a training block and wrote no weights, while the monitor had
counted it as one that does; its queue of start times fell one block out
of step and ``MON_TRACK`` read 1,575 until a core reset. In the short
packet case, the 192 soft values of the last block of a packet with
``main_delay`` 31 left with the window of ``main_delay`` 32.

The core now keeps the sets of the last four packets by a two-bit packet
number that the input buffer counts, and at each block start copies the
set of the block's packet into block slot ``g mod 4``, on the same edge
that loads the block's tag. The slicer, estimator, weight calculator and
monitor read the slot that tag bits 1 to 0 select. A block's units read
its slot at most 869 unfrozen cycles after its start (the weight
calculator's first value), and block ``g + 4`` starts at least 1,024
unfrozen cycles after block ``g``. A packet's blocks have all started by
the time of the third sync after its own: at the next sync at most two
of its blocks wait in the queue, which start within about 520 unfrozen
cycles (about 820 cycles under the ready window), and two packets of 640 samples take at least 1,280 cycles even
at one sample a cycle. The tag's bit 7, the packet bit, is no longer read.
The change adds 169 registers to the synthesized netlist (17,229
against 17,060) and 297 cells (60,872 against 60,575).

Tests
=====

``tests/mends/fde_mends_tb.sv`` plays each case within one run, with a
chirp preamble whose exact spectrum is programmed as the reference, so
the channel is the identity and every soft value must lie within 4 of
its chip. Stalled plays must match a play with ``soft_ready`` high value
for value. Its three runs are in the sign-off configuration beside the
activity bench (``[[extra_bench]]``), and ``make mends-bench`` and ``make
mends-bench-1.4`` run them on the mended RTL and on release 1.4's RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4's RTL
     - Release 1.5's RTL
   * - ``monitor_clear``: each monitor set, the other cleared, read after
       40 and 80 ring cycles, both ways
     - FAIL: ``MON_TRACK`` after a write to ``MON_BLOCK`` reads 0,
       expected 1142
     - PASS, 2.2 s
   * - ``line_rate``: packets of ``M = 1``, 640 samples and ``M = 16``
       at line rate, the ready window's pattern (200 low, 1 high, 100
       low, 699 high) at four phases
     - FAIL: ``MON_TRACK`` reads 1575 at phase 560, expected 1142
     - PASS, 3.4 s
   * - ``short_packet``: ``main_delay`` 31, a packet of 640 samples at
       one a cycle, ``main_delay`` 32, stalls of 120, 160 and 200 cycles
     - FAIL: soft value 1 of block 7 is -64, with ``soft_ready`` high 64
     - PASS, 3.1 s

The run times are with the machine loaded (load average about 7).

The locked testbench passes on the mended RTL (16 of 16 items). The
lockstep bench against release 1.1's RTL found 17 mismatches in the
scenario ``mix`` and 20 in ``status``, every one a read of a monitor that
release 1.1 had cleared with the other (``0x100`` and ``0x476``, 256 and
1,142, where release 1.1 reads 0). Its reference for release 1.5 is
therefore release 1.1's RTL with the same two patches, against which the
8 scenarios show no mismatch (``make lockstep-mends``). In the sign-off's
function checks with both benches, 30 of 30 mutants over all modules and
19 of 20 in control logic were caught (2 more proved equivalent); the
survivor is the estimator's valid pipeline without reset, one of the two
reasoned survivors (run record *Mutants and their survivors*). Lines are
covered to 99.5% and branches to 99.1%; the lines not reached are the
abandoned handshake of the core registers, as before.

Layout (run 12)
===============

Release 1.5 was laid out by release 1.4's targets in folders of its own
(``make mends-eco-layout``), at 8 threads: release 1.4's floorplan,
macros, pins, trunk, grid (``flow/pdn_grid.tcl``), scan plan, spares, the
flow's ECO round and the leakage recovery. Two builds from scratch gave
the same final DEF (``3338e96c...`` before the recovery, ``9b3bb0ad...``
after it).

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, ps)
     - Run 11 (release 1.4)
     - Run 12 (release 1.5)
   * - setup SS after placement
     - +38.6
     - +34.9
   * - setup SS / hold FF after the tree
     - +24.2 / +6.1
     - +21.4 / +6.1
   * - overflow at global route
     - 8 edges
     - 11 edges
   * - setup SS / hold FF after detailed route
     - +30.7 / +8.5
     - +25.8 / +8.0
   * - router violations
     - 0
     - 0
   * - setup SS / hold SS after the leakage recovery
     - +10.0 / +29.5
     - +10.0 / +26.4
   * - placed cells, cell area
     - 69,942, 11,947 um2
     - 70,051, 12,009 um2

The feed points of the final DEF are release 1.4's, so the configuration
keeps ``signoff/fde_grid_bumps.toml``. The recovery swapped 42,386 cells
(39,092 RVT in the end), and the SLVT share is 2.2%.

Sign-off
========

The first whole sign-off (``signoff run signoff/fde_mends.toml --record
-j 4``) gave ``SIGNOFF PASS fde_mends: 30 passed`` and wrote the record
(15 figures), but its final DEF, database and netlist were replaced
while it ran (below), so it is not counted; its figures equal those of a
run of the layout groups alone made before (``--only`` with its own
``--out``). The second, on the rebuilt folder (``-j 6``, 31 minutes
beside the DRC draws), gave ``SIGNOFF PASS fde_mends: 31 passed``, with
antenna, rebuilt and levels not applicable, the record 17 of 17 and the
frozen check's ports, pins, pin order and outline unchanged from release
1.4's final DEF. ``signoff run signoff/fde_mends.toml --release -j 6``
with its own ``--out`` then gave ``SIGNOFF PASS fde_mends: 31 passed``,
the record 17 of 17, in 28 minutes (excerpt
``runs/release_run_1.5.txt``).

.. code-block:: text

   setup/func/SS   +14.1 ps  u_weight_calc.q1_s17[2] to u_weight_calc.p_i_low_s18[20]
   setup/func/TT  +256.7 ps  u_trk_fft.u_twiddle16.k1_q[4] to u_trk_fft.u_twiddle16.out_q[4]
   setup/func/FF  +337.8 ps  soft_ready to u_hold.ready_q
   setup/shift/SS +5079.7 ps scan_en to u_inv_fft.u_delay128.u_ram.u_macro/wen_in
   hold/func/SS    +26.5 ps  u_inv_fft.u_delay32.g_entry[26].entry_q[4] to g_entry[27].entry_q[17]/SI
   hold/func/TT    +15.7 ps  u_inv_fft.u_delay8.g_entry[1].entry_q[14] to g_entry[0].entry_q[14]/SI
   hold/func/FF     +6.9 ps  the same path
   drop/VDD: 2.054 % (at most 3), 14.4 mV at u_inv_fft.u_delay128.u_ram.u_macro (313.34, 65.28)
   drop/VSS: 2.2936 % (at most 3), 16.1 mV at u_fwd_fft.u_delay128.u_ram.u_macro (51.268, 65.28)
   power_mw: 56.152 (at most 62); leakage_power_mw: 1.2155 (at most 1.2315)
   mutants all: 30 of 30 caught; control: 19 of 20 caught (2 others proved equivalent)

Own checks (``make grid-checks`` with release 1.5's folders, then the
benches): clock skew 32.7 ps at SS and 21.6 ps at FF, SLVT share 2.2%,
the 16 chains flushed (17,229 flops), reset on the RTL and on the final
netlist, the proofs of the placed and final netlists (2,635 of 2,635
compare points for the final one), the planted fault found, the views of
each mode and corner read back with no findings, the memory groups by
corner (``runs/memory_timing_1.5.txt``: memory input setup at SS +11.1
ps, hold at FF +66.6 ps), the layer plan (no supply beyond landing pads
on M3 to M7), the feed points and the grid's M5 patches. ``make
mends-checks``, which adds the two benches, the lockstep comparison and
the power window to these, passed whole in a clean clone of ``eab407c``
within ``make signoff``, whose whole sign-off there failed only the
record check, as the rows were not yet committed; with them (``1d03532``)
the clone's sign-off gave ``SIGNOFF PASS fde_mends: 30 passed`` (the lock
not applicable in a clone), and pulled to ``f84e2ca`` its 27 DRC draws
each passed, together over all 256 windows.

The sign-off's DRC deck ran on every window of the die: release 1.4's 21
seeds and the default draw passed on the new GDS but drew only 249 of
its 256 windows, the seven left in or beside memories ((0,2), (3,5),
(7,1), (8,1), (9,3), (11,0), (16,3)). 134 seeds were screened on it
(``scripts/drc_seed_screen.py``, 5000 to 5138 in part); (8,1) was drawn by
two of them (5085, 5116), and the fewest that draw the seven are 5016,
5030, 5034, 5063 and 5085. The 27 draws each passed with no marker, 613
to 863 s each at 3 cores beside other runs, together over all 256
windows (``make mends-drc-draws``: "PASS: every window of the die was
run, and every draw passed").

What failed or went unchecked
=============================

- A picture of the routed layout was first drawn with ``make
  picture-routed`` in the recovery's folder, which built the base flow
  there and replaced the final DEF, database and netlist with those of
  release 1.0's RTL while the first whole sign-off and the first DRC draws
  ran. Three draws failed on the mismatch of GDS and database, and that
  sign-off run is not counted. The folder was rebuilt from the layout
  before the recovery, which gave the same final DEF (``9b3bb0ad...``),
  and the sign-off and every draw were run again on it. ``make
  mends-picture`` now draws the picture without rebuilding anything.
- The bench meets the settings defect at line rate only on about a fifth
  of the ready window's phases against these packets; it plays four
  phases, and checks that at least three of them write the watched
  block's last weight after the next-but-one sync. Soft values are judged
  within 4 of their chips on an identity channel, not against the model,
  and ``MON_BLOCK`` under stalls is bounded to 0 or 256.
- The port groups were not timed one by one from the netlist for the
  integration notes; the figures there come from the Liberty views.
- Idle and whole-run power were not measured.
