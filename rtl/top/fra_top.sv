// FlexE transmit shim and rate adapter for one group of eight PHYs.
module fra_top (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,
  // INGRESS LANES
  input  logic [7:0]   ing_valid,
  input  logic [39:0]  ing_client,
  input  logic [527:0] ing_data,
  output logic [7:0]   ing_ready,
  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  // PHY PORTS
  input  logic         phy_clk0,
  input  logic         phy_clk1,
  input  logic         phy_clk2,
  input  logic         phy_clk3,
  input  logic         phy_clk4,
  input  logic         phy_clk5,
  input  logic         phy_clk6,
  input  logic         phy_clk7,
  input  logic         phy_rst_n0,
  input  logic         phy_rst_n1,
  input  logic         phy_rst_n2,
  input  logic         phy_rst_n3,
  input  logic         phy_rst_n4,
  input  logic         phy_rst_n5,
  input  logic         phy_rst_n6,
  input  logic         phy_rst_n7,
  output logic [65:0]  phy_data0,
  output logic [65:0]  phy_data1,
  output logic [65:0]  phy_data2,
  output logic [65:0]  phy_data3,
  output logic [65:0]  phy_data4,
  output logic [65:0]  phy_data5,
  output logic [65:0]  phy_data6,
  output logic [65:0]  phy_data7,
  input  logic         pcs_ready0,
  input  logic         pcs_ready1,
  input  logic         pcs_ready2,
  input  logic         pcs_ready3,
  input  logic         pcs_ready4,
  input  logic         pcs_ready5,
  input  logic         pcs_ready6,
  input  logic         pcs_ready7
);

  logic                core_clock;
  logic                reg_clock;
  logic                core_reset_n_synced;
  logic                reg_reset_n_synced;
  logic                core_reset;
  logic                reg_reset;

  logic [7:0]          phy_clock;
  logic [7:0]          phy_reset_n;
  logic [7:0][65:0]    phy_data;
  logic [7:0]          pcs_ready;

  // Register access
  logic                access_valid;
  logic                access_write;
  logic [15:0]         access_address;
  logic [31:0]         access_wdata;
  logic                access_done;
  logic [31:0]         access_rdata;

  // Client table
  logic [31:0]         enable;
  logic [31:0][2:0]    lane;
  logic [31:0][5:0]    base;
  logic [31:0][6:0]    size;
  logic [31:0][6:0]    high_watermark;
  logic [31:0][6:0]    start_level;
  logic [31:0][16:0]   increment_a;
  logic [31:0][16:0]   increment_b;
  logic [31:0][6:0]    avail;
  logic [31:0][6:0]    in_use;

  // Ingress
  logic [7:0]          write_valid;
  logic [7:0][4:0]     write_client;
  logic [7:0][63:0]    write_payload;
  logic [7:0]          write_control;
  logic [7:0]          write_boundary;
  logic [7:0]          write_end;
  logic [7:0]          write_hold;
  logic [7:0]          write_discard;
  logic [7:0]          write_error;
  logic [31:0]         above_watermark;
  logic [31:0]         sequence_valid;
  logic [31:0][51:0]   sequence_data;
  logic [7:0]          discard_event;
  logic [7:0]          header_error_event;
  logic [7:0]          delete_event;
  logic [7:0][4:0]     delete_client;
  logic [7:0]          stall_event;
  logic [7:0][4:0]     stall_client;

  // Slots
  logic [31:0]         step_valid;
  logic [31:0]         step_table;
  logic [7:0]          token_valid;
  logic [7:0]          token_served;
  logic [7:0][4:0]     token_client;
  logic [7:0][2:0]     token_bank;
  logic [7:0]          conflict_event;
  logic [31:0]         queue_empty;
  logic [31:0]         between_packets;
  logic [31:0]         head_boundary;
  logic [31:0]         may_start;
  logic [31:0]         send;
  logic [31:0]         sent;
  logic [31:0]         underrun;
  logic [7:0][64:0]    bank_data;

  // Partition ports
  logic [7:0]          dmd_valid;
  logic [7:0][4:0]     dmd_client;
  logic [7:0]          dmd_table;
  logic [7:0]          blk_valid;
  logic [7:0][1:0]     blk_kind;
  logic [7:0][65:0]    blk_data;
  logic [7:0]          cfg_valid;
  logic [7:0]          cfg_write;
  logic [7:0][5:0]     cfg_addr;
  logic [7:0][31:0]    cfg_wdata;
  logic [7:0]          cfg_ack;
  logic [7:0][31:0]    cfg_rdata;
  logic [7:0]          part_ready;
  logic [7:0][1:0]     partition_scan_out;

  // CLOCK ROOTS
  fra_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (core_clock)
  );

  fra_clock_mux u_reg_clock_mux (
    .clk_func    (reg_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (reg_clock)
  );

  // RESET SYNCHRONIZERS
  fra_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_sync (1'b0),
    .d        (core_rst_n),
    .q        (core_reset_n_synced)
  );

  fra_sync u_reg_reset_sync (
    .clk      (reg_clock),
    .rst_sync (1'b0),
    .d        (reg_rst_n),
    .q        (reg_reset_n_synced)
  );

  assign core_reset = !core_reset_n_synced;
  assign reg_reset = !reg_reset_n_synced;

  // REGISTER PORT
  fra_reg_if u_reg_if (
    .reg_clock      (reg_clock),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  fra_config u_config (
    .clk                (core_clock),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .enable             (enable),
    .lane               (lane),
    .base               (base),
    .size               (size),
    .high_watermark     (high_watermark),
    .start_level        (start_level),
    .increment_a        (increment_a),
    .increment_b        (increment_b),
    .avail              (avail),
    .in_use             (in_use),
    .discard_event      (discard_event),
    .header_error_event (header_error_event),
    .conflict_event     (conflict_event),
    .underrun_event     (underrun),
    .stall_event        (stall_event),
    .stall_client       (stall_client),
    .delete_event       (delete_event),
    .delete_client      (delete_client),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .part_ready         (part_ready)
  );

  // INGRESS LANES
  for (genvar l = 0; l < 8; l++) begin : g_lane
    fra_ingress #(.LANE(l)) u_ingress (
      .clk                (core_clock),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .ing_valid          (ing_valid[l]),
      .ing_client         (ing_client[5*l +: 5]),
      .ing_data           (ing_data[66*l +: 66]),
      .ing_ready          (ing_ready[l]),
      .enable             (enable),
      .lane               (lane),
      .above_watermark    (above_watermark),
      .sequence_valid     (sequence_valid),
      .sequence_data      (sequence_data),
      .write_hold         (write_hold[l]),
      .write_discard      (write_discard[l]),
      .write_valid        (write_valid[l]),
      .write_client       (write_client[l]),
      .write_payload      (write_payload[l]),
      .write_control      (write_control[l]),
      .write_boundary     (write_boundary[l]),
      .write_end          (write_end[l]),
      .write_error        (write_error[l]),
      .discard_event      (discard_event[l]),
      .header_error_event (header_error_event[l]),
      .delete_event       (delete_event[l]),
      .delete_client      (delete_client[l]),
      .stall_event        (stall_event[l]),
      .stall_client       (stall_client[l])
    );
  end

  // LAST SEQUENCE ORDERED SETS
  fra_last_sequence u_last_sequence (
    .clk            (core_clock),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .enable         (enable),
    .write_valid    (write_valid),
    .write_hold     (write_hold),
    .write_discard  (write_discard),
    .write_client   (write_client),
    .write_payload  (write_payload),
    .write_control  (write_control),
    .sequence_valid (sequence_valid),
    .sequence_data  (sequence_data)
  );

  // SLOT PATH
  fra_demand u_demand (
    .clk          (core_clock),
    .reset        (core_reset),
    .dmd_valid    (dmd_valid),
    .dmd_client   (dmd_client),
    .dmd_table    (dmd_table),
    .enable       (enable),
    .lane         (lane),
    .step_valid   (step_valid),
    .step_table   (step_table),
    .token_valid  (token_valid),
    .token_served (token_served),
    .token_client (token_client),
    .token_bank   (token_bank),
    .conflict     (conflict_event)
  );

  fra_credit u_credit (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .enable          (enable),
    .increment_a     (increment_a),
    .increment_b     (increment_b),
    .step_valid      (step_valid),
    .step_table      (step_table),
    .queue_empty     (queue_empty),
    .between_packets (between_packets),
    .head_boundary   (head_boundary),
    .may_start       (may_start),
    .send            (send),
    .sent            (sent),
    .underrun        (underrun)
  );

  fra_queue u_queue (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .enable          (enable),
    .lane            (lane),
    .base            (base),
    .size            (size),
    .high_watermark  (high_watermark),
    .start_level     (start_level),
    .step_valid      (step_valid),
    .send            (send),
    .sent            (sent),
    .queue_empty     (queue_empty),
    .between_packets (between_packets),
    .head_boundary   (head_boundary),
    .may_start       (may_start),
    .bank_data       (bank_data),
    .write_valid     (write_valid),
    .write_client    (write_client),
    .write_payload   (write_payload),
    .write_control   (write_control),
    .write_boundary  (write_boundary),
    .write_end       (write_end),
    .write_error     (write_error),
    .write_hold      (write_hold),
    .write_discard   (write_discard),
    .above_watermark (above_watermark),
    .avail           (avail),
    .in_use          (in_use)
  );

  fra_xbar u_xbar (
    .clk          (core_clock),
    .reset        (core_reset),
    .token_valid  (token_valid),
    .token_served (token_served),
    .token_client (token_client),
    .token_bank   (token_bank),
    .sent         (sent),
    .underrun     (underrun),
    .bank_data    (bank_data),
    .blk_valid    (blk_valid),
    .blk_kind     (blk_kind),
    .blk_data     (blk_data)
  );

  // PARTITIONS
  assign phy_clock = {phy_clk7, phy_clk6, phy_clk5, phy_clk4, phy_clk3, phy_clk2, phy_clk1, phy_clk0};
  assign phy_reset_n = {phy_rst_n7, phy_rst_n6, phy_rst_n5, phy_rst_n4, phy_rst_n3, phy_rst_n2, phy_rst_n1, phy_rst_n0};
  assign pcs_ready = {pcs_ready7, pcs_ready6, pcs_ready5, pcs_ready4, pcs_ready3, pcs_ready2, pcs_ready1, pcs_ready0};

  // The partitions are named one by one, as the layout and the chip's
  // integration refer to them.
  fra_phy u_phy0 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[0]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5 +: 2]),
    .scan_out   (partition_scan_out[0]),
    .dmd_valid  (dmd_valid[0]),
    .dmd_client (dmd_client[0]),
    .dmd_table  (dmd_table[0]),
    .blk_valid  (blk_valid[0]),
    .blk_kind   (blk_kind[0]),
    .blk_data   (blk_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .part_ready (part_ready[0]),
    .phy_data   (phy_data[0]),
    .pcs_ready  (pcs_ready[0])
  );

  fra_phy u_phy1 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[1]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7 +: 2]),
    .scan_out   (partition_scan_out[1]),
    .dmd_valid  (dmd_valid[1]),
    .dmd_client (dmd_client[1]),
    .dmd_table  (dmd_table[1]),
    .blk_valid  (blk_valid[1]),
    .blk_kind   (blk_kind[1]),
    .blk_data   (blk_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .part_ready (part_ready[1]),
    .phy_data   (phy_data[1]),
    .pcs_ready  (pcs_ready[1])
  );

  fra_phy u_phy2 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[2]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9 +: 2]),
    .scan_out   (partition_scan_out[2]),
    .dmd_valid  (dmd_valid[2]),
    .dmd_client (dmd_client[2]),
    .dmd_table  (dmd_table[2]),
    .blk_valid  (blk_valid[2]),
    .blk_kind   (blk_kind[2]),
    .blk_data   (blk_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .part_ready (part_ready[2]),
    .phy_data   (phy_data[2]),
    .pcs_ready  (pcs_ready[2])
  );

  fra_phy u_phy3 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[3]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11 +: 2]),
    .scan_out   (partition_scan_out[3]),
    .dmd_valid  (dmd_valid[3]),
    .dmd_client (dmd_client[3]),
    .dmd_table  (dmd_table[3]),
    .blk_valid  (blk_valid[3]),
    .blk_kind   (blk_kind[3]),
    .blk_data   (blk_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .part_ready (part_ready[3]),
    .phy_data   (phy_data[3]),
    .pcs_ready  (pcs_ready[3])
  );

  fra_phy u_phy4 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[4]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13 +: 2]),
    .scan_out   (partition_scan_out[4]),
    .dmd_valid  (dmd_valid[4]),
    .dmd_client (dmd_client[4]),
    .dmd_table  (dmd_table[4]),
    .blk_valid  (blk_valid[4]),
    .blk_kind   (blk_kind[4]),
    .blk_data   (blk_data[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_write  (cfg_write[4]),
    .cfg_addr   (cfg_addr[4]),
    .cfg_wdata  (cfg_wdata[4]),
    .cfg_ack    (cfg_ack[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .part_ready (part_ready[4]),
    .phy_data   (phy_data[4]),
    .pcs_ready  (pcs_ready[4])
  );

  fra_phy u_phy5 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[5]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15 +: 2]),
    .scan_out   (partition_scan_out[5]),
    .dmd_valid  (dmd_valid[5]),
    .dmd_client (dmd_client[5]),
    .dmd_table  (dmd_table[5]),
    .blk_valid  (blk_valid[5]),
    .blk_kind   (blk_kind[5]),
    .blk_data   (blk_data[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_write  (cfg_write[5]),
    .cfg_addr   (cfg_addr[5]),
    .cfg_wdata  (cfg_wdata[5]),
    .cfg_ack    (cfg_ack[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .part_ready (part_ready[5]),
    .phy_data   (phy_data[5]),
    .pcs_ready  (pcs_ready[5])
  );

  fra_phy u_phy6 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[6]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17 +: 2]),
    .scan_out   (partition_scan_out[6]),
    .dmd_valid  (dmd_valid[6]),
    .dmd_client (dmd_client[6]),
    .dmd_table  (dmd_table[6]),
    .blk_valid  (blk_valid[6]),
    .blk_kind   (blk_kind[6]),
    .blk_data   (blk_data[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_write  (cfg_write[6]),
    .cfg_addr   (cfg_addr[6]),
    .cfg_wdata  (cfg_wdata[6]),
    .cfg_ack    (cfg_ack[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .part_ready (part_ready[6]),
    .phy_data   (phy_data[6]),
    .pcs_ready  (pcs_ready[6])
  );

  fra_phy u_phy7 (
    .core_clk   (core_clock),
    .phy_clk    (phy_clock[7]),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_reset_n[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19 +: 2]),
    .scan_out   (partition_scan_out[7]),
    .dmd_valid  (dmd_valid[7]),
    .dmd_client (dmd_client[7]),
    .dmd_table  (dmd_table[7]),
    .blk_valid  (blk_valid[7]),
    .blk_kind   (blk_kind[7]),
    .blk_data   (blk_data[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_write  (cfg_write[7]),
    .cfg_addr   (cfg_addr[7]),
    .cfg_wdata  (cfg_wdata[7]),
    .cfg_ack    (cfg_ack[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .part_ready (part_ready[7]),
    .phy_data   (phy_data[7]),
    .pcs_ready  (pcs_ready[7])
  );

  assign {phy_data7, phy_data6, phy_data5, phy_data4, phy_data3, phy_data2, phy_data1, phy_data0} = phy_data;

  // SCAN
  // The top's own chains 0 to 4 are stitched in layout, and tied off until then.
  assign scan_out[4:0] = '0;
  assign scan_out[20:5] = partition_scan_out;

endmodule
