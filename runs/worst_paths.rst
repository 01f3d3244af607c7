==================================
Worst paths of the routed layout
==================================

The block is a strip of 315 by 79 um with one clock tree along it. The
paths that such a strip puts at risk are the freeze enable ``run``, which
fans out from ``ready_q`` to about 760 clock-gate enables and the memory
enables, and the stage control of the FFT units, whose counters and
pointers steer wide data paths in every stage. They are listed here beside
the worst setup and hold paths of the whole block. On this layout none of
them is set by the length of the strip. Wire delay is under 2% of every
path except those of the freeze enable, where it is 6 to 11%.

``make paths`` times the final layout one corner a session, with the wires
extracted afresh, and writes the excerpts into the generated
``worst_paths.txt`` beside this record, with the full reports (ten paths a
group) in the build folder's ``reports/paths_*``. An excerpt keeps the
start, the end, the clock lines, the three stages (input wire and cell)
with the longest delay and the slack. A line of totals follows with the
cell and wire delay, the largest fanout and the delay of hold buffers on
the path. The figures below are from the layout of run 4 (commit
``4c5f516``).

.. list-table::
   :header-rows: 1

   * - Path
     - Mode, corner
     - Start
     - End
     - Slack (ps)
     - Limited by
   * - worst setup
     - func, SS
     - ``u_trk_fft.u_stage8.loop_i_q[1]``
     - ``u_trk_fft.u_stage8.loop_i_q[11]``
     - +21.3
     - adder depth, clock skew
   * - worst hold
     - func and shift, FF
     - ``u_fwd_fft.u_stage7.out_valid``
     - ``u_fwd_fft.u_stage8.count_q[5]``
     - +8.1
     - clock skew on a one-cell path
   * - freeze enable
     - func, SS
     - ``u_hold.ready_q``
     - ``u_fwd_fft.u_delay32.g_entry[19].u_clock_gate``, ENA
     - +203.2
     - fanout tree, early gate clock
   * - FFT stage control
     - func, SS
     - ``u_trk_fft.u_stage3.count_q[5]``
     - ``u_trk_fft.u_stage3.g_split.result_q_q[11]``
     - +53.9
     - counter fanout, adder depth

Roughly, each path fails first at a period shorter than 888 ps by its
slack.

Worst setup path
================

The worst setup path runs inside the tracking FFT's last butterfly stage,
from bit 1 of its feedback register ``loop_i_q`` through a ripple of full
adders to bit 11 of the same register. Its 25 cells take 804 ps and its
wires 3 ps. The clock takes the rest: the launching flop is clocked
49.5 ps after the capturing one, of which the common path gives back
39.2 ps as pessimism removed. One hold buffer on the path adds 27 ps.

At a faster clock, a carry-lookahead or a split of the 12-bit addition
over the feedback loop's two registers would be tried first, and the hold
buffer moved off the adder's input where its other fan-out needs it.

Worst hold paths
================

At FF the worst hold path is the same in both modes: from the valid flag
of the forward FFT's stage 7 through one cell to a counter bit of stage 8,
at +8.1 ps. The capturing flop is clocked 35 ps after the launching one,
and the cell and the flop's clock-to-output delay cover that and the hold
uncertainty with the margin that hold repair keeps. The worst functional
hold path to a D or memory pin is a two-cell path in the weight
calculator, at +11.3 ps. With the chains ordered by clock leaf, no scan
link is among the worst hold paths now; in run 3 they were, at +7.6 ps
(*Clock trunk and scan order*).

Freeze enable
=============

``run`` is the output of ``ready_q`` and passes a buffer tree with
fanouts of up to 34 and slews near 100 ps. The worst end is a clock gate
of the forward FFT's 32-entry delay line. A clock gate is clocked at the
top of its own subtree, about 100 ps before ``ready_q``, and its enable
setup is 44 ps, so the clock takes a good part of the budget. The worst
memory enable, the write enable of a weight bank, has +156.7 ps, with
three hold buffers (105 ps) on the way.

At a faster clock, copies of ``ready_q`` would be tried first, one for each
group of units, each with a shallow tree of its own. Clocking ``ready_q``
earlier gains little, since as a port register it must stay within 30 ps
of the mean arrival.

FFT stage control
=================

The stage control registers are the butterflies' frame counters
(``count_q``, ``out_count_q``), their phase and turn registers
(``loop_phase_q``, ``loop_turn_q``, ``result_phase_q``), the delay lines'
pointers (``pointer_q``) and the twiddle tables' index counters
(``count_q``), in all three FFT units. The worst path from any of them
starts at bit 5 of the frame counter of the tracking FFT's stage 3, which
drives 14 loads and then a repair buffer with 33, selects the split
butterfly's operands and ends in its result register after an adder. The
counter's fan-out takes about 310 ps before the data path starts.

At a faster clock, copies of the counter bit (or a one-hot decode
registered a cycle early) would be tried first, since they take the
fan-out off the path without a change to the pipeline.

Agreement with sign-off
=======================

``make paths`` gives +21.33 ps setup at SS in ``func`` and +8.09 ps hold at
FF in both modes; the sign-off figures of run 4 are in
``runs/signoff.csv``. In run 3 the flow's timer made its setup slack 8 ps
pessimistic against sign-off's on the same path and agreed on hold to
within 0.5 ps. The final stage's own report, with three corners in one
session, gives the same setup and hold slack as one corner a session.
None of the changes named above was tried. Paths at TT, setup in
``shift`` and the ``ring_clk`` domain were not examined.

Memory groups, release 1.3.1
============================

For release 1.3.1, ``make corners-timing`` adds the memories' groups to
the worst paths: (a) memory read data to its register, setup and hold;
(b) the setup of the memories' address, enable, write data and mask
inputs; (c) their hold; and (d) the whole design, each in both modes at
SS, TT and FF, before and after the memories are timed by corner. Its
generated ``memory_timing_1.3.1.txt`` beside this record holds the table
and the worst path of each group after, on run 9's layout (run record
*Memory timing by corner*).
