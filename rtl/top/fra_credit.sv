// Sigma-delta credit of each client, one step per demand.
module fra_credit (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  // CLIENT TABLE
  input  logic [31:0]      enable,
  input  logic [31:0][16:0] increment_a,
  input  logic [31:0][16:0] increment_b,
  // DEMAND
  input  logic [31:0]      step_valid,
  input  logic [31:0]      step_table,
  // QUEUE STATE
  input  logic [31:0]      queue_empty,
  input  logic [31:0]      between_packets,
  input  logic [31:0]      head_boundary,
  input  logic [31:0]      may_start,
  // DECISION
  output logic [31:0]      send,
  output logic [31:0]      sent,
  output logic [31:0]      underrun
);

  localparam logic signed [18:0] ONE = 19'sd65536;
  localparam logic signed [18:0] FLOOR = -19'sd131072;

  for (genvar c = 0; c < 32; c++) begin : g_client
    logic signed [18:0] credit;
    logic signed [18:0] increment;
    logic signed [18:0] sum;
    logic signed [18:0] capped;
    logic signed [18:0] reduced;
    logic signed [18:0] floored;
    logic signed [18:0] credit_next;
    logic               active;
    logic               reach;
    logic               below_floor;
    logic               error;
    logic               credit_clock;

    assign increment = step_table[c] ? 19'(increment_b[c]) : 19'(increment_a[c]);
    assign sum = credit + increment;

    // Credit stays within [-2 ONE, ONE] and increments within ONE, so sum
    // is below 2^18 and its top bits alone compare it with ONE and -ONE.
    assign reach = !sum[18] && (sum[17] || sum[16]);
    assign below_floor = sum[18] && !(sum[17] && sum[16]);

    assign capped = reach ? ONE : sum;
    assign reduced = sum - ONE;
    assign floored = below_floor ? FLOOR : reduced;

    // DECISION
    assign active = step_valid[c] && enable[c];
    assign send[c] = active && !queue_empty[c] && (!head_boundary[c] || (reach && may_start[c]));
    assign error = active && queue_empty[c] && !between_packets[c];

    always_comb begin
      if (queue_empty[c]) begin
        credit_next = capped;
      end else if (!head_boundary[c]) begin
        credit_next = floored;
      end else if (reach && may_start[c]) begin
        credit_next = reduced;
      end else begin
        credit_next = capped;
      end
    end

    // The credit clock runs only for a step or a clear.
    fra_clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (active | reset | !enable[c]),
      .test_enable (scan_en),
      .gated_clk   (credit_clock)
    );

    always_ff @(posedge credit_clock) begin
      if (reset || !enable[c]) begin
        credit <= '0;
      end else begin
        credit <= credit_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || !enable[c]) begin
        sent[c] <= 1'b0;
        underrun[c] <= 1'b0;
      end else begin
        sent[c] <= send[c];
        underrun[c] <= error;
      end
    end

    // INVARIANTS
    credit_range : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      credit >= FLOOR && credit <= ONE);
  end

endmodule
