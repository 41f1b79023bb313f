Top level, second route
=======================

The top was laid out again from its netlist on the partition views of the
streets floorplan (partition streets run record), with ``make NAME=llobregat_rgm
top-gds`` at four threads. The first pass (top routing record) had ended at
-193.6 ps of slow-corner setup, most of it on the functional-mode scan
inputs, since excepted, and on 11 input port registers.

Causes and fixes
----------------

- The input port registers were not fenced, and placement had pulled them
  64 to 215 um up the spine towards the stations (bus plan). The 300 ps
  input budget left too little for the wire from the south-edge pins. Each
  side's two carriers now have a fence in the foot under their pins, grown
  away from the spine to the stations' fill (868 and 872 cells, x 108.7 to
  145.3 um and 178.0 to 214.7 um, 7.56 um high).
- Placement takes each partition's clock pin early by the partition's
  insertion delay. That latency stayed on the pins through the clock tree
  stage, where it hid the tree from the timer (a warning that four clock
  pins were timed as ideal) and read 434 ps of hold misses. The tree stage
  now removes it first, and the tree builder balances the pins by the
  timing views alone.
- The partition's own abstract now draws one M6 strip a partition track, so
  the top reads it directly. The copy that split the strips is gone.
- The router's repair on extracted wires now follows the detailed route at
  the top too, with the top's 5 ps hold margin.

Results
-------

Setup and hold in ps from the stage reports, slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (slow)
     - Hold WNS (slow, fast)
     - Other
   * - Detailed placement (ideal clocks)
     - +48.5, 0
     - \-
     - \-
   * - Clock tree and repair
     - +12.2, 0
     - +17.7, +6.4
     - partition pins at 153 ps, registers to 466 ps
   * - Global route and repair
     - -41.1, -143.3
     - +19.9, -5.2
     - 4,258 tracks of overflow against the derated capacity, none against
       the physical tracks; tightest gcell 111%
   * - Detailed route and repair (extracted)
     - +1.0, 0
     - +22.3, +5.5
     - no router violation
   * - Fill, final database and GDS
     - +1.0, 0
     - +22.3, +5.5
     - no router violation after fill

Before the repair on routed wires was added, the same routed top read
-9.2 ps of setup and -0.2 ps of fast hold.

The top's synthesis gave 10,492 cells of its own (SLVT 0.7%), ten more
than in the placement record from the same RTL. The design area is
125,382 um2, partitions included. The GDS merges the
partition's ``final.gds``.

Open
----

- Global route overflow against the derated capacity (4,258 tracks) is not
  zero, though detailed routing closes.
- Sign-off's figures for this database are in the whole-run record.
