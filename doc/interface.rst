Interface specification
=======================

llobregat-rgm takes four layer-mapper streams, one per carrier, and a weight
stream, and sends one beam-port bus with four 64-bit lanes, one per carrier.
Each carrier has 273 PRBs (3,276 subcarriers), 16 layers in and 32 beam ports
out. This document states what is seen at the ports and registers of both
levels, fully enough to verify the design from.

All data values are two's complement. A complex element is 32 bits, with the
in-phase part (I) in bits 15:0 and the quadrature part (Q) in bits 31:16.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 1,474.56 MHz (678 ps) in functional mode, 100 MHz in scan shift.
       Every port except the APB ports is sampled on its rising edge.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asserted asynchronously, released synchronously to ``clk``
       inside the block.
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, released synchronously to ``pclk``
       inside the block.

The two resets are independent. Either can be asserted alone, at any time,
also in the middle of traffic. What each does is given under
`Resets of one domain alone`_.

Top-level ports
---------------

``llobregat_rgm``. In the table, ``c`` runs from 0 to 3. All ports except the
beam-port bus sit on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lm<c>_valid``
     - in
     - 1
     - clk
     - Layer-mapper beat valid
   * - ``lm<c>_ready``
     - out
     - 1
     - clk
     - Carrier ``c`` accepts a beat
   * - ``lm<c>_data``
     - in
     - 64
     - clk
     - Two complex elements of one layer and one subcarrier pair
   * - ``lm<c>_symbol_start``
     - in
     - 1
     - clk
     - Beat is the first of a symbol
   * - ``lm<c>_symbol_number``
     - in
     - 4
     - clk
     - Symbol number modulo 16, read on the first beat of a symbol
   * - ``lm<c>_slot_parity``
     - in
     - 1
     - clk
     - Slot parity, read on the first beat of a symbol
   * - ``lm<c>_slot_end``
     - in
     - 1
     - clk
     - Symbol is the last of its slot, read on the first beat of a symbol
   * - ``wt_valid``
     - in
     - 1
     - clk
     - Weight beat valid
   * - ``wt_ready``
     - out
     - 1
     - clk
     - Weight beat accepted
   * - ``wt_data``
     - in
     - 64
     - clk
     - Weight header or half of a weight entry
   * - ``wt_header``
     - in
     - 1
     - clk
     - Beat is a header
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - APB byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - APB transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB error response
   * - ``bp_strobe``
     - in
     - 1
     - clk
     - Symbol strobe, a one-cycle pulse (north edge)
   * - ``bp_strobe_symbol``
     - in
     - 4
     - clk
     - Number of the symbol that the strobe releases (north edge)
   * - ``bp_valid``
     - out
     - 4
     - clk
     - Bit ``c``: carrier ``c`` lane holds a beat (north edge)
   * - ``bp_data``
     - out
     - 256
     - clk
     - Bits ``64c+63:64c``: carrier ``c`` beat (north edge)
   * - ``bp_port``
     - out
     - 20
     - clk
     - Bits ``5c+4:5c``: beam port of carrier ``c`` beat (north edge)
   * - ``bp_bundle``
     - out
     - 24
     - clk
     - Bits ``6c+5:6c``: bundle number of carrier ``c`` beat (north edge)
   * - ``bp_symbol_start``
     - out
     - 4
     - clk
     - Bit ``c``: first beat of a symbol on carrier ``c`` (north edge)
   * - ``bp_symbol_number``
     - out
     - 16
     - clk
     - Bits ``4c+3:4c``: symbol number of carrier ``c`` beat (north edge)
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - clk
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 36
     - clk, pclk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - clk, pclk
     - Scan chain outputs, 0 in functional mode

The beam-port bus has no ready. Each of its four lanes is independent: a
lane's fields are meaningful only in a cycle in which its ``bp_valid`` bit is
high.

Layer-mapper stream
-------------------

Each ``lm<c>`` port is a valid/ready stream. A beat is transferred in a cycle
in which valid and ready are both high. The source holds valid and all other
inputs of the stream stable from the cycle valid rises until the beat is
transferred, and may lower valid between beats. The block may lower ready in
any cycle.

