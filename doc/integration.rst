=================
Integration notes
=================

The equalizer is a flat hard block with nine SRAM macros inside. It sits in
the receiver strip with its north edge against the front end's digital
section and its south edge against the demodulator. This page lists what the
chip needs to provide and what it can rely on. Ports and registers are in
:doc:`interface`, and the processing in :doc:`spec`.

Conditions on the neighbours
============================

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Condition
   * - front end
     - One ``smp_sync`` per packet, on a preamble sample at least 64
       samples after the start of the preamble.
       At least ``192 (M + 2) + 64`` preamble samples follow it. Within a
       packet every 192 consecutive samples arrive within 600 cycles of
       ``clk``. At most one sample a cycle, never throttled.
   * - front end
     - ``CTRL.main_delay`` is set before the packet to the delay of the
       strongest path relative to the sync sample, from the acquisition.
   * - demodulator
     - Accepts every value marked by ``soft_valid``. Keeps ``soft_ready``
       high in at least 700 of every 1,000 consecutive cycles, with no low
       run longer than 200 cycles.
   * - ring master
     - Sends six-byte packets with at least one idle cycle between them,
       polls ``REF_CTRL.busy`` before each reference access, and writes the
       reference spectrum and the configuration before the packet that
       uses them.

Clocks and resets
=================

``clk`` runs at 0.888 ns and ``ring_clk`` at 10 ns, asynchronous to each
other. Both resets are synchronous to their clocks and active low. Each
domain can be reset alone, with the outcomes listed in the specification
(Reset of one domain). ``rst_n`` must be low for at least four cycles of
``clk``, and ``ring_rst_n`` for at least four cycles of ``ring_clk``.
After power-up the first packet must start at least 20 ring cycles after
both resets have ended, since the core's copy of the configuration is
loaded only by the ring.

Test
====

``test_mode`` is 0 in functional operation. In test it is 1, the ring domain
runs on ``clk``, and the 16 scan chains shift with ``scan_en`` high at up to
100 MHz. ``scan_en`` must be low in functional operation.

Timing at the boundary
======================

Port delays are counted from the mean clock arrival at the block's
registers. The block samples every input in a register at its pin and
drives every output from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Clock
   * - ``smp_*``
     - 310 ps input delay
     - ``clk``
   * - ``soft_ready``
     - 400 ps input delay
     - ``clk``
   * - ``soft_data``, ``soft_valid``, ``soft_first``
     - 355 ps output delay
     - ``clk``
   * - ``ring_in``, ``ring_in_frame``
     - 4.5 ns input delay
     - ``ring_clk``
   * - ``ring_out``, ``ring_out_frame``
     - 4.5 ns output delay
     - ``ring_clk``

Power
=====

The block's supply pins are its M9 straps (VDD and VSS, 3.2 um wide at a
10 um pitch). The chip must feed them from power bumps at a pitch of 40 um
or less for each supply, as the sign-off's drop analysis assumes. The
static drop inside the block is held to 3% of the supply with 2 mW counted
for each macro. The chip's own drop down to the bumps adds to it, so the
chip's budget for the two levels together must allow for both.

Hand-off views
==============

``make handoff`` writes these under ``build/fde/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fde.gds``
     - layout, the memories as empty cells
   * - ``fde.lef``
     - abstract with pins and obstructions
   * - ``fde_slow.lib``, ``fde_typical.lib``, ``fde_fast.lib``
     - timing views, each written in a session with its own corner only
   * - ``fde.v``
     - final netlist
   * - ``fde_slow.spef``, ``fde_typical.spef``, ``fde_fast.spef``
     - parasitics
   * - ``fde_func.sdc``, ``fde_shift.sdc``
     - constraints of each mode
