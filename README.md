# seaspray-lfe

seaspray-lfe is the logger front end of a capture chip. It takes eight A-PHY lanes, each a 64-bit stream on
its own 250 MHz clock, decodes and checks their fragments, stamps them with gPTP time, looks up their tunnel
and puts each tunnel's fragments back in sequence in one of four reassembly banks. Completed packets leave
as one 128-bit AXI4-Stream, oldest completion first, with the replies of the in-band configuration port in
the same stream. It is built in ASAP7 at 1.35 GHz with a top level (`seaspray_lfe`) and one hardened
partition (`reassembly_bank`) placed four times, and holds 46 SRAMs.

![Routed top level](doc/images/seaspray_lfe_routed.png)

The routed top (`top-route-27`): the lane column with its CDC and tunnel-map RAMs on the west, the four banks
at R0, MY, MX and R180 as abstracts, and the crossbar, merger and configuration port in the band between
them. A routed bank is in `doc/images/reassembly_bank_routed.png`. Both pictures are drawn by `make layout`
(`scripts/layout_picture.tcl`) and copied here.

**Status: release 1.3, not signed off, because two misses stand in `signoff/pending`.** Release 1.3 mends
two faults of the bank's receive window that release 1.2 listed as open: a fragment at E still in flight
after a timeout was skipped when another lane's later fragment committed first, and a context below quota 64
waited at slots of fragments that it had dropped itself as over quota, which cost most of a busy stream.
Two reviews of the changed plan found twelve more faults in the drafts of the rules, each mended, eight of them
with a directed case. From commit c01788e, `make layout` built the bank (`bank-route-13`) and the top
(`top-route-27`). `make signoff` on a clean checkout of commit 46cf234 laid both levels out again, the same
in every recorded figure, and ran the whole sign-off at both levels, bank first, then the project's own
checks (`signoff-clean-1`): every check passes but the bank's mutants check, 25 of 30 against 26, which is
listed, so the bank's verdict is SIGNOFF OPEN. The top's `levels` check is open for that reason alone, and
the top's other checks pass. Flat timing of those runs is as in `flat-27`, and every port budget holds on
both sides. The pending list
holds the bank's mutants and the rate of one context fed by eight lanes with the lane clocks apart, so the
design is not signed off. `doc/release_notes.rst` lists what the release holds, what was run for it and what
was not, and `runs/signoff_excerpts.rst` quotes the sign-off reports.

## Targets and results

