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
     - DRC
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
     - 11,549 placed
     - *Clock trunk and scan order*, *Sign-off of run 4*
   * - 5
     - ``427015f``
     - flavour swaps on run 4, GDS, whole sign-off
     - +13.8
     - 0
     - +9.0 (FF)
     - none (no wire changed)
     - 0
     - 11,549 placed
     - *Leakage recovery on run 4 (run 5)*

Other records: *Power grid on M8 and M9* (grid attempts on M8 and M9
alone), *Size by unit and transform length*, *Worst paths of the routed
layout* (paths of run 4), *Own checks on planted faults* and *Hand-off
read-back on a bad input*.
