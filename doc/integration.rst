Integration notes
=================

``llobregat_rgm`` is a hard block in ASAP7 that
assembles the beam-domain resource grid of four 100 MHz carriers. It takes
four layer-mapper streams and a weight stream on its south edge, sends one
256-bit beam-port bus from its north edge, and is configured over APB. Inside
it, four ``rgm_carrier`` partitions stand as two mirrored pairs beside a
central spine. These notes are for the team that places the block in the
SoC. The function at the ports is given in the interface specification, and
the design in the design plan.

The figures in these notes are those of release 2.1, measured on its final
databases, netlists and hand-off views (release 2.1 run record). Release 2.1
changes how the read side of the partition releases held symbols
(interface specification, Release of symbols). A held symbol is released at
the strobe with its number wherever it stands among the held symbols, stale
symbols are freed while another symbol is sent, and a bundle takes another
free grid region when its own is still held. The read side has more logic,
and the partition's outline and the die are slightly larger than in release
2.0. Nothing changes at the block's ports except that the beats of a released
symbol can have gaps while a newer held symbol keeps a grid region that the
symbol needs (interface specification, Beam-port bus). Port names,
directions, clocks, resets and budgets are those of release 2.0. The open
items are listed at the end.

Release 2.1 is commit ``1a303ac``. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of it built both levels to GDS and said SIGNOFF PASS for
the partition (29 checks passed) and for the top (30), and every own check
passed, the hand-off views among them (release 2.1 run record). The figures
below are those of that run, whose final DEF and netlists equal those of
the whole runs in the release order run record byte for byte.

Release 1.0 is commit ``8b04acf``, release 1.1 is commit ``75c6bf2``, an ECO
inside the partition that rounds an exact tie to the even value, and
release 2.0 is commit ``ad38a3e``, which adds clock gates inside the
partition on every SRAM clock pin and on the rarely loaded register groups
(interface specification, Enable rules). Each was built from a clean
checkout by ``make signoff SIGNOFF_FLAGS=--release`` and said SIGNOFF PASS
at both levels. Their figures stand in the release run record, the release
1.1 run record and the release 2.0 run record.

Outline
-------

The block is one macro of class BLOCK with its origin at the lower left
corner. It routes its signals on M1 to M7 and carries power on M8 and M9.
The abstract blocks M1 to M8 over the whole die and the M9 straps between
the bumps. The SoC reaches the block at its edge pins and its bumps, and can
route over it only on M9, between the straps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 320.760 x 424.980 um (136,317 um2)
     - release 2.1 run record (final DEF)
   * - Partition outline
     - 152.280 x 198.048 um
     - release 2.1 run record (final DEF)
   * - Spine, channel, foot, head
     - 16.200, 9.312, 8.640 and 10.932 um
     - release 2.1 run record (final DEF)
   * - ``u_carrier0`` (carrier 0)
     - NW, R0, at (0, 216.000) um
     - release 2.1 run record (final DEF)
   * - ``u_carrier1`` (carrier 1)
     - NE, mirrored east to west (MY), at (168.480, 216.000) um
     - release 2.1 run record (final DEF)
   * - ``u_carrier2`` (carrier 2)
     - SW, mirrored north to south (MX), at (0, 8.640) um
     - release 2.1 run record (final DEF)
   * - ``u_carrier3`` (carrier 3)
     - SE, R180, at (168.480, 8.640) um
     - release 2.1 run record (final DEF)
   * - Standard cells at the top, in both levels
     - 20,336 and 326,888 (fill and taps left out), with 72 SRAM macros
     - release 2.1 run record (final netlists)

Pins
----

All 847 signal pins are on M5, 0.024 um wide and 0.084 um deep, at a pitch
of 0.144 um (three M5 tracks), and centred on the spine. Each bus stands in
ascending bit order from west to east, and each carrier's inputs stand on
the side of its partition. Figures are from the hand-off abstract (release
2.1 run record).

