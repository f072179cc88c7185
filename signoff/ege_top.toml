include = ["signoff/ege_top.limits.toml", "signoff/ege_top.power.toml"]
design = "designs/ege_top.json"
patience = 6

[files]
synth = "build/ege_top/1_2_yosys.v"
odb = "build/ege_top/6_final.odb"
gds = "build/ege_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ege_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ege_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ege_shard"
lef = "build/ege_shard/abstract/ege_shard.lef"
gds = "build/ege_shard/6_final.gds"
lib = { slow = "build/ege_shard/abstract/ege_shard_slow.lib", typical = "build/ege_shard/abstract/ege_shard_typical.lib", fast = "build/ege_shard/abstract/ege_shard_fast.lib" }

# the ready outputs, whose budget the specification derives
[[timing.port]]
name = ["id_ready", "grad_ready"]
modes = ["func"]
output_ns = [0.0, 0.4]

# scan ports, idle in func
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

# scan shift: every port carries a fifth of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after placement"

# crossings between hclk and core_clk, and the asynchronous core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the pin drives the core reset directly, so that scan controls it"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_control.u_ahb_regs.u_core_reset_sync.*"]
reason = "the fabric domain sees the core reset as a level through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_regs.u_clear_src.req_toggle*", "u_control.u_ahb_regs.u_snapshot_src.req_toggle*", "u_control.u_ahb_regs.u_window_src.req_toggle*"]
reason = "request toggles of the clear, snapshot and window handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_ctrl.u_clear_dst.ack_toggle*", "u_control.u_core_ctrl.u_snapshot_dst.ack_toggle*", "u_control.u_core_ctrl.u_window_dst.ack_toggle*"]
reason = "acknowledge toggles of the three handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_ctrl.core_hold*", "u_control.u_counters.insert_fail*", "u_control.u_counters.parity_error*"]
reason = "levels for STATUS: clear busy and the two sticky flags"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_regs.clear_seed*", "u_control.u_ahb_regs.clear_kick_limit*"]
reason = "seed and kick limit held from the clear request until its acknowledge at the end of the walk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_regs.window_addr*", "u_control.u_ahb_regs.window_write*", "u_control.u_ahb_regs.window_wdata*"]
reason = "window address and data held from the window request until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counters.snapshot*", "u_control.u_core_ctrl.window_rdata*"]
reason = "counter snapshot and window read data held until the fabric has taken them after the acknowledge"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: the slave treats BUSY as IDLE, so htrans[1] alone tells a transfer from none"
