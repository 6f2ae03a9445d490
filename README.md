# seaspray-lfe

seaspray-lfe is the logger front end of a capture chip. It takes eight A-PHY lanes, each a 64-bit stream on
its own 250 MHz clock, decodes and checks their fragments, stamps them with gPTP time, looks up their tunnel
and puts each tunnel's fragments back in sequence in one of four reassembly banks. Completed packets leave
as one 128-bit AXI4-Stream, oldest completion first, with the replies of the in-band configuration port in
the same stream. It is built in ASAP7 at 1.35 GHz with a top level (`seaspray_lfe`) and one hardened
partition (`reassembly_bank`) placed four times, and holds 46 SRAMs.

![Placed top level](doc/images/seaspray_lfe_placed.png)

The placed top (`top-place-2`): the lane column with its CDC and tunnel-map RAMs on the west, the four banks
at R0, MY, MX and R180 as abstracts, and the crossbar, merger and configuration port in the band between
them. The picture is drawn by `make top-picture` (`scripts/layout_picture.tcl`) and copied here.

**Status: not signed off.** Both levels are synthesized and placed at full size. The clock trees, routing,
GDS and the whole sign-off run come next, so most sign-off checks have not run yet.

## Targets and results

Timing figures are at the slow corner in `func` with 5% OCV and the constraints' uncertainty, on ideal
clocks and estimated wires, so they are estimates until the clock trees and routing exist. The bank side of
every top-level path rests on the bank's placed abstract, and the RAMs on their typical view.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, bank, placed | WNS no worse than -37 ps at this stage | +26.7 ps, TNS 0, hold +7.1 ps | `bank-place-5` | 83e1d25 |
| Core clock, top, placed (merger read paths included) | WNS no worse than -37 ps at this stage | +14.6 ps, TNS 0, hold +2.6 ps; bank read data to merger +239.5 ps | `top-place-2` | 83e1d25 |
| Ingress accounted for, all lanes at full rate | 128.0 Gb/s | 128.0 Gb/s | bench `+test=workload` | 6fa78d7 |
| The same load with every tunnel on one bank | 128.0 Gb/s | 128.0 Gb/s | bench `+test=one_bank` | 6fa78d7 |
| Output beats per cycle in the workload | | 0.653 | bench `+test=workload` | 6fa78d7 |
| Merger read latency, each bank | at most 7 cycles | 6, 6, 6, 6 (simulation); flat timing not run | bench `+test=workload` | 6fa78d7 |
| Size of the block | about 265,000 cells | 268,185 synthesized (4 x 55,187 + 47,437), 1.2% over | `bank-synth-3`, `top-synth-3` | 83e1d25 |
| Partition utilization | 66% | 66.0% of the free area at the floorplan, 69.2% placed | `bank-place-5` | 83e1d25 |
| SLVT share of cells | at most 28% | bank 8.8%, top 12.5% (placed) | `bank-place-5`, `top-place-2` | 83e1d25 |
| Channels between partitions | at most 10 um | 9.96 um | `top-place-2` | 83e1d25 |
| Outline | near-square, lanes west, output east | 406.026 x 392.850 um | `top-place-2` | 83e1d25 |
| Equivalence of the placed netlists with the RTL | proved | both levels proved | `make equivalence` | 83e1d25 |
| Bench run time | all runs under 40 s | 209 s of CPU | sign-off bench | 8baaa58 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 15 of 20 in control logic | sign-off mutants | 8baaa58 |
| Control outputs after reset, four-state | none unknown | none unknown in 2,731 samples | `make four-state` | e9b73c8 |
| Coverage, scan shift, flat timing, IR drop, routing, DRC, LVS | as the specification | not run yet | | |

The run names are those of the run table in `runs/`, where each decisive run has a short record.

## What is closed and what is open

Closed at this stage: the specification, the protocol models, the RTL of both levels at full size, the
reference model and the self-checking testbench (every run passes at both levels), the constraints of both
modes, synthesis and placement of both levels on designed floorplans, the floorplan and scan target checks,
the early sign-off checks of both placed levels, the equivalence of both placed netlists, the mutants check
(26 of 30 and 15 of 20), and the four-state run of the top.

Open, each listed in `signoff/pending` with its figure where the project measures it:

- The bench takes 209 s of CPU against the 40 s that the sign-off asks, because the four banks' clock
  gates and combinational logic are evaluated at every simulation time step.
- Four review rows whose run does not yet reach the case (R5, S4 with m1, V3, P2), as the design review
  document lists them.
- The clock trees, routing, GDS, the whole sign-off run, coverage, the scan shift
  simulation, flat timing and IR drop belong to the next stage and have not run.
- As placed, the top's part of most bank-port paths is over its budget (read data and heads 480 ps against
  200 ps), though every flat path still has slack. Placement regions or new budgets are needed before the
  bank's views are final.
- A weakness found by reasoning and not yet run: under back-to-back one-beat fragments of one context, the
  ingress pipeline takes the context back from the retire scan every few cycles, so that context retires
  slowly while the traffic lasts.
- Two limits that the specification states: a packet exactly as long as its context's quota, sent over
  several lanes at once, can lose its last fragment as over quota, and capture times are taken late while
  the output is held and back-pressure reaches the decoders.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels and its mutants check, the
four-state run with its bad case, the flow of both levels to placement, the target checks with their bad
cases, the early sign-off on each placed DEF and the equivalence of each placed netlist. `make help` lists
the other targets. `make model` runs the protocol models, and `make signoff` the whole sign-off of both
levels; both run outside CI.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every level
is signed off. Synthesis, layout, four-state simulation and equivalence use the team's four tools, whose
commands, versions and steps are in `tools/`. Verilator, OpenROAD, Yosys, KLayout,
Rumur and ImageMagick do the rest. Every result rebuilds from the committed files: each flow stage reruns
when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | The specification (plan, interface) and the design review table |
| `rtl/`, `macros/` | The RTL of both levels, and simulation models of the RAM macros and the clock gate |
| `model/`, `tb/` | The reference model and the top-level testbench |
| `protocol/` | The Murphi models of the window rules and the bank pipeline |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/`, `scripts/` | The layout flow of both levels, the target checks and the picture script |
| `tools/` | Everything that names the team's tools |
| `designs/`, `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The run table and the records of decisive runs |
| `tests/cases/` | Bad cases that each project check must fail on |
