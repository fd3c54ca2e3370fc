# Checks against the pending list

set failures 0
set listed 0
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

# Read the keys of the pending list, and the bound that a row gives after its key
# A bound is a relation, a number and a unit (">= -84.8 ps"). A row whose second field starts with a
# relation but does not read as a bound fails the check that reads the list.
set pending_keys {}
array set pending_bound {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key rest]} {
            continue
        }
        lappend pending_keys $key
        if {![regexp {^[<>=]} $rest]} {
            continue
        }
        if {[regexp {^(>=|<=)\s+([-+]?[0-9]+(?:\.[0-9]+)?)\s+(ps)(?:\s|$)} $rest -> relation value unit]} {
            set pending_bound($key) [list $relation $value $unit]
        } else {
            puts "pending: FAILED, the bound of $key in $pending_file does not read as '>= N ps' or '<= N ps'"
            incr failures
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

# Report one figure in ps against its limit, with the relation that a passing figure has to it (>= or
# <=). A listed miss passes only within the bound of its row, so that a worse figure fails. Figures
# are compared as printed, to 0.1 ps.
proc judge_figure {label name key figure relation limit detail} {
    set figure [format %.1f $figure]
    if {[meets $figure $relation $limit]} {
        puts "$label: $name ok ($detail)"
        return
    }
    if {$key ni $::pending_keys} {
        puts "$label: $name FAILED ($detail)"
        incr ::failures
        return
    }
    if {![info exists ::pending_bound($key)]} {
        puts "$label: $name FAILED, $key in $::pending_file gives no bound ($detail)"
        incr ::failures
        return
    }
    lassign $::pending_bound($key) bound_relation bound
    if {$bound_relation ne $relation} {
        puts "$label: $name FAILED, the bound of $key in $::pending_file should read '$relation' ($detail)"
        incr ::failures
    } elseif {[meets $figure $relation $bound]} {
        puts "OPEN $key"
        puts "    $label: $name missed, within the listed bound $relation $bound ps ($detail)"
        incr ::listed
    } else {
        puts "$label: $name FAILED, worse than the listed bound $relation $bound ps of $key ($detail)"
        incr ::failures
    }
}

proc meets {figure relation limit} {
    if {$relation eq ">="} {
        return [expr {$figure >= $limit}]
    }
    return [expr {$figure <= $limit}]
}
