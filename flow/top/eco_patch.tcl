# Top functional ECO

set ::clock_tree_built 1
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
foreach name {eco.txt eco_cells.txt eco_drc.rpt eco_removed.txt eco_nets.txt timing.txt} {
  file delete [report_file $name]
}
set_propagated_clock [all_clocks]
set scan_master [$db findMaster $scan_flop]
set max_fanout 8

# Database form of a name: bus brackets escaped, as the netlist reader stores them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

# Net behind a port's input buffer, else the port's own net
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
  }] {sg13g2_antenna}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [lindex $loads 0 1]]} {
    set buffer [[ord::get_db_block] findInst [lindex $loads 0 0]]
    return [[$buffer findITerm X] getNet]
  }
  return $net
}

# Net of an old cell's output pin, made when the pin is unused
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name "eco13_[string map {/ _} $inst_name]_$pin"]]
    $iterm connect $net
  }
  return $net
}

proc patch_net {reference} {
  lassign $reference kind first second
  switch -- $kind {
    new {
      set net [[ord::get_db_block] findNet [db_name $first]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [db_name $first]]
      }
      return $net
    }
    port { return [port_net $first] }
    pin { return [pin_net $first $second] }
    default { error "eco: unknown net reference $reference" }
  }
}

proc connect_pins {inst connections} {
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [patch_net $reference]
  }
}

# Patch commands
set new_cells {}
set new_registers {}
set riders [dict create]
set endpoint_nets {}

proc eco_cell {name master connections} {
  global new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  connect_pins $inst $connections
  lappend new_cells $inst
}

# New registers become scan flops, since every register of the top is on a chain
proc eco_register {name master connections pins} {
  global new_cells new_registers riders scan_master
  if {$master ne "sg13g2_dfrbp_1"} {
    error "eco: register $name is $master, which has no scan flop here"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $scan_master [db_name $name]]
  connect_pins $inst $connections
  dict set riders [$inst getName] $pins
  lappend new_cells $inst
  lappend new_registers $inst
}

# A partition input keeps the diode that stands beside its pin
proc eco_endpoint {name pin reference} {
  global endpoint_nets
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no endpoint cell $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [patch_net $reference]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} {
    return
  }
  lappend endpoint_nets [$old getName]
  if {![[$inst getMaster] isBlock]} {
    return
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach other [$old getITerms] {
    set diode [$other getInst]
    if {![string match sg13g2_antenna* [[$diode getMaster] getName]]} {
      continue
    }
    lassign [$diode getLocation] dx dy
    set span [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $span < [lindex $nearest 0]} {
      set nearest [list $span $other]
    }
  }
  if {$nearest eq ""} {
    error "eco: no diode beside $name/$pin"
  }
  [lindex $nearest 1] disconnect
  [lindex $nearest 1] connect $net
}

# Clock of every old register, for the chains
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -edge_triggered -cells] {
    dict set clock_of [[$block findInst [get_full_name $cell]] getName] [get_name $clock]
  }
}
set clock_sibling [dict create]

# Take out the fill, and open the global routes for the change
remove_fillers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set cells_before [cell_snapshot]

# Apply the patch
source $::env(ECO_PATCH)
eco_note "patch: [llength $new_cells] cells created, [llength $new_registers] of them registers, [llength $endpoint_nets] endpoints reconnected"

# Remove the logic that the reconnected endpoints left without a load; antenna
# diodes do not count as loads
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set removed_nets {}
set pending $endpoint_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [net_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|dll|dlh|s?lgcp|sighold)} [$master getName]]} {
    # a register output that only the removed logic read is left unconnected
    if {![$master isBlock] && [llength [$net getITerms]] == 1} {
      lappend removed_nets [$net getName]
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
    continue
  }
  if {[llength [lsearch -all [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 1]] != 1} {
    continue
  }

  # the driver and the diodes on its net go, then its inputs are looked at
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend inputs [$input getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}
set handle [open [report_file eco_removed.txt] w]
foreach item $removed {
  puts $handle [join $item " "]
}
close $handle
eco_note "dead logic removed: [llength $removed] cells"
eco_note "register outputs left unconnected: [llength $removed_nets] ([join $removed_nets {, }])"

# Place each new cell where its connections pull it, then let the legalizer
# find it a free site with every old cell locked
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return ""
  }
  return [lrange [$inst getLocation] 0 1]
}

proc pull_cells {cells passes} {
  global placed
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || [[[$other getInst] getMaster] isBlock]} {
            continue
          }
          set point [pin_point $other]
          if {$point ne ""} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}

set placed [dict create]
pull_cells $new_cells 4
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] has no placed connection to take a place from"
  }
}

# Clock and reset of each new register from the nearest old register that
# shares them in the new netlist, on a net with room under the fanout limit
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach inst $new_registers {
  dict for {pin names} [dict get $riders [$inst getName]] {
    set choices {}
    foreach name $names {
      set other [$block findInst $name]
      if {$other eq "NULL"} {
        error "eco: no register $name to share $pin with"
      }
      lappend choices [list [distance $inst $other] $name $other]
    }
    set chosen ""
    foreach choice [lsort -integer -index 0 [lsort -index 1 $choices]] {
      set net [[[lindex $choice 2] findITerm $pin] getNet]
      if {[net_loads $net] < $max_fanout} {
        set chosen [lindex $choice 2]
        break
      }
    }
    if {$chosen eq ""} {
      error "eco: no net with room for [$inst getName]/$pin"
    }
    [$inst findITerm $pin] connect [[$chosen findITerm $pin] getNet]

    # stand beside the register whose clock leaf it shares, so that the
    # leaf's new wire stays short
    if {$pin eq "CLK"} {
      dict set clock_sibling [$inst getName] [$chosen getName]
      $inst setLocation {*}[lrange [$chosen getLocation] 0 1]
    }
    eco_note "[$inst getName]/$pin shares [[[$chosen findITerm $pin] getNet] getName] with [$chosen getName]"
  }
}

