# Flat timing across both levels

source flow/lib/platform.tcl
source flow/zc_top/setup.tcl
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set out     $::env(FLAT_OUT)
set slices  8
source scripts/pending.tcl
array set clock_limit {insertion 650 skew 120}
file mkdir [file dirname $out]

# Fail on a missing input rather than time a part of the design
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        puts "flat timing: FAILED, $name ($::env($name)) is missing"
        exit 1
    }
}

# Read the cells, the SRAMs and the PLL at one corner, since a session with several corners mixes
# their latencies. The slices are read from their routed netlist, not from their views.
read_lef $platform(tech_lef)
foreach vt $layout(vts) {
    read_lef $platform(lef,$vt)
    foreach lib [platform_libs $corner $vt] {
        read_liberty $lib
    }
}
foreach sram {fakeram7_64x256 fakeram_256x64} {
    read_lef $platform(lef_dir)/$sram.lef
    read_liberty $platform(lib_dir)/$sram.lib
}
read_lef views/zc_pll.lef
read_liberty [platform_macro_lib zc_pll $corner]
puts "flat timing: libraries read at $corner"

# Link the top over the slice's routed netlist
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier zc_top
puts "flat timing: [llength [get_cells -hierarchical *]] instances linked"

# Annotate the top's wires and each slice copy's own
read_spef $::env(FLAT_TOP_SPEF)
for {set slice 0} {$slice < $slices} {incr slice} {
    read_spef -path u_slice_$slice $::env(FLAT_SLICE_SPEF)
}
puts "flat timing: parasitics of the top and $slices slice copies read"

# Time the mode with the tree propagated
set ::clock_tree_built 1
read_sdc constraints/zc_top.$mode.sdc
set_propagated_clock [all_clocks]

# Leave the ports to the routed top's check and each level's sign-off. The constraints count port delays
# from the mean arrival at the registers, which here would take in the slices' registers too, so only
# paths between registers and memories are judged.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# Report the worst paths and the figures
set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
set report [open $out w]
puts $report "Flat timing, mode $mode, corner $corner, paths between registers and memories"
puts $report "top $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF)"
puts $report "slice $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF), $slices copies"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup $setup_tns]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold $hold_tns]
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out
report_check_types -max_slew -max_capacitance -violators >> $out
puts [format "flat timing: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps, report in %s" $mode $corner $setup $hold $out]

# Setup counts at the slow corner, hold at every corner
set key zc_flat_${mode}_$corner
if {$corner eq "SS"} {
    judge_figure "flat timing" "$mode setup at $corner" ${key}_setup $setup >= 0 [format "WNS %.1f ps" $setup]
}
judge_figure "flat timing" "$mode hold at $corner" ${key}_hold $hold >= 0 [format "WNS %.1f ps" $hold]

# Judge the core clock's insertion and spread from the PLL output over the registers and memories of
# both levels with the OCV derate that the constraints set: the latest late arrival, and that arrival
# against the earliest early one, less the common-path credit of the two sinks.
if {$mode eq "func"} {
    set pattern {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n}
    with_output_to_variable derated {report_clock_latency -clock core_clk -digits 1}
    if {![regexp $pattern $derated -> early late]} {
        puts "flat timing: FAILED, no derated latency of core_clk in the report"
        exit 1
    }

    # Find the two sinks among the register clock pins
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set pin_late [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {$latest eq "" || $pin_late > $latest_time} {
            set latest $pin
            set latest_time $pin_late
        }
        if {$earliest eq "" || $pin_early < $earliest_time} {
            set earliest $pin
            set earliest_time $pin_early
        }
    }
    if {$latest eq "" || abs($latest_time - $late) > 0.1 || abs($earliest_time - $early) > 0.1} {
        puts "flat timing: FAILED, the register clock pins do not give the report's latency ($early to $late ps)"
        exit 1
    }

    # Trace each sink back to u_pll/clk_out, leaving out the other loads of its own net
    proc clock_path {sink} {
        set net [get_full_name [get_nets -of_objects $sink]]
        set path [dict create]
        foreach pin [get_fanin -to [get_nets -of_objects $sink] -flat] {
            if {$pin ne $sink && [get_property $pin direction] eq "input"
                && [get_full_name [get_nets -of_objects $pin]] eq $net} {
                continue
            }
            dict set path [get_full_name $pin] $pin
        }
        return $path
    }

    # Take the credit at the last pin that both paths share, on the edge that gives the smaller one
    set late_path [clock_path $latest]
    set branch ""
    dict for {name pin} [clock_path $earliest] {
        if {![dict exists $late_path $name]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        if {$branch eq "" || $arrival > $branch_time} {
            set branch $name
            set branch_pin $pin
            set branch_time $arrival
        }
    }
    if {$branch eq ""} {
        puts "flat timing: FAILED, the latest and the earliest sink share no clock pin"
        exit 1
    }
    set credit [expr {min([get_property $branch_pin arrival_max_rise] - [get_property $branch_pin arrival_min_rise],
        [get_property $branch_pin arrival_max_fall] - [get_property $branch_pin arrival_min_fall])}]
    set spread [expr {$late - $early - $credit}]

    # Print the figures without the derate beside them
    unset_timing_derate
    with_output_to_variable text {report_clock_latency -clock core_clk -digits 1}
    if {![regexp $pattern $text -> least most]} {
        puts "flat timing: FAILED, no latency of core_clk in the report"
        exit 1
    }
    set report [open $out a]
    puts $report "Core clock latency with the OCV derate"
    puts $report $derated
    puts $report "Latest sink [get_full_name $latest], earliest sink [get_full_name $earliest]"
    puts $report [format "Last shared pin %s, common-path credit %.1f ps, spread %.1f ps" $branch $credit $spread]
    puts $report "Core clock latency without the OCV derate"
    puts $report $text
    close $report
    puts [format "flat timing: core_clk insertion from u_pll/clk_out at %s with the OCV derate, %.1f to %.1f ps" \
        $corner $early $late]
    puts [format "flat timing: latest sink %s, earliest %s, last shared pin %s, credit %.1f ps, spread %.1f ps" \
        [get_full_name $latest] [get_full_name $earliest] $branch $credit $spread]
    puts [format "flat timing: without the derate, %.1f to %.1f ps (spread %.1f ps)" $least $most [expr {$most - $least}]]
    judge_figure "flat timing" "insertion at $corner" zc_flat_insertion_$corner $late <= $clock_limit(insertion) \
        [format "latest late arrival %.1f ps after u_pll/clk_out, %.1f ps without the derate, limit %s ps" \
        $late $most $clock_limit(insertion)]
    judge_figure "flat timing" "spread at $corner" zc_flat_spread_$corner $spread <= $clock_limit(skew) \
        [format "%.1f ps late against early with %.1f ps of common-path credit, %.1f ps without the derate, limit %s ps" \
        $spread $credit [expr {$most - $least}] $clock_limit(skew)]
}
exit [expr {$failures ? 1 : 0}]
