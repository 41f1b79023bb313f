Partition budgets
=================

Each ``rgm_carrier`` pin is registered on both sides of the boundary, so
every path across it runs from a register in one level to a register in the
other. The period of 678 ps is split between the two levels, and both levels
count their share from the mean clock arrival at their own registers. The
top's clock tree is balanced so that the partitions' registers and the top's
registers are clocked together.

Boundary timing split
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Partition share (pin to register, register to pin)
     - Top share (external delay at the partition pin)
   * - Functional
     - Every data, control, configuration and status pin
     - 271 ps (40%)
     - 407 ps (60%), minimum 0
   * - Scan shift (100 MHz)
     - Every pin
     - 4 ns
     - 6 ns, minimum 0

The partition's constraints put the top's share on its pins as input and
output delay. The driver at each input is a ``BUFx4_ASAP7_75t_L`` and the
load at each output 10 fF, and both are left out when the timing views are
written, because a timing model counts the driving cell into every arc.

Sign-off takes one view a corner for both modes, so the views are written
with ``scan_en`` and ``scan_mode`` free, and the top's case analysis selects
the mode. In functional mode both are held at 0. The views still keep the
setup arc of ``scan_in`` and the arc from ``clk`` to ``scan_out``, which only
shift mode uses, since a view cannot show that the scan-out gates hold
``scan_out`` low. The top's functional constraints therefore cut setup to the
partitions' ``scan_in`` pins and through their ``scan_out`` pins, with the
reasons in the constraints. Hold stays timed.

Clock insertion delay
---------------------

The partition's tree is built from its ``clk`` pin. Its insertion delay,
from the pin to the mean register, is fixed here, and the top balances its
tree to it with the skew given below. Figures are from the partition's routed database with extracted
wires, after the route ECO stage of release 2.1 (release order run record). They are
taken at the registers' clock pins, without the SRAMs and the clock gates.
In release 1.0 the mean was 321.9 ps (SS) and 185.9 ps (FF) (column
crossings run record).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Registers, earliest to latest (ps)
   * - Slow (SS)
     - 324.1
     - 310.7 to 451.6
   * - Fast (FF)
     - 190.5
     - 179.2 to 249.8

The registers at the pins must lie within 30 ps of the mean in both levels.
The partition's port registers are within 20.2 ps of it at the slow corner
and 11.2 ps at the fast one.

The top sees the partition through its timing views, whose ``clk`` pin has
a clock tree path of 278.7 to 433.4 ps at the slow corner and 166.5 to
243.9 ps at the fast one (rising edge, zero input slew).

The top's placement takes each partition's clock pin early by the insertion
delay that the top balances for, as the balanced tree will have it. Once the tree is built, that
latency is removed. The tree builder balances the pins by the latest
register of the timing views, not the mean, so the top then puts buffers in
front of each clock pin until the pin's arrival plus that insertion delay
reaches the mean arrival of the top's own registers, within half a buffer.
The top balances its clock pins for 339.8 ps, 15.7 ps above the
partition's slow-corner mean, so the partitions' registers run that much
early. Balanced to the mean, the paths from the partitions' beam outputs
into the merger, which also carry hold buffers for the fast corner, missed
setup by 5.4 ps at sign-off. With the skew the top's setup margin is
+4.4 ps (release order run record).

Flat timing
-----------

Flat timing keeps the meaning of both levels' budgets. In the flat netlist the
partitions' registers sit on the top's tree, so the top's budgets are counted
from the mean over the top's own registers alone, as at the top's sign-off,
where the partitions are macros. A mean over every register would take in
the 59,284 partition registers with the 3,151 of the top, and at the slow
corner it would fall from 513.0 ps to 443.9 ps on the whole sign-off runs
of release 1.0 (flat timing run record). Every input budget of the top would
then launch 69.1 ps early, and every output budget end as much early.

The same run shows the balance above only in part. The partitions' registers
are reached 72.8 ps before the top's at the slow corner and 50.7 ps at the
fast one. Every path between the levels still meets.

IR drop shares
--------------

The specification allows 3% of the supply per rail over both levels. The
partition has 1%, fed at its M6 pins, and the top 2%, fed at the bumps.
``make ir-sum`` adds each rail's drop over the two sign-off runs.
