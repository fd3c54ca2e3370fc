# Top clock tree stage

source flow/lib/common.tcl
source flow/$level/clock.tcl
read_corners $clock(corners)
read_db $build/place.odb
read_constraints
set_wire_rc -clock -layer $clock(wire_layer)
set_routing_layers -signal $route(layers) -clock $clock(layers)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_buffers {}

# Microns from database units
proc um {value} {
    expr {$value / double($::dbu)}
}

# Centre of a box in microns
proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin that drives a net
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Place a buffer in front of some load pins, and keep it for the rule and the lock
proc buffer_loads {loads cell point name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $point \
        -buffer_name $name -net_name $name]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend ::placed_buffers $inst
    return $inst
}

# Points evenly spaced along a path of corners, at most a step apart, the last corner included
proc points_along {corners step} {
    if {[llength $corners] == 1} {
        return $corners
    }
    set lengths {}
    set total 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $step - 1e-6)))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set left [expr {$total * $index / $count}]
        foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] length $lengths {
            if {$left <= $length + 1e-6 || $to eq [lindex $corners end]} {
                set share [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
                lappend points [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                    [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
                break
            }
            set left [expr {$left - $length}]
        }
    }
    return $points
}

# Floorplan marks: slice clock pins, spine centre line, west column and middle channel
set pins {}
foreach slice {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_slice_$slice]
    dict set pins $slice [centre [[$inst findITerm clk] getBBox]]
}
set north_bottom [um [[[$block findInst u_slice_0] getBBox] yMin]]
set south_top [um [[[$block findInst u_slice_4] getBBox] yMax]]
set spine_y [expr {($north_bottom + $south_top) / 2}]
set west_x [expr {[um [[[$block findInst u_slice_0] getBBox] xMin]] - $clock(west_offset)}]
set middle_x [expr {([um [[[$block findInst u_slice_1] getBBox] xMax]] + [um [[[$block findInst u_slice_2] getBBox] xMin]]) / 2}]
puts [format "cts: spine centre line at y %.1f, west column at x %.1f, middle channel at x %.1f" $spine_y $west_x $middle_x]

# Put the mux beside the PLL's clock pin
set mux [$block findInst u_core_clock_mux.u_mux]
lassign [centre [[[$block findInst u_pll] findITerm clk_out] getBBox]] pll_x pll_y
set mux_point [list [expr {$pll_x + $clock(mux_offset)}] $pll_y]
place_inst -name u_core_clock_mux.u_mux -location $mux_point
place_inst -name u_core_clock_mux.u_select_inv -location [list [lindex $mux_point 0] [expr {$pll_y - 2.7}]]
set core_net [[$mux findITerm Y] getNet]

