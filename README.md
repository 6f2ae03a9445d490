# seaspray-lfe

seaspray-lfe is the logger front end of a capture chip. It takes eight A-PHY lanes, each a 64-bit stream on
its own 250 MHz clock, decodes and checks their fragments, stamps them with gPTP time, looks up their tunnel
and puts each tunnel's fragments back in sequence in one of four reassembly banks. Completed packets leave
as one 128-bit AXI4-Stream, oldest completion first, with the replies of the in-band configuration port in
the same stream. It is built in ASAP7 at 1.35 GHz with a top level (`seaspray_lfe`) and one hardened
partition (`reassembly_bank`) placed four times, and holds 46 SRAMs.

![Routed top level](doc/images/seaspray_lfe_routed.png)

The routed top (`top-route-21`): the lane column with its CDC and tunnel-map RAMs on the west, the four banks
at R0, MY, MX and R180 as abstracts, and the crossbar, merger and configuration port in the band between
them. A routed bank is in `doc/images/reassembly_bank_routed.png`. Both pictures are drawn by `make layout`
(`scripts/layout_picture.tcl`) and copied here.

**Status: release 1.1, signed off at both levels, with four misses listed.** Release 1.1 repairs three faults
of release 1.0 in the bank (the payload write buffer, the cancelling of fragments in flight, late copies). From
commit 16aa8ea, `make layout` built the bank (`bank-route-9`) and the top (`top-route-21`), and the whole
sign-off gave SIGNOFF PASS at both levels, bank first (28 checks at the bank, 29 at the top). Flat
timing of those runs is `flat-25`. The project's own checks pass, but for misses that stay open and are listed:
in `signoff/pending`, one context fed by eight lanes with the lane clocks apart misses the rate target, the
placed bank's utilization is above its floorplan band, and the top's part of one port budget is over its
share in flat timing; the bench's CPU time is over its aim (below). `doc/release_notes.rst` lists what the release holds,
what was run for it and what was not, and `runs/signoff_excerpts.rst` quotes the sign-off reports.

## Targets and results

