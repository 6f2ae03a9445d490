# Commands of the team tools. The flow's rules (flow/flow.mk) call these and name no tool.

# Eight threads for every stage, pinned so that every build of a layout uses the same count
TOOL_THREADS ?= 8

# synthesis: gatesyn with the script beside this file
SYNTH_TOOL ?= gatesyn
# $(call run_synth,LEVEL,BUILD_DIR,BANK_LIB)
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1

# place and route: laypnr, which takes OpenROAD's command line and Tcl, with a hook of its own
# settings for placement
PNR_TOOL ?= laypnr
PLACE_HOOK_FILE := tools/place_hook.tcl
# and its repair on extracted parasitics after detailed routing
ROUTE_HOOK_FILE := tools/route_hook.tcl
# and its hold repair in the other modes, on the routed database
ECO_HOOK_FILE := tools/eco_hook.tcl
# and its setup repair in func after them
ECO_SETUP_HOOK_FILE := tools/eco_setup_hook.tcl
# $(call run_pnr,LEVEL,BUILD_DIR,SCRIPT,LOG,MORE_ENVIRONMENT)
run_pnr = env LEVEL=$(1) BUILD_DIR=$(2) FLOW_DIR=flow PLACE_HOOK=$(PLACE_HOOK_FILE) \
    ROUTE_HOOK=$(ROUTE_HOOK_FILE) ECO_HOOK=$(ECO_HOOK_FILE) ECO_SETUP_HOOK=$(ECO_SETUP_HOOK_FILE) $(5) \
    $(PNR_TOOL) -exit -no_init -no_splash -threads $(TOOL_THREADS) -log $(4) $(3) > /dev/null

# simulation: Poppy, four-state, exits 1 on $error or a failed assertion
SIM_TOOL ?= poppy
# $(call run_sim,FILE_LIST,TOP,SEED)
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# equivalence: eqcheck, from a job file; only exit 0 passes
EQUIV_TOOL ?= eqcheck
# $(call run_equiv,JOB)
run_equiv = $(EQUIV_TOOL) --config $(1)
