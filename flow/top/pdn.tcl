# Top power grid

# Join the cells', memories' and partitions' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the corridor that the partition keeps free of TopMetal1 supply straps
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set partition_master [[$block findInst u_part0] getMaster]
set partition_x [expr {[[[$block findInst u_part0] getBBox] xMin] / double($dbu)}]
set partition_middle [expr {[$partition_master getWidth] / 2.0 / $dbu}]
set corridor_left 0.0
set corridor_right [expr {2 * $partition_middle}]
foreach box [supply_pin_boxes $partition_master TopMetal1] {
  set x1 [expr {[lindex $box 0] / double($dbu)}]
  set x2 [expr {[lindex $box 2] / double($dbu)}]
  if {$x2 <= $partition_middle} {
    set corridor_left [expr {max($corridor_left, $x2)}]
  } elseif {$x1 >= $partition_middle} {
    set corridor_right [expr {min($corridor_right, $x1)}]
  } else {
    error "a TopMetal1 supply pin of [$partition_master getName] crosses its centre"
  }
}
set corridor_left [expr {$partition_x + $corridor_left}]
set corridor_right [expr {$partition_x + $corridor_right}]
puts [format "pdn: corridor from %.2f to %.2f um (%.2f um)" $corridor_left $corridor_right \
  [expr {$corridor_right - $corridor_left}]]

# Core grid: Metal1 rails, a Metal4 and Metal5 mesh, TopMetal1 straps beside the corridor
# and TopMetal2 straps over the whole die as the pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_strap_width -pitch $metal4_strap_pitch \
  -offset $metal4_strap_offset
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_strap_offset

# Keep the top's TopMetal1 straps out of the corridor, which carries the job bus
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set west_pairs [expr {int(floor(($corridor_left - $core_llx - $top1_strap_offset - $top1_strap_pitch / 2 \
  - $top1_strap_width) / $top1_strap_pitch)) + 1}]
set east_pairs [expr {int(floor(($core_urx - $corridor_right - $top1_strap_offset - $top1_strap_pitch / 2 \
  - $top1_strap_width) / $top1_strap_pitch)) + 1}]
set east_offset [expr {$core_urx - $core_llx - $top1_strap_offset - ($east_pairs - 1) * $top1_strap_pitch \
  - $top1_strap_pitch / 2 - $top1_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
  -offset $top1_strap_offset -number_of_straps $west_pairs
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
  -offset $east_offset -number_of_straps $east_pairs
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
  -offset $top2_strap_offset
puts "pdn: $west_pairs TopMetal1 strap pairs west of the corridor, $east_pairs east"

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories: their Metal4 supply pins join the Metal5 straps that cross them
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps that cross them
define_pdn_grid -name partitions -macro -cells [$partition_master getName] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Fail where a TopMetal2 strap only partly covers the end of a partition's TopMetal1
# supply pin, as the floorplan's placement of the stack is meant to prevent
set supply_ends {}
foreach box [supply_pin_boxes $partition_master TopMetal1] {
  lappend supply_ends [lindex $box 1] [lindex $box 3]
}
set supply_ends [lsort -integer -unique $supply_ends]
set clearance [expr {round($strap_pin_clearance * $dbu)}]
set strap_faults 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition_master} {
    continue
  }
  set origin [lindex [$inst getLocation] 1]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        foreach end $supply_ends {
          set y [expr {$origin + $end}]
          if {[$box yMin] - $clearance < $y && $y < [$box yMax] + $clearance} {
            puts [format "pdn: a TopMetal2 strap of %s at %.2f um ends within %.2f um of a supply pin end of %s at %.2f um" \
              $net [expr {[$box yMin] / double($dbu)}] $strap_pin_clearance [$inst getName] [expr {$y / double($dbu)}]]
            incr strap_faults
          }
        }
      }
    }
  }
}
if {$strap_faults} {
  error "$strap_faults TopMetal2 straps meet the ends of the partitions' supply pins"
}

# Fail on a supply net that the grid leaves in pieces
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}
