# Common stage set-up

set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source $::env(SETTINGS)

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Corner names of the standard cells and of the SRAMs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef

# Find a macro's physical view in the platform first, then in the kit. Take its
# timing view from the kit first, since the platform's copy of the 512x64 view
# quotes the output pins' capacitance limit, which then reads as zero.
proc macro_view {master kind {view_corner ""}} {
  global platform sram_dir sram_corner corner
  if {$view_corner eq ""} {
    set view_corner $corner
  }
  if {$kind eq "lef"} {
    set name $master.lef
    set dirs [list $platform/lef $sram_dir/lef]
  } else {
    set name ${master}_$sram_corner($view_corner).lib
    set dirs [list $sram_dir/lib $platform/lib]
  }
  foreach dir $dirs {
    if {[file exists $dir/$name]} {
      return $dir/$name
    }
  }
  error "no $kind view of $master"
}

# Split an environment list, empty when unset
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return {}
}

# Read one corner's cell, macro and block views; a block's view of the
# corner comes from EXTRA_LIBS_<corner>, else from EXTRA_LIBS
proc read_corner_libraries {view_corner args} {
  global platform cell_corner macro_masters
  read_liberty {*}$args $platform/lib/sg13g2_stdcell_$cell_corner($view_corner).lib
  foreach master $macro_masters {
    read_liberty {*}$args [macro_view $master lib $view_corner]
  }
  set extra [env_list EXTRA_LIBS_$view_corner]
  if {$extra eq ""} {
    set extra [env_list EXTRA_LIBS]
  }
  foreach lib $extra {
    read_liberty {*}$args $lib
  }
}

# Load one corner, or several where CORNERS names them for repair
proc read_libraries {} {
  global corner
  set corners [env_list CORNERS]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
      read_corner_libraries $name -corner $name
    }
  } else {
    read_corner_libraries $corner
  }
}

proc read_physical {} {
  global tech_lef cell_lef macro_masters
  read_lef -tech $tech_lef
  read_lef -library $cell_lef
  foreach master $macro_masters {
    read_lef -library [macro_view $master lef]
  }
  foreach lef [env_list EXTRA_LEFS] {
    read_lef -library $lef
  }
}

# Open the netlist (first stage) or the previous stage's checkpoint
proc open_stage {} {
  global design
  read_libraries
  if {[env_list DB_IN] ne ""} {
    read_db $::env(DB_IN)
  } else {
    read_physical
    read_verilog $::env(NETLIST)
    link_design $design
  }
}

proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  if {[info exists ::clock_tree_built]} {
    forecast_extraction
  }
}

# Have the estimates forecast the extraction rules, where the level's settings
# ask for it
proc forecast_extraction {} {
  global platform forecast_extraction
  if {[info exists forecast_extraction] && $forecast_extraction} {
    set_extraction_rules_file $platform/rcx_patterns.rules
  }
}

# Limit routing to the level's layers, once the block has tracks
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Write the stage's checkpoint: database, DEF and netlist
proc save_stage {} {
  set out $::env(STAGE_OUT)
  file mkdir [file dirname $out]
  write_db $out.odb
  write_def $out.def
  write_verilog $out.v
}

# Use the cells' own grid, since the platform's tracks miss it
proc make_routing_tracks {} {
  global track_pitches
  foreach {layer x_pitch y_pitch} $track_pitches {
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
  }
  set_layers
}

proc report_file {name} {
  set dir $::env(REPORTS)
  file mkdir $dir
  return $dir/$name
}

# Report utilization of the core and density of the rows
proc report_placement_figures {label} {
  set block [ord::get_db_block]
  set dbu2 [expr {double([$block getDefUnits]) ** 2}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu2}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu2}]
  set text [format "%s: cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.3f, row density %.3f" \
    $label $cells $cell_area $macro_area $core_area \
    [expr {($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $row_area}]]
  puts "figures $text"
  set file [open [report_file figures.txt] a]
  puts $file $text
  close $file
}

# Drop two kinds of item from the unconstrained endpoints. Once the tree is
# built, input delays name a reference pin, and the timer then counts an unread
# input as an endpoint, though such a port has no path to constrain. And the
# timer's list counts only clocked checks, so an endpoint whose paths a
# set_max_delay bounds (the scan inputs in functional mode) is listed as well.
proc bounded_by_max_delay {name} {
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    return 0
  }
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] == 0} {
    return 0
  }
  foreach path $paths {
    if {[$path path_group_name] ne "path delay"} {
      return 0
    }
  }
  return 1
}

