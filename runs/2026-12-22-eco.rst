ECO of release 1.1: round half to even
======================================

Release 1.1 changes the output formatter's rounding from half up to half to
even (interface specification, Mixing and rounding). The change is a patch
to a copy of the frozen sources (``eco/round_half_even.patch``), and the
layout is a scripted ECO on release 1.0's routed partition
(``flow/rgm_carrier/eco_place.tcl``, ``eco_route.tcl``, ``eco_timing.tcl``).
The top keeps release 1.0's layout and is signed off again with the ECO
partition's views and GDS. The runs were on 2026-12-22 and 2026-12-23, with the tool
versions of ``tools/README.rst``, after release 1.0 had been built again from
its committed files with the release's checksums.

What changed
------------

Only the 120 rounding registers (``u_out_format.rounded``) take new
cones. The stage takes release 1.0's cones out (613 cells, repair buffers
included; 52 cells of those cones stay, since other logic reads them) and
puts in the cones of the patched netlist (579 cells), joined to the
database's own nets of the ``sums`` and ``current_shift`` registers. New
cells are placed with every start cell locked, repaired on global routes,
routed, and repaired again on extracted wires.

The first form of the patch added bit ``r`` of the sum to half less one.
Routed, it missed setup on the rounding registers, because the tie bit came
through a 16-to-1 multiplexer from the shift registers, into the carry-in of
the adder. The shift registers stand near the east edge (x = 124 to 144 um)
and are clocked about 50 ps after the rounding registers. The ``sums``
registers stand in the western pair channel (x = 45 to 71 um), and the
rounding registers at the east edge (x = 74 to 151 um). The select crosses
the partition twice before the carry chain starts. The patch now rounds half
up and clears bit ``r`` of the result on an exact tie, which only an odd
kept value has set. The tie is found beside the adder, so the carry chain is
release 1.0's. Both forms give the same outputs. The bench (eleven runs at
each level, ``ties`` among them) and the model's 57 tests pass on the patched
copy, and the ties tests fail on release 1.0.

Trials
------

Flow figures at the slow corner (setup) and fast corner (hold), in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed, global routes
     - Routed
     - After repair on routed wires
     - Outcome
   * - Tie bit at the carry-in, 441 new cone cells
     - -15.6
     - -17.6 (rounding registers)
     - -10.5, start nets held
     - missed
   * - Same, synthesis with 100 ps more setup uncertainty (cone 496 ps in
       place of 572 ps, 480 cells)
     - -36.6
     - -39.2
     - -37.3
     - worse, dropped
   * - Tie clears bit ``r`` after the adder, 579 cells
     - -3.1
     - -63.3 (corner-turn path of start cells)
     - not run
     - first route call left 1,919 violations
   * - Same, placement without the decode's wide nets
     - +3.3
     - -53.3 (corner-turn), -12.9 (rounding)
     - -53.3, start nets held
     - missed
   * - Same, repair may buffer any net
     - +3.3
     - -53.3
     - +0.2 setup, +3.9 hold
     - the partition's view gave the top a minimum period of 678.2 ps
   * - Same, repair aims at 10 ps of setup margin
     - +3.3
     - -53.3
     - +8.9 setup, +3.9 hold
     - kept, minimum period 669.2 ps

The first placement repaired with start cells placed but not locked, and the
repair's legalisation shifted 9 start cells by one or more sites; the start
cells are now locked from the first legalisation to the last. The third
trial placed each new cell at the mean of the cells it connects to, and the
shift's decode reaches every bit of every cone, so the cones collapsed onto
one spot: 580 of the 1,149 new cells in one 20 um square. Nets of more than
8 pins are now left out of the mean. The detailed router still moves
neighbouring nets around the new cells. One net between start cells of the
corner turn, driven by a BUFx3, took 261 ps, so the repair on routed wires
may buffer any net, while each start cell keeps its place and size. At
+0.2 ps the partition passed its own whole run, but its slow timing view took
the clock's minimum period from the worst path inside (678.2 ps), and the
top's slack check failed on it by 0.2 ps at all four partition clock pins.
The repair now aims at a margin of 10 ps:

