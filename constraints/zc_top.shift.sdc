# Top scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Reference clock, which still reaches the PLL
create_clock -name ref_clk -period 10000 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 25 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Partner clocks before the tree, which carry the scan clock in this mode
# They stay clock sources without a check until the tree gives the outputs a meaningful delay.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    foreach side {north south west east} {
        create_generated_clock -name clk_out_$side -source [get_ports scan_clk] -divide_by 1 \
            [get_ports clk_out_$side]
        set_clock_uncertainty -setup 25 [get_clocks clk_out_$side]
        set_clock_uncertainty -hold 8 [get_clocks clk_out_$side]
    }
}

# Scan mode and shift enable held high
# scan_mode gives both clock muxes the scan clock and the resets straight from their pins, and scan_en
# selects the scan inputs and opens the clock gates, so the shift mode holds both at 1.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# Partner clocks after the tree
# As in the functional mode, each output must leave within 50 ps of the clock at the slice clock pin
# beside it, with setup on the next edge and hold on the same one.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # Drop generated clocks left by a read before the tree in the same session, because on the ports
    # they would keep the outputs from being timed
    foreach clock [all_clocks] {
        if {[string match clk_out_* [get_name $clock]]} {
            delete_generated_clock $clock
        }
    }
    foreach {side slice} {north 1 south 5 west 0 east 3} {
        # As in the functional mode, flat timing takes the slice's first clock buffer for its clock pin.
        set slice_clock [get_pins u_slice_$slice/clk]
        if {[get_property $slice_clock is_hierarchical]} {
            set slice_clock [get_pins -of_objects [get_nets u_slice_$slice/clk] -filter "direction == input"]
        }
        set beside [list -clock scan_clk -reference_pin $slice_clock]
        set_output_delay {*}$beside -rise -max 9950 [get_ports clk_out_$side]
        set_output_delay {*}$beside -rise -min 50 [get_ports clk_out_$side]
        set_output_delay {*}$beside -fall -clock_fall -max 9950 -add_delay [get_ports clk_out_$side]
        set_output_delay {*}$beside -fall -clock_fall -min 50 -add_delay [get_ports clk_out_$side]
    }
}

# Scan ports
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {rop* l2p* pll_ctrl_*} -filter "direction == input"]
set functional_outputs [get_ports {rop* l2p* pll_ctrl_* rst_out_n} -filter "direction == output"]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Asynchronous resets and lock
# The resets come straight from their pins and the tester holds them while it shifts, and the lock
# only reaches the first stages of two synchronizers, so their paths are bounded and have no hold check.
# Why no hold check is needed: here the resets reach the D pins of registers in both domains, clock
# gate enables and outputs, and the lock the D pins of the two first stages. scan_en holds every scan
# flop's SE at 1, so none of them loads D (the scan flush's trace checks that every SE comes from
# scan_en), and it holds every clock gate open. The resets do not change while the tester shifts, so
# the outputs they reach have nothing to hold either.
set async_starts [list [get_ports rst_n] [get_ports ref_rst_n] [get_pins u_pll/lock]]
set_max_delay 2000 -ignore_clock_latency -from $async_starts
set_false_path -hold -from $async_starts

# Asynchronous resets at the outputs
# The gated readies and rst_out_n carry the partner's share on top of the 2 ns inside the top.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {rst_out_n l2p*_rsp_ready}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ref_rst_n] -to [get_ports pll_ctrl_ready]

# Control word into the PLL
# The control-word registers shift on scan_clk while the PLL samples its control pins on ref_clk. The
# PLL's output is not used in this mode, so the crossing is only bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ref_clk]

# Interleave setting into the core domain
# u_cfg.interleave (reference domain) feeds the first stages of u_pll_ctrl.u_interleave_sync (core
# domain) at their D pins. Both domains run on scan_clk in this mode, through two branches of the tree
# that the layout balances at their mean arrival, and scan_en at 1 holds the SE pin of every scan flop
# at 1: with SE at 1 the SDFH cell's next state is SI alone, so those first stages read nothing at D.
# The scan flush's trace checks on each routed netlist that every SE pin comes from scan_en without
# inversion. The path to those D pins therefore has no hold check in this mode; its setup stays timed.
set_false_path -hold -from [get_cells {u_cfg.interleave[*}] -to [get_pins {u_pll_ctrl.u_interleave_sync.meta[*/D}]
