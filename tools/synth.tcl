# Synthesis of one level

set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# Read the slow libraries, cells first since they set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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

# Build and report
synthesize -stages $::env(SYNTH_STAGES)
report_results
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_REPORT)
