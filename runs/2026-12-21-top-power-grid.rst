Top level power grid and global route
=====================================

The top's power grid was rebuilt for the partitions' measured power, the
top's sign-off now feeds it at the bumps, and the global router's layer
adjustments follow what the detailed route of the second routed top used.
Since the settings changed, the top was laid out again from its floorplan
with ``make NAME=llobregat_rgm top-gds`` at four threads, the partition held
as old (``-o`` on its LEF, Liberty views and GDS, and on the top's netlist).
Each build was judged with::

   signoff run signoff/llobregat_rgm.toml --only power,ir,routing,slack --out build/signoff/top.ir
   make ir-sum IR_RUNS="build/signoff/rgm_carrier build/signoff/top.ir"

Build A had the first layer adjustments and build B the final ones. The
grid is the same in both. The router's messages behind the figures are kept
verbatim in ``tools/excerpts/top-power-grid.txt``.

Static IR drop
--------------

A sign-off run of power and ir alone on the second routed top read VDD
7.15% and VSS 7.65% against the top's 2%, both at the centres of the
partition instances::

   fail drop/VDD: 7.15 %, 50.0 mV at u_carrier1 (246.543, 316.24)
   fail drop/VSS: 7.65 %, 53.6 mV at u_carrier3 (246.543, 109.072)

We found four causes in the grid and its configuration, and a fifth in the
partition's abstract (below).

- Each partition counts with the 235.7 mW of its own run, 8.5 W/mm2 over
  its outline, nearly three times the 3 W/mm2 that the grid was sized for.
  The top's own cells add 18 mW, 961 mW in all.
- That run fed the grid over the whole length of every M9 strap, because
  the configuration named no sources. The feed points under the bumps that
  the grid stage wrote were never read. Fed at the bumps, the same grid
  reads VDD 8.0% and VSS 9.1% (our own solver run with OpenROAD at
  sign-off's layer resistances).
- A single 1.6 um M9 strap under each bump column and 1.6 um M8 straps
  every 11.25 um cover 3.6% of M9 and 14% of M8 per rail.
- Under the south and north ports the M5 pins leave the M5 straps no room
  to reach the VSS rail along the die edge, which is then fed from the ends
  of a 76 um span (south) or a 47 um span (north). The placement estimate's
  5.93% lay on this rail.

The fixes are derived in the plan (Budgets, Static IR drop).

- M9 and M8 hold 1.8 um straps of both rails, interleaved. On M9 they
  repeat every 45/7 um per rail, so that three straps of a rail run under
  each of its 16 um pads. On M8 they repeat every 6.0 um. Each rail now
  covers 28% of M9 and 30% of M8.
- The edge row under each port span holds no cells, except six tap cells
  (south x 122.3 to 201.0 um, north x 135.8 to 187.4 um).
- Sign-off reads the bump points from ``signoff/llobregat_rgm.sources.toml``,
  a copy of the grid stage's file made by ``make top-sources``. CI fails when
  the copy differs from a new build (``check-top-sources``), which we saw
  fail once on a copy with one point moved by 1 nm.
- The flow's estimate after placement takes the partitions at their
  sign-off power and M8 and M9 at the kit's 0.4 ohm per square.

The larger part of the drop that remains comes from how the partition is
described. Its abstract draws each supply strip as one pin shape across the
partition's whole width, and the solver draws an instance's current at the
centre of each of its pin shapes. The whole 337 mA of a partition's rail
then enters along one line (x 76.8 um in the western and 246.5 um in the
eastern partitions), and reaches it on M8 and one M7 strap. The solver's
current file shows it: the highest currents of the run before, 14 mA on
each VDD M8 strap, all flow towards x 244 um.

To measure this we ran the solver ourselves, outside the flow: the grid
stage's commands on the routed database, then OpenROAD's grid analysis at
sign-off's layer resistances, 0.7 V, the bump points and the run's instance
powers. On the unchanged abstract it gives sign-off's figures within 0.02
points. On a copy of the abstract with each supply strip cut into 28 pieces
(the same metal), the drop of build B falls to VDD 0.67% and VSS 0.63%,
which with the partition's own drop sums to 1.57% and 1.03%. The partition's
abstract should therefore draw its strips in pieces of about the top's M7
strap pitch. We left it unchanged, because it belongs to the partition's
views.

Global route
------------

The second routed top's global route ended 4,258 tracks over the adjusted
capacity after its first pass, and 9,576 after the repair on global wires,
while detailed routing closed with no violation. We counted the detailed
route's wires across each gcell edge (0.57 um), per layer. In its fullest
gcells it used every track on M3 to M7 (16, 12, 9 and 9 wires where the
gcell has 15.8, 11.9 and 8.9 tracks) and 11 of 15.8 on M2. Over the
partitions it used at most three M6 tracks in a gcell, which is all of the
reserved third, within the first 12 um of the pin edge as well as deeper.

The adjustments were 0.25 on every layer, and 0.75 on M6 over the
partitions. The router also rounds a gcell's capacity down, so 0.75 and
0.67 both leave it two M6 tracks where three are free. The adjustments are
now 0.30 on M2, 0.05 on M3 to M7 and 0.60 on M6 over the partitions. With
0.10 on M3 to M7 (build A) the repair on global wires raised the overflow
from 22 to 254 tracks.

Twelve gcell edges stay one track over, all on the reserved M6 over a
partition's margin. Eight of them carry the clock net ``clknet_9_0_0_clk``,
whose non-default rule counts two tracks, across the SW partition at y 129
and 185 um. The clock tree stage owns that rule.

Results
-------

Drops are sign-off's, at the typical corner and 0.7 V, with the worst point.
Slack in ps: the flow's own at the slow corner (setup WNS, TNS, hold at slow
and fast), then sign-off's setup and hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed top
     - Build A
     - Build B
   * - Power (sign-off, typical)
     - 961.1 mW
     - 960.3 mW
     - 960.2 mW
   * - VDD drop
     - 7.15%, 50.0 mV at u_carrier1 (fed over the M9 straps)
     - 5.44%, 38.1 mV at u_carrier1
     - 5.44%, 38.1 mV at u_carrier1
   * - VSS drop
     - 7.65%, 53.6 mV at u_carrier3 (fed over the M9 straps)
     - 5.54%, 38.8 mV at u_carrier0
     - 5.54%, 38.8 mV at u_carrier0
   * - Drop over both levels (``make ir-sum``)
     - not measured
     - \-
     - VDD 6.34%, VSS 5.94%
   * - Own solver, strips in 28 pieces
     - VDD 1.13%, VSS 3.03% (at the north edge row), fed at the bumps
     - \-
     - VDD 0.67%, VSS 0.63% (at a clock buffer in the spine)
   * - Flow estimate after placement (0.63 V)
     - VDD 1.81%, VSS 5.93% (partitions at 3 W/mm2)
     - VDD 1.49%, VSS 1.37%
     - VDD 1.49%, VSS 1.37%
   * - Global route overflow, first pass and final
     - 4,258 and 9,576
     - 22 and 254
     - 12 and 12
   * - Router violations
     - 0
     - 0
     - 0
   * - Flow slack
     - +1.0, 0, +22.3, +5.5
     - +7.7, 0, +17.8, +6.5
     - +12.2, 0, +26.7, +5.1
   * - Sign-off slack, setup and hold
     - +0.5, +6.6 (whole run)
     - -6.1, +8.6
     - +14.1, +7.7

The second routed top's drops come from a run of power and ir alone on its
database, and its flow and sign-off slack from its own run record and the
whole sign-off run record. Build A missed sign-off setup by 6.1 ps on five paths from
``wt_valid`` into ``u_weight_dist.beat_data``, each through five hold
buffers, while the flow read +7.7 ps. Build B met it. The two builds differ
only in the router's adjustments, so this is the margin between the flow's
and sign-off's timing, not an effect of the grid.

The power check passed its figures. It failed only on the open item of the
partitions' SRAM powers, under which nothing fails any more.

Other checks on build B
-----------------------

- Sign-off's grid check (``--only grid,antenna --out build/signoff/top.grid``)
  passed, 7 of 7, and its early run on the placed DEF passed placement,
  constrained, exceptions and sdc.
- ``make top-check`` and ``make check-layout`` passed.
- The kit's KLayout deck, run by hand on the top cell's M7 to M9 and V7 and
  V8 shapes alone (a copy cut from ``final.gds``), flagged only V7.M8.AUX.2,
  on every V7 cut. That rule is broken by every via array under a wide
  strap, and sign-off counts it as a stock block's.

Open
----

- Sign-off's drop of 5.44% and 5.54% is over the top's 2%, and the sum over
  the levels over 3%, until the partition's abstract draws its supply strips
  in pieces. The figures with pieces come from our own solver run, not from
  sign-off.
- The global route ends 12 tracks over the adjusted capacity.
- Sign-off's own DRC was not run on this grid. The whole sign-off run will
  check it, partitions and lower layers included.
