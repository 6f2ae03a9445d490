# seaspray-lfe

seaspray-lfe is the logger front end of a capture chip. It takes eight A-PHY lanes, each a 64-bit stream on
its own 250 MHz clock, decodes and checks their fragments, stamps them with gPTP time, looks up their tunnel
and puts each tunnel's fragments back in sequence in one of four reassembly banks. Completed packets leave
as one 128-bit AXI4-Stream, oldest completion first, with the replies of the in-band configuration port in
the same stream. It is built in ASAP7 at 1.35 GHz with a top level (`seaspray_lfe`) and one hardened
partition (`reassembly_bank`) placed four times, and holds 46 SRAMs.

![Routed top level](doc/images/seaspray_lfe_routed.png)

The routed top (`top-route-5`): the lane column with its CDC and tunnel-map RAMs on the west, the four banks
at R0, MY, MX and R180 as abstracts, and the crossbar, merger and configuration port in the band between
them. A routed bank is in `doc/images/reassembly_bank_routed.png`. Both pictures are drawn by `make layout`
(`scripts/layout_picture.tcl`) and copied here.

**Status: both levels are signed off.** Both go from RTL to GDS. At commit 629e79c the bank's whole
sign-off run and then the top's, as `make signoff` runs them, each end in SIGNOFF PASS, and the top's
`levels` check takes that bank run as its partition's sign-off. The project's own checks pass on those runs
and on the same layout: flat timing, the targets that the command does not measure, scan shift, the
four-state run, and the floorplan and routing checks. The RTL is frozen (commit 8c4f415) with the outline
given in the plan, and has changed twice since, each time for a report: the reset synchronizer's bypass, for
the crossings check, and the bank's two register files, which are now written with write enables and gated
by synthesis, so that the testbench runs in 28 s instead of 116 s. Both levels were implemented again and
signed off after that change. The open items are listed below and in `signoff/pending`.

## Targets and results

