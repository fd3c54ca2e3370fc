# Slice port budgets from the routed top

source flow/lib/common.tcl
set config [expr {[info exists ::env(BUDGET_CONFIG)] ? $::env(BUDGET_CONFIG) : "signoff/zc_slice.toml"}]
set corner [expr {[info exists ::env(BUDGET_CORNER)] ? $::env(BUDGET_CORNER) : "SS"}]
set report_file $build/reports/slice_budgets_$corner.rpt
set period 709.0
set setup_uncertainty 25.0
set hold_uncertainty 8.0
set step 5.0

# The top times these slice inputs under exceptions, so a single-cycle figure does not bind them
array set excepted {
    interleave "a four-cycle path at the top, loaded only in reset"
    scan_in    "bounded to 2 ns at the top, where scan_en at 0 leaves it unselected"
}

# Check the inputs
foreach name {BUDGET_TOP_DB BUDGET_TOP_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "budget: FAILED, $name is not set or missing"
        exit 1
    }
}
foreach file [list $build/slice_clock_$corner.tcl $config] {
    if {![file exists $file]} {
        puts "budget: FAILED, $file is missing"
        exit 1
    }
}
source $build/slice_clock_$corner.tcl
puts [format "budget: slice registers %.1f ps after the slice clock pin at %s (%s)" $slice_mean_arrival $corner $slice_mean_source]

# Read the routed top at one corner, with the slices as their timing views of that corner
read_libraries $corner
read_db $::env(BUDGET_TOP_DB)
read_spef $::env(BUDGET_TOP_SPEF)
puts "budget: $::env(BUDGET_TOP_DB) with $::env(BUDGET_TOP_SPEF)"

# Time the sign-off constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $layout(signoff_sdc)
set_propagated_clock [all_clocks]

