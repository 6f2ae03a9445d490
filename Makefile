# seaspray-lfe
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/scan_shift.mk
include flow/flow.mk
include protocol/model.mk
include tools/equiv.mk
include tools/four_state.mk
include tests/scan_shift/scan_shift.mk
include scripts/flat_timing.mk
include flow/handoff.mk

PACKAGE := rtl/seaspray_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard macros/*.sv))
BENCH := $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv))
BENCH_RUNS = $(shell sed -n 's/^ *"\(+test=[^"]*\)",\?$$/\1/p' designs/seaspray_lfe.json)
SIGNOFF_OUT := build/signoff

.PHONY: help lint sim sim-output-case sim-rate-long synth layout check-targets check-route early \
	signoff-quick signoff-quick-bank signoff-quick-top signoff-mutants signoff ci ci-simulation \
	ci-flow clean

help:
	@echo "make lint           lint the RTL"
	@echo "make sim            build the testbench in Verilator and run every bench run"
	@echo "make sim-output-case the workload's output check, seen to fail on a throttled output"
	@echo "make sim-rate-long  the rate run at full length, 600 one-word packets a lane"
	@echo "make four-state     four-state run of the top: no control output unknown after reset"
	@echo "make synth          synthesize both levels"
	@echo "make layout         both levels from synthesis to GDS, the bank's views and pictures"
	@echo "make check-targets  hold the placed levels to the floorplan and scan targets"
	@echo "make check-route    every net routed, no router DRC marker, slack met or listed"
	@echo "make scan-shift     shift a pattern through every scan chain of both routed levels"
	@echo "make early          sign-off's early checks on each placed level"
	@echo "make equivalence    equivalence of each level's last netlist with the RTL"
	@echo "make model          the protocol models (outside CI)"
	@echo "make ci             what CI runs"
	@echo "make signoff        both levels laid out, their whole sign-off, then flat timing and the own checks (outside CI)"
	@echo "make flat-timing    both routed levels linked, with their extracted parasitics, in each mode and corner"
	@echo "make handoff        the hand-off views of both routed levels in build/handoff"

# lint

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module seaspray_lfe \
	    $(RTL) $(MACRO_MODELS)

# simulation

build/sim/bench: $(RTL) $(MACRO_MODELS) $(BENCH)
	@mkdir -p build/sim
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	    --x-assign unique -j $(TOOL_THREADS) --Mdir build/sim/obj --top-module seaspray_tb -o ../bench \
	    $(RTL) $(MACRO_MODELS) $(BENCH) > build/sim/build.log 2>&1

sim: build/sim/bench
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    name=$${run//+/}; name=$${name// /_}; \
	    if ./build/sim/bench $$run +period_ns=0.7407 > build/sim/$$name.log 2>&1 \
	        && grep -qx "BENCH PASS" build/sim/$$name.log; then \
	        echo "pass  $$run"; else echo "FAIL  $$run (build/sim/$$name.log)"; status=1; fi; \
	done; exit $$status

# The rate cases at full length: 600 one-word packets a lane in every arrangement of the lane clocks, so that
# a bank that falls behind overflows its lanes. Too long for the sign-off's bench runs, which hold 120 a lane.
sim-rate-long: build/sim/bench
	@./build/sim/bench +test=rate +rate_long +period_ns=0.7407 > build/sim/rate_long.log 2>&1; \
	if grep -qx "BENCH PASS" build/sim/rate_long.log; then \
	    echo "pass  the long rate run (build/sim/rate_long.log)"; \
	else echo "FAIL  the long rate run (build/sim/rate_long.log)"; exit 1; fi

# The workload's output check on a storage side that takes too few beats: the run must fail on it.
sim-output-case: build/sim/bench
	@./build/sim/bench +test=workload +period_ns=0.7407 +output_ready_percent=55 > build/sim/output_case.log 2>&1; \
	if grep -qx "BENCH FAIL" build/sim/output_case.log \
	    && grep -q "beats a cycle is below the 0.60" build/sim/output_case.log; then \
	    echo "pass  the output check fails on a throttled output (build/sim/output_case.log)"; \
	else echo "FAIL  the output check did not fail on a throttled output"; exit 1; fi

# flow of both levels (flow/flow.mk)

synth: bank-synth top-synth

layout: bank top

# sign-off, one output folder a run

SIGNOFF_JOBS ?= 8
FULL_SIGNOFF_JOBS ?= 4
MUTANT_JOBS ?= 12

signoff-quick: signoff-quick-bank signoff-quick-top

signoff-quick-bank:
	signoff run signoff/reassembly_bank.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/bank_quick

signoff-quick-top:
	signoff run signoff/seaspray_lfe.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/top_quick

signoff-mutants:
	signoff run signoff/seaspray_lfe.toml --only mutants -j $(MUTANT_JOBS) --out $(SIGNOFF_OUT)/top_mutants

# early checks of each placed level: constraints, exceptions and taps in every mode and corner
early: build/reassembly_bank/place.def build/seaspray_lfe/place.def
	signoff run signoff/reassembly_bank.toml --early build/reassembly_bank/place.def
	signoff run signoff/seaspray_lfe.toml --early build/seaspray_lfe/place.def

build/reassembly_bank/place.def: build/reassembly_bank/place.odb
build/seaspray_lfe/place.def: build/seaspray_lfe/place.odb

check-targets: check-targets-bank check-targets-top check-targets-cases

check-route: check-route-bank check-route-top check-route-cases

# The whole sign-off of both levels, then the project's own checks on its results. The sign-off command
# builds nothing, so both levels are first laid out to GDS with the bank's views (make layout); from a clean
# checkout that is the whole flow. Every check runs, and the target fails at the end if any of them failed.
signoff: layout
	@status=0; \
	signoff run signoff/reassembly_bank.toml -j $(FULL_SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/reassembly_bank || status=1; \
	signoff run signoff/seaspray_lfe.toml -j $(FULL_SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/seaspray_lfe || status=1; \
	for check in flat-timing flat-timing-case check-signoff-targets check-signoff-targets-case \
	        scan-shift scan-shift-case four-state four-state-case check-targets check-route \
	        equivalence sim-output-case sim-rate-long; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  make $$check"; status=1; }; \
	done; \
	exit $$status

# continuous integration: the sign-off command's function checks, the simulations and the flow with the checks
# on its results run side by side, each in output folders of its own
ci:
	$(MAKE) -j 5 --output-sync=target SIGNOFF_JOBS=4 MUTANT_JOBS=8 \
	    signoff-quick-bank signoff-quick-top signoff-mutants ci-simulation ci-flow

ci-simulation:
	$(MAKE) -j 1 four-state four-state-case sim-output-case sim-rate-long

ci-flow:
	$(MAKE) -j 1 layout
	$(MAKE) -j 1 check-targets check-route scan-shift scan-shift-case check-signoff-targets-case early equivalence

clean:
	rm -rf build/sim build/signoff build/equiv
