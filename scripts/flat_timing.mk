# Flat timing across both levels, and the targets that the sign-off command does not measure.
# Included after tools/tools.mk and flow/flow.mk.

FLAT_BUILD ?= $(FLOW_BUILD)/flat_timing
TARGETS_BUILD ?= $(FLOW_BUILD)/targets_work

# The plan's read latency in cycles, from the merger's request register to its return register
READ_LATENCY_CYCLES := 6

# sign-off runs of both levels, as make signoff leaves them
SIGNOFF_BANK_RUN ?= $(or $(SIGNOFF_OUT),build/signoff)/reassembly_bank
SIGNOFF_TOP_RUN ?= $(or $(SIGNOFF_OUT),build/signoff)/seaspray_lfe

# FLAT_SOURCE=signoff times the routed netlists and extracted parasitics of both sign-off runs.
# FLAT_SOURCE=routed times each level's routed DEF from the flow, with parasitics extracted here, and
# FLAT_SOURCE=placed each level's placed DEF, with parasitics estimated from the placement, on ideal
# clocks. Any input can also be named directly (FLAT_TOP_NETLIST, FLAT_BANK_NETLIST, FLAT_TOP_SPEF,
# FLAT_BANK_SPEF), a SPEF then for every corner.
FLAT_SOURCE ?= signoff
FLAT_MODES ?= func shift

# The typical corner is timed too when a constraint file limits the slew on clock paths, because that
# limit is checked at every corner.
CLOCK_SLEW_LIMITED := $(shell grep -l 'set_max_transition.*-clock_path' constraints/*.sdc 2> /dev/null)
FLAT_CORNERS ?= SS $(if $(CLOCK_SLEW_LIMITED),TT) FF

# Patterns of MODE/CORNER/ITEM whose negative slack is accepted, for example "func/FF/hold" or
# "shift/*/bank_2/ports/hold". The items are setup and hold of the whole design, bank_N/hopA-B/setup
# and hold for each hop of a bank's read path, bank_N/ports/setup and hold, and bank_N/budget/PORT/top
# and bank for each port group's two shares of its budget, PORT being the group's first port.
FLAT_ALLOW ?=

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_RUN)/layout/final.v
FLAT_BANK_NETLIST ?= $(SIGNOFF_BANK_RUN)/layout/final.v
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(SIGNOFF_TOP_RUN)/parasitics/$(1).spef)
flat_bank_spef = $(or $(FLAT_BANK_SPEF),$(SIGNOFF_BANK_RUN)/parasitics/$(1).spef)
FLAT_CLOCKS ?= propagated
FLAT_INPUTS =
else
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/$(FLAT_SOURCE)/seaspray_lfe.v
FLAT_BANK_NETLIST ?= $(FLAT_BUILD)/$(FLAT_SOURCE)/reassembly_bank.v
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(FLAT_BUILD)/$(FLAT_SOURCE)/seaspray_lfe.spef)
flat_bank_spef = $(or $(FLAT_BANK_SPEF),$(FLAT_BUILD)/$(FLAT_SOURCE)/reassembly_bank.spef)
FLAT_CLOCKS ?= $(if $(filter placed,$(FLAT_SOURCE)),ideal,propagated)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)
endif

# $(call flat_session,MODE,CORNER,SDC,OUTPUT_FOLDER,MORE_ENVIRONMENT): one session, which writes
# MODE_CORNER.txt, .tsv and .clock_slew.tsv, and summary.txt, in the output folder. The bank's port
# budgets come from its func constraints, and are judged in func at SS.
flat_session = $(call run_pnr,seaspray_lfe,$(TOP),scripts/flat_timing.tcl,$(4)/$(1)_$(2).log, \
    MODE=$(1) CORNER=$(2) FLAT_OUT=$(4) FLAT_SDC=$(3) FLAT_BANK_SDC=constraints/reassembly_bank.func.sdc \
    FLAT_CLOCKS=$(FLAT_CLOCKS) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
    FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_BANK_SPEF=$(call flat_bank_spef,$(2)) \
    FLAT_READ_LATENCY=$(READ_LATENCY_CYCLES) FLAT_ALLOW="$(FLAT_ALLOW)" $(5))

# netlist and parasitics of each level from its routed or placed DEF
# $(call flat_export,LEVEL,BUILD_DIR,DEF,PARASITICS,OUTPUT_STEM)
flat_export = $(call run_pnr,$(1),$(2),scripts/flat_timing.tcl,$(5).log, \
    FLAT_EXPORT=$(5) FLAT_EXPORT_DEF=$(3) FLAT_EXPORT_PARASITICS=$(4))

$(FLAT_BUILD)/routed/reassembly_bank.v: $(BANK)/final.def scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(call flat_export,reassembly_bank,$(BANK),$<,extracted,$(@D)/reassembly_bank)

$(FLAT_BUILD)/routed/seaspray_lfe.v: $(TOP)/final.def $(BANK)/reassembly_bank.lef scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(call flat_export,seaspray_lfe,$(TOP),$<,extracted,$(@D)/seaspray_lfe)

$(FLAT_BUILD)/placed/reassembly_bank.v: $(BANK)/place.def scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(call flat_export,reassembly_bank,$(BANK),$<,estimated,$(@D)/reassembly_bank)

$(FLAT_BUILD)/placed/seaspray_lfe.v: $(TOP)/place.def $(BANK)/reassembly_bank.lef scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(call flat_export,seaspray_lfe,$(TOP),$<,estimated,$(@D)/seaspray_lfe)

.PHONY: flat-timing flat-timing-case check-signoff-targets check-signoff-targets-case

# Every session runs, and the target fails at the end if any of them failed.
flat-timing: $(FLAT_INPUTS)
	@rm -f $(FLAT_BUILD)/*_*.txt $(FLAT_BUILD)/*_*.tsv $(FLAT_BUILD)/*_*.log $(FLAT_BUILD)/summary.txt
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$${mode},$${corner},constraints/seaspray_lfe.$${mode}.sdc,$(FLAT_BUILD)) || status=1; \
	    grep -h -E '^(PASS|FAIL) ' $(FLAT_BUILD)/$${mode}_$${corner}.txt 2> /dev/null | sed "s|^|$$mode $$corner: |" \
	        || echo "$$mode $$corner: FAIL, no result (see $(FLAT_BUILD)/$${mode}_$${corner}.log)"; \
	done; done; \
	cat $(FLAT_BUILD)/summary.txt 2> /dev/null; \
	exit $$status

# Bad inputs, each of which must stop the session with its own message
flat-timing-case: $(FLAT_INPUTS)
	env PNR_TOOL=$(PNR_TOOL) TOOL_THREADS=$(TOOL_THREADS) FLAT_WORK=$(FLAT_BUILD)/cases \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	    FLAT_TOP_SPEF=$(call flat_top_spef,SS) FLAT_BANK_SPEF=$(call flat_bank_spef,SS) \
	    FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_READ_LATENCY=$(READ_LATENCY_CYCLES) \
	    tests/cases/flat_timing/run.sh

# targets that the sign-off command does not measure, on both levels' sign-off runs and flat timing
check-signoff-targets:
	python3 scripts/check_signoff_targets.py --bank-run $(SIGNOFF_BANK_RUN) --top-run $(SIGNOFF_TOP_RUN) \
	    --flat $(FLAT_BUILD) --constraints constraints --read-latency $(READ_LATENCY_CYCLES)

check-signoff-targets-case:
	env TARGETS_WORK=$(TARGETS_BUILD) READ_LATENCY=$(READ_LATENCY_CYCLES) tests/cases/signoff_targets/run.sh
