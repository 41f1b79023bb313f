ECO for release 1.1: round half to even
=======================================

These files are kept in the tree outside the build and CI. The mainline
carries the rounding in its own sources, so its layout needs no ECO, and the
Makefile includes neither ``flow/eco.mk`` nor ``flow/eco_handoff.mk``. The
commands below run at commit ``75c6bf2`` (release 1.1), where the Makefile,
CI and ``make signoff`` use them.

Release 1.0 is frozen: ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay as
they are, and so do the layout scripts. Release 1.1 changes the output
formatter from round half up to round half to even (interface
specification, Mixing and rounding). Saturation, the shift register, its timing, every
port and every register stay as they are.

Files
-----

``round_half_even.patch``
   One unified diff against the frozen files, for ``patch -p1`` from the
   root of a copy:

   - ``rtl/rgm_out_format.sv``: the fixed RTL of the ECO, byte for byte. Bit
     ``r`` of the rounded sum is cleared on an exact tie.
   - ``model/rgm_model.py``: ``round_saturate`` with the same rule.
   - ``model/test_model.py``: ``test_ties_round_to_even`` and
     ``test_ties_through_the_mixing`` for every shift 1 to 15, the negative
     values' test with the new results, and the second calculation of the
     cases with the new rule.
   - ``tb/llobregat_rgm_tb.sv``: the bench's model rounds half to even, the
     run ``+test=ties``, and ``+cases=DIR`` for the folder of the cases. With
     no such plusarg, the bench reads ``tests/cases/`` as before. The other
     runs draw the same traffic as before.
   - ``tb/README.rst``: the ``ties`` run.

   It holds no generated data. The cases are made again in the copy by the
   patched ``model/gen_cases.py``. Six of the nine change (``prb9``,
   ``prb12``, ``prb13``, ``prb16``, ``prb38`` and ``prb78``, their
   ``bp.hex`` only). The other three, at shifts 0 and 15, come out the same.

``rgm_carrier.json``, ``llobregat_rgm.json``
   The designs of ``designs/`` with the RTL, the bench, its data and the
   model in ``build/eco/src/``, and the run ``+test=ties`` added. Sign-off
   runs the bench from the project's root, where ``tests/cases/`` holds the
   cases of release 1.0, so ``nprb_sweep`` is given
   ``+cases=build/eco/src/tests/cases``. The specification, the flow
   configuration and the constraints are those of the repository.

``run_bench.sh``
   Runs the bench runs of a description as sign-off does: from the
   project's root, ``+period_ns`` added last, a pass only on a last line
   ``BENCH PASS``. Paths under ``build/eco/src/`` can be taken from another
   copy.

Make
----

``make eco-source``
   Copies the frozen files into ``build/eco/src``, applies the patch there,
   regenerates the cases and checks them with ``gen_cases.py --check``. A
   content stamp (``build/eco/src.stamp``) over the frozen files, the patch
   and ``flow/eco.mk`` redoes the copy only when one of them changes.

``make eco-model``
   The model's tests in the copy (57 tests).

``make eco-bench``
   The eleven runs of ``eco/rgm_carrier.json`` on the copy, through the
   project's simulator. ``ECO_RUNS=test=ties`` picks runs and
   ``make eco-bench-top`` runs those of ``eco/llobregat_rgm.json``.

``make eco-ties-frozen``
   The ties tests on release 1.0: the frozen sources with the patched model
   tests and bench beside them in ``build/eco/frozen``. It passes only when
   both the model's ties tests and the bench's ``ties`` run fail there.

``make eco`` runs the last three.

``make eco-equiv``
   The patched partition's synthesized netlist against the patched RTL,
   through the project's equivalence checker. ``ECO_NETLIST=final`` takes the
   ECO's final netlist instead, with the scan output left out as for release
   1.0. Each netlist has its own folder under ``build/eco/rgm_carrier/``.

``make eco-removed``, ``make check-eco-removed``
   The start cells that the first ECO stage removed, as the exceptions of
   the partition's frozen check in ``signoff/rgm_carrier_eco.removed.toml``
   (written by ``scripts/eco_removed.py``). The check fails when the
   committed file differs from what the stage's report gives.

The ties run
------------

