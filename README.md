# seaspray-lfe

seaspray-lfe is the logger front end of a capture chip. It takes eight A-PHY lanes, each a 64-bit stream on
its own 250 MHz clock, decodes and checks their fragments, stamps them with gPTP time, looks up their tunnel
and puts each tunnel's fragments back in sequence in one of four reassembly banks. Completed packets leave
as one 128-bit AXI4-Stream, oldest completion first, with the replies of the in-band configuration port in
the same stream. It is built in ASAP7 at 1.35 GHz with a top level (`seaspray_lfe`) and one hardened
partition (`reassembly_bank`) placed four times, and holds 46 SRAMs.

![Routed top level](doc/images/seaspray_lfe_routed.png)

The routed top (`top-route-2`): the lane column with its CDC and tunnel-map RAMs on the west, the four banks
at R0, MY, MX and R180 as abstracts, and the crossbar, merger and configuration port in the band between
them. A routed bank is in `doc/images/reassembly_bank_routed.png`. Both pictures are drawn by `make layout`
(`scripts/layout_picture.tcl`) and copied here.

**Status: not signed off.** Both levels go from RTL to GDS. The bank has been through a whole sign-off run
and fails only its mutants check. The top's whole run was stopped in its DRC, after every other check had
run, and power, IR drop and LVS were run again on their own. The RTL is frozen (commit 8c4f415) with the
outline given in the plan. The open items are listed below and in `signoff/pending`.

## Targets and results

Sign-off figures are the sign-off command's, on extracted parasitics with 5% OCV, in both modes at SS, TT and
FF. Paths through the RAMs rest on their typical view only, and the top times the banks by their Liberty
views, so those figures are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, bank | setup and hold met at every corner | setup +29.7 ps (SS), hold +10.2 ps (FF), clock skew 19.6 ps | bank sign-off | ef85736 |
| Core clock, top | setup and hold met at every corner | `func`: setup +132.8 ps (SS), hold +11.9 ps (FF), every corner met, with the banks timed by their views; `shift`: hold misses by 359 ps at 32 reset-synchronizer endpoints | top sign-off | ef85736 |
| Ingress accounted for, all lanes at full rate | 128.0 Gb/s | 128.0 Gb/s | bench `+test=workload` | 1468456 |
| The same load with every tunnel on one bank | 128.0 Gb/s | 128.0 Gb/s | bench `+test=one_bank` | 1468456 |
| Output beats per cycle in the workload | | 0.64 | bench `+test=workload` | 1468456 |
| Merger read latency, each bank | at most 7 cycles | 6, 6, 6, 6 in simulation and in flat timing | bench `+test=workload` | 1468456 |
| Size of the block | about 265,000 cells | 268,185 synthesized (4 x 55,187 + 47,437), 1.2% over; 384,277 routed with tree, repair and hold buffers (4 x 78,835 + 68,937) | `bank-synth-3`, `top-synth-3`, `bank-route-1`, `top-route-2` | 83e1d25, 1afcab9 |
| Partition utilization | 66% at the start | 66.0% of the free area at the floorplan, 69.2% placed, 80.2% routed | `bank-route-1` | 1afcab9 |
| SLVT share of cells | at most 28% | bank 10.1%, top 4.4% (routed) | `bank-route-1`, `top-route-2` | 1afcab9 |
| Channels between partitions | at most 10 um | 9.96 um | `top-route-2` | 1afcab9 |
| Outline (frozen) | near-square, lanes west, output east | top 406.026 x 392.850 um, bank 186 x 173 um | `top-route-2` | 1afcab9 |
| Routing | clean, bank M2 to M6, top M2 to M7 | both levels: no overflow, no router violation, sign-off routing check passes | both sign-offs | ef85736 |
| DRC and LVS | clean | bank passes both; top LVS passes on the corrected GDS, top DRC not run on it | both sign-offs | ef85736 |
| Static IR drop | 3% a rail, shared 1.5% bank and 1.5% top | bank 0.92%, top 0.70%; per rail together 0.68% (VDD) and 0.92% (VSS) | both sign-offs, top run `top_power` | ef85736 |
| Power of the workload | | bank 54.6 mW (35.9 mW of it in the RAMs); top 36.8 mW, the banks counted by their views only | both sign-offs | ef85736 |
| Equivalence of the routed netlists with the RTL | proved | both levels proved | `make equivalence` | 1afcab9 |
| Scan shift through every chain | every chain | 8 bank chains and 44 top chains pass; every scan flop on a chain | `make scan-shift` | 513f63a |
| Bench run time | all runs under 40 s | 202 s of CPU | sign-off bench | 1468456 |
| Coverage | 90% of lines and branches | bank 95.6% and 94.6%, top 99.6% and 99.6% | sign-off coverage | 1468456 |
| Mutants, top | 26 of 30, and 14 of 20 in control logic | 27 of 30, 15 of 20 | sign-off mutants (`mutants-3`) | 1468456 |
| Mutants, bank | 26 of 30, and 14 of 20 in control logic | 21 of 30, 17 of 20 | bank sign-off | ef85736 |
| Control outputs after reset, four-state | none unknown | none unknown in 2,731 samples | `make four-state` | e9b73c8 |

