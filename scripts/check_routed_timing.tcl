# Routed top timing check

source flow/lib/common.tcl
source scripts/pending.tcl
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
file mkdir [file dirname $out]

# Fail on a missing input rather than time a part of the design
foreach name {CHECK_DEF CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "routed timing: FAILED, $name is not set or missing"
        exit 1
    }
}

# Read the routed top at one corner, with the slices and the PLL as their timing views of that corner
read_libraries $corner
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
puts "routed timing: $::env(CHECK_DEF) with $::env(CHECK_SPEF) at $corner"

# Read the mode's sign-off constraints with the tree propagated, ports included
set ::clock_tree_built 1
read_sdc constraints/zc_top.$mode.sdc
set_propagated_clock [all_clocks]

# Find the worst endpoint and count the failing ones on one side (max or min). A search frees the paths
# of the one before, so each path is read at once.
proc worst_end {side} {
    set slack ""
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
        if {$slack eq "" || [get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$slack eq ""} {
        return ""
    }
    set failing {}
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        lappend failing [get_full_name [get_property $path endpoint]]
    }
    list $slack $endpoint [llength [lsort -unique $failing]] [sta::total_negative_slack -$side] [sta::worst_slack -$side]
}

# Write the worst paths of both sides
set report [open $out w]
puts $report "Routed top, mode $mode, corner $corner, every endpoint and port"
puts $report "$::env(CHECK_DEF) with $::env(CHECK_SPEF)"
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out

# Setup counts at the slow corner, hold at every corner, each by its worst slack and its total
set key zc_top_routed_${mode}_$corner
foreach {side check} {max setup min hold} {
    set found [worst_end $side]
    if {$found eq ""} {
        puts "routed timing: FAILED, no timed $check path in mode $mode at $corner"
        incr failures
        continue
    }
    lassign $found slack endpoint count total worst
    if {abs($worst - $slack) > 0.05} {
        puts [format "routed timing: FAILED, the worst %s path (%.1f ps) is not the timer's WNS (%.1f ps)" $check $slack $worst]
        incr failures
        continue
    }
    set detail [format "WNS %.1f ps at %s, %d endpoints below 0, TNS %.1f ps" $slack $endpoint $count $total]
    if {$check eq "hold" || $corner eq "SS"} {
        judge_figure "routed timing" "$mode $check at $corner" ${key}_$check $slack >= 0 $detail
        # Judge the total too, so that a port group behind the worst one cannot get worse unseen
        judge_figure "routed timing" "$mode $check TNS at $corner" ${key}_${check}_tns $total >= 0 \
            [format "TNS %.1f ps over %d endpoints" $total $count]
    } else {
        puts "routed timing: $mode $check at $corner, not judged ($detail)"
    }
}
puts "routed timing: report in $out"
exit [expr {$failures ? 1 : 0}]
