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

# Scan output of chain 0
# Entries take crossings in order, so this one stands ahead of the synchronizer whose source flop can end
# the chain.
[[crossing]]
scheme = "other"
from = ["u_cfg.*"]
modes = ["func"]
to = ["scan_out"]
reason = "chain 0 ends on a reference-domain flop (u_cfg.interleave[1] in rt30), whose scan output no partner reads in this mode"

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

# Supplies: a feed point on each M9 strap under a bump's 16 um pad, bumps every 40 um for each rail,
# the two rails half a pitch apart. The PLL's 3 mW comes from the limits.
# The points are generated: the floorplan records them, scripts/power_sources.py --write copies them
# here, and make sources-top fails when they differ.
[power]
mode = "func"
sources.VDD = [
    ["M9", 24.000, 20.000], ["M9", 18.000, 20.000], ["M9", 12.000, 20.000], ["M9", 24.000, 60.000], ["M9", 18.000, 60.000],
    ["M9", 12.000, 60.000], ["M9", 24.000, 100.000], ["M9", 18.000, 100.000], ["M9", 12.000, 100.000], ["M9", 24.000, 140.000],
    ["M9", 18.000, 140.000], ["M9", 12.000, 140.000], ["M9", 24.000, 180.000], ["M9", 18.000, 180.000], ["M9", 12.000, 180.000],
    ["M9", 24.000, 220.000], ["M9", 18.000, 220.000], ["M9", 12.000, 220.000], ["M9", 24.000, 260.000], ["M9", 18.000, 260.000],
    ["M9", 12.000, 260.000], ["M9", 24.000, 300.000], ["M9", 18.000, 300.000], ["M9", 12.000, 300.000], ["M9", 24.000, 340.000],
    ["M9", 18.000, 340.000], ["M9", 12.000, 340.000], ["M9", 24.000, 380.000], ["M9", 18.000, 380.000], ["M9", 12.000, 380.000],
    ["M9", 24.000, 420.000], ["M9", 18.000, 420.000], ["M9", 12.000, 420.000], ["M9", 24.000, 460.000], ["M9", 18.000, 460.000],
    ["M9", 12.000, 460.000], ["M9", 66.000, 20.000], ["M9", 60.000, 20.000], ["M9", 54.000, 20.000], ["M9", 66.000, 60.000],
    ["M9", 60.000, 60.000], ["M9", 54.000, 60.000], ["M9", 66.000, 100.000], ["M9", 60.000, 100.000], ["M9", 54.000, 100.000],
    ["M9", 66.000, 140.000], ["M9", 60.000, 140.000], ["M9", 54.000, 140.000], ["M9", 66.000, 180.000], ["M9", 60.000, 180.000],
    ["M9", 54.000, 180.000], ["M9", 66.000, 220.000], ["M9", 60.000, 220.000], ["M9", 54.000, 220.000], ["M9", 66.000, 260.000],
    ["M9", 60.000, 260.000], ["M9", 54.000, 260.000], ["M9", 66.000, 300.000], ["M9", 60.000, 300.000], ["M9", 54.000, 300.000],
    ["M9", 66.000, 340.000], ["M9", 60.000, 340.000], ["M9", 54.000, 340.000], ["M9", 66.000, 380.000], ["M9", 60.000, 380.000],
    ["M9", 54.000, 380.000], ["M9", 66.000, 420.000], ["M9", 60.000, 420.000], ["M9", 54.000, 420.000], ["M9", 66.000, 460.000],
    ["M9", 60.000, 460.000], ["M9", 54.000, 460.000], ["M9", 66.000, 500.000], ["M9", 60.000, 500.000], ["M9", 54.000, 500.000],
    ["M9", 66.000, 540.000], ["M9", 60.000, 540.000], ["M9", 54.000, 540.000], ["M9", 108.000, 20.000], ["M9", 102.000, 20.000],
    ["M9", 96.000, 20.000], ["M9", 108.000, 60.000], ["M9", 102.000, 60.000], ["M9", 96.000, 60.000], ["M9", 108.000, 100.000],
    ["M9", 102.000, 100.000], ["M9", 96.000, 100.000], ["M9", 108.000, 140.000], ["M9", 102.000, 140.000], ["M9", 96.000, 140.000],
    ["M9", 108.000, 180.000], ["M9", 102.000, 180.000], ["M9", 96.000, 180.000], ["M9", 108.000, 220.000], ["M9", 102.000, 220.000],
    ["M9", 96.000, 220.000], ["M9", 108.000, 260.000], ["M9", 102.000, 260.000], ["M9", 96.000, 260.000], ["M9", 108.000, 300.000],
    ["M9", 102.000, 300.000], ["M9", 96.000, 300.000], ["M9", 108.000, 340.000], ["M9", 102.000, 340.000], ["M9", 96.000, 340.000],
    ["M9", 108.000, 380.000], ["M9", 102.000, 380.000], ["M9", 96.000, 380.000], ["M9", 108.000, 420.000], ["M9", 102.000, 420.000],
    ["M9", 96.000, 420.000], ["M9", 108.000, 460.000], ["M9", 102.000, 460.000], ["M9", 96.000, 460.000], ["M9", 108.000, 500.000],
    ["M9", 102.000, 500.000], ["M9", 96.000, 500.000], ["M9", 108.000, 540.000], ["M9", 102.000, 540.000], ["M9", 96.000, 540.000],
    ["M9", 144.000, 20.000], ["M9", 138.000, 20.000], ["M9", 132.000, 20.000], ["M9", 144.000, 60.000], ["M9", 138.000, 60.000],
    ["M9", 132.000, 60.000], ["M9", 144.000, 100.000], ["M9", 138.000, 100.000], ["M9", 132.000, 100.000], ["M9", 144.000, 140.000],
    ["M9", 138.000, 140.000], ["M9", 132.000, 140.000], ["M9", 144.000, 180.000], ["M9", 138.000, 180.000], ["M9", 132.000, 180.000],
    ["M9", 144.000, 220.000], ["M9", 138.000, 220.000], ["M9", 132.000, 220.000], ["M9", 144.000, 260.000], ["M9", 138.000, 260.000],
    ["M9", 132.000, 260.000], ["M9", 144.000, 300.000], ["M9", 138.000, 300.000], ["M9", 132.000, 300.000], ["M9", 144.000, 340.000],
    ["M9", 138.000, 340.000], ["M9", 132.000, 340.000], ["M9", 144.000, 380.000], ["M9", 138.000, 380.000], ["M9", 132.000, 380.000],
    ["M9", 144.000, 420.000], ["M9", 138.000, 420.000], ["M9", 132.000, 420.000], ["M9", 144.000, 460.000], ["M9", 138.000, 460.000],
    ["M9", 132.000, 460.000], ["M9", 144.000, 500.000], ["M9", 138.000, 500.000], ["M9", 132.000, 500.000], ["M9", 144.000, 540.000],
    ["M9", 138.000, 540.000], ["M9", 132.000, 540.000], ["M9", 186.000, 20.000], ["M9", 180.000, 20.000], ["M9", 174.000, 20.000],
    ["M9", 186.000, 60.000], ["M9", 180.000, 60.000], ["M9", 174.000, 60.000], ["M9", 186.000, 100.000], ["M9", 180.000, 100.000],
    ["M9", 174.000, 100.000], ["M9", 186.000, 140.000], ["M9", 180.000, 140.000], ["M9", 174.000, 140.000], ["M9", 186.000, 180.000],
    ["M9", 180.000, 180.000], ["M9", 174.000, 180.000], ["M9", 186.000, 220.000], ["M9", 180.000, 220.000], ["M9", 174.000, 220.000],
    ["M9", 186.000, 260.000], ["M9", 180.000, 260.000], ["M9", 174.000, 260.000], ["M9", 186.000, 300.000], ["M9", 180.000, 300.000],
    ["M9", 174.000, 300.000], ["M9", 186.000, 340.000], ["M9", 180.000, 340.000], ["M9", 174.000, 340.000], ["M9", 186.000, 380.000],
    ["M9", 180.000, 380.000], ["M9", 174.000, 380.000], ["M9", 186.000, 420.000], ["M9", 180.000, 420.000], ["M9", 174.000, 420.000],
    ["M9", 186.000, 460.000], ["M9", 180.000, 460.000], ["M9", 174.000, 460.000], ["M9", 186.000, 500.000], ["M9", 180.000, 500.000],
    ["M9", 174.000, 500.000], ["M9", 186.000, 540.000], ["M9", 180.000, 540.000], ["M9", 174.000, 540.000], ["M9", 228.000, 20.000],
    ["M9", 222.000, 20.000], ["M9", 216.000, 20.000], ["M9", 228.000, 60.000], ["M9", 222.000, 60.000], ["M9", 216.000, 60.000],
    ["M9", 228.000, 100.000], ["M9", 222.000, 100.000], ["M9", 216.000, 100.000], ["M9", 228.000, 140.000], ["M9", 222.000, 140.000],
    ["M9", 216.000, 140.000], ["M9", 228.000, 180.000], ["M9", 222.000, 180.000], ["M9", 216.000, 180.000], ["M9", 228.000, 220.000],
    ["M9", 222.000, 220.000], ["M9", 216.000, 220.000], ["M9", 228.000, 260.000], ["M9", 222.000, 260.000], ["M9", 216.000, 260.000],
    ["M9", 228.000, 300.000], ["M9", 222.000, 300.000], ["M9", 216.000, 300.000], ["M9", 228.000, 340.000], ["M9", 222.000, 340.000],
    ["M9", 216.000, 340.000], ["M9", 228.000, 380.000], ["M9", 222.000, 380.000], ["M9", 216.000, 380.000], ["M9", 228.000, 420.000],
    ["M9", 222.000, 420.000], ["M9", 216.000, 420.000], ["M9", 228.000, 460.000], ["M9", 222.000, 460.000], ["M9", 216.000, 460.000],
    ["M9", 228.000, 500.000], ["M9", 222.000, 500.000], ["M9", 216.000, 500.000], ["M9", 228.000, 540.000], ["M9", 222.000, 540.000],
    ["M9", 216.000, 540.000], ["M9", 264.000, 20.000], ["M9", 258.000, 20.000], ["M9", 252.000, 20.000], ["M9", 264.000, 60.000],
    ["M9", 258.000, 60.000], ["M9", 252.000, 60.000], ["M9", 264.000, 100.000], ["M9", 258.000, 100.000], ["M9", 252.000, 100.000],
    ["M9", 264.000, 140.000], ["M9", 258.000, 140.000], ["M9", 252.000, 140.000], ["M9", 264.000, 180.000], ["M9", 258.000, 180.000],
    ["M9", 252.000, 180.000], ["M9", 264.000, 220.000], ["M9", 258.000, 220.000], ["M9", 252.000, 220.000], ["M9", 264.000, 260.000],
    ["M9", 258.000, 260.000], ["M9", 252.000, 260.000], ["M9", 264.000, 300.000], ["M9", 258.000, 300.000], ["M9", 252.000, 300.000],
    ["M9", 264.000, 340.000], ["M9", 258.000, 340.000], ["M9", 252.000, 340.000], ["M9", 264.000, 380.000], ["M9", 258.000, 380.000],
    ["M9", 252.000, 380.000], ["M9", 264.000, 420.000], ["M9", 258.000, 420.000], ["M9", 252.000, 420.000], ["M9", 264.000, 460.000],
    ["M9", 258.000, 460.000], ["M9", 252.000, 460.000], ["M9", 264.000, 500.000], ["M9", 258.000, 500.000], ["M9", 252.000, 500.000],
    ["M9", 264.000, 540.000], ["M9", 258.000, 540.000], ["M9", 252.000, 540.000], ["M9", 306.000, 20.000], ["M9", 300.000, 20.000],
    ["M9", 294.000, 20.000], ["M9", 306.000, 60.000], ["M9", 300.000, 60.000], ["M9", 294.000, 60.000], ["M9", 306.000, 100.000],
    ["M9", 300.000, 100.000], ["M9", 294.000, 100.000], ["M9", 306.000, 140.000], ["M9", 300.000, 140.000], ["M9", 294.000, 140.000],
    ["M9", 306.000, 180.000], ["M9", 300.000, 180.000], ["M9", 294.000, 180.000], ["M9", 306.000, 220.000], ["M9", 300.000, 220.000],
    ["M9", 294.000, 220.000], ["M9", 306.000, 260.000], ["M9", 300.000, 260.000], ["M9", 294.000, 260.000], ["M9", 306.000, 300.000],
    ["M9", 300.000, 300.000], ["M9", 294.000, 300.000], ["M9", 306.000, 340.000], ["M9", 300.000, 340.000], ["M9", 294.000, 340.000],
    ["M9", 306.000, 380.000], ["M9", 300.000, 380.000], ["M9", 294.000, 380.000], ["M9", 306.000, 420.000], ["M9", 300.000, 420.000],
    ["M9", 294.000, 420.000], ["M9", 306.000, 460.000], ["M9", 300.000, 460.000], ["M9", 294.000, 460.000], ["M9", 306.000, 500.000],
    ["M9", 300.000, 500.000], ["M9", 294.000, 500.000], ["M9", 306.000, 540.000], ["M9", 300.000, 540.000], ["M9", 294.000, 540.000],
    ["M9", 348.000, 20.000], ["M9", 342.000, 20.000], ["M9", 336.000, 20.000], ["M9", 348.000, 60.000], ["M9", 342.000, 60.000],
    ["M9", 336.000, 60.000], ["M9", 348.000, 100.000], ["M9", 342.000, 100.000], ["M9", 336.000, 100.000], ["M9", 348.000, 140.000],
    ["M9", 342.000, 140.000], ["M9", 336.000, 140.000], ["M9", 348.000, 180.000], ["M9", 342.000, 180.000], ["M9", 336.000, 180.000],
    ["M9", 348.000, 220.000], ["M9", 342.000, 220.000], ["M9", 336.000, 220.000], ["M9", 348.000, 260.000], ["M9", 342.000, 260.000],
    ["M9", 336.000, 260.000], ["M9", 348.000, 300.000], ["M9", 342.000, 300.000], ["M9", 336.000, 300.000], ["M9", 348.000, 340.000],
    ["M9", 342.000, 340.000], ["M9", 336.000, 340.000], ["M9", 348.000, 380.000], ["M9", 342.000, 380.000], ["M9", 336.000, 380.000],
    ["M9", 348.000, 420.000], ["M9", 342.000, 420.000], ["M9", 336.000, 420.000], ["M9", 348.000, 460.000], ["M9", 342.000, 460.000],
    ["M9", 336.000, 460.000], ["M9", 348.000, 500.000], ["M9", 342.000, 500.000], ["M9", 336.000, 500.000], ["M9", 348.000, 540.000],
    ["M9", 342.000, 540.000], ["M9", 336.000, 540.000], ["M9", 384.000, 20.000], ["M9", 378.000, 20.000], ["M9", 372.000, 20.000],
    ["M9", 384.000, 60.000], ["M9", 378.000, 60.000], ["M9", 372.000, 60.000], ["M9", 384.000, 100.000], ["M9", 378.000, 100.000],
    ["M9", 372.000, 100.000], ["M9", 384.000, 140.000], ["M9", 378.000, 140.000], ["M9", 372.000, 140.000], ["M9", 384.000, 180.000],
    ["M9", 378.000, 180.000], ["M9", 372.000, 180.000], ["M9", 384.000, 220.000], ["M9", 378.000, 220.000], ["M9", 372.000, 220.000],
    ["M9", 384.000, 260.000], ["M9", 378.000, 260.000], ["M9", 372.000, 260.000], ["M9", 384.000, 300.000], ["M9", 378.000, 300.000],
    ["M9", 372.000, 300.000], ["M9", 384.000, 340.000], ["M9", 378.000, 340.000], ["M9", 372.000, 340.000], ["M9", 384.000, 380.000],
    ["M9", 378.000, 380.000], ["M9", 372.000, 380.000], ["M9", 384.000, 420.000], ["M9", 378.000, 420.000], ["M9", 372.000, 420.000],
    ["M9", 384.000, 460.000], ["M9", 378.000, 460.000], ["M9", 372.000, 460.000], ["M9", 384.000, 500.000], ["M9", 378.000, 500.000],
    ["M9", 372.000, 500.000], ["M9", 384.000, 540.000], ["M9", 378.000, 540.000], ["M9", 372.000, 540.000], ["M9", 426.000, 20.000],
    ["M9", 420.000, 20.000], ["M9", 414.000, 20.000], ["M9", 426.000, 60.000], ["M9", 420.000, 60.000], ["M9", 414.000, 60.000],
    ["M9", 426.000, 100.000], ["M9", 420.000, 100.000], ["M9", 414.000, 100.000], ["M9", 426.000, 140.000], ["M9", 420.000, 140.000],
    ["M9", 414.000, 140.000], ["M9", 426.000, 180.000], ["M9", 420.000, 180.000], ["M9", 414.000, 180.000], ["M9", 426.000, 220.000],
    ["M9", 420.000, 220.000], ["M9", 414.000, 220.000], ["M9", 426.000, 260.000], ["M9", 420.000, 260.000], ["M9", 414.000, 260.000],
    ["M9", 426.000, 300.000], ["M9", 420.000, 300.000], ["M9", 414.000, 300.000], ["M9", 426.000, 340.000], ["M9", 420.000, 340.000],
    ["M9", 414.000, 340.000], ["M9", 426.000, 380.000], ["M9", 420.000, 380.000], ["M9", 414.000, 380.000], ["M9", 426.000, 420.000],
    ["M9", 420.000, 420.000], ["M9", 414.000, 420.000], ["M9", 426.000, 460.000], ["M9", 420.000, 460.000], ["M9", 414.000, 460.000],
    ["M9", 426.000, 500.000], ["M9", 420.000, 500.000], ["M9", 414.000, 500.000], ["M9", 426.000, 540.000], ["M9", 420.000, 540.000],
    ["M9", 414.000, 540.000], ["M9", 468.000, 20.000], ["M9", 462.000, 20.000], ["M9", 456.000, 20.000], ["M9", 468.000, 60.000],
    ["M9", 462.000, 60.000], ["M9", 456.000, 60.000], ["M9", 468.000, 100.000], ["M9", 462.000, 100.000], ["M9", 456.000, 100.000],
    ["M9", 468.000, 140.000], ["M9", 462.000, 140.000], ["M9", 456.000, 140.000], ["M9", 468.000, 180.000], ["M9", 462.000, 180.000],
    ["M9", 456.000, 180.000], ["M9", 468.000, 220.000], ["M9", 462.000, 220.000], ["M9", 456.000, 220.000], ["M9", 468.000, 260.000],
    ["M9", 462.000, 260.000], ["M9", 456.000, 260.000], ["M9", 468.000, 300.000], ["M9", 462.000, 300.000], ["M9", 456.000, 300.000],
    ["M9", 468.000, 340.000], ["M9", 462.000, 340.000], ["M9", 456.000, 340.000], ["M9", 468.000, 380.000], ["M9", 462.000, 380.000],
    ["M9", 456.000, 380.000], ["M9", 468.000, 420.000], ["M9", 462.000, 420.000], ["M9", 456.000, 420.000], ["M9", 468.000, 460.000],
    ["M9", 462.000, 460.000], ["M9", 456.000, 460.000], ["M9", 468.000, 500.000], ["M9", 462.000, 500.000], ["M9", 456.000, 500.000],
    ["M9", 468.000, 540.000], ["M9", 462.000, 540.000], ["M9", 456.000, 540.000], ["M9", 504.000, 20.000], ["M9", 498.000, 20.000],
    ["M9", 492.000, 20.000], ["M9", 504.000, 60.000], ["M9", 498.000, 60.000], ["M9", 492.000, 60.000], ["M9", 504.000, 100.000],
    ["M9", 498.000, 100.000], ["M9", 492.000, 100.000], ["M9", 504.000, 140.000], ["M9", 498.000, 140.000], ["M9", 492.000, 140.000],
    ["M9", 504.000, 180.000], ["M9", 498.000, 180.000], ["M9", 492.000, 180.000], ["M9", 504.000, 220.000], ["M9", 498.000, 220.000],
    ["M9", 492.000, 220.000], ["M9", 504.000, 260.000], ["M9", 498.000, 260.000], ["M9", 492.000, 260.000], ["M9", 504.000, 300.000],
    ["M9", 498.000, 300.000], ["M9", 492.000, 300.000], ["M9", 504.000, 340.000], ["M9", 498.000, 340.000], ["M9", 492.000, 340.000],
    ["M9", 504.000, 380.000], ["M9", 498.000, 380.000], ["M9", 492.000, 380.000], ["M9", 504.000, 420.000], ["M9", 498.000, 420.000],
    ["M9", 492.000, 420.000], ["M9", 504.000, 460.000], ["M9", 498.000, 460.000], ["M9", 492.000, 460.000], ["M9", 504.000, 500.000],
    ["M9", 498.000, 500.000], ["M9", 492.000, 500.000], ["M9", 504.000, 540.000], ["M9", 498.000, 540.000], ["M9", 492.000, 540.000],
    ["M9", 546.000, 20.000], ["M9", 540.000, 20.000], ["M9", 534.000, 20.000], ["M9", 546.000, 60.000], ["M9", 540.000, 60.000],
    ["M9", 534.000, 60.000], ["M9", 546.000, 100.000], ["M9", 540.000, 100.000], ["M9", 534.000, 100.000], ["M9", 546.000, 140.000],
    ["M9", 540.000, 140.000], ["M9", 534.000, 140.000], ["M9", 546.000, 180.000], ["M9", 540.000, 180.000], ["M9", 534.000, 180.000],
    ["M9", 546.000, 220.000], ["M9", 540.000, 220.000], ["M9", 534.000, 220.000], ["M9", 546.000, 260.000], ["M9", 540.000, 260.000],
    ["M9", 534.000, 260.000], ["M9", 546.000, 300.000], ["M9", 540.000, 300.000], ["M9", 534.000, 300.000], ["M9", 546.000, 340.000],
    ["M9", 540.000, 340.000], ["M9", 534.000, 340.000], ["M9", 546.000, 380.000], ["M9", 540.000, 380.000], ["M9", 534.000, 380.000],
    ["M9", 546.000, 420.000], ["M9", 540.000, 420.000], ["M9", 534.000, 420.000], ["M9", 546.000, 460.000], ["M9", 540.000, 460.000],
    ["M9", 534.000, 460.000], ["M9", 546.000, 500.000], ["M9", 540.000, 500.000], ["M9", 534.000, 500.000], ["M9", 546.000, 540.000],
    ["M9", 540.000, 540.000], ["M9", 534.000, 540.000], ["M9", 588.000, 20.000], ["M9", 582.000, 20.000], ["M9", 576.000, 20.000],
    ["M9", 588.000, 60.000], ["M9", 582.000, 60.000], ["M9", 576.000, 60.000], ["M9", 588.000, 100.000], ["M9", 582.000, 100.000],
    ["M9", 576.000, 100.000], ["M9", 588.000, 140.000], ["M9", 582.000, 140.000], ["M9", 576.000, 140.000], ["M9", 588.000, 180.000],
    ["M9", 582.000, 180.000], ["M9", 576.000, 180.000], ["M9", 588.000, 220.000], ["M9", 582.000, 220.000], ["M9", 576.000, 220.000],
    ["M9", 588.000, 260.000], ["M9", 582.000, 260.000], ["M9", 576.000, 260.000], ["M9", 588.000, 300.000], ["M9", 582.000, 300.000],
    ["M9", 576.000, 300.000], ["M9", 588.000, 340.000], ["M9", 582.000, 340.000], ["M9", 576.000, 340.000], ["M9", 588.000, 380.000],
    ["M9", 582.000, 380.000], ["M9", 576.000, 380.000], ["M9", 588.000, 420.000], ["M9", 582.000, 420.000], ["M9", 576.000, 420.000],
    ["M9", 588.000, 460.000], ["M9", 582.000, 460.000], ["M9", 576.000, 460.000], ["M9", 588.000, 500.000], ["M9", 582.000, 500.000],
    ["M9", 576.000, 500.000], ["M9", 588.000, 540.000], ["M9", 582.000, 540.000], ["M9", 576.000, 540.000], ["M9", 624.000, 20.000],
    ["M9", 618.000, 20.000], ["M9", 612.000, 20.000], ["M9", 624.000, 60.000], ["M9", 618.000, 60.000], ["M9", 612.000, 60.000],
    ["M9", 624.000, 100.000], ["M9", 618.000, 100.000], ["M9", 612.000, 100.000], ["M9", 624.000, 140.000], ["M9", 618.000, 140.000],
    ["M9", 612.000, 140.000], ["M9", 624.000, 180.000], ["M9", 618.000, 180.000], ["M9", 612.000, 180.000], ["M9", 624.000, 220.000],
    ["M9", 618.000, 220.000], ["M9", 612.000, 220.000], ["M9", 624.000, 260.000], ["M9", 618.000, 260.000], ["M9", 612.000, 260.000],
    ["M9", 624.000, 300.000], ["M9", 618.000, 300.000], ["M9", 612.000, 300.000], ["M9", 624.000, 340.000], ["M9", 618.000, 340.000],
    ["M9", 612.000, 340.000], ["M9", 624.000, 380.000], ["M9", 618.000, 380.000], ["M9", 612.000, 380.000], ["M9", 624.000, 420.000],
    ["M9", 618.000, 420.000], ["M9", 612.000, 420.000], ["M9", 624.000, 460.000], ["M9", 618.000, 460.000], ["M9", 612.000, 460.000],
    ["M9", 624.000, 500.000], ["M9", 618.000, 500.000], ["M9", 612.000, 500.000], ["M9", 624.000, 540.000], ["M9", 618.000, 540.000],
    ["M9", 612.000, 540.000], ["M9", 666.000, 20.000], ["M9", 660.000, 20.000], ["M9", 654.000, 20.000], ["M9", 666.000, 60.000],
    ["M9", 660.000, 60.000], ["M9", 654.000, 60.000], ["M9", 666.000, 100.000], ["M9", 660.000, 100.000], ["M9", 654.000, 100.000],
    ["M9", 666.000, 140.000], ["M9", 660.000, 140.000], ["M9", 654.000, 140.000], ["M9", 666.000, 180.000], ["M9", 660.000, 180.000],
    ["M9", 654.000, 180.000], ["M9", 666.000, 220.000], ["M9", 660.000, 220.000], ["M9", 654.000, 220.000], ["M9", 666.000, 260.000],
    ["M9", 660.000, 260.000], ["M9", 654.000, 260.000], ["M9", 666.000, 300.000], ["M9", 660.000, 300.000], ["M9", 654.000, 300.000],
    ["M9", 666.000, 340.000], ["M9", 660.000, 340.000], ["M9", 654.000, 340.000], ["M9", 666.000, 380.000], ["M9", 660.000, 380.000],
    ["M9", 654.000, 380.000], ["M9", 666.000, 420.000], ["M9", 660.000, 420.000], ["M9", 654.000, 420.000], ["M9", 666.000, 460.000],
    ["M9", 660.000, 460.000], ["M9", 654.000, 460.000], ["M9", 666.000, 500.000], ["M9", 660.000, 500.000], ["M9", 654.000, 500.000],
    ["M9", 666.000, 540.000], ["M9", 660.000, 540.000], ["M9", 654.000, 540.000], ["M9", 708.000, 20.000], ["M9", 702.000, 20.000],
    ["M9", 696.000, 20.000], ["M9", 708.000, 60.000], ["M9", 702.000, 60.000], ["M9", 696.000, 60.000], ["M9", 708.000, 100.000],
    ["M9", 702.000, 100.000], ["M9", 696.000, 100.000], ["M9", 708.000, 140.000], ["M9", 702.000, 140.000], ["M9", 696.000, 140.000],
    ["M9", 708.000, 180.000], ["M9", 702.000, 180.000], ["M9", 696.000, 180.000], ["M9", 708.000, 220.000], ["M9", 702.000, 220.000],
    ["M9", 696.000, 220.000], ["M9", 708.000, 260.000], ["M9", 702.000, 260.000], ["M9", 696.000, 260.000], ["M9", 708.000, 300.000],
    ["M9", 702.000, 300.000], ["M9", 696.000, 300.000], ["M9", 708.000, 340.000], ["M9", 702.000, 340.000], ["M9", 696.000, 340.000],
    ["M9", 708.000, 380.000], ["M9", 702.000, 380.000], ["M9", 696.000, 380.000], ["M9", 708.000, 420.000], ["M9", 702.000, 420.000],
    ["M9", 696.000, 420.000], ["M9", 708.000, 460.000], ["M9", 702.000, 460.000], ["M9", 696.000, 460.000], ["M9", 708.000, 500.000],
    ["M9", 702.000, 500.000], ["M9", 696.000, 500.000], ["M9", 708.000, 540.000], ["M9", 702.000, 540.000], ["M9", 696.000, 540.000],
    ["M9", 744.000, 20.000], ["M9", 738.000, 20.000], ["M9", 732.000, 20.000], ["M9", 744.000, 60.000], ["M9", 738.000, 60.000],
    ["M9", 732.000, 60.000], ["M9", 744.000, 100.000], ["M9", 738.000, 100.000], ["M9", 732.000, 100.000], ["M9", 744.000, 140.000],
    ["M9", 738.000, 140.000], ["M9", 732.000, 140.000], ["M9", 744.000, 180.000], ["M9", 738.000, 180.000], ["M9", 732.000, 180.000],
    ["M9", 744.000, 220.000], ["M9", 738.000, 220.000], ["M9", 732.000, 220.000], ["M9", 744.000, 260.000], ["M9", 738.000, 260.000],
    ["M9", 732.000, 260.000], ["M9", 744.000, 300.000], ["M9", 738.000, 300.000], ["M9", 732.000, 300.000], ["M9", 744.000, 340.000],
    ["M9", 738.000, 340.000], ["M9", 732.000, 340.000], ["M9", 744.000, 380.000], ["M9", 738.000, 380.000], ["M9", 732.000, 380.000],
    ["M9", 744.000, 420.000], ["M9", 738.000, 420.000], ["M9", 732.000, 420.000], ["M9", 744.000, 460.000], ["M9", 738.000, 460.000],
    ["M9", 732.000, 460.000], ["M9", 744.000, 500.000], ["M9", 738.000, 500.000], ["M9", 732.000, 500.000], ["M9", 744.000, 540.000],
    ["M9", 738.000, 540.000], ["M9", 732.000, 540.000], ["M9", 786.000, 20.000], ["M9", 780.000, 20.000], ["M9", 774.000, 20.000],
    ["M9", 786.000, 60.000], ["M9", 780.000, 60.000], ["M9", 774.000, 60.000], ["M9", 786.000, 100.000], ["M9", 780.000, 100.000],
    ["M9", 774.000, 100.000], ["M9", 786.000, 140.000], ["M9", 780.000, 140.000], ["M9", 774.000, 140.000], ["M9", 786.000, 180.000],
    ["M9", 780.000, 180.000], ["M9", 774.000, 180.000], ["M9", 786.000, 220.000], ["M9", 780.000, 220.000], ["M9", 774.000, 220.000],
    ["M9", 786.000, 260.000], ["M9", 780.000, 260.000], ["M9", 774.000, 260.000], ["M9", 786.000, 300.000], ["M9", 780.000, 300.000],
    ["M9", 774.000, 300.000], ["M9", 786.000, 340.000], ["M9", 780.000, 340.000], ["M9", 774.000, 340.000], ["M9", 786.000, 380.000],
    ["M9", 780.000, 380.000], ["M9", 774.000, 380.000], ["M9", 786.000, 420.000], ["M9", 780.000, 420.000], ["M9", 774.000, 420.000],
    ["M9", 786.000, 460.000], ["M9", 780.000, 460.000], ["M9", 774.000, 460.000], ["M9", 786.000, 500.000], ["M9", 780.000, 500.000],
    ["M9", 774.000, 500.000], ["M9", 786.000, 540.000], ["M9", 780.000, 540.000], ["M9", 774.000, 540.000], ["M9", 828.000, 20.000],
    ["M9", 822.000, 20.000], ["M9", 816.000, 20.000], ["M9", 828.000, 60.000], ["M9", 822.000, 60.000], ["M9", 816.000, 60.000],
    ["M9", 828.000, 100.000], ["M9", 822.000, 100.000], ["M9", 816.000, 100.000], ["M9", 828.000, 140.000], ["M9", 822.000, 140.000],
    ["M9", 816.000, 140.000], ["M9", 828.000, 180.000], ["M9", 822.000, 180.000], ["M9", 816.000, 180.000], ["M9", 828.000, 220.000],
    ["M9", 822.000, 220.000], ["M9", 816.000, 220.000], ["M9", 828.000, 260.000], ["M9", 822.000, 260.000], ["M9", 816.000, 260.000],
    ["M9", 828.000, 300.000], ["M9", 822.000, 300.000], ["M9", 816.000, 300.000], ["M9", 828.000, 340.000], ["M9", 822.000, 340.000],
    ["M9", 816.000, 340.000], ["M9", 828.000, 380.000], ["M9", 822.000, 380.000], ["M9", 816.000, 380.000], ["M9", 828.000, 420.000],
    ["M9", 822.000, 420.000], ["M9", 816.000, 420.000], ["M9", 828.000, 460.000], ["M9", 822.000, 460.000], ["M9", 816.000, 460.000],
    ["M9", 828.000, 500.000], ["M9", 822.000, 500.000], ["M9", 816.000, 500.000], ["M9", 828.000, 540.000], ["M9", 822.000, 540.000],
    ["M9", 816.000, 540.000], ["M9", 864.000, 20.000], ["M9", 858.000, 20.000], ["M9", 852.000, 20.000], ["M9", 864.000, 60.000],
    ["M9", 858.000, 60.000], ["M9", 852.000, 60.000], ["M9", 864.000, 100.000], ["M9", 858.000, 100.000], ["M9", 852.000, 100.000],
    ["M9", 864.000, 140.000], ["M9", 858.000, 140.000], ["M9", 852.000, 140.000], ["M9", 864.000, 180.000], ["M9", 858.000, 180.000],
    ["M9", 852.000, 180.000], ["M9", 864.000, 220.000], ["M9", 858.000, 220.000], ["M9", 852.000, 220.000], ["M9", 864.000, 260.000],
    ["M9", 858.000, 260.000], ["M9", 852.000, 260.000], ["M9", 864.000, 300.000], ["M9", 858.000, 300.000], ["M9", 852.000, 300.000],
    ["M9", 864.000, 340.000], ["M9", 858.000, 340.000], ["M9", 852.000, 340.000], ["M9", 864.000, 380.000], ["M9", 858.000, 380.000],
    ["M9", 852.000, 380.000], ["M9", 864.000, 420.000], ["M9", 858.000, 420.000], ["M9", 852.000, 420.000], ["M9", 864.000, 460.000],
    ["M9", 858.000, 460.000], ["M9", 852.000, 460.000], ["M9", 864.000, 500.000], ["M9", 858.000, 500.000], ["M9", 852.000, 500.000],
    ["M9", 864.000, 540.000], ["M9", 858.000, 540.000], ["M9", 852.000, 540.000],
]
sources.VSS = [
    ["M9", 45.000, 40.000], ["M9", 39.000, 40.000], ["M9", 33.000, 40.000], ["M9", 45.000, 80.000], ["M9", 39.000, 80.000],
    ["M9", 33.000, 80.000], ["M9", 45.000, 120.000], ["M9", 39.000, 120.000], ["M9", 33.000, 120.000], ["M9", 45.000, 160.000],
    ["M9", 39.000, 160.000], ["M9", 33.000, 160.000], ["M9", 45.000, 200.000], ["M9", 39.000, 200.000], ["M9", 33.000, 200.000],
    ["M9", 45.000, 240.000], ["M9", 39.000, 240.000], ["M9", 33.000, 240.000], ["M9", 45.000, 280.000], ["M9", 39.000, 280.000],
    ["M9", 33.000, 280.000], ["M9", 45.000, 320.000], ["M9", 39.000, 320.000], ["M9", 33.000, 320.000], ["M9", 45.000, 360.000],
    ["M9", 39.000, 360.000], ["M9", 33.000, 360.000], ["M9", 45.000, 400.000], ["M9", 39.000, 400.000], ["M9", 33.000, 400.000],
    ["M9", 45.000, 440.000], ["M9", 39.000, 440.000], ["M9", 33.000, 440.000], ["M9", 45.000, 480.000], ["M9", 39.000, 480.000],
    ["M9", 33.000, 480.000], ["M9", 45.000, 520.000], ["M9", 87.000, 40.000], ["M9", 81.000, 40.000], ["M9", 75.000, 40.000],
    ["M9", 87.000, 80.000], ["M9", 81.000, 80.000], ["M9", 75.000, 80.000], ["M9", 87.000, 120.000], ["M9", 81.000, 120.000],
    ["M9", 75.000, 120.000], ["M9", 87.000, 160.000], ["M9", 81.000, 160.000], ["M9", 75.000, 160.000], ["M9", 87.000, 200.000],
    ["M9", 81.000, 200.000], ["M9", 75.000, 200.000], ["M9", 87.000, 240.000], ["M9", 81.000, 240.000], ["M9", 75.000, 240.000],
    ["M9", 87.000, 280.000], ["M9", 81.000, 280.000], ["M9", 75.000, 280.000], ["M9", 87.000, 320.000], ["M9", 81.000, 320.000],
    ["M9", 75.000, 320.000], ["M9", 87.000, 360.000], ["M9", 81.000, 360.000], ["M9", 75.000, 360.000], ["M9", 87.000, 400.000],
    ["M9", 81.000, 400.000], ["M9", 75.000, 400.000], ["M9", 87.000, 440.000], ["M9", 81.000, 440.000], ["M9", 75.000, 440.000],
    ["M9", 87.000, 480.000], ["M9", 81.000, 480.000], ["M9", 75.000, 480.000], ["M9", 87.000, 520.000], ["M9", 81.000, 520.000],
    ["M9", 75.000, 520.000], ["M9", 123.000, 40.000], ["M9", 117.000, 40.000], ["M9", 123.000, 80.000], ["M9", 117.000, 80.000],
    ["M9", 123.000, 120.000], ["M9", 117.000, 120.000], ["M9", 123.000, 160.000], ["M9", 117.000, 160.000], ["M9", 123.000, 200.000],
    ["M9", 117.000, 200.000], ["M9", 123.000, 240.000], ["M9", 117.000, 240.000], ["M9", 123.000, 280.000], ["M9", 117.000, 280.000],
    ["M9", 123.000, 320.000], ["M9", 117.000, 320.000], ["M9", 123.000, 360.000], ["M9", 117.000, 360.000], ["M9", 123.000, 400.000],
    ["M9", 117.000, 400.000], ["M9", 123.000, 440.000], ["M9", 117.000, 440.000], ["M9", 123.000, 480.000], ["M9", 117.000, 480.000],
    ["M9", 123.000, 520.000], ["M9", 117.000, 520.000], ["M9", 165.000, 40.000], ["M9", 159.000, 40.000], ["M9", 153.000, 40.000],
    ["M9", 165.000, 80.000], ["M9", 159.000, 80.000], ["M9", 153.000, 80.000], ["M9", 165.000, 120.000], ["M9", 159.000, 120.000],
    ["M9", 153.000, 120.000], ["M9", 165.000, 160.000], ["M9", 159.000, 160.000], ["M9", 153.000, 160.000], ["M9", 165.000, 200.000],
    ["M9", 159.000, 200.000], ["M9", 153.000, 200.000], ["M9", 165.000, 240.000], ["M9", 159.000, 240.000], ["M9", 153.000, 240.000],
    ["M9", 165.000, 280.000], ["M9", 159.000, 280.000], ["M9", 153.000, 280.000], ["M9", 165.000, 320.000], ["M9", 159.000, 320.000],
    ["M9", 153.000, 320.000], ["M9", 165.000, 360.000], ["M9", 159.000, 360.000], ["M9", 153.000, 360.000], ["M9", 165.000, 400.000],
    ["M9", 159.000, 400.000], ["M9", 153.000, 400.000], ["M9", 165.000, 440.000], ["M9", 159.000, 440.000], ["M9", 153.000, 440.000],
    ["M9", 165.000, 480.000], ["M9", 159.000, 480.000], ["M9", 153.000, 480.000], ["M9", 165.000, 520.000], ["M9", 159.000, 520.000],
    ["M9", 153.000, 520.000], ["M9", 207.000, 40.000], ["M9", 201.000, 40.000], ["M9", 195.000, 40.000], ["M9", 207.000, 80.000],
    ["M9", 201.000, 80.000], ["M9", 195.000, 80.000], ["M9", 207.000, 120.000], ["M9", 201.000, 120.000], ["M9", 195.000, 120.000],
    ["M9", 207.000, 160.000], ["M9", 201.000, 160.000], ["M9", 195.000, 160.000], ["M9", 207.000, 200.000], ["M9", 201.000, 200.000],
    ["M9", 195.000, 200.000], ["M9", 207.000, 240.000], ["M9", 201.000, 240.000], ["M9", 195.000, 240.000], ["M9", 207.000, 280.000],
    ["M9", 201.000, 280.000], ["M9", 195.000, 280.000], ["M9", 207.000, 320.000], ["M9", 201.000, 320.000], ["M9", 195.000, 320.000],
    ["M9", 207.000, 360.000], ["M9", 201.000, 360.000], ["M9", 195.000, 360.000], ["M9", 207.000, 400.000], ["M9", 201.000, 400.000],
    ["M9", 195.000, 400.000], ["M9", 207.000, 440.000], ["M9", 201.000, 440.000], ["M9", 195.000, 440.000], ["M9", 207.000, 480.000],
    ["M9", 201.000, 480.000], ["M9", 195.000, 480.000], ["M9", 207.000, 520.000], ["M9", 201.000, 520.000], ["M9", 195.000, 520.000],
    ["M9", 243.000, 40.000], ["M9", 237.000, 40.000], ["M9", 243.000, 80.000], ["M9", 237.000, 80.000], ["M9", 243.000, 120.000],
    ["M9", 237.000, 120.000], ["M9", 243.000, 160.000], ["M9", 237.000, 160.000], ["M9", 243.000, 200.000], ["M9", 237.000, 200.000],
    ["M9", 243.000, 240.000], ["M9", 237.000, 240.000], ["M9", 243.000, 280.000], ["M9", 237.000, 280.000], ["M9", 243.000, 320.000],
    ["M9", 237.000, 320.000], ["M9", 243.000, 360.000], ["M9", 237.000, 360.000], ["M9", 243.000, 400.000], ["M9", 237.000, 400.000],
    ["M9", 243.000, 440.000], ["M9", 237.000, 440.000], ["M9", 243.000, 480.000], ["M9", 237.000, 480.000], ["M9", 243.000, 520.000],
    ["M9", 237.000, 520.000], ["M9", 285.000, 40.000], ["M9", 279.000, 40.000], ["M9", 273.000, 40.000], ["M9", 285.000, 80.000],
    ["M9", 279.000, 80.000], ["M9", 273.000, 80.000], ["M9", 285.000, 120.000], ["M9", 279.000, 120.000], ["M9", 273.000, 120.000],
    ["M9", 285.000, 160.000], ["M9", 279.000, 160.000], ["M9", 273.000, 160.000], ["M9", 285.000, 200.000], ["M9", 279.000, 200.000],
    ["M9", 273.000, 200.000], ["M9", 285.000, 240.000], ["M9", 279.000, 240.000], ["M9", 273.000, 240.000], ["M9", 285.000, 280.000],
    ["M9", 279.000, 280.000], ["M9", 273.000, 280.000], ["M9", 285.000, 320.000], ["M9", 279.000, 320.000], ["M9", 273.000, 320.000],
    ["M9", 285.000, 360.000], ["M9", 279.000, 360.000], ["M9", 273.000, 360.000], ["M9", 285.000, 400.000], ["M9", 279.000, 400.000],
    ["M9", 273.000, 400.000], ["M9", 285.000, 440.000], ["M9", 279.000, 440.000], ["M9", 273.000, 440.000], ["M9", 285.000, 480.000],
    ["M9", 279.000, 480.000], ["M9", 273.000, 480.000], ["M9", 285.000, 520.000], ["M9", 279.000, 520.000], ["M9", 273.000, 520.000],
    ["M9", 327.000, 40.000], ["M9", 321.000, 40.000], ["M9", 315.000, 40.000], ["M9", 327.000, 80.000], ["M9", 321.000, 80.000],
    ["M9", 315.000, 80.000], ["M9", 327.000, 120.000], ["M9", 321.000, 120.000], ["M9", 315.000, 120.000], ["M9", 327.000, 160.000],
    ["M9", 321.000, 160.000], ["M9", 315.000, 160.000], ["M9", 327.000, 200.000], ["M9", 321.000, 200.000], ["M9", 315.000, 200.000],
    ["M9", 327.000, 240.000], ["M9", 321.000, 240.000], ["M9", 315.000, 240.000], ["M9", 327.000, 280.000], ["M9", 321.000, 280.000],
    ["M9", 315.000, 280.000], ["M9", 327.000, 320.000], ["M9", 321.000, 320.000], ["M9", 315.000, 320.000], ["M9", 327.000, 360.000],
    ["M9", 321.000, 360.000], ["M9", 315.000, 360.000], ["M9", 327.000, 400.000], ["M9", 321.000, 400.000], ["M9", 315.000, 400.000],
    ["M9", 327.000, 440.000], ["M9", 321.000, 440.000], ["M9", 315.000, 440.000], ["M9", 327.000, 480.000], ["M9", 321.000, 480.000],
    ["M9", 315.000, 480.000], ["M9", 327.000, 520.000], ["M9", 321.000, 520.000], ["M9", 315.000, 520.000], ["M9", 363.000, 40.000],
    ["M9", 357.000, 40.000], ["M9", 363.000, 80.000], ["M9", 357.000, 80.000], ["M9", 363.000, 120.000], ["M9", 357.000, 120.000],
    ["M9", 363.000, 160.000], ["M9", 357.000, 160.000], ["M9", 363.000, 200.000], ["M9", 357.000, 200.000], ["M9", 363.000, 240.000],
    ["M9", 357.000, 240.000], ["M9", 363.000, 280.000], ["M9", 357.000, 280.000], ["M9", 363.000, 320.000], ["M9", 357.000, 320.000],
    ["M9", 363.000, 360.000], ["M9", 357.000, 360.000], ["M9", 363.000, 400.000], ["M9", 357.000, 400.000], ["M9", 363.000, 440.000],
    ["M9", 357.000, 440.000], ["M9", 363.000, 480.000], ["M9", 357.000, 480.000], ["M9", 363.000, 520.000], ["M9", 357.000, 520.000],
    ["M9", 405.000, 40.000], ["M9", 399.000, 40.000], ["M9", 393.000, 40.000], ["M9", 405.000, 80.000], ["M9", 399.000, 80.000],
    ["M9", 393.000, 80.000], ["M9", 405.000, 120.000], ["M9", 399.000, 120.000], ["M9", 393.000, 120.000], ["M9", 405.000, 160.000],
    ["M9", 399.000, 160.000], ["M9", 393.000, 160.000], ["M9", 405.000, 200.000], ["M9", 399.000, 200.000], ["M9", 393.000, 200.000],
    ["M9", 405.000, 240.000], ["M9", 399.000, 240.000], ["M9", 393.000, 240.000], ["M9", 405.000, 280.000], ["M9", 399.000, 280.000],
    ["M9", 393.000, 280.000], ["M9", 405.000, 320.000], ["M9", 399.000, 320.000], ["M9", 393.000, 320.000], ["M9", 405.000, 360.000],
    ["M9", 399.000, 360.000], ["M9", 393.000, 360.000], ["M9", 405.000, 400.000], ["M9", 399.000, 400.000], ["M9", 393.000, 400.000],
    ["M9", 405.000, 440.000], ["M9", 399.000, 440.000], ["M9", 393.000, 440.000], ["M9", 405.000, 480.000], ["M9", 399.000, 480.000],
    ["M9", 393.000, 480.000], ["M9", 405.000, 520.000], ["M9", 399.000, 520.000], ["M9", 393.000, 520.000], ["M9", 447.000, 40.000],
    ["M9", 441.000, 40.000], ["M9", 435.000, 40.000], ["M9", 447.000, 80.000], ["M9", 441.000, 80.000], ["M9", 435.000, 80.000],
    ["M9", 447.000, 120.000], ["M9", 441.000, 120.000], ["M9", 435.000, 120.000], ["M9", 447.000, 160.000], ["M9", 441.000, 160.000],
    ["M9", 435.000, 160.000], ["M9", 447.000, 200.000], ["M9", 441.000, 200.000], ["M9", 435.000, 200.000], ["M9", 447.000, 240.000],
    ["M9", 441.000, 240.000], ["M9", 435.000, 240.000], ["M9", 447.000, 280.000], ["M9", 441.000, 280.000], ["M9", 435.000, 280.000],
    ["M9", 447.000, 320.000], ["M9", 441.000, 320.000], ["M9", 435.000, 320.000], ["M9", 447.000, 360.000], ["M9", 441.000, 360.000],
    ["M9", 435.000, 360.000], ["M9", 447.000, 400.000], ["M9", 441.000, 400.000], ["M9", 435.000, 400.000], ["M9", 447.000, 440.000],
    ["M9", 441.000, 440.000], ["M9", 435.000, 440.000], ["M9", 447.000, 480.000], ["M9", 441.000, 480.000], ["M9", 435.000, 480.000],
    ["M9", 447.000, 520.000], ["M9", 441.000, 520.000], ["M9", 435.000, 520.000], ["M9", 483.000, 40.000], ["M9", 477.000, 40.000],
    ["M9", 483.000, 80.000], ["M9", 477.000, 80.000], ["M9", 483.000, 120.000], ["M9", 477.000, 120.000], ["M9", 483.000, 160.000],
    ["M9", 477.000, 160.000], ["M9", 483.000, 200.000], ["M9", 477.000, 200.000], ["M9", 483.000, 240.000], ["M9", 477.000, 240.000],
    ["M9", 483.000, 280.000], ["M9", 477.000, 280.000], ["M9", 483.000, 320.000], ["M9", 477.000, 320.000], ["M9", 483.000, 360.000],
    ["M9", 477.000, 360.000], ["M9", 483.000, 400.000], ["M9", 477.000, 400.000], ["M9", 483.000, 440.000], ["M9", 477.000, 440.000],
    ["M9", 483.000, 480.000], ["M9", 477.000, 480.000], ["M9", 483.000, 520.000], ["M9", 477.000, 520.000], ["M9", 525.000, 40.000],
    ["M9", 519.000, 40.000], ["M9", 513.000, 40.000], ["M9", 525.000, 80.000], ["M9", 519.000, 80.000], ["M9", 513.000, 80.000],
    ["M9", 525.000, 120.000], ["M9", 519.000, 120.000], ["M9", 513.000, 120.000], ["M9", 525.000, 160.000], ["M9", 519.000, 160.000],
    ["M9", 513.000, 160.000], ["M9", 525.000, 200.000], ["M9", 519.000, 200.000], ["M9", 513.000, 200.000], ["M9", 525.000, 240.000],
    ["M9", 519.000, 240.000], ["M9", 513.000, 240.000], ["M9", 525.000, 280.000], ["M9", 519.000, 280.000], ["M9", 513.000, 280.000],
    ["M9", 525.000, 320.000], ["M9", 519.000, 320.000], ["M9", 513.000, 320.000], ["M9", 525.000, 360.000], ["M9", 519.000, 360.000],
    ["M9", 513.000, 360.000], ["M9", 525.000, 400.000], ["M9", 519.000, 400.000], ["M9", 513.000, 400.000], ["M9", 525.000, 440.000],
    ["M9", 519.000, 440.000], ["M9", 513.000, 440.000], ["M9", 525.000, 480.000], ["M9", 519.000, 480.000], ["M9", 513.000, 480.000],
    ["M9", 525.000, 520.000], ["M9", 519.000, 520.000], ["M9", 513.000, 520.000], ["M9", 567.000, 40.000], ["M9", 561.000, 40.000],
    ["M9", 555.000, 40.000], ["M9", 567.000, 80.000], ["M9", 561.000, 80.000], ["M9", 555.000, 80.000], ["M9", 567.000, 120.000],
    ["M9", 561.000, 120.000], ["M9", 555.000, 120.000], ["M9", 567.000, 160.000], ["M9", 561.000, 160.000], ["M9", 555.000, 160.000],
    ["M9", 567.000, 200.000], ["M9", 561.000, 200.000], ["M9", 555.000, 200.000], ["M9", 567.000, 240.000], ["M9", 561.000, 240.000],
    ["M9", 555.000, 240.000], ["M9", 567.000, 280.000], ["M9", 561.000, 280.000], ["M9", 555.000, 280.000], ["M9", 567.000, 320.000],
    ["M9", 561.000, 320.000], ["M9", 555.000, 320.000], ["M9", 567.000, 360.000], ["M9", 561.000, 360.000], ["M9", 555.000, 360.000],
    ["M9", 567.000, 400.000], ["M9", 561.000, 400.000], ["M9", 555.000, 400.000], ["M9", 567.000, 440.000], ["M9", 561.000, 440.000],
    ["M9", 555.000, 440.000], ["M9", 567.000, 480.000], ["M9", 561.000, 480.000], ["M9", 555.000, 480.000], ["M9", 567.000, 520.000],
    ["M9", 561.000, 520.000], ["M9", 555.000, 520.000], ["M9", 603.000, 40.000], ["M9", 597.000, 40.000], ["M9", 603.000, 80.000],
    ["M9", 597.000, 80.000], ["M9", 603.000, 120.000], ["M9", 597.000, 120.000], ["M9", 603.000, 160.000], ["M9", 597.000, 160.000],
    ["M9", 603.000, 200.000], ["M9", 597.000, 200.000], ["M9", 603.000, 240.000], ["M9", 597.000, 240.000], ["M9", 603.000, 280.000],
    ["M9", 597.000, 280.000], ["M9", 603.000, 320.000], ["M9", 597.000, 320.000], ["M9", 603.000, 360.000], ["M9", 597.000, 360.000],
    ["M9", 603.000, 400.000], ["M9", 597.000, 400.000], ["M9", 603.000, 440.000], ["M9", 597.000, 440.000], ["M9", 603.000, 480.000],
    ["M9", 597.000, 480.000], ["M9", 603.000, 520.000], ["M9", 597.000, 520.000], ["M9", 645.000, 40.000], ["M9", 639.000, 40.000],
    ["M9", 633.000, 40.000], ["M9", 645.000, 80.000], ["M9", 639.000, 80.000], ["M9", 633.000, 80.000], ["M9", 645.000, 120.000],
    ["M9", 639.000, 120.000], ["M9", 633.000, 120.000], ["M9", 645.000, 160.000], ["M9", 639.000, 160.000], ["M9", 633.000, 160.000],
    ["M9", 645.000, 200.000], ["M9", 639.000, 200.000], ["M9", 633.000, 200.000], ["M9", 645.000, 240.000], ["M9", 639.000, 240.000],
    ["M9", 633.000, 240.000], ["M9", 645.000, 280.000], ["M9", 639.000, 280.000], ["M9", 633.000, 280.000], ["M9", 645.000, 320.000],
    ["M9", 639.000, 320.000], ["M9", 633.000, 320.000], ["M9", 645.000, 360.000], ["M9", 639.000, 360.000], ["M9", 633.000, 360.000],
    ["M9", 645.000, 400.000], ["M9", 639.000, 400.000], ["M9", 633.000, 400.000], ["M9", 645.000, 440.000], ["M9", 639.000, 440.000],
    ["M9", 633.000, 440.000], ["M9", 645.000, 480.000], ["M9", 639.000, 480.000], ["M9", 633.000, 480.000], ["M9", 645.000, 520.000],
    ["M9", 639.000, 520.000], ["M9", 633.000, 520.000], ["M9", 687.000, 40.000], ["M9", 681.000, 40.000], ["M9", 675.000, 40.000],
    ["M9", 687.000, 80.000], ["M9", 681.000, 80.000], ["M9", 675.000, 80.000], ["M9", 687.000, 120.000], ["M9", 681.000, 120.000],
    ["M9", 675.000, 120.000], ["M9", 687.000, 160.000], ["M9", 681.000, 160.000], ["M9", 675.000, 160.000], ["M9", 687.000, 200.000],
    ["M9", 681.000, 200.000], ["M9", 675.000, 200.000], ["M9", 687.000, 240.000], ["M9", 681.000, 240.000], ["M9", 675.000, 240.000],
    ["M9", 687.000, 280.000], ["M9", 681.000, 280.000], ["M9", 675.000, 280.000], ["M9", 687.000, 320.000], ["M9", 681.000, 320.000],
    ["M9", 675.000, 320.000], ["M9", 687.000, 360.000], ["M9", 681.000, 360.000], ["M9", 675.000, 360.000], ["M9", 687.000, 400.000],
    ["M9", 681.000, 400.000], ["M9", 675.000, 400.000], ["M9", 687.000, 440.000], ["M9", 681.000, 440.000], ["M9", 675.000, 440.000],
    ["M9", 687.000, 480.000], ["M9", 681.000, 480.000], ["M9", 675.000, 480.000], ["M9", 687.000, 520.000], ["M9", 681.000, 520.000],
    ["M9", 675.000, 520.000], ["M9", 723.000, 40.000], ["M9", 717.000, 40.000], ["M9", 723.000, 80.000], ["M9", 717.000, 80.000],
    ["M9", 723.000, 120.000], ["M9", 717.000, 120.000], ["M9", 723.000, 160.000], ["M9", 717.000, 160.000], ["M9", 723.000, 200.000],
    ["M9", 717.000, 200.000], ["M9", 723.000, 240.000], ["M9", 717.000, 240.000], ["M9", 723.000, 280.000], ["M9", 717.000, 280.000],
    ["M9", 723.000, 320.000], ["M9", 717.000, 320.000], ["M9", 723.000, 360.000], ["M9", 717.000, 360.000], ["M9", 723.000, 400.000],
    ["M9", 717.000, 400.000], ["M9", 723.000, 440.000], ["M9", 717.000, 440.000], ["M9", 723.000, 480.000], ["M9", 717.000, 480.000],
    ["M9", 723.000, 520.000], ["M9", 717.000, 520.000], ["M9", 765.000, 40.000], ["M9", 759.000, 40.000], ["M9", 753.000, 40.000],
    ["M9", 765.000, 80.000], ["M9", 759.000, 80.000], ["M9", 753.000, 80.000], ["M9", 765.000, 120.000], ["M9", 759.000, 120.000],
    ["M9", 753.000, 120.000], ["M9", 765.000, 160.000], ["M9", 759.000, 160.000], ["M9", 753.000, 160.000], ["M9", 765.000, 200.000],
    ["M9", 759.000, 200.000], ["M9", 753.000, 200.000], ["M9", 765.000, 240.000], ["M9", 759.000, 240.000], ["M9", 753.000, 240.000],
    ["M9", 765.000, 280.000], ["M9", 759.000, 280.000], ["M9", 753.000, 280.000], ["M9", 765.000, 320.000], ["M9", 759.000, 320.000],
    ["M9", 753.000, 320.000], ["M9", 765.000, 360.000], ["M9", 759.000, 360.000], ["M9", 753.000, 360.000], ["M9", 765.000, 400.000],
    ["M9", 759.000, 400.000], ["M9", 753.000, 400.000], ["M9", 765.000, 440.000], ["M9", 759.000, 440.000], ["M9", 753.000, 440.000],
    ["M9", 765.000, 480.000], ["M9", 759.000, 480.000], ["M9", 753.000, 480.000], ["M9", 765.000, 520.000], ["M9", 759.000, 520.000],
    ["M9", 753.000, 520.000], ["M9", 807.000, 40.000], ["M9", 801.000, 40.000], ["M9", 795.000, 40.000], ["M9", 807.000, 80.000],
    ["M9", 801.000, 80.000], ["M9", 795.000, 80.000], ["M9", 807.000, 120.000], ["M9", 801.000, 120.000], ["M9", 795.000, 120.000],
    ["M9", 807.000, 160.000], ["M9", 801.000, 160.000], ["M9", 795.000, 160.000], ["M9", 807.000, 200.000], ["M9", 801.000, 200.000],
    ["M9", 795.000, 200.000], ["M9", 807.000, 240.000], ["M9", 801.000, 240.000], ["M9", 795.000, 240.000], ["M9", 807.000, 280.000],
    ["M9", 801.000, 280.000], ["M9", 795.000, 280.000], ["M9", 807.000, 320.000], ["M9", 801.000, 320.000], ["M9", 795.000, 320.000],
    ["M9", 807.000, 360.000], ["M9", 801.000, 360.000], ["M9", 795.000, 360.000], ["M9", 807.000, 400.000], ["M9", 801.000, 400.000],
    ["M9", 795.000, 400.000], ["M9", 807.000, 440.000], ["M9", 801.000, 440.000], ["M9", 795.000, 440.000], ["M9", 807.000, 480.000],
    ["M9", 801.000, 480.000], ["M9", 795.000, 480.000], ["M9", 807.000, 520.000], ["M9", 801.000, 520.000], ["M9", 795.000, 520.000],
    ["M9", 843.000, 40.000], ["M9", 837.000, 40.000], ["M9", 843.000, 80.000], ["M9", 837.000, 80.000], ["M9", 843.000, 120.000],
    ["M9", 837.000, 120.000], ["M9", 843.000, 160.000], ["M9", 837.000, 160.000], ["M9", 843.000, 200.000], ["M9", 837.000, 200.000],
    ["M9", 843.000, 240.000], ["M9", 837.000, 240.000], ["M9", 843.000, 280.000], ["M9", 837.000, 280.000], ["M9", 843.000, 320.000],
    ["M9", 837.000, 320.000], ["M9", 843.000, 360.000], ["M9", 837.000, 360.000], ["M9", 843.000, 400.000], ["M9", 837.000, 400.000],
    ["M9", 843.000, 440.000], ["M9", 837.000, 440.000], ["M9", 843.000, 480.000], ["M9", 837.000, 480.000], ["M9", 843.000, 520.000],
    ["M9", 837.000, 520.000], ["M9", 885.000, 40.000], ["M9", 879.000, 40.000], ["M9", 873.000, 40.000], ["M9", 885.000, 80.000],
    ["M9", 879.000, 80.000], ["M9", 873.000, 80.000], ["M9", 885.000, 120.000], ["M9", 879.000, 120.000], ["M9", 873.000, 120.000],
    ["M9", 885.000, 160.000], ["M9", 879.000, 160.000], ["M9", 873.000, 160.000], ["M9", 885.000, 200.000], ["M9", 879.000, 200.000],
    ["M9", 873.000, 200.000], ["M9", 885.000, 240.000], ["M9", 879.000, 240.000], ["M9", 873.000, 240.000], ["M9", 885.000, 280.000],
    ["M9", 879.000, 280.000], ["M9", 873.000, 280.000], ["M9", 885.000, 320.000], ["M9", 879.000, 320.000], ["M9", 873.000, 320.000],
    ["M9", 885.000, 360.000], ["M9", 879.000, 360.000], ["M9", 873.000, 360.000], ["M9", 885.000, 400.000], ["M9", 879.000, 400.000],
    ["M9", 873.000, 400.000], ["M9", 885.000, 440.000], ["M9", 879.000, 440.000], ["M9", 873.000, 440.000], ["M9", 885.000, 480.000],
    ["M9", 879.000, 480.000], ["M9", 873.000, 480.000], ["M9", 885.000, 520.000], ["M9", 879.000, 520.000], ["M9", 873.000, 520.000],
]
sources.VDDPLL = [["M9", 30.184, 521.504]]
sources.VSSPLL = [["M9", 27.184, 518.504]]
