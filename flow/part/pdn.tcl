# Partition power grid

# Join the cells' and the SRAMs' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and TopMetal1 straps, which are also the pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Keep the TopMetal1 straps out of the central corridor, which the top uses to
# reach the partitions above
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set corridor_left [expr {($core_llx + $core_urx - $corridor_width) / 2}]
set corridor_right [expr {($core_llx + $core_urx + $corridor_width) / 2}]
set side_width [expr {$corridor_left - $core_llx - $top_strap_offset}]
set side_pairs [expr {int(floor(($side_width - $top_strap_pitch / 2 - $top_strap_width) / $top_strap_pitch)) + 1}]
set east_offset [expr {$core_urx - $core_llx - $top_strap_offset - ($side_pairs - 1) * $top_strap_pitch \
  - $top_strap_pitch / 2 - $top_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -number_of_straps $side_pairs
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $east_offset -number_of_straps $side_pairs
puts [format "pdn: %d TopMetal1 strap pairs each side, corridor %.2f to %.2f um" $side_pairs $corridor_left $corridor_right]

# Join the rails to the TopMetal1 straps by narrow via stacks. Metal1 and Metal5
# both run east-west here, so no Metal5 strap can cross a rail. The rails in the
# corridor are fed from its two sides; between two banks, where the memories cut
# them off from the sides, the grid generator adds a TopMetal1 pair of its own.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns

# SRAMs: Metal5 straps cross their Metal4 supply pins and reach the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Fail on a supply net that the grid leaves in pieces
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}
