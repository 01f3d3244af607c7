=====================
Supply grid on M8, M9
=====================

The block's supply grid keeps M1 to M7 for signals, as the specification's
layer plan asks. Only the cell rails (M1 and M2) and the landing pads of
via stacks lie below M8. The static drop must stay within 3% of the 0.7 V
supply on each rail at sign-off, with the power of the workload's
line-rate window and 2 mW added for each memory.

Bumps
=====

The drop is judged against an assumed bump plan, since the chip's is not
yet known: an area array of flip-chip bumps with each supply at a 40 um
pitch, the VSS array 25 um east of and 20 um above the VDD array. In the
block's coordinates (die 319.68 um by 79.92 um):

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 9.16 + 40k, k = 0 to 7
     - 10, 50
   * - VSS
     - 34.16 + 40k, k = 0 to 7
     - 30, 70

Each bump feeds the block at one point, the point of its net's M9
nearest to it, and the metal above M9 is the chip's. The 3% is the drop
from those points at the typical corner (0.7 V), so the chip's own drop
down to them comes on top. The last VDD column lies 30.5 um from the east
end of the die and the first VSS column 34.2 um from the west end.

Grid
====

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Joined to
   * - M1, M2
     - rails 18 nm wide on every row boundary (followpins)
     - each other
   * - M8
     - straps 0.13 um wide in the gap between two rails, VDD and VSS in
       turn, so 0.54 um apart for each net (24% of M8 each)
     - M9 straps of the net at every crossing
   * - M9
     - straps 0.75 um wide up and down the block, VDD and VSS in turn,
       2.5 um apart for each net (offset 0.5 um from the core)
     - rails and memory pins by stacks, M8 straps by vias
   * - M3 to M7
     - landing pads of the stacks only
     -

A stack joins each rail to every M9 strap of its net that crosses it,
with two cut columns at 0.114 um, from M2 to M9. An M8 strap may not lie
over a rail, since a strap of the same net stops the grid builder from
stacking through it and one of the other net blocks the stack. That is
why M8 sits in the 0.13 um gaps. The rails and the stacks' landing pads
are the only supply metal on M1 to M7.

There are about 34,000 stacks, one every 1.25 um along every second
rail. Their pads are at most 0.17 um by 0.054 um on M3 to M7 and take
about 150 to 310 um2 of each layer (0.6 to 1.2% of the core), against
10,136 um2 of M7 for the risers of releases 1.0 to 1.3. On M4 and M6,
which run along the rails, a pad blocks one or two tracks beside the
rail for its length. Global routing is the check on that blockage: the
first run of this grid (run 10) overflowed on 8 edges, against 17 for the risers
of release 1.0's first layout. Stacking at every second strap would halve
the pads and was not tried.

The nine memories have their supply pins on M4: 96 nm tall pins across
the whole memory, VDD and VSS in turn every 0.768 um. A stack with two
columns joins each pin to every M9 strap of its net above it. The
memories' obstructions cover M1 to M4.

M8 across the memories
----------------------

Run 10, the first run of this grid on release 1.3's layout, read 3.57% (VDD) and
3.16% (VSS) at sign-off, with the worst points on memories
(``u_inv_fft/u_delay128/u_ram/u_macro`` for VDD and
``u_estimator/u_est_ram/u_macro`` for VSS). The grid builder stops the
core's M8 straps at each memory, so a memory's current, about 5 mA for
the worst one, can reach its pins only down the three or four M9 straps
of its net above it. The current file shows 2 mA in each of the three VDD
straps over the east-end memory, entering from its south edge.

The change carries each core M8 strap that meets a memory's west edge
across the memory, wherever the memory's own stacks leave 40 nm of
clearance on M8, and joins it to the M9 straps of its net above the
memory with the grid's own M8 to M9 via. Between two pins there is
0.67 um of free height, so about half of the straps cross. The memory's
current then spreads sideways into the core's M8 along the whole of its
west edge. A strap ends at the memory's east edge, where another core
strap of the same net, on the same row, may continue it. The east-end
memory ends at the core's east edge, so nothing lies beyond it.

Changes weighed and not made
----------------------------

- A wide M9 pad at each bump site, joining three straps of the bump's
  net. It must cut the other net's straps over the pad and 1 um around
  it (the wide-metal spacing), and at the VSS bump at (314.16, 70) that
  cuts the VDD straps over the east-end memory. The flow's estimate on
  the first run's layout rose from 4.0% to 4.5 to 10.3% (VDD), and a
  larger source at each bump (6 um in place of 0.75 um) lowered it only
  from 4.0% to 3.7%, so crowding at the feed point is not the cause.
- The 62 vias that the grid builder could not make, from M4 to M9 at the
  edges of ``u_inbuf`` and ``u_inv_fft/u_delay128``. An M9 strap there
  overlaps the end of a pin by 17 nm, too little for a cut. Each such pin
  has stacks at its other crossings.

Estimates
=========

The flow's own analysis (platform resistances, the workload's power for
each instance, a 0.75 um source at each bump) ranks candidates. On the
first run's layout it read 4.01% and 4.09%, against 3.57% and 3.16% at
sign-off. A first trial that carried 724 straps across the memories,
without the clearance to the fill that the memories' stacks leave on M8,
read 1.97% (VDD, at ``u_spec_store/u_ram0``) and 1.98% (VSS, at
``u_weight_banks/u_bank1``). The grid script as built carries 250 straps
and read 2.53% (VDD, at ``u_estimator/u_ref_ram``) and 2.25% (VSS, at
``u_fwd_fft/u_delay128``). With M9 at a tenth of its resistance the first
run read 1.38% and 1.04%, so M9 held most of its drop.
