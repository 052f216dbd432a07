# ROUTED TREE ADJUSTMENT
# Extracted after routing, the partitions' flops (pin arrival plus the
# view's insertion) come some 40 ps after the top's registers, and the
# banks some 70 ps before them, where the estimates of the tree stage had
# them even and 40 ps ahead. Each partition's core_clk pin therefore moves
# up to the net that feeds its column's tap, and each bank's clock buffer
# one level down towards its register. Only those nets are routed again.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set block [ord::get_db_block]
global_route -start_incremental
set touched {}

# PARTITION PINS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fra_phy" || ![regexp {(\d)} [$inst getName] -> lane]} {
        continue
    }
    set pin [$inst findITerm core_clk]
    set tap [$block findInst core_clk_tap_$lane]
    set source [[$tap findITerm A] getNet]
    lappend touched [$pin getNet] $source
    $pin disconnect
    $pin connect $source
}

# BANK CLOCK BUFFERS
# The buffer's input net is driven by a buffer whose output also feeds a
# buffer towards the registers; the buffer's input moves to that net.
foreach inst [$block getInsts] {
    if {![string match bank_clock_buffer_* [$inst getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set source [$input getNet]
    set child ""
    foreach iterm [$source getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [$iterm isInputSignal] && [regexp {^BUF} [[$other getMaster] getName]]} {
            set child [[$other findITerm Y] getNet]
            break
        }
    }
    if {$child eq ""} {
        continue
    }
    lappend touched $source $child
    $input disconnect
    $input connect $child
}

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 30
