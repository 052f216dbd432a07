// Proof that an OVERHEAD block and its CRC carry rpf as it stood in the cycle before the slot.
module overhead_rpf_check (
  input logic       clk,
  input logic       reset,
  input logic       update,
  input logic [2:0] index,
  input logic       table_select,
  input logic       switch_pending,
  input logic [2:0] phy_number,
  input logic [7:0] group_number,
  input logic       rpf
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam logic [15:0] INITIAL = 16'hFFFF;

  // Remainder of (crc * x^48 + data * x^16) by the polynomial, with data
  // bit 0 as the highest term. Written as a long division, unlike the
  // generator's shift register. Each step is masked rather than taken under
  // an if, since the induction ran past 15 minutes with the branch and
  // takes about 90 s without it.
  function automatic logic [15:0] crc_remainder(input logic [15:0] crc, input logic [47:0] data);
    logic [63:0] dividend;
    dividend = {crc, 48'h0};
    for (int i = 0; i < 48; i++) begin
      dividend[63 - i] = dividend[63 - i] ^ data[i];
    end
    for (int j = 63; j >= 16; j--) begin
      dividend[j -: 17] = dividend[j -: 17] ^ ({17{dividend[j]}} & {1'b1, POLYNOMIAL});
    end
    crc_remainder = dividend[15:0];
  endfunction

  logic [65:0] block;
  logic [15:0] crc_state;

  // GENERATOR
  // Its CRC register is a port that the proof script adds.
  fra_overhead u_overhead (
    .core_clk       (clk),
    .core_reset     (reset),
    .update         (update),
    .index          (index),
    .table_select   (table_select),
    .switch_pending (switch_pending),
    .phy_number     (phy_number),
    .group_number   (group_number),
    .rpf            (rpf),
    .block          (block),
    .crc_state      (crc_state)
  );

  // CYCLE BEFORE
  logic       started = 1'b0;
  logic       reset_before;
  logic       reset_two_before;
  logic       update_before;
  logic [2:0] index_before;
  logic [2:0] phy_number_before;
  logic [7:0] group_number_before;
  logic       rpf_before;
  logic       rpf_two_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= reset;
    reset_two_before <= reset_before;
    update_before <= update;
    index_before <= index;
    phy_number_before <= phy_number;
    group_number_before <= group_number;
    rpf_before <= rpf;
    rpf_two_before <= rpf_before;
  end

  // REFERENCE
  logic [47:0] expected_payload;
  logic [15:0] expected_crc;
  logic [15:0] crc_reference;

  assign expected_payload = {12'h0, 4'h5, 7'h0, rpf_before, group_number_before, phy_number_before,
                             index_before, switch_pending, table_select, 8'h4B};
  assign expected_crc = crc_remainder(index_before == 3'd0 ? INITIAL : crc_reference, expected_payload);

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_reference <= INITIAL;
    end else if (update) begin
      crc_reference <= expected_crc;
    end
  end

  // SLOT RULES
  // The calendar starts with a reset, starts no slot in reset or in the
  // cycle after a reset or a slot, and changes the index only after a slot.
  // The table and pending bits may change in any cycle.
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (update) begin
      assume (!reset);
    end
    if (started && update) begin
      assume (!reset_before && !update_before && index == index_before);
    end
  end

  // BLOCK AT A SLOT
  always_comb begin
    if (started && update) begin
      payload_rpf : assert (block[26] == rpf_before);
      payload_reserved_zero : assert (block[33:27] == 7'h0);
      payload_other : assert ({block[49:34], block[25:2]} == {expected_payload[47:32], expected_payload[23:0]}
                              && block[1:0] == 2'b10);
      block_crc : assert (block[65:50] == (index == 3'd7 ? expected_crc : 16'h0));
    end
    if (started) begin
      crc_register : assert (crc_state == crc_reference);
    end
  end

  // CASES REACHED
  // rpf changes out of reset into the cycle before the slot and again into
  // the slot's own cycle, at the block that sends the CRC and at one that
  // does not.
  always_comb begin
    crc_block_after_two_changes : cover (started && update && index == 3'd7 && !reset_two_before
                                         && rpf_before != rpf_two_before && rpf != rpf_before);
    block_after_two_changes : cover (started && update && index == 3'd3 && !reset_two_before
                                     && rpf_before != rpf_two_before && rpf != rpf_before);
  end

endmodule
