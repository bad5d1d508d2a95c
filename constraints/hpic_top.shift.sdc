# Subsystem, scan shift mode

# Hold the scan enable high, because this mode times only the shift through the chains at 25 MHz.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, because it holds both reset synchronizer outputs inactive during the shift.
set_case_analysis 1 [get_ports scan_mode]

set hpic_clock_period 40.0
set hpic_apb_clock_period 40.0
source [file join [file dirname [info script]] hpic_top.sdc]
