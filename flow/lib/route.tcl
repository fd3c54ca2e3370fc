# Detailed route stage

source flow/lib/common.tcl
source flow/$level/clock.tcl
read_corners $clock(corners)
read_db $build/global_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route(layers) -clock $clock(layers)

# Fill the rows with decaps and fillers ahead of routing, so that the router sees their rails
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# Route, curing antennas on the way
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -top_routing_layer $route(top_layer) \
    -droute_time_limit $route(time_limit) \
    -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

save_stage route
