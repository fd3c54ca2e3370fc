# Hand-off views of a routed level

source flow/lib/common.tcl
set view $::env(HANDOFF_VIEW)
set source $::env(HANDOFF_SOURCE)
set top $design(top)

# Abstract with supply pins, every layer in use blocked
if {$view eq "lef"} {
    read_libraries
    read_db $source/final.odb
    write_abstract_lef -bloat_occupied_layers $build/$top.lef
    puts "handoff: wrote $build/$top.lef"
    exit
}

# Netlists with and without supply pins
# The plain netlist leaves out taps, fillers and decaps, as the flow's own does. The one with supply
# pins keeps every cell, for tools that check the layout's cells and supplies.
if {$view eq "netlist"} {
    read_libraries
    read_db $source/final.odb
    set physical [list $platform(tap)]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            foreach pattern $route(fill_cells) {
                if {[string match $pattern [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $build/$top.v

    # Give every supply net a port, as the abstract gives it a pin. The top's PLL supplies are nets
    # without a port in the layout.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
            set bterm [odb::dbBTerm_create $net [$net getName]]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
        }
    }
    write_verilog -include_pwr_gnd $build/$top.pg.v
    puts "handoff: wrote $build/$top.v and $build/$top.pg.v"
    exit
}

# Timing model of one corner, with only that corner's libraries loaded
set corner [string toupper $view]
read_libraries $corner
read_db $source/final.odb

# Give a clock that starts on an instance pin a port of its own on the same net, since the model can
# only relate its arcs to a pin of the cell. The pin is marked internal in the model below, because
# neither the layout nor the netlist has it.
set internal_clock {}
if {$top eq "zc_top"} {
    set internal_clock {core_clk u_pll clk_out}
}
set sdc_map {}
if {[llength $internal_clock]} {
    lassign $internal_clock clock_name instance pin
    set block [ord::get_db_block]
    set iterm [[$block findInst $instance] findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    set bterm [odb::dbBTerm_create $net $clock_name]
    $bterm setIoType INPUT
    $bterm setSigType CLOCK
    set sdc_map [list "\[get_pins $instance/$pin\]" "\[get_ports $clock_name\]"]
}

# Time from the functional constraints without their port drivers, which would be counted into every
# arc of the model
set constraints $layout(sdc)
if {[info exists layout(signoff_sdc)]} {
    set constraints $layout(signoff_sdc)
}
set sdc $build/$top.model.sdc
set input [open $constraints]
set output [open $sdc w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $output [string map $sdc_map $line]
    }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/${top}_$corner.spef

# Write the model
set name ${top}_$corner
set model $build/$name.lib
write_timing_model -library_name $name -cell_name $top $model

# Mark the clock's own pin internal
if {[llength $internal_clock]} {
    set file [open $model]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock_name\") \{" $text]
    set direction [string first "direction : input;" $text $start]
    if {$start < 0 || $direction < 0 || $direction - $start > 200} {
        error "handoff: no input pin $clock_name in $model"
    }
    set text [string replace $text $direction [expr {$direction + 17}] "direction : internal;"]
    set file [open $model w]
    puts -nonewline $file $text
    close $file
}
puts "handoff: wrote $model"
