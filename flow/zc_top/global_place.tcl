# Top global placement stage

source flow/lib/common.tcl
load_stage scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# Read the spine from the placed slices
set die_width [um [[$block getDieArea] xMax]]
set spine_low [um [[[$block findInst u_slice_4] getBBox] yMax]]
set spine_high [um [[[$block findInst u_slice_0] getBBox] yMin]]

# Region of a switch register or reset branch, by name, for the kinds that the settings hold in place
# The FIFOs that drive the L2 pins (port_outputs), those that take them with the completion launch
# (port_inputs), and the port arbiters and spine-end response merges (port_arbiters) belong at the
# spine's west end for ports 0 to 3 and at its east end for ports 4 to 7. The release registers of
# slice c's reset branch (reset_branches) belong right at its rst_n pin, because the slice's own ready
# outputs follow that pin within the cycle. Each slice's request FIFOs,
# response FIFO and merge, and its reset branch, belong next to its switch pins.
proc region_of {name} {
    set index {\\?\[([0-9]+)\\?\]}
    set kinds $::place(regions)
    if {"port_outputs" in $kinds} {
        if {[regexp "^u_switch\\.u_(write|read)\\.egress$index\\.u_egress\\." $name -> network port]} {
            return [expr {$port < 4 ? "west_ports" : "east_ports"}]
        }
    }
    if {"port_inputs" in $kinds} {
        if {[regexp "^u_switch\\.u_response\\.ingress$index\\." $name -> port]} {
            return [expr {$port < 4 ? "west_ports" : "east_ports"}]
        }
        if {[regexp "^u_switch\\.u_done\\.launch$index" $name -> bit]} {
            return [expr {$bit < 32 ? "west_ports" : "east_ports"}]
        }
    }
    if {"port_arbiters" in $kinds} {
        if {[regexp "^u_switch\\.u_(write|read)\\.egress$index\\.u_merge\\." $name -> network port]} {
            return [expr {$port < 4 ? "west_ports" : "east_ports"}]
        }
        if {[regexp "^u_switch\\.u_response\\.spine$index\\.lane$index\\.u_merge\\." $name -> side slice]} {
            return [expr {$side == 0 ? "west_ports" : "east_ports"}]
        }
    }
    if {"reset_branches" in $kinds} {
        if {[regexp "^g_reset_branch$index\\." $name -> slice] && $slice < 8} {
            return branch_$slice
        }
    }
    if {"slice_fifos" in $kinds} {
        if {[regexp "^u_switch\\.u_(write|read)\\.ingress$index\\." $name -> network slice]
            || [regexp "^u_switch\\.u_response\\.egress$index\\." $name -> slice]
            || ([regexp "^g_reset_branch$index\\." $name -> slice] && $slice < 8)} {
            return slice_$slice
        }
    }
    return ""
}

# Make an inclusive region with its group
proc make_region {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    return [odb::dbGroup_create $region $name]
}

# Hold the switch's register stages next to the pins they serve
# The regions are made here rather than in the floorplan, because the scan swap rebuilds every flop and
# would drop it from its group.
set band $floorplan(slice_band)
set low [expr {$spine_low + $floorplan(slice_halo)}]
set high [expr {$spine_high - $floorplan(slice_halo)}]
if {"slice_fifos" in $place(regions)} {
    for {set slice 0} {$slice < 8} {incr slice} {
        set box [[$block findInst u_slice_$slice] getBBox]
        if {$slice < 4} {
            set groups(slice_$slice) [make_region slice_$slice [um [$box xMin]] [expr {$high - $band}] \
                [um [$box xMax]] $high]
        } else {
            set groups(slice_$slice) [make_region slice_$slice [um [$box xMin]] $low \
                [um [$box xMax]] [expr {$low + $band}]]
        }
    }
    set low [expr {$low + $band}]
    set high [expr {$high - $band}]
}
if {"reset_branches" in $place(regions)} {
    set half [expr {$floorplan(branch_box) / 2}]
    for {set slice 0} {$slice < 8} {incr slice} {
        set box [[[$block findInst u_slice_$slice] findITerm rst_n] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$slice < 4} {
            set groups(branch_$slice) [make_region branch_$slice [expr {$x - $half}] \
                [expr {$spine_high - $floorplan(slice_halo) - 2 * $half}] [expr {$x + $half}] \
                [expr {$spine_high - $floorplan(slice_halo)}]]
        } else {
            set groups(branch_$slice) [make_region branch_$slice [expr {$x - $half}] $low \
                [expr {$x + $half}] [expr {$low + 2 * $half}]]
        }
    }
}
if {[llength $place(regions)]} {
    set groups(west_ports) [make_region west_ports 0 $low $floorplan(port_band) $high]
    set groups(east_ports) [make_region east_ports [expr {$die_width - $floorplan(port_band)}] $low \
        $die_width $high]
}
set members {}
foreach inst [$block getInsts] {
    set region [region_of [$inst getName]]
    if {$region ne ""} {
        $groups($region) addInst $inst
        dict incr members $region
    }
}

# Gates that drive a pin and nothing else, back to the first register, port or shared net
proc private_cone {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return {}
    }
    set loads {}
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } else {
            dict set loads [[$pin getInst] getName] 1
        }
    }
    if {$driver eq "" || [dict size $loads] != 1 || [[$driver getMaster] isBlock]
        || [$driver findITerm CLK] ne "NULL"} {
        return {}
    }
    set cone [list $driver]
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
            lappend cone {*}[private_cone $pin]
        }
    }
    return $cone
}

# Hold each slice's reset gate with its branch registers
if {"reset_branches" in $place(regions)} {
    for {set slice 0} {$slice < 8} {incr slice} {
        foreach inst [private_cone [[$block findInst u_slice_$slice] findITerm rst_n]] {
            if {[$inst getGroup] eq "NULL"} {
                $groups(branch_$slice) addInst $inst
                dict incr members branch_$slice
            }
        }
    }
}
dict for {region count} $members {
    puts "place: region $region holds $count cells"
}

global_placement -timing_driven -density $place(density)

save_stage global_place
report_stage global_place
