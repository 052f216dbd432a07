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
  input  logic [7:0][31:0]  cfg_rdata,
  input  logic [7:0]        part_ready
);

  localparam logic [31:0] ID = 32'h46524131;
  localparam logic [31:0] REVISION = 32'h00000103;  // major 1, minor 3
  localparam logic [16:0] INCREMENT_LIMIT = 17'h10000;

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
  logic              operation_write;
  logic              select_id;
  logic              select_scratch;
  logic              select_revision;
  logic [2:0][7:0]   select_counter;  // discard, header error, conflict
  logic [31:0]       select_client;
  logic [7:0]        select_word;
  logic [7:0]        select_partition;
  logic [7:0]        select_status;

  logic              address_counter;
  logic              address_client;
  logic              address_partition;
  logic              address_status;
  logic [4:0]        address_client_index;

  logic [31:0]       scratch;
  logic [2:0][7:0][15:0] lane_count;
  logic [31:0][15:0] underrun_count;
  logic [31:0][15:0] stall_count;
  logic [31:0][15:0] delete_count;
  logic [31:0]       stall_increment;
  logic [31:0]       delete_increment;
  logic [31:0]       read_value;
  logic [16:0]       increment_data;
  logic [7:0]        part_ready_capture;
  logic              forward;
  logic [7:0]        cfg_ack_capture;
  logic [7:0][31:0]  cfg_rdata_capture;
  logic              partition_answered;
  logic [31:0]       partition_rdata;
  logic              partition_answered_stage;
  logic [31:0]       partition_rdata_stage;

  // ADDRESS DECODE
  assign address_counter = access_address[15:5] == '0 && access_address[4:3] != 2'd0;
  assign address_client = access_address[15:10] == '0 && (access_address[9] ^ access_address[8]) && !access_address[3];
  assign address_partition = access_address[15:11] == 5'b00010 && access_address[7:6] == 2'd0;
  assign address_status = access_address[15:3] == 13'h0004;
  assign address_client_index = {access_address[9], access_address[7:4]};

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded <= 1'b0;
      enable_write <= 1'b0;
    end else begin
      decoded <= access_valid;
      enable_write <= decoded && operation_write && select_word[WORD_CONFIG];
    end
  end

  // Access decode. The access fields hold from access_valid to the next
  // access, so the decode loads every cycle and is used only while decoded
  // or waiting is set.
  always_ff @(posedge clk) begin
    operation_write <= access_write;
    select_id <= access_address == 16'h0000;
    select_scratch <= access_address == 16'h0001;
    select_revision <= access_address == 16'h0002;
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
      select_status[k] <= address_status && access_address[2:0] == 3'(k);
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

  assign increment_data = access_wdata[16:0] > INCREMENT_LIMIT ? INCREMENT_LIMIT : access_wdata[16:0];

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
      .data    (increment_data),
      .value   (increment_a[c])
    );

    fra_register #(.WIDTH(17)) u_increment_b (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .load    (write_word[WORD_INCREMENT_B]),
      .data    (increment_data),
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
  // Each group is an AND-OR of its one-hot selects: clients by word first,
  // then the words, the counters and the global registers.
  always_comb begin
    logic [7:0][31:0] client_word;

    client_word = '0;
    for (int c = 0; c < 32; c++) begin
      client_word[0] = client_word[0] | ({32{select_client[c]}} & {15'h0, size[c], base[c], lane[c], enable[c]});
      client_word[1] = client_word[1] | ({32{select_client[c]}} & {17'h0, start_level[c], 1'b0, high_watermark[c]});
      client_word[2] = client_word[2] | ({32{select_client[c]}} & {15'h0, increment_a[c]});
      client_word[3] = client_word[3] | ({32{select_client[c]}} & {15'h0, increment_b[c]});
      client_word[4] = client_word[4] | ({32{select_client[c]}} & {17'h0, in_use[c], 1'b0, avail[c]});
      client_word[5] = client_word[5] | ({32{select_client[c]}} & {16'h0, underrun_count[c]});
      client_word[6] = client_word[6] | ({32{select_client[c]}} & {16'h0, stall_count[c]});
      client_word[7] = client_word[7] | ({32{select_client[c]}} & {16'h0, delete_count[c]});
    end

    read_value = ({32{select_id}} & ID) | ({32{select_scratch}} & scratch)
                 | ({32{select_revision}} & REVISION);
    for (int w = 0; w < 8; w++) begin
      read_value = read_value | ({32{select_word[w]}} & client_word[w]);
    end
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 8; i++) begin
        read_value = read_value | ({32{select_counter[g][i]}} & {16'h0, lane_count[g][i]});
      end
    end
    for (int k = 0; k < 8; k++) begin
      read_value = read_value | {31'h0, select_status[k] & part_ready_capture[k]};
    end
  end

  // PARTITION PORT REGISTERS, column K
  // An access goes to a partition only while its captured part_ready is
  // high. The partition answers every request that it receives, because
  // its core side leaves reset after the top does.
  assign forward = (select_partition & part_ready_capture) != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= '0;
      cfg_ack_capture <= '0;
      part_ready_capture <= '0;
    end else begin
      cfg_ack_capture <= cfg_ack & select_partition;
      part_ready_capture <= part_ready;
      cfg_valid <= {8{decoded}} & select_partition & part_ready_capture;
    end
  end

  // The request fields follow the held access, qualified by cfg_valid. Each
  // column captures only the selected partition's answer, so that the read
  // select stays in the column and only the OR below crosses the width.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      cfg_rdata_capture[k] <= {32{select_partition[k]}} & cfg_rdata[k];
      cfg_write[k] <= operation_write;
      cfg_addr[k] <= access_address[5:0];
      cfg_wdata[k] <= access_wdata;
    end
  end

  always_comb begin
    partition_answered = 1'b0;
    partition_rdata = '0;
    for (int k = 0; k < 8; k++) begin
      partition_answered = partition_answered | cfg_ack_capture[k];
      partition_rdata = partition_rdata | cfg_rdata_capture[k];
    end
  end

  // ANSWER STAGE
  // The selected answer is registered before it loads access_rdata and
  // access_done, because the eight columns span the whole width of the top
  // and their select and OR need a cycle of their own.
  always_ff @(posedge clk) begin
    if (reset) begin
      partition_answered_stage <= 1'b0;
    end else begin
      partition_answered_stage <= partition_answered;
    end
  end

  always_ff @(posedge clk) begin
    partition_rdata_stage <= partition_rdata;
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= (decoded && !forward) || (waiting && partition_answered_stage);
      if (decoded && forward) begin
        waiting <= 1'b1;
      end else if (partition_answered_stage) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoded) begin
      access_rdata <= read_value;
    end else if (waiting) begin
      access_rdata <= partition_rdata_stage;
    end
  end

  // INVARIANTS
  one_access : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    access_valid |-> !decoded && !waiting);
  one_client_selected : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    decoded |-> $onehot0(select_client));
  partition_answers : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(cfg_valid != '0, 3) |-> partition_answered);
  answer_while_waiting : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    partition_answered_stage |-> waiting);
  partition_done : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(cfg_valid != '0, 5) |-> access_done);
  done_once : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    access_done |=> !access_done);

endmodule
