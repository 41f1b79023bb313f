Closure: both levels rebuilt and passing sign-off
=================================================

This record joins the changes of the closure work and the runs that judged
them: the partition's placement regions (column crossings run record), the
top's port buffers, control trees and partition views with shift arcs (top
ports run record), the top's new power grid (top power grid run record), the
flat timing port reference (flat timing run record), and four changes made
here. Both levels were then rebuilt in one build folder from the same
flow, and the whole sign-off of each said SIGNOFF PASS. This is not yet the
clean-checkout ``make signoff`` that signs the design off, but a clean clone
rebuilt both levels byte for byte the same (below).

Changes made here
-----------------

- Routing bounded by iterations and rounds. The detailed route and the
  router's repair on routed wires had wall-clock limits (45 minutes, 25
  minutes and 20 minutes for the repair's calls together), so a build's
  result followed the machine's load. Every call now ends by its iteration
  bound (64) and the repair by its rounds. The route check no longer takes a
  row of its own for the partition's routed setup.
- Supply pins in pieces. The partition's abstract drew each M6 supply strap
  as one shape across the whole width, and the top's drop analysis draws a
  pin shape's current at its centre, so all of a partition's current entered
  at its middle. The abstract now gives each strap in pieces of about 5.4 um,
  the pitch of the top's M7 straps of one rail. The metal is the same.
- Partition clock pins. The top's tree builder balanced each partition's
  clock pin by the latest register of its timing view, so the partitions'
  registers were clocked 72.8 ps before the top's at the slow corner (flat
  timing run record). The top now puts buffers in front of each clock pin
  after the tree until the pin's arrival plus the partition's mean insertion
  (321.9 ps) reaches the mean of the top's own registers. One BUFx4 on each
  pin did it::

      partition clock u_carrier0: pin 163.1 ps, now 198.3 ps, 1 buffers, registers' mean 514.7 ps
      partition clock u_carrier2: pin 159.6 ps, now 195.5 ps, 1 buffers, registers' mean 514.7 ps

  Flat, the partitions' registers now stand 15.0 ps before the top's mean at
  the slow corner and 11.2 ps at the fast one.
- The scan shift check runs 64 functional cycles after the shift, in which
  every ``scan_out`` must stay 0, the ground of the top's setup cut through
  the partitions' ``scan_out`` pins. It failed with ``scan_mode`` left at 1
  (356 non-zero samples).

Builds that repeat
------------------

The partition's flow was run twice from the same commit in two build
folders, from placement on, one of them beside a whole sign-off run, with
the pinned thread counts. Every stage figure came out the same.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - First build
     - Second build
   * - Global route setup WNS, TNS (ps)
     - +11.1, 0
     - +11.1, 0
   * - Router violations after the first call, after the repair, after fill
     - 2,108, 0, 0
     - 2,108, 0, 0
   * - Routed setup WNS, hold WNS slow and fast (ps)
     - +12.0, +13.0, +5.3
     - +12.0, +13.0, +5.3
   * - Insertion delay, mean slow and fast (ps)
     - 321.9, 185.9
     - 321.9, 185.9

Before the placement regions, the detailed route stage alone was run again
on the same global routes without its time limit, beside other layout runs,
and repeated the signed build's figures (+3.5 ps, 307 violations).

A clean clone of the repository then ran ``.ci/run`` with an empty home
folder, beside the top's whole sign-off run (load about 20 on 15 cores). Its
partition came out byte for byte the same as the build that was signed off:
the same ``final.def`` and ``final.v`` (MD5 ``12a09d4c...``), and the same
stage reports at global and detailed route. Its top came out the same too
(``final.def`` and the reports of every stage from the tree on).

Partition sign-off
------------------

``signoff run signoff/rgm_carrier.toml --record`` on the rebuilt partition,
43 minutes::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=235.22 period_ns=0.678 setup_slack_ns=0.018581 hold_slack_ns=0.004193
    SIGNOFF PASS rgm_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Streets (whole sign-off run record)
     - Regions (this run)
   * - Verdict
     - FAIL, 25 passed
     - PASS, 28 passed
   * - Router violations, LVS shorts, DRC errors
     - 335 and 129 shorts, 80, 18
     - 0, 0, 0
   * - Setup (SS), hold (FF) (ps)
     - +15.3, +4.8
     - +18.6, +4.2
   * - Static drop VDD, VSS
     - 0.90%, 0.40%
     - 0.67%, 0.35%
   * - Power, typical corner
     - 235.7 mW
     - 235.2 mW

Top
---

The top was rebuilt on the new partition with the clock pin buffers. Its
flow figures are setup +2.2 ps, hold +26.7 ps (slow) and +6.6 ps (fast),
no router violation, and a global route that ends 40 tracks over the
adjusted capacity on 40 gcell edges, all with free physical tracks.

