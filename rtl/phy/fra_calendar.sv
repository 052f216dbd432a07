// Calendar tables A and B and the slot sequencer that issues demands to the top.
module fra_calendar (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       scan_en,

  input  logic       table_write,
  input  logic       table_write_select,   // 0 A, 1 B
  input  logic [3:0] table_write_slot,
  input  logic [5:0] table_write_data,
  input  logic       switch_request,
  input  logic       table_read_select,
  input  logic [3:0] table_read_slot,
  output logic [5:0] table_read_data,
  output logic       active_table,
  output logic       switch_pending,

  input  logic       running,
  input  logic       fifo_room,
  output logic       slot_start,
  output logic       slot_overhead,
  output logic       slot_top,             // the slot names a client
  output logic [2:0] overhead_index,
  output logic       overhead_table,
  output logic       overhead_pending,

  output logic       dmd_valid,
  output logic [4:0] dmd_client,
  output logic       dmd_table
);

  localparam int SLOTS = 10;
  localparam logic [3:0] SLOT_LAST = 4'(SLOTS - 1);
  localparam logic [9:0] CYCLE_LAST = 10'd1022;

  logic [5:0] table_rows [2][SLOTS];
  logic [5:0] slot_entry;
  logic       at_overhead;
  logic [3:0] slot_index;
  logic [9:0] cycle_count;
  logic       frame_start;

  // TABLES
  // One clock gate per table, and each row holds its value unless written.
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic table_selected;
    logic table_clock;

    assign table_selected = table_write && table_write_select == 1'(t);

    fra_clock_gate u_table_gate (
      .clk         (core_clk),
      .enable      (table_selected | core_reset),
      .test_enable (scan_en),
      .gated_clk   (table_clock)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic       row_write;
      logic [5:0] row;

      assign row_write = table_selected && table_write_slot == 4'(s);

      always_ff @(posedge table_clock) begin
        if (core_reset) begin
          row <= '0;
        end else if (row_write) begin
          row <= table_write_data;
        end
      end

      assign table_rows[t][s] = row;
    end
  end

  always_comb begin
    table_read_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (table_read_slot == 4'(s)) begin
        table_read_data = table_rows[table_read_select][s];
      end
    end
  end

  // SEQUENCER
  // A slot starts in every cycle that the FIFO has an entry to reserve.
  assign slot_start = running & fifo_room;

  always_comb begin
    slot_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_index == 4'(s)) begin
        slot_entry = table_rows[active_table][s];
      end
    end
  end

  assign slot_overhead = at_overhead;
  assign slot_top = !at_overhead && slot_entry[5];
  assign frame_start = slot_start && at_overhead && overhead_index == 3'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset || !running) begin
      at_overhead <= 1'b1;
      overhead_index <= '0;
      slot_index <= '0;
      cycle_count <= '0;
    end else if (slot_start) begin
      if (at_overhead) begin
        at_overhead <= 1'b0;
        overhead_index <= overhead_index + 1'b1;
      end else if (slot_index == SLOT_LAST) begin
        slot_index <= '0;
        if (cycle_count == CYCLE_LAST) begin
          cycle_count <= '0;
          at_overhead <= 1'b1;
        end else begin
          cycle_count <= cycle_count + 1'b1;
        end
      end else begin
        slot_index <= slot_index + 1'b1;
      end
    end
  end

  // TABLE SWITCH
  // A request in the cycle that a frame starts waits for the next frame.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_table <= 1'b0;
      switch_pending <= 1'b0;
    end else if (frame_start && switch_pending) begin
      active_table <= !active_table;
      switch_pending <= switch_request;
    end else if (switch_request) begin
      switch_pending <= 1'b1;
    end
  end

  assign overhead_table = active_table ^ (switch_pending && overhead_index == 3'd0);
  assign overhead_pending = switch_pending && overhead_index != 3'd0;

  // DEMAND PORT
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dmd_valid <= 1'b0;
      dmd_client <= '0;
      dmd_table <= 1'b0;
    end else begin
      dmd_valid <= slot_start && slot_top;
      if (slot_start && slot_top) begin
        dmd_client <= slot_entry[4:0];
        dmd_table <= active_table;
      end
    end
  end

endmodule
