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

# Partner clocks before the tree
# Until the tree is built the core clock is one unbuffered net, whose delay at the outputs means nothing.
# The outputs stay generated clocks until then, and so clock sources without a check.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    foreach side {north south west east} {
        create_generated_clock -name clk_out_$side -source [get_pins u_pll/clk_out] -divide_by 1 \
            [get_ports clk_out_$side]
        set_clock_uncertainty -setup 25 [get_clocks clk_out_$side]
        set_clock_uncertainty -hold 8 [get_clocks clk_out_$side]
    }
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

# Partner clocks after the tree
# Each output carries the core clock as data and must leave within 50 ps of the clock at the slice clock
# pin beside it, so that a partner with a slice's insertion clocks its registers with the port registers.
# Setup is taken on the next edge and hold on the same one, and each output edge is compared with the
# same edge at the slice pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # Drop generated clocks left by a read before the tree in the same session, because on the ports
    # they would keep the outputs from being timed
    foreach clock [all_clocks] {
        if {[string match clk_out_* [get_name $clock]]} {
            delete_generated_clock $clock
        }
    }
    foreach {side slice} {north 1 south 5 west 0 east 3} {
        # Flat timing links the slice as its netlist, where the clock pin is a module's pin, which cannot
        # be a reference pin. The input of the slice's first clock buffer stands for it there.
        set slice_clock [get_pins u_slice_$slice/clk]
        if {[get_property $slice_clock is_hierarchical]} {
            set slice_clock [get_pins -of_objects [get_nets u_slice_$slice/clk] -filter "direction == input"]
        }
        set beside [list -clock core_clk -reference_pin $slice_clock]
        set_output_delay {*}$beside -rise -max 659 [get_ports clk_out_$side]
        set_output_delay {*}$beside -rise -min 50 [get_ports clk_out_$side]
        set_output_delay {*}$beside -fall -clock_fall -max 659 -add_delay [get_ports clk_out_$side]
        set_output_delay {*}$beside -fall -clock_fall -min 50 -add_delay [get_ports clk_out_$side]
    }
}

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
# rst_n and the PLL's lock reach only the first stage of u_core_reset_sync, ref_rst_n only that of
# u_ref_reset_sync, and the lock also u_pll_ctrl/u_lock_sync. A late arrival there costs one edge of
# latency and nothing else, so these paths have no timing requirement. They keep a bound of one core
# period, so that no asynchronous input is left unconstrained, and have no hold check.
# Why no hold check is needed: with scan_mode at 0 the scan inputs of the reset bypass muxes are blocked,
# so every path from these starts ends at one of the three first stages (u_sync/meta, u_lock_sync/meta),
# and each first stage drives only its own second stage. The starts have no clock, so a hold miss only
# makes a first stage take the change one edge earlier, which a slightly earlier change would also do,
# and the second stage gives a metastable first stage a cycle to settle. No other register samples
# these inputs, so no two loads can take one change on different edges.
set async_starts [list [get_ports rst_n] [get_ports ref_rst_n] [get_pins u_pll/lock]]
set_max_delay 709 -ignore_clock_latency -from $async_starts
set_false_path -hold -from $async_starts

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

# Switch reset
# One register resets every switch register and gates its readies along the whole spine, which it cannot
# cross in one cycle. Each load may therefore take a change of the reset on either of two edges. That is
# safe because the reset stays low for far more than two cycles, and because no slice request and no L2
# response reach the switch in the two cycles after it rises, which the top bench asserts. Hold stays on
# the launching edge.
set_multicycle_path -setup 2 -from [get_cells {g_reset_branch[8].stage_2*}]
set_multicycle_path -hold 1 -from [get_cells {g_reset_branch[8].stage_2*}]
