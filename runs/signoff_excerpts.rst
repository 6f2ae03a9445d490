Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports, so that the results can be read without a rebuild. Each
names the commit and the checks it ran. Paths of the logs are shortened.

Runs of 5b75a13
---------------

Both levels were implemented again from synthesis after the bank's context pipeline, the scan order and the
port budgets changed (``bank-route-5``, ``top-route-11``, commit f480862, whose layout 5b75a13 keeps). The
bank's whole run of f480862 failed on mutants alone (25 of 30), and so does its run of 5b75a13, whose bench
has the ``8byte_pairs_reversed`` case. The top then ran on 5b75a13.

Whole run, bank level (commit 5b75a13, ``--record``, 14 jobs)::

    signoff 1.6d: reassembly_bank (block, asap7); logs in build/signoff/reassembly_bank
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  parasitics   3 of 3 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  slack        36 of 36 items passed, 206 s
    PASS  corners      11 of 11 items passed, 206 s
    PASS  macros       11 of 11 items passed, 313 s
    PASS  rtl          6 of 6 items passed, 398 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  bench        9 of 9 items passed, 779 s
    PASS  exceptions   3 of 3 items passed, 963 s
    PASS  constrained  19 of 19 items passed, 964 s
    PASS  clocks       10 of 10 items passed, 964 s
    PASS  sdc          20 of 20 items passed, 964 s
    PASS  coverage     5 of 5 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  gatesim      12 of 12 items passed, 1287 s
    FAIL  mutants      1 of 2 items passed, 1348 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/reassembly_bank/mutants/mutants.csv
            note: survivor 4 (all): rtl/bank_ingress.sv:77: u_ingress.pop_pointer[0] stuck at 0 in 'write_pointer - pop_pointer', in the logic of u_ingres
            note: survivor 14 (all): rtl/window_tracker.sv:152: u_ingress.issue_kind[0] stuck at 0 in 'issue_kind == BEAT_HEADER', in the logic of u_windo
            note: survivor 15 (all): rtl/window_tracker.sv:379: u_window.i2_bitmap[1] inverted in 'if (advance) begin', in the logic of u_window.i2_bitmap
            note: survivor 21 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_contexts.timeout_q (Yosys's $memwr_v2, pin ADDR, bit 4 
            note: survivor 23 (all): rtl/window_tracker.sv:667: u_window.i3_commit inverted in 'i3_valid && i3_commit', in the logic of u_window.completio
    PASS  power        3 of 3 items passed, 1369 s
    PASS  ir           2 of 2 items passed, 1441 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL reassembly_bank (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Whole run, top level (commit 5b75a13, ``--record``, 12 jobs), after the bank's run above::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff/seaspray_lfe
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    5 of 5 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  grid         7 of 7 items passed, 290 s
    PASS  bench        17 of 17 items passed, 477 s
    PASS  parasitics   3 of 3 items passed, 514 s
    PASS  electrical   13 of 13 items passed, 516 s
    PASS  slack        36 of 36 items passed, 519 s
    PASS  corners      11 of 11 items passed, 522 s
    PASS  rtl          7 of 7 items passed, 723 s
    PASS  lvs          7 of 7 items passed, 855 s
    PASS  routing      6 of 6 items passed, 1188 s
    PASS  power        11 of 11 items passed, 1236 s
    PASS  gatesim      12 of 12 items passed, 1319 s
    PASS  clocks       58 of 58 items passed, 1320 s
    PASS  exceptions   3 of 3 items passed, 1320 s
    PASS  constrained  19 of 19 items passed, 1320 s
    PASS  sdc          28 of 28 items passed, 1321 s
    PASS  macros       15 of 15 items passed, 1335 s
    PASS  coverage     8 of 8 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 1456 s
    FAIL  mutants      1 of 2 items passed, 2497 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see build/signoff/seaspray_lfe/mutants/mutants.csv
            note: survivor 2 (all): rtl/window_tracker.sv:586: bit 0 of a constant inverted in 'if (lane_taken[i2_lane]) begin', in the logic of u_bank_1.
            note: survivor 3 (all): rtl/bank_control.sv:58: 'state == IDLE && cmd_valid' inverted as the condition of 'if (state == IDLE && cmd_valid) beg
            note: survivor 10 (all): rtl/fragment_crossbar.sv:41: u_crossbar.g_bank[2].last_grant[1] stuck at 1 in '{1'b0, last} + 4'd1', in the logic of 
            note: survivor 22 (all): rtl/reset_sync.sv:20: g_lane[0].u_ingress.u_read_lane_reset_sync.test_mode stuck at 0 in 'test_mode & rst_n_in', in t
            note: survivor 23 (all): rtl/cdc_ram_64x64.sv:31: g_lane[3].u_ingress.u_ram.u_read_clock_gate.enable stuck at 1 at pin ren_in of g_lane[3].u_i
            note: survivor 28 (all): rtl/window_tracker.sv:575: '!seen_slot_full' stuck at 1 in '!seen_slot_full && quota_reserve', in the logic of u_bank
            note: survivor 91 (control): rtl/fragment_crossbar.sv:116: 'half_pending || is_last' stuck at 1 in 'word_accept && !is_abort && (half_pending 
            note: survivor 105 (control): rtl/window_tracker.sv:576: '!seen_slot_full && !below_quota' stuck at 0, in the logic of u_bank_0.u_window.verdi
    PASS  drc          3 of 3 items passed, 2722 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail reassembly_bank: build/signoff/reassembly_bank/report.json says FAIL
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL seaspray_lfe (not signed off): 27 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

Runs of 629e79c
---------------

Both levels were implemented again after the bank's register files were changed to be gated by synthesis
(commit 1d739ff), and signed off at commit 629e79c, whose bench has the register-file group in its window run.
The layouts are ``bank-route-2`` and ``top-route-5``. Only documents changed in the commits after 629e79c
while the runs went on.

Whole run, bank level (commit 629e79c, ``--record``, eight jobs)::

    signoff 1.6d: reassembly_bank (block, asap7); logs in build/signoff/reassembly_bank
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  crossings    2 of 2 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 1030 s
    PASS  electrical   13 of 13 items passed, 1030 s
    PASS  slack        36 of 36 items passed, 1032 s
    PASS  corners      11 of 11 items passed, 1032 s
    PASS  bench        8 of 8 items passed, 1335 s
    PASS  macros       11 of 11 items passed, 1335 s
    PASS  rtl          6 of 6 items passed, 1399 s
    PASS  routing      6 of 6 items passed, 1537 s
    PASS  coverage     5 of 5 items passed, 1657 s
    PASS  gatesim      10 of 10 items passed, 2031 s
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  exceptions   3 of 3 items passed, 2141 s
    PASS  constrained  19 of 19 items passed, 2142 s
    PASS  clocks       10 of 10 items passed, 2142 s
    PASS  sdc          20 of 20 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2286 s
    PASS  power        3 of 3 items passed, 2399 s
    PASS  ir           2 of 2 items passed, 2473 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=55026 die_area_um2=32178 core_area_um2=31366 cell_area_um2=15079 wire_length_um=5.784e+05 power_mw=54.631 period_ns=0.7407 setup_slack_ns=0.03769 hold_slack_ns=0.009208 timed_endpoints=98554 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS reassembly_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    mutants  all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants  control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    ir  drop/VDD | 0.89229 % (at most 1.5), 6.25 mV at clkbuf_leaf_1_clk (139.806, 54.81)
    ir  drop/VSS | 0.90771 % (at most 1.5), 6.35 mV at clkbuf_leaf_1_clk (139.806, 54.54)

Whole run, top level (commit 629e79c, ``--record``, eight jobs), after the bank's run above::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff/seaspray_lfe
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  crossings    5 of 5 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  grid         7 of 7 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 905 s
    PASS  bench        16 of 16 items passed, 963 s
    PASS  electrical   13 of 13 items passed, 1227 s
    PASS  parasitics   3 of 3 items passed, 1230 s
    PASS  corners      11 of 11 items passed, 1234 s
    PASS  slack        36 of 36 items passed, 1234 s
    PASS  rtl          7 of 7 items passed, 1275 s
    PASS  macros       15 of 15 items passed, 1290 s
    PASS  coverage     8 of 8 items passed, 1401 s
    PASS  routing      6 of 6 items passed, 1751 s
    PASS  power        11 of 11 items passed, 1896 s
    PASS  gatesim      10 of 10 items passed, 1964 s
    PASS  ir           2 of 2 items passed, 2081 s
    PASS  exceptions   3 of 3 items passed, 2194 s
    PASS  constrained  19 of 19 items passed, 2195 s
    PASS  clocks       58 of 58 items passed, 2195 s
    PASS  sdc          28 of 28 items passed, 2196 s
    PASS  mutants      2 of 2 items passed, 3448 s
    PASS  drc          3 of 3 items passed, 4109 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=44776 die_area_um2=1.5951e+05 core_area_um2=1.5951e+05 cell_area_um2=10400 wire_length_um=6.5381e+05 power_mw=255.09 period_ns=0.7407 setup_slack_ns=0.017132 hold_slack_ns=0.009525 timed_endpoints=57437 exceptions=16 excepted_endpoints=796 max_delays_ns=10.741
    SIGNOFF PASS seaspray_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    mutants  all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants  control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    ir  drop/VDD | 0.78486 % (at most 1.5), 5.49 mV at u_bank_1 (312.972, 304.177)
    ir  drop/VSS | 0.90543 % (at most 1.5), 6.34 mV at u_bank_0 (116.988, 303.793)
    levels  reassembly_bank | build/signoff/reassembly_bank/report.json says PASS
    slack  setup/func/SS | 0.017132 ns (at least 0), cfg_data[18] to u_config.argument_b[18]$_DFF_P_/D

The five bench runs took 28.1 s of CPU at the top and 28.2 s in the bank, so the bench check no longer
notes them as over 40 s.

Two runs before these did not end in a pass. The top's whole run of 1864b2a failed in setup at SS, on
``cfg_valid`` to ``u_config.cfg_ready_q``, after the ECO stage's hold repair in ``shift`` (run record: Clock
trees and routing)::

    FAIL  slack        35 of 36 items passed, 556 s
            fail setup/func/SS: -0.012991 ns (at least 0), cfg_valid to u_config.cfg_ready_q$_SDFF_PP0_/D; 2 of 28539 endpoints miss, by 0.02106 ns in all
    SIGNOFF FAIL seaspray_lfe (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run of 4b90cb0, on the repaired layout, was stopped during its DRC check, once the bench had
changed, with every check before it passing (slack among them). The bank's whole run of 1864b2a, on the bench
before the register-file group, ended in SIGNOFF PASS with the same layout figures as above.

Runs of b01ba55
---------------

Both levels were signed off again at commit b01ba55, whose bench has five runs instead of nine (run record:
Bench run time, Second reduction). The commits since ce262ea change the bench, the documents, the records and
scripts outside the flow (hand-off views, flat timing), so the layout is the same as in the runs below.

Whole run, bank level (commit b01ba55, ``--record``, eight jobs)::

    signoff 1.6d: reassembly_bank (block, asap7); logs in build/signoff/reassembly_bank
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  crossings    2 of 2 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  macros       11 of 11 items passed, 265 s
    PASS  bench        8 of 8 items passed, 286 s
            note: the runs took 115 s in all; over 40 s makes gatesim and mutants slow
    PASS  parasitics   3 of 3 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 319 s
    PASS  slack        36 of 36 items passed, 321 s
    PASS  corners      11 of 11 items passed, 321 s
    PASS  rtl          6 of 6 items passed, 427 s
    PASS  coverage     5 of 5 items passed, 547 s
    PASS  routing      6 of 6 items passed, 984 s
    PASS  exceptions   3 of 3 items passed, 1209 s
    PASS  constrained  19 of 19 items passed, 1209 s
    PASS  clocks       10 of 10 items passed, 1210 s
    PASS  sdc          20 of 20 items passed, 1210 s
    PASS  gatesim      10 of 10 items passed, 1275 s
    PASS  power        3 of 3 items passed, 1337 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  drc          3 of 3 items passed, 1491 s
    PASS  mutants      2 of 2 items passed, 1710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=55187 die_area_um2=32178 core_area_um2=31366 cell_area_um2=15005 wire_length_um=5.6712e+05 power_mw=54.617 period_ns=0.7407 setup_slack_ns=0.029678 hold_slack_ns=0.010241 timed_endpoints=98554 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS reassembly_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    mutants  all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants  control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Whole run, top level (commit b01ba55, ``--record``, eight jobs), after the bank's run above::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff/seaspray_lfe
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  crossings    5 of 5 items passed, 110 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  bench        16 of 16 items passed, 295 s
            note: the runs took 116 s in all; over 40 s makes gatesim and mutants slow
    PASS  parasitics   3 of 3 items passed, 577 s
    PASS  electrical   13 of 13 items passed, 583 s
    PASS  slack        36 of 36 items passed, 589 s
    PASS  corners      11 of 11 items passed, 592 s
    PASS  coverage     8 of 8 items passed, 718 s
    PASS  macros       15 of 15 items passed, 787 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  lvs          7 of 7 items passed, 997 s
    PASS  power        11 of 11 items passed, 1073 s
            note: each reassembly_bank counts with the 54.62 mW of its own run
    PASS  routing      6 of 6 items passed, 1292 s
    PASS  clocks       58 of 58 items passed, 1471 s
    PASS  constrained  19 of 19 items passed, 1471 s
    PASS  exceptions   3 of 3 items passed, 1471 s
    PASS  sdc          28 of 28 items passed, 1472 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  gatesim      10 of 10 items passed, 1714 s
    PASS  mutants      2 of 2 items passed, 3508 s
    PASS  drc          3 of 3 items passed, 4223 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=44773 die_area_um2=1.5951e+05 core_area_um2=1.5951e+05 cell_area_um2=10489 wire_length_um=6.7379e+05 power_mw=255.25 period_ns=0.7407 setup_slack_ns=0.004627 hold_slack_ns=0.009481 timed_endpoints=57437 exceptions=16 excepted_endpoints=796 max_delays_ns=10.741
    SIGNOFF PASS seaspray_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    mutants  all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants  control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    ir  drop/VDD | 0.78457 % (at most 1.5), 5.49 mV at u_bank_1 (312.972, 304.177)
    ir  drop/VSS | 0.90514 % (at most 1.5), 6.34 mV at u_bank_0 (116.988, 303.793)
    levels  reassembly_bank | build/signoff/reassembly_bank/report.json says PASS

Every figure of the layout (slack, power, IR drop, routing, DRC) is the same as in the run of ce262ea below.
The bench took 116 s here against 144 s there, and the mutants check 1,794 s against 2,770 s.

Runs of ce262ea and before
--------------------------

Whole run, top level (commit ce262ea, ``--record``), after the bank's whole run of fd9ab3c on the same bank
layout. It ran with eight jobs and ends in SIGNOFF PASS::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff/top_whole9
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  crossings    5 of 5 items passed, 112 s
    PASS  grid         7 of 7 items passed, 332 s
    PASS  bench        20 of 20 items passed, 392 s
            note: the runs took 144 s in all; over 40 s makes gatesim and mutants slow
    PASS  parasitics   3 of 3 items passed, 569 s
    PASS  electrical   13 of 13 items passed, 570 s
    PASS  slack        36 of 36 items passed, 575 s
    PASS  corners      11 of 11 items passed, 578 s
    PASS  coverage     8 of 8 items passed, 621 s
    PASS  rtl          7 of 7 items passed, 789 s
    PASS  power        11 of 11 items passed, 931 s
            note: each reassembly_bank counts with the 54.62 mW of its own run
    PASS  lvs          7 of 7 items passed, 975 s
    PASS  macros       15 of 15 items passed, 1011 s
    PASS  constrained  19 of 19 items passed, 1448 s
    PASS  exceptions   3 of 3 items passed, 1448 s
    PASS  clocks       58 of 58 items passed, 1449 s
    PASS  sdc          28 of 28 items passed, 1449 s
    PASS  gatesim      18 of 18 items passed, 1463 s
    PASS  ir           2 of 2 items passed, 1511 s
            note: static, with ideal supplies: VDD over its 75 pin shapes on M9; VSS over its 75 pin shapes on M9
    PASS  routing      6 of 6 items passed, 1516 s
    PASS  mutants      2 of 2 items passed, 4286 s
    PASS  drc          3 of 3 items passed, 4628 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=44773 die_area_um2=1.5951e+05 core_area_um2=1.5951e+05 cell_area_um2=10489 wire_length_um=6.7379e+05 power_mw=255.25 period_ns=0.7407 setup_slack_ns=0.004627 hold_slack_ns=0.009481 timed_endpoints=57437 exceptions=16 excepted_endpoints=796 max_delays_ns=10.741
    SIGNOFF PASS seaspray_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items of that run's report (``report.json``)::

    mutants  all | 86.667 % (at least 85), 26 of 30 caught
    mutants  control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    ir  drop/VDD | 0.78457 % (at most 1.5), 5.49 mV at u_bank_1 (312.972, 304.177)
    ir  drop/VSS | 0.90514 % (at most 1.5), 6.34 mV at u_bank_0 (116.988, 303.793)
    slack  setup/func/SS | 0.004627 ns (at least 0), m_axis_tready to u_merger.slot_count[3]$_SDFF_PP0_/D
    power  total | 255.3 mW on the run test=workload, mode func, corner TT
    levels  reassembly_bank | build/signoff/reassembly_bank/report.json says PASS

The power check now counts each bank with the 54.6 mW of its own run, so the total of 255.3 mW covers the
whole block. The top's static IR drop rose from 0.70% on both rails in the run of de0d5b1 to 0.78% (VDD) and
0.91% (VSS), with its worst points now over the banks.

Whole run, top level (commit de0d5b1, ``--record``). It ran ahead of the bank's whole run on the same bank
layout, against the bank's report of ef85736, whose run had judged an earlier stream of that layout, so the
levels check failed. Every other check passed::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff/seaspray_lfe
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 91 s
    PASS  crossings    5 of 5 items passed, 171 s
    PASS  placement    4 of 4 items passed, 223 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 1094 s
    PASS  electrical   13 of 13 items passed, 1095 s
    PASS  slack        36 of 36 items passed, 1101 s
    PASS  corners      11 of 11 items passed, 1104 s
    PASS  lvs          7 of 7 items passed, 1322 s
    PASS  power        11 of 11 items passed, 1620 s
    PASS  bench        20 of 20 items passed, 2195 s
    PASS  ir           2 of 2 items passed, 2289 s
    PASS  macros       15 of 15 items passed, 2604 s
    PASS  coverage     8 of 8 items passed, 2619 s
    PASS  exceptions   3 of 3 items passed, 2849 s
    PASS  constrained  19 of 19 items passed, 2849 s
    PASS  clocks       58 of 58 items passed, 2849 s
    PASS  sdc          28 of 28 items passed, 2850 s
    PASS  rtl          7 of 7 items passed, 2988 s
    PASS  routing      6 of 6 items passed, 3463 s
    PASS  gatesim      18 of 18 items passed, 4024 s
    PASS  mutants      2 of 2 items passed, 8655 s
    PASS  drc          3 of 3 items passed, 9943 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail reassembly_bank: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=44773 die_area_um2=1.5951e+05 core_area_um2=1.5951e+05 cell_area_um2=10489 wire_length_um=6.7379e+05 power_mw=36.784 period_ns=0.7407 setup_slack_ns=0.004627 hold_slack_ns=0.009481 timed_endpoints=57437 exceptions=16 excepted_endpoints=796 max_delays_ns=10.741
    SIGNOFF FAIL seaspray_lfe (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Whole run, bank level (commit fd9ab3c, ``--record``), after the top's run above::

    signoff 1.6d: reassembly_bank (block, asap7); logs in build/signoff/reassembly_bank
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  crossings    2 of 2 items passed, 257 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  rtl          6 of 6 items passed, 622 s
    PASS  parasitics   3 of 3 items passed, 1128 s
    PASS  electrical   13 of 13 items passed, 1128 s
    PASS  slack        36 of 36 items passed, 1133 s
    PASS  corners      11 of 11 items passed, 1133 s
    PASS  macros       11 of 11 items passed, 1274 s
    PASS  routing      6 of 6 items passed, 1397 s
    PASS  bench        12 of 12 items passed, 2084 s
    PASS  exceptions   3 of 3 items passed, 2259 s
    PASS  constrained  19 of 19 items passed, 2261 s
    PASS  clocks       10 of 10 items passed, 2261 s
    PASS  sdc          20 of 20 items passed, 2261 s
    PASS  coverage     5 of 5 items passed, 2318 s
    PASS  power        3 of 3 items passed, 2732 s
    PASS  ir           2 of 2 items passed, 2892 s
    PASS  gatesim      18 of 18 items passed, 3273 s
    PASS  drc          3 of 3 items passed, 3548 s
    PASS  mutants      2 of 2 items passed, 4189 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=55187 die_area_um2=32178 core_area_um2=31366 cell_area_um2=15005 wire_length_um=5.6712e+05 power_mw=54.617 period_ns=0.7407 setup_slack_ns=0.029678 hold_slack_ns=0.010241 timed_endpoints=98554 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS reassembly_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's levels check alone, after that bank run (``--only levels``, run ``top_levels8``)::

    PASS  levels       1 of 1 items passed, 20 s

Runs of ef85736
---------------

Whole run, bank level (commit ef85736, ``make signoff`` first half, ``--record``)::

    signoff 1.6d: reassembly_bank (block, asap7); logs in build/signoff/reassembly_bank
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  crossings    2 of 2 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  rtl          6 of 6 items passed, 1051 s
    PASS  parasitics   3 of 3 items passed, 1383 s
    PASS  electrical   13 of 13 items passed, 1383 s
    PASS  slack        36 of 36 items passed, 1387 s
    PASS  corners      11 of 11 items passed, 1387 s
    PASS  macros       11 of 11 items passed, 1580 s
    PASS  coverage     5 of 5 items passed, 1586 s
    PASS  routing      6 of 6 items passed, 1758 s
    PASS  power        3 of 3 items passed, 1970 s
    PASS  ir           2 of 2 items passed, 2164 s
    PASS  bench        12 of 12 items passed, 2232 s
    PASS  exceptions   3 of 3 items passed, 3096 s
    PASS  constrained  19 of 19 items passed, 3097 s
    PASS  clocks       10 of 10 items passed, 3097 s
    PASS  sdc          20 of 20 items passed, 3098 s
    PASS  gatesim      18 of 18 items passed, 3101 s
    PASS  drc          3 of 3 items passed, 3368 s
    FAIL  mutants      1 of 2 items passed, 4641 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff/reassembly_bank/mutants/mutants.csv
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.64 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=14486 synth_cells=55187 die_area_um2=32178 core_area_um2=31366 cell_area_um2=15005 wire_length_um=5.6712e+05 power_mw=54.617 period_ns=0.7407 setup_slack_ns=0.029678 hold_slack_ns=0.010241 timed_endpoints=98554 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL reassembly_bank (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Crossings, top level (routed top of commit 513f63a with the crossing entries added, ``--only crossings``)::

    FAIL  crossings    4 of 5 items passed, 116 s
            fail reset/core_rst_n: core_rst_n reaches g_lane[0].u_decoder.u_out_gate.u_icg.ENA, which is no flip-flop, [...] and 551 more
            note: mode shift only shifts scan chains, and was not searched

Whole run, top level (commit ef85736, ``make signoff`` second half). It was started while the bank's run of
the same commit was still going, so power and IR found no bank report, and its GDS was the first one,
with the mirrored banks out of place (run record: Clock trees and routing). It was stopped in its DRC after
two and a half hours, so it wrote no record::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff/seaspray_lfe
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 79 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  grid         7 of 7 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 511 s
    PASS  electrical   13 of 13 items passed, 774 s
    PASS  parasitics   3 of 3 items passed, 776 s
    FAIL  slack        33 of 36 items passed, 782 s
            fail hold/shift/SS: -0.35943 ns (at least 0), lane7_rst_n to g_lane[7].u_ingress.u_read_lane_reset_sync.stage[0]$_DFF_P_/D; 32 of 28386 endpoints miss, by 6.935 ns in all
            fail hold/shift/TT: -0.27361 ns (at least 0), lane7_rst_n to g_lane[7].u_ingress.u_read_lane_reset_sync.stage[0]$_DFF_P_/D; 32 of 28386 endpoints miss, by 5.387 ns in all
            fail hold/shift/FF: -0.22579 ns (at least 0), lane7_rst_n to g_lane[7].u_ingress.u_read_lane_reset_sync.stage[0]$_DFF_P_/D; 32 of 28386 endpoints miss, by 4.483 ns in all
    PASS  corners      11 of 11 items passed, 782 s
    FAIL  lvs          1 of 3 items passed, 807 s
            fail gds/cells: 6 cells differ between the GDS and the database: u_bank_1 (reassembly_bank) is not at its place in the GDS, u_bank_2 (reassembly_bank) is not at its place in the GDS, u_bank_3 (reassembly_bank) is not at its place in the GDS, only the GDS has a reassembly_bank at 219.960 1.350 um, only the GDS has a reassembly_bank at 24.000 1.350 um and 1 more
            error run: the connections were not traced, since the cells differ
    PASS  coverage     8 of 8 items passed, 1148 s
    FAIL  crossings    1 of 2 items passed, 1204 s
            fail unlisted/func: 877 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to g_lane[0].u_ingress.write_pointer[6] (lane0_clk), core_rst_n (asynchronous) to g_lane[1].u_ingress.write_pointer[6] (lane1_clk), core_rst_n (asynchronous) to g_lane[2].u_ingress.write_pointer[6] (lane2_clk) and 33 more. Mend the design, or list them (drafts in build/signoff/seaspray_lfe/crossings/unlisted.toml)
    ERROR power        0 of 1 items passed, 1786 s
            error run: macro.report: there is no file build/signoff/reassembly_bank/report.json
    ERROR ir           0 of 1 items passed, 1786 s
            error run: macro.report: there is no file build/signoff/reassembly_bank/report.json
    PASS  clocks       58 of 58 items passed, 1891 s
    PASS  exceptions   3 of 3 items passed, 1891 s
    PASS  constrained  19 of 19 items passed, 1891 s
    PASS  sdc          28 of 28 items passed, 1892 s
    PASS  bench        20 of 20 items passed, 1909 s
    PASS  macros       15 of 15 items passed, 1910 s
    PASS  routing      6 of 6 items passed, 2103 s
    PASS  rtl          7 of 7 items passed, 2217 s
    PASS  gatesim      18 of 18 items passed, 3094 s
    PASS  mutants      2 of 2 items passed, 8881 s

Power and IR drop, top level, after the bank's run had ended (``--only power,ir``, run ``top_power``)::

    PASS  power        11 of 11 items passed, 619 s
    PASS  ir           2 of 2 items passed, 922 s
            note: static, with ideal supplies: VDD over its 75 pin shapes on M9; VSS over its 75 pin shapes on M9
    figures: power_mw=36.789

LVS, top level, on the GDS streamed again (``--only lvs``, run ``top_lvs``)::

    PASS  lvs          7 of 7 items passed, 857 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: reassembly_bank

Earlier runs
------------

Function, bank level (commit f6e7c23, ``--only lock,design,bench``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        4 of 4 items passed, 91 s
            note: tested through a level above, as seaspray_tb.dut.u_bank_0, seaspray_tb.dut.u_bank_1, seaspray_tb.dut.u_bank_2, seaspray_tb.dut.u_bank_3

Function, top level (commit f6e7c23, ``--only lock,design,bench``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        20 of 20 items passed, 128 s
            note: the runs took 210 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.653 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=12397

Mutants, top level (commit 8baaa58, ``--only mutants``)::

    FAIL  mutants      2 of 3 items passed, 1702 s
            fail pending/all: nothing fails under the pending row seaspray_lfe:mutants:all: remove the row

Early checks on the placed DEF of each level (commit 83e1d25, ``--early``, the CI build)::

    reassembly_bank
    PASS  placement    2 of 2 items passed, 12 s
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  constrained  19 of 19 items passed, 221 s
    PASS  sdc          20 of 20 items passed, 222 s
    figures: timed_endpoints=98554 exceptions=4 excepted_endpoints=0

    seaspray_lfe
    PASS  placement    2 of 2 items passed, 15 s
    PASS  constrained  19 of 19 items passed, 191 s
    PASS  exceptions   3 of 3 items passed, 191 s
    PASS  sdc          28 of 28 items passed, 192 s
    figures: timed_endpoints=57440 exceptions=14 excepted_endpoints=1778 max_delays_ns=10.741

The mutants item ``all`` caught 26 of 30 and ``control`` 15 of 20 in that run. Its only failure was the
pending row, which the next commit removed.

Runs of c0ba021 and 16687a1
---------------------------

The bank's whole run at commit c0ba021 (``--record``, 12 jobs), on ``bank-route-7`` built from a clean checkout.
Its inputs are the same files at 16687a1. Notes are left out::

    signoff 1.6d: reassembly_bank (block, asap7); logs in build/signoff/reassembly_bank
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  parasitics   3 of 3 items passed, 199 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  corners      11 of 11 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  crossings    2 of 2 items passed, 367 s
    PASS  rtl          6 of 6 items passed, 608 s
    PASS  macros       11 of 11 items passed, 618 s
    PASS  coverage     5 of 5 items passed, 753 s
    PASS  bench        9 of 9 items passed, 904 s
    PASS  exceptions   3 of 3 items passed, 1001 s
    PASS  clocks       10 of 10 items passed, 1002 s
    PASS  constrained  19 of 19 items passed, 1002 s
    PASS  sdc          20 of 20 items passed, 1003 s
    PASS  routing      6 of 6 items passed, 1043 s
    PASS  power        3 of 3 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1350 s
    PASS  mutants      2 of 2 items passed, 1434 s
            note: survivor 4 (all): rtl/bank_ingress.sv:77: u_ingress.pop_pointer[0] stuck at 0 in 'write_pointer - pop_pointer', in the logic of u_ingress.occupancy (Yosys's $sub, pin B, bit 0 of 4)
            note: survivor 21 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_contexts.timeout_q (Yosys's $memwr_v2, pin ADDR, bit 4 of 5)
    PASS  gatesim      12 of 12 items passed, 1435 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS reassembly_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run at commit 16687a1 (``--record``, 12 jobs), on ``top-route-19``, with the bank's run above
in the same build folder. The notes kept are the mutant survivors::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff/seaspray_lfe
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  crossings    5 of 5 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  grid         7 of 7 items passed, 315 s
    PASS  bench        17 of 17 items passed, 449 s
    PASS  parasitics   3 of 3 items passed, 508 s
    PASS  electrical   13 of 13 items passed, 509 s
    PASS  slack        36 of 36 items passed, 511 s
    PASS  corners      11 of 11 items passed, 517 s
    PASS  rtl          7 of 7 items passed, 708 s
    PASS  lvs          7 of 7 items passed, 862 s
    PASS  coverage     8 of 8 items passed, 916 s
    PASS  power        11 of 11 items passed, 1054 s
    PASS  macros       15 of 15 items passed, 1135 s
    PASS  routing      6 of 6 items passed, 1220 s
    PASS  exceptions   3 of 3 items passed, 1287 s
    PASS  constrained  19 of 19 items passed, 1287 s
    PASS  clocks       58 of 58 items passed, 1287 s
    PASS  sdc          28 of 28 items passed, 1288 s
    PASS  gatesim      12 of 12 items passed, 1397 s
    PASS  ir           2 of 2 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 2273 s
            note: survivor 3 (all): rtl/bank_control.sv:58: 'state == IDLE && cmd_valid' inverted as the condition of 'if (state == IDLE && cmd_valid) begin', in the logic of u_bank_0.u_control.command_context
            note: survivor 22 (all): rtl/reset_sync.sv:20: g_lane[0].u_ingress.u_read_lane_reset_sync.test_mode stuck at 0 in 'test_mode & rst_n_in', in the logic of g_lane[3].u_ingress.u_write_lane_reset_sync.bypass_arm
            note: survivor 23 (all): rtl/cdc_ram_64x64.sv:31: g_lane[3].u_ingress.u_ram.u_read_clock_gate.enable stuck at 1 at pin ren_in of g_lane[3].u_ingress.u_ram.u_macro
            note: survivor 91 (control): rtl/fragment_crossbar.sv:116: 'half_pending || is_last' stuck at 1 in 'word_accept && !is_abort && (half_pending || is_last)', in the logic of u_crossbar.g_lane[0].write_high
    PASS  drc          3 of 3 items passed, 2609 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seaspray_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release runs of e71ac8b
-----------------------

``signoff run --release`` at both levels (12 jobs), bank first, on the same layouts and with the figures recorded
above in ``runs/signoff.csv``. Notes are left out::

    signoff 1.6d: reassembly_bank (block, asap7); logs in build/signoff_release/reassembly_bank
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  crossings    2 of 2 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 209 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  macros       11 of 11 items passed, 603 s
    PASS  bench        9 of 9 items passed, 609 s
    PASS  exceptions   3 of 3 items passed, 977 s
    PASS  constrained  19 of 19 items passed, 978 s
    PASS  clocks       10 of 10 items passed, 978 s
    PASS  sdc          20 of 20 items passed, 978 s
    PASS  coverage     5 of 5 items passed, 1267 s
    PASS  gatesim      12 of 12 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  routing      6 of 6 items passed, 1367 s
    PASS  power        3 of 3 items passed, 1370 s
    PASS  ir           2 of 2 items passed, 1447 s
    PASS  mutants      2 of 2 items passed, 1480 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS reassembly_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Top level::

    signoff 1.6d: seaspray_lfe (block, asap7); logs in build/signoff_release/seaspray_lfe
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  crossings    5 of 5 items passed, 101 s
    PASS  grid         7 of 7 items passed, 394 s
    PASS  bench        17 of 17 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 512 s
    PASS  electrical   13 of 13 items passed, 513 s
    PASS  slack        36 of 36 items passed, 517 s
    PASS  corners      11 of 11 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 876 s
    PASS  macros       15 of 15 items passed, 1216 s
    PASS  coverage     8 of 8 items passed, 1228 s
    PASS  clocks       58 of 58 items passed, 1314 s
    PASS  constrained  19 of 19 items passed, 1314 s
    PASS  exceptions   3 of 3 items passed, 1314 s
    PASS  sdc          28 of 28 items passed, 1314 s
    PASS  power        11 of 11 items passed, 1349 s
    PASS  gatesim      12 of 12 items passed, 1396 s
    PASS  routing      6 of 6 items passed, 1412 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  mutants      2 of 2 items passed, 2315 s
    PASS  drc          3 of 3 items passed, 2679 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS seaspray_lfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
