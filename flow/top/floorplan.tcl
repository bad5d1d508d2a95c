# Top floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the row and site size from the cell library
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Find the partitions and their master
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp $partition_pattern [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != $partition_count} {
  error "found [dict size $partitions] of $partition_count partitions"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Size the die from the stack: top region, then a channel and a partition for each antenna
lassign $core_margin margin_x margin_y
set die_width [expr {$partition_width + 2 * $side_margin}]
set die_height [expr {$top_region_height + $partition_count * ($channel + $partition_height) + $north_margin}]
set core_width [snap [expr {$die_width - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$die_height - 2 * $margin_y}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set region_top [expr {$core_lly + [snap [expr {$top_region_height - $margin_y}] $row_height]}]

# Step of the partitions' positions in y: the routing tracks' pitch of the
# layers that carry their pins, so that every pin stays on a track of the top.
# Whole rows would force channels of 37.80 or 41.58 um; tracks allow 39.90.
set track_step ""
foreach {layer x_pitch y_pitch} $track_pitches {
  if {$layer ni $partition_layers} {
    continue
  }
  if {$track_step ne "" && abs($y_pitch - $track_step) > 1e-6} {
    error "the partition's layers have tracks of $track_step and $y_pitch um in y"
  }
  set track_step $y_pitch
}
set channel_step [snap $channel $track_step]

# Boxes of a master's supply pins on one layer, in database units
proc supply_pin_boxes {master layer} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Ends in y of the partition's TopMetal1 supply pins, which the top's
# TopMetal2 straps cross and join by vias
set supply_ends {}
foreach box [supply_pin_boxes $partition_master TopMetal1] {
  lappend supply_ends [expr {[lindex $box 1] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}]
}
set supply_ends [lsort -real -unique $supply_ends]
if {![llength $supply_ends]} {
  error "[$partition_master getName] has no TopMetal1 supply pin"
}

# A TopMetal2 strap (see the grid's settings) that only partly covers the end
# of a partition's TopMetal1 pin puts its via at the pin's end; keep every
# strap either clear of every pin end or wholly on the pins
proc strap_clear_of_pin_ends {y} {
  global core_lly top2_strap_offset top2_strap_pitch top2_strap_width supply_ends strap_pin_clearance
  set step [expr {$top2_strap_pitch / 2.0}]
  foreach end [lmap pin_end $supply_ends { expr {$y + $pin_end} }] {
    # strap centres lie at core_lly + offset + k * step
    set k [expr {floor(($end - $core_lly - $top2_strap_offset) / $step)}]
    foreach centre [list [expr {$core_lly + $top2_strap_offset + $k * $step}] \
      [expr {$core_lly + $top2_strap_offset + ($k + 1) * $step}]] {
      set distance [expr {abs($centre - $end)}]
      if {$distance < $top2_strap_width / 2.0 + $strap_pin_clearance} {
        return 0
      }
    }
  }
  return 1
}

# Stack the partitions north of the top region, u_part0 lowest, with equal
# channels of whole track steps. Move the whole stack north by the fewest
# track steps that keep the TopMetal2 straps off the supply pins' ends.
set partition_x [expr {$core_llx + [snap [expr {$side_margin - $margin_x}] $site_width]}]
set stack_base [expr {$core_lly + [snap [expr {$region_top - $core_lly + $channel_step}] $track_step]}]
set stack_shift ""
for {set step 0} {$step * $track_step <= $top2_strap_pitch} {incr step} {
  set fits 1
  for {set index 0} {$index < $partition_count} {incr index} {
    set y [expr {$stack_base + $step * $track_step + $index * ($partition_height + $channel_step)}]
    if {![strap_clear_of_pin_ends $y]} {
      set fits 0
      break
    }
  }
  if {$fits} {
    set stack_shift [expr {$step * $track_step}]
    break
  }
}
if {$stack_shift eq ""} {
  error "no position of the partition stack keeps the TopMetal2 straps off the supply pins' ends"
}
set stack_top [expr {$stack_base + $stack_shift + $partition_count * $partition_height \
  + ($partition_count - 1) * $channel_step}]
if {$stack_top > $core_ury} {
  error [format "the partition stack ends at %.2f um, beyond the core's top at %.2f um" $stack_top $core_ury]
}
puts [format "floorplan: channels of %.2f um, stack moved north by %.2f um" $channel_step $stack_shift]
set partition_boxes {}
dict for {index inst} $partitions {
  set y [expr {$stack_base + $stack_shift + $index * ($partition_height + $channel_step)}]
  set y [expr {round($y / $track_step) * $track_step}]
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set partition_boxes $index [list $partition_x $y \
    [expr {$partition_x + $partition_width}] [expr {$y + $partition_height}]]
  puts "floorplan: [$inst getName] at $partition_x $y R0"
}

# Keep the top's wires and straps off the partitions' own layers, so that only the
# TopMetal1 corridor and TopMetal2 pass over them. Stop the obstructions short of
# the edges, since the partitions' pins lie on them and must stay reachable.
set tech [ord::get_db_tech]
dict for {index box} $partition_boxes {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 + $partition_pin_clearance}]
  set y1 [expr {$y1 + $partition_pin_clearance}]
  set x2 [expr {$x2 - $partition_pin_clearance}]
  set y2 [expr {$y2 - $partition_pin_clearance}]
  foreach name $partition_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

# Put the memories in the corners of the top region, found by name
set memory_boxes {}
foreach inst [$block getInsts] {
  if {![regexp $memory_pattern [$inst getName] -> wrapper]} {
    continue
  }
  regsub -all {/} $wrapper . wrapper
  if {![dict exists $memory_plan $wrapper]} {
    error "memory [$inst getName] has no place in the plan"
  }
  lassign [dict get $memory_plan $wrapper] vertical horizontal orientation
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$horizontal eq "west"} {
    set x $core_llx
  } else {
    set x [expr {$core_llx + [snap [expr {$core_urx - $width - $core_llx}] $site_width]}]
  }
  if {$vertical eq "south"} {
    set y $core_lly
  } else {
    set y [expr {$core_lly + [snap [expr {$region_top - $height - $core_lly}] $row_height]}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set memory_boxes $wrapper [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts "floorplan: [$inst getName] at $x $y $orientation"
}
if {[dict size $memory_boxes] != [dict size $memory_plan]} {
  error "found [dict size $memory_boxes] of [dict size $memory_plan] planned memories"
}

# Cut rows under the macros, keeping rows in the channels for the link's repeaters
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# Keep cells out of a wider halo round the memories
dict for {wrapper box} $memory_boxes {
  lassign $box x1 y1 x2 y2
  set x1 [expr {max($core_llx, $x1 - $memory_halo)}]
  set y1 [expr {max($core_lly, $y1 - $memory_halo)}]
  set x2 [expr {min($core_urx, $x2 + $memory_halo)}]
  set y2 [expr {min($core_ury, $y2 + $memory_halo)}]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Keep the top's logic in its own region during global placement. The blockage over the partition
# stack is soft, so that the link's repeaters and the port buffers can still be legalized in the
# channels and margins.
set stack [odb::dbBlockage_create $block [expr {round($core_llx * $dbu)}] [expr {round($region_top * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
$stack setSoft

# Span of a partition's pins in y, from its master
proc pin_span {master pattern} {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  if {$low eq ""} {
    error "[$master getName] has no pin like $pattern"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Antenna ports level with their partition's own pins: front end west, demodulators east
lassign [pin_span $partition_master ant_in_*] west_low west_high
lassign [pin_span $partition_master ant_out_*] east_low east_high
dict for {index box} $partition_boxes {
  set y [lindex $box 1]
  set west [format "left:%.2f-%.2f" [expr {$y + $west_low}] [expr {$y + $west_high}]]
  set east [format "right:%.2f-%.2f" [expr {$y + $east_low}] [expr {$y + $east_high}]]
  set_io_pin_constraint -pin_names [get_ports "fe_ant${index}_*"] -region $west
  set_io_pin_constraint -pin_names [get_ports "dm_ant${index}_*"] -region $east
  puts "floorplan: antenna $index ports at $west and $east"
}

# Frame sync on the west edge of the top region, beside the timing generator
set frame_low [expr {[lindex [dict get $memory_boxes u_regen.u_chip_mem0] 3] + $memory_halo}]
set frame_high [expr {[lindex [dict get $memory_boxes u_sched.u_path_mem0] 1] - $memory_halo}]
set_io_pin_constraint -pin_names [get_ports fe_frame_sync] -region [format "left:%.2f-%.2f" $frame_low $frame_high]

# Decoder, APB, clocks, resets and scan between the chip memories on the south edge
set south_low [expr {[lindex [dict get $memory_boxes u_regen.u_chip_mem0] 2] + $memory_halo}]
set south_high [expr {[lindex [dict get $memory_boxes u_regen.u_chip_mem1] 0] - $memory_halo}]
set south_ports [get_ports $south_pins]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" $south_low $south_high]
puts [format "floorplan: %d ports on the south edge from %.2f to %.2f um" [llength $south_ports] $south_low $south_high]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 10

# Swap the top's registers for scan flops before the grid is built
source [file dirname [info script]]/../part/scan_swap.tcl
source [file dirname [info script]]/pdn.tcl

save_stage
