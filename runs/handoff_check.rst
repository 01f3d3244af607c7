=================================
Hand-off read-back on a bad input
=================================

``make handoff-check`` reads the hand-off views of run 3 (the layout of
commit ``3def962``) back on their own. On the views as written it reported
no finding, in 2 minutes 14 seconds at 4 threads. It was then run once with
three views replaced by broken copies made outside the repository, each
with one defect of the kind that the check is meant to catch:

.. list-table::
   :header-rows: 1

   * - View
     - Defect
   * - LEF
     - the pin ``smp_sync`` deleted
   * - ``fde_func.sdc``
     - a first line ``source /opt/signoff/sdc.tcl``
   * - ``fde_slow.lib``
     - the setup and hold arcs of ``smp_valid`` related to ``ring_clk``

.. code-block:: text

   make THREADS=4 handoff-check HANDOFF_CHECK_FLAGS="--replace lef=... sdc_func=... lib_slow=... --work ..."

   FAIL Liberty slow: smp_valid has a hold_rising arc to ring_clk, its clock is clk
   FAIL Liberty slow: smp_valid has a setup_rising arc to ring_clk, its clock is clk
   FAIL SDC func: line 1 refers to the build machine: source /opt/signoff/sdc.tcl
   FAIL SDC func: line 1: source is no SDC command
   FAIL LEF: port smp_sync has no pin
   FAIL Liberty slow: smp_valid misses its budget: setup slack -488.2 ps, hold slack 76.3 ps
   handoff-check: 6 findings
   make: *** [Makefile:180: handoff-check] Error 1

.. list-table::
   :header-rows: 1

   * - Input
     - Findings
     - Exit
   * - views of run 3
     - none
     - 0
   * - three broken copies
     - 6
     - 2 (make), 1 (script)

Every defect was found, and the wrong related clock was found twice: once
in the arcs and once as a missed budget, where OpenSTA timed the input from
``ring_clk`` into ``clk``. The SDC that sources a file read in OpenSTA
without a warning, because the sourced file exists on this machine and only
defines procedures. The text check alone caught it, so it must stay in the
check.

A shorter run on ``slow`` and ``func`` alone, with the GDS missing and the
Liberty view cut off after 100,000 bytes, ended with ``FAIL files: none.gds
missing`` and ``FAIL Liberty slow: unparsed: list index out of range`` and
exit 1. No broken GDS, netlist or SPEF was tried.

The check then found a real defect. On the layout with the first scan
order by clock leaf, it reported ``scan_in[5]`` with setup and hold arcs
against ``ring_clk`` in each Liberty view, and a setup miss of 679 ps
against the ``clk`` budget: the order had put a ring register at the head
of chain 5. Once each chain's first flop kept its place, the views of run 4
(commit ``4c5f516``) gave no finding (``make handoff-check``, 4 threads).
