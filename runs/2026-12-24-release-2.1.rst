Release 2.1: make signoff from a clean checkout
===============================================

Commit ``1a303ac``. A clean clone of it, with no build folder and an empty
home folder, ran::

   make signoff SIGNOFF_FLAGS=--release

from 02:13 to 03:17 UTC on 2026-12-24 (63 minutes, 15 cores, 47 GB). It
synthesized both levels, took the partition and then the top to GDS (every
layout stage at its pinned thread count), ran the sign-off command's
release run on the partition beside the top's layout and then on the top,
and every own check. It ended ``21 passed, 0 failed``. A mutant check of the
top on the development build ran beside it.

An earlier release run of commit ``3df0c86`` was stopped after its own
checks: ``make check-top-sources`` failed, because the committed supply
sources still held the bump feed points of release 2.0's die, and the top's
IR check would have used them. Commit ``1a303ac`` copies the grid stage's
feed points (``make top-sources``) and changes nothing else.

The record check compares the run's figures with ``runs/signoff.csv``,
which holds release 2.1's whole runs with ``--record`` (release order run
record). It passed at both levels (15 and 16 figures).

Verdicts
--------

Partition (``signoff run signoff/rgm_carrier.toml --release``)::

   PASS  slack        36 of 36 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 652 s
   PASS  drc          3 of 3 items passed, 858 s
   PASS  power        3 of 3 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=60296 die_area_um2=30159 core_area_um2=29386 cell_area_um2=12091 wire_length_um=7.8692e+05 power_mw=97.925 period_ns=0.678 setup_slack_ns=0.018638 hold_slack_ns=0.004873 timed_endpoints=62724 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rgm_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/llobregat_rgm.toml --release``)::

   PASS  slack        39 of 39 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 819 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  lvs          7 of 7 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=10492 die_area_um2=1.3632e+05 core_area_um2=1.3632e+05 cell_area_um2=2742 wire_length_um=3.1979e+05 power_mw=410.1 period_ns=0.678 setup_slack_ns=0.004394 hold_slack_ns=0.00655 timed_endpoints=16080 exceptions=17 excepted_endpoints=1438 max_delays_ns=0.678
   SIGNOFF PASS llobregat_rgm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants, by the design's own bench at commit ``1a303ac`` (cases 1 to 7 of
``release_order``), which is what binds at a release:

- Partition: 27 of 30 caught, 20 of 20 in control logic. Mutant 2 (lane 2's
  busy gate enable held high) is caught by the enable-rule assertions of the
  extra bench alone, as in release 2.0. Mutants 5 and 30 sit in the tag
  queue and change only entries that are never valid (test plan, Tag queue
  of release 2.1).
- Top: 27 of 30 caught, 18 of 20 in control logic; mutant 19 was set aside
  by the sign-off command's rule for a RAM's idle pins. Mutant 6 (a grid
  bank's write gate enable held high) is caught by the enable-rule
  assertions alone, as in release 2.0. Mutants 0, 21, 92 and 100 sit in the
  tag queue of one partition (test plan, Tag queue of release 2.1).

Goals: partition ``power_mw`` 97.925 (at most 105) and die 30,159 um2 (at
most 30,642); block ``power_mw`` 410.1 (at most 440) and die 136,317 um2 (at
most 137,942). The SRAM power rests on the platform's SRAM models and the
specification's access estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis
     - partition 60,296 cells and 18 macros, SLVT 12.6%; top 10,492 cells,
       SLVT 0.7%
   * - Partition layout (362 s), top layout (205 s)
     - partition flow +13.1 ps setup (SS), +10.0 ps hold (FF), 0 router
       violations; top flow +4.9 ps and +6.2 ps, 0 router violations
   * - Reset, latency, idle-enable, SLVT and layout checks
     - pass; every control output known from cycle 16 after reset
   * - Equivalence, final netlists against RTL
     - both levels equivalent (scan outputs left out)
   * - Top supply sources
     - the committed feed points match the grid stage's
   * - Scan shift
     - 8 partition chains of 1,852 to 1,853 flops and 36 top chains of 329
       to 1,853, each shows its pattern after exactly its length
   * - Latency on the final netlists
     - 2 cycles in, 3 out, strobe 3, on every carrier
   * - Route checks
     - no negative slack and no router violation at either level
   * - Flat timing
     - func: setup +4.2 ps (SS), hold +6.6 ps (FF); shift: +108.5 ps and
       +6.6 ps; 0 unannotated, 0 unconstrained
   * - IR drop summed over the levels (limit 3%)
     - ``VDD`` 0.663% (partition 0.156%, top 0.507%), ``VSS`` 1.249%
       (partition 0.739%, top 0.510%)
   * - Power by unit
     - partition 97.92 mW, of which the read control 0.79 mW (1,875 cells);
       block 410.10 mW
   * - Gate enable paths
     - worst setup +68.4 ps (bank write gates, SS), worst hold +54.5 ps (bank
       write gates, FF)
   * - Hand-off views
     - built from the final databases of both levels, 0 faults in every
       check

Databases
---------

The final DEF and netlist of both levels are equal byte for byte to those
of the development build of the whole runs (release order run record),
sha256:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``rgm_carrier`` final DEF
     - ``a7e69bff861ec5117e716c15a370126bfe9c82fa3ad175dcc285fde04b00b084``
   * - ``rgm_carrier`` final netlist
     - ``f91036c7888c051d323e06e0b407d70e540987d0dcf3ae7c3a12b1eee216c3f9``
   * - ``llobregat_rgm`` final DEF
     - ``4f2f991d81ab631014bb7414f6bef6a4e0b93a2e0d719347c7bc8594d5339692``
   * - ``llobregat_rgm`` final netlist
     - ``ffcc4720f44d1694dbf195d52cf380d16e35e03a9f2c64125bbf2580f8871826``

Not run
-------

- The reference model's checks and early sign-off are CI steps, not part of
  ``make signoff``.
- The DRC deck ran on the windows that the sign-off command draws (64 of the
  partition's 320 and 284 of the top's 1,419).
- Memory was not sampled.
- The partition's static ``VSS`` drop rose from 0.202% (release 2.0) to
  0.739% while its ``VDD`` drop fell from 0.231% to 0.156%. Both are within
  the partition's 1% share. The cause was found afterwards, with
  ``signoff run signoff/rgm_carrier.toml --only power,ir`` on the same
  partition database (2026-12-24, PASS, the same 0.73857% at
  ``g_lane[2].u_lane.ii_low[20]``, x = 9.153 um, y = 142.02 um). Every pin
  above 4 mV lies on the ``VSS`` rail at y = 142.02 um, between x = 1.1 and
  13.8 um. The power-grid step warned for that rail (PDN-0257): it runs
  12 nm above the top halo edge of the two weight tables and has no via up
  over their width, so it is fed along M1 and M2 from the channel between
  the tables, 21 um away. The drop along it falls from 5.17 mV at the west
  end to 0.64 mV in the channel. Release 2.1's taller outline moved the
  tables, which stand at the core's middle height, against the rows (design
  plan, Static IR drop).