# Read the port entries of the functional mode from the slice's sign-off configuration
proc read_port_entries {file} {
    set entries {}
    set entry ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq "\[\[timing.port\]\]"} {
            if {$entry ne ""} {
                lappend entries $entry
            }
            set entry [dict create name "" modes {}]
        } elseif {[string match {\[*} $line]} {
            if {$entry ne ""} {
                lappend entries $entry
            }
            set entry ""
        } elseif {$entry ne "" && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
            switch $key {
                name { dict set entry name [string trim $value {"}] }
                modes { dict set entry modes [regexp -all -inline {[a-z_]+} $value] }
                input_ns - output_ns { dict set entry $key [regexp -all -inline {[-0-9.]+} $value] }
            }
        }
    }
    close $channel
    if {$entry ne ""} {
        lappend entries $entry
    }
    return [lmap entry $entries {
        if {[llength [dict get $entry modes]] && "func" ni [dict get $entry modes]} continue
        set entry
    }]
}
set entries [read_port_entries $config]
puts "budget: [llength $entries] functional port entries in $config"

# The first entry that gives a port's budget binds it, as in sign-off
proc binding_entry {port key} {
    foreach entry $::entries {
        if {[dict exists $entry $key] && [string match [dict get $entry name] $port]} {
            return $entry
        }
    }
    return ""
}

# Port name of a slice pin, without its bit
proc port_name {pin} {
    regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {}
}

# Rising edge at a pin, midway between early and late
proc rise_arrival {pin} {
    tee -quiet -variable text [list report_arrival $pin]
    foreach line [split $text \n] {
        if {[regexp {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

# Earliest and latest arrival of each transition at a pin, over every clock edge that reaches it
proc transitions {pin} {
    tee -quiet -variable text [list report_arrival $pin]
    set found {}
    set time {([-0-9.]+|---)}
    foreach line [split $text \n] {
        if {![regexp "^\\(\\S+ \[\\^v\]\\) r $time:$time f $time:$time" [string trim $line] -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        foreach {transition early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
            if {$early eq "---" || $late eq "---"} {
                continue
            }
            if {[dict exists $found $transition]} {
                lassign [dict get $found $transition] least most
                set early [expr {min($early, $least)}]
                set late [expr {max($late, $most)}]
            }
            dict set found $transition [list $early $late]
        }
    }
    return $found
}

# Latest and earliest arrival at an input pin
proc input_times {pin} {
    set times [transitions $pin]
    if {![dict size $times]} {
        return ""
    }
    set early [tcl::mathfunc::min {*}[lmap {transition pair} $times {lindex $pair 0}]]
    set late [tcl::mathfunc::max {*}[lmap {transition pair} $times {lindex $pair 1}]]
    list $late $early
}

# Setup and hold required times at an output pin, from its arrivals and slacks
proc output_times {pin} {
    set setup ""
    set hold ""
    dict for {transition pair} [transitions $pin] {
        lassign $pair early late
        set setup_slack [get_property $pin slack_max_$transition]
        set hold_slack [get_property $pin slack_min_$transition]
        if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
            set required [expr {$late + $setup_slack}]
            set setup [expr {$setup eq "" ? $required : min($setup, $required)}]
        }
        if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
            set required [expr {$early - $hold_slack}]
            set hold [expr {$hold eq "" ? $required : max($hold, $required)}]
        }
    }
    if {$setup eq "" || $hold eq ""} {
        return ""
    }
    list $setup $hold
}

# Count each copy's budgets from its own registers: its clock pin plus the slice's mean insertion
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == zc_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
    puts "budget: FAILED, no slice in the top"
    exit 1
}
foreach slice $slices {
    set pin_arrival [rise_arrival [get_pins $slice/clk]]
    if {$pin_arrival eq ""} {
        puts "budget: FAILED, core_clk does not reach $slice/clk"
        exit 1
    }
    set reference($slice) [expr {$pin_arrival + $slice_mean_arrival}]
    puts [format "budget: %s clock pin %.1f ps, registers %.1f ps" $slice $pin_arrival $reference($slice)]
}

# Keep the latest and earliest figure of each direction and entry, with its pin
proc keep {direction group latest earliest pin} {
    global figures
    set key [list $direction $group]
    if {![info exists figures($key)]} {
        set figures($key) [list $latest $pin $earliest $pin 0]
    }
    lassign $figures($key) most most_pin least least_pin count
    if {$latest > $most} {
        set most $latest
        set most_pin $pin
    }
    if {$earliest < $least} {
        set least $earliest
        set least_pin $pin
    }
    set figures($key) [list $most $most_pin $least $least_pin [incr count]]
}

# Inputs: the arrival after the copy's registers. Outputs: the time that the top takes after the pin,
# as an output delay, from the required time there.
set untimed 0
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        set port [port_name $name]
        if {$port eq "clk"} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set times [input_times $pin]
            set key input_ns
        } else {
            set times [output_times $pin]
            set key output_ns
        }
        if {$times eq ""} {
            incr untimed
            continue
        }
        lassign $times late early
        set entry [binding_entry $port $key]
        if {[info exists excepted($port)]} {
            set group $port
        } elseif {$entry eq ""} {
            set group "(no entry)"
        } else {
            set group [dict get $entry name]
        }
        if {$direction eq "input"} {
            keep input $group [expr {$late - $reference($slice)}] [expr {$early - $reference($slice)}] $name
        } else {
            keep output $group [expr {$reference($slice) + $period - $setup_uncertainty - $late}] \
                [expr {$reference($slice) + $hold_uncertainty - $early}] $name
        }
    }
}
puts "budget: $untimed pins without a clocked arrival or requirement (tied, held or unloaded)"
if {![array size figures]} {
    puts "budget: FAILED, no slice pin is timed"
    exit 1
}

# Compare each group with its entry, rounded outward to the step
set report [open $report_file w]
puts $report "Slice port budgets from the routed top $::env(BUDGET_TOP_DB) at $corner, against $config"
puts $report [format "Counted from each copy's clock pin plus the slice's mean insertion of %.1f ps" $slice_mean_arrival]
set header [format "%-6s %-10s %5s %9s %9s %15s %15s  %s" dir group pins latest earliest configured derived result]
puts $report $header
puts "budget: $header"
set failures 0
foreach key [lsort [array names figures]] {
    lassign $key direction group
    lassign $figures($key) most most_pin least least_pin count
    set needed_max [expr {$step * ceil($most / $step) / 1000.0}]
    set needed_min [expr {min(0.0, $step * floor($least / $step) / 1000.0)}]
    set entry [binding_entry [port_name $most_pin] ${direction}_ns]
    if {[info exists excepted($group)]} {
        set configured [expr {$entry eq "" ? "-" : [format "\[%.3f, %.3f\]" {*}[dict get $entry ${direction}_ns]]}]
        set result "not judged, $excepted($group)"
    } elseif {$entry eq ""} {
        set configured "-"
        set result "FAILED, no budget"
        incr failures
    } else {
        lassign [dict get $entry ${direction}_ns] low high
        set configured [format "\[%.3f, %.3f\]" $low $high]
        if {1000.0 * $high < $most || 1000.0 * $low > $least} {
            set result "FAILED, tighter than configured"
            incr failures
        } else {
            set result ok
        }
    }
    set line [format "%-6s %-10s %5d %9.1f %9.1f %15s %15s  %s" $direction $group $count $most $least \
        $configured [format "\[%.3f, %.3f\]" $needed_min $needed_max] $result]
    puts $report $line
    puts $report "       latest at $most_pin, earliest at $least_pin"
    puts "budget: $line"
    puts "budget:        latest at $most_pin, earliest at $least_pin"
}
close $report
puts "budget: report in $report_file"

if {$failures} {
    puts "budget: FAILED, $failures groups not covered by $config"
    exit 1
}
puts "budget: every group covered by $config"
