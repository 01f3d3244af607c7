==================================
First routed layout and sign-off (run 3)
==================================

The flow ran from synthesis to the hand-off views in about 3.5 minutes at
8 threads, at commit ``42e90ff``, and the whole sign-off ran on its
layout (19 minutes at 10 cores).

.. code-block:: text

   PASS  placement    4 of 4      PASS  slack        36 of 36
   PASS  size         2 of 2      PASS  corners      11 of 11
   PASS  structure    6 of 6      PASS  lvs          7 of 7
   PASS  grid         7 of 7      PASS  coverage     3 of 3
   PASS  design      14 of 14     PASS  bench       16 of 16
   PASS  equiv        6 of 6      PASS  exceptions   3 of 3
   PASS  crossings    8 of 8      PASS  constrained 19 of 19
   PASS  electrical  13 of 13     PASS  sdc         21 of 21
   PASS  parasitics   3 of 3      PASS  clocks      13 of 13
   PASS  macros      19 of 19     PASS  power        4 of 4
   PASS  ir           2 of 2      PASS  drc          3 of 3
   PASS  gatesim     24 of 24     PASS  routing      6 of 6
   PASS  mutants      3 of 3      PASS  goals        2 of 2
   FAIL  rtl          5 of 6
         fail registers: 7 of 16820 registers' next states differ from the
         RTL: u_weight_calc.exponent_s[10][2], u_weight_calc.exponent_s[10][3],
         u_weight_calc.level_shift_s[8][1], ... and 2 more
   ERROR record       0 of 1
         runs/signoff.csv has no row for fde
   SIGNOFF FAIL fde (not signed off): 27 passed; failed: rtl, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +32.1 / +275.2 / +361.8 ps
   * - hold slack, func and shift, SS / TT / FF
     - +25.5 / +13.2 / +7.6 ps
   * - setup slack, shift, SS
     - +5.33 ns
   * - clock skew (sign-off), port-register spread
     - 41.5 ps, 21.3 ps
   * - clock insertion at SS
     - 299 ps
   * - static IR drop (worse rail)
     - 2.46% (17.2 mV)
   * - power at TT on the workload
     - 88.3 mW, of it 64.6 mW in the macros
   * - placed cells, cell area, utilization
     - 69,028, 11,749 um2, 61.2%
   * - router violations, DRC markers outside the stock rules
     - 0, 0
   * - lines and branches covered
     - 99.3%, 98.9%
   * - mutants caught, all and control
     - 96.7%, 95.0%

The project's own scripts on the same layout: the skew over 16,535
registers and 15 memory clock pins was 41.4 ps at SS, 37.6 ps at TT and
34.4 ps at FF (limit 80 ps), with every port register within 20.0 ps of the
mean; the flush simulation of the routed netlist returned its pattern on
all 16 chains with no macro enabled during shift; the SLVT share was 10.1%.

The register check failed on bits of the weight calculator's exponent and
shift pipelines, which synthesis joins because they are constant or equal.
The flow's equivalence proof of the final netlist against the RTL passed,
so those registers are listed for the check as moved by synthesis. The
record error only asks for the first run to be recorded.

About 5,800 hold buffers were added (4,011 at the clock tree, 1,051 at
routing, 707 in the ECO), mostly on scan links from one flop's QN to the
next one's SI that cross clock leaves. Reordering the chains by clock leaf
after the tree would remove most of them; it was not tried.

A second whole run on the same layout, with those registers listed and
``--record``, ended ``SIGNOFF PASS fde: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv``.
