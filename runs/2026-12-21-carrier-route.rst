Partition clock tree and routing
================================

The partition was taken from its detailed placement through the clock tree,
global and detailed routing, fill, the final database and netlist, the GDS
and the views written again from the routed database. The netlist is the one
of the placement record (62,317 cells, 14,803 flops, 18 macros). The stages
ran through the Makefile targets ``carrier-gds`` and ``carrier-views``, those
from the clock tree on at 8 threads and the earlier ones at the settings' 6.
The figures come from four passes:

- Pass A, in ``build/rgm_carrier``: the floorplan of the placement record,
  with a repair and a new global route after the first one.
- Pass B, in ``build/rgm_carrier.m5``: each bank column's pins centred on an
  M5 track.
- Pass C, in ``build/rgm_carrier.m6``: the committed floorplan, the first
  global route kept, the detailed route called again while it gains, and no
  repair on the routed wires.
- Pass D, in ``build/rgm_carrier``: as pass C, but with one router call and
  then the repair on the routed wires. These are the steps of the committed
  flow, whose stage script differs from that run only in its reports. Its
  final database, GDS and views are the ones in that folder now.

A pass outside ``build/rgm_carrier`` ran with ``CARRIER`` and
``CARRIER_BUILD`` set to its folder. Stage figures are those of
``reports/<stage>.txt``, written by the stage itself. Setup and hold are in
ps, at the slow (SS) and fast (FF) corners, with placement estimates after
the tree, global-route estimates after global routing and extracted wires
after detailed routing.

Clock tree
----------

The tree is built from the ``clk`` pin with LVT buffers (BUFx12 at the root,
BUFx4 to BUFx12 below), the clock wires estimated on M5 and the skew bounded
at 20 ps. The 34 clock pins of the SRAMs are taken off the net for the build,
since the tree would otherwise give them a branch of their own. Each macro
then gets a BUFx12 of its own, fed from the net that feeds the leaf buffer of
the nearest ungated flop. In pass A the macro pins were first joined to that
leaf net directly. Their 25 fF each slowed two leaf nets to a slew of 195 ps,
and the port registers on them arrived 58 ps after the mean, so the own
buffers replaced that.

The constraints are read again once the tree stands, so that the port
budgets count from the registers' mean clock arrival. Setup and hold are then
repaired at both corners, hold with a margin of 10 ps. Pass C, from
``reports/6_cts.txt``::

    slow   setup_wns_ps             13.0
    slow   hold_wns_ps              18.3
    slow   clock_latency_mean_ps    308.6
    slow   port_register_offset_ps  6.8
    fast   setup_wns_ps             111.5
    fast   hold_wns_ps              10.0
    fast   clock_latency_mean_ps    178.6
    fast   port_register_offset_ps  6.7

.. list-table::
   :header-rows: 1

   * - Item
     - Pass A
     - Pass C
   * - Tree buffers
     - 761
     - 759
   * - Latency at the registers, SS (ps)
     - 306 to 333
     - 304 to 330
   * - Mean latency, SS and FF (ps)
     - 310.1, 179.1
     - 308.6, 178.6
   * - Port registers, farthest from the mean, SS and FF (ps)
     - 4.9, 6.2
     - 6.8, 6.7
   * - Hold buffers
     - 3,189
     - 3,321

The insertion delay at the slow corner, 309 ps from the clock pin to the
mean register after the tree and 304 ps on the extracted routes, is the
figure for the partition's budget (176 ps at the fast corner). The port
registers (298 flops) are within 7 ps of the mean after the tree and within
17 ps after routing in every pass, against the 30 ps that sign-off allows.

Global route
------------

