Top level clock tree and routing, first pass
============================================

The top was taken from its detailed-placed database through the clock tree,
global and detailed routing, fill and GDS at 678 ps, with six threads::

   make NAME=llobregat_rgm THREADS=6 top-gds

Every new stage saves its database and DEF under ``build/llobregat_rgm`` and
reruns only when the content of its inputs changes. The partition's own flow
was held out of the run by giving make the partition views as old
(``-o build/rgm_carrier/views/rgm_carrier.lef`` and the two Liberty files,
and ``-o build/llobregat_rgm/1_synth.v``). The tool messages quoted below in
paraphrase are kept verbatim in ``tools/excerpts/top-route.txt``.

Two sets of partition views were used. The first came from the partition's
placed database (no tree, clock insertion 0). The second came from the
partition's routed database and carries its clock tree (insertion 257 to
327 ps at the slow corner, clock pin 12 fF). The final databases and GDS are
from the second set. Both sets keep the abstract whose M6 strips are
described below, so every figure here is an estimate on abstract views.

Clock tree
----------

On the first views the clock pin of each partition carries the whole
unbuffered clock net of the partition (4.9 pF). The tree builder drove those
four pins through a chain of 142 levels, with 2.5 ns of latency and 6.9 ns of
slew at the worst leaf, and setup at the slow corner read -726 ps. The top
now reads copies of the partition's Liberty views in which the clock pin load
is held to 50 fF. A view with the partition's tree (12 fF) passes unchanged.

The tree is built from LVT buffers with a skew limit of 20 ps. The
constraints are read again behind the tree, so that port budgets count from
the registers' mean clock arrival, and setup and hold are then repaired with
both corners loaded.

.. list-table::
   :header-rows: 1

   * - Views
     - Latency, slow (ps)
     - Skew (ps)
     - Levels
   * - Placed, clock pin 4.9 pF
     - 2,565 to 2,682
     - 116.5
     - 142
   * - Placed, clock pin held to 5 fF
     - 244 to 260
     - 15.9
     - 7
   * - Routed partition, its insertion delay balanced
     - 151 (partition pins) to 471
     - 5.4 among the registers
     - not read

On the routed views the tree clocks the four partition pins at about 163 ps
(the mean of early and late arrival, slow corner) and the top's registers
some 300 ps later, to match the partition's internal tree. After detailed
routing and extraction the top's registers are reached at 540 ps on average
(the reference of the port budgets) and the latest at 566 ps. The partition's
flops stand at 163 ps plus 257 to 327 ps inside, so the top's registers are
about 100 ps behind them. That offset comes from the routed clock wires and
is not yet repaired.

Global route
------------

The first global route failed. About 1,273 nets had to leave the southern
spine (x 152.8 to 169.9 um, y 9.1 to 158.5 um) over 1,270 tracks, and the
route ended with 19,481 tracks of overflow. The tightest gcell asked 176% of
what detailed routing can fill. M7 over the partitions stayed empty, because a net can only
reach it over a horizontal layer, and the global router closes the whole M6
layer of every gcell that holds any part of the partitions' M6 obstruction.
The reserved tracks between the strips were invisible to it.

The global route stage now gives the four instances a copy of the partition
views without the M6 obstruction, cuts the M6 capacity over each partition to
the reserved share (adjustment 0.75, one track in three less the usual
quarter), routes and repairs, and puts the partition's own views back before
the stage is saved. Overflow against the derated capacity fell to 3,782
tracks, none against the physical tracks, and the tightest gcell asks 112% of
what detailed routing can fill (0.2% of the die over 100%). We took that as
routable and started detailed routing. The overflow is not zero, which is
left open.

Detailed route
--------------

On the partition's abstract as written, each pair of partition tracks on M6
is one obstruction strip 0.096 um high. The M6 spacing table asks 0.072 um
from a shape wider than 0.032 um, so a top wire on a reserved track, which
stands 0.032 um from each strip, breaks spacing. The router did not
converge (19,930, 11,683, 48,077, 36,736, 40,492 and 34,652 violations in
its first six passes) and was stopped after three minutes. Of the third
pass, 7,152 violations were spacing to the fixed strips on M6, with the
wire in the gaps between them.

The partition's wires on those tracks are 0.032 um wide, so the top now
reads a copy of the abstract that draws one 0.032 um strip a track. Detailed
routing then closed in 16 passes with no violation, in 28 s.

Results
-------

