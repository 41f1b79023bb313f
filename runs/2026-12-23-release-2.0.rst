Release 2.0: make signoff from a clean checkout
===============================================

Commit ``ad38a3e``. A clean clone of it, with no build folder and an empty
home folder, ran::

   make signoff SIGNOFF_FLAGS=--release

from 14:19 to 15:31 UTC on 2026-12-23 (72 minutes, 15 cores, 47 GB). It
synthesized both levels, took the partition and then the top to GDS (every
layout stage at 4 threads), ran the sign-off command's release run on the
partition beside the top's layout and then on the top, and every own check.
It ended ``21 passed, 0 failed``. Memory was sampled every 20 s only from
15:10 on, during the top's whole run: at most 17.1 GB in use.

A release run compares its figures with ``runs/signoff.csv`` and cannot
write it. That file holds the figures of release 2.0's whole runs with
``--record`` (power run record); the record check passed at both levels
(15 and 16 figures), so the figures of this run equal them.

Verdicts
--------

Partition (``signoff run signoff/rgm_carrier.toml --release``, 14:34 to
14:58)::

   PASS  slack        36 of 36 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 455 s
   PASS  drc          3 of 3 items passed, 855 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  power        3 of 3 items passed, 1298 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=58999 die_area_um2=30043 core_area_um2=29282 cell_area_um2=12125 wire_length_um=7.9073e+05 power_mw=97.462 period_ns=0.678 setup_slack_ns=0.017259 hold_slack_ns=0.003728 timed_endpoints=62676 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rgm_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/llobregat_rgm.toml --release``, 14:58 to
15:30)::

   PASS  slack        39 of 39 items passed, 92 s
   PASS  power        4 of 4 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  routing      6 of 6 items passed, 924 s
   PASS  lvs          7 of 7 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1947 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=10492 die_area_um2=1.3593e+05 core_area_um2=1.3593e+05 cell_area_um2=2735.5 wire_length_um=3.193e+05 power_mw=407.93 period_ns=0.678 setup_slack_ns=0.00184 hold_slack_ns=0.007097 timed_endpoints=16080 exceptions=17 excepted_endpoints=1438 max_delays_ns=0.678
   SIGNOFF PASS llobregat_rgm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants, by the design's own bench, which is what binds at a release: the
partition 29 of 30 (mutant 2, a lane's busy gate enable held high,
survives) and 20 of 20 in control logic; the top 29 of 30 (mutant 6, a grid
bank's write gate enable held high, survives; mutant 19, a weight table's
chip enable held high, was set aside by the sign-off command's rule for a
change to a RAM's idle pin) and 20 of 20 in control logic. Both stay
listed in ``signoff/pending``.

Goals: partition ``power_mw`` 97.462 (at most 105) and die 30,043 um2 (at
most 30,642); block ``power_mw`` 407.93 (at most 440) and die 135,932 um2
(at most 137,942). The SRAM power rests on the platform's SRAM models and
the specification's access estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis
     - partition 58,999 cells, SLVT 5.9%; top 10,492 cells, SLVT 0.7%
   * - Partition layout (854 s), top layout (259 s)
     - partition flow +5.8 ps setup (SS), +5.2 ps hold (FF), 0 router
       violations; top flow +8.9 ps and +8.3 ps, 0 router violations
   * - Reset, latency, idle-enable, SLVT and layout checks
     - pass; the idle-enable check finds no port or status difference with
       a table's chip enable or a lane's gate enable held high
   * - Equivalence of both final netlists with the RTL
     - proved at both levels
   * - Top supply sources
     - equal to ``signoff/llobregat_rgm.sources.toml``
   * - Scan shift
     - 8 partition chains and 36 top chains shift
   * - Latency on the final netlists
     - 2 cycles in, 3 out, 3 for the strobe, on all four carriers
   * - Bus plan, route checks
     - pass; 0 router violations at both levels
   * - Flat timing
     - func SS setup +1.6 ps, FF hold +3.7 ps; shift SS +84.8 ps, FF
       +3.7 ps; met
   * - IR sum
     - ``VDD`` 0.231% + 0.575% = 0.805%, ``VSS`` 0.202% + 0.542% = 0.745%,
       within 3%
   * - Power by unit, gate paths
     - as in the power run record; every clock-gate kind has a timed enable
   * - Hand-off views of both levels
     - built from the final databases, 0 faults in every view check

Checksums
---------

The clone's final DEF and netlist equal those of the development build of
the same sources, byte for byte (sha256): partition ``e0dba6a842feebd5…``
and ``7cab68e7676f86e4…``, top ``5ef7b5005b93f1cd…`` and
``94be40a8aaf28239…``.

Not run or not judged
---------------------

- The DRC deck ran on sign-off's drawn windows only, and markers in the
  rules that stock blocks break too are not judged (sign-off's notes).
- The SRAMs have typical timing views and no layout: timing through them,
  power and IR drop are estimates.
- The enable-rule assertions run in an extra bench, which a release does
  not count; the three enable-high mutants above stay open.
- The top's setup margin (+1.8 ps) and the partition's hold margin (+3.7
  ps) are below release 1.1's (+2.5 and +4.4 ps); power run record.
