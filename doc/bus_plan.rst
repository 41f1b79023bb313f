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
figures come from the routed top of the top's clock tree and routing run
record, the database ``build/llobregat_rgm/final.odb`` written on 2026-12-21
at 10:52 UTC.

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
it takes the latency figures from the log of the latency check. It writes the
table below to ``build/checks/bus_plan.rst`` and the same figures, with each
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
  bus (``rebuffer``, ``load_slew``, ``hold``, ``max_length``). Synthesis
  inverters, mostly behind the flops' inverted outputs, are counted apart in
  the text file. The longest unbuffered net is the routed length of the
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
``build/llobregat_rgm/final.odb`` (written 2026-12-21 10:52 UTC) and
``build/checks/latency.log``, and copied here unchanged. Lengths and places
are in um.

.. Generated by scripts/bus_plan.tcl (make bus-plan) from build/llobregat_rgm/final.odb, written 2026-12-21 10:52 UTC.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations (registers by region, y in um)
     - Wire by layer
     - Repeaters; longest unbuffered net (um)
     - Over partitions (um of wire, deepest um from the spine side)
     - Latency (cycles, latency check)
   * - lm0
     - port (spine 104, channel 41) y 86 to 215; station (spine 145) y 211 to 250
     - M3 23%, M4 7%, M5 22%, M6 12%, M7 32%
     - 358; 122.5
     - u_carrier0: M6 221, M7 132, 28.6 deep; u_carrier2: M6 1033, M7 3586, 29.8 deep; 50% within 10
     - 2
   * - beam0
     - station (spine 82) y 270 to 309; fifo (spine 81) y 345 to 358; output (head 81) y 420 to 426
     - M2 5%, M3 25%, M4 6%, M5 27%, M6 8%, M7 28%
     - 589; 145.8
     - u_carrier0: M6 959, M7 3053, 16.2 deep; 84% within 10
     - 3
   * - lm1
     - port (spine 145) y 85 to 202; station (spine 145) y 211 to 250
     - M3 23%, M4 6%, M5 25%, M6 10%, M7 32%
     - 413; 115.9
     - u_carrier0: M6 20, M7 14, 10.5 deep; u_carrier1: M6 15, M7 52, 8.1 deep; u_carrier2: M6 24, M7 63, 12.2 deep; u_carrier3: M6 1073, M7 4178, 22.4 deep; 59% within 10
     - 2
   * - beam1
     - station (spine 82) y 270 to 295; fifo (spine 81) y 345 to 358; output (head 81) y 420 to 426
     - M3 20%, M4 7%, M5 25%, M6 9%, M7 34%
     - 569; 126.1
     - u_carrier1: M6 1170, M7 3856, 18.8 deep; 77% within 10
     - 3
   * - lm2
     - port (spine 145) y 64 to 200; station (spine 145) y 175 to 213
     - M3 24%, M4 6%, M5 23%, M6 13%, M7 29%
     - 534; 125.1
     - u_carrier2: M6 1542, M7 3660, 29.1 deep; u_carrier3: M6 33, M7 99, 21.9 deep; 24% within 10
     - 2
   * - beam2
     - station (spine 82) y 134 to 154; fifo (spine 81) y 275 to 288; output (spine 81) y 332 to 354
     - M2 5%, M3 24%, M4 9%, M5 31%, M6 7%, M7 24%
     - 838; 114.0
     - u_carrier0: M6 236, M7 702, 16.0 deep; u_carrier1: M6 18, M7 67, 10.8 deep; u_carrier2: M6 194, M7 658, 15.3 deep; u_carrier3: M6 10, M7 25, 10.3 deep; 90% within 10
     - 3
   * - lm3
     - port (spine 145) y 69 to 159; station (spine 145) y 175 to 213
     - M3 21%, M4 7%, M5 24%, M6 12%, M7 31%
     - 451; 120.3
     - u_carrier2: M6 43, M7 118, 17.9 deep; u_carrier3: M6 1288, M7 3622, 27.7 deep; 32% within 10
     - 2
   * - beam3
     - station (spine 82) y 131 to 154; fifo (spine 81) y 275 to 288; output (spine 81) y 334 to 353
     - M3 19%, M4 9%, M5 30%, M6 9%, M7 29%
     - 825; 124.6
     - u_carrier0: M6 12, M7 47, 5.7 deep; u_carrier1: M6 298, M7 984, 15.8 deep; u_carrier3: M6 298, M7 845, 19.9 deep; 86% within 10
     - 3
   * - wt
     - port (spine 55, channel 11) y 81 to 212; decode (spine 56, channel 22) y 89 to 225; station0 (spine 75) y 242 to 263; station1 (spine 75) y 242 to 263; station2 (spine 75) y 161 to 182; station3 (spine 75) y 161 to 182
     - M2 8%, M3 27%, M4 12%, M5 22%, M6 8%, M7 24%
     - 649; 132.7
     - u_carrier0: M6 61, M7 174, 15.6 deep; u_carrier1: M6 5, M7 6, 5.2 deep; u_carrier2: M6 526, M7 3466, 21.7 deep; u_carrier3: M6 111, M7 180, 16.7 deep; 82% within 10
     - not measured
   * - bp
     - output (head 162, spine 162) y 332 to 426
     - M3 26%, M5 29%, M7 33%
     - 490; 101.4
     - u_carrier0: M6 12, M7 119, 2.8 deep; u_carrier1: M6 34, M7 159, 14.6 deep; 94% within 10
     - counted in beam0 to beam3
   * - strobe
     - enable (channel 4) y 214 to 215; port (spine 5) y 310 to 311; sample (spine 7, channel 2) y 214 to 273; station0 (spine 6) y 262 to 272; station1 (spine 6) y 260 to 271; station2 (spine 5, channel 1) y 138 to 213; station3 (spine 5, channel 1) y 138 to 213
     - M3 21%, M4 11%, M5 38%, M6 8%, M7 17%
     - 27; 115.7
     - u_carrier1: M6 24, M7 17, 21.6 deep; u_carrier3: M6 38, M7 52, 16.9 deep; 50% within 10
     - 3
   * - cfg
     - spine (spine 45, channel 23) y 148 to 304
     - M2 8%, M3 13%, M4 19%, M5 12%, M6 13%, M7 35%
     - 56; 124.5
     - u_carrier0: M6 15, M7 106, 5.5 deep; u_carrier1: M6 219, M7 673, 26.3 deep; u_carrier2: M6 159, M7 428, 32.3 deep; u_carrier3: M6 223, M7 537, 26.8 deep; 46% within 10
     - not measured
   * - sts
     - spine (spine 144, channel 4) y 112 to 310
     - M2 13%, M3 17%, M4 10%, M5 11%, M6 17%, M7 32%
     - 1184; 113.0
     - u_carrier0: M6 335, M7 736, 18.2 deep; u_carrier1: M6 240, M7 427, 18.5 deep; u_carrier3: M6 78, M7 202, 21.4 deep; 50% within 10
     - not measured
   * - reset
     - pipeline (spine 4) y 159 to 263
     - M2 19%, M3 52%, M4 27%
     - 1; 7.0
     - none
     - not measured
   * - scan
     - none
     - M3 19%, M5 18%, M6 11%, M7 49%
     - 229; 150.5
     - u_carrier0: M6 268, M7 1018, 12.9 deep; u_carrier1: M6 385, M7 1057, 16.9 deep; u_carrier2: M6 239, M7 963, 15.1 deep; u_carrier3: M6 261, M7 947, 18.6 deep; 67% within 10
     - not measured
   * - scan_control
     - none
     - M2 15%, M3 36%, M4 18%, M5 14%, M6 7%, M7 11%
     - 164; 117.8
     - u_carrier1: M6 12, M7 33, 6.3 deep; u_carrier2: M6 41, M7 36, 37.9 deep; u_carrier3: M6 11, M7 95, 3.5 deep; 83% within 10
     - not measured

