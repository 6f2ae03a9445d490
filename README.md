# seaspray-lfe

seaspray-lfe is the logger front end of a capture chip. It takes eight A-PHY lanes, each a 64-bit stream on
its own 250 MHz clock, decodes and checks their fragments, stamps them with gPTP time, looks up their tunnel
and puts each tunnel's fragments back in sequence in one of four reassembly banks. Completed packets leave
as one 128-bit AXI4-Stream, oldest completion first, with the replies of the in-band configuration port in
the same stream. It is built in ASAP7 at 1.35 GHz with a top level (`seaspray_lfe`) and one hardened
partition (`reassembly_bank`) placed four times, and holds 46 SRAMs.

![Routed top level](doc/images/seaspray_lfe_routed.png)

The routed top (`top-route-11`): the lane column with its CDC and tunnel-map RAMs on the west, the four banks
at R0, MY, MX and R180 as abstracts, and the crossbar, merger and configuration port in the band between
them. A routed bank is in `doc/images/reassembly_bank_routed.png`. Both pictures are drawn by `make layout`
(`scripts/layout_picture.tcl`) and copied here.

**Status: not signed off at the current commit.** Since the sign-off of commit 629e79c the bank's
context pipeline was changed to take one beat a cycle at every fragment size (plan, RTL freeze), the scan
chains are ordered along the clock tree, and the read return and the timebase at the top were rebuilt for the
port budgets, which are now set from measurement. Both levels were implemented again from synthesis
(`bank-route-5`, `top-route-11`) and run through the whole sign-off at commit 5b75a13, bank first. The bank
passes every check except mutants: 25 of 30 caught against 26, listed in `signoff/pending` with its
survivors. The top passes every check except mutants (24 of 30 against 26, also listed) and `levels`, which needs the bank's run to say PASS, so neither level is signed off at this commit. The project's own checks on this layout: flat timing meets on every path (`func` +26.3 ps at SS, hold +8.1 ps at FF, read latency 6 in every bank) but fails four port-budget items on the top's side (`flat-16`, listed); the target checks (10 of 10), scan shift, four-state, floorplan, routing and equivalence checks pass, and each check's bad cases fail as they should.

`runs/signoff_excerpts.rst` quotes the sign-off reports.

## Targets and results

