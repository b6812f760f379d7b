include = ["signoff/pbuf_partition.limits.toml", "signoff/pbuf_partition.sources.toml"]
design = "designs/pbuf_partition.json"

[files]
synth = "build/synth/pbuf_partition/synth.v"
def = "build/pbuf_partition/results/asap7/pbuf_partition/base/6_final.def"
gds = "build/pbuf_partition/results/asap7/pbuf_partition/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pbuf_partition/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pbuf_partition/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pbuf_partition/mbist.sdc"]

# PORT BUDGETS
# Derived from the spine timing in the plan's section on partition budgets.
[[timing.port]]
name = ["wcmd_*", "rcmd_*", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.03, 0.60]

[[timing.port]]
name = ["rret_*", "refill_*", "mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["pt_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["pt_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["test_*", "mbist_en"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["wcmd_*", "rcmd_*", "rst_n"]
modes = ["scan_shift"]
input_pct = [0.3, 50.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# POWER
# The feed points, where the top's M7 straps cross the M6 straps, come from the included sources file.
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 1.2

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
