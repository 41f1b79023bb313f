Top ports and test controls
===========================

The whole sign-off run record left the top failing on electrical and
constrained items: 43 ports met logic with no buffer, 31 pins on the
scan-enable and reset nets were up to 330.2 ps against the 320 ps slew limit
in both modes, and the 32 chain outputs of the partitions were unconstrained
in both modes. We wrote the partition's timing views again from its routed
database of the partition streets run record, laid the top out again from its
unchanged netlist with ``make NAME=llobregat_rgm top-gds`` at four threads,
and judged it with::

   signoff run signoff/llobregat_rgm.toml --only electrical,constrained,slack --out build/signoff/top.ec

Causes and fixes
----------------

Chain outputs. The partition's views were written under the functional case
analysis, which holds the scan-out gates low, so no arc reached ``scan_out``.
Sign-off takes one view a corner for both modes, so each corner's view is now
written with ``scan_en`` and ``scan_mode`` free, still in a session of its own
and without port drivers. The views now have rising-edge arcs from ``clk`` to
every ``scan_out`` pin and setup and hold checks on ``scan_in`` and
``scan_en``. Clock to output at the smallest load is 481 ps slow, 348 ps
typical and 272 ps fast.

In functional mode that arc is false, because the gate holds the pin low.
Timed, it read up to -521.1 ps at ``scan_out[4]`` on the earlier routed top,
where the north-western partition's chains run to the south edge. The
functional constraints cut setup through ``u_carrier*/scan_out[*]`` and keep
hold, and the testbench asserts that ``scan_out`` stays 0 in functional mode.
Synthesis reads the partitions as black boxes, and with the exception in
sight it chose another build (10,729 cells against 10,496). The exception
therefore applies only where the partition's timing view is read, and the
synthesized netlist is the same as before.

Port buffers. The top's placement had no such step. ``buffer_ports`` now puts
a BUFx4 on 355 inputs and 395 outputs, and ``insert_buffer`` on the six ports
that it leaves out because the functional case holds them constant
(``scan_en``, ``scan_mode`` and ``scan_out[32]`` to ``scan_out[35]`` behind the
top's own scan-out gates). In a first trial, timing repair took 11 of them out
again, so they are held with ``set_dont_touch``. The 23 unread APB write data
bits get none.

Control-net slew. The router's timer gives a net that case analysis holds
constant no slew (37 ps at ``load_slew7354/A``, where sign-off read 330 ps),
and its placement estimate gives such a net no wire at all (the 380 um net
behind the inverter on ``scan_mode`` read 0 fF). Repair therefore left the
scan-enable tree as synthesis and placement had made it. Now:

- The 155 buffers on ``scan_en`` are taken out, and a tree is planned from
  the places of its 3,475 loads. The loads are halved across the longer side
  of their box until a group has 16 or fewer, with a BUFx6f at the centre of
  each group, and the buffers are grouped the same way. This gives 256 and 16
  buffers. In a first trial, timing repair took 66 of the 256 out again,
  since it finds them on no timed path, so they are held.
- Design-rule repair after placement and after the clock tree lifts the case
  on ``scan_en`` and ``scan_mode``, estimates the wires again and keeps 20% of
  each slew limit in hand. A trial that lifted the case without the new
  estimate left the ``scan_mode`` inverter's net at 412 ps after routing.
- From the clock tree on, the 300 cells whose output the functional case
  holds constant are held for the same reason as the tree.
- The carrier resets need no tree. The reset pipeline gives each partition and
  top unit a register of its own, and ``rst_n`` and ``presetn`` reach 13 and
  4 loads.

Results
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   pass slew/func/SS : 0 pins over; worst u_carrier1/wt_data[26] 0.1186 ns (at most 0.2534)
   pass port_buffers : 0 ports meet logic with no buffer or pad between
   pass endpoints/func : 0 endpoints are unconstrained
   pass endpoints/shift : 0 endpoints are unconstrained
   pass setup/func/SS : 0.001315 ns (at least 0), lm0_data[46] to u_input_dist.g_carrier[0].u_port_register.out_data[46]$_DFFE_PP_/D
   pass hold/func/FF : 0.007058 ns (at least 0), ...skid_data[47]$_DFFE_PP_/QN to ...skid_data[57]$_DFFE_PP_/SI

Both checks still report FAIL, only because the five open items on them no
longer have anything under them.

Before is the top second route run record (flow) and the whole sign-off run
record (sign-off). After is this run: the flow's final stage report, and the
sign-off run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS and TNS, slow (flow)
     - +1.0 ps, 0
     - +4.6 ps, 0
   * - Setup WNS (sign-off)
     - +0.5 ps
     - +1.3 ps
   * - Hold WNS, slow and fast (flow)
     - +22.3 ps, +5.5 ps
     - +30.2 ps, +7.6 ps
   * - Hold WNS (sign-off)
     - +6.6 ps
     - +7.1 ps
   * - Worst slew, slow (sign-off)
     - 330.2 ps, 31 pins over the limit in each mode
     - no pin over; least slack 134.8 ps, at a partition pin whose limit is
       253.4 ps
   * - Worst slew, slow, case on the test controls lifted (flow)
     - \-
     - 197.4 ps
   * - Ports that meet logic with no buffer (sign-off)
     - 43
     - 0
   * - Unconstrained endpoints, each mode (sign-off)
     - 32
     - 0
   * - Router violations
     - 0
     - 0
   * - Global route overflow against the derated capacity
     - 4,258 tracks
     - 3,181 tracks
   * - Standard cells at the top, design area
     - 20,897, 125,382 um2
     - 20,586, 125,389 um2

The routed netlist is proved equal to the RTL, every chain of the final
netlists shifts its pattern, and the layout and route checks pass. Sign-off's
early run on the placed top passes its constraint, exception and SDC checks,
with 17 exceptions over 1,438 endpoints.

The crossings check then failed on the crossing entry for the partitions'
chain outputs, which had stood there because the views gave those pins no
clock. Now that they have one, the entry matched nothing and was removed, and
a run of that check alone (``--only crossings --out
build/signoff/top.crossings``) passed, 8 of 8. The top's
floorplan check traced each chain to its scan-out gate and then wanted the
port on the gate's output, so it failed on the new port buffers. It now
follows single buffers to the port, and it was seen to fail with the ports of
chains 32 and 33 swapped behind their buffers.

Open
----

- Only the electrical, constrained, slack and crossings checks and the early
  run were made. DRC, LVS, routing and the rest of the whole sign-off were not
  run on this layout, nor was flat timing.
- The sign-off figures recorded for the top (16 exceptions over 1,406
  endpoints, and the slack of the whole run) no longer describe this layout,
  so a whole run's record check will differ until they are recorded again.
- Setup at sign-off is met by 1.3 ps, at a layer-mapper input register, where
  the port buffer now takes part of the 300 ps input budget.
- The partition was not laid out again. Its views come from the routed
  database that its streets run record describes.
- The bus plan's repeater counts come from the second routed top and do not
  describe this layout.
