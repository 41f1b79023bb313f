Hand-off SDC: the scan_in cut on the hierarchical netlist
=========================================================

The top's functional constraints cut setup with ``-to`` at the partitions'
``scan_in`` pins. In release 1.0's hand-off SDC that line was copied as
written. On the hand-off netlist, where the partition is a module, those pins
are hierarchical and no endpoint, so the timer warned 32 times and timed
every path from the ``scan_in`` ports into the partitions' first scan flops.

The hand-off writer (``flow/handoff/timing.tcl``) now gives an
exception that ends at partition pins as ``-through`` the same pins. The
project's constraints and the layout are unchanged, so release 1.0's
databases stay as they were. The SDC check gained a test that no setup path
is timed through a cut pin on the hand-off netlist.

Run on release 1.0's databases rebuilt on 2026-12-22 (``make views
check-views``):

.. list-table::
   :header-rows: 1

   * - Check of ``llobregat_rgm.func.slow.sdc``
     - SDC as released in 1.0
     - SDC from the corrected writer
   * - Timer messages on the hand-off netlist
     - 32 (``Warning 1551 ... 'u_carrier0/scan_in[7]' is not a valid endpoint``)
     - 0
   * - Setup paths timed through the 32 cut pins
     - 32
     - 0
   * - Port slacks on the macro view against the project's constraints
     - equal
     - equal (every ``scan_in`` port unconstrained for setup, as before)
   * - Verdict
     - ``32 cut pins, 64 faults``, exit 1
     - ``32 cut pins, 0 faults, 0 listed misses``

The typical and fast SDCs give the same lines. The row
``handoff_sdc_hierarchical_scan_in`` is removed from ``signoff/pending``.
