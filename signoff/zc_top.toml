# Tekapo-ZC top level
include = "signoff/zc_top.limits.toml"
design = "designs/zc_top.json"

# Eight slices and the switch make every tool run several times as long as at the slice
patience = 3

[vars]
slice_views = "build/zc_slice/views"

[files]
synth = "build/zc_top/synth/zc_top.v"
def = "build/zc_top/final.def"
gds = "build/zc_top/final.gds"

# Slice, hardened from its own run
[[macro]]
name = "zc_slice"
lef = "$slice_views/zc_slice.lef"
gds = "build/zc_slice/final.gds"
lib = { slow = "$slice_views/zc_slice_SS.lib", typical = "$slice_views/zc_slice_TT.lib", fast = "$slice_views/zc_slice_FF.lib" }

# PLL, a black box from the clocking team's data
[[macro]]
name = "zc_pll"
lef = "views/zc_pll.lef"
lib = { slow = "views/zc_pll_ss.lib", typical = "views/zc_pll_tt.lib", fast = "views/zc_pll_ff.lib" }
model = ["models/zc_pll_env.sv", "models/zc_pll_model.v"]

# SRAMs inside the slices, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched after the slices' chains, ahead of the scan outputs, after global placement"

# Port budgets beside the specification's
[[timing.port]]
name = "rst_out_n"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Clock outputs, timed against the slice clock pin beside each (50 ps window). Restated against the mean
# arrival, their delays grow by the slice's insertion, which may reach 300 ps at any corner.
[[timing.port]]
name = "clk_out_*"
modes = ["func"]
output_ns = [0.35, 0.659]

[[timing.port]]
name = "clk_out_*"
modes = ["shift"]
output_ns = [0.35, 9.95]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Resets and lock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
to = ["u_core_reset_sync.u_sync.meta*"]
reason = "the core reset request reaches only the first stage of u_core_reset_sync on core_clk, and both its edges pass the synchronizer and two registers in each branch"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "drives every core reset branch straight from the pin, which the tester holds while it shifts"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
modes = ["func"]
to = ["u_ref_reset_sync.u_sync.meta*"]
reason = "reaches only the first stage of u_ref_reset_sync on ref_clk, and both its edges pass the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/lock"]
modes = ["func"]
to = ["u_pll_ctrl.u_lock_sync.meta*", "u_core_reset_sync.u_sync.meta*"]
reason = "the PLL's lock, synchronized on ref_clk for status bit 0, and joined with rst_n in the core reset request that u_core_reset_sync synchronizes on core_clk"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pll_ctrl.core_reset_flag*"]
modes = ["func"]
reason = "the core-reset flag, synchronized into the reference domain as core_in_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.interleave*"]
modes = ["func"]
reason = "the interleave setting, synchronized into the core domain bit by bit, and the copy loads only a value seen on two edges"

[[crossing]]
scheme = "other"
from = ["u_pll_ctrl.ctrl_word*"]
modes = ["shift"]
reason = "the control word shifts on scan_clk while the PLL samples it on ref_clk, and the PLL output is not used in this mode"

# Scan connections at the slices and the scan outputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
to = ["u_slice_*.scan_in"]
reason = "each scan input reaches only its slice's first scan flop, at the scan input that scan_en at 0 leaves unselected in this mode"

[[crossing]]
scheme = "other"
from = ["u_cfg.*", "u_pll_ctrl.*", "u_ref_reset_sync.*"]
modes = ["func"]
to = ["scan_out"]
reason = "chain 0 ends on a reference-domain flop, whose scan output no partner reads in this mode"

