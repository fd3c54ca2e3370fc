# Scan stitch stage

source flow/lib/common.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
if {$count < $scan(chains)} {
    error "scan: $count flops for $scan(chains) chains"
}

# Order flops in horizontal bands, each band the other way round
proc serpentine {flops upward} {
    set band [expr {round($::scan(band) * $::dbu)}]
    set sorted [lsort -integer -index 2 -increasing $flops]
    if {!$upward} {
        set sorted [lreverse $sorted]
    }
    set order {}
    set row {}
    set current ""
    set east 1
    foreach flop $sorted {
        set index [expr {[lindex $flop 2] / $band}]
        if {$current ne "" && $index != $current} {
            lappend order {*}[lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $row]
            set row {}
            set east [expr {!$east}]
        }
        set current $index
        lappend row $flop
    }
    lappend order {*}[lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $row]
    return $order
}

# Cut the flops into strips of equal count from west to east. Each chain runs up the west half of its
# strip and down the east half, so that it starts and ends near the south edge, where the scan pins are.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $count / $scan(chains)}]
    set last  [expr {($chain + 1) * $count / $scan(chains) - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $strip $half end] 0]]
    lappend chains [lmap flop $order { lindex $flop 0 }]
}

# Keep each synchronizer's first stage right ahead of its second stage, so that it feeds nothing else
# and never ends a chain.
proc keep_synchronizers {chain} {
    set names [lmap inst $chain { $inst getName }]
    foreach inst $chain {
        set name [$inst getName]
        if {![regexp $::scan(sync_first) $name]} {
            continue
        }
        set partner [regsub $::scan(sync_first) $name $::scan(sync_second)]
        set from [lsearch -exact $names $partner]
        if {$from < 0} {
            continue
        }
        set names [lreplace $names $from $from]
        set chain [lreplace $chain $from $from]
        set at [expr {[lsearch -exact $names $name] + 1}]
        set names [linsert $names $at $partner]
        set chain [linsert $chain $at [$::block findInst $partner]]
    }
    if {[regexp $::scan(sync_first) [lindex $names end]]} {
        set chain [linsert [lreplace $chain end end] end-1 [lindex $chain end]]
    }
    return $chain
}
set chains [lmap chain $chains { keep_synchronizers $chain }]

# Net of a port, made if the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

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

# Take a scan output off its tie cell
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Stitch each chain from scan_in to scan_out
set record [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set insts [lindex $chains $chain]
    set source [port_net "scan_in\[$chain\]"]
    foreach inst $insts {
        [$inst findITerm SI] connect $source
        set source [output_net $inst]
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $source
    puts $record "chain $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
    puts [format "scan: chain %d has %d flops, %s to %s" $chain [llength $insts] \
        [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $record

save_stage scan_stitch
report_stage scan_stitch
