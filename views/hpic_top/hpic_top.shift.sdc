# libraries: sg13g2_stdcell_slow_1p08V_125C.lib -corner slow, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib -corner slow, RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib -corner slow, hpic_part_slow.lib -corner slow, sg13g2_stdcell_fast_1p32V_m40C.lib -corner fast, RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib -corner fast, RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib -corner fast, hpic_part_fast.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design hpic_top
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 40.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2600 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name pclk -period 40.0000 [get_ports {pclk}]
set_clock_uncertainty -setup 0.2600 pclk
set_clock_uncertainty -hold 0.0500 pclk
set_propagated_clock [get_clocks {pclk}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_penable}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_penable}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_psel}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_psel}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwrite}]
set_input_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[0]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[10]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[11]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[12]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[13]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[14]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[15]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[16]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[17]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[18]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[19]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[1]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[20]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[21]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[22]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[23]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[24]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[25]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[26]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[27]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[28]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[29]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[2]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[30]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[31]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[3]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[4]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[5]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[6]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[7]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[8]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[9]}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_valid}]
set_input_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_sync}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_sync}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_valid}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant0_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_sync}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_sync}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_valid}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant1_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_sync}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_sync}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_valid}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant2_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[0]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[10]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[11]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[12]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[13]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[14]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[15]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[16]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[17]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[18]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[19]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[1]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[20]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[21]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[22]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[23]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[2]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[3]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[4]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[5]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[6]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[7]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[8]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[9]}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_sync}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_sync}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_valid}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_ant3_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_frame_sync}]
set_input_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {fe_frame_sync}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 2.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_irq}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_irq}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pready}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pready}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pslverr}]
set_output_delay 10.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {apb_pslverr}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_ready}]
set_output_delay 4.7000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dec_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_sync}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_sync}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_valid}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant0_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_sync}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_sync}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_valid}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant1_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_sync}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_sync}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_valid}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant2_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[0]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[10]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[11]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[12]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[13]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[14]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[15]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[16]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[17]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[18]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[19]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[1]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[20]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[21]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[22]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[23]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[2]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[3]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[4]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[5]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[6]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[7]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[8]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[9]}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_sync}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_sync}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_valid}]
set_output_delay 3.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {dm_ant3_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_sched.u_credit.count[1][1][0]$_DFF_PP0_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 2.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.u_regs.irq_status[1]$_DFF_PP0_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_apb.u_access_crossing.u_acknowledge_sync.stage[0]$_DFF_P_}]\
           [get_cells {u_apb.u_access_crossing.u_acknowledge_sync.stage[1]$_DFF_P_}]\
           [get_cells {u_apb.u_aligned_sync.stage$_DFF_PP0_}]\
           [get_cells {u_apb.u_core_state_sync.stage$_SDFF_PP1_}]\
           [get_cells {u_apb.u_event_crossing.u_request_sync.stage[0]$_DFF_P_}]\
           [get_cells {u_apb.u_event_crossing.u_request_sync.stage[1]$_DFF_P_}]\
           [get_cells {u_apb.u_regs.irq_enable[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_status[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[4]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[5]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.op_commit$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_read$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_settings$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_snapshot$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_write$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.rdata[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.ready$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.set_antenna[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_antenna[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_antenna[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_antenna[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_enable$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[5]$_DFFE_PP__688}]\
           [get_cells {u_apb.u_regs.set_lead_min[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[1]$_DFFE_PP__700}]\
           [get_cells {u_apb.u_regs.set_lead_min[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[2]$_DFFE_PP__683}]\
           [get_cells {u_apb.u_regs.set_scale[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[0]$_DFFE_PP__669}]\
           [get_cells {u_apb.u_regs.set_user[100]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[100]$_DFFE_PP__641}]\
           [get_cells {u_apb.u_regs.set_user[101]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[102]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[103]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[103]$_DFFE_PP__659}]\
           [get_cells {u_apb.u_regs.set_user[104]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[105]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[106]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[107]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[108]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[109]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[110]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[110]$_DFFE_PP__626}]\
           [get_cells {u_apb.u_regs.set_user[111]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[112]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[113]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[113]$_DFFE_PP__629}]\
           [get_cells {u_apb.u_regs.set_user[114]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[114]$_DFFE_PP__642}]\
           [get_cells {u_apb.u_regs.set_user[115]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[116]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[117]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[118]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[119]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[120]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[121]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[122]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[123]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[124]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[125]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[126]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[126]$_DFFE_PP__648}]\
           [get_cells {u_apb.u_regs.set_user[127]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[128]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[128]$_DFFE_PP__612}]\
           [get_cells {u_apb.u_regs.set_user[129]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[130]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[130]$_DFFE_PP__690}]\
           [get_cells {u_apb.u_regs.set_user[131]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[132]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[133]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[134]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[135]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[136]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[137]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[138]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[139]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[140]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[141]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[142]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[143]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[144]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[145]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[146]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[147]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[148]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[149]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[150]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[151]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[152]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[153]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[154]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[155]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[155]$_DFFE_PP__652}]\
           [get_cells {u_apb.u_regs.set_user[156]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[157]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[158]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[159]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[159]$_DFFE_PP__662}]\
           [get_cells {u_apb.u_regs.set_user[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[160]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[161]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[162]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[163]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[164]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[165]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[166]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[166]$_DFFE_PP__638}]\
           [get_cells {u_apb.u_regs.set_user[167]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[168]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[169]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[170]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[171]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[172]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[173]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[174]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[175]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[176]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[177]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[178]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[179]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[179]$_DFFE_PP__664}]\
           [get_cells {u_apb.u_regs.set_user[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[180]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[181]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[182]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[183]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[184]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[185]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[186]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[187]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[188]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[188]$_DFFE_PP__698}]\
           [get_cells {u_apb.u_regs.set_user[189]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[190]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[191]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[192]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[193]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[194]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[194]$_DFFE_PP__681}]\
           [get_cells {u_apb.u_regs.set_user[195]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[196]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[197]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[198]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[198]$_DFFE_PP__675}]\
           [get_cells {u_apb.u_regs.set_user[199]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[1]$_DFFE_PP__654}]\
           [get_cells {u_apb.u_regs.set_user[200]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[201]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[202]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[203]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[203]$_DFFE_PP__666}]\
           [get_cells {u_apb.u_regs.set_user[204]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[205]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[206]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[207]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[208]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[209]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[210]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[211]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[212]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[213]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[214]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[215]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[216]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[217]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[218]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[219]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[220]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[221]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[222]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[223]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[224]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[225]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[226]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[227]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[228]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[229]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[230]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[231]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[232]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[233]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[234]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[234]$_DFFE_PP__655}]\
           [get_cells {u_apb.u_regs.set_user[235]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[236]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[237]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[238]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[238]$_DFFE_PP__702}]\
           [get_cells {u_apb.u_regs.set_user[239]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[240]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[241]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[242]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[243]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[244]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[245]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[246]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[247]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[248]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[249]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[250]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[251]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[252]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[253]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[254]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[255]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[256]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[257]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[258]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[259]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[259]$_DFFE_PP__623}]\
           [get_cells {u_apb.u_regs.set_user[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[260]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[261]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[262]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[263]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[264]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[265]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[266]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[267]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[268]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[269]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[26]$_DFFE_PP__687}]\
           [get_cells {u_apb.u_regs.set_user[270]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[271]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[272]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[273]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[273]$_DFFE_PP__649}]\
           [get_cells {u_apb.u_regs.set_user[274]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[275]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[276]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[277]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[278]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[279]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[27]$_DFFE_PP__685}]\
           [get_cells {u_apb.u_regs.set_user[280]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[281]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[282]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[283]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[284]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[285]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[285]$_DFFE_PP__621}]\
           [get_cells {u_apb.u_regs.set_user[286]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[287]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[288]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[289]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[290]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[291]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[292]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[292]$_DFFE_PP__680}]\
           [get_cells {u_apb.u_regs.set_user[293]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[294]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[295]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[296]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[297]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[298]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[298]$_DFFE_PP__701}]\
           [get_cells {u_apb.u_regs.set_user[299]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[300]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[301]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[302]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[303]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[304]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[305]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[306]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[307]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[308]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[309]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[310]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[311]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[311]$_DFFE_PP__676}]\
           [get_cells {u_apb.u_regs.set_user[312]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[313]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[314]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[315]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[316]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[317]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[318]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[319]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[320]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[321]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[321]$_DFFE_PP__674}]\
           [get_cells {u_apb.u_regs.set_user[322]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[323]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[324]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[325]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[326]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[327]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[328]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[329]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[329]$_DFFE_PP__643}]\
           [get_cells {u_apb.u_regs.set_user[32]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[330]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[331]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[332]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[332]$_DFFE_PP__645}]\
           [get_cells {u_apb.u_regs.set_user[333]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[334]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[335]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[336]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[336]$_DFFE_PP__627}]\
           [get_cells {u_apb.u_regs.set_user[337]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[338]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[338]$_DFFE_PP__661}]\
           [get_cells {u_apb.u_regs.set_user[339]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[33]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[340]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[341]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[342]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[342]$_DFFE_PP__657}]\
           [get_cells {u_apb.u_regs.set_user[343]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[344]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[345]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[346]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[346]$_DFFE_PP__686}]\
           [get_cells {u_apb.u_regs.set_user[347]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[348]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[349]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[34]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[350]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[351]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[352]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[353]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[354]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[355]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[356]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[357]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[358]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[358]$_DFFE_PP__634}]\
           [get_cells {u_apb.u_regs.set_user[359]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[35]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[360]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[361]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[362]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[363]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[364]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[365]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[366]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[367]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[367]$_DFFE_PP__619}]\
           [get_cells {u_apb.u_regs.set_user[368]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[369]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[36]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[370]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[371]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[371]$_DFFE_PP__663}]\
           [get_cells {u_apb.u_regs.set_user[372]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[372]$_DFFE_PP__671}]\
           [get_cells {u_apb.u_regs.set_user[373]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[374]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[375]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[376]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[377]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[378]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[379]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[37]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[380]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[381]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[382]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[383]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[384]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[385]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[385]$_DFFE_PP__635}]\
           [get_cells {u_apb.u_regs.set_user[386]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[387]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[388]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[389]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[38]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[390]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[391]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[391]$_DFFE_PP__658}]\
           [get_cells {u_apb.u_regs.set_user[392]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[393]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[394]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[394]$_DFFE_PP__672}]\
           [get_cells {u_apb.u_regs.set_user[395]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[396]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[397]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[398]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[399]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[39]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[400]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[401]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[402]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[403]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[404]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[404]$_DFFE_PP__697}]\
           [get_cells {u_apb.u_regs.set_user[405]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[406]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[407]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[408]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[409]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[409]$_DFFE_PP__689}]\
           [get_cells {u_apb.u_regs.set_user[40]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[410]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[411]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[412]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[413]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[414]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[415]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[416]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[416]$_DFFE_PP__679}]\
           [get_cells {u_apb.u_regs.set_user[417]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[418]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[419]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[41]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[420]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[421]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[422]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[423]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[424]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[425]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[426]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[427]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[427]$_DFFE_PP__677}]\
           [get_cells {u_apb.u_regs.set_user[428]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[429]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[42]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[42]$_DFFE_PP__673}]\
           [get_cells {u_apb.u_regs.set_user[430]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[431]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[43]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[44]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[45]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[46]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[47]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[48]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[49]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[50]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[51]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[52]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[53]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[53]$_DFFE_PP__647}]\
           [get_cells {u_apb.u_regs.set_user[54]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[55]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[56]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[57]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[58]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[59]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[60]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[61]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[62]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[63]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[64]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[65]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[66]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[67]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[68]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[68]$_DFFE_PP__650}]\
           [get_cells {u_apb.u_regs.set_user[69]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[69]$_DFFE_PP__616}]\
           [get_cells {u_apb.u_regs.set_user[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[70]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[71]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[72]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[73]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[74]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[75]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[76]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[77]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[78]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[79]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[80]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[81]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[82]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[83]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[84]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[85]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[85]$_DFFE_PP__678}]\
           [get_cells {u_apb.u_regs.set_user[86]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[87]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[88]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[89]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[90]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[91]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[92]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[93]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[94]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[95]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[96]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[97]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[97]$_DFFE_PP__631}]\
           [get_cells {u_apb.u_regs.set_user[98]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[99]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[99]$_DFFE_PP__665}]\
           [get_cells {u_apb.u_regs.set_user[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.slverr$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.snapshot_void$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.swap_done$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.swap_wait$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.table_addr[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[3]$_DFFE_PP__611}]\
           [get_cells {u_apb.u_regs.table_addr[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[10]$_DFFE_PP__615}]\
           [get_cells {u_apb.u_regs.table_high[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[17]$_DFFE_PP__640}]\
           [get_cells {u_apb.u_regs.table_high[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[22]$_DFFE_PP__628}]\
           [get_cells {u_apb.u_regs.table_high[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[30]$_DFFE_PP__625}]\
           [get_cells {u_apb.u_regs.table_high[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[4]$_DFFE_PP__624}]\
           [get_cells {u_apb.u_regs.table_high[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[11]$_DFFE_PP__660}]\
           [get_cells {u_apb.u_regs.table_low[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[13]$_DFFE_PP__653}]\
           [get_cells {u_apb.u_regs.table_low[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[18]$_DFFE_PP__646}]\
           [get_cells {u_apb.u_regs.table_low[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[1]$_DFFE_PP__620}]\
           [get_cells {u_apb.u_regs.table_low[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[0].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[0].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[1].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[1].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[2].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[2].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[3].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[3].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_running_sync.q$_DFF_P_}]\
           [get_cells {u_apb.u_regs.u_running_sync.stage$_SDFF_PP1_}]\
           [get_cells {u_apb.u_regs.waiting$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_table_idle_sync.stage$_DFF_PP0_}]] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_clocks {pclk}]\
    -to [list [get_cells {u_apb.u_access_crossing.acknowledge$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_access_crossing.u_request_sync.stage$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.answer_err$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.busy$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.cfg_antenna[0]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_antenna[1]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_antenna[2]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_antenna[3]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_enable$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.early_word$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[4]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[5]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_sent[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[2]$_DFFE_PP__709}]\
           [get_cells {u_apb.u_core.event_sent[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.job$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.late_step$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.late_user$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.late_word$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.lead_low[0]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[1]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[2]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[3]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[4]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[5]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[6]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[4]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_max[5]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_min[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[3]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_min[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.pt_addr[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[7]$_DFFE_PP__614}]\
           [get_cells {u_apb.u_core.pt_commit_req$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.pt_rd_req$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.pt_wr_data[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[16]$_DFFE_PP__656}]\
           [get_cells {u_apb.u_core.pt_wr_data[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[1]$_DFFE_PP__617}]\
           [get_cells {u_apb.u_core.pt_wr_data[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[32]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[33]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[34]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[35]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[36]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[37]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[38]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[38]$_DFFE_PP__633}]\
           [get_cells {u_apb.u_core.pt_wr_data[39]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[39]$_DFFE_PP__630}]\
           [get_cells {u_apb.u_core.pt_wr_data[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[40]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[41]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[42]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[43]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[44]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[45]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[46]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[47]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[47]$_DFFE_PP__639}]\
           [get_cells {u_apb.u_core.pt_wr_data[48]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[49]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[50]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[50]$_DFFE_PP__644}]\
           [get_cells {u_apb.u_core.pt_wr_data[51]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[52]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[53]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[54]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[55]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[56]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[57]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[58]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[58]$_DFFE_PP__636}]\
           [get_cells {u_apb.u_core.pt_wr_data[59]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[59]$_DFFE_PP__632}]\
           [get_cells {u_apb.u_core.pt_wr_data[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[60]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[61]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[62]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[63]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[63]$_DFFE_PP__622}]\
           [get_cells {u_apb.u_core.pt_wr_data[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_req$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.realign$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.snap_busy[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[16]$_DFFE_PP__729}]\
           [get_cells {u_apb.u_core.snap_busy[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[6]$_DFFE_PP__715}]\
           [get_cells {u_apb.u_core.snap_busy[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[10]$_DFFE_PP__723}]\
           [get_cells {u_apb.u_core.snap_early_word[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[23]$_DFFE_PP__716}]\
           [get_cells {u_apb.u_core.snap_early_word[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[5]$_DFFE_PP__703}]\
           [get_cells {u_apb.u_core.snap_excluded[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[0]$_DFFE_PP__705}]\
           [get_cells {u_apb.u_core.snap_jobs[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[10]$_DFFE_PP__732}]\
           [get_cells {u_apb.u_core.snap_jobs[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[14]$_DFFE_PP__736}]\
           [get_cells {u_apb.u_core.snap_jobs[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[15]$_DFFE_PP__731}]\
           [get_cells {u_apb.u_core.snap_jobs[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[25]$_DFFE_PP__726}]\
           [get_cells {u_apb.u_core.snap_jobs[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[28]$_DFFE_PP__717}]\
           [get_cells {u_apb.u_core.snap_jobs[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[6]$_DFFE_PP__725}]\
           [get_cells {u_apb.u_core.snap_jobs[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[14]$_DFFE_PP__719}]\
           [get_cells {u_apb.u_core.snap_late_step[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[19]$_DFFE_PP__722}]\
           [get_cells {u_apb.u_core.snap_late_step[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[22]$_DFFE_PP__713}]\
           [get_cells {u_apb.u_core.snap_late_step[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[27]$_DFFE_PP__691}]\
           [get_cells {u_apb.u_core.snap_late_step[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[29]$_DFFE_PP__695}]\
           [get_cells {u_apb.u_core.snap_late_step[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[2]$_DFFE_PP__714}]\
           [get_cells {u_apb.u_core.snap_late_step[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[6]$_DFFE_PP__706}]\
           [get_cells {u_apb.u_core.snap_late_step[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[28]$_DFFE_PP__696}]\
           [get_cells {u_apb.u_core.snap_late_user[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[14]$_DFFE_PP__724}]\
           [get_cells {u_apb.u_core.snap_late_word[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[19]$_DFFE_PP__735}]\
           [get_cells {u_apb.u_core.snap_late_word[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[1]$_DFFE_PP__707}]\
           [get_cells {u_apb.u_core.snap_late_word[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[21]$_DFFE_PP__712}]\
           [get_cells {u_apb.u_core.snap_late_word[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[25]$_DFFE_PP__699}]\
           [get_cells {u_apb.u_core.snap_late_word[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[27]$_DFFE_PP__692}]\
           [get_cells {u_apb.u_core.snap_late_word[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[5]$_DFFE_PP__708}]\
           [get_cells {u_apb.u_core.snap_late_word[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[6]$_DFFE_PP__733}]\
           [get_cells {u_apb.u_core.snap_lead_min[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[1]$_DFFE_PP__704}]\
           [get_cells {u_apb.u_core.snap_list[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[17]$_DFFE_PP__741}]\
           [get_cells {u_apb.u_core.snap_realign[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[27]$_DFFE_PP__718}]\
           [get_cells {u_apb.u_core.snap_realign[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[4]$_DFFE_PP__734}]\
           [get_cells {u_apb.u_core.snap_realign[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[11]$_DFFE_PP__742}]\
           [get_cells {u_apb.u_core.snap_rtt[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[15]$_DFFE_PP__743}]\
           [get_cells {u_apb.u_core.snap_rtt[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[20]$_DFFE_PP__745}]\
           [get_cells {u_apb.u_core.snap_rtt[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[28]$_DFFE_PP__727}]\
           [get_cells {u_apb.u_core.snap_rtt[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[8]$_DFFE_PP__737}]\
           [get_cells {u_apb.u_core.snap_rtt[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[29]$_DFFE_PP__720}]\
           [get_cells {u_apb.u_core.snap_sat[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[3]$_DFFE_PP__728}]\
           [get_cells {u_apb.u_core.snap_sat[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[11]$_DFFE_PP__740}]\
           [get_cells {u_apb.u_core.snap_sync[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[20]$_DFFE_PP__744}]\
           [get_cells {u_apb.u_core.snap_sync[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[27]$_DFFE_PP__721}]\
           [get_cells {u_apb.u_core.snap_sync[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[4]$_DFFE_PP__738}]\
           [get_cells {u_apb.u_core.snap_sync[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.sync_error[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sync_error[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sync_error[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sync_error[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.table_request$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[100]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[101]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[102]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[103]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[104]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[105]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[106]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[107]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[108]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[109]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[110]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[111]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[112]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[113]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[114]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[115]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[116]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[117]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[118]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[119]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[120]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[121]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[122]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[123]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[124]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[125]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[126]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[127]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[128]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[129]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[130]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[131]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[132]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[133]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[134]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[135]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[136]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[137]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[138]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[139]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[140]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[141]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[142]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[143]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[144]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[145]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[146]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[147]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[148]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[149]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[150]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[151]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[152]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[153]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[154]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[155]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[156]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[157]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[158]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[159]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[160]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[161]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[162]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[163]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[164]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[165]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[166]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[167]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[168]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[169]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[170]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[171]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[172]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[173]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[174]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[175]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[176]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[177]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[178]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[179]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[180]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[181]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[182]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[183]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[184]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[185]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[186]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[187]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[188]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[189]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[190]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[191]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[192]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[193]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[194]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[195]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[196]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[197]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[198]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[199]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[200]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[201]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[202]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[203]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[204]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[205]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[206]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[207]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[208]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[209]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[210]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[211]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[212]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[213]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[214]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[215]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[216]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[217]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[218]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[219]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[220]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[221]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[222]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[223]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[224]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[225]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[226]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[227]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[228]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[229]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[230]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[231]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[232]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[233]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[234]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[235]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[236]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[237]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[238]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[239]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[240]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[241]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[242]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[243]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[244]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[245]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[246]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[247]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[248]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[249]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[250]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[251]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[252]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[253]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[254]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[255]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[256]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[257]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[258]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[259]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[260]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[261]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[262]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[263]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[264]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[265]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[266]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[267]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[268]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[269]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[270]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[271]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[272]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[273]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[274]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[275]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[276]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[277]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[278]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[279]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[280]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[281]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[282]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[283]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[284]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[285]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[286]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[287]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[288]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[289]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[290]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[291]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[292]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[293]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[294]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[295]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[296]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[297]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[298]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[299]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[300]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[301]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[302]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[303]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[304]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[305]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[306]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[307]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[308]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[309]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[310]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[311]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[312]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[313]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[314]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[315]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[316]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[317]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[318]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[319]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[320]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[321]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[322]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[323]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[324]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[325]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[326]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[327]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[328]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[329]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[32]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[330]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[331]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[332]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[333]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[334]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[335]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[336]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[337]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[338]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[339]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[33]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[340]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[341]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[342]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[343]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[344]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[345]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[346]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[347]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[348]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[349]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[34]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[350]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[351]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[352]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[353]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[354]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[355]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[356]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[357]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[358]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[359]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[35]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[360]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[361]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[362]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[363]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[364]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[365]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[366]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[367]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[368]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[369]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[36]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[370]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[371]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[372]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[373]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[374]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[375]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[376]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[377]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[378]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[379]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[37]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[380]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[381]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[382]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[383]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[384]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[385]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[386]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[387]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[388]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[389]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[38]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[390]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[391]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[392]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[393]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[394]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[395]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[396]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[397]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[398]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[399]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[39]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[400]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[401]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[402]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[403]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[404]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[405]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[406]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[407]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[408]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[409]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[40]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[410]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[411]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[412]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[413]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[414]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[415]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[416]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[417]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[418]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[419]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[41]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[420]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[421]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[422]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[423]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[424]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[425]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[426]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[427]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[428]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[429]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[42]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[430]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[431]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[43]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[44]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[45]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[46]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[47]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[48]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[49]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[50]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[51]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[52]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[53]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[54]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[55]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[56]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[57]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[58]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[59]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[60]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[61]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[62]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[63]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[64]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[65]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[66]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[67]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[68]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[69]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[70]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[71]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[72]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[73]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[74]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[75]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[76]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[77]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[78]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[79]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[80]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[81]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[82]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[83]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[84]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[85]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[86]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[87]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[88]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[89]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[90]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[91]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[92]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[93]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[94]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[95]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[96]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[97]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[98]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[99]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_event_crossing.u_acknowledge_sync.stage$_DFF_PP0_}]] 8.6800
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {presetn}]\
           [get_ports {rst_n}]] 8.6800
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_cells {u_apb.u_access_crossing.u_acknowledge_sync.stage[0]$_DFF_P_}]\
           [get_cells {u_apb.u_access_crossing.u_acknowledge_sync.stage[1]$_DFF_P_}]\
           [get_cells {u_apb.u_aligned_sync.stage$_DFF_PP0_}]\
           [get_cells {u_apb.u_core_state_sync.stage$_SDFF_PP1_}]\
           [get_cells {u_apb.u_event_crossing.u_request_sync.stage[0]$_DFF_P_}]\
           [get_cells {u_apb.u_event_crossing.u_request_sync.stage[1]$_DFF_P_}]\
           [get_cells {u_apb.u_regs.irq_enable[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_enable[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.irq_status[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[4]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.irq_status[5]$_DFF_PP0_}]\
           [get_cells {u_apb.u_regs.op_commit$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_read$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_settings$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_snapshot$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.op_write$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.rdata[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.rdata[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.ready$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.set_antenna[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_antenna[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_antenna[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_antenna[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_enable$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_max[5]$_DFFE_PP__688}]\
           [get_cells {u_apb.u_regs.set_lead_min[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[1]$_DFFE_PP__700}]\
           [get_cells {u_apb.u_regs.set_lead_min[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_lead_min[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_scale[2]$_DFFE_PP__683}]\
           [get_cells {u_apb.u_regs.set_scale[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[0]$_DFFE_PP__669}]\
           [get_cells {u_apb.u_regs.set_user[100]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[100]$_DFFE_PP__641}]\
           [get_cells {u_apb.u_regs.set_user[101]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[102]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[103]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[103]$_DFFE_PP__659}]\
           [get_cells {u_apb.u_regs.set_user[104]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[105]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[106]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[107]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[108]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[109]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[110]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[110]$_DFFE_PP__626}]\
           [get_cells {u_apb.u_regs.set_user[111]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[112]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[113]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[113]$_DFFE_PP__629}]\
           [get_cells {u_apb.u_regs.set_user[114]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[114]$_DFFE_PP__642}]\
           [get_cells {u_apb.u_regs.set_user[115]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[116]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[117]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[118]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[119]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[120]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[121]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[122]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[123]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[124]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[125]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[126]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[126]$_DFFE_PP__648}]\
           [get_cells {u_apb.u_regs.set_user[127]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[128]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[128]$_DFFE_PP__612}]\
           [get_cells {u_apb.u_regs.set_user[129]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[130]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[130]$_DFFE_PP__690}]\
           [get_cells {u_apb.u_regs.set_user[131]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[132]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[133]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[134]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[135]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[136]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[137]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[138]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[139]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[140]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[141]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[142]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[143]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[144]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[145]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[146]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[147]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[148]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[149]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[150]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[151]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[152]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[153]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[154]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[155]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[155]$_DFFE_PP__652}]\
           [get_cells {u_apb.u_regs.set_user[156]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[157]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[158]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[159]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[159]$_DFFE_PP__662}]\
           [get_cells {u_apb.u_regs.set_user[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[160]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[161]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[162]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[163]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[164]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[165]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[166]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[166]$_DFFE_PP__638}]\
           [get_cells {u_apb.u_regs.set_user[167]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[168]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[169]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[170]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[171]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[172]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[173]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[174]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[175]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[176]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[177]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[178]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[179]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[179]$_DFFE_PP__664}]\
           [get_cells {u_apb.u_regs.set_user[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[180]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[181]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[182]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[183]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[184]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[185]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[186]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[187]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[188]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[188]$_DFFE_PP__698}]\
           [get_cells {u_apb.u_regs.set_user[189]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[190]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[191]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[192]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[193]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[194]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[194]$_DFFE_PP__681}]\
           [get_cells {u_apb.u_regs.set_user[195]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[196]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[197]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[198]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[198]$_DFFE_PP__675}]\
           [get_cells {u_apb.u_regs.set_user[199]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[1]$_DFFE_PP__654}]\
           [get_cells {u_apb.u_regs.set_user[200]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[201]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[202]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[203]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[203]$_DFFE_PP__666}]\
           [get_cells {u_apb.u_regs.set_user[204]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[205]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[206]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[207]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[208]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[209]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[210]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[211]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[212]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[213]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[214]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[215]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[216]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[217]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[218]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[219]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[220]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[221]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[222]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[223]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[224]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[225]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[226]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[227]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[228]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[229]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[230]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[231]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[232]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[233]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[234]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[234]$_DFFE_PP__655}]\
           [get_cells {u_apb.u_regs.set_user[235]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[236]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[237]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[238]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[238]$_DFFE_PP__702}]\
           [get_cells {u_apb.u_regs.set_user[239]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[240]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[241]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[242]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[243]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[244]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[245]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[246]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[247]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[248]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[249]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[250]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[251]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[252]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[253]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[254]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[255]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[256]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[257]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[258]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[259]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[259]$_DFFE_PP__623}]\
           [get_cells {u_apb.u_regs.set_user[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[260]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[261]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[262]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[263]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[264]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[265]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[266]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[267]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[268]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[269]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[26]$_DFFE_PP__687}]\
           [get_cells {u_apb.u_regs.set_user[270]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[271]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[272]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[273]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[273]$_DFFE_PP__649}]\
           [get_cells {u_apb.u_regs.set_user[274]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[275]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[276]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[277]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[278]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[279]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[27]$_DFFE_PP__685}]\
           [get_cells {u_apb.u_regs.set_user[280]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[281]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[282]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[283]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[284]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[285]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[285]$_DFFE_PP__621}]\
           [get_cells {u_apb.u_regs.set_user[286]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[287]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[288]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[289]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[290]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[291]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[292]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[292]$_DFFE_PP__680}]\
           [get_cells {u_apb.u_regs.set_user[293]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[294]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[295]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[296]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[297]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[298]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[298]$_DFFE_PP__701}]\
           [get_cells {u_apb.u_regs.set_user[299]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[300]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[301]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[302]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[303]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[304]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[305]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[306]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[307]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[308]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[309]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[310]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[311]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[311]$_DFFE_PP__676}]\
           [get_cells {u_apb.u_regs.set_user[312]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[313]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[314]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[315]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[316]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[317]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[318]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[319]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[320]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[321]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[321]$_DFFE_PP__674}]\
           [get_cells {u_apb.u_regs.set_user[322]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[323]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[324]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[325]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[326]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[327]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[328]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[329]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[329]$_DFFE_PP__643}]\
           [get_cells {u_apb.u_regs.set_user[32]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[330]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[331]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[332]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[332]$_DFFE_PP__645}]\
           [get_cells {u_apb.u_regs.set_user[333]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[334]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[335]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[336]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[336]$_DFFE_PP__627}]\
           [get_cells {u_apb.u_regs.set_user[337]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[338]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[338]$_DFFE_PP__661}]\
           [get_cells {u_apb.u_regs.set_user[339]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[33]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[340]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[341]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[342]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[342]$_DFFE_PP__657}]\
           [get_cells {u_apb.u_regs.set_user[343]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[344]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[345]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[346]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[346]$_DFFE_PP__686}]\
           [get_cells {u_apb.u_regs.set_user[347]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[348]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[349]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[34]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[350]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[351]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[352]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[353]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[354]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[355]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[356]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[357]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[358]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[358]$_DFFE_PP__634}]\
           [get_cells {u_apb.u_regs.set_user[359]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[35]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[360]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[361]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[362]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[363]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[364]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[365]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[366]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[367]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[367]$_DFFE_PP__619}]\
           [get_cells {u_apb.u_regs.set_user[368]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[369]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[36]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[370]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[371]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[371]$_DFFE_PP__663}]\
           [get_cells {u_apb.u_regs.set_user[372]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[372]$_DFFE_PP__671}]\
           [get_cells {u_apb.u_regs.set_user[373]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[374]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[375]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[376]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[377]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[378]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[379]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[37]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[380]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[381]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[382]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[383]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[384]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[385]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[385]$_DFFE_PP__635}]\
           [get_cells {u_apb.u_regs.set_user[386]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[387]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[388]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[389]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[38]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[390]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[391]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[391]$_DFFE_PP__658}]\
           [get_cells {u_apb.u_regs.set_user[392]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[393]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[394]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[394]$_DFFE_PP__672}]\
           [get_cells {u_apb.u_regs.set_user[395]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[396]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[397]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[398]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[399]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[39]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[400]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[401]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[402]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[403]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[404]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[404]$_DFFE_PP__697}]\
           [get_cells {u_apb.u_regs.set_user[405]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[406]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[407]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[408]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[409]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[409]$_DFFE_PP__689}]\
           [get_cells {u_apb.u_regs.set_user[40]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[410]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[411]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[412]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[413]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[414]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[415]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[416]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[416]$_DFFE_PP__679}]\
           [get_cells {u_apb.u_regs.set_user[417]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[418]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[419]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[41]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[420]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[421]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[422]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[423]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[424]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[425]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[426]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[427]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[427]$_DFFE_PP__677}]\
           [get_cells {u_apb.u_regs.set_user[428]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[429]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[42]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[42]$_DFFE_PP__673}]\
           [get_cells {u_apb.u_regs.set_user[430]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[431]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[43]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[44]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[45]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[46]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[47]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[48]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[49]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[50]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[51]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[52]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[53]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[53]$_DFFE_PP__647}]\
           [get_cells {u_apb.u_regs.set_user[54]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[55]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[56]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[57]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[58]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[59]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[60]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[61]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[62]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[63]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[64]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[65]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[66]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[67]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[68]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[68]$_DFFE_PP__650}]\
           [get_cells {u_apb.u_regs.set_user[69]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[69]$_DFFE_PP__616}]\
           [get_cells {u_apb.u_regs.set_user[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[70]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[71]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[72]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[73]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[74]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[75]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[76]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[77]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[78]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[79]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[80]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[81]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[82]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[83]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[84]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[85]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[85]$_DFFE_PP__678}]\
           [get_cells {u_apb.u_regs.set_user[86]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[87]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[88]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[89]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[90]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[91]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[92]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[93]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[94]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[95]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[96]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[97]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[97]$_DFFE_PP__631}]\
           [get_cells {u_apb.u_regs.set_user[98]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[99]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.set_user[99]$_DFFE_PP__665}]\
           [get_cells {u_apb.u_regs.set_user[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.slverr$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.snapshot_void$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.swap_done$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.swap_wait$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_regs.table_addr[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[3]$_DFFE_PP__611}]\
           [get_cells {u_apb.u_regs.table_addr[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_addr[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[10]$_DFFE_PP__615}]\
           [get_cells {u_apb.u_regs.table_high[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[17]$_DFFE_PP__640}]\
           [get_cells {u_apb.u_regs.table_high[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[22]$_DFFE_PP__628}]\
           [get_cells {u_apb.u_regs.table_high[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[30]$_DFFE_PP__625}]\
           [get_cells {u_apb.u_regs.table_high[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[4]$_DFFE_PP__624}]\
           [get_cells {u_apb.u_regs.table_high[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_high[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[11]$_DFFE_PP__660}]\
           [get_cells {u_apb.u_regs.table_low[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[13]$_DFFE_PP__653}]\
           [get_cells {u_apb.u_regs.table_low[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[18]$_DFFE_PP__646}]\
           [get_cells {u_apb.u_regs.table_low[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[1]$_DFFE_PP__620}]\
           [get_cells {u_apb.u_regs.table_low[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.table_low[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[0].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[0].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[1].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[1].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[2].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[2].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[3].u_tie_high}]\
           [get_cells {u_apb.u_regs.u_revision.g_bit[3].u_tie_low}]\
           [get_cells {u_apb.u_regs.u_running_sync.q$_DFF_P_}]\
           [get_cells {u_apb.u_regs.u_running_sync.stage$_SDFF_PP1_}]\
           [get_cells {u_apb.u_regs.waiting$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_table_idle_sync.stage$_DFF_PP0_}]]
set_false_path -hold\
    -from [get_clocks {pclk}]\
    -to [list [get_cells {u_apb.u_access_crossing.acknowledge$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_access_crossing.u_request_sync.stage$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.answer_err$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.busy$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.cfg_antenna[0]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_antenna[1]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_antenna[2]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_antenna[3]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.cfg_enable$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.cfg_scale[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_busy[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_early_word[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_jobs[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_step[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_user[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_late_word[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_realign[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sat[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.count_sync[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.early_word$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[4]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_pending[5]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.event_sent[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[2]$_DFFE_PP__709}]\
           [get_cells {u_apb.u_core.event_sent[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.event_sent[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.job$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.late_step$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.late_user$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.late_word$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.lead_low[0]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[1]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[2]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[3]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[4]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[5]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[6]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_low[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_max[4]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_max[5]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_min[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[3]$_DFFE_PP1P_}]\
           [get_cells {u_apb.u_core.lead_min[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.lead_min[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.pt_addr[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_addr[7]$_DFFE_PP__614}]\
           [get_cells {u_apb.u_core.pt_commit_req$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.pt_rd_req$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.pt_wr_data[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[16]$_DFFE_PP__656}]\
           [get_cells {u_apb.u_core.pt_wr_data[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[1]$_DFFE_PP__617}]\
           [get_cells {u_apb.u_core.pt_wr_data[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[32]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[33]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[34]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[35]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[36]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[37]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[38]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[38]$_DFFE_PP__633}]\
           [get_cells {u_apb.u_core.pt_wr_data[39]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[39]$_DFFE_PP__630}]\
           [get_cells {u_apb.u_core.pt_wr_data[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[40]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[41]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[42]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[43]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[44]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[45]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[46]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[47]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[47]$_DFFE_PP__639}]\
           [get_cells {u_apb.u_core.pt_wr_data[48]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[49]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[50]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[50]$_DFFE_PP__644}]\
           [get_cells {u_apb.u_core.pt_wr_data[51]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[52]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[53]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[54]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[55]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[56]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[57]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[58]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[58]$_DFFE_PP__636}]\
           [get_cells {u_apb.u_core.pt_wr_data[59]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[59]$_DFFE_PP__632}]\
           [get_cells {u_apb.u_core.pt_wr_data[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[60]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[61]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[62]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[63]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[63]$_DFFE_PP__622}]\
           [get_cells {u_apb.u_core.pt_wr_data[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_data[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.pt_wr_req$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.realign$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sat[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.snap_busy[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[16]$_DFFE_PP__729}]\
           [get_cells {u_apb.u_core.snap_busy[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[6]$_DFFE_PP__715}]\
           [get_cells {u_apb.u_core.snap_busy[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_busy[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[10]$_DFFE_PP__723}]\
           [get_cells {u_apb.u_core.snap_early_word[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[23]$_DFFE_PP__716}]\
           [get_cells {u_apb.u_core.snap_early_word[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_early_word[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[5]$_DFFE_PP__703}]\
           [get_cells {u_apb.u_core.snap_excluded[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_excluded[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[0]$_DFFE_PP__705}]\
           [get_cells {u_apb.u_core.snap_jobs[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[10]$_DFFE_PP__732}]\
           [get_cells {u_apb.u_core.snap_jobs[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[14]$_DFFE_PP__736}]\
           [get_cells {u_apb.u_core.snap_jobs[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[15]$_DFFE_PP__731}]\
           [get_cells {u_apb.u_core.snap_jobs[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[25]$_DFFE_PP__726}]\
           [get_cells {u_apb.u_core.snap_jobs[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[28]$_DFFE_PP__717}]\
           [get_cells {u_apb.u_core.snap_jobs[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[6]$_DFFE_PP__725}]\
           [get_cells {u_apb.u_core.snap_jobs[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_jobs[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[14]$_DFFE_PP__719}]\
           [get_cells {u_apb.u_core.snap_late_step[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[19]$_DFFE_PP__722}]\
           [get_cells {u_apb.u_core.snap_late_step[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[22]$_DFFE_PP__713}]\
           [get_cells {u_apb.u_core.snap_late_step[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[27]$_DFFE_PP__691}]\
           [get_cells {u_apb.u_core.snap_late_step[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[29]$_DFFE_PP__695}]\
           [get_cells {u_apb.u_core.snap_late_step[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[2]$_DFFE_PP__714}]\
           [get_cells {u_apb.u_core.snap_late_step[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[6]$_DFFE_PP__706}]\
           [get_cells {u_apb.u_core.snap_late_step[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_step[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[28]$_DFFE_PP__696}]\
           [get_cells {u_apb.u_core.snap_late_user[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_user[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[14]$_DFFE_PP__724}]\
           [get_cells {u_apb.u_core.snap_late_word[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[19]$_DFFE_PP__735}]\
           [get_cells {u_apb.u_core.snap_late_word[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[1]$_DFFE_PP__707}]\
           [get_cells {u_apb.u_core.snap_late_word[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[21]$_DFFE_PP__712}]\
           [get_cells {u_apb.u_core.snap_late_word[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[25]$_DFFE_PP__699}]\
           [get_cells {u_apb.u_core.snap_late_word[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[27]$_DFFE_PP__692}]\
           [get_cells {u_apb.u_core.snap_late_word[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[5]$_DFFE_PP__708}]\
           [get_cells {u_apb.u_core.snap_late_word[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_late_word[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_lead_min[6]$_DFFE_PP__733}]\
           [get_cells {u_apb.u_core.snap_lead_min[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[1]$_DFFE_PP__704}]\
           [get_cells {u_apb.u_core.snap_list[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_list[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[17]$_DFFE_PP__741}]\
           [get_cells {u_apb.u_core.snap_realign[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[27]$_DFFE_PP__718}]\
           [get_cells {u_apb.u_core.snap_realign[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[4]$_DFFE_PP__734}]\
           [get_cells {u_apb.u_core.snap_realign[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_realign[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[11]$_DFFE_PP__742}]\
           [get_cells {u_apb.u_core.snap_rtt[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[15]$_DFFE_PP__743}]\
           [get_cells {u_apb.u_core.snap_rtt[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[20]$_DFFE_PP__745}]\
           [get_cells {u_apb.u_core.snap_rtt[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[28]$_DFFE_PP__727}]\
           [get_cells {u_apb.u_core.snap_rtt[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_rtt[8]$_DFFE_PP__737}]\
           [get_cells {u_apb.u_core.snap_rtt[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[29]$_DFFE_PP__720}]\
           [get_cells {u_apb.u_core.snap_sat[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[3]$_DFFE_PP__728}]\
           [get_cells {u_apb.u_core.snap_sat[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sat[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[0]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[10]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[11]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[11]$_DFFE_PP__740}]\
           [get_cells {u_apb.u_core.snap_sync[12]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[13]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[14]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[15]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[16]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[17]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[18]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[19]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[1]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[20]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[20]$_DFFE_PP__744}]\
           [get_cells {u_apb.u_core.snap_sync[21]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[22]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[23]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[24]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[25]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[26]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[27]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[27]$_DFFE_PP__721}]\
           [get_cells {u_apb.u_core.snap_sync[28]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[29]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[2]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[30]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[31]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[3]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[4]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[4]$_DFFE_PP__738}]\
           [get_cells {u_apb.u_core.snap_sync[5]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[6]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[7]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[8]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.snap_sync[9]$_DFFE_PP_}]\
           [get_cells {u_apb.u_core.sync_error[0]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sync_error[1]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sync_error[2]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.sync_error[3]$_DFF_PP0_}]\
           [get_cells {u_apb.u_core.table_request$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[0]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[100]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[101]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[102]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[103]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[104]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[105]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[106]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[107]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[108]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[109]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[10]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[110]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[111]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[112]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[113]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[114]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[115]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[116]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[117]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[118]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[119]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[11]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[120]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[121]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[122]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[123]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[124]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[125]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[126]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[127]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[128]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[129]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[12]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[130]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[131]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[132]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[133]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[134]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[135]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[136]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[137]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[138]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[139]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[13]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[140]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[141]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[142]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[143]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[144]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[145]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[146]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[147]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[148]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[149]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[14]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[150]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[151]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[152]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[153]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[154]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[155]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[156]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[157]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[158]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[159]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[15]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[160]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[161]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[162]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[163]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[164]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[165]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[166]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[167]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[168]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[169]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[16]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[170]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[171]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[172]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[173]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[174]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[175]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[176]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[177]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[178]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[179]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[17]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[180]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[181]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[182]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[183]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[184]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[185]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[186]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[187]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[188]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[189]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[18]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[190]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[191]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[192]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[193]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[194]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[195]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[196]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[197]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[198]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[199]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[19]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[1]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[200]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[201]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[202]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[203]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[204]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[205]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[206]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[207]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[208]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[209]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[20]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[210]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[211]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[212]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[213]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[214]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[215]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[216]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[217]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[218]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[219]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[21]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[220]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[221]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[222]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[223]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[224]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[225]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[226]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[227]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[228]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[229]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[22]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[230]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[231]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[232]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[233]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[234]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[235]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[236]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[237]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[238]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[239]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[23]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[240]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[241]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[242]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[243]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[244]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[245]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[246]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[247]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[248]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[249]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[24]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[250]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[251]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[252]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[253]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[254]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[255]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[256]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[257]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[258]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[259]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[25]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[260]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[261]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[262]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[263]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[264]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[265]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[266]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[267]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[268]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[269]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[26]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[270]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[271]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[272]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[273]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[274]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[275]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[276]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[277]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[278]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[279]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[27]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[280]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[281]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[282]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[283]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[284]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[285]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[286]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[287]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[288]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[289]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[28]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[290]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[291]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[292]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[293]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[294]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[295]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[296]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[297]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[298]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[299]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[29]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[2]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[300]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[301]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[302]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[303]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[304]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[305]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[306]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[307]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[308]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[309]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[30]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[310]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[311]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[312]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[313]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[314]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[315]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[316]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[317]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[318]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[319]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[31]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[320]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[321]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[322]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[323]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[324]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[325]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[326]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[327]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[328]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[329]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[32]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[330]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[331]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[332]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[333]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[334]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[335]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[336]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[337]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[338]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[339]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[33]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[340]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[341]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[342]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[343]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[344]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[345]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[346]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[347]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[348]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[349]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[34]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[350]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[351]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[352]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[353]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[354]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[355]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[356]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[357]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[358]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[359]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[35]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[360]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[361]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[362]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[363]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[364]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[365]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[366]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[367]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[368]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[369]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[36]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[370]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[371]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[372]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[373]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[374]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[375]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[376]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[377]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[378]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[379]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[37]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[380]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[381]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[382]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[383]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[384]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[385]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[386]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[387]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[388]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[389]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[38]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[390]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[391]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[392]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[393]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[394]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[395]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[396]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[397]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[398]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[399]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[39]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[3]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[400]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[401]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[402]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[403]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[404]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[405]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[406]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[407]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[408]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[409]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[40]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[410]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[411]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[412]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[413]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[414]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[415]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[416]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[417]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[418]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[419]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[41]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[420]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[421]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[422]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[423]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[424]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[425]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[426]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[427]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[428]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[429]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[42]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[430]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[431]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[43]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[44]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[45]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[46]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[47]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[48]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[49]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[4]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[50]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[51]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[52]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[53]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[54]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[55]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[56]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[57]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[58]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[59]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[5]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[60]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[61]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[62]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[63]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[64]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[65]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[66]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[67]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[68]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[69]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[6]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[70]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[71]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[72]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[73]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[74]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[75]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[76]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[77]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[78]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[79]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[7]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[80]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[81]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[82]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[83]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[84]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[85]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[86]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[87]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[88]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[89]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[8]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[90]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[91]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[92]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[93]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[94]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[95]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[96]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[97]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[98]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[99]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_core.user_cfg[9]$_DFFE_PP0P_}]\
           [get_cells {u_apb.u_event_crossing.u_acknowledge_sync.stage$_DFF_PP0_}]]
set_false_path -hold\
    -from [list [get_ports {presetn}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {apb_irq}]
set_load -pin_load 0.0200 [get_ports {apb_pready}]
set_load -pin_load 0.0200 [get_ports {apb_pslverr}]
set_load -pin_load 0.0200 [get_ports {dec_ready}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_sync}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_valid}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_sync}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_valid}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_sync}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_valid}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_sync}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_valid}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[31]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[30]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[29]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[28]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[27]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[26]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[25]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[24]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[23]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[22]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[21]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[20]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[19]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[18]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[17]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[16]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[15]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[14]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[13]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[12]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[11]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[10]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[9]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[8]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[7]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[6]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[5]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[4]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[3]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[2]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[1]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_i[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant0_q[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_i[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant1_q[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_i[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant2_q[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_i[0]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[23]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[22]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[21]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[20]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[19]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[18]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[17]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[16]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[15]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[14]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[13]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[12]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[11]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[10]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[9]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[8]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[7]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[6]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[5]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[4]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[3]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[2]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[1]}]
set_load -pin_load 0.0100 [get_ports {dm_ant3_q[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[9]}]
set_load -pin_load 0.0200 [get_ports {scan_out[8]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_penable}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_psel}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwrite}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_sync}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_sync}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_sync}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_sync}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_frame_sync}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {presetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_i[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant0_q[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_i[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant1_q[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_i[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant2_q[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_i[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_ant3_q[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_transition -clock_path 0.3000 [get_clocks {clk}]
set_max_transition -clock_path 0.3000 [get_clocks {pclk}]
