llobregat-rgm design plan
=========================

llobregat-rgm assembles the beam-domain resource grid for four 100 MHz
carriers at 30 kHz subcarrier spacing. Each carrier brings 273 PRBs (3,276
subcarriers) in 16 layers from the layer mapper and leaves as 32 beam ports.
For each subcarrier and beam port the block sums up to four layers, each
multiplied by a 10-bit complex weight that is chosen per 48-PRB subband and
per slot. It is built in ASAP7 and runs on one core clock of 1,474.56 MHz
(678 ps), twelve times the 122.88 MHz sample clock.

The ports, formats, registers, release rule and resets are given in the
interface specification. This note describes how the design is built,
timed and placed. No figure in it is measured yet. Sizes, areas and powers
are estimates from arithmetic, and measured figures will be added with the
run record that gave them.

The design has two levels. The partition is hardened once and placed four
times, one per carrier.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Cells (estimate)
     - Macros
   * - Partition
     - ``rgm_carrier``
     - Write front end, grid banks, corner-turn read, mixing lanes, weight
       store, output formatter
     - 70,000
     - 18
   * - Top
     - ``llobregat_rgm``
     - APB registers and configuration crossing, input distribution, weight
       distribution, spine stations, merger, four ``rgm_carrier``
     - 30,000 of its own
     - 72 in all

As placed, the block holds about 310,000 cells and 72 SRAM macros. The two
module names are also the sign-off level names.

Data flow
---------

A layer-mapper beat carries one layer of one subcarrier pair. It passes the
south-edge input register and one spine station and enters the partition at
its pin register. The write front end stores it in the grid banks, one
bundle (8 PRBs) at a time. When a bundle is complete, the corner-turn read
takes out one subcarrier pair per read, all 16 layers at once, and the mixing
lanes form the 32 beam ports of that pair. The output formatter rounds each
port and sends it as one beat, which passes one station and the merger to
the north-edge output register.

Partition units
~~~~~~~~~~~~~~~

All units run on ``clk``.

- Write front end (``rgm_write_front``). Counts layer, pair and bundle,
  keeps the symbol framing, and writes each beat into the grid. At each
  symbol start it latches ``n_prb``, the rounding shift and the layer-mapper
  sideband, and it tags each region it fills (see `Framing and release`_).
  It lowers ``lm_ready`` while the region it needs still holds an unread
  bundle.
- Grid banks (``rgm_grid_banks``). Sixteen two-port ``fakeregfile_128x64``
  macros behind the wrapper ``rgm_bank_ram``, with the write mask tied high.
  Each clock pin has its own clock gate, opened by the pin's enable, and the
  read registers beside a bank are clocked only in the cycle after its read.
- Corner-turn read (``rgm_corner_turn``). Reads all banks at one address once
  per pair, registers the 1,024 read bits at the macros, unskews them into 16
  layers by 2 subcarriers and holds them in a double-buffered operand
  register. Each lane's element select sits beside that register. The
  rotator and operand registers are clocked through gates by word, only in
  the cycles that load them.
- Mixing lanes (``rgm_mix_lane``, ``LANES`` instances). One complex
  multiply-accumulate per lane and cycle, with the multiply over two pipeline
  stages and the accumulate in a third. Lanes are clock-gated when idle,
  and each lane's weight entry has gates of its own behind the lane's.
- Weight store (``rgm_weight_store``). Two ``fakeram_256x128`` tables behind
  ``rgm_weight_ram``, one per slot parity, with the in-use state of each.
  Each table's clock is gated by its chip enable.
- Output formatter (``rgm_out_format``). Rounds by the symbol's shift, a
  tie going to the even value from release 1.1 (half up in release 1.0),
  saturates to 16-bit I/Q and drives the ``beam_`` pins from flops.

Top units
~~~~~~~~~

- APB registers (``rgm_apb_regs``) on ``pclk``, with the configuration and
  status crossing to ``clk``.
- Input distribution (``rgm_input_dist``). The four layer-mapper streams
  from the south edge to their partitions through stations.
- Weight distribution (``rgm_weight_dist``). Decodes the weight stream's
  headers and drives one entry bus shared by the four partitions, with one
  valid per carrier.
- Merger (``rgm_merger``) at the north edge. Samples ``ENABLE`` at each
  ``bp_strobe``, drives the strobe, its symbol number and the enables to the
  four partitions, and takes their beats through a small FIFO each onto the
  256-bit beam-port bus.
- Stations (``rgm_station``). One register stage for valid, data and sideband
  forward and ready backward, with a skid buffer, so that no ready path is
  combinational across a station.

Register stages
~~~~~~~~~~~~~~~

Inside the partition the data passes these stages in order:

#. pin register and front-end input buffer
#. bank write (macro)
#. bank read, registered at the macros (218 ps clock to output)
#. rotation within each half, three stages of 2-to-1 selects, registered as
   timing needs