The run names are those of the run table in `runs/`, where each decisive run has a short record, and
`runs/signoff_excerpts.rst` quotes the sign-off reports.

## What is closed and what is open

Closed: the specification, the protocol models, the RTL of both levels at full size (frozen), the reference
model and the self-checking testbench (every run passes at both levels, on RTL and on both netlists of the
bank), coverage, the constraints of both modes, synthesis, placement, clock trees, routing and GDS of both
levels inside the frozen outline, the bank's views from its routed layout, the floorplan, scan and routing
target checks, the scan shift simulation, the equivalence of both routed netlists, and the four-state run.

Open, each listed in `signoff/pending` with its figure:

- The bank's mutants check catches 21 of 30 mutants, against 26. Most survivors change one context or slot
  of bank 0 that no run uses in that bank. The top's check passes, with five survivors in control logic
  (`runs/mutants.rst`).
- Flat timing of both routed levels misses where the top's own sign-off, which times the banks by their
  views, passes: -145.8 ps at SS from a bank's `sts_valid` register to the configuration port's
  `cfg_ready_q`, -21.9 ps on the last hop of bank 0's read path, and -11.5 ps of hold at FF from the
  crossbar into bank 0. The bank's SS view gives its clock tree as 186 to 223 ps, while the bank's own
  sign-off reads 272 ps (`runs/flat_timing.rst`).
- The top's crossings check: the synthesized top folds each reset synchronizer's test-mode bypass into the
  reset logic behind it, so `core_rst_n` reaches registers through gates that case analysis does not cut.
  Keeping `reset_sync` as its own module in synthesis is the planned fix.
- In `shift`, the top misses hold by up to 359 ps at 32 reset-synchronizer endpoints, because the shift
  constraints time the reset ports as data into synchronizers of other clock domains.
- The top's DRC has not run on its corrected GDS (see below), and the top's mutants check has not yet run on
  the bench of commit 3b17065, whose new cases catch two more top survivors and five of the bank's.
- The bench takes 202 s of CPU against the 40 s that the sign-off asks. About 98% of it is the design
  itself, and the V5 case alone needs 16 map scans.
- The top's part of most bank-port paths is over the bank's port budget, though every flat path has slack.
- A weakness found by reasoning and not yet run: under back-to-back one-beat fragments of one context, the
  ingress pipeline takes the context back from the retire scan every few cycles, so that context retires
  slowly while the traffic lasts.
- Two limits that the specification states: a packet exactly as long as its context's quota, sent over
  several lanes at once, can lose its last fragment as over quota, and capture times are taken late while
  the output is held and back-pressure reaches the decoders.
- The scan chains are stitched before the clock tree, and the repair after the tree adds 11,504 hold buffers
  in each bank, nearly all on scan inputs. Reordering the chains along the tree would save most of them.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks at both levels and its mutants check
at the top, the four-state run with its bad case, the flow of both levels to GDS with the bank's views, the
floorplan and scan target checks and the routing checks with their bad cases, the scan shift simulation of
both levels with its bad cases, the early sign-off on each placed DEF and the equivalence of each routed
netlist. `make help` lists the other targets. `make model` runs the protocol models, and `make signoff` the
whole sign-off of both levels followed by the project's own checks; both run outside CI.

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
| `flow/`, `scripts/` | The layout flow of both levels, the GDS stream, the target, routing and flat timing checks, and the picture script |
| `tools/` | Everything that names the team's tools |
| `designs/`, `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The run table and the records of decisive runs |
| `tests/` | The scan shift simulation, and bad cases that each project check must fail on |
