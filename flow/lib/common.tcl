# Shared flow procedures

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
file mkdir $build/reports

# Read technology, cells and macros, at the slow corner unless another is named
proc read_libraries {{corner SS}} {
    global design layout
    foreach vt $layout(vts) {
        foreach lib [platform_libs $corner $vt] {
            read_liberty $lib
        }
    }
    foreach macro $design(macros) {
        read_liberty [platform_macro_lib $macro $corner]
    }
    read_views
}

# Read cells and macros at several corners, the slow one first, for setup and hold in one session
proc read_corners {corners} {
    global design layout
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $layout(vts) {
            foreach lib [platform_libs $corner $vt] {
                read_liberty -corner $corner $lib
            }
        }
        foreach macro $design(macros) {
            read_liberty -corner $corner [platform_macro_lib $macro $corner]
        }
    }
    read_views
}

# Read the technology and the abstracts of cells and macros
proc read_views {} {
    global platform design layout
    read_lef $platform(tech_lef)
    foreach vt $layout(vts) {
        read_lef $platform(lef,$vt)
    }
    foreach macro $design(macros) {
        read_lef [platform_macro_lef $macro]
    }
}

# Read the constraints and wire values
proc read_constraints {{mode ""}} {
    global platform layout

    read_sdc_file $layout(sdc) $mode

    # Free the shift enable so that the scan paths get hold repair in the same run. It is static in the
    # functional mode and slow in shift, so its own setup paths are left out.
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    source $platform(rc)
    set_wire_rc -clock -layer M5
    set_dont_use $layout(dont_use)
    set_dont_use $layout(slvt_barred)
}

# Read one constraints file, into a named mode if one is given. Keep the clock settings aside while it is
# read, because the top's loop over its clocks uses the same name and fails on an array.
proc read_sdc_file {file {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    if {[array exists ::clock]} {
        set settings [array get ::clock]
        unset ::clock
        read_sdc {*}$options $file
        unset -nocomplain ::clock
        array set ::clock $settings
    } else {
        read_sdc {*}$options $file
    }
}

# Time the functional and the shift mode in one session, each at every corner: mode func on the corners'
# own scenes and mode shift on a scene CORNER_shift for each corner, with the same cells. The modes are
# made first with no constraints, so that the wires' parasitics can be read for every scene before the
# constraints (read_modes), whose port budgets count from the mean clock arrival that they measure.
proc make_modes {corners} {
    global layout design build
    set empty [open $build/empty.sdc w]
    close $empty
    read_sdc -mode func $build/empty.sdc
    read_sdc -mode shift $build/empty.sdc
    foreach corner $corners {
        set files {}
        foreach vt $layout(vts) {
            lappend files {*}[platform_libs $corner $vt]
        }
        foreach macro $design(macros) {
            lappend files [platform_macro_lib $macro $corner]
        }
        define_scene ${corner}_shift -mode shift -liberty [lsort -unique $files]
    }
    if {[llength [get_scenes *]] != 2 * [llength $corners]} {
        error "flow: [llength [get_scenes *]] scenes in the two modes, not [expr {2 * [llength $corners]}]"
    }
}

# Read both modes' constraints into the modes of make_modes: the functional constraints with the freed
# shift enable of read_constraints, and the shift constraints. Clocks are propagated in both.
proc read_modes {shift_sdc} {
    set_mode func
    read_constraints func
    set_propagated_clock [all_clocks]
    set_mode shift
    read_sdc_file $shift_sdc shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# Let SLVT cells in, flops and delay cells aside
proc allow_slvt {} {
    global layout
    unset_dont_use [get_lib_cells $layout(slvt_barred)]
    set_dont_use $layout(dont_use)
}

# Swap the SLVT cells with the most setup slack back to LVT until their share is under the cap
proc limit_slvt {cap} {
    set cells 0
    foreach cell [get_cells *] {
        if {![string match TAPCELL* [get_property $cell ref_name]] && ![string match fakeram* [get_property $cell ref_name]]} {
            incr cells
        }
    }
    set slvt [get_cells -filter "ref_name =~ *_SL"]
    set excess [expr {[llength $slvt] - int($cap * $cells)}]
    puts [format "flow: SLVT in %d of %d cells (%.1f%%), cap %.0f%%" [llength $slvt] $cells \
        [expr {100.0 * [llength $slvt] / $cells}] [expr {100 * $cap}]]
    if {$excess <= 0} {
        return
    }
    set ranked {}
    foreach cell $slvt {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $cell]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set cell [lindex $entry 1]
        replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] _L]
    }
    puts "flow: $excess SLVT cells back to LVT"
}

# Load the database of an earlier stage
proc load_stage {stage} {
    read_libraries
    read_db $::build/$stage.odb
    read_constraints
}

# Save a stage as a database and as DEF
proc save_stage {stage} {
    write_db $::build/$stage.odb.tmp
    write_def $::build/$stage.def
    file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
    puts "flow: saved $stage"
}

# Report area and timing of a stage
proc report_stage {stage} {
    set file $::build/reports/$stage.rpt
    report_design_area > $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    puts "flow: report in $file"
}