Sign-off figures are the sign-off command's, on extracted parasitics with 5% OCV, in both modes at SS, TT and
FF. Paths through the RAMs rest on their typical view only, and the top times the banks by their Liberty
views, so those figures are estimates. Flat timing (`make flat-timing`) times both levels together.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, bank | setup and hold met at every corner | setup +37.7 ps (SS), hold +9.2 ps (FF), clock skew 18.1 ps, latency 280 ps | bank sign-off | 629e79c |
| Core clock, top | setup and hold met at every corner | setup +17.1 ps (SS), hold +9.5 ps (FF), both modes met at every corner, with the banks timed by their views; clock skew 24.2 ps, latency 480 ps | top sign-off | 629e79c |
| Core clock, flat across both levels | setup and hold met | `func`: setup +35.3 ps (SS), hold +9.2 ps (FF); `shift` met; worst bank-port path +70.6 ps | `make flat-timing` on both sign-off runs (`flat-12`) | 629e79c |
| Ingress accounted for, all lanes at full rate | 128.0 Gb/s | 128.0 Gb/s | bench `+test=workload` | 629e79c |
| The same load with every tunnel on one bank | 128.0 Gb/s | 128.0 Gb/s | bench `+test=quota+one_bank` | 629e79c |
| Output beats per cycle in the workload | at least 0.60 (the mix needs 0.63: plan, Data flow and rates) | 0.640 | bench `+test=workload` | 629e79c |
| Merger read latency, each bank | at most 7 cycles | 6, 6, 6, 6 in simulation and in flat timing | bench `+test=workload`, `make flat-timing` | 629e79c |
| Size of the block | about 265,000 cells | 264,880 synthesized (4 x 55,026 + 44,776), 0.05% under; 384,257 routed with tree, repair and hold buffers (4 x 79,587 + 65,909) | `bank-route-2`, `top-route-5` | 1864b2a, 4b90cb0 |
| Partition utilization | 66% at the start | 65.9% of the free area at the floorplan, 69.2% placed, 80.6% routed | `bank-route-2` | 1864b2a |
| SLVT share of cells | at most 28% | bank 6.9%, top 5.3% (routed) | `bank-route-2`, `top-route-5` | 1864b2a, 4b90cb0 |
| Channels between partitions | at most 10 um | 9.96 um | `make check-targets` | 4b90cb0 |
| Outline (frozen) | near-square, lanes west, output east | top 406.026 x 392.850 um, bank 186 x 173 um | `top-route-5` | 4b90cb0 |
| Routing | clean, bank M2 to M6, top M2 to M7 | both levels: no overflow, no router violation, sign-off routing check passes | both sign-offs | 629e79c |
| DRC and LVS | clean | both pass at both levels | both sign-offs | 629e79c |
| Static IR drop | 3% a rail, shared 1.5% bank and 1.5% top | bank 0.89% (VDD) and 0.91% (VSS), top 0.78% and 0.91%; from the straps to a bank's cells 1.68% and 1.81% (`make check-signoff-targets`) | both sign-offs | 629e79c |
| Power of the workload | | 255.1 mW for the block, of which 54.6 mW in each bank | both sign-offs | 629e79c |
| Equivalence of the routed netlists with the RTL | proved | both levels proved | `make equivalence` | 4b90cb0 |
| Scan shift through every chain | every chain | 8 bank chains and 44 top chains pass; every scan flop on a chain | `make scan-shift` | 4b90cb0 |
| Bench run time | all runs under 40 s | 28.1 s at the top, 28.2 s in the bank (five runs, CPU) | both sign-off benches | 629e79c |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.6% and 99.7% | sign-off coverage | 629e79c |
| Mutants, top | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | top sign-off | 629e79c |
| Mutants, bank | 26 of 30, and 14 of 20 in control logic | 26 of 30, 20 of 20 | bank sign-off | 629e79c |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` | 1d739ff |

The run names are those of the run table in `runs/`, where each decisive run has a short record, and
`runs/signoff_excerpts.rst` quotes the sign-off reports.

## What is closed and what is open

Closed: the specification, the protocol models, the RTL of both levels at full size (frozen), the reference
model and the self-checking testbench (every run passes at both levels, on RTL and on both netlists of each
level, in 28 s of CPU against the 40 s limit), coverage, mutants, the constraints of both modes, synthesis, placement, clock trees, routing, the ECO
stage and GDS of both levels inside the frozen outline, the bank's views from its routed layout, flat timing
across both levels, the floorplan and scan target checks, the scan shift simulation, the equivalence of both
routed netlists, the four-state run, and the hand-off views with their integration notes.

Open (the first stands in `signoff/pending` with its figures):

- The plan's port budgets were set from estimates and not reset from measurement. In the routed design the
  top's part of the worst path is over its budget in six of the nine port groups. Every flat path through
  the bank ports has slack (worst +70.6 ps at SS, `flat-12`).
- The bank's sustained rate for short fragments at full lane rate. A bench probe of eight lanes of 24-byte
  fragments into one bank fell behind, because the context pipeline waits for the retire scan; the plan
  lists it as open and no check holds the design to it.
- A weakness found by reasoning and not yet run: under back-to-back one-beat fragments of one context, the
  ingress pipeline takes the context back from the retire scan every few cycles, so that context retires
  slowly while the traffic lasts.
- Two limits that the specification states: a packet exactly as long as its context's quota, sent over
  several lanes at once, can lose its last fragment as over quota, and capture times are taken late while
  the output is held and back-pressure reaches the decoders.
- The scan chains are stitched before the clock tree, and the repair after the tree adds 12,390 hold buffers
  in each bank, nearly all on scan inputs. Reordering the chains along the tree would save most of them.
- Mutants that survive (`runs/mutants.rst`): at the top 2, 22, 23 and 28, and 91, 93 and 107 in control
  logic (22 shows only in test mode, which the bench does not run; 91, 93 and 107 are new in the draw since
  the register-file change and have no test yet); in the bank 4, 14, 21 and 22. The register-file group of
  the window run leaves one weakness: a flag write that should not happen, on the last segment that a bank
  hands out in a fill, does not show.
- The bank's two register files are gated by synthesis from their write enables rather than by the
  `clock_gate` wrapper, the one exception to the wrapper rule, stated in the plan (Test) with its reason and
  held by the target check (`clock_gates`) and the scan shift bad case (review rows G1 to G6).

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
