# Partner clock outputs after the tree

source flow/lib/common.tcl
# The sign-off constraints, without the layout margins
if {[info exists layout(signoff_sdc)]} {
    set layout(sdc) $layout(signoff_sdc)
}
set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "SS"}]
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : $layout(sdc)}]
set clock_name [expr {[info exists ::env(MEASURE_CLOCK)] ? $::env(MEASURE_CLOCK) : "core_clk"}]
set slice_pins [expr {[info exists ::env(MEASURE_SLICE_PINS)] ? $::env(MEASURE_SLICE_PINS) : "u_slice_*/clk"}]
set window 50.0
set failures 0

# Read the layout at one corner
# A session with several corners mixes their latencies where a clock is the data, so each corner gets a
# run of its own. The macros keep their slow view, which no clock path at the top passes through.
read_libraries $corner
read_def $::env(MEASURE_DEF)
puts "clock outputs: $::env(MEASURE_DEF) at $corner"

# Annotate parasitics ahead of the constraints, since the port delays' reference pins depend on them
if {[info exists ::env(MEASURE_SPEF)]} {
    read_spef $::env(MEASURE_SPEF)
    puts "clock outputs: parasitics from $::env(MEASURE_SPEF)"
} else {
    source $platform(rc)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock outputs: parasitics estimated from placement"
}

# Read the constraints as after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Rising edge at a pin or port, midway between early and late as for the registers
proc rise_arrival {object} {
    tee -quiet -variable text [list report_arrival $object]
    foreach line [split $text \n] {
        if {[regexp "^\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

# Worst slack of the window that the constraints set on a port
proc window_slack {port side} {
    set worst ""
    foreach path [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 2] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Mean arrival at the registers, which the port delays count from
set mean [mean_clock_arrival $clock_name]
if {$mean == 0.0} {
    puts "clock outputs: FAILED, $clock_name has no propagated arrival at any register"
    exit 1
}
puts [format "clock outputs: mean arrival of %s at the registers %.1f ps" $clock_name $mean]

# Mean arrival at the slice clock pins
set pin_arrivals {}
foreach pin [get_pins $slice_pins] {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
        lappend pin_arrivals $arrival
    }
}
if {![llength $pin_arrivals]} {
    puts "clock outputs: FAILED, $clock_name reaches none of $slice_pins"
    exit 1
}
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
puts [format "clock outputs: slice clock pins at %.1f ps on average (%d pins, spread %.1f ps), %.1f ps ahead of the registers" \
    $pin_mean [llength $pin_arrivals] $pin_spread [expr {$mean - $pin_mean}]]

# Measure each output against the slice clock pins
puts [format "%-16s %9s %8s %8s %9s %9s  %s" output arrival offset advance setup hold result]
set arrivals {}
foreach port [lsort [lmap object [get_ports clk_out_*] {get_full_name $object}]] {
    set arrival [rise_arrival [get_ports $port]]
    if {$arrival eq ""} {
        puts [format "%-16s %9s %8s %8s %9s %9s  %s" $port - - - - - "FAILED, no rising edge of $clock_name"]
        incr failures
        continue
    }
    lappend arrivals $arrival
    set offset [expr {$arrival - $pin_mean}]
    set advance [expr {$mean - $arrival}]
    set setup [window_slack $port max]
    set hold [window_slack $port min]
    set result ok
    if {abs($offset) > $window} {
        set result "FAILED, more than $window ps from the slice clock pins"
        incr failures
    } elseif {$setup eq "" || $hold eq ""} {
        set result "FAILED, the constraints give the output no window"
        incr failures
    } elseif {$setup < 0 || $hold < 0} {
        set result "FAILED, outside the window that the constraints set"
        incr failures
    }
    puts [format "%-16s %9.1f %+8.1f %8.1f %9s %9s  %s" $port $arrival $offset $advance \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $result]
}

# Spread between the outputs
if {[llength $arrivals] > 1} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "clock outputs: spread between the outputs %.1f ps" $spread]
}

# A miss listed as zc_top_clock_outputs is open, not failed
if {$failures} {
    set missed $failures
    source scripts/pending.tcl
    judge "clock outputs" "outputs at $corner" zc_top_clock_outputs 0 "$missed outputs outside their window"
    exit [expr {$failures ? 1 : 0}]
}
puts "clock outputs: all within $window ps of the slice clock pins at $corner"
