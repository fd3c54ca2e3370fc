# Top floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set db    [ord::get_db]

# Snap a length in microns to a grid
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
proc um {value} {
    expr {double($value) / $::dbu}
}

# Read the slice size from its abstract
set slice_master [$db findMaster zc_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set pll_master   [$db findMaster zc_pll]
set pll_width    [um [$pll_master getWidth]]
set pll_height   [um [$pll_master getHeight]]

# Size the die from the slices, the west column, the channels and the spine
# Macro origins stay on 0.192 um, the common grid of the M5 and M7 tracks.
set macro_grid 0.192
set column  [expr {ceil($floorplan(west_column) / $macro_grid) * $macro_grid}]
# The slice pitch is the widest on the grid that keeps each channel within floorplan(channel).
set pitch   [snap [expr {$slice_width + $floorplan(channel) + 1e-6}] $macro_grid]
set east_column [expr {ceil($floorplan(east_column) / $macro_grid) * $macro_grid}]
set die_width  [expr {$column + 3 * $pitch + $slice_width + $east_column}]
set die_width  [expr {ceil($die_width / $macro_grid) * $macro_grid}]
# A band along the north and south edges holds the ROP ports' buffers and hold cells.
set rop_band   [expr {ceil($floorplan(rop_band) / $macro_grid) * $macro_grid}]
set north_row  [expr {ceil(($rop_band + $slice_height + $floorplan(spine)) / $macro_grid) * $macro_grid}]
set die_height [expr {$north_row + $slice_height + $rop_band}]
set spine_low  [expr {$rop_band + $slice_height}]
set spine_high $north_row
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
    $slice_width $slice_height $die_width $die_height [expr {$spine_high - $spine_low}]]

# Rows cover the whole die. The slices stand a band's width inside the north and south edges, and each
# ROP pin lies on the edge straight out from its slice's pin, with its buffer in the band between.
initialize_floorplan -site $platform(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform(tracks)

# Place the slices
# The south row is mirrored about the x axis, so that its switch pins face the spine.
for {set slice 0} {$slice < 8} {incr slice} {
    set column_index [expr {$slice % 4}]
    set x [expr {$column + $column_index * $pitch}]
    if {$slice < 4} {
        set y $north_row
        set orient R0
    } else {
        set y $rop_band
        set orient MX
    }
    # The rows end below the die's north edge, so the north row is placed through the database rather
    # than by the macro command, which keeps macros inside the rows.
    set inst [$block findInst u_slice_$slice]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: u_slice_%d at %.3f %.3f %s" $slice $x $y $orient]
}

# Place the PLL in the northwest corner
set pll_x [expr {ceil($floorplan(pll_offset) / $macro_grid) * $macro_grid}]
set pll_y [snap [expr {$die_height - $pll_height - $floorplan(pll_offset)}] $macro_grid]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
set pll [$block findInst u_pll]
$pll setPlacementStatus FIRM
puts [format "floorplan: u_pll at %.3f %.3f" $pll_x $pll_y]

# Keep cells off the PLL and a ring around it, and signal wires below M7 off the PLL
set halo [expr {round($floorplan(pll_halo) * $dbu)}]
set box [$pll getBBox]
set pll_keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
odb::dbBlockage_create $block {*}$pll_keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep cells a little off the slices' edges
set slice_halo [expr {round($floorplan(slice_halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zc_slice"} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $slice_halo)}] \
            [expr {max(0, [$box yMin] - $slice_halo)}] [expr {[$box xMax] + $slice_halo}] \
            [expr {min([$box yMax] + $slice_halo, round($die_height * $dbu))}]
    }
}

# Cut the rows around the macros and add taps
cut_rows -halo_width_x $floorplan(slice_halo) -halo_width_y $floorplan(slice_halo)
tapcell -distance $floorplan(tap_distance) -tapcell_master $platform(tap) -endcap_master $platform(tap)

# Remove the rows and taps that the PLL's keep-out covers
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lassign $pll_keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "floorplan: $removed taps removed under the PLL keep-out"

# Routing layers
set_routing_layers -signal $floorplan(layers) -clock $floorplan(layers)

# Place each ROP pin on the die's edge straight out from its slice's pin
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^rop([0-7])_(.*)$} $name -> slice pin]} {
        continue
    }
    set iterm [[$block findInst u_slice_$slice] findITerm rop_$pin]
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$slice < 4 ? $die_height : 0}]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list [um [$box dx]] [um [$box dy]]] -force_to_die_boundary
    incr placed
}
puts "floorplan: $placed ROP pins placed straight out from their slices' pins"

