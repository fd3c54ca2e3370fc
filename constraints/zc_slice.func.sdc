# Slice functional mode

# Core clock
create_clock -name core_clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift enable held low
# scan_en selects the scan input of every flop and opens the clock gates, so the functional mode holds it at 0.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

# ROP interface
set rop_inputs [get_ports {rop_ev_valid rop_ev_data rop_ev_tile rop_ev_cfg rop_ev_last
    rop_fill_req_valid rop_fill_req_tile rop_fill_req_kind rop_fill_req_tag rop_fill_ready}]
set rop_outputs [get_ports {rop_ev_ready rop_fill_req_ready
    rop_fill_valid rop_fill_data rop_fill_kind rop_fill_tag rop_fill_last}]
set_input_delay {*}$outside -max 310 $rop_inputs
set_input_delay {*}$outside -min 0 $rop_inputs
set_output_delay {*}$outside -max 310 $rop_outputs
set_output_delay {*}$outside -min 0 $rop_outputs

# Switch interface
set switch_inputs [get_ports {sw_wr_ready sw_wr_done sw_rd_ready
    sw_rsp_valid sw_rsp_data sw_rsp_tag sw_rsp_last}]
set switch_outputs [get_ports {sw_wr_valid sw_wr_data sw_wr_addr sw_wr_last
    sw_rd_valid sw_rd_addr sw_rd_tag sw_rsp_ready}]
set_input_delay {*}$outside -max 370 $switch_inputs
set_input_delay {*}$outside -min 0 $switch_inputs
set_output_delay {*}$outside -max 340 $switch_outputs
set_output_delay {*}$outside -min 0 $switch_outputs

# Reset and slice number
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 150 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# Interleave setting, static out of reset
set static_inputs [get_ports interleave]
set_input_delay {*}$outside -max 370 $static_inputs
set_input_delay {*}$outside -min 0 $static_inputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 370 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 340 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
