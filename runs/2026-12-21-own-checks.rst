Own checks: four-state reset, spine latency and SLVT share
==========================================================

We ran the three short checks that sign-off does not make, each from its make
target, on the RTL of ``llobregat_rgm`` and on the synthesized netlists of both
levels (top 10,618 standard cells, partition 57,636). The netlist runs use the
kit's cell models under the LVT and SLVT suffixes and our own clock-gate model,
with specify blocks off, so they are zero-delay runs of the netlist before scan.

Four-state reset
----------------

``make check-reset-x`` and ``make check-reset-x-netlist`` start the top from X
with both resets asserted for 100 clk cycles, release the core reset and then
the APB reset about three pclk cycles later, and sample every control output on
each clk edge for 1,200 cycles from the 16th cycle after the later release. The
first 400 cycles are idle. Then eight APB accesses follow (ID read, an ``N_PRB``
write and read, an illegal ``N_PRB`` write, an unmapped read, an ``ENABLE`` write,
``SYNC`` and ``STATUS`` reads).

Both runs fail, with the same lines::

   reset_x: FAIL bp_symbol_start[0] is x at cycle 16 after reset
   ...
   reset_x: FAIL bp_symbol_start[3] is x at cycle 16 after reset
   ERROR: ... reset_x: FAIL, 4 unknown control output bits and 0 APB faults in 1200 cycles

``bp_symbol_start`` is bit 75 of the merger's output beat register, which has
no reset and loads only with a beat, so it stays unknown on each lane until
that lane's first beat. Every other control output (``lm<c>_ready``,
``wt_ready``, ``apb_pready``, ``apb_pslverr``, ``bp_valid``, ``scan_out``) is known
in every checked cycle, and all APB accesses completed with the expected
``apb_pslverr``. A copy of the merger with ``bp_symbol_start`` gated by the
output valid passes::

   reset_x: PASS, every control output known from cycle 16 to 1215 after reset

The fix belongs in the RTL (a reset on that bit, or the gate above). Until
then the miss is listed in the pending list as ``reset_x``.

Spine latency
-------------

``make check-latency`` runs four symbols of 10 PRBs on all four carriers. Each
source stalls at random (a stall of 1 to 40 cycles starts with a probability
of 2% to 30% a cycle, drawn per carrier), and each symbol is released once
every carrier holds its first bundle and has sent the previous symbol. A beat
is timed from the edge that takes it into the south-edge port register to the
edge that takes it into the partition's pin register, and from the partition's
output register to the north-edge output register. The strobe is timed from
the ``bp_strobe`` input register to each partition's strobe pin register. Input
beats that were still on the spine while the partition held ``lm_ready`` low
wait for flow control, so they are counted apart and left out of the figures.

.. list-table::
   :header-rows: 1

   * - Carrier
     - Input (limit 5)
     - Output (limit 7)
     - Strobe
     - Input beats timed
     - Held by flow control
   * - 0
     - 2
     - 3
     - 3
     - 3,828
     - 12 (longest 2,990 cycles)
   * - 1
     - 2
     - 3
     - 3
     - 3,828
     - 12 (longest 2,657 cycles)
   * - 2
     - 2
     - 3
     - 3
     - 3,840
     - 0
   * - 3
     - 2
     - 3
     - 3
     - 3,828
     - 12 (longest 2,866 cycles)

Minimum and maximum are equal on every path. All 7,680 output beats per
carrier are timed, the four symbol starts among them. Seeds 2 and 7 give the
same figures, and ``make check-latency-netlist`` gives them on the netlists.
The strobe path has no limit of its own, because it is part of ``L_release``.

SLVT share
----------

``make check-slvt`` counts the cells of each netlist by flavour with the cell
counter and leaves out macros, the partition instances and physical cells. It
fails when a netlist is missing, has no standard cell, or holds a cell
instance that the counter did not parse.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells
     - LVT
     - RVT
     - SLVT (limit 32%)
   * - ``rgm_carrier``
     - 57,636
     - 44.9%
     - 46.8%
     - 8.3%
   * - ``llobregat_rgm``
     - 10,618
     - 42.1%
     - 57.2%
     - 0.7%

Failing inputs
--------------

Each check was seen to fail once on a bad input, made as a copy outside the
repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Reset
     - Configuration core without the reset of ``cfg_valid``
     - ``lm0_ready`` to ``lm3_ready`` unknown at cycle 16 after reset, exit 1
   * - Latency
     - One extra output register on carrier 1 only
     - ``carrier 1 output path takes 4 to 4 cycles, carrier 0 takes 3 to 3``, exit 1
   * - Latency
     - Five extra output registers on every carrier
     - ``output path takes up to 8 cycles, over the limit of 7`` on all four, exit 1
   * - SLVT
     - Partition netlist with every LVT cell renamed to SLVT
     - ``SLVT 53.2% (limit 32%)``, exit 1
   * - SLVT
     - Top netlist with one cell instance joined to the line before it
     - ``10618 kit cell instances in the text, 10617 parsed``, exit 1

Not checked
-----------

- The reset check covers one release order and functional mode only. Each
  reset alone in mid-traffic is left to the top-level testbench.
- The latency bench loads no weights, so the beam data are unknown. They are
  still compared four-state between the partition and the north edge. It uses
  one slot parity and one ``N_PRB``.
- The netlist runs are zero-delay and precede scan stitching, so the stitched
  ``scan_out`` has not been run yet. The LVT and SLVT cells are simulated with
  the RVT models.
