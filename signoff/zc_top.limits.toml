# Tekapo-ZC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 1.4

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ref_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "rop*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "l2p*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "pll_ctrl_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power]
macro_mw.zc_pll = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "encode_cycles_per_tile"
value = "bench_encode_cycles / bench_encode_tiles"
max = 6.0

[[goal]]
figure = "decode_cycles_per_tile"
value = "bench_decode_cycles / bench_decode_tiles"
max = 6.0

[[goal]]
figure = "bench_sector_latency_cycles"
max = 5

# Outline at RTL freeze: eight slices at their outline limit, channels of
# 10 um, 45 um west and east columns, the 150 um spine and the ROP bands
[[goal]]
figure = "die_area_um2"
max = 497300
