# Worst paths of one level by class

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worst_paths: $name is not set"
  }
  return $::env($name)
}

set design [setting WORST_DESIGN]
set netlist [setting WORST_NETLIST]
set spef [setting WORST_SPEF]
set libraries [setting WORST_LIBS]
set sdc_files [setting WORST_SDC]
set side [setting WORST_SIDE]
set count [setting WORST_COUNT]
set out [setting WORST_OUT]
set memories [setting WORST_MEMORIES]
set blocks [expr {[info exists ::env(WORST_BLOCKS)] ? $::env(WORST_BLOCKS) : ""}]
if {$side ni {max min}} {
  error "worst_paths: side $side is neither max nor min"
}
file delete -force $out/reports $out/paths.tsv $out/summary.tsv
file mkdir $out/reports

# Check every input before the long steps
foreach file [concat $libraries [list $netlist $spef] $sdc_files] {
  if {![file readable $file]} {
    error "worst_paths: cannot read $file"
  }
}

# Read the views, the routed netlist and its extracted wires
foreach library $libraries {
  read_liberty $library
}
puts "worst_paths: reading $netlist"
read_verilog $netlist
link_design $design
puts "worst_paths: reading $spef"
read_spef $spef

# Constrain as sign-off does: a built tree, budgets from its mean arrival
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

# Stop on loaded nets without parasitics, whose delays would be guesses
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set bare 0
set bare_names {}
foreach line [lrange [split $unannotated \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [$pin net]}]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
    lappend bare_names $name
  }
}
if {$bare > 0} {
  error "worst_paths: $bare loaded nets have no parasitics, among them [lrange $bare_names 0 4]"
}
puts "worst_paths: every loaded net has parasitics"

# Sort the pins at the ends of a path into ports, memories, blocks and registers
proc pin_kind {pin} {
  global memories blocks
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $memories} {
    return memory
  }
  if {$master in $blocks} {
    return partition
  }
  return register
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# A path between two clocks is a crossing first, then a port path, then a memory or partition path
proc path_class {path} {
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set start [pin_kind [get_property $path startpoint]]
  set end [pin_kind [get_property $path endpoint]]
  if {$start_clock ne "-" && $end_clock ne "-" && $start_clock ne $end_clock} {
    return crossing
  }
  if {"port" in [list $start $end]} {
    return port
  }
  if {"memory" in [list $start $end]} {
    return memory
  }
  if {"partition" in [list $start $end]} {
    return partition
  }
  return register
}

# Gather the worst path to every endpoint, and again from each kind of start, so that a path of one
# class is not hidden behind a worse path of another class to the same endpoint
set memory_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]]
set block_pins {}
foreach block $blocks {
  lappend block_pins {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $block" *]]
}
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[pin_kind $pin] eq "register"} {
    lappend register_clock_pins $pin
  }
}
set searches [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]] \
  registers [list -from $register_clock_pins]]
if {[llength $memory_pins]} {
  lappend searches memories_from [list -from $memory_pins] memories_to [list -to $memory_pins]
}
if {[llength $block_pins]} {
  lappend searches partitions_from [list -from $block_pins] partitions_to [list -to $block_pins]
}
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      lappend searches "[get_name $launch]_to_[get_name $capture]" [list -from $launch -to $capture]
    }
  }
}

# Take each path's figures and pins at once, since the next search frees the paths of the last
array set seen {}
set found {}
foreach {label options} $searches {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 {*}$options]
  set added 0
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    if {[info exists seen($start,$end)]} {
      continue
    }
    set seen($start,$end) 1
    set clocks [list [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    lappend found [list [get_property $path slack] [path_class $path] [$path check_role] {*}$clocks \
      $start $end $start_pin $end_pin]
    incr added
  }
  puts "worst_paths: search $label gave [llength $paths] paths, $added new"
}

# Add the paths asked for by name, between exact pins or ports
proc exact_pin {name} {
  # Bus bits of a macro match as written, escaped brackets in a flattened register's name
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    foreach pin [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]] {
      if {[get_full_name $pin] eq $name} {
        return $pin
      }
    }
  }
  error "worst_paths: no pin or port $name"
}

set named [expr {[info exists ::env(WORST_NAMED)] ? $::env(WORST_NAMED) : ""}]
foreach {start end} $named {
  set start_pin [exact_pin $start]
  set end_pin [exact_pin $end]
  set path [lindex [find_timing_paths -path_delay $side -from $start_pin -to $end_pin] 0]
  if {$path eq ""} {
    error "worst_paths: no path from $start to $end"
  }
  set clocks [list [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
  lappend found [list [get_property $path slack] named [$path check_role] {*}$clocks $start $end $start_pin $end_pin]
}

# Keep the worst few of each class and write each one's stages
set classes {register port memory partition crossing named}
set file [open $out/paths.tsv w]
puts $file "class\trank\tcheck\tslack_ns\tstart_clock\tend_clock\tstartpoint\tendpoint\treport"
foreach class $classes {
  set ranked [lsort -real -index 0 [lsearch -all -inline -index 1 $found $class]]
  set kept [expr {$class eq "named" ? $ranked : [lrange $ranked 0 [expr {$count - 1}]]}]
  puts $file "total\t$class\t[llength $ranked]"
  set rank 0
  foreach item $kept {
    lassign $item slack class role start_clock end_clock start end start_pin end_pin
    incr rank
    set report reports/${class}_$rank.rpt
    # Redirect in this scope, since with_output_to_variable runs its body without the caller's variables
    sta::redirect_string_begin
    report_checks -path_delay $side -from $start_pin -to $end_pin \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4
    set text [sta::redirect_string_end]
    if {![string match "*Startpoint:*" $text]} {
      error "worst_paths: no report of the path from $start to $end"
    }
    set handle [open $out/$report w]
    puts $handle $text
    close $handle
    puts $file [join [list $class $rank $role [format %.4f $slack] $start_clock $end_clock $start $end $report] \t]
  }
  puts "worst_paths: class $class has [llength $ranked] paths, [llength $kept] reported"
}
close $file

# Write the summary last, so that its final line shows a finished run
set file [open $out/summary.tsv w]
puts $file "design\t$design"
puts $file "side\t$side"
puts $file "netlist\t$netlist"
puts $file "spef\t$spef"
puts $file "libraries\t[join $libraries { }]"
puts $file "sdc\t[join $sdc_files { }]"
puts $file "unannotated_loaded\t$bare"
puts $file "wns_ns\t[format %.4f [sta::worst_slack -$side]]"
puts $file "complete\tyes"
close $file
puts "worst_paths: results in $out"
