# Clock tree stage

source flow/lib/common.tcl
source flow/$level/clock.tcl
read_corners $clock(corners)
read_db $build/place.odb
read_constraints
set_wire_rc -clock -layer $clock(wire_layer)

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
set macro_pins {}
foreach pattern $clock(sram_pins) {
    lassign [split $pattern /] master_name pin_name
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set pin [$inst findITerm $pin_name]
        lappend macro_pins [list $pin [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the clock"

# Build the tree
unset_dont_use [get_lib_cells $clock(buffers)]
clock_tree_synthesis \
    -buf_list $clock(buffers) \
    -root_buf $clock(root_buffer) \
    -sink_clustering_size $clock(sink_cluster_size) \
    -sink_clustering_max_diameter $clock(sink_cluster_diameter) \
    -max_slew $clock(max_slew) \
    -max_skew $clock(max_skew) \
    -apply_ndr $clock(ndr)

# Net that a clock net is buffered from, through the tree's own buffers
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [lsearch -exact $::clock(buffers) [[$driver getMaster] getName]] < 0} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Leaf nets of the tree below one net, with the centre of their driver. Leaves behind a clock gate
# belong to another net, so an SRAM never lands on a gated branch.
proc leaf_nets {root} {
    set leaves {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::clock(buffers) [[$inst getMaster] getName]] < 0} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set registers 0
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers == 0 || [tree_root $net] ne $root} {
            continue
        }
        set box [$inst getBBox]
        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of the register tree, so that it is clocked with the
# registers that read and write it
foreach entry $macro_pins {
    lassign $entry pin old_net
    set leaves [leaf_nets $old_net]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $old_net for [[$pin getInst] getName]"
    }
    $pin connect $best

    # Drive the leaf harder, since the SRAM's clock pin and its wire load it about twice as much as
    # its registers do, and the registers' clock slew would pass the limit
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster $clock(sram_leaf_buffer)]
        }
    }
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Flops whose SI a net reaches through buffers and inverters, and whether it reaches a scan output.
# Placement repair may rebuffer a flop's output with a clock inverter (CKINVDC), which counts as an
# inverter here (seen with a chain 1 flop of the slice, whose walk stopped there).
proc scan_loads {net} {
    set flops {}
    set port 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set port 1
            }
        }
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $port]
}

# Remove the buffers and inverters that drive nothing any more, and the nets that they leave
proc remove_dangling {nets} {
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                if {$input ne "NULL"} {
                    lappend nets $input
                }
            } else {
                $pin disconnect
            }
        }
        odb::dbNet_destroy $net
    }
}

# Centre of the first flop of a unit
proc unit_place {unit} {
    set box [[lindex $unit 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch each chain again so that the flops on one leaf of the tree follow each other. Neighbours on
# different leaves see the skew between them on their SI path, which hold repair would otherwise pad
# with delay cells. The first and last flop keep their places, so that the paths from scan_in and to
# scan_out stay as they are, and a synchronizer's two stages stay together.
set changes_before 0
set changes_after 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        lassign [scan_loads $net] loads port
        if {[llength $loads] + $port != 1} {
            error "cts: chain $chain forks or breaks after [llength $flops] flops"
        }
        if {$port} {
            break
        }
        set flop [lindex $loads 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }

    # Keep a synchronizer's second stage behind its first
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set unit [list $flop]
        set partner [regsub $scan(sync_first) [$flop getName] $scan(sync_second)]
        if {[regexp $scan(sync_first) [$flop getName]] && $index + 1 < [llength $flops]
            && [[lindex $flops $index+1] getName] eq $partner} {
            incr index
            lappend unit [lindex $flops $index]
        }
        lappend units $unit
    }

    # Group the inner units by leaf, and find the centre of each group
    set groups {}
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
    }
    set centres {}
    set xs {}
    dict for {leaf members} $groups {
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            lassign [unit_place $unit] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend xs $x
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    # Visit the groups as the first stitch visits flops: up the west half of the strip and down the
    # east half, in bands, each band the other way round
    set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set band [expr {$clock(restitch_band) * [$block getDbUnitsPerMicron]}]
    set west {}
    set east {}
    foreach centre $centres {
        lassign $centre leaf x y
        set row [expr {int($y / $band)}]
        if {$x < $middle} {
            lappend west [list $leaf $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            lappend east [list $leaf [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
        }
    }
    set visits {}
    foreach half [list $west $east] {
        foreach centre [lsort -integer -index 1 [lsort -real -index 2 $half]] {
            lappend visits [lindex $centre 0]
        }
    }

    # Within a group, go to the nearest unit each time
    set order [lindex $units 0]
    foreach leaf $visits {
        set left [dict get $groups $leaf]
        while {[llength $left]} {
            lassign [unit_place [list [lindex $order end]]] here_x here_y
            set best 0
            set best_distance 1e18
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [unit_place [lindex $left $index]] x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lappend order {*}[lindex $left $best]
            set left [lreplace $left $best $best]
        }
    }
    if {[llength $units] > 1} {
        lappend order {*}[lindex $units end]
    }

    # Count the changes of leaf along the chain, before and after
    foreach list [list $flops $order] counter {changes_before changes_after} {
        set previous ""
        foreach flop $list {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr $counter
            }
            set previous $leaf
        }
    }

    # Rewire the SI pins, then clear the buffers that only the old order used
    set old {}
    foreach flop [lrange $flops 1 end] {
        lappend old [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order $index-1]
        set output [$previous findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$previous getName]_scan]
        }
        [[lindex $order $index] findITerm SI] connect [$output getNet]
    }
    remove_dangling [lsort -unique $old]
}
puts "cts: chains stitched by leaf, $changes_before changes of leaf along them before and $changes_after after"

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock(wire_layer)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners with the delay cells freed
repair_timing -setup -setup_margin $clock(setup_margin) -max_utilization $repair(max_utilization)
allow_slvt
repair_timing -setup -setup_margin $clock(setup_margin) -max_utilization $repair(max_utilization)
unset_dont_use [get_lib_cells $clock(hold_cells)]
repair_timing -hold -hold_margin $clock(hold_margin) -max_utilization $repair(max_utilization)
limit_slvt $layout(slvt_cap)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts

# Tree and skew
set file $build/reports/cts_clock.rpt
report_cts -out_file $file
report_clock_skew -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
puts "flow: clock tree in $file"
