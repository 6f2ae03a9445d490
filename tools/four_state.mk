# Four-state run of the top in Poppy, and its bad case. Included after tools.mk.

FOUR_STATE_BUILD ?= build/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_RTL := rtl/seaspray_pkg.sv $(filter-out rtl/seaspray_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOUR_STATE_MACROS := $(sort $(wildcard macros/*.sv))
FOUR_STATE_BENCH := tb/four_state_tb.sv
FOUR_STATE_PATCH := tests/cases/four_state/cfg_ready_unknown.patch

# $(call four_state_sim,FOLDER,RTL_FILES): writes FOLDER/files.f and FOLDER/sim.log, and keeps the
# simulator's exit status in FOLDER/status
define four_state_sim
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(FOUR_STATE_MACROS) $(FOUR_STATE_BENCH) > $(1)/files.f
	@status=0; \
	$(call run_sim,$(1)/files.f,four_state_tb,$(FOUR_STATE_SEED)) --timescale 1ns/1ps --threads $(TOOL_THREADS) \
	    > $(1)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
	@grep -E '^(samples|commands|FOUR-STATE)' $(1)/sim.log || tail -n 20 $(1)/sim.log
endef

.PHONY: four-state four-state-case

four-state:
	$(call four_state_sim,$(FOUR_STATE_BUILD)/rtl,$(FOUR_STATE_RTL))
	@[ "$$(cat $(FOUR_STATE_BUILD)/rtl/status)" = 0 ] && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_BUILD)/rtl/sim.log \
	    || { echo "four-state: failed ($(FOUR_STATE_BUILD)/rtl/sim.log)"; exit 1; }

# The case patches a copy of the RTL so that cfg_ready stays unknown after reset. It passes only when
# the patch applies and the run fails on that output.
four-state-case:
	@rm -rf $(FOUR_STATE_BUILD)/case
	@mkdir -p $(FOUR_STATE_BUILD)/case
	@cp -r rtl $(FOUR_STATE_BUILD)/case/
	patch -s -d $(FOUR_STATE_BUILD)/case -p1 < $(FOUR_STATE_PATCH)
	$(call four_state_sim,$(FOUR_STATE_BUILD)/case,$(addprefix $(FOUR_STATE_BUILD)/case/,$(FOUR_STATE_RTL)))
	@[ "$$(cat $(FOUR_STATE_BUILD)/case/status)" != 0 ] && grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_BUILD)/case/sim.log \
	    && grep -q 'unknown control output: cfg_ready x' $(FOUR_STATE_BUILD)/case/sim.log \
	    && echo "four-state-case: failed as expected" \
	    || { echo "four-state-case: the run did not fail on cfg_ready ($(FOUR_STATE_BUILD)/case/sim.log)"; exit 1; }
