# Abstract views of a routed block

source flow/lib/common.tcl
set view $::env(FLOW_VIEW)
set views $build/views
file mkdir $views

# Write the LEF with the supply straps as pins and every layer in use blocked
if {$view eq "lef"} {
    read_libraries
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design(top).lef
    puts "views: $views/$design(top).lef"
    exit
}

# Read one corner alone, since with several loaded every model gets the slow corner's clock to output
set corner [string toupper $view]
read_libraries $corner
read_db $build/final.odb

# Time from the functional constraints, which sign-off reads, without their port drivers. A driving
# cell on the clock port would be counted into every arc of the model.
set sdc $views/$design(top).views.sdc
set source [open [expr {[info exists layout(signoff_sdc)] ? $layout(signoff_sdc) : $layout(sdc)}]]
set target [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Write the Liberty model
set name $design(top)_$view
write_timing_model -library_name $name -cell_name $design(top) $views/$name.lib
puts "views: $views/$name.lib"
