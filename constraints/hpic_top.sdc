# Subsystem constraints

# The mode files set the periods and the test-input case analysis, then source this file.
if {![info exists hpic_clock_period]} {
  set hpic_clock_period 8.680
}
if {![info exists hpic_apb_clock_period]} {
  set hpic_apb_clock_period 20.0
}

# Core clock
create_clock -name clk -period $hpic_clock_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period $hpic_apb_clock_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Clock slew on every pin of both trees, as the specification derives it
set_max_transition -clock_path 0.30 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set front_end_inputs [get_ports {fe_frame_sync fe_ant*_i[*] fe_ant*_q[*] fe_ant*_valid fe_ant*_sync}]
set demodulator_outputs [get_ports {dm_ant*_i[*] dm_ant*_q[*] dm_ant*_valid dm_ant*_sync}]
set decoder_inputs [get_ports {dec_data[*] dec_valid}]
set decoder_outputs [get_ports dec_ready]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set reset_inputs [get_ports {rst_n presetn}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set apb_scan_inputs [get_ports {scan_in[9]}]
set apb_scan_outputs [get_ports {scan_out[9]}]
set test_inputs [get_ports {scan_en scan_mode}]

# Drive every input from a mid-size buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $front_end_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $decoder_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_scan_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_scan_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs

# Load the outputs with the neighbour's input and a short wire
set_load 0.010 $demodulator_outputs
set_load 0.020 $decoder_outputs
set_load 0.020 $apb_outputs
set_load 0.020 $core_scan_outputs
set_load 0.020 $apb_scan_outputs

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Extra hold margin on the clocked inputs, which only the flow asks for (SDC_PORT_HOLD_MARGIN, ns).
# The top's own mean arrival counts its registers alone; across both levels the partitions'
# registers take part too, and at the fast corner that mean came out 70 ps earlier (run flat-1),
# which moves every input's hold budget by as much.
# The flow's settings hold the margin as port_hold_margin, so this file keeps its own name.
set input_hold_margin 0.0
if {[info exists ::env(SDC_PORT_HOLD_MARGIN)]} {
  set input_hold_margin $::env(SDC_PORT_HOLD_MARGIN)
}
set input_min [expr {0.0 - $input_hold_margin}]

# Reference register of the port delays
# Flat timing must give the register that the top's own timing picks, in SDC_PORT_REFERENCE_CLK and
# SDC_PORT_REFERENCE_PCLK, because over both levels the mean arrival counts the partitions' registers too
# and lands elsewhere, while the budgets are the top's own contract at its ports. The flow and sign-off leave both unset.
proc port_reference {clock variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return [at_mean_arrival $clock]
  }
  set pin [get_pins -quiet $::env($variable)]
  if {[llength $pin] != 1} {
    error "$variable: [llength $pin] pins match $::env($variable)"
  }
  return [list -clock $clock -reference_pin [lindex $pin 0]]
}
set core_outside [port_reference clk SDC_PORT_REFERENCE_CLK]
set apb_outside [port_reference pclk SDC_PORT_REFERENCE_PCLK]

# Front end, adjacent on the west
set_input_delay {*}$core_outside -max 3.90 $front_end_inputs
set_input_delay {*}$core_outside -min $input_min $front_end_inputs

# Demodulators, adjacent on the east
set_output_delay {*}$core_outside -max 3.90 $demodulator_outputs
set_output_delay {*}$core_outside -min 0.00 $demodulator_outputs

# Decoder link, across the die
set_input_delay {*}$core_outside -max 4.70 $decoder_inputs
set_input_delay {*}$core_outside -min $input_min $decoder_inputs
set_output_delay {*}$core_outside -max 4.70 $decoder_outputs
set_output_delay {*}$core_outside -min 0.00 $decoder_outputs

# APB
set_input_delay {*}$apb_outside -max 10.00 $apb_inputs
set_input_delay {*}$apb_outside -min $input_min $apb_inputs
set_output_delay {*}$apb_outside -max 10.00 $apb_outputs
set_output_delay {*}$apb_outside -min 0.00 $apb_outputs

