=============================
Clock trunk and scan order
=============================

The clock tree of run 3 was one call of the tree builder from the west
pin, with a buffer list and a skew bound. Its first split came at the root
buffer, 68 ps into a 295 ps insertion at SS, so most of the clock path of
any two registers was their own and carried the full 5% derate. The scan
chains had been stitched by placement alone, so a link's two flops sat on
different clock leaves in more than half the links. Hold repair then added
5,622 buffers, 4,144 of them on scan links (QN to SI) with no logic
between the flops.

Run 4 builds the trunk by script and reorders the chains after the tree.
The trunk is a feed buffer at the pin, a buffer at the middle of the strip
and a tap at the middle of each half, on the core's centre line, with
double-width wires (the specification's clocking section derives it).
The tree builder makes only the local trees below the taps and the gates.
Clock gates are first moved to the centre of their registers. After the
tree, each chain keeps its flops, its first flop and its last flop, and
links the flops of one leaf one after another: 15,113 of 16,793 links now
stay inside a leaf, against 7,336 as stitched.

Three shapes of trunk were tried at the tree stage on the same placement
before this one, with wires estimated (``4_1_cts`` figures, SS):

.. list-table::
   :header-rows: 1

   * - Trunk
     - Insertion (ps)
     - Skew (ps)
     - Outcome
   * - stock tree (run 3)
     - 310.4
     - 31.8
     - short common path
   * - four taps, joined in pairs, then the middle
     - 328.6
     - 35.0
     - a buffer level more; 349 ps once routed
   * - middle buffer driving four, six or eight taps on a spine
     - 306.6, 293.6, 295.4
     - 53.2, 61.2, 92.5
     - near and far taps differ, and the local trees do not even it out
   * - middle buffer driving two taps (kept)
     - 312.7
     - 38.4
     - balanced by its shape

A first routed try of the kept trunk moved the chain's last flop too. Three
scan ports are driven through a buffer that also feeds functional logic,
so relinking that buffer gave three registers another flop's value, and
the sign-off's netlist comparison failed on them
(``u_fwd_fft.u_delay2.entry_q[0][14]`` and two more). The last flop now
keeps its place, and the netlist is proved equal again. The next try
passed every check of the netlist, but the read-back of the hand-off views
(``make handoff-check``) found ``scan_in[5]`` with setup and hold arcs
against ``ring_clk``: a ring register had moved to the head of chain 5, so
the scan input fed it directly. The first flop now keeps its place too.

Results
=======

Figures of run 3 (layout of ``42e90ff``) and run 4 (layout of
``4c5f516``). Insertion and skew come from ``make
clock-skew`` on the routed, extracted layout; hold buffers from
``scripts/hold_buffers.py`` on the final netlist, which follows each hold
buffer to the pins that it delays; power from the sign-off's power check
at TT on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - insertion, mean, SS / FF (ps)
     - 295.0 / 176.9
     - 328.4 / 210.1
   * - skew, SS / FF (ps)
     - 41.4 / 34.4
     - 41.6 / 32.7
   * - port registers from the mean, SS (ps)
     - 20.0
     - 17.1
   * - path shared by all registers, SS (ps)
     - 68 (root buffer)
     - 114 (middle buffer); 159 to 161 within a half (tap)
   * - hold buffers: all
     - 5,622
     - 2,669
   * - on scan links / functional paths / memory inputs / mixed
     - 4,144 / 1,290 / 168 / 20
     - 912 / 1,590 / 158 / 9
   * - added at the tree / routing / ECO
     - 3,864 / 1,051 / 707
     - 1,725 / 806 / 138
   * - placed cells, all / without hold buffers
     - 69,028 / 63,406
     - 66,104 / 63,435 (288 spare cells apart)
   * - cell area (um2)
     - 11,749.0
     - 11,511.2 (37.8 of spares apart)
   * - power at TT, all / clock network (mW)
     - 88.3 / 7.8
     - 88.3 / 7.9
   * - setup func SS / hold FF, flow (ps)
     - +24.1 / +7.6
     - +21.3 / +8.1

The insertion grew by 33 ps at SS. A trunk from a pin at one end must
carry the clock 157 um to the middle before it can split evenly, and that
feed and the middle buffer take 114 ps; the stock tree split at once and
balanced the two sides with its local levels instead. The common path
grew from 68 ps to 114 ps for all registers and to about 160 ps within a
half. Scan-link hold buffers fell by 78%. Power stayed at 88.3 mW, with
the clock network at 7.9 mW (9.0%), since the trunk's four buffers and the
moved gates change little of the tree's load. Functional hold buffers rose by
300, on paths between registers of different leaves whose clocks now
differ more below the taps. The skew stayed at 41 to 42 ps, and the port
registers came closer to the mean.

Not tried: a repeater in the 157 um feed (its slew at the middle buffer
is about 100 ps at SS, which lengthens that buffer's delay), trunk wires
fixed on M7, and copies of the large clock gates, whose trees of three
levels set most of the insertion below the taps.