# Ports of a group, by name patterns
proc ports_of {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# L2 ports at the spine's ends, over the pin height in the columns, control and scan pins below the
# PLL, partner clocks on their edges
set band_low  [expr {($spine_low + $spine_high - $floorplan(pin_height)) / 2 + 2}]
set band_high [expr {($spine_low + $spine_high + $floorplan(pin_height)) / 2 - 2}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_low $band_high] \
    -pin_names [ports_of {l2p0_* l2p1_* l2p2_* l2p3_* clk_out_west}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_low $band_high] \
    -pin_names [ports_of {l2p4_* l2p5_* l2p6_* l2p7_* clk_out_east}]
set control_high [expr {$pll_y - $floorplan(pll_halo)}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$band_high + 4}] $control_high] \
    -pin_names [ports_of {pll_ref_clk pll_ctrl_* ref_rst_n rst_n rst_out_n scan_*}]
set middle [expr {$column + 2 * $pitch - ($pitch - $slice_width) / 2}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 2}] [expr {$middle + 2}]] \
    -pin_names clk_out_north
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 2}] [expr {$middle + 2}]] \
    -pin_names clk_out_south
place_pins -hor_layers "$floorplan(pin_layer_h) M6" -ver_layers $floorplan(pin_layer_v) \
    -min_distance 1 -min_distance_in_tracks

# Power nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {^u_pll$} -pin_pattern {^VSSPLL$} -ground
global_connect

# Cut the core grid out over the PLL
set cutout {}
foreach layer {M7 M8 M9} {
    lappend cutout [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$pll_keepout]
}

# Core grid: rails, M7 straps over everything, M8 and M9 mesh
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -spacing $grid(m7_spacing) \
    -pitch $grid(m7_pitch) -offset $grid(m7_offset)

# Put a pair of M7 straps on each slice column's middle line, where sign-off takes in the slice's
# current. Over column 0 the pair comes within the wide-metal spacing of a regular strap, and the grid
# generator drops it without a message, so that column has no pair.
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -spacing $grid(m7_spacing) \
    -pitch $pitch -offset [expr {$column + $slice_width / 2 + $grid(m7_middle)}]

# Put one more M7 pair over the trunk's buffers in the west column, at the rows' east end, where the
# rails reach the nearest straps only 7 to 8 um to the west. Sign-off's ir check alone on rt22 read
# 10.1 mV on VSS at the BUFx24 trunk buffer there, in a run that left the slices' current out; with
# the slices' current and the pair, the release run read 9.5 mV on VDD at the same buffer.
set west_pair [expr {$column - $floorplan(slice_halo) - $grid(west_pair_inset) - 2 * $grid(m7_width) - $grid(m7_spacing)}]
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -spacing $grid(m7_spacing) \
    -pitch $die_width -offset $west_pair
