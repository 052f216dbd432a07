// Saturating 16-bit event counter, cleared by a register write.
module fra_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic gated_clock;
  logic saturated;

  // A full count stops its clock, so the register needs no hold path.
  assign saturated = count == 16'hFFFF;

  fra_clock_gate u_gate (
    .clk         (clk),
    .enable      ((increment & !saturated) | clear | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  // Clear wins over an event in the same cycle.
  always_ff @(posedge gated_clock) begin
    if (reset || clear) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
