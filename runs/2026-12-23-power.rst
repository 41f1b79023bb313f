Release 2.0: power by clock gating
==================================

Release 1.1 took 235.6 mW per partition and 959.9 mW for the block at the
typical corner on the bench's workload (release 1.1 run record). Of a
partition's figure, 167.7 mW was in its 18 SRAMs, and nearly all of that is
the SRAM model's clock-pin energy, 1.345 pJ per edge on every clock pin
whatever the enables are. Release 2.0 puts each SRAM clock pin and the
rarely loaded register groups behind clock gates, as a new implementation
from RTL. The SRAM power rests on the platform's SRAM models and on the
specification's access estimates (1.6 mW per bank, 2.4 mW per table, which
the power check adds to the instances), so every SRAM figure below is an
estimate.

Baseline
--------

The baseline is the mainline with release 1.1's rounding in its own sources
and no new gate (the sources of commit ``4c1f8c5``), built from RTL through
the whole flow and signed off with ``--record`` at both levels (06:30 to
07:47 UTC). Both runs failed, and were not repaired, since the layout was
to change anyway:

.. code-block:: text

   SIGNOFF FAIL rgm_carrier (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical, goals
     fail setup/func/SS: -0.078169 ns, u_corner_turn.g_select[1].pick[28]$_DFF_P_/QN to u_corner_turn.g_select[1].candidate[54]$_DFF_P_/D
     fail hold/func/FF: -0.021112 ns, u_grid_banks.bank_write_data[1][46]$_DFF_P_/QN to u_grid_banks.u_bank[11].u_ram/wdata_in[46]
     fail die_area_um2: 30729 (at most 30642)
   SIGNOFF FAIL llobregat_rgm (not signed off): 25 passed; failed: drc, slack, levels, goals
     fail min_period/func/SS: -0.11592 ns (at least 0), u_carrier0/clk
     fail die_area_um2: 1.3808e+05 (at most 1.3794e+05)

The full synthesis of the rounding adds 2,174 cells to release 1.0's
netlist (64,491), the 62% rule grew the outline past its goal, and the
detailed route left 1,508 violations in the middle strip (see Layout). The
power figures are still those of the function and the clocks, so they serve
as the baseline. Final DEF and netlist checksums of the baseline:
``cb0f8ac0…`` and ``e25a5770…`` (partition), ``61889c0d…`` and ``30bb5c9f…``
(top).

Power by group (``make power-units``; mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Baseline
     - Release 2.0
   * - ``power_mw``
     - 235.59
     - 236.15
     - 97.46
   * - ``clock_power_mw``
     - 13.57
     - 13.38
     - 10.14
   * - ``sequential_power_mw``
     - 34.62
     - 34.77
     - 26.71
   * - ``combinational_power_mw``
     - 19.68
     - 20.29
     - 20.21
   * - ``macro_power_mw``
     - 167.72
     - 167.72
     - 40.40
   * - ``leakage_power_mw``
     - 2.44
     - 2.42
     - 2.44
   * - ``internal_power_mw``
     - 177.53
     - 177.25
     - 42.14
   * - ``switching_power_mw``
     - 25.22
     - 26.07
     - 22.49

Power by unit, the instances of ``power/instances.tsv`` summed (mW). The
power check adds 30.40 mW of SRAM access estimates on top of the instances
in every column.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Baseline
     - Release 2.0
   * - Grid banks, 16 SRAMs
     - 129.09
     - 129.09
     - 5.94
   * - Weight tables, 2 SRAMs
     - 8.23
     - 8.23
     - 4.06
   * - Mixing lanes
     - 24.33
     - 24.54
     - 23.46
   * - Corner turn
     - 14.17
     - 14.58
     - 8.96
   * - Clock tree of the partition
     - 13.55
     - 13.36
     - 9.98
   * - Partition-level cells (ports, repair buffers)
     - 7.54
     - 7.48
     - 7.98
   * - Output formatter
     - 2.31
     - 2.56
     - 2.50
   * - Grid banks, registers
     - 2.31
     - 2.28
     - 0.68
   * - Write front end
     - 1.50
     - 1.54
     - 1.50
   * - Weight store, registers
     - 1.42
     - 1.35
     - 1.26
   * - Read control
     - 0.75
     - 0.75
     - 0.75

At the top, the units other than the partitions take 17.47 mW in release
1.1 and 17.94 mW in the baseline: merger 4.20, input distribution 2.60,
clock tree 3.25, configuration 0.92, weight distribution 0.86, APB
registers 0.04, and 6.06 in the top's own port registers and buffers. No
register group of the top's own takes more than 1.0 mW (the merger's
beats, 320 flops each).

The baseline's largest register groups in a partition, by their flops alone
(mW): operand register 3.55 (2,048 flops, loaded one cycle in 32 per
buffer), element-select candidates 3.18 (loaded every cycle), lane weight
delays 2.17 (every busy cycle), rotator 1.89 (1,024, one cycle in 32), grid
read registers 1.80 (1,024, one cycle in 32), lane weight entries 1.44
(800, one cycle in 8). The four groups that load rarely took 8.68 mW in
their flops alone, before their load-enable feedback and their share of the
clock tree.

Changes
-------

Both changes went into one build. Their figures are told apart by unit in
the same run, not by separate layouts.

SRAM clock gating (commit ``e6ab224``). Each bank's ``wclk`` and ``rclk``
pass a gate enabled by its write and read enable, and each table's ``clk``
a gate enabled by its chip enable; the macros' enable pins stay connected.
The clock tree feeds each SRAM gate from the net of the nearest ungated
flop's leaf buffer and places it beside its macro's clock pin, where the
macro's own buffer stood (commit ``ca920c4``). The banks fell from 129.09
to 5.94 mW and the tables from 8.23 to 4.06 mW, so 127.3 mW per partition.
Table 0 stays near its full figure, since the lanes read the table in use
in nearly every cycle.

Register clock gating (commits ``8a0329d``, ``81799a1``, ``1ad4600``). The
grid read registers (one gate per bank, enabled the cycle after the bank's
read), the rotator registers (one gate per output word) and the operand
register (one gate per buffer and layer word, by its replicated load
register) in the corner turn, and the lanes' weight entries (one gate per
quarter, behind the lane's busy gate, by its load register). None of them
has a reset, and the lanes' load register gained one, so that a reset that
cuts a step 0 command leaves no enable standing. The corner turn fell from
14.58 to 8.96 mW, the grid registers from 2.28 to 0.68 mW, the lanes from
24.54 to 23.46 mW and the clock tree from 13.36 to 9.98 mW, about 11.0 mW
in all. The operand register's load feedback is gone, so synthesis gives
58,999 cells against 64,491.

The rest by the report (clock tree settings, sizes and thresholds on paths
with slack) was not taken: the goals were met without it, and no group's
figure pointed to a setting. The top's own register groups were not gated,
since none takes more than 1.0 mW of the block's figure.

Activity of the gated clocks on the workload, edges at the gate's output
against the core clock's (sign-off activity):

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Edges, share of ``clk``
   * - Bank write
     - 16
     - 3.05%
   * - Bank read, grid read registers, rotator
     - 16 each
     - 2.96%
   * - Operand, per buffer and layer
     - 32
     - 1.48%
   * - Table 0 (in use), table 1
     - 1 each
     - 94.96%, 0.17%
   * - Lane weight entry
     - 32
     - 11.85%
   * - Lane busy (release 1.0's)
     - 8
     - 94.99%

Layout
------

The baseline's and the gated partition's first layouts left 1,508 and 703
router violations, all in the middle strip between the bank pairs at x 90
to 110 um, y 100 to 145 um, where the operand buffers and the lanes'
element selects stand. The global route put its tightest area there (143%
and 138% of what detailed routing can fill). Narrowing the pair channels
to widen the strip led nets over the banks, and the router said so ("fewer
wires over blocks, most over u_grid_banks.u_bank[5]"): 86 violations left
and SS setup -124 ps on the routed wires. Widening the strip to 28.08 um
out of the western rows (middle region 51% full, western 68%) brought the
tightest area to 121% and the route to 57 violations with timing met
(commit ``17be445``). A route ECO stage on the routed database takes the
nets at the remaining violations off and routes them again (commit
``da06e51``, ``make carrier-route``): 0 violations in two calls.

The first whole run of the gated partition then failed the electrical
check alone: 106 pins over the 320 ps slew limit at SS, worst 509 ps, the
SE pins of rotator and read registers behind a weak inverter of the
``scan_en`` tree. The functional case holds ``scan_en`` at 0, which hid the
slew from the repair after the global route; the flow's own timer shows
532 ps once the case is lifted. That repair now lifts the case as the
placement's does (commit ``4ea0803``), and the detailed route then closed
with no violation left for the ECO stage.

The outline follows the 62% rule: 151.992 x 197.664 um (61.97% at
placement start, 30,043 um2), and the top's die 320.058 x 424.710 um
(135,932 um2), channels 9.696 um. The top balances its clock pins for the
partition's new mean insertion of 339.8 ps at SS (321.9 ps before, commit
``0c57d08``).

Worst paths
-----------

From the partition's whole runs, setup at SS and hold at FF, functional
mode (``make gate-paths``; ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Baseline setup
     - 2.0 setup
     - Baseline hold
     - 2.0 hold
   * - Bank read gate enables (16)
     - \-
     - +52.5
     - \-
     - +114.7
   * - Bank write gate enables (16)
     - \-
     - +108.4
     - \-
     - +65.6
   * - Table gate enables (2)
     - \-
     - +98.4
     - \-
     - +89.4
   * - Grid read register gate enables (16)
     - \-
     - +111.0
     - \-
     - +116.2
   * - Rotator and operand gate enables (16, 32)
     - \-
     - +141.4, +123.7
     - \-
     - +183.7, +145.6
   * - Lane weight gate enables (32)
     - \-
     - +354.6
     - \-
     - +63.0
   * - Bank reads, SRAM output to read register (1,024)
     - +284.5
     - +181.2
     - +158.4
     - +208.2
   * - Bank SRAM inputs (1,280)
     - +81.2
     - +32.4
     - -21.1
     - +4.1

The bank reads lost 103 ps of setup and the bank inputs 49 ps, because the
bank clock now passes its gate and the read registers' own gate; both keep
a wide margin. Hold into the bank inputs is the partition's second-worst
hold path (+4.1 ps). A gate's enable is checked at the gate's clock pin,
which the clock reaches a buffer earlier than the registers, and the
tightest, the bank read gate (+52.5 ps), starts at the registered read
enable.

The partition's sign-off margins against release 1.1: setup +17.3 ps
(+18.2), hold +3.7 ps (+4.4). The worst setup path is now in a lane's
multiplier (``g_lane[5].u_lane.qi_low[0]`` to ``term_q[22]``), release
1.1's was the formatter's rounding at +18.2 ps with the same lane path at
+18.6 ps, so the lanes' margin moved by 1.3 ps with their placement in the
narrower western rows. The worst hold path is a scan path into a gated
operand register (``g_select[1].candidate[24]`` to ``operand[863]/SI``),
whose clock arrives later behind its gate; release 1.1's was a scan path
too (+4.4 ps). Neither was won back in this release.

Whole runs of release 2.0
-------------------------

The build machine was replaced after the first whole runs of release 2.0,
so both levels were built again from the committed files and signed off
again with ``--record``, partition first. The partition's rebuild (sources
of commit ``ee99485``; its clock tree, global and detailed route stages
were run twice, the second time after the routed-wire repair gained a setup
margin argument that the partition leaves at zero) gave final DEF and
netlist checksums ``e0dba6a8…`` and ``7cab68e7…`` both times, and its
whole run the same 13 figures as the first machine's to the last digit.

Partition, ``signoff run signoff/rgm_carrier.toml --record`` (12:21 to
12:45 UTC, 23 min 51 s, beside the top's layout and a CI run)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  power        3 of 3 items passed, 1319 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=58999 die_area_um2=30043 core_area_um2=29282 cell_area_um2=12125 wire_length_um=7.9073e+05 power_mw=97.462 period_ns=0.678 setup_slack_ns=0.017259 hold_slack_ns=0.003728 timed_endpoints=62676 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rgm_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first top of release 2.0 (sources of commit ``3d4eb12``) met setup by
+0.8 ps in the flow's own extraction after the detailed route, and its
whole run failed the slack check alone: setup at SS -1.366 ps, ``wt_valid``
to ``u_weight_dist.beat_data[48]``, an input path with a 270 ps input
delay, 3 of 7,642 endpoints, the rest passing (power 407.93 mW, hold
+7.1 ps). Sign-off's extraction puts a few ps more on such paths than the
flow's. A first attempt asked a 10 ps setup margin of every setup repair of
the top; it moved the placement and the tree, the global route then missed
by 13.1 ps and the detailed route by 2.3 ps on the input distribution's port
registers, and it was dropped. Commit ``ee99485`` asks the margin of the
repair on the routed wires alone, so placement, tree and global route stay
as they were (global overflow 124 tracks on 123 edges, as before). The
repair took the routed top from -28.9 ps to +8.9 ps in one round (a second
was undone for too little gain); hold +8.3 ps at FF; 0 router violations.

Top, ``signoff run signoff/llobregat_rgm.toml --record`` on that build
(12:45 to 13:12 UTC, 26 min 38 s)::

   PASS  slack        39 of 39 items passed, 74 s
   PASS  power        4 of 4 items passed, 629 s
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  ir           2 of 2 items passed, 845 s
   PASS  lvs          7 of 7 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_subcarrier=16 synth_cells=10492 die_area_um2=1.3593e+05 core_area_um2=1.3593e+05 cell_area_um2=2735.5 wire_length_um=3.193e+05 power_mw=407.93 period_ns=0.678 setup_slack_ns=0.00184 hold_slack_ns=0.007097 timed_endpoints=16080 exceptions=17 excepted_endpoints=1438 max_delays_ns=0.678
   SIGNOFF PASS llobregat_rgm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup path at SS is now ``lm0_data[50]`` to
``u_input_dist.g_carrier[0].u_port_register.skid_data[50]`` at +1.8 ps,
against release 1.1's +2.5 ps (partition output to a merger station). The
port register's clock arrives at 567.9 ps, 85.2 ps before the register
from which sign-off counts the input delay (653.1 ps). At the fast corner
the same early clock makes the input paths short for hold, so the flow put
six hold buffers on this one (190 ps at SS), which take the setup
room. The margin is below release 1.1's and was not won back in this
release: moving those port registers to a later leaf of the top's tree, or
a tree that balances them with the mean, is the next step. Hold is +7.1 ps
at FF (``scan_in[35]`` to the scan input of ``u_apb_regs.apb_prdata[16]``),
against release 1.1's +6.5 ps.

Power of the top by group (mW). Of the baseline's top run only
``power_mw`` is kept (in ``runs/signoff.csv`` at commit ``f60bd26``); its
report was on the replaced machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Baseline
     - Release 2.0
   * - ``power_mw``
     - 959.85
     - 962.54
     - 407.93
   * - ``macro_power_mw`` (the four partitions)
     - \-
     - \-
     - 389.85
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - \-
     - \-
     - 3.13, 7.24, 7.71
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - \-
     - \-
     - 10.26, 7.80, 0.03

The top's own units in release 2.0 (``make power-units``; mW): merger 4.22,
input distribution 2.60, clock tree 3.13, configuration 0.92, weight
distribution 0.86, APB registers 0.04, and 6.31 in the top's own port
registers and buffers, 18.08 in all against 17.94 in the baseline.

Own checks on these two runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make flat-timing``)
     - func SS setup +1.6 ps (``lm0_data[50]``), FF hold +3.7 ps (inside a
       partition); shift SS setup +84.8 ps, FF hold +3.7 ps; met. Mean
       clock arrival at SS: 614.7 ps at the top's 3,151 registers, 588.2 ps
       at the partitions' 59,292
   * - IR sum (``make ir-sum``)
     - ``VDD`` 0.231% + 0.575% = 0.805%, ``VSS`` 0.202% + 0.542% = 0.745%,
       within 3%
   * - Gate paths (``make gate-paths``)
     - every gate kind timed, figures in Worst paths above
   * - Power by unit (``make power-units``)
     - figures above

Goals: partition ``power_mw`` 97.46 mW (goal at most 105), block 407.93 mW
(goal at most 440), both from the platform's SRAM models and the
specification's SRAM access estimates.

CI
--

``.ci/run`` on a clean clone of commit ``ee99485`` with an empty home
folder, on the replaced machine, beside the two whole runs above (12:33 to
13:00 UTC): 22 passed, 0 failed, 26 min 42 s, against the aim of 30
minutes. It takes both levels of release 2.0 through detailed routing,
fill and GDS, and runs sign-off's design, bench (with the enable-rule
extra bench), mutant and coverage checks at both levels beside the layout.

A second clean clone, of commit ``095b6ff`` (this record, the release
record and the notes on top of the same sources), on an otherwise idle
machine (15:35 to 16:10 UTC): 22 passed, 0 failed, 35 min 1 s, over the
aim. The two runs' times differ by 8 minutes on the same sources; the
cause was not looked into.
