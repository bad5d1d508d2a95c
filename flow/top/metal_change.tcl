# Top metal revision

set ::clock_tree_built 1
source [file dirname [info script]]/../common.tcl
set block [ord::get_db_block]
foreach name {eco.txt metal_nets.txt metal_drc.rpt timing.txt} {
  file delete [report_file $name]
}
set_propagated_clock [all_clocks]

# Every instance, fill included, as master, place and orientation
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Shapes of every routed net's wire, each as its layer or via and its box
proc wire_shapes {} {
  set shapes [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set items {}
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend items [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    dict set shapes [$net getName] [lsort $items]
  }
  return $shapes
}

# Shapes of every supply net's special wires, as wire_shapes gives them
proc supply_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set items {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set name [$via getName]
        } else {
          set name [[$box getTechLayer] getName]
        }
        lappend items [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$net getName] [lsort $items]
  }
  return $shapes
}

# Box round a list of shapes, empty for none
proc shapes_box {items} {
  if {[llength $items] == 0} {
    return {}
  }
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach item $items {
    lassign $item name left bottom right top
    set x1 [expr {min($x1, $left)}]
    set y1 [expr {min($y1, $bottom)}]
    set x2 [expr {max($x2, $right)}]
    set y2 [expr {max($y2, $top)}]
  }
  return [list $x1 $y1 $x2 $y2]
}

# Shapes of one list that the other lacks
proc shapes_missing {items others} {
  set have [dict create]
  foreach item $others {
    dict set have $item 1
  }
  set missing {}
  foreach item $items {
    if {![dict exists $have $item]} {
      lappend missing $item
    }
  }
  return $missing
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: [$inst getName] has no output pin"
}

# Loads of a tie's output net, ports included
proc tie_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# Time the start on its extracted wires
set spef $::env(STAGE_OUT).spef
extract_corner_parasitics [file rootname $spef]_start.spef
report_stage_timing metal_before
foreach name [env_list CORNERS] {
  eco_note [format "slack before at %s: setup %.3f ns, hold %.3f ns" $name \
    [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name]]
}
set antennas_before [check_antennas]

# Take the cells and wires as they stand
set instances_before [instance_states]
set cells_before [cell_snapshot]
set wires_before [wire_shapes]
set supplies_before [supply_shapes]

# Check the revision asked for against the register's bits
set revision $::env(METAL_REVISION)
if {![string is integer -strict $revision] || $revision < 0 || $revision >= (1 << $revision_bits)} {
  error "metal: revision '$revision' does not fit in $revision_bits bits"
}
set pairs [revision_pairs]
if {[dict size $pairs] != $revision_bits} {
  error "metal: [dict size $pairs] tie pairs match $revision_tie_pattern, the register has $revision_bits bits"
}
eco_note "metal revision asked for: $revision"

# Open the global routes for the change
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Move each bit whose value differs to its other tie. The ties swap their
# output nets, so the tie that no longer drives keeps an open net as before.
set touched {}
set moved_ties {}
dict for {bit pair} $pairs {
  if {![regexp {g_bit\\?\[(\d+)\\?\]$} $bit -> index]} {
    error "metal: no bit index in $bit"
  }
  set want [expr {($revision >> $index) & 1 ? "high" : "low"}]
  set other [expr {$want eq "high" ? "low" : "high"}]
  set to [dict get $pair $want]
  set from [dict get $pair $other]
  set to_pin [tie_output $to]
  set from_pin [tie_output $from]
  if {[tie_loads $to_pin] > 0 && [tie_loads $from_pin] == 0} {
    eco_note "bit $index: already on its $want tie"
    continue
  }
  if {[tie_loads $from_pin] == 0 || [tie_loads $to_pin] > 0} {
    error "metal: bit $index is driven by neither or both of its ties"
  }
  set bit_net [$from_pin getNet]
  set open_net [$to_pin getNet]

  # the ties are held against the repairs, so release them for the change only
  foreach inst [list $from $to] {
    $inst setDoNotTouch 0
  }
  $from_pin disconnect
  if {$open_net ne "NULL"} {
    $to_pin disconnect
    $from_pin connect $open_net
  }
  $to_pin connect $bit_net
  foreach inst [list $from $to] {
    $inst setDoNotTouch 1
  }

  set wire [$bit_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched [$bit_net getName]
  lappend moved_ties [$from getName] [$to getName]
  eco_note "bit $index: [$bit_net getName] moved from [$from getName] to [$to getName]"
}

# Route the touched nets
set markers 0
global_route -end_incremental
if {[llength $touched] > 0} {
  set markers [route_until_clean [report_file metal_drc.rpt] $eco_route_passes]
}
set antennas [check_antennas -report_file [report_file metal_antenna.rpt]]
eco_note "router markers: $markers, antenna violations before and after: $antennas_before, $antennas"
set metal_faults {}
if {$markers > 0} {
  lappend metal_faults "the change left $markers router markers, see [report_file metal_drc.rpt]"
}
if {$antennas > $antennas_before} {
  lappend metal_faults "the new wires break the antenna rules, see [report_file metal_antenna.rpt]"
}

# Every instance, fill too, must keep its master, place and orientation
set instances_after [instance_states]
foreach kind {added removed moved resized} {
  set cells_changed($kind) {}
}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name]} {
    lappend cells_changed(added) $name
  } elseif {[lindex $state 0] ne [lindex [dict get $instances_before $name] 0]} {
    lappend cells_changed(resized) $name
  } elseif {[lrange $state 1 2] ne [lrange [dict get $instances_before $name] 1 2]} {
    lappend cells_changed(moved) $name
  }
}
dict for {name state} $instances_before {
  if {![dict exists $instances_after $name]} {
    lappend cells_changed(removed) $name
  }
}
foreach kind {added removed moved resized} {
  eco_note "cells $kind: [llength $cells_changed($kind)]"
  if {[llength $cells_changed($kind)] > 0} {
    lappend metal_faults "cells $kind: [join [lrange $cells_changed($kind) 0 9] {, }]"
  }
}