#. pass-or-swap between the halves, into the operand register
#. element select register, one 32-bit element per lane
#. first and second multiply stages
#. accumulate
#. rounding and saturation, output register at the pin

Rates and throughput
--------------------

A normal-CP symbol is 4,384 samples at 122.88 MHz, which is 52,608 core
cycles. A carrier brings 273 x 12 = 3,276 subcarriers per symbol. The
block must therefore take in a subcarrier at least once per 16.06 cycles.

Mixing one subcarrier pair costs 32 ports x 4 terms x 2 subcarriers = 256
complex multiply-accumulates. At one per lane and cycle, 8 lanes take 32
cycles for a pair and 16 for a subcarrier. The 1,638 pairs of a 273-PRB
symbol take 52,416 cycles, and 192 cycles of each symbol period are left
over. A long-CP symbol has 64 more samples (53,376 cycles), which leaves 960.

.. list-table:: Mixing time against ``LANES``
   :header-rows: 1

   * - ``LANES``
     - Ports per lane
     - Cycles per pair
     - Cycles per subcarrier
     - Cycles per 273-PRB symbol
   * - 8
     - 4
     - 32
     - 16
     - 52,416
   * - 7
     - 5
     - 40
     - 20
     - 65,520
   * - 6
     - 6
     - 48
     - 24
     - 78,624
   * - 5
     - 7
     - 56
     - 28
     - 91,728
   * - 4
     - 8
     - 64
     - 32
     - 104,832

Only 8 lanes carry a full carrier within 52,608 cycles.

On the input side a pair is 16 beats, mixed in 32 cycles, and the layer
mapper averages one beat in two cycles. The port takes up to one beat per
cycle, and the front end uses that headroom to fill a region ahead of the
lanes. On the output side a pair gives 32 beats in 32 cycles, and the
partition sends one beat per cycle during a symbol.

The 192 cycles are the only slack in a symbol period. They hold the release
latency and any bubble at a bundle, subband, symbol or slot switch, and a
bubble at a bundle switch would recur 35 times per symbol. We therefore make
all four switches free of bubbles. The throughput goal (at most 16.05 cycles
per subcarrier from the first to the last beat of a 273-PRB symbol, in the
sign-off limits as ``bench_cycles_per_subcarrier``) allows 164 cycles of
bubbles inside a symbol.

Grid and mixing
---------------

Grid regions
~~~~~~~~~~~~

Each bank has 128 words of 64 bits, split into three regions.

.. list-table::
   :header-rows: 1

   * - Region
     - Words
     - Holds
   * - A
     - 0 to 47
     - Full bundles (48 pairs), alternating with B
   * - B
     - 48 to 95
     - Full bundles, alternating with A
   * - P
     - 96 to 127
     - A partial bundle of 1 to 5 PRBs (6 to 30 pairs)

The alternation of A and B runs on across symbol boundaries. A partial
bundle of 6 or 7 PRBs (36 or 42 pairs) does not fit in P and takes the next
of A and B instead. When the region that a bundle would take is still held,
the bundle takes another free region that it fits (a partial bundle of 1 to
5 PRBs A or B, a full bundle the other of A and B). In normal operation the
regions are freed in the order they were filled, so this happens only when a
symbol waits for a later strobe while another is sent, and it keeps that
waiting symbol from stalling the one being sent for good. Because the front
end writes a region only after the lanes have freed it, a read and a write
cannot meet on one address.

At a bundle switch the lanes read one full region for 48 x 32 = 1,536
cycles while the front end fills the other with the next bundle's 768 beats.
The next bundle is complete before the read ends, and mixing goes on without
a gap.

A 273-PRB symbol is 34 full bundles and one bundle of 1 PRB (6 pairs) in P.
While bundle 33 is read (1,536 cycles), the front end writes bundle 34 into
P (96 beats) and the next symbol's bundle 0 into the free full region (768
beats). The next symbol is then complete when its strobe comes, and the
symbol switch costs nothing beyond the wait for the strobe. Without P the
partial bundle would take the free full region, and the next symbol's first
bundle could start only after bundle 33 had been read. It would be complete
about 768 cycles later, after the next strobe, and the symbol would be lost
as late.

A partial bundle of 6 or 7 PRBs is read in at least 36 x 32 = 1,152 cycles,
which covers the 768 beats of the next symbol's first bundle.

Corner turn
~~~~~~~~~~~

The beat of layer ``l`` and pair ``q`` (counted within the bundle) is written
to bank ``(q + l) mod 16`` at word ``base + q``, where ``base`` is the
region's first word. Beats come layer-major and consecutive beats go to
consecutive banks, and with at most one beat per cycle no two writes meet.
Since a full bundle has 48 pairs, a multiple of 16, ``q mod 16`` is the same
whether pairs are counted in the bundle or in the symbol.

