# Hyacinth-PIC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
PYTHON ?= python3
# a Python with the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAMP := $(PYTHON) scripts/stamp.py
SIGNOFF_SDC_DIR := /opt/signoff

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

include tools/tools.mk
include tools/checks.mk
include tools/units.mk

# Views of a macro: layouts from the platform or else from the kit, timing from
# the kit first, whose 512x64 view has a readable output capacitance limit
macro_lef = $(firstword $(wildcard $(PLATFORM)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef))
macro_gds = $(firstword $(wildcard $(PLATFORM)/gds/$(1).gds $(SRAM_DIR)/gds/$(1).gds))
macro_lib = $(firstword $(wildcard $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib $(PLATFORM)/lib/$(1)_slow_1p08V_125C.lib))

# Sources, packages first
RTL := rtl/hpic_pkg.sv $(filter-out rtl/hpic_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Run a stage unless the stamp beside its output matches its inputs.
# $(call stage,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(dir $(1))logs
	@if $(STAMP) check $(1) --note '$(strip $(3))' $(2); then :; else \
	  echo "flow: making $(1)"; start=$$(date +%s); rm -f $(1).sha256; \
	  if $(3); then \
	    $(STAMP) write $(1) --note '$(strip $(3))' $(2); \
	    echo "flow: $(1) made in $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))logs/runtime.txt; \
	  else \
	    echo "flow: $(1) failed, see $(dir $(1))logs"; exit 1; \
	  fi; \
	fi
endef

# Partition
PART := hpic_part
PART_DIR := build/$(PART)
PART_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
PART_SDC := constraints/$(PART).func.sdc
PART_SDC_FILES := $(PART_SDC) constraints/$(PART).sdc
PART_SETTINGS := flow/settings/$(PART).tcl
PART_NETLIST := $(PART_DIR)/1_synth.v
PART_FLOORPLAN := $(PART_DIR)/2_floorplan
PART_PLACE := $(PART_DIR)/3_place
CORNERS := slow typ fast

part_env = DESIGN=$(PART) SETTINGS=$(PART_SETTINGS) SDC_FILE=$(PART_SDC) REPORTS=$(PART_DIR)/reports THREADS=$(THREADS)
part_synth_env = THREADS=$(THREADS) SYNTH_TOP=$(PART) SYNTH_FILE_LIST=$(PART_DIR)/rtl.f SYNTH_BLACKBOXES= \
  SYNTH_LIBS="$(CELL_LIB_SLOW) $(foreach macro,$(PART_MACROS),$(call macro_lib,$(macro)))" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro)))" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(PART_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_STAGES=$(PART_DIR)/synth_stages \
  SYNTH_NETLIST=$(PART_NETLIST) SYNTH_REPORT=$(PART_DIR)/reports/1_synth_cells.rpt
log_check = $(PYTHON) scripts/check_log.py tools/log_rules.txt

.PHONY: synth-part floorplan-part place-part abstract-part check-floorplan-part check-floorplan-bad equivalence-part picture-part

$(PART_DIR)/rtl.f: FORCE
	@mkdir -p $(PART_DIR)
	@printf '%s\n' $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth-part: $(PART_DIR)/rtl.f
	@mkdir -p $(PART_DIR)/reports
	$(call stage,$(PART_NETLIST),$(RTL) $(PART_SDC_FILES) $(PART_DIR)/rtl.f tools/synth.tcl tools/tools.mk,\
	  $(part_synth_env) $(call synth_run,$(PART_DIR)/logs/1_synth.log) && $(log_check) synth $(PART_DIR)/logs/1_synth.log)

PART_FLOORPLAN_SCRIPTS := flow/common.tcl flow/part/floorplan.tcl flow/part/scan_swap.tcl flow/part/pdn.tcl
floorplan-part: synth-part
	$(call stage,$(PART_FLOORPLAN).odb,$(PART_FLOORPLAN_SCRIPTS) $(PART_SETTINGS) $(PART_SDC_FILES) $(PART_NETLIST),\
	  $(part_env) NETLIST=$(PART_NETLIST) DB_IN= STAGE_OUT=$(PART_FLOORPLAN) \
	  $(call pnr_run,flow/part/floorplan.tcl,$(PART_DIR)/logs/2_floorplan.log) && \
	  $(log_check) layout $(PART_DIR)/logs/2_floorplan.log)

# Spare cells: the settings that both levels source, and the check that every stage from placement runs
SPARE_CHECK := flow/settings/spare_cells.tcl flow/spare_check.tcl
PART_PLACE_SCRIPTS := flow/common.tcl flow/part/place.tcl flow/part/scan_stitch.tcl flow/part/scan_enable_tree.tcl \
  flow/spare_cells.tcl $(SPARE_CHECK)
place-part: floorplan-part
	$(call stage,$(PART_PLACE).odb,$(PART_PLACE_SCRIPTS) $(PART_SETTINGS) $(PART_SDC_FILES) $(PART_FLOORPLAN).odb,\
	  $(part_env) DB_IN=$(PART_FLOORPLAN).odb STAGE_OUT=$(PART_PLACE) \
	  $(call pnr_run,flow/part/place.tcl,$(PART_DIR)/logs/3_place.log) && \
	  $(log_check) layout $(PART_DIR)/logs/3_place.log)

# Stages after placement repair setup and hold at the slow and fast corners together
REPAIR_CORNERS := slow fast
PART_CTS := $(PART_DIR)/4_cts
PART_ROUTE := $(PART_DIR)/5_route
PART_FINAL := $(PART_DIR)/6_final

.PHONY: cts-part route-part final-part final-part-layout

cts-part: place-part
	$(call stage,$(PART_CTS).odb,flow/common.tcl flow/part/cts.tcl $(SPARE_CHECK) $(PART_SETTINGS) $(PART_SDC_FILES) $(PART_PLACE).odb,\
	  $(part_env) CORNERS="$(REPAIR_CORNERS)" DB_IN=$(PART_PLACE).odb STAGE_OUT=$(PART_CTS) \
	  $(call pnr_run,flow/part/cts.tcl,$(PART_DIR)/logs/4_cts.log) && \
	  $(log_check) layout $(PART_DIR)/logs/4_cts.log)

route-part: cts-part
	$(call stage,$(PART_ROUTE).odb,flow/common.tcl flow/part/route.tcl $(SPARE_CHECK) $(PART_SETTINGS) $(PART_SDC_FILES) $(PART_CTS).odb,\
	  $(part_env) CORNERS="$(REPAIR_CORNERS)" DB_IN=$(PART_CTS).odb STAGE_OUT=$(PART_ROUTE) \
	  $(call pnr_run,flow/part/route.tcl,$(PART_DIR)/logs/5_route.log) && \
	  $(log_check) layout $(PART_DIR)/logs/5_route.log)

# Repair on the extracted wires what still misses after routing. A stage that
# finds nothing leaves the layout as it came.
PART_ECO := $(PART_DIR)/5_eco
.PHONY: eco-part
eco-part: route-part
	$(call stage,$(PART_ECO).odb,flow/common.tcl flow/part/eco.tcl $(SPARE_CHECK) $(PART_SETTINGS) $(PART_SDC_FILES) $(PART_ROUTE).odb $(PART_ROUTE).def,\
	  $(part_env) CORNERS="$(REPAIR_CORNERS)" DB_IN=$(PART_ROUTE).odb STAGE_OUT=$(PART_ECO) \
	  $(call pnr_run,flow/part/eco.tcl,$(PART_DIR)/logs/5_eco.log) && \
	  $(log_check) layout $(PART_DIR)/logs/5_eco.log)

final-part-layout: eco-part
	$(call stage,$(PART_FINAL).odb,flow/common.tcl flow/part/finish.tcl $(SPARE_CHECK) $(PART_SETTINGS) $(PART_SDC_FILES) $(PART_ECO).odb,\
	  $(part_env) DB_IN=$(PART_ECO).odb STAGE_OUT=$(PART_FINAL) \
	  $(call pnr_run,flow/part/finish.tcl,$(PART_DIR)/logs/6_final.log) && \
	  $(log_check) layout $(PART_DIR)/logs/6_final.log)
	$(call stage,$(PART_FINAL).gds,$(PART_FINAL).odb tools/gds.tcl tools/tools.mk,\
	  $(call gds_run,$(PART_FINAL).odb,$(PART_FINAL).gds,$(CELL_GDS) $(foreach macro,$(PART_MACROS),$(call macro_gds,$(macro))),$(PART_DIR)/logs/6_gds.log))

# The top's clock tree, routing and sign-off read the routed partition's views;
# synthesis and placement of the top, and CI, read the placed partition's
TOP_ROUTED_GOALS := final-part picture-part-final final-pictures cts-top route-top eco-top final-top signoff picture-top-final antenna-strict \
  synth-eco eco-patch eco-place final-eco picture-eco synth-metal metal-change metal-rehearsal \
  metal-bench metal-bench-bad metal-change-bad metal-gds-compare metal-gds-compare-bad reset-crossing-final
PART_VIEWS ?= $(if $(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)),final,place)
PART_ABSTRACT_SOURCE := $(if $(filter final,$(PART_VIEWS)),$(PART_FINAL),$(PART_PLACE))
PART_ABSTRACT_STAGE := $(if $(filter final,$(PART_VIEWS)),final-part-layout,place-part)

# Write each corner's view in a session of its own, since a session with several
# corners gives the fast view the slow corner's clock-to-output
define abstract_corner
.PHONY: abstract-part-$(1)
abstract-part-$(1): $(PART_ABSTRACT_STAGE)
	$$(call stage,$(PART_DIR)/$(PART)_$(1).lib,flow/common.tcl flow/part/abstract.tcl $(PART_SETTINGS) \
	  $(PART_SDC_FILES) $(PART_ABSTRACT_SOURCE).odb,\
	  $(part_env) SDC_PORT_DRIVERS=0 SDC_SCAN_EXCEPTIONS=0 CORNER=$(1) DB_IN=$(PART_ABSTRACT_SOURCE).odb STAGE_OUT=$(PART_DIR)/$(PART) \
	  $$(call pnr_run,flow/part/abstract.tcl,$(PART_DIR)/logs/4_abstract_$(1).log) && \
	  $$(log_check) layout $(PART_DIR)/logs/4_abstract_$(1).log)
endef
$(foreach corner,$(CORNERS),$(eval $(call abstract_corner,$(corner))))

abstract-part: $(foreach corner,$(CORNERS),abstract-part-$(corner))

# Final layout, GDS and the views for the top
final-part: final-part-layout abstract-part

# The floorplan check runs on the placed layout unless FLOORPLAN_DEF names a later one
FLOORPLAN_DEF ?= $(PART_PLACE).def
check-floorplan-part: place-part
	$(PYTHON) scripts/floorplan_check.py --settings $(PART_SETTINGS) --limits signoff/$(PART).limits.toml \
	  --def $(FLOORPLAN_DEF) \
	  --macro-lef $(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro))) --tech-lef $(TECH_LEF) \
	  --cell-lef $(CELL_LEF)

# The check must fail on a copy of the placed DEF with known faults
check-floorplan-bad: place-part
	@mkdir -p build/flow/floorplan_bad
	$(PYTHON) tests/cases/floorplan_bad/make_bad.py $(PART_PLACE).def build/flow/floorplan_bad/bad.def
	@if $(PYTHON) scripts/floorplan_check.py --settings $(PART_SETTINGS) --limits signoff/$(PART).limits.toml \
	    --def build/flow/floorplan_bad/bad.def --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	    --macro-lef $(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro))) > build/flow/floorplan_bad/check.log; \
	then echo "check-floorplan-bad: the check passed a faulty layout"; exit 1; fi
	@cat build/flow/floorplan_bad/check.log
	@while read -r line; do \
	  grep -qF -- "$$line" build/flow/floorplan_bad/check.log || { echo "check-floorplan-bad: missed '$$line'"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check-floorplan-bad: every planted fault was found"

PART_EQUIV := $(PART_DIR)/equivalence
equivalence-part: place-part
	$(call stage,$(PART_DIR)/5_equivalence.proved,$(RTL) $(PART_DIR)/rtl.f $(PART_PLACE).v tools/equivalence/prove.py tools/tools.mk,\
	  $(call equiv_run,$(PART),$(PART_DIR)/rtl.f,$(PART_PLACE).v,$(PART_DIR)/synth_stages,\
	    $(CELL_LIB_SLOW) $(foreach macro,$(PART_MACROS),$(call macro_lib,$(macro))),clk,scan_en,scan_out,\
	    $(PART_EQUIV),$(PART_DIR)/5_equivalence.proved,$(PART_DIR)/logs/5_equivalence.log))

picture-part: place-part
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_PLACE).def PICTURE_IMAGE=$(PART_DIR)/reports/3_place.png \
	  PICTURE_LEFS="$(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro)))" \
	  openroad -no_splash -no_init -exit scripts/picture.tcl