Every carrier sends one symbol of 2 PRBs for each round shift: shifts 1 to
15, and 0. Crafted weights and layer data put chosen sums exactly on a tie
with an even and an odd kept value (``floor(acc / 2^r)``) of both signs, one
away from a tie, and on the ties at the saturation edges: kept 32766 (1.1
gives 32766, 1.0 gives 32767), 32767 (both saturate to 32767), -32767,
-32768 (1.1 gives -32768, 1.0 gives -32767) and -32769. Each sum is checked
against the rule of release 1.1, written there a second way (nearest
integer, a tie to the even one), as well as by the bench's own model.

The sums cannot pass 2^27 - 2048 in size (four terms of 16-bit data and
10-bit weights), so the edge ties of shifts 13 to 15, and the one below
-32768 at shift 12, cannot be reached at the ports. The run says so for each,
and the model's tests cover them on ``round_saturate``.

On the patched copy the run checks 275 sums, 209 of them at a tie, of which
99 round otherwise under release 1.0, with none wrong. On release 1.0's RTL
all 99 are wrong and the run fails.

Sign-off
--------

``signoff/rgm_carrier_eco.toml`` and ``signoff/llobregat_rgm_eco.toml``
include the locked limits of their level and follow the configurations of
release 1.0, with the designs above and the ECO's files: the partition's
synthesized netlist, final DEF and GDS under ``build/eco/rgm_carrier/``,
and at the top the ECO partition's LEF, Liberty and GDS and the top's GDS
merged again with it (``build/eco/llobregat_rgm/final.gds``). The top's
netlist is release 1.0's. Its DEF is release 1.0's read against the ECO
partition's abstract and written again (``make eco-top``), the same bytes in
a file of its own, since the frozen check refuses a start that is the final
layout itself. The enable-rule bench runs on the
patched copy, with the ``ties`` run added.

Each has a ``[frozen]`` table against release 1.0's final DEF of its level:

.. list-table::
   :header-rows: 1

   * - Level
     - Kept
     - Excepted
   * - ``rgm_carrier``
     - ports, pins, pin order, outline, clock tree, placement
     - the start cells that the first ECO stage removed
   * - ``llobregat_rgm``
     - netlist, placement, clock tree, base layers, pins, outline
     - nothing

The partition's goals allow no moved start cell and at most 1,500 added
cells.

The whole runs of both configurations (ECO run record) give on the patched
copy:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``rgm_carrier``
     - 100%
     - 100%
     - 99.5%
     - 99.5%
   * - ``llobregat_rgm``
     - 93.3% by the design's own bench
     - 100%
     - 99.7%
     - 99.4%

The two top mutants that only the enable-rule bench catches are mutants 18
and 19, as in release 1.0 (``signoff/pending``).

ECO layout
----------

The layout of release 1.1 starts from release 1.0's routed partition
(``build/rgm_carrier/final.odb``) and changes only the cones of the 120
rounding registers (``u_out_format.rounded``). Every cell of release 1.0
keeps its place, and no new placement or full route of the partition is
made.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``make eco-synth``
     - The patched copy synthesized as release 1.0 was, into
       ``build/eco/rgm_carrier/1_synth.v``.
   * - ``make eco-cones``
     - ``scripts/eco_cones.py`` writes the rounding registers' fan-in cones
       of that netlist, back to registers, as ``eco_cones.tcl``.
   * - ``make eco-place``
     - ``flow/rgm_carrier/eco_place.tcl``: the old cones are taken out (every
       cell that then drives nothing is removed), the new cones are put in,
       their leaves joined to the database's nets of the same registers. New
       cells start at the mean place of the cells they connect to and are
       legalised with every start cell locked, and setup is repaired on the
       global routes with start cells and untouched nets held.
   * - ``make eco-route``
     - ``eco_route.tcl``: the detailed router routes the new nets and the
       start nets whose pins changed, which lost their wires.
   * - ``make eco-timing``
     - ``eco_timing.tcl``: setup is repaired on extracted wires, with every
       start cell locked at its size, the changed nets are routed again,
       and fill and the final database, DEF and netlist follow.
   * - ``make eco-gds``, ``make eco-views``
     - GDS and the three timing views and abstract, as for release 1.0.
   * - ``make eco-top``
     - The top's final DEF of release 1.0 read against the ECO partition's
       abstract and written to ``build/eco/llobregat_rgm/``.
   * - ``make eco-top-start``
     - Release 1.0's top as a database that sign-off's frozen check reads,
       from release 1.0's final DEF and partition abstract.
   * - ``make check-route-eco``
     - Negative slack or router violations of the ECO's final database that
       ``signoff/pending`` does not list.
   * - ``make eco-image``
     - ``doc/images/rgm_carrier_eco_routed.png``, the cells that the ECO
       added drawn in red.

