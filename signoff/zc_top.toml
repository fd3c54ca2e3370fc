# Tekapo-ZC top level
include = "signoff/zc_top.limits.toml"
design = "designs/zc_top.json"

# Eight slices and the switch make every tool run several times as long as at the slice. The timing
# audits go port by port on one core, some 33 ports a minute (run so07), and ran into the 180 minutes
# of patience 3 after about 6,000 ports; patience 5 gives them 300.
patience = 5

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
from = ["u_cfg.*"]
modes = ["func"]
to = ["scan_out"]
reason = "chain 0 ends on a reference-domain flop (u_cfg.ready in rt12), whose scan output no partner reads in this mode"

# Supplies: a feed point on each M9 strap under a bump's 16 um pad, bumps every 40 um for each rail,
# the two rails half a pitch apart. The PLL's 3 mW comes from the limits.
# The points are generated: the floorplan records them, scripts/power_sources.py --write copies them
# here, and make sources-top fails when they differ.
[power]
mode = "func"
sources.VDD = [
    ["M9", 27.600, 20.000], ["M9", 17.600, 20.000], ["M9", 27.600, 60.000], ["M9", 17.600, 60.000], ["M9", 27.600, 100.000],
    ["M9", 17.600, 100.000], ["M9", 27.600, 140.000], ["M9", 17.600, 140.000], ["M9", 27.600, 180.000], ["M9", 17.600, 180.000],
    ["M9", 27.600, 220.000], ["M9", 17.600, 220.000], ["M9", 27.600, 260.000], ["M9", 17.600, 260.000], ["M9", 27.600, 300.000],
    ["M9", 17.600, 300.000], ["M9", 27.600, 340.000], ["M9", 17.600, 340.000], ["M9", 27.600, 380.000], ["M9", 17.600, 380.000],
    ["M9", 27.600, 420.000], ["M9", 17.600, 420.000], ["M9", 27.600, 460.000], ["M9", 17.600, 460.000], ["M9", 67.600, 20.000],
    ["M9", 57.600, 20.000], ["M9", 67.600, 60.000], ["M9", 57.600, 60.000], ["M9", 67.600, 100.000], ["M9", 57.600, 100.000],
    ["M9", 67.600, 140.000], ["M9", 57.600, 140.000], ["M9", 67.600, 180.000], ["M9", 57.600, 180.000], ["M9", 67.600, 220.000],
    ["M9", 57.600, 220.000], ["M9", 67.600, 260.000], ["M9", 57.600, 260.000], ["M9", 67.600, 300.000], ["M9", 57.600, 300.000],
    ["M9", 67.600, 340.000], ["M9", 57.600, 340.000], ["M9", 67.600, 380.000], ["M9", 57.600, 380.000], ["M9", 67.600, 420.000],
    ["M9", 57.600, 420.000], ["M9", 67.600, 460.000], ["M9", 57.600, 460.000], ["M9", 67.600, 500.000], ["M9", 57.600, 500.000],
    ["M9", 107.600, 20.000], ["M9", 97.600, 20.000], ["M9", 107.600, 60.000], ["M9", 97.600, 60.000], ["M9", 107.600, 100.000],
    ["M9", 97.600, 100.000], ["M9", 107.600, 140.000], ["M9", 97.600, 140.000], ["M9", 107.600, 180.000], ["M9", 97.600, 180.000],
    ["M9", 107.600, 220.000], ["M9", 97.600, 220.000], ["M9", 107.600, 260.000], ["M9", 97.600, 260.000], ["M9", 107.600, 300.000],
    ["M9", 97.600, 300.000], ["M9", 107.600, 340.000], ["M9", 97.600, 340.000], ["M9", 107.600, 380.000], ["M9", 97.600, 380.000],
    ["M9", 107.600, 420.000], ["M9", 97.600, 420.000], ["M9", 107.600, 460.000], ["M9", 97.600, 460.000], ["M9", 107.600, 500.000],
    ["M9", 97.600, 500.000], ["M9", 147.600, 20.000], ["M9", 137.600, 20.000], ["M9", 147.600, 60.000], ["M9", 137.600, 60.000],
    ["M9", 147.600, 100.000], ["M9", 137.600, 100.000], ["M9", 147.600, 140.000], ["M9", 137.600, 140.000], ["M9", 147.600, 180.000],
    ["M9", 137.600, 180.000], ["M9", 147.600, 220.000], ["M9", 137.600, 220.000], ["M9", 147.600, 260.000], ["M9", 137.600, 260.000],
    ["M9", 147.600, 300.000], ["M9", 137.600, 300.000], ["M9", 147.600, 340.000], ["M9", 137.600, 340.000], ["M9", 147.600, 380.000],
    ["M9", 137.600, 380.000], ["M9", 147.600, 420.000], ["M9", 137.600, 420.000], ["M9", 147.600, 460.000], ["M9", 137.600, 460.000],
    ["M9", 147.600, 500.000], ["M9", 137.600, 500.000], ["M9", 187.600, 20.000], ["M9", 177.600, 20.000], ["M9", 187.600, 60.000],
    ["M9", 177.600, 60.000], ["M9", 187.600, 100.000], ["M9", 177.600, 100.000], ["M9", 187.600, 140.000], ["M9", 177.600, 140.000],
    ["M9", 187.600, 180.000], ["M9", 177.600, 180.000], ["M9", 187.600, 220.000], ["M9", 177.600, 220.000], ["M9", 187.600, 260.000],
    ["M9", 177.600, 260.000], ["M9", 187.600, 300.000], ["M9", 177.600, 300.000], ["M9", 187.600, 340.000], ["M9", 177.600, 340.000],
    ["M9", 187.600, 380.000], ["M9", 177.600, 380.000], ["M9", 187.600, 420.000], ["M9", 177.600, 420.000], ["M9", 187.600, 460.000],
    ["M9", 177.600, 460.000], ["M9", 187.600, 500.000], ["M9", 177.600, 500.000], ["M9", 227.600, 20.000], ["M9", 217.600, 20.000],
    ["M9", 227.600, 60.000], ["M9", 217.600, 60.000], ["M9", 227.600, 100.000], ["M9", 217.600, 100.000], ["M9", 227.600, 140.000],
    ["M9", 217.600, 140.000], ["M9", 227.600, 180.000], ["M9", 217.600, 180.000], ["M9", 227.600, 220.000], ["M9", 217.600, 220.000],
    ["M9", 227.600, 260.000], ["M9", 217.600, 260.000], ["M9", 227.600, 300.000], ["M9", 217.600, 300.000], ["M9", 227.600, 340.000],
    ["M9", 217.600, 340.000], ["M9", 227.600, 380.000], ["M9", 217.600, 380.000], ["M9", 227.600, 420.000], ["M9", 217.600, 420.000],
    ["M9", 227.600, 460.000], ["M9", 217.600, 460.000], ["M9", 227.600, 500.000], ["M9", 217.600, 500.000], ["M9", 267.600, 20.000],
    ["M9", 257.600, 20.000], ["M9", 267.600, 60.000], ["M9", 257.600, 60.000], ["M9", 267.600, 100.000], ["M9", 257.600, 100.000],
    ["M9", 267.600, 140.000], ["M9", 257.600, 140.000], ["M9", 267.600, 180.000], ["M9", 257.600, 180.000], ["M9", 267.600, 220.000],
    ["M9", 257.600, 220.000], ["M9", 267.600, 260.000], ["M9", 257.600, 260.000], ["M9", 267.600, 300.000], ["M9", 257.600, 300.000],
    ["M9", 267.600, 340.000], ["M9", 257.600, 340.000], ["M9", 267.600, 380.000], ["M9", 257.600, 380.000], ["M9", 267.600, 420.000],
    ["M9", 257.600, 420.000], ["M9", 267.600, 460.000], ["M9", 257.600, 460.000], ["M9", 267.600, 500.000], ["M9", 257.600, 500.000],
    ["M9", 307.600, 20.000], ["M9", 297.600, 20.000], ["M9", 307.600, 60.000], ["M9", 297.600, 60.000], ["M9", 307.600, 100.000],
    ["M9", 297.600, 100.000], ["M9", 307.600, 140.000], ["M9", 297.600, 140.000], ["M9", 307.600, 180.000], ["M9", 297.600, 180.000],
    ["M9", 307.600, 220.000], ["M9", 297.600, 220.000], ["M9", 307.600, 260.000], ["M9", 297.600, 260.000], ["M9", 307.600, 300.000],
    ["M9", 297.600, 300.000], ["M9", 307.600, 340.000], ["M9", 297.600, 340.000], ["M9", 307.600, 380.000], ["M9", 297.600, 380.000],
    ["M9", 307.600, 420.000], ["M9", 297.600, 420.000], ["M9", 307.600, 460.000], ["M9", 297.600, 460.000], ["M9", 307.600, 500.000],
    ["M9", 297.600, 500.000], ["M9", 347.600, 20.000], ["M9", 337.600, 20.000], ["M9", 347.600, 60.000], ["M9", 337.600, 60.000],
    ["M9", 347.600, 100.000], ["M9", 337.600, 100.000], ["M9", 347.600, 140.000], ["M9", 337.600, 140.000], ["M9", 347.600, 180.000],
    ["M9", 337.600, 180.000], ["M9", 347.600, 220.000], ["M9", 337.600, 220.000], ["M9", 347.600, 260.000], ["M9", 337.600, 260.000],
    ["M9", 347.600, 300.000], ["M9", 337.600, 300.000], ["M9", 347.600, 340.000], ["M9", 337.600, 340.000], ["M9", 347.600, 380.000],
    ["M9", 337.600, 380.000], ["M9", 347.600, 420.000], ["M9", 337.600, 420.000], ["M9", 347.600, 460.000], ["M9", 337.600, 460.000],
    ["M9", 347.600, 500.000], ["M9", 337.600, 500.000], ["M9", 387.600, 20.000], ["M9", 377.600, 20.000], ["M9", 387.600, 60.000],
    ["M9", 377.600, 60.000], ["M9", 387.600, 100.000], ["M9", 377.600, 100.000], ["M9", 387.600, 140.000], ["M9", 377.600, 140.000],
    ["M9", 387.600, 180.000], ["M9", 377.600, 180.000], ["M9", 387.600, 220.000], ["M9", 377.600, 220.000], ["M9", 387.600, 260.000],
    ["M9", 377.600, 260.000], ["M9", 387.600, 300.000], ["M9", 377.600, 300.000], ["M9", 387.600, 340.000], ["M9", 377.600, 340.000],
    ["M9", 387.600, 380.000], ["M9", 377.600, 380.000], ["M9", 387.600, 420.000], ["M9", 377.600, 420.000], ["M9", 387.600, 460.000],
    ["M9", 377.600, 460.000], ["M9", 387.600, 500.000], ["M9", 377.600, 500.000], ["M9", 427.600, 20.000], ["M9", 417.600, 20.000],
    ["M9", 427.600, 60.000], ["M9", 417.600, 60.000], ["M9", 427.600, 100.000], ["M9", 417.600, 100.000], ["M9", 427.600, 140.000],
    ["M9", 417.600, 140.000], ["M9", 427.600, 180.000], ["M9", 417.600, 180.000], ["M9", 427.600, 220.000], ["M9", 417.600, 220.000],
    ["M9", 427.600, 260.000], ["M9", 417.600, 260.000], ["M9", 427.600, 300.000], ["M9", 417.600, 300.000], ["M9", 427.600, 340.000],
    ["M9", 417.600, 340.000], ["M9", 427.600, 380.000], ["M9", 417.600, 380.000], ["M9", 427.600, 420.000], ["M9", 417.600, 420.000],
    ["M9", 427.600, 460.000], ["M9", 417.600, 460.000], ["M9", 427.600, 500.000], ["M9", 417.600, 500.000], ["M9", 467.600, 20.000],
    ["M9", 457.600, 20.000], ["M9", 467.600, 60.000], ["M9", 457.600, 60.000], ["M9", 467.600, 100.000], ["M9", 457.600, 100.000],
    ["M9", 467.600, 140.000], ["M9", 457.600, 140.000], ["M9", 467.600, 180.000], ["M9", 457.600, 180.000], ["M9", 467.600, 220.000],
    ["M9", 457.600, 220.000], ["M9", 467.600, 260.000], ["M9", 457.600, 260.000], ["M9", 467.600, 300.000], ["M9", 457.600, 300.000],
    ["M9", 467.600, 340.000], ["M9", 457.600, 340.000], ["M9", 467.600, 380.000], ["M9", 457.600, 380.000], ["M9", 467.600, 420.000],
    ["M9", 457.600, 420.000], ["M9", 467.600, 460.000], ["M9", 457.600, 460.000], ["M9", 467.600, 500.000], ["M9", 457.600, 500.000],
    ["M9", 507.600, 20.000], ["M9", 497.600, 20.000], ["M9", 507.600, 60.000], ["M9", 497.600, 60.000], ["M9", 507.600, 100.000],
    ["M9", 497.600, 100.000], ["M9", 507.600, 140.000], ["M9", 497.600, 140.000], ["M9", 507.600, 180.000], ["M9", 497.600, 180.000],
    ["M9", 507.600, 220.000], ["M9", 497.600, 220.000], ["M9", 507.600, 260.000], ["M9", 497.600, 260.000], ["M9", 507.600, 300.000],
    ["M9", 497.600, 300.000], ["M9", 507.600, 340.000], ["M9", 497.600, 340.000], ["M9", 507.600, 380.000], ["M9", 497.600, 380.000],
    ["M9", 507.600, 420.000], ["M9", 497.600, 420.000], ["M9", 507.600, 460.000], ["M9", 497.600, 460.000], ["M9", 507.600, 500.000],
    ["M9", 497.600, 500.000], ["M9", 547.600, 20.000], ["M9", 537.600, 20.000], ["M9", 547.600, 60.000], ["M9", 537.600, 60.000],
    ["M9", 547.600, 100.000], ["M9", 537.600, 100.000], ["M9", 547.600, 140.000], ["M9", 537.600, 140.000], ["M9", 547.600, 180.000],
    ["M9", 537.600, 180.000], ["M9", 547.600, 220.000], ["M9", 537.600, 220.000], ["M9", 547.600, 260.000], ["M9", 537.600, 260.000],
    ["M9", 547.600, 300.000], ["M9", 537.600, 300.000], ["M9", 547.600, 340.000], ["M9", 537.600, 340.000], ["M9", 547.600, 380.000],
    ["M9", 537.600, 380.000], ["M9", 547.600, 420.000], ["M9", 537.600, 420.000], ["M9", 547.600, 460.000], ["M9", 537.600, 460.000],
    ["M9", 547.600, 500.000], ["M9", 537.600, 500.000], ["M9", 587.600, 20.000], ["M9", 577.600, 20.000], ["M9", 587.600, 60.000],
    ["M9", 577.600, 60.000], ["M9", 587.600, 100.000], ["M9", 577.600, 100.000], ["M9", 587.600, 140.000], ["M9", 577.600, 140.000],
    ["M9", 587.600, 180.000], ["M9", 577.600, 180.000], ["M9", 587.600, 220.000], ["M9", 577.600, 220.000], ["M9", 587.600, 260.000],
    ["M9", 577.600, 260.000], ["M9", 587.600, 300.000], ["M9", 577.600, 300.000], ["M9", 587.600, 340.000], ["M9", 577.600, 340.000],
    ["M9", 587.600, 380.000], ["M9", 577.600, 380.000], ["M9", 587.600, 420.000], ["M9", 577.600, 420.000], ["M9", 587.600, 460.000],
    ["M9", 577.600, 460.000], ["M9", 587.600, 500.000], ["M9", 577.600, 500.000], ["M9", 627.600, 20.000], ["M9", 617.600, 20.000],
    ["M9", 627.600, 60.000], ["M9", 617.600, 60.000], ["M9", 627.600, 100.000], ["M9", 617.600, 100.000], ["M9", 627.600, 140.000],
    ["M9", 617.600, 140.000], ["M9", 627.600, 180.000], ["M9", 617.600, 180.000], ["M9", 627.600, 220.000], ["M9", 617.600, 220.000],
    ["M9", 627.600, 260.000], ["M9", 617.600, 260.000], ["M9", 627.600, 300.000], ["M9", 617.600, 300.000], ["M9", 627.600, 340.000],
    ["M9", 617.600, 340.000], ["M9", 627.600, 380.000], ["M9", 617.600, 380.000], ["M9", 627.600, 420.000], ["M9", 617.600, 420.000],
    ["M9", 627.600, 460.000], ["M9", 617.600, 460.000], ["M9", 627.600, 500.000], ["M9", 617.600, 500.000], ["M9", 667.600, 20.000],
    ["M9", 657.600, 20.000], ["M9", 667.600, 60.000], ["M9", 657.600, 60.000], ["M9", 667.600, 100.000], ["M9", 657.600, 100.000],
    ["M9", 667.600, 140.000], ["M9", 657.600, 140.000], ["M9", 667.600, 180.000], ["M9", 657.600, 180.000], ["M9", 667.600, 220.000],
    ["M9", 657.600, 220.000], ["M9", 667.600, 260.000], ["M9", 657.600, 260.000], ["M9", 667.600, 300.000], ["M9", 657.600, 300.000],
    ["M9", 667.600, 340.000], ["M9", 657.600, 340.000], ["M9", 667.600, 380.000], ["M9", 657.600, 380.000], ["M9", 667.600, 420.000],
    ["M9", 657.600, 420.000], ["M9", 667.600, 460.000], ["M9", 657.600, 460.000], ["M9", 667.600, 500.000], ["M9", 657.600, 500.000],
    ["M9", 707.600, 20.000], ["M9", 697.600, 20.000], ["M9", 707.600, 60.000], ["M9", 697.600, 60.000], ["M9", 707.600, 100.000],
    ["M9", 697.600, 100.000], ["M9", 707.600, 140.000], ["M9", 697.600, 140.000], ["M9", 707.600, 180.000], ["M9", 697.600, 180.000],
    ["M9", 707.600, 220.000], ["M9", 697.600, 220.000], ["M9", 707.600, 260.000], ["M9", 697.600, 260.000], ["M9", 707.600, 300.000],
    ["M9", 697.600, 300.000], ["M9", 707.600, 340.000], ["M9", 697.600, 340.000], ["M9", 707.600, 380.000], ["M9", 697.600, 380.000],
    ["M9", 707.600, 420.000], ["M9", 697.600, 420.000], ["M9", 707.600, 460.000], ["M9", 697.600, 460.000], ["M9", 707.600, 500.000],
    ["M9", 697.600, 500.000], ["M9", 747.600, 20.000], ["M9", 737.600, 20.000], ["M9", 747.600, 60.000], ["M9", 737.600, 60.000],
    ["M9", 747.600, 100.000], ["M9", 737.600, 100.000], ["M9", 747.600, 140.000], ["M9", 737.600, 140.000], ["M9", 747.600, 180.000],
    ["M9", 737.600, 180.000], ["M9", 747.600, 220.000], ["M9", 737.600, 220.000], ["M9", 747.600, 260.000], ["M9", 737.600, 260.000],
    ["M9", 747.600, 300.000], ["M9", 737.600, 300.000], ["M9", 747.600, 340.000], ["M9", 737.600, 340.000], ["M9", 747.600, 380.000],
    ["M9", 737.600, 380.000], ["M9", 747.600, 420.000], ["M9", 737.600, 420.000], ["M9", 747.600, 460.000], ["M9", 737.600, 460.000],
    ["M9", 747.600, 500.000], ["M9", 737.600, 500.000], ["M9", 787.600, 20.000], ["M9", 777.600, 20.000], ["M9", 787.600, 60.000],
    ["M9", 777.600, 60.000], ["M9", 787.600, 100.000], ["M9", 777.600, 100.000], ["M9", 787.600, 140.000], ["M9", 777.600, 140.000],
    ["M9", 787.600, 180.000], ["M9", 777.600, 180.000], ["M9", 787.600, 220.000], ["M9", 777.600, 220.000], ["M9", 787.600, 260.000],
    ["M9", 777.600, 260.000], ["M9", 787.600, 300.000], ["M9", 777.600, 300.000], ["M9", 787.600, 340.000], ["M9", 777.600, 340.000],
    ["M9", 787.600, 380.000], ["M9", 777.600, 380.000], ["M9", 787.600, 420.000], ["M9", 777.600, 420.000], ["M9", 787.600, 460.000],
    ["M9", 777.600, 460.000], ["M9", 787.600, 500.000], ["M9", 777.600, 500.000], ["M9", 827.600, 20.000], ["M9", 817.600, 20.000],
    ["M9", 827.600, 60.000], ["M9", 817.600, 60.000], ["M9", 827.600, 100.000], ["M9", 817.600, 100.000], ["M9", 827.600, 140.000],
    ["M9", 817.600, 140.000], ["M9", 827.600, 180.000], ["M9", 817.600, 180.000], ["M9", 827.600, 220.000], ["M9", 817.600, 220.000],
    ["M9", 827.600, 260.000], ["M9", 817.600, 260.000], ["M9", 827.600, 300.000], ["M9", 817.600, 300.000], ["M9", 827.600, 340.000],
    ["M9", 817.600, 340.000], ["M9", 827.600, 380.000], ["M9", 817.600, 380.000], ["M9", 827.600, 420.000], ["M9", 817.600, 420.000],
    ["M9", 827.600, 460.000], ["M9", 817.600, 460.000], ["M9", 827.600, 500.000], ["M9", 817.600, 500.000], ["M9", 867.600, 20.000],
    ["M9", 857.600, 20.000], ["M9", 867.600, 60.000], ["M9", 857.600, 60.000], ["M9", 867.600, 100.000], ["M9", 857.600, 100.000],
    ["M9", 867.600, 140.000], ["M9", 857.600, 140.000], ["M9", 867.600, 180.000], ["M9", 857.600, 180.000], ["M9", 867.600, 220.000],
    ["M9", 857.600, 220.000], ["M9", 867.600, 260.000], ["M9", 857.600, 260.000], ["M9", 867.600, 300.000], ["M9", 857.600, 300.000],
    ["M9", 867.600, 340.000], ["M9", 857.600, 340.000], ["M9", 867.600, 380.000], ["M9", 857.600, 380.000], ["M9", 867.600, 420.000],
    ["M9", 857.600, 420.000], ["M9", 867.600, 460.000], ["M9", 857.600, 460.000], ["M9", 867.600, 500.000], ["M9", 857.600, 500.000],
]
sources.VSS = [
    ["M9", 45.000, 40.000], ["M9", 35.000, 40.000], ["M9", 45.000, 80.000], ["M9", 35.000, 80.000], ["M9", 45.000, 120.000],
    ["M9", 35.000, 120.000], ["M9", 45.000, 160.000], ["M9", 35.000, 160.000], ["M9", 45.000, 200.000], ["M9", 35.000, 200.000],
    ["M9", 45.000, 240.000], ["M9", 35.000, 240.000], ["M9", 45.000, 280.000], ["M9", 35.000, 280.000], ["M9", 45.000, 320.000],
    ["M9", 35.000, 320.000], ["M9", 45.000, 360.000], ["M9", 35.000, 360.000], ["M9", 45.000, 400.000], ["M9", 35.000, 400.000],
    ["M9", 45.000, 440.000], ["M9", 35.000, 440.000], ["M9", 45.000, 480.000], ["M9", 35.000, 480.000], ["M9", 45.000, 520.000],
    ["M9", 85.000, 40.000], ["M9", 75.000, 40.000], ["M9", 85.000, 80.000], ["M9", 75.000, 80.000], ["M9", 85.000, 120.000],
    ["M9", 75.000, 120.000], ["M9", 85.000, 160.000], ["M9", 75.000, 160.000], ["M9", 85.000, 200.000], ["M9", 75.000, 200.000],
    ["M9", 85.000, 240.000], ["M9", 75.000, 240.000], ["M9", 85.000, 280.000], ["M9", 75.000, 280.000], ["M9", 85.000, 320.000],
    ["M9", 75.000, 320.000], ["M9", 85.000, 360.000], ["M9", 75.000, 360.000], ["M9", 85.000, 400.000], ["M9", 75.000, 400.000],
    ["M9", 85.000, 440.000], ["M9", 75.000, 440.000], ["M9", 85.000, 480.000], ["M9", 75.000, 480.000], ["M9", 85.000, 520.000],
    ["M9", 75.000, 520.000], ["M9", 125.000, 40.000], ["M9", 115.000, 40.000], ["M9", 125.000, 80.000], ["M9", 115.000, 80.000],
    ["M9", 125.000, 120.000], ["M9", 115.000, 120.000], ["M9", 125.000, 160.000], ["M9", 115.000, 160.000], ["M9", 125.000, 200.000],
    ["M9", 115.000, 200.000], ["M9", 125.000, 240.000], ["M9", 115.000, 240.000], ["M9", 125.000, 280.000], ["M9", 115.000, 280.000],
    ["M9", 125.000, 320.000], ["M9", 115.000, 320.000], ["M9", 125.000, 360.000], ["M9", 115.000, 360.000], ["M9", 125.000, 400.000],
    ["M9", 115.000, 400.000], ["M9", 125.000, 440.000], ["M9", 115.000, 440.000], ["M9", 125.000, 480.000], ["M9", 115.000, 480.000],
    ["M9", 125.000, 520.000], ["M9", 115.000, 520.000], ["M9", 165.000, 40.000], ["M9", 155.000, 40.000], ["M9", 165.000, 80.000],
    ["M9", 155.000, 80.000], ["M9", 165.000, 120.000], ["M9", 155.000, 120.000], ["M9", 165.000, 160.000], ["M9", 155.000, 160.000],
    ["M9", 165.000, 200.000], ["M9", 155.000, 200.000], ["M9", 165.000, 240.000], ["M9", 155.000, 240.000], ["M9", 165.000, 280.000],
    ["M9", 155.000, 280.000], ["M9", 165.000, 320.000], ["M9", 155.000, 320.000], ["M9", 165.000, 360.000], ["M9", 155.000, 360.000],
    ["M9", 165.000, 400.000], ["M9", 155.000, 400.000], ["M9", 165.000, 440.000], ["M9", 155.000, 440.000], ["M9", 165.000, 480.000],
    ["M9", 155.000, 480.000], ["M9", 165.000, 520.000], ["M9", 155.000, 520.000], ["M9", 205.000, 40.000], ["M9", 195.000, 40.000],
    ["M9", 205.000, 80.000], ["M9", 195.000, 80.000], ["M9", 205.000, 120.000], ["M9", 195.000, 120.000], ["M9", 205.000, 160.000],
    ["M9", 195.000, 160.000], ["M9", 205.000, 200.000], ["M9", 195.000, 200.000], ["M9", 205.000, 240.000], ["M9", 195.000, 240.000],
    ["M9", 205.000, 280.000], ["M9", 195.000, 280.000], ["M9", 205.000, 320.000], ["M9", 195.000, 320.000], ["M9", 205.000, 360.000],
    ["M9", 195.000, 360.000], ["M9", 205.000, 400.000], ["M9", 195.000, 400.000], ["M9", 205.000, 440.000], ["M9", 195.000, 440.000],
    ["M9", 205.000, 480.000], ["M9", 195.000, 480.000], ["M9", 205.000, 520.000], ["M9", 195.000, 520.000], ["M9", 245.000, 40.000],
    ["M9", 235.000, 40.000], ["M9", 245.000, 80.000], ["M9", 235.000, 80.000], ["M9", 245.000, 120.000], ["M9", 235.000, 120.000],
    ["M9", 245.000, 160.000], ["M9", 235.000, 160.000], ["M9", 245.000, 200.000], ["M9", 235.000, 200.000], ["M9", 245.000, 240.000],
    ["M9", 235.000, 240.000], ["M9", 245.000, 280.000], ["M9", 235.000, 280.000], ["M9", 245.000, 320.000], ["M9", 235.000, 320.000],
    ["M9", 245.000, 360.000], ["M9", 235.000, 360.000], ["M9", 245.000, 400.000], ["M9", 235.000, 400.000], ["M9", 245.000, 440.000],
    ["M9", 235.000, 440.000], ["M9", 245.000, 480.000], ["M9", 235.000, 480.000], ["M9", 245.000, 520.000], ["M9", 235.000, 520.000],
    ["M9", 285.000, 40.000], ["M9", 275.000, 40.000], ["M9", 285.000, 80.000], ["M9", 275.000, 80.000], ["M9", 285.000, 120.000],
    ["M9", 275.000, 120.000], ["M9", 285.000, 160.000], ["M9", 275.000, 160.000], ["M9", 285.000, 200.000], ["M9", 275.000, 200.000],
    ["M9", 285.000, 240.000], ["M9", 275.000, 240.000], ["M9", 285.000, 280.000], ["M9", 275.000, 280.000], ["M9", 285.000, 320.000],
    ["M9", 275.000, 320.000], ["M9", 285.000, 360.000], ["M9", 275.000, 360.000], ["M9", 285.000, 400.000], ["M9", 275.000, 400.000],
    ["M9", 285.000, 440.000], ["M9", 275.000, 440.000], ["M9", 285.000, 480.000], ["M9", 275.000, 480.000], ["M9", 285.000, 520.000],
    ["M9", 275.000, 520.000], ["M9", 325.000, 40.000], ["M9", 315.000, 40.000], ["M9", 325.000, 80.000], ["M9", 315.000, 80.000],
    ["M9", 325.000, 120.000], ["M9", 315.000, 120.000], ["M9", 325.000, 160.000], ["M9", 315.000, 160.000], ["M9", 325.000, 200.000],
    ["M9", 315.000, 200.000], ["M9", 325.000, 240.000], ["M9", 315.000, 240.000], ["M9", 325.000, 280.000], ["M9", 315.000, 280.000],
    ["M9", 325.000, 320.000], ["M9", 315.000, 320.000], ["M9", 325.000, 360.000], ["M9", 315.000, 360.000], ["M9", 325.000, 400.000],
    ["M9", 315.000, 400.000], ["M9", 325.000, 440.000], ["M9", 315.000, 440.000], ["M9", 325.000, 480.000], ["M9", 315.000, 480.000],
    ["M9", 325.000, 520.000], ["M9", 315.000, 520.000], ["M9", 365.000, 40.000], ["M9", 355.000, 40.000], ["M9", 365.000, 80.000],
    ["M9", 355.000, 80.000], ["M9", 365.000, 120.000], ["M9", 355.000, 120.000], ["M9", 365.000, 160.000], ["M9", 355.000, 160.000],
    ["M9", 365.000, 200.000], ["M9", 355.000, 200.000], ["M9", 365.000, 240.000], ["M9", 355.000, 240.000], ["M9", 365.000, 280.000],
    ["M9", 355.000, 280.000], ["M9", 365.000, 320.000], ["M9", 355.000, 320.000], ["M9", 365.000, 360.000], ["M9", 355.000, 360.000],
    ["M9", 365.000, 400.000], ["M9", 355.000, 400.000], ["M9", 365.000, 440.000], ["M9", 355.000, 440.000], ["M9", 365.000, 480.000],
    ["M9", 355.000, 480.000], ["M9", 365.000, 520.000], ["M9", 355.000, 520.000], ["M9", 405.000, 40.000], ["M9", 395.000, 40.000],
    ["M9", 405.000, 80.000], ["M9", 395.000, 80.000], ["M9", 405.000, 120.000], ["M9", 395.000, 120.000], ["M9", 405.000, 160.000],
    ["M9", 395.000, 160.000], ["M9", 405.000, 200.000], ["M9", 395.000, 200.000], ["M9", 405.000, 240.000], ["M9", 395.000, 240.000],
    ["M9", 405.000, 280.000], ["M9", 395.000, 280.000], ["M9", 405.000, 320.000], ["M9", 395.000, 320.000], ["M9", 405.000, 360.000],
    ["M9", 395.000, 360.000], ["M9", 405.000, 400.000], ["M9", 395.000, 400.000], ["M9", 405.000, 440.000], ["M9", 395.000, 440.000],
    ["M9", 405.000, 480.000], ["M9", 395.000, 480.000], ["M9", 405.000, 520.000], ["M9", 395.000, 520.000], ["M9", 445.000, 40.000],
    ["M9", 435.000, 40.000], ["M9", 445.000, 80.000], ["M9", 435.000, 80.000], ["M9", 445.000, 120.000], ["M9", 435.000, 120.000],
    ["M9", 445.000, 160.000], ["M9", 435.000, 160.000], ["M9", 445.000, 200.000], ["M9", 435.000, 200.000], ["M9", 445.000, 240.000],
    ["M9", 435.000, 240.000], ["M9", 445.000, 280.000], ["M9", 435.000, 280.000], ["M9", 445.000, 320.000], ["M9", 435.000, 320.000],
    ["M9", 445.000, 360.000], ["M9", 435.000, 360.000], ["M9", 445.000, 400.000], ["M9", 435.000, 400.000], ["M9", 445.000, 440.000],
    ["M9", 435.000, 440.000], ["M9", 445.000, 480.000], ["M9", 435.000, 480.000], ["M9", 445.000, 520.000], ["M9", 435.000, 520.000],
    ["M9", 485.000, 40.000], ["M9", 475.000, 40.000], ["M9", 485.000, 80.000], ["M9", 475.000, 80.000], ["M9", 485.000, 120.000],
    ["M9", 475.000, 120.000], ["M9", 485.000, 160.000], ["M9", 475.000, 160.000], ["M9", 485.000, 200.000], ["M9", 475.000, 200.000],
    ["M9", 485.000, 240.000], ["M9", 475.000, 240.000], ["M9", 485.000, 280.000], ["M9", 475.000, 280.000], ["M9", 485.000, 320.000],
    ["M9", 475.000, 320.000], ["M9", 485.000, 360.000], ["M9", 475.000, 360.000], ["M9", 485.000, 400.000], ["M9", 475.000, 400.000],
    ["M9", 485.000, 440.000], ["M9", 475.000, 440.000], ["M9", 485.000, 480.000], ["M9", 475.000, 480.000], ["M9", 485.000, 520.000],
    ["M9", 475.000, 520.000], ["M9", 525.000, 40.000], ["M9", 515.000, 40.000], ["M9", 525.000, 80.000], ["M9", 515.000, 80.000],
    ["M9", 525.000, 120.000], ["M9", 515.000, 120.000], ["M9", 525.000, 160.000], ["M9", 515.000, 160.000], ["M9", 525.000, 200.000],
    ["M9", 515.000, 200.000], ["M9", 525.000, 240.000], ["M9", 515.000, 240.000], ["M9", 525.000, 280.000], ["M9", 515.000, 280.000],
    ["M9", 525.000, 320.000], ["M9", 515.000, 320.000], ["M9", 525.000, 360.000], ["M9", 515.000, 360.000], ["M9", 525.000, 400.000],
    ["M9", 515.000, 400.000], ["M9", 525.000, 440.000], ["M9", 515.000, 440.000], ["M9", 525.000, 480.000], ["M9", 515.000, 480.000],
    ["M9", 525.000, 520.000], ["M9", 515.000, 520.000], ["M9", 565.000, 40.000], ["M9", 555.000, 40.000], ["M9", 565.000, 80.000],
    ["M9", 555.000, 80.000], ["M9", 565.000, 120.000], ["M9", 555.000, 120.000], ["M9", 565.000, 160.000], ["M9", 555.000, 160.000],
    ["M9", 565.000, 200.000], ["M9", 555.000, 200.000], ["M9", 565.000, 240.000], ["M9", 555.000, 240.000], ["M9", 565.000, 280.000],
    ["M9", 555.000, 280.000], ["M9", 565.000, 320.000], ["M9", 555.000, 320.000], ["M9", 565.000, 360.000], ["M9", 555.000, 360.000],
    ["M9", 565.000, 400.000], ["M9", 555.000, 400.000], ["M9", 565.000, 440.000], ["M9", 555.000, 440.000], ["M9", 565.000, 480.000],
    ["M9", 555.000, 480.000], ["M9", 565.000, 520.000], ["M9", 555.000, 520.000], ["M9", 605.000, 40.000], ["M9", 595.000, 40.000],
    ["M9", 605.000, 80.000], ["M9", 595.000, 80.000], ["M9", 605.000, 120.000], ["M9", 595.000, 120.000], ["M9", 605.000, 160.000],
    ["M9", 595.000, 160.000], ["M9", 605.000, 200.000], ["M9", 595.000, 200.000], ["M9", 605.000, 240.000], ["M9", 595.000, 240.000],
    ["M9", 605.000, 280.000], ["M9", 595.000, 280.000], ["M9", 605.000, 320.000], ["M9", 595.000, 320.000], ["M9", 605.000, 360.000],
    ["M9", 595.000, 360.000], ["M9", 605.000, 400.000], ["M9", 595.000, 400.000], ["M9", 605.000, 440.000], ["M9", 595.000, 440.000],
    ["M9", 605.000, 480.000], ["M9", 595.000, 480.000], ["M9", 605.000, 520.000], ["M9", 595.000, 520.000], ["M9", 645.000, 40.000],
    ["M9", 635.000, 40.000], ["M9", 645.000, 80.000], ["M9", 635.000, 80.000], ["M9", 645.000, 120.000], ["M9", 635.000, 120.000],
    ["M9", 645.000, 160.000], ["M9", 635.000, 160.000], ["M9", 645.000, 200.000], ["M9", 635.000, 200.000], ["M9", 645.000, 240.000],
    ["M9", 635.000, 240.000], ["M9", 645.000, 280.000], ["M9", 635.000, 280.000], ["M9", 645.000, 320.000], ["M9", 635.000, 320.000],
    ["M9", 645.000, 360.000], ["M9", 635.000, 360.000], ["M9", 645.000, 400.000], ["M9", 635.000, 400.000], ["M9", 645.000, 440.000],
    ["M9", 635.000, 440.000], ["M9", 645.000, 480.000], ["M9", 635.000, 480.000], ["M9", 645.000, 520.000], ["M9", 635.000, 520.000],
    ["M9", 685.000, 40.000], ["M9", 675.000, 40.000], ["M9", 685.000, 80.000], ["M9", 675.000, 80.000], ["M9", 685.000, 120.000],
    ["M9", 675.000, 120.000], ["M9", 685.000, 160.000], ["M9", 675.000, 160.000], ["M9", 685.000, 200.000], ["M9", 675.000, 200.000],
    ["M9", 685.000, 240.000], ["M9", 675.000, 240.000], ["M9", 685.000, 280.000], ["M9", 675.000, 280.000], ["M9", 685.000, 320.000],
    ["M9", 675.000, 320.000], ["M9", 685.000, 360.000], ["M9", 675.000, 360.000], ["M9", 685.000, 400.000], ["M9", 675.000, 400.000],
    ["M9", 685.000, 440.000], ["M9", 675.000, 440.000], ["M9", 685.000, 480.000], ["M9", 675.000, 480.000], ["M9", 685.000, 520.000],
    ["M9", 675.000, 520.000], ["M9", 725.000, 40.000], ["M9", 715.000, 40.000], ["M9", 725.000, 80.000], ["M9", 715.000, 80.000],
    ["M9", 725.000, 120.000], ["M9", 715.000, 120.000], ["M9", 725.000, 160.000], ["M9", 715.000, 160.000], ["M9", 725.000, 200.000],
    ["M9", 715.000, 200.000], ["M9", 725.000, 240.000], ["M9", 715.000, 240.000], ["M9", 725.000, 280.000], ["M9", 715.000, 280.000],
    ["M9", 725.000, 320.000], ["M9", 715.000, 320.000], ["M9", 725.000, 360.000], ["M9", 715.000, 360.000], ["M9", 725.000, 400.000],
    ["M9", 715.000, 400.000], ["M9", 725.000, 440.000], ["M9", 715.000, 440.000], ["M9", 725.000, 480.000], ["M9", 715.000, 480.000],
    ["M9", 725.000, 520.000], ["M9", 715.000, 520.000], ["M9", 765.000, 40.000], ["M9", 755.000, 40.000], ["M9", 765.000, 80.000],
    ["M9", 755.000, 80.000], ["M9", 765.000, 120.000], ["M9", 755.000, 120.000], ["M9", 765.000, 160.000], ["M9", 755.000, 160.000],
    ["M9", 765.000, 200.000], ["M9", 755.000, 200.000], ["M9", 765.000, 240.000], ["M9", 755.000, 240.000], ["M9", 765.000, 280.000],
    ["M9", 755.000, 280.000], ["M9", 765.000, 320.000], ["M9", 755.000, 320.000], ["M9", 765.000, 360.000], ["M9", 755.000, 360.000],
    ["M9", 765.000, 400.000], ["M9", 755.000, 400.000], ["M9", 765.000, 440.000], ["M9", 755.000, 440.000], ["M9", 765.000, 480.000],
    ["M9", 755.000, 480.000], ["M9", 765.000, 520.000], ["M9", 755.000, 520.000], ["M9", 805.000, 40.000], ["M9", 795.000, 40.000],
    ["M9", 805.000, 80.000], ["M9", 795.000, 80.000], ["M9", 805.000, 120.000], ["M9", 795.000, 120.000], ["M9", 805.000, 160.000],
    ["M9", 795.000, 160.000], ["M9", 805.000, 200.000], ["M9", 795.000, 200.000], ["M9", 805.000, 240.000], ["M9", 795.000, 240.000],
    ["M9", 805.000, 280.000], ["M9", 795.000, 280.000], ["M9", 805.000, 320.000], ["M9", 795.000, 320.000], ["M9", 805.000, 360.000],
    ["M9", 795.000, 360.000], ["M9", 805.000, 400.000], ["M9", 795.000, 400.000], ["M9", 805.000, 440.000], ["M9", 795.000, 440.000],
    ["M9", 805.000, 480.000], ["M9", 795.000, 480.000], ["M9", 805.000, 520.000], ["M9", 795.000, 520.000], ["M9", 845.000, 40.000],
    ["M9", 835.000, 40.000], ["M9", 845.000, 80.000], ["M9", 835.000, 80.000], ["M9", 845.000, 120.000], ["M9", 835.000, 120.000],
    ["M9", 845.000, 160.000], ["M9", 835.000, 160.000], ["M9", 845.000, 200.000], ["M9", 835.000, 200.000], ["M9", 845.000, 240.000],
    ["M9", 835.000, 240.000], ["M9", 845.000, 280.000], ["M9", 835.000, 280.000], ["M9", 845.000, 320.000], ["M9", 835.000, 320.000],
    ["M9", 845.000, 360.000], ["M9", 835.000, 360.000], ["M9", 845.000, 400.000], ["M9", 835.000, 400.000], ["M9", 845.000, 440.000],
    ["M9", 835.000, 440.000], ["M9", 845.000, 480.000], ["M9", 835.000, 480.000], ["M9", 845.000, 520.000], ["M9", 835.000, 520.000],
    ["M9", 885.000, 40.000], ["M9", 875.000, 40.000], ["M9", 885.000, 80.000], ["M9", 875.000, 80.000], ["M9", 885.000, 120.000],
    ["M9", 875.000, 120.000], ["M9", 885.000, 160.000], ["M9", 875.000, 160.000], ["M9", 885.000, 200.000], ["M9", 875.000, 200.000],
    ["M9", 885.000, 240.000], ["M9", 875.000, 240.000], ["M9", 885.000, 280.000], ["M9", 875.000, 280.000], ["M9", 885.000, 320.000],
    ["M9", 875.000, 320.000], ["M9", 885.000, 360.000], ["M9", 875.000, 360.000], ["M9", 885.000, 400.000], ["M9", 875.000, 400.000],
    ["M9", 885.000, 440.000], ["M9", 875.000, 440.000], ["M9", 885.000, 480.000], ["M9", 875.000, 480.000], ["M9", 885.000, 520.000],
    ["M9", 875.000, 520.000],
]
sources.VDDPLL = [["M9", 29.784, 521.104]]
sources.VSSPLL = [["M9", 27.184, 518.504]]
