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
set hidden {}
foreach layer $picture(hidden) {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
