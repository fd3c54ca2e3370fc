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

# Leave the ports to each level's sign-off. The constraints count port delays from the mean arrival at
# the registers, which here would take in the slices' registers too, so only paths between registers
# and memories are judged.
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
    judge "flat timing" "$mode setup at $corner" ${key}_setup [expr {$setup >= 0}] [format "WNS %.1f ps" $setup]
}
judge "flat timing" "$mode hold at $corner" ${key}_hold [expr {$hold >= 0}] [format "WNS %.1f ps" $hold]

# Measure the core clock's insertion from the PLL output and its spread over the registers of both
# levels, midway between early and late as sign-off takes it
if {$mode eq "func"} {
    lassign [::clock_arrival::measure core_clk] name pins means
    if {![dict size $pins]} {
        puts "flat timing: FAILED, core_clk reaches no register"
        exit 1
    }
    set groups {top {} slice {}}
    dict for {pin corners} $pins {
        set latency [expr {1e12 * [lindex [dict values $corners] 0]}]
        dict lappend groups [expr {[string match u_slice_* $pin] ? "slice" : "top"}] $latency
        dict lappend groups all $latency
    }
    set report [open $out a]
    foreach group {top slice all} {
        set values [dict get $groups $group]
        if {![llength $values]} {
            puts "flat timing: FAILED, no $group registers on core_clk"
            incr failures
            continue
        }
        set least [tcl::mathfunc::min {*}$values]
        set most [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "core_clk insertion from u_pll/clk_out, %s registers (%d): min %.1f, max %.1f, mean %.1f, spread %.1f ps" \
            $group [llength $values] $least $most $mean [expr {$most - $least}]]
        puts $report $line
        puts "flat timing: $line"
    }
    close $report
    judge "flat timing" "insertion at $corner" zc_flat_insertion_$corner [expr {$most <= $clock_limit(insertion)}] \
        [format "latest register %.1f ps after u_pll/clk_out, limit %s ps" $most $clock_limit(insertion)]
    judge "flat timing" "spread at $corner" zc_flat_spread_$corner [expr {$most - $least <= $clock_limit(skew)}] \
        [format "%.1f ps between the earliest and latest register, limit %s ps" [expr {$most - $least}] $clock_limit(skew)]
}
exit [expr {$failures ? 1 : 0}]
