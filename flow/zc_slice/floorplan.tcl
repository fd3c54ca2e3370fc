# Slice floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# Snap a length in microns down to a grid
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Sum cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Find the macros of each column
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set staging_evict [macros_of fakeram7_64x256 $floorplan(evict)]
set staging_fill  [macros_of fakeram7_64x256 $floorplan(fill)]
set size_banks    [macros_of fakeram_256x64 $floorplan(size)]
if {[llength $staging_evict] != 2 || [llength $staging_fill] != 2 || [llength $size_banks] != 2} {
    error "floorplan: expected 2 eviction, 2 fill and 2 size-table SRAMs, found\
        [llength $staging_evict], [llength $staging_fill] and [llength $size_banks]"
}
set west [list {*}$staging_evict [lindex $size_banks 0]]
set east [list {*}$staging_fill [lindex $size_banks 1]]

# Column height with a channel of two halos between macros
set column 0.0
foreach inst $west {
    set column [expr {$column + double([[$inst getMaster] getHeight]) / $dbu + 2 * $floorplan(halo)}]
}

# Size a near-square core
set site_width $platform(site_width)
set row_height $platform(row_height)
set macro_grid_x $platform(macro_grid_x)
set macro_grid_y $platform(macro_grid_y)
set margin $floorplan(core_space)
proc make_core {tap_area} {
    global cell_area macro_area floorplan column site_width row_height margin
    set need [expr {($cell_area * $floorplan(growth) + $tap_area + $macro_area) / $floorplan(utilization)}]
    set width  [snap [expr {sqrt($need)}] $site_width]
    set height [snap [expr {$need / $width}] $row_height]
    if {$height < $column} {
        set height [snap [expr {$column + $row_height}] $row_height]
        set width  [snap [expr {$need / $height}] $site_width]
    }

    # Keep the frozen core while the cells fit it within a point of the planned utilization
    if {[info exists floorplan(core)]} {
        lassign $floorplan(core) width height
        set fixed_need [expr {$need * $floorplan(utilization) / ($width * $height)}]
        if {abs($fixed_need - $floorplan(utilization)) > 0.01} {
            error [format "floorplan: the cells need %.2f%% of the frozen core, against %.0f%%" \
                [expr {100 * $fixed_need}] [expr {100 * $floorplan(utilization)}]]
        }
    }
    initialize_floorplan -site $::platform(site) \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
    list $width $height
}

# Stack a column flush with one core edge, pins toward the centre
proc place_column {insts side orient} {
    global dbu margin macro_grid_x macro_grid_y core_width core_height
    set top [expr {$margin + $core_height}]
    set bottom $margin
    set heights {}
    foreach inst $insts {
        lappend heights [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
    set free [expr {$core_height - [tcl::mathop::+ {*}$heights]}]
    set gap [expr {$free / ([llength $insts] - 1)}]
    set y $top
    foreach inst $insts height $heights {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set y [expr {$y - $height}]
        if {$y < $bottom} {
            set y $bottom
        }
        if {$side eq "west"} {
            set x [expr {ceil($margin / $macro_grid_x - 1e-6) * $macro_grid_x}]
        } else {
            set x [snap [expr {$margin + $core_width - $width}] $macro_grid_x]
        }
        set y_grid [snap $y $macro_grid_y]
        if {$y_grid < $bottom} {
            set y_grid [expr {ceil($bottom / $macro_grid_y - 1e-6) * $macro_grid_y}]
        }
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y_grid] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s %s at %.3f %.3f %s" $side [$inst getName] $x $y_grid $orient]
        set y [expr {$y - $gap}]
    }
}

# Place rows, macros and taps
proc build_core {tap_area} {
    global west east floorplan platform core_width core_height
    lassign [make_core $tap_area] core_width core_height
    source $platform(tracks)
    # Macros of the west column are mirrored so that their pins face the centre.
    place_column $::west west MY
    place_column $::east east R0
    tapcell -distance $floorplan(tap_distance) -tapcell_master $platform(tap) -endcap_master $platform(tap) \
        -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
}

# Measure the taps and size the core again with their area
proc tap_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        }
    }
    return $area
}
build_core 0.0
set taps [tap_area]
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
build_core $taps
set core [expr {$core_width * $core_height}]
set planned [expr {($cell_area * $floorplan(growth) + [tap_area] + $macro_area) / $core}]
puts [format "floorplan: core %.3f x %.3f um, taps %.1f um2, planned utilization %.2f%%" \
    $core_width $core_height [tap_area] [expr {100 * $planned}]]

# Record the sizing for the checks
set record [open $build/reports/floorplan.sizing w]
puts $record "cell_area $cell_area"
puts $record "growth $floorplan(growth)"
puts $record "tap_area [tap_area]"
puts $record "macro_area $macro_area"
puts $record "core_width $core_width"
puts $record "core_height $core_height"
puts $record "planned_utilization $planned"
close $record

# Routing layers
set_routing_layers -signal $floorplan(layers) -clock $floorplan(layers)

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

if {[info exists floorplan(pin_map)]} {

    # Place every pin where the frozen map puts it
    set channel [open $floorplan(pin_map)]
    set mapped 0
    foreach line [split [read $channel] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr mapped
    }
    close $channel
    set ports [llength [ports_of *]]
    if {$mapped != $ports} {
        error "floorplan: the pin map places $mapped pins, and the slice has $ports"
    }
} else {

    # Place the clock pin at the middle of the south edge
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set middle [expr {$die_width / 2}]
    place_pin -pin_name clk -layer $floorplan(pin_layer_v) -location [list $middle 0] -force_to_die_boundary

    # Assign the other pins to edges
    set west_end [expr {$middle - 8}]
    set east_start [expr {$middle + 8}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" 2 $middle] \
        -pin_names [ports_of {rop_ev_*}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" $middle [expr {$die_width - 2}]] \
        -pin_names [ports_of {rop_fill_*}]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 2 $west_end] \
        -pin_names [ports_of {sw_wr_valid sw_wr_ready sw_wr_data* sw_wr_addr* sw_wr_last sw_rd_*}]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $east_start [expr {$die_width - 2}]] \
        -pin_names [ports_of {sw_rsp_* sw_wr_done*}]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $west_end $middle] \
        -pin_names [ports_of {rst_n slice_id* interleave* scan_en scan_in*}]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $middle $east_start] \
        -pin_names [ports_of {scan_out*}]
    place_pins -hor_layers $floorplan(pin_layer_h) -ver_layers $floorplan(pin_layer_v) -corner_avoidance 2
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and M6 straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) \
    -pitch $grid(m6_pitch) -offset $grid(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins run on M4, under M5 straps of their own.
# Their grid has no halo, so that the core straps still reach the rails beside them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $design(macros) -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset $grid(sram_offset)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
