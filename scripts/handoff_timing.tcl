# Timing read-back of a hand-off level

set level $::env(FLOW_LEVEL)
set handoff $::env(HANDOFF_DIR)
set check_corner $::env(HANDOFF_CORNER)
set check_mode $::env(HANDOFF_MODE)
set dir $handoff/$level
set run "$level $check_corner $check_mode"
source flow/lib/platform.tcl
source flow/$level/setup.tcl

# Take the top's macros from the hand-off too
set views(lef,zc_pll) $handoff/zc_pll/zc_pll.lef
foreach corner {SS TT FF} {
    set views(lib,zc_pll,$corner) $handoff/zc_pll/zc_pll_[string tolower $corner].lib
}

# Read the views and link the netlist
read_lef $platform(tech_lef)
foreach vt $layout(vts) {
    read_lef $platform(lef,$vt)
}
foreach macro $design(macros) {
    read_lef [platform_macro_lef $macro]
}
foreach vt $layout(vts) {
    foreach lib [platform_libs $check_corner $vt] {
        read_liberty $lib
    }
}
foreach macro $design(macros) {
    read_liberty [platform_macro_lib $macro $check_corner]
}
read_verilog $dir/$level.v
link_design $level

# Fail on a cell that has no timing view
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
set untimed {}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend untimed $master
    }
}
puts "handoff: $run: [llength [[ord::get_db_block] getInsts]] instances of [dict size $masters] cells linked"
if {[llength $untimed]} {
    puts "handoff: $run: FAIL, cells without Liberty: [join $untimed {, }]"
    exit 1
}

# Read the mode's constraints and the corner's parasitics
set ::clock_tree_built 1
read_sdc $dir/$level.$check_mode.sdc
set_propagated_clock [all_clocks]
read_spef $dir/${level}_$check_corner.spef

# Fail on loaded nets that the parasitics leave out. Outputs that drive nothing have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> count names partial partial_names]} {
    puts "handoff: $run: FAIL, no annotation report"
    puts $annotation
    exit 1
}
set missing {}
set unloaded 0
foreach name [concat $names $partial_names] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net {}
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    }
    set loads {}
    if {![llength $pin]} {
        set loads $name
    } elseif {[llength $net]} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {[llength $missing]} {
    puts "handoff: $run: FAIL, loaded nets without parasitics at [join [lrange $missing 0 9] {, }]\
        ([llength $missing] drivers)"
    exit 1
}
puts "handoff: $run: parasitics on every loaded net, [expr {$count + $partial}] drivers without\
    them, all $unloaded driving nothing"

# Report the worst paths
set file $dir/reports/timing_${check_corner}_$check_mode.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
puts [format "handoff: %s: setup WNS %.1f ps, hold WNS %.1f ps, setup TNS %.1f ps (%s)" $run \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max] $file]
