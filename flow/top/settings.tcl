# Top floorplan settings

# outline around the partition stack
set side_margin 40.0
set channel 40.0
set north_margin 40.0
set top_region_height 760.0
set core_margin {4.8 7.56}

# partitions, antenna 0 lowest
set partition_pattern {^u_part([0-3])$}
set partition_count 4
set partition_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set partition_pin_clearance 2.5

# memories of the top region: corner and orientation, pins toward the logic between them
set memory_pattern {^(u_regen[./]u_chip_mem[01]|u_sched[./]u_path_mem[01])[./]u_sram$}
set memory_plan {
  u_regen.u_chip_mem0 {south west MX}
  u_regen.u_chip_mem1 {south east MX}
  u_sched.u_path_mem0 {north west R0}
  u_sched.u_path_mem1 {north east R0}
}
set memory_halo 10.0
set partition_halo 5.0
set row_min_width 20.0

# pins on the south edge, between the chip memories
set south_pins {dec_* apb_* clk pclk rst_n presetn scan_*}

# power grid
set rail_width 0.44
set metal4_strap_width 1.2
set metal4_strap_pitch 40.32
set metal4_strap_offset 10.08
set metal5_strap_width 1.8
set metal5_strap_pitch 22.68
set metal5_strap_offset 5.67
set top1_strap_width 4.0
set top1_strap_pitch 50.0
set top1_strap_offset 10.0
set top2_strap_width 4.0
set top2_strap_pitch 50.0
set top2_strap_offset 20.0
# clearance between a TopMetal2 strap and the end of a partition's TopMetal1 supply pin
set strap_pin_clearance 1.0

# global placement
set placement_density 0.55

# scan: the top's own chain of each clock, by scan port index
set scan_flop sg13g2_sdfrbp_1
set scan_chains {clk 8 pclk 9}
# the partitions' chains, which pass through the top from scan_in[2k+1:2k] to partition k
set block_scan_chains {clk {0 1 2 3 4 5 6 7}}
set sync_first_stage_patterns {*sync.stage*}
