# Global placement stage

source flow/lib/common.tcl
load_stage scan_swap

global_placement -timing_driven -density $place(density)

save_stage global_place
report_stage global_place