All figures are from the final run on the routed partition views, except
the first row, which is the placement stage of the same run. Setup is at the
slow corner unless marked, hold at both, in ps. Latency is the clk tree's,
late arrival at the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Setup WNS fast
     - Hold WNS slow
     - Hold WNS fast
     - Overflow
     - Violations
     - Run time (s)
   * - 5_2_dplace (ideal clocks)
     - -125.3
     - -813.0
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 6_cts
     - -210.0
     - -2,963.1
     - -21.1
     - 11.3
     - 7.2
     - \-
     - \-
     - 16
   * - 7_grt
     - -229.4
     - -3,222.7
     - -39.0
     - 26.7
     - 5.4
     - 3,782
     - \-
     - 40
   * - 8_drt (extracted)
     - -193.6
     - -2,154.0
     - -11.7
     - 20.2
     - 1.5
     - \-
     - 0
     - 28
   * - final, after fill
     - -193.6
     - -2,154.0
     - -11.7
     - 20.2
     - 1.5
     - \-
     - 0 (checked again after fill)
     - 7

The 35 failing ends at the slow corner on the final database:

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
     - Worst (ps)
   * - ``u_carrier0/scan_in``, ``u_carrier1/scan_in``
     - 16
     - -193.6
   * - ``u_carrier2/scan_in``, ``u_carrier3/scan_in``
     - 7
     - -102.2
   * - ``u_input_dist.g_carrier[*].u_port_register`` data inputs
     - 11
     - -73.4
   * - ``u_weight_dist.beat_data``
     - 1
     - -0.7

The worst path is the functional-mode scan input, timed because the
partition's view keeps its setup arc on ``scan_in``::

   300.0  840.0 ^ input external delay
   ...
   7.6  999.7 ^ u_carrier1/scan_in[7] (rgm_carrier)
   154.5  832.5   clock network delay (propagated)

The input delay counts from the top registers' mean arrival (540 ps), while
the partition pin is clocked at 154.5 ps. On the first views the same stages
ended at +4.4 ps of setup and +2.0 ps of hold at the fast corner, with no
violation, so the misses follow the routed views' insertion delay and the
late top tree, not the routing.

The GDS (224 MB) merges the three cell libraries' layouts and the
partition's ``final.gds`` into the routed DEF in 2.5 minutes. The kit's SRAM
layouts are empty, and the merge allows exactly those two cells to stay
empty.

The first GDS target listed the partition's GDS among its prerequisites,
and make then ran the partition's own flow from its floorplan to its GDS
(22 minutes) before the top's merge. The partition's GDS is now read only in
the recipe, so the top's GDS never starts the partition's flow.

The final netlist was proved equal to the RTL, with the scan outputs left
out::

   make NAME=llobregat_rgm NETLIST=build/llobregat_rgm/final.v REMOVE_PORTS=scan_out equiv

A trial outside the flow evened out the routed tree of the final run's
``8_drt`` database in two rounds, rerouting and extracting after each. The
clk skew, as the tree builder measures it with the partitions' insertion,
fell from 116.5 to 71.8 ps, slow-corner setup from -193.6 to -163.2 ps, and
fast-corner setup from -11.7 to +7.0 ps, with no router violation. Hold at
the fast corner then missed by 0.5 ps, so the step was not added to the
flow.

The cells grew from 124,717 to 125,220 um2 over the core (both figures with
the partitions), with 366,605 filler cells. Wire length is 311,001 um, of
which 89,902 um on M7 and 74,111 um on M5.

Not run or not judged
---------------------

- Sign-off was not run on these databases.
- The top reads copies of the partition's views (clock pin load, M6 strips).
  The sign-off configuration names the partition's own LEF, which still
  draws 0.096 um strips, so its routing check will find the same spacing
  faults until the partition's abstract draws one strip a track.
- The GDS merges the partition's ``final.gds`` that the partition's flow
  wrote when the first GDS target started it. It is newer than the
  partition's views and may not match them.
- Global overflow against the derated capacity is 3,782 tracks, not zero.
- Functional-mode scan inputs into the partitions fail setup by up to
  194 ps. They need the partition's view to drop its ``scan_in`` arcs in
  functional mode, or a constraint with a written reason.
- The tree reaches the top's registers about 100 ps after the partition's
  flops once routed, and its skew is 116.5 ps. It was not rebalanced in the
  flow.
- The placement stages still assume no partition insertion delay
  (``carrier_clock_insertion`` is 0), so placement was timed 125 ps short on
  the routed views.
- Decap cells were not placed.
