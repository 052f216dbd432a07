# Four new hold buffers, one for each class, and one buffer renamed out of the flow's names
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# A buffer in front of an input pin, on a net of its own
proc buffer_before {iterm name} {
    global block master
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    puts "case $name before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL: no instance $name"
        exit 1
    }
    return $inst
}

# Bank input
buffer_before [[register {u_queue.g_bank[0].u_bank.u_macro}] findITerm {wdata_in[0]}] hold900001

# Partition input
buffer_before [[register u_phy0] findITerm {blk_data[0]}] hold900002

# Register port register into a core_clk register, which meet only in shift
set access [register {u_reg_if.access_address[0]$_DFF_P_}]
buffer_before [$access findITerm D] hold900003

# Scan link between two core_clk registers
set found ""
foreach inst [$block getInsts] {
    if {![string match {u_credit.*} [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    foreach driver [[[$inst findITerm SI] getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match {u_credit.*} [[$driver getInst] getName]] &&
            [[$driver getInst] findITerm CLK] ne "NULL"} {
            set found $inst
        }
    }
    if {$found ne ""} {
        break
    }
}
if {$found eq ""} {
    puts "FAIL: no direct scan link between u_credit registers"
    exit 1
}
buffer_before [$found findITerm SI] hold900004

# The flow's buffer next to a register pin, renamed
set renamed ""
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && $renamed eq ""} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" &&
                [string match {u_reg_if.access_wdata*} [[$load getInst] getName]]} {
                set renamed $inst
            }
        }
    }
}
if {$renamed eq ""} {
    puts "FAIL: no hold buffer next to an access_wdata register"
    exit 1
}
set old [$renamed getName]
$renamed rename spare_$old
puts "case renamed $old to spare_$old"
