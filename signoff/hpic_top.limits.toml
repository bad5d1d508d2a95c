# Hyacinth-PIC subsystem: top logic, four partitions and four SRAMs
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic: a ceiling of twice the 10,000-cell estimate
cells = 20000

# 3% static drop per rail in total, shared equally with the partitions
[limits]
ir_drop_pct = 1.5

# signals up to TopMetal1; power on TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# front end, adjacent on the west
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 3.9]
against = "mean"

# demodulators, adjacent on the east
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 3.9]
against = "mean"

# decoder link, which crosses the die
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
against = "mean"

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

# sustained buffer updates per partition per 30-cycle chip period at 36 paths
[[goal]]
figure = "bench_updates_per_chip"
min = 72

# antenna in to cleaned out, port to port, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 5

# credit round trip between the scheduler and any partition, largest of the four
[[goal]]
figure = "bench_credit_rtt_cycles"
max = 8

# outline: four partitions stacked north of the top logic, channels of at most 40 um, portrait about 2:5
[[goal]]
figure = "die_area_um2"
max = 8700000

[[goal]]
figure = "height_to_width"
value = "die_height_um / die_width_um"
min = 2.25
max = 2.75