proc unloaded_inputs_removed {findings} {
  set block [ord::get_db_block]
  set kept {}
  set unread 0
  set bounded 0
  foreach line [split $findings "\n"] {
    set name [string trim $line]
    if {[string match " *" $line]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        incr unread
        continue
      }
      if {$bterm eq "NULL" && [bounded_by_max_delay $name]} {
        incr bounded
        continue
      }
    }
    lappend kept $line
  }
  if {$unread > 0} {
    puts "timing: $unread unread input ports left out of the unconstrained endpoints"
  }
  if {$bounded > 0} {
    puts "timing: $bounded endpoints bounded only by set_max_delay left out of the unconstrained endpoints"
  }
  set kept [lsearch -all -inline -not -regexp $kept {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$}]
  set text [string trim [join $kept "\n"]]
  if {$text ne "" || $unread + $bounded == 0} {
    return [string trim $findings]
  }
  return ""
}

proc report_stage_timing {label} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [report_file ${label}_setup.rpt]
  report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file ${label}_hold.rpt]
  report_check_types -violators -max_slew -max_capacitance -max_fanout > [report_file ${label}_limits.rpt]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set lines [list [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $wns $tns $hold]]
  set corners [env_list CORNERS]
  if {[llength $corners] > 1} {
    foreach name $corners {
      lappend lines [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" $label $name \
        [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
        [sta::worst_slack -min -corner $name] [sta::total_negative_slack -min -corner $name]]
    }
  }
  set file [open [report_file timing.txt] a]
  foreach text $lines {
    puts "timing $text"
    puts $file $text
  }
  close $file

  set setup_file [report_file ${label}_check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
  set file [open $setup_file]
  set findings [unloaded_inputs_removed [string trim [read $file]]]
  close $file
  if {$findings ne ""} {
    puts $findings
    error "constraints leave gaps, see $setup_file"
  }
}

# Report the clock's insertion delay and skew at each loaded corner
proc report_clock_figures {label} {
  set file [report_file ${label}_clock.rpt]
  report_clock_latency -digits 3 > $file
  report_clock_skew -setup -digits 3 >> $file
  report_clock_skew -hold -digits 3 >> $file
  set handle [open $file]
  puts [read $handle]
  close $handle
}

# Cut resistances of the technology LEF, by layer
proc lef_cut_resistances {} {
  global tech_lef
  set values [dict create]
  set layer ""
  set type ""
  set handle [open $tech_lef]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $handle
  if {[dict size $values] == 0} {
    error "no cut resistance in $tech_lef"
  }
  return $values
}

# Extract the routed wires and write one SPEF for every loaded corner, each
# with the capacitance that capacitance_scale gives it against the nominal
# rules. The platform's estimate script leaves a tenth of the LEF's cut
# resistance in the database, so the cuts take the LEF's values for the
# extraction and get their own back after it.
proc extract_corner_parasitics {spef} {
  global platform capacitance_scale
  set tech [ord::get_db_tech]
  set kept [dict create]
  dict for {name ohms} [lef_cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      continue
    }
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  file mkdir [file dirname $spef]
  write_spef $spef

  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)$} $text line unit scale_unit]} {
    error "no C_UNIT line in $spef"
  }
  foreach name [timing_corners] {
    if {![dict exists $capacitance_scale $name]} {
      error "no capacitance scale for corner $name"
    }
    set scale [dict get $capacitance_scale $name]
    set handle [open [file rootname $spef]_$name.spef w]
    puts -nonewline $handle [string map [list $line "*C_UNIT [expr {$unit * $scale}] $scale_unit"] $text]
    close $handle
    puts "parasitics: corner $name written with capacitance x$scale"
  }
  read_corner_parasitics $spef
}

# Read the SPEF of every loaded corner
proc read_corner_parasitics {spef} {
  global corner
  if {[llength [env_list CORNERS]] > 1} {
    foreach name [env_list CORNERS] {
      read_spef -corner $name [file rootname $spef]_$name.spef
    }
  } else {
    read_spef [file rootname $spef]_$corner.spef
  }
}

# Corners of the session, as read_libraries loaded them
proc timing_corners {} {
  global corner
  set corners [env_list CORNERS]
  if {[llength $corners] > 1} {
    return $corners
  }
  return [list $corner]
}

# Count the endpoints under each margin at every loaded corner, and the pins
# over their slew, capacitance or fanout limit
proc count_misses {setup_margin hold_margin} {
  set misses [dict create]
  set several [expr {[llength [env_list CORNERS]] > 1}]
  foreach name [timing_corners] {
    set corner_option {}
    if {$several} {
      set corner_option [list -corner [sta::find_corner $name]]
    }
    dict set misses setup_$name [llength [sta::find_timing_paths -path_delay max {*}$corner_option \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max $setup_margin]]
    dict set misses hold_$name [llength [sta::find_timing_paths -path_delay min {*}$corner_option \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin]]
  }
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  dict set misses fanout [sta::max_fanout_violation_count]
  return $misses
}

