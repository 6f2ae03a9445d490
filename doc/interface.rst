Interface
=========

seaspray-lfe takes eight A-PHY lanes on the west edge and sends one AXI4-Stream of completed packets and
status records east. This document gives everything that can be seen at the ports and through the
configuration port: signals, word formats, commands, replies, counters, and the outcome wherever two requests
can meet on one address or resource. The rules behind the outcomes are in the plan, under Reassembly rules.

Bit numbers are little-endian. A byte stream maps onto a 64-bit word with byte 0 in bits 7:0, and onto a
128-bit beat with byte 0 in bits 7:0. Times are nanoseconds of the gPTP timebase.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.35 GHz in ``func``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``laneN_clk``
     - in
     - 1
     -
     - Recovered clock of lane N (N = 0 to 7), 250 MHz
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - Lane reset, active low. Must be held while ``laneN_clk`` is absent
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - ``laneN_data`` holds a word
   * - ``laneN_data``
     - in
     - 64
     - ``laneN_clk``
     - Lane word (see Lane stream)
   * - ``ptp_time``
     - in
     - 64
     - ``core_clk``
     - gPTP timebase, counting nanoseconds of real time. It must increase at least once every 8 ``core_clk``
       cycles, by at most 65,536 in one cycle. While no context holds anything, no fragment is in flight and
       no record waits for the output, it may jump forward by up to 2^30 in one cycle
   * - ``cfg_valid``
     - in
     - 1
     - ``core_clk``
     - Configuration word valid
   * - ``cfg_ready``
     - out
     - 1
     - ``core_clk``
     - Configuration word accepted when ``cfg_valid`` and ``cfg_ready``
   * - ``cfg_data``
     - in
     - 32
     - ``core_clk``
     - Configuration word
   * - ``cfg_last``
     - in
     - 1
     - ``core_clk``
     - Last word of a command
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - Output beat accepted when both are high
   * - ``m_axis_tdata``
     - out
     - 128
     - ``core_clk``
     - Output beat
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``core_clk``
     - Byte enables; always contiguous from byte 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of a record
   * - ``m_axis_tuser``
     - out
     - 1
     - ``core_clk``
     - First beat of a record (the record header)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in ``func``; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 44
     - each chain's clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 44
     - each chain's clock
     - Scan chain outputs

The output stream follows AXI4-Stream. Once ``m_axis_tvalid`` is high it stays high, with the beat unchanged,
until the beat is taken, except when a core reset takes effect (see Resets).

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[8b+7:8b]``, b = 0 to 3
     - ``core_clk``
     - Bank b (instance ``u_bank_b``), eight chains
   * - ``scan_in[35:32]``
     - ``core_clk``
     - The top's core-domain flops
   * - ``scan_in[36+N]``
     - ``laneN_clk``
     - Lane N's write-side flops

``scan_out`` mirrors ``scan_in``. In ``shift`` mode every clock runs at 100 MHz from its own port and
``scan_en`` and ``test_mode`` are 1. Chains never mix clock domains.

Resets
------

Every reset input is synchronized into each domain that it clears, for assertion and release alike, by two
flops of that domain's clock. Logic behind a synchronizer resets synchronously. In ``test_mode`` the
synchronizers are bypassed and the port reset is used directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 4 ``laneN_clk`` cycles of every running lane
     - Every core-domain register of both levels, the tunnel map's valid bits, every bank, the read side of
       every lane, and, through a synchronizer in each lane domain, every lane's write side
   * - ``laneN_rst_n``
     - 8 ``laneN_clk`` cycles
     - Lane N's write side, its CDC RAM's read side and its decoder

A core reset takes effect at the ports on the second rising ``core_clk`` edge after ``core_rst_n`` falls.
``cfg_ready`` and ``m_axis_tvalid`` fall just after that edge, so a transfer can still complete on it, and stay 0
until two edges after ``core_rst_n`` rises. A command word taken on that edge is discarded with the rest. A
configuration command that had not been fully accepted is discarded without a reply, and an output record that had begun
ends without ``tlast``. The receiver must discard a partial record when it sees the core reset.

