# Layout targets that sign-off does not measure

source flow/lib/platform.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
set level $::env(FLOW_LEVEL)

# Read the views and the routed layout
read_lef $platform(tech_lef)
foreach vt $layout(vts) {
    read_lef $platform(lef,$vt)
}
foreach macro $design(macros) {
    read_lef [platform_macro_lef $macro]
}
read_def $::env(CHECK_DEF)
puts "targets: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
source scripts/pending.tcl

# Report one target; a miss is listed as LEVEL_target_NAME
proc check {name passed detail} {
    judge targets $name $::level\_target_[string map {" " _ - _} $name] $passed $detail
}
proc um {value} {
    expr {double($value) / $::dbu}
}
proc level_of {name} {
    [$::tech findLayer $name] getRoutingLevel
}

# Count the SLVT share among the cells that have a function
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check "SLVT share" [expr {$cells > 0 && $share <= 100 * $layout(slvt_cap)}] \
    [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $share [expr {100 * $layout(slvt_cap)}]]

# Find the highest layer of supply straps
set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}

# Read the signal wires from the DEF, since the database gives no shapes of a routed net here. Each
# segment is kept as its layer and the box of its two ends, in database units.
proc def_segments {file} {
    set channel [open $file]
    set inside 0
    set segments {}
    set layer ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^NETS } $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {(?:ROUTED|NEW)\s+(\S+)(.*)$} $line -> layer rest]} {
            set previous {}
            foreach {- rect values} [regexp -all -inline {(RECT\s*)?\(([^)]*)\)} $rest] {
                lassign $values x y
                if {$rect ne ""} {
                    # A patch is given as a box relative to the last point
                    lassign $previous px py
                    lassign $values dx0 dy0 dx1 dy1
                    lappend segments [list $layer [expr {$px + $dx0}] [expr {$py + $dy0}] \
                        [expr {$px + $dx1}] [expr {$py + $dy1}]]
                    continue
                }
                if {[llength $previous]} {
                    lassign $previous px py
                    if {$x eq "*"} { set x $px }
                    if {$y eq "*"} { set y $py }
                    lappend segments [list $layer [expr {min($px, $x)}] [expr {min($py, $y)}] \
                        [expr {max($px, $x)}] [expr {max($py, $y)}]]
                } else {
                    lappend segments [list $layer $x $y $x $y]
                }
                set previous [list $x $y]
            }
        }
    }
    close $channel
    return $segments
}
set segments [def_segments $::env(CHECK_DEF)]
set signal_top 0
foreach segment $segments {
    set layer [$tech findLayer [lindex $segment 0]]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set signal_top [expr {max($signal_top, [$layer getRoutingLevel])}]
    }
}
set signal_nets [llength $segments]
set signal_limit [level_of $route(top_layer)]
set supply_limit [level_of $grid(top_layer)]
check "signal layers" [expr {$signal_nets > 0 && $signal_top <= $signal_limit}] \
    "$signal_nets wire segments, highest level $signal_top, limit $route(top_layer) (level $signal_limit)"
check "supply layers" [expr {$supply_top > 0 && $supply_top <= $supply_limit}] \
    "highest strap level $supply_top, limit $grid(top_layer) (level $supply_limit)"

# Top: slice rows, channels and the PLL's keep-out
if {$level eq "zc_top"} {
    set slices {}
    for {set slice 0} {$slice < 8} {incr slice} {
        lappend slices [$block findInst u_slice_$slice]
    }
    set wrong {}
    foreach inst $slices {
        set wanted [expr {[lsearch $slices $inst] < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $wanted} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    check "slice rows" [expr {![llength $wrong]}] "north row R0, south row MX, wrong: $wrong"

    set widest 0.0
    foreach row {{0 1 2 3} {4 5 6 7}} {
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set gap [um [expr {[[[lindex $slices $right] getBBox] xMin] - [[[lindex $slices $left] getBBox] xMax]}]]
            set widest [expr {max($widest, $gap)}]
        }
    }
    check "channels" [expr {$widest <= $floorplan(channel) + 1e-3}] \
        [format "widest channel between slices %.3f um, limit %.1f um" $widest $floorplan(channel)]

    set pll [[$block findInst u_pll] getBBox]
    set halo [expr {round($floorplan(pll_halo) * $dbu)}]
    set near {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > [$pll xMin] - $halo && [$box xMin] < [$pll xMax] + $halo
                && [$box yMax] > [$pll yMin] - $halo && [$box yMin] < [$pll yMax] + $halo} {
            lappend near [$inst getName]
        }
    }
    check "PLL keep-out" [expr {![llength $near]}] \
        "[llength $near] cells within $floorplan(pll_halo) um of u_pll: [lrange $near 0 4]"

    # Wires that only reach into the PLL's own pins are its pin access, not routing over it
    set margin [expr {round(0.1 * $dbu)}]
    set pin_boxes {}
    foreach iterm [[$block findInst u_pll] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set low_wires 0
    set pin_access 0
    set limit [level_of M7]
    foreach segment $segments {
        lassign $segment name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $limit} {
            continue
        }
        if {$x1 < [$pll xMin] || $x0 > [$pll xMax] || $y1 < [$pll yMin] || $y0 > [$pll yMax]} {
            continue
        }
        set over [list [expr {max($x0, [$pll xMin])}] [expr {max($y0, [$pll yMin])}] \
            [expr {min($x1, [$pll xMax])}] [expr {min($y1, [$pll yMax])}]]
        set inside_pin 0
        foreach pin $pin_boxes {
            lassign $pin px0 py0 px1 py1
            lassign $over ox0 oy0 ox1 oy1
            if {$ox0 >= $px0 && $oy0 >= $py0 && $ox1 <= $px1 && $oy1 <= $py1} {
                set inside_pin 1
                break
            }
        }
        if {$inside_pin} {
            incr pin_access
        } else {
            incr low_wires
        }
    }
    check "routing over the PLL" [expr {!$low_wires}] \
        "$low_wires wire segments below M7 over u_pll, $pin_access more within its own pins"
}

if {$failures} {
    puts "targets: $failures FAILED"
    exit 1
}
puts "targets: all passed or listed ($listed listed)"
