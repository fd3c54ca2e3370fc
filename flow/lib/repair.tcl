# Placement repair stage

source flow/lib/common.tcl
load_stage scan_stitch
estimate_parasitics -placement

# Buffer the ports, then mend slew, load and fanout
buffer_ports -buffer_cell $repair(port_buffer)
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Mend setup with ideal clocks
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)

save_stage repair
report_stage repair
