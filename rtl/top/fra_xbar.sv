// Slot crossbar from the eight bank read ports to the eight partition block lanes.
module fra_xbar (
  input  logic             clk,
  input  logic             reset,
  // SLOT TOKENS
  input  logic [7:0]       token_valid,
  input  logic [7:0]       token_served,
  input  logic [7:0][4:0]  token_client,
  input  logic [7:0][2:0]  token_bank,
  // CREDIT DECISION
  input  logic [31:0]      sent,
  input  logic [31:0]      underrun,
  // READ DATA, PAYLOAD AND CONTROL FLAG
  input  logic [7:0][64:0] bank_data,
  // PARTITION BLOCK PORTS
  output logic [7:0]       blk_valid,
  output logic [7:0][1:0]  blk_kind,
  output logic [7:0][65:0] blk_data
);

  localparam logic [1:0]  KIND_BLOCK = 2'd0;
  localparam logic [1:0]  KIND_IDLE = 2'd1;
  localparam logic [1:0]  KIND_ERROR = 2'd2;
  localparam logic [65:0] IDLE = {56'h0, 8'h1E, 2'b10};
  localparam logic [65:0] ERROR = {56'h3C78F1E3C78F1E, 8'h1E, 2'b10};

  logic [7:0]      slot3_valid;
  logic [7:0]      slot3_served;
  logic [7:0][4:0] slot3_client;
  logic [7:0][2:0] slot3_bank;
  logic [7:0]      slot4_valid;
  logic [7:0][1:0] slot4_kind;
  logic [7:0][2:0] slot4_bank;
  logic [7:0]      slot5_valid;
  logic [7:0][1:0] slot5_kind;
  logic [7:0][2:0] slot5_bank;
  logic [7:0][1:0] kind_now;
  logic [7:0][65:0] block_now;

  // KIND OF EACH ANSWER
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      kind_now[k] = KIND_IDLE;
      if (slot3_served[k] && sent[slot3_client[k]]) begin
        kind_now[k] = KIND_BLOCK;
      end else if (slot3_served[k] && underrun[slot3_client[k]]) begin
        kind_now[k] = KIND_ERROR;
      end
    end
  end

  // CROSSBAR SELECT
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (slot5_kind[k])
        KIND_BLOCK: block_now[k] = {bank_data[slot5_bank[k]][64:1], bank_data[slot5_bank[k]][0], !bank_data[slot5_bank[k]][0]};
        KIND_ERROR: block_now[k] = ERROR;
        default:    block_now[k] = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot3_valid <= '0;
      slot3_served <= '0;
      slot4_valid <= '0;
      slot5_valid <= '0;
      blk_valid <= '0;
    end else begin
      slot3_valid <= token_valid;
      slot3_served <= token_served;
      slot4_valid <= slot3_valid;
      slot5_valid <= slot4_valid;
      blk_valid <= slot5_valid;
    end
  end

  // Kind, bank and data travel with the valid bits above.
  always_ff @(posedge clk) begin
    slot3_client <= token_client;
    slot3_bank <= token_bank;
    slot4_kind <= kind_now;
    slot4_bank <= slot3_bank;
    slot5_kind <= slot4_kind;
    slot5_bank <= slot4_bank;
    // LANE REGISTERS, column K
    blk_kind <= slot5_kind;
    blk_data <= block_now;
  end

endmodule
