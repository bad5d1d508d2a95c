# Top ECO

set ::clock_tree_built 1
source [file dirname [info script]]/../common.tcl
file delete [report_file eco.txt] [report_file eco_cells.txt] [report_file eco_drc.rpt]
set spef $::env(STAGE_OUT).spef

# Time the routed wires at both corners against the inputs' further hold
# margin. The final stage reports against the constraints as sign-off reads them.
eco_note "further hold margin on the clocked inputs: $port_hold_margin ns"
set ::env(SDC_PORT_HOLD_MARGIN) $port_hold_margin
read_constraints
set_propagated_clock [all_clocks]
extract_corner_parasitics $spef
report_stage_timing eco_before
set misses_before [count_misses $eco_setup_margin $eco_hold_margin]
eco_note "misses before: [misses_text $misses_before]"

set changes [dict create added {} resized {} moved {} reconnected {} removed {}]
set rerouted {}
set markers 0
if {[total_misses $misses_before] > 0} {
  set cells_before [cell_snapshot]

  # Take out the fill, so that new and larger cells find room
  remove_fillers

  # Repair slew and load, then setup, then hold, by sizing and buffering
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin

  # Size up each clock driver whose sinks see more slew than the bound, in steps
  # of the tree's own buffer sizes, so that the typical corner's limit holds too
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $eco_clock_sink_slew} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    foreach size $eco_clock_driver_sizes {
      if {[get_property $pin slew_max] <= $eco_clock_sink_slew} {
        break
      }
      replace_cell $driver $size
      eco_note "clock driver [get_full_name $driver] of [get_full_name $pin] now $size, sink slew [format %.3f [get_property $pin slew_max]] ns"
    }
  }

  # Legalize only the cells that the repairs added, resized or moved
  set changes [cell_changes $cells_before [cell_snapshot]]
  write_cell_changes $changes $cells_before
  set changed [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
  set locked [lock_cells_except $changed]
  detailed_placement
  unlock_cells $locked

  # Route the nets of every changed cell again, from their pins
  set rerouted [changed_nets $changes $cells_before]
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set markers [route_until_clean [report_file eco_drc.rpt] $eco_route_passes]

  # Repair what the new wires break of the antenna rules
  if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    set markers [route_until_clean [report_file eco_drc.rpt] $eco_route_passes]
  }

  # Stop on markers that the router could not clear, with the layout saved to look at
  if {$markers > 0} {
    save_stage
    error "the ECO left $markers router markers, see [report_file eco_drc.rpt]"
  }

  # Fill the rows again
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name [report_file eco_legality.rpt]
  check_antennas -report_file [report_file eco_antenna.rpt]

  # Time the new wires
  extract_corner_parasitics $spef
}
report_stage_timing eco
report_placement_figures eco
set misses_after [count_misses $eco_setup_margin $eco_hold_margin]

# Record what changed and the slack after
foreach kind {added resized moved reconnected removed} {
  eco_note "cells $kind: [llength [dict get $changes $kind]]"
}
eco_note "nets rerouted: [llength $rerouted]"
if {[llength $rerouted] > 0} {
  eco_note "router markers: $markers"
}
eco_note "misses after: [misses_text $misses_after]"
foreach name [env_list CORNERS] {
  eco_note [format "slack after at %s: setup %.3f ns, hold %.3f ns" $name \
    [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name]]
}

# Check the spare cells
source [file dirname [info script]]/../spare_check.tcl

save_stage

# Fail on a layout that changed though nothing missed
set unchanged [same_file_content $::env(STAGE_OUT).def [file rootname $::env(DB_IN)].def]
if {[total_misses $misses_before] == 0} {
  if {!$unchanged} {
    error "nothing missed, but the layout differs from [file rootname $::env(DB_IN)].def"
  }
  eco_note "nothing missed: the layout equals the input's"
} else {
  eco_note "layout changed: [expr {$unchanged ? "no" : "yes"}]"
}
