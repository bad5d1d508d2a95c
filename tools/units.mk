# Cell counts by unit

# Kept apart from tools.mk, which the flow's stages take as an input, so that
# adding it rebuilds nothing. SYNTH_UNITS_REPORT names the report.
# $(call synth_units_run,LOG)
synth_units_run = $(SYNTH_EXE) tools/synth_units.tcl > $(1) 2>&1
