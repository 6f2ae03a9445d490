Bank views, reset crossings and the shift ECO
=============================================

The first whole sign-off of the top (commit ef85736) left three kinds of miss: flat timing across the
hierarchy, the reset crossings, and hold in ``shift``. This record follows each from its report to its fix.
The flow figures are from ``top-route-3`` (commit de0d5b1), the sign-off figures from the runs named in each
section.

The bank's timing views
-----------------------

Flat timing of the sign-off outputs of ef85736 missed setup by 145.8 ps from each bank's ``sts_valid``
register into ``cfg_ready_q`` at the top, while the top's own sign-off, which times the banks by their SS
view, passed with +96.2 ps on that same path. The two reports differ in the bank alone::

    flat:  239.4 ^ u_bank_2/clk ... 529.4 ^ u_bank_2/u_control.sts_valid$_SDFF_PP0_/CLK ... 762.6 v u_bank_2/output10873/Y
    view:  239.4 ^ u_bank_2/clk (reassembly_bank)   283.4   522.7 v u_bank_2/sts_valid (reassembly_bank)

A session on the routed bank, set up as the view session is, showed why. The layout tool's
``extract_parasitics`` leaves the extracted wires out of timing unless they pass through a SPEF or the
command is given ``-for_timing`` (its own message is quoted in the tools notes, Log excerpts), so the view
was written from bare cells. The same session with ``-for_timing`` gives the bank's real figures:

.. list-table::
   :header-rows: 1

   * - SS, bank alone
     - Without ``-for_timing``
     - With it
   * - Clock latency at the registers (ps)
     - 123 to 195
     - 236 to 298
   * - Arc ``clk`` to ``sts_valid`` (ps)
     - 285.2
     - 543.7
   * - View's ``max_clock_tree_path``, SS / TT / FF (ps)
     - 186-223 / 136-162 / 108-127
     - 284-320 / 218-243 / 182-199

Commit 7c65203 extracts for timing before each view is written. The route stage's report extracts the same way
now, and its figures did not move, because the repair had left its own extraction in the session. The
bank's DEF and netlist are unchanged.

With the true insertion delay the top's tree now places the bank pins about 90 ps earlier against its own
registers. Flat timing of both routed levels, with parasitics extracted here from each level's routed DEF
(``make flat-timing FLAT_SOURCE=routed``, run ``flat-routed-8`` of the flow before the ECO stage), passes:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``func`` SS
     - -145.8
     - +20.9
     - +28.5
     - +28.0
   * - ``func`` FF
     - +223.0
     - +221.2
     - -11.5
     - +9.6
   * - ``shift`` SS
     - +9113.5
     - +9280.2
     - +28.5
     - +28.0
   * - ``shift`` FF
     - +9482.3
     - +9480.5
     - -11.5
     - +9.6

The "before" column is from the sign-off outputs of ef85736, the "after" column from the flow's own
extraction, so the two differ in their parasitics as well. The read latency is 6 cycles in every bank in
both.

Reset crossings
---------------

The crossings check (``reset/core_rst_n``) found ``core_rst_n`` reaching 554 registers and clock-gate
enables in ``func`` through gates that case analysis on ``test_mode`` does not cut. Synthesis had folded
each synchronizer's bypass (``rst_n_out = test_mode ? rst_n_in : stage[1]``) into the reset logic behind it.
Keeping ``reset_sync`` as a module (32d4c44) was not enough: in run ``top_xing8`` the core reset still
reached 3,549 pins, because the write side's core reset synchronizers came out as an OA222 with a consensus
term that passes ``rst_n_in`` whatever ``test_mode`` is::

    OA222x2 u_write_core_reset_sync/_09_ (.A1(~rst_n_in), .A2(~test_mode), .B1(test_mode), .B2(~stage[1]),
                                          .C1(~test_mode), .C2(~stage[1]))

The RTL now keeps the two arms of the bypass as nets (2d2abb4), and the check passes all its items (runs
``top_xing8b`` and ``top_slack8c``). The synchronizer's stages are named through the kept module
(``u_write_core_reset_sync/stage``), so ``scan_exclude`` matches ``*/stage`` too, and the same 178 registers
stay off the chains.

Hold in shift
-------------

In ``shift`` every reset port is timed as data against its own clock. The sign-off of ef85736 missed hold by
359.4 ps at 32 endpoints, every one a reset port into the synchronizer of the other domain (a lane reset into
the core side of its CDC RAM, the core reset into a lane's write side). Those are crossings between unrelated
clocks, and the shift constraints now drop their hold check, as ``func`` does (7cceb6f). Seven endpoints
were left, each a reset port into its own domain's synchronizer, by 7.6 to 9.7 ps at every corner (run
``top_slack8``). ``func`` leaves these paths unclocked, so the route stage's repair never saw them.

A new ECO stage after routing (de0d5b1) reads the routed database, repairs hold in each mode that a level
lists (the top lists ``shift``), lays the fillers again and writes the final files. At the top it found 8
endpoints at -27.8 ps on its own extraction and inserted 641 hold buffers::

    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 641 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 1295.112, total 0.000, hold slack 10.023, pins at or over limits 0.

The stage adds 806 cells in all (612 BUFx2 and 194 BUFx4, counted against the route stage's database).
Most of them serve paths that met hold in ``shift`` by less than the 10 ps margin rather than the 8 misses:
of the 747 pins that they drive, 173 are scan inputs of the merger's head entries, 111 are inputs of the
crossbar's lane halves, and 32 are scan inputs of the configuration port's counters. The margin is the route
stage's own (``hold_margin``), so ``shift`` now has the same reserve as ``func``.

.. list-table::
   :header-rows: 1

   * - Top, sign-off slack check
     - Failing items
     - Setup (ps)
     - Worst hold (ps)
   * - Sign-off of ef85736
     - hold/shift at SS, TT, FF
     - +132.8
     - -359.4
   * - ``top_slack8`` (cross-clock exception)
     - hold/shift at SS, TT, FF
     - +16.5
     - -9.7
   * - ``top_slack8c`` (ECO stage)
     - none
     - +4.6
     - +9.5

The lower setup slack of ``top_slack8c`` comes with the views: the top is now timed against the bank's real
clock-to-output, and its worst path runs from ``m_axis_tready`` into the merger's ``slot_count``. The router
finds no violation after the ECO stage. Global routing has no overflow (3,863 gcell edges over the
adjusted capacity, all with free tracks).

Not done
--------

- The route stage's report is in ``func`` before the ECO stage, and the ECO stage's report is in ``shift``.
  Only the sign-off times ``func`` on the final database.
- The port budgets of the plan's Bank ports section were not measured again on the routed top.
