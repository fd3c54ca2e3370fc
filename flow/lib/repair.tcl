# Placement repair stage

source flow/lib/common.tcl
load_stage scan_stitch
estimate_parasitics -placement

# Buffer the ports, then mend slew, load and fanout
buffer_ports -buffer_cell $repair(port_buffer)
repair_design
repair_tie_fanout -separation 2 [join $platform(tie_low) /]
repair_tie_fanout -separation 2 [join $platform(tie_high) /]

# Mend setup with ideal clocks, first in LVT and RVT, then with SLVT under its cap
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
allow_slvt
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
limit_slvt $layout(slvt_cap)

save_stage repair
report_stage repair
