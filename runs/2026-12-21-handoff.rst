Hand-off views
==============

We built the hand-off views of both levels with ``make views`` and checked
them with ``make check-views``, on the final databases of the partition
streets run record and the top's second route run record (the layouts of the
whole sign-off run record). Those databases predate the change that bounds
detailed routing by iterations, so the final files were named as old
(``-o build/rgm_carrier/final.odb`` and so on) to keep make from routing
again. The views took about two minutes and the checks five, with four
threads.

Views
-----

The partition's SPEF came from 79,142 nets. Its extraction warned 100 times
of a net that touches metal of another net, which are the router's shorts of
the open item ``rgm_carrier:routing``, and the result was kept. The top's
21,853 nets extracted without a fault. The three SPEF files of each level
hold the same values, since the platform has one set of rules.

The port delays of the project's constraints became numbers at each corner.
At the slow corner the partition's reference register is clocked at 278.1 ps
(early) and 318.3 ps (late), and the top's at 493.6 and 562.6 ps::

   set_input_delay 725.2803 -max -clock [get_clocks {clk}] -add_delay [get_ports {lm_valid}]
   set_input_delay 278.0882 -min -clock [get_clocks {clk}] -add_delay [get_ports {lm_valid}]
   set_input_delay 862.6296 -max -clock [get_clocks {clk}] -add_delay [get_ports {lm0_valid}]
   set_input_delay 493.5763 -min -clock [get_clocks {clk}] -add_delay [get_ports {lm0_valid}]

A first version left out the reconvergence credit of the outputs, and their
slack came out up to 13.3 ps lower in the partition and 51.2 ps lower at the
top than under the project's constraints. Each output's delay now carries the
credit of its worst path, and every port's slack agrees.

The top's abstract has 847 signal pins as placed and 133 supply pins, one
for each bump (70 ``VDD``, 63 ``VSS``), the same bumps as the power grid's
feed points. The instances stand at NW (0, 216.000) R0, NE (169.776,
216.000) MY, SW (0, 8.640) MX and SE (169.776, 8.640) R180.

The top's timing model gives these clock tree paths from the pins to the
registers, at zero input slew:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``pclk`` (ps)
   * - Slow
     - 393.3 to 518.6
     - 159.9 to 170.3
   * - Typical
     - 301.1 to 402.1
     - 123.5 to 131.2
   * - Fast
     - 248.6 to 335.2
     - 102.1 to 108.7

Checks
------

.. code-block:: text

   read 3 LEF and 6 Liberty files
   build/rgm_carrier/handoff/rgm_carrier.lef: 310 signal pins, 342 supply shapes, 0 faults against build/rgm_carrier/final.def
   build/llobregat_rgm/handoff/llobregat_rgm.lef: 847 signal pins, 133 supply shapes, 0 faults against build/llobregat_rgm/final.def
   build/rgm_carrier/handoff/rgm_carrier_slow.lib: 310 pins, 1 clocks, 598 arcs from clocks, 0 faults
   build/llobregat_rgm/handoff/llobregat_rgm_slow.lib: 847 pins, 2 clocks, 1567 arcs from clocks, 0 faults
   build/rgm_carrier/handoff/rgm_carrier.func.slow.sdc: 1 clocks, 183 inputs, 127 outputs, 0 faults, 0 listed misses
   build/llobregat_rgm/handoff/llobregat_rgm.func.slow.sdc: 2 clocks, 448 inputs, 399 outputs, 0 faults, 32 listed misses
   build/llobregat_rgm/handoff/llobregat_rgm.func.slow.sdc: 845 ports, slack within 0.000 ps of the project's constraints, 0 faults

.. list-table::
   :header-rows: 1

   * - Check
     - ``rgm_carrier``
     - ``llobregat_rgm``
   * - LEF and Liberty read in OpenROAD
     - pass
     - pass
   * - LEF against the final DEF
     - pass
     - pass
   * - Liberty ports and arcs, three corners
     - pass
     - pass
   * - SDC read alone, two modes and three corners
     - pass
     - pass, 32 listed misses in each functional SDC
   * - Port slack under the hand-off SDC
     - within 0.000 ps
     - within 0.001 ps

The listed misses are the functional SDC's setup cut at
``u_carrier*/scan_in[*]``, which the timer reads as no endpoint on the
netlist with the partition as a module. It stands open as
``handoff_sdc_hierarchical_scan_in``.

A scan shift through every chain of the final netlists passed at both
levels (``make check-scan-carrier check-scan-top``)::

   scan_carrier: PASS, 8 chains of 1850 to 1851 flops, each showed its pattern after exactly its length, 257 or more bits a chain, none unknown
   scan_top: PASS, 36 chains of 329 to 1851 flops, each showed its pattern after exactly its length, 257 or more bits a chain, none unknown

Not checked
-----------

- The partition's LEF and Liberty are copies of its own views, written by
  the partition flow. That flow's sessions matched the fast RVT SIMPLE
  library by a file pattern, which found two files of the platform. The two
  files are byte for byte the same (both hold the library dated 2025-04-04),
  so the delays were not affected; the flow now names each file, as the
  Makefile's library lists and the hand-off sessions do.
- Every timing model is written in the functional mode. The top's model
  leaves out the exceptions given with ``-through`` or ``-to``.
- The GDS files are copies of the final GDS and were not checked again here.
  Sign-off's DRC and LVS of the same GDS are in the whole sign-off run
  record.
- No other team's flow has read the views. The SDC was read by OpenSTA
  alone, and the LEF, Liberty and SPEF only by our own checks and timer.
