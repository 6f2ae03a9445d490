# Scan shift simulation of both levels, and its bad cases. Needs tools/tools.mk and
# tools/scan_shift.mk.
#
# A level's netlist is written from its final.def, or from its place.def until the level is routed,
# into build/LEVEL/scan_shift/final.v or place.v. SCAN_BANK_NETLIST and SCAN_TOP_NETLIST can name
# any other netlist. Each netlist gets its own folder of results beside it.

SCAN_SHIFT_BUILD ?= build
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_MARGIN ?= 64
SCAN_SHIFT_BANK := $(SCAN_SHIFT_BUILD)/reassembly_bank
SCAN_SHIFT_TOP := $(SCAN_SHIFT_BUILD)/seaspray_lfe
SCAN_BANK_LEF ?= $(SCAN_SHIFT_BANK)/reassembly_bank.lef

scan_shift_stage = $(if $(wildcard $(1)/final.def),final,place)
SCAN_BANK_NETLIST ?= $(SCAN_SHIFT_BANK)/scan_shift/$(call scan_shift_stage,$(SCAN_SHIFT_BANK)).v
SCAN_TOP_NETLIST ?= $(SCAN_SHIFT_TOP)/scan_shift/$(call scan_shift_stage,$(SCAN_SHIFT_TOP)).v

$(SCAN_SHIFT_BANK)/scan_shift/%.v: $(SCAN_SHIFT_BANK)/%.def tests/scan_shift/netlist.tcl flow/cells.tcl
	@mkdir -p $(@D)
	$(call run_pnr,reassembly_bank,$(SCAN_SHIFT_BANK),tests/scan_shift/netlist.tcl,$(@D)/$*_netlist.log,\
	    SCAN_DEF=$< SCAN_NETLIST=$@)

$(SCAN_SHIFT_TOP)/scan_shift/%.v: $(SCAN_SHIFT_TOP)/%.def $(SCAN_BANK_LEF) tests/scan_shift/netlist.tcl \
		flow/cells.tcl
	@mkdir -p $(@D)
	$(call run_pnr,seaspray_lfe,$(SCAN_SHIFT_TOP),tests/scan_shift/netlist.tcl,$(@D)/$*_netlist.log,\
	    SCAN_DEF=$< SCAN_NETLIST=$@ BANK_LEF=$(SCAN_BANK_LEF))

# $(call scan_shift,LEVEL,NETLIST,BANK_NETLIST,OR_ELSE): trace, simulate and compare, in a folder
# named after the netlist. The recipe fails on a broken or failing chain or on a scan flop off the
# chains, unless OR_ELSE says otherwise.
scan_shift_folder = $(dir $(1))$(basename $(notdir $(1)))
define scan_shift
	@SCAN_SHIFT_MARGIN=$(SCAN_SHIFT_MARGIN) tests/scan_shift/prepare.sh $(1) $(2) $(call scan_shift_folder,$(2)) $(3)
	@folder=$(call scan_shift_folder,$(2)); \
	start=$$SECONDS; \
	$(call run_scan_shift_sim,$$folder/files.f,$$folder/sim.log,$(SCAN_SHIFT_SEED),\
	    +cycles=$$(cat $$folder/cycles) +seed=$(SCAN_SHIFT_SEED) +log=$$folder/shift.log) \
	    || echo "simulation: failed, see $$folder/sim.log"; \
	python3 tests/scan_shift/scan_chains.py check $$folder/chains.txt $$folder/shift.log \
	    --margin $(SCAN_SHIFT_MARGIN) --report $$folder/report.txt; \
	status=$$?; \
	echo "netlist $(2), simulation and check $$((SECONDS - start)) s" >> $$folder/report.txt; \
	[ $$status = 0 ] && [ "$$(cat $$folder/trace.status)" = 0 ] $(4)
endef

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-case

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(SCAN_BANK_NETLIST)
	$(call scan_shift,reassembly_bank,$(SCAN_BANK_NETLIST))

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
	$(call scan_shift,seaspray_lfe,$(SCAN_TOP_NETLIST),$(SCAN_BANK_NETLIST))

