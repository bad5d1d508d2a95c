# Port timing of a routed level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "liberty_check: $name is not set"
  }
  return $::env($name)
}

set design [setting CHECK_DESIGN]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set libraries [setting CHECK_LIBS]
set out [setting CHECK_OUT]
file delete -force $out
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    error "liberty_check: cannot read $file"
  }
}

# Read the corner's libraries, the routed netlist and its parasitics
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $design
read_spef $spef

# Count the drivers of loaded nets that have no parasitics; unloaded outputs need none
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set bare 0
set unresolved 0
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unresolved
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
puts "liberty_check: $unresolved unannotated drivers could not be looked up"
puts "liberty_check: $bare drivers of loaded nets have no parasitics"

# Read the constraints before the tree counts as built, so that every budget
# names its clock alone and can be cleared
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clear what the timing model leaves out: the budgets and the clock
# uncertainty. The constraints come without driving cells already.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set source_names [lsort -unique [concat {*}[lmap clock [all_clocks] {
  lmap pin [get_property $clock sources] { get_full_name $pin }
}]]]
set data_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $source_names ? [continue] : $port}
}]
foreach clock $clock_names {
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set sta_recovery_removal_checks_enabled 1

set handle [open $out.part w]
puts $handle "port\tdirection\tclock\tkind\tedge\tvalue_ns\tload_pf\tthrough"
proc record {handle port direction clock kind edge value through {load 0}} {
  puts $handle [join [list $port $direction $clock $kind $edge [format %.5f $value] [format %.6f $load] $through] \t]
}

# Time each input against each clock: the worst setup and hold margin over the
# registers that the clock captures, and any path straight to an output. Keep
# the OCV derates here, because the model folds them into its checks, which
# the top cannot derate.
foreach clock $clock_names {
  set period [get_property [get_clocks $clock] period]
  puts "liberty_check: clock $clock, period $period ns, [llength $data_inputs] inputs"
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set count 0
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {kind side} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
                        -endpoint_path_count 1 -sort_by_slack] {
          set end [get_property $path endpoint]
          set end_clock [get_property $path endpoint_clock]
          if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
            continue
          }
          set slack [get_property $path slack]
          if {[get_property $end is_port]} {
            set through [expr {$kind eq "setup" ? "late" : "early"}]
            set value [expr {$kind eq "setup" ? $period - $slack : $slack}]
            record $handle $name input $clock $through $edge $value [get_full_name $end]
            continue
          }
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $end]]
          }
        }
        if {$worst ne ""} {
          lassign $worst slack end
          record $handle $name input $clock $kind $edge [expr {$kind eq "setup" ? $period - $slack : -$slack}] $end
        }
      }
    }
    incr count
    if {$count % 100 == 0} {
      puts "liberty_check: $clock: $count inputs timed"
    }
  }
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}

# Time each output against each clock with the inputs quiet: the latest and
# earliest arrival from the clock's edge at its port. Drop the OCV derates
# here, because the model leaves its delays underated for the top to derate.
unset_timing_derate
foreach clock $clock_names {
  set period [get_property [get_clocks $clock] period]
  puts "liberty_check: clock $clock, [llength [all_outputs]] outputs"
  set_output_delay 0 -clock $clock [all_outputs]
  set count 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    foreach edge {rise fall} {
      foreach {kind side} {late max early min} {
        foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 \
                        -endpoint_path_count 1 -sort_by_slack] {
          set start_clock [get_property $path startpoint_clock]
          if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
            continue
          }
          set slack [get_property $path slack]
          set value [expr {$kind eq "late" ? $period - $slack : $slack}]
          record $handle $name output $clock $kind $edge $value [get_full_name [get_property $path startpoint]] $load
        }
      }
    }
    incr count
    if {$count % 100 == 0} {
      puts "liberty_check: $clock: $count outputs timed"
    }
  }
  unset_output_delay -clock $clock [all_outputs]
}

# Write the table last, so that only a finished run leaves one
close $handle
file rename -force $out.part $out
puts "liberty_check: port timing in $out"
