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

# Earliest input arrivals, from the top's budget (requirement 7)
# The top's registers take the core clock ahead of the slices' registers at FF, so the top's data can
# reach a slice pin ahead of the slice's mean register clock: the switch's registers reach the switch
# inputs up to 39 ps ahead of it and the reset branches reach rst_n 9 ps ahead (make budgets-routed-top),
# and a ROP input, with only its port buffer between the top's port and the slice's pin, reaches the pin
# 50 to 70 ps ahead. Each input's hold is checked from these arrivals, so that the slice's own hold
# repair pads the short branches behind a pin, and the hold requirement that the slice's timing view
# gives the top stays small enough for the top to meet without delay cells at the pin, which an input's
# longest branch would pay in setup at SS. The ROP and switch inputs are held to 20 ps: 40 ps in the
# layout stages (below) is as far as the slice's setup allows, since beyond it the hold repair pads the
# trunk of rop_fill_ready and its fill staging registers miss setup. The interleave setting is a
# four-cycle path at the top, slice_id is tied there and scan_in is bounded there to 2 ns, so their
# earliest arrival is the mean.
#
# The layout stages check each input's hold from further ahead (constraints/zc_slice.layout.sdc): the
# ROP and switch inputs from 20 ps further, the others from 10 ps. The layout's timer takes the reference
# register nearest the mean of the corners that a session reads, SS and FF together, and sign-off the
# register nearest each corner's own mean; on the slice layouts of run rt33 sign-off's reference at FF
# came up to 14 ps earlier, and inputs that the layout met with 3.0 ps and more to spare missed hold in
# sign-off by up to 4.7 ps. scan_en is held at 0 and keeps its arrival.
set hold_margin     [expr {[info exists ::layout_hold_margin] ? $::layout_hold_margin : 0}]
set bus_hold_margin [expr {[info exists ::layout_bus_hold_margin] ? $::layout_bus_hold_margin : 0}]
set rop_earliest    [expr {-20 - $bus_hold_margin}]
set switch_earliest [expr {-20 - $bus_hold_margin}]
set reset_earliest  [expr {-10 - $hold_margin}]
set mean_earliest   [expr {-$hold_margin}]

# ROP interface
set rop_inputs [get_ports {rop_ev_valid rop_ev_data rop_ev_tile rop_ev_cfg rop_ev_last
    rop_fill_req_valid rop_fill_req_tile rop_fill_req_kind rop_fill_req_tag rop_fill_ready}]
set rop_outputs [get_ports {rop_ev_ready rop_fill_req_ready
    rop_fill_valid rop_fill_data rop_fill_kind rop_fill_tag rop_fill_last}]
set_input_delay {*}$outside -max 310 $rop_inputs
set_input_delay {*}$outside -min $rop_earliest $rop_inputs
set_output_delay {*}$outside -max 310 $rop_outputs
set_output_delay {*}$outside -min 0 $rop_outputs

# Switch interface
set switch_inputs [get_ports {sw_wr_ready sw_wr_done sw_rd_ready
    sw_rsp_valid sw_rsp_data sw_rsp_tag sw_rsp_last}]
set switch_outputs [get_ports {sw_wr_valid sw_wr_data sw_wr_addr sw_wr_last
    sw_rd_valid sw_rd_addr sw_rd_tag sw_rsp_ready}]
set_input_delay {*}$outside -max 370 $switch_inputs
set_input_delay {*}$outside -min $switch_earliest $switch_inputs
set_output_delay {*}$outside -max 340 $switch_outputs
set_output_delay {*}$outside -min 0 $switch_outputs

# Reset and slice number
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min $reset_earliest [get_ports rst_n]
set_input_delay {*}$outside -max 150 [get_ports slice_id*]
set_input_delay {*}$outside -min $mean_earliest [get_ports slice_id*]

# Interleave setting, static out of reset
set static_inputs [get_ports interleave]
set_input_delay {*}$outside -max 370 $static_inputs
set_input_delay {*}$outside -min $mean_earliest $static_inputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 370 $scan_inputs
set_input_delay {*}$outside -min $mean_earliest [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 340 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
