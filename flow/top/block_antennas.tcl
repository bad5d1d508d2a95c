# Antenna diodes at the partitions

# The checks see a partition only through its abstract, whose antenna values
# can fall short (scan_mode has none). Put a diode beside each partition input,
# and beside each top-level gate that a partition output drives, so that no
# wire of the top relies on them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set offset [expr {round(5.0 * $dbu)}]

proc add_block_diode {net x y} {
  global block diode_master
  set name [$block makeNewInstName block_antenna_]
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set diodes 0
foreach inst [$block getInsts] {
  if {![regexp $partition_pattern [$inst getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Step outward from the pin's edge of the partition
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$y - [$outline yMin] < $offset} {
        set y [expr {[$outline yMin] - $offset}]
      } elseif {[$outline yMax] - $y < $offset} {
        set y [expr {[$outline yMax] + $offset}]
      } elseif {$x - [$outline xMin] < $offset} {
        set x [expr {[$outline xMin] - $offset}]
      } else {
        set x [expr {[$outline xMax] + $offset}]
      }
      add_block_diode $net $x $y
      incr diodes
      continue
    }

    # Cover the gates that the partition output drives at the top
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      lassign [$load_inst getLocation] x y
      add_block_diode $net $x $y
      incr diodes
    }
  }
}
puts "antenna: $diodes diodes at the partitions' pins and loads"
global_connect
detailed_placement