Sign-off figures are the sign-off command's, on extracted parasitics with 5% OCV, in both modes at SS, TT and
FF, from the whole runs at commit c01788e, on its layouts, which `signoff-clean-1` repeated at 46cf234 with the
same figures. The testbench cases of the design
review's Z and ZZ rows came after them (commit 07835b5), and the case `quota_range_long_after` after that
(b1ba369). The bank's bench, coverage and mutants checks ran again at both, and the top's whole run holds
the review's cases. Paths through the RAMs rest on their
typical view only, and the top times the banks by their Liberty views, so those figures are estimates. Flat
timing (`make flat-timing`) times both levels together on the netlists and parasitics of the two sign-off
runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, bank | setup and hold met at every corner | setup +21.2 ps (SS), hold +10.5 ps (FF), clock skew 32.5 ps, latency 280 ps | bank sign-off |
| Core clock, top | setup and hold met at every corner | setup +22.8 ps (SS), hold +9.4 ps (FF), with the banks timed by their views; clock skew 50.8 ps, latency 434 ps | top sign-off |
| Core clock, flat across both levels | setup and hold met | `func`: setup +33.0 ps (SS), hold +11.0 ps (FF); `shift` met; read latency 6 in every bank | `flat-27` |
| Bank port budgets | each side within its share | all 48 group-and-bank items keep both shares, the least by 14.7 ps (the top's side of `rst_n` in bank 3) | `flat-27` |
| Ingress accounted for, all lanes at full rate | 128.0 Gb/s | 128.0 Gb/s | bench `+test=workload` |
| The same load with every tunnel on one bank | 128.0 Gb/s | 128.0 Gb/s | bench `+test=quota+one_bank` |
| One beat a cycle into a bank, shortest fragments, lane clocks apart | at least 96% of the 0.988 offered, headers within 32 ns | eight contexts of one bank, one a lane, in three arrangements of the lane clocks: 0.987 to 0.988 at 100 packets a lane, 0.988 at 600, headers at most 7 ns late, no overflow; 24-byte fragments 0.889 of 0.889, 7 ns | bench `+test=rate` in the bank sign-off, and at full length (`make sim-rate-long`) at commit 155aac0 |
| The same, one context fed by eight lanes in sequence order | as above | **miss**: 0.431 to 0.474 of 0.988 in the rate run's three arrangements of the lane clocks, headers up to 655 ns late, every lane overflowing, 2,382 to 2,622 of 4,800 packets lost; down to 0.42 with headers up to 710 ns late in 24 other arrangements on release 1.1 (`signoff/pending`); 0.988 only with every lane clock in phase | `make sim-rate-long` at commits 6e86645 and 155aac0, bench `+test=rate` |
| Output beats per cycle in the workload | at least 0.60 (the mix needs 0.63: plan, Data flow and rates) | 0.64 | bench `+test=workload` |
| Merger read latency, each bank | at most 7 cycles | 6, 6, 6, 6 in simulation and in flat timing | bench `+test=workload`, `flat-27` |
| Size of the block | about 265,000 cells | 284,495 synthesized (4 x 59,593 + 46,123), 7.4% over (283,447 as the sign-off counts the levels); 326,666 placed with tree, repair and hold buffers (4 x 67,194 + 57,890) | both sign-offs |
| Outline (frozen) | top at most 159,508 um2, bank at most 32,178.5 um2 | top 406.026 x 392.850 um, bank 186 x 173 um (`goals` passes at both levels); no shape of either GDS past its outline | both sign-offs, `make check-route` |
| Routing | clean, bank M2 to M6, top M2 to M7 | both levels: no overflow, no router violation, sign-off routing check passes | both sign-offs |
| DRC and LVS | clean | both pass at both levels | both sign-offs |
| Static IR drop | 3% a rail, shared 1.5% bank and 1.5% top | bank 0.68%, top 0.89%; from the straps to a bank's cells 1.41% (VDD) and 1.57% (VSS) (`make check-signoff-targets`) | both sign-offs |
| Power of the workload | | 252.2 mW for the block, of which 53.6 mW in each bank | both sign-offs |
| Equivalence of the routed netlists with the RTL | proved | both levels proved | `make equivalence`, and the sign-off's `equiv` |
| Scan shift through every chain | every chain | 8 bank chains and 44 top chains pass | `make scan-shift` |
| Bench run time | all runs under 40 s | **miss**: 43 s in the bank's whole run (six runs, CPU), 47 s in the bank's bench check with the review's cases, 48 s at the top, on a machine loaded by other runs | both sign-off benches |
| Coverage | 90% of lines and branches | bank 99.3% and 99.2%, top 99.6% and 99.7% | sign-off coverage |
| Mutants, bank | 26 of 30, and 14 of 20 in control logic | **miss**: 24 of 30 and 19 of 20 in the whole run, on the bench before the review's cases; 25 of 30 and 19 of 20 with them (0d75eb5), 25 of 30 and 18 of 20 with the last case (b1ba369); survivors listed below | bank sign-off; its bench, coverage and mutants checks at 0d75eb5 and b1ba369 |
| Mutants, top | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | top sign-off |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |

The run names are those of the run table in `runs/`, where each decisive run has a short record.

## What is closed and what is open

Closed: the specification, the RTL of both levels at full size (frozen, with six changes since, each for a
report or a failing case, the last the mends of the bank's wait at E in release 1.3), the
reference model and the self-checking testbench, coverage and the mutants bars at both levels, the constraints
of both modes with the bank's port budgets set from measurement, synthesis, placement with the top's port
registers at their banks' pins and the configuration port's reply register at the centre of the banks'
status pins, clock trees with the scan chains ordered along them, routing, the ECO stage and GDS of both
levels inside the frozen outline, the bank's placed utilization within its floorplan band, the bank's views
from its routed layout, flat timing across both levels with both sides of every port budget, the target,
scan shift, four-state, routing and equivalence checks, the bank's rate of one beat a cycle at the shortest
fragments on contexts of their own, and the hand-off views with the integration notes, the partition budgets
and the floorplan note.

Open, and stated as misses (on `signoff/pending`), faults, limits or weaknesses:

- Several lanes feeding one context at full lane rate, sustained, overflow their lanes. With the lane clocks
  apart, eight lanes that send in order on one context reach the bank out of order and go through the retire
  scan's out-of-order limit: 0.431 to 0.474 of the 0.988 beats a cycle offered in the rate run's three
  arrangements at full length (`make sim-rate-long`, the same figures at commits 6e86645 and 155aac0), every
  lane overflowing and about half the packets lost, and down to 0.42 with headers up to 710 ns late in 24
  other arrangements (release 1.1). It is a miss against the rate target, listed in `signoff/pending`, and the reason why the
  design is not signed off. The figures of 0.988 on one context hold only while the headers reach the bank in
  sequence order, as with every lane clock in phase. With four of eight lanes reversing every pair, on
  contexts of their own, the bank takes 0.554 (printed and not judged).
- Limits of the window rules of release 1.3, stated in the plan (Skipping). Inside a context's over-quota
  range, a slot whose fragment was lost on the link, or whose header reaches the bank only after E has
  passed it, is skipped with the slots that the bank dropped, because one mark for the range does not tell
  them apart (a mark for each slot would cost 1,216 flops a bank). A retransmission of the fragment at E that
  comes after a later fragment has committed and after the next visit of the timeout scan is still skipped by
  the second timeout, because the timeout counts from the last progress.
- No directed bench case covers review rows W1 (the cancel of fragments in flight by an anchor that closes
  nothing) and Z2 (a second timeout waiting for a fragment in flight that is not at E). The case for W2 is
  `time_timeout_after_jump`.
- The protocol models (`protocol/`) still follow the window rules of release 1.0 (a timeout that sets the
  anchor flag, which cancels fragments in flight) and were neither changed nor run for releases 1.1 to 1.3.
  The checker they need is not installed on this machine.
- The bank places at 71.9% of its free core, 19 um2 below the top of the floorplan's band, so further logic in
  the bank needs a larger die or smaller register files.
- Two limits that the specification states: a packet exactly as long as its context's quota, sent over
  several lanes at once, can lose its last fragment as over quota, and capture times are taken late while
  the output is held and back-pressure reaches the decoders.
- Surviving mutants with no test. The bank's mutants check catches 25 of 30 with the bench of this release,
  below the 26 that it needs, which is a miss on `signoff/pending`. Its survivors are 0 (the forwarding of the
  stale mark past a commit in I3, a survivor of release 1.2), 5 (a bit of the ingress queue's occupancy held
  at 0), 8 (a bit of the write buffer's occupancy inverted in its full test), 15 (a write of the over-quota
  mark to another context), 23 (a write of the timeout flag to another context) and 92 (the over-quota mark
  set again whenever it is not written), and in control logic 92 and 93 (a command taken for an
  out-of-range context's operation, caught at 0d75eb5 and not at b1ba369). The case `quota_range_long_after`
  meets an over-quota range again 256 sequences later, where a stale mark would show, and fails on an RTL copy
  whose retire scan never clears the mark, but the sign-off's mutants 15 and 92 survive it. At the top: 2 (a bit of one lane
  record's context in the query of the timeout scan, in bank 2), 3 (shown without effect at the ports in
  release 1.0), 13 (the write buffer's entry 0 written on every push in bank 1, which the buffer's low
  occupancy hides), 23 (a lane RAM's read clock gate held open), 90 (the over-quota skip's start in the retire
  scan's end decision, in bank 1) and 95 (the crossbar's high-half write on lane 0), not analysed further.
- The bench's six runs took 43 to 48 s of CPU in the sign-off runs of this release, against the project's aim
  of 40 s, on a machine loaded by other runs. They were not measured on a quiet machine.
- No reset is asserted or released in simulation while `test_mode` is high, because the simulator does not
  carry a reset that the bench changes through the synchronizers' bypass. The bypass is simulated only with
  every reset held released, and a reset's path through it is checked by static timing alone.
- The block's size: 284,495 synthesized cells, 7.4% over the 265,000 of the requirements, after the return
  registers and timebase copies at the top, the bank's repairs of release 1.1 and the window's mends of
  release 1.3.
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
checks and the routing checks (on each level's final database, after its ECO stage) with their bad cases, the scan shift simulation of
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
an empty CI build cache, so that both levels were laid out from synthesis, it passed in 1,765 s (29 min 25 s).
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
