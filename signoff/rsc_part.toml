# ============================================================================
# rsc_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/rsc_part.limits.toml"
design  = "designs/rsc_part.json"

# The signed-off database is the ECO stage's; -D stage=base judges the
# routed database that the ECO starts from.
[vars]
stage = "eco"

[files]
synth = "build/rsc_part/results/asap7/rsc_part/base/1_2_yosys.v"
odb   = "build/rsc_part/results/asap7/rsc_part/$stage/6_final.odb"
gds   = "build/rsc_part/results/asap7/rsc_part/$stage/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rsc_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsc_part_shift.sdc"]

# Memories
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["ctl_req_addr[0]", "ctl_req_addr[1]"]
reason = "partition registers are 32 bits wide and word aligned, so part_regs ignores the byte offset of ctl_req_addr"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates and scan flops take scan_en and nothing inside reads test_mode, which is kept so that the partition has the same scan pins as the top"

# Port budgets: the top's plus 40 ps of top port buffer and channel wire and
# 40 ps of the top's clock tree; inputs may change 30 ps before the clock
[[timing.port]]
name      = "bank_*"
input_ns  = [-0.030, 0.525]
output_ns = [0.0, 0.525]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "llc_*"
input_ns  = [-0.030, 0.635]
output_ns = [0.0, 0.635]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Registered at both ends and in the channel, with no latency requirement
[[timing.port]]
name      = "ctl_*"
input_pct = [0.0, 60.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_core_n"
input_pct = [0.0, 60.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = "evt_*"
output_pct = [0.0, 60.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"

# Coverage exclusions
[[coverage.exclude]]
module = "ref_walker"
text   = ["end else if (start) begin"]
reason = "walker_start rises 16 cycles after the partition reset, inside the 128-cycle reset sweep, so all_1x is always set with it and the all_1x arm is taken instead"

# Hand-off views, committed as make views writes them from the signed-off
# database and sign-off's parasitics
[[rebuilt]]
committed = "views/rsc_part/rsc_part.lef"
built     = "build/views/rsc_part/rsc_part.lef"

[[rebuilt]]
committed = "views/rsc_part/rsc_part_*.lib"
built     = "build/views/rsc_part/rsc_part_*.lib"

[[rebuilt]]
committed = "views/rsc_part/rsc_part_pins.txt"
built     = "build/views/rsc_part/rsc_part_pins.txt"
