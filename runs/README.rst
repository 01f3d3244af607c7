====
Runs
====

Each row is one layout run of the whole block at SS in ``func`` with 5% OCV
and 27 ps of setup uncertainty. Slack before the clock tree is with ideal
clocks. The records beside this file describe the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations after detailed route
     - Sign-off DRC deck (windows of 10 um, of the die's 256)
     - Cell area (um2)
     - Record
   * - 1
     - before ``d0e0997``
     - global placement
     - +11.3
     - 0
     - +6.5 (ideal clock, no repair)
     - not routed
     - not routed
     - not run
     - 9,678 synthesized
     - *First placement*
   * - 2
     - ``9028d9e``
     - global placement, scan flush
     - +72.7
     - 0
     - not reported
     - not routed
     - not routed
     - not run
     - 9,599 synthesized
     - *Scan flush and clock-gate test enable*
   * - 3
     - ``42e90ff``
     - routed, ECO, GDS, whole sign-off
     - +32.1
     - 0
     - +7.6 (FF)
     - 17 edges at global route, none after
     - 0
     - default draw passed (52 windows); run 4 has the same grid, and the
       patch script was not run on run 3's layout
     - 11,749 placed
     - *First routed layout and sign-off*
   * - 4
     - ``4c5f516``
     - routed, ECO, GDS, whole sign-off
     - +28.8
     - 0
     - +7.6 (FF)
     - 28 edges at global route, none after
     - 0
     - default draw passed (52 windows); the 231 M5.W.3 grid patches were
       found later by ``scripts/m5_patch_check.py``
     - 11,549 placed
     - *Clock trunk and scan order*, *Sign-off of run 4*
   * - 5
     - ``427015f``
     - flavour swaps on run 4, GDS, whole sign-off
     - +13.8
     - 0
     - +9.0 (FF)
     - none (no wire changed)
     - none (no wire changed)
     - default draw passed (52 windows); run 4's wires, so its 231 M5.W.3
       grid patches
     - 11,549 placed
     - *Leakage recovery on run 4 (run 5)*
   * - 6
     - ``b5455c7``
     - the gated RTL routed, recovery, sign-off stopped after frozen
       (outline and 81 pins moved) and electrical (one hold buffer's
       slew 0.384 ns) failed
     - +10.0 (flow, after the recovery)
     - 0
     - +10.4 (FF, flow)
     - 32 edges at global route, none after
     - 0
     - no deck result on record (the sign-off was stopped)
     - 11,660 placed (one row more than release 1.1)
     - *Activity gating, release 1.2 (run 7)*
   * - 7
     - ``15d7c8a``
     - the gated RTL in release 1.1's outline, recovery, GDS, whole
       sign-off
     - +15.1
     - 0
     - +7.8 (FF)
     - 57 edges at global route, none after
     - 0
     - default draw passed (52 windows); the 231 M5.W.3 grid patches were
       found later by ``scripts/m5_patch_check.py``
     - 11,692 placed
     - *Activity gating, release 1.2 (run 7)*
   * - 8
     - ``5e701a6``
     - the RTL with memory access per word in release 1.2's floorplan,
       recovery, whole sign-off failed on drc (26 markers of M5.W.3 on
       grid patches), coverage and mutants (activity bench of release
       1.2) and the empty record
     - +10.0 (flow, after the recovery)
     - 0
     - +8.8 (FF, flow)
     - 38 edges at global route, none after
     - 0
     - default draw failed: 26 M5.W.3 markers on the grid's M5 patches
       (52 windows)
     - 11,772 placed
     - *Power at line rate, release 1.3 (runs 8 and 9)*
   * - 9
     - ``158d6a5``
     - run 8 with the grid's M5 patches grown, recovery, GDS, whole
       sign-off passed
     - +15.3
     - 0
     - +8.5 (FF)
     - 38 edges at global route, none after
     - 0
     - default draw and 32 further draws passed, all 256 windows run
       (run record *Hand-off checks of release 1.3*)
     - 11,772 placed
     - *Power at line rate, release 1.3 (runs 8 and 9)*
   * - 9, release 1.3.1
     - ``58cb2e3``
     - run 9's layout, byte for byte, timed with the memories by corner
       (``constraints/memory_corners.sdc``); no path failed, so no ECO;
       whole sign-off passed (29 passed, the record written)
     - +7.7
     - 0
     - +8.5 (FF)
     - not routed again
     - not routed again
     - default draw passed (52 windows); the layout is run 9's, whose
       draws covered all 256 windows
     - 11,772 placed
     - *Memory timing by corner*
   * - 10
     - ``cbffd9e``
     - release 1.3's RTL and floorplan on grid attempt 2 (M8 and M9
       alone), the memories timed by corner in the flow; routed, ECO,
       GDS, the sign-off's power and drop checks (3.57% and 3.16%, over
       the limit)
     - +30.7 (flow)
     - 0
     - +8.5 (FF, flow)
     - 8 edges at global route, none after
     - 0
     - not run
     - 11,947 placed
     - *Power grid on M8 and M9, fourth attempt*
   * - 11, release 1.4
     - ``cbffd9e``
     - run 10 with the core's M8 straps carried across the memories
       (2.04% and 2.29%), then the leakage recovery, GDS and whole
       sign-off passed (31 passed)
     - +10.6
     - 0
     - +9.5 (FF)
     - 8 edges at global route, none after
     - 0
     - 22 draws passed, all 256 windows run (seeds screened again on its
       GDS)
     - 11,947 placed
     - *Power grid on M8 and M9, fourth attempt*
   * - 12, release 1.5
     - ``05598eb``
     - release 1.4's RTL with the two mends, laid out afresh as release
       1.4 (same floorplan, grid and flow), then the leakage recovery, GDS
       and whole sign-off passed (31 passed)
     - +14.1
     - 0
     - +6.9 (FF)
     - 11 edges at global route, none after
     - 0
     - 27 draws passed, all 256 windows run (five seeds screened on its
       GDS)
     - 12,009 placed
     - *Monitor clears and block settings (release 1.5)*

Other records: *Power grid on M8 and M9* (grid attempts on M8 and M9
alone), *Size by unit and transform length*, *Worst paths of the routed
layout* (paths of run 4), *Own checks on planted faults*, *Hand-off
read-back on a bad input*, *Hand-off checks of release 1.3* (the DRC
deck on further draws of run 9's windows, and the proof of its final
netlist), *Memory timing by corner* (release 1.3.1), *Power grid on M8
and M9, fourth attempt* (release 1.4) and *Monitor clears and block
settings (release 1.5)*.
