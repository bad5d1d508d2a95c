# Spare cell settings

# gates and ties of every group: cell and count
set spare_mix {
  sg13g2_inv_2 2
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
  sg13g2_buf_8 1
  sg13g2_tielo 4
  sg13g2_tiehi 1
}

# flops of a group by clock, in the wide rectangles of rows and in strips
# narrower than the strip width; each level sets its own
set spare_flop sg13g2_sdfrbp_1
set spare_flops {clk clk}
set spare_strip_flops {}
set spare_strip_width 50.0

# names, ties, and the flops' clock and reset pins
set spare_prefix spare_
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_clock_pins {CLK}
set spare_reset_pins {RESET_B}

# spacing: the distance that the script aims at, and the limit
set spare_radius 140.0
set spare_limit 150.0
set spare_sample_step 5.0
set spare_cluster_rows 4

# revision ties: the number of bits, each a pair of ties named *.u_tie_low and *.u_tie_high
set revision_bits 0
set revision_tie_pattern {*u_revision.g_bit*.u_tie_*}
