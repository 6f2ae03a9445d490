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

The merger reads one beat a cycle and the output moves one beat a cycle. A record costs one header beat more
than its payload, so the output keeps up with the ingress for packets of two or more payload beats.

Reassembly rules
----------------

Contexts
~~~~~~~~

Each bank has ``CONTEXTS`` contexts (32). A context is set up for one tunnel with a type, a tunnel number, a
segment quota and a generation. A map entry names bank, context and generation, and every fragment carries the
generation of the entry it was looked up in. Each context has a 64-slot receive window that starts at its
expected sequence number E. Slot k of the window holds sequence number s where s mod 64 = k.

A context holds, for the window: E, a 64-bit bitmap of full slots, a segment pointer for each slot, an anchor
flag, and a count of the segments that it holds. For the packet at the retire point it holds whether a packet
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
2. The anchor flag is set: if the context holds anything (bitmap not empty or a packet open), the window is
   closed first (see Closing the window) and the header waits. Then E is set to the sequence, the anchor flag
   is cleared, and the fragment is in the window.
3. d >= 2^15: behind the window, a duplicate.
4. d < 64 and the slot is full: a duplicate.
5. 64 <= d < 2^15: beyond the window. The header waits, and with it the bank's whole write port, until the
   retire scan has moved E to sequence - 63 (see Retire scan). The fragment is then in the window.
6. In the window: the fragment takes a segment if d = 0 and count < quota, or if d > 0 and count < quota - 1.
   The last segment of the quota is kept for the expected fragment, so that a context at its quota still
   takes the fragment that lets it retire. Otherwise the fragment is dropped as over quota. A fragment that
   finds no free segment is dropped and counted; with correct quotas this does not happen.

A dropped fragment's payload beats are discarded. A taken fragment's beats are written to its segment.

Commit
~~~~~~

The last payload beat carries the CRC result. The fragment is committed if the CRC is good, the generation
still equals the context's, the context was not flushed or set up since the header, and its slot is still
empty: the slot's bit and pointer are set and the segment's flags are written. Otherwise the segment is freed
and the fragment counted (a full slot as a duplicate, a flush or generation change as a generation drop, a bad
CRC only at the lane). An aborted fragment (lane reset or overflow) frees its segment and is not counted at
the bank.

Retire scan
~~~~~~~~~~~

The retire scan handles one slot of one context a cycle, round robin over the contexts that have work. A
context has work when slot E is full, or when it is skipping.

Retiring slot E, which holds segment s:

- If s has the start flag and a packet is open, the open packet completes with loss 1 (it never saw its end).
- If s has the start flag, a packet opens with s as its first segment, loss 0, and the capture time rebuilt
  from s's 32 stored bits and the current time.
- If s has no start flag and a packet is open, s is linked after the last segment.
- If s has no start flag and no packet is open, a packet opens with loss 1 (its start was lost), with s's
  capture time.
- The length grows by s's byte count. If s has the end flag, or the packet now has 64 segments, the packet
  completes, with loss 1 in the second case.
- E advances by one and the slot is cleared.

Skipping slot E (empty) while skipping marks the open packet lost, counts one lost fragment, and advances E.

The capture time is rebuilt as the latest time not after the current ``ptp_time`` whose low 32 bits match the
stored ones. It is right while a fragment retires within 2^32 ns (4.29 s) of its capture, which the timeout
guarantees with a wide margin.

Skipping
~~~~~~~~

A context skips in three cases.

- Beyond the window: it skips until E = sequence - 63, retiring full slots on the way.
- Timeout: a context that holds anything and has made no progress for the reassembly timeout skips to its
  next full slot. If its bitmap is empty it completes its open packet with loss 1 and sets its anchor flag.
  Progress is a retire, and the first fragment committed into a context that held nothing.
- Closing the window (flush, disable, or an anchoring fragment on a context that holds anything): it skips
  through all 64 slots, retiring what it holds, then completes its open packet with loss 1 and sets its
  anchor flag.

Completion
~~~~~~~~~~

A completed packet enters the bank's completion queue (16 entries) with its completion time (the bank's copy
of ``ptp_time`` in that cycle), capture time, tunnel, type, length, loss, context and first segment. The retire
scan waits while the queue is full. Segments are freed as the merger reads them, loss records included.

Merger and output order
-----------------------

Each bank sends its completion entries to the merger in queue order, under credits, into a four-entry head
FIFO per bank at the merger. With each entry, and in every cycle, it also sends a watermark: the completion
time of its oldest entry not yet sent, or its current time if it has none. Entries and watermark travel the
same registers, so every entry that a bank has not yet shown completed at or after its watermark.

The merger takes the head with the smallest completion time, lower bank first on a tie, but only when that time
is below the watermark of every bank whose head FIFO is empty. The output is therefore in completion-time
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
     - merger return register
     - center

At the bank's ports, a request seen in cycle n is answered in cycle n + 4. The bank reads the next link of a
segment at the segment's first beat, so it is known before the segment's eighth beat; the last segment of a
packet is followed by the next packet's first segment, which its completion entry gives. The merger holds a
return buffer of eight beats and sends a read only with a free place in it, so it never stalls a bank.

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

Lane reset sequence: the write side's reset drops its alive flag at once and clears its write pointer two lane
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

Test
----

Every flop is on a scan chain except the synchronizers' first stages and the reset synchronizers, which are
bypassed in ``test_mode``. Chains stay inside one clock domain. Clock gates are ASAP7 ICGs behind
``clock_gate``, with ``scan_en`` on their test pin.
