# seaspray-lfe

seaspray-lfe is the logger front end of a capture chip. It takes eight A-PHY lanes, each a 64-bit stream on
its own 250 MHz clock, decodes and checks their fragments, stamps them with gPTP time, looks up their tunnel
and puts each tunnel's fragments back in sequence in one of four reassembly banks. Completed packets leave
as one 128-bit AXI4-Stream, oldest completion first, with the replies of the in-band configuration port in
the same stream. It is built in ASAP7 at 1.35 GHz with a top level (`seaspray_lfe`) and one hardened
partition (`reassembly_bank`) placed four times, and holds 46 SRAMs.

![Routed top level](doc/images/seaspray_lfe_routed.png)

The routed top (`top-route-28`): the lane column with its CDC and tunnel-map RAMs on the west, the four banks
at R0, MY, MX and R180 as abstracts, and the crossbar, merger and configuration port in the band between
them. A routed bank is in `doc/images/reassembly_bank_routed.png`. Both pictures are drawn by `make layout`
(`scripts/layout_picture.tcl`) and copied here.

**Status: release 1.4, not signed off, because three misses stand in `signoff/pending` and the top's sign-off
did not finish.** Release 1.4 mends
three faults of the bank's receive window that lose data on legal input, found in simulation of release 1.3:
an over-quota skip let go in the cycle in which E reached D threw E thousands of sequence numbers ahead, a
first timeout skipped the fragment at E in flight once another lane's later fragment had committed, and the
first byte of the over-quota range fell more than a window behind E, so that E waited at slots that the
context had dropped itself. The testbench has a case for each, and each fails on release 1.3. A review of the
mended plan found two more faults that lose data (design review, K1 and K2), which are open. From commit
3f94bcb, `make layout` built the bank (`bank-route-14`) and the top (`top-route-28`), and `make signoff` at
commit e7769c2, on those layouts and with the new cases in the bench, ran the whole sign-off at both levels,
bank first, then the project's own checks (`signoff-1.4`). The bank's verdict is SIGNOFF OPEN: 27 checks pass
and the listed mutants miss stands. The top's whole run was stopped after 3,590 s with 25 checks passed and
its `drc`, `mutants`, `levels` and `goals` checks not finished, so the top has no verdict for this release.
Flat timing (`flat-28`) meets every path in both modes, but four of the 48 port-budget items miss on the top's
side, by 2.8 to 26.3 ps, a new miss listed in `signoff/pending`. Equivalence of both routed levels with the
RTL is proved. The pending list holds the bank's
mutants, the top's side of four port budgets and the rate of one context fed by eight lanes with the lane
clocks apart, so the design is not signed off. `doc/release_notes.rst` lists what the release holds, what was
run for it and what was not, and
`runs/signoff_excerpts.rst` quotes the sign-off reports.

## Targets and results

