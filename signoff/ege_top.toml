include = "signoff/ege_top.limits.toml"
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
