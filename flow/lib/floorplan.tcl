# Floorplan stage

source flow/lib/common.tcl

# Load the netlist
read_libraries
read_verilog $build/synth/$design(top).v
link_design $design(top)
read_constraints

source flow/$level/floorplan.tcl

save_stage floorplan
report_stage floorplan
