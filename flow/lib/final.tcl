# Final stage

source flow/lib/common.tcl
source flow/$level/clock.tcl
read_corners $clock(corners)
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Save the layout before extraction, which drops the router's patches
save_stage final

# Write the netlist without taps, fillers and decaps, which have no function
set physical [list $platform(tap)]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $route(fill_cells) {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final.v
puts "flow: netlist in $build/final.v"

# Extract the routed wires and time them at both corners
extract_parasitics -ext_model_file $platform(rcx)
write_spef $build/final.spef
read_spef $build/final.spef
puts "flow: parasitics in $build/final.spef"

report_stage final
set file $build/reports/final_paths.rpt
report_clock_skew -digits 1 > $file
foreach corner $clock(corners) {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts "flow: paths in $file"