The read side reads word ``base + q`` of all 16 banks in one cycle. Bank
``k`` then holds layer ``(k - q) mod 16``, so layer ``l`` must be taken from
bank ``(l + q) mod 16``, a rotation by ``q mod 16``.

A single 16-word rotator would pull all 1,024 bits across the whole bank
array. We split it instead. With ``s = q mod 8`` and ``a`` bit 3 of ``q``:

#. Each half ``h`` (banks ``8h`` to ``8h+7``) rotates its 8 words by
   ``s`` in three stages (by 1, 2 and 4 words):
   ``R[h][i] = bank[8h + (i + s) mod 8]``.
#. A last stage passes or swaps word ``i`` between the halves:
   ``out[8g + i] = R[g xor a xor c][i]``, where ``c`` is 1 when
   ``i + s >= 8``.

The swap select depends only on the position ``i`` and the rotation, and is
the same for all 64 bits of a word. For example, at ``q = 13`` (``s = 5``,
``a = 1``) layer 12 (``g = 1``, ``i = 4``, ``c = 1``) is taken from
``R[1][4]``, which is bank 9, and ``(12 + 13) mod 16 = 9``.

The turn is done in chunks of one bundle, as the ASTRON reorder transpose
(ddr_stream, the reorder_transpose instance and its write chunk size)
transposes a stream chunk by chunk.

Lane schedule
~~~~~~~~~~~~~

At 8 lanes a pair takes 32 cycles. Lane ``j`` serves ports ``j``, ``j+8``,
``j+16`` and ``j+24``, for 8 cycles each: terms 0 to 3 of subcarrier ``2q``,
then terms 0 to 3 of subcarrier ``2q+1``, with one accumulator per
subcarrier. The weight table gives one entry per cycle in port order. The
entry of port ``p`` reaches lane ``p mod 8`` in cycle ``p`` of the pair and
is held there for the port's 8 cycles. The lanes run one cycle apart, and
results leave in port order at one per cycle, which is the order of the
beam-port bus.

Lane 7 works on port 31 for 7 cycles into the next pair, while lanes 0 to 6
have already started that pair. The operand register is therefore
double-buffered, and each element select can read either buffer.

With fewer lanes a lane serves ``ceil(32 / LANES)`` ports and a pair takes
``8 * ceil(32 / LANES)`` cycles.

The sums are exact. A product of a 16-bit element and a 10-bit weight needs
26 bits, a complex part (two products) 27, and four terms 29. Each
accumulator part is therefore 29 bits wide.

Weight tables
~~~~~~~~~~~~~

Entry ``32 * s + p`` holds the four terms of port ``p`` for subband
``s = floor(b / 6)``, where ``b`` is the bundle number within the symbol.
Six subbands of 48 PRBs (six bundles each) cover 273 PRBs. Entries 0 to
191 are used, and no bundle straddles two subbands. The lanes read the table
named by the parity in the tag of the region being mixed.

Entry halves arrive from the top on the shared entry bus with their address,
parity and a high-half flag. The low half is held in a register and the
entry is written with the high half, unless its table is in use in that
cycle. The in-use state of each table follows the interface specification
(Table use and the write window). It is set and cleared by the lanes as they
start and finish regions, from the tags.

Framing and release
~~~~~~~~~~~~~~~~~~~

The front end writes a tag for each region it fills. The read side takes
everything it needs about a bundle from that tag, not from the current
sideband or registers, because the front end may already be a symbol or a
slot ahead.

.. list-table:: Region tag
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Region
     - 2
     - A, B or P
   * - Pair count
     - 6
     - Pairs in the bundle, 6 to 48
   * - First of symbol
     - 1
     - Restarts the bundle and subband counts, and waits for the release
   * - Last of symbol
     - 1
     - Ends the symbol after this bundle
   * - Slot parity
     - 1
     - Selects the weight table
   * - Slot end
     - 1
     - Frees the table when the lanes finish this symbol
   * - Symbol number
     - 4
     - Matched against the strobe's number, and sent on the beam-port bus
   * - Rounding shift
     - 4
     - Used by the formatter for all beats of the bundle
   * - Bundle number
     - 6
     - Subband and ``beam_bundle``

The release rule of the interface specification (Release of symbols) is
applied inside the partition, by the read side. Its tag queue keeps the tags
in arrival order, and any entry can leave it. At a strobe the oldest
first-of-symbol tag whose symbol number equals the strobe's
(``beam_strobe_symbol``) is released, wherever it stands in the queue, while
newer symbols keep waiting. The oldest symbol that is equal to or older
than the last strobe's number is freed without mixing, one tag per cycle,
in any cycle without a strobe in which the read side neither fetches a tag
nor frees a region at the end of a bundle, also while another symbol is
sent, since that symbol may need the stale symbol's regions. The later tags of a symbol, and the
marker that ends a symbol cut short, follow its first tag: they are fetched
with the released symbol or freed with the discarded one, also when they
arrive afterwards. The beats of a discarded symbol still go into the grid,
and each of its regions is freed when its tag leaves the queue.
``beam_strobe`` reaches the four partitions in the same cycle, and the
released symbol's first beat leaves a fixed number of cycles later, which
makes ``L_release`` equal across the carriers.

