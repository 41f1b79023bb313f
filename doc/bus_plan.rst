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
figures come from the routed top of the top's second route run record, the
database ``build/llobregat_rgm/final.odb`` written on 2026-12-21 at 15:27 UTC.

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
``build/llobregat_rgm/final.odb`` (written 2026-12-21 15:27 UTC) and
``build/checks/latency.log``, and copied here unchanged. Lengths and places
are in um.

.. Generated by scripts/bus_plan.tcl (make bus-plan) from build/llobregat_rgm/final.odb, written 2026-12-21 15:27 UTC.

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
     - M2 5%, M3 24%, M4 8%, M5 24%, M6 9%, M7 29%
     - 937; 164.3
     - u_carrier0: M6 124, M7 249, 15.5 deep; u_carrier2: M6 1200, M7 3708, 24.5 deep; 70% within 10
     - 2
   * - beam0
     - station (spine 82) y 270 to 302; fifo (spine 81) y 345 to 358; output (head 59, spine 22) y 398 to 424
     - M3 32%, M4 5%, M5 25%, M6 7%, M7 25%
     - 588; 157.6
     - u_carrier0: M6 940, M7 3117, 20.6 deep; 77% within 10
     - 3
   * - lm1
     - port (foot 145) y 0 to 7; station (spine 145) y 211 to 250
     - M3 26%, M4 8%, M5 20%, M6 10%, M7 31%
     - 663; 121.6
     - u_carrier1: M6 18, M7 96, 6.0 deep; u_carrier3: M6 1396, M7 3914, 25.4 deep; 54% within 10
     - 2
   * - beam1
     - station (spine 82) y 270 to 295; fifo (spine 81) y 345 to 358; output (head 58, spine 23) y 401 to 424
     - M3 31%, M5 24%, M6 7%, M7 28%
     - 648; 146.1
     - u_carrier1: M6 953, M7 3085, 18.8 deep; 79% within 10
     - 3
   * - lm2
     - port (foot 145) y 0 to 7; station (spine 145) y 175 to 213
     - M2 6%, M3 26%, M4 12%, M5 21%, M6 14%, M7 22%
     - 922; 114.0
     - u_carrier2: M6 1056, M7 2025, 44.8 deep; u_carrier3: M6 72, M7 311, 13.4 deep; 62% within 10
     - 2
   * - beam2
     - station (spine 82) y 129 to 154; fifo (spine 81) y 275 to 288; output (spine 81) y 337 to 407
     - M3 23%, M4 7%, M5 27%, M6 10%, M7 28%
     - 896; 173.0
     - u_carrier0: M6 614, M7 1702, 17.9 deep; u_carrier1: M6 64, M7 200, 16.9 deep; u_carrier2: M6 371, M7 1047, 18.2 deep; 72% within 10
     - 3
   * - lm3
     - port (foot 145) y 0 to 7; station (spine 145) y 174 to 213
     - M2 6%, M3 25%, M4 12%, M5 21%, M6 14%, M7 23%
     - 737; 125.9
     - u_carrier3: M6 1357, M7 2355, 43.0 deep; 57% within 10
     - 2
   * - beam3
     - station (spine 82) y 129 to 154; fifo (spine 81) y 275 to 288; output (spine 81) y 336 to 407
     - M2 5%, M3 26%, M4 8%, M5 28%, M6 7%, M7 25%
     - 921; 155.1
     - u_carrier0: M6 22, M7 72, 8.0 deep; u_carrier1: M6 345, M7 1227, 18.3 deep; u_carrier3: M6 350, M7 830, 19.3 deep; 79% within 10
     - 3
   * - wt
     - port (spine 57, channel 9) y 56 to 213; decode (spine 57, channel 21) y 92 to 221; station0 (spine 75) y 243 to 263; station1 (spine 75) y 243 to 263; station2 (spine 75) y 161 to 182; station3 (spine 75) y 161 to 182
     - M2 7%, M3 25%, M4 12%, M5 24%, M6 8%, M7 24%
     - 721; 112.0
     - u_carrier0: M6 51, M7 253, 8.2 deep; u_carrier1: M6 21, M7 34, 8.5 deep; u_carrier2: M6 676, M7 3078, 18.9 deep; u_carrier3: M6 187, M7 306, 17.1 deep; 86% within 10
     - not measured
   * - bp
     - output (spine 207, head 117) y 336 to 424
     - M3 27%, M4 7%, M5 33%, M7 25%
     - 657; 75.7
     - u_carrier0: M6 39, M7 198, 8.1 deep; u_carrier1: M6 73, M7 236, 10.6 deep; u_carrier3: M6 1, M7 6, 1.2 deep; 98% within 10
     - counted in beam0 to beam3
   * - strobe
     - enable (spine 4) y 149 to 153; port (spine 5) y 299 to 301; sample (spine 9) y 217 to 274; station0 (spine 6) y 228 to 272; station1 (spine 6) y 261 to 271; station2 (spine 6) y 153 to 215; station3 (spine 6) y 154 to 216
     - M2 5%, M3 23%, M4 10%, M5 32%, M6 9%, M7 21%
     - 48; 97.7
     - u_carrier1: M6 41, M7 75, 10.8 deep; u_carrier2: M6 16, M7 31, 16.4 deep; u_carrier3: M6 53, M7 92, 16.5 deep; 68% within 10
     - 3
   * - cfg
     - spine (spine 64, channel 4) y 121 to 267
     - M2 6%, M3 34%, M4 11%, M5 22%, M6 6%, M7 22%
     - 50; 110.6
     - u_carrier0: M6 7, M7 46, 7.1 deep; u_carrier1: M6 36, M7 222, 12.0 deep; u_carrier2: M6 12, M7 76, 3.1 deep; u_carrier3: M6 62, M7 158, 17.2 deep; 85% within 10
     - not measured
   * - sts
     - spine (spine 123, channel 25) y 100 to 268
     - M3 14%, M5 14%, M6 16%, M7 46%
     - 1059; 166.8
     - u_carrier0: M6 700, M7 2218, 20.5 deep; u_carrier1: M6 665, M7 2090, 19.3 deep; u_carrier2: M6 38, M7 140, 7.5 deep; u_carrier3: M6 130, M7 374, 10.8 deep; 53% within 10
     - not measured
   * - reset
     - pipeline (spine 4) y 158 to 264
     - M2 30%, M3 50%, M4 17%
     - 1; 6.5
     - none
     - not measured
   * - scan
     - none
     - M3 27%, M5 27%, M6 8%, M7 33%
     - 268; 168.6
     - u_carrier0: M6 298, M7 1064, 18.5 deep; u_carrier1: M6 205, M7 885, 11.9 deep; u_carrier2: M6 86, M7 430, 10.9 deep; u_carrier3: M6 97, M7 323, 10.8 deep; 83% within 10
     - not measured
   * - scan_control
     - none
     - M2 10%, M3 33%, M4 19%, M5 17%, M6 9%, M7 12%
     - 209; 125.0
     - u_carrier0: M6 8, M7 7, 7.8 deep; u_carrier1: M6 38, M7 163, 14.8 deep; u_carrier2: M6 61, M7 126, 12.8 deep; u_carrier3: M6 8, M7 41, 3.6 deep; 81% within 10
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

The latency check (``make check-latency``, run record of the short checks,
Spine latency) times every beat in simulation of the RTL. It measured 2
cycles from the south-edge port register to the partition's pin register and
3 cycles from the partition's output register to the north-edge output
register, on every carrier, against limits of 5 and 7. The strobe takes 3
cycles from the ``bp_strobe`` input register to each partition's strobe
register. The final netlist of this database was proved equal to the RTL
by the equivalence check (``make equiv-llobregat_rgm
NETLIST=build/llobregat_rgm/final.v REMOVE_PORTS=scan_out``, in CI) and by
sign-off's equiv and rtl checks (whole sign-off run record), so the RTL's
latency holds for it. The output register drives the ``bp`` ports, so ``bp``
adds no cycle to the beam rows.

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
