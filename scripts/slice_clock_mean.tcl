# Slice clock mean arrival

source flow/lib/common.tcl
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "SS"}]
set out $build/slice_clock_$corner.tcl

# Check the inputs
foreach name {BUDGET_SLICE_DB BUDGET_SLICE_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "slice clock: FAILED, $name is not set or missing"
        exit 1
    }
}

# Read the routed slice at one corner with its extracted wires
read_libraries $corner
read_db $::env(BUDGET_SLICE_DB)
read_spef $::env(BUDGET_SLICE_SPEF)
puts "slice clock: $::env(BUDGET_SLICE_DB) with $::env(BUDGET_SLICE_SPEF)"

# Time the functional constraints as sign-off does, after the tree
set ::clock_tree_built 1
read_sdc constraints/zc_slice.func.sdc
set_propagated_clock [all_clocks]

# Take the mean over the register clock pins, midway between early and late, as the budgets count it
set mean [mean_clock_arrival core_clk]
if {$mean == 0.0} {
    puts "slice clock: FAILED, core_clk has no propagated arrival at any register"
    exit 1
}
puts [format "slice clock: mean arrival at the registers %.1f ps at %s" $mean $corner]

# Write the figure for the top's budget script
set channel [open $out w]
puts $channel [format "set slice_mean_arrival %.2f" $mean]
puts $channel "set slice_mean_source {$::env(BUDGET_SLICE_DB)}"
close $channel
puts "slice clock: written to $out"
