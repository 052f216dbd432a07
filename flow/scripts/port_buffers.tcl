# PORT BUFFERS
# Every port that switches meets one buffer, which placement puts there.
# Setup repair may remove a buffer that it finds redundant, which took the
# one at ing_valid[2] at the clock-tree stage, so the port buffers are kept
# out of repair's reach, and each stage after a repair checks them.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set other {}
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend other [$iterm getInst]
        }
    }
    if {[llength $other] == 1 && [regexp {^BUF} [[[lindex $other 0] getMaster] getName]]} {
        return [lindex $other 0]
    }
    return ""
}

proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set buffer [port_buffer $bterm]
        if {$buffer ne ""} {
            $buffer setDoNotTouch 1
            incr kept
        }
    }
    puts "port buffers: $kept kept from repair"
}

# Ports held constant in every mode need no buffer.
proc check_port_buffers {{constant {}}} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $constant} {
            continue
        }
        if {[port_buffer $bterm] eq ""} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        puts "port buffers: FAIL, [llength $missing] ports without one: [lrange $missing 0 19]"
        return 0
    }
    puts "port buffers: every port meets one buffer"
    return 1
}
