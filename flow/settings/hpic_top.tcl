# Top settings

# libraries and layers
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set signal_layers {Metal2 TopMetal1}
set clock_layers {Metal2 TopMetal1}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set track_pitches {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.0 4.0
}

# floorplan
set site CoreSite

# clock tree: clusters and buffer spacing within the cells' fanout limit of 8; the
# partitions' own insertion delay comes from their timing views
set clock_cluster_size 8
set clock_buffer_distance 320.0
set clock_max_skew 0.15
set clock_max_slew 0.15

# Build the trunk and branches from the four strong buffers and inverters only.
# Left to pick from the libraries, the builder made delay for the partitions'
# insertion out of sg13g2_buf_1 stages that drove up to 700 um of wire, at slews
# of up to 1.08 ns (top-signoff-H). Leaves stay sg13g2_buf_2, sized for eight
# register clock pins at the 0.15 ns aim.
set clock_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
set clock_leaf_cell sg13g2_buf_2
set hold_margin 0.1
set routed_hold_margin 0.03
# further hold margin on the clocked inputs, read by the constraints as SDC_PORT_HOLD_MARGIN:
# flat timing counts the inputs' budgets from a mean arrival 70 ps earlier at the fast corner
# than the top's own (run flat-1)
set port_hold_margin 0.1

# global routing: less capacity kept back on the lower layers than in the
# partition, since the top region's edge is crowded
set routing_adjustments {
  Metal2 0.3
  Metal3 0.3
  Metal4 0.1
  Metal5 0.1
  TopMetal1 0.15
}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Keep slew and load this far (percent) inside the limits on the global routes,
# since the extracted long nets came out over them (a repeater at 2.74 ns of slew
# against 2.51) and the ECO's new wires over the partitions did not route clean
set groute_slew_margin 20
set groute_cap_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO after routing: the slack that every endpoint must keep on the extracted
# wires, the router calls allowed to clear the wires routed anew, and each
# corner's capacitance against the nominal extraction rules, as the sign-off
# command's corner parasitics carry it. Setup keeps 0.1 ns: on views written on
# the corner's extraction, the chip memory's read into u_sched.chip_data came
# out at +0.004 ns through an sg13g2_buf_1 at 0.81 ns of slew, and a repair
# aimed at zero leaves such a path to the small differences of extraction.
set eco_setup_margin 0.1
set eco_route_passes 3

# Clock sinks keep 0.20 ns of slew at the slow corner. The SDC's clock path limit
# is 0.30 ns there, but the sign-off command holds 150 ps at the typical corner,
# which is about 0.65 of the slow figure: three leaf sinks at 0.245 to 0.264 ns
# slow read 159 to 172 ps typical behind sg13g2_buf_2 drivers on long wires.
set eco_clock_sink_slew 0.20
set eco_clock_driver_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Hold the top's ends to zero slack, just under it for the repair, since with any
# margin the repair also pads the ends that meet hold narrowly (60 buffers on
# 75 ends) and their new wires over the partitions left 1,019 router markers
set eco_hold_margin -0.001
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# spare cells, the same gates and spacing at both levels; a flop on each clock in
# the top region, reset by that clock's synchronizer, none in the margins and
# channels, and the groups that the specification gives
source [file dirname [info script]]/spare_cells.tcl
set spare_flops {clk pclk}
set spare_strip_flops {}
set spare_resets {clk u_core_reset_sync.u_sync.q* pclk u_apb_reset_sync.u_sync.q*}
set spare_groups {wide 24 strip 67}
set revision_bits 4
