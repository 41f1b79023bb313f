Flat timing with the top's port reference
=========================================

Flat timing of the two whole sign-off runs (whole sign-off run record) failed
in all four sessions, and only at the top's ports. We copied the exports of
both runs (``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``) to
``build/signoff/llobregat_rgm.whole`` and ``build/signoff/rgm_carrier.whole``,
so that later sign-off runs cannot change them, and ran::

   make flat-timing FLAT_TOP_DIR=build/signoff/llobregat_rgm.whole FLAT_PARTITION_DIR=build/signoff/rgm_carrier.whole

at four threads, about 25 s a session.

Cause
-----

The top's constraints set every port budget against ``at_mean_arrival``,
the register nearest the mean clock arrival. At the top's sign-off the
partitions are macros and stay out of that mean. Flat, their 59,284
registers count with the top's 3,151, and they are reached earlier, so the
mean fell from 513.0 ps to 443.9 ps at the slow corner and from 324.3 ps to
276.2 ps at the fast one. Every port budget moved with it. Input ports
gained setup and lost hold, and outputs lost setup::

   class hold, input ports to top registers: -22.4 ps from lm1_valid to u_input_dist.g_carrier[1].u_port_register.out_data[13]$_DFFE_PP_/D
   class setup, top registers to output ports: -56.9 ps from u_merger.g_carrier[3].output_beat[17]$_DFFE_PP_/QN to bp_data[209]

Fix
---

The flat script now reads the top's constraints with each ``at_mean_arrival``
call turned into its own ``top_port_reference``, which takes the mean over
the registers outside the partition instances, as the top's sign-off does,
and passes the nearest of them as the reference pin. The log states the
result::

   port reference clk: 3151 top registers, mean arrival 513.0 ps, 59284 partition registers, mean 440.2 ps,
   reference u_weight_dist.g_carrier[3].data_q[8]$_DFFE_PP_/CLK at 513.0 ps

The top's sign-off found 512.95 ps and 324.31 ps for the same means. The
script also fails now when a report holds no path, and logs the worst path
of each class and the clock arrival at each instance's pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS before (ends)
     - Hold WNS before (ends)
     - Setup WNS after
     - Hold WNS after
   * - func, slow
     - -56.9 (188)
     - -22.4 (299)
     - +6.9
     - +21.9
   * - func, fast
     - +112.7
     - -38.1 (653)
     - +164.7
     - +4.7
   * - shift, slow
     - +126.2
     - -22.4 (299)
     - +126.2
     - +21.9
   * - shift, fast
     - +393.1
     - -38.1 (653)
     - +393.1
     - +4.7

All four sessions now pass, with every loaded net annotated and no endpoint
unconstrained. By class, in functional mode:

.. list-table::
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - Input ports, setup, slow
     - +83.4
     - +10.0
   * - Input ports, hold, slow
     - -22.4
     - +42.5
   * - Input ports, hold, fast
     - -38.1
     - +8.3
   * - Output ports, setup, slow
     - -56.9
     - +22.3
   * - Output ports, hold, fast
     - +39.7
     - +24.3

The worst setup path is now between the levels, from
``u_carrier3/u_out_format.beam_valid`` to
``u_merger.g_carrier[3].station_beat[12]`` (+6.9 ps, +0.5 ps at the top's
sign-off on the partition view). About 360 ps of its 660 ps data path are
twelve hold buffers. The worst hold path is inside each partition, from
``u_weight_store.write_data[77]`` to the scan input of
``g_lane[6].u_lane.term_i[9]`` (+4.7 ps fast, +4.8 ps at the partition's own
sign-off).

Checked on bad inputs
---------------------

Each case ran at the slow corner in functional mode with a changed copy of
the constraints (flat timing README):

- beam-port output budget 100 ps larger: setup -77.7 ps over 318 ends, exit 1
- budgets against the bare clock: stops with "sets no port budget against
  at_mean_arrival", no summary
- hold false paths from every clock and input: "no hold path in the
  report", together with 36 unconstrained ends

What stays open
---------------

- Output ports have less slack flat than at the top's sign-off (+22.3 ps
  against +60.9 ps on ``bp_data[209]`` at the slow corner, +24.3 ps against
  +46.5 ps hold on ``lm1_ready`` at the fast one). The layout tool reads the
  reference pin of an output delay as the capturing clock, with the opposite
  arrival and common-path credit, and the sign-off timer reads it on the
  data's side without credit. We checked this with the sign-off's reference
  pin forced in a separate session: the flat figure moved by 0.4 ps only. The
  flat reading is the more pessimistic, and it meets.
- The reference register differs from the sign-off's pick among registers
  within 0.1 ps of the mean, and its common path with a port register moved
  one output path by 8.6 ps at the fast corner.
- The partitions' registers are clocked 72.8 ps (slow) and 50.7 ps (fast)
  ahead of the top's. Nothing fails on it flat.
- Pulse width, minimum period, slew and capacitance are not checked flat.
