# Slice input arrivals in the placed top

source flow/lib/common.tcl
load_stage place
read_constraints
estimate_parasitics -placement
set period 709.0

# Group a slice pin by its port group
proc port_group {pin} {
    regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} port
    foreach {pattern group} {rop_* rop sw_* sw scan_* scan rst_n rst_n interleave interleave clk clk} {
        if {[string match $pattern $port]} {
            return $group
        }
    }
    return other
}

# Inputs: the latest arrival at any copy's pin, after the clock at the top's registers
set inputs {}
foreach path [find_timing_paths -to [get_pins -filter "direction == input" u_slice_*/*] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path pin]]
    set group [port_group $pin]
    set arrival [expr {1e12 * [$path arrival]}]
    if {![dict exists $inputs $group] || $arrival > [lindex [dict get $inputs $group] 0]} {
        dict set inputs $group [list $arrival $pin]
    }
}

# Print the table
puts "budget: group, latest arrival at any copy's pin (ps), worst pin"
foreach group [lsort [dict keys $inputs]] {
    lassign [dict get $inputs $group] arrival pin
    puts [format "budget: %-10s %8.1f  %s" $group $arrival $pin]
}
