# CORE_CLK PLAN
# core_clk enters at the north centre, where its root mux is placed. A tap
# above each partition's core_clk pin drives that pin and the top's
# port-facing registers of the same column, so that both sides of a
# partition port hang on one branch. The other registers hang on the
# register tree of the root net, and the banks are joined to its leaves
# after the tree is built, because the tree builder would put them on a
# macro tree of their own.
global bank_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_R]

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The register that drives a partition input, or those that a partition
# output feeds, through buffers only
proc registers_at {iterm} {
    set found {}
    set pending [list [$iterm getNet]]
    set seen {}
    set upstream [$iterm isInputSignal]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq [$iterm getInst] || ($upstream ? ![$other isOutputSignal] : ![$other isInputSignal])} {
                continue
            }
            if {[is_buffer $inst]} {
                foreach pin [$inst getITerms] {
                    if {$upstream ? [$pin isInputSignal] : [$pin isOutputSignal]} {
                        lappend pending [$pin getNet]
                    }
                }
            } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock] &&
                      ($upstream || [[$other getMTerm] getName] eq "D")} {
                lappend found $inst
            }
        }
    }
    return $found
}

# ROOT
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fra_phy" && [regexp {(\d)} [$inst getName] -> lane]} {
        dict set partitions $lane $inst
    }
}
set root [[[dict get $partitions 0] findITerm core_clk] getNet]
set mux ""
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
    }
}
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$mux setLocation [$pin xMin] [expr {[$pin yMin] - round(3.0 * $dbu)}]
$mux setPlacementStatus PLACED

# BANKS
# Each bank's read and write clocks come from a gate of their own, placed
# beside the bank's clock pins. The gates' clock pins are taken off the tree
# here and joined to its leaves afterwards, because the tree builder would
# put them on a macro tree of their own.
set bank_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach name {rclk wclk} {
        set pin [$inst findITerm $name]
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "clock plan: [$inst getName]/$name is not driven by a clock gate"
        }
        # The bank's pin loads 25 fF, which the smallest gate drives some
        # 190 ps late at SS.
        $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_R]
        set clock [$gate findITerm CLK]
        lappend bank_clock_pins [list $clock [$inst getName]]
        $clock disconnect
        set box [$pin getBBox]
        $gate setLocation [expr {[$box xMin] - round(4.0 * $dbu)}] [$box yMin]
        $gate setPlacementStatus PLACED
    }
}

# BRANCHES
# Registers that face more than one partition, such as those of the common
# configuration bus, stay on the root.
set test_pins {core_clk phy_clk scan_clk core_rst_n phy_rst_n test_mode scan_en scan_in scan_out}
set facing {}
dict for {lane partition} $partitions {
    foreach iterm [$partition getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [regsub {\[.*} [[$iterm getMTerm] getName] ""] in $test_pins} {
            continue
        }
        foreach register [registers_at $iterm] {
            dict set facing [$register getName] $lane 1
        }
    }
}

dict for {lane partition} $partitions {
    set sinks [list [$partition findITerm core_clk]]
    dict for {name lanes} $facing {
        if {[dict size $lanes] != 1 || ![dict exists $lanes $lane]} {
            continue
        }
        set clock [[$block findInst $name] findITerm CLK]
        set driver ""
        foreach other [[$clock getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {[$clock getNet] eq $root} {
            lappend sinks $clock
        } elseif {$driver ne "" && [regexp {^ICG} [[$driver getMaster] getName]] &&
                  [[$driver findITerm CLK] getNet] eq $root} {
            lappend sinks [$driver findITerm CLK]
        }
    }
    set sinks [lsort -unique $sinks]

    set branch [odb::dbNet_create $block core_clk_branch_$lane]
    $branch setSigType CLOCK
    set tap [odb::dbInst_create $block $tap_master core_clk_tap_$lane]
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $branch
    foreach sink $sinks {
        $sink disconnect
        $sink connect $branch
    }
    set port [[$partition findITerm core_clk] getBBox]
    $tap setLocation [$port xMin] [expr {[$port yMax] + round(1.5 * $dbu)}]
    $tap setPlacementStatus PLACED
    puts "clock plan: branch $lane drives [llength $sinks] sinks"
}

# The tree is built from the clock's source in one piece, so that the
# gated branches, the taps and the partitions' own insertion are balanced
# together, within the skew bound that the tools' settings give. Named nets
# would each get a tree of their own, and the nets behind their gates none.
global_connect
set limits [expr {[info exists ::env(FRA_CTS_LIMITS)] ? $::env(FRA_CTS_LIMITS) : ""}]
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets $limits]