The write side of lane N stays in reset for two ``laneN_clk`` edges after ``laneN_rst_n`` rises, through its
synchronizer, so words sampled on those two edges are dropped. The first word that can be taken is the one
sampled on the third edge. The same holds after a core reset: the first word taken is the one sampled on the
third ``laneN_clk`` edge after ``core_rst_n`` rises.

A lane reset drops every word of lane N that has not yet been passed to the crossbar. A fragment that was
partly passed reaches its bank as an aborted fragment and is dropped there. The decoder's output to the crossbar
is not cleared by the lane reset, so the abort is delivered even when the crossbar is stalled at that moment. After a lane reset every stream
of the lane re-anchors (see Reassembly rules). Lane resets never disturb other lanes or the output stream, but
for one case: on a context that several lanes feed, the reset lane's first header anchors the context, which
cancels the other lanes' fragments in flight (Where requests meet).

The read side of a lane leaves reset only after its write side has been seen in reset and then out of it,
through a two-flop synchronizer. A lane whose clock stopped during a core reset therefore stays flushed until
its own reset is asserted and released with its clock running.

Lane stream
-----------

Each lane carries fragments back to back. ``laneN_valid`` may drop between words at any time. A fragment is a
header word, 1 to 16 payload words and one trailer word.

Header word

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:56
     - sync
     - 0xA5
   * - 55:48
     - check
     - CRC-8 (polynomial 0x07, initial value 0, no reflection, no final XOR) of bits 47:0, taken as six
       bytes, byte 0 (bits 7:0) first
   * - 47:38
     - reserved
     - 0
   * - 37:32
     - stream
     - Stream number on this lane, 0 to 63
   * - 31:16
     - sequence
     - Fragment sequence number of the tunnel, modulo 2^16
   * - 15
     - start
     - First fragment of a packet
   * - 14
     - end
     - Last fragment of a packet
   * - 13:8
     - reserved
     - 0
   * - 7:0
     - length
     - Payload bytes, 1 to 128

A header is good when sync is 0xA5, the check matches, the reserved bits are 0, the length is 1 to 128, and
a fragment without the end flag has length 128. The fragment then holds ceil(length/8) payload words; bytes
beyond the length in the last word are sent as 0 and ignored.

