Bus plan
========

The top carries every bus between the south edge, the four partitions and the
north edge. The partitions stand NW (``u_carrier0``, R0), NE (``u_carrier1``,
MY), SW (``u_carrier2``, MX) and SE (``u_carrier3``, R180) beside a spine of
16.248 um, with all their pins on the spine edge in the half that faces the
die centre. Inputs climb the southern half of the spine from the foot,
outputs climb the northern half to the head, and each bus is registered by a
station beside the pins that it meets.

This note lists each bus's stations, layers, repeater spacing and wire over
the partitions as routed, with its latency as measured in simulation. The
figures come from the routed top of the closure run record, the database
``build/llobregat_rgm/final.odb`` written on 2026-12-21 at 21:43 UTC on the
partition with its placement regions. The latency is measured in simulation
on the final routed netlists of both levels (``make check-latency-final``).

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Bits
     - Registers on the way (RTL)
   * - ``lm0`` to ``lm3``
     - ``lm<c>_*`` ports, south edge
     - ``lm_*`` pins of ``u_carrier<c>``
     - 71 forward with valid, ready back
     - Port register and spine station, each an ``rgm_station`` with a skid
       buffer
   * - ``wt``
     - ``wt_*`` ports, south edge
     - ``wt_*`` pins of all four partitions
     - 66 in, ready back, 75 to each partition
     - Port register, decoded entry register, one spine register per carrier
   * - ``beam0`` to ``beam3``
     - ``beam_*`` pins of ``u_carrier<c>``
     - Merger output register of lane ``c``
     - 80 forward with valid, ready back
     - Spine station, FIFO register, output register
   * - ``bp``
     - Merger output registers
     - ``bp_*`` ports, north edge
     - 324
     - None after the output register
   * - ``strobe``
     - ``bp_strobe`` and ``bp_strobe_symbol`` (north edge), the core copy of
       ``ENABLE``
     - ``beam_strobe``, ``beam_strobe_symbol`` and ``cfg_enable`` of each
       partition
     - 5 in, 6 to each partition
     - Strobe port register, enable sample, one spine register per carrier
   * - ``cfg``
     - Configuration copy in ``u_config_core``
     - ``cfg_valid``, ``cfg_n_prb``, ``cfg_round_shift``, ``cfg_clear``
     - 17 to each partition
     - One spine register
   * - ``sts``
     - ``sts_*`` pins of each partition
     - Status snapshot in ``u_config_core``
     - 37 from each partition
     - The snapshot register
   * - ``reset``
     - Last stage of the core reset pipeline
     - ``rst_n`` of each partition
     - 1 to each partition
     - One register per partition
   * - ``scan``
     - ``scan_in`` and ``scan_out`` ports, south edge
     - Partitions' chain pins and the ends of the top's chains
     - 72 ports, 16 pins per partition
     - None
   * - ``scan_control``
     - ``scan_en`` and ``scan_mode``, south edge
     - Every scan flop of the top and each partition
     - 2
     - None

How the figures are taken
-------------------------

``make bus-plan`` runs ``scripts/bus_plan.tcl`` in the layout tool on the
routed database. It reads the database only, so it never starts the flow, and
it takes the latency figures from the log of the latency check on the
final netlists. It writes the table below to ``build/checks/bus_plan.rst`` and the same figures, with each
bus's ends, wire by region, repeater kinds and longest net by name, to
``build/checks/bus_plan.txt``. It runs in a few seconds on two threads.

- A bus is named by its pins: the top ports, the partition pins and the
  registers of its stations (data inputs, outputs or both). It holds every
  signal net on those pins and the nets behind each buffer or inverter on
  them. The local nets of a station (a register and its enable gate) and the
  scan stitching on its registers' outputs are therefore counted with the bus.
- Stations are the register groups named in the script. For each we give
  the registers by region and the span in y. The regions are the foot and
  head strips, the spine, the channels between the northern and southern
  partitions, and the partitions' outlines.
- Layers are the shares of the bus's routed wire, from the router's segments,
  for every layer at 5% or more.
