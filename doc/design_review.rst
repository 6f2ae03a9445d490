Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. The review worked
concrete cases through it step by step, recomputed its budgets, and kept only faults that a failing case
could show. Findings R1 to R8 (serious) and m1 to m6 (minor) come from that review of the original plan. S1
to S5 are a second set of cases worked through the changed plan, and V1 to V9 come from a review of the
changed plan on the same terms. P1 to P7 are the counterexamples of the protocol models (Protocol models,
Faults found). G1 to G6 come from a review of the plan after the bank's register files were changed to be
gated by synthesis (plan, Test), from the requirements and the changed plan, with scratch syntheses,
netlist queries and simulations of the new implementation (``bank-route-2``, ``top-route-4``). H1 to H7 come
from a review of the plan after the bank's context pipeline was changed to forward its context writes and to
retire at commit (plan, RTL freeze), from the requirements and the changed plan alone, with every case worked
by hand. Each H row was then checked against the RTL. W1 to W14 come from a review of the plan after the
repairs of the bank's data faults (payload write buffer, fragments cancelled in flight, late copies), from
the requirements and the changed plan alone, with a message-level model of one context and a search of the
write buffer's states. X1 to X7 and Y1 to Y7 come from a review of the plan after the stale and timed-out
marks were changed to clear on every progress and a timed-out context to time out again at the next visit
(plan, Skipping), from the requirements and the changed plan alone, with a fragment-level model of one context.
Y1 to Y7 are gaps in the text. Each X row was then read against the RTL. Z1 to Z8 come from a review of a first
draft of the mends of X1, X2 and X4, and ZZ1 to ZZ4 and GG1 to GG9 from a review of the revised plan, each from
the requirements and the changed plan alone with a fragment-level model of one context, which ran every case
under the rules as written and again with the fix. U1 to U3 are faults of release 1.3 that simulation of its
RTL showed, on one context fed by eight lanes at quota 8 and on two inputs of a timeout with the fragment at
E in flight. K1 to K3 and KG1 to KG7 come from a review of the plan after their mends, from the requirements
and the changed plan alone, with a fragment-level model of one context. The plan was fixed for each finding
that has a fix, except where a row says that it stays open.

