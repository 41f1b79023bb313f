Partition floorplan with streets, and repair on the global routes
=================================================================

The partition's routing record ended at -248 ps of slow-corner setup on the
flow's extraction (-216 ps at sign-off), on nets from the bank read
registers and the element selects that crossed a bank column. We read the
worst paths on that routed database before changing anything:

- ``u_grid_banks.bank_data[907]`` (in the eastern pair channel, x 129 um) to
  ``u_corner_turn.rotated[971]`` (middle strip, x 103 um). The first gather
  gate stood in the eastern strip at x 142.8 um, across the eastern column,
  and drove 31.6 fF for a gap of 11 um. The global route had led the net
  round the end of the 135 um column, because M6 over the column was full.
- ``g_select[6].element_pick[5]`` (y 160 um) to ``element[205]`` (y 21 um),
  through a mux placed at x 92 um, across the whole array.

A picture of the placement by unit showed the eastern strip filled with
gather and operand logic of the corner turn, which the placer had put there
for room. Every such cell added nets across the eastern column.

Changes
-------

- Streets of 4.32 um (16 rows) between the banks of each column, so that
  M2 and M4 can cross a column between banks, and a net that must cross
  goes round a 33.6 um bank instead of a 147 um column.
- The eastern strip narrowed from 10.8 to 5.4 um, and both pair channels
  widened from 10.8 to 13.5 um, so that the room goes to the channels where
  the bank read registers and the gather stand.
- A repair on the global routes (slew and load, then setup, with an
  incremental route), now that the route no longer overflows after it. The
  earlier floorplan overflowed in three of six such tries.
- Hold is left to the repair on the routed wires, now with a margin of 5 ps.

Each trial ran from the same synthesized netlist, in a build folder of its
own, at 3 to 6 threads. Setup is at the slow corner and hold at the fast
one, in ps. Global-route figures are estimates on the global routes; the
last columns are on extracted wires after the detailed route and its repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS
     - Global route WNS, TNS
     - Wire (um)
     - Die over 100%, tightest
     - Violations, first call and end
     - Routed setup, hold
   * - Routing record, pass D (previous floorplan)
     - -24.5
     - -539.7, -29,126
     - 1,015,704
     - 32%, 137%
     - 902, 68
     - -248.1, +1.1
   * - A: streets
     - -8.1
     - -359.7, -10,175
     - 962,215
     - 23%, 134%
     - not routed
     - \-
   * - B: streets and strips
     - +1.7
     - -275.8, -11,484
     - 919,869
     - 20%, 132%
     - 525, 5
     - -158.4, -1.9
   * - C: B with repair on the global routes, hold at 10 ps
     - as B
     - +7.2, 0
     - \-
     - 18%, 144%
     - 1,242, 408
     - -16.2, +7.7
   * - D: C without the hold repair on the global routes
     - as B
     - +7.2, 0
     - \-
     - \-
     - 1,282, 307
     - +3.5, +1.1
   * - E: D with 5 ps of hold margin on the routed wires
     - as B
     - as D
     - \-
     - \-
     - 1,282, 307
     - +3.5, +5.3

On trial C two more router calls left 352 violations and then stopped
gaining. Destroying the wires of every net in a violation and routing them
again made it worse (694, then 802), so that was dropped. The hold repair
on the global routes of trial C inserted 1,442 buffers, and leaving it out
cost no hold after the routed repair (trial E).

The committed flow is trial E. Its run in ``build/rgm_carrier`` gave the
figures below, from the stage reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (slow)
     - Hold WNS (slow, fast)
     - Other
     - Run time (s)
   * - Detailed placement (ideal clocks)
     - +1.7, 0
     - \-
     - utilization 64.0%
     - 23
   * - Clock tree
     - +11.6, 0
     - +14.9, +10.0
     - insertion 298 ps after routing (below)
     - 182
   * - Global route and repair
     - +7.2, 0
     - +1.2, +0.1
     - no overflow, 20% of the die over 100%, tightest 132%
     - 43
   * - Detailed route and repair (extracted)
     - +3.5, 0
     - +11.6, +5.3
     - 1,282 violations after the first call, 307 at the end
     - 555
   * - Fill and final database
     - as above
     - as above
     - 307 violations counted again after fill
     - 15

The routed partition has 74,958 standard cells (14,811 flops, 20,541
buffers and inverters, SLVT 6.7%) and 18 macros, and the design area is
19,543 um2 (65% of the core). The clock insertion delay is 298.2 ps at the
slow corner and 173.0 ps at the fast one, with the port registers within
13.5 and 5.8 ps of the mean. The partition budgets document carries these
figures.

The floorplan check passed. Its M6 estimate over the four columns, west to
east, is 83%, 87%, 44% and 53% of the free tracks (1,060, 1,107, 568 and 676
crossing nets), against 73%, 79%, 57% and 84% before. The two western
columns carry the data between the corner turn and the lanes at the west
edge.

Open
----

- 307 router violations, 279 of them between x 60 and 86 um, over the
  western column of the western pair and in its channel (130 shorts, 128 of
  all on M6). That is where the global route was tightest (132% at
  68.4, 104.9 um). The lanes and weight tables west of the array are fed
  across both western columns, so the next step is to move part of that
  traffic to the streets, or the lanes nearer the operand strip.
- A trial with only the slew and load repair on the global routes (F) ended
  with 28 router violations but -45.5 ps of setup and -4.5 ps of fast hold.
  A second routed repair on it, with more rounds and 5 ps of hold margin,
  undid all three of its rounds (each brought violations or lost a met
  check) and ended at 25 violations, -53.3 ps of setup and -4.7 ps of fast
  hold, so it was not taken.
- The result of the routed repair depends on the machine's load, because
  its routing stops at a wall-clock limit (1,200 s for all its calls). Two
  clean-checkout builds of the same commit gave met setup in one and
  -5.7 ps with 247 router violations in the other, which ran beside a whole
  sign-off run. The route check lists this under its own key. A repair that
  stops by rounds rather than time would make the build repeat.
