Runs
====

Each run that decided something has a short record in this folder. The
table gives its main figures at the slow corner. WNS and TNS are setup slack
in ps, hold is the worst hold slack in ps, overflow is the global router's
and DRC the router's violation count. A dash marks a figure that the stage
reached does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `2026-12-21-sizing.rst`_, 8 lanes
     - ``rgm_carrier``
     - Synthesis
     - +3 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 15,884 (cells and macros)
   * - `2026-12-21-sizing.rst`_, 4 lanes
     - ``rgm_carrier``
     - Synthesis
     - +2 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 13,116 (cells and macros)
   * - `2026-12-21-top-placement.rst`_
     - ``llobregat_rgm``
     - Detailed placement
     - -2.6 (clk)
     - -2.6 (clk)
     - \-
     - \-
     - \-
     - \-
   * - `2026-12-21-top-placement.rst`_, second pass
     - ``llobregat_rgm``
     - Detailed placement
     - -16.3 (clk)
     - -29.6 (clk)
     - \-
     - \-
     - \-
     - \-
   * - `2026-12-21-top-route.rst`_, routed partition views
     - ``llobregat_rgm``
     - Fill and GDS
     - -193.6 (clk)
     - -2,154.0 (clk)
     - 1.5 (fast)
     - 3,782 (derated capacity)
     - 0
     - 125,220 (cells and partitions)
   * - `2026-12-21-top-placement.rst`_, third pass
     - ``llobregat_rgm``
     - Detailed placement
     - -16.4 (clk, clean checkout)
     - -34.1 (clk, clean checkout)
     - \-
     - \-
     - \-
     - \-
   * - `2026-12-21-carrier-placement.rst`_
     - ``rgm_carrier``
     - Detailed placement
     - -1.2
     - -1.2
     - \-
     - 0 (trial global route)
     - \-
     - 19,062 (cells and macros)
   * - `2026-12-21-carrier-route.rst`_
     - ``rgm_carrier``
     - Detailed route
     - -248.1
     - -13,584
     - +1.1 (fast)
     - 0
     - 68
     - 19,518 (cells and macros, after the tree)
   * - `2026-12-21-carrier-streets.rst`_
     - ``rgm_carrier``
     - Fill and GDS
     - +3.5
     - 0
     - +5.3 (fast)
     - 0
     - 307
     - 19,543 (cells and macros)
   * - `2026-12-21-carrier-columns.rst`_
     - ``rgm_carrier``
     - Fill and GDS
     - +12.0
     - 0
     - +5.3 (fast)
     - 0
     - 0
     - 19,614 (cells and macros)
   * - `2026-12-21-carrier-columns.rst`_, trial C (middle strip alone)
     - ``rgm_carrier``
     - Global route
     - -142.3
     - -5,478
     - -5.0 (fast)
     - 0
     - \-
     - 19,693 (cells and macros)
   * - `2026-12-21-carrier-columns.rst`_, trial E (pin registers fenced)
     - ``rgm_carrier``
     - Global route
     - +6.7
     - 0
     - +4.6 (fast)
     - 0
     - \-
     - 19,664 (cells and macros)
   * - `2026-12-21-top-second-route.rst`_
     - ``llobregat_rgm``
     - Fill and GDS
     - +1.0 (clk)
     - 0
     - +5.5 (fast)
     - 4,258 (derated capacity)
     - 0
     - 125,382 (cells and partitions)
   * - `2026-12-21-flat-timing.rst`_
     - both, flat
     - Flat timing on the sign-off exports
     - +6.9
     - 0
     - +4.7 (fast)
     - \-
     - \-
     - \-
   * - `2026-12-21-handoff.rst`_
     - both
     - Hand-off views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `2026-12-21-top-ports.rst`_
     - ``llobregat_rgm``
     - Fill and GDS
     - +4.6 (clk)
     - 0
     - +7.6 (fast)
     - 3,181 (derated capacity)
     - 0
     - 125,389 (cells and partitions)
   * - `2026-12-21-top-power-grid.rst`_
     - ``llobregat_rgm``
     - Fill and GDS
     - +12.2 (clk)
     - 0
     - +5.1 (fast)
     - 12 (adjusted capacity)
     - 0
     - 125,218 (cells and partitions)
   * - `2026-12-21-closure.rst`_
     - ``llobregat_rgm``
     - Fill and GDS, whole sign-off
     - +2.2 (clk)
     - 0
     - +6.6 (fast)
     - 40 (adjusted capacity)
     - 0
     - 125,200 (cells and partitions)
   * - `2026-12-22-top-global-overflow.rst`_, attempt 2
     - ``llobregat_rgm``
     - First global route
     - \-
     - \-
     - \-
     - 32 (adjusted capacity)
     - \-
     - \-
   * - `2026-12-22-top-global-overflow.rst`_, attempt 3
     - ``llobregat_rgm``
     - First global route
     - \-
     - \-
     - \-
     - 44 (adjusted capacity)
     - \-
     - \-
   * - `2026-12-22-release.rst`_
     - ``rgm_carrier``
     - Fill and GDS, release sign-off
     - +12.0 (clk)
     - 0
     - +5.3 (fast)
     - 0
     - 0
     - 30,642 (die)
   * - `2026-12-22-release.rst`_
     - ``llobregat_rgm``
     - Fill and GDS, release sign-off
     - +2.2 (clk)
     - 0
     - +6.6 (fast)
     - 40 (adjusted capacity)
     - 0
     - 137,942 (die)
   * - `2026-12-22-handoff-sdc.rst`_
     - ``llobregat_rgm``
     - Hand-off SDC on release 1.0's databases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `2026-12-22-eco.rst`_, release 1.1
     - ``rgm_carrier``
     - ECO on the routed partition, fill and GDS, whole sign-off
     - +8.9 (clk)
     - 0
     - +3.9 (fast)
     - \-
     - 0
     - 30,642 (die)
   * - `2026-12-22-eco.rst`_, release 1.1
     - ``llobregat_rgm``
     - Release 1.0's layout with the ECO partition, whole sign-off
     - +2.5 (clk, sign-off)
     - 0
     - +6.5 (fast, sign-off)
     - \-
     - 0
     - 137,942 (die)
   * - `2026-12-23-release-1.1.rst`_, release 1.1
     - ``rgm_carrier``
     - ECO to GDS on release 1.0's partition, release sign-off
     - +18.2 (clk, sign-off)
     - 0
     - +4.4 (fast, sign-off)
     - \-
     - 0
     - 30,642 (die)
   * - `2026-12-23-release-1.1.rst`_, release 1.1
     - ``llobregat_rgm``
     - Release 1.0's layout with the ECO partition, release sign-off
     - +2.5 (clk, sign-off)
     - 0
     - +6.5 (fast, sign-off)
     - \-
     - 0
     - 137,942 (die)
   * - `2026-12-23-power.rst`_, baseline
     - ``rgm_carrier``
     - Mainline with release 1.1's rounding, no new gate, whole sign-off
     - -78.2 (clk, sign-off)
     - \-
     - -21.1 (fast, sign-off)
     - \-
     - 1,508
     - 30,729 (die)
   * - `2026-12-23-power.rst`_, baseline
     - ``llobregat_rgm``
     - Top of the baseline, whole sign-off
     - -8.7 (clk, sign-off)
     - \-
     - +6.4 (fast, sign-off)
     - \-
     - \-
     - 138,075 (die)
   * - `2026-12-23-power.rst`_, release 2.0
     - ``rgm_carrier``
     - Clock-gated partition to GDS, whole sign-off with ``--record``
     - +17.3 (clk, sign-off)
     - 0
     - +3.7 (fast, sign-off)
     - \-
     - 0
     - 30,043 (die)
   * - `2026-12-23-power.rst`_, release 2.0
     - ``llobregat_rgm``
     - Top on the gated partition, whole sign-off with ``--record``
     - +1.8 (clk, sign-off)
     - 0
     - +7.1 (fast, sign-off)
     - 124
     - 0
     - 135,932 (die)
   * - `2026-12-23-release-2.0.rst`_, release 2.0
     - ``rgm_carrier``
     - Clean checkout of ``ad38a3e`` to GDS, release sign-off
     - +17.3 (clk, sign-off)
     - 0
     - +3.7 (fast, sign-off)
     - \-
     - 0
     - 30,043 (die)
   * - `2026-12-23-release-2.0.rst`_, release 2.0
     - ``llobregat_rgm``
     - Clean checkout of ``ad38a3e`` to GDS, release sign-off
     - +1.8 (clk, sign-off)
     - 0
     - +7.1 (fast, sign-off)
     - 124
     - 0
     - 135,932 (die)
   * - `2026-12-24-release-order.rst`_, hold margin 5 ps
     - ``rgm_carrier``
     - Partition with the out-of-order release to GDS, whole sign-off
     - +18.6 (clk, sign-off)
     - 0
     - -0.8 (fast, sign-off)
     - \-
     - 0
     - 30,159 (die)
   * - `2026-12-24-release-order.rst`_, balanced to the mean
     - ``llobregat_rgm``
     - Top to GDS, sign-off slack alone
     - -5.4 (clk, sign-off)
     - -27.0
     - +2.6 (fast, sign-off)
     - not kept
     - 0
     - 136,317 (die)
   * - `2026-12-24-release-order.rst`_, release 2.1
     - ``rgm_carrier``
     - Hold margin 10 ps, whole sign-off with ``--record``
     - +18.6 (clk, sign-off)
     - 0
     - +4.9 (fast, sign-off)
     - \-
     - 0
     - 30,159 (die)
   * - `2026-12-24-release-order.rst`_, release 2.1
     - ``llobregat_rgm``
     - Partitions 15.7 ps early, whole sign-off with ``--record``
     - +4.4 (clk, sign-off)
     - 0
     - +6.6 (fast, sign-off)
     - 172
     - 0
     - 136,317 (die)
   * - `2026-12-24-release-2.1.rst`_, release 2.1
     - ``rgm_carrier``
     - Clean checkout of ``1a303ac`` to GDS, release sign-off
     - +18.6 (clk, sign-off)
     - 0
     - +4.9 (fast, sign-off)
     - \-
     - 0
     - 30,159 (die)
   * - `2026-12-24-release-2.1.rst`_, release 2.1
     - ``llobregat_rgm``
     - Clean checkout of ``1a303ac`` to GDS, release sign-off
     - +4.4 (clk, sign-off)
     - 0
     - +6.6 (fast, sign-off)
     - 172
     - 0
     - 136,317 (die)