# Three copies of the bank's netlist, each with one pin tied low near flop 1000 of a chain. With its
# scan enable low, that flop of chain 5 takes its functional input, which only the simulation can
# see. With its scan input low, chain 2 is open, which the trace finds first. With the test pin of
# the clock gate of a slot pointer in chain 3 low, that pointer holds while the chain shifts. Each
# case passes only when its run fails on that chain alone.
SCAN_SHIFT_CASES := $(SCAN_SHIFT_BANK)/scan_shift/cases

scan-shift-case: $(SCAN_BANK_NETLIST)
	@rm -rf $(SCAN_SHIFT_CASES)
	@mkdir -p $(SCAN_SHIFT_CASES)
	@python3 tests/scan_shift/scan_chains.py trace $(SCAN_BANK_NETLIST) --top reassembly_bank \
	    --order $(SCAN_SHIFT_CASES)/order.txt -o $(SCAN_SHIFT_CASES)/chains.txt > /dev/null
	python3 tests/scan_shift/scan_chains.py break $(SCAN_BANK_NETLIST) $(SCAN_SHIFT_CASES)/order.txt \
	    --chain 5 --position 1000 --pin SE -o $(SCAN_SHIFT_CASES)/scan_enable.v
	python3 tests/scan_shift/scan_chains.py break $(SCAN_BANK_NETLIST) $(SCAN_SHIFT_CASES)/order.txt \
	    --chain 2 --position 1000 --pin SI -o $(SCAN_SHIFT_CASES)/scan_input.v
	python3 tests/scan_shift/scan_chains.py break $(SCAN_BANK_NETLIST) $(SCAN_SHIFT_CASES)/order.txt \
	    --chain 3 --position 1000 --contains pointer_r --pin gate -o $(SCAN_SHIFT_CASES)/gate_test_pin.v
	$(call scan_shift,reassembly_bank,$(SCAN_SHIFT_CASES)/scan_enable.v,,|| true)
	$(call scan_shift,reassembly_bank,$(SCAN_SHIFT_CASES)/scan_input.v,,|| true)
	$(call scan_shift,reassembly_bank,$(SCAN_SHIFT_CASES)/gate_test_pin.v,,|| true)
	@report=$(SCAN_SHIFT_CASES)/scan_enable/report.txt; \
	grep -Eq '^ +5  scan_in\[5\] .* FAIL, [0-9]+ bits differ' $$report \
	    && grep -q '^SCAN SHIFT FAIL: 7 of 8 chains' $$report \
	    && echo "scan-shift-case scan_enable: failed on chain 5 as expected" \
	    || { echo "scan-shift-case scan_enable: the run did not fail on chain 5 alone ($$report)"; exit 1; }
	@report=$(SCAN_SHIFT_CASES)/scan_input/report.txt; \
	grep -q '^  chain 2 open' $(SCAN_SHIFT_CASES)/scan_input/trace.log \
	    && grep -Eq '^ +2  scan_in\[2\] .* FAIL, chain open' $$report \
	    && grep -q '^SCAN SHIFT FAIL: 7 of 8 chains' $$report \
	    && echo "scan-shift-case scan_input: failed on chain 2 as expected" \
	    || { echo "scan-shift-case scan_input: the run did not fail on chain 2 alone ($$report)"; exit 1; }
	@report=$(SCAN_SHIFT_CASES)/gate_test_pin/report.txt; \
	grep -Eq '^ +3  scan_in\[3\] .* FAIL, [0-9]+ bits differ' $$report \
	    && grep -q '^SCAN SHIFT FAIL: 7 of 8 chains' $$report \
	    && echo "scan-shift-case gate_test_pin: failed on chain 3 as expected" \
	    || { echo "scan-shift-case gate_test_pin: the run did not fail on chain 3 alone ($$report)"; exit 1; }
