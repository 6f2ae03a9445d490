Bank placement and its long paths
=================================

The bank is placed in its outline (186 x 215 um at 32 contexts, 186 x 173 um at 19) with timing-driven
global placement, a scan stitch by location, a second placement pass for the scan buffers, repair of design
rules and setup, and detailed placement (``flow/place.tcl``). Hold is left to the clock tree stage. These
runs decided the repair settings and show which RTL paths are long.

First placement
---------------

``bank-place-1`` ended 54 ps short. Repair judged the clock out of reach after its first steps and stopped
with 88 endpoints still failing. The worst paths all ran through 23 to 28 cells, against the 12 to 15 levels
that the RTL aims at (from ``reports/place_paths.txt``)::

    slack_ps depth startpoint endpoint
    -53.7 25 u_window.i2_lane[1]$_DFFE_PP_/QN u_window.i3_commit$_DFFE_PP_/D
    -53.0 24 u_window.i2_lane[1]$_DFFE_PP_/QN u_window.i3_duplicate$_DFFE_PP_/D
    -47.4 15 u_window.i1_context[3]$_DFFE_PP_/QN u_window.i2_slot_full$_DFFE_PP_/D
    -40.0 23 u_retire.f1_slot[2]$_DFFE_PP_/QN u_retire.f2_segment[0]$_DFFE_PP_/D
    -39.3 27 u_ingress.issue_pointer[2]$_SDFFE_PP0P_/QN u_retire.last_pick[0]$_SDFFE_PP0P_/D

The worst one selects the open-fragment record of the lane in ``i2_lane`` and then compares through a chain
of eight full adders before ``i3_commit``::

    185.0 v _081067_/Y (OA33x2_ASAP7_75t_L)
    357.7 ^ _099266_/CON (FAx1_ASAP7_75t_L)
    628.6 v _099273_/CON (FAx1_ASAP7_75t_L)
    747.7 ^ u_window.i3_commit$_DFFE_PP_/D (SDFHx4_ASAP7_75t_SL)
    694.0   data required time
    -53.7   slack (VIOLATED)

A second repair pass after detailed placement gained nothing (-53.7 ps).

Repair settings
---------------

The repair settings in ``tools/place_hook.tcl`` let repair pay more area for period and go on closing every
endpoint within reach. ``bank-place-2`` met the clock on the same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - ``bank-place-1``
     - -54.2
     - -1,198
     - 85,950
     - 18,180
     - 8.2%
   * - ``bank-place-2``
     - +4.6
     - 0
     - 86,746
     - 18,260
     - 13.4%
   * - ``bank-place-3``, later RTL
     - +9.4
     - 0
     - 87,027
     - 18,426
     - 19.1%
   * - ``bank-place-4``, later RTL
     - +8.4
     - 0
     - 87,410
     - 18,380
     - 11.9%
   * - ``bank-place-5``, 19 contexts
     - +26.7
     - 0
     - 62,482
     - 12,963
     - 8.8%

SLVT stays under its 28%. In ``bank-place-2`` the worst path was the reset, from ``rst_n`` through a
buffer tree to the context bitmaps (300 ps outside, 4.6 ps to spare), because ``rst_n`` reaches every
control register of the bank and has no register at the port.

Later RTL
---------

``bank-place-3`` ran on RTL in which the window tracker had been shortened. Without the repair settings the
same netlist stops at -80 ps, on one 32-bit counter of ``u_control`` alone. With them the worst paths, all
met, are::

    slack_ps depth startpoint endpoint
    9.4 18 u_retire.index[1]$_DFFE_PP_/QN u_retire.f2_segment[4]$_DFFE_PP_/D
    15.8 21 u_retire.bitmap_w[48]$_DFFE_PP_/QN u_control.counter[7][25]$_SDFFE_PP0P_/D
    18.0 18 u_retire.f1_slot[0]$_DFFE_PP_/QN u_retire.f2_segment[6]$_DFFE_PP_/D
    19.2 18 u_completions.free_pointer[2]$_SDFFE_PP0P_/QN u_reader.beats_left[9]$_DFFE_PP_/D
    21.0 17 u_contexts.g_context[31].until_mode_r$_SDFF_PP0_/QN u_retire.index[1]$_DFFE_PP_/D

``bank-place-4`` (32,786 flops) ended at +8.4 ps, with the context select into the slot bitmap lookup
(``u_window.i1_context`` to ``i2_slot_full``, 17 cells) as its worst path.

At 19 contexts
--------------

``bank-place-5`` is the bank of 19 contexts in its 186 x 173 um outline, and its abstract is the one the top
reads. It meets the clock even without the repair settings (+22.3 ps), and with them ends at +26.7 ps. Its
worst paths without them are the read select and the ingress issue pointer::

    slack_ps depth startpoint endpoint
    22.3 12 u_payload.ram_beat_q[2]$_DFF_P_/QN u_payload.data[19]$_DFFE_PP_/D
    26.6 21 u_ingress.issue_pointer[0]$_SDFFE_PP0P_/QN u_ingress.issue_pointer[3]$_SDFFE_PP0P_/D
    28.2 19 u_window.i2_lane[0]$_DFFE_PP_/QN u_window.i3_duplicate$_DFFE_PP_/D
    29.0 19 u_window.lane_taken[2]$_SDFFE_PP0P_/QN u_segments.free_segment[2]$_SDFF_PP0_/D

The scan stitch gave eight chains of 2,884 or 2,885 flops, 3.0 to 4.9 mm of wire each, and the scan enable
reached all 24,727 SE pins (scan flops and clock gates) through a tree of 1,241 buffers.

The early sign-off run on the placed DEF of ``bank-place-5``, with the plan's port budgets as
``[[timing.port]]`` entries of a scratch configuration, passed its checks::

    PASS  placement    2 of 2 items passed, 8 s
    PASS  exceptions   3 of 3 items passed, 163 s
    PASS  constrained  19 of 19 items passed, 163 s
    PASS  sdc          20 of 20 items passed, 164 s

Not checked
-----------

These are placed figures on ideal clocks and estimated wires. The clock tree, hold repair, routing and
extraction have not been run, and the figures for the RAM read stage rest on the RAMs' typical view.
