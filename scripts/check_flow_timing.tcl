# Placement timing and legality check

source flow/lib/common.tcl
# The sign-off constraints, without the layout margins
if {[info exists layout(signoff_sdc)]} {
    set layout(sdc) $layout(signoff_sdc)
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $layout(sdc)}]
source scripts/pending.tcl

# Report one check as it runs; a miss is listed as LEVEL_place_NAME
proc check {name passed detail} {
    judge "timing check" $name $::level\_place_[string map {" " _} $name] $passed $detail
}

# Read the placed layout
read_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "timing check: [llength [$block getInsts]] instances in $::env(CHECK_DEF)"

# Read the constraints as the flow does, keeping what they print
# read_constraints lifts the shift enable's case analysis for hold repair. Each value that it lifts is
# kept, so that the endpoint check below can put it back.
set layout(sdc) $sdc_file
set lifted {}
rename unset_case_analysis flow_unset_case_analysis
proc unset_case_analysis {ports} {
    foreach port $ports {
        lappend ::lifted [list [sta::pin_case_logic_value [sta::get_port_pin $port]] $port]
    }
    flow_unset_case_analysis $ports
}
tee -quiet -variable sdc_log { read_constraints }
rename unset_case_analysis {}
rename flow_unset_case_analysis unset_case_analysis
set unmatched {}
foreach line [split $sdc_log \n] {
    if {[regexp {STA-[0-9]+} $line] && [string match "*not found*" $line]} {
        lappend unmatched [string trim $line]
    }
}
check "constraints" [expr {![llength $unmatched]}] \
    "$sdc_file, objects not found: [llength $unmatched] [lrange $unmatched 0 2]"

# Setup slack at placement
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
judge_figure "timing check" "setup slack" ${level}_place_wns $wns >= 0 [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Endpoints without a timing check, on the constraints as sign-off reads them
# With the shift enable free but given no input delay, every scan enable pin would be listed, so the
# lifted case analysis goes back first.
foreach entry $lifted {
    lassign $entry value port
    if {$value in {0 1}} {
        set_case_analysis $value $port
    }
}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
tee -quiet -variable setup_log { check_setup -verbose -unconstrained_endpoints }
set untimed {}
set bounded {}
set sources {}
foreach line [split $setup_log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name] || [regexp {^\[[A-Z]+ } $name]} {
        continue
    }
    # A clock output is a clock source before the tree, as sign-off treats it
    if {$name in $clock_sources} {
        lappend sources $name
        continue
    }
    # The timer lists endpoints that only a set_max_delay bounds, which sign-off counts as timed
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] && abs([get_property $object slack_max]) < 1e6} {
        lappend bounded $name
        continue
    }
    lappend untimed $name
}
check "constrained endpoints" [expr {![llength $untimed]}] \
    "unconstrained: [llength $untimed] [lrange $untimed 0 2]; bounded by set_max_delay alone: [llength $bounded]; clock sources: [llength $sources]"

# Legal cells, and macros placed inside the core without overlap
set placement_error [catch { check_placement -verbose } placement_result]
check "placement" [expr {!$placement_error}] [expr {$placement_error ? $placement_result : "legal"}]
# Macros are held to the die, as sign-off holds them
set core [$block getDieArea]
set macros {}
set misplaced {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misplaced [$inst getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend misplaced "[$inst getName] over [$other getName]"
        }
    }
    lappend macros $inst
}
check "macro placement" [expr {![llength $misplaced]}] \
    "[llength $macros] macros, outside the die or overlapping: [llength $misplaced] [lrange $misplaced 0 2]"

# Supply pins of every instance on a net, and each supply grid joined
set open_pins {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
check "supply pins" [expr {![llength $open_pins]}] "unconnected: [llength $open_pins] [lrange $open_pins 0 2]"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set grid_error [catch { check_power_grid -net [$net getName] } grid_result]
    check "grid [$net getName]" [expr {!$grid_error}] [expr {$grid_error ? $grid_result : "every shape joined"}]
}

if {$failures} {
    puts "timing check: $failures FAILED"
    exit 1
}
if {$listed} {
    puts "timing check: passed but for $listed misses listed in $pending_file"
} else {
    puts "timing check: all passed"
}
