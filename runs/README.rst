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
     - :doc:`placement`
   * - 2
     - ``9028d9e``
     - global placement, scan flush
     - +72.7
     - 0
     - not reported
     - not routed
     - not routed
     - 9,599 synthesized
     - :doc:`scan_flush`
   * - 3
     - ``42e90ff``
     - routed, ECO, GDS, whole sign-off
     - +32.1
     - 0
     - +7.6 (FF)
     - 17 edges at global route, none after
     - 0
     - 11,749 placed
     - :doc:`first_signoff`
   * - 4
     - ``4c5f516``
     - routed, ECO, GDS, whole sign-off
     - +28.8
     - 0
     - +7.6 (FF)
     - 28 edges at global route, none after
     - 0
     - 11,549 placed
     - :doc:`clock_tree`, :doc:`second_signoff`

Other records: :doc:`power_grid` (grid attempts on M8 and M9 alone),
:doc:`size` (cells by unit and at other transform lengths),
:doc:`worst_paths` (paths of run 4), :doc:`faults` (own checks on planted
faults), :doc:`handoff_check` (the hand-off views read back).
