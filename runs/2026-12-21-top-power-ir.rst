Top power and IR drop at sign-off
=================================

The top's power and ir checks had stopped in the whole sign-off run on an
SRAM power table in the top's own configuration (``[power] macro_mw``). The
SRAMs stand inside the partitions and are no macros of the top's layout.
With the table removed, each partition instance counts with its own run's
power, and both checks ran on the routed top of the second route
(``signoff run signoff/llobregat_rgm.toml --only power,ir --out
build/signoff/top.powerir``, 13 minutes).

::

    FAIL  power        4 of 5 items passed, 259 s
            fail pending/*: nothing fails under the pending row llobregat_rgm:power: remove the row
            note: each rgm_carrier counts with the 235.7 mW of its own run
    OPEN  ir           0 of 2 items passed, 520 s
            fail drop/VDD: 7.1466 % (at most 2), 50 mV at u_carrier1 (246.543, 316.24)
            fail drop/VSS: 7.6539 % (at most 2), 53.6 mV at u_carrier3 (246.543, 109.072)
            note: static, with ideal supplies: VDD over its 7 pin shapes on M9; VSS over its 7 pin shapes on M9
    figures: power_mw=961.14

Power passes, so its pending row is gone. The whole block takes 961 mW at
the typical corner, of which the four partitions take 943 mW.

The drop is far over the top's 2% share, and the worst points are not at the
foot, where the flow's placement estimate had put them, but inside the
eastern partitions (x 246.5 um), at the partition instances' own supply
pins. The top feeds each rail only over its seven M9 pin shapes, so the
partitions' current, about 98% of the block's, crosses the whole M9 and M8
mesh from those pins. The summed drop (``make ir-sum IR_RUNS="build/signoff/rgm_carrier
build/signoff/top.powerir"``) reads 8.05% on each rail against 3%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top drop
     - Worst place
     - Partition drop (whole run)
     - Sum
   * - VDD
     - 7.15% (50.0 mV)
     - ``u_carrier1``, x 246.5 y 316.2 um
     - 0.90%
     - 8.05%
   * - VSS
     - 7.65% (53.6 mV)
     - ``u_carrier3``, x 246.5 y 109.1 um
     - 0.40%
     - 8.05%

The percentages are of the typical corner's 0.70 V, the corner that the
power check uses. The rows ``llobregat_rgm:ir`` and ``ir_sum`` hold these
figures until the grid changes.
