# Detailed placement stage

source flow/lib/common.tcl
load_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place

# Write the netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells [list $platform(tap)] $build/place.v
puts "flow: netlist in $build/place.v"

# Worst paths, hold and the figures of the run
set file $build/reports/place_paths.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts "flow: paths in $file"
