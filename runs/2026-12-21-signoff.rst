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
