Top level through detailed placement
====================================

The first full pass of the top's layout flow, from the synthesized netlist
(10,618 cells, the partition as a black box, RTL as of the commit that
qualifies ``bp_symbol_start`` with the lane's valid) to a detailed-placed
database at 678 ps, on the first partition views written from the
partition's placed database. It ran with
``make NAME=llobregat_rgm top-dplace`` and was checked with ``make top-check``,
which passed. The picture in ``doc/images/llobregat_rgm_placed.png`` is drawn
from this run's DEF by ``make top-image``.

Floorplan
---------

The partition view is 147.528 x 191.712 um. The partitions stand on a grid of
0.432 x 8.640 um, common to the rows and to the M4, M5 and M6 tracks, so that
the reserved M6 tracks of every instance fall on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 311.256 x 410.130 um
   * - Spine
     - 16.200 um
   * - Channel between northern and southern partitions
     - 7.008 um (limit 12)
   * - Foot, head
     - 8.640 um, 11.058 um
   * - Cells after placement, over the free core
     - 18.6% of 11,574 um2

From the floorplan log::

    partition u_carrier0 at NW R0: pins off the top's tracks none
    partition u_carrier1 at NE MY: pins off the top's tracks none
    partition u_carrier2 at SW MX: pins off the top's tracks M4 155
    partition u_carrier3 at SE R180: pins off the top's tracks M4 155

The M4 pins of the two southern instances lie 0.024 um off the top's M4
tracks. No placement cures it, because the partition height that mirrors M6
onto the tracks (0.096 mod 0.192 um) leaves M4 half a pitch off. The router
must reach those pins off the grid, or the partition moves them to M6.

Results
-------

Setup at the slow corner after detailed placement, from the placement log:

.. list-table::
   :header-rows: 1

   * - Path group
     - WNS (ps)
     - TNS (ps)
   * - clk
     - -2.6
     - -2.6
   * - pclk
     - 4,384.2
     - 0.0
   * - asynchronous
     - 96.9
     - 0.0
   * - path delay (max delays from the resets)
     - -3,425.5
     - -3,719.0

The clk group is within the goal of -34 ps. Its one failing end is a scan
input in functional mode::

    u_carrier1/scan_in[0] (rgm_carrier)   520.28  522.93   -2.65 (VIOLATED)

The partition's timing view keeps its setup arc on ``scan_in``, which the
case analysis on ``scan_en`` cannot reach inside the view, so the 300 ps
input budget is held over the 300 um from the south edge to the north-east
partition.

The nine ends of the last group::

    apb_pready (output)            -3322.00  103.49 -3425.49 (VIOLATED)
    bp_symbol_start[2] (output)      338.00  387.97  -49.97 (VIOLATED)
    bp_valid[0] (output)             338.00  371.15  -33.15 (VIOLATED)

``apb_pready`` depends on ``presetn`` through the APB reset synchronizer's
scan bypass and the AND in ``rgm_apb_regs``. The 678 ps bound from
``presetn`` less the 4 ns output budget leaves a required time of -3,322 ps,
which no layout meets. ``bp_valid[3:0]`` and ``bp_symbol_start[3:0]`` depend
on the ``rst_n`` port through ``u_north_reset_sync``'s scan bypass, whose mux
became a complex gate that the case analysis on ``scan_mode`` does not cut.
The path crosses the die from the south edge to the north edge in 338 ps.
Both need a change in the RTL or the constraints, not in the layout.

The top's chains hold 1,046, 1,047 and 1,047 flops on ``clk`` and 329 on
``pclk``. The eleven flops of the four reset synchronizers have an
asynchronous reset and no scan twin, and stay out.

Station bits against the partition pins they meet, as rank correlation
(1 is the pins' order, and the southern instances' reversed order counts as
followed). After global placement the bits of each fence are dealt out again
in pin order, each with its registers and their data-input cells:

.. list-table::
   :header-rows: 1

   * - Station
     - NW
     - NE
     - SW
     - SE
   * - Layer mapper
     - 1.00
     - 1.00
     - 0.96
     - 1.00
   * - Weight
     - 0.98
     - 1.00
     - 1.00
     - 1.00
   * - Beam
     - 1.00
     - 1.00
     - 1.00
     - 1.00

The grid estimate after placement reads 1.57% on VDD and 1.49% on VSS, with
the cells at the default activity and each partition at an assumed 3 W/mm2
(85 mW), fed at the points under the bumps. It is an estimate until the
workload gives the power.

What changed on the way
-----------------------

These came from runs on a stand-in partition view of the same size and pin
side, made before the partition's views existed.

- The first grid had M5 straps every 10.8 um. The fenced stations in the
  spine then hung on one M5 strap and a two-cut via every 10.8 um, and the
  estimate read 10.2% on VDD. M5 every 2.16 um, M7 every 5.4 um and M8 every
  11.25 um brought it under 2%.
- Stations fenced midway between the foot and the pins left their bits in no
  order, and the beam FIFO was pulled next to its station, which left one
  hop of 170 um to the output register. Fences beside the pins, the FIFO
  fenced midway to the head, and the reset synchronizers fenced in the head
  and foot fixed both. Beside the pins the order still varied from run to
  run (0.09 to 0.99 on the beam stations), so the bits are now dealt out
  again in pin order after global placement.
- The chains were first stitched on a wire-length placement and kept during
  the timing-driven one. Their order then held flops away from their logic,
  and one register reached its own enable mux with 478 ps of slew. The
  placement now takes the chains apart and stitches them again by its own
  places.

The first two rows ran on an earlier netlist of the top (12,729 cells), the
others on netlists of 10,618 cells. All but the last two used the stand-in
view.

.. list-table::
   :header-rows: 1

   * - Step
     - clk WNS (ps)
     - VDD drop
     - Bit order
   * - Chains kept through placement
     - -199
     - 10.2%
     - not measured
   * - Chains stitched after placement
     - -47
     - 10.2%
     - not measured
   * - Denser grid
     - -26
     - 1.90%
     - -0.36 to 0.39
   * - Stations beside the pins
     - -78
     - 1.79%
     - 0.65 to 0.99
   * - FIFO and reset fences
     - -7
     - 1.69%
     - 0.65 to 0.99
   * - Partition views, before the new deal
     - 2.4
     - 1.57%
     - 0.70 to 1.00
   * - Bits dealt out in pin order, this run
     - -2.6
     - 1.57%
     - 0.96 to 1.00

Second pass: M6 pins and registered port closing
------------------------------------------------

The partition moved every pin to M6 and grew to 153.528 x 199.584 um, and the
RTL now closes the top's ports by registers one edge after a reset is
asserted, so no path runs from ``rst_n`` or ``presetn`` to an output. We ran
the top again on the new views and netlist (10,482 cells)::

   make NAME=llobregat_rgm synth top-dplace top-check

.. list-table::
   :header-rows: 1

   * - Item
     - First pass
     - Second pass
   * - Die (um)
     - 311.256 x 410.130
     - 323.352 x 426.600
   * - Spine, channel (um)
     - 16.200, 7.008
     - 16.248, 7.776
   * - Partition pins off the top's tracks
     - 310 (M4, southern instances)
     - 0
   * - clk WNS, TNS (ps)
     - -2.6, -2.6
     - -16.3, -29.6
   * - path delay (reset max delays) WNS (ps)
     - -3,425.5
     - -16.3
   * - Drop estimate VDD, VSS
     - 1.57%, 1.49%
     - 1.62%, 2.47%

The worst clk end is again a scan input held to its functional budget across
the die, now into the north-east partition::

   The worst path runs from scan_in[8] to u_carrier1/scan_in[0], with slack -16.477.

``make top-check`` passed. The layout check (``make check-layout``) found
every instance placed legally and every supply pin on its net, and the placed
netlist was proved equal to the RTL with the scan outputs left out. The VSS
estimate of 2.47% is above the top's 2% share. It rests on the same assumed
activity and partition power as before, and waits for the workload's power at
sign-off.

Third pass: routed partition views
----------------------------------

The partition's views are now written from its routed database, with its own
clock tree inside (304 ps of insertion at the slow corner, from the
partition's routing record). Placed on them with ideal clocks, the top read
-125.3 ps, since nothing stood for the tree that will bring the top's
registers level with the partitions' flops. We set the placement's
``carrier_clock_insertion`` to 304 ps, so that the partitions' clock pins are
taken early by that much, as the balanced tree will have them. The worst ends
were then the partitions' scan inputs, at -427 ps:

   u_carrier1/scan_in[7] (rgm_carrier)    92.58  519.88 -427.31 (VIOLATED)

The view keeps the setup arc from each chain's scan input, which inside the
partition reaches only SI pins that ``scan_en`` at 0 never selects. The
functional constraints now hold that arc false for setup, with the reason
above the exception, and keep its hold check. The only other misses were the
north reset synchronizer's recovery from ``rst_n`` (-40.8 ps), which repair
closed in the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - clk WNS (ps)
     - clk TNS (ps)
   * - Routed views, no insertion
     - -125.3
     - -813.0
   * - Insertion of 304 ps
     - -427.3 (scan inputs)
     - -8,161.6
   * - Insertion and the scan-input exception
     - +0.4
     - 0.0
   * - The same, from a clean checkout (``make ci``)
     - -16.4
     - -34.1

The clean checkout reads -16.4 ps, still within the goal, against +0.4 ps in
the working build. The two builds take the partition's views from different
runs of the partition's routing, and the difference was not traced further. ``make top-check`` passed and
``signoff run --early`` on the placed DEF gave
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing.

Not run or not judged
---------------------

- No global routing. The placer's estimate puts the top 5% of bins at 1.24
  of the vertical target.
- Hold, the fast corner and the shift mode were not timed here.
- The drop figures rest on assumed partition power and default activity.
- The partition views come from its placed database, without a clock tree.
