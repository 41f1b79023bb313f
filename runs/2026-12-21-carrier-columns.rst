Partition placement by unit, and M6 over the bank columns
==========================================================

The routed partition of the streets record left 307 router violations after
fill, 279 of them between x 60 and 86 um, over and beside the western column
of the western pair. The floorplan check counted 1,060 and 1,107 nets over
the two western columns, where the plan (Floorplan) expected 256 and 768 bits.
We measured which nets those were before changing anything, and found the
cause in placement rather than in the floorplan.

Classification
--------------

``make carrier-crossings`` reads the global routes of ``7_grt.odb`` and counts,
for each bank column, the nets with an M6 guide over the column's middle. It
follows each net through the buffers and inverters that the layout added, to
the unit of the driving register or cell and the units of the receivers. It
also gives M6 use on each gcell edge (nets with M6 guides on both sides of the
edge, over the free tracks of that gcell row), which is a coarser figure than
the router's own. Nets with pins on both sides of a column and no M6 guide over
it are listed as crossing elsewhere (in a street or round an end). A scan
input among the receivers shows as ``scan``. On a
database without global routes the script stops with an error (``no global
route in build/rgm_carrier/6_cts.odb``).

On the streets record's database::

    die: tightest M6 gcell edge 125% at (91.2, 95.2) um, 16 gcell edges over 100%

    column       free    on_m6    share  elsewhere tightest
    x62.8        1279     1068      84%        877     125%
    x84.9        1279     1076      84%        815     125%
    x116.8       1279      734      57%        405     100%
    x138.9       1279      771      60%        275     100%

    column x62.8, nets on M6 by driving unit > receiving units
         154  corner turn selects > corner turn logic, scan
         121  corner turn logic > corner turn logic
         105  grid bank registers > corner turn logic, scan
          86  bank macros > grid bank registers
          62  mixing lanes > mixing lanes, scan
          61  corner turn rotator > corner turn logic
          54  corner turn logic > corner turn rotator
          52  corner turn selects > corner turn logic

The nets over the western outer column are not the lane operands that the
plan counts. They are the corner turn's own nets: selects to the candidate
gathers, bank read registers to the rotator, and rotator to the pass-or-swap
stage. Summing cell area by unit and by vertical band showed why. The placer
had spread the corner turn's operand buffers (about 750 um2) and its select
logic from the lane region west of the array to the eastern strip. About 570
um2 of corner-turn logic, 190 um2 of operand registers and 210 um2 of select
registers stood west of the western column. The lanes in turn had taken
about 1,100 um2 in the western pair channel and the middle strip. Every
such cell put nets of the corner turn across one or both western columns.
The plan also undercounted the formatter's inputs. It takes one result of 116 sums, a port and a valid from
each of the eight lanes (976 bits), not the 120 bits of a single result.

Fix
---

Global placement now runs with fences (``flow/rgm_carrier/regions.tcl``),
which are dropped before the repairs. Registers are assigned to a region by
name, and the logic in front of a register's data input goes with it. A cell
in front of registers of two regions stays free.

- West, from the core edge to the western outer column: the lanes, the weight
  store, and the formatter's gather with its selected-result registers.
- Each pair channel, 4.32 um beyond its columns at both ends: the bank read
  registers and the rotator half of that pair.
- Middle: the strip between the pairs over the columns' height, and the rows
  north of the array from the western pair to the eastern pair's outer column.
  Every other register of the corner turn goes there (pass or swap, operands,
  selects, element registers).
- Free: the write front end, the read control, the formatter's rounding and
  output stage, the pin registers and the top-level logic, which stand in the
  rows south of the array and in the east strip.

The plan's Floorplan section has the regions with their boxes and areas and
the M6 figures derived for them (304, 816, 512 and 0 bits, west to east).
The outline, the macros and the pins did not move.

Trials
------

Every trial ran from the same synthesized netlist through global route, at
the settings' thread counts, in ``build/rgm_carrier`` (trial F in
``build/rgm_carrier.f``, with ``CARRIER`` and ``CARRIER_BUILD`` set to it). Setup is at the slow
corner and hold at the fast one, in ps. Crossings are nets on M6 over each
column, west to east. The tightest tile is the router's own estimate of the
share of what detailed routing can fill, over all layers (GRT-9011), and the
tightest M6 edge is the crossing script's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS
     - Global route WNS, TNS; hold
     - Crossings
     - Tightest M6 edge
     - Tightest tile; die over 100%
     - Router violations; routed setup, hold
   * - Streets record (no fences)
     - +1.7
     - +7.2, 0; +0.1
     - 1,068, 1,076, 734, 771
     - 125% (16 edges over)
     - 132%; 19.9%
     - 307; +3.5, +5.3
   * - A: west, channels, middle strip full height
     - -37.3
     - -111.7, -2,842; -6.1
     - not measured
     - \-
     - \-
     - not routed
   * - B: middle with the rows north of the array; formatter gather west
     - -4.6
     - +7.7, 0; -3.6
     - 472, 668, 804, 694
     - 100% (0 over)
     - 120%; 27.9%
     - not routed
   * - C: B, middle strip full height, north rows over the inner columns only
     - -123.6
     - -142.3, -5,478; -5.0
     - 492, 849, 744, 369
     - 117% (1 over)
     - 128%; 28.4%
     - not routed
   * - D: B with every corner-turn register assigned
     - -48.5
     - +11.1, 0; -5.3
     - 355, 678, 586, 270
     - 100% (0 over)
     - 122%; 21.6%
     - 0; +12.0, +5.3
   * - E: D with the pin registers fenced in the east strip
     - -131.3
     - +6.7, 0; +4.6
     - 504, 709, 612, 444
     - 100% (0 over)
     - 120%; 27.4%
     - stopped
   * - F: D with the write front end, read control and formatter registers
       fenced south of the array
     - -8.7
     - -15.6, -18.5; +0.2
     - 455, 770, 697, 664
     - 125% (2 over)
     - 127%; 28.9%
     - not routed

