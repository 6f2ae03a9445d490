seaspray-lfe plan
=================

seaspray-lfe is the packet front end of the capture chip. Eight A-PHY lanes arrive on the west edge, each a
64-bit valid stream on its own 250 MHz recovered clock. Each lane's words cross to the core clock through a
CDC RAM, are decoded and checked, stamped with gPTP time, looked up in the tunnel map and switched beat by
beat into one of four reassembly banks. A bank puts the fragments of each tunnel back in sequence, and a
merger at the center sends completed packets east as one 128-bit AXI4-Stream, oldest completion first. The
management core configures the block with in-band commands and reads its replies as status records in the
same stream.

The design is built in ASAP7 at 1.35 GHz (core period 740.7 ps). It has two levels: the top,
``seaspray_lfe``, and one hardened partition, ``reassembly_bank``, placed four times. It holds 46 SRAMs. The
ports, word formats, commands and counters are in the interface document.

Data flow and rates
-------------------

A lane delivers 64 bits every 4 ns, so the block takes 8 x 16 Gb/s = 128 Gb/s. In 128-bit core beats that is
128 / (128 x 1.35) = 0.74 beats a cycle in all. A lane's words leave its CDC RAM through one 64-bit read port,
so one lane moves at most half a beat a cycle, and the crossbar switches beat by beat.

A full fragment is 18 lane words (header, 16 payload, trailer) and 72 ns. It reaches its bank as 9 beats: a
header beat and 8 payload beats, the last of which carries the CRC result. Eight lanes of full fragments into
one bank need 8 x 9 = 72 beats in 97.2 cycles, 0.74 of the bank's one beat a cycle. The shortest fragment (one
payload word) is 3 words and 2 beats, which gives 8 x 2 / 16.2 = 0.99 beats a cycle into one bank.

The bank takes these rates for every fragment size when every lane has a context of its own. Several lanes on
one context take them only while the headers reach the bank in sequence order, which the lane clocks, being
asynchronous, do not keep. We measured it with a bench probe of eight lanes sending
back to back into bank 0, each fragment a whole packet, once with every lane on a context of its own and once
with all eight lanes on one context (lane n sending sequence numbers 8i + n), every lane clock at 4.000 ns in
phase with the others. The rate below is the beats that
the bank took a cycle while the lanes were sending, and the delay is the worst time from a lane sampling a
header to the decoder taking it from the CDC RAM, which is 5 to 6 ns when nothing holds the lane back.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Probe (bank 0)
     - Offered
     - Before (13cc417)
     - With forwarding
   * - 8-byte fragments, own contexts, 28 a lane
     - 0.99
     - 0.31 a cycle, 863 ns
     - 0.99 a cycle, 14 ns
   * - 8-byte fragments, one context, 28 a lane
     - 0.99
     - 0.30 a cycle, 853 ns
     - 0.99 a cycle, 14 ns
   * - 24-byte fragments, own contexts, 20 a lane
     - 0.89
     - 0.41 a cycle, 521 ns
     - 0.89 a cycle, 6 ns
   * - 24-byte fragments, one context, 20 a lane
     - 0.89
     - 0.39 a cycle, 600 ns
     - 0.89 a cycle, 5 ns

The bank before this change fell behind for two reasons. On contexts of their own, the issue stage waited for
the retire scan to let go of the context in 348 of 513 cycles. The scan spends a pick, a load, three cycles of
slot fetch and a write-back on every visit, which is far more than one short fragment a lane every 16.2 cycles
allows, and an operation waiting at issue made it give the context back before it had retired anything. On one
context, an operation waited while an earlier one on that context was in the select or read stage, which let
one operation into the context every three cycles against the one a cycle that the lanes offer (258 stalled
cycles of 511, with 93 more for the scan). The bank now retires such fragments at commit and forwards each
context write to the operations behind it (see Bank pipeline). In these probes the scan never ran, no lane
overflowed and every fragment was delivered. Full fragments, and the workload's mix over four banks, keep up as
before. Out of order on one context the retire scan is still the limit, because the commits then wait for
it. With the lane clocks apart (offsets within 100 ppm, phases spread over the period), eight lanes that send
in order on one context reach the bank out of order, and in the long rate run at 600 one-word packets a lane
the bank took 0.43 to 0.47 of the 0.988 beats a cycle offered, in the rate run's three arrangements. Headers were up to
655 ns late, every lane overflowed and 2,382 to 2,622 of the 4,800 packets were lost. In 24 other arrangements
(200 packets a lane to one context of bank 0, lane clocks within 100 ppm of 250 MHz at random phases) release 1.1 took
0.42 to 0.80 of 0.987, headers were up to 710 ns late, and 757 to 1,402 of 1,600 packets were delivered, every
loss an overflow's; release 1.0 gives much the same spread on those arrangements. Even with every lane
clock at exactly 4 ns the result swings with the phases. So several lanes that feed one context at full lane
rate, sustained, overflow the lanes: the block holds them to the out-of-order limit of the retire scan. The rate run (see Verification) holds the design to these rates. On the frozen bank it measured 0.25 of
the 0.99 beats a cycle offered by one-word fragments and 0.35 of the 0.89 offered by 24-byte ones, with
headers taken up to 934 and 614 ns late, and every lane's CDC RAM overflowed in the 24-byte case.

The merger reads one beat a cycle and the output moves one beat a cycle. A record costs one header beat more
than its payload, so the output keeps up with the ingress for packets of two or more payload beats. One-beat
packets from eight lanes into one bank need 0.99 output beats a cycle, and in the probes above the bank's
completion queue never held more than 14 entries.

The output rate that a workload needs follows from its mix. A packet of L bytes leaves as one record header
beat and ceil(L/16) payload beats. It arrives as ceil(L/128) fragments, each with a header word and a trailer
word around its payload words, and a fragment sent twice (a corrupted copy ahead of its retransmission, or a
duplicate) leaves nothing for its second copy. A lane moves 0.25 words a ns, which is 0.185 words a core cycle.
In the bench's workload, 6% of fragments are sent twice. Its CSI-2 lanes carry lines of 1,600, 1,920, 2,048
and 2,400 bytes, equally often, which is 125.5 output beats for every 297.3 lane words on average. Its
Ethernet lanes carry frames of 64 to 128 bytes, 1,500 bytes and 129 to 1,499 bytes in the ratio 3:3:4, which
is 51.7 beats for 121.2 words. With four lanes of each, the output must move 4 x 0.185 x (125.5 / 297.3 +
51.7 / 121.2) = 0.63 beats a cycle. The workload run measures a 1,000 ns window that holds about 36 records,
so the bench requires at least 0.60 there, 5% under the rate of the mix. With ``m_axis_tready`` high in
only 55% of the window's cycles the run gives 0.557 and fails (``make sim-output-case``). The requirements' figure of about 0.74
output beats a cycle is the ingress counted in beats. With headers and trailers stripped, long packets of full
fragments leave 8 beats for every 9 that arrive, about 0.66 beats a cycle, and the workload's mix with its
copies gives the 0.63 above.

Units
-----

The top contains every unit but the banks. Each unit is one module in its own file. Macros, library cells and
synchronizers are instantiated only inside the wrappers listed under Memories and in ``clock_gate``,
``sync_cell`` and ``reset_sync``.

.. list-table:: Units of ``seaspray_lfe``
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Count
     - Contents
   * - ``lane_ingress``
     - 8
     - Lane port register, the CDC RAM's write side (binary and Gray pointers, full detection, overflow drop)
       and its read side in the core domain, with the alive flag and the overflow toggle crossing to the core
   * - ``lane_decoder``
     - 8
     - Header search and framing, CRC-8 and CRC-32 checks, the capture time stamp, 64 per-stream anchor bits,
       the tunnel lookup, and the lane's counter events
   * - ``tunnel_map``
     - 1
     - Two 256x32 RAMs (RAM 0 for lanes 0 to 3, RAM 1 for lanes 4 to 7), 512 valid bits in flops, a four-lane
       round-robin lookup arbiter for each RAM, and the configuration access
   * - ``fragment_crossbar``
     - 1
     - Packs each lane's words into beats in a one-beat buffer for each lane, and switches the beats to the
       banks, one beat a cycle for each bank, round robin over the lanes, with registered outputs
   * - ``stream_merger``
     - 1
     - A four-entry head FIFO for each bank, the pick by completion time and watermark, the reads, an
       eight-beat return buffer, record headers, status records and the output register
   * - ``config_port``
     - 1
     - Command decoding, map commands, context commands to the banks, the lane counters, and a reply queue of
       four records

.. list-table:: Units of ``reassembly_bank``
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``bank_ingress``
     - Write port register, an ingress queue of eight entries (beats and context commands), and an
       open-fragment record for each lane (context,
       segment, generation, slot, verdict, beat count, flags, length, low 32 bits of the capture time)
   * - ``context_file``
     - The context records in flops, the read mux over all contexts and the write-back
   * - ``window_tracker``
     - Header check, commit, the retire scan, skipping and the timeout scan
   * - ``segment_allocator``
     - Free bitmap of the 256 segments with a prefetched free segment, and each segment's start flag, end flag
       and byte count
   * - ``payload_store``
     - The eight 256x128 RAMs and the 8:1 read select. A read has priority, and a write that meets it waits in
       the write buffer
   * - ``link_store``
     - The 256x32 link RAM. Capture times are written at commit and links at retire. The reader goes first,
       then the retire scan, then commit
   * - ``completion_queue``
     - 16 entries with write, send and free pointers, and the watermark
   * - ``bank_reader``
     - Read cursor that follows the segment chain at the fixed latency
   * - ``bank_control``
     - Context commands, the bank's eight counters and the status replies

Unit interfaces
~~~~~~~~~~~~~~~

Every interface below is in the core clock domain and uses the constants of ``seaspray_pkg``.

**Decoder to crossbar**, one for each lane, one 64-bit word a cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``dec_valid``, ``dec_ready``
     - 1, 1
     - Word handshake
   * - ``dec_kind``
     - 2
     - ``BEAT_HEADER``, ``BEAT_PAYLOAD``, ``BEAT_LAST`` or ``BEAT_ABORT``
   * - ``dec_bank``
     - 2
     - Target bank, valid with header words
   * - ``dec_crc_ok``
     - 1
     - CRC-32 result, valid with ``BEAT_LAST``
   * - ``dec_data``
     - 64
     - The word

A fragment is passed as two header words (the header information, then the 64-bit capture time), its payload
words, and a last payload word of kind ``BEAT_LAST``, which the decoder holds back until it has checked the
trailer. ``BEAT_ABORT`` carries no data and ends a fragment whose header was passed, on a lane reset or an
overflow. The header information word has these fields.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - sequence
     - Fragment sequence number
   * - 16
     - start
     - First fragment of a packet
   * - 17
     - end
     - Last fragment of a packet
   * - 18
     - anchor
     - First fragment of its stream passed to the crossbar since the lane's read side left reset, after a
       lane reset or a core reset (power-up included). An unmapped fragment leaves the bit set
   * - 27:20
     - length
     - Payload bytes, 1 to 128
   * - 31:28
     - generation
     - Generation of the map entry
   * - 37:32
     - context
     - Context in the target bank

The capture time is the decoder's copy of ``ptp_time`` in the cycle it takes the header word from the CDC RAM,
not the time the word reached the lane port. Under back-pressure it is therefore late, which is a known limit
of the design. With the output held, the completion queue fills and the retire scan waits with the link RAM
claimed, so commits stall, the bank's write port stops, and the crossbar and then the decoders back up while
headers wait in their CDC RAMs. In the testbench's cases with the output held, capture times came out 390 to
560 ns late.

**Crossbar to bank**, one port for each bank: ``wr_valid``, ``wr_ready``, ``wr_lane`` (3), ``wr_kind`` (2),
``wr_crc_ok`` and ``wr_data`` (128). Every beat carries its lane, so beats of different lanes interleave while
each lane's beats stay in order. The crossbar packs the words as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Words
     - Beat
     - ``wr_data``
   * - Header information, capture time
     - ``BEAT_HEADER``
     - Information in 63:0, capture time in 127:64
   * - Two payload words
     - ``BEAT_PAYLOAD``
     - First word in 63:0
   * - A pending word, then the last word
     - ``BEAT_LAST``
     - Pending word in 63:0, last word in 127:64
   * - The last word with none pending
     - ``BEAT_LAST``
     - Last word in 63:0
   * - Abort
     - ``BEAT_ABORT``
     - No data. A pending half beat is dropped

A fragment of L bytes therefore reaches its bank as one header beat and ceil(L/16) payload beats, the last of
which is ``BEAT_LAST``, or it ends early with ``BEAT_ABORT``.

**Tunnel map lookups**, one for each lane. The decoder raises ``map_request`` with ``map_stream`` (6) until
``map_grant``. A fixed number of cycles after the grant, ``map_result_valid`` comes with ``map_result_hit`` (the
entry's valid bit), ``map_result_bank`` (2), ``map_result_context`` (6) and ``map_result_generation`` (4). RAM 0
is addressed by {lane[1:0], stream} for lanes 0 to 3, and RAM 1 likewise for lanes 4 to 7.

**Configuration port to tunnel map**: ``map_cfg_valid``, ``map_cfg_write``, ``map_cfg_index`` (9),
``map_cfg_valid_bit``, ``map_cfg_bank`` (2), ``map_cfg_context`` (6) and ``map_cfg_generation`` (4). The map
answers with a ``map_cfg_done`` pulse and ``map_cfg_read_entry`` (32, in the entry format of the interface
document). A configuration access has priority on its RAM in its cycle.

**Configuration port to banks**, one at a time for each bank. ``cmd_valid`` is held until ``cmd_ready``, with
``cmd_op`` (3), ``cmd_context`` (6) and ``cmd_argument`` (32). Every command is answered by exactly one
``sts_valid`` pulse with ``sts_data`` (32) when it is done. A command takes a slot in the bank's ingress
pipeline between beats.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - ``cmd_op``
     - ``cmd_argument``
     - ``sts_data``
   * - ``CMD_SETUP``
     - 29:28 type, 24:16 tunnel, 15:12 generation, 8:0 quota
     - 0
   * - ``CMD_FLUSH``
     -
     - 0, after the window is closed
   * - ``CMD_DISABLE``
     -
     - 0, after the window is closed
   * - ``CMD_TIMEOUT``
     - 23:0 timeout in ns, for every context
     - 0
   * - ``CMD_COUNTER``
     - 2:0 bank counter index
     - Counter value

**Merger and banks.** Reads and heads run between the merger and each bank.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Signal
     - Width
     - From
     - Meaning
   * - ``rd_request``
     - 1
     - merger
     - Next beat of the current packet
   * - ``rd_valid``, ``rd_data``
     - 1, 128
     - bank
     - The beat, 4 cycles after the request at the bank's ports
   * - ``head_valid``
     - 1
     - bank
     - One cycle for each completion entry, sent only with a credit
   * - ``head_completion_time``
     - 32
     - bank
     - Low 32 bits of the completion time
   * - ``head_capture_time``
     - 64
     - bank
     - Rebuilt capture time
   * - ``head_length``, ``head_tunnel``, ``head_type``, ``head_loss``
     - 16, 9, 2, 1
     - bank
     - Record header fields
   * - ``head_watermark``
     - 32
     - bank
     - Every cycle, from the same output stage as the entries
   * - ``head_credit``
     - 1
     - merger
     - Returns one of the bank's ``HEAD_FIFO_DEPTH`` (4) credits

A bank serves reads in the order of the entries it sent, ceil(length/16) reads for each packet.

**Other connections.** Each decoder sends one-cycle counter events to the configuration port
(``event_fragment``, ``event_bad_header``, ``event_crc_error``, ``event_overflow``, ``event_unmapped``). The
configuration port hands each status record header to the merger as ``reply_valid``, ``reply_ready`` and
``reply_data`` (128). The merger reports each bank's largest read latency as ``read_latency_max`` (4 bits a
bank) for counters 96 to 99. The top registers ``ptp_time`` once and gives that copy to the decoders and banks,
and each bank registers it again at its input.

Reassembly rules
----------------

Contexts
~~~~~~~~

Each bank has ``CONTEXTS`` contexts (19, see Size). A context is set up for one tunnel with a type, a tunnel number, a
segment quota and a generation. A map entry names bank, context and generation, and every fragment carries the
generation of the entry it was looked up in. Each context has a 64-slot receive window that starts at its
expected sequence number E. Slot k of the window holds sequence number s where s mod 64 = k.

A context holds, for the window: E, a 64-bit bitmap of full slots, a segment pointer for each slot, an anchor
flag, a stale mark, a timed-out mark, and a count of the segments that it holds. For the packet at the retire point it holds whether a packet
is open, whether it has lost fragments, its first and last segment, its length and segment count, and its
capture time.

Segments
~~~~~~~~

A bank has 256 segments of 128 bytes. Segment s, beat b (bytes 16b to 16b+15) lives in payload RAM b at
address s. A stored fragment occupies one segment. Its start flag, end flag and byte count are kept in flops
beside the segment, and the low 32 bits of its capture time in the segment's link entry. When a fragment
retires, the link entry of the packet's previous segment is overwritten with the new segment's number, so a
packet's segments form a chain.

A context's segment count covers every segment it holds, from allocation until the merger has read the
segment or the fragment was dropped at commit. The configuration port keeps each bank's quotas within 256, so
a context below its quota always finds a free segment.

Header check
~~~~~~~~~~~~

A fragment's header beat is checked against its context in this order. d = (sequence - E) mod 2^16.

1. The context is disabled, or the generation differs: drop, counted as a generation drop.
2. The context's anchor flag is set, or the header carries the anchor bit (the first header of each stream
   after a lane reset): if the context holds anything (bitmap not empty or a packet open), the window is
   closed first (see Closing the window) and the header waits. Then E is set to the sequence, the anchor flag,
   the stale, timed-out and over-quota marks are cleared, and the fragment is in the window. The anchor cancels the context's other
   fragments in flight, which were checked against the old E.
3. d >= 2^15: behind the window, a duplicate. When the context holds nothing, is stale (see Skipping) and the
   fragment is more than 64 behind (d < 2^16 - 64), the context re-anchors on it instead, as in step 2. Such a
   sequence number comes from a stream that jumped while it was unmapped. A copy of a delivered fragment
   reaches the context within one reassembly timeout of its first transmission, while the context is not
   stale, so it still drops as a duplicate.
4. d < 64 and the slot is full: a duplicate.
5. 64 <= d < 2^15: beyond the window. The header waits, and with it the bank's whole write port, until the
   retire scan has moved E to sequence - 63 (see Retire scan). The fragment is then in the window. A context
   that holds nothing re-anchors on it instead.
6. In the window: the fragment takes a segment if count < quota and every slot from E up to its own is full
   (it is the next fragment the context needs), or if count < quota - 1. The last segment of the quota is
   kept for the next needed fragment, so that a context at its quota still takes the fragment that lets it
   retire, even while the fragments before it are committed but not yet retired. Otherwise the fragment is
   dropped as over quota. A fragment that finds no free segment is dropped and counted. With correct quotas
   this does not happen.

The reserve has a known limit. A slot is marked full only at commit, so a fragment of the same context that is
still between its header and its commit leaves its slot empty, and a later fragment that meets it is not the
needed one. A packet whose fragment count equals the quota, sent over several lanes at once, can therefore
lose a fragment as over quota: the header that finds count = quota - 1 while a fragment before it is still in
flight gets no segment. A retransmission of that fragment comes only if the link's own receiver lost it
too, and is then skipped as the over-quota range below says.

The block only taps the links and asks for nothing, so a fragment that it dropped itself as over quota
comes again only if the link's own receiver lost it too. E therefore does not wait for such fragments. A
drop sets the context's over-quota mark, and the context keeps the range from the first to the last
fragment so dropped, L to D - 1. The low bytes of L and D stand in the high and low byte of the skip target
register, which holds a skip's end only while the mark is clear, and the mark and the register are forwarded
in the bank pipeline like E. Each drop widens the range. D lies at most a window ahead of E. E moves only in
the retire scan while the mark is set, and once E has entered the range the scan writes E's low byte back as
L, so L never falls behind E, and eight bits tell before from after. Without that, E could stop at fragments
in flight inside the range while later drops widened D, until L lay more than 128 behind E and a new drop
read as lying before L. When E comes to an empty slot of the range, the context skips to D (see Skipping). For example, at quota 8 with S + 5 lost
on the link, E waits at S + 5, S + 6 to S + 12 are taken and S + 13 to S + 68 are dropped, so L = S + 13 and
D = S + 69. A header at S + 69 is beyond the window, and its skip runs from S + 5 to S + 6 and on through
the range to D, retiring S + 6 to S + 12 on the way, so the stream from S + 69 on is delivered. If S + 5
comes again after S + 25 instead, E moves from S + 5 to S + 13 and skips to S + 26. The mark is cleared when
E reaches or passes D, and by an anchor, a close, setup and a beyond-window skip whose end lies at or past
D. The over-quota skip ends whenever the mark is cleared, also in a write-back of a scan that was let go in the
cycle in which E reached D, because the skip target then reads as a 16-bit end.

A dropped fragment's payload beats are discarded. A taken fragment's beats are written to its segment.

Commit
~~~~~~

The last payload beat carries the CRC result. The fragment is committed if the CRC is good, the generation
still equals the context's, the context was not set up, flushed, disabled, anchored or re-anchored since the
header (the cancelling events of Bank pipeline), it still lies in the window (d < 64 against E as it stands
at commit), and its slot is still empty. Each cancelling event marks the
lane records of the context's fragments in flight when it acts, and the commit reads that mark, not the
context's anchor flag. A timeout cancels nothing. The slot's bit and pointer are then set and the segment's
flags are written. Otherwise the segment is freed and the fragment counted (a full slot as a duplicate, a
cancelled fragment or a generation change as a generation drop, a bad CRC only at the lane). A cancelled
fragment counts as a generation drop even when its CRC failed, and the lane counts its CRC error as well. An
aborted fragment (lane reset or overflow) frees its segment and is not counted at the bank.

Retire scan
~~~~~~~~~~~

A commit that ends a packet at E, with no packet open, no skip running and no over-quota mark, is retired at once (see Bank
pipeline). Every other stored fragment is retired by the retire scan.

The retire scan handles one slot of one context a cycle, round robin over the contexts that have work. A
context has work when slot E is full, or when it is skipping.

Retiring slot E, which holds segment s:

- If s has the start flag and a packet is open, the open packet completes with loss 1 (it never saw its end).
- If s has the start flag, a packet opens with s as its first segment, loss 0, and s's 32 stored bits of
  capture time.
- If s has no start flag and a packet is open, s is linked after the last segment.
- If s has no start flag and no packet is open, a packet opens with loss 1 (its start was lost), with s's
  capture time.
- The length grows by s's byte count. If s has the end flag, or the packet now has 64 segments, the packet
  completes, with loss 1 in the second case.
- E advances by one and the slot is cleared.

A full slot whose start flag completes an open packet takes the scan two cycles, one for each record's step.

Skipping slot E (empty) while skipping marks the open packet lost, counts one lost fragment, and advances E.
When the bitmap is empty, a skip other than the over-quota skip moves E to its target in one step and counts every skipped slot as lost. A
skip therefore takes one cycle for each slot up to its last full slot or its stop, two for a full slot that
completes an open packet at its start, plus one, and never more than 128 cycles, which bounds
every wait of the bank's write port.

The context keeps only these 32 bits. The 64-bit capture time is rebuilt when the packet completes, as the
latest time not after the bank's current ``ptp_time`` whose low 32 bits match the stored ones. It is right while
a packet completes within 2^32 ns (4.29 s) of its capture, which the timeout guarantees with a wide margin.