proc total_misses {misses} {
  set total 0
  dict for {kind count} $misses {
    incr total $count
  }
  return $total
}

# Master, place, orientation and nets of every cell but fill
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Sort the cells into added, resized, moved, reconnected and removed
proc cell_changes {before after} {
  set changes [dict create added {} resized {} moved {} reconnected {} removed {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
      dict lappend changes resized $name
    } elseif {[lrange $state 1 2] ne [lrange $old 1 2]} {
      dict lappend changes moved $name
    } elseif {[lindex $state 3] ne [lindex $old 3]} {
      dict lappend changes reconnected $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# List every changed cell with its master, or its old and new master
proc write_cell_changes {changes before} {
  set block [ord::get_db_block]
  set handle [open [report_file eco_cells.txt] w]
  dict for {kind names} $changes {
    foreach name $names {
      set inst [$block findInst $name]
      set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
      if {$kind eq "resized"} {
        set master "[lindex [dict get $before $name] 0] $master"
      } elseif {$kind eq "removed"} {
        set master [lindex [dict get $before $name] 0]
      }
      puts $handle "$kind $name $master"
    }
  }
  close $handle
}

# Lock every placed cell that is not named, and return the locked cells
proc lock_cells_except {names} {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets whose wires must be routed again: every net of an added,
# resized or moved cell, the old nets of a removed one, and the nets that a
# reconnected cell changed
proc changed_nets {changes before} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach kind {added resized moved reconnected removed} {
    foreach name [dict get $changes $kind] {
      set old {}
      if {[dict exists $before $name]} {
        set old [lindex [dict get $before $name] 3]
      }
      set new {}
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          lappend new [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
      }
      if {$kind eq "reconnected"} {
        foreach old_name $old new_name $new {
          if {$old_name ne $new_name} {
            dict set names $old_name 1
            dict set names $new_name 1
          }
        }
      } else {
        foreach net_name [concat $old $new] {
          dict set names $net_name 1
        }
      }
    }
  }
  set nets {}
  foreach net_name [dict keys $names] {
    if {$net_name eq ""} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Count the markers in a report of the detailed router
proc count_route_markers {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "router report $file has no marker that can be read"
  }
  return $markers
}

# Route in detail, and call the router again on the wires it left while
# markers remain, at most passes calls in all; return the markers left
proc route_until_clean {report passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    detailed_route -output_drc $report -verbose 1
    set markers [count_route_markers $report]
    puts "route: pass $pass left $markers markers"
    if {$markers == 0} {
      break
    }
  }
  return $markers
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Pieces of the rows that the hard placement blockages leave, the
# standard-cell area, as {x1 y1 x2 y2 row} in database units
proc cell_area_segments {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blockages {
      lassign $blockage bx1 by1 bx2 by2
      if {$by2 <= $y1 || $by1 >= $y2} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece x1 x2
        if {$bx2 <= $x1 || $bx1 >= $x2} {
          lappend kept $piece
          continue
        }
        if {$bx1 > $x1} {
          lappend kept [list $x1 $bx1]
        }
        if {$bx2 < $x2} {
          lappend kept [list $bx2 $x2]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lappend segments [list [lindex $piece 0] $y1 [lindex $piece 1] $y2 $row]
    }
  }
  return $segments
}

# Points of the standard-cell area in microns, every step along each row
# piece's centre line and at both its ends, as a flat list of x and y
proc cell_area_samples {segments step} {
  set dbu [[ord::get_db_block] getDefUnits]
  set samples {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set x1 [expr {$x1 / double($dbu)}]
    set x2 [expr {$x2 / double($dbu)}]
    set y [expr {($y1 + $y2) / (2.0 * $dbu)}]
    for {set x $x1} {$x < $x2} {set x [expr {$x + $step}]} {
      lappend samples $x $y
    }
    lappend samples $x2 $y
  }
  return $samples
}

# Distance from each sample to the nearest centre. Centres are sorted into
# square buckets of the given size, so that a sample searches its own and
# the eight neighbouring buckets, and all centres only when none of those
# lies within one bucket size.
proc nearest_distances {samples centres size} {
  set buckets [dict create]
  foreach {x y} $centres {
    dict lappend buckets "[expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]" $x $y
  }
  set distances {}
  foreach {x y} $samples {
    set column [expr {int(floor($x / $size))}]
    set line [expr {int(floor($y / $size))}]
    set best Inf
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$line + $dy}]"
        if {[dict exists $buckets $key]} {
          foreach {cx cy} [dict get $buckets $key] {
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best} {
              set best $distance
            }
          }
        }
      }
    }
    if {$best > $size} {
      foreach {cx cy} $centres {
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} {
          set best $distance
        }
      }
    }
    lappend distances $best
  }
  return $distances
}

