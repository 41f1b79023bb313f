Top global-route overflow: second and third attempts
====================================================

Level ``llobregat_rgm``. The committed top flow ends its global route 40
tracks over the adjusted capacity on 40 gcell edges, every one with free
physical tracks, and the detailed route that follows is clean (closure run
record). The first attempt, in the top power grid run, set the layer
adjustments from what the detailed route had filled and took the overflow
from 4,258 to 12 tracks; the port and clock pin buffers then brought it back
to 40. This record holds the next two attempts. Both were judged at the
first global route, on the clock-tree database of the closure build
(``build/llobregat_rgm/6_cts.odb``), with ``flow/llobregat_rgm/grt.tcl``
stopped after its first ``global_route`` and 4 threads. The trials are the
committed flow with the settings named below changed; they rebuild from the
committed files with those lines edited and ``make NAME=llobregat_rgm
top-grt``.

Where the overflow stands
-------------------------

The baseline first route (committed settings) ends at 44 tracks on 44
edges: 12 on M2, 1 on M3, 31 on M6. The congestion report puts them in
three places:

- The foot west of the spine, x 140 to 147 um, y 0 to 23 um, and its mirror
  east of the spine at x 178 um: the nets from the input port registers of
  carriers 0 and 2 (fenced in the foot under their pins, x 124 to 145 um)
  turn east into the spine. The foot is 8.64 um tall, so the horizontal
  demand spills onto M2 edges in the foot and onto the reserved M6 tracks
  over the south-east corner of partition 2.
- The east edge of partition 2 near its clock pin (x 151 to 153 um, y 145
  to 185 um): the top's clock nets to the partition clock pin with their
  non-default rule on the reserved M6 tracks.
- The east edge of partition 0 at y 283 to 299 um: merger nets of the spine
  on the reserved M6 tracks.

Over the partitions the top owns one M6 track in three. The adjustment
there (0.60) leaves three tracks of a gcell's nine, which is already the
physical share; at 0.667, which the router rounds down to two tracks, the
first route ends at 376 tracks, 332 of them on M6. The M6 overflow therefore
is demand over the partitions' corners, not a capacity that the model
withholds.

Attempt 2: adjustments on M3 to M7 from the detailed route
----------------------------------------------------------

The second routed top's detailed route filled every track of its fullest
gcells on M3 to M7, and about 70% on M2. The committed flow keeps a
twentieth back on M3 to M7 all the same. With ``routing_adjustments`` set to
M2 0.30 and M3 to M7 0.0, which is what the detailed route reached, the
first route ends at 32 tracks on 30 edges (M2 11, M6 21). The M2 edges stay
in the foot at x 143.6 and 178.4 um, the M6 edges at the partitions' east
edges (clock nets of partition 2, merger nets beside partition 0).

A region adjustment was tried for the foot and the spine alone (M2 0.15, M4
0.0 there). It made the overflow worse (141 to 146 tracks): a region
adjustment takes capacity off on top of the layer's own, so it cannot give
a region more than the layer elsewhere. It is not counted as an attempt.

Attempt 3: routability-driven placement
---------------------------------------

To move the demand rather than the capacity, the top's global placement
ran with ``-routability_driven`` beside ``-timing_driven``. The placer never
entered its routability phase (its overflow stayed above the point where
that phase starts, ending at 0.093), and wrote a placement identical byte
for byte to the committed one. The first route then ends at 44 tracks as
before, and at 32 with attempt 2's adjustments.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - First route overflow, tracks on edges
     - M2
     - M3
     - M4
     - M6
     - M7
   * - Committed settings
     - 44 on 44
     - 12
     - 1
     - 0
     - 31
     - 0
   * - Reserved M6 at its exact share, 0.667
     - 376 on 353
     - 38
     - 2
     - 2
     - 332
     - 2
   * - Attempt 2, M3 to M7 at 0.0
     - 32 on 30
     - 11
     - 0
     - 0
     - 21
     - 0
   * - Foot and spine region adjustment (not an attempt)
     - 141 on 104
     - 51
     - 1
     - 43
     - 46
     - 0
   * - Attempt 3, routability-driven placement
     - 44 on 44
     - 12
     - 1
     - 0
     - 31
     - 0

The layer columns are tracks over the adjusted capacity.

Decision
--------

Neither attempt reaches zero. Attempt 2 lowers the figure but moves every
route of a top whose sign-off setup margin is 2.8 ps, for an overflow that
the detailed route already closes; it is not taken into the flow. What would
close it is less horizontal demand at the foot's corners and at the
partitions' east edges: a taller foot (the die outline is frozen), the west
carriers' port registers fenced at the spine's mouth with the port-to-register
wires kept to M4 in the foot, or the merger's cells held back from the
partitions' east edges. ``top_global_overflow`` stays in ``signoff/pending``
with the committed flow's figure (40 tracks) and this cause.
