# Partition floorplan

source [file dirname [info script]]/../common.tcl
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

# Sum the standard-cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the first synthesis at the planned utilization and aspect
set core_area [expr {($first_synthesis_cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, start utilization %.3f (netlist %.3f)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($first_synthesis_cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# Take the core from the rows, which the placer uses
set core_llx inf
set core_lly inf
set core_urx -inf
set core_ury -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_llx [expr {min($core_llx, [$box xMin] / double($dbu))}]
  set core_lly [expr {min($core_lly, [$box yMin] / double($dbu))}]
  set core_urx [expr {max($core_urx, [$box xMax] / double($dbu))}]
  set core_ury [expr {max($core_ury, [$box yMax] / double($dbu))}]
}
# Place the banks in their corners, found by name
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp $macro_pattern $name -> bank] || ![dict exists $macro_plan $bank]} {
    error "macro $name has no place in the plan"
  }
  lassign [dict get $macro_plan $bank] vertical horizontal orientation
  if {$orientation ni {R0 MX}} {
    error "macro $name must stay in R0 or MX, the plan gives $orientation"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$horizontal eq "west"} {
    set x $core_llx
  } else {
    set x [expr {$core_llx + floor(($core_urx - $width - $core_llx) / $site_width) * $site_width}]
  }
  if {$vertical eq "south"} {
    set y $core_lly
  } else {
    set y [expr {$core_lly + floor(($core_ury - $height - $core_lly) / $row_height) * $row_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set placed $bank [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts "floorplan: $name at $x $y $orientation"
}
if {[dict size $placed] != [dict size $macro_plan]} {
  error "found [dict size $placed] of [dict size $macro_plan] planned macros"
}

# Cut rows under the macros and their halos, and keep cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
dict for {bank box} $placed {
  lassign $box x1 y1 x2 y2
  set x1 [expr {max($core_llx, $x1 - $macro_halo)}]
  set y1 [expr {max($core_lly, $y1 - $macro_halo)}]
  set x2 [expr {min($core_urx, $x2 + $macro_halo)}]
  set y2 [expr {min($core_ury, $y2 + $macro_halo)}]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Pins: antenna samples in the middle band, the link in the south gap
set band_low [expr {[lindex [dict get $placed u_bank2] 3] + $macro_halo}]
set band_high [expr {[lindex [dict get $placed u_bank0] 1] - $macro_halo}]
set gap_low [expr {[lindex [dict get $placed u_bank2] 2] + $macro_halo}]
set gap_high [expr {[lindex [dict get $placed u_bank3] 0] - $macro_halo}]
set regions [dict create \
  west "left:$band_low-$band_high" \
  east "right:$band_low-$band_high" \
  south "bottom:$gap_low-$gap_high"]
dict for {side patterns} $pin_sides {
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region [dict get $regions $side]
  puts "floorplan: [llength $ports] ports on the $side edge, [dict get $regions $side]"
}

# Draw the pins long enough that the top's wires land clear of the stubs that
# join them inside, which the abstract shows as obstructions
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 10

source [file dirname [info script]]/scan_swap.tcl

# Read the constraints again, since the swap rebuilt the registers that they may name
read_constraints
source [file dirname [info script]]/pdn.tcl

save_stage
