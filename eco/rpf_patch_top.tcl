# TOP PATCH
# REVISION is decoded at address 0x0002 into a register beside select_id
# and select_scratch, from the same upper-bit terms. While the access is
# decoded its set bits, 8 and 1, are ORed into the answer register.
set revision_bits {1 8}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# DECODE
# select_id and select_scratch share every term but that of bits 1:0,
# which for the scratch register is the AND of not bit 1 and bit 0.
set id_terms [input_nets [driver [pin_net {u_config.select_id$_DFF_P_} D]]]
set scratch_terms [input_nets [driver [pin_net {u_config.select_scratch$_DFF_P_} D]]]
set shared [lmap net $id_terms { expr {$net in $scratch_terms ? $net : [continue]} }]
set scratch_low [lmap net $scratch_terms { expr {$net in $id_terms ? [continue] : $net} }]
if {[llength $shared] != 2 || [llength $scratch_low] != 1} {
    error "eco: the address decode of select_id and select_scratch is not as expected"
}
set low_inputs [input_nets [driver [lindex $scratch_low 0]]]
if {[llength $low_inputs] != 2} {
    error "eco: the scratch decode's low term has [llength $low_inputs] inputs"
}

set decode [new_net rpf_net_revision_decode]
set select_n [new_net rpf_net_revision_n]
new_cell {u_config.select_revision$_DFF_P_} SDFHx1_ASAP7_75t_R [list D $decode QN $select_n \
    CLK [pin_net {u_config.select_id$_DFF_P_} CLK]]
move_near {u_config.select_revision$_DFF_P_} {u_config.select_id$_DFF_P_}
stitch_before {u_config.select_revision$_DFF_P_} {u_config.select_id$_DFF_P_}
set low [new_net rpf_net_revision_low]
new_cell rpf_eco_revision_low NOR2x1_ASAP7_75t_R [list A [lindex $low_inputs 0] B [lindex $low_inputs 1] Y $low]
new_cell rpf_eco_revision_decode AND3x1_ASAP7_75t_R [list A [lindex $shared 0] B [lindex $shared 1] C $low Y $decode]

# ANSWER
set hit [new_net rpf_net_revision_hit]
set answer_terms {}
foreach bit $revision_bits {
    set register "u_config.access_rdata\[$bit\]\$_DFFE_PP_"
    set term [pin_net $register D]
    set next [new_net rpf_net_revision_$bit]
    reconnect $register D $next
    lappend answer_terms $bit $term $next
}
new_cell rpf_eco_revision_hit NOR2x1_ASAP7_75t_R [list A [pin_net {u_config.decoded$_SDFF_PP0_} QN] B $select_n Y $hit]
foreach {bit term next} $answer_terms {
    new_cell rpf_eco_revision_$bit OR2x2_ASAP7_75t_R [list A $term B $hit Y $next]
}
