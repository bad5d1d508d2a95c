include = "signoff/hpic_part.limits.toml"
design = "designs/hpic_part.json"

[files]
synth = "build/hpic_part/1_synth.v"
def = "build/hpic_part/6_final.def"
gds = "build/hpic_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpic_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpic_part.shift.sdc"]

# port budgets, derived from the top's floorplan
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ant_in_*"
input_ns = [-0.15, 5.55]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = "ant_out_*"
output_ns = [-0.05, 5.7]
load_ff = 15
against = "mean"

[[timing.port]]
name = "job_credit*"
output_ns = [-0.1, 5.4]
load_ff = 40
against = "mean"

[[timing.port]]
name = "job_*"
input_ns = [0.1, 6.4]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = "cfg_*"
input_ns = [0.2, 6.2]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = "sts_*"
output_ns = [-0.15, 5.25]
load_ff = 40
against = "mean"

[[timing.port]]
name = "rst_n"
input_ns = [1.1, 5.2]
driver = "sg13g2_buf_4"
against = "mean"

# scan ports by mode: half the 40 ns period to each level in the shift; in functional mode both
# scan_in and scan_out are bounded to one period and their hold checks removed while scan_en is low
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.3, 20.0]
load_ff = 40
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 40

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 20.0]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer, so scan_mode has no load here; the port keeps the partition's test interface equal to the top's"

# hand-off views, committed by make views from the final layout
[[rebuilt]]
committed = "views/hpic_part/hpic_part_slow.lib"
built = "build/views/hpic_part/hpic_part_slow.lib"

[[rebuilt]]
committed = "views/hpic_part/hpic_part_typ.lib"
built = "build/views/hpic_part/hpic_part_typ.lib"

[[rebuilt]]
committed = "views/hpic_part/hpic_part_fast.lib"
built = "build/views/hpic_part/hpic_part_fast.lib"

[[rebuilt]]
committed = "views/hpic_part/hpic_part.func.sdc"
built = "build/views/hpic_part/hpic_part.func.sdc"

[[rebuilt]]
committed = "views/hpic_part/hpic_part.shift.sdc"
built = "build/views/hpic_part/hpic_part.shift.sdc"