# Top
TOP := hpic_top
TOP_DIR := build/$(TOP)
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/$(TOP).sdc
TOP_SETTINGS := flow/settings/$(TOP).tcl
TOP_NETLIST := $(TOP_DIR)/1_synth.v
TOP_FLOORPLAN := $(TOP_DIR)/2_floorplan
TOP_PLACE := $(TOP_DIR)/3_place
PART_VIEW_LEF := $(PART_DIR)/$(PART).lef
PART_VIEW_LIB = $(PART_DIR)/$(PART)_$(1).lib

top_env = DESIGN=$(TOP) SETTINGS=$(TOP_SETTINGS) SDC_FILE=$(TOP_SDC) REPORTS=$(TOP_DIR)/reports THREADS=$(THREADS) \
  EXTRA_LEFS=$(PART_VIEW_LEF) EXTRA_LIBS=$(call PART_VIEW_LIB,slow)
top_synth_env = THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILE_LIST=$(TOP_DIR)/rtl.f SYNTH_BLACKBOXES=$(PART) \
  SYNTH_LIBS="$(CELL_LIB_SLOW) $(foreach macro,$(TOP_MACROS),$(call macro_lib,$(macro))) $(call PART_VIEW_LIB,slow)" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_STAGES=$(TOP_DIR)/synth_stages \
  SYNTH_NETLIST=$(TOP_NETLIST) SYNTH_REPORT=$(TOP_DIR)/reports/1_synth_cells.rpt

.PHONY: synth-top floorplan-top place-top

$(TOP_DIR)/rtl.f: FORCE
	@mkdir -p $(TOP_DIR)
	@printf '%s\n' $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth-top: $(TOP_DIR)/rtl.f abstract-part
	@mkdir -p $(TOP_DIR)/reports
	$(call stage,$(TOP_NETLIST),$(RTL) $(TOP_SDC_FILES) $(TOP_DIR)/rtl.f tools/synth.tcl tools/tools.mk $(PART_VIEW_LEF) $(call PART_VIEW_LIB,slow),\
	  $(top_synth_env) $(call synth_run,$(TOP_DIR)/logs/1_synth.log) && $(log_check) synth $(TOP_DIR)/logs/1_synth.log)

TOP_FLOORPLAN_SCRIPTS := flow/common.tcl flow/top/floorplan.tcl flow/top/settings.tcl flow/top/pdn.tcl \
  flow/part/scan_swap.tcl
TOP_PLACE_SCRIPTS := flow/common.tcl flow/top/place.tcl flow/top/settings.tcl flow/top/scan_stitch.tcl \
  flow/spare_cells.tcl flow/top/revision_ties.tcl $(SPARE_CHECK)
floorplan-top: synth-top
	$(call stage,$(TOP_FLOORPLAN).odb,$(TOP_FLOORPLAN_SCRIPTS) $(TOP_SETTINGS) $(TOP_SDC_FILES) $(TOP_NETLIST) $(PART_VIEW_LEF),\
	  $(top_env) NETLIST=$(TOP_NETLIST) DB_IN= STAGE_OUT=$(TOP_FLOORPLAN) \
	  $(call pnr_run,flow/top/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log) && \
	  $(log_check) layout $(TOP_DIR)/logs/2_floorplan.log)

place-top: floorplan-top
	$(call stage,$(TOP_PLACE).odb,$(TOP_PLACE_SCRIPTS) $(TOP_SETTINGS) $(TOP_SDC_FILES) $(TOP_FLOORPLAN).odb,\
	  $(top_env) DB_IN=$(TOP_FLOORPLAN).odb STAGE_OUT=$(TOP_PLACE) \
	  $(call pnr_run,flow/top/place.tcl,$(TOP_DIR)/logs/3_place.log) && \
	  $(log_check) layout $(TOP_DIR)/logs/3_place.log)

TOP_CTS := $(TOP_DIR)/4_cts
TOP_ROUTE := $(TOP_DIR)/5_route
TOP_FINAL := $(TOP_DIR)/6_final
top_repair_env = CORNERS="$(REPAIR_CORNERS)" $(foreach corner,$(REPAIR_CORNERS),EXTRA_LIBS_$(corner)=$(call PART_VIEW_LIB,$(corner)))
TOP_STAGE_INPUTS = flow/common.tcl flow/top/settings.tcl $(TOP_SETTINGS) $(SPARE_CHECK) $(TOP_SDC_FILES) $(PART_VIEW_LEF) \
  $(foreach corner,$(REPAIR_CORNERS),$(call PART_VIEW_LIB,$(corner)))

.PHONY: cts-top route-top final-top

cts-top: place-top
	$(call stage,$(TOP_CTS).odb,flow/top/cts.tcl $(TOP_STAGE_INPUTS) $(TOP_PLACE).odb,\
	  $(top_env) $(top_repair_env) DB_IN=$(TOP_PLACE).odb STAGE_OUT=$(TOP_CTS) \
	  $(call pnr_run,flow/top/cts.tcl,$(TOP_DIR)/logs/4_cts.log) && \
	  $(log_check) layout $(TOP_DIR)/logs/4_cts.log)

route-top: cts-top
	$(call stage,$(TOP_ROUTE).odb,flow/top/route.tcl flow/top/block_antennas.tcl $(TOP_STAGE_INPUTS) $(TOP_CTS).odb,\
	  $(top_env) $(top_repair_env) DB_IN=$(TOP_CTS).odb STAGE_OUT=$(TOP_ROUTE) \
	  $(call pnr_run,flow/top/route.tcl,$(TOP_DIR)/logs/5_route.log) && \
	  $(log_check) layout $(TOP_DIR)/logs/5_route.log)

TOP_ECO := $(TOP_DIR)/5_eco
.PHONY: eco-top
eco-top: route-top
	$(call stage,$(TOP_ECO).odb,flow/top/eco.tcl $(TOP_STAGE_INPUTS) $(TOP_ROUTE).odb $(TOP_ROUTE).def,\
	  $(top_env) $(top_repair_env) DB_IN=$(TOP_ROUTE).odb STAGE_OUT=$(TOP_ECO) \
	  $(call pnr_run,flow/top/eco.tcl,$(TOP_DIR)/logs/5_eco.log) && \
	  $(log_check) layout $(TOP_DIR)/logs/5_eco.log)

final-top: eco-top
	$(call stage,$(TOP_FINAL).odb,flow/top/finish.tcl $(TOP_STAGE_INPUTS) $(TOP_ECO).odb,\
	  $(top_env) DB_IN=$(TOP_ECO).odb STAGE_OUT=$(TOP_FINAL) \
	  $(call pnr_run,flow/top/finish.tcl,$(TOP_DIR)/logs/6_final.log) && \
	  $(log_check) layout $(TOP_DIR)/logs/6_final.log)
	$(call stage,$(TOP_FINAL).gds,$(TOP_FINAL).odb $(PART_FINAL).gds tools/gds.tcl tools/tools.mk,\
	  $(call gds_run,$(TOP_FINAL).odb,$(TOP_FINAL).gds,$(CELL_GDS) $(PART_FINAL).gds \
	    $(foreach macro,$(TOP_MACROS) $(PART_MACROS),$(call macro_gds,$(macro))),$(TOP_DIR)/logs/6_gds.log))

# The top's chains, spare cells and routing layers; its outline, memories and pins are not planned in the settings
FLOORPLAN_TOP_DEF ?= $(TOP_PLACE).def
TOP_FLOORPLAN_LEFS = $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)
.PHONY: check-floorplan-top check-floorplan-top-bad
check-floorplan-top: place-top
	$(PYTHON) scripts/floorplan_check.py --settings $(TOP_SETTINGS) flow/top/settings.tcl \
	  --limits signoff/$(TOP).limits.toml --def $(FLOORPLAN_TOP_DEF) \
	  --macro-lef $(TOP_FLOORPLAN_LEFS) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF)

# The check must fail on a copy of the placed top with known faults
check-floorplan-top-bad: place-top
	@mkdir -p build/flow/floorplan_bad
	$(PYTHON) tests/cases/floorplan_bad/make_bad.py --top $(TOP_PLACE).def build/flow/floorplan_bad/bad_top.def
	@if $(PYTHON) scripts/floorplan_check.py --settings $(TOP_SETTINGS) flow/top/settings.tcl \
	    --limits signoff/$(TOP).limits.toml --def build/flow/floorplan_bad/bad_top.def \
	    --macro-lef $(TOP_FLOORPLAN_LEFS) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	    > build/flow/floorplan_bad/check_top.log; \
	then echo "check-floorplan-top-bad: the check passed a faulty layout"; exit 1; fi
	@grep -F 'FAIL' build/flow/floorplan_bad/check_top.log
	@while read -r line; do \
	  grep -qF -- "$$line" build/flow/floorplan_bad/check_top.log || { echo "check-floorplan-top-bad: missed '$$line'"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected_top.txt
	@echo "check-floorplan-top-bad: every planted fault was found"

picture-top: place-top
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_PLACE).def PICTURE_IMAGE=$(TOP_DIR)/reports/3_place.png \
	  PICTURE_LEFS="$(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)" \
	  openroad -no_splash -no_init -exit scripts/picture.tcl

# Pictures of both routed levels
.PHONY: picture-part-final picture-top-final
picture-part-final: final-part-layout
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_FINAL).def PICTURE_IMAGE=$(PART_DIR)/reports/6_final.png \
	  PICTURE_LEFS="$(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro)))" \
	  openroad -no_splash -no_init -exit scripts/picture.tcl

picture-top-final: final-top
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL).def PICTURE_IMAGE=$(TOP_DIR)/reports/6_final.png \
	  PICTURE_LEFS="$(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)" \
	  openroad -no_splash -no_init -exit scripts/picture.tcl

# The ECO's changed region for its run record: added cells red, removed blue,
# the read-data registers orange; the whole change and the top's region. Then
# the ECO'd top whole, as the README shows it
ECO_PICTURE_LEFS = $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)
.PHONY: picture-eco
picture-eco: final-eco
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --start $(TOP_FINAL).def --final $(ECO_FINAL).def \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --select 'u_apb.u_regs.rdata*' --width 500 --out runs/hpic_top_eco.png
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --start $(TOP_FINAL).def --final $(ECO_FINAL).def \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --select 'u_apb.u_regs.rdata*' --width 900 --area 23 170 1140 740 \
	  --out runs/hpic_top_eco_region.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL).def PICTURE_IMAGE=$(ECO_DIR)/reports/6_final.png \
	  PICTURE_LEFS="$(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)" \
	  openroad -no_splash -no_init -exit scripts/picture.tcl

# Both final layouts, as the README and the run records show them
.PHONY: final-pictures
final-pictures: picture-part-final picture-top-final
	cp $(PART_DIR)/reports/6_final.png runs/hpic_part_final.png
	cp $(TOP_DIR)/reports/6_final.png runs/hpic_top_final.png

# Small pictures of both placed levels for the run records
.PHONY: run-pictures
run-pictures: place-part place-top
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 PICTURE_DEF=$(PART_PLACE).def PICTURE_IMAGE=runs/hpic_part_place.png \
	  PICTURE_LEFS="$(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro)))" \
	  openroad -no_splash -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=400 PICTURE_DEF=$(TOP_PLACE).def PICTURE_IMAGE=runs/hpic_top_place.png \
	  PICTURE_LEFS="$(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)" \
	  openroad -no_splash -no_init -exit scripts/picture.tcl

# Both placed levels with the spare groups and the 150 um reach of each marked
.PHONY: spare-pictures
spare-pictures: place-part place-top
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(PART_PLACE).def --width 1000 --out runs/hpic_part_spares.png \
	  $(addprefix --lef ,$(CELL_LEF) $(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro))))
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(TOP_PLACE).def --width 420 --out runs/hpic_top_spares.png \
	  $(addprefix --lef ,$(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF))