Skipping
~~~~~~~~

A context skips in four cases.

- Beyond the window: it skips until E = sequence - 63, retiring full slots on the way.
- Timeout: a context that holds anything and has made no progress for the reassembly timeout skips towards
  its next full slot, one slot a cycle. It stops at an empty slot whose fragment is in flight, which the
  retire scan finds as the over-quota skip does, and goes no further than E when its bitmap is empty. Where
  it stops or ends, it completes its open packet with loss 1 and leaves E at that slot and the anchor flag as
  it is, so a fragment in flight across the timeout still commits, at E in a packet of its own, also when a
  later fragment of another lane has committed before it. The stopped skip is over, so later headers do not
  wait for it. A fragment is in flight from the cycle its header takes a segment in I3 until its last beat
  or abort is handled, unless an anchor, close or setup has cancelled it. One whose header is taken after the
  skip has passed its slot is counted lost by the skip and as a duplicate at its commit. A record matches by
  slot, so a fragment 64 behind E at the same slot, which a beyond-window skip passed, stops the timeout
  too, and the context then times out a second time. Either way the timeout leaves a timed-out mark. Progress is a retire, at commit or in the retire scan (a skip's retires too), and a fragment committed into a
  context that held nothing, unless it lands away from E while the timed-out mark is set. While the mark is
  set, a fragment committed at E is progress too. Progress, an anchor and setup clear the mark. So when the
  fragment at E was lost for good, the first fragment committed after the timeout is not progress, and a
  context that holds anything and has the mark times out again at the next visit of the timeout scan,
  whatever the age of its last progress, and skips towards that fragment. That second timeout waits while a
  fragment of the context is in flight (header taken, not cancelled, last beat or abort not yet handled,
  whether it then commits or not) whose header was taken while the context's bitmap was empty, or that was
  in flight when a timeout found the bitmap empty or stopped at a fragment in flight. Such a fragment may be the fragment at E, or lie before
  the first full slot, and on a context fed by several lanes, or on a lane that pauses inside a fragment,
  it can still be in flight when a later fragment commits. It then commits in a packet of its own. A later
  commit before it is not tracked, so the wait can last one fragment longer than needed. A fragment at a
  stop that ends without a commit (a bad CRC or an abort) leaves the context timed out with no progress,
  so it times out again at the next visit, and the timeout counter counts that timeout too. A retransmission of
  the fragment at E whose header reaches the bank only after a later fragment has committed, and after the
  next visit of the timeout scan, is still skipped by the second timeout, because the timeout counts from the
  last progress and not from the first transmission of that fragment. A timeout records no progress, so after a long idle that age can have wrapped below the timeout. A
  timeout is taken, and counted, when the retire scan takes a context that has no skip active, so a visit of
  the timeout scan while a skip is pending or running changes nothing. The timeout is 1 to
  2^23 ns, and the time of last progress is kept in 24 bits, so every age at or above the timeout is seen for at
  least 2^23 ns before the 24-bit age wraps. The timeout scan sees the age within CONTEXTS cycles, and the skip
  starts when the retire scan next takes the context. A context that holds nothing and has made no progress
  for the timeout is marked stale when the scan visits it. Progress, an anchor and setup clear this mark too,
  and setup records progress. The scan leaves disabled contexts alone. The interface
  lets ``ptp_time`` advance by up to 65,536 ns in one cycle, which leaves at least six visits of the scan in
  every 2^23 ns, and jump by up to 2^30 ns while the block is idle. After such a jump the 24-bit age reads
  the jump modulo 2^24, so an idle context is marked stale within one timeout of it. The 32-bit completion
  compare of the merger still orders records on both sides of a jump below 2^31 ns.
- Over quota: a context with the over-quota mark whose E is at an empty slot of the range L to D - 1 (see
  Header check) skips until E = D, one slot a cycle, never in one step, retiring full slots on the way, and
  then clears the mark. Inside the range it stops at a slot whose fragment is in flight, which the retire
  scan finds by comparing that slot with the open-fragment records of the context. The stopped skip is
  over, so later headers do not wait for it, and E waits there as for any fragment. If that fragment then
  ends without a commit (a bad CRC, a duplicate, a generation drop or an abort), the context asks for the
  retire scan again and the skip goes on. The retire scan starts this skip where it would otherwise stop at
  the empty slot, and the ingress starts it when it drops the fragment at E itself. A header beyond the
  window on a context with the mark whose D lies after sequence - 63 keeps the mark, sets L to sequence -
  63 and runs this skip to D. Only a header less than two windows ahead of E can meet D, and D is compared
  with sequence - 63 only then, so eight bits still tell before from after: below the new window it passes fragments in flight as every beyond-window
  skip does, because their last beats can wait in the ingress queue behind that header, and inside the
  range it stops at them, where the header no longer waits. Slots skipped so count as lost, like every
  skipped slot, also when they were counted over quota before. Inside the range, an empty slot whose
  fragment was lost on the link, or whose header reaches the bank only after E has passed, is skipped too,
  because the mark does not tell it from the slots that the bank dropped. A record matches by slot, so a
  fragment 64 behind E at the same slot stops the skip until it ends.
- Closing the window (flush, disable, or an anchoring fragment on a context that holds anything): it skips
  through all 64 slots, retiring what it holds, then completes its open packet with loss 1 and sets its
  anchor flag.

Bank pipeline
~~~~~~~~~~~~~

Headers, commits and context commands share one pipeline into the context file: issue, select (I1), read (I2)
and verdict (I3). Every write that the pipeline makes to the context, the lane's open-fragment record, the free
list, the payload RAMs and the link RAM happens in I3. Headers and commits of one context can follow each other
in consecutive cycles, because the context write of I3 is forwarded twice. It is merged into the record that I1
hands to I2, and into the verdict of the operation in I2 when that one is on the same context. The forwarded
fields are E, the anchor flag, the bitmap (with the slot's full bit and whether the context holds anything),
the segment count, and the over-quota mark with its range, which are all that a header or commit changes. Progress, the skip state and the
generation are written with write enables of their own, never from a copy of the whole record, and every
change of the segment count reaches the context file as an increment or a decrement. The count that a verdict
reads can therefore be one high for a cycle after the merger frees a segment, which only makes a quota test
stricter for that cycle. Payload beats and aborts read their lane's record as it stands in I3, where the
header ahead of them has already written it. A later operation therefore sees every update
of an earlier one, as if they ran one at a time. The segment count of a header in I3 counts as taken only if
the free list had a segment for it.

An operation waits at issue in these cases.

- A context command waits while any other operation on its context is in I1 or I2, and any operation waits
  while a command on its context is there. Commands change fields that are not forwarded.
- A commit waits while a header of its own lane is in I1, I2 or I3, because the lane record is written in I3.
- An operation waits while the retire scan holds its context.
- A header that must wait for a skip (beyond the window, or an anchoring close) starts the skip and waits at
  issue, and so do later headers of a skipping context. The decision is taken in I3, with every forwarded
  write in view. The header then sends the ingress queue back to itself, and the operations in I1 and I2 are
  dropped and issued again after it, so they see the skip and its cancellations. A header that waits for its
  own context's skip does not count as claiming the context, so the scan can take it and run the skip.
- A commit waits while slot E of its context is full. The issue stage reads the context file's registered
  copy of that bit (``head_full``). The waiting commit does not count as claiming the context and does not
  ask the retire scan to let go, so the operations ahead of it leave the pipeline, the scan takes the
  context, retires its run of full slots and writes it back, and the commit then issues. It is taken as it
  would have been, only later. Because the copy is registered, operations that passed issue before slot E
  filled still go through.

Headers and commands do not wait for slot E. Every fragment ends in a commit, and the first commit to wait
stops the write port, so only the operations already ahead of it can still reach the context. A header
therefore still meets the quota reserve against the slots as they stand committed (see Header check).

These waits hold the bank's whole write port. A skip takes one cycle a slot and two for a slot whose start
completes an open packet, so at most 64 x 2 + 1 = 129 cycles of steps, plus the scan's pick, load and fetch,
and the scan's visits to other contexts with work ahead of it in round robin. A wait for a full completion
queue, in I3 or in the scan, lasts as long as the output holds ``m_axis_tready`` low. A commit's
wait for slot E ends when the scan has retired the run. For a run of n full slots that is about n + 10
cycles when the scan is idle: up to three for the pipeline to empty, one for the scan's registered copy of
the claimed contexts, one each to pick and load, three for the slot fetch, one a slot (two for a slot whose
start completes an open packet), and the write-back. An operation ahead that waits in I3, and a scan step
that waits for the completion queue or the link RAM, add their cycles. In the rate run's swapped case (see
Verification) the one wait lasted 14 cycles for a run of one slot. If the scan is serving another context,
it finishes that one first and may serve each other context with work once, in round robin, before this
one. Every such visit is bounded like a skip.

This wait cannot deadlock. The scan needs neither the write port nor the waiting commit, only the
completion queue, which the merger empties, and the link RAM, which the reader gives up between reads. The
operations ahead in the pipeline finish without the scan: a commit that retires at once in I3 finds slot E
empty, and waits only for the completion queue. A command ahead of the commit runs as before, and a close
that it starts retires the run itself. The scan's check in its load cycle (no operation of the context in
I1 to I3) always passes here, because nothing issues while the commit waits.

A commit retires at once in I3 when its fragment is the one at E, carries the end flag, and finds no packet
open, no skip running and no over-quota mark. It completes a packet of one segment, with loss 0 if the fragment has the start
flag and 1 if not, and pushes the completion entry with the capture time from the lane's record. E advances
by one and the context records progress. The slot is never marked full and no link entry is written. Such a
commit waits in I3, with the write port, while the completion queue is full or the retire scan pushes an
entry in that cycle. While it waits the scan takes no step that completes a packet, so the two never push
together. Every other commit marks its slot full for the retire scan. For example, eight lanes of one-word
packets on one context whose headers reach the bank in sequence order reach the context on consecutive cycles
and are all retired at commit. With the lane clocks apart they reach it out of order, and most commits wait
for the scan (see Data flow and rates). A commit that arrives ahead of a missing fragment is left to the scan, which takes a context only in a
cycle in which none of its operations is at issue or in the pipeline. The wait for slot E gives it that
cycle. For example, when lane 1's commit of sequence 1 reaches the bank before lane 0's commit of 0, commit 1
marks slot 1 full and commit 0 retires at once, which leaves slot E (now 1) full. Lane 2's commit of 2 then
waits at issue while the scan retires slot 1, and afterwards retires at once itself. Without the wait, every
later commit would land away from E, nothing would retire while the lanes kept the context busy, and the
context would reach its quota and drop fragments although none was lost.

The retire scan picks a context round robin and keeps it for a run of slots, one a cycle, until the context has
no work left or the ingress needs it. The timeout scan visits one context a cycle. The link RAM serves the
reader first, then the retire scan, then commits.

A close (flush, disable or anchor) stops as soon as the bitmap is empty. Empty slots before the last
full one count as lost, trailing empty slots do not. Setup, flush, disable, and every anchor or re-anchor
(Header check, steps 2, 3 and 5) whether or not it closes the window, and no other event, cancel the context's
fragments in flight. Each marks the open-fragment records of those fragments when it acts, and they are
counted as generation drops at commit. A fragment found behind the
window at commit is a duplicate. The bank drops a header whose context number is ``CONTEXTS`` or more, as a
generation drop; the configuration port never sends one.

A command is taken with a one-cycle ``cmd_ready`` pulse, and the next only after ``sts_valid`` has answered it.
The bank's packet counters count at entry into the completion queue.

Completion
~~~~~~~~~~

A disabled context's quota is released, and CTX_DISABLE answered, only when its segment count has come back
to 0, that is once the merger has read every packet it held. A context that is set up again therefore starts
with a count of 0.

