# Top scan stitch stage

source flow/lib/common.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Find the reference-domain clock net behind its mux
set reference_clock [[[$block findInst u_ref_clock_mux.u_mux] findITerm Y] getNet]

# Collect the top's scan flops with their centres, reference domain apart
set core_flops {}
set reference_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst findITerm CLK] getNet] eq $reference_clock} {
        lappend reference_flops $flop
    } else {
        lappend core_flops $flop
    }
}
set count [expr {[llength $core_flops] + [llength $reference_flops]}]
puts "scan: $count top flops, [llength $reference_flops] of them in the reference domain"

# Order flops in upright columns, each column the other way round, from west to east
proc serpentine {flops} {
    set width [expr {round($::scan(column) * $::dbu)}]
    set order {}
    set column {}
    set current ""
    set upward 1
    foreach flop [lsort -integer -index 1 $flops] {
        set index [expr {[lindex $flop 1] / $width}]
        if {$current ne "" && $index != $current} {
            lappend order {*}[lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $column]
            set column {}
            set upward [expr {!$upward}]
        }
        set current $index
        lappend column $flop
    }
    lappend order {*}[lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $column]
    return $order
}

# Cut the flops into eight chains of equal length, the north half for chains 0 to 3 and the south
# half for chains 4 to 7, each half in strips from west to east, so that chain c starts at slice c.
# Each chain runs through its slice's chains first and then through the top's flops to the scan
# output, so the slices' scan inputs keep their connections from the RTL. The reference-domain flops
# end chain 0, next to the scan pins, so that a chain changes clock domain at most once.
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend lengths [expr {($chain + 1) * $count / 8 - $chain * $count / 8}]
}
set north_count [expr {[tcl::mathop::+ {*}[lrange $lengths 0 3]] - [llength $reference_flops]}]
set by_y [lsort -integer -decreasing -index 2 $core_flops]
set halves [list [lrange $by_y 0 [expr {$north_count - 1}]] [lrange $by_y $north_count end]]
set chains {}
foreach row $halves {
    set by_x [lsort -integer -index 1 $row]
    set first 0
    for {set strip 0} {$strip < 4} {incr strip} {
        set wanted [lindex $lengths [llength $chains]]
        if {![llength $chains]} {
            set wanted [expr {$wanted - [llength $reference_flops]}]
        }
        set order [serpentine [lrange $by_x $first [expr {$first + $wanted - 1}]]]
        if {![llength $chains]} {
            set order [concat [serpentine $reference_flops] $order]
        }
        # The serpentine runs from the scan pins towards the slice: walk it the other way
        lappend chains [lreverse [lmap flop $order { lindex $flop 0 }]]
        incr first $wanted
    }
}

# Keep each synchronizer's first stage right ahead of its second stage, so that it feeds nothing else
# and never ends a chain.
proc base_name {inst} {
    regsub {\$.*$} [$inst getName] {}
}

# Bring each second stage into its first stage's chain
# Placement can put the two stages into different strips. The second stage then trades places with a
# plain flop of its own clock domain near the end of the first stage's chain, so every chain keeps its
# length and changes clock domain at most once.
proc in_reference_domain {inst} {
    expr {[[$inst findITerm CLK] getNet] eq $::reference_clock}
}
proc gather_synchronizers {chains} {
    set count [llength $chains]
    for {set a 0} {$a < $count} {incr a} {
        foreach inst [lindex $chains $a] {
            set name [base_name $inst]
            if {![regexp $::scan(sync_first) $name]} {
                continue
            }
            set partner [regsub $::scan(sync_first) $name $::scan(sync_second)]
            set names [lmap flop [lindex $chains $a] { base_name $flop }]
            if {[lsearch -exact $names $partner] >= 0} {
                continue
            }
            for {set b 0} {$b < $count} {incr b} {
                set from [lsearch -exact [lmap flop [lindex $chains $b] { base_name $flop }] $partner]
                if {$from >= 0} {
                    break
                }
            }
            if {$from < 0} {
                error "scan: no second stage $partner for $name"
            }
            # The plain flop that trades places is of the second stage's clock domain, so that the
            # chain changes domain no more often than before
            set domain [in_reference_domain [lindex [lindex $chains $b] $from]]
            for {set k [expr {[llength $names] - 1}]} {$k >= 0} {incr k -1} {
                set plain [lindex $names $k]
                if {![regexp $::scan(sync_first) $plain] && ![regexp {\.q(\\?\[[0-9]+\\?\])?$} $plain]
                        && [in_reference_domain [lindex [lindex $chains $a] $k]] == $domain} {
                    break
                }
            }
            if {$k < 0} {
                error "scan: no plain flop of the clock domain of $partner in chain $a"
            }
            set chain_a [lindex $chains $a]
            set chain_b [lindex $chains $b]
            set swapped [lindex $chain_a $k]
            lset chain_a $k [lindex $chain_b $from]
            lset chain_b $from $swapped
            lset chains $a $chain_a
            lset chains $b $chain_b
            puts "scan: $partner moved into chain $a to follow $name"
        }
    }
    return $chains
}

# Move each second stage right behind its first stage
proc keep_synchronizers {chain} {
    set names [lmap inst $chain { base_name $inst }]
    foreach inst $chain {
        set name [base_name $inst]
        if {![regexp $::scan(sync_first) $name]} {
            continue
        }
        set partner [regsub $::scan(sync_first) $name $::scan(sync_second)]
        set from [lsearch -exact $names $partner]
        if {$from < 0} {
            error "scan: no second stage $partner for $name"
        }
        set moved [lindex $chain $from]
        set names [lreplace $names $from $from]
        set chain [lreplace $chain $from $from]
        set at [expr {[lsearch -exact $names $name] + 1}]
        set names [linsert $names $at $partner]
        set chain [linsert $chain $at $moved]
    }
    return $chain
}
set chains [gather_synchronizers $chains]
set chains [lmap chain $chains { keep_synchronizers $chain }]

# Net on a flop's QN, made if it has none
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

# Remove the buffers and inverters that synthesis or placement put between a slice's scan output and
# its scan output pin
proc remove_buffer_chain {net source} {
    while {$net ne $source} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [llength [$net getITerms]] > 1} {
            error "scan: [$net getName] is not a buffered copy of [$source getName]"
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch chain c from the last chain of slice c through the top's flops to scan_out[c]
set record [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set insts [lindex $chains $chain]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set source [[[$block findInst u_slice_$chain] findITerm "scan_out\[3\]"] getNet]
    if {$port_net eq "NULL" || $source eq "NULL"} {
        error "scan: scan_out\[$chain\] or u_slice_$chain/scan_out\[3\] has no net"
    }
    $port disconnect
    if {$port_net ne $source} {
        remove_buffer_chain $port_net $source
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $source
        set source [output_net $inst]
    }
    $port connect $source
    set last [lindex $insts end]
    if {[regexp $scan(sync_first) [base_name $last]]} {
        error "scan: chain $chain ends on a synchronizer's first stage"
    }
    puts $record "chain $chain [llength $insts] [[lindex $insts 0] getName] [$last getName] from u_slice_$chain"
    puts [format "scan: chain %d runs through u_slice_%d, then %d top flops, %s to %s" $chain $chain \
        [llength $insts] [[lindex $insts 0] getName] [$last getName]]
}
close $record

save_stage scan_stitch
report_stage scan_stitch
