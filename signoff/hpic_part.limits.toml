# Hyacinth-PIC partition (one antenna), placed four times at the top
kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the 20,000-cell estimate
cells = 40000

# 3% static drop per rail in total, shared equally with the top level
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5; grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# core clock, 115.2 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline from 53% starting utilization of the first synthesis and the four banks, about 2:1
[[goal]]
figure = "die_area_um2"
max = 1650000

[[goal]]
figure = "width_to_height"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
