# PARTITION PATCH
# OH_ID bit 16 is captured like bits 15:8 and held as rpf behind the
# OH_ID clock gate. The CRC is linear, so rpf enters each CRC register
# that payload bit 24 reaches (mask 0x3B5A) through one XOR2 on its D
# input, taken with the core reset as the register's own term is.
set crc_mask 0x3B5A

# Reset copies as true values
set reset_config [inverted_output {core_reset_copies[0]$_DFF_P_}]
set reset_overhead [inverted_output {core_reset_copies[2]$_DFF_P_}]

# CAPTURE
set wdata [new_net rpf_net_wdata]
new_cell rpf_eco_input BUFx2_ASAP7_75t_R [list A [[$block findBTerm {cfg_wdata[16]}] getNet] Y $wdata]
set wdata_n [new_net rpf_net_wdata_n]
new_cell {cfg_wdata_in\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R [list D $wdata QN $wdata_n \
    CLK [pin_net {cfg_wdata_in[15]$_DFF_P_} CLK]]
stitch_before {cfg_wdata_in\[16\]$_DFF_P_} {cfg_wdata_in[15]$_DFF_P_}

# OH_ID BIT 16
set rpf_next [new_net rpf_net_next]
set rpf_n [new_net rpf_net_rpf_n]
new_cell {rpf$_DFF_P_} SDFHx1_ASAP7_75t_R [list D $rpf_next QN $rpf_n \
    CLK [pin_net {group_number[0]$_DFF_P_} CLK]]
move_near {rpf$_DFF_P_} {group_number[0]$_DFF_P_}
stitch_before {rpf$_DFF_P_} {group_number[0]$_DFF_P_}
new_cell rpf_eco_load NOR2x1_ASAP7_75t_R [list A $wdata_n B $reset_config Y $rpf_next]

# OVERHEAD PAYLOAD AND CRC
set payload [new_net rpf_net_payload]
retire_tie {u_overhead.fixed_payload_ahead[24]$_DFF_P__1058}
[[find_inst {u_overhead.fixed_payload_ahead[24]$_DFF_P_}] findITerm D] connect $payload
new_cell rpf_eco_payload NOR2x1_ASAP7_75t_R [list A $rpf_n B $reset_overhead Y $payload]
for {set bit 0} {$bit < 16} {incr bit} {
    if {!(($crc_mask >> $bit) & 1)} {
        continue
    }
    set register "u_overhead.crc_fixed_ahead\[$bit\]\$_DFF_P_"
    set term [pin_net $register D]
    set next [new_net rpf_net_crc_$bit]
    reconnect $register D $next
    new_cell rpf_eco_crc_$bit XOR2x1_ASAP7_75t_R [list A $term B $payload Y $next]
}

# READ-BACK
# Bits 15:8 of the answer are the OH_ID fields ANDed with its read select.
set read_select ""
set group_bit [inverted_output {group_number[0]$_DFF_P_}]
foreach iterm [[[[find_inst {cfg_rdata[8]$_DFF_P_}] findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne $group_bit} {
                set read_select [$input getNet]
            }
        }
    }
}
if {$read_select eq ""} {
    error "eco: no OH_ID read select found at cfg_rdata\[8\]"
}
set rpf [new_net rpf_net_rpf]
new_cell rpf_eco_true INVx1_ASAP7_75t_R [list A $rpf_n Y $rpf]
set answer [new_net rpf_net_answer]
retire_tie {cfg_rdata[16]$_DFF_P__1064}
[[find_inst {cfg_rdata[16]$_DFF_P_}] findITerm D] connect $answer
new_cell rpf_eco_answer AND2x2_ASAP7_75t_R [list A $rpf B $read_select Y $answer]
