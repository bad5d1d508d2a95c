include = "signoff/hpic_top.limits.toml"
design = "tests/cases/metal_rehearsal/design.json"

# Metal revision 1 on release 1.5's base layers: bit 0 of REVISION moved from
# its low tie to its high tie on the top's final layout. make metal-rehearsal
# builds the patched sources, their synthesis and the changed layout.

# The die is 8.6 mm2 with 31,000 cells: give the tools three times their time, and run
# the kit's main rules as a release run of over 10,000 cells does
patience = 3

[decks]
extra_rules = false

[vars]
top = "build/hpic_top_metal"
part = "build/hpic_part"

[files]
synth = "$top/1_synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

[frozen]
start = "build/hpic_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers", "netlist", "logic"]
layers = ["TopMetal2", "TopVia2"]
except = [
  # netlist: the AOI of rdata[0]'s read multiplexer, whose input A2 now comes
  # from g_bit[0].u_tie_high in place of g_bit[0].u_tie_low
  "_21507_",
  # logic: the register that the bit reaches, whose next state reads 1 in
  # place of 0 at the revision register's address
  "u_apb.u_regs.rdata[0]",
]
reason = "the metal revision moves bit 0 of REVISION from its low tie to its high tie; the ties keep their cells and places, the bit's load changes its input's driver and rdata[0] its function, and no other connection or register function changes"

[[mode]]
name = "func"
sdc = ["constraints/hpic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpic_top.shift.sdc"]

# drivers, loads and the scan budgets, which the specification leaves to the implementation
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fe_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dm_*"
load_ff = 10

[[timing.port]]
name = "dec_*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"

# the specification's budgets, kept in the shift mode too
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "dm_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# chip and path memories at the top, bank memories inside every partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition, hardened once and placed four times
[[macro]]
name = "hpic_part"
lef = "$part/hpic_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/hpic_part_slow.lib", typical = "$part/hpic_part_typ.lib", fast = "$part/hpic_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; the RTL ties the scan outputs that it does not drive low"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released by u_core_reset_sync and u_apb_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode holds both reset synchronizer outputs inactive during the shift, so the raw resets reach only the synchronizer flops"

# each synchronized reset carried into the other domain
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.q*"]
modes = ["func"]
reason = "the core reset reaches pclk only as the input of u_apb.u_core_state_sync, a two-flop synchronizer that no reset clears, and the APB reset reaches no clk flop, because each handshake half is reset by its own domain only"

# request and acknowledge toggles, status levels
[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb.u_access_crossing.request*",
  "u_apb.u_access_crossing.acknowledge*",
  "u_apb.u_event_crossing.request*",
  "u_apb.u_event_crossing.acknowledge*",
  "u_sched.u_path_table.pt_busy*",
  "u_timing.tg_aligned*",
]
reason = "toggles of the access and event handshakes and two slow status levels, each into a two-flop synchronizer of the receiving clock"

# data held for the handshakes
[[crossing]]
scheme = "qualified"
from = [
  "u_apb.u_regs.op_*",
  "u_apb.u_regs.set_*",
  "u_apb.u_regs.table_*",
  "u_apb.u_core.answer_err*",
  "u_apb.u_core.pt_wr_data*",
  "u_apb.u_core.event_sent*",
]
reason = "the access operation, settings and table word are held in pclk until u_apb.u_core loads them on the synchronized request; the answer and the event bits are held in clk until u_apb.u_regs takes them on the synchronized acknowledge or event"

[[crossing]]
scheme = "other"
from = ["u_apb.u_core.snap_*"]
reason = "the snapshot registers take no reset and change only inside a snapshot access, while the APB bus is stalled, and are read by later APB accesses; from a core reset until the next snapshot the register block reads them as their defaults"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "dec_data[11]", "dec_data[12]", "dec_data[13]", "dec_data[14]", "dec_data[15]", "dec_data[20]", "dec_data[21]", "dec_data[22]", "dec_data[23]", "dec_data[24]", "dec_data[25]", "dec_data[26]", "dec_data[27]", "dec_data[28]", "dec_data[29]", "dec_data[30]", "dec_data[31]"]
reason = "registers are word aligned, so the byte address bits are not decoded; the decoder word's bits 11 to 15 and 20 to 31 are reserved and ignored"

# The change's own targets: no cell added, removed, moved or resized, and the
# bit's net routed again with at most two neighbours moved to make way
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
