# Partition clock tree

source [file dirname [info script]]/../common.tcl

# Build the tree within the cells' fanout limit of 8, with skew bounded so that
# the tree does not spend it on data paths, and repeaters along the long runs;
# balance it on wires estimated as the extraction rules give them
forecast_extraction
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance -buf_list $clock_tree_cells \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file [report_file cts_tree.rpt]

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners; the SRAMs' inputs need the extra
# hold margin, since their clock pins sit early on the tree
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize what the repairs added
detailed_placement
check_placement -verbose -report_file_name [report_file cts_legality.rpt]

# Report timing and the tree
estimate_parasitics -placement
report_stage_timing cts
report_clock_figures cts
report_placement_figures cts

# Check the spare cells
source [file dirname [info script]]/../spare_check.tcl

save_stage
