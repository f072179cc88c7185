include = "signoff/ege_shard.limits.toml"
design = "designs/ege_shard.json"
patience = 4

[files]
synth = "build/ege_shard/1_2_yosys.v"
odb = "build/ege_shard/6_final.odb"
gds = "build/ege_shard/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ege_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ege_shard_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# budgets between the levels, written for the worst of the four placements
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.03, 0.35]

[[timing.port]]
name = ["core_rst_n", "clear_start", "kick_limit*", "gr_valid", "gr_beat*", "gr_slot*", "gr_data*", "win_valid", "win_write", "win_macro*", "win_addr*", "win_word*", "win_wdata*"]
modes = ["func"]
input_ns = [0.03, 0.55]

[[timing.port]]
name = ["rs_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["idle_req", "clear_busy", "gr_credit", "grad_busy", "win_done", "win_rdata*", "ev_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.03, 0.75]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.75]

# scan shift: every port carries a fifth of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after placement"

# the project's own floorplan and scan check fails on a database whose chains are not stitched; it runs
# without make, which would rebuild a copied placement in a copy whose dates differ
[[fault]]
name = "unstitched_chains"
build = "cp build/ege_shard/2_floorplan.odb build/ege_shard/3_place.odb"
command = "FLOW_DIR=flow CHECK_LEVEL=ege_shard CHECK_ODB=build/ege_shard/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl"
needs = ["build/ege_shard/2_floorplan.odb", "build/ege_shard/3_place.odb"]
says = "FLOORPLAN CHECK FAIL"
