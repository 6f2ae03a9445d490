The wait at E after a timeout and after over-quota drops (release 1.3)
=====================================================================

Release 1.2 listed two faults of the bank's receive window as open: a fragment at E still in flight after a
timeout was skipped when another lane's later fragment committed first (design review X1, with the miscount
X2), and a context below quota 64 waited at slots of fragments that it had dropped itself as over quota (X4).
Both lose data that reaches the block in time. The RTL was mended in three steps (cfc3919, fde50e1,
155aac0), with two reviews of the changed plan between them, and both levels were laid out again.

The fragment at E after a timeout
---------------------------------

After a timeout that empties the context, E stays and the context keeps a timed-out mark. The first
fragment committed away from E was no progress, and the next visit of the timeout scan took a second
timeout that skipped to it. On a context fed by two lanes, the fragment at E can still be in flight on the
other lane at that moment. It was then counted lost, and at its commit a duplicate.

A first draft counted such a commit as progress while another lane's fragment between E and it was in
flight, and counted a header taken ahead of every full slot as progress too. The review of that draft
showed both to be too wide (Z1, Z2): with the fragment at E lost for good, the mark cleared, and E waited a
second full timeout while the quota filled. The committed rule leaves progress alone. Each lane record has a
bit that is set when its header is taken with the context's bitmap empty, or when a timeout finds the bitmap
empty while the fragment is in flight, and the second timeout waits while a fragment of the context with
that bit is in flight. A commit at E while the mark is set is progress, which also removes the second
count of X2.

The case ``time_timeout_overtaken`` (``+test=time+remap``) then failed on fde50e1 as it had on release 1.2.
A timeout records no progress, so after the first timeout the context stays aged, and the aged test alone
took the second timeout. With the mark set, only the mark and the fragments in flight now decide (155aac0).

.. list-table:: ``time_timeout_overtaken``, two rounds on context 5 of bank 1 (timeout 2,000 ns)
   :header-rows: 1
   :widths: 22 39 39

   * - RTL
     - X + 1 without a start flag, header 17 ns before the timeout
     - Whole X + 1, header 15 ns after the timeout
   * - Release 1.2 (b333b30) and fde50e1
     - X + 1 not delivered, 1 duplicate, 2 timeouts, 1 lost
     - the same
   * - 155aac0
     - ``BENCH PASS``: X + 1 in a record of its own with loss 1, 1 timeout, nothing lost or counted twice
     - ``BENCH PASS``: X + 1 whole, 1 timeout

Fragments that the bank dropped itself
--------------------------------------

A fragment dropped as over quota leaves its slot empty, and E later waited at that slot as for a fragment
lost on the link. The block asks for nothing, so such a fragment comes again only if the link's receiver lost
it too, and one loss at quota 8 cost most of a busy stream. A drop now sets an over-quota mark and widens a
range from the first to the last fragment dropped. The low bytes of both ends stand in the skip target
register, which no skip needs while the mark is set. An empty slot of the range at E starts a skip to the
range's end, one slot a cycle, which stops at a fragment still in flight.

The first review (Z3 to Z7) and the second (ZZ1 to ZZ4) each found faults in the draft that came before it:
the skip passing fragments in flight, a dropped copy at E killing its original, a link loss before the first
drop skipped, the end of the range moving back, a beyond-window skip running past a fragment in flight, and a
stopped skip never resuming when its fragment failed. Each is mended (design review, Z and ZZ rows). Two
limits stay, stated in the plan (Skipping): inside the range, a slot lost on the link, or one whose header
reaches the bank after E has passed, is skipped as well.

.. list-table:: ``quota_gap_in_stream``, context 6 of bank 3 at quota 8, 128-byte packets back to back
   :header-rows: 1
   :widths: 34 33 33

   * - Round
     - Release 1.2
     - 155aac0
   * - S to S + 79 without S + 5
     - 12 of 79 delivered, 60 over quota, 4 lost
     - 23 of 79 delivered, 56 over quota, 57 lost
   * - S to S + 39, S + 5 sent again after S + 25
     - 13 of 40 delivered, 20 over quota
     - 26 of 40 delivered, 14 over quota, 14 lost

The case runs 79 and 40 packets rather than 400 to keep the bench's time. Scaled to the 399 packets of the
first round, the mended bank delivers 343. In the second round S + 26 is lost too, not only S + 13 to S + 25:
its header reaches the bank right after S + 5's trailer, while S + 5 to S + 12 still hold all eight
segments, so the header check drops it over quota, and it then lies in the range.

Three existing cases changed with the rules. In ``rule_quota`` the late copy of the fragment dropped over
quota is now a duplicate, and ``window_quota_edges`` and ``window_reserve_unretired`` count the skipped
drops as lost.

The bank's area
---------------