# Take the slice clock pins and the partner outputs off the core clock
set slice_loads {}
foreach slice [dict keys $pins] {
    set pin [[$block findInst u_slice_$slice] findITerm clk]
    $pin disconnect
    dict set slice_loads $slice u_slice_$slice/clk
}
set partner_loads {}
set partner_points {}
set removed 0
foreach side {north south west east} {
    set bterm [$block findBTerm clk_out_$side]
    set output [[driver_of [$bterm getNet]] getInst]
    set net [[$output findITerm A] getNet]
    while {[$net getName] ne [$core_net getName]} {
        set inst [[driver_of $net] getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    [$output findITerm A] disconnect
    dict set partner_loads $side [$output getName]/A
    dict set partner_points $side [centre [$output getBBox]]
}
puts "cts: 8 slice clock pins and 4 partner outputs taken off the core clock, $removed buffers before the outputs removed"

# Trunk from the mux down the west column and along the spine to the middle channel
set trunk_corners [list $mux_point [list $west_x $pll_y] [list $west_x $spine_y] [list $middle_x $spine_y]]
set trunk_points [points_along $trunk_corners $clock(trunk_step)]

# Drive the mux's short output wire with the trunk's first buffer right beside it
set trunk_points [linsert $trunk_points 0 [list [expr {[lindex $mux_point 0] + 2.0}] $pll_y]]
set net $core_net
set trunk {}
set index 0
foreach point $trunk_points {
    set buffer [insert_buffer -buffer_cell $clock(trunk_buffer) -net [$net getName] -location $point \
        -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk $inst
    set net [[$inst findITerm Y] getNet]
    incr index
}

# Register root at the trunk's end, below which the tree builder works
set buffer [insert_buffer -buffer_cell $clock(root_buffer) -net [$net getName] -location [lindex $trunk_points end] \
    -buffer_name clock_root -net_name clock_root]
set root [$block findInst [get_full_name $buffer]]
set placed_buffers [concat $trunk [list $root]]

# Trunk's end, read once every buffer stands, since an inserted buffer takes over the loads' net
set centre_net [[[lindex $trunk end] findITerm Y] getNet]
puts "cts: trunk of [llength $trunk] buffers, register root [$root getName] at [lindex $trunk_points end]"

# Legalize, then hold the trunk where it is for the tree builder
detailed_placement
foreach inst [concat [list $mux] $placed_buffers] {
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [$inst getName]]
}

# Build the register tree below the root
unset_dont_use [get_lib_cells $clock(buffers)]
clock_tree_synthesis \
    -buf_list $clock(buffers) \
    -root_buf $clock(root_buffer) \
    -sink_clustering_size $clock(sink_cluster_size) \
    -sink_clustering_max_diameter $clock(sink_cluster_diameter) \
    -max_slew $clock(max_slew) \
    -max_skew $clock(max_skew) \
    -apply_ndr $clock(ndr) \
    -no_gate_clones

# Run a branch from a net along a path of corners to its loads; return its last buffer
proc branch {loads source corners name} {
    if {$source ne ""} {
        foreach load $loads {
            lassign [split $load /] inst_name pin_name
            [[$::block findInst $inst_name] findITerm $pin_name] connect $source
        }
    }
    set index 0
    set last ""
    foreach point [points_along $corners $::clock(branch_step)] {
        set last [buffer_loads $loads $::clock(branch_buffer) $point ${name}_$index]
        incr index
    }
    return $last
}

# Slice branches from a root of their own at the trunk's end, one for each column of two slices
set centre_point [list $middle_x $spine_y]
branch [dict values $slice_loads] $centre_net [list $centre_point] clock_slices
set last_buffers {}
foreach column {0 1 2 3} {
    lassign [dict get $pins $column] pin_x
    set loads [list [dict get $slice_loads $column] [dict get $slice_loads [expr {$column + 4}]]]
    set corners [list $centre_point [list $pin_x $spine_y]]
    dict set last_buffers slice_$column [branch $loads "" $corners clock_slice_$column]
}

# Partner branches from the trunk's end, west and east along the spine, north and south up the middle
# channel. A branch built like its slice branch keeps to the slice pin at both corners, where one from
# the trunk's west column, padded with small buffers, came 39 ps early at FF.
foreach side {west east north south} {
    lassign [dict get $partner_points $side] port_x port_y
    if {$side in {west east}} {
        set corners [list $centre_point [list $port_x $spine_y] [list $port_x $port_y]]
    } else {
        set corners [list $centre_point [list $middle_x $port_y] [list $port_x $port_y]]
    }
    dict set last_buffers partner_$side [branch [list [dict get $partner_loads $side]] $centre_net $corners clock_partner_$side]
}
detailed_placement

# Time with the tree, so that the partner outputs are checked against their slice pins
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock(wire_layer)
set_propagated_clock [all_clocks]

# Rising edge at a pin or port at SS, midway between early and late
proc rise_arrival {object} {
    with_output_to_variable text [list report_arrival -scene SS -digits 2 $object]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "cts: no rising edge of core_clk at [get_full_name $object]"
}

# Arrivals of the branches: slice pins by column, partner outputs by port, each corrected for the
# routed wires
proc branch_arrivals {} {
    set arrivals {}
    foreach column {0 1 2 3} {
        set north [rise_arrival [get_pins u_slice_$column/clk]]
        set south [rise_arrival [get_pins u_slice_[expr {$column + 4}]/clk]]
        dict set arrivals slice_$column [expr {($north + $south) / 2 + $::clock(routed_slices)}]
    }
    foreach side {north south west east} {
        dict set arrivals partner_$side [expr {[rise_arrival [get_ports clk_out_$side]] + $::clock(routed_partners)}]
    }
    return $arrivals
}

# Mean arrival at the top's registers, corrected for the routed wires
proc register_arrival {} {
    expr {[mean_clock_arrival core_clk SS] + $::clock(routed_registers)}
}

# Reference slice pin of each partner output
set references {north 1 south 5 west 0 east 3}

# Pad the branches with buffers ahead of their last buffer until each meets its aim. The slice pins
# aim one slice insertion ahead of the registers' mean, or later where a slice column or a partner
# output cannot come earlier, and each partner output a little ahead of its slice pin. Where the slice
# pins come later than that, the register root is padded too, so that the top's registers meet the
# slices' own and the ports' hold and the skew across both levels hold. A BUFx4 pad adds about 18 ps
# at SS.
set step 18.0
for {set round 0} {$round < $clock(pad_rounds)} {incr round} {
    estimate_parasitics -placement
    set mean [register_arrival]
    set arrivals [branch_arrivals]
    if {$round == 0} {
        set slice_aim [expr {$mean - $clock(slice_insertion)}]
        foreach column {0 1 2 3} {
            set slice_aim [expr {max($slice_aim, [dict get $arrivals slice_$column])}]
        }
        # A slice column may stay up to the pad tolerance short of its aim, which would eat into the
        # partner outputs' advance (run rt15: columns 0 and 3 left 9 ps short, clk_out_west and
        # clk_out_east 1.3 and 2.8 ps outside their window after routing), so the aim allows for it.
        foreach {side slice} $references {
            set slice_aim [expr {max($slice_aim, [dict get $arrivals partner_$side] + $clock(partner_lead) + $clock(pad_tolerance))}]
        }
    }
    set aims {}
    foreach column {0 1 2 3} {
        dict set aims slice_$column $slice_aim
    }
    dict set aims registers [expr {$slice_aim + $clock(slice_insertion)}]
    dict set arrivals registers $mean
    foreach {side slice} $references {
        dict set aims partner_$side [expr {[rise_arrival [get_pins u_slice_$slice/clk]] + $clock(routed_slices) - $clock(partner_lead)}]
    }
    puts [format "cts: round %d, registers at %.1f ps on average, slice pins aimed at %.1f ps (routed estimates)" $round $mean $slice_aim]
    set added 0
    dict for {name aim} $aims {
        set short [expr {$aim - [dict get $arrivals $name]}]
        # A partner output may come early within its window but not late, so it gets only whole pads
        # that keep it at or ahead of its aim (run rt18: a pad for 11.6 ps short left clk_out_west and
        # clk_out_east 10 ps ahead of their slice pins in place of 20).
        if {[string match partner_* $name]} {
            set count [expr {$short > $clock(pad_tolerance) ? int($short / $step) : 0}]
        } else {
            set count [expr {$short > $clock(pad_tolerance) ? max(1, int($short / $step)) : 0}]
        }
        puts [format "cts:   %-15s at %6.1f ps, aim %6.1f ps, %d pads" $name [dict get $arrivals $name] $aim $count]
        set last [expr {$name eq "registers" ? $root : [dict get $last_buffers $name]}]
        set point [centre [$last getBBox]]
        # The register root stays don't-touch for the tree builder, except while its pads go in
        if {$name eq "registers" && $count} {
            unset_dont_touch [get_cells [$root getName]]
        }
        for {set pad 0} {$pad < $count} {incr pad} {
            buffer_loads [list [$last getName]/A] $clock(pad_buffer) $point [$last getName]_pad
        }
        if {$name eq "registers" && $count} {
            set_dont_touch [get_cells [$root getName]]
        }
        incr added $count
    }
    if {$added == 0} {
        break
    }
    detailed_placement
}

# Shift-mode arrivals at SS: the mean of all the top's registers and that of the reference domain's.
# In the shift mode scan_mode gives both clock muxes scan_clk: the core registers take it at the end of
# the core tree, the reference-domain registers through the reference mux's short branch. The functional
# constraints hold scan_mode at 0, so a probe clock on scan_clk with scan_mode at 1 stands in for the
# shift mode here, and the functional setting is put back after it.
proc shift_arrivals {reference_pins} {
    unset_case_analysis [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_mode]
    create_clock -name shift_probe -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks shift_probe]
    set mean [mean_clock_arrival shift_probe SS]
    set total 0.0
    foreach pin $reference_pins {
        with_output_to_variable text [list report_arrival -scene SS -digits 2 $pin]
        if {![regexp {\(shift_probe \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "cts: no rising edge of scan_clk at [get_full_name $pin] in the shift probe"
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    delete_clock [get_clocks shift_probe]
    unset_case_analysis [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_mode]
    list $mean [expr {$total / [llength $reference_pins]}]
}

# Delay the reference mux's scan branch until the reference domain meets the mean of the top's registers
# in the shift mode. Without it these registers took scan_clk 550 to 660 ps ahead of that mean at SS
# (runs so04 and so12), past the shift mode's 0.5 ns port skew, and their outputs (the PLL control
# responses, its ready and scan_out[0]) needed 600 ps of hold delay. The chain is of the pad buffer,
# like the tree's own cells, so that it keeps its share of the tree's delay at every corner. The branch
# carries scan_clk alone: the functional reference clock enters the mux at its other input.
set reference_pins [all_registers -rise_clock ref_clk -edge_triggered -clock_pins]
set reference_mux [$block findInst u_ref_clock_mux.u_mux]
set reference_point [centre [[$reference_mux findITerm B1] getBBox]]
set reference_last ""
set reference_count 0
# The first round adds half of what the BUFx4 step asks, and each later round counts by the delay that
# a pad of the rounds before added (run rt34t1: 36 pads for 663 ps gave 754 ps, 20.9 ps a pad at SS).
set rate $step
set previous ""
for {set round 0} {$round < $clock(pad_rounds)} {incr round} {
    estimate_parasitics -placement
    lassign [shift_arrivals $reference_pins] mean reference
    if {$previous ne "" && $reference_count > 0} {
        set rate [expr {($reference - $first) / $reference_count}]
    }
    if {$previous eq ""} {
        set first $reference
    }
    set previous $reference
    set short [expr {$mean - $reference}]
    set count [expr {$short > $clock(pad_tolerance) ? max(1, int($short / $rate)) : 0}]
    if {$round == 0 && $count > 1} {
        set count [expr {$count / 2}]
    }
    puts [format "cts: shift round %d, registers at %.1f ps on average, reference domain at %.1f ps, %d pads" \
        $round $mean $reference $count]
    for {set pad 0} {$pad < $count} {incr pad} {
        set load [expr {$reference_last eq "" ? "u_ref_clock_mux.u_mux/B1" : "[$reference_last getName]/A"}]
        set reference_last [buffer_loads [list $load] $clock(pad_buffer) $reference_point shift_reference_$reference_count]
        incr reference_count
    }
    if {$count == 0} {
        break
    }
    detailed_placement
}
puts "cts: $reference_count pads on the reference mux's scan branch"

# Hold the branches and give the trunk and branch nets their rule
foreach inst $placed_buffers {
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [$inst getName]]
}
puts "cts: [llength $placed_buffers] trunk, branch and pad buffers placed"

# Tree figures before repair
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -digits 1 -include_internal_latency
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners with the delay cells freed. Hold waits for the ECO stage's
# extracted wires (route(hold_stage)): the placement wires misjudge the routed tree as the global
# router's estimate does, and the delay cells that they asked for here at the ROP and L2 inputs
# outlived routing with 40 ps and more of hold slack at FF, which those inputs then paid in setup at SS.
repair_timing -setup -setup_margin $clock(setup_margin) -max_utilization $repair(max_utilization)
allow_slvt
repair_timing -setup -setup_margin $clock(setup_margin) -max_utilization $repair(max_utilization)
unset_dont_use [get_lib_cells $clock(hold_cells)]
if {![info exists route(hold_stage)] || $route(hold_stage) ne "eco"} {
    repair_timing -hold -hold_margin $clock(hold_margin) -max_utilization $repair(max_utilization)
}
limit_slvt $layout(slvt_cap)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts

# Tree, skew and branch arrivals
set file $build/reports/cts_clock.rpt
report_cts -out_file $file
report_clock_skew -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
report_clock_skew -digits 1 -include_internal_latency >> $file
report_clock_latency -digits 1 >> $file
set report [open $file a]
puts $report [format "registers at SS, mean %.1f ps" [mean_clock_arrival core_clk SS]]
puts $report [format "registers at FF, mean %.1f ps" [mean_clock_arrival core_clk FF]]
dict for {name arrival} [branch_arrivals] {
    puts $report [format "%-15s %.1f ps at SS" $name $arrival]
}
close $report
puts "flow: clock tree in $file"
