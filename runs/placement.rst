==========================
First placement (run 1)
==========================

The first synthesis of the whole RTL gave 60,392 cells (60,297 without
buffers and ties), 16,809 of them registers, and 9,678 um2 of cell area
with 8% SLVT. The 52,000 placed cells of the estimate assumed about 49,000
logic cells, and the difference is mostly registers: the circular delay
lines of the three transforms (their read multiplexers cost about one cell
per stored bit) and the 17 stages that carry the estimate through the
weight calculator. ``FFT_LEN`` stays at 256. At 128 the transforms lose one
stage each and the memories change shape, but most register rings of the
delay lines stay. The size record (*Size by unit and transform length*) derives from the unit counts
about 54,100 synthesized and 62,900 placed cells at 128, still above 52,000,
and about 71,700 and 83,300 at 512. Neither length was synthesized.

The floorplan derives the core from that area: (9,678 + 3,347 um2 of
macros) / 0.52 gives 25,049 um2, so 79.11 um (293 rows) by 316.44 um at
4:1. The plan's x positions, drawn for a 280 um core, are scaled by 1.13.

Placement reached:

.. code-block:: text

   setup_wns_ps 11.3
   setup_tns_ps 0.0
   placed cells 63,173 plus 4,088 taps and end caps
   utilization 58.4% of the core, each plan region 43 to 57%
   SLVT share 8.9%

Slack is with ideal clocks, scan flops swapped in and 5% derates. Hold was
+6.5 ps without repair. No clock tree, routing or sign-off was run on
this placement.
