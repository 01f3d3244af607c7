===================================
Sign-off of run 4
===================================

Run 4 is the layout of commit ``4c5f516``: the grid of run 3, the clock
trunk and scan order (run record *Clock trunk and scan order*), and the 24 spare-cell groups.
The flow ran from the placement on at 8 threads, and the whole sign-off
ran on it with ``--record`` (31 minutes, with other runs beside it).

.. code-block:: text

   PASS  lock         2 of 2      PASS  slack        36 of 36
   PASS  placement    4 of 4      PASS  lvs          7 of 7
   PASS  size         2 of 2      PASS  exceptions   3 of 3
   PASS  structure    6 of 6      PASS  constrained 19 of 19
   PASS  design      14 of 14     PASS  clocks      13 of 13
   PASS  grid         7 of 7      PASS  sdc         21 of 21
   PASS  bench       16 of 16     PASS  rtl          7 of 7
   PASS  macros      19 of 19     PASS  gatesim     24 of 24
   PASS  equiv        6 of 6      PASS  mutants      3 of 3
   PASS  crossings    8 of 8      PASS  drc          3 of 3
   PASS  coverage     3 of 3      PASS  power        4 of 4
   PASS  parasitics   3 of 3      PASS  routing      6 of 6
   PASS  electrical  13 of 13     PASS  ir           2 of 2
   PASS  corners     11 of 11     PASS  goals        3 of 3
   FAIL  faults       4 of 5
         fail buffers_on_slvt: the command exited with 0 and did not
         print 'FAIL: SLVT share above the limit'
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: faults

Every check of the design passed. The one failure was a planted fault
that no longer failed: swapping the buffers and inverters to SLVT had
taken run 3 over the 32% limit, but run 4 has 3,000 fewer hold buffers.
The plant now swaps every logic cell outside the clock tree, and the
``faults`` group passed alone on the same layout, 5 of 5
(*Own checks on planted faults*). The figures of this run are recorded in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - setup, func, SS / TT / FF (ps)
     - +32.1 / +275.2 / +361.8
     - +28.8 / +269.5 / +343.9
   * - setup, shift, SS (ns)
     - +5.33
     - +5.33
   * - hold, both modes, SS / TT / FF (ps)
     - +25.5 / +13.2 / +7.6
     - +24.7 / +13.6 / +7.6
   * - clock skew, sign-off (ps)
     - 41.4
     - 42.2
   * - port registers from the mean (ps)
     - 21.3
     - 21.6
   * - static drop, worse rail
     - 2.46%
     - 2.46%
   * - power at TT on the workload (mW)
     - 88.3
     - 88.3
   * - placed cells / cell area (um2)
     - 69,028 / 11,749
     - 66,392 / 11,549 (288 spare cells, 37.8 um2)
   * - utilization (sign-off)
     - 61.2%
     - 60.4%
   * - wire length (um)
     - 305,406
     - 332,856
   * - line / branch coverage
     - 99.3% / 98.9%
     - 99.3% / 98.9%
   * - mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%

Setup at SS lost 3.3 ps: the worst path now runs inside the tracking FFT,
where the launching flop is clocked 50 ps after the capturing one
(*Worst paths of the routed layout*). The wire grew by 9%. The scan links, which now
follow the clock leaves and no longer the shortest walk through each
slice, are the likely cause; the wire of the scan links alone was not
measured.

A clean clone of commit ``e8cdf4d`` then rebuilt the layout with ``make
signoff`` (36 minutes 32 seconds, flow at 8 threads) to the same final
DEF byte for byte, and the whole sign-off on it passed with the mended
plant: ``SIGNOFF PASS fde: 30 passed``, with every figure within the
record.