The last column names the testbench run (plan, Verification) or the layout run that covers each finding, and
its state. Testbench results are those of the sign-off bench, built by the sign-off command with Verilator.
The bench now has five runs, each holding the cases of one or two of the nine runs it had before. A row that
names a commit gives the first commit at which its case passed, in the run that then held it, and every case
passes again in the five runs of commit 4881a46, both in our own sign-off runs of the bench
(``bench_merge2_top`` and ``bench_merge2_bank``) and in the whole sign-off of both levels at commit b01ba55,
on RTL and on both netlists of each level. There ``+test=workload`` and ``+test=quota+one_bank`` both gave an
``ingress_gbps`` of 128.0, and the workload gave 0.64 output beats a cycle and a read latency of 6 cycles in
every bank (limit 7). The five runs took 116 s of CPU in all in the top's sign-off of b01ba55, against the
40 s that the plan asks. Since the bank's register files are gated by synthesis they take 28.1 s, and every
case passes again, with the register-file group added, in the whole sign-off of both levels at commit
629e79c, on RTL and on both netlists of each level.
Layout results are those of the top's placement ``top-place-2`` and the target checks on it (run record: Top
placement), or of the routed levels where a row says so. Model results are those recorded with the protocol models (Protocol models, Results
and Faults found). Open means that the run named has not yet been made or has not yet passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Every tunnel on bank 0 and all eight lanes at full rate. A lane gives one 64-bit word a cycle, so a
       crossbar that grants whole fragments holds a bank port for 18 cycles to pass 9 beats. Eight lanes then
       need 144 port cycles in every 97.2, the bank takes about 86 Gb/s, and each CDC RAM overflows within
       about 0.8 us with no way to stop the PHY.
     - Serious
     - The crossbar grants beat by beat and every beat carries its lane. ``bank_ingress`` keeps an
       open-fragment record for each lane. A full CDC RAM drops words, and the decoder aborts and counts the
       fragment (plan, Data flow and rates).
     - ``+test=quota+one_bank`` reaches an ``ingress_gbps`` of 128.0, and the RTL assertion against a write into a full
       CDC RAM never fires. Passes (commit 6fa78d7).
   * - R2
     - Eight 45-fragment lines arriving in step on one bank take all 256 segments at fragment 32, before any
       line is complete, and every line is lost. A lane held in reset mid-packet keeps its contexts' segments
       for good and starves the bank's other tunnels.
     - Serious
     - A segment quota for each context, with setups beyond 256 segments in a bank refused, and a reassembly
       timeout on ``ptp_time`` that skips a context that makes no progress (plan, Contexts, Header check and
       Skipping). The over-quota rule was changed again by S2.
     - In ``+test=quota+one_bank`` the eight-line case ends with no loss or a refused setup, and in the lane-down case the
       other lanes' lines arrive whole after the timeout. The segment probe at the end of every run. The message
       model's property that every open packet completes or is reported lost. The quota run and the segment probe
       pass (commit 6fa78d7), and the message model finds no error (Protocol models, Results).
   * - R3
     - Bank 0 completes a 64 B frame captured at 100 ns before a 2 KB line captured at 0 ns. Ordering the
       merger by capture time over completion-ordered queues puts 100 ahead of 0 at the output.
     - Serious
     - The output is ordered by completion time, stamped as a packet enters its bank's completion queue, so
       every queue is sorted. The record header carries both times (Interface, Output stream).
     - The order check in every run, and the case above in ``+test=resets+order``. Passes (commit 6fa78d7).
   * - R4
     - Fragment 105 of a frame that ends at 111 is retransmitted after 106 to 112 have arrived. At retire the
       scan cannot tell that 111 ended the frame with 92 bytes, or that 112 starts the next one with its own
       capture time, so the two frames merge. One capture time per context is overwritten once the window
       spans two packets.
     - Serious
     - Each segment keeps its start flag, end flag and byte count in flops, and the low bits of its capture
       time in its link entry until it retires (plan, Segments and Retire scan). The context keeps only the
       capture time of the packet at the retire point. S5 widened the stored time to 32 bits.
     - ``+test=window+framing`` sends an end fragment, and the next packet's start, ahead of a retransmitted middle
       fragment, and checks length, ``tlast`` and both times. The pipeline model. The window run passes (commit
       6fa78d7), and the pipeline model finds no error (Protocol models, Results).
   * - R5
     - Context 5 moves from tunnel A to tunnel B while a fragment of A waits in the crossbar. Beyond B's window
       it drives B forward and B's own fragments are dropped for milliseconds. Inside the window, A's payload
       leaves as B's. A fragment checked before a flush can commit after it and leak its segment.
     - Serious
     - A generation in every map entry and context, advanced by each setup and carried by every fragment. A
       mismatch drops the fragment at the header and again at commit, and frees its segment. Context commands
       pass through the ingress pipeline in order with the beats (plan, Header check and Commit).
     - ``+test=time+remap`` disables and sets up the context at ten delays after an old fragment's first word, meant to
       catch it in each stage in turn (CDC RAM, decoder, crossbar, write buffer, between header and trailer), and
       checks that it has exactly one outcome (delivered under its old tunnel, a generation drop, or unmapped once
       the disable has cleared its map entry) and that no old payload leaves. A case of its own holds the fragment
       between header and trailer. The message model's remap race. The remap run passes (commit 6fa78d7), and the
       message model finds no error. Since commit 1468456 the run counts the old fragments by the stage that
       held each one when the disable was taken (one in the CDC RAM, four between header and trailer and one
       after its trailer in the last bench run), and a second disable, taken while bank 2's write port is held,
       finds one old fragment in the bank's ingress queue and one in the crossbar. A witness fragment behind
       each, decoded only after the port is released, shows that both were held, and both must leave as
       generation drops.
   * - R6
     - After power-up or a core reset the map RAMs hold random or stale words, and the first fragments go
       wherever those words point. The kit's RAM models OR each write into the old word, so zero bits stay
       unknown in four-state simulation and reused segments are corrupted.
     - Serious
     - A valid bit for each map entry in flops, cleared by the core reset, with unmapped streams dropped and
       counted. Our own models of all three macros with a plain write (plan, Memories).
     - The four-state run with every lane sending from the first cycle after reset. In ``+test=resets+order`` the map is
       configured, the core reset and the map configured differently, and nothing may follow the old map.
       ``+test=resets+order`` passes (commit 6fa78d7). The four-state run (``make four-state``), with every lane
       sending and configuration starting in the first cycle after reset, passes with no control output
       unknown.
   * - R7
     - Fragments 101 to 163 wait behind a lost 100 and 227 arrives. Moving the window takes about 64 scan
       cycles, but 227 would commit about 18 cycles after its header, into slot 35 while 163 still holds it.
     - Serious
     - A header beyond the window waits, and the bank's write port with it, until the scan has moved E to
       sequence - 63. That is at most 128 cycles, two for each slot whose start completes an open packet,
       about 24 of the CDC RAM's 64 lane words (plan, Header check and Retire scan).
     - The case above in ``+test=window+framing``. The pipeline model with a jump of twice its window. The window run
       passes (commit 6fa78d7), and the pipeline model finds no error.
   * - R8
     - A 42 um tall map RAM in the 44 um band leaves about 780 raw horizontal tracks, 585 after the router's
       adjustment, for about 750 wires between the lane column and the center. Over the banks the top has
       only vertical M7.
     - Serious
     - Both map RAMs stand in the lane column with their pins east, and the band keeps its full height (plan,
       Floorplan). V1 moved them from beside the band to between lane slices.
     - The top's global route with no overflow at the west end of the band, and the floorplan check that no macro
       lies in the band. The target check passes on ``top-place-2`` (no macro in the band, 174.3 < y < 218.5).
       The top's global route in ``top-route-5`` (commit 4b90cb0) ends with 872 gcell edges above the adjusted
       capacity, every one with free tracks, so there is no overflow. Of the 639 spots in its congestion report,
       52 lie in the band west of x = 120 um and most of the rest at the center (x = 200 to 250 um). The
       detailed route has no violation and the sign-off routing check passes (whole sign-off of 629e79c).
       Passes.
   * - m1
     - ``cfg_ready`` and ``m_axis_tvalid`` stay high for one edge after the core reset is asserted. A
       configuration word is accepted and lost, and a record ends without ``tlast``.
     - Minor
     - The first fix gated both outputs with the raw asynchronous reset. S4 replaces it.
     - As for S4.
   * - m2
     - With a lane clock stopped, a core reset cannot clear that lane's write pointer, and stale words are
       read again once the clock returns.
     - Minor
     - The read side leaves reset only after it has seen the write side's alive flag at 0 and then at 1. A
       lane's reset must be held while its clock is absent (Interface, Resets).
     - In ``+test=resets+order`` a lane clock is stopped through a core reset and restarted at several phases, and no
       stale word may reach the output. Passes (commit 6fa78d7).
   * - m3
     - After a long outage a fragment 41,700 ahead of E reads as behind the window, and the tunnel is dropped
       as duplicates for about 1.7 ms.
     - Minor
     - The first fragment after a lane reset, a setup or a closed window sets E (plan, Header check, the
       anchor rule).
     - In ``+test=resets+order`` a lane reset is followed by a sequence jump of 41,700, and the packet must be delivered.
       Passes (commit 6fa78d7).
   * - m4
     - The plan understated the far RAM's wire distance (about 265 um to its address pins) and left out the
       10% derate on the RAMs' typical-only view.
     - Minor
     - Distances and derates corrected. The read stage still leaves about 190 ps at the slow corner, an
       estimate (plan, Floorplan, Read path).
     - Flat timing at the slow corner through each bank's far RAM. ``make flat-timing`` on the whole sign-off runs
       of 629e79c (``flat-12``, ``func`` at SS): in every bank the address stage into the far payload RAM
       (``g_ram[7]``) has 160.0 ps of setup slack and the RAM and data stage 181.8 ps, with the 10% derate.
       Passes.
   * - m5
     - The kit charges 1.345 pJ for each RAM clock edge, so a 256x32 clocked every cycle at 1.35 GHz draws
       about 3.8 mW against its 2 mW figure, and the top's share of IR drop was sized on the figures.
     - Minor
     - Each RAM clock is gated with its enable (plan, Power). The estimates put the CDC RAMs at about their
       1.5 mW at full lane rate.
     - Power of each RAM instance in the workload run, at or below its figure. The power checks of the whole
       sign-off runs of 629e79c, on each level's routed netlist with its parasitics and the workload's activity,
       give at most 0.85 mW for a CDC RAM (lane 1, against 1.5 mW), 0.32 mW for a map RAM and 0.33 mW for a
       link RAM (against 2 mW), and 0.31 mW for a payload RAM (against 4 mW). Passes.
   * - m6
     - Reset gates were not counted. ASAP7 scan flops have no reset pin, so resetting every bank flop adds as
       many gates and takes the bank to about 72% utilization.
     - Minor
     - Only control state is reset (plan, Size).
     - The first synthesis's counts against the size table, and the four-state run. The counts are in (plan, Size),
       and the bank's synthesized cells fill 66% of its outline's free area at the start (run record: Bank outline
       from its synthesis). The four-state run passes with no control output unknown after reset.
   * - S1
     - A decoder that loses framing, through a bit error in a length field, a reset mid-fragment or an
       overflow mid-fragment, takes a payload word for the next header and has no way to find the real one.
     - Serious
     - The header carries a sync byte and a CRC-8 check. The decoder searches for a good header after a reset,
       a bad header, a bad CRC or an overflow. An overflow drops words until the CDC RAM has been read empty
       and then signals the decoder (Interface, Lane stream, Framing and Overflow).
     - ``+test=window+framing`` runs each error case and checks that the next good header is found, that only the
       fragments hit are lost, and the lane counters. Passes (commit 6fa78d7).
   * - S2
     - A context at its quota, missing its expected fragment, rejects the retransmission of that fragment as
       over quota. It can then retire nothing until the timeout.
     - Serious
     - The last segment of a quota is kept for the expected fragment (d = 0). The timeout now skips to the next
       stored fragment (plan, Header check and Skipping).
     - In ``+test=quota+one_bank`` a context at its quota gets its expected fragment retransmitted, and the packet must be
       delivered. Passes (commit 6fa78d7).
   * - S3
     - After the merger takes a bank's head, that bank's next entry is still on its way. Another bank's later
       head can be taken first, and records leave out of completion-time order.
     - Serious
     - A four-entry head FIFO for each bank at the merger under credits, and a watermark that travels with the
       entries. The merger takes a head only below the watermark of every bank whose FIFO is empty (plan,
       Merger and output order).
     - The order check in every run, and the case in ``+test=resets+order`` of a bank's next head in flight after a pop
       while another bank holds a later one. Passes (commit 6fa78d7).
   * - S4
     - An asynchronously asserted reset reaches the registers of a synchronous domain in different cycles, and
       handshake outputs gated by the raw reset have untimed paths to the ports.
     - Serious
     - Assertion as well as release is synchronized in every domain. ``cfg_ready`` and ``m_axis_tvalid`` are
       gated by the synchronized reset, from the second edge after ``core_rst_n`` falls until two edges after
       it rises (Interface, Resets). This replaces the fix of m1.
     - In ``+test=resets+order`` the core reset is asserted in each cycle of a configuration transfer and of an output
       record, and no transfer may be accepted in reset. The four-state run. ``+test=resets+order`` passes (commit
       6fa78d7), with the reset in each of the first 12 cycles of a two-word command whose words are three cycles
       apart. Since commit 1468456 the core reset is also asserted in each cycle of an output record in turn
       (header and two payload beats), from the cycle its header appears until one reset falls after the
       record, and the run fails unless at least three resets cut the record and one falls after it. Points 17,
       200 and 511 of a 512-beat record, with output stalls, are kept. The four-state run passes, with
       ``cfg_ready`` and ``m_axis_tvalid`` low from the second edge of the core reset.
   * - S5
     - With 24 stored bits the capture time wraps every 16.8 ms. A fragment can wait in the window for up to
       64 timeouts, and is then given a time that is a whole wrap off.
     - Serious
     - The link entry keeps the low 32 bits, and the time is rebuilt from the current ``ptp_time``. That holds
       while a fragment retires within 2^32 ns (4.29 s) of its capture (plan, Retire scan).
     - ``+test=time+remap`` holds a fragment in the window for more than 2^24 ns and takes ``ptp_time`` across a 2^32
       boundary, and the capture times must be right. Passes (commit 6fa78d7).
   * - V1
     - The tunnel-map RAMs beside the band block M1 to M4 at the band's mouth, where every wire from the lane
       column enters it. About 940 wires (the lookups and the first RAM's pins included) meet about 735 raw
       tracks, so the R8 fault only moved.
     - Serious
     - The map RAMs stand between the slices of lanes 1 and 2 and of lanes 5 and 6, where the column's vertical
       layers pass them (plan, Floorplan).
     - The top's global route with no overflow at the band's west end, and the floorplan check that no macro lies
       in the band's rows of the lane column. The target check passes on ``top-place-2`` (no macro in the band's
       rows, map RAMs between lanes 1 and 2 and between lanes 5 and 6). The top's global route has no overflow,
       as for R8. Passes.
   * - V2
     - A stream that jumps 5,000 sequence numbers while unmapped stalls its bank's write port for 4,937 cycles
       at one skipped slot a cycle, and every lane on that bank overflows after 346. A jump of 2^15 or more is
       read as behind the window for good. Seven re-anchors after a lane reset under full one-bank load
       overflow the other lanes too.
     - Serious
     - A skip over an empty bitmap moves E in one step, so every stall of the write port is at most one cycle
       for each stored fragment plus one and never more than 64. A context that holds nothing re-anchors on a
       fragment beyond the window or more than 64 behind it (plan, Header check and Retire scan).
     - A directed case in ``+test=quota+one_bank`` with an unmapped pause of 5,000 fragments under one-bank load, and a
       lane reset with eight open streams, with the other lanes' overflow counters at 0. Passes (commit 6fa78d7).
   * - V3
     - A 64-fragment packet with quota 64: fragment 63 arrives while 62 is committed but not retired, so
       d = 1, the reserve does not apply, and the end fragment is dropped as over quota.
     - Serious
     - The reserve goes to the next needed fragment, the one whose slots from E up to its own are all full
       (plan, Header check, step 6).
     - A directed case in ``+test=time+remap`` (commit 1468456): with the bank's write port held, two one-fragment
       packets of a context with quota 2 wait back to back in the ingress queue, so the second header is
       checked at count = quota - 1 with its predecessor committed and not retired. Both must be delivered, and
       the run checks that the case was met. The 64-fragment packet at quota 64 in ``+test=window+framing`` also
       passes.
   * - V4
     - CTX_DISABLE released the quota while the context's packets were still unread, so new setups could
       commit all 256 segments while fewer were free.
     - Serious
     - A disable is answered, and its quota released, only when the context's segment count is back to 0
       (plan, Completion). A new setup starts from 0.
     - A directed case in ``+test=quota+one_bank`` that disables a context with packets held behind a stalled output and
       sets up others up to 256 segments. Passes (commit 6fa78d7).
   * - V5
     - The 4-bit generation wraps after 16 setups of one context, so a map entry left valid matches again and
       an old stream's fragments enter another tunnel's packets.
     - Serious
     - CTX_DISABLE clears every map entry that names the context (Interface, Configuration port).
     - A directed case in ``+test=quota+one_bank`` with 17 setups of one context, 16 of them after a disable. The map
       entry written at the first setup is left alone, and the 16 rounds bring the context back to that entry's
       generation, so only its clearing by the first disable keeps it from matching. Passes (commit 6fa78d7).
   * - V6
     - A lane reset while the crossbar is stalled clears the decoder before it can send the abort, so the bank
       keeps the lane's open-fragment record and its segment.
     - Serious
     - The decoder's output to the crossbar is not cleared by the lane reset, so the abort is always
       delivered (Interface, Resets).
     - A lane reset during a bank stall in ``+test=window+framing``, with the segment probe at the end of the run. Passes
       (commit 6fa78d7).
   * - V7
     - With ``ptp_time`` held still, a head equal to an idle bank's watermark never goes, and the output stops.
     - Serious
     - The timebase must advance at least once every 8 cycles (Interface, Ports), and a head equal to an empty
       bank's watermark goes when that bank has the higher number (plan, Merger and output order).
     - A directed case in ``+test=resets+order`` with the timebase held for a few cycles. Passes (commit 6fa78d7).
   * - V8
     - Runs of one-beat packets read payload RAM 0 every cycle, so a buffered write to it can wait long enough
       for a later read to return stale data.
     - Serious
     - The merger never reads one payload RAM of a bank in two successive cycles, so a write waits at most one
       cycle, and the bank asserts that no read meets a buffered write to the same address (plan, Merger read).
     - The bank's assertion in every run, and a run of one-beat packets in ``+test=quota+one_bank``. Passes (commit
       6fa78d7). No assertion fired in any of the nine runs, nor in the five that hold their cases now.
   * - V9
     - A 24-bit age compared with a timeout near 2^24 ns is at or above it for only a few ns in each wrap, so
       a scan can miss it.
     - Minor
     - The timeout is at most 2^23 ns (Interface, Configuration port), so an expired age stays visible for at
       least 2^23 ns.
     - SET_TIMEOUT with 2^23 + 1 gets result 3 (``+test=quota+one_bank``), and a timeout case at the largest value
       (``+test=time+remap``). Passes (commit 6fa78d7).
   * - P1
     - Protocol model of the messages: two copies of one sequence number on two lanes. The first commits and
       retires, the second then finds its slot empty and is stored as the sequence number 64 later.
     - Serious
     - Commit also requires the fragment to lie in the window (plan, Bank pipeline).
     - The counterexample in ``make model-faults``, and the testbench case of two copies in flight in
       ``+test=window+framing``. The model gives the counterexample (Protocol models, Faults found, F1), and the window run
       passes (commit 6fa78d7).
   * - P2
     - Protocol model: a timeout with an empty bitmap sets the anchor flag while a fragment is in flight. It
       commits, a later copy re-anchors the context, and the fragment is delivered twice.
     - Serious
     - First, setting the anchor flag cancelled the context's fragments in flight, as a flush does. That lost
       new packets in flight across a timeout, so now a timeout sets no anchor flag and cancels nothing. The
       fragment commits, and a later copy reads as behind the window and drops as a duplicate unless the
       context is stale (plan, Header check and Skipping; rows W1 to W14).
     - The model gives the counterexample (F2) for the first rule. A timeout case in ``+test=time+remap``: a
       context with an open packet and an empty bitmap times out while its next fragment is in flight, and the
       fragment must now commit, with new packets whose headers reach the bank around the timeout delivered
       with loss 0.
   * - P3
     - Protocol model: one retire that both ends an open packet and completes a start-and-end fragment pushes
       two entries into a completion queue with one free place.
     - Serious
     - The retire takes two cycles in that case and checks for a free place before each push.
     - ``make model-faults``, and the bank's assertion against a push into a full queue. The model gives the
       counterexample (F3), and the assertion did not fire in the nine runs (commit 6fa78d7), nor in the five of commit 4881a46.
   * - P4
     - Protocol model: CTX_DISABLE released the quota while the context still held segments (the same fault as
       V4, found independently).
     - Serious
     - As V4.
     - As V4.
   * - P5
     - Protocol model: a copy that arrives more than one reassembly timeout after its first transmission
       re-anchors the context and is delivered again, out of order.
     - Minor
     - No fix in the bank, which cannot tell such a copy from a new fragment. The interface document states
       the rule that copies arrive within one timeout (Interface, Output stream).
     - None: outside the stated rules.
   * - P6
     - Pipeline model: a header and last beat followed at once by a copy of both let both last beats commit
       into one slot, and a segment is lost.
     - Serious
     - The stall of a later operation on a busy context covers headers, last beats and commands alike (plan,
       Bank pipeline).
     - ``make model-faults``, and the testbench's back-to-back duplicates in ``+test=window+framing``. The model gives the
       counterexample (F6), and the window run passes (commit 6fa78d7).
   * - P7
     - Pipeline model: the retire or timeout scan acts on a context between a beat's read and its write-back.
     - Serious
     - The scans leave a context alone while any of its operations is in the pipeline; a header that waits for
       a skip does not count, or the skip could never run (plan, Bank pipeline).
     - ``make model-faults``, and the bank's assertion that the scan and the ingress never share a context. The
       model gives the counterexample (F7), and the assertion did not fire in the nine runs (commit 6fa78d7), nor in the five of commit 4881a46.
   * - G1
     - Synthesis is held to the register-file gates only by name patterns in its script. After a rename, a
       pattern that no longer matches gives a warning and synthesis still succeeds. With the flag pattern
       broken, a scratch synthesis gave 59,845 cells with 2,304 flag bits behind hold muxes and no gate, and
       the placed utilization would still have been inside the target band.
     - Minor
     - The target check gained ``clock_gates``, which fails unless every entry of both register files in the
       bank has a clock gate of its own (1,216 and 256), clocking that entry alone.
     - ``make check-targets``: ``clock_gates`` passes on ``bank-route-2`` with 1,652 gates and fails on the bad
       cases ``bank_gate_ungated`` (a segment flag on the bank clock) and ``bank_gate_shared`` (two slots on one
       gate) (commit 3e42721).
   * - G2
     - Synthesis ties the test pins of the new gates low, and the scan swap moves them to ``scan_en``. With
       one of them tied low again in the routed bank, equivalence (``scan_en`` held at 0) and every target
       check still passed. Only the scan shift simulation failed, and no bad case of the project showed that.
     - Minor
     - A bad case of the scan shift simulation ties the test pin of one slot pointer's gate low. The target
       check traces every gate's test pin back to ``scan_en``.
     - ``make scan-shift-case``: the case fails on chain 3 alone, 2,950 bits differ (commit 450b067).
       ``make check-targets``: bad case ``bank_gate_test_pin`` fails in ``clock_gates`` (commit 3e42721).
   * - G3
     - The plan's Verification section, the pending list and the README still gave the bench 116 s, after the
       change had brought it to about 29 s.
     - Minor
     - Each now gives the figure of the sign-off run that made it, and the pending row is gone.
     - The bench time of the whole sign-off of both levels after the change (run record: Bench run time).
   * - G4
     - The plan's RTL freeze section still gave the routed figures of ``bank-route-1`` and ``top-route-2``
       (bank 80.2%, 11,504 hold buffers, top 10,604 um2).
     - Minor
     - The table now gives ``bank-route-2`` and ``top-route-4``: bank 80.6% with 12,398 hold buffers, top
       10,381 um2.
     - The route summaries of those runs (run record: Clock trees and routing).
   * - G5
     - The requirements put clock gates behind wrappers. 1,472 of the bank's 1,652 gates now come from
       synthesis, not from ``clock_gate``.
     - Minor
     - Kept, and stated in the plan (Test) as the one exception, with its reason. The RTL of these registers
       instantiates no gate and no cell, so no cell stands outside a wrapper. The netlist holds the same
       gates on the same enables as before, each with ``scan_en`` on its test pin, and G1 and G2 hold the
       flow to that.
     - The checks of G1 and G2, and the equivalence of both routed netlists with the RTL (``make
       equivalence``, EQUIVALENT at both levels on ``bank-route-2`` and ``top-route-4``).
   * - G6
     - The mutants check of the change drew the new write enables at both levels, and both mutants survived
       the five runs: at the top, the enable of the slot pointer of bank 1, context 11, slot 33 inverted
       (mutant 100 of the top's whole run of 1864b2a); in the bank, the enable of the end flag of segment 101
       inverted (mutant 107 of the bank's). No run used that slot, or gave that segment a fragment whose end
       flag differed from the write before.
     - Minor
     - A register-file group at the start of ``+test=window+framing`` fills every slot of every context in
       every bank ahead of the slot before it, and holds all 256 segments of every bank in four fills with
       flags and lengths that differ from the write before. The segment that a bank hands out last in a
       fill goes to a fragment that retires at once, so there a write that should not happen does not show.
     - ``+test=window+framing`` (commit 629e79c). Built by hand on copies of the RTL, mutants 100 and 107 and
       eight more slot-pointer and flag mutants each fail that run. The last context of each bank now
       releases 8 lane cycles after the others with the other kind of fragment, and an inverted start flag
       enable of segment 255 of bank 2, the last of its fill, fails the run too (commit 0e40937, run record
       Mutants). The sign-off's own draw on this bench is in the run record Mutants.
   * - H1
     - The plan said that the retire scan takes a context only when none of its operations is at issue. A
       header that waits at issue for its own context's skip (beyond the window, or an anchoring close)
       would then keep the scan away for good, and the write port would stop.
     - Serious as written
     - The RTL leaves a header that waits for its context's skip out of the contexts that the scan must avoid,
       so the scan takes the context and runs the skip. The plan (Bank pipeline) now says so.
     - ``+test=window+framing`` (a header 127 beyond E behind a lost fragment, and the jump to 227) and the
       pipeline model's deadlock check with a beyond-window wait (``make model``), both passing on the
       forwarding pipeline (commit 0e40937).
   * - H2
     - Eight lanes of one-word packets on one context, with one pair swapped so that the commit of 8i + 1
       reaches the bank before that of 8i. Slot E then stays full while the context's operations fill the
       pipeline in nearly every cycle, the scan never takes the context, and once the count reaches the quota
       fragments are dropped as over quota although none was lost.
     - Serious
     - A commit at issue whose context has slot E full waits there, is left out of the contexts that the scan
       must avoid and does not ask the scan to let go, so that the pipeline drains and the scan retires the
       run of full slots (plan, Bank pipeline). Headers and commands do not wait, because a header held
       until the scan had moved E would be judged against the wrong window. The pipeline model has the wait
       and a switch ``SCAN_NOT_STARVED`` whose counterexample keeps the scan off a full slot E.
     - ``8byte_one_context_swapped`` in ``+test=rate``: it fails on commit 8ef0c46 (23 of 96 fragments not
       delivered once) and passes with the wait (0.948 of 0.988 beats a cycle, headers at most 14 ns late),
       and ``make model-faults``.
   * - H3
     - The plan did not say where the beyond-window and anchoring-close decisions are taken. Read at issue,
       the forwarded writes behind it would be missed and a skip could aim behind E.
     - Moderate as written
     - The decision is taken in I3. A header that must wait sends the ingress queue back to itself, and the
       operations in I1 and I2 are dropped and issued again after it, so they see the skip. The plan (Bank
       pipeline) now says so.
     - ``+test=window+framing`` and ``+test=resets+order`` (anchors after lane resets under traffic), and the
       pipeline model with its ``ANCHOR_KILLS_FRAGMENTS`` switch (``make model-faults``), passing on commit
       0e40937.
   * - H4
     - The forwarded fields are not all that an operation writes. An anchoring close in I3 cancels fragments in
       flight, and a commit of one of them in I2 would retire at once. Progress written back from a stale copy
       could bring a false timeout.
     - Moderate as written
     - The close is one of the waits of H3, so the commit behind it is issued again and counted as a
       generation drop. Progress, the skip state and the generation are written with enables of their own,
       never from a copy of the whole record. The plan (Bank pipeline) lists the cancelling events once.
     - ``+test=resets+order`` (every stream of a reset lane re-anchors, generation drops counted) and
       ``+test=time+remap`` (timeouts of every context), passing on commit 0e40937.
   * - H5
     - The forwarded segment count could lose a decrement by the merger in the same cycle, leaving the count
       one high, so that CTX_DISABLE would never be answered.
     - Minor
     - The context file applies every change of the count as an increment or decrement of the stored count,
       so the stored count stays right. The copy that a verdict reads can be one high for a cycle, which can
       only make a quota test stricter for that cycle. This was so before the change as well.
     - ``+test=quota+one_bank`` (setups beyond 256 segments, a context at its quota) and the CTX_DISABLE
       cases of ``+test=time+remap`` and ``+test=resets+order``, passing on commit 0e40937.
   * - H6
     - Only a commit waits for a header of its own lane. An abort right behind its header would read the
       lane's record before the header's write.
     - Minor as written
     - Payload beats and aborts read the lane's record as it stands in I3, where the header before them has
       already written it. The plan (Bank pipeline) now says so.
     - ``+test=resets+order`` (lane resets mid-fragment, then the segment probe with every segment back),
       passing on commit 0e40937.
   * - H7
     - The plan's bounds on the write port's waits were too low: a commit that waits for a full completion
       queue waits as long as ``m_axis_tready`` is low, and a skip of 64 slots with a completing start takes
       129 cycles, not 128.
     - Minor
     - The plan (Bank pipeline) gives the bounds again, with the queue wait tied to the output.
     - The rate run's overflow checks (``+test=rate``) and the reset run's ``m_axis_tready`` stalls, passing on
       commit 0e40937.
   * - W1
     - An anchor or re-anchor on a context that holds nothing ran no close and cancelled nothing. Lane 0's
       header of 100 is taken on a context with E = 100 that holds nothing, and lane 1's first header after a
       lane reset anchors the context on 98. Lane 0's 100 then commits into the new window and leaves joined
       to lane 1's 98 and 99 as one packet with loss 0.
     - Serious
     - Every anchor and re-anchor, with or without a close, cancels the context's other fragments in flight
       (plan, Bank pipeline), and a commit in I2 sees the cancel of an anchor in I3 by forwarding. The commit
       also requires the fragment to lie in the window (d < 64), which the RTL already did.
     - Open: no directed case yet. The six bench runs pass with the change (commit 8dc2978).
   * - W2
     - With the timeout no longer setting the anchor flag, a timeout that finds the bitmap empty left E on a
       fragment lost for good. The first fragment committed after it counted as progress, so the context
       waited a second whole timeout while its quota filled: with quota 8, a timeout of 10 us, 101 lost and a
       12 us pause, 13 of the packets 102 to 121 dropped as over quota.
     - Serious
     - A timed-out mark, set when the timeout scan times the context out and cleared by a retire, an anchor or
       setup. While it is set, a fragment committed away from E is no progress, so the next visit of the
       timeout scan skips to it (plan, Skipping).
     - ``time_timeout_after_jump`` in ``+test=time+remap``, the skip at the next visit after a timeout that left
       E on a lost fragment. It fails on release 1.1, whose skip waited for the 24-bit age, and passes in the
       sign-off bench of release 1.2.
   * - W3
     - A stream that restarts at 0 after fewer than 65 fragments reads as at most 64 behind, which never
       re-anchors. Its first fragments drop as duplicates and the rest continue the old window.
     - Serious as first written
     - The limit stays, because it also keeps a recent copy off a stale context. The interface (Output stream)
       states it, and that the management core issues a CTX_FLUSH when it maps a stream that restarted.
     - None: a rule of the interface.
   * - W4
     - A skip that passes the slot of a fragment in flight counts it as lost and then as a duplicate, or the
       fragment commits first and is delivered. A timeout that meets the fragment at E in flight gives one
       record with loss 0, or two records with loss 1 and a timeout counted.
     - Minor
     - Both outcomes stand, and the interface lists them under Where requests meet.
     - None beyond the timeout sweep of ``+test=time+remap``, which accepts both.
   * - W5
     - A copy sent within one timeout of the original can still be delivered twice when the output holds the
       block long enough for the idle context to go stale, or when ``ptp_time`` jumps while idle.
     - Serious as first written
     - No change in the bank, which measures the timeout in ``ptp_time`` and cannot see the sender. The
       interface (Output stream) states the copy rule in ``ptp_time``, counts a hold of the output against the
       timeout and asks for a timeout well above the longest hold.
     - None: outside the stated rules.
   * - W6
     - After a lane reset, CTX_SETUP, CTX_FLUSH or CTX_DISABLE the next fragment anchors whatever its number,
       so a copy sent across these events is delivered again, which the interface's sentence on copies did not
       allow for.
     - Minor
     - The interface (Output stream) says so.
     - None: a rule of the interface.
   * - W7
     - A re-anchor on an empty context beyond its window drops a fragment within 63 below the anchoring one
       that arrives later, and counts nothing as lost.
     - Minor
     - Kept, since it keeps a forward jump cheap. The interface (Output stream) states it.
     - None: a rule of the interface.
   * - W8
     - Setup did not restart the time of last progress, so a context set up again could read as stale at once.
     - Minor
     - Setup records progress and clears the stale and timed-out marks, both of which have a reset. The scan
       marks no disabled context stale.
     - The four-state run (``make four-state``), with no control output unknown after reset.
   * - W9
     - A ``ptp_time`` jump while records wait for a held output can put a newer record ahead of an older one.
     - Minor
     - The interface (Ports) allows a jump only while no record waits for the output, and states that the
       order holds while no record waits more than 2^31 ns.
     - None: a rule of the interface.
   * - W10
     - The plan still said that a payload write waits at most one cycle and counted four buffer entries.
     - Minor
     - The plan (Merger read, Size) gives the bound of the eight-entry buffer and the completion queue's hold
       while more than four writes wait.
     - The rate run with the lane clocks apart, and the buffer's assertions (no write into a full buffer, no
       read before its write has left the buffer).
   * - W11 to W14
     - Checks that held: a copy within the interface's rule never meets a stale context while the output
       flows, and always reads as behind before its stream sends the number 2^15 above it; the ``ptp_time``
       step limit leaves at least six visits of the timeout scan in every window that the 24-bit age can see;
       the cancel marks of setup, flush and disable are made before any later operation reads them; a retire
       at commit and the changed timeout never complete one packet twice.
     - None
     - None.
     - As the rows above.
   * - X1
     - On a context fed by two lanes, lane 0's fragment at E (128 bytes) is in flight when a timeout completes
       the open packet with loss 1. Lane 1's short fragment E + 1 commits first, away from E with the
       timed-out mark set, so it is no progress, and the next visit times the context out again. The skip
       passes E, and lane 0's fragment then counts as a duplicate: two records with loss 1, two timeouts.
     - Serious
     - Every timeout's skip stops at an empty slot whose fragment is in flight and completes the open packet
       with loss 1 there. The second timeout also waits while a fragment of the context is in flight whose
       header was taken with the bitmap empty, or that was in flight when a timeout found the bitmap empty or
       stopped at a fragment in flight (plan, Skipping). Row U2 is the same fault at the first timeout.
     - ``time_timeout_overtaken`` in ``+test=time+remap``, which fails on release 1.2.
   * - X2
     - The race of X1 with the fragment at E committing between the commit away from E and the next visit:
       the context times out again with slot E full, so the skip passes nothing, and the timeout counter
       counts two where the interface row counts one.
     - Minor
     - A commit at E is progress while the timed-out mark is set, so it clears the mark.
     - ``time_timeout_overtaken`` in ``+test=time+remap`` (one timeout counted in each round).
   * - X3
     - Read literally, the changed rule times a context out again at every visit while its skip is pending
       or running, which would count many timeouts while the output is held and could overwrite a close.
     - None in the RTL
     - The retire scan takes a timeout, and counts it, only when the context has no skip active, and a visit
       while a skip is pending only sets the pending flag again. The plan (Skipping) now says so.
     - None: checked by reading the retire scan's take of a timeout.
   * - X4
     - A context whose quota is below 64 and whose fragment at E is lost for good fills its quota behind the
       gap and drops every later fragment as over quota until the beyond-window skip or the timeout moves E,
       and then fills again. In the model, one lost fragment of 400 back-to-back 128-byte packets at quota 8
       leaves 135 delivered.
     - Serious for the tunnel
     - E no longer waits for fragments that the context dropped itself: the over-quota mark keeps the range
       L to D - 1 of such drops, L follows E once E is inside the range, and an empty slot of the range at E
       starts a skip to D, one slot a cycle, which stops at a fragment in flight and ends when the mark
       clears (plan, Header check and Skipping). Rows U1 and U3 are faults of release 1.3's form of this rule.
     - ``quota_gap_in_stream`` in ``+test=quota+one_bank``, which fails on release 1.2.
   * - X5
     - After a ``ptp_time`` jump of 2^30 ns while idle, a stream that jumped while unmapped drops as
       duplicates for up to one more timeout, while the interface said that it re-anchors once its context
       has made no progress for one timeout.
     - Minor
     - The interface (Output stream) states the delay after a jump.
     - None: a rule of the interface.
   * - X6
     - If the retires of a timeout's skip recorded no progress, a packet with one gap would split into two
       records and a copy could re-anchor a context that keeps timing out, and be delivered twice.
     - None in the RTL
     - Every retire of the retire scan, a skip's included, records progress. The plan (Skipping) now says so.
     - ``window_copy_after_timeout`` in ``+test=window+framing``, which fails on release 1.1 and passes in the
       sign-off bench of release 1.2.
   * - X7
     - On a context fed by two lanes, lane 1's first header after a lane reset anchors the context and cancels
       lane 0's fragment in flight, while the interface said that lane resets never disturb other lanes.
     - Minor
     - The anchor bit of the first header after a lane reset is kept. The interface (Resets) states the
       effect on a shared context.
     - ``+test=resets+order`` (the anchoring close), passing in the sign-off bench of this release.
   * - Y1 to Y7
     - Gaps in the text: whether a skip's retires are progress (X6); the Bank pipeline calling a timeout a
       close; step 2 of the header check not naming the timed-out mark; the interface not describing the
       second timeout or its count; when a timeout is counted; what a visit does to a context whose skip is
       active (X3); the stale mark after a jump coming within one timeout, not 2^24 ns.
     - Minor
     - The plan (Header check, Skipping, Bank pipeline) and the interface (Configuration port, Where requests
       meet) now state each.
     - None.
   * - Z1
     - First draft: a header taken after a timeout that emptied the context counted as progress. With the
       fragment at E lost for good and one lane sending on every 100 ns at quota 8, E waited a second full
       timeout and 43 fragments were dropped as over quota.
     - Serious
     - No header is progress. The second timeout waits only for fragments in flight that may be the one at E.
     - ``time_lost_at_e_after_timeout`` in ``+test=time+remap``: one fragment lost, two timeouts, nothing
       over quota. It passes on release 1.2, and fails on a copy of the RTL in which every commit into an
       empty context is progress (7 of 20 packets delivered).
   * - Z2
     - First draft: a commit away from E with another lane's later fragment in flight counted as progress, so
       a fragment at E lost for good cost a second full timeout (45 fragments over quota at quota 8).
     - Serious
     - As Z1.
     - Open: no directed case. The review's model of the revised plan delivers 2 to 123 with the second
       timeout waiting for the fragment in flight.
   * - Z3
     - First draft: the over-quota skip passed a fragment of another lane in flight inside the range, which
       then counted as lost and as a duplicate.
     - Serious
     - The over-quota skip stops at a slot whose fragment is in flight.
     - ``quota_skip_stops_in_flight`` in ``+test=quota+one_bank``, which fails on release 1.2 (the fragment
       in flight is never delivered).
   * - Z4
     - First draft: a copy of the fragment at E dropped as over quota started a skip that passed the original,
       still in flight.
     - Serious
     - As Z3: the skip stops at once at the original.
     - ``quota_copy_dropped_at_e`` in ``+test=quota+one_bank``. It passes on release 1.2 and on cfc3919, and
       fails on a copy of the RTL whose skip never stops at a fragment in flight.
   * - Z5
     - First draft: every empty slot before the last drop was skipped once E moved, so a fragment lost on the
       link before the first drop lost its retransmission.
     - Serious
     - The mark keeps the range from the first drop, and only its slots are skipped. Inside the range a slot
       lost on the link is still skipped (plan, Skipping), a limit that a mark for each slot would lift at
       1,216 flops a bank.
     - ``quota_loss_before_range`` in ``+test=quota+one_bank``, which fails on release 1.2 (the lost counter).
   * - Z6
     - First draft: the mark was not forwarded, so a commit right behind a drop could retire at commit into
       the range, where the context then had no work.
     - Serious
     - The mark and its range are forwarded like E (plan, Bank pipeline).
     - None: checked by reading the forwarding in the window tracker.
   * - Z7
     - First draft: D followed the latest drop in time, so drops out of order on two lanes moved it back.
     - Serious
     - Each drop only widens the range.
     - ``quota_drops_out_of_order`` in ``+test=quota+one_bank``. It passes on release 1.2 and cfc3919, and
       fails on a copy of the RTL whose range ends at the latest drop in time (10 packets not delivered).
   * - Z8
     - First draft: the mark could outlive a beyond-window jump past D, and read as ahead again after the
       sequence wrapped.
     - Minor
     - A beyond-window skip whose end lies at or past D clears the mark.
     - None: the wrap is out of the bench's reach. Checked by reading the context file.
   * - ZZ1
     - A beyond-window header on a context with the mark ran the skip to D past a fragment in flight that the
       skip to sequence - 63 would have left alone.
     - Serious
     - The skip keeps the mark with the range starting at sequence - 63, so it passes fragments in flight
       only below the new window.
     - ``quota_window_skip_in_flight`` in ``+test=quota+one_bank``, which fails on cfc3919 (the fragment in
       flight is never delivered).
   * - ZZ2
     - The fragment that stopped the over-quota skip ended without a commit (bad CRC), and E then waited at an
       empty slot of the range until the timeout.
     - Serious
     - A fragment of a marked context that ends without a commit asks for the retire scan again.
     - ``quota_stop_then_bad_crc`` in ``+test=quota+one_bank``, which fails on cfc3919 (the stream behind the
       failed copy is not delivered).
   * - ZZ3
     - A lane that pauses inside the fragment at E past the timeout, after its header was taken with slot E - 1
       still full, lost that fragment to the second timeout.
     - Serious
     - A timeout that finds the bitmap empty marks the context's fragments in flight as candidates for E.
     - ``time_pause_in_fragment_at_e`` in ``+test=time+remap``, which fails on cfc3919 and fde50e1 (the
       fragment at E counted lost and then as a duplicate, two timeouts).
   * - ZZ4
     - The plan let every skip move E in one step on an empty bitmap, which would pass a fragment in flight
       inside the over-quota range.
     - None in the RTL
     - The over-quota skip takes one slot a cycle. The plan (Retire scan, Skipping) says so.
     - None: checked by reading the retire scan.
   * - GG1 to GG9
     - Gaps in the text: "held no committed fragment" for an empty bitmap; where L and D are kept and that
       they are forwarded; the anchor clearing the over-quota mark; how a fragment in flight is matched (by
       slot, so one 64 behind stops the skip until it ends); a stopped skip being over; L lying behind E once
       E enters the range (since release 1.4, L follows E there: row U3); a failed commit ending the wait of the second timeout; no directed case and the
       protocol models not covering the new rules; and, older than this change, a retransmission of E after
       the first timeout still skipped by the second.
     - Minor
     - The plan (Header check, Retire scan, Skipping, Bank pipeline) now states each. The protocol models were
       not changed (release notes), and the older limit stands (plan, Skipping).
     - None.
   * - U1
     - On one context at quota 8 fed by eight lanes in sequence order, a header, command or last word of the
       same context made the retire scan let go in the cycle in which the over-quota skip brought E to D. The
       write-back cleared the mark but kept the skip, and the next visit read the low bytes of L and D as a
       16-bit end: E jumped thousands of sequence numbers ahead, and more slots were counted lost than were
       sent.
     - Serious
     - The write-back that clears the mark ends the over-quota skip with it (plan, Skipping).
     - ``quota_header_at_skip_end`` in ``+test=quota+one_bank``, which fails on release 1.3 (c01788e): E jumps
       about 14,900 ahead in the round in which the scan is let go as E reaches D, and 14,906 slots count as lost.
   * - U2
     - X1 for the first timeout. With lane a's fragment X + 1 at E in flight, lane b's later X + 2 commits
       before the context falls due. The first timeout skipped to X + 2, past X + 1, which was counted lost
       and then as a duplicate and never delivered. It happens also when X + 2 commits before the header of
       X + 1 is taken, so that X + 1 has no mark of a header taken on an empty bitmap.
     - Serious
     - Every timeout's skip stops at an empty slot whose fragment is in flight and completes the open packet
       with loss 1 there, so that the fragment commits at E in a packet of its own (plan, Skipping).
     - ``time_timeout_after_later_commit`` in ``+test=time+remap``, both inputs in every bank, which fails on
       release 1.3 (c01788e) in every round: X + 1 counted lost and as a duplicate, never delivered.
   * - U3
     - L was set only by drops. While E moved through the over-quota range, stopping at fragments in flight,
       later drops widened D and L stayed, so L fell more than a window behind E. A drop 129 past L then read
       as lying before L, L was set to it, and E waited at slots that the context had dropped itself, about
       550 ns each time, while every fragment that came was dropped as over quota.
     - Serious
     - Once E is inside the range, each write-back of the retire scan takes E's low byte as L, so L stays less
       than a window behind E (plan, Header check).
     - ``quota_range_long_walk`` in ``+test=quota+one_bank``, which fails on release 1.3 (c01788e): E waits at
       a slot that the context dropped itself, and ten packets that took a segment are not delivered.
   * - K1
     - A header beyond the window on a context with the mark sets L to sequence - 63 even where L lay after it.
       At quota 8 with S + 5 never sent again and S + 7 lost on the link, S + 14 to S + 68 dropped, and S + 69
       then taken, the skip treats S + 7 as inside the range and counts it lost, and its retransmission drops
       as a duplicate. The review's model of one context shows it.
     - Serious
     - None in this release. L would have to stay where it lies after sequence - 63, and the skip's end then
       needs eight more bits of skip state a context, since the skip target register holds L and D while the
       mark is set.
     - Open: no case, no mend. The RTL follows the rule as written (window tracker).
   * - K2
     - A second copy of the fragment at E, whose first copy is in flight, finds the context at its quota and
       is dropped as over quota. The drop widens the range back to E, so later fragments that were only
       delayed on the link are skipped once the first copy retires, and counted as duplicates when they
       come. The review's model shows four fragments lost at quota 4. The rule is older than this change.
     - Serious
     - None in this release. A header whose empty slot matches an open-fragment record of its context would
       have to be dropped as a duplicate and leave the range alone.
     - Open: no case, no mend.
   * - K3
     - A timeout that stops at the fragment at E itself, in flight for longer than the timeout (a lane that
       pauses inside it), completes the open packet with loss 1, so a packet that lost nothing leaves as two
       records with loss 1 and a timeout is counted.
     - Minor
     - None: the interface (Where requests meet) leaves either outcome free, and a fragment must reach its
       bank within one timeout of its first transmission (Output stream).
     - None.
   * - KG1 to KG7
     - Gaps in the text: the lane record's width in Size leaves out the lane's 16-bit sequence that the commit's
       window test needs (the RTL keeps it in the window tracker); what the eight-bit compares of L and D are
       made against; a header taken after a skip has passed its slot described as counted at a commit it never
       has; the skip's cycle bound given twice with different figures; a stop that both the over-quota skip and
       a timeout make, at a fragment that then ends without a commit; the header one stage behind a drop that
       starts the over-quota skip; and no bound on how long a stop waits for a lane that pauses inside a
       fragment.
     - Minor
     - Not changed in this release, and each stays open in the text. Only the first was read against the RTL.
     - None.
