// Ingress lane: skid buffer, client lookup, lane checks and the write stage.
module fra_ingress #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  // INGRESS PORT
  input  logic             ing_valid,
  input  logic [4:0]       ing_client,
  input  logic [65:0]      ing_data,
  output logic             ing_ready,
  // CLIENT TABLE
  input  logic [31:0]      enable,
  input  logic [31:0][2:0] lane,
  input  logic [31:0]      above_watermark,
  input  logic [31:0]      sequence_valid,
  input  logic [31:0][51:0] sequence_data,
  // WRITE STAGE
  input  logic             write_hold,
  input  logic             write_discard,
  output logic             write_valid,
  output logic [4:0]       write_client,
  output logic [63:0]      write_payload,
  output logic             write_control,
  output logic             write_boundary,
  output logic             write_end,
  output logic             write_error,
  // COUNTER EVENTS
  output logic             discard_event,
  output logic             header_error_event,
  output logic             delete_event,
  output logic [4:0]       delete_client,
  output logic             stall_event,
  output logic [4:0]       stall_client
);

  localparam logic [65:0] ERROR = {56'h3C78F1E3C78F1E, 8'h1E, 2'b10};

  logic [1:0]        entry_valid;
  logic [4:0]        first_client;
  logic [65:0]       first_data;
  logic [4:0]        second_client;
  logic [65:0]       second_data;
  logic              push;
  logic              pop;
  logic              entry_valid_first;
  logic              entry_valid_second;

  logic              in_lane;
  logic              above;
  logic              header_valid;
  logic [65:0]       block;
  logic [7:0]        block_type;
  logic              is_control;
  logic              is_start;
  logic              is_terminate;
  logic              is_idle_type;
  logic              is_ordered_set;
  logic              boundary;
  logic              end_flag;
  logic              drop;
  logic              keep;
  logic              written;
  logic              last_valid;
  logic [65:0]       last_block;
  logic              write_free;
  logic              first_clock;
  logic              second_clock;
  logic              write_clock;

  // SKID BUFFER
  // A block discarded from the write stage takes its cycle, so that the
  // lane counts at most one discard per cycle.
  assign write_free = !write_valid || (!write_hold && !write_discard);
  assign push = ing_valid && ing_ready;
  assign pop = entry_valid[0] && write_free;

  assign entry_valid_first = (entry_valid[0] && !pop) || entry_valid[1] || push;
  assign entry_valid_second = (entry_valid[0] && !pop && (entry_valid[1] || push)) || (pop && entry_valid[1] && push);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      ing_ready <= 1'b0;
    end else begin
      entry_valid <= {entry_valid_second, entry_valid_first};
      ing_ready <= !entry_valid_second;
    end
  end

  // Entry data on gated clocks
  fra_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pop || !entry_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  fra_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_client <= entry_valid[1] ? second_client : ing_client;
    first_data <= entry_valid[1] ? second_data : ing_data;
  end

  always_ff @(posedge second_clock) begin
    second_client <= ing_client;
    second_data <= ing_data;
  end

  // CLIENT LOOKUP
  always_comb begin
    in_lane = 1'b0;
    above = 1'b0;
    for (int c = 0; c < 32; c++) begin
      in_lane = in_lane | (first_client == 5'(c) && enable[c] && lane[c] == 3'(LANE));
      above = above | (first_client == 5'(c) && above_watermark[c]);
    end
  end

  // HEADER CHECK AND FLAGS
  // An invalid sync header is replaced by ERROR. The queue gives it the
  // client's end state at the write.
  assign header_valid = first_data[1] ^ first_data[0];
  assign block = header_valid ? first_data : ERROR;
  assign block_type = block[9:2];
  assign is_control = block[1:0] == 2'b10;
  assign is_start = block_type == 8'h78;
  assign is_idle_type = block_type == 8'h1E;
  assign is_ordered_set = block_type == 8'h4B;

  always_comb begin
    case (block_type)
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: is_terminate = 1'b1;
      default: is_terminate = 1'b0;
    endcase
  end

  assign boundary = header_valid && is_control && (is_start || is_idle_type || is_ordered_set);
  assign end_flag = header_valid && is_control && (is_terminate || is_idle_type || is_ordered_set);

  // LAST QUEUED BLOCK OF THE CLIENT
  // A pop never meets a held or discarded block, so a valid write stage at
  // the pop is being written. A block of the same client there is the
  // client's last queued block, and otherwise the client's entry in the
  // table of last sequence ordered sets is.
  assign written = write_valid && !write_hold && !write_discard;

  always_comb begin
    if (write_valid && write_client == first_client) begin
      last_valid = 1'b1;
      last_block = {write_payload, write_control, !write_control};
    end else begin
      last_valid = sequence_valid[first_client];
      last_block = {sequence_data[first_client][51:24], 4'h0, sequence_data[first_client][23:0], 8'h4B, 2'b10};
    end
  end

  // DELETION
  // The check takes the block before the ERROR substitution, which cannot
  // turn a block into an idle or a sequence ordered set.
  fra_delete u_delete (
    .above_watermark (above),
    .block           (first_data),
    .last_valid      (last_valid),
    .last_block      (last_block),
    .drop            (drop)
  );

  assign keep = in_lane && !drop;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (pop) begin
      write_valid <= keep;
    end else if (!write_hold) begin
      write_valid <= 1'b0;
    end
  end

  fra_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pop && keep),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_client <= first_client;
    write_payload <= block[65:2];
    write_control <= block[1];
    write_boundary <= boundary;
    write_end <= end_flag;
    write_error <= !header_valid;
  end

  // COUNTER EVENTS
  // A discard in the write stage and one at the pop never meet in a cycle.
  // A header error counts when its ERROR is written, so a discard wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_event <= 1'b0;
      header_error_event <= 1'b0;
      delete_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      discard_event <= (pop && !in_lane) || write_discard;
      header_error_event <= written && write_error;
      delete_event <= pop && in_lane && drop;
      stall_event <= write_hold;
    end
  end

  always_ff @(posedge clk) begin
    delete_client <= first_client;
    stall_client <= write_client;
  end

  // INVARIANTS
  hold_only_when_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_hold |-> write_valid);
  no_push_when_full : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    push |-> !entry_valid[1]);
  discard_only_when_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_discard |-> write_valid && !write_hold);

endmodule