- Repeaters are the buffers and inverters that the layout flow put on the
  bus (``rebuffer``, ``load_slew``, ``hold``, ``max_length``, ``remap``).
  Synthesis inverters, mostly behind the flops' inverted outputs, are counted
  apart in the text file. The longest unbuffered net is the routed length of the
  longest single net of the bus, from its driver to all its loads.
- Wire over a partition is wire inside its outline beyond the depth of its
  deepest pin (0.240 um). Its depth is the distance from the partition's
  spine side, and the share within 10 um is the share inside the margin that
  the design plan gives the top (Floorplan, Top).
- A per-carrier bus that reached a pin of another partition would show in
  the text file's ends. None does, and no partition carries a feedthrough
  pin, so no bus passes through a partition. The column below is the wire
  that passes over them.

Bus table
---------

The table is generated by ``make bus-plan`` from
``build/llobregat_rgm/final.odb`` (written 2026-12-21 21:43 UTC) and
``build/checks/latency.final.log``, and copied here unchanged. Lengths and places
are in um.

.. Generated by scripts/bus_plan.tcl (make bus-plan) from build/llobregat_rgm/final.odb, written 2026-12-21 21:43 UTC.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations (registers by region, y in um)
     - Wire by layer
     - Repeaters; longest unbuffered net (um)
     - Over partitions (um of wire, deepest um from the spine side)
     - Latency (cycles, latency check)
   * - lm0
     - port (foot 145) y 0 to 7; station (spine 145) y 211 to 250
     - M3 30%, M4 7%, M5 24%, M6 9%, M7 25%
     - 718; 102.8
     - u_carrier0: M6 6, M7 13, 4.5 deep; u_carrier2: M6 1313, M7 2586, 23.8 deep; 52% within 10
     - 2
   * - beam0
     - station (spine 82) y 270 to 301; fifo (spine 81) y 345 to 358; output (head 45, spine 36) y 384 to 424
     - M3 30%, M4 5%, M5 33%, M7 24%
     - 377; 88.9
     - u_carrier0: M6 350, M7 1406, 13.2 deep; 98% within 10
     - 3
   * - lm1
     - port (foot 145) y 0 to 7; station (spine 145) y 211 to 250
     - M2 5%, M3 26%, M4 8%, M5 24%, M6 10%, M7 26%
     - 665; 120.5
     - u_carrier1: M6 0, M7 20, 0.5 deep; u_carrier3: M6 1131, M7 2452, 24.7 deep; 47% within 10
     - 2
   * - beam1
     - station (spine 82) y 270 to 295; fifo (spine 81) y 345 to 358; output (head 43, spine 38) y 391 to 423
     - M3 25%, M5 31%, M7 30%
     - 370; 88.4
     - u_carrier1: M6 344, M7 2025, 11.0 deep; 98% within 10
     - 3
   * - lm2
     - port (foot 145) y 0 to 7; station (spine 145) y 174 to 213
     - M2 7%, M3 26%, M4 13%, M5 24%, M6 12%, M7 18%
     - 606; 124.4
     - u_carrier2: M6 914, M7 1145, 42.4 deep; 49% within 10
     - 2
   * - beam2
     - station (spine 82) y 129 to 154; fifo (spine 81) y 275 to 288; output (spine 81) y 337 to 397
     - M3 26%, M4 7%, M5 32%, M6 6%, M7 26%
     - 579; 81.6
     - u_carrier0: M6 126, M7 181, 7.5 deep; u_carrier2: M6 224, M7 758, 7.8 deep; 100% within 10
     - 3
   * - lm3
     - port (foot 145) y 0 to 7; station (spine 145) y 175 to 213
     - M2 6%, M3 24%, M4 12%, M5 22%, M6 15%, M7 20%
     - 644; 108.6
     - u_carrier2: M6 17, M7 38, 7.1 deep; u_carrier3: M6 1544, M7 1876, 45.5 deep; 47% within 10
     - 2
   * - beam3
     - station (spine 82) y 129 to 155; fifo (spine 81) y 275 to 288; output (spine 81) y 337 to 397
     - M3 24%, M4 6%, M5 35%, M6 5%, M7 26%
     - 561; 95.2
     - u_carrier1: M6 149, M7 130, 8.6 deep; u_carrier3: M6 147, M7 564, 8.2 deep; 100% within 10
     - 3
   * - wt
     - port (spine 63, channel 3) y 66 to 211; decode (spine 65, channel 13) y 93 to 226; station0 (spine 75) y 242 to 263; station1 (spine 75) y 242 to 263; station2 (spine 75) y 161 to 182; station3 (spine 75) y 161 to 182
     - M2 7%, M3 28%, M4 11%, M5 27%, M7 21%
     - 507; 123.3
     - u_carrier0: M6 2, M7 3, 1.8 deep; u_carrier2: M6 254, M7 2426, 8.3 deep; u_carrier3: M6 68, M7 48, 10.4 deep; 100% within 10
     - not measured
   * - bp
     - output (spine 236, head 88) y 337 to 424
     - M2 5%, M3 22%, M4 6%, M5 32%, M7 31%
     - 663; 86.1
     - u_carrier0: M6 212, M7 672, 15.2 deep; u_carrier1: M6 207, M7 557, 13.8 deep; u_carrier3: M6 1, M7 8, 0.6 deep; 84% within 10
     - counted in beam0 to beam3
   * - strobe
     - enable (spine 4) y 151 to 160; port (spine 5) y 298 to 299; sample (spine 9) y 214 to 273; station0 (spine 6) y 264 to 271; station1 (spine 6) y 257 to 271; station2 (spine 6) y 152 to 201; station3 (spine 6) y 152 to 213
     - M2 6%, M3 25%, M4 9%, M5 21%, M7 35%
     - 41; 78.7
     - u_carrier2: M6 4, M7 5, 2.4 deep; u_carrier3: M6 6, M7 47, 3.1 deep; 100% within 10
     - 3
   * - cfg
     - spine (spine 67, channel 1) y 123 to 267
     - M2 6%, M3 32%, M4 9%, M5 28%, M7 21%
     - 59; 71.9
     - u_carrier0: M6 0, M7 15, 0.4 deep; u_carrier1: M6 5, M7 97, 3.1 deep; u_carrier2: M6 40, M7 62, 6.8 deep; u_carrier3: M6 20, M7 60, 3.4 deep; 100% within 10
     - not measured
   * - sts
     - spine (spine 122, channel 26) y 102 to 304
     - M3 17%, M5 21%, M6 7%, M7 47%
     - 607; 104.2
     - u_carrier0: M6 165, M7 1016, 13.0 deep; u_carrier1: M6 132, M7 1282, 11.9 deep; u_carrier2: M6 5, M7 16, 1.8 deep; u_carrier3: M6 1, M7 12, 0.7 deep; 67% within 10
     - not measured
   * - reset
     - pipeline (spine 4) y 159 to 263
     - M2 30%, M3 32%, M4 29%, M6 6%
     - 0; 6.6
     - none
     - not measured
   * - scan
     - none
     - M3 26%, M5 35%, M7 30%
     - 270; 118.1
     - u_carrier0: M6 25, M7 113, 7.0 deep; u_carrier1: M6 14, M7 100, 3.9 deep; u_carrier2: M6 60, M7 126, 27.5 deep; u_carrier3: M6 10, M7 81, 4.8 deep; 97% within 10
     - not measured
   * - scan_control
     - none
     - M2 15%, M3 38%, M4 15%, M5 18%, M6 5%, M7 9%
     - 295; 146.8
     - u_carrier0: M6 2, M7 2, 2.6 deep; u_carrier2: M6 45, M7 53, 24.8 deep; u_carrier3: M6 13, M7 22, 12.9 deep; 24% within 10
     - not measured

