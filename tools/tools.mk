# Tool command lines of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Cells that synthesis must leave alone: flops other than the one the scan swap
# expects, scan flops, latch-based gates and delay cells
SYNTH_DONT_USE = sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*

# $(call synth_run,LOG)
synth_run = $(SYNTH_EXE) tools/synth.tcl > $(1) 2>&1

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null

# Stream a routed database to GDS, with the layouts of its cells and macros; the
# SRAMs' empty bit-cell kit cells are allowed
# $(call gds_run,DATABASE,GDS,CELL_GDS_FILES,LOG)
GDS_TECH ?= $(PLATFORM)/sg13g2.lyt
GDS_ALLOW_EMPTY ?= RM_IHPSG13_.P_BITKIT_.*
gds_run = GDS_DATABASE=$(1) GDS_OUT=$(2) GDS_CELLS="$(3)" GDS_TECH=$(GDS_TECH) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
  $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit -log $(4) tools/gds.tcl > /dev/null

# Equivalence of a layout netlist to the RTL, inputs held low and scan outputs removed
# $(call equiv_run,TOP,FILE_LIST,NETLIST,STAGES,LIBS,CLOCKS,LOW_INPUTS,REMOVED_PORTS,FOLDER,PROVED,LOG)
equiv_run = python3 tools/equivalence/prove.py --top $(1) --file-list $(2) --netlist $(3) --stages $(4) \
  $(foreach lib,$(5),--lib $(lib)) $(foreach clock,$(6),--clock $(clock)) $(foreach input,$(7),--low $(input)) \
  $(foreach port,$(8),--remove-port $(port)) --folder $(9) --proved $(10) --threads $(THREADS) > $(11) 2>&1

tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

# Build a testbench as a two-state program for runs too long for the sign-off command's bench
# $(call bench_build,FILE_LISTS,TOP,FOLDER,LOG)
bench_build = $(SIM_EXE) verilate --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module $(2) --Mdir $(3) -o bench $(foreach list,$(1),-f $(list)) > $(4) 2>&1
