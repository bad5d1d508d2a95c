# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Sample the standard-cell area
set segments [cell_area_segments]
if {[llength $segments] == 0} {
  error "spare: the level has no rows"
}
set samples [cell_area_samples $segments $spare_sample_step]

# Join the row pieces into rectangles, runs of rows with the same ends
set rectangles {}
foreach segment [lsort -integer -index 1 $segments] {
  lassign $segment x1 y1 x2 y2
  set joined 0
  for {set index 0} {$index < [llength $rectangles]} {incr index} {
    lassign [lindex $rectangles $index] rx1 ry1 rx2 ry2
    if {$rx1 == $x1 && $rx2 == $x2 && $ry2 == $y1} {
      lset rectangles $index 3 $y2
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend rectangles [list $x1 $y1 $x2 $y2]
  }
}
set by_area {}
foreach rectangle $rectangles {
  lassign $rectangle x1 y1 x2 y2
  lappend by_area [list [expr {double($x2 - $x1) * ($y2 - $y1)}] {*}$rectangle]
}

# A rectangle narrower than the strip width is a strip, whose groups take the strip's flops
proc in_strip {rectangles x y} {
  global spare_strip_width
  set dbu [[ord::get_db_block] getDefUnits]
  set best_distance Inf
  set strip 0
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    set distance [expr {hypot(max($x1 / double($dbu) - $x, 0, $x - $x2 / double($dbu)),
      max($y1 / double($dbu) - $y, 0, $y - $y2 / double($dbu)))}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set strip [expr {min($x2 - $x1, $y2 - $y1) < $spare_strip_width * $dbu}]
    }
  }
  return $strip
}

# Lay over each rectangle, the largest first, the grid with the fewest points
# whose farthest point is within the aim of one, and skip a rectangle that the
# groups of larger ones already serve
set points {}
set gridded 0
foreach rectangle [lsort -real -decreasing -index 0 $by_area] {
  lassign $rectangle area x1 y1 x2 y2
  set x1 [expr {$x1 / double($dbu)}]
  set y1 [expr {$y1 / double($dbu)}]
  set width [expr {$x2 / double($dbu) - $x1}]
  set height [expr {$y2 / double($dbu) - $y1}]
  if {[llength $points] > 0} {
    set served [cell_area_samples [list [lrange $rectangle 1 4]] $spare_sample_step]
    if {[tcl::mathfunc::max {*}[nearest_distances $served $points $spare_limit]] <= $spare_radius} {
      continue
    }
  }
  set best {}
  for {set columns 1} {$columns <= $width / $spare_radius + 2} {incr columns} {
    set half_width [expr {$width / (2.0 * $columns)}]
    if {$half_width >= $spare_radius} {
      continue
    }
    set lines [expr {int(ceil($height / (2.0 * sqrt($spare_radius ** 2 - $half_width ** 2))))}]
    if {$best eq "" || $columns * $lines < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $lines]
    }
  }
  lassign $best columns lines
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      lappend points [expr {$x1 + $width * ($column + 0.5) / $columns}] \
        [expr {$y1 + $height * ($line + 0.5) / $lines}]
    }
  }
  incr gridded
}
set grid_groups [expr {[llength $points] / 2}]

# Add a group at the farthest sample until every sample is within the aim
set distances [nearest_distances $samples $points $spare_limit]
while {1} {
  set worst 0.0
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $spare_radius} {
    break
  }
  set x [lindex $samples [expr {2 * $worst_index}]]
  set y [lindex $samples [expr {2 * $worst_index + 1}]]
  lappend points $x $y
  set updated {}
  foreach distance $distances {sample_x sample_y} $samples {
    lappend updated [expr {min($distance, hypot($sample_x - $x, $sample_y - $y))}]
  }
  set distances $updated
}
puts [format "spare: %d rectangles of rows, %d of them gridded with %d groups, %d groups added, worst distance %.1f um at the aim" \
  [llength $rectangles] $gridded $grid_groups [expr {[llength $points] / 2 - $grid_groups}] $worst]

# Number the groups from the south-west, row by row
set ordered {}
foreach {x y} $points {
  lappend ordered [list $x $y [in_strip $rectangles $x $y]]
}
set ordered [lsort -real -index 1 [lsort -real -index 0 $ordered]]

# Cells of a group, the widest first, shared out over the cluster's rows:
# {row widths} {cells of each row}, each cell as {width master copy}
proc cluster_rows {mix} {
  global spare_cluster_rows
  set cells {}
  foreach {master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [$master getWidth] $master_name $copy]
    }
  }
  set row_widths [lrepeat $spare_cluster_rows 0]
  set row_cells [lrepeat $spare_cluster_rows {}]
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    set row 0
    for {set index 1} {$index < $spare_cluster_rows} {incr index} {
      if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
        set row $index
      }
    }
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 0]}]
    lset row_cells $row end+1 $cell
  }
  return [list $row_widths $row_cells]
}
set clusters [dict create \
  0 [cluster_rows [concat $spare_mix [list $spare_flop [llength $spare_flops]]]] \
  1 [cluster_rows [concat $spare_mix [list $spare_flop [llength $spare_strip_flops]]]]]
