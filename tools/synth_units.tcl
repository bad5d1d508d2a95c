# Cell counts of one level by unit

set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# Read the views and the rules of the level's own synthesis
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module, but optimize across its borders as the flat build does and
# then hand each cell back to its module, so the counts add up to a flat build's
set_keep_hierarchy -all -across

# Read the sources; a hardened level below stays a black box
set files {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$files
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, then count by module and flat
synthesize
set report $::env(SYNTH_UNITS_REPORT)
report_cell_usage > $report
report_cell_usage -flat > $report.flat

# Read each module's own standard cells and its submodules back from the report
set handle [open $report]
set module ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    set own($module) 0
    set flops($module) 0
    set children($module) {}
    continue
  }
  if {$module eq "" || $module eq "design hierarchy"} {
    continue
  }
  if {[regexp {^\s+(\d+)\s+[0-9.]+\s+cells$} $line -> count]} {
    set own($module) [expr {$own($module) + $count}]
  } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+(RM_\S+)$} $line -> count macro]} {
    set own($module) [expr {$own($module) - $count}]
  } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+sg13g2_s?df\S*$} $line -> count]} {
    set flops($module) [expr {$flops($module) + $count}]
  } elseif {[regexp {^\s+(\d+)\s+-\s{3}(\S+)$} $line -> count child]} {
    lappend children($module) $child $count
  }
}
close $handle
if {![info exists own($top)]} {
  error "synth_units: no section for $top in $report"
}

proc rolled {module {kind own}} {
  upvar #0 $kind figure
  global children
  if {![info exists figure($module)]} {
    error "synth_units: no section for $module"
  }
  set total $figure($module)
  foreach {child count} $children($module) {
    set total [expr {$total + $count * [rolled $child $kind]}]
  }
  return $total
}

# Write the top's own cells and each unit below it, variants of one module together
set table [open $report.tsv w]
puts $table "unit\tinstances\tcells\tregisters"
puts $table "$top (own logic)\t1\t$own($top)\t$flops($top)"
array set unit_cells {}
array set unit_flops {}
array set unit_count {}
foreach {child count} $children($top) {
  regsub {(__[0-9a-f]+)?(\$[0-9a-z]+)?$} $child "" base
  if {![info exists unit_cells($base)]} {
    set unit_cells($base) 0
    set unit_flops($base) 0
    set unit_count($base) 0
  }
  set unit_cells($base) [expr {$unit_cells($base) + $count * [rolled $child]}]
  set unit_flops($base) [expr {$unit_flops($base) + $count * [rolled $child flops]}]
  incr unit_count($base) $count
}
foreach base [lsort [array names unit_cells]] {
  puts $table "$base\t$unit_count($base)\t$unit_cells($base)\t$unit_flops($base)"
}

# Write the units one level down, under their parent's name
array set part_cells {}
array set part_flops {}
array set part_count {}
foreach {child count} $children($top) {
  regsub {(__[0-9a-f]+)?(\$[0-9a-z]+)?$} $child "" base
  foreach {grandchild inner} $children($child) {
    regsub {(__[0-9a-f]+)?(\$[0-9a-z]+)?$} $grandchild "" name
    set key "$base/$name"
    if {![info exists part_cells($key)]} {
      set part_cells($key) 0
      set part_flops($key) 0
      set part_count($key) 0
    }
    set part_cells($key) [expr {$part_cells($key) + $count * $inner * [rolled $grandchild]}]
    set part_flops($key) [expr {$part_flops($key) + $count * $inner * [rolled $grandchild flops]}]
    incr part_count($key) [expr {$count * $inner}]
  }
}
foreach key [lsort [array names part_cells]] {
  puts $table "$key\t$part_count($key)\t$part_cells($key)\t$part_flops($key)"
}
puts $table "total\t\t[rolled $top]\t[rolled $top flops]"
close $table
puts "synth_units: [rolled $top] standard cells in $top, by unit in $report.tsv"
