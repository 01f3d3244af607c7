=================================================
Power at line rate, release 1.3 (runs 8 and 9)
=================================================

Release 1.3 accesses each memory word once and clocks a memory port only
when it is accessed (specification, Memory access per word). The change
is a second patch (``eco/word_access.patch``) that make applies after the
activity gating's to a copy in ``build/rtl_words``. The RTL is laid out
afresh in ``build/fde_words`` with release 1.2's floorplan, pins, macro
places, trunk, grid, scan plan and settings, and the leakage recovery
runs on the routed database (``build/fde_words_eco``). Figures come from
the whole sign-off of ``signoff/fde_words.toml`` on run 9 (layout of
commit ``158d6a5``) unless a line names the project's own script.

The power window
================

Until release 1.2 the sign-off's power averaged the whole workload run,
77,616 cycles in which the ring loads the configuration and the reference
for the first 46.9 us and the samples flow only from 47.0 to 66.4 us.
Blocks therefore started every 1,617 cycles on average, against 432.7 at
line rate. Release 1.3's configuration sets the power window to the
sustained traffic, 47,640 to 67,390 ns (specification, Power workload),
and ``make power-window`` holds both windows to the run's timeline.

.. code-block:: text

   line-rate window 47640 to 67390 ns (22,241 cycles of 0.888 ns)
     blocks starting in the window 48 of 48, first 47652.300 ns, last 66386.436 ns, mean interval 448.9 cycles (line rate 432.7)
     soft values in the window 5760 of 5760, first 50561.388 ns, last 67385.436 ns; packets (syncs) 3
     blocks by phase of their packet (training over 4 blocks): training 12, weights from training, no soft values 6, first soft values 3, tracking 27
   idle window 5000 to 45000 ns (45,045 cycles), 2668 ring frames in it, no sample, block or soft value; first sample at 47005.836 ns
   power windows: PASS

The check failed on the window 50,000 to 68,700 ns, which leaves out the
first seven block starts and holds the closing ring reads ("the first
block starts at 47652.300 ns, before from_ns 50000"), and on an idle
window of 40,000 to 48,000 ns, which holds samples.

Reason
======

``make power-report`` on the line-rate window of release 1.2 (one-off run
of the power and drop checks, ``make power-line-1.2``) gave 64.39 mW
against the 62 mW budget. The memories took 18.46 mW beside their fixed
18 mW, and their clock pins had 5.69 edges a cycle where the work needs
3.02 word accesses:

.. code-block:: text

   memory pin                                 edges/cycle  words needed/cycle  edges/word
   u_estimator.u_est_ram.u_macro.wclk               0.716               0.276        2.59
   u_fwd_fft.u_delay128.u_ram.u_macro.wclk          0.694               0.276        2.51
   u_inv_fft.u_delay128.u_ram.u_macro.wclk          0.718               0.276        2.60
   u_weight_banks.u_bank0.u_macro.rclk              0.377               0.138        2.73
   u_weight_banks.u_bank0.u_macro.wclk              0.299               0.121        2.48
   u_fwd_fft.u_delay128.u_ram.u_macro.rclk          0.366               0.276        1.32
   u_spec_store.u_ram0.u_macro.clk                  0.318               0.250        1.27

Three causes follow from the table. The delay memories, the estimator
memory and the weight banks wrote each word in two halves through the
write mask, and the weight banks read each word once for each of its two
bins (edges/word near 2.5). Every memory gate was enabled by its port's
request, a register that holds through a freeze, so each frozen cycle
with a request clocked the macro without an access (edges/word near 1.3
elsewhere, one cycle in five frozen under the workload's random
back-pressure).

Plan and its review
===================

The plan paired the values of a word in a register and wrote the word
once, read each weight word once, and enabled each memory gate by the
port's access enable. It expected 2.6 fewer edges a cycle, about 8.0 mW,
so about 56.6 mW. One reviewer who read only the requirements, the
specification and the plan worked the freeze between the two halves of a
word, a core reset between them, ring accesses to the reference memory
behind a closed gate, the weight banks at ``T1`` = 606 to 610, back-to-back
blocks, the section depths and scan, and found no functional fault. The
findings, fixed in the specification before the RTL, are W1 to W4 of the
design review: the timing of the freeze enable to 14 more gate enables
(the gate's clock pin sees the clock before the macro's pin), stale text in
two sections, a saving that counted every edge alike (5.2 to 8.0 mW), and
a wrong sentence on a reset between two values.

Runs
====

Run 8 (layout of commit ``5e701a6``) routed without overflow after global
route and without router violations. Its whole sign-off failed on four
checks. Coverage and mutants failed because the activity bench of
release 1.2 took the input buffer's read edges as the forward FFT's
upstream work, and release 1.3 no longer clocks the read port for a word
that the packing register still holds. The bench gained the ``+words``
rules and a slack of one word for that case. The record had no row yet.
DRC failed on a rule of the kit's deck:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2286 s
     fail rule/M5.W.3: 26 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
       at (181.35, 68.09) in fde, (181.35, 68.04) in fde, (181.35, 69.57) in fde and 23 more; stock blocks have none
     note: the deck ran on 52 of the die's 256 windows; --seed draws others

The markers lie on the memory grid's M4 to M7 stacks over the east edge of
weight bank 1. Where a riser overlaps a macro's supply pin by five V4 cuts
at 78 nm, the stack leaves an M5 patch of 336 nm, an even multiple of the
24 nm minimum width, which the deck forbids for M5 edges up to 480 nm.
The grid is that of release 1.0, so releases 1.0 to 1.2 carry the same
231 patches (``scripts/m5_patch_check.py``). Their sign-offs passed
because the deck's sample of windows missed them. Run 9 (layout of commit
``158d6a5``) grows each such patch by 12 nm at each end in the grid stage
(``GRID_M5_PATCH``, set for release 1.3 only, so that the earlier
releases rebuild as released), and the check finds none.

