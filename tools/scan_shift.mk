# Scan shift simulation in Poppy: a level's netlist from X, with the kit's cell models and their
# specify blocks off. Included after tools.mk.

# $(call run_scan_shift_sim,FILE_LIST,LOG,SEED,PLUSARGS)
run_scan_shift_sim = $(call run_sim,$(1),scan_shift_tb,$(3)) --timescale 1ns/1ps --threads $(TOOL_THREADS) \
    -nospecify $(4) > $(2) 2>&1
