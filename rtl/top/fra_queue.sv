// Client queues: pointers and counts, bank reads and writes, and the flag rows beside each bank.
module fra_queue (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  // CLIENT TABLE
  input  logic [31:0]       enable,
  input  logic [31:0][2:0]  lane,
  input  logic [31:0][5:0]  base,
  input  logic [31:0][6:0]  size,
  input  logic [31:0][6:0]  high_watermark,
  input  logic [31:0][6:0]  start_level,
  // CREDIT STEP
  input  logic [31:0]       step_valid,
  input  logic [31:0]       send,
  input  logic [31:0]       sent,
  output logic [31:0]       queue_empty,
  output logic [31:0]       between_packets,
  output logic [31:0]       head_boundary,
  output logic [31:0]       may_start,
  // READ DATA, PAYLOAD AND CONTROL FLAG
  output logic [7:0][64:0]  bank_data,
  // LANE WRITES
  input  logic [7:0]        write_valid,
  input  logic [7:0][4:0]   write_client,
  input  logic [7:0][63:0]  write_payload,
  input  logic [7:0]        write_control,
  input  logic [7:0]        write_boundary,
  input  logic [7:0]        write_end,
  input  logic [7:0]        write_error,
  output logic [7:0]        write_hold,
  output logic [7:0]        write_discard,
  output logic [31:0]       above_watermark,
  // STATUS
  output logic [31:0][6:0]  avail,
  output logic [31:0][6:0]  in_use
);

  // Flag pairs are {boundary, end}. A terminate block has only the end flag.
  localparam logic [1:0] TERMINATE_FLAGS = 2'b01;

  logic [31:0][7:0]  lane_select;
  logic [7:0][31:0]  writer_select;
  logic [31:0][5:0]  head;
  logic [31:0][5:0]  head_next;
  logic [31:0][5:0]  head_after;
  logic [31:0][5:0]  tail;
  logic [31:0][6:0]  terminate_count;
  logic [31:0][1:0]  head_flags;
  logic [31:0][1:0]  next_flags;
  logic [31:0]       last_end;
  logic [31:0]       space;
  logic [31:0]       read_request;
  logic [31:0]       write_accept;

  logic [7:0]        write_enable;
  logic [7:0]        write_match;
  logic [7:0]        write_end_flag;
  logic [7:0][5:0]   write_address;
  logic [7:0][5:0]   read_address;
  logic [7:0]        read_enable;
  logic [7:0][5:0]   lookup_address;
  logic [7:0][1:0]   lookup_flags;
  logic [7:0]        control_read;
  logic [7:0][63:0]  read_data;
  logic [7:0][63:0]  control_rows;
  logic [7:0][63:0]  boundary_rows;
  logic [7:0][63:0]  end_rows;

  // DECODES
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      for (int l = 0; l < 8; l++) begin
        lane_select[c][l] = lane[c] == 3'(l);
      end
    end
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 32; c++) begin
        writer_select[l][c] = write_client[l] == 5'(c);
      end
    end
  end

  // LANE WRITE PORTS
  // A lane writes only a client of its own lane that is enabled and has a
  // free word. A block for a client disabled while it waited is discarded.
  // An ERROR that replaced a bad header takes the client's end state.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic writer_end;

      write_match[l] = 1'b0;
      write_enable[l] = 1'b0;
      write_address[l] = '0;
      writer_end = 1'b0;
      for (int c = 0; c < 32; c++) begin
        write_match[l] = write_match[l] | (writer_select[l][c] & lane_select[c][l] & enable[c]);
        write_enable[l] = write_enable[l] | (writer_select[l][c] & lane_select[c][l] & enable[c] & space[c]);
        write_address[l] = write_address[l] | ({6{writer_select[l][c]}} & tail[c]);
        writer_end = writer_end | (writer_select[l][c] & last_end[c]);
      end
      write_enable[l] = write_enable[l] & write_valid[l];
      write_hold[l] = write_valid[l] & write_match[l] & !write_enable[l];
      write_discard[l] = write_valid[l] & !write_match[l];
      write_end_flag[l] = write_end[l] | (write_error[l] & writer_end);
    end
  end

  // PER-CLIENT STATE
  for (genvar c = 0; c < 32; c++) begin : g_client
    logic [6:0] region_end;
    logic [5:0] region_last;
    logic [5:0] base_after;
    logic [5:0] tail_after;
    logic [1:0] written_flags;
    logic       written_error;
    logic [1:0] looked_up;
    logic [1:0] next_current;
    logic       write_request;
    logic       written_terminate;
    logic       sent_terminate;
    logic       avail_zero;
    logic       avail_one;
    logic       avail_two;
    logic       space_keep;
    logic       space_up;
    logic       space_down;
    logic [6:0] avail_next;
    logic [6:0] in_use_next;
    logic [6:0] terminate_next;

    // Region wrap
    assign region_end = 7'(base[c]) + size[c];
    assign region_last = 6'(region_end - 7'd1);
    assign base_after = (base[c] == region_last) ? base[c] : base[c] + 6'd1;
    assign head_after[c] = (head_next[c] == region_last) ? base[c] : head_next[c] + 6'd1;
    assign tail_after = (tail[c] == region_last) ? base[c] : tail[c] + 6'd1;

    // Writer of this client's lane
    always_comb begin
      write_request = 1'b0;
      written_flags = '0;
      written_error = 1'b0;
      looked_up = '0;
      for (int l = 0; l < 8; l++) begin
        write_request = write_request | (lane_select[c][l] & write_valid[l] & writer_select[l][c]);
        written_flags = written_flags | (lane_select[c][l] ? {write_boundary[l], write_end[l]} : 2'b00);
        written_error = written_error | (lane_select[c][l] & write_error[l]);
        looked_up = looked_up | (lane_select[c][l] ? lookup_flags[l] : 2'b00);
      end
      written_flags[0] = written_flags[0] | (written_error & last_end[c]);
    end

    assign write_accept[c] = write_request & enable[c] & space[c];
    assign read_request[c] = step_valid[c] & enable[c] & !avail_zero;

    assign avail_zero = avail[c] == 7'd0;
    assign avail_one = avail[c] == 7'd1;
    assign avail_two = avail[c] >= 7'd2;
    assign written_terminate = write_accept[c] && written_flags == TERMINATE_FLAGS;
    assign sent_terminate = send[c] && head_flags[c] == TERMINATE_FLAGS;

    // The flags of the word after the head come from the bank lookup in
    // the cycle after a send, and from the register otherwise.
    assign next_current = sent[c] ? looked_up : next_flags[c];

    // Counts
    always_comb begin
      avail_next = avail[c];
      in_use_next = in_use[c];
      terminate_next = terminate_count[c];
      if (write_accept[c] && !send[c]) begin
        avail_next = avail[c] + 7'd1;
      end else if (!write_accept[c] && send[c]) begin
        avail_next = avail[c] - 7'd1;
      end
      if (write_accept[c] && !sent[c]) begin
        in_use_next = in_use[c] + 7'd1;
      end else if (!write_accept[c] && sent[c]) begin
        in_use_next = in_use[c] - 7'd1;
      end
      if (written_terminate && !sent_terminate) begin
        terminate_next = terminate_count[c] + 7'd1;
      end else if (!written_terminate && sent_terminate) begin
        terminate_next = terminate_count[c] - 7'd1;
      end
    end

    // Free word after this edge, prepared before the write decision
    assign space_keep = in_use[c] < size[c];
    assign space_up = (in_use[c] + 7'd1) < size[c];
    assign space_down = in_use[c] <= size[c];

    always_ff @(posedge clk) begin
      if (reset || !enable[c]) begin
        head[c] <= base[c];
        head_next[c] <= base_after;
        tail[c] <= base[c];
        avail[c] <= '0;
        in_use[c] <= '0;
        terminate_count[c] <= '0;
        head_flags[c] <= '0;
        next_flags[c] <= '0;
        last_end[c] <= 1'b1;
        space[c] <= 1'b1;
        above_watermark[c] <= 1'b0;
      end else begin
        avail[c] <= avail_next;
        in_use[c] <= in_use_next;
        terminate_count[c] <= terminate_next;
        above_watermark[c] <= avail[c] > high_watermark[c];

        if (write_accept[c] && !sent[c]) begin
          space[c] <= space_up;
        end else if (!write_accept[c] && sent[c]) begin
          space[c] <= space_down;
        end else begin
          space[c] <= space_keep;
        end

        if (send[c]) begin
          head[c] <= head_next[c];
          head_next[c] <= head_after[c];
        end

        if (write_accept[c]) begin
          tail[c] <= tail_after;
          last_end[c] <= written_flags[0];
        end

        // Head flags, with bypass for a word written as it becomes the head
        if (send[c]) begin
          head_flags[c] <= avail_two ? next_current : written_flags;
        end else if (avail_zero && write_accept[c]) begin
          head_flags[c] <= written_flags;
        end

        if (!send[c]) begin
          next_flags[c] <= (avail_one && write_accept[c]) ? written_flags : next_current;
        end
      end
    end

    // Queue state for the credit step
    assign queue_empty[c] = avail_zero;
    assign between_packets[c] = last_end[c];
    assign head_boundary[c] = head_flags[c][1];
    // Only a start block (boundary without end) waits for the start level.
    assign may_start[c] = head_flags[c][0] || (avail[c] >= start_level[c]) || (terminate_count[c] != 7'd0);

    // INVARIANTS
    count_order : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      avail[c] <= in_use[c] && in_use[c] <= size[c]);
    space_exact : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      enable[c] |-> space[c] == (in_use[c] < size[c]));
    terminate_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      terminate_count[c] <= avail[c]);
    head_flags_exact : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      enable[c] && !avail_zero |-> head_flags[c] == {boundary_rows[lane[c]][head[c]], end_rows[lane[c]][head[c]]});
    next_flags_exact : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      enable[c] && avail_two |-> next_current == {boundary_rows[lane[c]][head_next[c]], end_rows[lane[c]][head_next[c]]});
  end

  // PER-BANK READ SIDE
  for (genvar l = 0; l < 8; l++) begin : g_bank
    logic [5:0] read_address_next;
    logic [5:0] lookup_address_next;
    logic       read_enable_next;

    // At most one client of a bank steps in a cycle, so the selects OR.
    always_comb begin
      read_enable_next = 1'b0;
      read_address_next = '0;
      lookup_address_next = '0;
      for (int c = 0; c < 32; c++) begin
        read_enable_next = read_enable_next | (read_request[c] & lane_select[c][l]);
        read_address_next = read_address_next | ((read_request[c] & lane_select[c][l]) ? head[c] : 6'd0);
        lookup_address_next = lookup_address_next | ((read_request[c] & lane_select[c][l]) ? head_after[c] : 6'd0);
      end
    end

    // Read address and enable, sampled by the macro one cycle later. A step
    // that gives an idle still reads its head word, which stays occupied.
    always_ff @(posedge clk) begin
      if (reset) begin
        read_enable[l] <= 1'b0;
      end else begin
        read_enable[l] <= read_enable_next;
      end
    end

    always_ff @(posedge clk) begin
      read_address[l] <= read_address_next;
      lookup_address[l] <= lookup_address_next;
      control_read[l] <= control_rows[l][read_address[l]];
      bank_data[l] <= {read_data[l], control_read[l]};
    end

    assign lookup_flags[l] = {boundary_rows[l][lookup_address[l]], end_rows[l][lookup_address[l]]};

    fra_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[l]),
      .read_address  (read_address[l]),
      .read_data     (read_data[l]),
      .write_enable  (write_enable[l]),
      .write_address (write_address[l]),
      .write_data    (write_payload[l])
    );

    // FLAG ROWS
    // Sixteen words share a clock gate and each loads only on its own write.
    // The rows hold the flags inverted, because the kit's flops have only an
    // inverted output, and this saves an inverter on every row bit.
    // A row is read only for a word that was written, so it has no reset.
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic group_clock;
      logic group_write;

      assign group_write = write_enable[l] && write_address[l][5:4] == 2'(g);

      fra_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_write),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );

      for (genvar w = 0; w < 16; w++) begin : g_row
        logic [2:0] row_flags_n;  // control, boundary, end, inverted

        always_ff @(posedge group_clock) begin
          if (write_address[l][3:0] == 4'(w)) begin
            row_flags_n <= ~{write_control[l], write_boundary[l], write_end_flag[l]};
          end
        end

        assign control_rows[l][16*g + w] = !row_flags_n[2];
        assign boundary_rows[l][16*g + w] = !row_flags_n[1];
        assign end_rows[l][16*g + w] = !row_flags_n[0];
      end
    end

    // INVARIANTS
    no_read_write_collision : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(read_enable[l] && write_enable[l] && read_address[l] == write_address[l]));
  end

endmodule
