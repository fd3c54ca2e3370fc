name,figure,value
zc_slice,cell_area_um2,16295.9
zc_slice,core_area_um2,35435.8
zc_slice,die_area_um2,37080.9
zc_slice,hold_slack_ns,0.007939
zc_slice,period_ns,0.709
zc_slice,setup_slack_ns,0.019597
zc_slice,synth_cells,84771