In trial A the formatter was left free, and its result gather pulled it next
to the lanes, so the beam outputs stood 100 um from their pins (-37 ps at
placement) and the route lost 112 ps. Its crossings were not measured before
the next trial overwrote the database. Trial B put the gather in the west
region and gave the middle region the rows north of the array. A pattern error
left the element registers, the rotator's decode registers and the gathers in
front of the elements free, and 67 element registers stood in the east strip,
with their nets over every column. Trial C kept the middle in the strip,
with only the rows north of the two inner columns, and lost 142 ps on the select-to-candidate paths, which ran the whole height of
the strip, and its select registers in the rows over the western inner column
sent their nets over that column. Trial D is trial B with every corner-turn
register assigned. Trial E fenced the pin registers as well. It did not lower
the crossings over the eastern outer column, raised them elsewhere, and lost
131 ps at placement, so its detailed route was stopped.

Trial F, run after the committed flow in a folder of its own, gave the
rows south of the array a fence for the write front end, the read control
and the formatter's registers, to keep their nets off the outer columns. The
bank write registers, which stayed free, then drove 222 nets over the
eastern outer column on M6, and the global route missed setup by 15.6 ps, so
the trial was dropped.

The committed flow is trial D.

Result
------

The committed flow ran again from its placement in ``build/rgm_carrier``,
with ``make carrier-final``, and repeated trial D's figures to the last digit
at every stage. Its column crossings (``make carrier-crossings``)::

    die: tightest M6 gcell edge 100% at (92.3, 144.2) um, 0 gcell edges over 100%

    column       free    on_m6    share  elsewhere tightest
    x62.8        1279      355      28%        138     100%
    x84.9        1279      678      53%        570     100%
    x116.8       1279      586      46%        572     100%
    x138.9       1279      270      21%        143      83%

    column x62.8, nets on M6 by driving unit > receiving units
          51  corner turn logic > mixing lanes, scan
          39  output formatter > output formatter, scan
          34  output formatter > output formatter, scan, top logic
          31  corner turn logic > mixing lanes
          30  bank macros > grid bank registers
          28  grid bank registers > bank macros
          23  grid bank registers > corner turn logic, scan
          22  pin registers > weight store
          21  scan

    column x138.9, nets on M6 by driving unit > receiving units
          65  partition pins > pin registers
          34  output formatter > output formatter, top logic
          26  output formatter > output formatter
          23  output formatter > output formatter, scan
          20  scan

Over the western outer column, 90 of the 304 lane operand and select bits
take M6 (82 operands and 8 selects), and the rest pass through the rows
north of the array. The western inner column carries 295 bits of half 0's
rotated words (of 512) and about 150 other corner-turn nets, within the
plan's 816. The eastern inner column carries 282 bits of half 1's rotated
words. What exceeds the plan over the outer columns and the eastern inner
one is traffic that the plan routes through the rows: the formatter's stages between its gather in the west and
its output registers at the pins (73 nets over the western outer column, 88
over the eastern outer one), the bank write and address nets, the weight
entries, pin registers that stand west of the eastern column (65), and scan
and clock nets (20 to 40 a column).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (slow)
     - Hold WNS (slow, fast)
     - Other
     - Run time (s)
   * - Detailed placement (ideal clocks)
     - -48.5, -458
     - \-
     - formatter rounding paths; the tree's repair closes them
     - 96 and 8
   * - Clock tree
     - +11.9, 0
     - +16.5, +9.8
     - mean insertion 322 ps after routing (below)
     - 95
   * - Global route and repair
     - +11.1, 0
     - +2.4, -5.3
     - no overflow, 21.6% of the die over 100%, tightest 122%
     - 57
   * - Detailed route and repair (extracted)
     - +12.0, 0
     - +13.0, +5.3
     - 2,108 violations after the first call, 0 after the repair
     - 795
   * - Fill and final database
     - as above
     - as above
     - 0 violations counted again after fill
     - 9

