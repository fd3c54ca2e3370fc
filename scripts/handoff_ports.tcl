# Port timing of the top, routed or as its model

set handoff $::env(HANDOFF_DIR)
set check_corner $::env(HANDOFF_CORNER)
set check_side $::env(HANDOFF_SIDE)
set out $::env(HANDOFF_OUT)
set dir $handoff/zc_top
source flow/lib/platform.tcl
source flow/zc_top/setup.tcl

# Sampled ports: ROP and L2 inputs and outputs of several slices and ports, the partner reset and the
# partner clocks
set samples {
    rop0_ev_valid in       rop0_ev_data[0] in       rop5_ev_data[255] in    rop3_fill_req_valid in
    rop7_fill_ready in     rop0_ev_ready out        rop2_fill_data[17] out  rop6_fill_valid out
    l2p0_rsp_data[0] in    l2p3_wr_ready in         l2p7_rd_ready in        l2p0_wr_data[0] out
    l2p4_rd_addr[3] out    l2p7_rsp_ready out       rst_out_n out
    clk_out_north out      clk_out_south out        clk_out_west out        clk_out_east out
}

# Keep the functional constraints' clocks, exceptions, variation and loads, without the port drivers and
# the port budgets, which the samples get in their place
set input [open $dir/zc_top.func.sdc]
set text [read $input]
close $input
set kept {}
foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {set_driving_cell set_input_delay set_output_delay}} {
        lappend kept $line
    }
}
if {![regexp {create_clock -name core_clk -period (\S+)} $text -> period]} {
    error "handoff: no core_clk in $dir/zc_top.func.sdc"
}

if {$check_side eq "routed"} {
    # Read the routed top with its netlist and parasitics
    set views(lef,zc_pll) $handoff/zc_pll/zc_pll.lef
    set views(lib,zc_pll,$check_corner) $handoff/zc_pll/zc_pll_[string tolower $check_corner].lib
    read_lef $platform(tech_lef)
    foreach vt $layout(vts) {
        read_lef $platform(lef,$vt)
        foreach lib [platform_libs $check_corner $vt] {
            read_liberty $lib
        }
    }
    foreach macro $design(macros) {
        read_lef [platform_macro_lef $macro]
        read_liberty [platform_macro_lib $macro $check_corner]
    }
    read_verilog $dir/zc_top.v
    link_design zc_top
    set sdc $dir/reports/ports_routed_$check_corner.sdc
    set output [open $sdc w]
    puts $output [join $kept \n]
    close $output
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $dir/zc_top_$check_corner.spef
} else {
    # Read the model in a wrapper, with the clock on its internal pin. Only the variation and the loads
    # of the constraints apply, because the model has no inner pins to name.
    read_liberty $dir/zc_top_$check_corner.lib
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design zc_top_model
    create_clock -name core_clk -period $period [get_pins u_top/core_clk]
    foreach line $kept {
        if {[regexp {^\s*(set_timing_derate|set_load) } $line]} {
            eval $line
        }
    }
    set_propagated_clock [all_clocks]
}

# Time each sample from a budget of zero on the core clock, without uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach {port direction} $samples {
    if {$direction eq "in"} {
        set_input_delay 0 -clock core_clk [get_ports $port]
    } else {
        set_output_delay 0 -clock core_clk [get_ports $port]
    }
}

# Write setup and hold of each input and the latest and earliest arrival at each output
set output [open $out w]
foreach {port direction} $samples {
    set late [get_property [get_ports $port] slack_max]
    set early [get_property [get_ports $port] slack_min]
    if {$direction eq "in"} {
        puts $output [format "%s setup %.2f" $port [expr {$period - $late}]]
        puts $output [format "%s hold %.2f" $port [expr {-$early}]]
    } else {
        puts $output [format "%s latest %.2f" $port [expr {$period - $late}]]
        puts $output [format "%s earliest %.2f" $port $early]
    }
}
close $output
puts "handoff: zc_top $check_corner $check_side: [expr {[llength $samples] / 2}] ports timed into $out"