Sign-off figures are the sign-off command's, on extracted parasitics with 5% OCV, in both modes at SS, TT and
FF, from the whole runs above (the bank at commit 777cec5 and the top at d8225f5, which adds only the target check's use of the pending list), on the layouts of 16aa8ea. Paths through the RAMs rest on their typical view only, and
the top times the banks by their Liberty views, so those figures are estimates. Flat timing
(`make flat-timing`) times both levels together on the netlists and parasitics of the two sign-off runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, bank | setup and hold met at every corner | setup +25.4 ps (SS), hold +7.9 ps (FF), clock skew 29.3 ps, latency 303 ps | bank sign-off |
| Core clock, top | setup and hold met at every corner | setup +10.7 ps (SS), hold +10.2 ps (FF), with the banks timed by their views; clock skew 31.9 ps, latency 498 ps | top sign-off |
| Core clock, flat across both levels | setup and hold met | `func`: setup +33.9 ps (SS), hold +8.4 ps (FF); `shift` met; read latency 6 in every bank | `flat-25` |
| Bank port budgets | each side within its share | **miss** in 2 of 48 group-and-bank items: the top's part of `wr_valid` in banks 1 and 3 is 254.5 and 269.0 ps against its 240 ps share, while the bank's part keeps 127 ps; every other item keeps both shares (`signoff/pending`) | `flat-25` |
| Ingress accounted for, all lanes at full rate | 128.0 Gb/s | 128.0 Gb/s | bench `+test=workload` |
| The same load with every tunnel on one bank | 128.0 Gb/s | 128.0 Gb/s | bench `+test=quota+one_bank` |
| One beat a cycle into a bank, shortest fragments, lane clocks apart | at least 96% of the 0.988 offered, headers within 32 ns | eight contexts of one bank, one a lane, in three arrangements of the lane clocks: 0.987 to 0.988 at 100 packets a lane, 0.988 at 600, headers at most 7 ns late, no overflow; 24-byte fragments 0.889 of 0.889, 7 ns | bench `+test=rate` in the bank sign-off, and at full length (`+rate_long`) on its bench build (commit 217e0a3) |
| The same, one context fed by eight lanes in sequence order | as above | **miss**: 0.426 to 0.526 of 0.988 in the rate run's three arrangements of the lane clocks, headers up to 578 ns late, every lane overflowing, 2,171 to 2,623 of 4,800 packets lost; down to 0.42 with headers up to 710 ns late in 24 other arrangements (`signoff/pending`); 0.988 only with every lane clock in phase | `+rate_long` on the bank sign-off's bench build (commit 217e0a3), bench `+test=rate` |
| Output beats per cycle in the workload | at least 0.60 (the mix needs 0.63: plan, Data flow and rates) | 0.64 | bench `+test=workload` |
| Merger read latency, each bank | at most 7 cycles | 6, 6, 6, 6 in simulation and in flat timing | bench `+test=workload`, `flat-25` |
| Size of the block | about 265,000 cells | 279,074 synthesized (4 x 58,238 + 46,122), 5.3% over; 328,632 placed with tree, repair and hold buffers (4 x 67,975 + 56,732) | both sign-offs |
| Outline (frozen) | top at most 159,508 um2, bank at most 32,178.5 um2 | top 406.026 x 392.850 um, bank 186 x 173 um (`goals` passes at both levels); no shape of either GDS past its outline | both sign-offs, `make check-route` |
| Routing | clean, bank M2 to M6, top M2 to M7 | both levels: no overflow, no router violation, sign-off routing check passes | both sign-offs |
| DRC and LVS | clean | both pass at both levels | both sign-offs |
| Static IR drop | 3% a rail, shared 1.5% bank and 1.5% top | bank 0.94%, top 0.90% (VSS; 0.78% VDD); from the straps to a bank's cells 1.72% (VDD) and 1.83% (VSS) (`make check-signoff-targets`) | both sign-offs |
| Power of the workload | | 253.0 mW for the block, of which 54.0 mW in each bank | both sign-offs |
| Equivalence of the routed netlists with the RTL | proved | both levels proved | `make equivalence`, and the sign-off's `equiv` |
| Scan shift through every chain | every chain | 8 bank chains and 44 top chains pass | `make scan-shift` |
| Bench run time | all runs under 40 s | **miss**: 55.3 s in the bank's sign-off (six runs, CPU), 53.9 s at the top, on a machine loaded by other runs; release 1.0's bench read 51 s under the same kind of load and 36.0 s on a quiet machine | both sign-off benches |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.6% and 99.7% | sign-off coverage |
| Mutants, bank | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | bank sign-off |
| Mutants, top | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | top sign-off |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |

The run names are those of the run table in `runs/`, where each decisive run has a short record.

## What is closed and what is open

Closed: the specification, the RTL of both levels at full size (frozen, with four changes since, each for a
report or a failing case, the last the bank's repairs of release 1.1), the reference model and the self-checking testbench,
coverage and the mutants bars at both levels, the constraints of both modes with the bank's port budgets set
from measurement, synthesis, placement with the top's port registers at their banks' pins, clock trees with
the scan chains ordered along them, routing, the ECO stage and GDS of both levels inside the frozen outline,
the bank's views from its routed layout, flat timing across both levels with both sides of every port budget,
the target, scan shift, four-state, routing and equivalence checks, the bank's rate of one beat a cycle at the
shortest fragments on contexts of their own, and the hand-off views with the integration notes, the partition budgets and the
floorplan note.

Open, and stated as misses (on `signoff/pending`), limits or weaknesses:

- Several lanes feeding one context at full lane rate, sustained, overflow their lanes. With the lane clocks
  apart, eight lanes that send in order on one context reach the bank out of order and go through the retire
  scan's out-of-order limit: 0.426 to 0.526 of the 0.988 beats a cycle offered in the rate run's three
  arrangements, every lane overflowing and about half the packets lost, and down to 0.42 with headers up to
  710 ns late in 24 other arrangements (`+rate_long` on the bank sign-off's bench build, commit
  217e0a3). It is a miss
  against the rate target, listed in `signoff/pending`. The figures of 0.988 on one context hold only while
  the headers reach the bank in sequence order, as with every lane clock in phase. With four of eight lanes
  reversing every pair, on contexts of their own, the bank takes 0.522 to 0.569 (printed and not judged).
- No directed bench case yet covers two of the repairs that the design review asked for (rows W1 and W2):
  the cancel of fragments in flight by an anchor that closes nothing, and the timed-out mark that lets a
  fragment lost at E be skipped after a timeout. The six bench runs pass with both.
- The protocol models (`protocol/`) still follow the window rules of release 1.0 (a timeout that sets the
  anchor flag, which cancels fragments in flight) and were neither changed nor run for release 1.1. The
  checker they need is not installed on this machine.
- Two limits that the specification states: a packet exactly as long as its context's quota, sent over
  several lanes at once, can lose its last fragment as over quota, and capture times are taken late while
  the output is held and back-pressure reaches the decoders.
- The placed bank fills 72.5% of the core left free by its RAMs, against the floorplan's 66 +- 6%, after the
  repairs added about 580 flops a bank inside the frozen outline (`make check-targets`, listed in
  `signoff/pending`). It routes clean and meets timing.
- Surviving mutants with no test. In the bank's sign-off of release 1.1: 0 (the forwarding of the stale mark
  past a commit in I3), 4 (shown without effect at the ports in release 1.0), 22 (a write of the timeout flag
  to a context number that does not exist) and 93 (the clearing of the timed-out mark), which have not been
  analysed; 93 and 0 follow from the missing cases for review rows W1 and W2. At the top: 3 and 23 (shown without effect at the ports in release 1.0), 13 (the write buffer's entry 0 written on every push in bank 1, which the buffer's low occupancy hides) and 93 (the crossbar's high-half write on lane 0), not analysed.
- The bench's six runs took 55.3 s of CPU in the bank's sign-off, against the project's aim of 40 s, on a
  machine loaded by other runs. They were not measured on a quiet machine.
- No reset is asserted or released in simulation while `test_mode` is high, because the simulator does not
  carry a reset that the bench changes through the synchronizers' bypass. The bypass is simulated only with
  every reset held released, and a reset's path through it is checked by static timing alone.
- The top's worst setup path in the sign-off keeps 10.7 ps at SS, from `scan_in[25]` to a bank's scan input in
  `func`. Its slack moves with the placement of the scan ports' buffers.
- The block's size: 279,074 synthesized cells, 5.3% over the 265,000 of the requirements, after the return
  registers and timebase copies at the top and the bank's repairs of release 1.1.
- The port budgets were set from the placements of release 1.0. In `flat-25` the top's part of `wr_valid`
  exceeds its share in banks 1 and 3 by 14.5 and 29.0 ps, while the bank keeps 127 ps and every flat path
  meets. It is listed in `signoff/pending`; moving the split needs the bank's constraints and both sign-offs
  again. The top's ends of `wr_ready`, `sts_valid` and `head_valid` also move by up to 40 ps between
  placements.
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
1,589 s.
`make help` lists the other targets. `make model` runs the protocol models, and `make signoff` the
whole sign-off of both levels followed by the project's own checks; both run outside CI.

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
