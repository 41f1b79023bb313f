Release of symbols held out of order
====================================

A symbol held behind another was never released. The interface
specification (Release of symbols) releases symbol ``S`` at a strobe with
``bp_strobe_symbol`` = ``S`` if the carrier holds it with its first bundle
complete, whatever else the carrier holds and in whatever order it arrived,
discards the equal and older symbols and keeps the newer ones waiting.

Two inputs that keep to the specification showed the fault, on every
carrier at 8 PRBs:

- Symbol 5 and then symbol 2 arrive, and strobes 1 to 5 follow. Symbol 2
  was not released at strobe 2 (``LATE`` set), symbol 5 left at strobe 5,
  and symbol 2 was then discarded.
- Strobe 3 enables the carriers, symbols 4 and 5 arrive, and strobes 5 and
  6 follow. Nothing was released at strobe 5, and both symbols were lost.

Cause
-----

The read control judged only the head of its tag queue. A release needed
the head's symbol to equal the strobe's, and discards ran only between
strobes against the last strobe's number. A newer symbol at the head
blocked an older one behind it, and in the second input the head at strobe
5 was symbol 4, so nothing was released. Symbol 4 was discarded after the
strobe, and symbol 5, now equal to the last strobe's number, after it.

Fix
---

The tag queue keeps arrival order and lets any entry leave (commit
``8310fb7``):

- At a strobe the oldest first bundle of the strobe's symbol is released,
  wherever it stands. The release latency, the drain of the previous symbol
  and the other timing of the read side are unchanged.
- The later bundles and the end marker of a released or discarded symbol
  carry its fate, also when they arrive after their first bundle has left.
  While the symbol is sent they are fetched in order, and otherwise they are
  freed.

A review of the change, given the requirements, the plan and the interface
specification, worked the cases listed in the design review (Q1 and Q2) and
found two hangs at 9 PRBs, where each symbol is one full bundle and one of 1
PRB in the partial region P:

- Strobe 4, symbols 5 and 6, strobe 6. Symbol 6 was released, and its
  partial bundle waited for ever on P, which stale symbol 5 kept, since
  stale symbols were freed only while no symbol was sent.
- Strobe 5, symbols 7 and 6, strobe 6. Symbol 6 was released from behind
  symbol 7, and its partial bundle waited on P until strobe 7, which found
  the carrier busy.

Both are fixed in commit ``6269ad0``:

- Stale symbols are freed while another is sent too, one tag in each cycle
  without a strobe, a fetch or a launch's region free.
- A bundle whose region is still held takes another free region that it
  fits. In normal operation regions are freed in the order they were
  filled, so this changes nothing there.

While a newer symbol keeps a full region, the symbol being sent can have
gaps, which the interface specification states. In a probe simulation of
one partition at 273 PRBs, kept outside the project, with a waiting symbol
cut after its first bundle, the released symbol sent 4,492 beats in the
6,000 cycles after its strobe, against about 5,970 without gaps. No bench
run covers this case at 273 PRBs.

Bench
-----

``release_order`` runs all four inputs on every carrier (test plan, Runs).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``release_order``
     - Other eleven runs
   * - Release 2.0 (``ad38a3e``)
     - BENCH FAIL, stopped at the limit of 64 errors in the third case;
       the first three cases fail on every carrier (first beat of symbol 2
       missing 41 cycles after its strobe, ``LATE`` set, 0 of 1,536 beats of
       symbol 2 sent)
     - pass
   * - Commit ``8310fb7``
     - first two cases pass; BENCH FAIL, 18 errors in the last two (symbol
       6 sends 1,536 of its 1,728 beats, symbol 7 not released)
     - pass, logs equal to release 2.0's
   * - Commit ``6269ad0``
     - BENCH PASS, 47,393 cycles, ``L_release`` 34
     - pass, 16.00 cycles per subcarrier in ``workload``

Cases 5 to 10 of ``release_order`` came from the mutant checks below: they
drive five waiting tags, strobe numbers that go back while a cut symbol is
sent, stale two-bundle symbols discarded more than once, the late bundle of
a stale symbol behind none to three waiting tags, and symbols of two full
bundles back to back after it.

Layout
------

