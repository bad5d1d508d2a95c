# Partition placement

source [file dirname [info script]]/../common.tcl

# Spread the cells, timing driven, with the tree still to come
global_placement -timing_driven -density $placement_density
report_placement_figures global

source [file dirname [info script]]/scan_stitch.tcl

# Add the spare cell groups, after the chains are stitched so that their flops stay off them
source [file dirname [info script]]/../spare_cells.tcl

# Buffer every port, the scan inputs too, so that no port net meets logic
# directly whatever its budget leaves to hold repair; then repair slew, load
# and fanout, which also buffers the scan links and scan_en
estimate_parasitics -placement
buffer_ports
repair_design
source [file dirname [info script]]/scan_enable_tree.tcl

# Legalize, and fail on any overlap with the macros or their halos
detailed_placement
check_placement -verbose -report_file_name [report_file place_legality.rpt]
optimize_mirroring

# Report timing at the slow corner
estimate_parasitics -placement
report_stage_timing place
report_placement_figures detailed

# Fail on a supply pin of any cell or macro that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file place_grid_$net.rpt]
}

# Check the spare cells as legalized
source [file dirname [info script]]/../spare_check.tcl

save_stage
