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

# Drop input ports that drive nothing from the unconstrained endpoints. Once
# the tree is built, input delays name a reference pin, and the timer then
# counts an unread input as an endpoint; such a port has no path to constrain.
proc unloaded_inputs_removed {findings} {
  set block [ord::get_db_block]
  set kept {}
  set dropped 0
  foreach line [split $findings "\n"] {
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {[string match " *" $line] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped > 0} {
    puts "timing: $dropped unread input ports left out of the unconstrained endpoints"
  }
  set kept [lsearch -all -inline -not -regexp $kept {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$}]
  set text [string trim [join $kept "\n"]]
  if {$text ne "" || $dropped == 0} {
    return [string trim $findings]
  }
  return ""
}

# Report setup and hold at this stage, and fail on gaps in the constraints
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

open_stage
read_constraints
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_layers
}
