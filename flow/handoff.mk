# Hand-off views of both routed levels for chip integration. Included after scripts/flat_timing.mk,
# whose export of each routed level gives the netlist and parasitics from one session.
#
# build/handoff/LEVEL holds the GDS, the LEF, the Liberty of each corner, the netlist, the SPEF and
# the constraints of each mode, and build/handoff/SHA256SUMS lists them.

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_MODES := func shift

# seaspray_lfe: LEF and Liberty from its own sessions
TOP_HANDOFF := $(TOP)/handoff
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/seaspray_lfe.lef $(TOP_HANDOFF)/seaspray_lfe.ss.lib \
	$(TOP_HANDOFF)/seaspray_lfe.tt.lib $(TOP_HANDOFF)/seaspray_lfe.ff.lib

$(TOP_HANDOFF)/views.stamp: $(TOP)/route.odb $(BANK_VIEWS) $(CELL_SETTINGS) flow/top/settings.tcl \
		constraints/seaspray_lfe.func.sdc flow/handoff.tcl FORCE
	$(stamp)
$(TOP_HANDOFF_VIEWS) &: $(TOP_HANDOFF)/views.stamp
	grep -v '^set_driving_cell' constraints/seaspray_lfe.func.sdc > $(TOP_HANDOFF)/views.sdc
	$(call run_pnr,seaspray_lfe,$(TOP),flow/handoff.tcl,$(TOP_HANDOFF)/lef.log,VIEW=lef HANDOFF_DIR=$(TOP_HANDOFF))
	$(call run_pnr,seaspray_lfe,$(TOP),flow/handoff.tcl,$(TOP_HANDOFF)/ss.log,VIEW=lib CORNER=SS HANDOFF_DIR=$(TOP_HANDOFF))
	$(call run_pnr,seaspray_lfe,$(TOP),flow/handoff.tcl,$(TOP_HANDOFF)/tt.log,VIEW=lib CORNER=TT HANDOFF_DIR=$(TOP_HANDOFF))
	$(call run_pnr,seaspray_lfe,$(TOP),flow/handoff.tcl,$(TOP_HANDOFF)/ff.log,VIEW=lib CORNER=FF HANDOFF_DIR=$(TOP_HANDOFF))

# constraints of each level and mode, as the layout resolves them
# $(call handoff_sdc,LEVEL,BUILD_DIR,SETTINGS_FOLDER)
define handoff_sdc
$(2)/handoff/sdc.stamp: $(2)/route.odb $(CELL_SETTINGS) flow/$(3)/settings.tcl \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) flow/handoff.tcl FORCE
	$$(stamp)
$(foreach mode,$(HANDOFF_MODES),$(2)/handoff/$(1).$(mode).sdc) &: $(2)/handoff/sdc.stamp
	$(foreach mode,$(HANDOFF_MODES),$$(call run_pnr,$(1),$(2),flow/handoff.tcl,$(2)/handoff/$(mode).log,VIEW=sdc MODE=$(mode) CORNER=SS HANDOFF_DIR=$(2)/handoff) &&) true
endef
$(eval $(call handoff_sdc,reassembly_bank,$(BANK),bank))
$(eval $(call handoff_sdc,seaspray_lfe,$(TOP),top))

HANDOFF_INPUTS := $(TOP)/final.gds $(BANK)/final.gds $(TOP_HANDOFF_VIEWS) $(BANK_VIEWS) \
	$(FLAT_BUILD)/routed/seaspray_lfe.v $(FLAT_BUILD)/routed/reassembly_bank.v \
	$(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/seaspray_lfe.$(mode).sdc $(BANK)/handoff/reassembly_bank.$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/seaspray_lfe $(HANDOFF)/reassembly_bank
	cp $(TOP)/final.gds $(HANDOFF)/seaspray_lfe/seaspray_lfe.gds
	cp $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF)/seaspray_lfe.*.sdc $(HANDOFF)/seaspray_lfe/
	cp $(FLAT_BUILD)/routed/seaspray_lfe.v $(FLAT_BUILD)/routed/seaspray_lfe.spef $(HANDOFF)/seaspray_lfe/
	cp $(BANK)/final.gds $(HANDOFF)/reassembly_bank/reassembly_bank.gds
	cp $(BANK_VIEWS) $(BANK)/handoff/reassembly_bank.*.sdc $(HANDOFF)/reassembly_bank/
	cp $(FLAT_BUILD)/routed/reassembly_bank.v $(FLAT_BUILD)/routed/reassembly_bank.spef $(HANDOFF)/reassembly_bank/
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"