A beat carries one layer of one subcarrier pair:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - I of subcarrier ``2q``
   * - 31:16
     - Q of subcarrier ``2q``
   * - 47:32
     - I of subcarrier ``2q+1``
   * - 63:48
     - Q of subcarrier ``2q+1``

Symbol layout
~~~~~~~~~~~~~

A symbol of ``n_prb`` PRBs holds ``6 * n_prb`` subcarrier pairs and
``96 * n_prb`` beats. It is sent as ``ceil(n_prb / 8)`` bundles, bundle 0 first.
Every bundle but the last holds 8 PRBs (48 pairs). The last holds
``n_prb mod 8`` PRBs (``6 * (n_prb mod 8)`` pairs) if that is not zero, and 8
PRBs otherwise. Within a bundle of ``P`` pairs the beats are sent layer-major:
layer 0 pairs 0 to ``P-1``, then layer 1 pairs 0 to ``P-1``, and so on up to
layer 15. Pair ``q`` of bundle ``b`` holds subcarriers ``96b + 2q`` and
``96b + 2q + 1`` of the symbol.

At ``n_prb`` = 273 a symbol is 34 full bundles and one bundle of 1 PRB
(6 pairs), 26,208 beats in total.

The first beat of a symbol has ``lm<c>_symbol_start`` high. On that beat only,
the block also reads:

- ``lm<c>_symbol_number``: the symbol's number modulo 16. Consecutive symbols
  normally count up by one. The number is matched against the strobe's
  (see `Release of symbols`_).
- ``lm<c>_slot_parity``: the parity of the slot, which selects the weight table.
- ``lm<c>_slot_end``: 1 on the last symbol of a slot. It frees the slot's
  weight table once that symbol has been mixed.

These three inputs are ignored on every other beat.

The number of PRBs, ``n_prb``, and the rounding shift are the carrier's
``N_PRB`` and ``ROUND_SHIFT`` register values that are in force in the core when
the symbol's first beat is taken in. They hold for the whole symbol, whatever
is written to the registers meanwhile. The legal range of ``n_prb`` is 1 to
273; the register refuses any other value.

Framing
~~~~~~~

A carrier takes in beats only when it is in step with the symbol framing.
It is out of step after a core reset, while it is disabled, and after a
framing error. While out of step it accepts and discards every beat until a
beat with ``symbol_start`` high, which starts a symbol.

A beat with ``symbol_start`` high always starts a new symbol, also when the
current symbol has not ended:

- Early symbol start. The current symbol is cut short. Its bundles that were
  complete before the new start are mixed and sent as usual. The bundle that
  was being received is discarded. The sticky ``FRAMING_ERROR`` flag is set.
- Long symbol. Beats that arrive after the last beat of a symbol and before
  the next ``symbol_start`` are accepted and discarded, and ``FRAMING_ERROR``
  is set once for each such run of beats.

``FRAMING_ERROR`` is set only once the beats ahead of the one that causes it
have gone into the grid, which while the grid is full can be long after
``lm<c>`` accepted that beat (`Flow control`_).

A symbol that was cut short has fewer bundles on the beam-port bus. Its last
bundle sent is the last complete one. The next symbol starts at bundle 0 and
subband 0 in every case.

Flow control
~~~~~~~~~~~~

``lm<c>_ready`` is low:

- while the core is in reset, and after a core reset until the configuration
  has been copied into the core (see `Configuration crossing`_);
- while 12 accepted beats wait between ``lm<c>`` and the grid, because the
  grid region that the first of them is written to still holds a bundle that
  has not been read out.

In steady state at 273 PRBs the block accepts one beat every two cycles on
average and at most one beat per cycle. A source that offers a beat in every
cycle is throttled by ready only.

A disabled carrier, and a carrier out of step, keep ready high and discard the
beats (outside reset and before the configuration has landed, ready stays low).

Weight stream and weight tables
-------------------------------

Every carrier has two weight tables, one for each slot parity, of 256 entries.
Entry ``32 * s + p`` holds the weights of beam port ``p`` (0 to 31) for subband
``s`` (0 to 5). A subband is 48 PRBs, which is six bundles, so bundle ``b`` of a
symbol uses subband ``floor(b / 6)``. Entries 192 to 255 are stored but never
read.

