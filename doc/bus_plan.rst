Bus plan
========

The top carries every bus between the south edge, the four partitions and the
north edge. The partitions stand NW (``u_carrier0``, R0), NE (``u_carrier1``,
MY), SW (``u_carrier2``, MX) and SE (``u_carrier3``, R180) beside a spine of
16.200 um, with all their pins on the spine edge in the half that faces the
die centre. Inputs climb the southern half of the spine from the foot,
outputs climb the northern half to the head, and each bus is registered by a
station beside the pins that it meets.

This note lists each bus's stations, layers, repeater spacing and wire over
the partitions as routed, with its latency as measured in simulation. The
figures come from the routed top of release 2.1 (release 2.1 run record),
the database ``build/llobregat_rgm/final.odb`` written on 2026-12-24 at
02:21 UTC on the partition with the read side's new tag queue, which
releases a held symbol wherever it stands among the held symbols. The
latency is measured in simulation on the final routed netlists of both
levels (``make check-latency-final``).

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
``build/llobregat_rgm/final.odb`` (written 2026-12-24 02:21 UTC) and
``build/checks/latency.final.log``, and copied here unchanged. Lengths and places
are in um.

.. Generated by scripts/bus_plan.tcl (make bus-plan) from build/llobregat_rgm/final.odb, written 2026-12-24 02:21 UTC.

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
     - M2 6%, M3 29%, M4 9%, M5 22%, M6 10%, M7 24%
     - 869; 114.9
     - u_carrier0: M6 14, M7 82, 3.9 deep; u_carrier2: M6 1368, M7 2972, 26.1 deep; 58% within 10
     - 2
   * - beam0
     - station (spine 82) y 269 to 302; fifo (spine 81) y 344 to 357; output (head 58, spine 23) y 391 to 421
     - M3 23%, M5 28%, M6 7%, M7 32%
     - 447; 92.8
     - u_carrier0: M6 820, M7 3111, 14.5 deep; 92% within 10
     - 3
   * - lm1
     - port (foot 145) y 0 to 7; station (spine 145) y 211 to 250
     - M2 6%, M3 25%, M4 8%, M5 24%, M6 10%, M7 27%
     - 935; 109.6
     - u_carrier3: M6 1283, M7 2460, 26.6 deep; 45% within 10
     - 2
   * - beam1
     - station (spine 82) y 270 to 302; fifo (spine 81) y 344 to 357; output (head 53, spine 28) y 379 to 423
     - M3 24%, M5 29%, M6 6%, M7 31%
     - 477; 90.0
     - u_carrier1: M6 548, M7 2559, 12.8 deep; 97% within 10
     - 3
   * - lm2
     - port (foot 145) y 0 to 7; station (spine 145) y 173 to 211
     - M2 8%, M3 24%, M4 12%, M5 22%, M6 13%, M7 21%
     - 791; 113.7
     - u_carrier2: M6 1310, M7 1783, 43.6 deep; 54% within 10
     - 2
   * - beam2
     - station (spine 82) y 128 to 153; fifo (spine 81) y 273 to 287; output (spine 81) y 340 to 405
     - M3 26%, M4 7%, M5 31%, M6 6%, M7 25%
     - 790; 87.4
     - u_carrier0: M6 146, M7 280, 11.5 deep; u_carrier2: M6 399, M7 832, 15.2 deep; 84% within 10
     - 3
   * - lm3
     - port (foot 145) y 0 to 7; station (spine 145) y 173 to 212
     - M2 7%, M3 22%, M4 12%, M5 23%, M6 16%, M7 21%
     - 828; 129.6
     - u_carrier3: M6 1806, M7 1992, 47.0 deep; 42% within 10
     - 2
   * - beam3
     - station (spine 82) y 128 to 153; fifo (spine 81) y 273 to 287; output (spine 81) y 337 to 407
     - M3 22%, M4 7%, M5 35%, M6 5%, M7 26%
     - 783; 95.8
     - u_carrier0: M6 2, M7 29, 1.5 deep; u_carrier1: M6 128, M7 269, 8.9 deep; u_carrier3: M6 154, M7 589, 7.6 deep; 100% within 10
     - 3
   * - wt
     - port (spine 55, channel 11) y 63 to 211; decode (spine 55, channel 23) y 97 to 218; station0 (spine 75) y 242 to 263; station1 (spine 75) y 242 to 263; station2 (spine 75) y 160 to 181; station3 (spine 75) y 160 to 181
     - M2 7%, M3 24%, M4 11%, M5 23%, M6 8%, M7 27%
     - 621; 117.9
     - u_carrier0: M6 12, M7 72, 6.3 deep; u_carrier2: M6 607, M7 2861, 14.3 deep; u_carrier3: M6 376, M7 345, 15.2 deep; 94% within 10
     - not measured
   * - bp
     - output (spine 213, head 111) y 337 to 423
     - M2 6%, M3 28%, M4 7%, M5 40%, M7 18%
     - 690; 76.0
     - u_carrier0: M6 33, M7 85, 7.2 deep; u_carrier1: M6 36, M7 49, 9.8 deep; 100% within 10
     - counted in beam0 to beam3
   * - strobe
     - enable (spine 4) y 157 to 169; port (spine 5) y 301 to 303; sample (spine 9) y 201 to 301; station0 (spine 6) y 256 to 299; station1 (spine 6) y 258 to 299; station2 (spine 6) y 152 to 190; station3 (spine 6) y 153 to 172
     - M2 6%, M3 31%, M4 8%, M5 32%, M7 19%
     - 33; 74.4
     - u_carrier3: M6 1, M7 13, 0.8 deep; 100% within 10
     - 3
   * - cfg
     - spine (spine 68) y 123 to 294
     - M2 6%, M3 25%, M4 7%, M5 26%, M6 8%, M7 27%
     - 42; 94.1
     - u_carrier1: M6 27, M7 307, 7.0 deep; u_carrier2: M6 58, M7 113, 11.1 deep; u_carrier3: M6 29, M7 30, 13.2 deep; 95% within 10
     - not measured
   * - sts
     - spine (spine 116, channel 32) y 103 to 268
     - M2 5%, M3 15%, M5 19%, M6 11%, M7 45%
     - 902; 114.4
     - u_carrier0: M6 260, M7 1164, 16.4 deep; u_carrier1: M6 363, M7 1850, 17.3 deep; u_carrier2: M6 16, M7 51, 4.4 deep; 69% within 10
     - not measured
   * - reset
     - pipeline (spine 4) y 158 to 263
     - M2 34%, M3 50%, M4 8%
     - 0; 11.2
     - none
     - not measured
   * - scan
     - none
     - M3 27%, M5 34%, M6 5%, M7 27%
     - 295; 99.3
     - u_carrier0: M6 111, M7 360, 11.8 deep; u_carrier1: M6 72, M7 228, 9.9 deep; u_carrier2: M6 78, M7 217, 11.1 deep; u_carrier3: M6 31, M7 206, 9.5 deep; 93% within 10
     - not measured
   * - scan_control
     - none
     - M2 15%, M3 36%, M4 17%, M5 18%, M7 10%
     - 297; 126.8
     - u_carrier2: M6 13, M7 31, 12.4 deep; u_carrier3: M6 9, M7 16, 8.9 deep; 50% within 10
     - not measured

