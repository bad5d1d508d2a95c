# Planted metal change faults

# Once the router has run, move a fill cell, resize a buffer, swap the inputs
# of a NAND, add a diode and take the wire off a net, each at least 100 um
# from the revision ties, and take one shape off the VDD grid, so that the
# change's checks of cells and wires each have a fault to find
set planted 0
proc plant_faults {args} {
  global planted
  if {$planted} {
    return
  }
  set planted 1
  set block [ord::get_db_block]
  set db [ord::get_db]
  set far [expr {100 * [$block getDefUnits]}]
  lassign [[$block findInst {u_apb.u_regs.u_revision.g_bit\[0\].u_tie_low}] getLocation] tie_x tie_y

  # find one fill cell, one sg13g2_buf_1 and one sg13g2_nand2_1 far from the ties
  set fill ""
  set buffer ""
  set nand ""
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {abs($x - $tie_x) + abs($y - $tie_y) < $far || [string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$fill eq "" && [[$inst getMaster] isFiller]} {
      set fill $inst
    } elseif {$buffer eq "" && $master eq "sg13g2_buf_1"} {
      set buffer $inst
    } elseif {$nand eq "" && $master eq "sg13g2_nand2_1"} {
      set nand $inst
    }
  }
  lassign [$fill getLocation] x y
  $fill setLocation [expr {$x + 480}] $y
  $buffer swapMaster [$db findMaster sg13g2_buf_2]
  set input_a [$nand findITerm A]
  set input_b [$nand findITerm B]
  set net_a [$input_a getNet]
  set net_b [$input_b getNet]
  $input_a disconnect
  $input_b disconnect
  $input_a connect $net_b
  $input_b connect $net_a
  odb::dbInst_create $block [$db findMaster sg13g2_antennanp] planted_diode
  odb::dbSBox_destroy [lindex [[lindex [[$block findNet VDD] getSWires] 0] getWires] 0]

  # take the wire off the first routed signal net far from the ties
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$wire getBBox]
    if {abs([$box xMin] - $tie_x) + abs([$box yMin] - $tie_y) > $far} {
      puts "planted: [$fill getName] moved, [$buffer getName] resized, [$nand getName] inputs swapped, planted_diode added, a VDD shape removed, [$net getName] unrouted"
      odb::dbWire_destroy $wire
      return
    }
  }
  error "planted: no routed net far from the ties"
}
trace add execution detailed_route leave plant_faults

source [file dirname [info script]]/../../../flow/top/metal_change.tcl