Entry format
~~~~~~~~~~~~

An entry is 128 bits. It holds four terms ``k`` = 0 to 3:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``20k+9 : 20k``
     - ``wi[k]``: I of weight ``k``, 10-bit signed
   * - ``20k+19 : 20k+10``
     - ``wq[k]``: Q of weight ``k``, 10-bit signed
   * - ``80+4k+3 : 80+4k``
     - ``layer[k]``: layer index of term ``k``
   * - ``96+k``
     - ``enable[k]``: term ``k`` is summed
   * - 127:100
     - Reserved, stored and ignored

Weight stream
~~~~~~~~~~~~~

``wt`` is a valid/ready stream with the same handshake as the layer-mapper
streams. A beat with ``wt_header`` high is a header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Carrier
   * - 2
     - Table (slot parity)
   * - 7:3
     - Ignored
   * - 15:8
     - Start address
   * - 63:16
     - Ignored

The beats with ``wt_header`` low that follow a header are entry beats. They
come in pairs: the first holds bits 63:0 of an entry, the second bits 127:64.
The first pair after the header is written at the start address, and each
further pair at the next address, modulo 256. A load runs until the next
header. A full table load is one header and 384 entry beats.

A header that comes after an odd number of entry beats discards the unpaired
half. After a core reset, and while the core is out of reset but no header has
been seen since, entry beats are accepted and discarded. A source whose load
was cut by a core reset must therefore send the whole load again, header
first.

``wt_ready`` is low while the core is in reset and for at most 16 cycles
after the reset ends. Otherwise it is high: the weight stream never waits for
the grid or the mixing.

Table use and the write window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A carrier's table of parity ``t`` is in use from the cycle in which its mixing
lanes start the first bundle of a symbol of parity ``t`` until one of:

- the lanes finish the last bundle of a symbol of parity ``t`` that had
  ``slot_end`` set, or
- the lanes start a bundle of a symbol of the other parity, or
- the carrier is disabled or the core is reset.

An entry is written into its table in the cycle that its second beat reaches
the table. If the table is in use in that cycle, the entry is dropped, the
carrier's ``DROP_COUNT`` counts up by one (saturating at 65,535) and the
sticky ``WEIGHT_DROPPED`` flag is set. Otherwise it is written.

In port events, for carrier ``c`` and table ``t``:

- An entry lands if its second beat is accepted on ``wt`` after the last
  ``bp`` beat of carrier ``c``'s last symbol of a slot of parity ``t`` has left,
  and before ``lm<c>`` accepts the first beat of the next symbol of parity
  ``t``. This is the write window. Where a slot of parity ``t`` ended without a
  ``slot_end`` symbol, the window opens with the first ``bp`` beat of a symbol of
  the other parity instead. Where the ``slot_end`` symbol is cut short by a
  symbol start that ``lm<c>`` accepts after that symbol's last ``bp`` beat,
  the window opens 4 cycles after that acceptance, and entries accepted
  before it are dropped.
- An entry is dropped if its second beat is accepted on ``wt`` from the first
  ``bp`` beat of a symbol of parity ``t`` up to 32 cycles before the last ``bp``
  beat of the last symbol of that slot.
- Between the acceptance of a slot's first beat on ``lm<c>`` and its first
  ``bp`` beat, an entry may land or be dropped. A source must not write then.

``TABLE_OPEN`` shows for each carrier which tables are not in use. It follows
the core through the status crossing, so it lags by up to one crossing period.

Entries of a table that has not been written since power-up hold unknown
values. The weight source writes every entry that a symbol will use before
that symbol is mixed.

Mixing and rounding
-------------------

For each subcarrier pair, the block sends 32 beams. Beam port ``p`` of
subcarrier ``n`` in bundle ``b`` of a symbol with parity ``t`` and rounding
shift ``r`` is computed from entry ``32 * floor(b / 6) + p`` of table ``t``:

.. code-block:: text

   acc_i = sum over k with enable[k]:  x_i[layer[k]] * wi[k] - x_q[layer[k]] * wq[k]
   acc_q = sum over k with enable[k]:  x_i[layer[k]] * wq[k] + x_q[layer[k]] * wi[k]

