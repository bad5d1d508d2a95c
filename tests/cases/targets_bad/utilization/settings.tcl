# Partition settings with a wrong utilization

set utilization 0.60
set aspect_ratio 2.0
set first_synthesis_cell_area 200.0
set macro_halo 5.0
set corridor_width 20.0
set corridor_min_width 10.0
set corridor_min_tracks 4
set placed_utilization_max 0.70
set top_signal_layer Metal5
set macro_pattern {^(u_bank[0-3])[./]u_mem[./]u_sram$}
set scan_flop sg13g2_sdfrbp_1
set signal_layers {Metal2 Metal5}
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set sync_first_stage_patterns {*u_sync*.stage*}
set macro_plan {u_bank0 {north west R0}}
set pin_sides {west {ant_in_*}}
set scan_chains {clk {0}}
set track_pitches {Metal1 0.48 0.42}