# Supplies: a feed point on each M9 strap under a bump's 16 um pad, bumps every 40 um for each rail,
# the two rails half a pitch apart. The PLL's 3 mW comes from the limits.
[power]
mode = "func"
sources.VDD = [
    ["M9", 27.6, 20.0], ["M9", 17.6, 20.0], ["M9", 27.6, 60.0], ["M9", 17.6, 60.0], ["M9", 27.6, 100.0],
    ["M9", 17.6, 100.0], ["M9", 27.6, 140.0], ["M9", 17.6, 140.0], ["M9", 27.6, 180.0], ["M9", 17.6, 180.0],
    ["M9", 27.6, 220.0], ["M9", 17.6, 220.0], ["M9", 27.6, 260.0], ["M9", 17.6, 260.0], ["M9", 27.6, 300.0],
    ["M9", 17.6, 300.0], ["M9", 27.6, 340.0], ["M9", 17.6, 340.0], ["M9", 27.6, 380.0], ["M9", 17.6, 380.0],
    ["M9", 27.6, 420.0], ["M9", 17.6, 420.0], ["M9", 67.6, 20.0], ["M9", 57.6, 20.0], ["M9", 67.6, 60.0],
    ["M9", 57.6, 60.0], ["M9", 67.6, 100.0], ["M9", 57.6, 100.0], ["M9", 67.6, 140.0], ["M9", 57.6, 140.0],
    ["M9", 67.6, 180.0], ["M9", 57.6, 180.0], ["M9", 67.6, 220.0], ["M9", 57.6, 220.0], ["M9", 67.6, 260.0],
    ["M9", 57.6, 260.0], ["M9", 67.6, 300.0], ["M9", 57.6, 300.0], ["M9", 67.6, 340.0], ["M9", 57.6, 340.0],
    ["M9", 67.6, 380.0], ["M9", 57.6, 380.0], ["M9", 67.6, 420.0], ["M9", 57.6, 420.0], ["M9", 67.6, 460.0],
    ["M9", 57.6, 460.0], ["M9", 107.6, 20.0], ["M9", 97.6, 20.0], ["M9", 107.6, 60.0], ["M9", 97.6, 60.0],
    ["M9", 107.6, 100.0], ["M9", 97.6, 100.0], ["M9", 107.6, 140.0], ["M9", 97.6, 140.0], ["M9", 107.6, 180.0],
    ["M9", 97.6, 180.0], ["M9", 107.6, 220.0], ["M9", 97.6, 220.0], ["M9", 107.6, 260.0], ["M9", 97.6, 260.0],
    ["M9", 107.6, 300.0], ["M9", 97.6, 300.0], ["M9", 107.6, 340.0], ["M9", 97.6, 340.0], ["M9", 107.6, 380.0],
    ["M9", 97.6, 380.0], ["M9", 107.6, 420.0], ["M9", 97.6, 420.0], ["M9", 107.6, 460.0], ["M9", 97.6, 460.0],
    ["M9", 147.6, 20.0], ["M9", 137.6, 20.0], ["M9", 147.6, 60.0], ["M9", 137.6, 60.0], ["M9", 147.6, 100.0],
    ["M9", 137.6, 100.0], ["M9", 147.6, 140.0], ["M9", 137.6, 140.0], ["M9", 147.6, 180.0], ["M9", 137.6, 180.0],
    ["M9", 147.6, 220.0], ["M9", 137.6, 220.0], ["M9", 147.6, 260.0], ["M9", 137.6, 260.0], ["M9", 147.6, 300.0],
    ["M9", 137.6, 300.0], ["M9", 147.6, 340.0], ["M9", 137.6, 340.0], ["M9", 147.6, 380.0], ["M9", 137.6, 380.0],
    ["M9", 147.6, 420.0], ["M9", 137.6, 420.0], ["M9", 147.6, 460.0], ["M9", 137.6, 460.0], ["M9", 187.6, 20.0],
    ["M9", 177.6, 20.0], ["M9", 187.6, 60.0], ["M9", 177.6, 60.0], ["M9", 187.6, 100.0], ["M9", 177.6, 100.0],
    ["M9", 187.6, 140.0], ["M9", 177.6, 140.0], ["M9", 187.6, 180.0], ["M9", 177.6, 180.0], ["M9", 187.6, 220.0],
    ["M9", 177.6, 220.0], ["M9", 187.6, 260.0], ["M9", 177.6, 260.0], ["M9", 187.6, 300.0], ["M9", 177.6, 300.0],
    ["M9", 187.6, 340.0], ["M9", 177.6, 340.0], ["M9", 187.6, 380.0], ["M9", 177.6, 380.0], ["M9", 187.6, 420.0],
    ["M9", 177.6, 420.0], ["M9", 187.6, 460.0], ["M9", 177.6, 460.0], ["M9", 227.6, 20.0], ["M9", 217.6, 20.0],
    ["M9", 227.6, 60.0], ["M9", 217.6, 60.0], ["M9", 227.6, 100.0], ["M9", 217.6, 100.0], ["M9", 227.6, 140.0],
    ["M9", 217.6, 140.0], ["M9", 227.6, 180.0], ["M9", 217.6, 180.0], ["M9", 227.6, 220.0], ["M9", 217.6, 220.0],
    ["M9", 227.6, 260.0], ["M9", 217.6, 260.0], ["M9", 227.6, 300.0], ["M9", 217.6, 300.0], ["M9", 227.6, 340.0],
    ["M9", 217.6, 340.0], ["M9", 227.6, 380.0], ["M9", 217.6, 380.0], ["M9", 227.6, 420.0], ["M9", 217.6, 420.0],
    ["M9", 227.6, 460.0], ["M9", 217.6, 460.0], ["M9", 267.6, 20.0], ["M9", 257.6, 20.0], ["M9", 267.6, 60.0],
    ["M9", 257.6, 60.0], ["M9", 267.6, 100.0], ["M9", 257.6, 100.0], ["M9", 267.6, 140.0], ["M9", 257.6, 140.0],
    ["M9", 267.6, 180.0], ["M9", 257.6, 180.0], ["M9", 267.6, 220.0], ["M9", 257.6, 220.0], ["M9", 267.6, 260.0],
    ["M9", 257.6, 260.0], ["M9", 267.6, 300.0], ["M9", 257.6, 300.0], ["M9", 267.6, 340.0], ["M9", 257.6, 340.0],
    ["M9", 267.6, 380.0], ["M9", 257.6, 380.0], ["M9", 267.6, 420.0], ["M9", 257.6, 420.0], ["M9", 267.6, 460.0],
    ["M9", 257.6, 460.0], ["M9", 307.6, 20.0], ["M9", 297.6, 20.0], ["M9", 307.6, 60.0], ["M9", 297.6, 60.0],
    ["M9", 307.6, 100.0], ["M9", 297.6, 100.0], ["M9", 307.6, 140.0], ["M9", 297.6, 140.0], ["M9", 307.6, 180.0],
    ["M9", 297.6, 180.0], ["M9", 307.6, 220.0], ["M9", 297.6, 220.0], ["M9", 307.6, 260.0], ["M9", 297.6, 260.0],
    ["M9", 307.6, 300.0], ["M9", 297.6, 300.0], ["M9", 307.6, 340.0], ["M9", 297.6, 340.0], ["M9", 307.6, 380.0],
    ["M9", 297.6, 380.0], ["M9", 307.6, 420.0], ["M9", 297.6, 420.0], ["M9", 307.6, 460.0], ["M9", 297.6, 460.0],
    ["M9", 347.6, 20.0], ["M9", 337.6, 20.0], ["M9", 347.6, 60.0], ["M9", 337.6, 60.0], ["M9", 347.6, 100.0],
    ["M9", 337.6, 100.0], ["M9", 347.6, 140.0], ["M9", 337.6, 140.0], ["M9", 347.6, 180.0], ["M9", 337.6, 180.0],
    ["M9", 347.6, 220.0], ["M9", 337.6, 220.0], ["M9", 347.6, 260.0], ["M9", 337.6, 260.0], ["M9", 347.6, 300.0],
    ["M9", 337.6, 300.0], ["M9", 347.6, 340.0], ["M9", 337.6, 340.0], ["M9", 347.6, 380.0], ["M9", 337.6, 380.0],
    ["M9", 347.6, 420.0], ["M9", 337.6, 420.0], ["M9", 347.6, 460.0], ["M9", 337.6, 460.0], ["M9", 387.6, 20.0],
    ["M9", 377.6, 20.0], ["M9", 387.6, 60.0], ["M9", 377.6, 60.0], ["M9", 387.6, 100.0], ["M9", 377.6, 100.0],
    ["M9", 387.6, 140.0], ["M9", 377.6, 140.0], ["M9", 387.6, 180.0], ["M9", 377.6, 180.0], ["M9", 387.6, 220.0],
    ["M9", 377.6, 220.0], ["M9", 387.6, 260.0], ["M9", 377.6, 260.0], ["M9", 387.6, 300.0], ["M9", 377.6, 300.0],
    ["M9", 387.6, 340.0], ["M9", 377.6, 340.0], ["M9", 387.6, 380.0], ["M9", 377.6, 380.0], ["M9", 387.6, 420.0],
    ["M9", 377.6, 420.0], ["M9", 387.6, 460.0], ["M9", 377.6, 460.0], ["M9", 427.6, 20.0], ["M9", 417.6, 20.0],
    ["M9", 427.6, 60.0], ["M9", 417.6, 60.0], ["M9", 427.6, 100.0], ["M9", 417.6, 100.0], ["M9", 427.6, 140.0],
    ["M9", 417.6, 140.0], ["M9", 427.6, 180.0], ["M9", 417.6, 180.0], ["M9", 427.6, 220.0], ["M9", 417.6, 220.0],
    ["M9", 427.6, 260.0], ["M9", 417.6, 260.0], ["M9", 427.6, 300.0], ["M9", 417.6, 300.0], ["M9", 427.6, 340.0],
    ["M9", 417.6, 340.0], ["M9", 427.6, 380.0], ["M9", 417.6, 380.0], ["M9", 427.6, 420.0], ["M9", 417.6, 420.0],
    ["M9", 427.6, 460.0], ["M9", 417.6, 460.0], ["M9", 467.6, 20.0], ["M9", 457.6, 20.0], ["M9", 467.6, 60.0],
    ["M9", 457.6, 60.0], ["M9", 467.6, 100.0], ["M9", 457.6, 100.0], ["M9", 467.6, 140.0], ["M9", 457.6, 140.0],
    ["M9", 467.6, 180.0], ["M9", 457.6, 180.0], ["M9", 467.6, 220.0], ["M9", 457.6, 220.0], ["M9", 467.6, 260.0],
    ["M9", 457.6, 260.0], ["M9", 467.6, 300.0], ["M9", 457.6, 300.0], ["M9", 467.6, 340.0], ["M9", 457.6, 340.0],
    ["M9", 467.6, 380.0], ["M9", 457.6, 380.0], ["M9", 467.6, 420.0], ["M9", 457.6, 420.0], ["M9", 467.6, 460.0],
    ["M9", 457.6, 460.0], ["M9", 507.6, 20.0], ["M9", 497.6, 20.0], ["M9", 507.6, 60.0], ["M9", 497.6, 60.0],
    ["M9", 507.6, 100.0], ["M9", 497.6, 100.0], ["M9", 507.6, 140.0], ["M9", 497.6, 140.0], ["M9", 507.6, 180.0],
    ["M9", 497.6, 180.0], ["M9", 507.6, 220.0], ["M9", 497.6, 220.0], ["M9", 507.6, 260.0], ["M9", 497.6, 260.0],
    ["M9", 507.6, 300.0], ["M9", 497.6, 300.0], ["M9", 507.6, 340.0], ["M9", 497.6, 340.0], ["M9", 507.6, 380.0],
    ["M9", 497.6, 380.0], ["M9", 507.6, 420.0], ["M9", 497.6, 420.0], ["M9", 507.6, 460.0], ["M9", 497.6, 460.0],
    ["M9", 547.6, 20.0], ["M9", 537.6, 20.0], ["M9", 547.6, 60.0], ["M9", 537.6, 60.0], ["M9", 547.6, 100.0],
    ["M9", 537.6, 100.0], ["M9", 547.6, 140.0], ["M9", 537.6, 140.0], ["M9", 547.6, 180.0], ["M9", 537.6, 180.0],
    ["M9", 547.6, 220.0], ["M9", 537.6, 220.0], ["M9", 547.6, 260.0], ["M9", 537.6, 260.0], ["M9", 547.6, 300.0],
    ["M9", 537.6, 300.0], ["M9", 547.6, 340.0], ["M9", 537.6, 340.0], ["M9", 547.6, 380.0], ["M9", 537.6, 380.0],
    ["M9", 547.6, 420.0], ["M9", 537.6, 420.0], ["M9", 547.6, 460.0], ["M9", 537.6, 460.0], ["M9", 587.6, 20.0],
    ["M9", 577.6, 20.0], ["M9", 587.6, 60.0], ["M9", 577.6, 60.0], ["M9", 587.6, 100.0], ["M9", 577.6, 100.0],
    ["M9", 587.6, 140.0], ["M9", 577.6, 140.0], ["M9", 587.6, 180.0], ["M9", 577.6, 180.0], ["M9", 587.6, 220.0],
    ["M9", 577.6, 220.0], ["M9", 587.6, 260.0], ["M9", 577.6, 260.0], ["M9", 587.6, 300.0], ["M9", 577.6, 300.0],
    ["M9", 587.6, 340.0], ["M9", 577.6, 340.0], ["M9", 587.6, 380.0], ["M9", 577.6, 380.0], ["M9", 587.6, 420.0],
    ["M9", 577.6, 420.0], ["M9", 587.6, 460.0], ["M9", 577.6, 460.0], ["M9", 627.6, 20.0], ["M9", 617.6, 20.0],
    ["M9", 627.6, 60.0], ["M9", 617.6, 60.0], ["M9", 627.6, 100.0], ["M9", 617.6, 100.0], ["M9", 627.6, 140.0],
    ["M9", 617.6, 140.0], ["M9", 627.6, 180.0], ["M9", 617.6, 180.0], ["M9", 627.6, 220.0], ["M9", 617.6, 220.0],
    ["M9", 627.6, 260.0], ["M9", 617.6, 260.0], ["M9", 627.6, 300.0], ["M9", 617.6, 300.0], ["M9", 627.6, 340.0],
    ["M9", 617.6, 340.0], ["M9", 627.6, 380.0], ["M9", 617.6, 380.0], ["M9", 627.6, 420.0], ["M9", 617.6, 420.0],
    ["M9", 627.6, 460.0], ["M9", 617.6, 460.0], ["M9", 667.6, 20.0], ["M9", 657.6, 20.0], ["M9", 667.6, 60.0],
    ["M9", 657.6, 60.0], ["M9", 667.6, 100.0], ["M9", 657.6, 100.0], ["M9", 667.6, 140.0], ["M9", 657.6, 140.0],
    ["M9", 667.6, 180.0], ["M9", 657.6, 180.0], ["M9", 667.6, 220.0], ["M9", 657.6, 220.0], ["M9", 667.6, 260.0],
    ["M9", 657.6, 260.0], ["M9", 667.6, 300.0], ["M9", 657.6, 300.0], ["M9", 667.6, 340.0], ["M9", 657.6, 340.0],
    ["M9", 667.6, 380.0], ["M9", 657.6, 380.0], ["M9", 667.6, 420.0], ["M9", 657.6, 420.0], ["M9", 667.6, 460.0],
    ["M9", 657.6, 460.0], ["M9", 707.6, 20.0], ["M9", 697.6, 20.0], ["M9", 707.6, 60.0], ["M9", 697.6, 60.0],
    ["M9", 707.6, 100.0], ["M9", 697.6, 100.0], ["M9", 707.6, 140.0], ["M9", 697.6, 140.0], ["M9", 707.6, 180.0],
    ["M9", 697.6, 180.0], ["M9", 707.6, 220.0], ["M9", 697.6, 220.0], ["M9", 707.6, 260.0], ["M9", 697.6, 260.0],
    ["M9", 707.6, 300.0], ["M9", 697.6, 300.0], ["M9", 707.6, 340.0], ["M9", 697.6, 340.0], ["M9", 707.6, 380.0],
    ["M9", 697.6, 380.0], ["M9", 707.6, 420.0], ["M9", 697.6, 420.0], ["M9", 707.6, 460.0], ["M9", 697.6, 460.0],
    ["M9", 747.6, 20.0], ["M9", 737.6, 20.0], ["M9", 747.6, 60.0], ["M9", 737.6, 60.0], ["M9", 747.6, 100.0],
    ["M9", 737.6, 100.0], ["M9", 747.6, 140.0], ["M9", 737.6, 140.0], ["M9", 747.6, 180.0], ["M9", 737.6, 180.0],
    ["M9", 747.6, 220.0], ["M9", 737.6, 220.0], ["M9", 747.6, 260.0], ["M9", 737.6, 260.0], ["M9", 747.6, 300.0],
    ["M9", 737.6, 300.0], ["M9", 747.6, 340.0], ["M9", 737.6, 340.0], ["M9", 747.6, 380.0], ["M9", 737.6, 380.0],
    ["M9", 747.6, 420.0], ["M9", 737.6, 420.0], ["M9", 747.6, 460.0], ["M9", 737.6, 460.0], ["M9", 787.6, 20.0],
    ["M9", 777.6, 20.0], ["M9", 787.6, 60.0], ["M9", 777.6, 60.0], ["M9", 787.6, 100.0], ["M9", 777.6, 100.0],
    ["M9", 787.6, 140.0], ["M9", 777.6, 140.0], ["M9", 787.6, 180.0], ["M9", 777.6, 180.0], ["M9", 787.6, 220.0],
    ["M9", 777.6, 220.0], ["M9", 787.6, 260.0], ["M9", 777.6, 260.0], ["M9", 787.6, 300.0], ["M9", 777.6, 300.0],
    ["M9", 787.6, 340.0], ["M9", 777.6, 340.0], ["M9", 787.6, 380.0], ["M9", 777.6, 380.0], ["M9", 787.6, 420.0],
    ["M9", 777.6, 420.0], ["M9", 787.6, 460.0], ["M9", 777.6, 460.0], ["M9", 827.6, 20.0], ["M9", 817.6, 20.0],
    ["M9", 827.6, 60.0], ["M9", 817.6, 60.0], ["M9", 827.6, 100.0], ["M9", 817.6, 100.0], ["M9", 827.6, 140.0],
    ["M9", 817.6, 140.0], ["M9", 827.6, 180.0], ["M9", 817.6, 180.0], ["M9", 827.6, 220.0], ["M9", 817.6, 220.0],
    ["M9", 827.6, 260.0], ["M9", 817.6, 260.0], ["M9", 827.6, 300.0], ["M9", 817.6, 300.0], ["M9", 827.6, 340.0],
    ["M9", 817.6, 340.0], ["M9", 827.6, 380.0], ["M9", 817.6, 380.0], ["M9", 827.6, 420.0], ["M9", 817.6, 420.0],
    ["M9", 827.6, 460.0], ["M9", 817.6, 460.0],
]
sources.VSS = [
    ["M9", 45.0, 40.0], ["M9", 35.0, 40.0], ["M9", 45.0, 80.0], ["M9", 35.0, 80.0], ["M9", 45.0, 120.0],
    ["M9", 35.0, 120.0], ["M9", 45.0, 160.0], ["M9", 35.0, 160.0], ["M9", 45.0, 200.0], ["M9", 35.0, 200.0],
    ["M9", 45.0, 240.0], ["M9", 35.0, 240.0], ["M9", 45.0, 280.0], ["M9", 35.0, 280.0], ["M9", 45.0, 320.0],
    ["M9", 35.0, 320.0], ["M9", 45.0, 360.0], ["M9", 35.0, 360.0], ["M9", 45.0, 400.0], ["M9", 35.0, 400.0],
    ["M9", 45.0, 440.0], ["M9", 85.0, 40.0], ["M9", 75.0, 40.0], ["M9", 85.0, 80.0], ["M9", 75.0, 80.0],
    ["M9", 85.0, 120.0], ["M9", 75.0, 120.0], ["M9", 85.0, 160.0], ["M9", 75.0, 160.0], ["M9", 85.0, 200.0],
    ["M9", 75.0, 200.0], ["M9", 85.0, 240.0], ["M9", 75.0, 240.0], ["M9", 85.0, 280.0], ["M9", 75.0, 280.0],
    ["M9", 85.0, 320.0], ["M9", 75.0, 320.0], ["M9", 85.0, 360.0], ["M9", 75.0, 360.0], ["M9", 85.0, 400.0],
    ["M9", 75.0, 400.0], ["M9", 85.0, 440.0], ["M9", 75.0, 440.0], ["M9", 125.0, 40.0], ["M9", 115.0, 40.0],
    ["M9", 125.0, 80.0], ["M9", 115.0, 80.0], ["M9", 125.0, 120.0], ["M9", 115.0, 120.0], ["M9", 125.0, 160.0],
    ["M9", 115.0, 160.0], ["M9", 125.0, 200.0], ["M9", 115.0, 200.0], ["M9", 125.0, 240.0], ["M9", 115.0, 240.0],
    ["M9", 125.0, 280.0], ["M9", 115.0, 280.0], ["M9", 125.0, 320.0], ["M9", 115.0, 320.0], ["M9", 125.0, 360.0],
    ["M9", 115.0, 360.0], ["M9", 125.0, 400.0], ["M9", 115.0, 400.0], ["M9", 125.0, 440.0], ["M9", 115.0, 440.0],
    ["M9", 165.0, 40.0], ["M9", 155.0, 40.0], ["M9", 165.0, 80.0], ["M9", 155.0, 80.0], ["M9", 165.0, 120.0],
    ["M9", 155.0, 120.0], ["M9", 165.0, 160.0], ["M9", 155.0, 160.0], ["M9", 165.0, 200.0], ["M9", 155.0, 200.0],
    ["M9", 165.0, 240.0], ["M9", 155.0, 240.0], ["M9", 165.0, 280.0], ["M9", 155.0, 280.0], ["M9", 165.0, 320.0],
    ["M9", 155.0, 320.0], ["M9", 165.0, 360.0], ["M9", 155.0, 360.0], ["M9", 165.0, 400.0], ["M9", 155.0, 400.0],
    ["M9", 165.0, 440.0], ["M9", 155.0, 440.0], ["M9", 205.0, 40.0], ["M9", 195.0, 40.0], ["M9", 205.0, 80.0],
    ["M9", 195.0, 80.0], ["M9", 205.0, 120.0], ["M9", 195.0, 120.0], ["M9", 205.0, 160.0], ["M9", 195.0, 160.0],
    ["M9", 205.0, 200.0], ["M9", 195.0, 200.0], ["M9", 205.0, 240.0], ["M9", 195.0, 240.0], ["M9", 205.0, 280.0],
    ["M9", 195.0, 280.0], ["M9", 205.0, 320.0], ["M9", 195.0, 320.0], ["M9", 205.0, 360.0], ["M9", 195.0, 360.0],
    ["M9", 205.0, 400.0], ["M9", 195.0, 400.0], ["M9", 205.0, 440.0], ["M9", 195.0, 440.0], ["M9", 245.0, 40.0],
    ["M9", 235.0, 40.0], ["M9", 245.0, 80.0], ["M9", 235.0, 80.0], ["M9", 245.0, 120.0], ["M9", 235.0, 120.0],
    ["M9", 245.0, 160.0], ["M9", 235.0, 160.0], ["M9", 245.0, 200.0], ["M9", 235.0, 200.0], ["M9", 245.0, 240.0],
    ["M9", 235.0, 240.0], ["M9", 245.0, 280.0], ["M9", 235.0, 280.0], ["M9", 245.0, 320.0], ["M9", 235.0, 320.0],
    ["M9", 245.0, 360.0], ["M9", 235.0, 360.0], ["M9", 245.0, 400.0], ["M9", 235.0, 400.0], ["M9", 245.0, 440.0],
    ["M9", 235.0, 440.0], ["M9", 285.0, 40.0], ["M9", 275.0, 40.0], ["M9", 285.0, 80.0], ["M9", 275.0, 80.0],
    ["M9", 285.0, 120.0], ["M9", 275.0, 120.0], ["M9", 285.0, 160.0], ["M9", 275.0, 160.0], ["M9", 285.0, 200.0],
    ["M9", 275.0, 200.0], ["M9", 285.0, 240.0], ["M9", 275.0, 240.0], ["M9", 285.0, 280.0], ["M9", 275.0, 280.0],
    ["M9", 285.0, 320.0], ["M9", 275.0, 320.0], ["M9", 285.0, 360.0], ["M9", 275.0, 360.0], ["M9", 285.0, 400.0],
    ["M9", 275.0, 400.0], ["M9", 285.0, 440.0], ["M9", 275.0, 440.0], ["M9", 325.0, 40.0], ["M9", 315.0, 40.0],
    ["M9", 325.0, 80.0], ["M9", 315.0, 80.0], ["M9", 325.0, 120.0], ["M9", 315.0, 120.0], ["M9", 325.0, 160.0],
    ["M9", 315.0, 160.0], ["M9", 325.0, 200.0], ["M9", 315.0, 200.0], ["M9", 325.0, 240.0], ["M9", 315.0, 240.0],
    ["M9", 325.0, 280.0], ["M9", 315.0, 280.0], ["M9", 325.0, 320.0], ["M9", 315.0, 320.0], ["M9", 325.0, 360.0],
    ["M9", 315.0, 360.0], ["M9", 325.0, 400.0], ["M9", 315.0, 400.0], ["M9", 325.0, 440.0], ["M9", 315.0, 440.0],
    ["M9", 365.0, 40.0], ["M9", 355.0, 40.0], ["M9", 365.0, 80.0], ["M9", 355.0, 80.0], ["M9", 365.0, 120.0],
    ["M9", 355.0, 120.0], ["M9", 365.0, 160.0], ["M9", 355.0, 160.0], ["M9", 365.0, 200.0], ["M9", 355.0, 200.0],
    ["M9", 365.0, 240.0], ["M9", 355.0, 240.0], ["M9", 365.0, 280.0], ["M9", 355.0, 280.0], ["M9", 365.0, 320.0],
    ["M9", 355.0, 320.0], ["M9", 365.0, 360.0], ["M9", 355.0, 360.0], ["M9", 365.0, 400.0], ["M9", 355.0, 400.0],
    ["M9", 365.0, 440.0], ["M9", 355.0, 440.0], ["M9", 405.0, 40.0], ["M9", 395.0, 40.0], ["M9", 405.0, 80.0],
    ["M9", 395.0, 80.0], ["M9", 405.0, 120.0], ["M9", 395.0, 120.0], ["M9", 405.0, 160.0], ["M9", 395.0, 160.0],
    ["M9", 405.0, 200.0], ["M9", 395.0, 200.0], ["M9", 405.0, 240.0], ["M9", 395.0, 240.0], ["M9", 405.0, 280.0],
    ["M9", 395.0, 280.0], ["M9", 405.0, 320.0], ["M9", 395.0, 320.0], ["M9", 405.0, 360.0], ["M9", 395.0, 360.0],
    ["M9", 405.0, 400.0], ["M9", 395.0, 400.0], ["M9", 405.0, 440.0], ["M9", 395.0, 440.0], ["M9", 445.0, 40.0],
    ["M9", 435.0, 40.0], ["M9", 445.0, 80.0], ["M9", 435.0, 80.0], ["M9", 445.0, 120.0], ["M9", 435.0, 120.0],
    ["M9", 445.0, 160.0], ["M9", 435.0, 160.0], ["M9", 445.0, 200.0], ["M9", 435.0, 200.0], ["M9", 445.0, 240.0],
    ["M9", 435.0, 240.0], ["M9", 445.0, 280.0], ["M9", 435.0, 280.0], ["M9", 445.0, 320.0], ["M9", 435.0, 320.0],
    ["M9", 445.0, 360.0], ["M9", 435.0, 360.0], ["M9", 445.0, 400.0], ["M9", 435.0, 400.0], ["M9", 445.0, 440.0],
    ["M9", 435.0, 440.0], ["M9", 485.0, 40.0], ["M9", 475.0, 40.0], ["M9", 485.0, 80.0], ["M9", 475.0, 80.0],
    ["M9", 485.0, 120.0], ["M9", 475.0, 120.0], ["M9", 485.0, 160.0], ["M9", 475.0, 160.0], ["M9", 485.0, 200.0],
    ["M9", 475.0, 200.0], ["M9", 485.0, 240.0], ["M9", 475.0, 240.0], ["M9", 485.0, 280.0], ["M9", 475.0, 280.0],
    ["M9", 485.0, 320.0], ["M9", 475.0, 320.0], ["M9", 485.0, 360.0], ["M9", 475.0, 360.0], ["M9", 485.0, 400.0],
    ["M9", 475.0, 400.0], ["M9", 485.0, 440.0], ["M9", 475.0, 440.0], ["M9", 525.0, 40.0], ["M9", 515.0, 40.0],
    ["M9", 525.0, 80.0], ["M9", 515.0, 80.0], ["M9", 525.0, 120.0], ["M9", 515.0, 120.0], ["M9", 525.0, 160.0],
    ["M9", 515.0, 160.0], ["M9", 525.0, 200.0], ["M9", 515.0, 200.0], ["M9", 525.0, 240.0], ["M9", 515.0, 240.0],
    ["M9", 525.0, 280.0], ["M9", 515.0, 280.0], ["M9", 525.0, 320.0], ["M9", 515.0, 320.0], ["M9", 525.0, 360.0],
    ["M9", 515.0, 360.0], ["M9", 525.0, 400.0], ["M9", 515.0, 400.0], ["M9", 525.0, 440.0], ["M9", 515.0, 440.0],
    ["M9", 565.0, 40.0], ["M9", 555.0, 40.0], ["M9", 565.0, 80.0], ["M9", 555.0, 80.0], ["M9", 565.0, 120.0],
    ["M9", 555.0, 120.0], ["M9", 565.0, 160.0], ["M9", 555.0, 160.0], ["M9", 565.0, 200.0], ["M9", 555.0, 200.0],
    ["M9", 565.0, 240.0], ["M9", 555.0, 240.0], ["M9", 565.0, 280.0], ["M9", 555.0, 280.0], ["M9", 565.0, 320.0],
    ["M9", 555.0, 320.0], ["M9", 565.0, 360.0], ["M9", 555.0, 360.0], ["M9", 565.0, 400.0], ["M9", 555.0, 400.0],
    ["M9", 565.0, 440.0], ["M9", 555.0, 440.0], ["M9", 605.0, 40.0], ["M9", 595.0, 40.0], ["M9", 605.0, 80.0],
    ["M9", 595.0, 80.0], ["M9", 605.0, 120.0], ["M9", 595.0, 120.0], ["M9", 605.0, 160.0], ["M9", 595.0, 160.0],
    ["M9", 605.0, 200.0], ["M9", 595.0, 200.0], ["M9", 605.0, 240.0], ["M9", 595.0, 240.0], ["M9", 605.0, 280.0],
    ["M9", 595.0, 280.0], ["M9", 605.0, 320.0], ["M9", 595.0, 320.0], ["M9", 605.0, 360.0], ["M9", 595.0, 360.0],
    ["M9", 605.0, 400.0], ["M9", 595.0, 400.0], ["M9", 605.0, 440.0], ["M9", 595.0, 440.0], ["M9", 645.0, 40.0],
    ["M9", 635.0, 40.0], ["M9", 645.0, 80.0], ["M9", 635.0, 80.0], ["M9", 645.0, 120.0], ["M9", 635.0, 120.0],
    ["M9", 645.0, 160.0], ["M9", 635.0, 160.0], ["M9", 645.0, 200.0], ["M9", 635.0, 200.0], ["M9", 645.0, 240.0],
    ["M9", 635.0, 240.0], ["M9", 645.0, 280.0], ["M9", 635.0, 280.0], ["M9", 645.0, 320.0], ["M9", 635.0, 320.0],
    ["M9", 645.0, 360.0], ["M9", 635.0, 360.0], ["M9", 645.0, 400.0], ["M9", 635.0, 400.0], ["M9", 645.0, 440.0],
    ["M9", 635.0, 440.0], ["M9", 685.0, 40.0], ["M9", 675.0, 40.0], ["M9", 685.0, 80.0], ["M9", 675.0, 80.0],
    ["M9", 685.0, 120.0], ["M9", 675.0, 120.0], ["M9", 685.0, 160.0], ["M9", 675.0, 160.0], ["M9", 685.0, 200.0],
    ["M9", 675.0, 200.0], ["M9", 685.0, 240.0], ["M9", 675.0, 240.0], ["M9", 685.0, 280.0], ["M9", 675.0, 280.0],
    ["M9", 685.0, 320.0], ["M9", 675.0, 320.0], ["M9", 685.0, 360.0], ["M9", 675.0, 360.0], ["M9", 685.0, 400.0],
    ["M9", 675.0, 400.0], ["M9", 685.0, 440.0], ["M9", 675.0, 440.0], ["M9", 725.0, 40.0], ["M9", 715.0, 40.0],
    ["M9", 725.0, 80.0], ["M9", 715.0, 80.0], ["M9", 725.0, 120.0], ["M9", 715.0, 120.0], ["M9", 725.0, 160.0],
    ["M9", 715.0, 160.0], ["M9", 725.0, 200.0], ["M9", 715.0, 200.0], ["M9", 725.0, 240.0], ["M9", 715.0, 240.0],
    ["M9", 725.0, 280.0], ["M9", 715.0, 280.0], ["M9", 725.0, 320.0], ["M9", 715.0, 320.0], ["M9", 725.0, 360.0],
    ["M9", 715.0, 360.0], ["M9", 725.0, 400.0], ["M9", 715.0, 400.0], ["M9", 725.0, 440.0], ["M9", 715.0, 440.0],
    ["M9", 765.0, 40.0], ["M9", 755.0, 40.0], ["M9", 765.0, 80.0], ["M9", 755.0, 80.0], ["M9", 765.0, 120.0],
    ["M9", 755.0, 120.0], ["M9", 765.0, 160.0], ["M9", 755.0, 160.0], ["M9", 765.0, 200.0], ["M9", 755.0, 200.0],
    ["M9", 765.0, 240.0], ["M9", 755.0, 240.0], ["M9", 765.0, 280.0], ["M9", 755.0, 280.0], ["M9", 765.0, 320.0],
    ["M9", 755.0, 320.0], ["M9", 765.0, 360.0], ["M9", 755.0, 360.0], ["M9", 765.0, 400.0], ["M9", 755.0, 400.0],
    ["M9", 765.0, 440.0], ["M9", 755.0, 440.0], ["M9", 805.0, 40.0], ["M9", 795.0, 40.0], ["M9", 805.0, 80.0],
    ["M9", 795.0, 80.0], ["M9", 805.0, 120.0], ["M9", 795.0, 120.0], ["M9", 805.0, 160.0], ["M9", 795.0, 160.0],
    ["M9", 805.0, 200.0], ["M9", 795.0, 200.0], ["M9", 805.0, 240.0], ["M9", 795.0, 240.0], ["M9", 805.0, 280.0],
    ["M9", 795.0, 280.0], ["M9", 805.0, 320.0], ["M9", 795.0, 320.0], ["M9", 805.0, 360.0], ["M9", 795.0, 360.0],
    ["M9", 805.0, 400.0], ["M9", 795.0, 400.0], ["M9", 805.0, 440.0], ["M9", 795.0, 440.0], ["M9", 845.0, 40.0],
    ["M9", 835.0, 40.0], ["M9", 845.0, 80.0], ["M9", 835.0, 80.0], ["M9", 845.0, 120.0], ["M9", 835.0, 120.0],
    ["M9", 845.0, 160.0], ["M9", 835.0, 160.0], ["M9", 845.0, 200.0], ["M9", 835.0, 200.0], ["M9", 845.0, 240.0],
    ["M9", 835.0, 240.0], ["M9", 845.0, 280.0], ["M9", 835.0, 280.0], ["M9", 845.0, 320.0], ["M9", 835.0, 320.0],
    ["M9", 845.0, 360.0], ["M9", 835.0, 360.0], ["M9", 845.0, 400.0], ["M9", 835.0, 400.0], ["M9", 845.0, 440.0],
    ["M9", 835.0, 440.0],
]
sources.VDDPLL = [["M9", 29.784, 455.056]]
sources.VSSPLL = [["M9", 27.184, 452.456]]