# Pull the new logic toward the registers' new places
set logic {}
foreach inst $new_cells {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend logic $inst
  }
}
pull_cells $logic 4

# Legalize the new cells only
set names [lmap inst $new_cells {$inst getName}]
set locked [lock_cells_except $names]
detailed_placement
unlock_cells $locked
set moved 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lrange [lindex $state 1] 0 1] ne [lrange [$inst getLocation] 0 1]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: legalization moved $moved old cells"
}

# Put the new registers on the chain of their clock, ahead of the nearest
# chained register that no synchronizer stage feeds
set chains [dict create]
foreach inst $new_registers {
  set sibling [dict get $clock_sibling [$inst getName]]
  if {![dict exists $clock_of $sibling]} {
    error "eco: [$inst getName] shares its clock with $sibling, which no clock reaches"
  }
  dict lappend chains [dict get $clock_of $sibling] $inst
}
dict for {clock insts} $chains {
  set best ""
  dict for {name name_clock} $clock_of {
    if {$name_clock ne $clock || [string match *sync* $name]} {
      continue
    }
    set other [$block findInst $name]
    if {[$other getMaster] ne $scan_master || [lsearch -exact $new_registers $other] >= 0} {
      continue
    }
    set scan_net [[$other findITerm SCD] getNet]
    if {$scan_net eq "NULL" || $scan_net eq [[$other findITerm D] getNet]} {
      continue
    }
    set driver_sync 0
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal] && [string match *sync* [[$iterm getInst] getName]]} {
        set driver_sync 1
      }
    }
    if {$driver_sync} {
      continue
    }
    set span [distance [lindex $insts 0] $other]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $other]
    }
  }
  if {$best eq ""} {
    error "eco: no chained register on $clock to join"
  }
  set next [lindex $best 1]
  set previous [[$next findITerm SCD] getNet]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    set previous [pin_net [$inst getName] Q]
  }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $previous
  eco_note "scan: [llength $insts] registers on the $clock chain ahead of [$next getName]"
}

# Route the nets of every added, removed and reconnected cell again, and
# return their names
proc route_changes {before} {
  global eco_route_passes antenna_cell antenna_margin
  set changes [cell_changes $before [cell_snapshot]]
  set nets [changed_nets $changes $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set markers [route_until_clean [report_file eco_drc.rpt] $eco_route_passes]
  if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    set markers [route_until_clean [report_file eco_drc.rpt] $eco_route_passes]
  }
  if {$markers > 0} {
    save_stage
    error "the ECO left $markers router markers, see [report_file eco_drc.rpt]"
  }
  return [lmap net $nets {$net getName}]
}
set rerouted [route_changes $cells_before]

# Time the new wires as the top's ECO stage does, and repair what the patch
# broke with every old cell held, so that only new cells and buffers change
eco_note "further hold margin on the clocked inputs: $port_hold_margin ns"
set ::env(SDC_PORT_HOLD_MARGIN) $port_hold_margin
read_constraints
set_propagated_clock [all_clocks]
set spef $::env(STAGE_OUT).spef
extract_corner_parasitics $spef
report_stage_timing patch_before
set misses [count_misses $eco_setup_margin $eco_hold_margin]
eco_note "misses after the patch: [misses_text $misses]"
if {[total_misses $misses] > 0} {
  set held {}
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set repair_before [cell_snapshot]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set repair_changes [cell_changes $repair_before [cell_snapshot]]
  set changed [concat [dict get $repair_changes added] [dict get $repair_changes resized] [dict get $repair_changes moved]]
  set locked [lock_cells_except $changed]
  detailed_placement
  unlock_cells $locked
  set rerouted [lsort -unique [concat $rerouted [route_changes $repair_before]]]
  extract_corner_parasitics $spef
  set misses [count_misses $eco_setup_margin $eco_hold_margin]
  eco_note "misses after the repair: [misses_text $misses]"
}
report_stage_timing patch

# Fill the rows again and check the result
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file eco_legality.rpt]
check_antennas -report_file [report_file eco_antenna.rpt]

set changes [cell_changes $cells_before [cell_snapshot]]
write_cell_changes $changes $cells_before
foreach kind {added resized moved reconnected removed} {
  eco_note "cells $kind: [llength [dict get $changes $kind]]"
}
eco_note "nets rerouted: [llength $rerouted]"
set handle [open [report_file eco_nets.txt] w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle
foreach name [env_list CORNERS] {
  eco_note [format "slack after at %s: setup %.3f ns, hold %.3f ns" $name \
    [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name]]
}
if {[llength [dict get $changes moved]] > 0 || [llength [dict get $changes resized]] > 0} {
  set old_changed 0
  foreach name [concat [dict get $changes moved] [dict get $changes resized]] {
    if {[dict exists $cells_before $name]} {
      incr old_changed
    }
  }
  if {$old_changed > 0} {
    save_stage
    error "the ECO moved or resized $old_changed old cells"
  }
}
save_stage
