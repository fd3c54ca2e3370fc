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
# The release registers of slice c's reset branch (reset_branches) belong right at its rst_n pin. Each
# slice's request FIFOs, its response merge and the last stage of its response links and completions
# belong next to its switch pins (slice_fifos). The link stages between (link_stages) are spread evenly
# along the spine, so that no stretch between two registers is longer than the switch's tables allow.
# The port logic at the spine's ends is left to the placer: held in regions there, or in the columns,
# it piled up against the regions' edges and overflowed the horizontal tracks (runs rt02 to rt05).
proc region_of {name} {
    set index {\\?\[([0-9]+)\\?\]}
    set kinds $::place(regions)
    if {"reset_branches" in $kinds} {
        if {[regexp "^g_reset_branch$index\\." $name -> slice] && $slice < 8} {
            return branch_$slice
        }
    }
    if {"slice_fifos" in $kinds} {
        if {[regexp "^u_switch\\.u_(write|read)\\.ingress$index\\." $name -> network slice]} {
            return request_$slice
        }
        if {[regexp "^u_switch\\.u_response\\.egress$index\\." $name -> slice]} {
            return response_$slice
        }
    }
    if {[regexp "^u_switch\\.u_(write|read|response)\\.spine$index\\.lane$index\\.u_link\\.stage$index\\." \
            $name -> network side slice stage]} {
        return [stage_region $network $side $slice $stage]
    }
    if {[regexp "^u_switch\\.u_done\\.spine$index\\.lane$index\\.stage$index\\." $name -> side slice stage]} {
        return [stage_region done $side $slice $stage]
    }
    return ""
}

# Region of a link stage: the slice's own region for the last response stage, none for the last
# request stage, else the stretch's own box
proc stage_region {network side slice stage} {
    set table [expr {$network in {write read} ? "request" : "response"}]
    set count [lindex $::switch_stages($table,$side) [expr {$slice % 4}]]
    if {$stage == $count - 1} {
        if {$table eq "request"} {
            return ""
        }
        return [expr {"slice_fifos" in $::place(regions) ? "response_$slice" : ""}]
    }
    if {"link_stages" ni $::place(regions)} {
        return ""
    }
    return [list stage $table $side $slice $stage $count]
}

# Make an inclusive region of one or more boxes with its group
proc make_region {name args} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach {x0 y0 x1 y1} $args {
        odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    }
    return [odb::dbGroup_create $region $name]
}

# Link stages per slice column, as in the switch's tables
set switch_stages(request,0)  {1 2 2 3}
set switch_stages(request,1)  {3 3 2 1}
set switch_stages(response,0) {1 2 3 3}
set switch_stages(response,1) {3 2 2 1}

# Middle and span of a slice's request or response data pins
proc pin_span {slice table} {
    set bus [expr {$table eq "request" ? "sw_wr_data" : "sw_rsp_data"}]
    set xs {}
    foreach bit {0 127} {
        set box [[[$::block findInst u_slice_$slice] findITerm "$bus\[$bit\]"] getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {abs([lindex $xs 0] - [lindex $xs 1])}]
}
proc pin_x {slice table} {
    lindex [pin_span $slice $table] 0
}

# Hold the switch's register stages next to the pins they serve
# The regions are made here rather than in the floorplan, because the scan swap rebuilds every flop and
# would drop it from its group.
set band $floorplan(slice_band)
set low [expr {$spine_low + $floorplan(slice_halo)}]
set high [expr {$spine_high - $floorplan(slice_halo)}]
set middle [expr {($spine_low + $spine_high) / 2}]
# Each slice-side box is as wide as the data pins it serves, and at least place(slice_box).
if {"slice_fifos" in $place(regions)} {
    for {set slice 0} {$slice < 8} {incr slice} {
        if {$slice < 4} {
            set y0 [expr {$high - $band}]
            set y1 $high
        } else {
            set y0 $low
            set y1 [expr {$low + $band}]
        }
        foreach table {request response} {
            lassign [pin_span $slice $table] x span
            set half [expr {max($place(slice_box), $span) / 2}]
            set groups(${table}_$slice) [make_region ${table}_$slice [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
        }
    }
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
# Sort every switch register into its region
set members {}
set stage_cells {}
foreach inst [$block getInsts] {
    set region [region_of [$inst getName]]
    if {[lindex $region 0] eq "stage"} {
        dict lappend stage_cells [lrange $region 1 end] $inst
    } elseif {$region ne ""} {
        $groups($region) addInst $inst
        dict incr members $region
    }
}

# Spread the link stages along the spine
# Stage k of n sits at (k + 1) / n of the way from the source's pins to the far end, in the half of
# the spine that faces the slice, between the slice-side boxes. Boxes that would overlap are joined,
# each sized for its registers at the stage density.
set west_end [um [[[$block findInst u_slice_0] getBBox] xMin]]
set east_end [um [[[$block findInst u_slice_3] getBBox] xMax]]
set boxes {}
dict for {key cells} $stage_cells {
    lassign $key table side slice stage count
    set far [expr {$side == 0 ? $west_end : $east_end}]
    set pin [pin_x $slice $table]
    if {$table eq "request"} {
        set x [expr {$pin + ($stage + 1.0) / $count * ($far - $pin)}]
    } else {
        set x [expr {$far + ($stage + 1.0) / $count * ($pin - $far)}]
    }
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    lappend boxes [list [expr {$slice < 4 ? "north" : "south"}] $x $area $cells]
}
set stage_height [expr {($high - $low) / 2 - $band}]
foreach half {north south} {
    set row {}
    foreach box $boxes {
        if {[lindex $box 0] eq $half} {
            lassign $box - x area cells
            lappend row [list $x $area $cells]
        }
    }
    set row [lsort -real -index 0 $row]
    set joined 1
    while {$joined} {
        set joined 0
        set next {}
        foreach item $row {
            if {[llength $next]} {
                lassign [lindex $next end] x0 area0 cells0
                lassign $item x1 area1 cells1
                set width0 [expr {max($place(stage_width), $area0 / $place(stage_density) / $stage_height)}]
                set width1 [expr {max($place(stage_width), $area1 / $place(stage_density) / $stage_height)}]
                if {$x1 - $x0 < ($width0 + $width1) / 2} {
                    set area [expr {$area0 + $area1}]
                    set x [expr {($x0 * $area0 + $x1 * $area1) / $area}]
                    lset next end [list $x $area [concat $cells0 $cells1]]
                    set joined 1
                    continue
                }
            }
            lappend next $item
        }
        set row $next
    }
    set count 0
    foreach item $row {
        lassign $item x area cells
        set width [expr {max($place(stage_width), $area / $place(stage_density) / $stage_height)}]
        set x0 [expr {max($west_end, $x - $width / 2)}]
        set x1 [expr {min($east_end, $x0 + $width)}]
        if {$half eq "north"} {
            set y0 $middle
            set y1 [expr {$high - $band}]
        } else {
            set y0 [expr {$low + $band}]
            set y1 $middle
        }
        set name stages_${half}_$count
        set group [make_region $name $x0 $y0 $x1 $y1]
        foreach inst $cells {
            $group addInst $inst
        }
        puts [format "place: region %s at x %.1f to %.1f um holds %d cells" $name $x0 $x1 [llength $cells]]
        incr count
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

# Release the regions once the cells stand where they steer them
# The legalizer keeps every cell outside a group out of its region, so kept regions would push the
# select gates and repair buffers between the switch's registers out of the spine's ends.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

save_stage global_place
report_stage global_place