The global route runs on M2 to M6 over the floorplan's track grid, which has
no M6 track of the top's phase, and stops on overflow. In pass C it ended
without overflow, with 32.3% of the die above what detailed routing can fill
(tightest 137%, beside the west pair's eastern column). Antenna repair is not
needed, because the kit's technology LEF has no antenna rules, and the check
found none.

The timing on the global routes is far worse than at placement. Some nets
from the corner turn's registers in the channels to the operand register
between the pairs cross a bank column, where only M5 and M6 are free, and
are led over the column or round its end. A single-fanout net then carries
30 to 56 fF, and its slew reaches 500 to 900 ps. We tried a repair on the
global routes followed by a new route:

.. list-table::
   :header-rows: 1

   * - Repair on the global routes
     - Overflow after the new route
     - SS setup after (ps)
   * - A: full repair, routes updated incrementally
     - 27 edges
     - \-
   * - A: full repair, whole die routed again
     - 13 edges
     - \-
   * - A: load repair, setup a few cells at a time, hold with margin
     - 0
     - -241.1
   * - A: the same, no cell moves, hold with no margin
     - 0
     - -261.1
   * - A: the same, hold only where it fails
     - 0
     - -339.6
   * - B: the same as the last
     - 16 edges
     - \-

The incremental update routed the whole die again every time, and every new
route led other nets round the columns, so the repair gained little and the
route overflowed in three tries of six. The flow therefore keeps the first
global route and repairs nothing there.

Detailed route
--------------

In pass A the router stopped after three rounds with 4,462 violations, most of
them on M4 beside the pins of two bank columns. The pins of a bank are
0.024 um squares in a column at one edge, and where the M5 tracks fall on
that column decided the count:

.. list-table::
   :header-rows: 1

   * - Pass
     - Pin edge at x (um)
     - M5 track against the pins
     - Violations within 1 um
   * - A
     - 71.16 (east edge)
     - through the middle
     - about 100
   * - A
     - 81.97 (west edge)
     - along the edge
     - 1,900
   * - A
     - 122.46 (east edge)
     - along the edge
     - 1,300
   * - A
     - 133.27 (west edge)
     - halfway between two
     - about 130
   * - B
     - 82.08 (west edge)
     - through the middle
     - 1,440
   * - B
     - 133.49 (west edge)
     - through the middle
     - 1,500
   * - B
     - 122.57 (east edge)
     - through the middle
     - under 100

The floorplan now steps each column east by up to seven sites, to put an M5
track through the middle of the pins at an eastern pin edge and halfway
between two tracks at a western one. We have no explanation for the
difference between the two edges beyond these counts. The middle strip
became 23.55 um wide in place of 23.76.

In pass C the first call of the router left 902 violations. The router
returns once a call stops gaining, and a further call goes on from there, so
the stage calls it again while the count falls: 902, 492, 369, 68 and 68
violations after the five calls (676 s). Of the 68 left, 45 are shorts on
M6, and about a third of all lie near the pins of the west pair's eastern
column.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Pass A
     - Pass C
     - Pass D
   * - Placement
     - SS setup WNS, TNS
     - -1.2, -1.2
     - -24.5, -124.4
     - as C
   * - Clock tree
     - SS setup, hold
     - +11.7, +15.9
     - +13.0, +18.3
     - as C
   * - Clock tree
     - FF setup, hold
     - +121.5, +10.0
     - +111.5, +10.0
     - as C
   * - Global route
     - SS setup, TNS
     - -339.6, -10,609
     - -586.4, -38,977
     - as C
   * - Global route
     - FF setup, hold
     - +47.1, -0.5
     - +82.9, +1.6
     - as C
   * - Global route
     - Overflow
     - 0
     - 0
     - 0
   * - Detailed route
     - Router violations
     - 4,462
     - 68
     - 68
   * - Detailed route
     - SS setup, TNS
     - -186.7, -5,749
     - -417.8, -21,921
     - -248.1, -13,584
   * - Detailed route
     - SS hold; FF setup, hold
     - +4.0; +46.6, +2.5
     - +5.3; +91.1, +3.7
     - +5.3; +91.1, +1.1
   * - Detailed route
     - Run time (s)
     - 134
     - 676
     - 1,070

Pass A's better setup after routing is probably that of its repair on the
global routes, which pass C leaves out. In pass D the repair on routed wires
took setup from -417.8 to -248.1 ps and the pins over their slew or load
limit from 588 to 229, and its own routing ended at the same 68 violations.
We also ran the repair after pass C's five router calls. It then found the
route too far from closing and repaired nothing, so the stage now runs it
straight after the first call. The other stages of pass D took 53 s (clock
tree), 25 s (global route), 9 s (fill and final database), about 30 s (GDS)
and 45 s (three views).

Sign-off
--------

``signoff run signoff/rgm_carrier.toml --only slack,electrical,clocks,routing
--out build/signoff/rgm_carrier.partial`` on the final database of pass A:

.. code-block:: text

    FAIL  electrical   1 of 13 items passed
          fail slew/func/SS: 252 pins over; worst u_corner_turn._35586_/B 0.7754 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst u_corner_turn.rotated[705]$_DFF_P_/QN 46.34 fF (at most 46.08)
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.1768 ns (at least 0), u_corner_turn.rotated[705]$_DFF_P_/QN to u_corner_turn.operand[193]$_DFFE_PP_/D; 86 of 31081 endpoints miss, by 3.953 ns in all
    PASS  clocks       10 of 10 items passed
    FAIL  routing      4 of 34 items passed
    figures: wire_length_um=7.753e+05 period_ns=0.678 setup_slack_ns=-0.1768 hold_slack_ns=0.003543

Its setup figure is within 10 ps of the flow's own after detailed routing
(-186.7 ps). Hold passed at every corner and mode, and so did the clock
checks (tree, slew and port register skew). Routing failed on the router's
own violations. The same run on pass C's DEF (``-D
layout=build/rgm_carrier.m6/final.def --out
build/signoff/rgm_carrier.partial_route``) gave:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 487 pins over; worst u_read_control.grid_read_address[5]$_DFF_P_/D 0.8373 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
          fail setup/func/SS: -0.31338 ns (at least 0), u_read_control.pair[4]$_DFFE_PP_/QN to u_read_control.grid_read_address[6]$_DFF_P_/D; 276 of 31081 endpoints miss, by 15.17 ns in all
          fail output_setup/func/SS: -0.021148 ns (at least 0), u_out_format.beam_data[12]$_DFF_P_/QN to beam_data[12]; 4 of 119 endpoints miss, by 0.03995 ns in all
          fail setup/func/TT: -0.015106 ns (at least 0), u_read_control.pair[4]$_DFFE_PP_/QN to u_read_control.grid_read_address[6]$_DFF_P_/D; 1 of 31081 endpoints miss, by 0.01511 ns in all
          fail hold/func/FF: -0.001229 ns (at least 0), g_lane[6].u_lane.next_command_buffer$_DFF_P_/QN to g_lane[7].u_lane.next_command_buffer$_DFF_P_/D; 1 of 31081 endpoints miss, by 0.001229 ns in all
    PASS  clocks       10 of 10 items passed

