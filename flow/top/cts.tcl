# Top clock tree

source [file dirname [info script]]/../common.tcl

# Build the trees within the cells' fanout limit of 8, with skew bounded so that
# the tree does not spend it on data paths, and repeaters along the trunk. The
# top's registers and memories are balanced to the partitions' clock arrival,
# which their timing views give.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance \
  -buf_list $clock_tree_cells -sink_clustering_buffer $clock_leaf_cell \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file [report_file cts_tree.rpt]

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree, with the inputs' further hold margin for the repairs
set ::clock_tree_built 1
set ::env(SDC_PORT_HOLD_MARGIN) $port_hold_margin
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

# Report timing and the tree against the constraints as sign-off reads them
unset ::env(SDC_PORT_HOLD_MARGIN)
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts
report_clock_figures cts
report_clock_latency -include_internal_latency -digits 3 > [report_file cts_clock_internal.rpt]
report_placement_figures cts

# Check the spare cells
source [file dirname [info script]]/../spare_check.tcl

save_stage
