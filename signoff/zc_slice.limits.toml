# Tekapo-ZC slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 4.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "encode_cycles_per_tile"
value = "bench_encode_cycles / bench_encode_tiles"
max = 6.0

[[goal]]
figure = "decode_cycles_per_tile"
value = "bench_decode_cycles / bench_decode_tiles"
max = 6.0

[[goal]]
figure = "bench_fill_latency_cycles"
max = 8

# Outline at RTL freeze: the routed slice's cells, taps and six SRAMs fill
# 66% of this area (near-square, about 195 x 195 um at most)
[[goal]]
figure = "die_area_um2"
max = 38100
