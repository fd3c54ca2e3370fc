# Timing ECO stage

source flow/lib/common.tcl
source flow/$level/clock.tcl
source flow/lib/ports.tcl
read_corners $clock(corners)
read_db $build/route.odb
set ::clock_tree_built 1
set_routing_layers -signal $route(layers) -clock $clock(layers)
set block [ord::get_db_block]

# Time the routed wires at each corner, and in each mode
proc time_routed_wires {file} {
    global platform
    extract_parasitics -ext_model_file $platform(rcx)
    write_spef $file
    foreach scene [get_scenes *] {
        read_spef -corner [get_name $scene] $file
    }
}

# A level that names its shift-mode constraints has its hold repaired in both modes here: on the top the
# shift mode's hold at the ROP and L2 inputs shares each input's one path with the functional setup, and
# the functional mode alone left it -17.9 ps at FF (run rt33). Its wires are extracted before the
# constraints are read, so that the port budgets count from the mean clock arrival on the routed tree:
# read before the extraction, they took a register whose early arrival at FF lay 16 ps after that of the
# register nearest the routed mean, and the stage saw 16 ps more hold at the L2 inputs than the routed
# timing gave (run rt34a1: +5.4 against -10.8 ps at an ingress register behind l2p4_rsp_data[92]).
if {[info exists route(shift_sdc)]} {
    make_modes $clock(corners)
    time_routed_wires $build/eco.spef
    read_modes $route(shift_sdc)
} else {
    read_constraints
    set_propagated_clock [all_clocks]
    time_routed_wires $build/eco.spef
}

# Print the slack that the stage is judged by
proc report_slack {label} {
    puts "eco: slack $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

report_slack before
set hold_before [worst_slack -min]

# Take the cells and nets at the router's leftover markers, to move and route them again
set marked_cells {}
set marked_nets {}
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
    foreach marker [$markers getAllMarkers] {
        foreach source [$marker getSources] {
            switch [$source getTypeName] {
                dbInst {lappend marked_cells [$source getName]}
                dbNet {lappend marked_nets [$source getName]}
            }
        }
    }
}
set marked_cells [lsort -unique $marked_cells]
set marked_nets [lsort -unique $marked_nets]
puts "eco: [llength $marked_cells] cells and [llength $marked_nets] nets at router markers"

# Note every cell, its master and place, and the pins on every net
array set masters {}
array set places {}
foreach inst [$block getInsts] {
    set masters([$inst getName]) [[$inst getMaster] getName]
    set places([$inst getName]) [$inst getLocation]
}
array set pins {}
foreach net [$block getNets] {
    set pins([$net getName]) [lsort [$net getITerms]]
}

# Repair setup on the extracted wires, then any hold that it broke
remove_fillers
global_route -start_incremental
set bare_before [bare_ports]
allow_slvt
unset_dont_use [get_lib_cells $clock(hold_cells)]
# The wires are extracted here, so the repair keeps the routing stage's margin rather than the tree
# stage's allowance for wires still to be routed, which made it resize hundreds of cells for the last
# few picoseconds and, timed in full, end worse than it began.
repair_timing -setup -setup_margin $route(setup_margin) -max_utilization $repair(max_utilization)

# Repair hold only if it fell below the lower of its own level before the stage and the tree's margin.
# A hold repair that runs at all also pads a few hundred ends that meet hold narrowly, which the ECO
# must not touch.
# A level that leaves hold to this stage (route(hold_stage) eco) repairs it to the tree's margin.
set hold_floor [expr {min($hold_before, $clock(hold_margin))}]
if {[info exists route(hold_stage)] && $route(hold_stage) eq "eco"} {
    set hold_floor $clock(hold_margin)
}
if {[worst_slack -min] < $hold_floor} {
    repair_timing -hold -hold_margin $hold_floor -max_utilization $repair(max_utilization)
}

# Delay the hold branches that the repair left, one end at a time. The repair puts its delay where it
# keeps every load's setup, so where one net feeds ends that miss hold and ends that miss setup, it adds
# nothing (run rt33: six ingress registers behind l2p5_rsp_tag[6] kept -25.0 ps at FF while four more on
# the same two buffers missed setup). Here each end that misses the hold margin at either corner gets
# delay cells right at its own pin, one at a time, while its setup slack stays at the routing margin or,
# on a path from an input port, at route(pad_setup_floor): there the functional setup at SS and the hold
# at FF share one path, and the floor says how much setup the hold may take.
proc pad_hold_branches {margin setup_margin port_floor cell most} {
    set block [ord::get_db_block]
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set start [get_property $path startpoint]
        lappend ends [list [get_full_name $pin] [get_property $start is_port]]
    }
    set padded 0
    set cells 0
    set count 0
    set left {}
    foreach end $ends {
        lassign $end name from_port
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend left "$name (port)"
            continue
        }
        set iterm [$block findITerm $name]
        set floor [expr {$from_port ? $port_floor : $setup_margin}]
        set point [centre_of [$iterm getBBox]]
        set added 0
        while {[get_property $pin slack_min] < $margin && $added < $most} {
            set pad [insert_buffer -buffer_cell $cell -load_pins $pin -location $point \
                -buffer_name hold_branch_$count -net_name hold_branch_$count]
            incr count
            set inst [$block findInst [get_full_name $pad]]
            if {[get_property $pin slack_max] < $floor} {
                # Take the cell back out: the pin returns to the net at the cell's input
                set input [[$inst findITerm A] getNet]
                set output [[$inst findITerm Y] getNet]
                $iterm disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                $iterm connect $input
                break
            }
            incr added
        }
        if {$added} {
            incr padded
            incr cells $added
        }
        set slack [get_property $pin slack_min]
        if {$slack < $margin} {
            lappend left [format "%s (hold %.1f ps, setup %.1f ps)" $name $slack [get_property $pin slack_max]]
        }
    }
    puts "eco: [llength $ends] ends under the hold margin, $padded given $cells delay cells at their pins"
    foreach name $left {
        puts "eco:   left under the margin: $name"
    }
}

proc centre_of {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

if {[info exists route(branch_hold_cell)]} {
    pad_hold_branches $hold_floor $route(setup_margin) $route(pad_setup_floor) $route(branch_hold_cell) \
        $route(branch_hold_most)
}
restore_port_buffers $bare_before $repair(port_buffer)

# Lock the cells that kept their master, so that only new, resized and marked cells are legalized
set locked {}
array set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $marked_cells $name] < 0 && [info exists masters($name)] && $masters($name) eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        set touched($name) $inst
    }
}
puts "eco: [array size touched] new, resized or marked cells, [llength $locked] locked"

# Pad the marked cells by a site on each side, so that the legalizer moves them off their neighbours
foreach name $marked_cells {
    set_placement_padding -instances [get_cells $name] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Collect the nets whose pins changed or moved, and those at the markers
array set dirty {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins($name)] || $pins($name) ne [lsort [$net getITerms]]} {
        set dirty($name) $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists touched($name)] && $places($name) eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set dirty([$net getName]) $net
        }
    }
}
foreach name $marked_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set dirty($name) $net
    }
}

# Drop their wires and route them again
set count 0
foreach {name net} [array get dirty] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr count
}
puts "eco: $count nets to route again"
global_route -end_incremental
filler_placement $route(fill_cells)
global_connect
check_placement -verbose
detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -top_routing_layer $route(top_layer) \
    -droute_time_limit $route(time_limit) \
    -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt

time_routed_wires $build/eco.spef
report_slack after
save_stage eco
report_stage eco