# Only the moved ties may change their connections
set reconnected [dict get [cell_changes $cells_before [cell_snapshot]] reconnected]
eco_note "cells reconnected: [llength $reconnected] ([join $reconnected {, }])"
if {[lsort $reconnected] ne [lsort $moved_ties]} {
  lappend metal_faults "reconnected cells differ from the moved ties"
}

# Sort the nets whose wires changed. The router may move wires near the new
# ones to make way, so a net counts as within the router's reach when every
# shape that it lost or gained lies within metal_reach gcells of the touched
# nets' old and new wires.
set wires_after [wire_shapes]
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set metal_reach 1
set touched_shapes {}
foreach name $touched {
  foreach wires [list $wires_before $wires_after] {
    if {[dict exists $wires $name]} {
      lappend touched_shapes {*}[dict get $wires $name]
    }
  }
}
set region [shapes_box $touched_shapes]
if {$region ne ""} {
  set grow [expr {$metal_reach * $gcell}]
  lassign $region x1 y1 x2 y2
  set region [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
}
set changed {}
set strays {}
set lines {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  set new [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
  if {$old eq $new} {
    continue
  }
  lappend changed $name
  set difference [concat [shapes_missing $old $new] [shapes_missing $new $old]]
  set box [shapes_box $difference]
  if {$name in $touched} {
    set kind touched
  } elseif {$region ne "" && [lindex $box 0] >= [lindex $region 0] && [lindex $box 1] >= [lindex $region 1]
            && [lindex $box 2] <= [lindex $region 2] && [lindex $box 3] <= [lindex $region 3]} {
    set kind "within reach"
  } else {
    set kind stray
    lappend strays $name
  }
  lappend lines "$name: $kind, [llength $difference] shapes changed in \{$box\}"
}
set handle [open [report_file metal_nets.txt] w]
puts $handle [join $lines "\n"]
close $handle
eco_note "nets touched: [llength $touched] ([join $touched {, }])"
eco_note "nets whose wiring changed: [llength $changed], [llength $strays] of them beyond the router's reach (region \{$region\}, $metal_reach gcell of $gcell)"
if {[llength $strays] > 0} {
  lappend metal_faults "[llength $strays] nets changed beyond the router's reach: [join [lrange $strays 0 9] {, }]"
}

# The supply grid must keep every shape
dict for {name items} [supply_shapes] {
  if {![dict exists $supplies_before $name] || [dict get $supplies_before $name] ne $items} {
    lappend metal_faults "the special wires of $name changed"
  }
}
eco_note "supply nets compared: [dict size $supplies_before]"

# Report the faults before timing, which an open net stops
foreach fault $metal_faults {
  puts "metal: FAIL $fault"
}

# Time the new wires
extract_corner_parasitics $spef
report_stage_timing metal
foreach name [env_list CORNERS] {
  eco_note [format "slack after at %s: setup %.3f ns, hold %.3f ns" $name \
    [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name]]
}

# Check the spare cells and revision ties
source [file dirname [info script]]/../spare_check.tcl

# Stop on any fault, with the layout saved to look at
save_stage
if {[llength $metal_faults] > 0} {
  error "metal: [llength $metal_faults] faults in the metal-only change"
}
