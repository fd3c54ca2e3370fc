# Top functional mode

# Core clock
# core_clk starts at the PLL's output pin and reaches every core register through u_core_clock_mux.
create_clock -name core_clk -period 709 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 25 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Scan mode and shift enable held low
# scan_mode selects the PLL and the reference pin in both clock muxes and the synchronized resets, and
# scan_en selects the scan inputs and opens the clock gates, so the functional mode holds both at 0.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Partner clocks
foreach side {north south west east} {
    create_generated_clock -name clk_out_$side -source [get_pins u_pll/clk_out] -divide_by 1 \
        [get_ports clk_out_$side]
    set_clock_uncertainty -setup 25 [get_clocks clk_out_$side]
    set_clock_uncertainty -hold 8 [get_clocks clk_out_$side]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

# ROP ports
set rop_inputs [get_ports rop* -filter "direction == input"]
set rop_outputs [get_ports rop* -filter "direction == output"]
set_input_delay {*}$core_outside -max 285 $rop_inputs
set_input_delay {*}$core_outside -min 0 $rop_inputs
set_output_delay {*}$core_outside -max 285 $rop_outputs
set_output_delay {*}$core_outside -min 0 $rop_outputs

# L2 ports
set l2_inputs [get_ports l2p* -filter "direction == input"]
set l2_outputs [get_ports l2p* -filter "direction == output"]
set_input_delay {*}$core_outside -max 355 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 355 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# Partner reset
set_output_delay {*}$core_outside -max 355 [get_ports rst_out_n]
set_output_delay {*}$core_outside -min 0 [get_ports rst_out_n]

# Scan ports
set_input_delay {*}$core_outside -max 355 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 355 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Scan data in the functional mode
# With scan_en at 0 the scan inputs feed only the flops' unselected scan pins and no partner reads the
# scan outputs, so their paths across the die are only bounded, to the shift mode's 2 ns. Hold stays
# checked. Chain 0 starts in the reference domain, whose hold the clock crossing below leaves out.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]

# PLL control ports
set ctrl_inputs [get_ports pll_ctrl_* -filter "direction == input"]
set ctrl_outputs [get_ports pll_ctrl_* -filter "direction == output"]
set_input_delay {*}$ref_outside -max 4500 $ctrl_inputs
set_input_delay {*}$ref_outside -min 0 $ctrl_inputs
set_output_delay {*}$ref_outside -max 4500 $ctrl_outputs
set_output_delay {*}$ref_outside -min 0 $ctrl_outputs

# Asynchronous resets and lock
# rst_n and the PLL's lock assert the core resets through the branch gates at any time, and ref_rst_n the
# reference-domain reset. Their paths are bounded to 1 ns, so that every port's ready and valid fall
# within three core cycles, and have no hold check.
set async_starts [list [get_ports rst_n] [get_ports ref_rst_n] [get_pins u_pll/lock]]
set_max_delay 1000 -ignore_clock_latency -from $async_starts
set_false_path -hold -from $async_starts

# Asynchronous resets at the outputs
# The gated readies and rst_out_n carry the partner's share on top of the 1 ns inside the top.
set_max_delay 1355 -ignore_clock_latency -from [list [get_ports rst_n] [get_pins u_pll/lock]] \
    -to [get_ports {rst_out_n l2p*_rsp_ready}]
set_max_delay 5500 -ignore_clock_latency -from [get_ports ref_rst_n] -to [get_ports pll_ctrl_ready]

# Core reset into the reference domain
# The flag is a single bit that u_pll_ctrl/u_core_reset_sync catches, so one core period bounds it.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]

# Interleave setting into the core domain
# u_pll_ctrl/u_interleave_sync catches both bits and the copy loads only a value seen on two edges,
# so one core period bounds the crossing.
set_max_delay 709 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Interleave copy into the slices and the switch
# The copy loads only while the core is held in reset, and no slice sends a sector before its 256-cycle
# size-table sweep after the release, so the value has four cycles to cross the die.
set_multicycle_path -setup 4 -from [get_cells {u_pll_ctrl.interleave[*}]
set_multicycle_path -hold 3 -from [get_cells {u_pll_ctrl.interleave[*}]

# Switch reset release at the readies
# After a core reset no read is outstanding at an L2 port and no slice sends before its size-table sweep
# ends, so the release of the switch's readies has two cycles to reach both ends of the spine.
set switch_readies [list [get_ports l2p*_rsp_ready] [get_pins {u_slice_*/sw_wr_ready u_slice_*/sw_rd_ready}]]
set_multicycle_path -setup 2 -from [get_cells {g_reset_branch[8].stage_2*}] -to $switch_readies
set_multicycle_path -hold 1 -from [get_cells {g_reset_branch[8].stage_2*}] -to $switch_readies
