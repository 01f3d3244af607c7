==================================
Leakage recovery on run 4 (run 5)
==================================

Run 5 is release 1.0's routed block (run 4, layout of commit ``4c5f516``)
with cells swapped between threshold-voltage flavours of the same
footprint, as an ECO on its final database (``make eco-layout``,
``flow/leakage_eco.tcl``, build folder ``build/fde_eco``). No cell was
added, removed or moved, and no wire changed. Release 1.0's flow is
untouched and still rebuilds its DEF byte for byte.

Method
======

Every logic cell, register and hold buffer is a candidate, except the
cells below. Each candidate has one or two steps (SLVT to LVT, LVT to
RVT). A step's cost is the increase of the cell's worst arc delay at SS,
measured in the layout with every candidate swapped at once; its gain is
the kit's mean TT leakage of the two flavours (``scripts/cell_leakage.py``).
Steps run in order of leakage saved per ps, 2,048 at a time, with setup
timed at SS in ``func`` and ``shift`` on the layout's extracted SPEF. Where a
chunk takes setup under the margin, the failing paths get back their
cells of least gain per ps first, then every chunk cell on or loading
them. A chunk that four such rounds can't mend is taken again in eighths,
and an eighth that still fails is left out. Hold at FF and setup at SS are
then timed again in sessions of one mode and one corner each
(``flow/leakage_check.tcl``), which stop the stage below 10 ps of setup or
2 ps of hold.

Cells left alone:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - clock buffers, clock gates, the trunk and taps
     - 2,112
     - the insertion and skew are figures that the chip balances against
   * - cells on paths from and to the data ports
     - 907
     - the port budgets count from a register at the mean clock arrival,
       which each reading of the constraints picks anew, so their slack
       moves with that pick; kept, the Liberty views' port timing stays
   * - cells whose RVT twin lacks arcs at FF (``XOR2``, ``XNOR2``,
       ``HAxp5``)
     - 897
     - the kit's FF view of the RVT cell passes arcs by, which would hide
       hold paths; SLVT ones may still go to LVT
   * - fill, decap and tap cells
     - all
     - not in the timing netlist; their flavour follows their neighbours

The 288 spare cells went to RVT unconditionally, since they only leak.

Setup margin
============

The stage keeps 10 ps of setup at SS in both modes. On the same path the
flow's timer read setup 8 ps lower than sign-off on run 3, and 7.5 ps
lower on run 4 (+21.3 ps against +28.8 ps), as the worst-path record
gives. Taken without its sign, that 8 ps covers a path where the
disagreement goes the other way, and 2 ps more are the slack that the
flow's own ECO stage keeps against sign-off's extraction.

Results
=======

The whole sign-off of the recovery's configuration ran on the layout
with ``--record`` (about 45 minutes beside a layout run):

.. code-block:: text

   PASS  lock         2 of 2      PASS  slack       36 of 36
   PASS  placement    4 of 4      PASS  corners     11 of 11
   PASS  size         2 of 2      PASS  frozen      25 of 25
   PASS  structure    6 of 6      PASS  lvs          7 of 7
   PASS  design      14 of 14     PASS  exceptions   3 of 3
   PASS  grid         7 of 7      PASS  sdc         21 of 21
   PASS  bench       16 of 16     PASS  clocks      13 of 13
   PASS  macros      19 of 19     PASS  constrained 19 of 19
   PASS  equiv        6 of 6      PASS  power        4 of 4
   PASS  parasitics   3 of 3      PASS  gatesim     24 of 24
   PASS  electrical  13 of 13     PASS  drc          3 of 3
   PASS  coverage     3 of 3      PASS  mutants      3 of 3
   PASS  crossings    8 of 8      PASS  routing      6 of 6
   PASS  ir           2 of 2      PASS  rtl          7 of 7
   PASS  goals        4 of 4      PASS  faults       5 of 5
   SIGNOFF PASS fde_eco: 30 passed

The frozen check found 40,260 cells resized and none added, removed or
moved, and no net rerouted. Swaps: 36,627 LVT to RVT and 288 spare cells
LVT to RVT, 2,483 SLVT to LVT, 862 SLVT to RVT.

