# Partition constraints

# The mode files set the period and the test-input case analysis, then source this file.
if {![info exists hpic_clock_period]} {
  set hpic_clock_period 8.680
}

# Core clock
create_clock -name clk -period $hpic_clock_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock slew on every pin of the tree, as the specification derives it
set_max_transition -clock_path 0.30 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set antenna_inputs [get_ports {ant_in_i[*] ant_in_q[*] ant_in_valid ant_in_sync}]
set antenna_outputs [get_ports {ant_out_i[*] ant_out_q[*] ant_out_valid ant_out_sync}]
set job_inputs [get_ports {job_valid job_probe job_lane[*] job_pos[*] job_phase[*] job_chips[*] job_weight[*]}]
set credit_outputs [get_ports {job_credit[*]}]
set setting_inputs [get_ports {cfg_enable cfg_scale[*]}]
set status_outputs [get_ports {sts_sat sts_sync}]
set reset_inputs [get_ports rst_n]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Drive every input from a mid-size buffer at the top
# Write the views for the top with SDC_PORT_DRIVERS=0, so that no arc of a view counts a driver's delay.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $antenna_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $job_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $setting_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
}

# Load the outputs with the top's port buffer or first repeater and its wire
set_load 0.015 $antenna_outputs
set_load 0.040 $credit_outputs
set_load 0.040 $status_outputs
set_load 0.040 $test_outputs

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Antenna samples from the front end ports on the west edge
set_input_delay {*}$outside -max 5.55 $antenna_inputs
set_input_delay {*}$outside -min -0.15 $antenna_inputs

# Cleaned samples to the demodulator ports on the east edge
set_output_delay {*}$outside -max 5.70 $antenna_outputs
set_output_delay {*}$outside -min -0.05 $antenna_outputs

# Job link from the scheduler, sized by the farthest and the nearest instance
set_input_delay {*}$outside -max 6.40 $job_inputs
set_input_delay {*}$outside -min 0.10 $job_inputs

# Credits back to the scheduler
set_output_delay {*}$outside -max 5.40 $credit_outputs
set_output_delay {*}$outside -min -0.10 $credit_outputs

# Settings from the top's shadow registers
set_input_delay {*}$outside -max 6.20 $setting_inputs
set_input_delay {*}$outside -min 0.20 $setting_inputs

# Status pulses to the top's counters
set_output_delay {*}$outside -max 5.25 $status_outputs
set_output_delay {*}$outside -min -0.15 $status_outputs

# Synchronized core reset from the top, timed for recovery and removal
set_input_delay {*}$outside -max 5.20 $reset_inputs
set_input_delay {*}$outside -min 1.10 $reset_inputs

# Scan chains, wired straight to the top's south edge
if {![info exists hpic_mode]} {
  set hpic_mode func
}

# Shift at 40 ns, half the period to each level
if {$hpic_mode eq "shift"} {
  set_input_delay {*}$outside -max 20.00 $test_inputs
  set_input_delay {*}$outside -min 0.10 $test_inputs
  set_output_delay {*}$outside -max 20.00 $test_outputs
  set_output_delay {*}$outside -min 0.30 $test_outputs
}

# Functional mode, scan_en held low
if {$hpic_mode eq "func"} {
  # The views are written with SDC_SCAN_EXCEPTIONS=0, so that they carry every check and arc of the scan
  # ports; the level that reads them applies the exceptions of its mode.
  if {![info exists ::env(SDC_SCAN_EXCEPTIONS)] || $::env(SDC_SCAN_EXCEPTIONS)} {
    # Bound scan_in to one core clock period instead of a clocked budget. With scan_en low every scan flop
    # loads D, but the library's SCD setup and hold arcs carry no condition on SCE, so the case analysis
    # leaves the path from scan_in to the first flop of each chain timed.
    set_max_delay 8.68 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # Remove the hold checks on the same paths, because no register captures SCD while scan_en is low.
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # Bound scan_out the same way. The case analysis leaves the path from the chain's last flop to the
    # port timed, but at the top the port reaches only the top's scan outputs, through buffers, which
    # carry test data in shift only. The top's own timing still times the whole path to them.
    set_max_delay 8.68 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
  }
}