where ``x[l]`` is layer ``l``'s element of subcarrier ``n``. The sums are exact.
Each is then rounded and saturated on its own, a tie going to the even value:

.. code-block:: text

   y = acc                                           if r = 0
   y = floor((acc + 2^(r-1) - 1 + acc[r]) / 2^r)     if r > 0   (round half to even)
   out = min(max(y, -32768), 32767)

``acc[r]`` is bit ``r`` of the sum in two's complement, the lowest bit of the
kept value ``floor(acc / 2^r)``. Ties have gone to the even value since
release 1.1. Release 1.0 rounds half up, with ``y = floor((acc + 2^(r-1)) / 2^r)`` for ``r > 0``.

A term that is not enabled contributes 0, and an entry with no term enabled
gives 0.

Beam-port bus
-------------

Carrier ``c`` sends one beat for each beam port of each subcarrier pair, on
lane ``c``:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``bp_data[64c+15:64c]``
     - I of port ``p``, subcarrier ``2q``
   * - ``bp_data[64c+31:64c+16]``
     - Q of port ``p``, subcarrier ``2q``
   * - ``bp_data[64c+47:64c+32]``
     - I of port ``p``, subcarrier ``2q+1``
   * - ``bp_data[64c+63:64c+48]``
     - Q of port ``p``, subcarrier ``2q+1``
   * - ``bp_port[5c+4:5c]``
     - ``p``
   * - ``bp_bundle[6c+5:6c]``
     - Bundle number ``b`` within the symbol, from 0
   * - ``bp_symbol_number[4c+3:4c]``
     - The symbol's number, as received on ``lm<c>_symbol_number``
   * - ``bp_symbol_start[c]``
     - 1 on the symbol's first beat (bundle 0, pair 0, port 0)

Beats of a symbol are sent in order of bundle, then pair, then port 0 to 31.
Once a symbol is released, its beats come one per cycle without gaps as long
as the layer-mapper stream keeps the grid ahead of the mixing. At 273 PRBs a
symbol takes 52,416 cycles from its first to its last beat, 16 cycles per
subcarrier, when the source is never idle. A gap appears only when the source
falls behind, or when a newer symbol that the carrier holds (Release of
symbols) keeps a grid region that the symbol being sent needs next.

The bundle number counts bundles from the symbol start, as a block sequence
number counts blocks from a sync in the ASTRON reorder transpose (ddr_stream,
block generator and BSN monitor ports).

Release of symbols
~~~~~~~~~~~~~~~~~~

Each symbol waits inside its carrier until a strobe releases it, so that the
carriers' symbols leave together.

``bp_strobe`` is a one-cycle pulse, with ``bp_strobe_symbol`` = ``S``. In the
strobe cycle the block samples the carrier enables (register ``ENABLE``). For
each carrier that is enabled at that strobe:

- If the carrier holds symbol ``S`` with its first bundle complete, and has
  finished sending its previous symbol, symbol ``S`` is released. Its first
  beat leaves on ``bp`` exactly ``L_release`` cycles after the strobe cycle.
  ``L_release`` is the same for all four carriers and at most 40 cycles.
- Otherwise the sticky ``LATE`` flag is set. Symbol ``S``, if it arrives
  later, is discarded. A carrier that was disabled at the previous strobe
  (or has seen no strobe since a core reset) is not late at the strobe that
  enables it.

A carrier has finished sending its previous symbol if that symbol's last
``bp`` beat comes at most 5 cycles after the strobe cycle, and at the
partition pins if its last ``beam`` beat came before the ``beam_strobe``
cycle.

A symbol ``T`` held by a carrier is compared with the last strobe's ``S``:

- ``T`` newer than ``S`` (``(T - S) mod 16`` from 1 to 8): it waits for a strobe
  with ``S`` = ``T``.
- ``T`` equal to or older than ``S`` (``(S - T) mod 16`` from 0 to 7) and not
  released at that strobe: it is discarded and sends nothing on ``bp``. Its
  beats go into the grid like those of a kept symbol, so they are taken only
  as the grid has room (`Flow control`_), whether or not another symbol is
  being sent. While newer symbols that the carrier holds fill the grid, the
  beats wait until one of those symbols is released and read out.

