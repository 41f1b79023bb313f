Testbench and mutants on the RTL
================================

The first runs of the sign-off bench and mutant checks on the full RTL, with
the testbench of ``tb/llobregat_rgm_tb.sv`` as first committed::

   signoff run signoff/llobregat_rgm.toml --only lock,design,bench --out OUT
   signoff run signoff/rgm_carrier.toml --only mutants --out OUT

Bench
-----

All ten runs passed under the sign-off simulator (Verilator), 128 s for the
build and the runs together. The workload run sends two full 273-PRB symbols
on every carrier with the sources never idle::

    carrier 0 symbol 1: 52416 cycles from first to last beat, 16.000 per subcarrier
    FIGURE cycles_per_subcarrier 16.00
    L_release 33 cycles

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``test=workload``
     - pass, 16.00 cycles per subcarrier
   * - ``test=stalls,seed=1``
     - pass
   * - ``test=apb``
     - pass
   * - ``test=core_reset,seed=2``
     - pass
   * - ``test=apb_reset,seed=3``
     - pass
   * - ``test=framing``
     - pass
   * - ``test=carriers``
     - pass
   * - ``test=slot_switch``
     - pass
   * - ``test=nprb_sweep``
     - pass
   * - ``test=latency``
     - pass

The goal of at most 16.05 cycles per subcarrier is met with the 192 cycles of
a symbol period left over. The release latency of 33 cycles is within the
interface's 40.

Build time
----------

Our own simulator builds of the bench took over ten minutes each, because the
simulator's translation puts the whole test sequence, with every task inlined,
into one function of about 179,000 lines of C++. A copy with one ``initial``
block per test built in 2 minutes 12 s on 4 threads and gave the same
verdicts. The committed bench still has the single sequence; the split is
left for the next change of the bench.

Mutants
-------

The partition's mutants passed, in 379 s (six minutes of wall time, 28
minutes of processor time). Four mutants survived, within the bars:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the bench misses
   * - 2 (all)
     - ``beam_strobe_q && !cfg_enable_q`` with ``beam_strobe_q`` stuck at 0
       (``u_out_format.stop``)
     - The beam stream stopping in the cycle a disabling strobe arrives
   * - 28 (all)
     - ``bundle != 0`` with bit 0 stuck at 1 (``u_write_front.tag_valid``)
     - A bundle tag raised for bundle 0 of a symbol at the wrong time
   * - 29 (all)
     - Lane 5's ``stage_valid`` reset lost
     - A core reset while lane 5 is mixing
   * - 109 (control)
     - ``bundle_begin`` stuck at 0 on the clear of ``held[region]``
       (``u_write_front.held``)
     - The release of a grid region at the start of a bundle

The top level's mutants, drawn over the whole RTL with the partition
simulated as its RTL, also passed, in 543 s (nine minutes of wall time, 45
minutes of processor time), with six survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the bench misses
   * - 10 (all)
     - ``weight_reset_n`` stuck at 1 (``llobregat_rgm``)
     - The weight decoder's own reset, since the core reset also clears
       the partition that would show a wrong entry
   * - 18 (all)
     - Carrier 2's table 1 ``ce_in`` stuck at 1
     - A read of a table while it is idle, which changes nothing seen
   * - 19 (all)
     - Carrier 0 lane 0's clock-gate enable stuck at 1
     - A lane clocked while idle, which changes only power
   * - 90 (control)
     - The pair launch condition inverted on ``end_pending`` (``rgm_read_control``)
     - The end of a symbol with a slot end at a symbol boundary
   * - 92 (control)
     - ``start_beat`` stuck at 0 on ``held`` (``rgm_write_front``)
     - A region's hold set by a symbol's first beat
   * - 96 (control)
     - ``head_marker`` stuck at 0 in ``fetch_next`` (``rgm_read_control``)
     - A region fetched past a symbol's end marker

Each needs a better test, not a change to the design. Mutants 18 and 19
change only idle reads and the power of an idle lane, which no port shows.
They stand in ``signoff/pending`` until the bench catches them or they are shown
to change no output.

Later tests
-----------

Tests added afterwards for the survivors (the test plan, Mutants) catch
partition mutants 29 and 109 and top mutants 10, 92 and 96 in the bench's own
mutant runs. Partition mutants 2 and 28 and top mutants 18, 19 and 90 still
survive, with the reasons given in the test plan.

Not run
-------

Coverage and gate-level simulation were not part of these runs.
