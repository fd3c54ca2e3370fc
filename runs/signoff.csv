name,figure,value
zc_slice,bench_decode_cycles,672
zc_slice,bench_decode_tiles,112
zc_slice,bench_encode_cycles,672
zc_slice,bench_encode_tiles,112
zc_slice,bench_fill_latency_cycles,7
zc_slice,cell_area_um2,16061.6
zc_slice,core_area_um2,35435.8
zc_slice,decode_cycles_per_tile,6
zc_slice,die_area_um2,37080.9
zc_slice,encode_cycles_per_tile,6
zc_slice,excepted_endpoints,0
zc_slice,exceptions,2
zc_slice,hold_slack_ns,0.007801
zc_slice,period_ns,0.709
zc_slice,power_mw,86.9521
zc_slice,setup_slack_ns,0.021041
zc_slice,synth_cells,84306
zc_slice,timed_endpoints,104222
zc_slice,wire_length_um,1.03354e+06
zc_top,bench_decode_cycles,192
zc_top,bench_decode_tiles,32
zc_top,bench_encode_cycles,192
zc_top,bench_encode_tiles,32
zc_top,bench_sector_latency_cycles,5
zc_top,cell_area_um2,22665.5
zc_top,core_area_um2,486737
zc_top,decode_cycles_per_tile,6
zc_top,die_area_um2,486813
zc_top,encode_cycles_per_tile,6
zc_top,hold_slack_ns,-0.026292
zc_top,period_ns,10
zc_top,power_mw,730.86
zc_top,setup_slack_ns,-0.074144
zc_top,synth_cells,76609
zc_top,wire_length_um,3.01951e+06