A completed packet enters the bank's completion queue (16 entries) with its completion time (the bank's copy of
``ptp_time`` in that cycle), capture time, tunnel, type, length, loss, context and first segment. The retire
scan, and a commit that retires at once, wait while the queue is full. Segments are freed as the merger reads
them, loss records included.

Merger and output order
-----------------------

Each bank sends its completion entries to the merger in queue order, under credits, into a four-entry head
FIFO per bank at the merger. With each entry, and in every cycle, it also sends a watermark, which is the
completion time of its oldest entry not yet sent, or its current time if it has none. Entries and watermark travel the
same registers, so every entry that a bank has not yet shown has completed at or after its watermark.

The merger takes the head with the smallest completion time, lower bank first on a tie, but only when, for every
bank whose head FIFO is empty, that time is below the bank's watermark, or equal to it and the empty bank has the
higher number. The timebase must advance (interface document, Ports), so a waiting head always goes in the end. The output is therefore in completion-time
order. Completion times are compared on their low 32 bits, modulo 2^32.

Merger read
~~~~~~~~~~~

The merger reads a packet beat by beat. It sends a one-bit read request to the bank, which follows the
packet's segment chain itself, in the order in which it sent its completion entries. The latency is fixed
at 6 cycles from the merger's request register to its return register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - merger read request
     - center
   * - 1
     - bank read request port
     - bank port corner
   * - 2
     - bank read address (segment and beat)
     - bank port strip
   * - 3
     - RAM address, inside the macro
     - RAM pins
   * - 4
     - bank read data, after the 8:1 RAM select
     - bank port strip
   * - 5
     - bank read response port
     - bank port corner
   * - 6
     - merger return register, one for each bank
     - beside the bank's read pins
   * - 7
     - return buffer slot, or the output register
     - center

At the bank's pins, a request present in cycle n is answered in cycle n + 5: the bank's input port register
takes it at edge 1 and its output port register holds the data from edge 5. The bank reads the next link of a
segment at the segment's first beat, so it is known before the segment's eighth beat. The last segment of a
packet is followed by the next packet's first segment, which its completion entry gives. The merger holds a
return buffer of eight beats and sends a read only with a free place in it, so it never stalls a bank.

Each bank's ``rd_valid`` and ``rd_data`` go straight into a return register of that bank's own (129 flops,
the data behind a clock gate enabled by ``rd_valid``), which the placer puts within about 10 um of the bank's
read pins. Everything else in the merger works from these registers: the queue of outstanding reads, the
latency count and the slots. The latency count starts in the cycle in which the request register holds the
read, so it still gives 6, and ``read_latency_max`` reports 6 as before.

The return registers were added because the slots used to load straight from the banks' pins. Each returned
bit went through the AND with its bank's ``rd_valid``, an OR over the four banks and a 2:1 mux into each of the
eight slots, so every ``rd_valid`` drove 128 gates and every data bit eight slot loads. The placer put the
slots about 85 um east of the port corners, between the head FIFOs and the output register, and the top's part
of the path came to about 430 ps against a budget of 200 ps (run record: Port budgets). From the return
register the same logic has a whole cycle.

The extra stage would hold a slot for one more cycle, from its read to its drain, and eight slots would then
carry only eight reads in nine cycles. So a return whose slot is the next to drain goes straight from the
return register to the output register in the same edge, and the slot is left empty. A slot is then held for
7 cycles, as before, and the output still moves one beat a cycle.

A read never waits, so a payload write that meets a read on the same RAM waits in the bank's write buffer of
eight entries, which drains in order. The merger never sends reads to one payload RAM of a bank in two
successive cycles (it knows each beat's RAM from the packet's length), so the oldest write waits at most one
cycle, and a write reaches its RAM within two cycles for each write ahead of it and its own, 16 cycles at
most. The buffer drains at least one write every two cycles, so it fills only while writes keep arriving
faster than that and the reads keep landing on the oldest write's RAM. One-word packets from eight lanes are
the worst case that the lanes can offer: the last beats of eight lanes are eight writes to RAM 0 in eight
cycles while the merger reads one-beat records from RAM 0 every other cycle. The eighth waits 8 cycles and
four or five entries are in use. In the rate run (see Verification) the buffer never held more than five
entries. A beat that pushes into a full buffer stalls I3, and the in-order pipeline with it, which is what
held the write port with the four entries of release 1.0.

With eight entries a write can still be in the buffer when the first read of its packet reaches the RAMs,
seven cycles after the completion queue sends the packet's entry. The completion queue therefore sends
nothing while more than four writes wait, because four writes always drain within those seven cycles. The
bank asserts that no read meets a write still in its buffer to the same RAM and address.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - 740.7 ps
     - 10 ns
     - All core logic of both levels
   * - ``lane0_clk`` to ``lane7_clk``
     - 4.0 ns
     - 10 ns
     - Lane input register and the write side of the lane's CDC RAM

The lane clocks are asynchronous to the core clock and to each other. Data crosses only through the eight CDC
RAMs, with Gray-coded pointers, an overflow toggle and the write side's alive flag. Resets cross through
two-flop synchronizers.

Each reset is synchronized into every domain that it clears, for assertion as well as release, so that every
register of a domain enters and leaves reset at the same edge and the handshake outputs are gated by a timed
signal. Logic behind a synchronizer resets synchronously, because the ASAP7 scan flops have no reset pin. Only
control state is reset. The minimum reset lengths (interface document, Resets) cover two synchronizer stages
in every domain, the lane write side's two-cycle alive delay, and the crossing of the alive flag back to the
core.

In a lane reset, the write side drops its alive flag at once and clears its write pointer two lane
cycles later, after the read side has stopped. On release the pointer is released first and the alive flag
last. The read side is held in reset from a core reset, or while the synchronized alive flag is 0, and leaves
it only after it has seen the flag at 0 and then at 1.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and every clock runs at 100 MHz from
its own port.

Memories
--------

.. list-table::
   :header-rows: 1

   * - RAM
     - Macro
     - Wrapper
     - Count
     - Clocks
   * - Lane CDC, 64x64
     - ``fakeregfile_64x64``
     - ``cdc_ram_64x64``
     - 8
     - write lane, read core
   * - Tunnel map, 256x32
     - ``fakeram7_256x32``
     - ``sram_256x32``
     - 2
     - core
   * - Bank payload, 256x128
     - ``fakeram_256x128``
     - ``sram_256x128``
     - 32
     - core
   * - Bank links, 256x32
     - ``fakeram7_256x32``
     - ``sram_256x32``
     - 4
     - core

Each macro has a model of our own with a plain write, and its read data changes only on a read. Each RAM's
clock is gated with its enable through ``clock_gate``.

Size
----

``CONTEXTS``, the number of contexts in a bank, sets the size of the design. It was 32 as planned, and any value
from 8 to 40 is accepted once the first synthesis has been counted. It is a constant of ``seaspray_pkg``,
because the bank is instantiated without a parameter override.

The first synthesis of the bank at 32 contexts gave 82,841 cells and 32,649 flops, 43% over the 58,000 cells
planned, because the slot pointers and their read mux cost more than estimated. Synthesis at 16 to 32 contexts
(run record: Sizing the bank by its contexts) gave about 1,850 cells a context below 24 and 2,200 above, and
``CONTEXTS`` = 19 gives 58,056 cells and 23,073 flops, the nearest to 58,000. The block then carries up to
76 tunnels at once. The flop count below is estimated at 19 contexts.

Most of a bank is its context file. One context record holds these fields.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Field
     - Bits
   * - Enable
     - 1
   * - Type
     - 2
   * - Tunnel
     - 9
   * - Generation
     - 4
   * - Segment quota
     - 9
   * - Segment count
     - 9
   * - Expected sequence E
     - 16
   * - Bitmap of full slots
     - 64
   * - Anchor flag
     - 1
   * - Stale, timed-out and over-quota marks
     - 3
   * - Slot segment pointers, 64 x 8
     - 512
   * - Skip state (active, to next full slot, 16-bit end sequence or over-quota range, close at end)
     - 19
   * - Time of last progress
     - 24
   * - Packet open, packet loss
     - 2
   * - First and last segment of the packet
     - 16
   * - Packet length
     - 16
   * - Packet segment count
     - 7
   * - Packet capture time, low 32 bits
     - 32
   * - Total
     - 746

The bank's flops follow from the record.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Part
     - Arithmetic
     - Flops
   * - Context file
     - 19 x 746
     - 14,174
   * - Segment flags
     - 256 x (start, end, byte count less one in 7 bits)
     - 2,304
   * - Free bitmap
     - 256 x 1
     - 256
   * - Completion queue
     - 16 x 138
     - 2,208
   * - Open-fragment records
     - 8 x 73
     - 584
   * - Write buffer
     - 8 x 139
     - 1,112
   * - Ports, read pipeline, counters, timeout
     -
     - about 1,000
   * - Total
     -
     - about 21,600

The top's largest flop groups are the merger's head FIFOs (16 x 124 = 1,984), its return buffer (8 x 128 =
1,024), the lane counters (40 x 32 = 1,280), the map's valid bits (512), the reply queue (4 x 128 = 512), and the
lanes' ingress and decoders (about 8 x 500 = 4,000). With the crossbar and the rest that comes to about
11,000.

For area we count a scan flop at 0.365 um2 (``SDFHx1``) and every other cell at an average of 0.10 um2.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 20 30

   * - Level
     - Cells
     - Flops
     - Standard-cell area
     - Macro area
   * - ``reassembly_bank``
     - 58,000
     - 21,000
     - 11,400 um2
     - 11,587 um2 (8 x 1,404.5 + 351.1)
   * - ``seaspray_lfe``, own
     - 33,000
     - 11,000
     - 6,200 um2
     - 2,575 um2 (8 x 234.1 + 2 x 351.1)
   * - Whole block, four banks
     - 265,000
     - 95,000
     - 51,800 um2
     - 48,923 um2

Apart from the synthesis counts, every figure in this section is an estimate. The floorplan below is sized
from the synthesized bank at 19 contexts, not from these estimates.

Only control state is reset (valid and enable bits, bitmaps, pointers, counters and state machines). An ASAP7
scan flop has no reset pin, so every reset costs a gate in front of the flop, and slot pointers, times and data
registers do without one.

Floorplan
---------

The data flow runs west to east, and the die is cut the same way. Port corners are marked ``*`` below. The
strips between the banks and the north and south edges are 1.35 um tall.

::

   x = 0     24               210  220               406 um
   +---------+--------------------------------------+  y = 392.85
   | lane 0  +-----------------+  +-----------------+  y = 391.50
   | lane 1  |                 |  |                 |
   | map 0   |   u_bank_0  R0  |  |   u_bank_1  MY  |
   | lane 2  |                 |  |                 |
   | lane 3  |                *|  |*                |
   +---------+-----------------+--+-----------------+  y = 218.50
   |         |  band: crossbar, merger, config port |  east pins
   +---------+-----------------+--+-----------------+  y = 174.35
   | lane 4  |                *|  |*                |
   | lane 5  |                 |  |                 |
   | map 1   |   u_bank_2  MX  |  |  u_bank_3  R180 |
   | lane 6  |                 |  |                 |
   | lane 7  +-----------------+  +-----------------+  y = 1.35
   +---------+--------------------------------------+  y = 0

Top
~~~

The top has three kinds of region.

- The lane column, 24 um wide, along the west edge, with lanes 0 to 3 north of the band and lanes 4 to 7
  south of it. Each lane has a slice of 32.59 um that holds its pins and its CDC RAM. The RAM stands in the
  middle of the slice, one keep-out (1 um) off the west edge, and is placed MY so that its pins face east. The
  lane's 67 pins take the slice's whole west edge on M4 and M6, one every 0.47 um. A RAM flush with the edge
  would close the edge to pins on every layer and leave the lane only the 2.6 um of its slice beside the RAM,
  which is why it stands off. The two tunnel-map RAMs stand in 44 um slots of the column away from the band,
  RAM 0 between the slices of lanes 1 and 2 and RAM 1 between those of lanes 5 and 6, also one keep-out off
  the west edge and placed MY with their pins east.
