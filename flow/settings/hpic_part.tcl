# Partition settings

# libraries and layers
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set top_signal_layer Metal5
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set track_pitches {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
}

# floorplan: standard-cell area of the first synthesis, which sizes the outline
set first_synthesis_cell_area 465175.9
set utilization 0.53
set aspect_ratio 2.0
set site CoreSite
set core_margin {4.8 7.56}

# macros: bank, corner and orientation; pins face the middle band
set macro_pattern {^(u_bank[0-3])[./]u_mem[./]u_sram$}
set macro_plan {
  u_bank0 {north west R0}
  u_bank1 {north east R0}
  u_bank2 {south west MX}
  u_bank3 {south east MX}
}
set macro_halo 5.0
set row_min_width 20.0

# pins by edge, and their length
set pin_length 1.5
set pin_sides {
  west  {ant_in_*}
  east  {ant_out_*}
  south {job_* clk rst_n cfg_* sts_* scan_*}
}

# power grid
set rail_width 0.44
set rail_stack_columns 3
set metal5_strap_width 1.8
set metal5_strap_pitch 22.68
set metal5_strap_offset 5.67
set top_strap_width 4.0
set top_strap_pitch 50.0
set top_strap_offset 10.0
set corridor_width 820.0
set corridor_min_width 800.0
set corridor_min_tracks 240

# scan: chains per clock domain, by scan port index
set scan_flop sg13g2_sdfrbp_1
set scan_chains {clk {0 1}}
set sync_first_stage_patterns {*u_sync*.stage*}

# global placement
set placement_density 0.62
set placed_utilization_max 0.70

# clock tree: clusters within the cells' fanout limit of 8
set clock_cluster_size 8

# Space the tree's repeaters 320 um apart. At 160 um the builder strung repeater
# chains on every branch behind the clock gates: 1,609 cells in 15 to 20 levels.
set clock_buffer_distance 320.0

# Bound the skew at 0.08 ns, since the builder spends what the bound allows on
# data paths. At 0.15 ns, once the constraints limited the clock slew, the tree
# came out at 0.209 ns (slow) and 0.107 ns (fast) against the specification's
# 0.20 and 0.09 ns. At 0.08 ns, with the cells below, it gave 0.139 and
# 0.078 ns (flow extraction).
set clock_max_skew 0.08
set clock_max_slew 0.15

# Build the tree from buffers of size 2 and up and inverters of size 4 and up.
# Without a list of its own, the builder, which reads the constraints' clock
# slew limit, keeps to the buffer families alone and adds a fifth to the
# insertion delay. The smallest cells gave the slowest edges: with sg13g2_inv_2
# in the list an inverter drove four sg13g2_buf_16 at 0.281 ns, and without it
# the worst pin is a leaf buffer's input at 0.231 ns (flow extraction, slow).
set clock_tree_cells {
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}

# Build the tree, and judge it until the end, on wire estimates that forecast
# the extraction rules (via stacks included) rather than on the platform's
# per-micron values. On the per-micron values the tree met its skew as the
# router's estimate read it and missed it by 15 ps at the fast corner on the
# extracted wires (run flat-G).
set forecast_extraction 1
set hold_margin 0.1
set routed_hold_margin 0.03

# global routing: capacity kept back on the crowded lower layers
set routing_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO after routing: the slack that every endpoint must keep on the extracted
# wires, the router calls allowed to clear the wires routed anew, and each
# corner's capacitance against the nominal extraction rules, as the sign-off
# command's corner parasitics carry it
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set eco_route_passes 3
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# abstract for the top: shapes grown by one unit only, which keeps the gaps
# between the TopMetal1 straps open
set abstract_bloat_factor 1

# spare cells, the same gates and spacing at both levels; two flops on clk, reset
# by the partition's rst_n, and the groups that the specification gives
source [file dirname [info script]]/spare_cells.tcl
set spare_flops {clk clk}
set spare_resets {clk rst_n}
set spare_groups {wide 34 strip 0}