# Place of a run of cells of the given width, in database units: the legal
# site nearest to a point from which the run fits in one piece of row, clear
# of the runs already taken, a dict of {x1 x2} lists by row
proc run_place {segments x y width {taken {}}} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set best_distance Inf
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2 row
    if {$x2 - $x1 < $width || abs($y1 - $y * $dbu) > $best_distance} {
      continue
    }
    set pieces [list [list $x1 $x2]]
    if {[dict exists $taken $y1]} {
      foreach run [dict get $taken $y1] {
        lassign $run run_x1 run_x2
        set kept {}
        foreach piece $pieces {
          lassign $piece piece_x1 piece_x2
          if {$run_x2 <= $piece_x1 || $run_x1 >= $piece_x2} {
            lappend kept $piece
            continue
          }
          if {$run_x1 > $piece_x1} {
            lappend kept [list $piece_x1 $run_x1]
          }
          if {$run_x2 < $piece_x2} {
            lappend kept [list $run_x2 $piece_x2]
          }
        }
        set pieces $kept
      }
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set want [expr {$origin + round(($x * $dbu - $origin) / double($site)) * $site}]
    foreach piece $pieces {
      lassign $piece piece_x1 piece_x2
      set low [expr {$origin + int(ceil(($piece_x1 - $origin) / double($site))) * $site}]
      set high [expr {$origin + int(floor(($piece_x2 - $width - $origin) / double($site))) * $site}]
      if {$high < $low} {
        continue
      }
      set place_x [expr {min(max($want, $low), $high)}]
      set distance [expr {hypot($place_x - $x * $dbu, $y1 - $y * $dbu)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $place_x $y1 [$row getOrient]]
      }
    }
  }
  return $best
}

# Runs that the locked cells take, as run_place reads them
proc locked_runs {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# Ties of each metal revision bit by the bit's name, each as {low INST high INST}
proc revision_pairs {} {
  global revision_tie_pattern
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $revision_tie_pattern [$inst getName]]
        && [regexp {^(.*)\.u_tie_(low|high)$} [$inst getName] -> bit kind]} {
      dict set pairs $bit $kind $inst
    }
  }
  return $pairs
}

# Driver of a net behind any buffers, inverters and delay cells, as {port NAME}
# or {cell INST}, or empty where nothing drives it. Hold repair turns buffers on
# the reset tree into delay cells, so those count as buffers too.
proc driver_behind_buffers {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Source of a reset pin: the port, or the register that feeds the gate ahead
# of the buffers and inverters
proc reset_source {iterm} {
  lassign [driver_behind_buffers [$iterm getNet]] kind gate
  if {$kind ne "cell"} {
    return $gate
  }
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [driver_behind_buffers [$input getNet]] kind source
    if {$kind eq "cell" && [$source findITerm CLK] ne "NULL"} {
      return [$source getName]
    }
  }
  return [$gate getName]
}

# Spare cells by group, from the number in their names
proc spare_groups {} {
  global spare_prefix
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Centre of the box round a group's cells, in microns
proc group_centre {insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list [expr {($x1 + $x2) / (2.0 * $dbu)}] [expr {($y1 + $y2) / (2.0 * $dbu)}]]
}

# Location of every spare cell, by name
proc spare_places {} {
  set places [dict create]
  dict for {group insts} [spare_groups] {
    foreach inst $insts {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

# Compare two text files, such as the DEF of a stage and of its input
proc same_file_content {first second} {
  foreach file [list $first $second] {
    if {![file exists $file]} {
      error "no file $file to compare"
    }
  }
  set handle [open $first]
  set text_first [read $handle]
  close $handle
  set handle [open $second]
  set text_second [read $handle]
  close $handle
  return [expr {$text_first eq $text_second}]
}

# Print an ECO finding and add it to the stage's record
proc eco_note {text} {
  puts "eco: $text"
  set handle [open [report_file eco.txt] a]
  puts $handle $text
  close $handle
}

proc misses_text {misses} {
  set parts {}
  dict for {kind count} $misses {
    lappend parts "[string map {_ " "} $kind] $count"
  }
  return [join $parts ", "]
}

open_stage
set spare_start [spare_places]
read_constraints
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_layers
}
