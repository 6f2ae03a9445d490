The bank's repairs of release 1.1
=================================

Release 1.0 had three faults in the bank that lose, splice or double data on legal input. They were
repaired together in the RTL (commit 8dc2978), the bank was laid out again (``bank-route-9``) and the top
with it (``top-route-21``). The layout took one more change to the flow (commit 16aa8ea).

Write buffer
------------

One-word packets from eight lanes on eight contexts of one bank arrive as eight header beats and then eight
last beats, and every last beat is a write to payload RAM 0. The merger reads one-beat records from RAM 0
every other cycle, so the four-entry write buffer drained only between reads and was full by the seventh
write of a round. The beat that pushed into the full buffer stalled I3, and the in-order pipeline and the
ingress queue stalled behind it, so ``wr_ready`` fell for a cycle in every round. The bank took 0.941 of the
0.987 beats a cycle offered and the lanes overflowed.

The buffer now has eight entries. Its oldest write waits at most one cycle, so a write reaches its RAM within
16 cycles, and in the rate runs it never held more than five entries. With the deeper buffer a write could
still wait when the first read of its packet reaches the RAMs, so the completion queue now sends nothing
while more than four writes wait.

Fragments in flight
-------------------

The commit read the context's anchor flag to find an anchoring close since the header. A timeout that
emptied the window set that flag, so a new packet in flight across a timeout was dropped as a generation
drop. An anchoring header cleared it, so a fragment in flight across an anchoring close committed into the
new window and was spliced onto another packet. Now every anchor and re-anchor marks the open-fragment
records of the context's other fragments in flight, as setup, flush and disable do, and the commit reads
the mark. A timeout sets no anchor flag and cancels nothing. A timed-out mark keeps a fragment committed
away from E after a timeout from counting as progress, so a fragment lost at E for good is skipped at the
next visit of the timeout scan rather than after a second timeout (design review, W2).

Late copies
-----------

A context that held nothing re-anchored on any fragment more than 64 behind its window, so a good copy of a
delivered fragment, 1.5 us late, re-anchored the context and was delivered again. It now re-anchors only
when the context is stale, that is when it holds nothing and has made no progress for a reassembly timeout.
A stream that jumped while unmapped still re-anchors once its context is stale, or at once after a flush.

Scan enable slew
----------------

The first layout of the repaired bank failed the sign-off's electrical check: seven scan-enable pins of the
completion queue's clock gates had a slew of up to 0.349 ns at SS, against 0.32 (``slew/func/SS``), on one
BUFx2 net with 31 fF of wire. The flow had never repaired that net, because the func constraints hold
``scan_en`` at 0 and the timer then gives it no transition. Every ``repair_design`` of the flow now runs with
that case analysis taken off. The bank's electrical check then passed, 13 of 13.

Results
-------

Release 1.0 is commit 9998aa0. The repaired RTL is commit 8dc2978, with the testbench of commit 217e0a3. The
repaired figures of the first two rows come from the bank sign-off's bench build (seed 1), the others and
those of release 1.0 from builds of the same testbench.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.0
     - Repaired
   * - 600 one-word packets a lane on eight contexts of bank 0, ``report`` arrangement (``+rate_long``)
     - 0.944 of 0.988 beats a cycle, headers up to 268 ns late, 16 lane overflows, 1,039 of 4,800 packets
       not delivered
     - 0.988 of 0.988, headers up to 7 ns late, no overflow, every packet delivered
   * - The same at 100 a lane (``+test=rate``)
     - 218 of 800 headers more than 32 ns late, up to 52 ns
     - every header within 7 ns
   * - New packet S+1 whose header reaches the bank around a timeout, 16 header times 4 ns apart
     - 8 of 16 not delivered
     - all 16 delivered with loss 0
   * - S+1 in flight across lane a's anchoring close
     - committed into the new window and joined to lane a's S
     - dropped as a generation drop, lane a's packet whole
   * - A good copy of S 1.5 us after S, 70 packets later
     - delivered a second time
     - counted as a duplicate

The last three rows are bench cases of ``+test=time+remap``, ``+test=resets+order`` and
``+test=window+framing``, each seen to fail on release 1.0 (the timeout case: "timeout header times: headers
from -46 to 4 ns after the timeout"; the close: "packet record of tunnel 320 does not match the model"; the
copy re-anchors the context and is delivered again). No case yet covers the cancel of an anchor that closes
nothing, or the timed-out mark (design review, W1 and W2). The six bench runs pass with both.

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0 (``bank-route-7``, ``top-route-20``)
     - Release 1.1 (``bank-route-9``, ``top-route-21``)
   * - Bank, synthesized and placed cells
     - 56,384 and 65,851
     - 58,238 and 67,975
   * - Bank, sign-off setup (SS) and hold (FF)
     - +20.2 and +8.6 ps
     - +25.4 and +7.9 ps
   * - Top, sign-off setup (SS) and hold (FF)
     - +13.2 and +9.9 ps
     - +10.7 and +10.2 ps
   * - Flat timing, func setup (SS) and hold (FF)
     - +19.4 and +8.5 ps (``flat-24``)
     - +33.9 and +8.4 ps (``flat-25``)
   * - Least port-budget margin
     - 10.4 ps
     - -29.0 ps, the top's part of ``wr_valid`` in bank 3 (listed as a miss)
   * - Placed bank utilization of its free core
     - within 66 +- 6%
     - 72.5% (listed as a miss)

Both levels passed the whole sign-off (bank at 777cec5, top at d8225f5). Not run for release 1.1: the
release bars (``signoff run --release``) and the protocol models.
