// Last sequence ordered set queued for each client, for the deletion check.
module fra_last_sequence (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [31:0]       enable,
  // QUEUE WRITES
  input  logic [7:0]        write_valid,
  input  logic [7:0]        write_hold,
  input  logic [7:0]        write_discard,
  input  logic [7:0][4:0]   write_client,
  input  logic [7:0][63:0]  write_payload,
  input  logic [7:0]        write_control,
  // LAST SEQUENCE
  output logic [31:0]       sequence_valid,
  output logic [31:0][51:0] sequence_data     // bits of a sequence ordered set that vary
);

  logic [7:0]        written;
  logic [7:0]        written_sequence;
  logic [7:0][51:0]  written_data;
  logic [31:0][7:0]  hits;
  logic [31:0]       client_written;
  logic [31:0]       client_sequence;
  logic [31:0][51:0] client_data;
  logic [31:0]       data_clock;

  // QUEUE WRITES
  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign written[l] = write_valid[l] && !write_hold[l] && !write_discard[l];
    assign written_sequence[l] = write_control[l] && write_payload[l][7:0] == 8'h4B && write_payload[l][35:32] == 4'h0;
    assign written_data[l] = {write_payload[l][63:36], write_payload[l][31:8]};
  end

  // Only the client's own lane queues its blocks, so one lane at most hits
  // a client in a cycle and the data can be merged by OR.
  always_comb begin
    client_sequence = '0;
    client_data = '0;
    for (int c = 0; c < 32; c++) begin
      for (int l = 0; l < 8; l++) begin
        hits[c][l] = written[l] && write_client[l] == 5'(c);
        client_sequence[c] = client_sequence[c] | (hits[c][l] && written_sequence[l]);
        client_data[c] = client_data[c] | (hits[c][l] ? written_data[l] : 52'h0);
      end
      client_written[c] = |hits[c];
    end
  end

  // LAST SEQUENCE
  // A disabled client has no last block, so the first copy after an enable
  // is always queued.
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_valid <= '0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (!enable[c]) begin
          sequence_valid[c] <= 1'b0;
        end else if (client_written[c]) begin
          sequence_valid[c] <= client_sequence[c];
        end
      end
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_client
    fra_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (client_sequence[c]),
      .test_enable (scan_en),
      .gated_clk   (data_clock[c])
    );

    always_ff @(posedge data_clock[c]) begin
      sequence_data[c] <= client_data[c];
    end

    one_lane_per_client : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $onehot0(hits[c]));
  end

endmodule