Because a partition holds each symbol until its release, the merger FIFO
holds only beats in flight, and all beats see the same latency to the north
edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Ports
     - Per partition
     - In all
     - Size (um)
   * - ``fakeregfile_128x64``
     - Grid bank
     - 1R1W
     - 16
     - 64
     - 8.36 x 33.60
   * - ``fakeram_256x128``
     - Weight table
     - 1RW
     - 2
     - 8
     - 16.72 x 84.00

Both have typical-only Liberty, which the timing runs derate by 10%, with a
218 ps clock to output and 50 ps setup and hold. Their pins sit on one edge
on M4, and M1 to M4 are blocked over them. The kit has no usable simulation
model of the register file, and the project models both macros itself.
Neither has a GDS. Both are black boxes in the layout, and any figure that
rests on their models is an estimate. In the terms of the ASTRON common RAM
package (common_ram_pkg, the t_c_mem record), both have a read latency of
one cycle, the bank 7 address and 64 data bits, and the table 8 address and
128 data bits.

Each macro clock pin draws 1.345 pJ at each edge in the kit's Liberty, which
is 4.0 mW at 1,474.56 MHz for a pin clocked in every cycle. Since release
2.0 every macro clock pin passes a clock gate opened by the pin's enable.
A bank is written in one cycle of 32 on average and read in one of 32, so
its two pins fall from 7.9 mW to about 0.25 mW, and the sixteen banks of a
partition from 127 mW to about 4 mW while a symbol is mixed. The table in
use is read in every cycle of a lane schedule and keeps its 4.0 mW, and the
other table drops to nearly nothing. These are estimates from the Liberty
energy alone. On the layout of release 2.1 the sign-off power is 97.93 mW
a partition, of which 40.40 mW in the SRAMs, with the specification's access
estimates (release 2.1 run record).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Domain
   * - ``clk``
     - 678 ps
     - 10 ns
     - Everything except the APB registers
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB registers and their half of the crossing

There are two modes, ``func`` and ``shift``. The constraints of each mode
set ``scan_en`` and ``scan_mode`` by case analysis (both 0 in
``func``, both 1 in ``shift``).

- Both resets are asserted asynchronously and released through
  ``rgm_reset_sync``. ASAP7 scan flops have no asynchronous reset. The
  core reset therefore reaches each partition as a pipelined synchronous
  reset, with the same number of stages for all four.
- Configuration and status cross by a request and acknowledge handshake
  with held data. Only the request and acknowledge bits and the core's reset
  state pass synchronizers (``rgm_sync``, one bit each), and the held data is
  taken when request or acknowledge arrives. The APB registers take the
  core's reset state into ``pclk`` to start no exchange while the core is in
  reset and to end a fetch that finds it there. This leaves both copies equal
  when one domain is reset alone.
- Clock gates are instances of ``rgm_clock_gate``, with their test enable on
  ``scan_en``.
- What a reset of one domain alone does at the ports is stated in the
  interface specification.

Scan flops replace the plain flops after the floorplan, and the chains are
stitched by location after a first global placement. Each chain stays in
one clock domain. Each partition has 8 chains, and the top adds three for
``clk`` and one for ``pclk``, 36 in all. The RTL declares the scan ports and
ties their outputs low.

At the top, ``scan_en`` reaches about 3,500 scan flops and the four
partitions. Both modes hold it constant, so timing repair never buffers it,
and its tree is planned in the layout from the places of its loads, 16 loads
a buffer. Every top port also has a buffer of its own next to its pin.

Floorplan
---------

Partition
~~~~~~~~~

The outline is 1:1.3 (width to height), with the long edge facing the spine,
and placement starts at 62% utilization. The 62% counts the cells after the
scan swap, the taps and the macros over the core, which stands 1.08 um
inside the outline on every side. The estimate below sizes the core.

.. list-table:: Partition core area at 8 lanes (estimate)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 70,000 cells at 0.13 um2
     - 9,100
   * - Scan swap, about 8,000 flops at 0.073 um2 more each
     - 580
   * - Taps, one per 25 um of row plus end caps
     - 200
   * - 16 bank macros
     - 4,490
   * - 2 weight macros
     - 2,810
   * - Total
     - 17,180

At 62% the core is 27,720 um2, which at 1:1.3 is about 146 x 190 um. An
outline sized without the scan swap and taps would have started placement at
about 65%. At 4 lanes (about 47,000 cells) the same arithmetic gives about
132 x 171 um. The outline is fixed once ``LANES`` is set.

