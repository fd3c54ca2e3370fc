# Synthesis script

set level  $::env(FLOW_LEVEL)
set out    $::env(SYNTH_OUT)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the cell libraries, LVT first, macros last
set libs {}
foreach vt $synth(vts) {
    lappend libs {*}[platform_libs SS $vt]
}
foreach macro $design(macros) {
    lappend libs [platform_macro_lib $macro]
}
read_liberty {*}$libs
read_lef $platform(tech_lef)
foreach vt $synth(vts) {
    read_lef $platform(lef,$vt)
}

# Bar cells that scan or layout cannot take
set_dont_use [get_lib_cells $synth(dont_use)]
set_tie_cells -per_port -high $platform(tie_high) -low $platform(tie_low)

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_reset_inputs $synth(reset)

# Read the RTL
set params {}
foreach param $::env(SYNTH_PARAMS) {
    lappend params -parameter $param
}
read_rtl -top $design(top) {*}$params {*}$::env(SYNTH_FILES)
link_design

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $synth(sdc)

# Keep every instantiated clock gate, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Gate the clocks of enabled register groups
if {[info exists synth(clock_gate)]} {
    set_clock_gating -cells $synth(clock_gate) -min_bits $synth(clock_gate_bits)
}

# Build and write, with the stages and gate hints that guide the equivalence checker
synthesize -stages $out/hints
write_netlist $out/$design(top).v
write_hints $out/hints
puts "synth: [llength [get_cells -quiet -filter "ref_name =~ ICG*"]] clock gates in the netlist"
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
puts "synth: netlist in $out/$design(top).v"