.. code-block:: text

   eco: 82259 start cells held, 1162 cells of the ECO
   eco: setup repair call 1, worst slack 10.0 ps
   eco: 644 nets lose their wires
   eco: the route leaves 0 violations
   eco: 0 router violations after fill

Worst paths before and after
----------------------------

Release 1.0's routed partition, timed at the start of the stage, and the
ECO's final database, flow extraction, slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0
     - Release 1.1
   * - Worst of the partition
     - +12.0, ``u_corner_turn.g_select[5].pick`` to ``candidate``
     - +8.9, ``u_out_format.current_shift[2]`` to ``rounded[0][15]``
   * - Worst into ``u_out_format.rounded``, from ``current_shift``
     - +52.9
     - +8.9
   * - Hold, fast corner
     - +5.3
     - +3.9

Before the last repair, the worst path of release 1.1 was a corner-turn path
of start cells through three BUFx3 stages of release 1.0, on nets that the
router had led round the new cells (150.9 ps on one of them)::

   rebuffer5017/Y   (BUFx3_ASAP7_75t_L)    44.5   457.0
   rebuffer5019/Y   (BUFx3_ASAP7_75t_SL)   56.4   513.4
   rebuffer5018/Y   (BUFx3_ASAP7_75t_R)   150.9   664.4
   rebuffer16320/Y  (BUFx3_ASAP7_75t_SL)   65.3   729.7
   ...
                                           0.2   slack (MET)

Sign-off
--------

Partition, ``signoff run signoff/rgm_carrier_eco.toml --record`` (about 45
minutes, beside the clean-clone CI run)::

   PASS  frozen       7 of 7 items passed, 441 s
           note: placement: frozen.except allows 613 changes
   PASS  slack        36 of 36 items passed, 487 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.018206 hold_slack_ns=0.004413 ...
   SIGNOFF PASS rgm_carrier_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Release 1.1
   * - Setup, slow corner
     - +18.6 ps
     - +18.2 ps
   * - Hold, fast corner
     - +4.2 ps
     - +4.4 ps
   * - Cells placed
     - 75,649
     - 76,270
   * - Synthesized cells
     - 62,317
     - 64,491 (only the cones are used)
   * - Power, typical corner, workload
     - 235.2 mW
     - 235.6 mW
   * - IR drop, worst rail
     - 0.672%
     - 0.673%

On the patched copy the design's own bench catches every mutant of the
draw (all and control), and covers 99.5% of lines and of branches.

The frozen figures of the partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 1,234
     - at most 1,500
   * - ``cells_removed``
     - 613
     - listed under ``except``
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 7,221
     -

Ports, pins, pin order, outline and clock tree are release 1.0's. The
abstract is the same file byte for byte, and the top's GDS merge holds to
that (``make eco-top-gds``).

Top, ``signoff run signoff/llobregat_rgm_eco.toml --record``, with the ECO
partition's views, power and GDS, release 1.0's netlist and DEF, and the
top's GDS merged again (``make eco-top eco-top-gds``)::

   OPEN  frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        39 of 39 items passed, 97 s
   PASS  power        4 of 4 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 869 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2079 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=959.85 ... setup_slack_ns=0.002549 hold_slack_ns=0.006481 ...
   SIGNOFF OPEN llobregat_rgm_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Release 1.1
   * - Setup, slow corner
     - +2.8 ps
     - +2.5 ps
   * - Hold, fast corner
     - +6.5 ps
     - +6.5 ps
   * - Power, typical corner, workload, with the four partitions
     - 958.4 mW
     - 959.9 mW
   * - IR drop, VDD and VSS
     - 0.580% and 0.615%
     - 0.580% and 0.615%