Measured at 8 lanes (run record of the partition's placement), the netlist
has 62,317 cells, fewer than the estimate, but 14,803 of them are flops,
about twice the estimate, because the corner turn and the lanes were
pipelined further for 678 ps. The cells take 11,222 um2, 0.18 um2 a cell
against the 0.13 assumed. At 62.01% at placement start the outline is
153.528 x 199.584 um (core 151.368 x 197.424 um).

Release 2.0's clock gates replace the load-enable feedback of the operand
and lane weight registers and add 130 gate cells. Synthesis gives 58,999
cells, and at 61.97% at placement start the outline is 151.992 x 197.664 um
(core 150.876 x 196.560 um). Release 2.1's tag queue, from which any tag
can leave, brings synthesis to 60,296 cells, and at 62.04% at placement
start the outline is 152.280 x 198.048 um (core 150.120 x 195.750 um). The
outline follows the 62% rule, and no cell is added to keep an earlier one.

The master is drawn for the north-west place, with the spine on its east
edge. The four instances are NW R0, NE MY, SW MX and SE R180.

- Pins. The partition has about 310 pins, all on the east edge and all in
  its southern half (95 um), on M6 alone. That half faces the centre of the
  spine in all four instances, so the partitions' pins meet at the middle
  and no wide bus runs the full height. The pin order follows the data flow
  (``lm_``, ``wt_``, ``cfg_`` and strobe, ``beam_``, ``sts_``, ``scan_``).
  M4 pins of the instances flipped north to south would land half a pitch
  off the top's M4 tracks, since no outline height mirrors both M4 and M6
  onto themselves, so every pin is on M6.
- East strip. The pin registers, next to the pins, in a strip of 5.2 um
  between the eastern outer column and the core edge (5.4 um asked; the
  columns stand on the M5 track phase).
  The write front end, the read control and the output stage of the
  formatter stand south of the array, beside the strip.
- Bank array. Two column pairs, banks 0 to 7 in the western pair and 8 to
  15 in the eastern one. A column is four macros with a street of 4.32 um
  between neighbours, 4 x 33.60 + 3 x 4.32 = 147.4 um tall, which leaves
  about 25 um of rows north and south of the array. The two columns of a
  pair face a shared channel of 13.73 um as placed (13.5 um asked, one
  column flipped) that holds the bank read registers and the rotator of that
  half. A strip of 23.55 um between the pairs holds the pass-or-swap stage,
  the operand register and the element selects, which also take the rows
  north of the array. The columns' west edges stand at x 62.80, 84.89,
  116.80 and 138.89 um. From release 2.0 the strip is 28.08 um asked,
  taken from the western rows, because the global route put its tightest
  areas there (power run record).
- West. The lanes, next to the weight tables at the west edge. The tables
  stand side by side with a pin channel between them, about 40 x 84 um.
  Stacked, they would take 172 um of the core's 197 um height and leave the
  lanes no rows above or below them. The formatter's gather of the lane
  results stands here too.

Placement regions
~~~~~~~~~~~~~~~~~

Left to itself, the placer does not keep the units where the list above puts
them. It spread the corner turn's operand buffers and element selects from
the lanes to the spine edge, and their nets crossed the western columns on
M6 (run record of the column crossings). Global placement therefore runs
with one fence per region below, and the fences are dropped before the
repairs, so that a later buffer can stand next to the cells it serves.
Registers are assigned by name, and the logic in front of a register's data
input goes with it. A cell in front of registers of two regions stays free.
The areas below are those of the placement stage's region report in the
committed run (run record of the column crossings).

.. list-table:: Placement regions (cells before the repairs)
   :header-rows: 1

   * - Region
     - Boxes (um)
     - Contents
     - Cells (um2)
     - Free area (um2)
   * - West
     - x 1.08 to 62.80, y 1.08 to 198.45
     - Lanes, weight store, formatter's gather and selected-result registers
     - 5,254
     - 8,774 (60%)
   * - Western channel
     - x 71.16 to 84.89, y 21.74 to 177.74
     - Bank read registers of banks 0 to 7, half 0 of the rotator
     - 686
     - 1,832 (37%)
   * - Middle
     - x 93.25 to 116.80, y 21.74 to 177.74, and x 62.80 to 147.25,
       y 177.74 to 198.45
     - Every other corner-turn register (pass or swap, operands, selects,
       elements)
     - 3,294
     - 5,114 (64%)
   * - Eastern channel
     - x 125.16 to 138.89, y 21.74 to 177.74
     - Bank read registers of banks 8 to 15, half 1 of the rotator
     - 685
     - 1,832 (37%)

A channel's fence reaches 4.32 um beyond the ends of its columns. The free
area leaves out the macros with their halos. The rest of the cells (write
front end, read control, the formatter's rounding and output stage, the pin
registers, about 1,000 um2) stand in the rows south of the array and the
east strip. The middle region's northern box fences the rows north of the
array as far east as the eastern outer column. The unfenced free area is
about 3,050 um2, so these cells fill it to about 43%. The outline, the
macros and the pins are as before.

M6 over the bank columns
~~~~~~~~~~~~~~~~~~~~~~~~

Over a macro, M1 to M4 are blocked and M5 runs north-south, so east-west
wires can cross a bank only on M6, or on M2 and M4 in the streets between
banks. A column has 134.4 / 0.064 = 2,100 M6
tracks. One in three is kept for the top, which leaves 1,400, and the M6
power straps take about 240 of those (estimate), leaving about 1,160 free.
The placed partition has 233 strap tracks per column, which leaves 1,170.

.. list-table:: M6 use over the bank columns (estimate)
   :header-rows: 1

   * - Column
     - Crossing buses
     - Bits
     - Share of 1,160
   * - Western pair, outer
     - Lane operands, lane selects
     - 304
     - 26%
   * - Western pair, inner
     - Half 0 rotated words, lane operands, lane selects
     - 816
     - 70%
   * - Eastern pair, inner
     - Half 1 rotated words
     - 512
     - 44%
   * - Eastern pair, outer
     - Pin nets of the units south of the array and in the west region
     - 240
     - 21%

The lane operands are 8 x 32 bits from the element registers to the lanes,
and the lane selects 8 x 6 bits back to the select registers. An operand or
select that is led through the rows north of the array crosses no column.
The rotated words of a half (8 x 64 bits) cross the inner column of their
pair to the pass-or-swap stage. The pin strip runs beside the eastern outer
column from y 25 um up, so about three quarters of the 310 pins stand
beside it, and the nets from those pins to the units south of the array or
in the west region either run north-south in the 5.2 um east strip (about
300 M3 and M5 tracks, which the pin registers' own wiring also uses) or
cross the column on M6. We count 240 of them against the column.

The write bus to the banks (about 90 bits), the weight entries from the pins
to the weight store (75 bits) and the formatter's selected result (122 bits)
are planned through the rows north and south of the array, where all layers
are free. The formatter takes one result of 116 sums, a port and a valid
from each of the eight lanes, 976 bits in all, and its gather stands in the
west region so that only the selected result leaves it. The floorplan check
reports M6 use over each column, and ``make carrier-crossings`` gives the
use on the global routes, net by net, with the driving and receiving units.

Measured on the global routes of the committed run (run record of the column
crossings), the columns carry 355, 678, 586 and 270 nets on M6, west to
east, where the placement without regions gave 1,068, 1,076, 734 and 771.
The western inner column is within its figure, and the eastern outer one
(270) within 30 of its pin nets. Over the other two, the buses of the table
take fewer tracks than planned, and the excess is traffic
planned for the rows: the formatter's stages between its gather and its
output registers, the bank write and address nets, the weight entries, pin
registers placed west of the eastern column, and scan and clock nets.

Top
~~~

The four partitions stand in two mirrored pairs west and east of a vertical
spine. A foot strip along the south edge holds the input port registers, the
APB registers and the weight decode, and a head strip along the north edge
holds the merger and the output registers. The plain channel between the
northern and southern partition on each side holds no logic and is at most
12 um.

From the partition outline (estimate):

- width 2 x 146 + 16 (spine) = 308 um
- height 2 x 190 + 12 (channel) + 10 (foot) + 10 (head) = 412 um

Measured on the placed partition's view (run record of the top's
placement), the die of releases 1.0 and 1.1 is 323.352 x 426.600 um, with a
spine of 16.248 um, a channel of 7.776 um, a foot of 8.640 um and a head of
11.016 um. The width is rounded up to whole placement sites (5,988 of 0.054
um), which leaves 0.048 um east of the eastern partitions. With release
2.0's smaller partition the die is 320.058 x 424.710 um (spine 16.056 um,
channel 9.696 um, foot 8.640 um, head 11.046 um), and with release 2.1's
partition it is 320.760 x 424.980 um (spine 16.200 um, channel 9.312 um,
foot 8.640 um, head 10.932 um).

