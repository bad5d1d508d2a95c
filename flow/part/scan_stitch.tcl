# Scan stitch by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sort the scan flops of each clock domain; repairs may have resized some
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
}

# Take a net on an instance pin, making one where the pin is free
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with its drivers and what only fed them
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc is_first_sync_stage {inst} {
  global sync_first_stage_patterns
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Order each domain's flops by angle around its scan ports and cut the order
# into one wedge per chain. Each wedge is walked out and back in thin slices,
# so that a chain starts and ends near the ports.
set slices_per_chain 16
dict for {root flops} $domains {
  set chains [dict get $scan_chains $root]
  set count [llength $chains]
  set pin_x 0.0
  set pin_y 0.0
  foreach index $chains {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set box [[$block findBTerm $name] getBBox]
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set pin_x [expr {$pin_x / (2 * $count)}]
  set pin_y [expr {$pin_y / (2 * $count)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $pin_x}]
    set dy [expr {$y - $pin_y}]
    lappend keyed [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]
  set size [expr {int(ceil([llength $keyed] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $chains $chain]
    set wedge [lrange $keyed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set slice_size [expr {int(ceil([llength $wedge] / double($slices_per_chain)))}]
    set members {}
    for {set slice 0} {$slice < $slices_per_chain} {incr slice} {
      set part [lrange $wedge [expr {$slice * $slice_size}] [expr {($slice + 1) * $slice_size - 1}]]
      set order [expr {$slice % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -real $order -index 1 $part] {
        lappend members [lindex $entry 2]
      }
    }

    # A chain must not end on a synchronizer's first stage: move it inwards
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position > 0 && [is_first_sync_stage [lindex $members $position]]} {incr position -1} {
    }
    if {$position != $last} {
      set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
    }
    if {[is_first_sync_stage [lindex $members end]]} {
      error "scan: chain $index can only end on a synchronizer's first stage"
    }

    # Link scan_in, the flops and scan_out
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [pin_net $inst Q]
    }

    # Drop the constant that the netlist gave scan_out, and the cells left without loads
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    remove_unloaded $old_net
    $out_term connect $previous
    puts "scan: chain $index of clock $root, [llength $members] flops, scan_in\[$index\] to scan_out\[$index\]"
  }
}