Hold at the fast corner misses by 5.3 ps on the global routes, as the
repair there leaves hold to the routed repair, which ends at +5.3 ps. The
routed partition has 75,649 standard cells (14,811 flops, 21,279 buffers and
inverters, SLVT 7.3%) and 18 macros, and the design area at global route is
19,614 um2 (66% of the core). The clock insertion delay is 321.9 ps at the
slow corner and 185.9 ps at the fast one (registers 307.2 to 353.3 ps and
177.9 to 202.4 ps), with the port registers within 14.9 and 6.1 ps of the
mean.

.. image:: ../doc/images/rgm_carrier_routed.png
   :width: 300
   :alt: Routed partition, weight tables at the west edge and the bank array

The floorplan check (``make carrier-check``) passed, and its M6 estimate
over the columns, west to east, fell from 1,060, 1,107, 568 and 676 crossing
nets to 187, 507, 477 and 200 (15%, 40%, 37% and 16% of the free tracks).
Equivalence of the final netlist with the RTL (``make equiv
NETLIST=build/rgm_carrier/final.v REMOVE_PORTS=scan_out``) was proved, and
the scan shift through the final netlist (``make check-scan-carrier``)
passed on all 8 chains of 1,850 and 1,851 flops.

Sign-off
--------

``signoff run signoff/rgm_carrier.toml --only
routing,antenna,slack,electrical,clocks --out
build/signoff/rgm_carrier.columns`` on the final database:

.. code-block:: text

    N/A   antenna      the kit has no antenna rules
    PASS  electrical   13 of 13 items passed, 514 s
    PASS  slack        36 of 36 items passed, 516 s
    PASS  clocks       10 of 10 items passed, 1237 s
    FAIL  routing      6 of 7 items passed, 1278 s
            fail pending/*: nothing fails under the pending row rgm_carrier:routing: remove the row
    figures: wire_length_um=7.3941e+05 period_ns=0.678 setup_slack_ns=0.018581 hold_slack_ns=0.004193

The routing check found no open, short or rule violation on 79,964 signal
nets, and failed only on the pending row of the 307 violations, which is now
removed. ``--only drc,lvs --out build/signoff/rgm_carrier.columns_decks``
failed likewise only on the pending rows of the earlier shorts and spacing
errors, which are removed too:

.. code-block:: text

    FAIL  lvs          7 of 8 items passed, 280 s
            fail pending/shorts: nothing fails under the pending row rgm_carrier:lvs:shorts: remove the row
    FAIL  drc          3 of 7 items passed, 572 s
            fail pending/rule/M5.S.2: nothing fails under the pending row rgm_carrier:drc:rule/M5.S.2: remove the row
            fail pending/rule/M6.S.2: nothing fails under the pending row rgm_carrier:drc:rule/M6.S.2: remove the row
            fail pending/rule/V4.S.1-2-3: nothing fails under the pending row rgm_carrier:drc:rule/V4.S.1-2-3: remove the row
            fail pending/rule/V5.S.1-2-3: nothing fails under the pending row rgm_carrier:drc:rule/V5.S.1-2-3: remove the row
            note: the deck ran on 64 of the die's 320 windows; --seed draws others

The DRC deck ran on 64 of 320 windows, as in the whole sign-off run, so the
other 256 are unchecked. Setup is +18.6 ps at the slow corner (a lane's multiplier path) and
hold +4.2 ps at the fast one. The clock arrives at 319.4 ps at the slow
corner, with 14.3 ps of skew between the port registers.

Open
----

- M6 over the western outer column (355 nets), the eastern inner one (586)
  and the eastern outer one (270) stays above the plan's 304, 512 and 0.
  The excess is traffic that the plan routes through the rows (formatter
  stages, bank write and address nets, weight entries, pin registers, scan
  and clock). Fencing the pin registers (trial E) made it worse. A fence
  for the formatter's output stage and the write front end in the rows south
  of the array is untried.
- The crowding moved into the middle strip. The global route's tightest
  area is 122% at (100.3, 63.8) um, and after its repair 15,323 tracks stand
  over 115% (4,049 in the streets record), with 21.6% of the die over 100%.
  The router cleared it, but the margin there is the partition's smallest.
- Setup at detailed placement is -48.5 ps, beyond the placement goal of
  -34 ps, on the formatter's rounding paths. The repair after the tree
  closes it (+11.9 ps), and nothing in the flow stops on the goal.
- Hold at the fast corner misses by 5.3 ps on the global routes and is met
  only by the repair on the routed wires (+5.3 ps).
- The clock insertion delay rose from 297.6 to 321.9 ps at the slow corner
  and from 172.7 to 185.9 ps at the fast one. The partition budgets still
  give the earlier figures, and the top, its flat timing and its sign-off
  were not run again on the new views.
- Trial A's crossings were not measured, and trial E was stopped in its
  detailed route, so its router violations are unknown.
- The M6 edge figure of the crossing script counts a net on a gcell edge
  when its M6 guides cover both gcells. It reads higher than the router's
  own estimate and is a relative measure.
- Not run on this layout: the partition's power, ir and the other sign-off
  groups, a clean-checkout build, and
  the top with its sign-off and flat timing. The top's pending rows for the
  level check and for the DRC errors inside the partition instances describe
  the earlier partition and stand until the top is built again.
