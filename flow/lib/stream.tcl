# GDS of a routed level

lassign $argv level build
source flow/lib/platform.tcl
source flow/$level/setup.tcl

# Views of the cells and macros, and the cells' layouts
set lefs [list $platform(tech_lef)]
set layouts {}
foreach vt $layout(vts) {
    lappend lefs $platform(lef,$vt)
    lappend layouts $platform(gds,$vt)
}
foreach macro $design(macros) {
    lappend lefs [platform_macro_lef $macro]
}
if {[info exists design(layouts)]} {
    lappend layouts {*}$design(layouts)
}

# Give the merge whole paths, because it looks for LEF files from the DEF's folder
set lefs [lmap path $lefs {file normalize $path}]
set layouts [lmap path $layouts {file normalize $path}]

# Merge them into the routed DEF
exec klayout -zz -r flow/lib/gds.py \
    -rd def_file=$build/final.def \
    -rd gds_file=$build/final.gds \
    -rd tech=$platform(layers) \
    -rd lefs=[join $lefs] \
    -rd cells=[join $layouts] \
    -rd top=$design(top) \
    -rd empty=[join $route(black_boxes) |] >@ stdout 2>@ stderr