The spine width comes from the bits it carries, counted at each cut. Below
the southern partitions' pins, the spine carries the four layer-mapper
streams (73 bits each), the shared weight bus (about 78), the configuration
and status of each carrier (54 each), the scan chains (16 each) and a few
controls, about 650 bits. The partitions' pins stand in the 95 um on each
side of the centre, so at the centre line the northern partitions' inputs
(2 x 73, 78, 2 x 54 and 2 x 16, about 364 bits), the southern beam-port
streams (2 x 82) and the strobe and enables (about 10) pass together, about
540 bits. Above the northern pins only the four beam-port streams, the
strobe and the enables remain, about 340 bits. A 16 um spine has 333 M5 and
250 M7 tracks, about 500 of them usable once power and the stations' vias
are taken out, so the northern end fits at about 70%. Near the centre and
in the southern half the buses also take M7 over the partitions'
spine-side margins, where 10 um of width holds 156 M7 tracks, about 134
after the same deduction. In the southern half about 150 bits go there,
half over each southern partition (56% of two margins), and near the
centre about 40 bits over the northern ones. The bus plan measures the wire
over each margin on the routed top. That route has no router violation,
and its global route ends with 12 tracks of overflow (top power grid run
record).

Routing at the top uses M1 to M7, and M8 and M9 carry power only.

