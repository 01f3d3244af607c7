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

The GDS holds the memories as empty cells under their own names, so the
chip must merge a layout for each of them. The kit has an abstract and a
Liberty view of each memory under ``$FLOW_HOME/platforms/asap7`` but no
layout.

.. list-table::
   :header-rows: 1

   * - Cell to merge
     - Instances
     - Abstract and timing in the kit
   * - ``fakeregfile_128x64``
     - 4
     - ``lef/fakeregfile_128x64.lef``, ``lib/NLDM/fakeregfile_128x64.lib``
   * - ``fakeregfile_64x64``
     - 2
     - ``lef/fakeregfile_64x64.lef``, ``lib/NLDM/fakeregfile_64x64.lib``
   * - ``fakeram_256x64``
     - 2
     - ``lef/fakeram_256x64.lef``, ``lib/NLDM/fakeram_256x64.lib``
   * - ``fakeram7_256x32``
     - 1
     - ``lef/fakeram7_256x32.lef``, ``lib/NLDM/fakeram7_256x32.lib``

Reading the views back
----------------------

``make handoff-check`` reads the hand-off folder on its own, with nothing
from the build but the kit's technology LEF and the Liberty views of the
kit's cells and memories. It takes the expected ports, edges, directions and
clocks from the port table of the interface description, the die from the
specification (Floorplan) and the budgets, drivers, loads and clocks from
the sign-off limits and configuration. It exits non-zero on any finding.

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Expected
   * - LEF
     - OpenROAD, ``read_lef`` of the technology LEF and the abstract
     - class BLOCK, size equal to the die, every port a pin on its edge on
       M5 (north, south) or M4 (west), ``VDD`` and ``VSS`` on M8 or M9
       only and on M9 at least, obstructions covering M1 to M7 whole
   * - Liberty, each corner
     - a reading of the text in Python for pins and arcs, and OpenSTA with
       the view in a one-instance top design for the port timing
     - every port with its direction, clocks marked, setup and hold arcs
       at every synchronous input and clock-to-output arcs at every
       output, all related to the port's own clock, and every port within
       its budget
   * - SDC, each mode
     - a text check, then OpenSTA on a copy in a folder of its own, with
       no environment but the path, with ``fde.v``, the kit's Liberty and
       the SPEF of each corner
     - SDC commands only, no file, variable or path of the build machine,
       no warning in the read, the clocks of the sign-off limits, no
       negative slack
   * - GDS
     - KLayout
     - ``fde`` the only top cell and within the die, a cell for every
       cell of the netlist, the memories and only they empty

Results
-------

The check reported no finding on the layout of run 3, which is the layout
of commit ``3def962`` (no flow, constraint or RTL file has changed since
``42e90ff``). It is to be repeated on the final layout. The LEF is
319.68 x 79.92 um with 18 pins on the north edge and 11 on the south edge
on M5, 56 on the west edge on M4, ``VDD`` on 31 and ``VSS`` on 32 M9
straps of 3.2 um (no M8 shapes), and obstructions over the whole block on
M1 to M9. Each Liberty view has the 85 signal pins, clocks ``clk`` and
``ring_clk``, 46 inputs with setup and hold arcs and 35 outputs with
clock-to-output arcs. ``scan_en`` and ``test_mode`` have no arcs, since
``func`` holds them at 0. The GDS has the one top cell ``fde`` with an
extent of 0 to 319.68 by 0 to 79.92 um, and the four memory cells above
are its only empty cells.

