# Top routing

set ::clock_tree_built 1
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

# Repair against the inputs' further hold margin
set ::env(SDC_PORT_HOLD_MARGIN) $port_hold_margin
read_constraints
set_propagated_clock [all_clocks]

# Protect the partitions' pins with diodes
source [file dirname [info script]]/block_antennas.tcl

# Keep capacity back on the lower layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and judge congestion and timing before detailed routing
global_route -congestion_report_file [report_file groute_congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing groute
report_clock_figures groute

# Repair setup and hold on the global routes, then route the moved cells again
global_route -start_incremental
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing groute_repair

# Repair antennas on the global routes with diodes, keeping a margin below the ratios
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file [report_file groute_antenna.rpt]

# Route in detail
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1

# Repair hold on the extracted wires only where it misses a small margin, and
# route the changed nets again. Padding every end up to the placement margin
# here reroutes hundreds of nets.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing droute
if {[sta::worst_slack -min] < $routed_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [report_file route_drc.rpt] -verbose 1
}

# Repair what the detailed routes still break of the antenna rules, with diodes
# or bridges, and route the changed nets again
if {[check_antennas] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc [report_file route_drc.rpt] -verbose 1
}

# Fill the rows with plain fill cells, since decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file route_legality.rpt]
check_antennas -report_file [report_file route_antenna.rpt]

# Report timing on the extracted wires, against the constraints as sign-off reads them
unset ::env(SDC_PORT_HOLD_MARGIN)
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing route
report_clock_figures route
report_placement_figures route

# Check the spare cells
source [file dirname [info script]]/../spare_check.tcl

save_stage