The ECO run record gives the trials,
the figures and the worst paths before and after.

Hand-off and checks of release 1.1
----------------------------------

Release 1.1 keeps release 1.0's top database, DEF and netlist, and takes the
ECO partition's database, netlist, views and GDS. The targets of
``flow/eco_handoff.mk`` run release 1.0's own targets on that pair, each in a
make of its own, with their outputs under ``build/eco/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Output
   * - ``make eco-top-gds``
     - ``top-gds``: release 1.0's top DEF merged with the ECO partition's
       LEF and GDS, after the abstract check below
     - ``build/eco/llobregat_rgm/final.gds``
   * - ``make eco-handoff``
     - ``views`` of both levels
     - ``build/eco/LEVEL/handoff/``
   * - ``make eco-check-views``
     - ``check-views`` on those views
     - ``build/eco/checks/handoff/``
   * - ``make eco-flat-timing``
     - ``flat-timing`` on the whole sign-off runs
       ``build/signoff/llobregat_rgm_eco`` and ``build/signoff/rgm_carrier_eco``
     - ``build/eco/checks/flat/``
   * - ``make eco-ir-sum``
     - ``ir-sum`` on the same two runs
     - the log only
   * - ``make eco-check-scan``
     - ``check-scan-carrier`` and ``check-scan-top``
     - ``build/eco/checks/scan_*``
   * - ``make eco-check-latency-final``
     - ``check-latency-final``
     - ``build/eco/checks/latency.final.log``

The scan shift and the latency check read the ECO partition's final netlist
and release 1.0's top netlist. The ECO keeps every register and release
1.0's scan chains, so both netlists are held to release 1.0's chain reports.
``ECO_SIGNOFF_PARTITION`` and ``ECO_SIGNOFF_TOP`` name other sign-off
folders.

The hand-off reads both levels from one folder (``HANDOFF_ROOT=build/eco``),
so ``build/eco/llobregat_rgm/`` links release 1.0's ``final.v`` beside the
DEF and database of ``make eco-top`` and the new GDS. The top's abstract, SPEF
and constraints are therefore written again from release 1.0's database. Its
timing model is made on the ECO partition's Liberty views, and its netlists
carry the ECO partition's module. The partition's files are made by the
ECO's layout rules above when they are missing or out of date, as for
``make eco-views``.

The top was placed and routed on release 1.0's abstract of the partition
(``build/rgm_carrier/views/rgm_carrier.lef``). ``make eco-top-gds`` merges only
when the ECO partition's abstract equals that file byte for byte, and writes
the verdict to ``build/eco/llobregat_rgm/abstract.txt``. An abstract with the
pin ``lm_valid`` moved 0.192 um east fails it with the differing line and
``abstract: FAIL, ... differs from release 1.0's ..., on which the top was
routed``, and no GDS is written.

``ECO_ROOT`` names another folder that holds a copy of the partition
(``rgm_carrier/final.*`` and ``rgm_carrier/views/``), which the ECO's layout
rules never touch. On a copy of release 1.0's partition the GDS, the hand-off
and the checks of the views, the scan shift and the latency check give
release 1.0's results: the top's GDS differs only in the dates of its
records, the 46 hand-off files are the same, and the checks report the same
lines.

Sign-off
--------

The release run of release 1.1 (``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of ``75c6bf2``) said SIGNOFF PASS for both ECO
configurations (release 1.1 run record).

Sign-off stops the top's frozen check with "frozen.start is the final layout
itself" when its start is release 1.0's final DEF, which release 1.1's top
DEF equals byte for byte; the top's first whole run of release 1.1 left it
open with a ``tool:`` row for that. The check cannot read the database that
the router saved either (a newer schema). Its start is therefore release
1.0's top as an OpenROAD database, rebuilt from release 1.0's final DEF and
release 1.0's partition abstract, against which that DEF was routed (``make
eco-top-start``, ``flow/llobregat_rgm/eco_start.tcl``). The check passes on
it, 6 of 6 items (``signoff run signoff/llobregat_rgm_eco.toml --only
frozen``, 2026-12-23), and the row is gone. ``make check-eco-top`` stays as
an own check: it fails unless the top's DEF of release 1.1 is release 1.0's
byte for byte and its netlist is release 1.0's, and a DEF with one cell moved
by a site fails it.