.. list-table:: South edge, west to east (518 pins)
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - ``lm2_*`` (carrier 2, SW)
     - 73
     - 123.132 to 133.500
   * - ``lm0_*`` (carrier 0, NW)
     - 73
     - 133.644 to 144.012
   * - ``wt_*``
     - 67
     - 144.156 to 153.660
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 74
     - 153.804 to 164.316
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - 164.460 to 164.892
   * - ``apb_*``
     - 81
     - 165.036 to 176.556
   * - ``lm1_*`` (carrier 1, NE)
     - 73
     - 176.700 to 187.068
   * - ``lm3_*`` (carrier 3, SE)
     - 73
     - 187.212 to 197.580

Within a layer-mapper group the order is ``valid``, ``ready``,
``symbol_start``, ``symbol_number``, ``slot_parity``, ``slot_end`` and
``data``.

.. list-table:: North edge, west to east (329 pins)
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - Lane of carrier 0 (NW)
     - 81
     - 136.764 to 148.284
   * - Lane of carrier 2 (SW)
     - 81
     - 148.428 to 159.948
   * - ``bp_strobe``, ``bp_strobe_symbol``
     - 5
     - 160.092 to 160.668
   * - Lane of carrier 3 (SE)
     - 81
     - 160.812 to 172.332
   * - Lane of carrier 1 (NE)
     - 81
     - 172.476 to 183.996

A lane holds ``bp_valid[c]``, ``bp_symbol_start[c]`` and then carrier
``c``'s bits of ``bp_symbol_number``, ``bp_port``, ``bp_bundle`` and
``bp_data``, each in ascending order.

Inside the block, each partition has its 310 pins on M6 on its spine edge,
in the half of that edge that faces the die centre. In the partition's own
frame they run from y 4.112 to 94.864 um, bottom to top in the groups
``lm_``, ``wt_``, ``rst_n`` and ``cfg_``, ``beam_strobe`` and ``clk``,
``beam_``, ``sts_`` and ``scan_``, every bus in ascending bit order. The
southern instances are mirrored north to south, so there the same order runs
from north to south, and read from south to north every partition bus stands
in descending bit order. The top's stations place their bits in the order of the
pins that they meet (bus plan), so the reversal stays inside the block. The
SoC sees ascending order on every port and needs no knowledge of the
mirroring.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. It is fed from flip-chip bumps over the die. Each rail's bumps stand
on a square grid of 45 um, and the two rails are offset by half a pitch in
both directions, so the columns alternate between the rails every 22.5 um.
M9 holds 1.8 um straps of both rails, interleaved at 45/7 = 6.43 um per
rail, so that three straps of a rail lie under each of its pads. The
abstract's supply pins are the pieces of those straps under the bumps,
three a bump.

.. list-table:: Bumps (release 2.1 run record)
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - ``VDD``
     - 70
     - 14.130 + 45k, k = 0 to 6
     - 8.0 + 45n, n = 0 to 9
   * - ``VSS``
     - 63
     - 36.630 + 45k, k = 0 to 6
     - 30.5 + 45n, n = 0 to 8

Each supply pin is 1.8 x 16 um on M9, under its bump. The bump pad is 16 um
square. Below M9 the grid has M8 straps of 1.8 um of both rails at 6.0 um
per rail, and M7 straps of 0.544 um at 5.4 um per rail, which also cross
the partitions and feed their M6 supply pins (design plan, Static IR drop).

The specification allows a static drop of 3% per rail, counted from the
bumps, and we use all of it inside the block, 1% in the partitions and 2% at
the top (partition budgets, IR drop shares). Nothing of it is left to the SoC, so
the SoC's package, bumps and redistribution must deliver the supply at the
bump pins themselves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static drop of ``VDD`` and ``VSS`` in the partition (share 1%), at
       the top (share 2%) and summed over the levels (limit 3%)
     - partition 0.156% (``VDD``) and 0.739% (``VSS``), top 0.507% and
       0.510%, summed 0.663% and 1.249%
     - release 2.1 run record (``make ir-sum``)
   * - Partition and block power on the workload, typical corner
     - partition 97.92 mW, of which 40.40 mW in the SRAMs (10.00 mW from
       the SRAM models and 30.40 mW of the specification's access
       estimates), block 410.10 mW with its four partitions (estimates)
     - release 2.1 run record (``make power-units``)