Trailer word: bits 31:0 hold the CRC-32 of the fragment, bits 63:32 are 0. The CRC-32 is the Ethernet one
(polynomial 0x04C11DB7 reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the header word's eight
bytes and then every byte of every payload word, padding included, in byte order. A fragment whose trailer
bits 63:32 are not 0 fails its CRC.

A tunnel is one stream of one lane. Its map index is ``lane * 64 + stream``.

Framing
~~~~~~~

The decoder searches for a good header after a reset, after a bad header, after a bad CRC, and after an
overflow. While searching it drops every word that is not a good header. A word that follows a fragment's
trailer must be a good header, or searching starts with it.

Overflow
~~~~~~~~

Each lane has a 64-word CDC RAM. A word that arrives while the RAM is full is dropped, and so is every word
after it until the RAM has been read empty. The decoder then aborts the fragment in progress, counts one
overflow, and searches for the next good header. Only the fragments that lost words are lost.

Output stream
-------------

The output carries records. A record is a header beat (``m_axis_tuser`` = 1, ``m_axis_tkeep`` = 0xFFFF)
followed by payload beats for a packet record, or the header beat alone (with ``m_axis_tlast`` = 1) for a
status record. Bits 127:126 of the header beat give the kind: 01 for a packet, 10 for a status record.

Packet record header

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - capture_time
     - ``ptp_time`` (as registered at the port) in the cycle the decoder took the header word of the packet's
       first stored fragment from the CDC RAM. While the bank's write port holds no lane back, this lags the
       lane's sampling of the header word by a fixed decode delay, within 20 ns
   * - 95:64
     - completion_time
     - Low 32 bits of ``ptp_time`` when the packet entered its bank's completion queue
   * - 111:96
     - length
     - Payload bytes of the record, 1 to 8192
   * - 120:112
     - tunnel
     - Tunnel number given when the context was set up
   * - 122:121
     - type
     - Packet type given when the context was set up (0 CSI-2 line, 1 Ethernet frame, 2 and 3 free)
   * - 123
     - loss
     - 1 when fragments of the packet were lost (see Reassembly rules)
   * - 125:124
     - bank
     - Bank that held the packet
   * - 127:126
     - kind
     - 01

The payload follows in ceil(length/16) beats, packed, with ``m_axis_tkeep`` set for the bytes present and
``m_axis_tlast`` on the last beat. A packet record with loss 1 holds the fragments that were stored, in
sequence order, packed as received.

A copy of a fragment that the bank has already delivered drops as a duplicate. The bank re-anchors a context
on a fragment more than 64 behind its window only when the context holds nothing and has made no progress for
one reassembly timeout. A fragment, and every copy of it, must therefore reach its bank within one reassembly
timeout of its first transmission, as ``ptp_time`` counts it, and before its stream first sends the sequence
number 2^15 above it. Time in which the block holds a lane back, because the output is held, counts against
that timeout, so the timeout must stay well above the longest hold. The bank cannot tell a copy that arrives
later from a new fragment, because a 16-bit window reads a copy 2^15 or more behind as beyond the window, so
such a copy can re-anchor the context and be delivered again. The first fragment of a stream after a lane
reset, CTX_SETUP, CTX_FLUSH or CTX_DISABLE anchors the window whatever its number, so copies sent across these
events can be delivered again too. A fragment older than the one that anchors or re-anchors a context, and
within 63 of it, drops as a duplicate when it arrives later.

A stream whose sequence numbers jump back by more than 64, or forward by 2^15 or more, while it is unmapped is
dropped as duplicates until its context has made no progress for one reassembly timeout, and then re-anchors.
The bank keeps the time of last progress in 24 bits, so after a ``ptp_time`` jump while idle the re-anchor can
come up to one timeout after the jump.
One that jumps back by 64 or fewer drops until it passes its old E. The management core should issue a
CTX_FLUSH when it maps a stream that restarted, so that the stream's next fragment anchors the window.

Packet records appear in order of completion time. Completion times never decrease along the stream, with
records of equal completion time in increasing bank order, while no record waits more than 2^31 ns for the
output. Within one tunnel, packets appear in sequence
order between two closes of its window (a flush, disable, timeout or re-anchor). The full completion time can be rebuilt from the capture time, since a packet completes less than 2^31
ns after its capture.

Status record header

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - data
     - Reply value
   * - 39:32
     - tag
     - Tag of the command
   * - 47:40
     - opcode
     - Opcode of the command
   * - 55:48
     - result
     - 0 done, 1 refused (quota), 2 refused (context busy), 3 bad command
   * - 63:56
     - reserved
     - 0
   * - 95:64
     - time
     - Low 32 bits of ``ptp_time`` when the reply was queued
   * - 125:96
     - reserved
     - 0
   * - 127:126
     - kind
     - 10

Status records are placed between packet records, never inside one, in the order of their commands. Once a
reply is queued, the merger begins no further packet record until that status record is placed. The status
record therefore follows only the packet records that the merger had begun when the reply was queued, and at
most one of these is still being read from its bank at that moment.

Configuration port
------------------

A command is one or two 32-bit words with ``cfg_last`` on its last word. Word 0 holds the opcode in bits 31:24,
a tag in bits 23:16 and argument A in bits 15:0. A second word, where the command has one, is argument B.
Bits of A and B outside the fields in the table below are ignored. Every command gets exactly one status
record. A command with an unknown opcode or the wrong number of words gets result 3, and so does a CTX_SETUP,
CTX_FLUSH or CTX_DISABLE that names a context of ``CONTEXTS`` (19) or more. A refused command (result 1, 2
or 3) changes nothing and replies with data 0. Commands are executed one at a time in order. ``cfg_ready``
stays low while a command executes or while the reply queue (four records) is full. While the output is held, at
most 13 commands are taken: four replies wait in the reply queue and up to nine in the merger's return buffer
and output register.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words
     - Argument A
     - Argument B
     - Reply data
   * - 0x01
     - MAP_WRITE
     - 2
     - 8:0 map index
     - 15 valid, 9:8 bank, 5:0 context
     - The entry as written
   * - 0x02
     - MAP_READ
     - 1
     - 8:0 map index
     -
     - The entry
   * - 0x10
     - CTX_SETUP
     - 2
     - 7:6 bank, 5:0 context
     - 29:28 type, 24:16 tunnel, 8:0 quota
     - 3:0 new generation
   * - 0x11
     - CTX_FLUSH
     - 1
     - 7:6 bank, 5:0 context
     -
     - 0
   * - 0x12
     - CTX_DISABLE
     - 1
     - 7:6 bank, 5:0 context
     -
     - 0
   * - 0x20
     - SET_TIMEOUT
     - 2
     -
     - 23:0 reassembly timeout in ns, 1 to 8,388,608 (result 3 otherwise)
     - The timeout
   * - 0x30
     - COUNTER_READ
     - 1
     - 7:0 counter index
     -
     - Counter value

Map entry, as written and read: bit 31 valid, bits 11:8 generation, bits 7:6 bank, bits 5:0 context. The
generation is not given by MAP_WRITE: the configuration port fills in the context's current generation. A
context number of ``CONTEXTS`` or more has generation 0. An entry whose valid bit is 0 reads as 0, and MAP_WRITE
with valid 0 replies 0.

CTX_SETUP is refused with result 2 if the context is enabled, and otherwise with result 1 if the bank's quotas
would then add up to more than 256 segments or the quota is 0. Otherwise the context's generation advances by
one (modulo 16), the context is enabled with the given type, tunnel and quota, it will anchor on its next
fragment, and the reply carries the new generation.

The management core must not enable two contexts with the same tunnel number, in one bank or in two. The block
does not check this. The records of both contexts then carry that tunnel number, and their order relative to each
other is not specified.

CTX_FLUSH closes the context's window (see Reassembly rules) and returns when that is done. CTX_DISABLE does the
same, disables the context in its bank, then clears the valid bit of every map entry that names it, and releases
its quota once the merger has read every segment that the context held; it returns when all that is done. A
context can therefore be set up again any number of times without an old map entry matching its new generation.
Flush and disable of a disabled context are done at once. After reset every context is disabled with generation 0,
every map entry is invalid, and the timeout is 8,388,608 ns.

A context that holds fragments and has made no progress for the timeout skips its missing fragments (plan,
Reassembly rules, Skipping). The timeout scan sees the age within ``CONTEXTS`` cycles, and the skip starts when
the retire scan next takes the context. A context that holds fragments and has made no progress since its last
timeout times out again at the next visit, whatever its age, and each timeout counts once.

A CTX_DISABLE of an enabled context that holds nothing takes about 2,580 core cycles (1.9 us), nearly all of
it in the scan of the map. The configuration port reads each of the 512 entries and waits for the answer
before it clears the entry or moves on, which takes 5 cycles an entry and 4 more for each entry that it
clears, so the scan alone takes at least 2,560 cycles. Each read holds its map RAM for one cycle in five, so
lookups go on between them. A context that still holds packets adds the time the merger takes to read them.

Counters
~~~~~~~~

Counters are 32 bits, wrap, and are cleared only by the core reset.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
   * - 8N + 0
     - Lane N: fragments whose header was passed to the crossbar (aborted ones and CRC errors included, unmapped
       ones, which the decoder drops, not)
   * - 8N + 1
     - Lane N: bad headers. One for each word that directly follows the trailer of a fragment with a good CRC
       and is not a good header. Words dropped while the decoder searches are not counted
   * - 8N + 2
     - Lane N: CRC errors (fragments of unmapped streams included)
   * - 8N + 3
     - Lane N: overflows
   * - 8N + 4
     - Lane N: fragments of unmapped streams
   * - 64 + 8b + 0
     - Bank b: packet records with loss 0
   * - 64 + 8b + 1
     - Bank b: packet records with loss 1
   * - 64 + 8b + 2
     - Bank b: duplicates (behind the window, slot already full, or full at commit)
   * - 64 + 8b + 3
     - Bank b: fragments dropped by generation mismatch or a disabled context, or cancelled in flight by a setup,
       flush, disable, anchor or re-anchor. A cancelled fragment counts here even when its CRC failed (the lane
       counts its CRC error as well)
   * - 64 + 8b + 4
     - Bank b: fragments over quota
   * - 64 + 8b + 5
     - Bank b: fragments that found no free segment
   * - 64 + 8b + 6
     - Bank b: reassembly timeouts
   * - 64 + 8b + 7
     - Bank b: fragments declared lost, by every skip. A fragment dropped as over quota whose slot a skip
       passes counts here as well
   * - 96 + b
     - Bank b: largest merger read latency seen, in cycles

Every other index reads 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A map write and a lookup of the same entry
     - A configuration access has priority on its map RAM in its cycle and the lookup waits a cycle. A lookup
       returns the entry as it stood when its RAM read took place. Whether a header that is in flight when a
       map write is accepted uses the old or the new entry is free; a fragment that uses an old entry of a
       context that was set up again carries an old generation and is dropped.
   * - Two lanes' lookups on one map RAM
     - Round robin among the four lanes of that RAM. Order is free.
   * - A context command and fragments in flight
     - The command enters the bank's ingress pipeline between beats. Fragments whose header the bank took
       before the command are dropped at commit if the command was a flush, disable or setup of their
       context, and counted as generation drops. Fragments whose header comes after it see the new state.
       Which beats of the crossbar pass the command is free.
   * - A CTX_DISABLE and lookups of a map entry that names its context
     - The bank disables the context first, and the map entries are cleared after that, before the reply. A
       fragment looked up while its entry is still valid is dropped at its bank as a generation drop (counter
       64 + 8b + 3), and one looked up after the entry was cleared is counted as unmapped at its lane
       (counter 8N + 4). Which of the two a fragment near the command meets is free. A fragment looked up
       after the command was accepted is never delivered.
   * - A merger read and a payload write on one RAM
     - The read goes first; the write waits in the write buffer. A read never waits.
   * - Two lanes on one bank
     - The crossbar takes one beat a cycle for each bank, round robin over the lanes. Beats of different lanes
       interleave; each lane's beats stay in order.
   * - Two fragments of one context
     - Handled one after the other in the order their headers reach the bank; the second sees every update of
       the first. Their commit order follows their last beats.
   * - Two copies of one sequence number
     - The first to commit with a good CRC is stored; the other is counted as a duplicate.
   * - An anchor or re-anchor and fragments in flight of its context
     - The fragments whose header the bank took before the anchoring header are dropped at commit and counted
       as generation drops, whether or not the anchor closed the window.
   * - A skip and a fragment in flight whose slot it passes
     - For the skip of a header beyond the window and of a close, the fragment is either committed ahead of
       the skip and delivered, or counted as lost by the skip and then as a duplicate at its commit. Which one
       is free. The timeout's skip, and the over-quota skip inside its range, stop at such a fragment instead
       (plan, Skipping).
   * - A timeout and the fragment at E in flight
     - If the commit comes first, the open packet completes with that fragment. If the timeout comes first,
       the open packet completes with loss 1 and the fragment opens a packet of its own (loss 1 if it has no
       start flag), and the timeout counter counts one. Which one is free. On a context fed by several lanes, a
       later fragment of another lane may commit first, before or after the header of the fragment at E is
       taken. The timeout then still stops at the fragment at E, which is delivered in a packet of its own,
       that later commit makes no second timeout, and the timeout counter counts one. A fragment whose
       header reaches the bank only after the timeout's skip has passed its slot is counted lost and then as
       a duplicate. If the fragment at which the timeout stopped ends without a commit (a bad CRC or an
       abort), the context times out again and the counter counts two.
   * - A fragment dropped as over quota and the wait at E
     - The context does not wait for a fragment that it dropped itself. When E comes to an empty slot between
       the first and the last fragment dropped as over quota, it skips to the slot after the last, stopping
       at a fragment still in flight, and the stream behind it is delivered again (plan, Skipping). The skip
       never takes E past the slot after the last.
   * - Heads of equal completion time in two banks
     - The lower bank number goes first.