A first run of power and ir on the earlier top with the pieced abstract
passed IR but counted the partitions at 18 mW in all: the partition had been
rebuilt since its whole run, so sign-off took its timing view's power. Its
figure was not used. ``signoff run signoff/llobregat_rgm.toml --record``
after the partition's whole run, 75 minutes, DRC most of it::

    PASS  power        4 of 4 items passed
            note: each rgm_carrier counts with the 235.2 mW of its own run
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 1680 points of power.sources; VSS at the 1512 points of power.sources
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 284 of the die's 1419 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    figures: ... power_mw=958.36 period_ns=0.678 setup_slack_ns=0.002775 hold_slack_ns=0.006481
    SIGNOFF PASS llobregat_rgm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route (whole sign-off run record)
     - This run
   * - Verdict
     - FAIL, 22 passed
     - PASS, 29 passed
   * - Setup (SS), hold (FF) (ps)
     - +0.5, +6.6
     - +2.8, +6.5
   * - Static drop VDD, VSS
     - 7.15%, 7.65% (top power and ir run, fed over the straps)
     - 0.58%, 0.61%
   * - Power, typical corner
     - 961 mW
     - 958 mW
   * - Slew over the limit, unbuffered ports, unconstrained ends
     - 31, 43, 32
     - 0, 0, 0

IR drop over the levels
-----------------------

``make ir-sum`` on the two whole runs::

    ir: VDD sum over the levels 1.252%, within 3.0%
    ir: VSS sum over the levels 0.962%, within 3.0%
    ir: PASS

The top's drop fell from 5.44% and 5.54% (top power grid run record) to
0.58% and 0.61% with the supply pins in pieces, as the grid's own analysis of
a pieced copy had foretold (0.67% and 0.63%).

Flat timing
-----------

``make flat-timing FLAT_TOP_DIR=build/signoff/top.check5
FLAT_PARTITION_DIR=build/signoff/rgm_carrier``::

    func slow: setup WNS 9.5 ps TNS 0.0 ps (0 ends), hold WNS 14.3 ps TNS 0.0 ps (0 ends), unannotated 0+0, unconstrained 0, met
    func fast: setup WNS 162.2 ps TNS 0.0 ps (0 ends), hold WNS 4.2 ps TNS 0.0 ps (0 ends), unannotated 0+0, unconstrained 0, met
    shift slow: setup WNS 107.8 ps TNS 0.0 ps (0 ends), hold WNS 14.3 ps TNS 0.0 ps (0 ends), unannotated 0+0, unconstrained 0, met
    shift fast: setup WNS 367.0 ps TNS 0.0 ps (0 ends), hold WNS 4.2 ps TNS 0.0 ps (0 ends), unannotated 0+0, unconstrained 0, met

Own checks on these builds
--------------------------

- Latency on the final netlists of both levels (``make
  check-latency-final``): 2 cycles in, 3 out, 3 for the strobe, on all four
  carriers.
- Bus plan regenerated from this routed top (``doc/bus_plan.rst``).
- Hand-off views (``make views check-views``): every check passes, the top's
  abstract with 399 M9 supply pins, three under each of the 133 bumps.
- Scan shift with the functional part: 8 chains of the partition and 36 of
  the top pass.

CI
--

CI now runs the steps that need no later result beside the layout: the
source checks of both levels side by side, and the partition's early
sign-off, route check, equivalence, short checks and scan shift beside the
top's layout. Makes that run side by side check the same content stamps, so
each stamp is now written through a file of the shell's own; a first clone
run failed on that (``mv: cannot stat 'build/rgm_carrier/2_floorplan.stamp.new'``)
before the fix. The clean clone of the commit before this record then took
45 minutes beside the top's whole sign-off run (load about 20 on 15 cores):
synthesis 1.3 minutes, the partition's layout 31, the top's 7. Its two
source checks were disturbed by a run of the first clone that was stopped
while it wrote into the same path, and were run again on their own in the
clone with fresh output folders: lock, design, bench, coverage and mutants
passed at both levels (SIGNOFF PARTIAL, 5 passed each).

A second clean clone, of the commit after this record's figures, ran on an
otherwise idle machine: 22 steps passed, none failed, in 41 minutes, with
the partition's layout 24 of them (1,465 s) and the top's layout 7.

Open and not run
----------------

- The clean-checkout ``make signoff`` was not run. The two whole runs above
  are on one build folder, whose partition and top a clean clone rebuilt
  byte for byte the same; the clean run is what signs the design off.
- The top's global route ends 40 tracks over its adjusted capacity on 40
  gcell edges, all with free physical tracks (``top_global_overflow``). The
  top power grid run had 12 with the same adjustments; the port buffers and
  clock pin buffers moved the demand. Detailed routing is clean.
- The top's two mutant survivors stay listed with their argument and the
  idle-enable check (``mutant_survivors_top``).
- The top's functional hand-off SDC leaves the setup cut at the partitions'
  ``scan_in`` pins, which does nothing on the hand-off netlist with the
  partition as a module (``handoff_sdc_hierarchical_scan_in``).
- The top's setup margin at sign-off is 2.8 ps, on a partition output to a
  merger station register. The DRC decks ran on 64 of the partition's 320
  windows and 284 of the top's 1,419, as sign-off draws them.
