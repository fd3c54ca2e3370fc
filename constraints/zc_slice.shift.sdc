# Slice scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift enable held high
# scan_en selects the scan input of every flop and opens the clock gates, so the shift mode holds it at 1.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports
set functional_inputs [get_ports {rst_n slice_id interleave rop_* sw_*} -filter "direction == input"]
set functional_outputs [get_ports {rop_* sw_*} -filter "direction == output"]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