add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -spacing $grid(m8_spacing) \
    -pitch $grid(m8_pitch) -offset $grid(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -spacing $grid(m9_spacing) \
    -pitch $grid(m9_pitch) -offset $grid(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the M7 straps need their cuts spread too: without a pitch, their V6 cuts
# stand 34 nm apart against 45 (run so06).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default via arrays between M8 and M9 break the spacing rule, so their cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps join the M7 straps above
# The default via arrays between M6 and M7 break the V6 spacing rule, so their cuts are spread.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells zc_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
pdngen

# PLL supply: own M8 and M9 straps over the macro, joined to its M7 stripes
foreach obstruction $cutout {
    odb::dbObstruction_destroy $obstruction
}
pdngen -reset
set_voltage_domain -name CORE -power VDDPLL -ground VSSPLL
define_pdn_grid -name pll -voltage_domains CORE -macro -cells zc_pll -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid pll -layer M8 -width $grid(m8_width) -spacing $grid(m8_spacing) \
    -pitch $grid(pll_m8_pitch) -offset $grid(pll_m8_offset)
add_pdn_stripe -grid pll -layer M9 -width $grid(m9_width) -spacing $grid(m9_spacing) \
    -pitch $grid(pll_m9_pitch) -offset $grid(pll_m9_offset)
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
pdngen

# Keep the partner clock pins on the north and south edges clear of the M5 pads that the grid's via
# stacks put under each M7 strap: a pin within a spacing of them breaks the M5 spacing rule at the
# die edge (run rt09). Each pin moves to the M5 track in its window that lies farthest from any strap.
proc m7_strap_spans {} {
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box dy] > [$box dx]} {
                    lappend spans [list [um [$box xMin]] [um [$box xMax]]]
                }
            }
        }
    }
    if {![llength $spans]} {
        error "floorplan: no M7 straps found"
    }
    return $spans
}
proc strap_clearance {x spans} {
    set clearance 1e9
    foreach span $spans {
        lassign $span x0 x1
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set clearance [expr {min($clearance, $distance)}]
    }
    return $clearance
}
set spans [m7_strap_spans]
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
foreach {name y} [list clk_out_north $die_height clk_out_south 0] {
    set best ""
    foreach track $m5_tracks {
        set x [um $track]
        if {$x < $middle - 2 || $x > $middle + 2} {
            continue
        }
        set clearance [strap_clearance $x $spans]
        if {$best eq "" || $clearance > [lindex $best 1] + 1e-6
                || (abs($clearance - [lindex $best 1]) <= 1e-6 && abs($x - $middle) < abs([lindex $best 0] - $middle))} {
            set best [list $x $clearance]
        }
    }
    if {$best eq "" || [lindex $best 1] < 0.5} {
        error "floorplan: no M5 track for $name within 2 um of [format %.3f $middle] clears the M7 straps by 0.5 um"
    }
    place_pin -pin_name $name -layer M5 -location [list [lindex $best 0] $y] -pin_size {0.024 0.084} \
        -force_to_die_boundary
    puts [format "floorplan: %s at x %.3f um, %.3f um clear of the M7 straps" $name {*}$best]
}

# Record the feed points: a point on each M9 strap under a bump's pad, the two rails' bumps half a
# pitch apart in both axes
proc m9_straps {net} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend found [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
    return $found
}
proc feed_points {net shift} {
    set bump $::grid(bump_pitch)
    set pad [expr {$::grid(bump_pad) / 2}]
    set straps [m9_straps $net]
    set points {}
    for {set x [expr {(0.5 + $shift) * $bump}]} {$x < $::die_width} {set x [expr {$x + $bump}]} {
        for {set y [expr {(0.5 + $shift) * $bump}]} {$y < $::die_height} {set y [expr {$y + $bump}]} {
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                set middle [expr {($x0 + $x1) / 2}]
                if {abs($middle - $x) <= $pad && $y > $y0 && $y < $y1} {
                    lappend points [format {["M9", %.3f, %.3f]} $middle $y]
                }
            }
        }
    }
    return $points
}
set record [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} shift {0 0.5} {
    set points [feed_points $net $shift]
    puts $record "sources.$net = \[[join $points {, }]\]"
    puts "floorplan: [llength $points] feed points for $net"
}
foreach net {VDDPLL VSSPLL} {
    lassign [lindex [m9_straps $net] 0] x0 x1 y0 y1
    puts $record [format {sources.%s = [["M9", %.3f, %.3f]]} $net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
close $record

# Give the PLL's supplies a pin on their first M9 strap, around the feed point
# The core grid reaches the die's edge and gets its pins there, but the PLL's straps stay over the
# macro, so without these the layout has no VDDPLL or VSSPLL pin and the grid check finds no source.
foreach net {VDDPLL VSSPLL} type {POWER GROUND} {
    lassign [lindex [m9_straps $net] 0] x0 x1 y0 y1
    set middle [expr {($y0 + $y1) / 2}]
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType $type
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M9] [expr {round($x0 * $dbu)}] [expr {round(($middle - 1.0) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($middle + 1.0) * $dbu)}]
    $bpin setPlacementStatus FIRM
    puts "floorplan: pin $net on M9 at [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f $middle] um"
}