Both levels were built again from RTL, the partition first. The queue adds
1,315 cells to the partition's synthesis, and the outline follows the 62%
rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - This change
   * - Partition cells, synthesis (SLVT share)
     - 58,999 (5.9%)
     - 60,296 and 18 macros (12.6%)
   * - Partition outline
     - 151.992 x 197.664 um
     - 152.280 x 198.048 um (30,159 um2), 62.04% at placement start
   * - Die
     - 320.058 x 424.710 um
     - 320.760 x 424.980 um (136,317 um2), spine 16.200 um, channel
       9.312 um
   * - Partition flow, setup and hold
     - +5.8 and +5.2 ps
     - +13.1 and +10.0 ps, 0 router violations
   * - Top flow, setup and hold
     - +8.9 and +8.3 ps
     - +4.9 and +6.2 ps, 0 router violations
   * - Top global route over the adjusted capacity
     - 124 tracks on 123 edges
     - 172 tracks on 165 edges, none short of physical tracks

Two sign-off misses were fixed on the way, each at its cause:

- Partition hold. With the routed repair's hold margin at 5 ps the flow gave
  +5.1 ps, but sign-off failed hold by 0.8 ps at the fast corner in both
  modes::

     fail hold/func/FF: -0.000817 ns (at least 0), scan_in[7] to u_corner_turn.operand[1940]$_DFF_P_/SI

  The operand register sits behind a clock gate, and its clock arrives 36 ps
  after sign-off's reference register, the one nearest the mean clock
  arrival. The flow picks its own reference, and since it saw every hold path
  at +5.1 ps or better, it timed this one at least 5.9 ps better than
  sign-off. The margin is now 10 ps
  (commit ``0874484``). The repair then adds 872 hold buffers, and sign-off
  gives +18.6 ps setup and +4.9 ps hold.
- Top setup. The partition's slow-corner mean insertion delay fell from
  339.8 ps to 324.1 ps. With the top's tree balanced to 324.1 ps, sign-off
  failed setup by 5.4 ps on 8 endpoints (flow +3.4 ps)::

     fail setup/func/SS: -0.005358 ns (at least 0), u_carrier3/beam_valid to u_merger.g_carrier[3].station_beat[68]$_DFFE_PP_/D

  The path carries four hold buffers (150 ps at the slow corner) that the
  fast corner needs. The top now balances for 339.8 ps, 15.7 ps above the
  mean, so the partitions' registers run early (commit ``906a439``). Sign-off
  then gives +4.4 ps setup and +6.6 ps hold (flow +4.9 ps).

The top's ``carrier_power`` now holds the partition's own sign-off power
(97.9 mW, it held release 1.1's 235.7 mW). It feeds only the IR estimate at
placement: rebuilt with it, both levels' final DEF and netlist were equal
byte for byte to the build before the change.

Whole runs
----------

``signoff run signoff/NAME.toml --record`` on the build of the sources of
``3df0c86`` (partition 00:56 to 01:21, top 01:22 to 01:52 UTC, 2026-12-24)::

   SIGNOFF PASS rgm_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=97.925 ... setup_slack_ns=0.018638 hold_slack_ns=0.004873 ...
   SIGNOFF PASS llobregat_rgm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=410.1 ... setup_slack_ns=0.004394 hold_slack_ns=0.00655 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - This change
   * - Partition setup and hold (sign-off)
     - +17.3 and +3.7 ps
     - +18.6 and +4.9 ps
   * - Top setup and hold (sign-off)
     - +1.8 and +7.1 ps
     - +4.4 and +6.6 ps
   * - Power, partition and block
     - 97.46 and 407.93 mW
     - 97.93 and 410.10 mW

Final DEF and netlist of this build (sha256): partition ``a7e69bff…`` and
``f91036c7…``, top ``4f2f991d…`` and ``ffcc4720…``.

The top's whole run still read the supply sources of release 2.0's die, so
its grid and IR checks used the old bump places. The feed points of the new
die were copied in afterwards (``make top-sources``, commit ``1a303ac``), and
the two checks passed on them in a run of their own (``--only grid,ir``, 7
of 7 and 2 of 2) and in the release run (release 2.1 run record).

Mutant checks on this build found survivors in the tag queue, which led to
cases 5 to 10 of ``release_order`` (test plan, Tag queue of release 2.1).