Sign-off figures are the sign-off command's, on extracted parasitics with 5% OCV, in both modes at SS, TT and
FF, from the whole runs of `signoff-1.4` at commit e7769c2, on the layouts of commit 3f94bcb. Paths through the
RAMs rest on their typical view only, and the top times the banks by their Liberty views, so those figures are
estimates. Flat timing (`make flat-timing`, `flat-28`) times both levels together on the netlists and
parasitics of the two sign-off runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, bank | setup and hold met at every corner | setup +10.4 ps (SS), hold +9.1 ps (FF), clock skew 37.1 ps, latency 289 ps | bank sign-off |
| Core clock, top | setup and hold met at every corner | setup +13.8 ps (SS), hold +11.9 ps (FF), with the banks timed by their views (the `slack` check passes; the run stopped before its report was written) | top sign-off, stopped |
| Core clock, flat across both levels | setup and hold met | `func`: setup +8.9 ps (SS), hold +9.5 ps (FF); `shift` met; read latency 6 in every bank | `flat-28` |
| Bank port budgets | each side within its share | **miss**: 44 of the 48 group-and-bank items keep both shares; on the top's side `rst_n` misses by 26.3 ps (bank 1) and 24.3 ps (bank 3), `cmd_valid` by 22.3 ps (bank 0) and the command group by 2.8 ps (bank 3), while the bank's side of each keeps 54.7 ps or more and every flat path meets | `flat-28` |
| Ingress accounted for, all lanes at full rate | 128.0 Gb/s | 128.0 Gb/s | bench `+test=workload` |
| The same load with every tunnel on one bank | 128.0 Gb/s | 128.0 Gb/s | bench `+test=quota+one_bank` |
| One beat a cycle into a bank, shortest fragments, lane clocks apart | at least 96% of the 0.988 offered, headers within 32 ns | eight contexts of one bank, one a lane, in three arrangements of the lane clocks: 0.987 to 0.988 at 100 packets a lane, 0.988 at 600, headers at most 7 ns late, no overflow; 24-byte fragments 0.889 of 0.889, 7 ns | bench `+test=rate` in the bank sign-off, and at full length (`make sim-rate-long`) at commit 155aac0 |
| The same, one context fed by eight lanes in sequence order | as above | **miss**: 0.431 to 0.474 of 0.988 in the rate run's three arrangements of the lane clocks, headers up to 655 ns late, every lane overflowing, 2,382 to 2,622 of 4,800 packets lost; down to 0.42 with headers up to 710 ns late in 24 other arrangements on release 1.1 (`signoff/pending`); 0.988 only with every lane clock in phase | `make sim-rate-long` at commits 6e86645 and 155aac0, bench `+test=rate` |
| Output beats per cycle in the workload | at least 0.60 (the mix needs 0.63: plan, Data flow and rates) | 0.64 | bench `+test=workload` |
| Merger read latency, each bank | at most 7 cycles | 6, 6, 6, 6 in simulation and in flat timing | bench `+test=workload`, `flat-28` |
| Size of the block | about 265,000 cells | 282,248 synthesized (4 x 58,981 + 46,324), 6.5% over; 327,157 placed with tree, repair and hold buffers (4 x 67,281 + 58,033) | both sign-offs |
| Outline (frozen) | top at most 159,508 um2, bank at most 32,178.5 um2 | top 406.026 x 392.850 um, bank 186 x 173 um (`goals` passes at the bank; not reached at the top); no shape of either GDS past its outline | bank sign-off, `make check-route` |
| Routing | clean, bank M2 to M6, top M2 to M7 | both levels: no overflow, no router violation, sign-off routing check passes | both sign-offs |
| DRC and LVS | clean | bank: both pass; top: LVS passes, **DRC not finished** (the run was stopped with 152 of its 328 windows written) | both sign-offs |
| Static IR drop | 3% a rail, shared 1.5% bank and 1.5% top | bank 0.78%, top 0.78% (VDD) and 0.90% (VSS); from the straps to a bank's cells 1.55% (VDD) and 1.65% (VSS) (`make check-signoff-targets`) | both sign-offs |
| Power of the workload | | 54.2 mW in each bank; the top's power check passes, but the run stopped before its figure was written | bank sign-off |
| Equivalence of the routed netlists with the RTL | proved | both levels proved | `make equivalence`, and the sign-off's `equiv` at both levels |
| Scan shift through every chain | every chain | 8 bank chains and 44 top chains pass | `make scan-shift` |
| Bench run time | all runs under 40 s | **miss**: 76 s in the bank's whole run (six runs, CPU; the longest 20.8 s), the top's bench check passes, on a machine loaded by the sign-off's other jobs | both sign-off benches |
| Coverage | 90% of lines and branches | bank 100% and 100%; the top's coverage check passes (figures not written, run stopped) | sign-off coverage |
| Mutants, bank | 26 of 30, and 14 of 20 in control logic | **miss**: 25 of 30 and 19 of 20, with the cases of release 1.4; survivors listed below | bank sign-off |
| Mutants, top | 26 of 30, and 14 of 20 in control logic | **not run to its end** for release 1.4 (26 of 30 and 18 of 20 on release 1.3) | top sign-off, stopped |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |

The run names are those of the run table in `runs/`, where each decisive run has a short record.

## What is closed and what is open

Closed: the specification, the RTL of both levels at full size (frozen, with seven changes since, each for a
report or a failing case, the last the mends of the over-quota range and the timeout in release 1.4), the
reference model and the self-checking testbench, coverage and the mutants bars at both levels, the constraints
of both modes with the bank's port budgets set from measurement, synthesis, placement with the top's port
registers at their banks' pins and the configuration port's reply register at the centre of the banks'
status pins, clock trees with the scan chains ordered along them, routing, the ECO stage and GDS of both
levels inside the frozen outline, the bank's placed utilization within its floorplan band, the bank's views
from its routed layout, flat timing across both levels with the bank's side of every port budget, the target,
scan shift, four-state, routing and equivalence checks, the bank's rate of one beat a cycle at the shortest
fragments on contexts of their own, and the hand-off views with the integration notes, the partition budgets
and the floorplan note.

Open, and stated as misses (on `signoff/pending`), faults, limits or weaknesses:

