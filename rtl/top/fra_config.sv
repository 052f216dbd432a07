// Register map: client table, global registers, counters and the forwarding to the partitions.
module fra_config (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  // REGISTER ACCESS
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [15:0]       access_address,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,
  // CLIENT TABLE
  output logic [31:0]       enable,
  output logic [31:0][2:0]  lane,
  output logic [31:0][5:0]  base,
  output logic [31:0][6:0]  size,
  output logic [31:0][6:0]  high_watermark,
  output logic [31:0][6:0]  start_level,
  output logic [31:0][16:0] increment_a,
  output logic [31:0][16:0] increment_b,
  // CLIENT STATUS
  input  logic [31:0][6:0]  avail,
  input  logic [31:0][6:0]  in_use,
  // COUNTER EVENTS
  input  logic [7:0]        discard_event,
  input  logic [7:0]        header_error_event,
  input  logic [7:0]        conflict_event,
  input  logic [31:0]       underrun_event,
  input  logic [7:0]        stall_event,
  input  logic [7:0][4:0]   stall_client,
  input  logic [7:0]        delete_event,
  input  logic [7:0][4:0]   delete_client,
  // PARTITION CONFIGURATION PORTS
  output logic [7:0]        cfg_valid,
  output logic [7:0]        cfg_write,
  output logic [7:0][5:0]   cfg_addr,
  output logic [7:0][31:0]  cfg_wdata,
  input  logic [7:0]        cfg_ack,
  input  logic [7:0][31:0]  cfg_rdata
);

  localparam logic [31:0] ID = 32'h46524131;

  // Words of a client's block of 16 addresses
  localparam int WORD_CONFIG = 0;
  localparam int WORD_LEVEL = 1;
  localparam int WORD_INCREMENT_A = 2;
  localparam int WORD_INCREMENT_B = 3;
  localparam int WORD_UNDERRUN = 5;
  localparam int WORD_STALL = 6;
  localparam int WORD_DELETE = 7;

  logic              decoded;
  logic              enable_write;
  logic              waiting;
  logic [2:0]        wait_count;
  logic              operation_write;
  logic              select_id;
  logic              select_scratch;
  logic [2:0][7:0]   select_counter;  // discard, header error, conflict
  logic [31:0]       select_client;
  logic [7:0]        select_word;
  logic [7:0]        select_partition;

  logic              address_counter;
  logic              address_client;
  logic              address_partition;
  logic [4:0]        address_client_index;

  logic [31:0]       scratch;
  logic [2:0][7:0][15:0] lane_count;
  logic [31:0][15:0] underrun_count;
  logic [31:0][15:0] stall_count;
  logic [31:0][15:0] delete_count;
  logic [31:0]       stall_increment;
  logic [31:0]       delete_increment;
  logic [31:0]       read_value;
  logic [7:0]        cfg_ack_capture;
  logic [7:0][31:0]  cfg_rdata_capture;
  logic              partition_answered;
  logic [31:0]       partition_rdata;

  // ADDRESS DECODE
  assign address_counter = access_address[15:5] == '0 && access_address[4:3] != 2'd0;
  assign address_client = access_address[15:10] == '0 && (access_address[9] ^ access_address[8]) && !access_address[3];
  assign address_partition = access_address[15:11] == 5'b00010 && access_address[7:6] == 2'd0;
  assign address_client_index = {access_address[9], access_address[7:4]};

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded <= 1'b0;
      enable_write <= 1'b0;
      operation_write <= 1'b0;
      select_id <= 1'b0;
      select_scratch <= 1'b0;
      select_counter <= '0;
      select_client <= '0;
      select_word <= '0;
      select_partition <= '0;
    end else begin
      decoded <= access_valid;
      enable_write <= decoded && operation_write && select_word[WORD_CONFIG];
      if (access_valid) begin
        operation_write <= access_write;
        select_id <= access_address == 16'h0000;
        select_scratch <= access_address == 16'h0001;
        for (int g = 0; g < 3; g++) begin
          for (int i = 0; i < 8; i++) begin
            select_counter[g][i] <= address_counter && access_address[4:3] == 2'(g + 1) && access_address[2:0] == 3'(i);
          end
        end
        for (int c = 0; c < 32; c++) begin
          select_client[c] <= address_client && address_client_index == 5'(c);
        end
        for (int w = 0; w < 8; w++) begin
          select_word[w] <= access_address[2:0] == 3'(w);
        end
        for (int k = 0; k < 8; k++) begin
          select_partition[k] <= address_partition && access_address[10:8] == 3'(k);
        end
      end
    end
  end

  // GLOBAL REGISTERS
  fra_register #(.WIDTH(32)) u_scratch (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (decoded && operation_write && select_scratch),
    .data    (access_wdata),
    .value   (scratch)
  );

  // LANE AND PARTITION COUNTERS
  for (genvar g = 0; g < 3; g++) begin : g_counter_group
    for (genvar i = 0; i < 8; i++) begin : g_counter
      logic increment;

      if (g == 0) begin : g_discard
        assign increment = discard_event[i];
      end else if (g == 1) begin : g_header_error
        assign increment = header_error_event[i];
      end else begin : g_conflict
        assign increment = conflict_event[i];
      end

      fra_counter u_count (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .increment (increment),
        .clear     (decoded && operation_write && select_counter[g][i]),
        .count     (lane_count[g][i])
      );
    end
  end

  // CLIENT TABLE
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      stall_increment[c] = 1'b0;
      delete_increment[c] = 1'b0;
      for (int l = 0; l < 8; l++) begin
        stall_increment[c] = stall_increment[c] | (stall_event[l] && stall_client[l] == 5'(c));
        delete_increment[c] = delete_increment[c] | (delete_event[l] && delete_client[l] == 5'(c));
      end
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_client
    logic [7:0] write_word;

    assign write_word = {8{decoded && operation_write && select_client[c]}} & select_word;

    // The region loads only while the client is disabled, and the enable
    // bit one cycle after it, so the queue clears with the new region.
    always_ff @(posedge clk) begin
      if (reset) begin
        enable[c] <= 1'b0;
      end else if (enable_write && select_client[c]) begin
        enable[c] <= access_wdata[0];
      end
    end

    fra_register #(.WIDTH(16)) u_region (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (write_word[WORD_CONFIG] && !enable[c]),
      .data    (access_wdata[16:1]),
      .value   ({size[c], base[c], lane[c]})
    );

    fra_register #(.WIDTH(14)) u_level (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (write_word[WORD_LEVEL]),
      .data    ({access_wdata[14:8], access_wdata[6:0]}),
      .value   ({start_level[c], high_watermark[c]})
    );

    fra_register #(.WIDTH(17)) u_increment_a (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (write_word[WORD_INCREMENT_A]),
      .data    (access_wdata[16:0]),
      .value   (increment_a[c])
    );

    fra_register #(.WIDTH(17)) u_increment_b (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (write_word[WORD_INCREMENT_B]),
      .data    (access_wdata[16:0]),
      .value   (increment_b[c])
    );

    fra_counter u_underrun (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (underrun_event[c]),
      .clear     (write_word[WORD_UNDERRUN]),
      .count     (underrun_count[c])
    );

    fra_counter u_stall (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (stall_increment[c]),
      .clear     (write_word[WORD_STALL]),
      .count     (stall_count[c])
    );

    fra_counter u_delete (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (delete_increment[c]),
      .clear     (write_word[WORD_DELETE]),
      .count     (delete_count[c])
    );
  end

  // READ SELECT
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID;
    end
    if (select_scratch) begin
      read_value = read_value | scratch;
    end
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 8; i++) begin
        read_value = read_value | (select_counter[g][i] ? {16'h0, lane_count[g][i]} : 32'h0);
      end
    end
    for (int c = 0; c < 32; c++) begin
      if (select_client[c]) begin
        read_value = read_value | (select_word[0] ? {15'h0, size[c], base[c], lane[c], enable[c]} : 32'h0);
        read_value = read_value | (select_word[1] ? {17'h0, start_level[c], 1'b0, high_watermark[c]} : 32'h0);
        read_value = read_value | (select_word[2] ? {15'h0, increment_a[c]} : 32'h0);
        read_value = read_value | (select_word[3] ? {15'h0, increment_b[c]} : 32'h0);
        read_value = read_value | (select_word[4] ? {17'h0, in_use[c], 1'b0, avail[c]} : 32'h0);
        read_value = read_value | (select_word[5] ? {16'h0, underrun_count[c]} : 32'h0);
        read_value = read_value | (select_word[6] ? {16'h0, stall_count[c]} : 32'h0);
        read_value = read_value | (select_word[7] ? {16'h0, delete_count[c]} : 32'h0);
      end
    end
  end

  // PARTITION PORT REGISTERS, column K
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= '0;
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_ack_capture <= '0;
      cfg_rdata_capture <= '0;
    end else begin
      cfg_ack_capture <= cfg_ack;
      cfg_rdata_capture <= cfg_rdata;
      for (int k = 0; k < 8; k++) begin
        cfg_valid[k] <= decoded && select_partition[k];
        if (decoded && select_partition[k]) begin
          cfg_write[k] <= operation_write;
          cfg_addr[k] <= access_address[5:0];
          cfg_wdata[k] <= access_wdata;
        end
      end
    end
  end

  always_comb begin
    partition_answered = 1'b0;
    partition_rdata = '0;
    for (int k = 0; k < 8; k++) begin
      partition_answered = partition_answered | (select_partition[k] & cfg_ack_capture[k]);
      partition_rdata = partition_rdata | (select_partition[k] ? cfg_rdata_capture[k] : 32'h0);
    end
  end

  // ACCESS SEQUENCE
  // A partition answers two cycles after its request. The wait ends after
  // eight cycles in any case, so a partition held in reset cannot hang the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      wait_count <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      if (decoded && select_partition != '0) begin
        waiting <= 1'b1;
        wait_count <= '0;
      end else if (decoded) begin
        access_done <= 1'b1;
        access_rdata <= read_value;
      end else if (waiting && (partition_answered || wait_count == 3'd7)) begin
        waiting <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= partition_answered ? partition_rdata : 32'h0;
      end else if (waiting) begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

  // INVARIANTS
  one_access : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    access_valid |-> !decoded && !waiting);
  one_client_selected : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(select_client));

endmodule
