# Spare cell check

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage [file tail $::env(STAGE_OUT)]
set faults {}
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

# Every group complete, with no cell resized or removed
set masters [dict create]
foreach {master_name count} $spare_mix {
  dict set masters $master_name $count
}
dict for {group insts} $groups {
  set found [dict create]
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
  }
  foreach master_name [lsort -unique [concat [dict keys $masters] [dict keys $found]]] {
    set want [expr {[dict exists $masters $master_name] ? [dict get $masters $master_name] : 0}]
    set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
    if {$want != $have} {
      lappend faults "group $group holds $have $master_name, the mix $want"
    }
  }
}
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

# Inputs on the group's own ties or the core clock, outputs open, held cells
# and nets still held
dict for {group insts} $groups {
  foreach inst $insts {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not LOCKED"
    }
    if {$master_name in [list $spare_tie_low $spare_tie_high]} {
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not held"
      }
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
    set clocked 0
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
        set clocked 1
        set root [clock_root $iterm]
        if {$root ne $spare_clock} {
          lappend faults "$name/$pin is clocked from '$root', not $spare_clock"
        }
        continue
      }
      set want [expr {$pin in $spare_high_pins ? $spare_tie_high : $spare_tie_low}]
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne $want
          || ![regexp "^${spare_prefix}${group}_" [$driver getName]]} {
        lappend faults "$name/$pin is not tied by a $want of group $group"
      }
    }
    if {!$clocked && ![$inst isDoNotTouch]} {
      lappend faults "$name is not held"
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
set text [format "%s: %d groups, %d cells, worst distance %.1f um (%.1f um with the sampling bound) at (%.1f, %.1f), %d of %d moved since the stage began" \
  $stage [dict size $groups] $cells $worst [expr {$worst + $bound}] $worst_x $worst_y $moved [dict size $spare_start]]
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