Sign-off figures are the sign-off command's, on extracted parasitics with 5% OCV, in both modes at SS, TT and
FF. Paths through the RAMs rest on their typical view only, and the top times the banks by their Liberty
views, so those figures are estimates. Flat timing (`make flat-timing`) times both levels together.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, bank | setup and hold met at every corner | setup +23.0 ps (SS), hold +8.1 ps (FF), clock skew 20.7 ps, latency 288 ps | bank sign-off | 5b75a13 |
| Core clock, top | setup and hold met at every corner | setup +1.9 ps (SS), hold +10.7 ps (FF), both modes met at every corner, with the banks timed by their views; clock skew 26.5 ps, latency 500 ps | top sign-off | 5b75a13 |
| Core clock, flat across both levels | setup and hold met | `func`: setup +26.3 ps (SS), hold +8.1 ps (FF); `shift` met; read latency 6 in every bank | `make flat-timing` on both sign-off runs (`flat-16`) | 5b75a13 |
| Bank port budgets | each side within its share | the bank within its share in all 48 group-and-bank items; the top over its share in 4 (`rd_request` and `head_credit` up to 333.3 ps of 310, command data up to 438.1 ps of 420), listed | `flat-16` | 5b75a13 |
| Ingress accounted for, all lanes at full rate | 128.0 Gb/s | 128.0 Gb/s | bench `+test=workload` | 5b75a13 |
| The same load with every tunnel on one bank | 128.0 Gb/s | 128.0 Gb/s | bench `+test=quota+one_bank` | 5b75a13 |
| One beat a cycle into a bank, shortest fragments | at least 96% of the 0.988 offered, headers within 32 ns | 0.972 on eight contexts, 0.988 on one context fed by eight lanes, 0.951 with one pair swapped; 24-byte fragments 0.887 of 0.889; headers at most 13 ns late | bench `+test=rate`, bank sign-off | 5b75a13 |
| Output beats per cycle in the workload | at least 0.60 (the mix needs 0.63: plan, Data flow and rates) | 0.64 | bench `+test=workload` | 5b75a13 |
| Merger read latency, each bank | at most 7 cycles | 6, 6, 6, 6 in simulation and in flat timing | bench `+test=workload`, `make flat-timing` | 5b75a13 |
| Size of the block | about 265,000 cells | 271,428 synthesized (4 x 56,331 + 46,104), 2.4% over; 321,308 routed with tree, repair and hold buffers (4 x 65,928 + 57,596) | `bank-route-5`, `top-route-11` | f480862 |
| Partition utilization | 66% at the start | 74.9% of the free area routed (14,021 of 18,719 um2) | `bank-route-5` | f480862 |
| Hold buffers in a bank | | 2,150 after ordering the chains along the tree, against 16,370 before | `bank-route-4` | run record Scan order |
| Outline (frozen) | top at most 159,508 um2, bank at most 32,178.5 um2 | top 406.026 x 392.850 um, bank 186 x 173 um (`goals` passes at both levels) | both sign-offs | 5b75a13 |
| Routing | clean, bank M2 to M6, top M2 to M7 | both levels: no overflow, no router violation, sign-off routing check passes | both sign-offs | 5b75a13 |
| DRC and LVS | clean | both pass at both levels | both sign-offs | 5b75a13 |
| Static IR drop | 3% a rail, shared 1.5% bank and 1.5% top | bank 0.84%, top 0.92%; from the straps to a bank's cells 1.63% (VDD) and 1.56% (VSS) (`make check-signoff-targets`) | both sign-offs | 5b75a13 |
| Power of the workload | | 258.8 mW for the block, of which 55.3 mW in each bank | both sign-offs | 5b75a13 |
| Equivalence of the routed netlists with the RTL | proved | both levels proved | `make equivalence`, and the sign-off's `equiv` | 5b75a13 |
| Scan shift through every chain | every chain | 8 bank chains and 44 top chains pass | `make scan-shift` | 5b75a13 |
| Bench run time | all runs under 40 s | 33.5 s in the bank's sign-off (six runs, CPU), 33.1 s at the top | both sign-off benches | 5b75a13 |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.6% and 99.7% | sign-off coverage | 5b75a13 |
| Mutants, bank | 26 of 30, and 14 of 20 in control logic | 25 of 30 (missed), 20 of 20 | bank sign-off | 5b75a13 |
| Mutants, top | 26 of 30, and 14 of 20 in control logic | 24 of 30 (missed), 18 of 20 | top sign-off | 5b75a13 |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` | 5b75a13 |

The run names are those of the run table in `runs/`, where each decisive run has a short record, and
`runs/signoff_excerpts.rst` quotes the sign-off reports.

## What is closed and what is open

Closed: the specification, the protocol models, the RTL of both levels at full size (frozen, with three
changes since, each for a report or a failing case), the reference model and the self-checking testbench
(every run passes at both levels, on RTL and on both netlists of each level, in about 33 s of CPU against the
40 s limit), coverage, the constraints of both modes, synthesis, placement, clock trees with the scan chains
ordered along them, routing, the ECO stage and GDS of both levels inside the frozen outline, the bank's views
from its routed layout, flat timing across both levels, the floorplan and scan target checks, the scan shift
simulation, the equivalence of both routed netlists, the four-state run, the bank's rate of one beat a cycle
at the shortest fragments, and the hand-off views with their integration notes and floorplan note.

Open (the rows of `signoff/pending` give their figures):

- The mutants checks: the bank catches 25 of 30 and the top 24 of 30, against 26 at each level. At the top,
  survivors 2, 28 and 105 are new lines of the forwarding pipeline's quota-reserve and retire verdicts with
  no test yet. In the bank, survivor 23 (`completion_reserve` inverted) is
  provoked by the rate run but shows only through an RTL assertion, which the mutants check leaves out
  (`runs/mutants.rst`).
- Port budgets: in `flat-16` four of 48 items are over on the top's side (`rd_request` and `head_credit`, and the command data, of two banks each), whose top ends have no placement region. The bank keeps its share everywhere and every flat path meets.
- Fragments out of order on one context at full lane rate go through the retire scan, which takes 0.492 of
  the 0.988 beats a cycle offered when four of eight lanes reverse every pair (bench `+test=rate`, printed
  and not judged). The plan states it as a limit.
- Two limits that the specification states: a packet exactly as long as its context's quota, sent over
  several lanes at once, can lose its last fragment as over quota, and capture times are taken late while
  the output is held and back-pressure reaches the decoders.
- Surviving mutants with no test: at the top 22 shows only with `test_mode` high and `scan_en` low, which
  the Verilator bench cannot run (it stops at time 0 with an unsettled region), and bank 14 and 15 need a
  header with a slot-1 fragment held in I2 for an odd number of cycles.
- The block's size: 271,428 synthesized cells, 2.4% over the 265,000 of the requirements, after the return
  registers and timebase copies at the top.
- The top's first and last rows run to the die edge, so their rails and the via stacks to them stand up to
  0.040 um past the outline (integration notes, Opening the views).
- The kit's delay cells are freed only for the clock tree stage's hold repair. The later stages still use
  buffers, 1,392 of the bank's 2,150 hold cells.
- The bank's two register files are gated by synthesis from their write enables rather than by the
  `clock_gate` wrapper, the one exception to the wrapper rule, stated in the plan (Test) with its reason and
  held by the target check (`clock_gates`) and the scan shift bad case (review rows G1 to G6).
- The release run (`signoff run --release`) has not been made, and the floorplan note's figures are those of
  the layouts of 629e79c.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both levels and its mutants check
at the top, the four-state run with its bad case, the flow of both levels to GDS with the bank's views, the
floorplan and scan target checks and the routing checks with their bad cases, the scan shift simulation of
both levels with its bad cases, the early sign-off on each placed DEF and the equivalence of each routed
netlist. `make help` lists the other targets. `make model` runs the protocol models, and `make signoff` the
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
| `doc/` | The specification (plan, interface), the integration notes and the design review table |
| `rtl/`, `macros/` | The RTL of both levels, and simulation models of the RAM macros and the clock gate |
| `model/`, `tb/` | The reference model and the top-level testbench |
| `protocol/` | The Murphi models of the window rules and the bank pipeline |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/`, `scripts/` | The layout flow of both levels, the GDS stream, the target, routing and flat timing checks, and the picture script |
| `tools/` | Everything that names the team's tools |
| `designs/`, `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The run table and the records of decisive runs |
| `tests/` | The scan shift simulation, and bad cases that each project check must fail on |
