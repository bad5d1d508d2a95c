# Partition budget trial on a routed top

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/top/settings.tcl
set spef [report_file trial.spef]

# Print the worst slack through each credit pin
proc credit_slack {label} {
  foreach pin [get_pins {u_part*/job_credit[*]}] {
    set paths [find_timing_paths -through $pin -to [get_clocks clk] -path_delay max]
    if {[llength $paths] == 0} {
      error "trial: no timed path through [get_full_name $pin]"
    }
    puts [format "trial %s: %s slack %.3f ns" $label [get_full_name $pin] [get_property [lindex $paths 0] slack]]
  }
}

# Time the routed wires against the constraints as sign-off reads them
read_constraints
set_propagated_clock [all_clocks]
extract_corner_parasitics $spef
credit_slack signoff

# Time them again with the partition budgets that the flow's repairs read
set ::env(SDC_PORT_HOLD_MARGIN) $port_hold_margin
read_constraints
set_propagated_clock [all_clocks]
read_corner_parasitics $spef
credit_slack budgets
report_stage_timing trial_before

# Repair setup as the ECO stage does, without legalization or routing
remove_fillers
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
credit_slack repaired
report_stage_timing trial_after
write_verilog [report_file trial.v]
