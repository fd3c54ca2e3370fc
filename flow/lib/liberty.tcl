# Liberty files of a level at one corner

lassign $argv level corner
source flow/lib/platform.tcl
source flow/$level/setup.tcl

foreach vt $layout(vts) {
    puts [join [platform_libs $corner $vt] \n]
}
foreach macro $design(macros) {
    puts [platform_macro_lib $macro]
}