The frozen check is open. Sign-off stops it because the final DEF equals the
start byte for byte, which is what release 1.1 asks of the top, so it stands
in ``signoff/pending`` with a ``tool:`` row, and ``make check-eco-top``
(the DEF and netlist are release 1.0's) passes in its place. A DEF with one
cell moved by a site fails that check.

The partition's timing views change only slightly at the outputs. The clock
to ``beam_valid`` arc at the slow corner grew by 0.17 ps (425.95 to 426.12 ps
at the smallest load and slew), and the top's worst path, from a partition
output to a merger station register, lost 0.3 ps (+2.8 ps in release 1.0's
release run):

.. code-block:: text

   Startpoint: u_carrier1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_merger.g_carrier[1].station_beat[70]$_DFFE_PP_
      0.2118 ^ u_carrier1/clk (rgm_carrier)
      0.6895 ^ u_carrier1/beam_valid (rgm_carrier)
      0.7487 ^ u_merger._3742_/Y (AND2x4_ASAP7_75t_R)
      ...
      1.1350 v u_merger.g_carrier[1].station_beat[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      0.0025   slack (MET)

Own checks on the ECO
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-equiv ECO_NETLIST=final``
     - the ECO's final netlist is equivalent to the patched RTL
   * - ``make check-route-eco``
     - +8.9 ps setup, +3.9 ps hold, 0 router violations
   * - ``make check-eco-removed``, ``make check-eco-top``
     - 613 removed cells match the frozen exceptions; the top's DEF and
       netlist are release 1.0's
   * - ``make eco-check-scan``
     - 8 partition chains and 36 top chains shift
   * - ``make eco-check-latency-final``
     - input 2, output 3 and strobe 3 cycles on all four carriers
   * - ``make eco-handoff eco-check-views``
     - every view reads, and every check of the views passes with 0 faults
   * - ``make eco-flat-timing``
     - setup +9.2 ps (func, SS), hold +4.8 ps (FF), against +9.5 and +4.2 ps
       in release 1.0
   * - ``make eco-ir-sum``
     - 1.252% (VDD) and 0.962% (VSS) summed over the levels, within 3%

A clean clone of ``b8f24cb`` passed ``.ci/run`` in 29 minutes 46 seconds,
beside the partition's whole run, and one of ``8335afc`` (the ECO as signed
off above) in 27 minutes 53 seconds, beside the top's. The ECO's layout
(synthesis of the patched copy, the three stages and GDS) runs beside the
top's layout, with the stages taking 45 s, 270 s and 36 s in the first.

In the second clean clone, release 1.0's final DEF and netlist of both
levels came out with the checksums of the release run record, and the ECO's
final DEF and netlist equal those of the runs above:

.. code-block:: text

   556d0a8b39ede114bf68e88d7d42b8068cf3b74937ab5c1176e6ecdc66242515  build/eco/rgm_carrier/final.def
   f1a96900649eb6109f674e8ecf69a2b7168f2013143d05e5803c01c1371656fa  build/eco/rgm_carrier/final.v


Not run or open
---------------

- Release 1.1 has no release run yet (``make signoff SIGNOFF_FLAGS=--release``
  on a clean checkout). The two whole runs above ran with ``--record`` on
  the build folder of the trials, and ``make signoff`` has not run as a
  whole with the ECO in it.
- The top's whole run says SIGNOFF OPEN, not PASS, because of the frozen
  check's ``tool:`` row.
- The top's frozen check is open with a ``tool:`` row in ``signoff/pending``:
  sign-off refuses a start that equals the final layout, and the top of
  release 1.1 is release 1.0's layout byte for byte. ``make check-eco-top``
  stands in.
  Later, on 2026-12-23, the check's start became release 1.0's top rebuilt
  as an OpenROAD database (``make eco-top-start``); the check then passed and
  the row was removed, and release 1.1 had its release run (release 1.1 run
  record).
- The router changed the routes of 7,221 nets, most of them start nets
  around the new cells. Only timing and the checks of the whole run judge
  them.