What the table shows
--------------------

- The spine stations stand where they are fenced, beside the pins that they
  meet. The port registers do not. The design plan puts them in the foot, but
  they are not fenced, and placement pulled the layer-mapper port registers 64 to
  215 um up the spine (41 of ``lm0``'s into the western channel) and the
  weight port and decode registers 81 to 225 um. The longest unbuffered nets
  of ``lm0``, ``lm1``, ``lm3`` and ``wt`` (116 to 133 um) run from a port to
  its first repeater. The eleven failing port-register data inputs of the
  top's routing run record end on these paths.
- The output registers of ``beam0`` and ``beam1`` stand in the head. Those of
  ``beam2`` and ``beam3`` stand in the spine at y 332 to 354 um, so lanes 2
  and 3 of ``bp`` run about 75 to 95 um to the north edge.
- M5 and M7 carry about half of every data bus's wire or more, from 46%
  (``wt``) to 62% (``bp``). Most of the rest is on M3, and M4 and M6 take the
  horizontal runs.
- No bus runs through a partition, but most run over one. The input buses
  climb beside the southern partitions, whose spine-side margins carry 4.6 to
  5.3 mm of wire of each of ``lm0`` to ``lm3`` and 4.0 mm of ``wt``. The
  outputs of the northern partitions run over their own margins (4.0 and
  5.0 mm). All of it is on M7 and on the M6 tracks that the partition
  reserves for the top, the only room that its abstract leaves. The wire
  reaches up to 38 um in from the spine side, against the 10 um margin of the
  design plan, and only 24% (``lm2``) to 94% (``bp``) of it stays within that
  margin.
- The flow's repeaters are mostly hold buffers, 384 to 535 on each beam bus
  and 1,173 of the 1,184 on ``sts``, between the partitions' status outputs
  and the snapshot registers.
- Several nets from the partitions' pins are far longer than the distance to
  their loads. ``beam0``'s longest is 145.8 um routed for loads 19.3 um away,
  and ``scan``'s is 150.5 um for 104.1 um. They leave the pin on M6, climb
  over the partition on M7 and come back to the spine.

Latency
-------

The latency check (``make check-latency``, run record of the short checks,
Spine latency) times every beat in simulation of the RTL. It measured 2
cycles from the south-edge port register to the partition's pin register and
3 cycles from the partition's output register to the north-edge output
register, on every carrier, against limits of 5 and 7. The strobe takes 3
cycles from the ``bp_strobe`` input register to each partition's strobe
register. The routed netlist was proved equal to the RTL (top's routing run
record), so the database holds the same registers on each path. The output
register drives the ``bp`` ports, so ``bp`` adds no cycle to the beam rows.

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
- The database predates the top's third placement pass (routed partition
  views, partition insertion delay in placement), whose placed database has
  not been routed. The plan must be made again from the next routed top.
- The database was routed on a copy of the partition abstract with one M6
  strip a track, which the sign-off configuration does not name (open item
  ``top_route_abstract``).
- The unbuffered run is the routed length of a net, which overstates the run
  to a near load on a net with several loads. The text file gives the
  straight distance from the driver to the farthest load beside it.