# Scan chains of the core clock (partitions and top) and of the APB clock
set_input_delay {*}$core_outside -max 2.00 $core_scan_inputs
set_input_delay {*}$core_outside -min $input_min $core_scan_inputs
set_output_delay {*}$core_outside -max 2.00 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.00 $core_scan_outputs
set_input_delay {*}$apb_outside -max 2.00 $apb_scan_inputs
set_input_delay {*}$apb_outside -min $input_min $apb_scan_inputs
set_output_delay {*}$apb_outside -max 2.00 $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.00 $apb_scan_outputs

# Raw resets
# Bound rst_n and presetn to one core clock period instead of a clocked budget, because both are asynchronous
# and reach only the reset synchronizers, which release them in their own domain.
set_max_delay 8.68 -ignore_clock_latency -from $reset_inputs
# Remove their hold checks, because an asynchronous input has no launching edge to hold against.
set_false_path -hold -from $reset_inputs

# Synchronized core reset into the partitions
# The partitions' views ask only for their own hold time at rst_n, so the repairs alone can leave less than
# the 1.10 ns that the partition's budget assumes. While the flow repairs, bound the path from the
# synchronizer's clock pin to each rst_n pin by the budget instead. The bounds move by 0.07 ns, the lead of
# the synchronizer's early clock over the partitions' mean arrival at the fast corner, and by the inputs'
# further hold margin. Sign-off reads none of this.
if {[info exists ::env(SDC_PORT_HOLD_MARGIN)]} {
  set core_reset_sync [get_cells u_core_reset_sync.u_sync.q*]
  set partition_resets [get_pins u_part*/rst_n]
  # Disable the views' setup and hold arcs at rst_n, because a check at the pin would add its own time to the bounds.
  set_disable_timing -from clk -to rst_n [get_cells u_part*]
  # Hold the reset to the budget's -min of 1.10 ns from the partitions' mean arrival, with margin.
  set_min_delay [expr {1.10 + 0.07 + $input_hold_margin}] -ignore_clock_latency -from $core_reset_sync -to $partition_resets
  # Keep it within the budget's -max of 5.20 ns, with the same margin.
  set_max_delay [expr {5.20 - 0.07 - $input_hold_margin}] -ignore_clock_latency -from $core_reset_sync -to $partition_resets
}

# Data slew while the flow repairs
# The router's timer and OpenSTA disagree on the output slew of some complex gates (sg13g2_a21oi_1 by
# 0.11 ns), and a weak gate that takes such a slew into a long net carries the difference into the
# top's Liberty view. Hold every data pin to 0.75 ns while the flow repairs, so that no weak gate drives a
# long net. Sign-off reads none of this.
if {[info exists ::env(SDC_PORT_HOLD_MARGIN)]} {
  set_max_transition 0.75 [current_design]
}