# Functional ECO on the top's final layout: the patches in eco/ applied to a
# copy of the sources, which the frozen RTL, bench and model stay outside of
ECO := hpic_top_eco
ECO_DIR := build/$(ECO)
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) $(sort $(wildcard tb/*.sv tb/cells/*.sv model/*.py)) \
  $(shell find tests/cases -type f -name '*.hex' 2>/dev/null | sort)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
.PHONY: eco-sources

eco-sources:
	$(call stage,build/eco/applied.txt,$(ECO_PATCHES) $(ECO_COPIED),\
	  rm -rf $(ECO_SRC) build/eco/applied.txt && mkdir -p $(ECO_SRC) && cp --parents $(ECO_COPIED) $(ECO_SRC) && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	    echo $$patch >> build/eco/applied.txt; done)

# Synthesis of the patched top, with the top's own script and constraints
ECO_NETLIST := $(ECO_DIR)/1_synth.v
eco_synth_env = $(subst SYNTH_FILE_LIST=$(TOP_DIR)/rtl.f,SYNTH_FILE_LIST=$(ECO_DIR)/rtl.f,\
  $(subst SYNTH_STAGES=$(TOP_DIR)/synth_stages,SYNTH_STAGES=$(ECO_DIR)/synth_stages,\
  $(subst SYNTH_NETLIST=$(TOP_NETLIST),SYNTH_NETLIST=$(ECO_NETLIST),\
  $(subst SYNTH_REPORT=$(TOP_DIR)/reports/1_synth_cells.rpt,SYNTH_REPORT=$(ECO_DIR)/reports/1_synth_cells.rpt,$(top_synth_env)))))
.PHONY: synth-eco

synth-eco: eco-sources abstract-part
	@mkdir -p $(ECO_DIR)/reports
	@printf '%s\n' $(ECO_RTL) > $(ECO_DIR)/rtl.f
	$(call stage,$(ECO_NETLIST),$(ECO_RTL) $(TOP_SDC_FILES) $(ECO_DIR)/rtl.f tools/synth.tcl tools/tools.mk \
	  $(PART_VIEW_LEF) $(call PART_VIEW_LIB,slow),\
	  $(eco_synth_env) $(call synth_run,$(ECO_DIR)/logs/1_synth.log) && $(log_check) synth $(ECO_DIR)/logs/1_synth.log)

# The ECO on the top's signed-off final database: the patched netlist's cones
# that differ in function, brought into the database and routed, then the
# repairs of the top's own ECO stage, the final views and the GDS
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_PATCHED := $(ECO_DIR)/5_patch
ECO_REPAIRED := $(ECO_DIR)/5_eco
ECO_FINAL := $(ECO_DIR)/6_final
ECO_LEFS := $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(call macro_lef,$(macro))) $(PART_VIEW_LEF)
eco_env = $(subst REPORTS=$(TOP_DIR)/reports,REPORTS=$(ECO_DIR)/reports,$(top_env))
.PHONY: eco-patch eco-place final-eco

eco-patch: synth-eco final-top
	$(call stage,$(ECO_PATCH),scripts/eco_cones.py $(TOP_NETLIST) $(ECO_NETLIST) $(ECO_LEFS) $(CELL_LIB_SLOW),\
	  $(PYTHON) scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
	    --liberty $(CELL_LIB_SLOW) --top $(TOP) --out $(ECO_PATCH) --summary $(ECO_DIR)/patch.json \
	    > $(ECO_DIR)/logs/patch.log 2>&1)

eco-place: eco-patch
	$(call stage,$(ECO_PATCHED).odb,flow/top/eco_patch.tcl flow/top/settings.tcl $(TOP_STAGE_INPUTS) $(TOP_FINAL).odb $(ECO_PATCH),\
	  $(eco_env) REPORTS=$(ECO_DIR)/reports/patch $(top_repair_env) DB_IN=$(TOP_FINAL).odb STAGE_OUT=$(ECO_PATCHED) ECO_PATCH=$(ECO_PATCH) \
	  $(call pnr_run,flow/top/eco_patch.tcl,$(ECO_DIR)/logs/5_patch.log) && \
	  $(log_check) layout $(ECO_DIR)/logs/5_patch.log)

final-eco: eco-place
	$(call stage,$(ECO_REPAIRED).odb,flow/top/eco.tcl $(TOP_STAGE_INPUTS) $(ECO_PATCHED).odb $(ECO_PATCHED).def,\
	  $(eco_env) $(top_repair_env) DB_IN=$(ECO_PATCHED).odb STAGE_OUT=$(ECO_REPAIRED) \
	  $(call pnr_run,flow/top/eco.tcl,$(ECO_DIR)/logs/5_eco.log) && \
	  $(log_check) layout $(ECO_DIR)/logs/5_eco.log)
	$(call stage,$(ECO_FINAL).odb,flow/top/finish.tcl $(TOP_STAGE_INPUTS) $(ECO_REPAIRED).odb,\
	  $(eco_env) DB_IN=$(ECO_REPAIRED).odb STAGE_OUT=$(ECO_FINAL) \
	  $(call pnr_run,flow/top/finish.tcl,$(ECO_DIR)/logs/6_final.log) && \
	  $(log_check) layout $(ECO_DIR)/logs/6_final.log)
	$(call stage,$(ECO_FINAL).gds,$(ECO_FINAL).odb $(PART_FINAL).gds tools/gds.tcl tools/tools.mk,\
	  $(call gds_run,$(ECO_FINAL).odb,$(ECO_FINAL).gds,$(CELL_GDS) $(PART_FINAL).gds \
	    $(foreach macro,$(TOP_MACROS) $(PART_MACROS),$(call macro_gds,$(macro))),$(ECO_DIR)/logs/6_gds.log))

# The project's own checks judge the top's own layout unless these name an ECO's
export HPIC_TOP_LAYOUT ?= $(TOP_DIR)
export HPIC_TOP_RUN ?= build/signoff/$(TOP)
ECO_XCHECK_RTL = $(addprefix $(ECO_SRC)/,$(XCHECK_PACKAGES) $(filter-out $(XCHECK_PACKAGES),$(sort $(wildcard rtl/*.sv))))
ECO_XCHECK_TB = $(addprefix $(ECO_SRC)/,$(sort $(wildcard tb/cells/*.sv))) $(ECO_SRC)/tb/hpic_xcheck_tb.sv
.PHONY: xcheck-eco
xcheck-eco: eco-sources
	$(MAKE) xcheck XCHECK_RTL="$(ECO_XCHECK_RTL)" XCHECK_TB="$(ECO_XCHECK_TB)" XCHECK_DIR=$(CHECKS_DIR)/xcheck_eco

# Metal revision rehearsal: REVISION[3:0] from 0 to METAL_REVISION on the top's
# final layout, each changed bit moved to its other tie in the metal layers
# alone. The RTL and bench change is a patch in tests/cases/metal_rehearsal,
# applied to a copy of the sources, since eco/ holds functional changes only.
METAL := hpic_top_metal
METAL_DIR := build/$(METAL)
METAL_REVISION ?= 1
METAL_CASE := tests/cases/metal_rehearsal
METAL_SRC := build/metal_rehearsal/src
METAL_PATCHES := $(sort $(wildcard $(METAL_CASE)/*.patch))
METAL_COPIED := $(RTL) $(sort $(wildcard tb/*.sv tb/cells/*.sv))
METAL_RTL = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL))
.PHONY: metal-sources synth-metal metal-change metal-rehearsal

metal-sources:
	$(call stage,build/metal_rehearsal/applied.txt,$(METAL_PATCHES) $(METAL_COPIED),\
	  rm -rf $(METAL_SRC) build/metal_rehearsal/applied.txt && mkdir -p $(METAL_SRC) && \
	  cp --parents $(METAL_COPIED) $(METAL_SRC) && \
	  for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; \
	    echo $$patch >> build/metal_rehearsal/applied.txt; done)

# The patched top synthesized with the top's own script and constraints, as
# the reference of the equivalence check
METAL_NETLIST := $(METAL_DIR)/1_synth.v
metal_synth_env = $(subst SYNTH_FILE_LIST=$(TOP_DIR)/rtl.f,SYNTH_FILE_LIST=$(METAL_DIR)/rtl.f,\
  $(subst SYNTH_STAGES=$(TOP_DIR)/synth_stages,SYNTH_STAGES=$(METAL_DIR)/synth_stages,\
  $(subst SYNTH_NETLIST=$(TOP_NETLIST),SYNTH_NETLIST=$(METAL_NETLIST),\
  $(subst SYNTH_REPORT=$(TOP_DIR)/reports/1_synth_cells.rpt,SYNTH_REPORT=$(METAL_DIR)/reports/1_synth_cells.rpt,$(top_synth_env)))))

synth-metal: metal-sources abstract-part
	@mkdir -p $(METAL_DIR)/reports
	@printf '%s\n' $(METAL_RTL) > $(METAL_DIR)/rtl.f
	$(call stage,$(METAL_NETLIST),$(METAL_RTL) $(TOP_SDC_FILES) $(METAL_DIR)/rtl.f tools/synth.tcl tools/tools.mk \
	  $(PART_VIEW_LEF) $(call PART_VIEW_LIB,slow),\
	  $(metal_synth_env) $(call synth_run,$(METAL_DIR)/logs/1_synth.log) && $(log_check) synth $(METAL_DIR)/logs/1_synth.log)

# The change on the top's final database, then the top's final stage and GDS
METAL_CHANGED := $(METAL_DIR)/5_metal
METAL_FINAL := $(METAL_DIR)/6_final
metal_env = $(subst REPORTS=$(TOP_DIR)/reports,REPORTS=$(METAL_DIR)/reports,$(top_env))

metal-change: final-top
	$(call stage,$(METAL_CHANGED).odb,flow/top/metal_change.tcl $(TOP_STAGE_INPUTS) $(TOP_FINAL).odb,\
	  $(metal_env) $(top_repair_env) DB_IN=$(TOP_FINAL).odb STAGE_OUT=$(METAL_CHANGED) METAL_REVISION=$(METAL_REVISION) \
	  $(call pnr_run,flow/top/metal_change.tcl,$(METAL_DIR)/logs/5_metal.log) && \
	  $(log_check) layout $(METAL_DIR)/logs/5_metal.log)

metal-rehearsal: metal-change synth-metal
	$(call stage,$(METAL_FINAL).odb,flow/top/finish.tcl $(TOP_STAGE_INPUTS) $(METAL_CHANGED).odb,\
	  $(metal_env) DB_IN=$(METAL_CHANGED).odb STAGE_OUT=$(METAL_FINAL) \
	  $(call pnr_run,flow/top/finish.tcl,$(METAL_DIR)/logs/6_final.log) && \
	  $(log_check) layout $(METAL_DIR)/logs/6_final.log)
	$(call stage,$(METAL_FINAL).gds,$(METAL_FINAL).odb $(PART_FINAL).gds tools/gds.tcl tools/tools.mk,\
	  $(call gds_run,$(METAL_FINAL).odb,$(METAL_FINAL).gds,$(CELL_GDS) $(PART_FINAL).gds \
	    $(foreach macro,$(TOP_MACROS) $(PART_MACROS),$(call macro_gds,$(macro))),$(METAL_DIR)/logs/6_gds.log))

# The change's own checks must fail on a fill cell moved, a buffer resized, a
# NAND's inputs swapped, a diode added, a VDD shape removed and a net unrouted
# far from the revision ties, all planted once the router has run
METAL_BAD_DIR := $(METAL_DIR)/bad
.PHONY: metal-change-bad
metal-change-bad: final-top
	@mkdir -p $(METAL_BAD_DIR)
	@echo "metal-change-bad: the change with planted faults, log in $(METAL_BAD_DIR)/5_metal.log"
	@if $(subst REPORTS=$(METAL_DIR)/reports,REPORTS=$(METAL_BAD_DIR)/reports,$(metal_env)) $(top_repair_env) \
	    DB_IN=$(TOP_FINAL).odb STAGE_OUT=$(METAL_BAD_DIR)/5_metal METAL_REVISION=$(METAL_REVISION) \
	    $(call pnr_run,$(METAL_CASE)/plant_faults.tcl,$(METAL_BAD_DIR)/5_metal.log); then \
	  echo "metal-change-bad: the change passed with planted faults"; exit 1; fi
	@grep -E '^(planted|metal): ' $(METAL_BAD_DIR)/5_metal.log
	@while read -r line; do \
	  grep -qF -- "$$line" $(METAL_BAD_DIR)/5_metal.log || { echo "metal-change-bad: missed '$$line'"; exit 1; }; \
	done < $(METAL_CASE)/expected_faults.txt
	@echo "metal-change-bad: every planted fault was found"

# The changed GDS against the release top's, cell by cell and layer by layer:
# only metal and via layers may differ. The check must fail on a copy of the
# changed GDS with an Activ box and a cell added.
GDS_LAYER_NAMES := $(PLATFORM)/sg13g2.lyp
.PHONY: metal-gds-compare metal-gds-compare-bad
metal-gds-compare: metal-rehearsal
	@mkdir -p $(METAL_DIR)/reports
	$(KLAYOUT_PYTHON) scripts/gds_compare.py --old $(TOP_FINAL).gds --new $(METAL_FINAL).gds \
	  --layers $(GDS_LAYER_NAMES) 2>&1 | tee $(METAL_DIR)/reports/gds_compare.txt; exit $${PIPESTATUS[0]}

metal-gds-compare-bad: metal-rehearsal
	@mkdir -p $(METAL_BAD_DIR)
	$(KLAYOUT_PYTHON) $(METAL_CASE)/plant_gds.py $(METAL_FINAL).gds $(METAL_BAD_DIR)/planted.gds $(TOP)
	@if $(KLAYOUT_PYTHON) scripts/gds_compare.py --old $(TOP_FINAL).gds --new $(METAL_BAD_DIR)/planted.gds \
	    --layers $(GDS_LAYER_NAMES) > $(METAL_BAD_DIR)/gds_compare.txt 2>&1; \
	then echo "metal-gds-compare-bad: the planted GDS passed"; exit 1; fi
	@grep -F 'FAIL' $(METAL_BAD_DIR)/gds_compare.txt
	@grep -qF 'base layer Activ.drawing differs' $(METAL_BAD_DIR)/gds_compare.txt
	@grep -qF 'gained an instance of sg13g2_tiehi' $(METAL_BAD_DIR)/gds_compare.txt
	@echo "metal-gds-compare-bad: the Activ box and the added tie were found"

# The bench's revision test on the patched RTL and on the changed layout's
# netlist, which must read REVISION = 0x00001501. The patched bench must fail
# on the release RTL and on the release top's netlist.
METAL_BENCH_DIR := build/metal_rehearsal/bench
METAL_BENCH_TB = $(addprefix $(METAL_SRC)/,tb/hpic_tb_pkg.sv tb/hpic_tb_apb.sv tb/hpic_tb.sv)
METAL_GATE_MODELS = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODEL_FILES) $(PART_FINAL).v
.PHONY: metal-bench metal-bench-bad

# $(call metal_bench,NAME,FILES)
define metal_bench
	@mkdir -p $(METAL_BENCH_DIR)/$(1)
	@printf '%s\n' +define+FUNCTIONAL $(2) > $(METAL_BENCH_DIR)/$(1)/files.f
	@echo "metal-bench: +test=revision on the $(1), log in $(METAL_BENCH_DIR)/$(1)/revision.log"
	@status=0; $(call bench_sim,$(METAL_BENCH_DIR)/$(1)/files.f,+test=revision,$(METAL_BENCH_DIR)/$(1)/revision.log) || \
	  status=$$?; echo "exit $$status" >> $(METAL_BENCH_DIR)/$(1)/revision.log
	@grep -E '^(summary|BENCH|exit)' $(METAL_BENCH_DIR)/$(1)/revision.log | head -4
endef

# Pass only where the run ended with exit 0 and its last verdict is BENCH PASS
metal_bench_passed = grep -qx 'exit 0' $(METAL_BENCH_DIR)/$(1)/revision.log && \
  [ "$$(grep -E '^BENCH' $(METAL_BENCH_DIR)/$(1)/revision.log | tail -1)" = "BENCH PASS" ]

metal-bench: metal-rehearsal
	$(call metal_bench,patched_rtl,$(SRAM_MODEL_FILES) $(addprefix $(METAL_SRC)/,$(RTL)) \
	  $(addprefix $(METAL_SRC)/,$(sort $(wildcard tb/cells/*.sv))) $(METAL_BENCH_TB))
	$(call metal_bench,changed_netlist,$(METAL_GATE_MODELS) $(METAL_FINAL).v $(METAL_BENCH_TB))
	@status=0; for run in patched_rtl changed_netlist; do \
	  $(call metal_bench_passed,$$run) || { echo "metal-bench: FAIL on the $$run"; status=1; }; \
	done; exit $$status
	@echo "metal-bench: the patched RTL and the changed netlist read REVISION as 0x00001501"

metal-bench-bad: metal-sources final-top
	$(call metal_bench,release_rtl,$(SRAM_MODEL_FILES) $(RTL) $(sort $(wildcard tb/cells/*.sv)) $(METAL_BENCH_TB))
	$(call metal_bench,release_netlist,$(METAL_GATE_MODELS) $(TOP_FINAL).v $(METAL_BENCH_TB))
	@status=0; for run in release_rtl release_netlist; do \
	  if $(call metal_bench_passed,$$run); then echo "metal-bench-bad: the $$run passed"; status=1; \
	  elif ! grep -qF 'gave 0x00001500, expected 0x00001501' $(METAL_BENCH_DIR)/$$run/revision.log; then \
	    echo "metal-bench-bad: the $$run failed without reading 0x00001500"; status=1; fi; \
	done; exit $$status
	@echo "metal-bench-bad: the release RTL and netlist read 0x00001500 and failed"

# Sign-off: both levels rebuilt to GDS, the sign-off command on each, then the
# project's own checks on the layouts that are handed over. A release gives
# SIGNOFF_FLAGS=--release, which also fails on any open item.
SIGNOFF_FLAGS ?=
SIGNOFF_TIMES := build/signoff_times.txt

# Run one step of make signoff and log its wall time, keeping its exit status
# $(call timed,NAME,COMMAND)
timed = start=$$(date +%s); $(2); step_status=$$?; \
  echo "signoff: $(1) took $$(( $$(date +%s) - start )) s, exit $$step_status" | tee -a $(SIGNOFF_TIMES); \
  test $$step_status -eq 0

.PHONY: signoff
signoff:
	@mkdir -p build && echo "signoff: started $$(date -u '+%F %T') UTC on $$(nproc) cores" | tee $(SIGNOFF_TIMES)
	@$(call timed,layouts,$(MAKE) final-part final-top)
	@$(call timed,views,$(MAKE) views-build)
	@$(call timed,sign-off of $(PART),signoff run $(SIGNOFF_FLAGS) signoff/$(PART).toml)
	@$(call timed,sign-off of $(TOP),signoff run $(SIGNOFF_FLAGS) signoff/$(TOP).toml)
	@$(call timed,four-state run,$(MAKE) xcheck)
	@$(call timed,scan shift of $(PART),$(MAKE) scan-shift-part PART_SCAN_NETLIST=$(PART_FINAL).v)
	@$(call timed,scan shift of $(TOP),$(MAKE) scan-shift-top PART_SCAN_NETLIST=$(PART_FINAL).v TOP_SCAN_NETLIST=$(TOP_FINAL).v)
	@status=0; \
	  $(call timed,flat timing,$(MAKE) flat-timing) || status=1; \
	  $(call timed,target checks,$(MAKE) targets-check) || status=1; \
	  $(call timed,strict antennas,$(MAKE) antenna-strict) || status=1; \
	  $(call timed,frame wrap,$(MAKE) bench-wrap) || status=1; \
	  $(call timed,Liberty check,$(MAKE) liberty-check) || status=1; \
	  $(call timed,functional scan exceptions,$(MAKE) scan-func-check) || status=1; \
	  $(call timed,clock slew,$(MAKE) clock-slew) || status=1; \
	  $(call timed,view check,$(MAKE) view-check) || status=1; \
	  $(call timed,reset crossings,$(MAKE) reset-crossing-final) || status=1; \
	  echo "signoff: ended $$(date -u '+%F %T') UTC, own checks exit $$status" | tee -a $(SIGNOFF_TIMES); \
	  exit $$status

# Flat timing across both levels and the targets that sign-off does not measure
.PHONY: flat-timing flat-timing-placed targets-check targets-check-bad

flat-timing:
	@mkdir -p build/flat
	$(PYTHON) scripts/flat_timing.py --stage final 2>&1 | tee build/flat/final.log

flat-timing-placed: place-part place-top
	@mkdir -p build/flat
	$(PYTHON) scripts/flat_timing.py --stage placed 2>&1 | tee build/flat/placed.log

targets-check:
	@mkdir -p build/targets
	@status=0; \
	for check in insertion clock_tree channels ir_share; do \
	  $(PYTHON) scripts/targets_check.py $$check 2>&1 | tee build/targets/$$check.log || status=1; \
	done; \
	$(PYTHON) scripts/targets_check.py utilization --cell-lef $(CELL_LEF) \
	  --macro-lef $(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro))) 2>&1 | tee build/targets/utilization.log || status=1; \
	exit $$status

targets-check-bad:
	$(PYTHON) tests/cases/targets_bad/run_bad.py

# The functional-mode exceptions on the partition's scan ports. scan_in must reach only scan data
# pins, and every scan enable must follow scan_en without inversion; at the top, each partition's
# scan_out must reach only scan data pins, partitions' scan_in pins and the top's scan outputs.
SCAN_FUNC_NETLIST ?= $(PART_FINAL).v
SCAN_FUNC_TOP_NETLIST ?= $(TOP_FINAL).v
SCAN_FUNC_BAD := build/checks/scan_func_bad
.PHONY: scan-func-check scan-func-check-bad
scan-func-check:
	$(PYTHON) scripts/scan_func_check.py --netlist $(SCAN_FUNC_NETLIST) --liberty $(CELL_LIB_SLOW)
	$(PYTHON) scripts/scan_func_check.py --netlist $(SCAN_FUNC_TOP_NETLIST) --liberty $(CELL_LIB_SLOW) \
	  --block-outputs $(PART):scan_out

scan-func-check-bad:
	@mkdir -p $(SCAN_FUNC_BAD)
	@sed -e '0,/\.SCE([^)]*)/s//.SCE(scan_mode)/' $(SCAN_FUNC_NETLIST) > $(SCAN_FUNC_BAD)/netlist.v
	@if $(PYTHON) scripts/scan_func_check.py --netlist $(SCAN_FUNC_BAD)/netlist.v --liberty $(CELL_LIB_SLOW) \
	    > $(SCAN_FUNC_BAD)/check.log 2>&1; \
	then echo "scan-func-check-bad: a scan enable taken from scan_mode passed"; exit 1; fi
	@grep -F 'FAIL' $(SCAN_FUNC_BAD)/check.log | head -3
	@grep -qF 'comes from no buffer, inverter or scan_en' $(SCAN_FUNC_BAD)/check.log
	@echo "scan-func-check-bad: the rewired scan enable was refused"
	@sed -e '0,/\.D([^)]*)/s//.D(scan_out[0])/' $(SCAN_FUNC_TOP_NETLIST) > $(SCAN_FUNC_BAD)/top.v
	@if $(PYTHON) scripts/scan_func_check.py --netlist $(SCAN_FUNC_BAD)/top.v --liberty $(CELL_LIB_SLOW) \
	    --block-outputs $(PART):scan_out > $(SCAN_FUNC_BAD)/top.log 2>&1; \
	then echo "scan-func-check-bad: a flop's D taken from a partition's scan_out passed"; exit 1; fi
	@grep -F 'FAIL' $(SCAN_FUNC_BAD)/top.log | head -3
	@grep -qE 'reaches \S+/D \(\S+\), which is no scan data pin' $(SCAN_FUNC_BAD)/top.log
	@echo "scan-func-check-bad: the partition's scan_out taken into a flop's D was refused"

# Reset-domain crossings of the synthesized top. A flop that a reset of one domain clears
# asynchronously may reach the other domain only through a synchronizer first stage, which the
# sign-off command's crossing check does not judge.
RESET_CROSSING_NETLIST ?= $(TOP_NETLIST)
RESET_CROSSING_DIR := build/checks/reset_crossing
RESET_CROSSING_DOMAINS := --reset rst_n=clk --reset presetn=pclk --static scan_mode,scan_en \
  --black-box '$(PART)=clk:rst_n' --black-box 'RM_IHPSG13_*=clk:'
define reset_crossing_run
	@mkdir -p $(RESET_CROSSING_DIR)
	@status=0; $(PYTHON) scripts/reset_crossing.py --netlist $(1) $(RESET_CROSSING_DOMAINS) \
	  --liberty $(CELL_LIB_SLOW) $(foreach macro,$(TOP_MACROS),$(call macro_lib,$(macro))) $(call PART_VIEW_LIB,slow) \
	  > $(RESET_CROSSING_DIR)/$(2).log 2>&1 || status=$$?; \
	grep -v '^reset_crossing: VIOLATION' $(RESET_CROSSING_DIR)/$(2).log; \
	echo "reset-crossing: exit $$status, every violation in $(RESET_CROSSING_DIR)/$(2).log"; \
	exit $$status
endef
.PHONY: reset-crossing reset-crossing-final reset-crossing-bad
reset-crossing: synth-top
	$(call reset_crossing_run,$(RESET_CROSSING_NETLIST),top)

# The final netlist on the routed partition's views, for make signoff
reset-crossing-final: final-top
	$(call reset_crossing_run,$(TOP_FINAL).v,final)

reset-crossing-bad:
	$(PYTHON) tests/cases/reset_crossing_bad/run_bad.py \
	  --liberty $(CELL_LIB_SLOW) $(call macro_lib,RM_IHPSG13_1P_256x64_c2_bm_bist)

# Slew at every clock network pin of the final layouts against the SDC's clock_path limit:
# each level alone and both flat, in every mode and corner
.PHONY: clock-slew clock-slew-bad clock-slew-bad-final

clock-slew:
	@mkdir -p build/clock_slew
	$(PYTHON) scripts/clock_slew.py --jobs $(THREADS) 2>&1 | tee build/clock_slew/check.log

# The bad inputs run on the placed partition, so that CI has them; the final
# partition with its limit lowered needs the partition's sign-off run
clock-slew-bad: place-part
	$(PYTHON) tests/cases/clock_slew_bad/run_bad.py

clock-slew-bad-final:
	$(PYTHON) tests/cases/clock_slew_bad/run_bad.py --final

# Port budget table of the partition against flat timing: "before" on the runs
# named below, "after" once both have been redone on the new budgets
BUDGET_PART_RUN ?= part-signoff-3
BUDGET_TOP_RUN ?= top-signoff-2
BUDGET_FLAT_RUN ?= flat-2
.PHONY: budget-table budget-table-after budget-table-bad rebudget

budget-table:
	@mkdir -p build/budget
	$(PYTHON) scripts/budget_table.py before --part-name $(BUDGET_PART_RUN) --top-name $(BUDGET_TOP_RUN) --flat-name $(BUDGET_FLAT_RUN) \
	  --threads $(THREADS) 2>&1 | tee build/budget/before.log

budget-table-after:
	@mkdir -p build/budget
	$(PYTHON) scripts/budget_table.py after --part-name $(BUDGET_PART_RUN) --top-name $(BUDGET_TOP_RUN) --flat-name $(BUDGET_FLAT_RUN) \
	  --threads $(THREADS) 2>&1 | tee build/budget/after.log

rebudget:
	$(PYTHON) scripts/rebudget.py $(REBUDGET_ARGS)

# Both scripts must refuse a flat run that lacks one port of one instance, and a
# table whose budgets are no longer the SDC's (run after make budget-table,
# whose timing sessions the first case reuses)
BUDGET_BAD := build/budget/bad
budget-table-bad:
	@rm -rf $(BUDGET_BAD) && mkdir -p $(BUDGET_BAD)/flat
	@ln -s $(abspath build/flat/final/inputs) $(BUDGET_BAD)/flat/inputs
	@for session in func_slow func_fast shift_slow shift_fast; do \
	  mkdir -p $(BUDGET_BAD)/flat/$$session; \
	  cp build/flat/final/$$session/summary.tsv $(BUDGET_BAD)/flat/$$session/; \
	  grep -v -P '^u_part2\tjob_valid\t' build/flat/final/$$session/ports.tsv > $(BUDGET_BAD)/flat/$$session/ports.tsv; \
	done
	@if $(PYTHON) scripts/budget_table.py before --tables-only --flat $(BUDGET_BAD)/flat --table $(BUDGET_BAD)/table.csv \
	    --part-name $(BUDGET_PART_RUN) --top-name $(BUDGET_TOP_RUN) --flat-name bad > $(BUDGET_BAD)/table.log 2>&1; \
	then echo "budget-table-bad: a flat run without u_part2/job_valid passed"; exit 1; fi
	@grep -F 'FAIL' $(BUDGET_BAD)/table.log
	@grep -qF 'has no row for u_part2/job_valid' $(BUDGET_BAD)/table.log
	@sed -e '/^job_valid,/s/,2\.50,/,2.60,/' runs/budget-table.csv > $(BUDGET_BAD)/stale.csv
	@if $(PYTHON) scripts/rebudget.py --table $(BUDGET_BAD)/stale.csv > $(BUDGET_BAD)/rebudget.log 2>&1; \
	then echo "budget-table-bad: a stale table passed"; exit 1; fi
	@grep -F 'FAIL' $(BUDGET_BAD)/rebudget.log
	@grep -qF 'job_valid: the table' $(BUDGET_BAD)/rebudget.log
	@sed -e 's/-max 20.00 $$test_inputs/-max 5.00 $$test_inputs/' constraints/$(PART).sdc > $(BUDGET_BAD)/$(PART).sdc
	@grep -qF -- '-max 5.00 $$test_inputs' $(BUDGET_BAD)/$(PART).sdc
	@cp runs/budget-table.csv $(BUDGET_BAD)/fit.csv
	@if $(PYTHON) scripts/budget_table.py fit --sdc $(BUDGET_BAD)/$(PART).sdc --table $(BUDGET_BAD)/fit.csv \
	    --work $(BUDGET_BAD) > $(BUDGET_BAD)/fit.log 2>&1; \
	then echo "budget-table-bad: a shift budget below the top's share passed"; exit 1; fi
	@grep -qF 'FAIL test_inputs shift: scan_in[1] setup' $(BUDGET_BAD)/fit.log
	@echo "budget-table-bad: the short shift budget was refused"
	@echo "budget-table-bad: both bad inputs were refused"

# Hold the table's measured shares to each mode's budgets, group by group
BUDGET_TABLE ?= runs/budget-table.csv
.PHONY: budget-fit
budget-fit:
	@mkdir -p build/budget
	$(PYTHON) scripts/budget_table.py fit --table $(BUDGET_TABLE) 2>&1 | tee build/budget/fit.log; exit $${PIPESTATUS[0]}

# A later top's shares in a copy of the budget table, whose own before and
# after columns stay those of the rebudget, then held to each mode's budgets
BUDGET_SHARE_TABLE ?= runs/budget-table-1.5.csv
BUDGET_SHARE_DIR ?= build/budget_share
BUDGET_FLAT_DIR ?= build/flat/final
.PHONY: budget-share budget-eco
budget-share:
	@mkdir -p $(BUDGET_SHARE_DIR)
	cp runs/budget-table.csv $(BUDGET_SHARE_DIR)/budget-table.csv
	$(PYTHON) scripts/budget_table.py after --table $(BUDGET_SHARE_DIR)/budget-table.csv --work $(BUDGET_SHARE_DIR) \
	  --top-run $(HPIC_TOP_RUN) --flat $(BUDGET_FLAT_DIR) \
	  --part-name $(BUDGET_PART_RUN) --top-name $(BUDGET_TOP_RUN) --flat-name $(BUDGET_FLAT_RUN) \
	  --threads $(THREADS) 2>&1 | tee $(BUDGET_SHARE_DIR)/after.log; exit $${PIPESTATUS[0]}
	$(PYTHON) scripts/budget_table.py fit --table $(BUDGET_SHARE_DIR)/budget-table.csv --work $(BUDGET_SHARE_DIR) \
	  2>&1 | tee $(BUDGET_SHARE_DIR)/fit.log; status=$${PIPESTATUS[0]}; \
	  cp $(BUDGET_SHARE_DIR)/budget-table.csv $(BUDGET_SHARE_TABLE); exit $$status

# The top's flow-only bounds must take each pin group's largest own slack on the
# partition's present layout, as the latest share table holds it, and the check
# must refuse a bound that the table no longer gives
BUDGET_BOUNDS_BAD := build/budget/bounds_bad
.PHONY: budget-bounds budget-bounds-bad
budget-bounds:
	$(PYTHON) scripts/budget_bounds.py --sdc constraints/$(TOP).sdc --table $(BUDGET_SHARE_TABLE)

budget-bounds-bad:
	@mkdir -p $(BUDGET_BOUNDS_BAD)
	@sed -e 's/- 2\.182 - (5\.40/- 2.082 - (5.40/' constraints/$(TOP).sdc > $(BUDGET_BOUNDS_BAD)/$(TOP).sdc
	@grep -qF -- '- 2.082 - (5.40' $(BUDGET_BOUNDS_BAD)/$(TOP).sdc
	@if $(PYTHON) scripts/budget_bounds.py --sdc $(BUDGET_BOUNDS_BAD)/$(TOP).sdc --table $(BUDGET_SHARE_TABLE) \
	    > $(BUDGET_BOUNDS_BAD)/check.log 2>&1; \
	then echo "budget-bounds-bad: a stale credit bound passed"; exit 1; fi
	@grep -F 'FAIL credit_outputs setup' $(BUDGET_BOUNDS_BAD)/check.log
	@echo "budget-bounds-bad: the stale credit bound was refused"

# Repeaters on the farthest credit route of a top's netlist
CREDIT_ROUTE_NETLIST ?= $(TOP_FINAL).v
.PHONY: credit-route budget-trial
credit-route:
	$(PYTHON) scripts/partition_route.py --netlist $(CREDIT_ROUTE_NETLIST) --liberty $(CELL_LIB_SLOW) \
	  --pin 'u_part3/job_credit[2]' --end 'u_sched.u_credit.credit_q[11]'

# The partition budgets on a routed top: the slack through each credit pin as
# sign-off and as the repairs time it, then the ECO stage's setup repair on it,
# with no legalization or routing after it
BUDGET_TRIAL_DB ?= $(TOP_FINAL).odb
BUDGET_TRIAL_DIR ?= build/budget_trial
budget-trial:
	@mkdir -p $(BUDGET_TRIAL_DIR)
	$(top_env) $(top_repair_env) REPORTS=$(BUDGET_TRIAL_DIR) DB_IN=$(BUDGET_TRIAL_DB) \
	  $(call pnr_run,scripts/budget_trial.tcl,$(BUDGET_TRIAL_DIR)/trial.log)
	@grep '^trial ' $(BUDGET_TRIAL_DIR)/trial.log
	$(MAKE) -s credit-route CREDIT_ROUTE_NETLIST=$(BUDGET_TRIAL_DIR)/trial.v

# The ECO'd top's shares, as release 1.3 measured them
budget-eco:
	$(MAKE) budget-share BUDGET_SHARE_TABLE=runs/budget-table-eco.csv BUDGET_SHARE_DIR=build/budget_eco

# Figures of the integration notes, from the final layouts and their runs
.PHONY: integration-figures
integration-figures:
	@mkdir -p build/integration
	$(MAKE) -s scan-shift-part PART_SCAN_NETLIST=$(PART_FINAL).v > build/integration/scan_part.log
	$(MAKE) -s scan-shift-top PART_SCAN_NETLIST=$(PART_FINAL).v TOP_SCAN_NETLIST=$(TOP_FINAL).v > build/integration/scan_top.log
	$(PYTHON) scripts/integration_figures.py 2>&1 | tee build/integration/figures.txt

# Antennas of the merged top, partitions included, with no credit for a diode
# that only a higher metal reaches
.PHONY: antenna-strict antenna-strict-bad
antenna-strict: final-top
	$(PYTHON) scripts/antenna_strict.py --gds $(TOP_FINAL).gds --top $(TOP) --out build/antenna

antenna-strict-bad:
	$(KLAYOUT_PYTHON) tests/cases/antenna_bad/run_bad.py

# Worst paths of one level's sign-off run by class, and the bad inputs of that listing
# (make worst-paths LEVEL=hpic_part RUN=part-signoff-3)
LEVEL ?= hpic_top
RUN ?=
.PHONY: worst-paths worst-paths-bad
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(LEVEL) --jobs $(THREADS) $(if $(RUN),--run-name $(RUN)) \
	  2>&1 | tee build/worst_paths_$(LEVEL).log

worst-paths-bad:
	$(PYTHON) tests/cases/worst_paths_bad/run_bad.py --level $(LEVEL)

# Cell counts of each level's synthesis by unit, from a build that keeps the modules.
# The signed-off top was synthesized on the routed partition's views: give PART_VIEWS=final.
.PHONY: synth-units-part synth-units-top
synth-units-part: $(PART_DIR)/rtl.f
	@mkdir -p $(PART_DIR)/reports $(PART_DIR)/logs
	$(part_synth_env) SYNTH_UNITS_REPORT=$(PART_DIR)/reports/1_synth_units.rpt \
	  $(call synth_units_run,$(PART_DIR)/logs/1_synth_units.log)
	@cat $(PART_DIR)/reports/1_synth_units.rpt.tsv

synth-units-top: $(TOP_DIR)/rtl.f abstract-part
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	$(top_synth_env) SYNTH_UNITS_REPORT=$(TOP_DIR)/reports/1_synth_units.rpt \
	  $(call synth_units_run,$(TOP_DIR)/logs/1_synth_units.log)
	@cat $(TOP_DIR)/reports/1_synth_units.rpt.tsv

# The radio frame's natural wrap at the ports, a run too long for the sign-off
# command's testbench time. The bad input must fail on its planted sample.
WRAP_DIR := build/checks/wrap
WRAP_SRC ?= .
WRAP_FILES = $(SRAM_MODEL_FILES) $(addprefix $(WRAP_SRC)/,$(RTL) $(sort $(wildcard tb/cells/*.sv)) tb/hpic_tb_pkg.sv tb/hpic_tb_apb.sv tb/hpic_tb.sv)
.PHONY: bench-wrap-build bench-wrap-case bench-wrap bench-wrap-bad

bench-wrap-build:
	@mkdir -p $(WRAP_DIR)
	@printf '%s\n' $(WRAP_FILES) > $(WRAP_DIR)/files.f
	@echo "bench-wrap: building the testbench, log in $(WRAP_DIR)/build.log"
	@$(call bench_build,$(WRAP_DIR)/files.f,hpic_tb,$(WRAP_DIR)/obj,$(WRAP_DIR)/build.log) || \
	  { tail -20 $(WRAP_DIR)/build.log; echo "bench-wrap: the testbench did not build"; exit 1; }

# The case is 8 MB, so the model writes it here rather than into tests/cases
bench-wrap-case:
	@mkdir -p $(WRAP_DIR)/cases
	$(PYTHON) $(WRAP_SRC)/model/generate.py --out $(WRAP_DIR)/cases wrap
	$(PYTHON) $(WRAP_SRC)/model/generate.py --check --out $(WRAP_DIR)/cases wrap

bench-wrap: bench-wrap-build bench-wrap-case
	@echo "bench-wrap: 155 blocks through the wrap, log in $(WRAP_DIR)/wrap.log"
	@start=$$(date +%s); status=0; \
	  $(WRAP_DIR)/obj/bench +test=wrap +cases=$(WRAP_DIR)/cases/ +period_ns=8.68 > $(WRAP_DIR)/wrap.log 2>&1 || status=$$?; \
	  grep -E '^(case|phase|summary|BENCH)' $(WRAP_DIR)/wrap.log; \
	  echo "bench-wrap: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH' $(WRAP_DIR)/wrap.log | tail -1)" = "BENCH PASS" ]

bench-wrap-bad: bench-wrap-build bench-wrap-case
	$(PYTHON) tests/cases/wrap_bad/make_bad.py $(WRAP_DIR)/bad --case $(WRAP_DIR)/cases/wrap
	@echo "bench-wrap-bad: the wrap run on a wrong expected sample, log in $(WRAP_DIR)/bad.log"
	@if $(WRAP_DIR)/obj/bench +test=wrap +cases=$(WRAP_DIR)/bad/ +period_ns=8.68 > $(WRAP_DIR)/bad.log 2>&1; \
	then grep -E '^BENCH' $(WRAP_DIR)/bad.log; echo "bench-wrap-bad: the run passed a wrong sample"; exit 1; fi
	@grep -E '^BENCH' $(WRAP_DIR)/bad.log
	@grep -E "^BENCH FAIL" $(WRAP_DIR)/bad.log | grep -qF -f $(WRAP_DIR)/bad/expected.txt || \
	  { echo "bench-wrap-bad: missed '$$(cat $(WRAP_DIR)/bad/expected.txt)'"; exit 1; }
	@echo "bench-wrap-bad: the planted sample was found"

# The readout's margin over the last update of each word, from a probe bound into every
# partition, in the runs at the smallest leads. Any late update fails. MARGIN_SRC can
# name an exported copy of another release's rtl/ folder, MARGIN_CASES other cases.
MARGIN_DIR := build/checks/margin
MARGIN_SRC ?= .
MARGIN_CASES ?= tests/cases/
MARGIN_TESTS ?= lead_seven lead_eight
MARGIN_FILES = $(SRAM_MODEL_FILES) $(addprefix $(MARGIN_SRC)/,$(RTL)) $(sort $(wildcard tb/cells/*.sv)) \
  tb/hpic_tb_pkg.sv tb/hpic_tb_apb.sv tb/hpic_tb.sv tb/hpic_tb_margin.sv
.PHONY: bench-margin-build bench-margin bench-timing-bad

bench-margin-build:
	@mkdir -p $(MARGIN_DIR)
	@printf '%s\n' $(MARGIN_FILES) > $(MARGIN_DIR)/files.f
	@echo "bench-margin: building the testbench with the margin probe, log in $(MARGIN_DIR)/build.log"
	@$(call bench_build,$(MARGIN_DIR)/files.f,hpic_tb,$(MARGIN_DIR)/obj,$(MARGIN_DIR)/build.log) || \
	  { tail -20 $(MARGIN_DIR)/build.log; echo "bench-margin: the testbench did not build"; exit 1; }

bench-margin: bench-margin-build
	@status=0; for test in $(MARGIN_TESTS); do \
	  log=$(MARGIN_DIR)/$$test.log; \
	  echo "bench-margin: +test=$$test, log in $$log"; \
	  $(MARGIN_DIR)/obj/bench +test=$$test +cases=$(MARGIN_CASES) +period_ns=8.68 > $$log 2>&1 || status=1; \
	  grep -E '^(case|summary|sample timing|BENCH)|^margin: .* reads|steps dropped' $$log; \
	  grep -q '^margin: .* reads' $$log || { echo "bench-margin: $$test reported no margin"; status=1; }; \
	  if grep -q '^BENCH FAIL' $$log; then status=1; fi; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	done; \
	echo "bench-margin: exit $$status"; exit $$status

# The bench must refuse sample timing that the antenna streams do not allow: a gap under
# 8 cycles and a spread over 60 cycles, in a case's gaps.hex and from its own driver.
# The random driver's pattern at a spread of exactly 60 must pass.
TIMING_BAD_DIR := build/checks/timing_bad

bench-timing-bad: bench-margin-build
	@mkdir -p $(TIMING_BAD_DIR)
	$(PYTHON) tests/cases/timing_bad/make_bad.py $(TIMING_BAD_DIR)
	@status=0; \
	  run() { name=$$1; want=$$2; shift 2; log=$(TIMING_BAD_DIR)/$$name.log; \
	    $(MARGIN_DIR)/obj/bench "$$@" +period_ns=8.68 > $$log 2>&1; \
	    last=$$(grep -E '^BENCH' $$log | tail -1); echo "bench-timing-bad: $$name: $$last"; \
	    if [ "$$want" = pass ]; then [ "$$last" = "BENCH PASS" ] || status=1; \
	    else grep -E '^BENCH FAIL' $$log | grep -qF "$$want" || { echo "bench-timing-bad: $$name did not fail on '$$want'"; status=1; }; fi; }; \
	  run spread_60 pass +test=sample_timing; \
	  run spread_61 'spreads the offsets' +test=sample_timing +timing_extra=5; \
	  run gap_7 'under 8' +test=sample_timing +timing_fast=7 +timing_count=1 +timing_extra=0; \
	  run case_gap_7 'breaks the sample timing' +test=lead_seven +cases=$(TIMING_BAD_DIR)/short_gap/; \
	  run case_spread_61 'breaks the sample timing' +test=lead_seven +cases=$(TIMING_BAD_DIR)/wide_spread/; \
	  exit $$status

# The path table's walk survivor against the RTL, by induction with the open proof
# tools, since the equivalence checker left it undecided. The bad change must fail.
WALK_DIR := build/checks/walk
WALK_FILES := rtl/hpic_pkg.sv rtl/hpic_path_table.sv tb/formal/walk_miter.sv tb/formal/walk_proof.sby
.PHONY: mutant-walk-proof mutant-walk-proof-bad

mutant-walk-proof:
	@rm -rf $(WALK_DIR) && mkdir -p $(WALK_DIR)
	@cp $(WALK_FILES) $(WALK_DIR)/
	$(PYTHON) tb/formal/walk_mutant.py $(WALK_DIR)/hpic_path_table_mutant.sv
	@status=0; (cd $(WALK_DIR) && sby -f walk_proof.sby) > $(WALK_DIR)/proof.log 2>&1 || status=$$?; \
	  grep -E 'summary|DONE' $(WALK_DIR)/proof.log; \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(WALK_DIR)/proof.log

mutant-walk-proof-bad:
	@rm -rf $(WALK_DIR)_bad && mkdir -p $(WALK_DIR)_bad
	@cp $(WALK_FILES) $(WALK_DIR)_bad/
	$(PYTHON) tb/formal/walk_mutant.py --bad $(WALK_DIR)_bad/hpic_path_table_mutant.sv
	@(cd $(WALK_DIR)_bad && sby -f walk_proof.sby) > $(WALK_DIR)_bad/proof.log 2>&1; \
	  grep -E 'summary|DONE' $(WALK_DIR)_bad/proof.log; \
	  grep -q 'DONE (FAIL' $(WALK_DIR)_bad/proof.log && grep -q 'failed assertion' $(WALK_DIR)_bad/proof.log && \
	  echo "mutant-walk-proof-bad: the proof refuted the bad change"

# The credit block's probe pointer and lane choice survivors against the RTL, in a
# miter with a model of the partitions' credit return. Each bad change must fail,
# the probe pointer's only after two probes (over 2,000 cycles, about 11 minutes).
CREDIT_DIR := build/checks/credit
CREDIT_FILES := rtl/hpic_pkg.sv rtl/hpic_credit.sv tb/formal/credit_partition.sv tb/formal/credit_miter.sv tb/formal/credit_proof.sby
CREDIT_BAD := choice-bad:bad_choice pointer-bad:bad_pointer

.PHONY: mutant-credit-proof mutant-credit-proof-bad

mutant-credit-proof:
	@status=0; for change in pointer choice; do \
	  dir=$(CREDIT_DIR)/$$change; rm -rf $$dir && mkdir -p $$dir && cp $(CREDIT_FILES) $$dir/ || exit 1; \
	  $(PYTHON) tb/formal/credit_mutant.py $$change $$dir/hpic_credit_mutant.sv || exit 1; \
	  echo "mutant-credit-proof: proving '$$change'"; \
	  (cd $$dir && sby -f credit_proof.sby $$change) > $$dir/proof.log 2>&1; \
	  grep -E 'summary: (successful|engine)|DONE' $$dir/proof.log; \
	  grep -q 'DONE (PASS' $$dir/proof.log || status=1; \
	done; exit $$status

mutant-credit-proof-bad:
	@status=0; for pair in $(CREDIT_BAD); do \
	  change=$${pair%%:*}; task=$${pair##*:}; \
	  dir=$(CREDIT_DIR)/$$change; rm -rf $$dir && mkdir -p $$dir && cp $(CREDIT_FILES) $$dir/ || exit 1; \
	  $(PYTHON) tb/formal/credit_mutant.py $$change $$dir/hpic_credit_mutant.sv || exit 1; \
	  echo "mutant-credit-proof-bad: refuting '$$change'"; \
	  (cd $$dir && sby -f credit_proof.sby $$task) > $$dir/proof.log 2>&1; \
	  grep -E 'failed assertion|DONE' $$dir/proof.log; \
	  if grep -q 'DONE (FAIL' $$dir/proof.log && grep -q 'failed assertion' $$dir/proof.log; \
	  then echo "mutant-credit-proof-bad: the proof refuted '$$change'"; else status=1; fi; \
	done; exit $$status

# The lanes never write the head entry of a bank queue that holds an entry, which
# leaves the inverted clock on one entry's gate unseen. The clock gates become
# enables for the proof. The bad change, a lane that checks three banks' space,
# must fail.
QUEUE_DIR := build/checks/queue
QUEUE_FILES := rtl/hpic_pkg.sv rtl/hpic_coeff_pkg.sv tb/formal/queue_check.sv tb/formal/queue_proof.sby
QUEUE_GATED := rtl/hpic_lane.sv rtl/hpic_bank_queue.sv

.PHONY: mutant-queue-proof mutant-queue-proof-bad

mutant-queue-proof:
	@rm -rf $(QUEUE_DIR) && mkdir -p $(QUEUE_DIR)
	@cp $(QUEUE_FILES) $(QUEUE_DIR)/
	$(PYTHON) tb/formal/gate_enable.py $(QUEUE_DIR) $(QUEUE_GATED)
	@status=0; (cd $(QUEUE_DIR) && sby -f queue_proof.sby prove) > $(QUEUE_DIR)/proof.log 2>&1 || status=$$?; \
	  grep -E 'summary: (successful|engine)|DONE' $(QUEUE_DIR)/proof.log; \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(QUEUE_DIR)/proof.log

mutant-queue-proof-bad:
	@rm -rf $(QUEUE_DIR)_bad && mkdir -p $(QUEUE_DIR)_bad
	@cp $(QUEUE_FILES) $(QUEUE_DIR)_bad/
	$(PYTHON) tb/formal/gate_enable.py --bad $(QUEUE_DIR)_bad $(QUEUE_GATED)
	@(cd $(QUEUE_DIR)_bad && sby -f queue_proof.sby bad) > $(QUEUE_DIR)_bad/proof.log 2>&1; \
	  grep -E 'failed assertion|DONE' $(QUEUE_DIR)_bad/proof.log; \
	  grep -q 'DONE (FAIL' $(QUEUE_DIR)_bad/proof.log && grep -q 'failed assertion' $(QUEUE_DIR)_bad/proof.log && \
	  echo "mutant-queue-proof-bad: the proof refuted the bad change"

# The three lanes and the bank arbiter under the readout's requests: a lane whose
# job is due always has the bank space for it, which the credit proof assumes. The
# bad change, an arbiter with fixed lane priority and a short clear, must fail.
ROOM_DIR := build/checks/room
ROOM_FILES := rtl/hpic_pkg.sv rtl/hpic_coeff_pkg.sv tb/formal/room_check.sv tb/formal/room_proof.sby

.PHONY: mutant-room-proof mutant-room-proof-bad

mutant-room-proof:
	@rm -rf $(ROOM_DIR) && mkdir -p $(ROOM_DIR)
	@cp $(ROOM_FILES) rtl/hpic_bank_arbiter.sv $(ROOM_DIR)/
	$(PYTHON) tb/formal/gate_enable.py $(ROOM_DIR) $(QUEUE_GATED)
	@status=0; (cd $(ROOM_DIR) && sby -f room_proof.sby prove) > $(ROOM_DIR)/proof.log 2>&1 || status=$$?; \
	  grep -E 'summary: (successful|engine)|DONE' $(ROOM_DIR)/proof.log; \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(ROOM_DIR)/proof.log

mutant-room-proof-bad:
	@rm -rf $(ROOM_DIR)_bad && mkdir -p $(ROOM_DIR)_bad
	@cp $(ROOM_FILES) $(ROOM_DIR)_bad/
	$(PYTHON) tb/formal/gate_enable.py $(ROOM_DIR)_bad $(QUEUE_GATED)
	$(PYTHON) tb/formal/arbiter_bad.py $(ROOM_DIR)_bad/hpic_bank_arbiter.sv
	@(cd $(ROOM_DIR)_bad && sby -f room_proof.sby bad) > $(ROOM_DIR)_bad/proof.log 2>&1; \
	  grep -E 'failed assertion|DONE' $(ROOM_DIR)_bad/proof.log; \
	  grep -q 'DONE (FAIL' $(ROOM_DIR)_bad/proof.log && grep -q 'failed assertion' $(ROOM_DIR)_bad/proof.log && \
	  echo "mutant-room-proof-bad: the proof refuted the bad change"

# The partition's reset survivors against the RTL, each in a miter of its module
# from a reset, since the sign-off command's proofs left them undecided. The bad
# change, a register that keeps its value through a reset, must fail.
RESET_DIR := build/checks/reset
RESET_FILES := rtl/hpic_pkg.sv rtl/hpic_sram_2p_256x32.sv rtl/hpic_bank.sv rtl/hpic_bank_queue.sv \
  rtl/hpic_part_link.sv rtl/hpic_clock_gate.sv tb/cells/sg13g2_slgcp_1.sv tb/formal/reset_miter.sv \
  tb/formal/reset_proof.sby tb/formal/RM_IHPSG13_2P_256x32_c2_bm_bist.v
.PHONY: mutant-reset-proof mutant-reset-proof-bad

mutant-reset-proof:
	@status=0; for pair in bank:access_valid link:link_lane; do \
	  task=$${pair%%:*}; survivor=$${pair#*:}; dir=$(RESET_DIR)/$$task; \
	  rm -rf $$dir && mkdir -p $$dir && cp $(RESET_FILES) $$dir/ && \
	  sed -i 's#^\.\./\.\./rtl/##; s#^\.\./cells/##' $$dir/reset_proof.sby && \
	  $(PYTHON) tb/formal/reset_mutant.py $$survivor $$dir/mutant.sv || { status=1; continue; }; \
	  echo "mutant-reset-proof: $$survivor in the $$task miter"; \
	  (cd $$dir && sby -f reset_proof.sby $$task) > $$dir/proof.log 2>&1; \
	  grep -E 'summary|DONE' $$dir/proof.log; \
	  grep -q 'DONE (PASS' $$dir/proof.log || status=1; \
	done; exit $$status

mutant-reset-proof-bad:
	@dir=$(RESET_DIR)_bad; rm -rf $$dir && mkdir -p $$dir && cp $(RESET_FILES) $$dir/ && \
	  sed -i 's#^\.\./\.\./rtl/##; s#^\.\./cells/##' $$dir/reset_proof.sby && \
	  $(PYTHON) tb/formal/reset_mutant.py --bad access_valid $$dir/mutant.sv && \
	  (cd $$dir && sby -f reset_proof.sby bank) > $$dir/proof.log 2>&1; \
	  grep -E 'summary|DONE' $$dir/proof.log; \
	  grep -q 'DONE (FAIL' $$dir/proof.log && grep -q 'failed assertion' $$dir/proof.log && \
	  echo "mutant-reset-proof-bad: the proof refuted the bad change"

# The clock gate cell's model against the enable that the lane, link, queue and
# arbiter proofs put in its place: with the enable and the data from registers on
# the core clock, the gated register holds the same value at every step. With the
# cell's clock pin inverted, as in the top's survivor 19, it takes that value at
# the falling edge of the write cycle and agrees again while the clock is high
# (early). The bad change, the inverted pin against the plain enable, must fail.
GATE_DIR := build/checks/gate
GATE_FILES := tb/cells/sg13g2_slgcp_1.sv tb/formal/gate_lemma.sv tb/formal/gate_proof.sby
.PHONY: gate-enable-proof gate-enable-proof-bad

gate-enable-proof:
	@status=0; for task in prove early; do \
	  dir=$(GATE_DIR)/$$task; rm -rf $$dir && mkdir -p $$dir && cp $(GATE_FILES) $$dir/ || exit 1; \
	  sed -i 's#^\.\./cells/##' $$dir/gate_proof.sby; \
	  (cd $$dir && timeout 300 sby -f gate_proof.sby $$task) > $$dir/proof.log 2>&1; \
	  grep -E 'summary: (successful|engine)|DONE' $$dir/proof.log; \
	  grep -q 'DONE (PASS' $$dir/proof.log || status=1; \
	done; exit $$status

gate-enable-proof-bad:
	@rm -rf $(GATE_DIR)_bad && mkdir -p $(GATE_DIR)_bad && cp $(GATE_FILES) $(GATE_DIR)_bad/
	@sed -i 's#^\.\./cells/##' $(GATE_DIR)_bad/gate_proof.sby
	@(cd $(GATE_DIR)_bad && timeout 300 sby -f gate_proof.sby bad) > $(GATE_DIR)_bad/proof.log 2>&1 || true
	@grep -E 'failed assertion|DONE' $(GATE_DIR)_bad/proof.log
	@grep -q 'DONE (FAIL' $(GATE_DIR)_bad/proof.log && grep -q 'failed assertion' $(GATE_DIR)_bad/proof.log && \
	  echo "gate-enable-proof-bad: the proof refuted the inverted clock"

# The rest of the top's survivor 19 after the queue proof: the arbiter gives a
# bank the same operations when one lane's queue head differs while it is not
# valid (head), and the bank gives the same outputs and memory writes when the
# address and data differ outside the operations that use them (bank). The bad
# changes let the head differ while valid, and let a clear or readout take the
# lane's address.
ENTRY_DIR := build/checks/entry
ENTRY_FILES := rtl/hpic_pkg.sv rtl/hpic_bank_arbiter.sv rtl/hpic_sram_2p_256x32.sv rtl/hpic_bank.sv \
  tb/formal/entry_miter.sv tb/formal/entry_proof.sby tb/formal/RM_IHPSG13_2P_256x32_c2_bm_bist.v
.PHONY: mutant-entry-proof mutant-entry-proof-bad

# $(call entry_run,TASK,DIR)
entry_run = rm -rf $(2) && mkdir -p $(2) && cp $(ENTRY_FILES) $(2)/ && \
  sed -i 's\#^\.\./\.\./rtl/\#\#' $(2)/entry_proof.sby && \
  (cd $(2) && timeout 300 sby -f entry_proof.sby $(1)) > $(2)/proof.log 2>&1

mutant-entry-proof:
	@status=0; for task in head prove; do \
	  $(call entry_run,$$task,$(ENTRY_DIR)/$$task); \
	  grep -E 'summary: (successful|engine)|DONE' $(ENTRY_DIR)/$$task/proof.log; \
	  grep -q 'DONE (PASS' $(ENTRY_DIR)/$$task/proof.log || status=1; \
	done; exit $$status

mutant-entry-proof-bad:
	@status=0; for task in head_bad bad; do \
	  $(call entry_run,$$task,$(ENTRY_DIR)/$$task); \
	  grep -E 'failed assertion|DONE' $(ENTRY_DIR)/$$task/proof.log; \
	  if grep -q 'DONE (FAIL' $(ENTRY_DIR)/$$task/proof.log && grep -q 'failed assertion' $(ENTRY_DIR)/$$task/proof.log; \
	  then echo "mutant-entry-proof-bad: the proof refuted '$$task'"; else status=1; fi; \
	done; exit $$status

# The partition's lane survivor 105, a step counter without its reset, against the
# RTL. The miter's two lanes, with the clock gates as enables, share every
# register but the step (tb/formal/lane_share.py), and each of the mutant's own
# registers must equal the shared one. The bad change, a take that keeps the old
# step, must fail.
LANE_DIR := build/checks/lane
LANE_FILES := rtl/hpic_pkg.sv rtl/hpic_coeff_pkg.sv tb/formal/lane_miter.sv tb/formal/lane_share.ys tb/formal/lane_proof.sby
.PHONY: mutant-lane-proof mutant-lane-proof-bad

# $(call lane_check,DIR,MUTANT OPTIONS,TASK)
define lane_check
rm -rf $(1) && mkdir -p $(1) && cp $(LANE_FILES) $(1)/
$(PYTHON) tb/formal/gate_enable.py $(1) rtl/hpic_lane.sv rtl/hpic_bank_queue.sv
$(PYTHON) tb/formal/lane_mutant.py $(2) $(1)/hpic_lane.sv $(1)/hpic_lane_mutant.sv
cd $(1) && yosys -q -l share.log lane_share.ys
$(PYTHON) tb/formal/lane_share.py $(1)/lane_miter.json $(1)/lane_shared.json
@(cd $(1) && timeout 600 sby -f lane_proof.sby $(3)) > $(1)/proof.log 2>&1 || true
@grep -E 'summary: (successful|engine|  failed)|DONE' $(1)/proof.log
endef

mutant-lane-proof:
	$(call lane_check,$(LANE_DIR),,prove)
	@grep -q 'DONE (PASS' $(LANE_DIR)/proof.log

mutant-lane-proof-bad:
	$(call lane_check,$(LANE_DIR)_bad,--bad,bad)
	@grep -q 'DONE (FAIL' $(LANE_DIR)_bad/proof.log && grep -q 'failed assertion' $(LANE_DIR)_bad/proof.log && \
	  echo "mutant-lane-proof-bad: the proof refuted the bad change"

# The partition's arbiter survivor 97, a lane grant during the clear, against the
# RTL: both arbiters serve one link and three lanes, with the clock gates as
# enables. The bad change, a grant over the readout's request, must fail, and so
# must the survivor itself when jobs come without a credit.
ARBITER_DIR := build/checks/arbiter
ARBITER_FILES := rtl/hpic_pkg.sv rtl/hpic_coeff_pkg.sv tb/formal/arbiter_miter.sv tb/formal/arbiter_proof.sby
ARBITER_GATED := rtl/hpic_lane.sv rtl/hpic_bank_queue.sv rtl/hpic_part_link.sv
.PHONY: mutant-arbiter-proof mutant-arbiter-proof-bad

mutant-arbiter-proof:
	@rm -rf $(ARBITER_DIR) && mkdir -p $(ARBITER_DIR)
	@cp $(ARBITER_FILES) $(ARBITER_DIR)/
	$(PYTHON) tb/formal/gate_enable.py $(ARBITER_DIR) $(ARBITER_GATED)
	$(PYTHON) tb/formal/arbiter_mutant.py 97 $(ARBITER_DIR)
	@status=0; (cd $(ARBITER_DIR) && timeout 600 sby -f arbiter_proof.sby prove) > $(ARBITER_DIR)/proof.log 2>&1 || status=$$?; \
	  grep -E 'summary: (successful|engine)|DONE' $(ARBITER_DIR)/proof.log; \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(ARBITER_DIR)/proof.log

mutant-arbiter-proof-bad:
	@status=0; for pair in bad:bad 97:free; do \
	  change=$${pair%%:*}; task=$${pair##*:}; dir=$(ARBITER_DIR)_$$task; \
	  rm -rf $$dir && mkdir -p $$dir && cp $(ARBITER_FILES) $$dir/ || exit 1; \
	  $(PYTHON) tb/formal/gate_enable.py $$dir $(ARBITER_GATED) || exit 1; \
	  $(PYTHON) tb/formal/arbiter_mutant.py $$change $$([ $$task = bad ] && echo --short-clear) $$dir || exit 1; \
	  echo "mutant-arbiter-proof-bad: refuting '$$task'"; \
	  (cd $$dir && timeout 600 sby -f arbiter_proof.sby $$task) > $$dir/proof.log 2>&1; \
	  grep -E 'failed assertion|DONE' $$dir/proof.log; \
	  if grep -q 'DONE (FAIL' $$dir/proof.log && grep -q 'failed assertion' $$dir/proof.log; \
	  then echo "mutant-arbiter-proof-bad: the proof refuted '$$task'"; else status=1; fi; \
	done; exit $$status

# Hand-off views of both final layouts: GDS, netlist, LEF, Liberty and SPEF at
# each corner, and each mode's constraints with the budgets' reference pin
# resolved. views-build writes them to build/views; views also copies the LEF,
# Liberty and constraints to views/, which is committed; the partition's LEF,
# which keeps every shape so that the top can route between its TopMetal1
# straps, is 19 MB and stays in build/views. Both read the final
# layouts as they stand in build/ and never rebuild them.
VIEWS_DIR := build/views
VIEW_MODES := func shift
VIEW_LEVELS := $(PART) $(TOP)
view_final = $(if $(filter $(PART),$(1)),$(PART_FINAL),$(TOP_FINAL))
view_part_lib = $(VIEWS_DIR)/$(PART)/$(PART)_$(1).lib
view_extra_libs = $(if $(filter $(TOP),$(1)),$(foreach corner,$(2),EXTRA_LIBS_$(corner)=$(call view_part_lib,$(corner))))
view_extra_inputs = $(if $(filter $(TOP),$(1)),$(foreach corner,$(2),$(call view_part_lib,$(corner))))
view_env = DESIGN=$(1) SETTINGS=flow/settings/$(1).tcl SDC_FILE=/dev/null REPORTS=$(VIEWS_DIR)/$(1)/reports \
  THREADS=$(THREADS) DB_IN=$(call view_final,$(1)).odb VIEWS_OUT=$(VIEWS_DIR)/$(1)
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# Drop the driving cells from a copy of the constraints for the timing views,
# so that no arc of a view counts a driver's delay
$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

# $(call view_corner,LEVEL,CORNER): parasitics, Liberty, and from the slow session the LEF
define view_corner
.PHONY: views-$(1)-$(2)
views-$(1)-$(2): $(VIEWS_DIR)/constraints/$(1).func.sdc $(VIEWS_DIR)/constraints/$(1).sdc views-$(1)-layout \
  $(if $(filter $(TOP),$(1)),views-$(PART)-$(2))
	$$(call stage,$(VIEWS_DIR)/$(1)/$(1)_$(2).lib,flow/common.tcl flow/views.tcl flow/settings/$(1).tcl \
	  $(VIEWS_DIR)/constraints/$(1).func.sdc $(VIEWS_DIR)/constraints/$(1).sdc $(SIGNOFF_SDC_DIR)/sdc.tcl \
	  $(call view_final,$(1)).odb $(call view_extra_inputs,$(1),$(2)),\
	  $(call view_env,$(1)) CORNER=$(2) SDC_SCAN_EXCEPTIONS=0 $(call view_extra_libs,$(1),$(2)) \
	  VIEWS_SDC=$(VIEWS_DIR)/constraints/$(1).func.sdc \
	  $$(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/$(1)/logs/views_$(2).log) && \
	  $$(log_check) layout $(VIEWS_DIR)/$(1)/logs/views_$(2).log)
endef

# $(call view_mode,LEVEL,MODE): constraints, resolved with the slow and fast corners loaded
define view_mode
.PHONY: views-$(1)-$(2)
views-$(1)-$(2): views-$(1)-layout $(if $(filter $(TOP),$(1)),$(foreach corner,$(REPAIR_CORNERS),views-$(PART)-$(corner)))
	$$(call stage,$(VIEWS_DIR)/$(1)/$(1).$(2).sdc,flow/common.tcl flow/views.tcl flow/settings/$(1).tcl \
	  constraints/$(1).$(2).sdc constraints/$(1).sdc $(SIGNOFF_SDC_DIR)/sdc.tcl \
	  $(call view_final,$(1)).odb $(call view_extra_inputs,$(1),$(REPAIR_CORNERS)),\
	  $(call view_env,$(1)) CORNERS="$(REPAIR_CORNERS)" $(call view_extra_libs,$(1),$(REPAIR_CORNERS)) \
	  MODE=$(2) VIEWS_SDC=constraints/$(1).$(2).sdc \
	  $$(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/$(1)/logs/views_$(2).log) && \
	  $$(log_check) layout $(VIEWS_DIR)/$(1)/logs/views_$(2).log)
endef

$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(CORNERS),$(eval $(call view_corner,$(level),$(corner)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(level),$(mode)))))

.PHONY: views views-build $(foreach level,$(VIEW_LEVELS),views-$(level) views-$(level)-layout)

# Stop when a final layout is missing, rather than build it here
$(foreach level,$(VIEW_LEVELS),views-$(level)-layout):
	@for file in $(foreach kind,odb gds v,$(call view_final,$(patsubst views-%-layout,%,$@)).$(kind)); do \
	  test -f $$file || { echo "views: $$file is missing; build the final layouts first"; exit 1; }; \
	done

$(foreach level,$(VIEW_LEVELS),views-$(level)): views-%: $(foreach view,$(CORNERS) $(VIEW_MODES),views-%-$(view))
	@$(call copy_changed,$(call view_final,$*).gds,$(VIEWS_DIR)/$*/$*.gds)
	@$(call copy_changed,$(call view_final,$*).v,$(VIEWS_DIR)/$*/$*.v)

views-build: $(foreach level,$(VIEW_LEVELS),views-$(level))
	@echo "views: built in $(VIEWS_DIR)"

views: views-build
	@$(foreach level,$(VIEW_LEVELS),mkdir -p views/$(level) && \
	  $(foreach file,$(if $(filter $(TOP),$(level)),$(level).lef) $(foreach corner,$(CORNERS),$(level)_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$(level).$(mode).sdc),\
	    $(call copy_changed,$(VIEWS_DIR)/$(level)/$(file),views/$(level)/$(file)) &&)) true
	@echo "views: LEF, Liberty and constraints copied to views/"

# Each level's Liberty against the timing of its own routed layout
.PHONY: liberty-check liberty-check-bad
liberty-check: views-build
	@mkdir -p build/liberty_check
	$(PYTHON) scripts/liberty_check.py 2>&1 | tee build/liberty_check/check.log

# The check must pass an excerpt of the partition's fast view and fail the same
# excerpt with one arc edited, against a recorded excerpt of the layout's timing
liberty-check-bad:
	$(PYTHON) tests/cases/liberty_bad/run_bad.py

# The top on the partition's views against flat timing, at every pin of every
# instance, in both modes at each corner. It reads the views in build/hpic_part
# and the sign-off runs of both levels, and rebuilds none of them.
.PHONY: view-check view-check-bad
view-check:
	@mkdir -p build/view_check
	$(PYTHON) scripts/view_check.py --threads $(THREADS) 2>&1 | tee build/view_check.log

# The check must fail on a view with one pin's arcs 0.5 ns faster, a missing
# pin, an unfinished or crashed session and an unreadable slack (run after make
# view-check, whose func slow sessions the cases reuse)
view-check-bad:
	$(PYTHON) tests/cases/view_bad/run_bad.py

# Continuous integration
.PHONY: ci-part-place ci-part-equivalence ci-part-early ci-floorplan-check tool-versions

ci-part-place: place-part

ci-part-equivalence: equivalence-part

ci-part-early: place-part
	signoff run signoff/$(PART).toml --early $(PART_PLACE).def

ci-floorplan-check: check-floorplan-part check-floorplan-top

# The test command: model, testbench, mutants and coverage, the partition through placement, equivalence,
# early sign-off of both levels, the floorplan check of both placed levels, the bad inputs of the own checks,
# the top's budget bounds against the budget table, the four-state run, the bench's sample timing rule on
# its bad inputs, the readout margin at the smallest leads and the reset-domain crossings of the synthesized top
.PHONY: ci ci-model ci-function ci-top-early ci-scan-func

ci-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/generate.py --check

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage
	signoff run signoff/$(PART).toml --only lock,design,bench,coverage

ci-top-early: synth-top
	signoff run signoff/$(TOP).toml --early $(TOP_NETLIST)

# The functional-mode scan exceptions on the placed partition, whose chains are stitched, and on
# the synthesized top, whose partitions' scan outputs are wired to its ports
ci-scan-func: place-part synth-top
	$(MAKE) scan-func-check SCAN_FUNC_NETLIST=$(PART_PLACE).v SCAN_FUNC_TOP_NETLIST=$(TOP_NETLIST)
	$(MAKE) scan-func-check-bad SCAN_FUNC_NETLIST=$(PART_PLACE).v SCAN_FUNC_TOP_NETLIST=$(TOP_NETLIST)

ci: ci-model ci-function ci-part-place ci-part-equivalence ci-part-early ci-top-early ci-floorplan-check check-floorplan-bad check-floorplan-top-bad targets-check-bad antenna-strict-bad liberty-check-bad clock-slew-bad ci-scan-func budget-bounds budget-bounds-bad xcheck bench-timing-bad bench-margin reset-crossing-bad reset-crossing
	@echo "ci: every step passed"

.PHONY: FORCE
FORCE:
