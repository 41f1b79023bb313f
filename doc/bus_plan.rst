Bus plan
========

The top carries every bus between the south edge, the four partitions and the
north edge. The partitions stand NW (``u_carrier0``, R0), NE (``u_carrier1``,
MY), SW (``u_carrier2``, MX) and SE (``u_carrier3``, R180) beside a spine of
16.056 um, with all their pins on the spine edge in the half that faces the
die centre. Inputs climb the southern half of the spine from the foot,
outputs climb the northern half to the head, and each bus is registered by a
station beside the pins that it meets.

This note lists each bus's stations, layers, repeater spacing and wire over
the partitions as routed, with its latency as measured in simulation. The
figures come from the routed top of release 2.0 (power run record), the
database ``build/llobregat_rgm/final.odb`` written on 2026-12-23 at 12:26
UTC on the partition with its clock gates, wider middle strip and route ECO
stage. The latency is measured in simulation on the final routed netlists of
both levels (``make check-latency-final``).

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
``build/llobregat_rgm/final.odb`` (written 2026-12-23 12:26 UTC) and
``build/checks/latency.final.log``, and copied here unchanged. Lengths and places
are in um.

.. Generated by scripts/bus_plan.tcl (make bus-plan) from build/llobregat_rgm/final.odb, written 2026-12-23 12:26 UTC.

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
     - M2 6%, M3 27%, M4 8%, M5 22%, M6 11%, M7 26%
     - 931; 113.1
     - u_carrier0: M6 6, M7 63, 2.9 deep; u_carrier2: M6 1669, M7 3372, 25.6 deep; 50% within 10
     - 2
   * - beam0
     - station (spine 82) y 275 to 297; fifo (spine 81) y 344 to 357; output (spine 44, head 37) y 397 to 420
     - M3 26%, M5 28%, M6 7%, M7 30%
     - 435; 94.7
     - u_carrier0: M6 801, M7 1920, 17.3 deep; 87% within 10
     - 3
   * - lm1
     - port (foot 145) y 0 to 7; station (spine 145) y 211 to 250
     - M2 6%, M3 26%, M4 8%, M5 20%, M6 11%, M7 29%
     - 1063; 120.9
     - u_carrier1: M6 5, M7 3, 5.2 deep; u_carrier3: M6 1263, M7 2856, 26.1 deep; 53% within 10
     - 2
   * - beam1
     - station (spine 82) y 274 to 297; fifo (spine 81) y 344 to 357; output (head 42, spine 39) y 389 to 423
     - M3 26%, M5 25%, M6 8%, M7 32%
     - 477; 89.9
     - u_carrier1: M6 856, M7 2639, 17.3 deep; 88% within 10
     - 3
   * - lm2
     - port (foot 145) y 0 to 7; station (spine 145) y 173 to 211
     - M2 7%, M3 25%, M4 12%, M5 23%, M6 14%, M7 19%
     - 740; 103.4
     - u_carrier2: M6 1472, M7 1610, 43.8 deep; 50% within 10
     - 2
   * - beam2
     - station (spine 82) y 128 to 155; fifo (spine 81) y 273 to 287; output (spine 81) y 336 to 397
     - M2 5%, M3 27%, M4 7%, M5 32%, M6 6%, M7 23%
     - 651; 106.8
     - u_carrier0: M6 141, M7 322, 10.9 deep; u_carrier1: M6 3, M7 12, 2.0 deep; u_carrier2: M6 267, M7 632, 14.1 deep; 86% within 10
     - 3
   * - lm3
     - port (foot 145) y 0 to 7; station (spine 145) y 172 to 211
     - M2 8%, M3 26%, M4 13%, M5 21%, M6 14%, M7 18%
     - 816; 110.2
     - u_carrier2: M6 1, M7 11, 0.7 deep; u_carrier3: M6 1422, M7 1382, 42.5 deep; 46% within 10
     - 2
   * - beam3
     - station (spine 82) y 128 to 155; fifo (spine 81) y 273 to 287; output (spine 81) y 336 to 394
     - M3 25%, M4 7%, M5 35%, M6 6%, M7 22%
     - 627; 113.5
     - u_carrier1: M6 151, M7 257, 12.1 deep; u_carrier3: M6 393, M7 824, 15.3 deep; 86% within 10
     - 3
   * - wt
     - port (spine 59, channel 7) y 59 to 209; decode (spine 56, channel 22) y 97 to 216; station0 (spine 75) y 242 to 263; station1 (spine 75) y 242 to 263; station2 (spine 75) y 159 to 180; station3 (spine 75) y 159 to 180
     - M2 7%, M3 26%, M4 11%, M5 24%, M6 9%, M7 23%
     - 614; 120.6
     - u_carrier0: M6 11, M7 48, 5.7 deep; u_carrier2: M6 758, M7 2891, 16.4 deep; u_carrier3: M6 278, M7 162, 13.6 deep; 92% within 10
     - not measured
   * - bp
     - output (spine 245, head 79) y 336 to 423
     - M2 5%, M3 27%, M4 7%, M5 36%, M7 22%
     - 670; 83.4
     - u_carrier0: M6 164, M7 187, 14.4 deep; u_carrier1: M6 151, M7 318, 11.9 deep; 82% within 10
     - counted in beam0 to beam3
   * - strobe
     - enable (spine 4) y 161 to 171; port (spine 5) y 298 to 299; sample (spine 9) y 207 to 272; station0 (spine 6) y 261 to 273; station1 (spine 6) y 261 to 270; station2 (spine 6) y 153 to 186; station3 (spine 6) y 152 to 188
     - M2 7%, M3 22%, M4 9%, M5 20%, M6 6%, M7 36%
     - 35; 80.9
     - u_carrier2: M6 48, M7 75, 14.1 deep; u_carrier3: M6 19, M7 27, 9.9 deep; 59% within 10
     - 3
   * - cfg
     - spine (spine 68) y 134 to 268
     - M2 7%, M3 31%, M4 10%, M5 28%, M7 19%
     - 45; 71.6
     - u_carrier0: M6 1, M7 16, 1.1 deep; u_carrier1: M6 20, M7 287, 5.3 deep; u_carrier2: M6 29, M7 54, 5.4 deep; u_carrier3: M6 8, M7 22, 4.2 deep; 100% within 10
     - not measured
   * - sts
     - spine (spine 118, channel 30) y 103 to 300
     - M2 6%, M3 15%, M5 15%, M6 12%, M7 48%
     - 995; 136.2
     - u_carrier0: M6 435, M7 1419, 19.1 deep; u_carrier1: M6 365, M7 1717, 17.6 deep; u_carrier2: M6 25, M7 56, 11.2 deep; u_carrier3: M6 2, M7 4, 1.1 deep; 63% within 10
     - not measured
   * - reset
     - pipeline (spine 4) y 158 to 263
     - M2 30%, M3 56%, M4 5%, M6 8%
     - 1; 7.5
     - none
     - not measured
   * - scan
     - none
     - M3 29%, M5 30%, M6 6%, M7 29%
     - 288; 102.2
     - u_carrier0: M6 150, M7 484, 14.2 deep; u_carrier1: M6 100, M7 285, 12.3 deep; u_carrier2: M6 31, M7 214, 11.6 deep; u_carrier3: M6 15, M7 91, 7.1 deep; 82% within 10
     - not measured
   * - scan_control
     - none
     - M2 15%, M3 37%, M4 16%, M5 17%, M6 5%, M7 10%
     - 298; 139.9
     - u_carrier1: M6 11, M7 37, 5.3 deep; u_carrier2: M6 47, M7 34, 25.7 deep; u_carrier3: M6 13, M7 14, 12.5 deep; 50% within 10
     - not measured

