Top synthesis with the placed bank
==================================

Both runs synthesized ``seaspray_lfe`` with the four banks as black boxes, timed by the Liberty that
``bank-place-5`` wrote for the slow corner, so the paths into and out of the banks see the placed bank's
own port timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT
     - Planned cells
   * - ``seaspray_lfe``, own logic (``top-synth-1``)
     - 52,359
     - 15,209
     - 8,398
     - 9.2%
     - 33,000
   * - ``seaspray_lfe``, own logic (``top-synth-2``, later RTL)
     - 45,226
     - 13,395
     - 7,420
     - 6.2%
     - 33,000
   * - ``seaspray_lfe``, own logic (``top-synth-3``, disable before map scan)
     - 47,437
     - 13,396
     - 7,526
     - 6.3%
     - 33,000
   * - ``reassembly_bank`` (``bank-synth-3``)
     - 55,187
     - 23,075
     - 10,677
     - 5.1%
     - 58,000

The top's own logic is 37% over its plan in ``top-synth-2`` (59% in ``top-synth-1``), though well within
its cell limit. By the estimate of the layout ``top-synth-1`` misses the clock by 13 ps and ``top-synth-2``
by 9 ps, both at the output ``cfg_ready``::

    Path from u_config.cfg_ready_q$_DFF_P_/QN to cfg_ready: starts at 0.000, arrives at 96.154,
    is needed at 82.829, slack -13.325

That path is a register and two gates. Synthesis counts an output delay from the clock's source, so it takes
the depth of the clock tree off the 400 ps budget, while the budget counts from the mean arrival at the
registers. After the tree the constraints give the port its full budget. The deepest path inside was the
CRC of the lane decoder (``g_lane[7].u_decoder.in_word`` to ``crc[16]``, 19 ps to spare) in ``top-synth-1``
and the merger's head compare (``u_merger.g_head[0].read_pointer`` to ``candidate``, 49 ps) in
``top-synth-2``.

``top-synth-3`` is the RTL of commit 8c4f415, in which the configuration port sends a context disable to its
bank before the map scan and the assertions wait for their domain's reset. It gave 2,211 cells more than
``top-synth-2`` (47,437), and misses the clock by 12 ps by the estimate of the layout, at the same ``cfg_ready`` output. Where those cells come from has not been traced yet.
With four banks of 55,187 cells the block has 268,185 synthesized cells, 1.2% over the plan's 265,000, and
``CONTEXTS`` stays at 19. ``top-synth-3`` is the netlist of ``top-place-2``.

The early sign-off run on this netlist, with the bank's placed views, passed its sdc, constrained and
exceptions checks, with 2,286 endpoints under the crossing and reset bounds.

The placement of the top is in the top placement record.
