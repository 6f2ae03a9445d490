# Equivalence of each level's last netlist with its RTL. Included after tools.mk and flow/flow.mk.

EQUIV_BUILD ?= $(FLOW_BUILD)/equiv
EQUIV_BANK_SOURCE ?= $(BANK)/route.odb
EQUIV_TOP_SOURCE ?= $(TOP)/route.odb
EQUIV_SCRIPTS := tools/equiv/netlist.tcl tools/equiv/reference.tcl

# One check. $(1) is the level, $(2) its build folder, $(3) its last database or netlist, $(4) the
# Liberty of the blocks that it holds as boxes.
#
# eqcheck refuses a path through a symbolic link and inputs in its own working folder, so it runs
# in the physical folder (cd -P) with its inputs one folder below. Only exit 0 passes, since a
# real difference can also end as 2 (no answer).
define equivalence_check

$(EQUIV_BUILD)/$(1)/equiv.stamp: $(3) $(4) $(RTL_FILES) $(CELL_SETTINGS) $(EQUIV_SCRIPTS) \
		tools/equiv/$(1).yaml FORCE
	$$(stamp)

$(EQUIV_BUILD)/$(1)/verdict.txt: $(EQUIV_BUILD)/$(1)/equiv.stamp
	@rm -f $$@
	@mkdir -p $$(@D)/inputs
	$$(call run_pnr,$(1),$(2),tools/equiv/netlist.tcl,$$(@D)/netlist.log,NETLIST_SOURCE=$(3) NETLIST_DIR=$$(@D))
	$(SYNTH_TOOL) tools/equiv/reference.tcl $(1) $$(@D) $$(realpath $(2)/synth_stages) $(TOOL_THREADS) \
	    $$(realpath $(4)) > $$(@D)/reference.log 2>&1
	@status=0; \
	(cd -P $$(@D) && $$(call run_equiv,job.yaml) > eqcheck.out 2>&1) || status=$$$$?; \
	grep -o 'Verdict: .*' $$(@D)/eqcheck.out || echo "$(1): eqcheck gave no verdict (exit $$$$status)"; \
	if [ $$$$status -ne 0 ]; then exit 1; fi; \
	grep -o 'Verdict: .*' $$(@D)/eqcheck.out > $$@

endef

$(eval $(call equivalence_check,reassembly_bank,$(BANK),$(EQUIV_BANK_SOURCE),))
$(eval $(call equivalence_check,seaspray_lfe,$(TOP),$(EQUIV_TOP_SOURCE),$(BANK)/reassembly_bank.ss.lib))

.PHONY: equivalence-bank equivalence-top equivalence
equivalence-bank: $(EQUIV_BUILD)/reassembly_bank/verdict.txt
equivalence-top: $(EQUIV_BUILD)/seaspray_lfe/verdict.txt
equivalence: equivalence-bank equivalence-top
