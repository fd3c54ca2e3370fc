# LEF read-back of a hand-off level

set level $::env(HANDOFF_LEVEL)
set handoff $::env(HANDOFF_DIR)
set dir $handoff/$level
source flow/lib/platform.tcl
source flow/$level/setup.tcl
set views(lef,zc_pll) $handoff/zc_pll/zc_pll.lef
set failures 0

proc fail {message} {
    puts "handoff: $::level LEF: FAIL, $message"
    incr ::failures
}

# Ports of a netlist's top module, bit by bit: {name direction ...}
proc netlist_ports {path top} {
    set file [open $path]
    set ports {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $top\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> \
                direction msb lsb name]} {
            if {$msb eq ""} {
                lappend ports $name $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    lappend ports "$name\[$bit\]" $direction
                }
            }
        } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $file
    return $ports
}

# Read the technology, the cells, the macros inside the level and the level's own abstract
read_lef $platform(tech_lef)
foreach vt $layout(vts) {
    read_lef $platform(lef,$vt)
}
foreach macro $design(macros) {
    read_lef [platform_macro_lef $macro]
}
read_lef $dir/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "handoff: $level LEF: FAIL, no macro $level in $dir/$level.lef"
    exit 1
}
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}

# Compare the size with the routed die
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set def [open $::env(HANDOFF_DEF)]
set die {}
while {[gets $def line] >= 0} {
    regexp {UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
        break
    }
}
close $def
if {![llength $die]} {
    fail "no DIEAREA in $::env(HANDOFF_DEF)"
} elseif {abs($width - [lindex $die 0]) > 1.0 / $dbu || abs($height - [lindex $die 1]) > 1.0 / $dbu} {
    fail [format "size %.3f x %.3f um, routed die %.3f x %.3f um" $width $height {*}$die]
}
puts [format "handoff: %s LEF: macro %s, %.3f x %.3f um" $level $level $width $height]

# Compare the pins with the ports of both netlists, supplies with the extra ports of the one with them
set signals {}
set supplies {}
set io_types {INPUT input OUTPUT output INOUT inout}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name inout
    } else {
        dict set signals $name [dict get $io_types [$mterm getIoType]]
    }
    if {![llength [$mterm getMPins]]} {
        fail "pin $name has no shape"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
                fail "pin $name has a shape outside the outline"
                break
            }
        }
    }
}
set ports [netlist_ports $dir/$level.v $level]
set all_ports [netlist_ports $dir/$level.pg.v $level]
foreach {name direction} $ports {
    if {![dict exists $signals $name]} {
        fail "port $name of the netlist has no pin"
    } elseif {[dict get $signals $name] ne $direction} {
        fail "pin $name is [dict get $signals $name], the netlist's port $direction"
    }
}
foreach name [dict keys $signals] {
    if {![dict exists $ports $name]} {
        fail "pin $name is no port of the netlist"
    }
}
set supply_ports [dict remove $all_ports {*}[dict keys $ports]]
if {[lsort [dict keys $supply_ports]] ne [lsort [dict keys $supplies]]} {
    fail "supply pins [lsort [dict keys $supplies]], supply ports of the netlist [lsort [dict keys $supply_ports]]"
}
if {![llength [$master getObstructions]]} {
    fail "no obstruction"
}
puts "handoff: $level LEF: [dict size $signals] signal pins as the netlist's [dict size $ports] ports,\
    supply pins [lsort [dict keys $supplies]], [llength [$master getObstructions]] obstruction shapes"

if {$failures} {
    puts "handoff: $level LEF: $failures failures"
    exit 1
}
puts "handoff: $level LEF: pass"
