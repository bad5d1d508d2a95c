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
set cell_lib $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib

# Find a macro's view in the platform first, then in the kit
proc macro_view {master kind} {
  global platform sram_dir sram_corner corner
  if {$kind eq "lef"} {
    set name $master.lef
  } else {
    set name ${master}_$sram_corner($corner).lib
  }
  foreach dir [list $platform/$kind $sram_dir/$kind] {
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

proc read_libraries {} {
  global cell_lib macro_masters
  read_liberty $cell_lib
  foreach master $macro_masters {
    read_liberty [macro_view $master lib]
  }
  foreach lib [env_list EXTRA_LIBS] {
    read_liberty $lib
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

# Report setup and hold at this stage, and fail on gaps in the constraints
proc report_stage_timing {label} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [report_file ${label}_setup.rpt]
  report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file ${label}_hold.rpt]
  report_check_types -violators -max_slew -max_capacitance -max_fanout > [report_file ${label}_limits.rpt]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set text [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $wns $tns $hold]
  puts "timing $text"
  set file [open [report_file timing.txt] a]
  puts $file $text
  close $file

  set setup_file [report_file ${label}_check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
  set file [open $setup_file]
  set findings [string trim [read $file]]
  close $file
  if {$findings ne ""} {
    puts $findings
    error "constraints leave gaps, see $setup_file"
  }
}

open_stage
read_constraints
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_layers
}