Before the first strobe after a core reset, every carrier is disabled and
discards its beats.

So a carrier whose source falls behind loses the late symbol and rejoins the
others at the next strobe that finds its symbol ready. After a core reset the
carriers may pick up different symbols. The strobe's number then releases only
the matching ones, and all carriers send the same symbol at every strobe.

A carrier that is disabled at a strobe stops sending. Beats of its current
symbol that are already on their way still leave, in their usual order, but
no beat of that carrier leaves on ``bp`` more than 7 cycles after the strobe
cycle. The rest of the symbol and every bundle it holds are discarded, its
lane of ``bp`` then stays low, and its tables are no longer in use. When it is
enabled at a later strobe it is out of step until the next symbol start.

``SYMBOL_COUNT`` counts the symbols that each carrier has released.

Strobes normally come every 52,608 cycles, once per symbol period. A strobe
that comes before the carrier has finished sending its previous symbol finds
the carrier busy, and the carrier is late for it, as above.

APB registers
-------------

APB3, with byte addresses on ``apb_paddr``. Registers are 32 bits wide and
word aligned; bits not listed read 0 and ignore writes. An access to an
address not in the table completes with ``apb_pslverr`` high, writes nothing
and reads 0. An address that is not word aligned is not in the table. A write
to a read-only register completes without error and changes nothing.

Carrier ``c`` has its registers at ``0x100 + 0x40 * c``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52474D01
     - 31:0 identification
   * - 0x004
     - ``ENABLE``
     - RW
     - 0
     - 3:0 carrier enables, sampled at each strobe
   * - 0x008
     - ``SYNC``
     - RO
     - 0
     - 0 ``PENDING``: a write has not yet reached the core
   * - 0x100 + 0x40c
     - ``N_PRB``
     - RW
     - 273
     - 8:0 PRBs per symbol, 1 to 273
   * - 0x104 + 0x40c
     - ``ROUND_SHIFT``
     - RW
     - 9
     - 3:0 rounding shift ``r``
   * - 0x108 + 0x40c
     - ``STATUS``
     - RW1C
     - 0
     - 0 ``FRAMING_ERROR``, 1 ``LATE``, 2 ``WEIGHT_DROPPED``
   * - 0x10C + 0x40c
     - ``DROP_COUNT``
     - RO
     - 0
     - 15:0 weight entries dropped
   * - 0x110 + 0x40c
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - 15:0 symbols released, modulo 65,536
   * - 0x114 + 0x40c
     - ``TABLE_OPEN``
     - RO
     - 3
     - bit ``t``: table ``t`` is not in use

A write to ``N_PRB`` of 0 or more than 273 completes with ``apb_pslverr`` high
and leaves the register unchanged. Writing 1 to a ``STATUS`` bit clears that
flag in the core; clearing ``WEIGHT_DROPPED`` also clears ``DROP_COUNT``. The
status registers show the core's state as of the last crossing, so a flag set
in the core shows in ``STATUS`` after at most one crossing period, and a clear
shows after at most two.

``apb_pready`` is high in the access phase of every transfer (no wait state),
except after an APB reset, while the configuration is fetched from the core
(see below). ``apb_pslverr`` is meaningful only with ``apb_pready`` high.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The APB side holds the configuration registers, and the core holds a copy.
The two are joined by a request and acknowledge handshake that runs
continuously. Each exchange carries the APB registers and the pending status
clears into the core, and brings back the core's copy and status. One
crossing period, the time of one exchange, is at most 120 ns.

A write takes effect in the core when the next exchange lands. ``SYNC.PENDING``
is high from the write until that exchange has been acknowledged. ``N_PRB`` and
``ROUND_SHIFT`` are then used from the next symbol start, ``ENABLE`` from the next
strobe.

Resets of one domain alone
--------------------------

Core reset (``rst_n``) alone:

- From the first ``clk`` edge after it is asserted until it ends,
  ``lm<c>_ready``, ``wt_ready`` and ``bp_valid`` are low. The ports are
  closed by registers, so no path runs from ``rst_n`` to an output, and
  ``clk`` must run while the reset is asserted.
  Everything held in the grid and in flight is lost, tables go out of use,
  and the sticky flags and counters of the status registers clear.
  The weight tables keep their contents.