The drops are taken with the bumps as ideal sources. The SRAM powers come
from the platform's SRAM models and are estimates, well above the
specification's 1.6 and 2.4 mW a macro, so the drops are pessimistic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1,474.56 MHz (678 ps)
     - 100 MHz
     - 20 ps, 8 ps
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - 20 ps, 8 ps

``clk`` must be exactly twelve times the 122.88 MHz sample clock and taken
from the same reference. The block has no sample clock of its own. Its
symbols are released by ``bp_strobe``, which the SoC raises for one ``clk``
cycle once per symbol period, 52,608 cycles for a normal cyclic prefix and
53,376 for a long one. A 273-PRB symbol leaves in 52,416 cycles, only 192
fewer than a normal symbol period (design plan, Rates and throughput), and a
strobe that comes 6 or more cycles before the previous symbol's last ``bp``
beat finds the carrier late, and the strobe's symbol is lost. The strobes keep to
the symbol period of the same reference so that no full-size symbol is late.
Other spacings are allowed, with the outcome given in the interface
specification, Release of symbols. The first beat of a released symbol
leaves 34 cycles after its strobe on every carrier (test plan, Results).

Timing is given with 5% on-chip variation (derates of 0.95 and 1.05 on cell
and net delays) and, on the SRAMs, which have a typical view only, 10%. The
SoC's tree must balance the block's ``clk`` pin against its own registers by
the clock tree path of the top's timing model:

.. list-table:: Clock insertion inside the block, from the pin to the registers (release 2.1 run record)
   :header-rows: 1

   * - Corner
     - ``clk``, early to late (ps)
     - ``pclk``, early to late (ps)
     - ``clk`` pin capacitance (fF)
   * - Slow (SS)
     - 520.1 to 682.5
     - 113.6 to 139.2
     - 13.5
   * - Typical (TT)
     - 392.2 to 502.1
     - 87.1 to 111.6
     - 13.6
   * - Fast (FF)
     - 316.5 to 399.2
     - 72.1 to 95.9
     - 13.9

The figures are the model's values for the rising edge at zero input slew.
The partitions' clock gates stand between their ``clk`` pins and the gated
registers and SRAM clock pins, so they are part of the insertion above and
need nothing from the SoC. Flat timing measures the mean clock arrival at
the top's own registers and at the partitions' registers.