- Several lanes feeding one context at full lane rate, sustained, overflow their lanes. With the lane clocks
  apart, eight lanes that send in order on one context reach the bank out of order and go through the retire
  scan's out-of-order limit: 0.431 to 0.474 of the 0.988 beats a cycle offered in the rate run's three
  arrangements at full length (`make sim-rate-long`, the same figures at commits 6e86645 and 155aac0), every
  lane overflowing and about half the packets lost, and down to 0.42 with headers up to 710 ns late in 24
  other arrangements (release 1.1). It is a miss against the rate target, listed in `signoff/pending`, and the
reason why the
  design is not signed off. The figures of 0.988 on one context hold only while the headers reach the bank in
  sequence order, as with every lane clock in phase. With four of eight lanes reversing every pair, on
  contexts of their own, the bank takes 0.554 (printed and not judged).
- Two faults of the window rules that lose data on legal input, found by the review of release 1.4's plan
  and open, with no case and no mend (design review, K1 and K2). A header beyond the window on a context with
  the over-quota mark sets L to sequence - 63 even where L lay after it, so a slot lost on the link between
  them is skipped and its retransmission drops as a duplicate. A second copy of the fragment at E, whose
  first copy is in flight, can be dropped as over quota and widen the range back to E, so later fragments
  that were only delayed are skipped. The RTL follows the plan in both.
- Limits of the window rules of release 1.4, stated in the plan (Skipping). Inside a context's over-quota
  range, a slot whose fragment was lost on the link, or whose header reaches the bank only after E has
  passed it, is skipped with the slots that the bank dropped, because one mark for the range does not tell
  them apart (a mark for each slot would cost 1,216 flops a bank). A retransmission of the fragment at E that
  comes after a later fragment has committed and after the next visit of the timeout scan is still skipped by
  the second timeout, because the timeout counts from the last progress.
- No directed bench case covers review rows W1 (the cancel of fragments in flight by an anchor that closes
  nothing) and Z2 (a second timeout waiting for a fragment in flight that is not at E). The case for W2 is
  `time_timeout_after_jump`.
- The protocol models (`protocol/`) still follow the window rules of release 1.0 (a timeout that sets the
  anchor flag, which cancels fragments in flight) and were neither changed nor run for releases 1.1 to 1.4.
  The checker they need is not installed on this machine.
- The bank places at 71.8% of its free core, 34 um2 below the top of the floorplan's band, so further logic in
  the bank needs a larger die or smaller register files.
- Two limits that the specification states: a packet exactly as long as its context's quota, sent over
  several lanes at once, can lose its last fragment as over quota, and capture times are taken late while
  the output is held and back-pressure reaches the decoders.
- Surviving mutants with no test. The bank's mutants check catches 25 of 30 with the bench of this release,
  below the 26 that it needs, which is a miss on `signoff/pending`. Its survivors are 0 (the forwarding of the
  stale mark past a commit in I3, a survivor of release 1.2), 5 (a bit of the ingress queue's occupancy held
  at 0), 8 (a bit of the write buffer's occupancy inverted in its full test), 15 (a write of the over-quota
  mark to another context) and 23 (a write of the timeout flag to another context), and in control logic 92
  (the over-quota mark set again whenever it is not written). The cases `quota_range_long_after`,
  `quota_header_at_skip_end` and `quota_range_long_walk` each meet over-quota ranges, but none of them
  catches 15 or 92. At the top, in release 1.3 (the top's check did not finish for release 1.4): 2 (a bit of
one lane
  record's context in the query of the timeout scan, in bank 2), 3 (shown without effect at the ports in
  release 1.0), 13 (the write buffer's entry 0 written on every push in bank 1, which the buffer's low
  occupancy hides), 23 (a lane RAM's read clock gate held open), 90 (the over-quota skip's start in the retire
  scan's end decision, in bank 1) and 95 (the crossbar's high-half write on lane 0), not analysed further.
- The bench's six runs took 76 s of CPU in the bank's whole run of this release (the longest run 20.8 s),
  against the project's aim of 40 s, on a machine loaded by the sign-off's other jobs. They were not measured
  on a quiet machine.
- No reset is asserted or released in simulation while `test_mode` is high, because the simulator does not
  carry a reset that the bench changes through the synchronizers' bypass. The bypass is simulated only with
  every reset held released, and a reset's path through it is checked by static timing alone.
- The block's size: 282,248 synthesized cells, 6.5% over the 265,000 of the requirements, after the return
  registers and timebase copies at the top, the bank's repairs of release 1.1 and the window's mends of
  releases 1.3 and 1.4.
