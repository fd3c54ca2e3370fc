# Port buffers that timing repair took out
#
# Setup repair may remove the buffer between a port and its logic (run rt12: l2p0_rd_ready went
# straight onto a NOR2 in the routing stage's repair). bare_ports lists the ports whose net meets a
# cell that is not a buffer; a port that was buffered before a repair and is bare after it gets a
# new buffer on its net.

proc is_buffer_master {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![is_buffer_master [[$iterm getInst] getMaster]]} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    return $bare
}

proc restore_port_buffers {before cell} {
    set count 0
    foreach name [bare_ports] {
        if {[lsearch -exact $before $name] >= 0} {
            continue
        }
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer
        incr count
        puts "ports: $name buffered again"
    }
    puts "ports: $count port buffers restored"
}