At the slow corner flat timing measured a mean clock arrival of 592.9 ps at
the top's 3,151 own registers of ``clk`` and 562.9 ps at the partitions'
59,340 registers (release 2.1 run record). The top balances the
partitions' clock pins for an insertion of 339.8 ps, 15.7 ps above the
partition's own mean at the slow corner, so that the partitions' registers
are clocked early (partition budgets, Clock insertion delay).

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the block, each through its own synchronizer. The SoC
may therefore drive them from any clock. They are independent: either can be
asserted alone, at any time and in the middle of traffic, and they may be
released in either order. ``clk`` must run while ``rst_n`` is asserted,
because the ports are closed by registers, and ``apb_pready`` falls only at
a ``pclk`` edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` (core)
     - ``lm<c>_ready``, ``wt_ready`` and ``bp_valid`` are low from the first
       ``clk`` edge. The grid and all data in flight are lost, and the status
       flags and counters clear. The weight tables keep their contents. The
       APB side keeps running.
     - ``lm<c>_ready`` stays low until the configuration has been copied
       into the core, at most one crossing period (120 ns). ``wt_ready``
       rises within 16 cycles, and entry beats are discarded until the first
       header. Every carrier is disabled until the first strobe.
   * - ``presetn`` (APB)
     - ``apb_pready`` is low from the first ``pclk`` edge. The core keeps
       running on the configuration it last received.
     - The APB side fetches the core's copy of the configuration, with
       ``apb_pready`` low for at most one crossing period. An access started
       in the first cycle after the release completes after the fetch.

No configuration exchange runs while the APB side is in reset. A core that
leaves reset before ``presetn`` is released therefore keeps ``lm<c>_ready``
low until the APB reset ends and the first exchange lands. The interface
specification, Resets of one domain alone, gives the full behaviour.

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0, which the
functional constraints assume by case analysis. Every ``scan_out`` is then
0.

Port budgets
------------

A budget is the external delay that the block was closed against, from the
SoC's register to the pin (input) or from the pin to the SoC's register
(output). It counts from the mean clock arrival at the registers of the
block's top level (the partitions' registers are not counted), so the SoC's
registers at these ports must be clocked at that arrival within the skew
that its own budget allows. Every minimum delay is
0. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output loaded
with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Functional (ps)
     - Scan shift (ps)
   * - ``lm<c>_valid``, ``lm<c>_data``, ``lm<c>_symbol_*``, ``lm<c>_slot_*``
     - in
     - ``clk``
     - 300
     - 4,000
   * - ``lm<c>_ready``
     - out
     - ``clk``
     - 340
     - 4,000
   * - ``wt_valid``, ``wt_data``, ``wt_header``
     - in
     - ``clk``
     - 270
     - 4,000
   * - ``wt_ready``
     - out
     - ``clk``
     - 340
     - 4,000
   * - ``bp_strobe``, ``bp_strobe_symbol``
     - in
     - ``clk``
     - 300
     - 4,000
   * - ``bp_valid``, ``bp_data``, ``bp_port``, ``bp_bundle``,
       ``bp_symbol_start``, ``bp_symbol_number``
     - out
     - ``clk``
     - 340
     - 4,000
   * - ``scan_en``, ``scan_mode``, ``scan_in[34:0]``
     - in
     - ``clk``
     - 300
     - 4,000
   * - ``scan_out[34:0]``
     - out
     - ``clk``
     - 340
     - 4,000
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``pclk``
     - 4,000
     - 4,000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in[35]``
     - in
     - ``pclk``
     - 300
     - 4,000
   * - ``scan_out[35]``
     - out
     - ``pclk``
     - 340
     - 4,000
   * - ``rst_n``, ``presetn``
     - in
     - none
     - at most 678 to the synchronizer, not timed for hold
     - held at 1

Sign-off times these budgets at the slow and fast corners. Flat timing of
both levels times them again, with the port delays counted from the mean
arrival over the top's own registers as at the top's sign-off (release 2.1
run record).

At the top's sign-off the worst input path meets setup by 4.4 ps at the
slow corner (``wt_valid`` to a beat register of the weight distribution),
and the worst output path by 68.9 ps (a merger output register to
``bp_data[219]``). At the fast corner the inputs meet hold by 10.1 ps
(``bp_strobe_symbol[2]`` to the merger's strobe register) and the outputs
by 49.0 ps (an APB register to ``apb_prdata[19]``). Flat timing gives setup
+4.2 ps on the same input path and hold +6.6 ps, the latter on a scan path
between two of the top's own registers, so no port path is tighter. The
input margin is small because the weight distribution's beat registers are
clocked early. At sign-off the beat register of that path sees the clock
at 560.3 ps against 631.5 ps at the register from which the input delay
counts, and the three hold buffers that the fast corner then needs on the
path (100.5 ps at the slow corner) take the slow corner's room (release 2.1
run record).

Scan
----

The block has 36 scan chains, each in one clock domain. In scan shift both
clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are 1, and both resets
must be held at 1. Each chain joins the inverted output of one scan flop to
the scan input of the next, so a chain inverts at every flop.

.. list-table:: Chains
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops each
   * - ``scan_in[8c+7:8c]``, ``scan_out[8c+7:8c]``
     - 8 in carrier ``c``
     - ``clk``
     - 1,852 or 1,853 (14,817 flops a partition)
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - 3 at the top
     - ``clk``
     - 1,047, 1,047 and 1,048
   * - ``scan_in[35]``, ``scan_out[35]``
     - 1 at the top
     - ``pclk``
     - 329

Inside the partitions ``scan_en`` is the test enable of every clock gate, so
in scan shift the gated registers are clocked at every edge with the rest.
The lengths are those of the final netlists. A shift through every chain
showed each pattern after exactly its length, and every ``scan_out`` then
held 0 for 64 functional cycles (``make check-scan-carrier check-scan-top``,
release 2.1 run record). No ATPG patterns exist for the block.

Views
-----

We build the views of both levels from their final routed databases with
``make views``, into ``build/rgm_carrier/handoff/`` and
``build/llobregat_rgm/handoff/``, and ``make check-views`` holds them to the
databases and netlists that they came from. The hand-off views README in the
flow tells how each view is made and checked. The SoC needs only the top's
views. The partition's are delivered for flat analysis.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``llobregat_rgm``)
   * - GDS
     - ``llobregat_rgm.gds``, the final GDS with the partitions' GDS merged
       in. The SRAMs have no layout in the kit and stay empty cells.
   * - LEF
     - ``llobregat_rgm.lef``, the abstract described under Outline, Pins and
       Supply
   * - Liberty
     - ``llobregat_rgm_slow.lib``, ``_typical.lib`` and ``_fast.lib``, the
       functional mode only
   * - Netlist
     - ``llobregat_rgm.v`` and ``llobregat_rgm.pg.v`` (with supply
       connections), the partition appended as module ``rgm_carrier``. Both
       hold the filler and tap cells.
   * - SPEF
     - ``llobregat_rgm_slow.spef``, ``_typical.spef`` and ``_fast.spef``,
       the partitions as macros. The partition's own SPEF of each corner goes
       under each instance's path.
   * - SDC
     - ``llobregat_rgm.func.CORNER.sdc`` and ``llobregat_rgm.shift.CORNER.sdc``

The SDC stands alone. It reads no other file, and each port delay that our
constraints count from the mean clock arrival is written as a number against
the ideal clock, with the clocks propagated. Because that arrival differs
between corners, the SDC is written once for each mode and corner, and must
be read at its own corner. The functional SDC cuts setup through the
partitions' ``scan_in`` pins with ``-through``, which holds both with the
partition as a macro and on the netlist with the partition as a module.

What the timing views stand for
-------------------------------

The timing views are estimates in these respects:

- The SRAMs have a typical view only, read at every corner with a 10%
  derate, so every path through them, the partitions' timing models and the
  top's model built on them are estimates at the slow and fast corners.
- The platform has one set of extraction rules, so the three SPEF files of
  a level hold the same parasitics and the corners differ in their cells
  only.
- The top's model is built on the partitions' models, not on their
  netlists, so its paths through a partition are that model's arcs.
- The top's timing model leaves out exceptions given with ``-through`` or
  ``-to``, such as its setup cut at the partitions' ``scan_in`` pins, so its
  arcs there can be tighter than the block's own timing.
- The partition's models are written with the scan controls free, so they
  carry the shift arcs (``clk`` to ``scan_out``, the ``scan_in`` and
  ``scan_en`` checks) beside the functional ones, and the SoC's case
  analysis selects the mode.

Open items
----------

Every open item of the block stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Effect on integration
   * - ``top_global_overflow``
     - The top's global route ends 172 tracks over its adjusted capacity on
       165 gcell edges, all with free physical tracks. Detailed routing is
       clean, so this has no effect on the views.
   * - ``mutant_survivors_top``, ``mutant_survivors_carrier``
     - In release 2.1's release run the partition's mutants 2, 5 and 30 and
       the top's mutants 0, 6, 21, 92 and 100 survived the design's own
       bench. Mutants 2 and 6 hold an idle clock-gate enable high (a lane's
       busy gate, a grid bank's write gate), which no port, status or
       register shows. The enable-rule assertions catch both in an extra
       bench, which a release does not count (test plan, Clock gates of
       release 2.0). The others act on entries 5 to 7 of the read side's
       tag queue, which a proof shows never hold a tag. Mutant 92 holds
       entry 5 valid, and a second proof shows that it changes no output
       of the read side when the queue starts at all ones or all zeros, as
       in the mutant check's runs (test plan, Tag queue of release 2.1).