.. list-table:: Timing, sign-off (flow's single-corner reading in brackets)
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - setup, func, SS / TT / FF (ps)
     - +28.8 / +269.5 / +343.9 (+21.3 at SS)
     - +13.8 / +256.5 / +344.0 (+10.0 at SS)
   * - setup, shift, SS / TT / FF (ns)
     - +5.33 / +5.49 / +5.59
     - +5.09 / +5.36 / +5.51
   * - hold, both modes, SS / TT / FF (ps)
     - +24.7 / +13.6 / +7.6 (+8.1 at FF)
     - +28.6 / +15.2 / +9.0 (+9.0 at FF)
   * - endpoints within 20 ps of zero, func, SS (flow)
     - 0
     - 698
   * - clock skew / port spread / insertion at SS (ps)
     - 42.2 / 21.6 / 328.4
     - 42.3 / 21.6 / 328.6
   * - power at TT on the workload (mW)
     - 88.26, 86.96 of it dynamic
     - 87.75, 86.53 of it dynamic
   * - SLVT share (``make slvt-share-eco``)
     - 7.7%
     - 2.7%

The sign-off read setup at SS 3.8 ps better than the flow on this layout,
within the 10 ps kept.

.. list-table:: Leakage of the cells at TT on the workload, sign-off's power check (uW)
   :header-rows: 1

   * - Flavour
     - Run 4 cells
     - Run 4
     - Run 5 cells
     - Run 5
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
   * - memories (typical views, an estimate)
     - 9
     - 1,160.1
     - 9
     - 1,160.1

``leakage_power_mw`` is 1.2228 against the goal of at most 1.2315 (the
memories' 1.160 and half of 0.143). By kind of cell, at TT on the
workload: registers 46.8 to 16.5, logic 85.9 to 39.0, hold buffers 3.6 to
0.7, spare cells 0.36 to 0.04, clock network 6.45 unchanged.

.. list-table:: Leakage of the cells from the flow's power report, kit state averages (uW)
   :header-rows: 1

   * - Flavour or kind
     - TT, run 4
     - TT, run 5
     - SS 100 C, run 4
     - SS 100 C, run 5
   * - LVT
     - 86.6
     - 33.9
     - 848.8
     - 335.8
   * - SLVT
     - 32.7
     - 12.2
     - 198.7
     - 74.4
   * - RVT
     - 0
     - 5.7
     - 0
     - 78.0
   * - registers
     - 47.7
     - 16.9
     - 460.5
     - 177.8
   * - logic
     - 62.4
     - 27.9
     - 491.0
     - 235.7
   * - hold buffers
     - 2.46
     - 0.51
     - 24.3
     - 5.9
   * - clock network
     - 6.44
     - 6.44
     - 68.5
     - 68.5
   * - spare cells
     - 0.36
     - 0.04
     - 3.2
     - 0.5
   * - all cells
     - 119.4
     - 51.8
     - 1,047.4
     - 488.2

Clock skew and port spread (``make eco-clock-skew``: 41.7 ps at SS, 32.8
ps at FF, ports within 17.1 ps), the scan flush of every chain (18
passed), the four-state reset simulation of the netlist (800 passed) and
the hand-off read-back (no findings) passed on the layout.

What bounds the swaps
=====================

After the stage, 698 endpoints in ``func`` lie within 20 ps of zero at SS
(none before), and the worst ones sit at the margin, for example::

   Startpoint: u_inv_fft.u_twiddle64.c_sum_q[4]$_DFF_P_
   Endpoint: u_inv_fft.u_twiddle64.k3_q[21]$_DFF_P_
                                    10.00   slack (MET)
   Startpoint: u_inbuf.x_tag[7]$_DFFE_PP_
   Endpoint: clockgate$_280 (rising clock gating-check end-point clocked by clk)
                                    10.02   slack (MET)

These are the butterfly and twiddle paths of the FFT units and the enables
of the clock gates, as in the worst-path record. 24,424 of the 66,922
steps were left out: their paths had no slack left. 19 chunks were taken
again in eighths.

Weaknesses and what was not tried
=================================

- With ``func`` and ``shift`` loaded in one session, the flow's timer
  chose the port budgets' reference register among registers that only
  ``shift`` clocks by ``clk`` (the ring node's), and on the recovered
  layout the ports then went untimed or lost the clock latency (up to
  -156.6 ps). Sign-off times one mode a run. The checks and the hand-off
  constraints are therefore written in sessions of one mode each, and the
  hand-off check now fails on a port that the netlist reading leaves
  untimed; it found 186 such ports in the first hand-off constraints of
  this layout.
- Swapping back to a faster flavour where a path needs it, to free slack
  for more swaps elsewhere, was not tried. Neither were the port paths
  and the FF-incomplete RVT cells, nor a smaller margin.
- A first version that took the steps one at a time and halved failing
  batches reached 53,000 of 68,000 steps in an hour and was stopped by its
  time limit. A second one, timed at SS and FF together, swapped cells on
  port paths too: a fresh single-corner reading then put ``scan_out[14]``
  at -7.6 ps against a reference register that the constraints picked
  anew, and ``flow/leakage_check.tcl`` stopped on it (``setup_func_slow
  -7.6 ps under 10.0 ps``). Port paths have kept their cells since.
- Leakage is the kit's state-averaged figure in the flow's report; sign-off
  weighs the states by the workload's activity, which gives about a fifth
  more for the logic.
