Sizing of the partition: LANES at 8 and 4
=========================================

We synthesized ``rgm_carrier`` at full size with ``LANES`` = 8 and
``LANES`` = 4 to set the sizing parameter, as the plan's budgets and the
design review (R8) ask. Both runs used the RTL of commit 29476e9, the
functional constraints at 678 ps, the slow corner (SS) with LVT, RVT and SLVT
cells, and the same settings as every synthesis of the project::

   make synth-rgm_carrier
   make synth-rgm_carrier LANES=4

The 4-lane run sets the parameter on the command line of synthesis only. It
builds into ``build/rgm_carrier.lanes4`` and leaves the committed RTL and the
real build at 8 lanes. Cells are counted in the flat netlist by
``scripts/cell_count.py``, which leaves out the 18 macros.

Results
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Flops
     - Buffers
     - SLVT
     - Cell area (um2)
     - Slack by the estimate
   * - 8
     - 57,636
     - 11,744
     - 10,028
     - 4,779 (8.3%)
     - 15,884
     - +3 ps
   * - 4
     - 37,765
     - 9,100
     - 5,455
     - 2,359 (6.2%)
     - 13,116
     - +2 ps

Cell area includes the macros. The slack is the synthesis estimate of the
placed design at 678 ps, with wires, port buffers and 5% late derate. At both
sizes the latest paths run through a lane's multiply stage, at 8 lanes from
``g_lane[0].u_lane.x_q[10]`` to ``g_lane[0].u_lane.qi_low[19]``.

Choice
------

``LANES`` stays at 8.

- The rule is to come nearest the estimate of 70,000 cells within 4 to 8
  lanes. Eight lanes give 57,636 cells, the closest value the range allows.
- Eight lanes are also far below the 110,000 cells that sign-off fits on this
  machine, so nothing pushes the parameter down.
- Only 8 lanes meet the throughput goal of 16.05 cycles per subcarrier. Four
  lanes would take 32 cycles per subcarrier and save 34% of the cells.

The SLVT share is 8.3%, under the limit of 32%, so no SLVT cell had to be
barred. The top synthesizes to 10,618 standard cells with the partition as a
black box, 0.7% of them SLVT.

What this run does not show
---------------------------

The cell counts are before scan, clock tree and timing repair, which add
cells. The slack is an estimate before placement, on the SRAMs' typical-only
Liberty, so it is an estimate too.
