# Clock insertion and skew check

source flow/lib/common.tcl
# The sign-off constraints, without the layout margins
if {[info exists layout(signoff_sdc)]} {
    set layout(sdc) $layout(signoff_sdc)
}
source flow/$level/clock.tcl
set report_file $build/reports/clock_insertion.rpt
source scripts/pending.tcl

# Read the layout at the slow corner with the tree propagated
read_libraries SS
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock(wire_layer)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set wires "extracted ($::env(CHECK_SPEF))"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# Latency of every register clock pin, midway between early and late, as sign-off takes it. Clock
# gates and macros are no registers here.
lassign [::clock_arrival::measure core_clk] name pins means

# Count from the root of the tree, so that the driving cell that the constraints put on the clock
# port is left out
set port_time 1.0
foreach root [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$root vertices] 0] rise] $name]
    set port_time [expr {min($port_time, [lindex [dict values $arrival] 0])}]
}
set latencies {}
dict for {pin corners} $pins {
    lappend latencies [expr {1e12 * ([lindex [dict values $corners] 0] - $port_time)}]
}
set count [llength $latencies]
set least [tcl::mathfunc::min {*}$latencies]
set most [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]

# Write the figures and the timer's skew
set report [open $report_file w]
puts $report "Clock insertion of $name at SS, clock pin to register clock pins, wires $wires"
puts $report [format "registers %d" $count]
puts $report [format "arrival at the root %.1f ps" [expr {1e12 * $port_time}]]
puts $report [format "insertion min %.1f ps, max %.1f ps, mean %.1f ps" $least $most $mean]
puts $report [format "spread %.1f ps" [expr {$most - $least}]]
close $report
report_clock_skew -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
puts "clock check: figures in $report_file"

judge_figure "clock check" latency ${level}_clock_latency $most <= $clock(max_latency) \
    [format "min %.1f, max %.1f, mean %.1f ps over %d registers, budget %s ps" $least $most $mean $count $clock(max_latency)]
judge_figure "clock check" spread ${level}_clock_spread [expr {$most - $least}] <= [expr {2 * $clock(max_skew)}] \
    [format "%.1f ps between the earliest and latest register, limit %s ps" [expr {$most - $least}] [expr {2 * $clock(max_skew)}]]

if {$failures} {
    puts "clock check: $failures FAILED"
    exit 1
}
puts "clock check: passed, $listed listed"