- The band, 44 um tall, across the die from the lane column to the east edge. It carries the lanes' word
  buses east and holds the crossbar, the merger and the configuration port.
- Four banks, two north of the band and two south of it, with a plain channel of at most 10 um between the
  west and east pairs. Each bank's port corner faces the center of the band. The east banks are snapped onto
  the M5 pin tracks and then step one track west, so the channels are 9.96 um.

The channels and the strips along the banks' outer edges are kept for wires, port buffers and repair buffers.
No unit has a region of its own, so the placer puts the logic of every unit in the lane column and the band
where its nets pull it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Port corner
     - Lower-left corner (um)
   * - ``u_bank_0``
     - north-west
     - R0
     - south-east
     - (24.00, 218.50)
   * - ``u_bank_1``
     - north-east
     - MY
     - south-west
     - (219.96, 218.50)
   * - ``u_bank_2``
     - south-west
     - MX
     - north-east
     - (24.00, 1.35)
   * - ``u_bank_3``
     - south-east
     - R180
     - north-west
     - (219.96, 1.35)

The die size follows from the bank's size of 186 x 173 um (derived under Bank below). Across, the die holds
the lane column, two banks and the channel, 24 + 2 x 186 + 10 = 406 um, which becomes 406.026 um in whole
0.054 um sites. Up, it holds two banks, the band and a strip between each bank's outer edge and the die edge,
2 x (173 + 1.35) + 44 = 392.70 um, which becomes 392.850 um in whole 0.27 um rows. The rounding goes to the
band, which lies between y = 174.35 and 218.50 um. Each bank has its ``scan_en``, ``test_mode`` and scan pins
on its outer edge, and the strip lets the top reach them, which no top wire could do with the bank flush with
the die edge. The strip holds the bank's keep-out and wires, and no row of cells, because the top's rows stop
one row (0.27 um) short of the north and south edges. A row on the die edge would put half of its rails, and
the via stacks from the M9 straps onto them, past the outline. The rows run to the east and west edges, where
their rails end as supply pins.

The die is then 406.026 x 392.850 um, 159,507 um2, with an aspect ratio of 1.03. Each half of the lane column
runs 174.35 um from the die edge to the band. Its map-RAM slot takes 44 um (the 42 um RAM and a keep-out
above and below it), which leaves (174.35 - 44) / 4 = 32.59 um for each of its four lane slices. The outline
and the bank's size are frozen at RTL freeze, from the utilization measured in the first placements of both
partitions, and then join the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 16 12 56 16

   * - Edge
     - Layers
     - Pins
     - Count
   * - West
     - M4, M6
     - ``laneN_clk``, ``laneN_rst_n``, ``laneN_valid``, ``laneN_data``, in lane N's slice
     - 8 x 67 = 536
   * - East, within the band
     - M4, M6
     - Output stream, configuration port, ``ptp_time``, ``core_clk``, ``core_rst_n``
     - 249
   * - North and south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 90

The east pins must all fit beside the band, because the top has no horizontal signal layer over the banks.
They keep 1 um clear at each end of the band, so 249 pins share 42 um, one every 0.17 um, which M4 (0.048 um
pitch) and M6 (0.064 um) take easily.

Each bank's scan pins face the die edge across its strip, and the top's ports of that bank's eight chains
stand on the die edge right over them. The top's own chains and the lane chains use the ends of the lane
column. Chains 32 and 33 and the chains of lanes 0 to 3 (36 to 39) have their ports at the north end, and
chains 34 and 35 and those of lanes 4 to 7 (40 to 43) at the south end. ``scan_en`` and ``test_mode`` stand
at the north end of the channel, between the pins of the two north banks, and reach the south banks through
the channel.

Over the banks the top routes only vertical M7, so every wire between the lane column and the center runs
through the band. At its west end these are about 750.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires
     - Count
   * - Decoder words to the crossbar (data 64, kind 2, bank 2, CRC, valid, ready)
     - 8 x 71 = 568
   * - Counter events
     - 8 x 5 = 40
   * - Map configuration access and reply
     - 24 + 33 = 57
   * - ``ptp_time`` copy to the decoders
     - 64
   * - Resets, scan enable and the rest
     - about 20
   * - Total
     - about 750

The band's 44 um holds 1,222 horizontal tracks on M2 (0.036 um pitch), 916 on M4 and 687 on M6. We leave M2 to
the cells' own wiring and count M4 and M6 only, 1,603 tracks, and the router's 25% adjustment leaves about
1,200. The 750 wires use 62% of them. The top has no straps below M8 (see Power), but the via stacks from M9
down to the cell rails take a few M4 and M6 tracks at every rail, so this share is an estimate until the
top's global route. For comparison, a 42 um map RAM in the band would block M1 to M4 and leave 656 M6 tracks
over it and about 127 in the 2 um beside it, about 780 raw and 585 after the adjustment, too few for 750 wires
(review finding R8). The map RAMs stood beside the band in the first version of this plan, which only moved
the same blockage to the band's mouth, where every wire from the column enters it (second review, V1). They
now stand between lane slices, where M5 and M7 cross them and M3 passes them on the 13.6 um of free width
east of their keep-outs. In the lane column, each half sends about 400 wires to the band, over 500 M5 and 375
M7 tracks in 24 um (about 650 after the adjustment).

Bank
~~~~

Drawn as the north-west instance (R0), the bank has three parts from south to north, inside a core margin of
1.08 um on every side.

- A port strip 10 um tall along the south edge, with the port registers, the write buffer, the read select and
  the read data register. The ports stand on the south edge from the south-east corner, with the read path
  nearest it. Their 566 pins at two M5 tracks each take 566 x 0.096 = 54.3 um, and with a gap between groups
  they end 59 um from the corner.
- The RAM row, 84 um tall. The eight payload RAMs stand as four back-to-back pairs, the west RAM of each pair
  placed R0 and the east one MY, so that both pin edges of a pair face outward. Five equal channels, each
  facing one or two pin edges, separate the pairs and the core's edges, and payload RAM 0 is nearest the port
  corner.
- The region above, about 76 um tall, with the context file, window tracker, allocator, completion queue and
  control. The link RAM stands at its east end on top of the RAM row, pins west, close to the port corner
  because the reader reads it.

The scan pins stand on the north edge. Each chain is stitched in its own eighth of the width, with its
``scan_in`` and ``scan_out`` at the quarter points of that stripe, and ``scan_en`` and ``test_mode`` stand at
the middle.

The row sets the bank's width of 186 um. The core is 183.8 um wide inside the margins, and four pairs take
4 x 2 x 16.72 = 133.76 um of it, which leaves five channels of 10.01 um.

The height follows from the cells. Synthesis at 19 contexts gives 10,677 um2 of standard cells, or 12,359 um2
with every flop counted as its scan twin, which is what the bank holds once its chains are stitched. The
free area is the core less the RAMs and their 1 um keep-outs. The payload row blocks 141.8 x 86 = 12,191 um2
and the link RAM 10.4 x 44 = 456 um2, 12,647 um2 in all. For the cells to fill 66% of the free area, the core
needs 12,359 / 0.66 + 12,647 = 31,373 um2, which is 170.7 um of height across 183.8 um, and with the margins
172.8 um. The bank is therefore 186 x 173 um. Its free area is 18,719 um2 in whole rows, and the cells start
at 66.0% of it. Placement adds taps, ties and repair buffers, and a placed bank must stay within 6 points of
66% (60% to 72% of the free area).

Every RAM pin is wired to the port strip, 8 x 267 = 2,136 wires, and about 400 more run between the region
above and the strip. M5 crosses the whole row (3,830 tracks) and M3 the channels (1,390 tracks), about 3,700
after the M5 straps and the router's adjustment, so about two thirds are used.

Read path
~~~~~~~~~

The far RAM is the west RAM of the west pair, with its pin edge at x = 11.1 um and its base at y = 11.1 um.
Its highest address pin lies 80.4 um above the RAM's base and its highest read data pin 36.6 um above it, and
the read pins at the port corner start at x = 184.4 um on the south edge.

- Address pins: (184.4 - 11.1) + (11.1 + 80.4) = 265 um of wire from the port corner.
- Read data: (184.4 - 11.1) + (11.1 + 36.6) = 221 um back to the port corner.

Each is one clock hop (edges 2 to 3 and 3 to 4 under Merger read). The read stage is the tighter one at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Edges 3 to 4, slow corner
     - ps
   * - RAM clock to output, 218 in the typical view plus 10%
     - 240
   * - Wire, 221 um repeated at about 0.73 ps/um
     - 161
   * - 8:1 read select
     - 80
   * - Setup of the read data register
     - 25
   * - OCV, 5% of 481
     - 24
   * - Setup uncertainty
     - 22
   * - Total, against 740.7
     - 552

That leaves about 190 ps. The address stage takes about 50 ps of clock to output, 193 ps of wire for 265 um and
55 ps of RAM setup with its derate, and leaves about 400 ps. The port stages (edges 0 to 1 and 5 to 6) cover
27 um from the center of the band to a port corner, plus up to about 40 um of spread in the merger, and leave
about 590 ps. Note that each RAM clock passes through its clock gate, one cell more than the registers around
it. The clock tree must balance that, or the difference comes off the read stage. All these figures are
estimates until flat timing gives the real ones.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Level
     - Signal layers
     - Supply
   * - ``reassembly_bank``
     - M2 to M6
     - Rails on M1 and M2. Straps on M5 (vertical, 0.12 um) and M6 (horizontal, 0.288 um), a VDD and VSS
       pair every 5.4 um on each layer. The M6 straps are the supply pins
   * - ``seaspray_lfe``
     - M2 to M7
     - Rails on M1 and M2. Straps on M9 (vertical, 1.2 um, 5.4 um pitch for each net) over the whole die and
       on M8 (horizontal, 1.0 um, 10.8 um pitch for each net) over the banks only. Via stacks from M9 to the M2
       rails, the RAMs' M4 rails and the banks' M6 straps

In the bank, the RAMs block M1 to M4 and carry their supply on M4 rails across the whole macro, so the M5
straps cross them and take the rails down through V4.

The top has no straps between M2 and M8, so the lane column and the band keep their M3 to M7 tracks for
signals. Everything is fed from M9 through via stacks, held to two columns of cuts at a rail and four at a
RAM or a bank, so that the rail stacks block few signal tracks. The M8 straps lie in the gaps between the
banks' M6 strap pairs, where they clear the stacks down to those straps. Outside the banks every M8 strap
would meet the rail stacks, so the lane column and the band have none.

Static IR drop is shared between the levels, 1.5% of the supply in each bank and 1.5% at the top, against 3%
for each rail, because a cell inside a bank sees the drop of both. The straps above are not sized from these
shares, so whether each level keeps to its share is an estimate until the static IR analysis of the routed
design. The RAMs are counted at these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 24 24

   * - RAM
     - Count
     - Figure
     - Clock running every cycle
     - Gated, full rate (estimate)
   * - Payload, ``fakeram_256x128``
     - 32
     - 4 mW
     - 3.8 mW
     - 0.9 mW
   * - Links, ``fakeram7_256x32``
     - 4
     - 2 mW
     - 3.8 mW
     - 1.0 mW
   * - Tunnel map, ``fakeram7_256x32``
     - 2
     - 2 mW
     - 3.8 mW
     - 0.3 mW
   * - Lane CDC, ``fakeregfile_64x64``
     - 8
     - 1.5 mW
     - 4.4 mW
     - 1.5 mW

The kit's Liberty charges 1.345 pJ for each edge of a RAM clock, rising and falling, and 0.129 mW of leakage. A
RAM clock that runs every core cycle therefore costs 2 x 1.345 pJ x 1.35 GHz = 3.63 mW, or 3.76 mW with
leakage, well above the 2 mW of a 256x32 (review finding m5). A CDC RAM has both clocks, 3.63 + 0.67 + 0.13 =
4.4 mW. This is why each RAM clock is gated with its enable (see Memories), so that it runs only in cycles
with an access.