# Partition pin budgets
# The views time the partitions' side of each pin path from the partition's own layout, so the repairs see
# the top's slack through a pin but not the partition's budget there, and can spend the budget while the
# whole path still meets timing. While the flow repairs, tighten the clocked paths through the partition
# pins by the partition's own slack at each pin group, so that the top keeps its share within the budget.
# Each group takes the largest own slack of its pins on the partition's present layout (part-budget), with
# 0.05 ns for the views' own error and the flow's wires against extraction. Sign-off reads none of this.
# Setup is tightened at every clocked group. Hold is tightened where the top's hold share has come within
# 0.1 ns of the minimum, twice the margin that the rebudget keeps for later changes of the top, and where
# the group's own slack is close enough at all its pins for one figure to serve. The others are left to
# the views.
if {[info exists ::env(SDC_PORT_HOLD_MARGIN)]} {
  set budget_margin 0.05

  # Antenna inputs, own setup slack 1.631 ns
  set partition_antenna_inputs [get_pins {u_part*/ant_in_i[*] u_part*/ant_in_q[*] u_part*/ant_in_valid u_part*/ant_in_sync}]
  set_max_delay [expr {$hpic_clock_period - 1.631 - $budget_margin}] -through $partition_antenna_inputs

  # Job link inputs, own slack 1.419 and 0.206 ns
  set partition_job_inputs [get_pins {u_part*/job_valid u_part*/job_probe u_part*/job_lane[*] u_part*/job_pos[*]
    u_part*/job_phase[*] u_part*/job_chips[*] u_part*/job_weight[*]}]
  set_max_delay [expr {$hpic_clock_period - 1.419 - $budget_margin}] -through $partition_job_inputs
  set_min_delay [expr {0.206 + $budget_margin}] -through $partition_job_inputs

  # Setting inputs, own slack 1.348 and 0.352 ns
  set partition_setting_inputs [get_pins {u_part*/cfg_enable u_part*/cfg_scale[*]}]
  set_max_delay [expr {$hpic_clock_period - 1.348 - $budget_margin}] -through $partition_setting_inputs
  set_min_delay [expr {0.352 + $budget_margin}] -through $partition_setting_inputs

  # Credit outputs, own setup slack 2.182 ns
  # Hold the setup share to 5.261 ns, 0.139 ns inside the 5.40 ns budget, so that the 0.75 ns that the
  # rebudget kept above the share it was derived from (4.511 ns) stays free for later changes of the top.
  # End the bound at the clocked registers, because the pins' antenna diodes would otherwise end paths too.
  set partition_credit_outputs [get_pins {u_part*/job_credit[*]}]
  set_max_delay [expr {$hpic_clock_period - 2.182 - (5.40 - 5.261) - $budget_margin}] \
    -through $partition_credit_outputs -to [get_clocks clk]

  # Status outputs, own setup slack 1.848 ns
  set partition_status_outputs [get_pins {u_part*/sts_sat u_part*/sts_sync}]
  set_max_delay [expr {$hpic_clock_period - 1.848 - $budget_margin}] -through $partition_status_outputs -to [get_clocks clk]

  # Antenna outputs, own setup slack 1.795 ns
  # Tighten the demodulator ports' own delay instead of a path delay, because a path delay to an output
  # port drops the clock arrival at the port delays' reference register. The partitions alone drive them.
  # Their own hold slack spreads from 0.18 to 0.41 ns over the pins. One figure for all of them padded
  # most of these paths in a trial (budget-trial-1) and cost them setup, so hold is left to the views.
  set_output_delay {*}$core_outside -max [expr {3.90 + 1.795 + $budget_margin}] $demodulator_outputs

  # Scan inputs, own hold slack 0.201 ns in the shift
  # The path is the same in both modes. Only hold is tightened, because the shift maximum of 20 ns lies far
  # beyond the top's own 2.0 ns at its scan ports.
  set partition_scan_inputs [get_pins {u_part*/scan_in[*]}]
  set_min_delay [expr {0.201 + $budget_margin}] -through $partition_scan_inputs

  # Scan outputs, own hold slack 0.528 ns in the shift, at the scan ports that the partitions drive
  set partition_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7]}]
  set_output_delay {*}$core_outside -min [expr {0.00 - 0.528 - $budget_margin}] $partition_scan_outputs
}

# Crossings from pclk to clk
set core_side_crossings [get_cells {
  u_apb.u_access_crossing.u_request_sync.stage*
  u_apb.u_access_crossing.acknowledge*
  u_apb.u_event_crossing.u_acknowledge_sync.stage*
  u_apb.u_core.*
}]
# Bound the request and acknowledge synchronizers, the access acknowledge toggle and the access and settings data, which the clk side reads only on a synchronized request, to one core clock period. The two clocks are
# unrelated, and the held data is stable for at least two clk cycles before it is loaded.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to $core_side_crossings
# Remove the hold checks on the same paths, because their first stages resolve or ignore a late change.
set_false_path -hold -from [get_clocks pclk] -to $core_side_crossings

# Crossings from clk to pclk
set apb_side_crossings [get_cells {
  u_apb.u_access_crossing.u_acknowledge_sync.stage*
  u_apb.u_event_crossing.u_request_sync.stage*
  u_apb.u_table_idle_sync.stage*
  u_apb.u_aligned_sync.stage*
  u_apb.u_core_state_sync.stage*
  u_apb.u_regs.*
}]
# Bound the acknowledge, event and status synchronizers, the core reset carried into pclk, and the answer,
# event and snapshot data that u_apb.u_regs reads only after a synchronized acknowledge or event, to one
# core clock period. The held data is stable for at least two pclk cycles before it is read.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to $apb_side_crossings
# Remove the hold checks on the same paths, because their first stages resolve or ignore a late change.
set_false_path -hold -from [get_clocks clk] -to $apb_side_crossings