- The APB side keeps running. Accesses complete as usual. Status reads
  during the reset show either the status from before it or the cleared
  status. The first exchange after the reset ends brings the cleared status.
- When it ends, the core asks for the configuration again. ``lm<c>_ready``
  stays low until the copy has landed, which takes at most one crossing
  period. ``wt_ready`` rises within 16 cycles, and entry beats are discarded
  until the first header. Every carrier is disabled until the first strobe,
  and out of step until its next symbol start after that. A strobe before the
  configuration copy has landed, 3 or more cycles before ``lm<c>_ready``
  rises, finds every carrier disabled.

APB reset (``presetn``) alone:

- From the first ``pclk`` edge after it is asserted, ``apb_pready`` is low,
  and the core keeps running on
  the configuration it last received. No exchange runs, so the core loads
  nothing.
- When it ends, the APB side fetches the core's copy of the configuration and
  takes it as its register values, so that register reads show what the core
  uses. ``apb_pready`` stays low during that fetch, for at most one crossing
  period. An access started in the first cycle after the reset ends
  completes after the fetch, with the fetched values. If the core is in reset
  at that time, the APB side takes the reset values and the core receives
  them when it leaves reset.
- ``PENDING`` and the pending status clears are reset.

No port accepts a transfer while the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Weight entry for a table in use
     - Dropped and counted (`Table use and the write window`_)
   * - Weight entry for a table not in use, while the lanes read the other
     - Written; the tables are separate memories
   * - Two entries to one address of a free table
     - The later one is kept
   * - Grid region still held by an unread bundle
     - ``lm<c>_ready`` low until it is read out
   * - Strobe with a carrier not ready or busy
     - ``LATE`` set, that symbol discarded when it arrives
   * - Strobe with a carrier disabled
     - Carrier flushed, its lane stopped (`Release of symbols`_)
   * - Symbol start before the expected end
     - Complete bundles sent, open bundle discarded, ``FRAMING_ERROR``
   * - ``N_PRB`` or ``ROUND_SHIFT`` written during a symbol
     - Takes effect at the next symbol start after it lands
   * - ``ENABLE`` written between strobes
     - Takes effect at the next strobe after it lands
   * - ``STATUS`` clear in the cycle a flag is set again
     - The flag stays set
   * - APB write during a core reset
     - Held on the APB side and sent when the core leaves reset

Partition ports
---------------

``rgm_carrier`` has every pin on its spine edge. Every input is taken into a
register at the pin, and every output comes from a register. All ports are
in the ``clk`` domain; the configuration and status ports carry held data.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``lm_valid``, ``lm_ready``, ``lm_data[63:0]``
     - in, out, in
     - 
     - Layer-mapper stream, as at the top
   * - ``lm_symbol_start``, ``lm_symbol_number[3:0]``, ``lm_slot_parity``, ``lm_slot_end``
     - in
     - 
     - Layer-mapper sideband, as at the top
   * - ``wt_valid``
     - in
     - 1
     - Entry beat for this carrier; no ready, every beat is taken
   * - ``wt_data``
     - in
     - 64
     - Entry beat
   * - ``wt_address``
     - in
     - 8
     - Table address of the entry
   * - ``wt_parity``
     - in
     - 1
     - Table of the entry
   * - ``wt_high``
     - in
     - 1
     - 0 for bits 63:0, 1 for bits 127:64; the entry is written with the high beat
   * - ``cfg_valid``
     - in
     - 1
     - The configuration copy has landed; ``lm_ready`` is low until it is set
   * - ``cfg_enable``
     - in
     - 1
     - Carrier enable, updated in the cycle of ``beam_strobe``
   * - ``cfg_n_prb``
     - in
     - 9
     - PRBs per symbol
   * - ``cfg_round_shift``
     - in
     - 4
     - Rounding shift
   * - ``cfg_clear``
     - in
     - 3
     - One-cycle pulses clearing the sticky flags (bit order of ``STATUS``)
   * - ``beam_strobe``
     - in
     - 1
     - Strobe, the same cycle in every partition
   * - ``beam_strobe_symbol``
     - in
     - 4
     - Strobe's symbol number
   * - ``beam_valid``, ``beam_ready``
     - out, in
     - 1, 1
     - Beam-port stream; ``beam_ready`` is high except while the top is in
       reset. A beat due two cycles after a cycle with ``beam_ready`` low is
       dropped, not held.
   * - ``beam_data``
     - out
     - 64
     - Beat, as a lane of ``bp_data``
   * - ``beam_port``, ``beam_bundle``
     - out
     - 5, 6
     - Port and bundle number
   * - ``beam_symbol_start``, ``beam_symbol_number``
     - out
     - 1, 4
     - Symbol start and number
   * - ``sts_framing_error``, ``sts_late``, ``sts_weight_dropped``
     - out
     - 1 each
     - Sticky flags
   * - ``sts_drop_count``
     - out
     - 16
     - Dropped entries
   * - ``sts_symbol_count``
     - out
     - 16
     - Released symbols
   * - ``sts_table_open``
     - out
     - 2
     - Tables not in use
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains; outputs are 0 in the RTL

