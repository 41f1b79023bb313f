Release 1.1: make signoff from a clean checkout
===============================================

Commit ``75c6bf2``. A clean clone of it, with no build folder, ran::

   make signoff SIGNOFF_FLAGS=--release

from 02:00 to 03:53 UTC on 2026-12-23 (1 hour 53 minutes, 15 cores, 47 GB).
The run synthesized both levels of release 1.0, took the partition and then
the top to GDS (every layout stage at 4 threads), and ran release 1.1's ECO
on release 1.0's routed partition beside the top's layout: the ECO's
synthesis, cone insertion, placement, incremental route, timing repair,
fill, GDS and views, then the top of release 1.1 (release 1.0's top layout
with the ECO partition's views and GDS). It ran the sign-off command's
release run on the two configurations of each release, one at a time
(partition 1.0 from 02:08 to 02:30, partition 1.1 to 02:53, top 1.0 to
03:20, top 1.1 to 03:52), and every own check of both releases. It ended
``31 passed, 0 failed``. Memory in use, sampled every 20 s, peaked at 35.1
GB (02:13, the partition's whole run beside the ECO's layout and the top's
layout).

A release run compares its figures with ``runs/signoff.csv`` and cannot
write it. That record holds the figures of the ECO's whole runs with
``--record`` (ECO run record); the record check passed at both levels, so
the figures of this run equal them.

Checksums
---------

The clone's final DEF and netlist of release 1.0 equal the release 1.0
checksums at both levels (release 1.0 run record, Release 1.0 databases),
and those of the ECO equal the ECO build's (ECO run record). The top of
release 1.1 keeps release 1.0's DEF byte for byte and links release 1.0's
netlist:

.. code-block:: text

   97a00a10f1c1c420a60d101059c7a3fa34ad61d94f818731de5f6218f20c4992  build/rgm_carrier/final.def
   90c9ed2393c50524ea24782e4e01b3e80a64b3f321e7d18934269c4ba31936fe  build/rgm_carrier/final.v
   937262900b80a4bbc85c7e99b64d77f78e9a0be1e332224672844f88161fa563  build/llobregat_rgm/final.def
   a6c319d78418bd3a16a1a7b3ad5ce1699d4283e6b5abdf3fbaade9d66f561113  build/llobregat_rgm/final.v
   556d0a8b39ede114bf68e88d7d42b8068cf3b74937ab5c1176e6ecdc66242515  build/eco/rgm_carrier/final.def
   f1a96900649eb6109f674e8ecf69a2b7168f2013143d05e5803c01c1371656fa  build/eco/rgm_carrier/final.v
   937262900b80a4bbc85c7e99b64d77f78e9a0be1e332224672844f88161fa563  build/eco/llobregat_rgm/final.def

Verdicts of release 1.1
-----------------------

Partition, ``signoff run signoff/rgm_carrier_eco.toml --release`` (23
minutes)::

   PASS  mutants      2 of 2 items passed, 275 s
   PASS  frozen       7 of 7 items passed, 369 s
           note: placement: frozen.except allows 613 changes
   PASS  slack        36 of 36 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 484 s
   PASS  drc          3 of 3 items passed, 882 s
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 955 s
   PASS  power        3 of 3 items passed, 1222 s
   PASS  ir           2 of 2 items passed, 1365 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=64491 die_area_um2=30642 core_area_um2=29874 cell_area_um2=12167 wire_length_um=7.4672e+05 power_mw=235.59 period_ns=0.678 setup_slack_ns=0.018206 hold_slack_ns=0.004413 timed_endpoints=62408 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rgm_carrier_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top, ``signoff run signoff/llobregat_rgm_eco.toml --release`` (32
minutes)::

   PASS  slack        39 of 39 items passed, 75 s
           note: timed by the project's Liberty views as given, not flat: rgm_carrier
   PASS  frozen       6 of 6 items passed, 118 s
   PASS  power        4 of 4 items passed, 230 s
           note: each rgm_carrier counts with the 235.6 mW of its own run
   PASS  ir           2 of 2 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 786 s
           note: survivor 18 (all): build/eco/src/rtl/rgm_weight_ram.sv:11: u_carrier2.u_weight_store.u_table1.enable stuck at 1 at pin ce_in of u_carrier2.u_weight_store.u_table1.u_ram
           note: survivor 19 (all): build/eco/src/rtl/rgm_clock_gate.sv:9: u_carrier0.g_lane[0].u_lane.u_clock_gate.enable stuck at 1 at pin ENA of u_carrier0.g_lane[0].u_lane.u_clock_gate.u_icg
   PASS  routing      6 of 6 items passed, 841 s
   PASS  lvs          7 of 7 items passed, 967 s
           note: traced to their pins, and not checked inside: rgm_carrier
   PASS  drc          3 of 3 items passed, 1802 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=10492 die_area_um2=1.3794e+05 core_area_um2=1.3794e+05 cell_area_um2=2574.2 wire_length_um=3.0601e+05 power_mw=959.85 period_ns=0.678 setup_slack_ns=0.002549 hold_slack_ns=0.006481 timed_endpoints=16080 exceptions=17 excepted_endpoints=1438 max_delays_ns=0.678
   SIGNOFF PASS llobregat_rgm_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every other check of both runs passed as well (lock, size, structure,
placement, design, crossings, rtl, equiv, bench, parasitics, electrical,
corners, coverage, grid, macros, gatesim, clocks, constrained, exceptions,
sdc, goals). The bench check passed 14 of 14 items at the partition and 15
of 15 at the top, over the patched copy's eleven runs, the ties test among
them; coverage reached 99.5% of lines and branches at the partition and
99.7% and 99.4% at the top.

Frozen figures (each run's report):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - Partition (at most 1,500 added, none moved)
     - 1,234
     - 613
     - 0
     - 0
     - 7,221
   * - Top (netlist, placement, clock tree, base layers, pins, outline kept)
     - 0
     - 0
     - 0
     - 0
     - 0

The top's frozen check starts from release 1.0's top as an OpenROAD
database that ``make eco-top-start`` rebuilds from release 1.0's final DEF
and partition abstract. The ECO's first whole run at the top (ECO run
record) had release 1.0's DEF as the start, which the check refused as the
final layout itself, and that run said SIGNOFF OPEN on a ``tool:`` row; the
row is gone from ``signoff/pending``.

The mutants check passed at the top with 28 of the 30 drawn mutants caught
(93.3%) and 20 of 20 in control logic. A release counts the design's own
bench alone, which leaves mutants 18 and 19 as survivors; the enable-rule
assertions that catch both (interface specification, Enable rules;
``tb/rgm_enable_rules.sv``) run only in the extra bench, which a release
does not count. They stay in ``signoff/pending``.

Top of release 1.1 with ``--record``
------------------------------------

The ECO's whole run of the top with ``--record`` (ECO run record) had said
SIGNOFF OPEN on the frozen check's ``tool:`` row. With the new start it ran
again after the release run, on the build folder of the trials, whose final
DEF and netlist of both levels have the checksums above (04:34 to 05:02 UTC,
28 minutes)::

   PASS  frozen       6 of 6 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 707 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_subcarrier=16 synth_cells=10492 die_area_um2=1.3794e+05 core_area_um2=1.3794e+05 cell_area_um2=2574.2 wire_length_um=3.0601e+05 power_mw=959.85 period_ns=0.678 setup_slack_ns=0.002549 hold_slack_ns=0.006481 timed_endpoints=16080 exceptions=17 excepted_endpoints=1438 max_delays_ns=0.678
   SIGNOFF PASS llobregat_rgm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures it wrote equal those already in ``runs/signoff.csv``, which is
unchanged. With the extra bench counted, that run caught all 30 drawn
mutants, 18 and 19 among them.

Verdicts of release 1.0 in the same run
---------------------------------------

Release 1.0 was built again and signed off again with its own
configurations, as ``make signoff`` does::

   SIGNOFF PASS rgm_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS llobregat_rgm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal release 1.0's release run (partition setup +18.6 ps SS,
hold +4.2 ps FF, 235.22 mW; top setup +2.8 ps, hold +6.5 ps, 958.36 mW).

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0
     - Release 1.1
   * - Synthesis
     - partition 62,317 cells and 18 macros, SLVT 5.4%; top 10,492 cells
     - patched partition 64,491 cells and 18 macros (LVT 36.3%, RVT 58.3%,
       SLVT 5.4%); top unchanged
   * - Layout
     - partition (8 minutes): flow setup +12.0 ps (SS), hold +13.0 ps (SS)
       and +5.3 ps (FF), 0 router violations, floorplan check passed; top
       (4 minutes): channels 7.776 um, spine 16.248 um, floorplan check
       passed
     - partition ECO: 120 registers and 579 cone cells brought in, flow
       setup +8.9 ps (SS), hold +13.0 ps (SS) and +3.9 ps (FF), 0 router
       violations (``make check-route-eco``); the 613 removed cells match
       ``signoff/rgm_carrier_eco.removed.toml``; top: DEF equal to release
       1.0's and abstract equal to release 1.0's (``make check-eco-top``)
   * - Equivalence of the final netlists with the RTL
     - EQUIVALENT at both levels (scan outputs left out)
     - partition EQUIVALENT with the patched RTL; the top's netlist is
       release 1.0's
   * - Scan shift
     - partition 8 chains of 1,850 to 1,851 flops, top 36 chains of 329 to
       1,851; each shifted its pattern in exactly its length
     - the same on the ECO netlists
   * - Latency on the final netlists
     - input 2, output 3 and strobe 3 cycles on all four carriers
     - the same
   * - Flat timing (both whole runs' parasitics)
     - func SS setup +9.5 ps, func FF hold +4.2 ps, shift SS setup +107.8
       ps, shift FF hold +4.2 ps; nothing unannotated or unconstrained
     - func SS setup +9.2 ps, func FF hold +4.8 ps, shift SS setup +107.8
       ps, shift FF hold +4.8 ps; nothing unannotated or unconstrained
   * - IR drop summed over the levels
     - VDD 0.672% + 0.580% = 1.252%, VSS 0.347% + 0.615% = 0.962%
     - the same sums (partition 0.672% and 0.347%, top 0.580% and 0.615%)
   * - Hand-off views and their checks
     - every view of both levels built and checked, 0 faults
     - every view of both levels built from the ECO databases and
       checked, 0 faults
   * - Reset, latency, idle-enable, SLVT and layout checks; top supply
       sources; bus plan; route checks
     - passed
     - route check passed (above)

What was not run, and what stays open
-------------------------------------

- The DRC deck ran on the windows that sign-off draws: 64 of the
  partition's 320 and 284 of the top's 1,419. Other draws (``--seed``) were
  not run.
- The SRAMs have typical timing views and no layout. Timing through them,
  their power (167.7 mW of the partition's 235.6 mW) and the IR drop are
  estimates.
- ``signoff/pending`` holds two items of the project's own, neither a
  sign-off check: the top's global overflow (40 tracks, release 1.0's
  layout, unchanged) and the top's mutants 18 and 19 above.
- The rtl check rests 1,168 of its 47,142 compare points at the partition
  on 20,000 random cycles (a note of the check); equiv proved the final
  netlist against the synthesized patched RTL, and ``make eco-equiv
  ECO_NETLIST=final`` proved it against the patched RTL.
- ``make signoff`` does not run CI's reference-model checks, test-case
  regeneration, the ECO's model tests and the ties test on release 1.0.
  CI ran them on ``e1d8feb``; the commits from there to the release change
  the top's frozen start, ``scripts/signoff.sh`` and documents only.
- The top's sign-off setup margin is 2.5 ps (SS) on the partition output
  to merger station path (ECO run record), 0.3 ps less than release 1.0's.
