# Simulation checks outside sign-off

SIM_EXE ?= poppy
PYTHON ?= python3
CHECKS_DIR ?= build/checks

PART_SCAN_NETLIST ?= build/hpic_part/3_place.v
TOP_SCAN_NETLIST ?= build/hpic_top/3_place.v

CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL_FILES = $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

.PHONY: xcheck scan-shift-part scan-shift-top

# Four-state run of the RTL
XCHECK_PACKAGES = rtl/hpic_pkg.sv rtl/hpic_coeff_pkg.sv
XCHECK_RTL ?= $(XCHECK_PACKAGES) $(filter-out $(XCHECK_PACKAGES),$(sort $(wildcard rtl/*.sv)))
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_SEED ?= 1
XCHECK_TB ?= $(sort $(wildcard tb/cells/*.sv)) tb/hpic_xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(XCHECK_RTL) $(SRAM_MODEL_FILES) \
	  $(XCHECK_TB) > $(XCHECK_DIR)/files.f
	@echo "xcheck: four-state run of hpic_top, log in $(XCHECK_DIR)/xcheck.log"
	@status=0; \
	  $(SIM_EXE) sim -f $(XCHECK_DIR)/files.f --top hpic_xcheck_tb --seed $(XCHECK_SEED) --threads 4 \
	    > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	  grep -E 'xcheck:|XCHECK|[Ee]rror' $(XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Run the testbench in the four-state simulator without timing
# $(call bench_sim,FILE_LIST,PLUSARGS,LOG)
bench_sim = $(SIM_EXE) sim -nospecify --threads 4 -f $(1) --top hpic_tb $(2) > $(3) 2>&1

# Scan shift through every chain of the placed netlists. The kit's cell models
# run here without timing, so the netlist needs no SDF.
SCAN_SIM ?= $(SIM_EXE) sim -nospecify --threads 4 +define+FUNCTIONAL -f {filelist} --top {top}
SCAN_MODELS = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODEL_FILES)
SCAN_ARGS = $(addprefix --models ,$(SCAN_MODELS)) --hold scan_en=1 --hold scan_mode=1 --hold rst_n=1

scan-shift-part:
	@SCAN_SIM='$(SCAN_SIM)' $(PYTHON) scripts/scan_shift.py $(PART_SCAN_NETLIST) --top hpic_part \
	  $(SCAN_ARGS) --work $(CHECKS_DIR)/scan_part

scan-shift-top:
	@SCAN_SIM='$(SCAN_SIM)' $(PYTHON) scripts/scan_shift.py $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) --top hpic_top \
	  $(SCAN_ARGS) --hold presetn=1 --work $(CHECKS_DIR)/scan_top
