Release 1.0: make signoff from a clean checkout
===============================================

Commit ``8b04acf``. A clean clone of it, with no build
folder, ran::

   make signoff SIGNOFF_FLAGS=--release

from 02:18 to 04:53 UTC on 2026-12-22 (2 hours 35 minutes, 15 cores). The
run synthesized both levels, took the partition and then the top to GDS
(every layout stage at 4 threads), ran the sign-off command's release run on
each level, the partition's beside the top's layout, and every own check.
It ended ``19 passed, 0 failed``. The sign-off command's release bars are
its whole run with nothing open: a release run compares its figures with
``runs/signoff.csv`` and cannot write it, so that record is the one written
by the closure work's whole runs (closure run record).

The clone's final DEF and Verilog of both levels are equal byte for byte to
those of the closure build (MD5 ``03af6709...`` and ``12a09d4c...`` for the
partition, ``86362090...`` and ``3002242a...`` for the top); the GDS files
differ only in their time stamps.

Verdicts
--------

Partition, ``signoff run signoff/rgm_carrier.toml --release`` (57 minutes,
beside the top's layout)::

   PASS  slack        36 of 36 items passed, 1031 s
   PASS  lvs          7 of 7 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 2469 s
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 2884 s
   PASS  power        3 of 3 items passed, 3210 s
   PASS  ir           2 of 2 items passed, 3439 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=62317 die_area_um2=30642 core_area_um2=29874 cell_area_um2=12101 wire_length_um=7.3941e+05 power_mw=235.22 period_ns=0.678 setup_slack_ns=0.018581 hold_slack_ns=0.004193 timed_endpoints=62408 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rgm_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/llobregat_rgm.toml --release`` (76 minutes)::

   PASS  slack        39 of 39 items passed, 195 s
   PASS  power        4 of 4 items passed, 545 s
           note: each rgm_carrier counts with the 235.2 mW of its own run
   PASS  mutants      2 of 2 items passed, 1347 s
           note: survivor 18 (all): rtl/rgm_weight_ram.sv:11: u_carrier2.u_weight_store.u_table1.enable stuck at 1 at pin ce_in of u_carrier2.u_weight_store.u_table1.u_ram
           note: survivor 19 (all): rtl/rgm_clock_gate.sv:9: u_carrier0.g_lane[0].u_lane.u_clock_gate.enable stuck at 1 at pin ENA of u_carrier0.g_lane[0].u_lane.u_clock_gate.u_icg
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  routing      6 of 6 items passed, 1926 s
   PASS  lvs          7 of 7 items passed, 2229 s
   PASS  drc          3 of 3 items passed, 4543 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=10492 die_area_um2=1.3794e+05 core_area_um2=1.3794e+05 cell_area_um2=2574.2 wire_length_um=3.0601e+05 power_mw=958.36 period_ns=0.678 setup_slack_ns=0.002775 hold_slack_ns=0.006481 timed_endpoints=16080 exceptions=17 excepted_endpoints=1438 max_delays_ns=0.678
   SIGNOFF PASS llobregat_rgm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of both runs passed as well (lock, size, structure,
placement, design, crossings, rtl, equiv, bench, parasitics, electrical,
corners, coverage, grid, macros, gatesim, clocks, constrained, exceptions,
sdc, goals).

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis
     - partition 62,317 cells and 18 macros, SLVT 5.4%; top 10,492 cells and
       4 partitions, SLVT 0.7%
   * - Partition layout (19 minutes)
     - flow setup +12.0 ps (SS), hold +13.0 ps (SS) and +5.3 ps (FF), 0
       router violations; floorplan check passed (62.02% at placement
       start, M6 crossings 187/507/477/200 over the four columns)
   * - Top layout (12 minutes)
     - flow setup +2.2 ps (SS), hold +26.7 ps (SS) and +6.6 ps (FF), 0
       router violations, 40 tracks of global overflow over the adjusted
       capacity; floorplan check passed (channels 7.776 um, spine 16.248
       um)
   * - Reset, latency, idle-enable, SLVT and layout checks
     - passed (every control output known from cycle 16 after reset; input
       2, output 3 and strobe 3 cycles on all four carriers; no port or
       status differs with either idle enable forced high)
   * - Equivalence of the final netlists with the RTL
     - EQUIVALENT at both levels (scan outputs left out)
   * - Top supply sources
     - the sign-off sources equal the grid stage's feed points
   * - Scan shift
     - partition 8 chains of 1,850 to 1,851 flops, top 36 chains of 329 to
       1,851; every chain shifted its pattern in exactly its length, and
       every ``scan_out`` held 0 for 64 functional cycles
   * - Latency on the final netlists
     - input 2, output 3 and strobe 3 cycles on all four carriers
   * - Bus plan
     - 16 buses, 15,978 nets, from the final routed top
   * - Route checks
     - passed at both levels
   * - Flat timing (both whole runs' parasitics)
     - func SS setup +9.5 ps, func FF hold +4.2 ps, shift SS setup +107.8
       ps, shift FF hold +4.2 ps; nothing unannotated or unconstrained
   * - IR drop summed over the levels
     - VDD 0.672% + 0.580% = 1.252%, VSS 0.347% + 0.615% = 0.962%, within
       3%
   * - Hand-off views and their checks
     - every view of both levels built and checked; the top's functional
       SDCs carry the 32 listed misses of
       ``handoff_sdc_hierarchical_scan_in``

What was not run, and what stays open
-------------------------------------

- The DRC deck ran on the windows that sign-off draws: 64 of the
  partition's 320 and 284 of the top's 1,419. Other draws (``--seed``) were
  not run.
- The SRAMs have typical timing views and no layout. Timing through them,
  their power (167.7 mW of the partition's 235.2 mW comes from the
  platform's models, against the specification's estimate of 30.4 mW) and
  the IR drop are estimates, and the IR figures are pessimistic.
- ``signoff/pending`` holds three items of the project's own, none of them
  a sign-off check: the top's global overflow (40 tracks; top
  global-overflow run record), the top's two mutant survivors above
  (argument and idle-enable check), and the functional hand-off SDC's
  ``scan_in`` cut on the hierarchical netlist.
- ``make signoff`` does not run CI's reference-model checks, test-case
  regeneration and early sign-off on the placed databases. CI ran them on
  ``8d113af``; the two commits from there to the release change the
  ``make signoff`` script, the text of one own row of ``signoff/pending``,
  documents and run records only.
- The top's sign-off setup margin is 2.8 ps (SS), on a partition output to
  a merger station register.

Release 1.0 databases
---------------------

The release's final DEF and netlist of both levels were built again on
2026-12-22 from the files of ``8b04acf`` on a new machine with the same tool
versions (``tools/README.rst``). Every flow figure of that build equals the
release run's above (partition +12.0 ps setup and +5.3 ps fast hold, top
+2.2 ps and +6.6 ps). A later ``make`` of the committed files gives release
1.0 when these checksums match:

.. code-block:: text

   97a00a10f1c1c420a60d101059c7a3fa34ad61d94f818731de5f6218f20c4992  build/rgm_carrier/final.def
   90c9ed2393c50524ea24782e4e01b3e80a64b3f321e7d18934269c4ba31936fe  build/rgm_carrier/final.v
   937262900b80a4bbc85c7e99b64d77f78e9a0be1e332224672844f88161fa563  build/llobregat_rgm/final.def
   a6c319d78418bd3a16a1a7b3ad5ce1699d4283e6b5abdf3fbaade9d66f561113  build/llobregat_rgm/final.v
