Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. R1 to R12 come from the
first review, and S1 to S6 from a second review of the corrected plan. The
plan was fixed for each finding. T1 to T8 come from a review of the
partition's placement regions, which hold each unit where the floorplan
puts it and so count as an architecture change, given the requirements and
the changed Floorplan section alone. P1 to P3 come from a review of the clock
gating of release 2.0 (SRAM clock pins and rarely loaded registers behind
clock gates), given the requirements and the plan alone. It recomputed the
expected saving from the SRAM models and found the split right.
Q1 and Q2 come from a review of the out-of-order release (the read side's
tag queue, which lets a held symbol leave from behind another), given the
requirements, the plan and the interface specification. It worked symbols
out of order, skipped and backward strobe numbers, a number held twice, cut
symbols with their markers, later bundles that arrive after their first
left, a disabling strobe and the queue depth, and found the rule right in
all of them but the two hangs below.
A second review of the two fixes, given the same documents, worked the
region choice against reads and writes on one address, the one region-free
port, the table use and the queue depth (at most six tags wait), and ran
random symbol sequences through one partition with checkers for these. It
found no fault.

Tests are runs of the top testbench ``llobregat_rgm_tb``, named by their
``+test`` value. Run records are under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one domain alone splits the configuration. With a toggle
       crossing, an APB reset after an odd number of writes makes the core
       load defaults in mid-symbol, and a core reset alone leaves the core
       on defaults while APB reads back the written values.
     - Serious
     - Request and acknowledge handshake with held data. Nothing is loaded
       while the APB side is in reset. After a core reset the core asks for
       the configuration again and holds ``lm<c>_ready`` low until it lands.
     - ``core_reset``, ``apb_reset``
   * - R2
     - A symbol start that disagrees with the beat count deadlocks the grid,
       for example after a core reset in mid-symbol, a truncated symbol or
       ``N_PRB`` written in mid-symbol.
     - Serious
     - Beats are dropped until a symbol start, ``n_prb`` is latched at each
       symbol start, an early start closes the open bundle and a long symbol
       is cut, both with ``FRAMING_ERROR``. Each region carries its pair
       count and a last-of-symbol flag.
     - ``framing``, ``core_reset``
   * - R3
     - With one carrier disabled, a release that waits for all four never
       comes and the others stall. A late carrier has no release rule.
     - Serious
     - Enables are sampled at each strobe, each enabled carrier is released
       on its own, a late one sets ``LATE`` and a disabled one is flushed.
     - ``carriers``
   * - R4
     - One current slot parity serves the front end and the lanes, which are
       a symbol apart. The last bundles of a slot get the next slot's
       weights, or a table is overwritten while still read.
     - Serious
     - The parity is written into each region's tag, and the lanes and the
       drop check use the tag, checked in the cycle of the table access.
     - ``slot_switch``
   * - R5
     - A partial bundle of 6 or 7 PRBs (36 or 42 pairs, such as
       ``n_prb`` = 78) overruns the 32-word region and corrupts an unread
       bundle.
     - Serious
     - Such a bundle takes the next of the two full regions. ``N_PRB`` is
       limited to 1 to 273.
     - ``nprb_sweep``
   * - R6
     - All 1,024 read bits cross the westmost bank column on M6, 88% of its
       free tracks, and a half-exchanging rotator stage needs about 1,536
       wires between the column pairs.
     - Serious
     - Each half rotates by ``pair mod 8`` in its own channel, and a
       pass-or-swap stage between the pairs feeds the operand register.
       Each half sends 512 bits over one column (about 45%).
     - ``make carrier-check`` (M6 per column, 88% at most), trial global
       route of the placed partition without overflow
   * - R7
     - The top's 2% IR share fails with one feed point per bump on the thin
       M9, which gives 2.5 to 5% at the planned power density.
     - Serious
     - Each rail is fed along its M9 straps under the pads, three 1.8 um
       straps a pad, with interleaved M8 straps of both rails and M7 straps
       down to the partitions' M6 pins (plan, Static IR drop).
     - Sign-off IR check at both levels and ``make ir-sum``, which adds the
       two levels' drops per rail against 3%. Both run and both over, most
       of it from the partition abstract's full-width supply pins (top
       power grid run record)
   * - R8
     - The partition cell ceiling (140,000) is above what sign-off fits
       here (about 110,000), and a rule that sets ``LANES`` by cell count
       can miss the throughput goal (6 lanes give 24 cycles per
       subcarrier).
     - Serious
     - The capacity is stated in the plan, and the ceiling stays. The
       sizing rule was replaced under S4.
     - ``runs/2026-12-21-sizing.rst``
   * - R9
     - The 62% starting utilization left out the scan swap and taps, so
       placement would start near 65%.
     - Minor
     - The 62% counts cells after the scan swap, taps and macros. The
       outline grows to about 146 x 190 um.
     - ``make carrier-check`` (62.01% at placement start)
   * - R10
     - Stacked weight tables need a core at least 172 um tall, which the
       4-lane outline does not have.
     - Minor
     - The tables stand side by side at the west edge, about 40 x 84 um.
     - ``make carrier-check`` (macros inside the core with halos)
   * - R11
     - Beats that wait in the merger FIFO for the next strobe (up to 960
       cycles) break the 7-cycle output latency, and by a different amount
       per carrier.
     - Serious
     - The partition holds each symbol until its release, and the merger
       FIFO holds only beats in flight.
     - ``latency``, ``make check-latency`` (3 cycles on every carrier)
   * - R12
     - Nothing tells the weight source when a table may be written, so a
       source that loads early has almost all entries dropped.
     - Minor
     - The interface specification states the write window in port events,
       and ``TABLE_OPEN`` shows which tables are free.
     - ``slot_switch``
   * - S1
     - A late symbol or a core reset leaves one carrier a symbol out of
       step for good, because each strobe releases one symbol per carrier
       and after a core reset the carriers may hold different symbols.
     - Serious
     - Symbol number in the layer-mapper sideband (``lm<c>_symbol_number``),
       in the region tag and on the strobe (``bp_strobe_symbol``). A strobe
       releases only the matching symbol. Equal or older ones are
       discarded, and newer ones wait.
     - ``carriers``
   * - S2
     - After a slot without data (TDD), the table stays in use until a
       region of the other parity starts, so the next slot's table cannot be
       written.
     - Serious
     - Slot-end flag (``lm<c>_slot_end``) in the sideband and region tag.
       The table is freed when the lanes finish that symbol. The write
       window and ``TABLE_OPEN`` were restated.
     - ``slot_switch``
   * - S3
     - After a short symbol the next one is read as its continuation, with
       the wrong subband, no wait for the strobe and weight addresses past
       191.
     - Serious
     - A first-of-symbol flag in the region tag restarts the bundle and
       subband counts and the wait for release.
     - ``framing``
   * - S4
     - Setting ``LANES`` nearest 70,000 cells can give up the full carrier.
       At 5 lanes a subcarrier takes 28 cycles, 91,728 per symbol against
       52,608.
     - Serious
     - ``LANES`` stays 8 unless trial synthesis exceeds 110,000 cells.
     - ``runs/2026-12-21-sizing.rst``
   * - S5
     - After a core reset in mid-load, weight data can be decoded as a
       header and written to another carrier's table.
     - Serious
     - Header flag ``wt_header``. After a core reset entry beats are
       discarded until the next header, and the source repeats the
       interrupted load.
     - ``latency`` (weight reset part)
   * - S6
     - A change of the rounding shift can take effect in mid-symbol.
     - Minor
     - The shift is latched at the symbol start and carried in the region
       tag to the formatter.
     - ``latency`` (rounding shift part), ``framing``
   * - T1
     - The eastern outer column is planned with no M6 crossing, but about
       three quarters of the 310 pins stand beside it, and their nets to the
       units south of the array and in the west region cannot all run
       north-south in the 5.2 um east strip (about 300 M3 and M5 tracks).
     - Moderate
     - The column is counted with 240 pin nets (21% of its free tracks).
     - Column crossings run record (270 nets measured), floorplan check
   * - T2
     - At the spine's centre line the northern partitions' inputs still run
       north past the centre beside the southern beam-port streams, about
       540 bits against about 500 usable spine tracks, where the plan gave
       340 bits at 70%.
     - Moderate
     - The spine is counted cut by cut, and near the centre about 40 bits
       take M7 over the northern partitions' spine-side margins.
     - Top power grid run record (0 router violations, 12 tracks of
       global overflow), bus plan (wire over each margin)
   * - T3
     - The southern half's 150 bits over one partition's margin fill 112% of
       its M7 tracks after the deduction for power and vias.
     - Moderate
     - The 150 bits are split over both southern partitions' margins, 56%
       of their tracks.
     - Top power grid run record, bus plan
   * - T4
     - The channel, middle strip and east strip widths in the text (13.5,
       23.76 and 5.4 um) do not match the region boxes (13.73, 23.55 and
       5.2 um).
     - Minor
     - The widths are given as placed, with the asked widths and the track
       snap that moves them.
     - Floorplan check (macro places)
   * - T5
     - The text places free cells in the corner north of the eastern outer
       column, which the middle region's northern box fences.
     - Minor
     - The corner is dropped from the list, and the unfenced free area
       (about 3,050 um2, 43% used) is stated.
     - Column crossings run record (placement legal)
   * - T6
     - The text calls 62,317 cells more than the estimate, and argues for
       side-by-side weight tables from a 4-lane outline that, at the
       measured cell size, would hold the stacked tables.
     - Minor
     - The flop count and the cell size (0.18 um2) are named as what grew,
       and the tables' argument is the lanes' rows above and below them.
     - Partition placement run record
   * - T7
     - The estimate sizes the outline, while the 62% is measured over the
       core, 1.08 um inside it on every side.
     - Minor
     - The plan says that the estimate sizes the core.
     - Partition placement run record (62.01%)
   * - T8
     - The die is 0.048 um wider than two partitions and the spine.
     - Minor
     - The width is rounded up to whole placement sites (5,988 of 0.054 um).
     - Top floorplan check
   * - P1
     - The power goal does not close on the plan's figures. SRAM gating
       leaves about 108.6 mW per partition, and the corner turn's flops are
       about 8.3 mW in all, so 100 mW was out of reach.
     - Serious
     - The goals are 105 mW per partition and 440 mW for the block. The
       candidate register groups include the lanes' weight registers, and
       each group's figure is taken from the baseline report before it is
       gated.
     - Power run record (baseline whole run by group and unit, and each
       change's figures after it)
   * - P2
     - A gated register with a synchronous reset misses its reset. The
       operand register's buffer select stays X and every beam word with
       it, and a sticky error or counter keeps its value through a reset.
     - Serious
     - A register with a reset goes behind a gate only if that gate is
       enabled by load or reset. The enable rules of the interface
       specification state each gate's enable with its reset term.
     - Four-state reset check (``make check-reset-x``), ``core_reset`` in
       mid-traffic, and an enable-rule assertion for each new gate, seen to
       fail once on a gate enabled by load alone
   * - P3
     - A smaller cell area moves the 62% outline. About 1% less area would
       start release 1.1's outline near 61%.
     - Minor
     - The outline is derived again by the 62% rule, the top follows it,
       and nothing is added to keep the old outline.
     - Partition floorplan check at placement start, top floorplan check
       (channels and die goal)
   * - Q1
     - A stale symbol keeps a region that the symbol being sent needs. At 9
       PRBs, strobe 4, then symbols 5 and 6, then strobe 6: symbol 6 is
       released, but its partial bundle needs P, which stale symbol 5 keeps,
       and stale symbols were freed only while no symbol was sent. Symbol 6
       stops after bundle 0, and every later strobe is late.
     - Serious
     - Stale symbols are freed while another symbol is sent too, in every
       cycle without a strobe, a fetch or a launch's region free.
     - ``release_order``, third case
   * - Q2
     - A newer waiting symbol keeps the region that the released one needs.
       At 9 PRBs, strobe 5, then symbols 7 and 6, then strobe 6: symbol 6
       is released from behind symbol 7, and its partial bundle waits for P,
       which symbol 7 keeps until its own strobe. That strobe then finds
       the carrier busy.
     - Serious
     - A bundle whose region is still held takes another free region that
       it fits. While a newer symbol keeps a full region, the symbol being
       sent can have gaps, which the interface specification states.
     - ``release_order``, fourth case
