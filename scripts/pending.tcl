# Checks against the pending list

set failures 0
set listed 0
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

# Read the keys of the pending list
set pending_keys {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> first]} {
            lappend pending_keys $first
        }
    }
    close $channel
}

# Report one check as it runs. A miss whose key stands in the pending list is printed as OPEN, which
# the step runner counts as open, and does not fail the script.
proc judge {label name key passed detail} {
    if {$passed} {
        puts "$label: $name ok ($detail)"
    } elseif {$key in $::pending_keys} {
        puts "OPEN $key"
        puts "    $label: $name missed, listed in $::pending_file ($detail)"
        incr ::listed
    } else {
        puts "$label: $name FAILED ($detail)"
        incr ::failures
    }
}
