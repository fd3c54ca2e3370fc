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
# From the routed top of run rt19 with its parasitics (make budgets-routed-top). Each figure counts from a
# copy's clock pin plus the slice's mean insertion (229.6 ps at SS, 144.4 ps at FF, on r04): the latest input
# arrival at SS, or the time that the top takes after an output pin, sets the second element, and the
# earliest at SS or FF the first, rounded outward to 5 ps. The top times interleave as a four-cycle path
# and bounds scan_in to 2 ns, so both keep their single-cycle budgets, as does slice_id, which is tied.
# scan_en is held in this mode.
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
input_ns = [-0.065, 0.415]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [-0.020, 0.330]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.005, 0.185]

[[timing.port]]
name = "slice_id"
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = "interleave"
modes = ["func"]
input_ns = [0.0, 0.370]
