Partition through detailed placement
====================================

The first passes of the partition's layout flow, from the synthesized netlist
to a detailed-placed database at 678 ps, with the views that the top reads.
The figures below come from the last pass, run with
``make carrier-place carrier-check carrier-views carrier-image`` at 6 threads.
Its netlist has 62,317 cells (14,803 flops, 8 clock gates) and 18 macros,
synthesized from the RTL of commit ``d611b7e``. The netlist changed five times
during the day, and each pass took about a minute from floorplan to detailed
placement. A second run of placement from the same
scan database gave the same DEF byte for byte (sha256 ``76df06af…``).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 153.528 x 199.584 um (1:1.300)
   * - Core
     - 151.362 x 197.370 um
   * - Cells after the scan swap, taps, macros
     - 11,015 + 205 + 7,303 um2
   * - Utilization at placement start
     - 62.01%
   * - Pins
     - 310, M6, east edge from 4.0 to 95.8 um
   * - M6 supply straps
     - 342, one track wide, a pair every 1.152 um, 61,340 VIA56 cuts
   * - M5 supply straps
     - a pair every 1.44 um over the rows, 2.16 um over the macros
   * - Banks in a column
     - 0.192 um apart
   * - Scan chains
     - 8 of 1,850 or 1,851 flops

The die mirrors onto the same M5 and M6 tracks and the same M6 reservation in
all four instances (width 0.024 mod 0.048 um, height 0.096 mod 0.192 um).

The channels are sized for the hold buffers at the macro inputs, about five
BUFx2 (0.073 um2 each) per input:

.. list-table::
   :header-rows: 1

   * - Channel
     - Rows (um2)
     - Macro inputs
     - Hold buffers (um2)
   * - Bank pair, 10.8 um less two halos of 1.08 um, 134.4 um tall
     - 1,161
     - 8 x 80
     - 233 (20%)
   * - Weight tables, 6.48 um less two halos
     - 363
     - 2 x 138
     - 101 (28%)

The write masks are tied high and need no buffer.

Results
-------

Setup at the slow corner after detailed placement, ideal clocks, placement
parasitics, 5% derates and 20 ps uncertainty, from
``build/rgm_carrier/reports/5_2_dplace.txt``::

    wns_ps -1.2
    tns_ps -1.2

One endpoint fails, ``g_lane[0].u_lane.term_i[3]`` to
``g_lane[0].u_lane.low_sum_i[28]``. Earlier passes on the same netlist gave
-27.4 ps (banks of a column abutting, sparser straps) and +8.6 ps (banks
apart, sparser straps), with the failing endpoints in the lanes' first
multiply stage. All are within the placement goal of -34 ps (5% of the
period), so no RTL change is asked for.

Static drop at the typical corner with the tool's default activity, fed along
the M6 straps (``make carrier-ir``, ``build/rgm_carrier/reports/ir.txt``):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M6 pairs every 2.304 um, M5 pairs every 2.16 um
     - 1.25%
     - 1.61%
   * - M6 pairs every 1.152 um, M5 as before
     - 0.98%
     - 1.24%
   * - M6 pairs every 1.152 um, M5 pairs every 1.44 um over the rows
     - 0.90%
     - 0.85%

