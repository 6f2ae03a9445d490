Bank ingress rate at every fragment size
========================================

The requirements ask each bank to take one beat a cycle. Eight lanes of one-word fragments into one bank offer
0.99 beats a cycle, and the frozen bank took a third of that. This record follows the rate run from its
failure on the frozen RTL (commit 13cc417) to the forwarding context pipeline (commits 55e3274 and d54339a).

The failing case
----------------

``+test=rate`` sends every fragment to bank 0: eight lanes of one-word fragments on contexts of their own,
eight lanes of 24-byte fragments, and one context fed by all eight lanes in turn. On the frozen RTL it failed
in every case::

    BENCH ERROR 8byte: 174 of 208 headers taken more than 32 ns after the lane sampled them, up to 792 ns
    BENCH ERROR 8byte: bank 0 took 0.250 beats a cycle of the 0.988 offered
    BENCH ERROR 24byte: lane 0 overflowed its CDC RAM (counter 3 reads 1)
    BENCH ERROR 24byte: bank 0 took 0.348 beats a cycle of the 0.889 offered
    BENCH ERROR 8byte_one_context: bank 0 took 0.396 beats a cycle of the 0.988 offered

Cause
-----

A probe of the same traffic counted the stalls at issue. On contexts of their own, issue waited for the
retire scan in 348 of 513 cycles. Every visit of the scan costs a pick, a load, three cycles of slot fetch and
a write-back, and an operation waiting at issue made it give the context back before it had retired anything.
On one context, an operation waited while an earlier one on the same context was in I1 or I2, which let one
operation in every three cycles (258 stalled cycles of 511).

Fix
---

The context write of I3 is forwarded into I1 and I2, so operations on one context follow each other in
consecutive cycles, and a commit that ends a packet at E with nothing open is retired at once in I3 and pushes
its own completion entry. The pipeline model was changed first (switch ``WRITE_BACK_FORWARDED``). The review
of the change (review table, H1 to H7) found one fault in the design, H2: with one pair of fragments
swapped, slot E stayed full while the lanes kept the context busy, and the scan never took it. A commit whose
context has slot E full now waits at issue until the scan has retired the run (model switch
``SCAN_NOT_STARVED``, case ``8byte_one_context_swapped``).

.. list-table::
   :header-rows: 1

   * - Case of ``+test=rate``
     - Offered
     - Frozen bank (13cc417)
     - Forwarding pipeline (d54339a)
   * - ``8byte``, own contexts
     - 0.988
     - 0.250, headers up to 792 ns late
     - 0.966, up to 13 ns
   * - ``24byte``, own contexts
     - 0.889
     - 0.348, up to 614 ns, every lane overflowed
     - 0.889, up to 5 ns
   * - ``8byte_one_context``
     - 0.988
     - 0.396, up to 103 ns
     - 0.988, up to 6 ns
   * - ``8byte_one_context_swapped``
     - 0.988
     - not run on 13cc417; on 8ef0c46, 23 of 96 fragments not delivered once
     - 0.948, up to 14 ns

The figures of the new RTL are from ``make sim`` at commit f480862, whose RTL is that of d54339a, and the
sign-off's bench runs the same cases on RTL and on both netlists of each level (run record Sign-off excerpts). The bank's synthesis went
from 55,026 to 56,419 cells, and placement at SS from +23.7 to +16.0 ps of setup slack.

What stays open
---------------

Fragments out of order on one busy context still go through the retire scan, one visit for each run of full
slots. A probe before the starvation fix, with every round of eight sequence numbers sent in reverse lane
order, took 0.59 beats a cycle and headers were up to 251 ns late, one word short of a CDC RAM overflow. It
was not measured again after the fix, and no bench case holds the design to that pattern. The ``swapped``
case passes the 96% bar by 0.0005 beats a cycle.