The routing check was stopped unfinished, to free the cores for pass D, and
gave no verdict. Here the worst setup path is the read control's bank
address (-313 ps),
where the flow's own extraction put the corner turn first (-418 ps). Hold
misses by 1.2 ps at one lane-to-lane register at the fast corner, in both
modes, and four beam data outputs miss their budget by up to 21 ps.

On pass D, the final database in ``build/rgm_carrier``, with ``--only
slack,electrical --out build/signoff/rgm_carrier.partial_repair``:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 196 pins over; worst rebuffer4138/A 0.5812 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
          fail setup/func/SS: -0.2162 ns (at least 0), u_grid_banks.bank_data[907]$_DFF_P_/QN to u_corner_turn.rotated[971]$_DFF_P_/D; 208 of 31081 endpoints miss, by 8.651 ns in all
          fail output_setup/func/SS: -0.021779 ns (at least 0), u_out_format.beam_data[12]$_DFF_P_/QN to beam_data[12]; 4 of 119 endpoints miss, by 0.04247 ns in all
          fail hold/func/FF: -0.001228 ns (at least 0), g_lane[6].u_lane.next_command_buffer$_DFF_P_/QN to g_lane[7].u_lane.next_command_buffer$_DFF_P_/D; 1 of 31081 endpoints miss, by 0.001228 ns in all
    figures: period_ns=0.678 setup_slack_ns=-0.2162 hold_slack_ns=-0.001228

The repair took sign-off's setup miss from -313 to -216 ps and the slew
misses from 487 to 196 pins. The clocks and routing checks were not run on
pass D.

The floorplan check passed on pass C, its abstract item with all 1,039
reserved M6 tracks open in the routed LEF view. Its M6 estimate over the
columns, west to east, was 73%, 79%, 57% and 84% of the free tracks.

Open
----

- Setup at the slow corner after routing (-216 ps at sign-off), and the slew
  limits, on the corner-turn and bank-read nets that cross the bank columns.
  The repair on routed wires narrows the miss but does not close it.
- Hold misses by 1.2 ps at one lane-to-lane register at the fast corner, and
  four beam data outputs miss their 407 ps budget by up to 22 ps. Both passed
  in the flow's own figures, so the hold margin after the tree should rise
  above 10 ps. Pin registers and a placement that
  keeps each corner-turn register on the side of the column it feeds are the
  next things to try, at placement, where the routes' detours can be read.
- Router violations left at the bank pins, most of them at the eastern
  column of each pair.
- The repair on routed wires comes from the router's own command and is left
  out with any other router.
- The views are written from the routed database, but the top was balanced
  to the placed views. The partition's insertion delay above is what the top
  must now match.
- Not run: drc, lvs, power, ir and the rest of sign-off on the routed
  database.
