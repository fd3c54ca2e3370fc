# Floorplan and scan check

source flow/lib/platform.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

# Read the views and the placed layout
read_lef $platform(tech_lef)
foreach vt $layout(vts) {
    read_lef $platform(lef,$vt)
}
foreach macro $design(macros) {
    read_lef [platform_macro_lef $macro]
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# Report one check as it runs
proc check {name passed detail} {
    if {$passed} {
        puts "check: $name ok ($detail)"
    } else {
        puts "check: $name FAILED ($detail)"
        incr ::failures
    }
}
proc um {value} {
    expr {double($value) / $::dbu}
}

# Outline
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set aspect [expr {$core_height / $core_width}]
check outline [expr {$aspect >= 0.9 && $aspect <= 1.1}] [format "core %.2f x %.2f um, height over width %.3f" \
    $core_width $core_height $aspect]

# Utilization of cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100 * $area / ($core_width * $core_height)}]
set target [expr {100 * $floorplan(utilization)}]
set sizing [dict create {*}[read [open $::env(FLOW_BUILD)/reports/floorplan.sizing]]]
set planned [expr {100 * [dict get $sizing planned_utilization]}]
set same_core [expr {abs([dict get $sizing core_width] - $core_width) < 0.01
    && abs([dict get $sizing core_height] - $core_height) < 0.01}]
check utilization [expr {$same_core && abs($planned - $target) <= 1.0 && $placed <= $target + 1.0}] \
    [format "planned %.2f%% against %.0f%%, placed %.2f%%, sizing record %s" $planned $target $placed \
        [expr {$same_core ? "matches the core" : "is for another core"}]]

# Macro columns: eviction SRAMs and bank 0 west mirrored, fill SRAMs and bank 1 east, each flush with its edge
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort $banks]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        set side [expr {[string match $floorplan(evict) $name] ? "west" : "east"}]
    } else {
        set side [expr {$name eq [lindex $banks 0] ? "west" : "east"}]
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$side eq "west"} {
        set flush [expr {abs([um [$box xMin]] - $core_lx) < 0.5}]
        set wanted MY
    } else {
        set flush [expr {abs($core_ux - [um [$box xMax]]) < 0.5}]
        set wanted R0
    }
    set inside [expr {[um [$box yMin]] >= $core_ly - 0.01 && [um [$box yMax]] <= $core_uy + 0.01}]
    check "macro $name" [expr {$orient eq $wanted && $flush && $inside}] \
        "$master $orient on the $side edge, [expr {$flush ? "flush" : "not flush"}], pins face the centre as $wanted"
}
check "macro count" [expr {[llength $macros] == 6 && [llength $banks] == 2}] "[llength $macros] macros, [llength $banks] size banks"

# Pin sides: edge and the stretch of it, in microns from the west
set middle [expr {$die_width / 2}]
set pin_rules [list \
    {rop_ev_*}                    top    0 $middle \
    {rop_fill_*}                  top    $middle $die_width \
    {sw_wr_valid sw_wr_ready sw_wr_data* sw_wr_addr* sw_wr_last sw_rd_*} bottom 0 $middle \
    {sw_rsp_* sw_wr_done*}        bottom $middle $die_width \
    {rst_n slice_id* interleave* scan_*} bottom [expr {$middle - 10}] [expr {$middle + 10}] \
]
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set die [$::block getDieArea]
    set edge [expr {$y > [um [$die yMax]] - 1 ? "top" : ($y < [um [$die yMin]] + 1 ? "bottom" : "side")}]
    list $edge $x [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place $bterm] edge x layer
    if {$name eq "clk"} {
        check "pin clk" [expr {$edge eq "bottom" && abs($x - $middle) < 1.0}] [format "%s edge at %.2f um, middle %.2f" $edge $x $middle]
        continue
    }
    set ruled 0
    foreach {patterns wanted from to} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set ruled 1
                if {$edge ne $wanted || $x < $from || $x > $to} {
                    lappend misplaced $name
                }
                break
            }
        }
        if {$ruled} {
            break
        }
    }
    if {!$ruled} {
        lappend misplaced $name
    }
    incr counted
}
check "pin sides" [expr {![llength $misplaced]}] "$counted pins, misplaced: [lrange $misplaced 0 9]"

# Routing layers: settings within M1 to M6, no pin or supply strap above
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M6] getRoutingLevel]
lassign [split $floorplan(layers) -] lowest highest
set setting_ok [expr {[[$tech findLayer $lowest] getRoutingLevel] >= 1
    && [[$tech findLayer $highest] getRoutingLevel] <= $top_level}]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
check "routing layers" [expr {$setting_ok && ![llength $high]}] \
    "signal layers $floorplan(layers), shapes above M6: [llength $high]"

# Scan chains: follow each from scan_in through buffers and inverters to scan_out
proc next_stops {net} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $stops
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        incr plain
    }
}
check "scan flops" [expr {$plain == 0}] "$flops scan flops, $plain flops without scan"
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ending "none"
    set strays {}
    while {1} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set ending "a fork or break after $length flops: [llength $stops] scan loads"
            break
        }
        lassign [lindex $stops 0] kind what
        if {$kind eq "port"} {
            set ending $what
            break
        }
        incr length
        if {$last ne "" && [regexp $scan(sync_first) [$last getName]]
            && [$what getName] ne [regsub $scan(sync_first) [$last getName] $scan(sync_second)]} {
            lappend strays [$last getName]
        }
        set last $what
        set net [[$what findITerm QN] getNet]
        if {$length > $flops} {
            set ending "a loop"
            break
        }
    }
    set good_end [expr {$ending eq "scan_out\[$chain\]"}]
    set sync_end [expr {$last ne "" && [regexp $scan(sync_first) [$last getName]]}]
    check "chain $chain" [expr {$good_end && !$sync_end && ![llength $strays]}] \
        "$length flops, ends at $ending[expr {$sync_end ? " on a synchronizer's first stage" : ""}],\
        first stages ahead of another flop: [llength $strays]"
    lappend lengths $length
    incr stitched $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check "chain balance" [expr {$stitched == $flops && $spread <= 1}] "$stitched of $flops flops stitched, lengths $lengths"

# Shift enable: every scan flop and clock gate takes scan_en through buffers only
proc from_scan_enable {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set gates 0
set strays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|ICG)} $master]} {
        continue
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
        lappend strays [$inst getName]
    }
}
check "shift enable" [expr {![llength $strays]}] \
    "$flops scan flops and $gates clock gates, not on scan_en: [llength $strays] [lrange $strays 0 4]"

if {$failures} {
    puts "check: $failures FAILED"
    exit 1
}
puts "check: all passed"
