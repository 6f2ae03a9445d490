# Flow of both levels: synthesis, then one layout script a stage, each on the database of the
# stage before. The commands come from tools/tools.mk, which the Makefile includes first.
#
# A stage reruns when the content of its inputs changes, not their dates. Each stage has a
# stamp with the sha256 of its inputs, rewritten only when a sum differs, and the stage's
# outputs depend on that stamp alone.

FLOW_BUILD ?= build
BANK := $(FLOW_BUILD)/reassembly_bank
TOP := $(FLOW_BUILD)/seaspray_lfe

RTL_FILES = $(sort $(wildcard rtl/*.sv))
CELL_SETTINGS := flow/cells.tcl flow/load.tcl

.PHONY: FORCE
FORCE:

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
# Python with the layout viewer's module
PYTHON ?= $(firstword $(PYTHON_EXE) $(wildcard /opt/eda/bin/python3) python3)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Layout stages of one level. $(1) is the level, $(2) its build folder, $(3) its settings
# folder under flow/, $(4) more inputs of its floorplan, $(5) the GDS of its blocks and $(6) their
# LEF views.
define layout_stages

$(2)/floorplan.stamp: $(2)/synth.v $(CELL_SETTINGS) flow/$(3)/settings.tcl flow/$(3)/floorplan.tcl $(4) FORCE
	$$(stamp)
$(2)/floorplan.odb: $(2)/floorplan.stamp
	$$(call run_pnr,$(1),$(2),flow/$(3)/floorplan.tcl,$(2)/floorplan.log)

$(2)/pdn.stamp: $(2)/floorplan.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl flow/$(3)/pdn.tcl FORCE
	$$(stamp)
$(2)/pdn.odb: $(2)/pdn.stamp
	$$(call run_pnr,$(1),$(2),flow/$(3)/pdn.tcl,$(2)/pdn.log)

$(2)/scan.stamp: $(2)/pdn.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl flow/scan_swap.tcl FORCE
	$$(stamp)
$(2)/scan.odb: $(2)/scan.stamp
	$$(call run_pnr,$(1),$(2),flow/scan_swap.tcl,$(2)/scan.log)

$(2)/place.stamp: $(2)/scan.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl constraints/$(1).func.sdc \
		flow/place.tcl flow/port_registers.tcl flow/capture_registers.tcl flow/scan_stitch.tcl flow/report.tcl $(PLACE_HOOK_FILE) FORCE
	$$(stamp)
$(2)/place.odb: $(2)/place.stamp
	$$(call run_pnr,$(1),$(2),flow/place.tcl,$(2)/place.log)

$(2)/cts.stamp: $(2)/place.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl constraints/$(1).func.sdc \
		flow/cts.tcl flow/scan_order.tcl flow/report.tcl $(PLACE_HOOK_FILE) FORCE
	$$(stamp)
$(2)/cts.odb: $(2)/cts.stamp
	$$(call run_pnr,$(1),$(2),flow/cts.tcl,$(2)/cts.log,CORNERS="SS FF")

$(2)/groute.stamp: $(2)/cts.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl constraints/$(1).func.sdc \
		flow/groute.tcl flow/report.tcl $(PLACE_HOOK_FILE) FORCE
	$$(stamp)
$(2)/groute.odb: $(2)/groute.stamp
	$$(call run_pnr,$(1),$(2),flow/groute.tcl,$(2)/groute.log,CORNERS="SS FF")

$(2)/route.stamp: $(2)/groute.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl constraints/$(1).func.sdc \
		flow/droute.tcl flow/report.tcl $(PLACE_HOOK_FILE) $(ROUTE_HOOK_FILE) FORCE
	$$(stamp)
$(2)/droute.odb: $(2)/route.stamp
	$$(call run_pnr,$(1),$(2),flow/droute.tcl,$(2)/route.log,CORNERS="SS FF")

$(2)/eco.stamp: $(2)/droute.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl $(wildcard constraints/$(1).*.sdc) \
		flow/eco.tcl flow/eco_func.tcl flow/report.tcl $(PLACE_HOOK_FILE) $(ECO_HOOK_FILE) \
		$(ECO_SETUP_HOOK_FILE) FORCE
	$$(stamp)
$(2)/route.odb $(2)/final.def $(2)/final.v &: $(2)/eco.stamp
	$$(call run_pnr,$(1),$(2),flow/eco.tcl,$(2)/eco.log,CORNERS="SS FF")
	$$(call run_pnr,$(1),$(2),flow/eco_func.tcl,$(2)/eco_func.log,CORNERS="SS FF")

# timing of the final database, for the routing check: func, then shift, a session each
$(2)/final_timing.stamp: $(2)/route.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl $(4) \
		constraints/$(1).func.sdc constraints/$(1).shift.sdc flow/final_timing.tcl FORCE
	$$(stamp)
$(2)/reports/final_func_summary.txt $(2)/reports/final_shift_summary.txt &: $(2)/final_timing.stamp
	$$(call run_pnr,$(1),$(2),flow/final_timing.tcl,$(2)/final_func.log,CORNERS="SS FF" MODE=func)
	$$(call run_pnr,$(1),$(2),flow/final_timing.tcl,$(2)/final_shift.log,CORNERS="SS FF" MODE=shift)

$(2)/gds.stamp: $(2)/final.def scripts/gds_merge.py $(5) FORCE
	$$(stamp)
$(2)/final.gds: $(2)/gds.stamp
	$$(PYTHON) scripts/gds_merge.py --def $(2)/final.def --top $(1) --out $$@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeram.*|fakeregfile.*' \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS) $(6) \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(5) \
	    > $(2)/gds.log 2>&1

endef

# reassembly_bank

$(BANK)/synth.stamp: $(RTL_FILES) constraints/reassembly_bank.func.sdc flow/cells.tcl tools/synth.tcl FORCE
	$(stamp)
$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call run_synth,reassembly_bank,$(BANK))

$(eval $(call layout_stages,reassembly_bank,$(BANK),bank,,,))

# Pictures of each routed level for the README. Cells show only when drawn at 0.2 um a pixel or
# finer, so the picture is drawn at that scale and then cut down to 800 pixels.
define picture
$(2)/picture.stamp: $(2)/final.def scripts/layout_picture.tcl $(3) FORCE
	$$(stamp)
$(2)/layout.png: $(2)/picture.stamp
	env QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(2) FLOW_DIR=flow \
	    PICTURE_DEF=$(2)/final.def PICTURE_PNG=$(2)/layout_full.png \
	    openroad -no_init -exit -threads $(TOOL_THREADS) scripts/layout_picture.tcl > $(2)/picture.log 2>&1
	convert $(2)/layout_full.png -resize 800x800 -colors 64 -strip $(2)/layout.png
endef
$(eval $(call picture,reassembly_bank,$(BANK),))
$(eval $(call picture,seaspray_lfe,$(TOP),$(BANK)/reassembly_bank.lef))

# The abstract of the routed bank for the top: the LEF and one Liberty a corner, each from its
# own session.
BANK_VIEWS := $(BANK)/reassembly_bank.lef $(BANK)/reassembly_bank.ss.lib \
	$(BANK)/reassembly_bank.tt.lib $(BANK)/reassembly_bank.ff.lib
$(BANK)/abstract.stamp: $(BANK)/route.odb $(CELL_SETTINGS) flow/bank/settings.tcl \
		constraints/reassembly_bank.func.sdc flow/abstract.tcl FORCE
	$(stamp)
$(BANK_VIEWS) &: $(BANK)/abstract.stamp
	grep -v '^set_driving_cell' constraints/reassembly_bank.func.sdc > $(BANK)/views.sdc
	$(call run_pnr,reassembly_bank,$(BANK),flow/abstract.tcl,$(BANK)/abstract_lef.log,VIEW=lef)
	$(call run_pnr,reassembly_bank,$(BANK),flow/abstract.tcl,$(BANK)/abstract_ss.log,VIEW=lib CORNER=SS)
	$(call run_pnr,reassembly_bank,$(BANK),flow/abstract.tcl,$(BANK)/abstract_tt.log,VIEW=lib CORNER=TT)
	$(call run_pnr,reassembly_bank,$(BANK),flow/abstract.tcl,$(BANK)/abstract_ff.log,VIEW=lib CORNER=FF)

# seaspray_lfe, with the bank as a black box timed by its placed abstract

$(TOP)/synth.stamp: $(RTL_FILES) constraints/seaspray_lfe.func.sdc flow/cells.tcl tools/synth.tcl \
		$(BANK)/reassembly_bank.ss.lib FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_synth,seaspray_lfe,$(TOP),$(BANK)/reassembly_bank.ss.lib)

$(eval $(call layout_stages,seaspray_lfe,$(TOP),top,$(BANK_VIEWS),$(BANK)/final.gds,$(BANK)/reassembly_bank.lef))

# stage targets
.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-cts bank-groute bank-route bank-gds bank-abstract bank-picture bank
bank-synth: $(BANK)/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-pdn: $(BANK)/pdn.odb
bank-scan: $(BANK)/scan.odb
bank-place: $(BANK)/place.odb
bank-cts: $(BANK)/cts.odb
bank-groute: $(BANK)/groute.odb
bank-route: $(BANK)/route.odb
bank-gds: $(BANK)/final.gds
bank-abstract: $(BANK_VIEWS)
bank-picture: $(BANK)/layout.png
bank: bank-gds bank-abstract bank-picture

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-cts top-groute top-route top-gds top-picture top
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-gds: $(TOP)/final.gds
top-picture: $(TOP)/layout.png
top: top-gds top-picture

# Floorplan and scan targets of each placed level, and the check's own cases
.PHONY: check-targets-bank check-targets-top check-targets-cases
check-targets-bank: $(BANK)/place.odb
	@$(call run_pnr,reassembly_bank,$(BANK),scripts/check_targets.tcl,$(BANK)/check_targets.log); \
	    status=$$?; sed -n '/^check_targets/,$$p' $(BANK)/check_targets.log; exit $$status
check-targets-top: $(TOP)/place.odb
	@$(call run_pnr,seaspray_lfe,$(TOP),scripts/check_targets.tcl,$(TOP)/check_targets.log); \
	    status=$$?; sed -n '/^check_targets/,$$p' $(TOP)/check_targets.log; exit $$status
check-targets-cases: $(BANK)/place.odb $(TOP)/place.odb
	PNR_TOOL=$(PNR_TOOL) FLOW_BUILD=$(FLOW_BUILD) tests/cases/targets/run.sh

# Each routed level: wired, clean and timed
.PHONY: check-route-bank check-route-top check-route-cases
check-route-bank: $(BANK)/route.odb $(BANK)/reports/final_func_summary.txt $(BANK)/reports/final_shift_summary.txt
	@$(call run_pnr,reassembly_bank,$(BANK),scripts/check_route.tcl,$(BANK)/check_route.log); \
	    status=$$?; sed -n '/^check_route/,$$p' $(BANK)/check_route.log; exit $$status
check-route-top: $(TOP)/route.odb $(TOP)/reports/final_func_summary.txt $(TOP)/reports/final_shift_summary.txt
	@$(call run_pnr,seaspray_lfe,$(TOP),scripts/check_route.tcl,$(TOP)/check_route.log); \
	    status=$$?; sed -n '/^check_route/,$$p' $(TOP)/check_route.log; exit $$status
check-route-cases: $(BANK)/route.odb $(TOP)/route.odb $(BANK)/reports/final_func_summary.txt \
		$(TOP)/reports/final_func_summary.txt
	PNR_TOOL=$(PNR_TOOL) FLOW_BUILD=$(FLOW_BUILD) tests/cases/route/run.sh
