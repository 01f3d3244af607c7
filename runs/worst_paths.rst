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
path except those of the freeze enable, where it is 7 to 15%.

``make paths`` times the final layout one corner a session, with the wires
extracted afresh, and writes the excerpts into the generated
``worst_paths.txt`` beside this record, with the full reports (ten paths a
group) in the build folder's ``reports/paths_*``. An excerpt keeps the
start, the end, the clock lines, the three stages (input wire and cell)
with the longest delay and the slack. A line of totals follows with the
cell and wire delay, the largest fanout and the delay of hold buffers on
the path. The figures below are from the layout of run 3 (commit
``42e90ff``), timed at commit ``3def962``.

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
     - ``u_estimator.train_s[9]``
     - ``u_estimator.g_qi_s10[18]``
     - +24.1
     - logic depth, select fanout
   * - worst hold
     - func and shift, FF
     - ``u_estimator.a_i_s9[6]``
     - ``u_estimator.a_i_s8[8]``, SI
     - +7.6
     - clock skew on a bare scan link
   * - freeze enable
     - func, SS
     - ``u_hold.ready_q``
     - ``u_inv_fft.u_clock_gate``, ENA
     - +194.8
     - fanout tree, early gate clock
   * - FFT stage control
     - func, SS
     - ``u_fwd_fft.u_delay128.pointer_q[0]``
     - ``u_fwd_fft.u_stage1.loop_q_q[11]``
     - +78.3
     - adder depth, hold buffers from a memory pin

Roughly, each path fails first at a period shorter than 888 ps by its
slack.

Worst setup path
================

The worst setup path starts at the training flag ``train_s[9]`` of the
channel estimator, which selects the operand ``b_i`` of the product
``g_qi_s10``. The select passes six cells, among them repair buffers that
drive 12 and 19 loads and an inverter that drives 21, and reaches the
product's first gate about 160 ps after the flop's output. The product's
adder tree of full adders takes the rest. The path lies inside the
estimator, and its wires add under 5 ps.

At a faster clock, copies of ``train_s[9]`` that each drive one operand
would be tried first, since they leave the pipeline as it is. Choosing
``b_i`` and ``b_q`` one stage earlier would take the select off the path
altogether, at the cost of an RTL change.

Worst hold paths
================

At FF the worst hold path is the same in both modes: a scan link from the
QN of ``a_i_s9[6]`` straight to the SI pin of ``a_i_s8[8]``. The capturing
flop is clocked about 25 ps after the launching one, and only the flop's
clock-to-output delay covers that and the hold uncertainty. Hold repair
stopped at its margin on many such links, so the full report shows scan
links between 7.6 and 8.1 ps, most of them between entries of the FFT
delay lines behind their own clock gates. The worst functional hold path, to a D or memory pin, is a single
inverter in the weight calculator, at +10.4 ps.

Hold does not follow the period, but the hold buffers on the scan links
(about 5,800 in run 3, see :doc:`first_signoff`) also sit on setup paths,
as the FFT stage control path below shows. Reordering the chains by clock
leaf after the tree would be tried first.

Freeze enable
=============

``run`` is the output of ``ready_q`` and passes a buffer tree of five
levels (fanouts of 10, 34, 16, 64 and 31 on the worst branch) with slews
near 100 ps. The worst end is the unit-level clock gate of the inverse
FFT, which is placed only about 30 um from ``ready_q``, so the tree's depth
and load set this path and not the strip. The clock takes the other part
of the budget. A clock gate is clocked at the top of its own subtree,
about 220 ps before ``ready_q``, and its enable setup is about 60 ps. The
worst memory enable, the write enable of a weight bank behind its AND
gate, has more slack.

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
starts at bit 0 of the pointer of the forward FFT's memory delay line.
This bit picks the half of the memory word that forms the first
butterfly's delayed input, and the path ends in the butterfly's feedback
register ``loop_q_q``. The 13-bit difference is a ripple of full adders,
which takes more than half of the path. Three hold buffers add about
75 ps. Two of them sit between the pointer and its whole fan-out, because
the same bit also reaches the memory's read address, whose pins have a
hold time of 50 ps.

At a faster clock, the hold buffers would first be moved onto the memory's
address branch, which costs no cycle. Beyond that, a register behind the
half-word select, with the read one cycle earlier, and a faster adder for
the butterflies would be tried.

Agreement with sign-off
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make paths`` (ps)
     - Sign-off record (ps)
   * - setup slack, func, SS
     - +24.06
     - +32.05
   * - hold slack, func and shift, FF
     - +7.63
     - +7.62

Both name the same worst setup path. The flow's timer makes its data path
about 10 ps slower and its clock skew about 2 ps better than sign-off
does, so its setup slack is 8 ps pessimistic. At FF the two pick different
links of the same group of scan links as the worst, and agree on both
links to within 0.5 ps. The final stage's own report, with three corners
in one session, gave the same setup and hold slack as one corner a
session.

The sign-off paths come from a run of the slack check alone on the same
layout (``signoff run signoff/fde.toml --only slack``), which passed with
the figures of the sign-off record. None of the changes named above was
tried. Paths at TT, setup in ``shift`` and the ``ring_clk`` domain were not
examined.