Results
=======

.. list-table:: Run 9 against release 1.2 at TT on the line-rate window (mW)
   :header-rows: 1

   * - Kind
     - Release 1.2 (run 7)
     - Release 1.3 (run 9)
   * - memories, from their views
     - 18.46
     - 10.37
   * - memories, 2 mW each
     - 18.00
     - 18.00
   * - clock network
     - 6.26
     - 6.08
   * - clock gates
     - 0.59
     - 0.61
   * - registers
     - 12.46
     - 12.65
   * - logic
     - 8.62
     - 8.49
   * - total (``power_mw``)
     - 64.39
     - 56.19

The saving of 8.19 mW is the plan's 8.0 mW. The memory clock pins fell
from 5.69 to 3.00 edges a cycle, 0.95 to 1.01 edges for each word that
the window's blocks need. By unit the weight banks fell from 4.48 to
1.92 mW, the forward and inverse FFTs from 7.96 and 7.64 to 6.52 and
6.08 mW, the estimator from 6.96 to 5.27 mW. The pair registers and their
gates add 60 flops and 18 clock gates; the registers' power rose by
0.19 mW.

Timing held: setup in ``func`` at SS +15.3 ps (release 1.2: +15.1), on a
tracking FFT twiddle path; hold at FF +8.5 ps. The 14 memory gate
enables have +180.3 ps at SS, +186.6 ps from ``ready_q`` (W1, ``make
words-paths`` on run 9). The flow
counts 713 endpoints within 20 ps at SS after the recovery (release 1.2:
539). The static drop at line rate is 1.23% (VDD) and 0.76% (VSS).

The whole sign-off of run 9 gave ``SIGNOFF PASS fde_words: 30 passed``
(46 min 33 s at 8 threads on a shared machine, with ``--record``). Its
mutant draw left three survivors over the design's bench and the activity
bench: the forward FFT's tag bit and the estimator's valid reset (the
reasoned survivors of release 1.1, *Mutants and their survivors*) and the
weight calculator's positive clamp value with bit 3 stuck at 0, which no
case drove because no weight clamped. The saturation case now turns the
channel by -0.8 rad and steps the gain by 12 dB, so that 14 weights clamp
and, in the model, 2 soft values (I) and 3 (Q) differ with that mutant.
The next draw caught it: 29 of 30 and 19 of 20, 86.7% and 90% by the
design's bench alone. ``signoff run --release`` on run 9 then gave
``SIGNOFF PASS fde_words: 31 passed`` in 47 min 7 s.

Release run: a clean clone of commit ``46a76da`` with an empty build
folder ran ``make signoff`` at 8 threads in 1 h 19 min 2 s (sign-off
27 min 27 s, idle machine): every release's final DEF equal byte for byte
to the working build (1.0 ``d16b7d3f...``, 1.1 ``84409f62...``, 1.2
``10862eb6...`` and ``f2c26a47...``, 1.3 ``68804c91...`` and
``94a0f69c...``), release 1.3's own checks passed, and ``SIGNOFF PASS
fde_words: 30 passed``, record 17 of 17. The whole sign-offs of releases
1.0, 1.1 and 1.2 on their unchanged layouts, with the changed saturation case,
passed again: 30, 31 and 31 passed, 44 min each at 7 or 8 threads. The
group lines and verdicts of these runs are in ``runs/release_run_1.3.txt``.
