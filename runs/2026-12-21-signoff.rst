Whole sign-off runs
===================

Both levels were signed off whole, on the layouts of the partition streets
run record and the top's second route, with ``--record`` so that the main
figures went into ``runs/signoff.csv``::

   signoff run signoff/rgm_carrier.toml --record
   signoff run signoff/llobregat_rgm.toml --record

A first whole run of the partition, on the routed database of the partition
routing record (previous floorplan), had failed structure (a second driver on
each ``scan_out``, from a tie buffer left by the scan stitch), routing, LVS,
slack (-216 ps setup, -1.2 ps fast hold) and electrical (196 slew
violations). It took 75 minutes and decided the changes of the streets run.

Partition
---------

``SIGNOFF FAIL rgm_carrier (not signed off): 25 passed; failed: routing,
drc, lvs``, in 73 minutes. The run started before the three failing checks
had rows in ``signoff/pending``, so it reports FAIL where the rows now make
them open items.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      4 of 30 items passed
         fail rules/Short/M6: 112 in .../routing/violations.txt: ...
         fail shorts: 129 shorts: ...
   FAIL  drc          3 of 7 items passed
         fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (84.92, 140.19) ...
         fail rule/M6.S.2: 4 of 'Min. horizontal spacing between M6 : 40nm' at (69.97, 143.82) ...
         fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (84.85, 141.66) ...
         fail rule/V5.S.1-2-3: 9 of 'Min. spacing between V5 : 33nm' at (85.57, 144.66) ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 80 shorts: VDD to net5196 to net5303 to net9594, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow (SS), fast (FF)
     - +15.3 ps, +128.6 ps
   * - Hold slack, fast (FF), slow (SS)
     - +4.8 ps, +14.1 ps
   * - Clock latency, skew, port register skew
     - 296.8 ps, 34.2 ps, 13.6 ps
   * - Power (workload, typical corner)
     - 235.7 mW, of which 167.7 mW in the SRAMs (estimate)
   * - Static IR drop, VDD and VSS
     - 0.90% and 0.40% of 0.70 V (limit 1%)
   * - Cells placed, synthesized
     - 74,958 and 62,317, with 18 macros
   * - Wire length
     - 729,582 um

Every failing item is a fault of the routing over the western bank pair:
the routing check's 335 rule violations and 129 shorts, the 80 shorts that
LVS finds in the GDS, and the 18 DRC errors, all lie between x 51 and 88 um
and mostly between x 68 and 88 um, where the router left 307 violations.
The DRC deck ran on 64 of the die's 320 windows, so a run on other windows
may find more of the same rules there.

Mutants, bench and coverage passed with the present test plan: the
partition's draw left no survivor. The rtl check's proof left 1,176 of
47,142 compare points to 20,000 random cycles, all in the lanes' multiplier
registers.

Top
---

``SIGNOFF FAIL llobregat_rgm (not signed off): 22 passed; failed: structure,
power, ir, drc, electrical, constrained, levels``, in 101 minutes, most of
them in DRC. The run read the partition's views, LEF and GDS of the run
above.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10], ...
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 31 pins over; worst load_slew7354/A 0.3302 ns (at most 0.32), carrier_reset_n[2]$_DFF_P_/SE 0.3298 ns
         fail slew/shift/SS: 31 pins over; ...
         fail port_buffers: 43 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...
         fail endpoints/shift: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...

.. code-block:: text

   ERROR power        0 of 1 items passed
         error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   FAIL  drc          3 of 7 items passed
         fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (71.31, 71.99) in llobregat_rgm, ...
         fail rule/V5.S.1-2-3: 6 of 'Min. spacing between V5 : 33nm' at (84.95, 90.45) in llobregat_rgm, ...
   FAIL  levels       0 of 1 items passed
         fail rgm_carrier: build/signoff/rgm_carrier/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, hold slack
     - +0.5 ps, +6.6 ps
   * - Clock latency, skew, port register skew (top registers)
     - 513.0 ps, 23.9 ps, 14.0 ps
   * - Cells placed at the top, in both levels
     - 20,897 and 259,606
   * - Die, wire length
     - 137,942 um2, 334,849 um

- structure: APB write data bits 31 to 9 are ignored by the registers
  (interface specification, APB registers). They are now listed under
  ``[[allow]]`` with that reason, and a run of the check alone
  (``--only structure --out build/signoff/llobregat_rgm.structure``) passed,
  7 of 7.
- electrical: the slew misses (up to 10 ps over) are on the top's scan-enable
  and reset nets, and the top has no port buffering step. Both need a flow
  step and a new top run.
- power and ir: the top's own configuration gave ``power.macro_mw`` to the
  two SRAM masters, which stand inside the partitions and are no macros of
  the top's layout, so both checks stop. (This record first laid the table
  to the locked limits; it stood in ``signoff/llobregat_rgm.toml`` and has
  since been removed, so each partition instance takes its own run's power.) The IR drop summed over the levels
  (``make ir-sum``) therefore has no top figure. The flow's estimate after
  the top's placement, with the partitions at an assumed 3 W/mm2, reads
  VDD 1.81% and VSS 5.93% of 0.63 V, the VSS worst at the foot's bottom row,
  where the input port registers now stand.
- drc: the 16 errors lie inside the partition instances, at the mirrored
  places of the partition's own router faults. The deck ran on 284 of the
  die's 1,419 windows.
- levels: the partition's run says FAIL.
- constrained: the partition's timing views have no arc from ``clk`` to
  ``scan_out``, because they are written under the functional case
  analysis, which holds the scan-out gates low. The views must be written
  with the scan controls free.

Flat timing and IR drop
-----------------------

``make flat-timing FLAT_TOP_DIR=build/signoff/llobregat_rgm`` on the two
whole runs failed in all four sessions, only on paths at the top's ports
(flat timing README): functional setup -56.9 ps at the north-edge outputs
(188 ends) and hold -22.4 ps (slow) and -38.1 ps (fast) at the south-edge
input registers (299 and 653 ends). Nothing inside the partitions or between
the levels fails flat. Flat, the mean clock arrival that sets the port delays
also counts the partitions' registers, about 60 ps earlier than the top's.
