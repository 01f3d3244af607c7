==========================================
Scan flush and clock-gate test enable (run 2)
==========================================

The first flush simulation of the placed netlist shifted a pattern through
all 16 chains at once. Only chains 0 and 13 returned it; the other 14 gave
unknown values from the first compared bit:

.. code-block:: text

   chain  1 length 1051  FAIL, all 1,116 compared bits X
   chain  5 length 1051  FAIL, X; its first flop never updates
   4 passed, 14 failed

Synthesis had inferred 290 clock gates of its own, with their test enable
tied low. The 1,520 flops behind them do not shift, and the chains that
hold any of them break. The equivalence proof holds ``scan_en`` at 0, so it
could not see this.

The scan swap stage now connects ``scan_en`` to the test enable of every
clock gate whose test enable is tied low, and removes the tie cells left
without a load. After it:

.. code-block:: text

   scan_swap: 290 clock gates given scan_en as their test enable
   chain  0 length 1051 inverting compared 1116 mismatches 0 unknown 0 end flops ok PASS
   ...
   chain list: 16809 of 16809 scan flops  PASS
   macro enables: 9 of 9 macros, 19485 checks, 0 with an enable not low  PASS
   18 passed, 0 failed

The macro-enable check of the same run covers review finding R9: no macro
is enabled in any shift cycle. The flush was also seen to fail on a copy of
the netlist with two cells swapped between chains and on one with a chain
cut.
