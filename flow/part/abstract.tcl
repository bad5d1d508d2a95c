# Partition views for the top

source [file dirname [info script]]/../common.tcl

# Timing view of this session's corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $::env(STAGE_OUT)_$corner.lib

# Physical view, once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef $::env(STAGE_OUT).lef
}