- The top's side of four port budgets misses in `flat-28`, a miss on `signoff/pending`: `rst_n` in banks 1
  and 3 by 26.3 and 24.3 ps, `cmd_valid` in bank 0 by 22.3 ps and the command group in bank 3 by 2.8 ps. Every
  flat path meets, because the bank's side of each keeps 54.7 ps or more of its own share. The top was placed
  again for this release, and no repair or new budget was tried.
- The top's whole sign-off run of release 1.4 did not finish: it was stopped after 3,590 s with 25 checks
  passed, and its `drc`, `mutants`, `levels` and `goals` checks have no result. The top's DRC and mutants
  figures in this README are of release 1.3 where they are given.
- The top's flow does not see the split of a port budget, so the top's parts move by up to 70 ps between
  placements of the same netlist (the top's `sts_data` part in bank 2 went from 348 to 470 ps). Flat timing
  judges both sides of every group in every run, and four budgets were set again for release 1.2 (run record:
  The bank's marks, its utilization and the port budgets).
- The kit's delay cells are freed only for the clock tree stage's hold repair. The later stages still use
  buffers for hold.
- The bank's two register files are gated by synthesis from their write enables rather than by the
  `clock_gate` wrapper, the one exception to the wrapper rule, stated in the plan (Test) with its reason and
  held by the target check (`clock_gates`) and the scan shift bad case (review rows G1 to G6).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both levels and its mutants check
at the top, the four-state run with its bad case, the workload's output check, the rate run at full length
(`make sim-rate-long`), the flow of both levels to GDS with the bank's views, the floorplan and scan target
checks and the routing checks (on each level's final database, after its ECO stage) with their bad cases, the
scan shift simulation of
both levels with its bad cases, the early sign-off on each placed DEF and the equivalence of each routed
netlist. These run as five jobs side by side: the two function runs, the mutants run, the simulations, and
the flow followed by its checks. CI aims at 30 minutes. Run one job after another, as it was until then, CI
took 2,932 s (49 min) on the release commit 281ed66. `.ci/run` on a clean clone of commit 886e263, with an
empty HOME and the CI's build cache, took 851 s (14 min 11 s) on this machine, with the top laid out again.
For release 1.1, `.ci/run` on a clean clone of commit 1310b53, with an empty HOME and the CI's build cache
(which held that commit's layouts), took 1,745 s (29 min 5 s) and passed; its top mutants run alone took
1,589 s. For release 1.2, `.ci/run` on a clean clone of commit 859e2a8, with an empty HOME and the CI's build
cache, which held release 1.1's layouts, built both levels again and passed in 1,888 s (31 min 28 s). For
release 1.3, the same on a clean clone of commit ccfa618, with release 1.2's layouts in the cache, built both
levels again and passed in 1,224 s (20 min 24 s). On a clean clone of commit 336fc54, with an empty HOME and
an empty CI build cache, so that both levels were laid out from synthesis, it passed in 1,765 s (29 min 25 s). For
release 1.4, CI of commit 3f94bcb passed in 1,376 s (22 min 56 s).
`make help` lists the other targets. `make model` runs the protocol models outside CI. `make signoff`, also
outside CI, first lays both levels out to GDS with the bank's views (`make layout`), since the sign-off
command builds nothing, then runs the whole sign-off of the bank and of the top and the project's own checks
on their results. From a clean checkout it runs the whole flow first.

No ECO scripts or metal patches of earlier layouts exist to keep: every release's layouts are implemented
again from synthesis by `make layout`, whose ECO stage is part of the flow.

`make handoff` gathers the views that chip integration takes, for both routed levels, in `build/handoff`: GDS,
LEF, Liberty at SS, TT and FF, the routed netlist, its SPEF, and the constraints of both modes with each port
budget bound to its reference register. The integration notes in `doc/` give the block's pins, supply,
clocks, port budgets and scan chains.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every level
is signed off. Synthesis, layout, four-state simulation and equivalence use the team's four tools, whose
commands, versions and steps are in `tools/`. Verilator, OpenROAD, Yosys, KLayout,
Rumur and ImageMagick do the rest. Every result rebuilds from the committed files: each flow stage reruns
when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | The specification (plan, interface), the integration notes, the floorplan note, the design review table and the release note |
| `rtl/`, `macros/` | The RTL of both levels, and simulation models of the RAM macros and the clock gate |
| `model/`, `tb/` | The reference model and the top-level testbench |
| `protocol/` | The Murphi models of the window rules and the bank pipeline |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/`, `scripts/` | The layout flow of both levels, the GDS stream, the target, routing and flat timing checks, and the picture script |
| `tools/` | Everything that names the team's tools |
| `designs/`, `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The run table and the records of decisive runs |
| `tests/` | The scan shift simulation, and bad cases that each project check must fail on |