Spine buses and latency
-----------------------

Inputs run from the foot up the southern half of the spine to the centre,
and outputs run from the centre up the northern half to the head. The
southern instances' outputs pass beside the northern instances on M5 and M7,
with M7 over the partitions' spine-side margin as the overflow route and the
reserved M6 tracks for horizontal access. No feedthrough is built into the
partition, because the shared master would carry it in all four instances.

The southern instances are mirrored north to south, which reverses their pin
order along the spine. Each station's bits are therefore placed in the order
of the pins that they drive.

.. list-table::
   :header-rows: 1

   * - Path
     - Register stages (plan)
     - Cycles (plan)
     - Limit
   * - South-edge input register to partition input register
     - Input register, one station, partition register
     - 2
     - 5, equal for all four
   * - Partition output register to north-edge output register
     - One station, merger FIFO, output register
     - 3
     - 7, equal for all four
   * - ``bp_strobe`` input register to partition strobe register
     - Input register, one station, partition register
     - 2
     - Part of ``L_release``

Each path has the same number of registers for all four carriers. The
latency is measured on each beat in simulation, including each symbol's
first beat. The latency check (``make check-latency``, run record of the
short checks) measured 2 cycles in and 3 cycles out on every carrier, and 3
cycles from the ``bp_strobe`` input register to each partition's strobe
register, one more than planned because the merger samples the enables in
a register of its own. The bench measures ``L_release`` at 34 cycles from
the strobe to the first beat (the test plan, Results).
The bus plan lists each bus's stations, layers, repeater spacing and
feedthroughs with its measured latency.

Budgets
-------

Partition boundary
~~~~~~~~~~~~~~~~~~

Each partition pin is registered on both sides. The partition gets 40% of
the period (271 ps) from pin to register and from register to pin, and the
top gets 60% (407 ps) for the wire from its station. The partition's
constraints therefore put 407 ps of input and output delay on all data
pins, the held configuration and status pins included. The partition's clock
insertion delay is fixed in its budget when its first clock tree is built,
and the top's tree is balanced to it. The partition budgets document gives
the split and the insertion delay as built.

About 1,560 driven macro inputs per partition each need 50 ps of hold time
(before derating). The halos and channels leave room for hold buffers at
the macro pins.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail. Because the drops of the two levels
add, we give 1% to the partition, fed at its M6 pins, and 2% to the top.

