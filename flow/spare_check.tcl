# Spare cell check

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage [file tail $::env(STAGE_OUT)]
set faults {}
set group_clocks [dict create]
set groups [spare_groups]
if {[dict size $groups] == 0} {
  error "spare: the layout holds no cell named ${spare_prefix}*"
}

# Output net of a tie, or NULL
proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Cell that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Every group complete, with no cell resized or removed: the gates and ties,
# and the flops of a wide group or of a strip
set masters [dict create]
foreach {master_name count} $spare_mix {
  dict set masters $master_name $count
}
set strip_groups 0
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
  }
  set flops [expr {[dict exists $found $spare_flop] ? [dict get $found $spare_flop] : 0}]
  if {$flops == [llength $spare_flops]} {
    dict set group_clocks $group $spare_flops
  } elseif {$flops == [llength $spare_strip_flops]} {
    dict set group_clocks $group $spare_strip_flops
    incr strip_groups
  } else {
    lappend faults "group $group holds $flops $spare_flop"
    dict set group_clocks $group {}
  }
  dict unset found $spare_flop
  foreach master_name [lsort -unique [concat [dict keys $masters] [dict keys $found]]] {
    set want [expr {[dict exists $masters $master_name] ? [dict get $masters $master_name] : 0}]
    set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
    if {$want != $have} {
      lappend faults "group $group holds $have $master_name, the mix $want"
    }
  }
}

# No cell moved or removed since the stage began
set moved 0
dict for {name location} $spare_start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name was removed"
  } elseif {[$inst getLocation] ne $location} {
    lappend faults "$name moved from $location to [$inst getLocation]"
    incr moved
  }
}

# Inputs on the group's own low ties, each flop on its clock and that
# clock's reset, outputs open; gates, ties and tie nets still held
dict for {group insts} $groups {
  foreach inst $insts {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not LOCKED"
    }
    if {$master_name ne $spare_flop && ![$inst isDoNotTouch]} {
      lappend faults "$name is not held"
    }
    if {$master_name in [list $spare_tie_low $spare_tie_high]} {
      set net [tie_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      if {![$net isDoNotTouch]} {
        lappend faults "tie net [$net getName] is not held"
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        if {![regexp "^${spare_prefix}${group}_" [[$iterm getInst] getName]]} {
          lappend faults "tie net [$net getName] reaches [[$iterm getInst] getName], outside group $group"
        }
      }
      if {$loads > $spare_tie_fanout || [llength [$net getBTerms]] > 0} {
        lappend faults "tie net [$net getName] has $loads loads and [llength [$net getBTerms]] ports"
      }
      continue
    }
    set clock ""
    if {$master_name eq $spare_flop} {
      regexp {_(\d+)$} $name -> copy
      set clock [lindex [dict get $group_clocks $group] $copy]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend faults "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$pin in $spare_clock_pins} {
        set root [clock_root $iterm]
        if {$clock eq "" || $root ne $clock} {
          lappend faults "$name/$pin is clocked from '$root', not '$clock'"
        }
        continue
      }
      if {$pin in $spare_reset_pins} {
        set source [reset_source $iterm]
        if {$clock eq "" || ![string match [dict get $spare_resets $clock] $source]} {
          lappend faults "$name/$pin is reset from '$source', not by the reset of '$clock'"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne $spare_tie_low
          || ![regexp "^${spare_prefix}${group}_" [$driver getName]]} {
        lappend faults "$name/$pin is not tied by a $spare_tie_low of group $group"
      }
    }
  }
}

# Revision ties: every bit's pair side by side in one row, locked and held
set pairs [revision_pairs]
if {[dict size $pairs] != $revision_bits} {
  lappend faults "[dict size $pairs] revision tie pairs, the register has $revision_bits bits"
}
dict for {bit pair} $pairs {
  if {![dict exists $pair low] || ![dict exists $pair high]} {
    lappend faults "revision bit $bit lacks a tie"
    continue
  }
  set low [dict get $pair low]
  set high [dict get $pair high]
  lassign [$low getLocation] low_x low_y
  lassign [$high getLocation] high_x high_y
  if {$low_y != $high_y || $high_x != $low_x + [[$low getMaster] getWidth]} {
    lappend faults "revision bit $bit: its ties are not side by side"
  }
  foreach inst [list $low $high] {
    if {[$inst getPlacementStatus] ne "LOCKED" || ![$inst isDoNotTouch]} {
      lappend faults "revision tie [$inst getName] is not locked and held"
    }
  }
}

# Distance from every point of the standard-cell area to the nearest group
# centre. A point lies within half a row and half a step of a sample, so the
# worst sample's distance plus that bound holds for every point.
set segments [cell_area_segments]
set samples [cell_area_samples $segments $spare_sample_step]
set centres {}
dict for {group insts} $groups {
  lappend centres {*}[group_centre $insts]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set bound [expr {hypot($spare_sample_step / 2.0, $row_height / 2.0)}]
set worst 0.0
set worst_x 0.0
set worst_y 0.0
foreach distance [nearest_distances $samples $centres $spare_limit] {x y} $samples {
  if {$distance > $worst} {
    set worst $distance
    set worst_x $x
    set worst_y $y
  }
}
if {$worst + $bound > $spare_limit} {
  lappend faults [format "the point (%.1f, %.1f) lies %.1f um from the nearest group" $worst_x $worst_y $worst]
}

# Report, and fail on any fault
set cells 0
dict for {group insts} $groups {
  incr cells [llength $insts]
}
set text [format "%s: %d groups (%d in strips), %d cells, %d revision tie pairs side by side, worst distance %.1f um (%.1f um with the sampling bound) at (%.1f, %.1f), %d of %d moved since the stage began" \
  $stage [dict size $groups] $strip_groups $cells [dict size $pairs] $worst [expr {$worst + $bound}] $worst_x $worst_y $moved [dict size $spare_start]]
puts "spare: $text"
set handle [open [report_file spare_cells.txt] a]
puts $handle $text
close $handle
foreach fault [lrange $faults 0 19] {
  puts "spare: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "spare: [llength $faults] faults in the spare cells"
}