The mends add 86 flops to the bank (the marks, the due bits, the lane bits and the pipeline's copies of the
range) and 1,100 to 2,100 other cells, by the draw. Release 1.2's bank synthesizes to 22,463 um2 (four draws), and placed at
71.1% of its free core, inside the floorplan's 66 +- 6% by 0.9 points. Each draft was placed to see where it
lands. One synthesis draw varies by about 2% of area, and the placement's repair by some 40 um2 from one
netlist to the next.

.. list-table:: Placements of the drafts (synthesized area, placed cells and share of the 18,719 um2 free)
   :header-rows: 1
   :widths: 46 10 12 16 16

   * - RTL
     - Draws
     - Fanout
     - Synthesis
     - Placed
   * - First draft, wider progress, end of range only
     - 1
     - 48
     - 22,677
     - 13,583 (72.6%)
   * - Lane bits, range in registers of its own
     - 1
     - 48
     - 22,679
     - 13,494 (72.1%)
   * - The same
     - 4
     - 48
     - 22,643
     - 13,514 (72.2%)
   * - Range in the skip target, no 16-bit target merge
     - 4
     - 48
     - 22,618
     - 13,486 (72.0%)
   * - The same
     - 4
     - 64
     - 22,618
     - 13,464 (71.9%)
   * - fde50e1 before review fixes of ZZ1 to ZZ3
     - 4
     - 64
     - 22,611
     - 13,496 (72.1%)
   * - The same
     - 4
     - 128
     - 22,611
     - 13,510 (72.2%)
   * - fde50e1
     - 4
     - 64
     - 22,594
     - 13,456 (71.9%)
   * - 155aac0
     - 4
     - 64
     - 22,651
     - 13,459 (71.9%)

Synthesis of the bank now keeps the best of four draws (c7942a0), and placement buffers at a fanout of 64
(e30d060), which the sign-off's electrical check allows, since neither the Liberty nor the constraints limit
fanout. A fanout of 128 took more buffers for slew. The bank places at 71.9%, within the band by 19 um2,
which leaves no room for further logic in the bank without a larger die or smaller register files.

Results
-------

Both levels were laid out from commit c01788e (``bank-route-13``, ``top-route-27``) and each passed its
routing check: bank +15.2 ps setup and +12.7 ps hold in ``func``, top +18.0 and +11.1 ps, by the flow's own
timing. The whole sign-off ran at both levels, bank first.

.. list-table:: Sign-off of release 1.3
   :header-rows: 1
   :widths: 30 16 54

   * - Run
     - Commit
     - Result
   * - Bank, whole (``--record``, 12 jobs, 32 min)
     - c01788e
     - SIGNOFF FAIL: 27 checks pass; mutants 24 of 30 against 26, 19 of 20 in control logic. Setup +21.2 ps,
       hold +10.5 ps, IR 0.68%, 53.6 mW, lines 99.3% and branches 99.2%, bench 43 s
   * - Bank, ``--only bench,coverage,mutants`` (4 and 12 jobs)
     - 0d75eb5, b1ba369
     - Bench and coverage pass with the review's cases; mutants 25 of 30 (83.3%) in both
   * - Top, whole (``--record``, 14 jobs, 45 min)
     - c01788e, bench of 07835b5
     - SIGNOFF FAIL: 28 checks pass; ``levels`` fails on the bank's report. Setup +22.8 ps, hold +9.4 ps,
       IR 0.89%, 252.2 mW, mutants 26 of 30 and 18 of 20, bench 48 s
   * - ``flat-27`` (``make flat-timing``)
     - c01788e
     - ``func`` setup +33.0 ps (SS), hold +11.0 ps (FF); every one of the 48 group-and-bank items keeps both
       shares, the least by 14.7 ps (the top's side of ``rst_n`` in bank 3)

The bank's mutants check is the new miss. Two of its survivors touch the new mark: one writes the
over-quota mark of another context, and one sets the mark again whenever it is not written. Both leave a
context with a stale range, and only the low bytes of the range are kept, so they would show when a context
runs 256 sequences past its range with a fragment out of order there. The case ``quota_range_long_after``
does that, and fails on an RTL copy whose retire scan never clears the mark, but in the bank's bench,
coverage and mutants checks at b1ba369 both survivors stand, and the count stays at 25 of 30 (18 of 20 in
control logic, where a command taken for an out-of-range context's operation, caught at 0d75eb5, now
survives). The other survivors lie in the ingress queue's and the
write buffer's occupancy, the timeout flag's write and the stale mark's forwarding, as in release 1.2.

``.ci/run`` on a clean clone of ccfa618, with an empty HOME and the CI's build cache, passed in 1,224 s with
both levels laid out again. Not run for this release: ``signoff run --release``, the protocol models, and a
check of the hand-off views in a layout viewer.