.. _2026-12-21-sizing.rst: 2026-12-21-sizing.rst
.. _2026-12-21-top-placement.rst: 2026-12-21-top-placement.rst
.. _2026-12-21-carrier-placement.rst: 2026-12-21-carrier-placement.rst
.. _2026-12-21-top-route.rst: 2026-12-21-top-route.rst
.. _2026-12-21-carrier-route.rst: 2026-12-21-carrier-route.rst
.. _2026-12-21-carrier-streets.rst: 2026-12-21-carrier-streets.rst
.. _2026-12-21-top-second-route.rst: 2026-12-21-top-second-route.rst
.. _2026-12-21-flat-timing.rst: 2026-12-21-flat-timing.rst
.. _2026-12-21-handoff.rst: 2026-12-21-handoff.rst
.. _2026-12-21-top-ports.rst: 2026-12-21-top-ports.rst
.. _2026-12-21-top-power-grid.rst: 2026-12-21-top-power-grid.rst
.. _2026-12-21-carrier-columns.rst: 2026-12-21-carrier-columns.rst
.. _2026-12-21-closure.rst: 2026-12-21-closure.rst
.. _2026-12-22-top-global-overflow.rst: 2026-12-22-top-global-overflow.rst
.. _2026-12-22-release.rst: 2026-12-22-release.rst
.. _2026-12-22-handoff-sdc.rst: 2026-12-22-handoff-sdc.rst
.. _2026-12-22-eco.rst: 2026-12-22-eco.rst
.. _2026-12-23-release-1.1.rst: 2026-12-23-release-1.1.rst
.. _2026-12-23-power.rst: 2026-12-23-power.rst
.. _2026-12-23-release-2.0.rst: 2026-12-23-release-2.0.rst
.. _2026-12-24-release-order.rst: 2026-12-24-release-order.rst
.. _2026-12-24-release-2.1.rst: 2026-12-24-release-2.1.rst
