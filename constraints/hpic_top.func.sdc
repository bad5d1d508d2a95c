# Subsystem, functional mode

# Hold the scan enable low, because functional timing must not pass through the scan muxes.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, because the reset synchronizers then drive the resets as in operation.
set_case_analysis 0 [get_ports scan_mode]

set hpic_clock_period 8.680
set hpic_apb_clock_period 20.0
source [file join [file dirname [info script]] hpic_top.sdc]
