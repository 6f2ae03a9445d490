The bank's marks, its utilization and the port budgets (release 1.2)
===================================================================

Release 1.1 gave each context a stale mark and a timed-out mark. Both broke on legal input, and the layout
of release 1.1 missed two targets that release 1.0 met. The marks were mended in the RTL (commit 1fc9aed), each
with a testbench case that fails on release 1.1, and both levels were laid out again with three flow changes
and four port budgets set again.

The stale mark
--------------

The stale mark was cleared by progress in the ingress and by an anchor, but not by a retire of the retire
scan. After a timeout, the next fragment committed away from E is no progress, so the mark outlived the
retire scan's progress for as long as every commit found the context holding something. In the case that
shows it, forty packets of two fragments each, every start sent ahead of the end before it, follow a
timeout. A good copy of the sixth packet, 4.1 us after the original and 70 behind E, then re-anchored the
context and the packet was delivered a second time with loss 0. The RTL's own assertion ("made progress in
the retire scan while stale") fired first.

The retire scan now tells the context file whether its write-back retired anything, and that clears both
marks, as every other progress does. The bit replaces a 24-bit compare of progress times in each of the 19
contexts.

The timed-out mark after a long idle
------------------------------------

The timeout scan found a context due only by its 24-bit age, and a timeout records no progress. A context
timed out with its fragment at E lost for good, then idle for 2^24 + 1,000 ns (a ``ptp_time`` jump while
idle), read an age of about 1,000 ns against a timeout of 2,000. The skip past E came 769 ns after the next
packet's trailer, by which time the quota of 8 was full, and 66 of 80 packets were dropped as over quota. A
context that holds something and has its timed-out mark has made no progress since its timeout, so it is
now due at the scan's next visit whatever its age. The skip then comes 23 ns after the trailer.

.. list-table:: The testbench cases, on release 1.1 (13b4913) and on the mended RTL (1fc9aed)
   :header-rows: 1
   :widths: 22 16 31 31

   * - Case
     - Run
     - Release 1.1
     - Mended
   * - ``window_copy_after_timeout``
     - ``+test=window+framing``
     - Stops on the stale assertion. With assertions not fatal: ``BENCH FAIL``, one second record of the
       packet, 0 duplicates counted for the two copies
     - ``BENCH PASS``, both copies counted as duplicates
   * - ``time_timeout_after_jump``
     - ``+test=time+remap``
     - Stops on the stale assertion. With assertions not fatal: ``BENCH FAIL``, 66 fragments over quota
     - ``BENCH PASS``, all 80 packets delivered

Both cases were run on Verilator builds of their own. The six runs took 64.2 s of CPU together with the two
cases and 61.6 s without them, on the mended RTL, on a loaded machine.

Placed utilization of the bank
------------------------------

The bank of release 1.1 (``bank-route-9``) placed at 72.5% of its free core, 13,572 um2 of cells in 18,719,
against the floorplan's 66 +- 6%. The mended RTL placed at 72.1% with the same flow. Its scan netlist holds
12,878 um2 (68.8%), so placement added 3.3 points, mostly buffers. Two causes showed in the placed netlist.

- The timing-driven placer kept 543 um2 of buffers of its own, inserted against the cells' early positions.
- A fanout limit of 24 put 916 to 1,346 buffers on the scan enable alone (25,359 pins), and more on the
  register files' write enables.

.. list-table:: Placement trials on the scan netlist of commit 1fc9aed (cells, um2 and share of the free core)
   :header-rows: 1

   * - Placer's buffers
     - Fanout limit
     - Placed cells
     - Setup after repair (ps)
   * - kept
     - 24
     - 13,523 (72.2%)
     - +17.5
   * - kept
     - 32
     - 13,453 (71.9%)
     - +16.7
   * - kept
     - 48
     - 13,427 (71.7%)
     - +15.8
   * - left to repair
     - 32
     - 13,409 (71.6%)
     - +21.6
   * - left to repair
     - 48
     - 13,361 (71.4%)
     - +18.3

The bank now leaves buffering to the repair after placement, at a fanout limit of 48 (commit 526911e). Slew
and load still meet the sign-off's limits (electrical, 13 of 13, in the slack and electrical run of
``bank-route-10``). The top keeps the placer's buffers.

Port budgets
------------

