# ============================================================================
# rsc_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rsc_top.limits.toml"
design  = "design.json"
patience = 4

# clk_cfg is divided from clk_core outside the block with its rising edge
# on a clk_core edge, and the SDC times the two together.
related_clocks = [["clk_cfg", "clk_core"]]

# Views of the hardened partition, as written by the top flow's abstract step
[vars]
part_views = "build/rsc_top/abstract"

[files]
synth = "build/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v"
odb   = "build/rsc_top/results/asap7/rsc_top/base/6_final.odb"
gds   = "build/rsc_top/results/asap7/rsc_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsc_top_shift.sdc"]

# Memories and the hardened partition
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "rsc_part"
lef  = "$part_views/rsc_part.lef"
gds  = "build/rsc_part/results/asap7/rsc_part/eco/6_final.gds"
lib  = { slow = "$part_views/rsc_part_slow.lib", fast = "$part_views/rsc_part_fast.lib", typical = "$part_views/rsc_part_typ.lib" }

# Supply points of the slice: two bumps on each M9 strap, a quarter and
# three quarters up the strip (flow/rsc_top/pdn.tcl sets the straps 43.2 um
# apart from 8.54 um for VSS and 10.94 um for VDD)
[power]
sources.VDD = [
    ["M9", 10.94, 32.5], ["M9", 10.94, 97.5], ["M9", 54.14, 32.5], ["M9", 54.14, 97.5],
    ["M9", 97.34, 32.5], ["M9", 97.34, 97.5], ["M9", 140.54, 32.5], ["M9", 140.54, 97.5],
    ["M9", 183.74, 32.5], ["M9", 183.74, 97.5], ["M9", 226.94, 32.5], ["M9", 226.94, 97.5],
    ["M9", 270.14, 32.5], ["M9", 270.14, 97.5], ["M9", 313.34, 32.5], ["M9", 313.34, 97.5],
    ["M9", 356.54, 32.5], ["M9", 356.54, 97.5], ["M9", 399.74, 32.5], ["M9", 399.74, 97.5],
    ["M9", 442.94, 32.5], ["M9", 442.94, 97.5], ["M9", 486.14, 32.5], ["M9", 486.14, 97.5],
    ["M9", 529.34, 32.5], ["M9", 529.34, 97.5], ["M9", 572.54, 32.5], ["M9", 572.54, 97.5],
    ["M9", 615.74, 32.5], ["M9", 615.74, 97.5], ["M9", 658.94, 32.5], ["M9", 658.94, 97.5],
    ["M9", 702.14, 32.5], ["M9", 702.14, 97.5], ["M9", 745.34, 32.5], ["M9", 745.34, 97.5],
    ["M9", 788.54, 32.5], ["M9", 788.54, 97.5], ["M9", 831.74, 32.5], ["M9", 831.74, 97.5],
    ["M9", 874.94, 32.5], ["M9", 874.94, 97.5], ["M9", 918.14, 32.5], ["M9", 918.14, 97.5],
]
sources.VSS = [
    ["M9", 8.54, 32.5], ["M9", 8.54, 97.5], ["M9", 51.74, 32.5], ["M9", 51.74, 97.5],
    ["M9", 94.94, 32.5], ["M9", 94.94, 97.5], ["M9", 138.14, 32.5], ["M9", 138.14, 97.5],
    ["M9", 181.34, 32.5], ["M9", 181.34, 97.5], ["M9", 224.54, 32.5], ["M9", 224.54, 97.5],
    ["M9", 267.74, 32.5], ["M9", 267.74, 97.5], ["M9", 310.94, 32.5], ["M9", 310.94, 97.5],
    ["M9", 354.14, 32.5], ["M9", 354.14, 97.5], ["M9", 397.34, 32.5], ["M9", 397.34, 97.5],
    ["M9", 440.54, 32.5], ["M9", 440.54, 97.5], ["M9", 483.74, 32.5], ["M9", 483.74, 97.5],
    ["M9", 526.94, 32.5], ["M9", 526.94, 97.5], ["M9", 570.14, 32.5], ["M9", 570.14, 97.5],
    ["M9", 613.34, 32.5], ["M9", 613.34, 97.5], ["M9", 656.54, 32.5], ["M9", 656.54, 97.5],
    ["M9", 699.74, 32.5], ["M9", 699.74, 97.5], ["M9", 742.94, 32.5], ["M9", 742.94, 97.5],
    ["M9", 786.14, 32.5], ["M9", 786.14, 97.5], ["M9", 829.34, 32.5], ["M9", 829.34, 97.5],
    ["M9", 872.54, 32.5], ["M9", 872.54, 97.5], ["M9", 915.74, 32.5], ["M9", 915.74, 97.5],
]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte offset of an AXI4-Lite address is ignored"

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, which differ in bit 1 alone"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_ref_n"]
reason = "outside resets, asserted asynchronously and released through rst_sync, which has no test bypass, so the scheme is the same in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_time_base.slot_gray", "u_time_base.restart_req"]
reason = "Gray-coded slot count, one bit changing per slot, and the restart_req level, held until slot_sync acknowledges it, into the sync_2ff of slot_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slot_sync.pacing"]
reason = "restart_ack is the pacing level of slot_sync, held until time_base has dropped restart_req, into the sync_2ff of time_base"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axil_regs.bi_req"]
reason = "BASE_INTERVAL request level from clk_cfg, held until the acknowledge returns, into the sync_2ff of time_base"

[[crossing]]
scheme = "synchroniser"
from   = ["u_time_base.bi_ready", "u_time_base.bi_ack"]
reason = "BASE_INTERVAL ready and acknowledge levels from clk_ref into the sync_2ff of axil_regs"

[[crossing]]
scheme = "qualified"
from   = ["u_axil_regs.bi_write", "u_axil_regs.bi_wdata"]
reason = "loaded before bi_req rises and held until the acknowledge is seen, and taken by time_base only while its synchronized copy of bi_req is high and no acknowledge is out"

[[crossing]]
scheme = "qualified"
from   = ["u_time_base.bi_rdata"]
reason = "loaded when time_base takes the request and held while bi_ack is high, and read by axil_regs only once its synchronized copy of bi_ack is high"

# Port budgets beyond the specification's bank_, llc_ and cfg_ entries
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name   = "*"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Coverage exclusions
[[coverage.exclude]]
module = "ref_walker"
text   = ["end else if (start) begin"]
reason = "walker_start rises 16 cycles after the partition reset, inside the 128-cycle reset sweep, so all_1x is always set with it and the all_1x arm is taken instead"

[[coverage.exclude]]
module = "cfg_bridge"
text   = ["end else if (part_start) begin"]
reason = "core_ack falls one clk_core cycle after cfg_req, and axil_regs raises part_start no sooner than three clk_cfg cycles after the previous access ends or rst_cfg_n is released, so part_start never meets core_ack"

[[coverage.exclude]]
module = "ue_log"
text   = ["if (rsp_err) begin"]
reason = "a UE fetch reads and clears only UE capture registers, which a partition answers without error in a few cycles, so neither an error response nor the 64-cycle timeout of the register path can reach a fetch"
