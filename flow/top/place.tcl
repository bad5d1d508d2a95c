# Top placement

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Spread the cells once, then stitch the chains by location
global_placement -density $placement_density
source [file dirname [info script]]/scan_stitch.tcl

# Add the spare cell groups, after the chains are stitched so that their flops stay off them
source [file dirname [info script]]/../spare_cells.tcl

# Put the revision register's ties side by side
source [file dirname [info script]]/revision_ties.tcl

# Buffer the ports and repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup on the placed wires before the tree is built
repair_timing -setup

# Legalize and check
detailed_placement
check_placement -verbose -report_file_name [report_file place_legality.rpt]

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