At the pins, the write window of `Table use and the write window`_ is counted
at the cycle in which an entry's high beat (``wt_high`` set) is on ``wt``,
with ``beam`` beats in place of ``bp`` beats and the ``lm`` pins in place of
``lm<c>``. For ``LANES`` from 4 to 8 it opens ``16 + (31 mod LANES)`` cycles
before the last ``beam`` beat of the slot's ``slot_end`` symbol (23 at
``LANES`` 8), or 5 cycles after the ``lm`` pins take a symbol start that cuts
that symbol short after its last ``beam`` beat. An entry is dropped from the
first ``beam`` beat of a symbol of parity ``t`` until the window opens, and
``sts_table_open`` follows the window 3 cycles late.

Top to partition
~~~~~~~~~~~~~~~~

The top decodes the weight stream and drives one shared entry bus to all
four partitions, with one ``wt_valid`` for each. It samples ``ENABLE`` at
``bp_strobe`` and drives ``beam_strobe``, ``beam_strobe_symbol`` and
``cfg_enable`` to all four partitions through the same number of registers.
Every path between a top port and a partition pin has the same number of
registers for all four carriers. The core reset reaches each partition
through the same number of register stages.

Enable rules
~~~~~~~~~~~~

Each partition has two weight tables, ``u_weight_store.u_table<t>`` (macro
``fakeram_256x128``, pins ``ce_in`` and ``we_in``), sixteen grid banks,
``u_grid_banks.u_bank[k]`` (macro ``fakeregfile_128x64``, pins ``wen_in``
and ``ren_in``), and eight mixing lanes, ``g_lane[j].u_lane``. Since release
2.0 every macro clock pin and each large register group that loads rarely
is clocked through a clock gate (cell ``ICGx1_ASAP7_75t_L``, enable ``ENA``,
test enable ``SE`` on ``scan_en``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance in the partition
     - Clocks
   * - Lane busy gate
     - ``g_lane[j].u_lane.u_clock_gate``
     - Lane ``j``'s registers
   * - Bank write gate
     - ``u_grid_banks.u_bank[k].u_write_gate``
     - ``wclk`` of bank ``k``
   * - Bank read gate
     - ``u_grid_banks.u_bank[k].u_read_gate``
     - ``rclk`` of bank ``k``
   * - Table gate
     - ``u_weight_store.u_table<t>.u_clock_gate``
     - ``clk`` of table ``t``
   * - Read-register gate
     - ``u_grid_banks.g_bank[k].u_data_gate``
     - The 64 read data registers beside bank ``k``
   * - Rotator gate
     - ``u_corner_turn.g_half[h].g_word[i].u_rotate_gate``
     - Word ``i`` of half ``h`` of the rotator stage (64 flops)
   * - Operand gate
     - ``u_corner_turn.g_buffer[b].g_layer[l].u_operand_gate``
     - Layer ``l`` of operand buffer ``b`` (64 flops)
   * - Lane weight gate
     - ``g_lane[j].u_lane.g_quarter[q].u_entry_gate``
     - Quarter ``q`` of lane ``j``'s weight entry (25 flops), behind the
       lane's busy gate

The macro pins and gate enables below are high exactly in the cycles given
and low in every other cycle, so a unit with no work takes no clock power.
The partition's reset here is ``rst_n`` as registered at the pin, asserted
from the cycle after ``rst_n`` is low. A grid read is a cycle in which the
banks' ``ren_in`` is high, and all sixteen banks are read in the same
cycle. A register with a synchronous reset is clocked only through a gate
whose enable is high in every cycle in which that reset is asserted, as the
lane busy gate's is. The registers behind the other gates have no reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - High exactly in a cycle in which
   * - Table ``t``, ``we_in``
     - an entry is written into table ``t`` (`Table use and the write
       window`_)
   * - Table ``t``, ``ce_in``
     - ``we_in`` is high, or table ``t`` is read for a lane. Reads come only
       in the lane schedule of a subcarrier pair: the 32 cycles after the
       cycle in which the pair is read from the grid banks (their read
       enable), one read in each, all from the table of the pair's slot
       parity. Cycle ``8g + j`` of the schedule reads the entry of lane
       ``j``'s port in slot ``g``. A reset or a disabling strobe ends the
       schedule. A table is never read and written in one cycle, and the
       two tables are never read in one cycle.
   * - Lane ``j``, ``ENA``
     - the partition's reset is asserted, or the lane takes a command, holds
       a command for lane ``j + 1``, or holds a valid pipeline stage or
       result. Lane 0 takes a command in the cycle after each table read
       (unless a reset or a disabling strobe clears it), and lane ``j``
       takes it from lane ``j - 1`` one cycle later. A command keeps its
       lane busy for 11 cycles, and for 12 when its step is 7 (the eighth
       read of its group).
   * - Bank ``k``, write gate ``ENA``
     - bank ``k``'s ``wen_in`` is high, which is when a beat is written into
       bank ``k``
   * - Bank ``k``, read gate ``ENA``
     - bank ``k``'s ``ren_in`` is high (a grid read)
   * - Table ``t``, table gate ``ENA``
     - table ``t``'s ``ce_in`` is high
   * - Bank ``k``, read-register gate ``ENA``
     - the cycle before, bank ``k``'s ``ren_in`` was high, so that the
       registers take the word that the read puts on the macro's output.
       There is no reset term.
   * - Half ``h``, word ``i``, rotator gate ``ENA``
     - two cycles before, there was a grid read, and the reset was asserted
       neither in the read's cycle nor in the next
   * - Buffer ``b``, layer ``l``, operand gate ``ENA``
     - three cycles before, there was a grid read that loads buffer ``b``,
       and the reset was asserted neither in the read's cycle nor in the
       next. The first grid read after a reset loads buffer 0, and each
       later read loads the other buffer.
   * - Lane ``j``, weight gate ``ENA`` (all four quarters)
     - the reset was not asserted in the cycle before, and lane ``j`` took a
       command of step 0 (the first of a port's eight) in the cycle before.
       Lane 0 takes that command in the cycle after the table read of
       schedule cycle ``8g``. A reset or a disabling strobe that clears it
       also clears the read of cycle ``8g + 1``, so lane 0's gate is enabled
       two cycles after a read of cycle ``8g`` that the read of cycle
       ``8g + 1`` follows. Lane ``j`` takes the command from lane ``j - 1``
       one cycle later.

So, outside reset, lane ``j``'s enable in a cycle equals lane ``j - 1``'s
in the cycle before, and lane 0's is high only in the 11 cycles after a
table read, or in the 12th after the eighth read of a group, with no reset
in between. Lane ``j``'s weight gate enable equals lane ``j - 1``'s in the
cycle before, and is low after a cycle in which the reset was asserted.
Assertions in
``tb/rgm_enable_rules.sv`` check these rules in every partition (test plan,
Enable-rule assertions).

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_out`` is 0.
``scan_in[8c+7:8c]`` and ``scan_out[8c+7:8c]`` serve carrier ``c``'s eight
chains. ``scan_in[34:32]`` and ``scan_out[34:32]`` serve the top's three ``clk``
chains and ``scan_in[35]``, ``scan_out[35]`` its ``pclk`` chain. In scan shift
both clocks run at 100 MHz and ``scan_en`` is 1.