The gated figures assume full-rate traffic of full fragments into one bank. A payload RAM then sees at most
0.74 / 8 writes and 1 / 8 reads a cycle, a clock duty of 0.22. A link RAM sees about three accesses for each
fragment (the capture time written at commit, a read or a link write at retire, and the reader's read) at 8
fragments in 97.2 cycles, a duty of 0.25. A map RAM sees one lookup for each fragment of its four lanes.

Two RAMs are close to their figures. A CDC RAM at full lane rate writes every word once on the lane clock and
reads it once on the core clock, 2 x 2 x 1.345 pJ x 250 MHz + 0.13 mW = 1.47 mW before its data pins, so it
sits at its 1.5 mW. A bank fed only one-word fragments by all eight lanes (0.49 fragments a cycle) touches its
link RAM about twice for each fragment, in almost every cycle, which is about 3.7 mW. These figures rest on the
RAMs' typical-only view and are estimates. The workload run's power of each instance decides.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Corner
     - Process, supply, temperature
     - Used for
   * - Slow
     - SS, 0.63 V, 100 C
     - Setup and hold
   * - Fast
     - FF, 0.77 V, 0 C
     - Hold, with setup also reported
   * - Typical
     - TT, 0.70 V, 25 C
     - Clock slew at register clock pins (60 ps at most), power

Every mode and corner has 5% OCV, early and late, on cells and nets. The RAMs have only a typical view, so they
carry a 10% derate, and every figure that rests on them is an estimate. Every clock has 22 ps of setup and 8 ps
of hold uncertainty. Cells are LVT, with SLVT on at most 28% of them.

The flow repairs hold at FF to a margin of 10 ps beyond the 8 ps uncertainty, in every stage from the clock
tree on. The margin covers what can change after a repair. The clock tree stage repairs on estimated wires,
and on the scan links of ``bank-route-2`` 99.9% lost at most 4.6 ps of hold slack from that estimate to the
extracted wires. Sign-off then read the bank's worst hold 1.0 ps below the flow (+9.2 against +10.2 ps).
Each later stage repairs again on its own wires, so 10 ps keeps nearly twice what these two take.

The lane clocks are asynchronous to the core. The paths that cross (Gray pointers, the alive flag, the
overflow toggle and the inputs of the reset synchronizers) are bounded by a maximum delay of one core period,
740.7 ps, without clock latency, and their hold checks are removed. The bits of a Gray pointer then never
arrive more than one core cycle apart. No clock group or full false path is used on them.
In ``shift`` every scan flop takes its scan input, so a reset port reaches the registers of another clock
only at the first stage of that clock's reset synchronizer, whose output ``test_mode`` bypasses. These
paths keep their setup check at the 10 ns shift period and lose their hold check, as the synchronizer
inputs do in ``func``.

Top ports
~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside, after uncertainty
   * - ``laneN_data``, ``laneN_valid``
     - ``laneN_clk``
     - 0 to 2.0 ns
     -
     - 1.978 ns
   * - ``m_axis_tready``
     - ``core_clk``
     - 0 to 0.30 ns
     -
     - 419 ps
   * - ``m_axis_t*`` outputs
     - ``core_clk``
     -
     - 0 to 0.33 ns
     - 389 ps
   * - ``cfg_*``, ``ptp_time``
     - ``core_clk``
     - 0 to 0.40 ns
     - 0 to 0.40 ns
     - 319 ps
   * - Scan ports and ``test_mode``, and every port in ``shift``
     - its chain's clock
     - 0 to 40%
     - 0 to 40%
     -

The core-clock ports leave between 319 and 419 ps inside. No unit has a placement region. In ``top-place-2``
the placer put the output register and the ``ptp_time`` register about 47 um from the east edge and the
configuration port's flops around x = 228 um, and every port path met. The tightest is ``cfg_valid`` into the
configuration port's ready register, with 14.6 ps (run record: Top placement).

The configuration inputs (``cfg_valid``, ``cfg_data`` and ``cfg_last``) are not registered at the port.
``cfg_valid`` and ``cfg_last`` go straight into the command state machine and the clock gates of the word
registers, and ``cfg_data`` into those registers, so the 319 ps left inside must cover the wire from the pins
as well as that logic.

Bank ports
~~~~~~~~~~

Every bank port except ``rst_n`` starts or ends at a register inside the bank, after at most the handshake
logic that ``wr_valid`` and ``cmd_valid`` pass through. The bank has no placement region for these registers,
and its placer puts them where the logic pulls them: in ``bank-route-7`` the ``rd_request`` register
(``u_reader.request_q``) stands about 100 um from its pin and the response registers 42 to 87 um from the
read pins. The bank's part of each budget covers that wire. The flat path through a port therefore runs from
a register at the top to a register in the bank, or back. A
budget is the top's share of that path, counted from the mean clock arrival of the bank's registers, and it is
the bank's input or output delay. The bank keeps the rest of the cycle, 740.7 ps less 22 ps of uncertainty
and the budget. The wire across the bank's edge counts to the top.

The first budgets came from the floorplan, before anything was placed.

1. Take the top's end of the path and its distance to the farthest of the four port corners, with the
   crossbar and the merger at the center of the band (70 um) and the configuration port and the ``ptp_time``
   and reset registers at its east end (200 um).
2. Estimate the top's part of the path at the slow corner, with 50 ps of clock to output, about 0.73 ps/um of
   repeated wire, any logic at the top's end, and 25 ps of setup.
3. Add about 100 ps of margin and round up to 0.05 ns.
4. Check that what is left to the bank covers its pin, up to 60 um of wire and its port register.

.. list-table::
   :header-rows: 1
   :widths: 28 6 30 12 12 12

   * - Ports
     - Dir
     - Top end
     - Planned distance
     - Estimated top part
     - First budget
   * - ``wr_*`` except ``wr_ready``
     - in
     - crossbar output register
     - 70 um
     - 100 ps
     - 0.20 ns
   * - ``rd_request``, ``head_credit``
     - in
     - merger
     - 70 um
     - 100 ps
     - 0.20 ns
   * - ``cmd_*`` except ``cmd_ready``
     - in
     - configuration port
     - 200 um
     - 200 ps
     - 0.30 ns
   * - ``ptp_time``
     - in
     - ``ptp_time`` register
     - 200 um
     - 200 ps
     - 0.30 ns
   * - ``rst_n``
     - in
     - core reset synchronizer
     - 200 um
     - 200 ps
     - 0.30 ns
   * - ``rd_valid``, ``rd_data``, ``head_*``
     - out
     - merger registers
     - 70 um
     - 80 ps
     - 0.20 ns
   * - ``wr_ready``
     - out
     - crossbar grant, then its output register
     - 70 um
     - 230 ps
     - 0.35 ns
   * - ``sts_*``
     - out
     - configuration port
     - 200 um
     - 170 ps
     - 0.30 ns
   * - ``cmd_ready``
     - out
     - configuration port control
     - 200 um
     - 270 ps
     - 0.40 ns

No unit has a placement region, so at first the top's ends stood where the placer put them, and in the
routed design the top's part exceeded these budgets in six groups (``flat-12``), while every flat path met.
The read return was the worst, at 434 ps against 200, and the timebase next, at 443 ps against 300. Both
were faults of the structure and are mended (see Merger read for the return registers). The ``ptp_time``
register that fed the decoders and all four banks stood east of the band and reached the west banks' pins
through about 150 um of repeaters, so the top now keeps one copy of that register for each bank, loaded from
the port in the same edge, and the placer puts each copy beside its bank's pins.

The top's registers on the bank's input pins of the command data, ``rd_request``, ``head_credit`` and
``rst_n`` are placed by the flow. Right after global placement, each such register, and every buffer or
inverter between it and the pins, goes to the centre of the bank pins that it reaches, and a net that also
feeds the top's own logic first gets a buffer of its own for the bank pins, so that repair does not hang
them deep in the top's tree. The configuration port's one set of command registers for all four banks then
stands in the middle of the band, about 70 um from every bank's pins instead of 100 to 130 um from the west
banks'. The long wire now lies before the register, on a path inside the top that has the whole cycle.
Repair still rebuilds the core reset's branch to the banks inside the top's reset tree, so ``rst_n`` gains
little from its own buffer (306 ps at the top in ``flat-21``, against 321 ps in ``flat-19``).

The configuration port's reply register reads ``sts_data`` of all four banks, whose pins stand in two columns
106 um apart. Left to the placer, it and its multiplexer stood beside the east column, and the top's part of
``sts_data`` in a west bank reached 470 ps. The flow now holds the register, and every gate of more than one
input between it and the pins, at the centre of the pins that reach it while the placement is refined, and
then frees them for repair.

We set every budget from measurement. Flat timing (``make flat-timing``) gives, for each port group at SS
in ``func``, the top's part and the bank's part, each the worst over the group's pins and the four banks.
For an input the top's part is the latest arrival at the bank's port buffer, and the bank's part is what its
registers need from there. For an output it is the other way round. With T the top's part, B the bank's
and 718.7 ps to share, the budget is T + (718.7 - T - B) / 2, rounded to 10 ps, so that both sides keep
the same margin. No budget goes below its first budget, because the bank's sign-off holds each input and
output delay to at least that, so ``cmd_valid`` keeps 300 ps and ``cmd_ready`` 400 ps. The write and
command valids and ``sts_valid`` have groups of their own, because the bank takes them into its handshake
logic before a register, or the top into its own, and with the worst of the other side they would leave
less than nothing to share. The parts come from ``flat-18`` (``top-route-13`` on ``bank-route-6``, the
flow's own extraction), and the bank was then implemented against the budgets (``bank-route-7``) and the
top on its views (``top-route-16``, timed as ``flat-21``, ``top-route-19`` with its port nets kept, and
``top-route-20`` with its rows inside the outline, the layout signed off). For release 1.2 the budgets of
``wr_valid`` (from ``flat-25``), ``wr_ready``, ``sts_valid`` and ``sts_data`` (from flat timing of the routed
levels) were set again by the same rule, after each had missed on one side. The table gives the parts of
``flat-26``, the flat timing of the two sign-off runs of release 1.2.

.. list-table:: Budgets and the measured parts (ps)
   :header-rows: 1
   :widths: 30 6 10 10 8 10 10

   * - Ports
     - Dir
     - Top, ``flat-18``
     - Bank, ``flat-18``
     - Budget
     - Top, ``flat-26``
     - Bank, ``flat-26``
   * - ``wr_valid``
     - in
     - 201.1
     - 444.6
     - 320
     - 268.7
     - 343.5
   * - ``wr_lane``, ``wr_kind``, ``wr_crc_ok``, ``wr_data``
     - in
     - 365.4
     - 267.9
     - 410
     - 361.5
     - 243.7
   * - ``wr_ready``
     - out
     - 433.7
     - 233.0
     - 430
     - 397.8
     - 261.9
   * - ``rd_request``, ``head_credit``
     - in
     - 176.7
     - 284.1
     - 310
     - 176.0
     - 329.7
   * - ``rd_valid``, ``rd_data``, ``head_*``
     - out
     - 355.7
     - 319.9
     - 380
     - 315.5
     - 298.8
   * - ``cmd_valid``
     - in
     - 165.6
     - 343.2
     - 300
     - 273.2
     - 369.7
   * - ``cmd_op``, ``cmd_context``, ``cmd_argument``
     - in
     - 345.2
     - 266.6
     - 400
     - 345.8
     - 251.6
   * - ``sts_valid``
     - out
     - 461.7
     - 186.8
     - 540
     - 484.9
     - 152.0
   * - ``sts_data``
     - out
     - 344.6
     - 268.7
     - 420
     - 316.5
     - 270.6
   * - ``cmd_ready``
     - out
     - 114.0
     - 182.4
     - 400
     - 251.2
     - 187.9
   * - ``ptp_time``
     - in
     - 178.3
     - 244.6
     - 330
     - 196.1
     - 224.1
   * - ``rst_n``
     - in
     - 284.0
     - 358.1
     - 320
     - 282.9
     - 355.0

In ``flat-26``, the flat timing of the sign-off runs (``top-route-26`` on ``bank-route-12``), both sides keep
their share in every group and bank, with 26.7 ps the least (the bank's side of ``sts_valid``), and every
flat path meets (``func`` +29.2 ps at SS, hold +11.9 ps at FF).

The top ends of ``wr_ready``, ``sts_valid`` and the read group's ``head_valid`` are not registers but
clock-gate enables and reply logic in the crossbar, the configuration port and the merger, whose clock
pins sit high in the tree and see the clock some 130 ps before the mean. These parts still move by up to
40 ps from one placement to the next (``wr_ready`` 348 to 459 ps at the top over ``flat-17`` to
``flat-21``), so a budget is only as good as the run it came from, and flat timing judges each side of
every group against its share in every run and fails on a miss. A second derivation that took the worst top
part over four placements (``bank-route-8``) moved the bank's shares by 10 to 30 ps and cost the bank 20 ps
of its own setup margin, and was dropped (run record: Port budgets).

The bank's ``rst_n`` comes straight from the top's core reset synchronizer and is not registered at the bank
port, so that the banks enter and leave reset at the same edge as the top. Its 320 ps budget leaves
740.7 - 22 - 320 = 398.7 ps inside the bank for the buffer tree from the pin to the reset gate of every control
flop.

Test
----

Every flop is on a scan chain except the synchronizers' first stages and the reset synchronizers, which are
bypassed in ``test_mode``. Chains stay inside one clock domain. Clock gates are ASAP7 ICGs with ``scan_en``
on their test pin.

The chains are stitched by location after the first global placement and ordered again once the clock tree
stands, before hold is repaired. A chain keeps its flops and its ports, so its length and polarity stay as
stitched and the chains of a clock stay balanced. No synchronizer flop is on a chain, so none can end one.
The flops of a chain are sorted by the clock net that drives them, with the tree's leaves taken depth first,
and keep the stitch's order within a leaf. The sequence is then cut at a leaf boundary and run in the
direction that puts its ends nearest the chain's scan pins.

The order matters for hold. Two neighbours on one leaf share their whole clock path, so the 5% OCV on it
cancels, and at FF the scan input meets hold with about 15 ps to spare (28 ps from clock to QN, against
about 5 ps of hold time and the 8 ps uncertainty). Between two leaves only the path above their branch
point is shared, and a link can need up to 32 ps of delay. The order by location put 16,630 of the bank's
23,067 links between leaves, and the hold repair added about 12,400 buffers for them. Along the tree, 2,900
links are left between leaves (run record: Scan chain order after the clock tree).

What delay is still needed comes from the kit's hold cells (``HB1xp67`` to ``HB4xp67``, LVT and SLVT). The
kit bars them along with its other small cells, and the clock tree stage lifts that bar for its hold repair
alone. The later stages keep the bar and repair with buffers what their wires move, about 1,400 of the
bank's 2,150 hold cells.

Most clock gates are instantiated behind ``clock_gate``. The bank's two register files are the exception.
The context file's slot pointers (19 x 64 entries of 8 bits) and the segment allocator's flags (256 entries
of 9 bits) are written as registers that load under a write enable, and synthesis gives each entry a gate of
its own, 1,216 and 256 in each bank. These are the same gates, on the same enables, that the RTL instantiated
until commit 1d739ff, and no entry has a hold mux. Synthesis ties their test pins low, and the scan swap
after the floorplan connects them to ``scan_en`` and removes any tie cell or buffer left without a load. The
scan shift simulation shows that the registers behind them shift.

The register files changed for simulation speed. Verilator evaluates every gated clock as a trigger of its
own at each time step, and with 1,652 instantiated gates in each bank a core cycle cost 0.55 to 0.75 ms, so
that the bench could not finish in 40 s (run record Bench run time). With 180 instantiated gates left in
each bank, the same run takes about a quarter of the time.

Verification
------------

The reference model and the top-level testbench are written from this plan and the interface document,
apart from the RTL. The model takes the lane words, configuration commands and ``ptp_time``
that the testbench drives and gives the records, replies and counter values expected at the output. The
testbench drives and watches the ports only. It checks each record as it leaves and accepts either outcome
wherever the interface document leaves the order free.

RTL assertions are checked only after their domain's synchronized reset has been low on two edges in a row,
because from a random start state a reset synchronizer can pulse low for a single edge.

Every run checks the following.

- Each packet record matches the model's, with its header fields, payload, ``m_axis_tkeep`` and ``m_axis_tlast``.
- Completion times never decrease along the stream, equal ones in increasing bank order, and the packets of a
  tunnel leave in sequence order.
- Every command gets exactly one status record, in command order and never inside a packet record.
- A beat stays unchanged while ``m_axis_tvalid`` is high and ``m_axis_tready`` low.
- At the end, every counter read with COUNTER_READ equals the model's.
- At the end, a segment probe shows that no segment of any bank has leaked, by holding all 256 segments of
  each bank at once and then releasing them. It keeps the run's own contexts, flushed where they hold
  anything, with at most one context for each lane in a bank. Where a bank has more, its smaller contexts
  hold their whole quota in one open packet and are flushed at the end, so that the probe needs no
  CTX_DISABLE and no map scan. Any context of 128 segments or more is disabled. New contexts take the rest,
  spread over the free lanes, and the probe fails unless each bank's quotas add up to exactly 256. Each
  context is mapped to a stream of its own lane and anchored by a packet of one fragment. It then gets
  quota - 1 one-fragment packets of 1 to 8 bytes out of order, which wait for the packet it needs next (a
  context with a quota above 64 first holds the rest in an open packet of full fragments). The needed packets
  of a bank leave their lanes together, so the bank takes all their headers before the first one commits.
  The banks are filled in pairs, so that one pair's records drain while the next pair fills. No fragment may
  find the free list empty (counter 64 + 8b + 5 stays 0), and every needed packet must arrive exactly once.

Every lane clock runs at 4.000 ns, in phase with the others, because each lane edge at a time of its own
costs a time step of the whole design in simulation. The exceptions are the rate run's cases with the lane
clocks apart (see the table above) and two reset cases. In the transfer
case, lane 1 runs at 3.998 ns, 0.7 ns after lane 0, and lanes 2 to 7 wait in reset with their clocks stopped.
In the stopped-clock case, lane 5's clock is stopped through a core reset and restarted at several phases.

There are six runs, each ending with ``BENCH PASS`` or ``BENCH FAIL``. The workload and the rate run each hold
one group of cases. Each of the other runs holds two groups, one after the other without a core reset between
them, except that the one-bank cases run beside the quota group's generation wrap, whose sixteen map scans leave
the lanes free. The window run starts with a third group, the register files, which ends with a core reset. The
sign-off asks that all runs together take under 40 seconds of CPU. The figures below are the simulator's own
CPU time in the bank's whole sign-off run of release 1.1 (commit 777cec5), on the sign-off's build of the
bench, while other runs loaded the machine. They add up to 55.3 s, over that aim. On release 1.0 the same
kind of load gave 51 s against 36.0 s on a quiet machine, so most of the rise is the load, and the rest (about
8%) is the cases of release 1.1, measured side by side with the bench of release 1.0. The rate run's long
cases (``+rate_long``, about 31 s) run outside the sign-off, in ``make sim-rate-long``.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU (s)
   * - ``+test=workload``
     - 3.1
   * - ``+test=resets+order``
     - 10.1
   * - ``+test=window+framing``
     - 15.2
   * - ``+test=quota+one_bank``
     - 11.8
   * - ``+test=time+remap``
     - 9.9
   * - ``+test=rate``
     - 5.2

The groups are these.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Cases (run)
     - Traffic
     - Further checks and figures
   * - Workload (``+test=workload``)
     - All eight lanes at full rate, tunnels over all four banks, with retransmissions, duplicates and
       reordering within the window. Ahead of the measured window, ``test_mode`` is held high with
       ``scan_en`` low and every reset released, from 100 ns to 1,100 ns into the traffic
     - ``FIGURE ingress_gbps``, at least 128.0. ``FIGURE out_beats_per_cycle``, at least 0.60 (Data flow and
       rates). ``FIGURE read_latency_bankN`` (N = 0 to 3) from counters 96 to 99, equal to 6. The activity for
       power. In test mode the reset synchronizers are bypassed and nothing else changes, so every record
       is checked as in function, ``test_mode`` must stay high for at least 1,300 core cycles, and each lane
       must deliver at least 8 fragments sampled whole in that stretch. No reset input may change while
       ``test_mode`` is high, because the simulator does not carry a reset that the bench changes through
       the bypass
   * - One bank (``+test=quota+one_bank``)
     - As the workload, with every tunnel on bank 0
     - ``FIGURE ingress_gbps``, at least 128.0. No word is written into a full CDC RAM (an RTL assertion)
   * - Resets (``+test=resets+order``)
     - Core and lane resets, alone and together, at their minimum lengths, from a random start state, in
       mid-traffic and in each cycle of a CDC transfer. The core reset asserted in every cycle of a
       configuration command in turn, from its first word until the reset comes after its status record,
       and likewise in every cycle of a short output record until the reset comes after its last beat. An
       access in the first cycle after each reset, which after the per-cycle resets is a command presented
       from the release on. A lane clock stopped through a core reset and restarted at several phases. The
       map configured, the core reset, the map configured differently. A fragment for every context of every
       bank, mapped while the context is disabled. A lane reset followed by a sequence jump of 41,700. The
       first frame after a lane reset, sampled on the first edge after the release. Every context of every
       bank set up, set up again and flushed, and context 18 of each bank given a whole and a lossy packet
     - No transfer is accepted while the logic behind a port is in reset, a record cut by a core reset ends
       without ``tlast``, no stale word is read, nothing follows the old map, the fragments for disabled
       contexts counted as generation drops, every stream of a reset lane re-anchors, the frame after a lane
       reset dropped, the result of every command
   * - Register files (``+test=window+framing``, first)
     - Contexts 0 to 7, 8 to 15 and 16 to 18 of every bank in three shifts, with a core reset between shifts.
       Each context fills each of its 64 slots once while the slot before it is still empty. In the first two
       shifts, each half of a context's window is a fill of 31 waiting fragments of 1 to 7 bytes and one
       releasing fragment, so that every bank holds all 256 segments at once. The waiting fragments are tails
       in the first fill and whole packets in the second, released by a 128-byte head and an 8-byte tail.
       The last context of each bank releases 8 lane cycles after the others and with the other kind of
       fragment (a tail in the first fill, a head in the second), so that it takes segment 255
     - Every record checked. All 4,864 slots of the four banks filled ahead of the slot before them and
       delivered, and every bank holding 256 segments in each of the four fills. A slot pointer or segment
       flag that misses its write or takes a later one gives a wrong record. Segment 255 goes to a releasing
       fragment, which retires as soon as it commits. In the first fill the other lanes' heads, with the
       opposite start flag, are still passing then, so a stray write to it between the commit and the
       retire gives a wrong record as well
   * - Window (``+test=window+framing``)
     - Out-of-order fragments, an end fragment and the next packet's start ahead of a retransmitted middle
       fragment, fragments 101 to 163 behind a lost 100 and then 227, duplicates of every kind. In every
       bank, context 14 at a quota of 2: a duplicate of a fragment held behind a gap at E while only the
       reserve segment is left, then a fragment over quota inside the window of an open packet
     - Length, ``tlast``, both times and the loss flag of each record, the duplicate and lost counters, and
       each bank's duplicate and over-quota counters exactly
   * - Quota (``+test=quota+one_bank``)
     - Eight 45-fragment lines in step on one bank, a context at its quota whose expected fragment is
       retransmitted, a lane held in reset mid-packet with a short timeout, setups beyond 256 segments
     - No loss or a refused setup, the retransmission taken, the other lanes' lines whole after the timeout,
       the timeout counter
   * - Remap (``+test=time+remap``)
     - A context set up for another tunnel while an old fragment is held in each stage in turn (CDC RAM,
       decoder, crossbar, write buffer, between header and trailer). A map write racing a lookup of the same
       entry. Flush and disable under traffic
     - Generation drops counted, no old payload at the output
   * - Order (``+test=resets+order``)
     - A 64 B frame captured at 100 ns completing before a 2 KB line captured at 0 in one bank. A bank's next
       head in flight after a pop while another bank holds a later one. Equal completion times. Status records
       among packets. ``m_axis_tready`` stalls
     - Order and placement of every record
   * - Framing (``+test=window+framing``)
     - Bad sync, check, reserved bits and length, a bit error in a length field, bad CRCs, a trailer with high
       bits set, unmapped streams, an overflow mid-fragment on lane 4, on lane 6 and again on lane 4
     - The next good header is found, only the fragments hit are lost, the lane counters, and lane 4 works
       again after its second overflow
   * - Time (``+test=time+remap``)
     - ``ptp_time`` crossing 2^32 boundaries, a fragment held in the window more than 2^24 ns with the largest
       timeout, completion times that wrap. Every context of every bank timing out (520 ns), with the same
       traffic in the same cycles in banks 0 and 1 (lanes 0 and 4) and in banks 2 and 3 (lanes 1 and 5), one
       fragment every four lane cycles
     - Capture times rebuilt, order kept across the wrap. Each context's timeout record within
       ``CONTEXTS`` + 2 cycles (15.6 ns) of the same context's in the other bank of its pair, because the
       timeout scan visits one context a cycle
   * - Rate (``+test=rate``)
     - First with the lane clocks apart, in three arrangements of offsets within 100 ppm of 4.000 ns and
       phases over the period (``report``, the phases of a failing case of release 1.0, ``spread`` and
       ``skewed``). In each, eight contexts at a quota of 32, one for each lane, take back-to-back one-word
       packets with the output always ready, 100 a lane (0.988 of the bank's beat a cycle), on bank 0 and in
       the ``spread`` arrangement on bank 2. In the ``report`` arrangement also 24-byte fragments (0.889, 26
       a lane), and lanes 4 to 7 sending each pair of
       sequence numbers in reverse (12 pairs a lane). ``make sim-rate-long`` (``+rate_long``) runs every case in
       every arrangement at 600 one-word packets a lane and 360 of 24 bytes, where a bank that falls behind
       overflows its lanes, and adds context 0 of bank 1 fed by all eight lanes in sequence order, which reach
       it out of order. Then, with every lane clock at 4.000 ns in phase, context 0 of bank 0 fed one-word
       fragments by all eight lanes in turn, in sequence order (0.99, 7 a lane), so that its headers and
       commits reach the bank in consecutive cycles, and the same with 12 a lane, except that lanes 0 and 1 swap
       their sequence numbers in the second round, so that commit 8i + 1 reaches the bank before 8i and
       leaves slot E full. Between the 24-byte case and the shared ones, eight lanes of one-word fragments
       on their own contexts, with lanes 4 to 7 sending each pair of sequence numbers in reverse (12 a lane),
       so that the retire scan and retires at commit push completion entries in the same cycles. After it,
       three rounds of one-word fragments with ``m_axis_tready`` high in only 25% or 30% of cycles, so that
       bank 0's completion queue stays full while the scan (lanes 4 to 7 reversed in the first round) and
       the retires at commit wait for room; each lane first jumps to a new E, so that one pair of its
       sequence numbers lands on slots 1 and 0 in that order. Then the in-order shared case on context 0 of
       bank 1 (7 a lane) and the one-word case on eight contexts of bank 2 (26 a lane, quota 27), so that
       the retire at commit and the crossbar's turns are held to the rate in two more banks. Last, context 1
       of bank 0 is flushed with one fragment at the far end of its window, so that its close steps through
       63 empty slots, while seven lanes send 24-byte fragments whose payload words carry 1 where a header
       carries its context number. A case that loses words ends with a core reset
     - No overflow in any lane's counter, nothing lost or dropped in bank 0's counters, every fragment
       delivered once, every capture time within the bound below, and at least 96% of the offered rate taken,
       in every case on contexts of their own and in the in-phase shared cases. ``FIGURE
       bank_ingress_beats_per_cycle_NAME``, ``FIGURE capture_delay_max_ns_NAME``, ``FIGURE
       lane_overflows_NAME`` and ``FIGURE fragments_lost_NAME`` for each case and arrangement (``8byte_report``,
       ``24byte_report``, ``8byte_bank2_spread``, ``8byte_one_context``, ``8byte_one_context_swapped``,
       ``8byte_one_context_bank1`` and the rest). Banks 1 and 2 have their counters checked
       against the model at the end of the run. The held-output rounds are held to delivery and bank 0's
       counters only, and the flush to delivery and the capture bound, since only headers of the closing
       context may wait for its close (Bank pipeline). Without the wait for slot E (Bank pipeline) the
       swapped case fails: the retire scan does not get the context until the lanes stop, and 23 of its 96
       fragments are not delivered once. Two cases go through the retire scan's out-of-order limit and are
       printed, not judged, apart from delivery and the records: the reversed pairs (0.522 to 0.569 of the
       0.988 offered, headers up to 83 ns late, nothing lost), and in the long run the shared context of bank
       1 with the lane clocks apart, whose records are matched to their fragments so that a wrong or doubled
       record still fails (0.431 to 0.474, headers up to 655 ns late, every lane overflowing, 2,382 to 2,622
       of 4,800 packets lost). On release 1.0 the ``report`` arrangement took 0.944 of 0.988 at 600 a lane,
       with headers up to 268 ns late, 16 lane overflows and 1,039 of 4,800 packets not delivered, and at 100
       a lane 218 of 800 headers were more than 32 ns late

``ingress_gbps`` counts the lane bits that the output accounts for, delivered or dropped by a rule, over the
measuring window.

In the rate run, a header must be taken by its decoder at most 32 ns after its lane sampled it. While the bank
keeps up, the decode delay through the CDC RAM, its pointer synchronizer and the decoder is within 20 ns
(interface document, Output stream), and at most two beats of the header's own lane wait ahead of it at the
crossbar, each behind one beat of every other lane, which adds 16 cycles (11.9 ns). The rate that a bank takes
is measured at the decoders, as the beats of each lane's fifth to last fragment (second to last in the
in-order shared case, which sends seven a lane) over the time between their capture times, summed over the
lanes.

The rest of the verification is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Check
     - What it does
     - Where it runs
   * - Message model (Murphi)
     - The receive window at the smallest size at which requests collide (two lanes and a window of 4), with
       fragments in order, reordered, duplicated and lost, quotas, the timeout, and a remap racing a fragment.
       An unexpected message in a state is an error. It checks data, order, segment ownership, that every open
       packet completes or is reported lost, and deadlock
     - ``make model``
   * - Pipeline model (Murphi)
     - The bank's ingress and context pipeline cycle by cycle, with all its tables, two interleaved lanes, the
       beyond-window wait with a jump of twice the window, the forwarding between back-to-back beats of one
       context and the retire at commit. Same checks
     - ``make model``
   * - Mutants
     - 30 mutants over all modules and 20 more in control logic, against every run above
     - CI, from the first landing whose testbench passes
   * - Coverage
     - Lines and branches of the RTL over all runs
     - CI, from RTL freeze
   * - Gate-level runs
     - Every run on the synthesized and the final netlist of each level
     - ``make signoff``
   * - Scan shift simulation
     - In ``shift`` mode, a pattern through each of the 44 chains of the top's routed netlist (32 of them
       through the banks' own chains) and each of the bank's 8, seen at ``scan_out`` after the chain's
       length with its polarity
     - ``make scan-shift``, in CI
   * - Four-state run
     - From an unknown state, with every lane sending from the first cycle after reset. No control output is
       unknown once the reset has taken effect. ``cfg_ready`` and ``m_axis_tvalid`` count in every cycle, and
       ``m_axis_tlast``, ``m_axis_tuser`` and ``m_axis_tkeep`` only while ``m_axis_tvalid`` is high, because
       they are data registers without a reset
     - ``make four-state``, in CI
   * - Flat timing
     - Both levels' routed netlists and extracted parasitics, in each mode at SS and FF. Every bank port path,
       and each bank's read path stage by stage: request out, bank port, cursor, address, RAM, data,
       response register, response and return. The wire across the bank's edge counts to the top. The read
       latency is counted in register stages from the merger's request register to its return register
     - ``make flat-timing``, in ``make signoff``
   * - Equivalence
     - The last netlist of each level against its RTL, with the RAMs compared at their pins, ``scan_en`` held
       at 0 and the scan outputs left out
     - CI after the flow, and ``make signoff``

Each model must finish within five minutes. Where a size has to be cut for that, the cut is recorded here. Each
counterexample that a model finds becomes a directed case in one of the runs above.

RTL freeze
----------

The RTL is frozen as of commit 8c4f415, its last change. From here on a change to ``rtl/`` needs a reason
from a report, a review row or a failing test, which its commit message gives, and CI runs the coverage
check with the bench at both levels.

Three changes have been made since, each with its reason from a report or a failing case. The crossings check
of the top found the core reset reaching registers through the reset synchronizer's test-mode bypass, which
synthesis had built with a consensus term that passes the port whatever ``test_mode`` is. The synchronizer now
keeps the two arms of its bypass as nets (commit 2d2abb4), and its function is unchanged.

A second change has its reason from the bench run time report. The slot pointers and segment flags lost
their instantiated clock gates and are written with write enables (commit 1d739ff, see Test). Synthesis
gates them as before, so the netlist holds the same gates and registers. Both levels were implemented again
from synthesis and signed off at commit 629e79c.

The outline is frozen with it. Both levels routed clean inside it with no overflow, so the outline that the
plan derived from 66% starting utilization stands. The table gives the implementation of commit 1864b2a
(``bank-route-2`` and ``top-route-4``).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Cells in the free area, floorplan
     - Placed
     - Routed
   * - ``reassembly_bank``
     - 186.000 x 173.000
     - 32,178
     - 65.9%
     - 69.2%
     - 80.6% (15,079 of 18,719 um2)
   * - ``seaspray_lfe``
     - 406.026 x 392.850
     - 159,507
     - 34.1%
     - 36.2%
     - 42.4% (10,381 of 24,509 um2)

The routed bank holds 2,123 um2 more than at placement, mostly the 12,398 hold buffers on the scan inputs
after the clock tree (run record: Clock trees and routing). The top's free area is the band, the lane
column and the strips, and its utilization stays low because the band's width is set by the four banks.

A third change has its reason from a failing rate case. The requirements ask each bank to take one beat a
cycle, and eight lanes of one-word fragments into one bank offer 0.99. The frozen bank took 0.25 of them in the
rate run and left headers up to 792 ns late in their CDC RAMs (see Data flow and rates). The context pipeline
now forwards its context writes to the operations behind it, retires a commit that ends a packet at E at once,
and holds a commit whose context has slot E full until the retire scan has run (see Bank pipeline), and the
pipeline model checks all three (commits 55e3274 and d54339a). The read path is unchanged. The change was
reviewed from the requirements and the changed plan (review table, H1 to H7). Synthesis of the bank gives
56,340 cells and 23,101 flops in ``bank-route-5``, against 55,026 and 23,075 before, so 1,314 cells more, less
than one context's worth, and ``CONTEXTS`` stays at 19. Placement meets setup at SS with 16.0 ps of slack, and
the routed bank with 20.3 ps.

With the scan chains ordered along the clock tree (see Test) the hold buffers fell, and in ``bank-route-5``
the routed bank's cells fill 74.9% of its free area (14,021 of 18,719 um2) and the top's 40.6% (9,956 of
24,509 um2, ``top-route-11``), both inside the frozen outline.
