// OVERHEAD block of the current slot and the CRC-16 over its overhead frame.
module fra_overhead (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        update,          // an overhead slot starts
  input  logic [2:0]  index,
  input  logic        table_select,
  input  logic        switch_pending,
  input  logic [2:0]  phy_number,
  input  logic [7:0]  group_number,
  input  logic        rpf,             // remote PHY fault
  output logic [65:0] block
);

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] CRC_INITIAL = 16'hFFFF;

  // Bit 0 enters first, into a register that shifts toward bit 15.
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [47:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 48; i++) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 16'h0);
    end
    return value;
  endfunction

  logic [47:0] fixed_payload;
  logic [47:0] fixed_payload_ahead;
  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_fixed_ahead;
  logic [15:0] crc_next;
  logic [47:0] payload;

  // CRC AHEAD OF THE SLOT
  // The index, the CRC and OH_ID change at an overhead slot or by a write,
  // so their share of the CRC is taken a cycle ahead. The CRC is linear, and
  // only the table and pending bits, which a switch can change in the cycle
  // before the slot, are added at the slot itself.
  assign fixed_payload = {12'h0, 4'h5, 7'h0, rpf, group_number, phy_number, index, 2'b00, 8'h4B};
  assign crc_start = index == 3'd0 ? CRC_INITIAL : crc;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fixed_payload_ahead <= '0;
      crc_fixed_ahead <= '0;
    end else begin
      fixed_payload_ahead <= fixed_payload;
      crc_fixed_ahead <= crc_step(crc_start, fixed_payload);
    end
  end

  // BLOCK
  assign payload = fixed_payload_ahead | {38'h0, switch_pending, table_select, 8'h0};
  assign crc_next = crc_fixed_ahead ^ crc_step(16'h0, {38'h0, switch_pending, table_select, 8'h0});
  assign block = {index == 3'd7 ? crc_next : 16'h0, payload, 2'b10};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      crc <= CRC_INITIAL;
    end else if (update) begin
      crc <= crc_next;
    end
  end

endmodule
