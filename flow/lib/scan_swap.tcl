# Scan swap stage

source flow/lib/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# Scan twin of a flop master: DFFHQNx1 becomes SDFHx1, DFFLQx4 SDFLx4
proc scan_twin {name} {
    if {![regexp {^DFF([HL])QN?(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> edge rest]} {
        return ""
    }
    return SDF$edge$rest
}

# Swap every flop
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: no master $twin_name for [$inst getName]"
    }

    # Rebuild the flop as its twin under the same name, since the twin has more pins.
    set name  [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data  [[$inst findITerm D] getNet]
    set q     [$inst findITerm Q]
    set qn    [$inst findITerm QN]
    set output [expr {$q ne "NULL" ? [$q getNet] : [$qn getNet]}]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $data

    # A flop with a Q output gets an inverter behind the twin's QN, so that its readers see the same value.
    if {$q ne "NULL"} {
        set inverse [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm QN] connect $inverse
        set inverter [odb::dbInst_create $block [$db findMaster $platform(inverter)] ${name}_q]
        [$inverter findITerm A] connect $inverse
        [$inverter findITerm Y] connect $output
        incr inverted
    } elseif {$output ne "NULL"} {
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan twins, $inverted of them behind an inverter"

# Driver of a net that is a tie cell, or nothing
proc tie_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
            return [$pin getInst]
        }
    }
    return ""
}

# Open every clock gate in shift mode. Synthesis ties the test enable of the gates that it infers
# low, so those are moved to scan_en, and a tie cell left without loads is removed.
set moved 0
set kept 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable getName]} {
        incr kept
        continue
    }
    set tie [expr {$net eq "NULL" ? "" : [tie_driver $net]}]
    if {$net ne "NULL" && $tie eq ""} {
        puts "scan: clock gate [$inst getName] has its test enable on [$net getName], left as it is"
        continue
    }
    $pin disconnect
    $pin connect $enable
    incr moved
    if {$tie ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
global_connect
puts "scan: $moved clock gates moved from a tie to scan_en, $kept already on it"

save_stage scan_swap
report_stage scan_swap
