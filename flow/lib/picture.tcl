# Layout picture

source flow/lib/platform.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

# Read the views and the layout
read_lef $platform(tech_lef)
foreach vt $layout(vts) {
    read_lef $platform(lef,$vt)
}
foreach macro $design(macros) {
    read_lef [platform_macro_lef $macro]
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the layers that the level hides
# PICTURE_HIDE names more layers to leave out, such as the rails that cover a placed level's cells
set hidden {}
set layers $picture(hidden)
if {[info exists ::env(PICTURE_HIDE)]} {
    lappend layers {*}$::env(PICTURE_HIDE)
}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
# PICTURE_DENSITY draws the placement density over a placed level, whose cells are too small to show
if {[info exists ::env(PICTURE_DENSITY)]} {
    lappend hidden -display_option [list "Heat Maps/Placement Density" true]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
