# Hand-off views

source [file dirname [info script]]/common.tcl

# Extract the routed wires, then read the constraints with the tree built, so
# that the port budgets resolve to a register at the tree's mean arrival
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set out $::env(VIEWS_OUT)
file mkdir $out

# Write the constraints of one mode, with numbers and the resolved reference pin.
# Name the driving cells without their library, which is the slow corner's, so
# that the file reads at every corner.
if {[info exists ::env(MODE)]} {
  set sdc_file $out/$design.$::env(MODE).sdc
  write_sdc -digits 4 $sdc_file
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set handle [open $sdc_file w]
  puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $handle
} else {
  # Write this corner's parasitics and timing view
  write_spef $out/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

  # Write the physical view once. A level that keeps its shapes apart for the
  # level above names its bloat factor; the others block each layer in use.
  if {$corner eq "slow"} {
    if {[info exists abstract_bloat_factor]} {
      write_abstract_lef -bloat_factor $abstract_bloat_factor $out/$design.lef
    } else {
      write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }
  }
}
