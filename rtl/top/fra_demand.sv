// Slot demands of the eight partitions: port registers, conflict check and the per-client step select.
module fra_demand (
  input  logic             clk,
  input  logic             reset,
  // PARTITION DEMAND PORTS
  input  logic [7:0]       dmd_valid,
  input  logic [7:0][4:0]  dmd_client,
  input  logic [7:0]       dmd_table,
  // CLIENT TABLE
  input  logic [31:0]      enable,
  input  logic [31:0][2:0] lane,
  // CREDIT STEP
  output logic [31:0]      step_valid,
  output logic [31:0]      step_table,
  // SLOT TOKENS
  output logic [7:0]       token_valid,
  output logic [7:0]       token_served,
  output logic [7:0][4:0]  token_client,
  output logic [7:0][2:0]  token_bank,
  output logic [7:0]       conflict
);

  logic [7:0]       demand_valid;
  logic [7:0][4:0]  demand_client;
  logic [7:0]       demand_table;
  logic [7:0][2:0]  demand_bank;
  logic [7:0]       taking_part;
  logic [7:0]       served_now;
  logic [7:0]       conflict_now;
  logic [31:0]      table_now;

  // DEMAND REGISTERS, column K
  always_ff @(posedge clk) begin
    if (reset) begin
      demand_valid <= '0;
    end else begin
      demand_valid <= dmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    demand_client <= dmd_client;
    demand_table <= dmd_table;
  end

  // CONFLICT CHECK
  // Two demands of one client also share its bank, so the bank compare
  // covers both cases. The partition whose index is the bank wins, and
  // otherwise the lower index. A demand for a disabled client stays out.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      demand_bank[k] = lane[demand_client[k]];
      taking_part[k] = demand_valid[k] & enable[demand_client[k]];
    end
    for (int k = 0; k < 8; k++) begin
      logic beaten;

      beaten = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j != k) begin
          beaten = beaten | (taking_part[j] && demand_bank[j] == demand_bank[k] && (j < k || demand_bank[k] == 3'(j)));
        end
      end
      conflict_now[k] = taking_part[k] && demand_bank[k] != 3'(k) && beaten;
      served_now[k] = taking_part[k] && !conflict_now[k];
    end
  end

  // Table of the served demand of each client
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      table_now[c] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        table_now[c] = table_now[c] | (served_now[k] && demand_client[k] == 5'(c) && demand_table[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
      token_served <= '0;
      conflict <= '0;
    end else begin
      token_valid <= demand_valid;
      token_served <= served_now;
      conflict <= conflict_now;
    end
  end

  always_ff @(posedge clk) begin
    token_client <= demand_client;
    token_bank <= demand_bank;
    step_table <= table_now;
  end

  // STEP SELECT
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      step_valid[c] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        step_valid[c] = step_valid[c] | (token_served[k] & token_client[k] == 5'(c));
      end
    end
  end

  // INVARIANTS
  for (genvar k = 0; k < 8; k++) begin : g_check
    for (genvar j = 0; j < k; j++) begin : g_pair
      one_read_per_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(token_served[j] && token_served[k] && token_bank[j] == token_bank[k]));
    end
  end

endmodule