In ``flat-25`` the top's part of ``wr_valid`` exceeded its 240 ps share in banks 1 and 3. Each new layout
then moved other parts across their shares, because the top's flow does not see the split. Each budget
was set again by the plan's rule (Bank ports), midway between the top's worst part and what the bank's
worst part leaves, from the flat timing named.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 18 30

   * - Group
     - Budget
     - New budget
     - From
     - Worst parts, top and bank (ps)
     - Miss that it mends
   * - ``wr_valid``
     - 240
     - 320
     - ``flat-25``
     - 269.0, 351.5
     - top 254.5 and 269.0 in banks 1 and 3
   * - ``wr_ready``
     - 460
     - 430
     - ``flat-routed-26``
     - 401.2, 260.7
     - bank 2.0 ps over in bank 3
   * - ``sts_valid``
     - 500, then 520
     - 540
     - ``flat-routed-26``, ``flat-routed-29``
     - 523.5, 153.8
     - top 504.9 and 501.0 in banks 0 and 2, then 523.5 in bank 2
   * - ``sts_data``
     - 400
     - 420
     - ``flat-routed-29``
     - 390.1, 258.7
     - none; the top had 9.9 ps left

In ``flat-routed-27`` the top's part of ``sts_data`` in bank 2 came to 469.8 ps against 400, while the bank's
parts reached 254.6, so no split could serve both. The configuration port's reply register, which reads
``sts_data`` of all four banks, stood beside the east banks' pins, 106 um from the west ones. Moving the
register alone to the centre of the pins, in a trial of the flow, left its multiplexer in the east (462.7 ps,
``flat-routed-28``).
The flow now holds the register and every gate of more than one input between it and the pins at the
centre of the pins that reach it while the placement is refined (commit 003e622), and the top's part fell
to 302.4 to 390.1 ps (``flat-routed-29``).

.. list-table:: Layouts and flat timing of the routed levels (flow extraction), func at SS
   :header-rows: 1
   :widths: 30 18 52

   * - Run
     - Setup, hold (ps)
     - Budget items that fail
   * - ``bank-route-10``, ``top-route-22``, ``flat-routed-26``
     - -0.7, +12.2
     - ``sts_valid`` top in banks 0 and 2, ``wr_ready`` bank in bank 3
   * - ``bank-route-11``, ``top-route-23``, ``flat-routed-27``
     - +21.4, +12.0
     - ``sts_data`` top in bank 2 (469.8 ps)
   * - ``top-route-24``, ``flat-routed-28``
     - +21.4, +12.5
     - ``sts_data`` top in banks 0 and 2
   * - ``top-route-25``, ``flat-routed-29``
     - +11.9, +11.9
     - ``sts_valid`` top in bank 2 (523.5 ps)
   * - ``bank-route-12``, ``top-route-26``, ``flat-routed-30``
     - -2.0, +12.1
     - none

The setup misses of ``flat-routed-26`` and ``flat-routed-30`` lie inside a bank. The flow's own extraction
of the flat netlists reads a 34-load net in bank 0 at 169 ps where the bank's own session reads 142 ps, and
the bank alone keeps +26.1 ps on that path. Flat timing on the sign-off runs' parasitics judges the release
(Results).

Results
-------

The layouts of commit 0dee9ef (``bank-route-12``, ``top-route-26``) passed the whole sign-off at commit
052d645 at both levels, and ``flat-26`` times them together on the sign-off runs' netlists and extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``bank-route-9``, ``top-route-21``)
     - Release 1.2 (``bank-route-12``, ``top-route-26``)
   * - Bank, placed utilization of its free core (target check)
     - 72.5%
     - 71.1%
   * - Bank, synthesized and placed cells
     - 58,238 and 67,975
     - 57,562 and 66,269
   * - Bank, sign-off setup (SS) and hold (FF)
     - +25.4 and +7.9 ps
     - +23.3 and +10.3 ps
   * - Top, sign-off setup (SS) and hold (FF)
     - +10.7 and +10.2 ps
     - +22.2 and +10.9 ps
   * - Flat timing, func setup (SS) and hold (FF)
     - +33.9 and +8.4 ps (``flat-25``)
     - +29.2 and +11.9 ps (``flat-26``)
   * - Least port-budget margin
     - -29.0 ps, the top's part of ``wr_valid`` in bank 3
     - +26.7 ps, the bank's part of ``sts_valid``
   * - Power of the workload, block and each bank
     - 253.0 and 54.0 mW
     - 250.8 and 53.4 mW
   * - Mutants caught, bank (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20; 20 of 20 with the case moved (6e86645)

The bank's surviving mutant 106 held the retire scan's progress bit at 0 in context 3 alone, where the new
case did not run. The case moved to context 3 (commit 6e86645). With the mutant written into a scratch copy of
the context file, ``+test=window+framing`` fails with 45 errors, and the sign-off's mutants check then caught
it. The project's own checks passed on these layouts: the target check (bank at 71.1%), the routing check,
scan shift through every chain, four-state, equivalence, the sign-off target check, flat timing with its bad
cases, the workload's output check and the rate run at full length, whose one-context case stays the miss on
the pending list. Not run for this release: the release bars (``signoff run --release``) and the protocol
models.

No ECO scripts or metal patches of release 1.1's layouts exist to keep: both levels were implemented again
from synthesis.
