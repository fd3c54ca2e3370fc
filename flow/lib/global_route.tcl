# Global route stage

source flow/lib/common.tcl
source flow/$level/clock.tcl
source flow/lib/ports.tcl
read_corners $clock(corners)
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route on the gcell grid
set_routing_layers -signal $route(layers) -clock $clock(layers)
set_global_routing_layer_adjustment $route(layers) $route(adjustment)
global_route -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
set bare_before [bare_ports]
repair_design
allow_slvt
unset_dont_use [get_lib_cells $clock(hold_cells)]
repair_timing -setup -setup_margin $route(setup_margin) -max_utilization $repair(max_utilization)
# A level that repairs hold on extracted wires leaves it to the ECO stage (route(hold_stage))
if {![info exists route(hold_stage)] || $route(hold_stage) ne "eco"} {
    repair_timing -hold -hold_margin $clock(hold_margin) -max_utilization $repair(max_utilization)
}
restore_port_buffers $bare_before $repair(port_buffer)
limit_slvt $layout(slvt_cap)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# Add diodes where the kit has a cell for them
if {$route(diode) ne ""} {
    repair_antennas $route(diode)
    detailed_placement
}

save_stage global_route
report_stage global_route

# Worst paths and hold at the end of global routing
set file $build/reports/global_route_paths.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts "flow: paths in $file"