What the table shows
--------------------

- The spine stations stand where they are fenced, beside the pins that they
  meet. The layer-mapper port registers stand in the foot under their pins,
  all 145 of each bus at y 0 to 7 um, as the design plan puts them. Their
  wire climbs from there to the stations at y 172 to 250 um, and the layout
  flow put 740 to 1,063 repeaters on each of ``lm0`` to ``lm3``, 303 to 615
  of them hold buffers. The longest unbuffered nets of these buses and of
  ``wt`` (103 to 121 um) each start at a repeater.
- The weight port and decode registers are not fenced. The design plan puts
  them in the foot, but they stand 59 to 216 um up the spine, with 7 and 22
  of them in the western channel.
- Only 79 of the 324 output registers stand in the head, 37 of ``beam0`` and
  42 of ``beam1``. The rest stand in the spine from y 336 um up, so the
  ``bp`` lanes run up to about 89 um to the north edge.
- M5 and M7 carry 39% (``lm3``) to 58% (``bp``) of each data bus's wire, and
  M3 another 25% to 27%. M4 and M6 take the horizontal runs.
- No bus runs through a partition, but most run over one. The input buses
  climb beside the southern partitions, whose spine-side margins carry 2.8 to
  5.0 mm of wire of each of ``lm0`` to ``lm3`` and 4.1 mm of ``wt``. The
  outputs and the status of the northern partitions run over their own
  margins (2.7 and 3.5 mm of ``beam0`` and ``beam1``, 1.8 and 2.1 mm of
  ``sts``). ``beam2`` and ``beam3`` run mostly over the margins of their own
  southern partitions (0.9 and 1.2 mm), and 0.5 and 0.4 mm over the northern
  ones. All of it is on M7 and on the M6 tracks that the partition reserves
  for the top, the only room that its abstract leaves. The wire reaches up
  to 43.8 um in from the spine side (``lm2``), against the 10 um margin of
  the design plan, and 46% (``lm3``) to 100% (``cfg``) of each bus's wire
  over the partitions stays within that margin.
- The flow's repeaters on the beam buses and ``sts`` are mostly hold buffers,
  319 to 353 on each beam bus and 945 of the 995 on ``sts``, between the
  partitions' status outputs and the snapshot registers.
- Several nets from the partitions' pins are far longer than the distance to
  their loads. ``beam0``'s longest is 94.7 um routed for loads 19.6 um away,
  ``beam1``'s is 89.9 um for 26.4 um and ``sts``'s is 136.2 um for 94.9 um.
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
register to each partition's strobe register. The output register drives
the ``bp`` ports, so ``bp`` adds no cycle to the beam rows.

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
- The latency check on the RTL (``make check-latency``) was not run again on
  the sources of release 2.0 for this table.
- The unbuffered run is the routed length of a net, which overstates the run
  to a near load on a net with several loads. The text file gives the
  straight distance from the driver to the farthest load beside it.