The worst drops sat at the ends of rows beside the macros, which the nearest
M5 strap feeds from one side only, and at the bank macros (8.1 mW each in this
estimate, against the specification's 1.6 mW). Denser M5 straps over the
macros changed nothing. The partition's share is 1%, and the sign-off drop,
with the workload's activity, is still to come.

A global route of the placed database (M2 to M6, not part of the flow) ended
without overflow::

    M6   466468   156363   33.52%   0 / 0 / 0
    Tightest area (68.4, 106.0) (70.7, 108.3) um: 140% of what detailed
    routing can fill; 29.5% of the die is above 100%.

The denser grid raised the share of the die above 100% from 22.3% to 29.5%.
The floorplan check passed. Its M6 estimate over the bank columns, west to
east, was 75%, 88%, 56% and 59% of the 1,170 free tracks. The router's design
rule check (``drt::check_drc``) found no violation in the power grid stage
nor in the placed database.
``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock,
placement (taps, 69,942 cells), exceptions, constrained and sdc passed.

Placement guides
----------------

The plan puts the operand register and the element selects between the
column pairs, each half's rotation in its own channel, and the lanes west of
the array. We tried inclusive regions for these groups, with the fan-in cones
of the registers named, on two netlists. All runs below are from one scan
database each, so only the guides differ.

.. list-table:: Netlist with 11,736 flops
   :header-rows: 1

   * - Guides
     - WNS (ps)
     - TNS (ps)
     - M6 estimate, west to east
     - Global route
   * - None (the same with the routability-driven pass)
     - -44.7
     - -1,430
     - 64, 85, 74, 32%
     - no overflow
   * - Lanes
     - -10.8
     - -47
     - 119, 75, 127, 62%
     - 1,609 edges over
   * - Lanes, channels
     - -100.0
     - -4,785
     - \-
     - not run
   * - Lanes with weight store and formatter, middle with cones
     - -12.9
     - -45
     - 49, 86, 66, 22%
     - 11 edges over
   * - The same, routability-driven
     - -31.9
     - -109
     - 46, 55, 59, 33%
     - no overflow

.. list-table:: Netlist with 13,529 flops, routability-driven
   :header-rows: 1

   * - Guides
     - WNS (ps)
     - TNS (ps)
   * - None
     - -3.6
     - -5.7
   * - Lanes, middle with cones
     - -74.0
     - -1,300
   * - Lanes, middle, channels
     - -63.3
     - -1,495
   * - Lanes, middle, channels, pin registers
     - -185.2
     - -8,075

The M6 estimates in these tables count every net with pins on both sides of a
column and its whole extent within the column's height. The check now leaves
out nets within 10 um of either end, which go round it (see Results).

The guides helped while the element select was one deep stage. Once the RTL
pipelined it, the unguided placement came within 4 ps, routed without
overflow, and every guide made it worse: the lanes' results and the
formatter's pin registers pulled against each other across the array. The
flow therefore places without guides and keeps the routability-driven pass. The bank array stays centred, because
leaving 20% or 80% of the free height south of it raised the estimate over
the western columns.

Other decisions
---------------

- Pins moved from M4 and M6 to M6 alone. The top's floorplan found the M4
  pins of the southern instances 0.024 um off its tracks, and the outline
  that mirrors M6 onto itself cannot also mirror M4.
- The banks of a column stand 0.192 um apart. Abutting, their pins and
  obstructions met, which the design rule check reported.
- The M6 straps, their VIA56 cuts and the M6 supply pins are drawn by the
  power grid script, because pdngen built no via between M5 and a strap one
  track wide at any crossing, and a strap of the next legal width (0.160 um)
  covers reserved tracks. A cut goes only where the M5 strap holds its whole
  pad, after 40 pads ran past a strap's end (rect-only rule). A strap
  position that crosses no M5 strap is left out, after one at the top edge of
  a taller core stayed floating.
- Each scan output goes through an AND with ``scan_mode``, so that it is 0 in
  functional mode as the interface specification requires.
- Port buffers and the repair run with the case analysis of ``scan_en`` and
  ``scan_mode`` lifted, because a port under case analysis gets no buffer and
  keeps all its loads. The scan enable tree then has at most 48 loads a net.

The floorplan check was seen to fail on a DEF with ``lm_valid`` moved to the
north edge::

    pins_east_south              310 pins       FAIL  lm_valid
    Error: check_floorplan.tcl, 494 check_floorplan: 1 checks failed

Its abstract item, which finds all 1,039 reserved M6 tracks open in the
partition's LEF view, failed on a view that blocks M6 over the whole die
(924 tracks blocked).

Not checked
-----------

- Detailed routing, and the sign-off DRC deck, in particular on the
  hand-drawn VIA56 cuts at 0.08 um pitch under the M6 straps.
- Hold, the clock tree, the sign-off drop and every corner but the slow one
  for setup.
- The views are written from the placed database, with ideal clocks and
  placement parasitics, and the SRAMs have typical views only. Their timing is
  an estimate until they are written again from the routed database.
- The M6 use over the columns is an estimate from net extents, and the
  global route above is the only measure of it.
