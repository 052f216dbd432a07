// Register port front end on reg_clk and its four-phase handshake into core_clk.
module fra_reg_if (
  // REGISTER PORT
  input  logic        reg_clock,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // CORE ACCESS
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // REG_CLK SIDE
  logic        request;
  logic        release_wait;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;
  logic        acknowledge_seen;
  logic        request_start;
  logic        hold_clock;

  // CORE_CLK SIDE
  logic        request_seen;
  logic        busy;
  logic        acknowledge;
  logic [31:0] answer;
  logic        access_start;
  logic        access_clock;
  logic        answer_clock;

  fra_sync u_acknowledge_sync (
    .clk      (reg_clock),
    .rst_sync (reg_reset),
    .d        (acknowledge),
    .q        (acknowledge_seen)
  );

  assign request_start = !request && reg_req && !release_wait && !acknowledge_seen;

  // A new request starts only after the core side has dropped its
  // acknowledge and the requester has lowered reg_req once, so a reset of
  // either side alone cannot pair a request with a stale answer.
  always_ff @(posedge reg_clock) begin
    if (reg_reset) begin
      request <= 1'b0;
      release_wait <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      if (!reg_req) begin
        release_wait <= 1'b0;
      end
      if (request_start) begin
        request <= 1'b1;
      end
      if (request && acknowledge_seen) begin
        request <= 1'b0;
        release_wait <= 1'b1;
        reg_ack <= 1'b1;
        reg_rdata <= hold_write ? 32'h0 : answer;
      end
    end
  end

  // Request fields, held while request is high
  fra_clock_gate u_hold_gate (
    .clk         (reg_clock),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= reg_we;
    hold_address <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  fra_sync u_request_sync (
    .clk      (core_clock),
    .rst_sync (core_reset),
    .d        (request),
    .q        (request_seen)
  );

  // The held request fields are stable while request_seen is high.
  assign access_start = request_seen && !acknowledge && !busy;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (access_start) begin
        busy <= 1'b1;
        access_valid <= 1'b1;
      end
      if (access_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_seen && !busy) begin
        acknowledge <= 1'b0;
      end
    end
  end

  fra_clock_gate u_access_gate (
    .clk         (core_clock),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  fra_clock_gate u_answer_gate (
    .clk         (core_clock),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_wdata <= hold_wdata;
  end

  always_ff @(posedge answer_clock) begin
    answer <= access_rdata;
  end

  // INVARIANTS
  ack_is_pulse : assert property (@(posedge reg_clock) disable iff (reg_reset !== 1'b0)
    reg_ack |=> !reg_ack);
  done_only_when_busy : assert property (@(posedge core_clock) disable iff (core_reset !== 1'b0)
    access_done |-> busy);

endmodule
