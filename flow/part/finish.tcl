# Partition final views

set ::clock_tree_built 1
source [file dirname [info script]]/../common.tcl
set_propagated_clock [all_clocks]

# Check the routed design once more
check_placement -verbose -report_file_name [report_file final_legality.rpt]
check_antennas -report_file [report_file final_antenna.rpt]
detailed_route -check_only -output_drc [report_file final_drc.rpt]

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing final
report_clock_figures final
report_placement_figures final

# Check the spare cells
source [file dirname [info script]]/../spare_check.tcl

# Write the final database, DEF, netlist, constraints as read and parasitics
save_stage
write_sdc $::env(STAGE_OUT).sdc
write_spef $::env(STAGE_OUT).spef
