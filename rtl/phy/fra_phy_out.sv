// PHY output register, loaded from the FIFO or with LOCAL_FAULT at each block the PCS takes.
module fra_phy_out (
  input  logic        phy_clk,
  input  logic        phy_reset,
  input  logic        pcs_ready,
  input  logic        read_valid,
  output logic        read_enable,
  input  logic [65:0] read_data,
  output logic [65:0] phy_data
);

  localparam logic [65:0] LOCAL_FAULT = {32'h0, 8'h01, 16'h0, 8'h4B, 2'b10};

  assign read_enable = pcs_ready & read_valid;

  always_ff @(posedge phy_clk) begin
    if (phy_reset) begin
      phy_data <= LOCAL_FAULT;
    end else if (pcs_ready) begin
      phy_data <= read_valid ? read_data : LOCAL_FAULT;
    end
  end

endmodule