What the table shows
--------------------

- The spine stations stand where they are fenced, beside the pins that they
  meet. The layer-mapper port registers stand in the foot under their pins,
  all 145 of each bus at y 0 to 7 um, as the design plan puts them. Their
  wire climbs from there to the stations at y 174 to 250 um, and the layout
  flow put 663 to 937 repeaters on each of ``lm0`` to ``lm3``, 302 to 570 of
  them hold buffers. The longest unbuffered nets of these buses and of ``wt``
  (112 to 164 um) each start at a repeater.
- The weight port and decode registers are not fenced. The design plan puts
  them in the foot, but they stand 56 to 221 um up the spine, with 9 and 21
  of them in the western channel.
- The output registers of ``beam0`` and ``beam1`` stand in the head, except
  22 and 23 of them just below it in the spine (y 398 um and up). Those of
  ``beam2`` and ``beam3`` stand in the spine at y 336 to 407 um, so lanes 2
  and 3 of ``bp`` run up to about 90 um to the north edge.
- M5 and M7 carry 43% (``lm2``) to 58% (``bp``) of each data bus's wire, and
  M3 another 23% to 32%. M4 and M6 take the horizontal runs.
- No bus runs through a partition, but most run over one. The input buses
  climb beside the southern partitions, whose spine-side margins carry 3.1 to
  5.3 mm of wire of each of ``lm0`` to ``lm3`` and 3.8 mm of ``wt``. The
  outputs and the status of the northern partitions run over their own
  margins (4.1 and 4.0 mm of ``beam0`` and ``beam1``, 2.9 and 2.8 mm of
  ``sts``). ``beam2`` and ``beam3`` run over those margins as well (2.3 mm
  over ``u_carrier0``, 1.6 mm over ``u_carrier1``). All of it is on M7 and on
  the M6 tracks that the partition reserves for the top, the only room that
  its abstract leaves. The wire reaches up to 45 um in from the spine side
  (``lm2``), against the 10 um margin of the design plan, and 53% (``sts``)
  to 98% (``bp``) of each bus's wire over the partitions stays within that
  margin.