set flop_clocks [dict create 0 $spare_flops 1 $spare_strip_flops]

# Reset net of a spare flop's clock: the port's net, or the net nearest
# after the synchronizer register that reaches the registers' reset pins, the
# one with the most where several are as near (at the top the APB reset,
# rather than the crossings' reset that also takes the core's state)
proc reset_net {source} {
  global spare_reset_pins
  set block [ord::get_db_block]
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $source [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
      lappend nets [[$inst findITerm Q] getNet]
    }
  }
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set best "NULL"
    set most 0
    foreach net $nets {
      set resets 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $spare_reset_pins} {
          incr resets
        }
      }
      if {$resets > $most} {
        set best $net
        set most $resets
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  error "spare: no reset net found from $source"
}
set reset_nets [dict create]
dict for {clock source} $spare_resets {
  dict set reset_nets $clock [reset_net $source]
  puts "spare: flops on $clock reset from [[dict get $reset_nets $clock] getName], found from $source"
}

# Create, tie and place each group, one run of cells a row. Gate inputs and
# the flops' data inputs share the group's low ties up to the fanout limit,
# each flop takes its clock and that clock's reset, and every output stays
# open. The cells are locked where they are put, because free ones were
# carried up to 370 um along the top's margins when the repairs' buffers were
# legalized.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held {}
set held_nets {}
set created 0
set group 0
set strip_groups 0
set taken [locked_runs]
foreach point $ordered {
  lassign $point centre_x centre_y strip
  lassign [dict get $clusters $strip] row_widths row_cells
  set clocks [dict get $flop_clocks $strip]
  incr strip_groups $strip
  set low_pins {}
  set ties [dict create $spare_tie_low {} $spare_tie_high {}]
  set used_rows {}
  set first_row [expr {round(($centre_y * $dbu - [$core yMin]) / double($row_height) - $spare_cluster_rows / 2.0)}]
  for {set row 0} {$row < $spare_cluster_rows} {incr row} {
    set y [expr {([$core yMin] + ($first_row + $row) * $row_height) / double($dbu)}]
    set run_width [lindex $row_widths $row]
    set place [run_place $segments [expr {$centre_x - $run_width / (2.0 * $dbu)}] $y $run_width $taken]
    if {$place eq ""} {
      error [format "spare: no row near (%.1f, %.1f) holds a run of %.1f um" $centre_x $y [expr {$run_width / double($dbu)}]]
    }
    lassign $place x place_y orient
    dict lappend taken $place_y [list $x [expr {$x + $run_width}]]
    if {$place_y in $used_rows} {
      error [format "spare: group %d near (%.1f, %.1f) does not fit in %d rows" $group $centre_x $centre_y \
        $spare_cluster_rows]
    }
    lappend used_rows $place_y
    foreach cell [lindex $row_cells $row] {
      lassign $cell width master_name copy
      set kind [string map {sg13g2_ ""} $master_name]
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "${spare_prefix}${group}_${kind}_$copy"]
      $inst setOrient $orient
      $inst setLocation $x $place_y
      $inst setPlacementStatus LOCKED
      incr x $width
      incr created
      if {$master_name in [list $spare_tie_low $spare_tie_high]} {
        dict lappend ties $master_name $inst
        lappend held [$inst getName]
        continue
      }
      if {$master_name ne $spare_flop} {
        lappend held [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin in $spare_clock_pins} {
          $iterm connect [[$block findBTerm [lindex $clocks $copy]] getNet]
        } elseif {$pin in $spare_reset_pins} {
          $iterm connect [dict get $reset_nets [lindex $clocks $copy]]
        } else {
          lappend low_pins $iterm
        }
      }
    }
  }

  # Share the low inputs out over the low ties, a net for each tie; the high
  # tie stays open for a change
  set tie_insts [dict get $ties $spare_tie_low]
  if {[llength $low_pins] > [llength $tie_insts] * $spare_tie_fanout} {
    error "spare: group $group has [llength $low_pins] inputs for [llength $tie_insts] $spare_tie_low"
  }
  set tie_index 0
  foreach tie $tie_insts {
    if {[llength $low_pins] == 0} {
      break
    }
    set net [odb::dbNet_create $block "${spare_prefix}${group}_low_$tie_index"]
    incr tie_index
    lappend held_nets [$net getName]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $low_pins 0 [expr {$spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set low_pins [lrange $low_pins $spare_tie_fanout end]
  }
  incr group
}

# Join the supplies, and keep the gates, ties and their nets from repair.
# The flops stay free, since the tree builder stops on a held sink.
global_connect
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $held_nets]
puts [format "spare: %d groups, %d of them in strips, %d cells, %d held with %d tie nets" $group $strip_groups \
  $created [llength $held] [llength $held_nets]]