- The macros alone draw 16 x 1.6 + 2 x 2.4 = 30.4 mW per partition (the
  specification's estimates), about 1.1 W/mm2 over the outline before any
  cell power. The corner-turn registers, ungated before release 2.0, add
  to this.
- Measured at the typical corner (whole sign-off run record), a partition
  draws 235.7 mW, or 8.5 W/mm2 over its outline. With the top's own 18 mW
  the die draws 961 mW, which is 1.37 A per rail at 0.7 V.
- Each rail's bumps stand on a 45 um square grid, the two rails offset by
  half a pitch in both directions: 70 VDD and 63 VSS bumps, about 22 mA per
  VSS bump. The top is fed along its M9 straps under each 16 um pad, since
  one feed point per bump drops too much on the kit's thin M9.
- The kit's M8 and M9 have 0.4 ohm per square, and a strap may be at most
  2 um wide, so the current is spread over many straps. Between two pads
  of a column, 29 um apart, a strap carries about 0.48 mA/um, and drops
  ``i r L^2 / 8`` at the middle. One 1.6 um strap (0.25 ohm/um) would drop
  12.8 mV there, 1.8% of the supply and nearly the whole top share. M9
  therefore holds 1.8 um straps of both rails, interleaved at 45/7 =
  6.43 um per rail, so that three straps of a rail lie under each of its
  pads (0.074 ohm/um together, 3.8 mV). Each rail covers 28% of M9.
- M8 carries the current across between the M9 straps and the M7 straps.
  It holds 1.8 um straps of both rails at 6.0 um per rail, 30% of the layer
  each, for 1.3 ohm per square. Both layers keep 1.2 to 1.4 um between
  straps, above the 1 um that a wide strap needs.
- M8 runs parallel to the partitions' M6, so M7 straps over the partitions
  (0.544 um every 5.4 um per rail) carry the current down to their M6 pins.
  M7 is also a signal layer, and its straps stay as they are.
- The port pins on M5 leave the M5 straps no room to reach the rail along
  the die edge, so over the port spans that rail is fed from its ends
  only. The edge rows under the south and north ports therefore hold no
  cells, except the tap cells.
- A rail that runs along a macro's halo edge can get no via up to the M5
  straps over the macro's width, when the halo ends just short of the
  rail's centre and the core straps stop there. It is then fed sideways
  along M1 and M2 from the nearest straps beyond the macro. The tables
  stand at the core's middle height, so where their top edge falls
  against the rows depends on the outline. In release 2.1 the VSS rail at
  y = 142.02 um lies 12 nm above the tables' top halo edge and has no via
  from x = 1.08 to 44.06 um, except in the channel between the tables. Its
  west end, 21 um from that channel, is the partition's worst VSS point
  (0.739%, 5.17 mV), against 0.202% in release 2.0. It is within the
  partition's share. Placing the tables so that their halo edges fall
  between rails would remove it.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the primary threshold (flops and clock tree). SLVT is used where
setup needs it, up to 32% of cells at each level.

Cells and ``LANES``
~~~~~~~~~~~~~~~~~~~

The locked cell ceilings are twice the estimates, 140,000 for the partition
and 60,000 for the top. Sign-off fits about 110,000 synthesized cells per
level on our machine, which is below the partition ceiling.

``LANES`` stays 8 unless 8 lanes synthesize to more than 110,000 cells. In
that case it goes to the largest value from 4 to 8 that fits, and below 4
only if 4 lanes still do not fit. At fewer than 8 lanes the throughput goal
is missed (see the table under `Rates and throughput`_), and the miss is
listed in ``signoff/pending`` with its figure. The 70,000 cells per partition
is an estimate for planning the outline, not a target. The sizing run record
gives the counts at 8 and 4 lanes and the value chosen.

Sign-off
--------

``signoff`` runs per level, first ``rgm_carrier`` and then
``llobregat_rgm``, which reads the partition's LEF, GDS and Liberty for
each corner. The limits files in ``signoff/`` hold the specification's
clocks, top port budgets, routing layers, IR shares, macro powers, cell
ceilings and throughput goal, and are kept equal to the locked copies. The
partition's port budgets, the crossings, the power sources and the macros
are the project's configuration around them.

The project's own scripts cover what the command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Script or run
   * - Partition floorplan and scan targets: utilization at the start of
       global placement, keep-outs, macros inside the core with their halos,
       pin sides, macro orientation, chains, routing layers, M6 use per
       column
     - Partition
     - ``scripts/check_floorplan``
   * - Places and orientations of the four partitions, channel widths,
       port edges, routing layers
     - Top
     - ``scripts/check_top_floorplan``
   * - Scan shift through each chain
     - Both
     - Scan simulation
   * - No control output unknown after reset, in four-state simulation
     - Both
     - Reset simulation
   * - Flat timing across both levels with extracted parasitics
     - Top
     - Flat timing script
   * - Partition and top IR drop added per rail, at most 3%
     - Top
     - IR sum script
   * - Routed slack and router violations, each either met or listed as
       open
     - Both
     - Route check
   * - SLVT share at most 32%
     - Both
     - Threshold count
   * - Bus latency on each beat, equal for the four carriers
     - Top
     - Testbench run ``latency``
   * - Cycles per subcarrier at most 16.05
     - Both
     - Testbench run ``workload``

Changes from the reviewed plan
------------------------------

The second review (see the design review, S1 to S6) found cases that the
plan as first reviewed could not handle. The design as built, and the
interface specification, depart from that plan in these points:

- Symbol numbers (S1). The layer-mapper sideband carries a symbol number,
  the region tag keeps it, and the strobe carries the number it releases.
  Without it a late symbol or a core reset could leave one carrier a symbol
  out of step for good. The release decision moved from the merger into the
  partition, where the tag is held.
- Slot end (S2). A slot-end flag in the sideband and the tag frees the
  slot's table when its last symbol has been mixed. Before, a table stayed
  in use until a region of the other parity started, and after a slot
  without data the next slot's table could not be written.
- First of symbol (S3). A first-of-symbol flag in the tag restarts the
  bundle and subband counts and the wait for release. Before, a symbol after
  a short one was read as its continuation.
- Sizing rule (S4). ``LANES`` stays 8 unless it does not fit sign-off.
  Before, it was set nearest 70,000 cells, which could give up the full
  carrier.
- Weight header flag (S5). Headers are marked by ``wt_header``, and after a
  core reset entry beats are discarded until the next header. Before, weight
  data after a reset in mid-load could be decoded as a header.
- Rounding shift (S6). The shift is latched at the symbol start and carried
  in the tag to the formatter. Before, a write could change it in mid-symbol.
