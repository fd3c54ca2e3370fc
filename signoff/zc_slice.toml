# Tekapo-ZC slice partition
include = "signoff/zc_slice.limits.toml"
design = "designs/zc_slice.json"

[files]
synth = "build/zc_slice/synth/zc_slice.v"
def = "build/zc_slice/final.def"
gds = "build/zc_slice/final.gds"

# SRAMs of the kit, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zc_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Port budgets
# Checked against the placed top (run tp12, make budgets-top), whose latest arrivals at any copy's pins
# are: rop 317.9 ps (the top's own 285 ps and the same port driver), sw 293.9 ps, scan 263.4 ps and rst_n
# 193.1 ps. Each budget below, with the driver that the slice's constraints put on it, covers them, and
# rst_n moves from 150 to 200 ps for that. interleave is a four-cycle path at the top. The outputs keep
# the budgets derived in the flow guide, and the top meets timing on the slice's own timing view.
# The ROP, switch and reset inputs may arrive 20, 20 and 10 ps ahead of the mean register clock, because
# the top's registers take the edge ahead of the slice's at FF (the functional constraints give the
# reason).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rop_*"
modes = ["func"]
input_ns = [-0.020, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [-0.020, 0.370]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.010, 0.200]

[[timing.port]]
name = "slice_id"
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = "interleave"
modes = ["func"]
input_ns = [0.0, 0.370]
