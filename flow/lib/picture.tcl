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

# Draw cells, macros and pins over the M5 and M6 straps, without the rails and lower layers
set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
