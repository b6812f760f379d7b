include = ["signoff/moab_pbuf.limits.toml", "signoff/moab_pbuf.bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/moab_pbuf/synth.v"
def = "build/moab_pbuf/results/asap7/moab_pbuf/base/6_final.def"
gds = "build/moab_pbuf/results/asap7/moab_pbuf/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/moab_pbuf/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/moab_pbuf/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/moab_pbuf/mbist.sdc"]

# HARDENED PARTITION AND MEMORIES
[[macro]]
name = "pbuf_partition"
lef = "build/pbuf_partition/views/pbuf_partition.lef"
gds = "build/pbuf_partition/results/asap7/pbuf_partition/base/6_final.gds"
lib = { slow = "build/pbuf_partition/views/pbuf_partition_ss.lib", typical = "build/pbuf_partition/views/pbuf_partition_tt.lib", fast = "build/pbuf_partition/views/pbuf_partition_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_reg_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "in scan test test_mode bypasses both reset synchronizers, so the resets act directly on the registers through the capture logic; the tester holds both static through shift and capture, as the integration notes' scan sequence says"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_core.acknowledge"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["u_reg_core.access_we", "u_reg_core.access_addr", "u_reg_core.access_wdata"]
reason = "held from before the request rises until the acknowledge is seen; the core loads them when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.acknowledge_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "loaded on the edge that raises the acknowledge and held while it is high; the register side loads it on the synchronized acknowledge"

# POWER
[power]
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
