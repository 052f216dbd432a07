// PHY partition: calendar, overhead, merge and elastic FIFO for one PHY output.
module fra_phy #(
  parameter int DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        phy_clk,
  input  logic        core_rst_n,
  input  logic        phy_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  output logic        dmd_valid,
  output logic [4:0]  dmd_client,
  output logic        dmd_table,
  input  logic        blk_valid,
  input  logic [1:0]  blk_kind,
  input  logic [65:0] blk_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        part_ready,

  output logic [65:0] phy_data,
  input  logic        pcs_ready
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int RESET_COPIES = 5;

  localparam logic [5:0] ADDR_CAL_CTRL = 6'h20;
  localparam logic [5:0] ADDR_OH_ID = 6'h21;

  logic                  phy_clock;
  logic                  core_rst_n_synced;
  logic                  phy_rst_n_synced;
  logic [RESET_COPIES-1:0] core_reset_copies;
  logic                  core_reset;
  logic                  phy_reset;

  logic                  cfg_valid_in;
  logic                  cfg_write_in;
  logic [5:0]            cfg_addr_in;
  logic [31:0]           cfg_wdata_in;
  logic                  cfg_access;
  logic                  table_address;
  logic                  oh_id_write;
  logic                  oh_id_clock;
  logic [2:0]            phy_number;
  logic [7:0]            group_number;
  logic                  rpf;
  logic [5:0]            table_read_data;
  logic [31:0]           read_value;

  logic                  active_table;
  logic                  switch_pending;
  logic                  running;
  logic                  fifo_room;
  logic                  slot_start;
  logic                  slot_overhead;
  logic                  slot_top;
  logic [2:0]            overhead_index;
  logic                  overhead_table;
  logic                  overhead_pending;
  logic [65:0]           overhead_block;
  logic [ADDR_WIDTH-1:0] reserve_addr;
  logic                  own_write;
  logic [ADDR_WIDTH-1:0] own_addr;
  logic [65:0]           own_data;
  logic                  top_write;
  logic [ADDR_WIDTH-1:0] top_addr;
  logic [65:0]           top_data;
  logic                  drained;
  logic                  read_valid;
  logic                  read_enable;
  logic [65:0]           read_data;

  // CLOCKS AND RESETS
  // In test mode the top drives scan_clk down core_clk, and the PHY side
  // takes it from the same pin, so that both sides of every crossing see
  // one edge in shift.
  fra_clock_mux u_phy_clock_mux (
    .clk_func    (phy_clk),
    .clk_scan    (core_clk),
    .select_scan (test_mode),
    .clk_out     (phy_clock)
  );

  fra_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk      (core_clk),
    .rst_sync (1'b0),
    .d        (core_rst_n),
    .q        (core_rst_n_synced)
  );

  fra_sync #(.RESET_VALUE(1'b0)) u_phy_reset_sync (
    .clk      (phy_clock),
    .rst_sync (1'b0),
    .d        (phy_rst_n),
    .q        (phy_rst_n_synced)
  );

  // One registered copy of the core reset per unit keeps each fanout small.
  // All copies load from one synchronizer, so the units leave reset together.
  always_ff @(posedge core_clk) begin
    core_reset_copies <= {RESET_COPIES{!core_rst_n_synced}};
  end

  assign core_reset = core_reset_copies[0];
  assign phy_reset = !phy_rst_n_synced;

  // Chains are stitched in layout.
  assign scan_out = 2'b00;

  // CONFIGURATION PORT
  // The capture flops have no reset, to keep the port flop to flop.
  always_ff @(posedge core_clk) begin
    cfg_valid_in <= cfg_valid;
    cfg_write_in <= cfg_write;
    cfg_addr_in <= cfg_addr;
    cfg_wdata_in <= cfg_wdata;
  end

  assign cfg_access = cfg_valid_in && !core_reset;
  assign table_address = !cfg_addr_in[5] && cfg_addr_in[3:0] <= 4'd9;
  assign oh_id_write = cfg_access && cfg_write_in && cfg_addr_in == ADDR_OH_ID;

  fra_clock_gate u_oh_id_gate (
    .clk         (core_clk),
    .enable      (oh_id_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (oh_id_clock)
  );

  always_ff @(posedge oh_id_clock) begin
    if (core_reset) begin
      phy_number <= '0;
      group_number <= '0;
      rpf <= 1'b0;
    end else begin
      phy_number <= cfg_wdata_in[2:0];
      group_number <= cfg_wdata_in[15:8];
      rpf <= cfg_wdata_in[16];
    end
  end

  always_comb begin
    read_value = '0;
    if (table_address) begin
      read_value[5:0] = table_read_data;
    end else if (cfg_addr_in == ADDR_CAL_CTRL) begin
      read_value[1:0] = {switch_pending, active_table};
    end else if (cfg_addr_in == ADDR_OH_ID) begin
      read_value[16] = rpf;
      read_value[15:8] = group_number;
      read_value[2:0] = phy_number;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_access;
      cfg_rdata <= cfg_access && !cfg_write_in ? read_value : 32'h0;
    end
  end

  // UNITS
  fra_calendar u_calendar (
    .core_clk           (core_clk),
    .core_reset         (core_reset_copies[1]),
    .scan_en            (scan_en),
    .table_write        (cfg_access && cfg_write_in && table_address),
    .table_write_select (cfg_addr_in[4]),
    .table_write_slot   (cfg_addr_in[3:0]),
    .table_write_data   (cfg_wdata_in[5:0]),
    .switch_request     (cfg_access && cfg_write_in && cfg_addr_in == ADDR_CAL_CTRL && cfg_wdata_in[1]),
    .table_read_select  (cfg_addr_in[4]),
    .table_read_slot    (cfg_addr_in[3:0]),
    .table_read_data    (table_read_data),
    .active_table       (active_table),
    .switch_pending     (switch_pending),
    .running            (running),
    .fifo_room          (fifo_room),
    .slot_start         (slot_start),
    .slot_overhead      (slot_overhead),
    .slot_top           (slot_top),
    .overhead_index     (overhead_index),
    .overhead_table     (overhead_table),
    .overhead_pending   (overhead_pending),
    .dmd_valid          (dmd_valid),
    .dmd_client         (dmd_client),
    .dmd_table          (dmd_table)
  );

  fra_overhead u_overhead (
    .core_clk       (core_clk),
    .core_reset     (core_reset_copies[2]),
    .update         (slot_start && slot_overhead),
    .index          (overhead_index),
    .table_select   (overhead_table),
    .switch_pending (overhead_pending),
    .phy_number     (phy_number),
    .group_number   (group_number),
    .rpf            (rpf),
    .block          (overhead_block)
  );

  fra_subst #(.DEPTH(DEPTH)) u_subst (
    .core_clk       (core_clk),
    .core_reset     (core_reset_copies[3]),
    .running        (running),
    .slot_start     (slot_start),
    .slot_overhead  (slot_overhead),
    .slot_top       (slot_top),
    .slot_addr      (reserve_addr),
    .overhead_block (overhead_block),
    .blk_valid      (blk_valid),
    .blk_kind       (blk_kind),
    .blk_data       (blk_data),
    .own_write      (own_write),
    .own_addr       (own_addr),
    .own_data       (own_data),
    .top_write      (top_write),
    .top_addr       (top_addr),
    .top_data       (top_data),
    .drained        (drained)
  );

  fra_efifo #(.DEPTH(DEPTH)) u_efifo (
    .core_clk     (core_clk),
    .core_reset   (core_reset_copies[4]),
    .scan_en      (scan_en),
    .drained      (drained),
    .running      (running),
    .part_ready   (part_ready),
    .room         (fifo_room),
    .reserve      (slot_start),
    .reserve_addr (reserve_addr),
    .own_write    (own_write),
    .own_addr     (own_addr),
    .own_data     (own_data),
    .top_write    (top_write),
    .top_addr     (top_addr),
    .top_data     (top_data),
    .phy_clk      (phy_clock),
    .phy_reset    (phy_reset),
    .read_valid   (read_valid),
    .read_enable  (read_enable),
    .read_data    (read_data)
  );

  fra_phy_out u_phy_out (
    .phy_clk     (phy_clock),
    .phy_reset   (phy_reset),
    .pcs_ready   (pcs_ready),
    .read_valid  (read_valid),
    .read_enable (read_enable),
    .read_data   (read_data),
    .phy_data    (phy_data)
  );

  // CHECKS
  demand_only_when_ready : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !dmd_valid || part_ready);

endmodule