What the table shows
--------------------

- The spine stations stand where they are fenced, beside the pins that they
  meet. The layer-mapper port registers stand in the foot under their pins,
  all 145 of each bus at y 0 to 7 um, as the design plan puts them. Their
  wire climbs from there to the stations at y 173 to 250 um, and the layout
  flow put 791 to 935 repeaters on each of ``lm0`` to ``lm3``, 361 to 498
  of them hold buffers. The longest unbuffered nets of these buses and of
  ``wt`` (110 to 130 um) each start at a repeater.
- The weight port and decode registers are not fenced. The design plan puts
  them in the foot, but they stand 63 to 218 um up the spine, with 11 and 23
  of them in the western channel.
- Only 111 of the 324 output registers stand in the head, 58 of ``beam0``
  and 53 of ``beam1``. The rest stand in the spine from y 337 um up, so the
  ``bp`` lanes run up to about 88 um to the north edge.
- M5 and M7 carry 43% (``lm2``) to 61% (``beam3``) of each data bus's wire,
  and M3 another 22% to 29%. M4 and M6 take the horizontal runs.
- No bus runs through a partition, but most run over one. The input buses
  climb beside the southern partitions, whose spine-side margins carry 3.1 to
  4.3 mm of wire of each of ``lm0`` to ``lm3`` and 4.2 mm of ``wt``. The
  outputs and the status of the northern partitions run over their own
  margins (3.9 and 3.1 mm of ``beam0`` and ``beam1``, 1.4 and 2.2 mm of
  ``sts``). ``beam2`` and ``beam3`` run mostly over the margins of their own
  southern partitions (1.2 and 0.7 mm), and 0.4 mm each over the northern
  ones. All of it is on M7 and on the M6 tracks that the partition reserves
  for the top, the only room that its abstract leaves. The wire reaches up
  to 47.0 um in from the spine side (``lm3``), against the 10 um margin of
  the design plan, and 42% (``lm3``) to 100% (``beam3``, ``bp`` and
  ``strobe``) of each bus's wire over the partitions stays within that
  margin.
- The flow's repeaters on the beam buses and ``sts`` are mostly hold buffers,
  280 to 435 on each beam bus and 850 of the 902 on ``sts``, between the
  partitions' status outputs and the snapshot registers.
- Of the buses' longest unbuffered nets, only ``sts``'s starts at a
  partition pin: 114.4 um routed from ``sts_symbol_count[0]`` of
  ``u_carrier1`` to a hold buffer 97.3 um away. The beam buses' longest
  start at a repeater or a merger gate, 87.4 to 95.8 um routed
  for loads 76.3 to 89.1 um away.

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
- The unbuffered run is the routed length of a net, which overstates the run
  to a near load on a net with several loads. The text file gives the
  straight distance from the driver to the farthest load beside it.