- The flow's repeaters on the beam buses and ``sts`` are mostly hold buffers,
  422 to 603 on each beam bus and 980 of the 1,059 on ``sts``, between the
  partitions' status outputs and the snapshot registers.
- Several nets from the partitions' pins are far longer than the distance to
  their loads. ``beam0``'s longest is 157.6 um routed for loads 27.3 um away,
  ``sts``'s is 166.8 um for 78.6 um and ``scan``'s is 168.6 um for 92.2 um.
  They leave the pin on M6, run over the partition on M6 and M7 and come
  back to the spine.

Latency
-------

The latency check times every beat in simulation. On the final routed
netlists of both levels (``make check-latency-final``, zero-delay, with the
kit's cell models) it measured 2 cycles from the south-edge port register to
the partition's pin register and 3 cycles from the partition's output
register to the north-edge output register, on every carrier, against
limits of 5 and 7. The strobe takes 3 cycles from the ``bp_strobe`` input
register to each partition's strobe register. The RTL run (``make
check-latency``) gives the same figures. The output register drives the
``bp`` ports, so ``bp`` adds no cycle to the beam rows.

No simulation times the weight, configuration, status, reset and scan paths
yet. Read from the RTL, an entry beat passes three registers from the ``wt``
port to the partition pin, and the configuration and status pass one spine
register each.

Failing inputs
--------------

The script stops with a non-zero exit, and leaves no table behind, when the
database has no routing, when a pattern matches nothing, or when the latency
log is missing, has no pass line or lacks a figure. We ran it once on each
kind of bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Command
     - Result
   * - Placed database, no routing
     - ``make bus-plan BUS_PLAN_DB=build/llobregat_rgm/5_2_dplace.odb``
     - ``bus lm0, net lm0_data[0] has no routed wire``, exit 2
   * - Port pattern ``^lmx{c}_`` in a copy of the script outside the
       repository
     - ``make bus-plan BUS_PLAN_SCRIPT=/tmp/bus_plan_bad_pattern.tcl``
     - ``bus lm0, ports ^lmx0_ matches nothing``, exit 2
   * - Latency log without its pass line
     - The script with ``BUS_PLAN_LATENCY`` set to a copy of the log
     - ``holds no passing latency run``, exit 1

Not measured or not judged
--------------------------

- The weight, configuration, status, reset and scan paths have no latency
  measured in simulation.
- The unbuffered run is the routed length of a net, which overstates the run
  to a near load on a net with several loads. The text file gives the
  straight distance from the driver to the farthest load beside it.