Both constraint files read without a warning. ``fde_func.sdc`` creates
``clk`` at 888 ps and ``ring_clk`` at 10 ns, and ``fde_shift.sdc`` creates
``clk`` at 10 ns. With the hand-off netlist and SPEF, OpenSTA finds these
worst slacks, which agree with the flow's own timing of the final layout
to within 3.3 ps. The sign-off's own extraction gives +32.1 ps setup at SS.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +24.6 / +269.0 / +357.6
     - +26.3 / +13.5 / +7.6
   * - ``shift``
     - +5319.2 / +5507.5 / +5600.7
     - +26.3 / +13.5 / +7.6

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers
(`Timing at the boundary`_). In the Liberty view that reference is taken as
the middle of the shortest and longest clock tree path at the clock pin's
transition: 286.5 / 214.8 / 173.8 ps for ``clk`` and 170.8 / 126.4 / 101.0 ps
for ``ring_clk`` at SS / TT / FF. The flow puts the mean arrival of ``clk``
at 295.0 ps at SS. The ports are driven and loaded as the sign-off limits
give, with 27 ps of setup and 8 ps of hold uncertainty. Each figure is the
worst slack of the group in ps, from the Liberty view and from the
netlist with its SPEF and ``fde_func.sdc``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - From
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``smp_*`` in
     - 310 ps
     - view
     - 367.1 / 424.1 / 452.2
     - 59.8 / 40.6 / 26.9
   * -
     -
     - netlist
     - 333.3 / 398.0 / 430.9
     - 51.2 / 35.6 / 23.6
   * - ``soft_ready`` in
     - 400 ps
     - view
     - 303.4 / 354.5 / 378.8
     - 58.5 / 34.7 / 24.7
   * -
     -
     - netlist
     - 269.6 / 328.5 / 357.6
     - 49.8 / 29.5 / 21.2
   * - ``soft_data``, ``soft_valid``, ``soft_first`` out
     - 355 ps
     - view
     - 326.9 / 378.5 / 408.1
     - 102.7 / 71.3 / 52.3
   * -
     -
     - netlist
     - 337.8 / 387.4 / 415.9
     - 91.6 / 61.8 / 44.1
   * - ``rst_n`` in
     - 300 ps
     - view
     - 407.7 / 448.5 / 470.8
     - 63.2 / 47.4 / 34.3
   * -
     -
     - netlist
     - 373.8 / 422.4 / 449.6
     - 54.6 / 42.4 / 30.9
   * - ``scan_in`` in
     - 300 ps
     - view
     - 306.6 / 386.5 / 422.7
     - 47.1 / 32.8 / 26.2
   * -
     -
     - netlist
     - 273.4 / 362.1 / 405.6
     - 38.4 / 27.7 / 22.8
   * - ``scan_out`` out
     - 300 ps
     - view
     - 222.0 / 314.0 / 366.7
     - 111.9 / 74.6 / 53.4
   * -
     -
     - netlist
     - 225.3 / 317.3 / 369.8
     - 100.2 / 64.9 / 44.9
   * - ``ring_in``, ``ring_in_frame`` in
     - 4.5 ns
     - view
     - 4888.6 / 5057.1 / 5152.0
     - 87.0 / 60.8 / 43.9
   * -
     -
     - netlist
     - 4884.4 / 5057.6 / 5152.7
     - 73.5 / 51.0 / 36.1
   * - ``ring_rst_n`` in
     - 4.5 ns
     - view
     - 5294.8 / 5348.0 / 5376.5
     - 105.0 / 69.1 / 49.6
   * -
     -
     - netlist
     - 5279.8 / 5337.7 / 5368.4
     - 91.6 / 59.3 / 41.8
   * - ``ring_out``, ``ring_out_frame`` out
     - 4.5 ns
     - view
     - 5297.0 / 5351.2 / 5380.6
     - 131.5 / 91.1 / 66.3
   * -
     -
     - netlist
     - 5294.1 / 5348.8 / 5378.8
     - 128.6 / 89.0 / 64.9

The view is up to 34 ps more generous than the netlist at the ``clk``
inputs, and up to 14 ps at hold. The reference explains part of the setup
difference: the middle of the view's tree lies 8.5 ps below the flow's mean
arrival at SS, and the netlist's constraints take the reference on a clock
path derated by 5% (about 15 ps at SS). The rest, and the hold difference,
were not traced. Every port keeps at least 222 ps of setup and 21 ps of
hold slack in either reading.

Points for the chip
-------------------

- The Liberty views time ``func`` only. In ``shift`` the chip must time the
  block from ``fde.v``, the SPEF and ``fde_shift.sdc``.
- Each output has two clock-to-output arcs of type ``rising_edge``. The
  one with ``sdf_cond`` holds the early times. OpenSTA times both, so hold
  takes the early arc and setup the late one. A reader that treats ``sdf_cond`` as a
  condition must be checked for the same result.
- The port delays in ``fde_func.sdc`` and ``fde_shift.sdc`` refer to the
  clock pins of a register of each domain (``-reference_pin``), so these
  files apply only with ``fde.v``, not with the Liberty views.
- In ``func`` OpenSTA reports 274 clock pins of the ring node's registers
  reached by both clocks. The constant on ``test_mode`` does not block
  ``clk`` at the multiplexer's AND-OR cell (``u_ring_clock_mux.u_mux``), so
  those registers are timed against ``clk`` as well. This is pessimistic and
  was met.
- The clock pins are ``USE SIGNAL`` in the LEF. The obstructions on M8 and
  M9 cover the supply straps too. A via from the chip's bumps onto an M9
  strap under the obstruction was not tried with the chip's router.
- The fill, decap and tap cells of ``fde.v`` have no Liberty view and are
  read as black boxes.
