`timescale 1ns/1ps

package fra_stimulus_pkg;
  import fra_model_pkg::*;

  // BLOCK MAKERS
  function automatic bit [65:0] start_block(fra_random generator);
    bit [63:0] value;
    value = generator.next();
    return {value[55:0], 8'h78, 2'b10};
  endfunction

  function automatic bit [65:0] data_block(fra_random generator);
    return {generator.next(), 2'b01};
  endfunction

  function automatic bit [65:0] terminate_block(fra_random generator);
    bit [7:0] types[8];
    bit [63:0] value;
    types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    value = generator.next();
    return {value[55:0], types[generator.range(0, 7)], 2'b10};
  endfunction

  // Byte 1 is never 0, so no value equals LOCAL_FAULT
  function automatic bit [65:0] sequence_set(bit [23:0] data);
    bit [23:0] bytes;
    bytes = data;
    if (bytes[7:0] == 8'h00)
      bytes[7:0] = 8'h5A;
    return {28'h0, 4'h0, bytes, 8'h4B, 2'b10};
  endfunction

  function automatic bit [65:0] signal_set(bit [23:0] data);
    return {28'h0, 4'hF, data, 8'h4B, 2'b10};
  endfunction

  // CLIENT TRAFFIC SOURCE
  class fra_source;
    int client;
    int lane;
    real rate;              // blocks per ns
    real burst;
    real tokens;
    bit paced;
    bit active;
    bit stopping;
    int mode;               // 0 mixed, 1 back-to-back long frames, 2 short packets between idles
    int minimum_length;
    int maximum_length;
    bit [65:0] script[$];
    bit [65:0] pending[$];
    bit [65:0] ordered_sets[2];
    fra_random generator;
    longint offered;

    function new(int client, int lane, bit [63:0] seed);
      this.client = client;
      this.lane = lane;
      generator = new(seed * 64'd1000003 + 64'(client));
      rate = 0.0;
      burst = 1.0;
      tokens = 0.0;
      paced = 1;
      active = 0;
      stopping = 0;
      mode = 0;
      minimum_length = 4;
      maximum_length = 40;
      offered = 0;
      ordered_sets[0] = sequence_set(24'(generator.next()));
      ordered_sets[1] = sequence_set(24'(generator.next()));
    endfunction

    function void tick(real period);
      tokens += rate * period;
      if (tokens > burst)
        tokens = burst;
    endfunction

    function void restart();
      pending.delete();
      script.delete();
      active = 0;
      stopping = 0;
      tokens = 0.0;
    endfunction

    function bit can_offer();
      if (paced && tokens < 1.0)
        return 0;
      if (script.size() > 0)
        return 1;
      if (!active)
        return 0;
      if (pending.size() == 0)
        refill();
      return pending.size() > 0;
    endfunction

    function bit [65:0] take();
      if (paced)
        tokens -= 1.0;
      offered++;
      if (script.size() > 0)
        return script.pop_front();
      return pending.pop_front();
    endfunction

    function bit idle_now();
      return script.size() == 0 && pending.size() == 0 && !active;
    endfunction

    // One packet and the gap after it
    function void refill();
      int length;
      if (stopping) begin
        active = 0;
        stopping = 0;
        return;
      end
      case (mode)
        1: length = 190;
        2: length = generator.range(1, 6);
        default: length = generator.range(minimum_length, maximum_length);
      endcase
      pending.push_back(start_block(generator));
      for (int i = 0; i < length; i++)
        pending.push_back(data_block(generator));
      pending.push_back(terminate_block(generator));
      if (mode == 1)
        return;
      if (mode == 2) begin
        repeat (generator.range(2, 4))
          pending.push_back(IDLE);
        return;
      end
      repeat (generator.range(1, 3))
        pending.push_back(IDLE);
      if (generator.chance(25)) begin
        bit [65:0] set;
        set = ordered_sets[generator.range(0, 1)];
        repeat (generator.range(1, 3))
          pending.push_back(set);
        if (generator.chance(50))
          pending.push_back(IDLE);
      end else if (generator.chance(10)) begin
        bit [65:0] set;
        set = signal_set(24'(generator.next()));
        pending.push_back(set);
        pending.push_back(set);
      end
    endfunction
  endclass

endpackage

module fra_tb;
  import fra_model_pkg::*;
  import fra_stimulus_pkg::*;

  // SETTINGS
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.94118;
  real reg_period = 4.0;
  real phy_period[PHYS];
  real phy_phase[PHYS];
  real phy_duty[PHYS];
  int pcs_interval[PHYS];
  int pcs_gap[PHYS];
  bit pcs_hold[PHYS];
  real timeout_us = 60.0;
  real measure_us = 1.5;
  bit clocks_started = 0;
  int phy_clocks = 2;
  fra_random stimulus_random;
  fra_scoreboard sb;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic phy_clk [PHYS];
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic [PHYS-1:0] phy_rst_n = '0;

  initial begin
    real half;
    longint count;
    wait (clocks_started);
    half = core_period / 2.0;
    count = 1;
    forever begin
      #(count * half - $realtime);
      core_clk = ~core_clk;
      count++;
    end
  end

  initial begin
    wait (clocks_started);
    #(0.37);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // DUT PORTS
  logic test_mode = 0;
  logic scan_en = 0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;
  logic [LANES-1:0] ing_valid = '0;
  logic [5*LANES-1:0] ing_client = '0;
  logic [66*LANES-1:0] ing_data = '0;
  wire [LANES-1:0] ing_ready;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [65:0] phy_data [PHYS];
  logic pcs_ready [PHYS];

  fra_top dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .phy_clk0   (phy_clk[0]),
    .phy_clk1   (phy_clk[1]),
    .phy_clk2   (phy_clk[2]),
    .phy_clk3   (phy_clk[3]),
    .phy_clk4   (phy_clk[4]),
    .phy_clk5   (phy_clk[5]),
    .phy_clk6   (phy_clk[6]),
    .phy_clk7   (phy_clk[7]),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .phy_rst_n0 (phy_rst_n[0]),
    .phy_rst_n1 (phy_rst_n[1]),
    .phy_rst_n2 (phy_rst_n[2]),
    .phy_rst_n3 (phy_rst_n[3]),
    .phy_rst_n4 (phy_rst_n[4]),
    .phy_rst_n5 (phy_rst_n[5]),
    .phy_rst_n6 (phy_rst_n[6]),
    .phy_rst_n7 (phy_rst_n[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing_valid  (ing_valid),
    .ing_client (ing_client),
    .ing_data   (ing_data),
    .ing_ready  (ing_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .phy_data0  (phy_data[0]),
    .phy_data1  (phy_data[1]),
    .phy_data2  (phy_data[2]),
    .phy_data3  (phy_data[3]),
    .phy_data4  (phy_data[4]),
    .phy_data5  (phy_data[5]),
    .phy_data6  (phy_data[6]),
    .phy_data7  (phy_data[7]),
    .pcs_ready0 (pcs_ready[0]),
    .pcs_ready1 (pcs_ready[1]),
    .pcs_ready2 (pcs_ready[2]),
    .pcs_ready3 (pcs_ready[3]),
    .pcs_ready4 (pcs_ready[4]),
    .pcs_ready5 (pcs_ready[5]),
    .pcs_ready6 (pcs_ready[6]),
    .pcs_ready7 (pcs_ready[7])
  );

  // ASSERTION CONTROL
  // The design's assertions presume that a reset has acted, so from a random start state they fire in
  // the first cycles. They are held off from time 0 until every reset pin has been low for 5 edges of
  // its clock (the synchronizers take 4), and are on for the rest of the run. The scoreboard checks
  // the ports throughout.
  int core_edges_in_reset = 0;
  int reg_edges_in_reset = 0;
  bit [PHYS-1:0] phy_reset_acted = '0;

  always @(posedge core_clk)
    if (!core_rst_n && core_edges_in_reset < 5)
      core_edges_in_reset++;

  always @(posedge reg_clk)
    if (!reg_rst_n && reg_edges_in_reset < 5)
      reg_edges_in_reset++;

  initial begin
    $assertoff(0, dut);
    wait (core_edges_in_reset == 5 && reg_edges_in_reset == 5 && phy_reset_acted == '1);
    $asserton(0, dut);
  end

  // PCS MODELS AND OUTPUT MONITORS
  bit measuring = 0;
  longint measure_ready[PHYS];
  longint measure_blocks[PHYS];

  for (genvar k = 0; k < PHYS; k++) begin : phy_side
    int cycle = 0;
    int edges_in_reset = 0;

    always @(posedge phy_clk[k])
      if (!phy_rst_n[k] && edges_in_reset < 5) begin
        edges_in_reset++;
        phy_reset_acted[k] = edges_in_reset == 5;
      end

    initial begin
      real half;
      longint count;
      wait (clocks_started);
      half = phy_period[k] / 2.0;
      count = 1;
      phy_clk[k] = 0;
      pcs_ready[k] = 0;
      forever begin
        #(phy_phase[k] + count * half - $realtime);
        phy_clk[k] = ~phy_clk[k];
        count++;
      end
    end

    // Inputs change and outputs are read at the falling edge, away from the DUT's own edge.
    // Alignment-marker gaps come at a fixed interval.
    always @(negedge phy_clk[k]) begin
      cycle = (cycle + 1) % pcs_interval[k];
      pcs_ready[k] = !pcs_hold[k] && cycle >= pcs_gap[k];
      if (pcs_ready[k] && $realtime > 8.0 * phy_period[k]) begin
        sb.phy_take(k, phy_data[k], $realtime);
        if (measuring) begin
          measure_ready[k]++;
          if (phy_data[k] != LOCAL_FAULT)
            measure_blocks[k]++;
        end
      end
    end
  end

  // INGRESS DRIVERS
  fra_source sources[CLIENTS];
  int lane_clients[LANES][$];
  int lane_turn[LANES];
  bit lane_busy[LANES];
  int lane_client[LANES];
  bit [65:0] lane_block[LANES];
  int raw_client[LANES][$];
  bit [65:0] raw_block[LANES][$];
  bit discard_stream[LANES];
  int discard_client[LANES];
  longint lane_accepted[LANES];
  longint lane_discards_sent[LANES];
  longint lane_held[LANES];

  function automatic bit pick_block(input int lane, output int client, output bit [65:0] block);
    bit found;
    found = 0;
    block = '0;
    client = 0;
    // a raw entry of client -1 leaves the lane idle for a cycle
    if (raw_client[lane].size() > 0) begin
      client = raw_client[lane].pop_front();
      block = raw_block[lane].pop_front();
      found = client >= 0;
      if (!found)
        return 0;
    end
    for (int i = 0; i < lane_clients[lane].size() && !found; i++) begin
      int c;
      lane_turn[lane] = (lane_turn[lane] + 1) % lane_clients[lane].size();
      c = lane_clients[lane][lane_turn[lane]];
      if (sources[c].can_offer()) begin
        client = c;
        block = sources[c].take();
        found = 1;
      end
    end
    if (!found && discard_stream[lane]) begin
      client = discard_client[lane];
      block = {stimulus_random.next(), 2'b01};
      lane_discards_sent[lane]++;
      found = 1;
    end
    return found;
  endfunction

  // The offer driven at one falling edge meets the rising edge that follows, together with the
  // ing_ready read just before it was driven.
  bit lane_ready[LANES];

  always @(negedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l] && lane_ready[l]) begin
        sb.ingress(l, lane_client[l], lane_block[l], $realtime);
        lane_accepted[l]++;
        lane_busy[l] = 0;
      end else if (lane_busy[l]) begin
        lane_held[l]++;
        sb.lane_stall_ns[l] = $realtime;
      end
      lane_ready[l] = ing_ready[l];
    end
    for (int c = 0; c < CLIENTS; c++)
      sources[c].tick(core_period);
    for (int l = 0; l < LANES; l++) begin
      if (!lane_busy[l]) begin
        int client;
        bit [65:0] block;
        lane_busy[l] = pick_block(l, client, block);
        lane_client[l] = client;
        lane_block[l] = block;
      end
      ing_valid[l] = lane_busy[l];
      ing_client[5*l +: 5] = 5'(lane_client[l]);
      ing_data[66*l +: 66] = lane_block[l];
    end
  end

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l] || raw_client[l].size() > 0)
        return 0;
      foreach (lane_clients[l][i])
        if (!sources[lane_clients[l][i]].idle_now())
          return 0;
    end
    return 1;
  endfunction

  // PORT RULES
  int core_reset_cycles = 0;
  int reg_reset_cycles = 0;
  int core_cycles_since_release = 0;
  bit ack_previous = 0;
  bit request_seen = 0;
  bit ready_expected = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      core_cycles_since_release = 0;
      if (core_reset_cycles > 4 && ing_ready != '0)
        sb.fail($sformatf("ing_ready %b while the core domain is in reset", ing_ready));
    end else begin
      core_reset_cycles = 0;
      core_cycles_since_release++;
      // the synchronizer holds the lanes in reset through the second edge after the pin rises
      if (ready_expected && core_cycles_since_release <= 3 && ing_ready != '0)
        sb.fail($sformatf("ing_ready %b in cycle %0d after the core reset ended", ing_ready,
                          core_cycles_since_release));
      if (ready_expected && core_cycles_since_release == 9 && ing_ready != '1)
        sb.fail($sformatf("ing_ready %b 8 cycles after the core reset ended", ing_ready));
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_cycles++;
    else
      reg_reset_cycles = 0;
    if (reg_ack && reg_reset_cycles > 4)
      sb.fail("reg_ack high while the register port is in reset");
    // within 4 cycles of the reset pin an answer to a withdrawn request may still come
    if (reg_ack && !request_seen && reg_reset_cycles == 0)
      sb.fail("reg_ack without a request");
    if (reg_ack && ack_previous)
      sb.fail("reg_ack high for more than one cycle");
    ack_previous = reg_ack;
    request_seen = reg_req;
  end

  // REGISTER PORT DRIVER
  bit reg_lock = 0;
  bit reg_abort = 0;
  int reg_limit = 40;
  int last_request_cycles = 0;
  real last_request_start = 0.0;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int cycles;
    while (reg_lock)
      @(negedge reg_clk);
    reg_lock = 1;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    last_request_start = $realtime;
    cycles = 0;
    read_data = '0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack)
        break;
      cycles++;
      if (reg_abort)
        break;
      if (cycles == reg_limit)
        sb.fail($sformatf("register request to 0x%04h not acknowledged in %0d cycles", address, reg_limit));
      if (cycles > 4000)
        break;
    end
    last_request_cycles = cycles + 1;
    if (reg_ack) begin
      read_data = reg_rdata;
      if (write && reg_rdata != 0)
        sb.fail($sformatf("reg_rdata 0x%08h after a write to 0x%04h", reg_rdata, address));
    end
    reg_req = 0;
    reg_we = 0;
    @(negedge reg_clk);
    reg_lock = 0;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    reg_access(0, address, data, data);
  endtask

  task automatic wait_part_ready(int k);
    bit [31:0] value;
    for (int i = 0; i < 20; i++) begin
      reg_read(part_status_address(k), value);
      if (value[0])
        return;
    end
    sb.fail($sformatf("PART_STATUS[%0d] still 0 after 20 reads", k));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected)
      sb.fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // REGISTER MAP
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] SCRATCH = 16'h0001;

  function automatic bit [15:0] lane_discard_address(int lane);
    return 16'h0008 + 16'(lane);
  endfunction

  function automatic bit [15:0] lane_header_address(int lane);
    return 16'h0010 + 16'(lane);
  endfunction

  function automatic bit [15:0] conflict_address(int k);
    return 16'h0018 + 16'(k);
  endfunction

  // 0 CFG, 1 LEVEL, 2 INC_A, 3 INC_B, 4 STATUS, 5 UNDERRUN, 6 STALL, 7 DELETE
  function automatic bit [15:0] client_address(int c, int register_index);
    return 16'h0100 + 16'(16 * c + register_index);
  endfunction

  function automatic bit [15:0] calendar_address(int k, int table_bit, int slot);
    return 16'h1000 + 16'(256 * k + 16 * table_bit + slot);
  endfunction

  function automatic bit [15:0] calendar_control_address(int k);
    return 16'h1020 + 16'(256 * k);
  endfunction

  function automatic bit [15:0] overhead_id_address(int k);
    return 16'h1021 + 16'(256 * k);
  endfunction

  function automatic bit [15:0] part_status_address(int k);
    return 16'h0020 + 16'(k);
  endfunction

  // CONFIGURATION
  task automatic setup_client(int c, int lane, int base, int size, int hwm, int start_level, int increment_a,
                              int increment_b);
    reg_write(client_address(c, 1), {17'h0, 7'(start_level), 1'b0, 7'(hwm)});
    sb.client_level(c, hwm, start_level);
    reg_write(client_address(c, 2), 32'(increment_a));
    sb.client_increment(c, 0, increment_a);
    if (increment_b != 0)
      reg_write(client_address(c, 3), 32'(increment_b));
    sb.client_increment(c, 1, increment_b);
    reg_write(client_address(c, 0), {15'h0, 7'(size), 6'(base), 3'(lane), 1'b1});
    sb.client_config(c, 1, lane, base, size);
    sources[c].restart();
    sources[c].lane = lane;
    lane_clients_update();
  endtask

  task automatic set_slot(int k, int table_bit, int slot, int c);
    sb.calendar_write(k, table_bit, slot, c, $realtime);
    reg_write(calendar_address(k, table_bit, slot), (c < 0) ? 32'h0 : 32'(6'h20 | c));
    sb.calendar_change_end[k][table_bit][slot] = $realtime;
  endtask

  task automatic set_overhead_id(int k, bit [2:0] phy, bit [7:0] group);
    sb.overhead_id_write(k, phy, group);
    reg_write(overhead_id_address(k), {16'h0, group, 5'h0, phy});
    sb.overhead_id_end[k] = $realtime;
  endtask

  task automatic request_switch(int k);
    sb.switch_request(k, $realtime);
    reg_write(calendar_control_address(k), 32'h2);
    sb.switch_request_done(k, $realtime);
  endtask

  function automatic void lane_clients_update();
    for (int l = 0; l < LANES; l++)
      lane_clients[l].delete();
    for (int c = 0; c < CLIENTS; c++)
      lane_clients[sources[c].lane].push_back(c);
  endfunction

  // Guaranteed drain rate of a client with the given slots, in blocks per ns
  function automatic real client_rate(int k, real slots, int increment = ONE);
    return slots / 10.0 * 0.78125 * (1.0 - 100.0e-6) * 10230.0 / 10231.0 * phy_duty[k] * increment / ONE;
  endfunction

  // Standard plan: four clients on each PHY with 4, 3, 2 and 1 slots
  int plan_slots[4] = '{4, 3, 2, 1};
  // sizes follow hwm + burst + 5 and fill the bank
  int plan_base[4] = '{0, 22, 41, 55};
  int plan_size[4] = '{22, 19, 14, 9};
  int plan_hwm[4] = '{10, 8, 5, 2};
  int plan_burst[4] = '{7, 6, 4, 2};
  int plan_start[4] = '{4, 3, 3, 2};
  int plan_order[SLOTS] = '{0, 1, 2, 0, 1, 3, 0, 1, 2, 0};

  task automatic setup_standard_phy(int k, bit start_traffic);
    for (int j = 0; j < 4; j++)
      setup_client(4 * k + j, k, plan_base[j], plan_size[j], plan_hwm[j], plan_start[j], ONE, 0);
    set_overhead_id(k, 3'(k), 8'h2A);
    for (int s = 0; s < SLOTS; s++)
      set_slot(k, 0, s, 4 * k + plan_order[s]);
    if (start_traffic)
      for (int j = 0; j < 4; j++)
        start_source(4 * k + j, client_rate(k, plan_slots[j]), plan_burst[j], 0);
  endtask

  task automatic start_source(int c, real rate, real burst, int mode);
    sources[c].rate = rate;
    sources[c].burst = (burst < 1.0) ? 1.0 : burst;
    sources[c].mode = mode;
    sources[c].paced = 1;
    sources[c].stopping = 0;
    sources[c].active = 1;
  endtask

  task automatic stop_sources_now();
    for (int c = 0; c < CLIENTS; c++)
      sources[c].restart();
    for (int l = 0; l < LANES; l++) begin
      raw_client[l].delete();
      raw_block[l].delete();
      discard_stream[l] = 0;
    end
  endtask

  // RESETS
  // Each domain's reset runs in a process of its own, so that a test can overlap it with register
  // and lane traffic. Verilator builds with split functions lose the join of a fork inside a long
  // initial process, so the bench uses no fork.
  bit core_reset_busy = 0;
  bit core_reset_release_only = 0;
  bit core_reset_after_request = 0;
  int core_reset_length = 16;
  int core_reset_delay = 0;                 // core_clk edges after reg_req rises
  bit reg_reset_busy = 0;
  bit reg_reset_release_only = 0;
  int reg_reset_length = 16;
  int reg_reset_delay = 0;                  // reg_clk edges before the pin falls
  real reg_reset_skew = 0.0;
  bit [PHYS-1:0] phy_reset_busy = '0;
  bit phy_reset_release_only[PHYS];
  int phy_reset_length[PHYS];

  // Blocks accepted within 4 cycles of the pin may be lost, so the model counts from cycle 5
  task automatic restart_lane_counts();
    repeat (5)
      @(posedge core_clk);
    for (int l = 0; l < LANES; l++) begin
      sb.lane_discards[l] = 0;
      sb.lane_header_errors[l] = 0;
    end
  endtask

  // The output of a partition restarts once both of its sides are out of reset
  initial forever begin
    wait (core_reset_busy);
    if (core_reset_after_request) begin
      wait (reg_req);
      repeat (core_reset_delay)
        @(posedge core_clk);
      #(0.2);
    end
    if (!core_reset_release_only) begin
      core_rst_n = 0;
      sb.core_reset($realtime);
    end
    restart_lane_counts();
    repeat (core_reset_length - 5)
      @(posedge core_clk);
    #(0.1);
    core_rst_n = 1;
    for (int k = 0; k < PHYS; k++)
      if (phy_rst_n[k])
        sb.output_release(k, $realtime);
    core_reset_after_request = 0;
    core_reset_release_only = 0;
    core_reset_busy = 0;
  end

  initial forever begin
    wait (reg_reset_busy);
    if (!reg_reset_release_only) begin
      repeat (reg_reset_delay)
        @(posedge reg_clk);
      #(reg_reset_skew);
      reg_abort = 1;
      reg_rst_n = 0;
    end
    repeat (reg_reset_length)
      @(posedge reg_clk);
    #(0.3);
    reg_rst_n = 1;
    reg_abort = 0;
    reg_reset_release_only = 0;
    reg_reset_busy = 0;
  end

  for (genvar k = 0; k < PHYS; k++) begin : phy_reset_agent
    initial forever begin
      wait (phy_reset_busy[k]);
      if (!phy_reset_release_only[k]) begin
        #(stimulus_random.range(0, 1279) / 1000.0);
        phy_rst_n[k] = 0;
        sb.phy_reset(k, $realtime);
      end
      #(phy_reset_length[k] * phy_period[k] + 0.2);
      phy_rst_n[k] = 1;
      if (core_rst_n)
        sb.output_release(k, $realtime);
      phy_reset_release_only[k] = 0;
      phy_reset_busy[k] = 0;
    end
  end

  task automatic start_phy_reset(int k, int cycles);
    phy_reset_length[k] = cycles;
    phy_reset_busy[k] = 1;
  endtask

  task automatic pulse_phy_reset(int k, int cycles);
    start_phy_reset(k, cycles);
    wait (!phy_reset_busy[k]);
  endtask

  task automatic start_core_reset(int cycles);
    core_reset_length = cycles;
    core_reset_busy = 1;
  endtask

  task automatic pulse_core_reset(int cycles);
    start_core_reset(cycles);
    wait (!core_reset_busy);
  endtask

  // The pin falls after the given reg_clk edges and the skew, with the driver told to give up
  task automatic start_reg_reset(int cycles, int delay, real skew);
    reg_reset_length = cycles;
    reg_reset_delay = delay;
    reg_reset_skew = skew;
    reg_reset_busy = 1;
  endtask

  // All resets together, each for the given count of its own clock
  task automatic reset_all(int cycles);
    core_rst_n = 0;
    reg_rst_n = 0;
    phy_rst_n = '0;
    sb.core_reset($realtime);
    for (int k = 0; k < PHYS; k++)
      sb.phy_reset(k, $realtime);
    core_reset_release_only = 1;
    reg_reset_release_only = 1;
    core_reset_length = cycles;
    reg_reset_length = cycles;
    for (int k = 0; k < PHYS; k++) begin
      phy_reset_release_only[k] = 1;
      phy_reset_length[k] = cycles;
    end
    core_reset_busy = 1;
    reg_reset_busy = 1;
    phy_reset_busy = '1;
    wait (!core_reset_busy && !reg_reset_busy && phy_reset_busy == '0);
    ready_expected = 1;
  endtask

  task automatic wait_lanes_idle(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!lanes_idle() && $realtime < deadline)
      #(10.0);
    if (!lanes_idle())
      sb.fail("ingress lanes still busy at the end of the traffic");
  endtask

  // END-OF-TEST CHECKS
  task automatic drain_and_check(int clients[$], bit stall_allowed[CLIENTS]);
    bit [31:0] value;
    foreach (clients[i])
      sources[clients[i]].stopping = 1;
    wait_lanes_idle(20000.0);
    #(1500.0);
    foreach (clients[i]) begin
      int c;
      c = clients[i];
      sb.check_drained(c);
      reg_read(client_address(c, 4), value);
      if (value[6:0] != 0 || value[14:8] != 0)
        sb.fail($sformatf("client %0d CLIENT_STATUS 0x%08h after draining", c, value));
      reg_read(client_address(c, 5), value);
      sb.check_underrun_counter(c, int'(value));
      reg_read(client_address(c, 7), value);
      sb.check_delete_counter(c, int'(value));
      reg_read(client_address(c, 6), value);
      if (!stall_allowed[c] && value != 0)
        sb.fail($sformatf("client %0d STALL %0d within the pacing rule", c, value));
    end
  endtask

  function automatic void summary();
    longint sent;
    longint underruns;
    longint taken;
    longint frames;
    sent = 0;
    underruns = 0;
    taken = 0;
    frames = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      sent += sb.clients[c].sent;
      underruns += sb.clients[c].underruns;
    end
    for (int k = 0; k < PHYS; k++) begin
      taken += sb.taken[k];
      frames += sb.frames_checked[k];
    end
    for (int k = 0; k < PHYS; k++)
      $display("BENCH PHY %0d: %0d taken, %0d LOCAL_FAULT, %0d overhead blocks, %0d frames with CRC", k, sb.taken[k],
               sb.substitutes[k], sb.overheads[k], sb.frames_checked[k]);
    $display("BENCH SUMMARY test %s: %0d blocks taken, %0d client blocks checked, %0d underruns, %0d overhead frames with CRC, %0d errors",
             test_name, taken, sent, underruns, frames, sb.errors);
  endfunction

  task automatic finish_test();
    summary();
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (clocks_started);
    #(timeout_us * 1000.0);
    $display("BENCH ERROR watchdog: test %s still running after %0.1f us", test_name, timeout_us);
    sb.errors++;
    finish_test();
  end

  // TESTS
  bit stall_none[CLIENTS];

  function automatic void all_clients(ref int list[$], input int first_phy, input int last_phy);
    list.delete();
    for (int k = first_phy; k <= last_phy; k++)
      for (int j = 0; j < 4; j++)
        list.push_back(4 * k + j);
  endfunction

  // Sustained full rate on every PHY, with the throughput figure
  task automatic test_workload();
    int list[$];
    real figure;
    for (int k = 0; k < PHYS; k++)
      setup_standard_phy(k, 1);
    #(500.0);
    for (int k = 0; k < PHYS; k++) begin
      measure_ready[k] = 0;
      measure_blocks[k] = 0;
    end
    measuring = 1;
    #(measure_us * 1000.0);
    measuring = 0;
    figure = 0.0;
    for (int k = 0; k < PHYS; k++)
      if (measure_ready[k] > 0)
        figure += measure_blocks[k] * 1000.0 / (measure_ready[k] * phy_period[k]);
    $display("FIGURE group_blocks_per_us %0.3f", figure);
    if (figure < 6249.0)
      sb.fail($sformatf("group throughput %0.3f blocks per us", figure));
    all_clients(list, 0, PHYS - 1);
    drain_and_check(list, stall_none);
    foreach (list[i])
      if (sb.clients[list[i]].underruns != 0)
        sb.fail($sformatf("client %0d underran %0d times at its paced rate", list[i], sb.clients[list[i]].underruns));
  endtask

  real pcs_release_ns[PHYS];

  for (genvar k = 0; k < PHYS; k++) begin : pcs_release
    initial begin
      wait (clocks_started && pcs_release_ns[k] > 0.0);
      #(pcs_release_ns[k] - $realtime);
      pcs_hold[k] = 0;
      #(30.0);
      for (int j = 0; j < 4; j++)
        start_source(4 * k + j, client_rate(k, plan_slots[j]), plan_burst[j], 0);
    end
  end

  // pcs_ready low from reset, released at random
  task automatic test_fill();
    int list[$];
    for (int k = 0; k < PHYS; k++) begin
      setup_standard_phy(k, 0);
      for (int j = 0; j < 4; j++) begin
        int c;
        c = 4 * k + j;
        sources[c].paced = 0;
        sources[c].script.push_back(start_block(stimulus_random));
        repeat (plan_hwm[j] - 3)
          sources[c].script.push_back(data_block(stimulus_random));
        sources[c].script.push_back(terminate_block(stimulus_random));
        sources[c].script.push_back(IDLE);
      end
    end
    for (int k = 0; k < PHYS; k++)
      pcs_release_ns[k] = $realtime + stimulus_random.range(200, 3000);
    #(6000.0);
    // only the block held on the port from reset may be LOCAL_FAULT
    for (int k = 0; k < PHYS; k++)
      if (sb.substitutes[k] > 1)
        sb.fail($sformatf("PHY %0d sent %0d LOCAL_FAULT blocks after a full FIFO was released", k,
                          sb.substitutes[k]));
    all_clients(list, 0, PHYS - 1);
    drain_and_check(list, stall_none);
  endtask

  // Table switch under full traffic
  int switch_slots_b[SLOTS] = '{0, 1, 2, 0, 1, 3, 1, 2, 2, 1};
  int switch_increment_a[4] = '{ONE, ONE, ONE, 65471};
  int switch_increment_b[4] = '{ONE, 65471, 65471, ONE};

  function automatic real switch_share(int j, int table_bit);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      count += ((table_bit ? switch_slots_b[s] : plan_order[s]) == j) ? 1 : 0;
    return real'(count);
  endfunction

  task automatic test_switch();
    int list[$];
    bit [31:0] value;
    int active_phys;
    longint events_before;
    longint events_after;
    active_phys = 4;
    for (int k = 0; k < active_phys; k++) begin
      for (int j = 0; j < 4; j++)
        setup_client(4 * k + j, k, plan_base[j], plan_size[j], plan_hwm[j], plan_start[j], switch_increment_a[j],
                     switch_increment_b[j]);
      set_overhead_id(k, 3'(7 - k), 8'hC0 + 8'(k));
      for (int s = 0; s < SLOTS; s++) begin
        set_slot(k, 0, s, 4 * k + plan_order[s]);
        set_slot(k, 1, s, 4 * k + switch_slots_b[s]);
      end
      for (int j = 0; j < 4; j++)
        start_source(4 * k + j, client_rate(k, switch_share(j, 0), switch_increment_a[j]), plan_burst[j], 0);
    end
    for (int k = active_phys; k < PHYS; k++)
      set_overhead_id(k, 3'(k), 8'h55);

    // the counter of lane 7 runs into its limit
    discard_client[7] = 31;
    discard_stream[7] = 1;
    #(2000.0);
    for (int k = 0; k < active_phys; k++)
      request_switch(k);
    request_switch(5);
    reg_expect(calendar_control_address(0), 32'h2, "switch pending");

    // a PHY reset with a request pending restarts on the new table
    request_switch(7);
    pulse_phy_reset(7, 16);
    #(1000.0);
    reg_expect(calendar_control_address(7), 32'h1, "after a PHY reset with a switch pending");
    if (sb.switches_seen[7] != 1)
      sb.fail("PHY 7 did not restart on the new table");
    #(3000.0);
    reg_write(calendar_control_address(0), 32'h2);
    reg_expect(calendar_control_address(0), 32'h2, "second request while pending");
    reg_expect(calendar_control_address(6), 32'h0, "no request");

    // each PHY's clients follow the new table once its switch is seen
    begin
      bit paced_b[PHYS];
      int switched;
      switched = 0;
      foreach (paced_b[k])
        paced_b[k] = 0;
      while (switched < active_phys) begin
        #(20.0);
        for (int k = 0; k < active_phys; k++)
          if (!paced_b[k] && sb.switches_seen[k] > 0) begin
            paced_b[k] = 1;
            switched++;
            for (int j = 0; j < 4; j++)
              sources[4 * k + j].rate = client_rate(k, switch_share(j, 1), switch_increment_b[j]);
          end
      end
    end
    #(800.0);
    for (int k = 0; k < active_phys; k++)
      reg_expect(calendar_control_address(k), 32'h1, "after the switch");
    reg_expect(calendar_control_address(5), 32'h1, "after the switch");
    if (sb.switches_seen[6] != 0)
      sb.fail("PHY 6 switched without a request");

    // counter limit, then a clear against events in every cycle
    reg_expect(lane_discard_address(7), 32'hFFFF, "LANE_DISCARD at its limit");
    events_before = lane_accepted[7];
    reg_write(lane_discard_address(7), 32'h0);
    events_after = lane_accepted[7];
    discard_stream[7] = 0;
    while (lane_busy[7])
      @(posedge core_clk);
    #(50.0);
    reg_read(lane_discard_address(7), value);
    if (value > lane_accepted[7] - events_before + 8 || value < lane_accepted[7] - events_after)
      sb.fail($sformatf("LANE_DISCARD %0d after a clear, %0d to %0d events after it", value,
                        lane_accepted[7] - events_after, lane_accepted[7] - events_before));
    reg_write(lane_discard_address(7), 32'h0);
    reg_expect(lane_discard_address(7), 32'h0, "LANE_DISCARD cleared");

    all_clients(list, 0, active_phys - 1);
    drain_and_check(list, stall_none);
    for (int k = 0; k < PHYS; k++)
      if (sb.frames_checked[k] == 0)
        sb.fail($sformatf("PHY %0d completed no overhead frame", k));
  endtask

  // Misconfigured calendars: partition 3 names a client of bank 2
  task automatic test_conflict();
    int list[$];
    bit stall_allowed[CLIENTS];
    bit [31:0] value;
    bit [31:0] conflicts;
    setup_client(8, 2, 0, 16, 6, 2, ONE, 0);
    setup_client(9, 2, 16, 24, 11, 2, ONE, 0);
    setup_client(12, 3, 0, 32, 15, 4, ONE, 0);
    setup_client(13, 3, 32, 16, 6, 2, ONE, 0);
    sb.clients[9].conflict_possible = 1;
    stall_allowed[9] = 1;
    set_slot(2, 0, 0, 8);
    set_slot(2, 0, 5, 8);
    for (int s = 0; s < SLOTS; s++)
      set_slot(3, 0, s, (s == 2 || s == 7) ? 9 : (s % 3 == 0) ? 13 : 12);

    // partition 1 names client 10 of bank 2, which stays disabled
    reg_write(client_address(10, 0), {15'h0, 7'd8, 6'd40, 3'd2, 1'b0});
    sb.client_config(10, 0, 2, 40, 8);
    for (int s = 0; s < SLOTS; s++)
      set_slot(1, 0, s, 10);

    // partitions 4 and 5 share client 20 of bank 5, which paces it for partition 5 alone
    setup_client(20, 5, 0, 32, 12, 8, ONE, 0);
    sb.clients[20].shared = 1;
    sb.clients[20].conflict_possible = 1;
    for (int s = 0; s < SLOTS; s++)
      set_slot(4 + s % 2, 0, s, 20);

    start_source(8, client_rate(2, 2.0), 5, 0);
    start_source(9, client_rate(3, 2.0), 8, 2);
    start_source(12, client_rate(3, 4.0), 12, 0);
    start_source(13, client_rate(3, 3.0), 5, 0);
    start_source(20, 0.9 * client_rate(5, 5.0), 8, 2);
    #(6000.0);
    list = '{8, 9, 12, 13, 20};
    drain_and_check(list, stall_allowed);
    reg_read(conflict_address(3), conflicts);
    if (conflicts == 0)
      sb.fail("CONFLICT[3] stays 0 with partitions 2 and 3 sharing bank 2");
    if (conflicts < sb.clients[9].idles_inside_packet || conflicts > sb.clients[9].idles_out)
      sb.fail($sformatf("CONFLICT[3] %0d, client 9 had %0d idles inside packets and %0d in all", conflicts,
                        sb.clients[9].idles_inside_packet, sb.clients[9].idles_out));
    for (int k = 0; k < PHYS; k++)
      if (k != 3 && k != 4) begin
        reg_read(conflict_address(k), value);
        if (value != 0)
          sb.fail($sformatf("CONFLICT[%0d] %0d, expected 0", k, value));
      end
    reg_read(conflict_address(4), value);
    if (value == 0 || value > sb.clients[20].shared_idles[4])
      sb.fail($sformatf("CONFLICT[4] %0d with partition 5 serving client 20 of its own bank, %0d idles on PHY 4",
                        value, sb.clients[20].shared_idles[4]));
    if (sb.clients[20].last_sequence[4] < 0 || sb.clients[20].last_sequence[5] < 0)
      sb.fail("client 20 was not sent on both PHYs");
    $display("BENCH NOTE conflict: CONFLICT[3] %0d, client 9 sent %0d blocks; CONFLICT[4] %0d, client 20 sent %0d blocks",
             conflicts, sb.clients[9].sent, value, sb.clients[20].sent);
  endtask

  // DIRECTED CASES
  // Deletion with a queue that no slot reads
  task automatic directed_deletion();
    bit [65:0] set_a;
    bit [65:0] set_b;
    bit [65:0] signal;
    bit [65:0] other_idle;
    bit [31:0] value;
    set_a = sequence_set(24'h00C3A1);
    set_b = sequence_set(24'h0017B2);
    signal = signal_set(24'h123456);
    other_idle = {56'h00000000000100, 8'h1E, 2'b10};
    setup_client(0, 0, 0, 16, 4, 1, ONE, 0);
    setup_client(1, 0, 16, 8, 4, 1, ONE, 0);
    setup_client(2, 0, 24, 16, 8, 1, ONE, 0);
    begin
      bit [65:0] blocks[$];
      int owners[$];
      blocks = '{IDLE, start_block(stimulus_random), data_block(stimulus_random), data_block(stimulus_random), terminate_block(stimulus_random),
                 IDLE, set_a, set_a, set_a, set_b, set_b, signal, signal, set_b, set_b, set_b, IDLE, other_idle,
                 IDLE, IDLE, IDLE, set_a, set_a};
      owners = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 2, 2, 2, 2, 2};
      // blocks are spaced so that each deletion check sees the previous block queued
      foreach (blocks[i]) begin
        raw_client[0].push_back(owners[i]);
        raw_block[0].push_back(blocks[i]);
        repeat (4) begin
          raw_client[0].push_back(-1);
          raw_block[0].push_back('0);
        end
      end
    end
    while (!(raw_client[0].size() == 0 && !lane_busy[0]))
      @(posedge core_clk);
    #(100.0);
    for (int c = 0; c < 3; c++) begin
      if (!sb.clients[c].exact)
        sb.fail($sformatf("client %0d deletion left undecided by the flag's age", c));
      reg_read(client_address(c, 4), value);
      if (value[6:0] != 7'(sb.clients[c].exact_avail) || value[14:8] != 7'(sb.clients[c].exact_avail))
        sb.fail($sformatf("client %0d CLIENT_STATUS 0x%08h, model avail %0d", c, value, sb.clients[c].exact_avail));
      reg_read(client_address(c, 7), value);
      if (value != 32'(sb.clients[c].deleted_known))
        sb.fail($sformatf("client %0d DELETE %0d, model %0d", c, value, sb.clients[c].deleted_known));
    end
    $display("BENCH NOTE deletion: client 0 avail %0d deleted %0d, client 2 avail %0d deleted %0d",
             sb.clients[0].exact_avail, sb.clients[0].deleted_known, sb.clients[2].exact_avail,
             sb.clients[2].deleted_known);
    set_slot(0, 0, 0, 0);
    set_slot(0, 0, 4, 2);
    set_slot(0, 0, 7, 1);
  endtask

  // A packet from an empty queue with one block late
  task automatic directed_start_level();
    real slot_time;
    setup_client(4, 1, 0, 16, 8, 4, ONE, 0);
    set_slot(1, 0, 0, 4);
    set_slot(1, 0, 5, 4);
    sources[4].paced = 0;
    slot_time = 1.0 / client_rate(1, 2.0);
    #(300.0);
    for (int round = 0; round < 3; round++) begin
      int late_index;
      late_index = 2 + round;
      sources[4].script.push_back(start_block(stimulus_random));
      for (int i = 1; i <= 24; i++) begin
        #(slot_time + ((i == late_index) ? 2.0 * slot_time : 0.0));
        sources[4].script.push_back(data_block(stimulus_random));
      end
      #(slot_time);
      sources[4].script.push_back(terminate_block(stimulus_random));
      #(slot_time);
      sources[4].script.push_back(IDLE);
      #(400.0);
    end
    // a short packet starts on its terminate
    sources[4].script.push_back(start_block(stimulus_random));
    sources[4].script.push_back(data_block(stimulus_random));
    sources[4].script.push_back(terminate_block(stimulus_random));
    #(400.0);
    if (sb.clients[4].underruns != 0)
      sb.fail($sformatf("client 4 underran %0d times with a late block inside start_level",
                        sb.clients[4].underruns));
  endtask

  // A client slower than its slots with back-to-back long frames
  task automatic directed_slow_client();
    setup_client(8, 2, 0, 32, 16, 4, 65471, 0);
    for (int s = 0; s < SLOTS; s++)
      set_slot(2, 0, s, 8);
    start_source(8, client_rate(2, 10.0, 65471), 4, 1);
    #(5000.0);
  endtask

  // Bursts within the allowance
  task automatic directed_burst_within();
    setup_client(12, 3, 0, 19, 6, 3, ONE, 0);
    setup_client(13, 3, 19, 45, 24, 4, ONE, 0);
    for (int s = 0; s < SLOTS; s++)
      set_slot(3, 0, s, (s % 3 == 0) ? 12 : 13);
    start_source(13, client_rate(3, 6.0), 8, 0);
    for (int round = 0; round < 4; round++) begin
      sources[12].tokens = 8.0;
      start_source(12, client_rate(3, 4.0), 8, 0);
      sources[12].minimum_length = 20;
      sources[12].maximum_length = 60;
      #(1000.0);
      sources[12].stopping = 1;
      while (!(sources[12].idle_now()))
        @(posedge core_clk);
      #(300.0);
    end
  endtask

  // A burst beyond the allowance keeps a small queue full
  longint burst_held;

  task automatic directed_burst_beyond();
    longint held_before;
    setup_client(16, 4, 0, 6, 2, 1, ONE, 0);
    set_slot(4, 0, 0, 16);
    set_slot(4, 0, 5, 16);
    sources[16].paced = 0;
    held_before = lane_held[4];
    sources[16].script.push_back(start_block(stimulus_random));
    repeat (400)
      sources[16].script.push_back(data_block(stimulus_random));
    sources[16].script.push_back(terminate_block(stimulus_random));
    sources[16].script.push_back(IDLE);
    while (!(sources[16].idle_now() && !lane_busy[4]))
      @(posedge core_clk);
    burst_held = lane_held[4] - held_before;
    #(500.0);
  endtask

  // Lane counters and the clear of a counter against events
  task automatic directed_counters();
    bit [31:0] value;
    longint events_before;
    longint events_after;
    setup_client(20, 5, 0, 16, 6, 2, ONE, 0);
    setup_client(23, 6, 40, 8, 4, 1, ONE, 0);
    for (int s = 0; s < 4; s++)
      set_slot(5, 0, 2 * s, 20);
    sources[20].paced = 0;
    begin
      bit [65:0] bad_a;
      bit [65:0] bad_b;
      bad_a = data_block(stimulus_random);
      bad_a[1:0] = 2'b00;
      bad_b = data_block(stimulus_random);
      bad_b[1:0] = 2'b11;
      sources[20].script = '{start_block(stimulus_random), data_block(stimulus_random), bad_a, data_block(stimulus_random), bad_b,
                             terminate_block(stimulus_random), IDLE};
    end
    repeat (5) begin
      raw_client[5].push_back(21);
      raw_block[5].push_back(data_block(stimulus_random));
    end
    repeat (3) begin
      raw_client[5].push_back(23);
      raw_block[5].push_back(data_block(stimulus_random));
    end
    while (!(raw_client[5].size() == 0 && !lane_busy[5] && sources[20].idle_now()))
      @(posedge core_clk);
    #(100.0);
    reg_expect(lane_discard_address(5), 32'(sb.lane_discards[5]), "LANE_DISCARD[5]");
    reg_expect(lane_header_address(5), 32'(sb.lane_header_errors[5]), "LANE_HDRERR[5]");
    reg_expect(lane_discard_address(6), 32'h0, "LANE_DISCARD[6]");

    // clear while an event comes every cycle
    discard_client[5] = 21;
    discard_stream[5] = 1;
    #(200.0);
    events_before = lane_accepted[5];
    reg_write(lane_discard_address(5), 32'h0);
    events_after = lane_accepted[5];
    discard_stream[5] = 0;
    while (lane_busy[5])
      @(posedge core_clk);
    #(50.0);
    reg_read(lane_discard_address(5), value);
    if (value > lane_accepted[5] - events_before + 8 || value < lane_accepted[5] - events_after)
      sb.fail($sformatf("LANE_DISCARD[5] %0d after a clear, %0d to %0d events after it", value,
                        lane_accepted[5] - events_after, lane_accepted[5] - events_before));

    // status while the queue moves
    start_source(20, client_rate(5, 4.0), 5, 0);
    repeat (6) begin
      #(150.0);
      reg_read(client_address(20, 4), value);
      if (value[6:0] > value[14:8] || value[14:8] > 16)
        sb.fail($sformatf("client 20 CLIENT_STATUS 0x%08h", value));
    end
  endtask

  // A slot of the active table written while traffic runs
  task automatic directed_slot_write();
    setup_client(24, 6, 0, 16, 7, 2, ONE, 0);
    setup_client(25, 6, 16, 16, 7, 2, ONE, 0);
    set_slot(6, 0, 1, 24);
    set_slot(6, 0, 6, 24);
    start_source(24, client_rate(6, 1.0), 4, 0);
    #(1500.0);
    set_slot(6, 0, 6, 25);
    start_source(25, client_rate(6, 1.0), 4, 0);
    #(1500.0);
    sources[24].stopping = 1;
    while (!sources[24].idle_now())
      @(posedge core_clk);
    #(1000.0);
    set_slot(6, 0, 1, 25);
    set_slot(6, 0, 6, -1);
    #(1500.0);
  endtask

  // Register map rules
  task automatic directed_registers();
    bit [15:0] unmapped[$];
    reg_expect(ID, 32'h46524131, "ID");
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'h46524131, "ID after a write");
    reg_write(SCRATCH, 32'hA5A55A5A);
    reg_expect(SCRATCH, 32'hA5A55A5A, "SCRATCH");
    reg_write(SCRATCH, 32'hFFFFFFFF);
    reg_expect(SCRATCH, 32'hFFFFFFFF, "SCRATCH");
    unmapped = '{16'h0002, 16'h0007, 16'h0028, 16'h00FF, 16'h0108 + 16'(16 * 30), 16'h100A + 16'h0700,
                 16'h1022 + 16'h0700, 16'h1800, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_write(client_address(30, 1), 32'hFFFFFFFF);
    reg_expect(client_address(30, 1), 32'h00007F7F, "CLIENT_LEVEL bits");
    reg_write(client_address(30, 2), 32'hFFFFFFFF);
    reg_expect(client_address(30, 2), 32'h00010000, "INC_A above ONE");
    reg_write(client_address(30, 2), 32'h0000FFFF);
    reg_expect(client_address(30, 2), 32'h0000FFFF, "INC_A bits");
    reg_write(client_address(30, 3), 32'hFFFF0000);
    reg_expect(client_address(30, 3), 32'h00010000, "INC_B bits");
    reg_write(client_address(30, 3), 32'h00010001);
    reg_expect(client_address(30, 3), 32'h00010000, "INC_B above ONE");
    reg_write(client_address(30, 0), 32'hFFFFFFFE);
    reg_expect(client_address(30, 0), 32'h0001FFFE, "CLIENT_CFG bits of a disabled client");
    reg_write(client_address(30, 4), 32'hFFFFFFFF);
    reg_expect(client_address(30, 4), 32'h0, "CLIENT_STATUS is read-only");
    for (int i = 0; i < 4; i++)
      reg_write(client_address(30, i), 32'h0);
    set_overhead_id(7, 3'h7, 8'hFF);
    reg_write(overhead_id_address(7), 32'hFFFFFFFF);
    reg_expect(overhead_id_address(7), 32'h0000FF07, "OH_ID bits");
    sb.calendar_write(7, 0, 9, 31, $realtime);
    reg_write(calendar_address(7, 0, 9), 32'hFFFFFFFF);
    sb.calendar_change_end[7][0][9] = $realtime;
    reg_expect(calendar_address(7, 0, 9), 32'h3F, "CAL_A bits");
    set_slot(7, 0, 9, -1);
    reg_write(calendar_address(7, 1, 3), 32'hFFFFFFE5);
    reg_expect(calendar_address(7, 1, 3), 32'h25, "CAL_B bits");
    reg_expect(calendar_control_address(7), 32'h0, "CAL_CTRL");
    for (int k = 0; k < PHYS; k++)
      reg_expect(part_status_address(k), 32'h1, "PART_STATUS");
    reg_write(part_status_address(7), 32'h0);
    reg_expect(part_status_address(7), 32'h1, "PART_STATUS is read-only");
    reg_write(client_address(30, 5), 32'h1234);
    reg_expect(client_address(30, 5), 32'h0, "UNDERRUN cleared by a write");
  endtask

  // Each directed case runs in a process of its own, all at once
  string directed_only = "";
  bit directed_go = 0;
  int directed_left = 0;

  for (genvar i = 0; i < 8; i++) begin : directed_case
    initial begin
      wait (directed_go);
      case (i)
        0: if (directed_only inside {"", "deletion"}) directed_deletion();
        1: if (directed_only inside {"", "start_level"}) directed_start_level();
        2: if (directed_only inside {"", "slow_client"}) directed_slow_client();
        3: if (directed_only inside {"", "burst_within"}) directed_burst_within();
        4: if (directed_only inside {"", "burst_beyond"}) directed_burst_beyond();
        5: if (directed_only inside {"", "counters"}) directed_counters();
        6: if (directed_only inside {"", "slot_write"}) directed_slot_write();
        default: if (directed_only inside {"", "registers"}) directed_registers();
      endcase
      directed_left--;
    end
  end

  task automatic test_directed();
    int list[$];
    bit stall_allowed[CLIENTS];
    bit [31:0] value;
    void'($value$plusargs("only=%s", directed_only));
    directed_left = 8;
    directed_go = 1;
    wait (directed_left == 0);
    stall_allowed[16] = 1;
    list = '{0, 1, 2, 4, 8, 12, 13, 16, 20, 23, 24, 25};
    drain_and_check(list, stall_allowed);
    reg_read(client_address(16, 6), value);
    if (value == 0 || value < burst_held * 8 / 10 - 10 || value > burst_held * 12 / 10 + 10)
      sb.fail($sformatf("client 16 STALL %0d against %0d held cycles on lane 4", value, burst_held));
    $display("BENCH NOTE burst: client 16 STALL %0d, lane 4 held %0d cycles", value, burst_held);
    if (sb.clients[8].idles_out == 0)
      sb.fail("client 8 slower than its slots got no idle");
    reg_expect(client_address(12, 6), 32'h0, "STALL within the burst allowance");
  endtask

  // Each reset alone in mid-traffic, then all together
  task automatic test_resets();
    int list[$];
    bit [31:0] value;
    int avail_in_reset[4];
    for (int k = 0; k < PHYS; k++)
      setup_standard_phy(k, 1);
    reg_write(SCRATCH, 32'h11111111);
    #(1500.0);

    // each PHY alone
    for (int k = 0; k < PHYS; k++) begin
      if (k == 3) begin
        start_phy_reset(3, 1600);
        #(300.0);
        reg_expect(part_status_address(3), 32'h0, "PART_STATUS during a PHY reset");
        reg_expect(part_status_address(4), 32'h1, "PART_STATUS of another partition");
        reg_expect(calendar_address(3, 0, 0), 32'h0, "CAL_A of a partition in reset");
        reg_write(calendar_address(3, 0, 0), 32'h0);

        // no slot takes a block while part_ready is low, so avail can only grow
        for (int j = 0; j < 4; j++) begin
          reg_read(client_address(12 + j, 4), value);
          avail_in_reset[j] = int'(value[6:0]);
        end
        #(500.0);
        for (int j = 0; j < 4; j++) begin
          reg_read(client_address(12 + j, 4), value);
          if (int'(value[6:0]) < avail_in_reset[j])
            sb.fail($sformatf("client %0d avail fell from %0d to %0d while PHY 3 was in reset", 12 + j,
                              avail_in_reset[j], value[6:0]));
        end
        if (!phy_reset_busy[3])
          sb.fail("PHY 3 reset ended before its avail check");
        wait (!phy_reset_busy[3]);
      end else
        pulse_phy_reset(k, 24 + k);
      #(900.0);
    end
    for (int s = 0; s < SLOTS; s++)
      reg_expect(calendar_address(5, 0, s), 32'h20 | 32'(4 * 5 + plan_order[s]), "CAL_A after a PHY reset");
    reg_expect(calendar_address(3, 0, 0), 32'h20 | 32'(4 * 3 + plan_order[0]),
               "CAL_A written while its partition was in reset");
    reg_expect(overhead_id_address(5), 32'h2A05, "OH_ID after a PHY reset");

    // register port alone, with a request in progress
    start_reg_reset(20, 3, 0.0);
    reg_write(SCRATCH, 32'h22222222);
    wait (!reg_reset_busy);
    reg_read(SCRATCH, value);
    if (value != 32'h11111111 && value != 32'h22222222)
      sb.fail($sformatf("SCRATCH 0x%08h after a register port reset", value));
    reg_expect(ID, 32'h46524131, "ID after a register port reset");
    #(1000.0);

    // core alone under traffic, with a write to partition 0 in flight as the pin falls
    // The write is lost, whether the partition carried it out before the reset (delay 10) or the top
    // answered it after (delay 2). The checks read only once the partition is ready again, because
    // until then the top answers 0.
    for (int i = 0; i < 2; i++) begin
      core_reset_after_request = 1;
      core_reset_delay = (i == 0) ? 10 : 2;
      start_core_reset(24);
      reg_write(calendar_address(0, 1, 8 + i), 32'h20 | 32'(1 + i));
      wait (!core_reset_busy);
      reg_expect(calendar_address(0, 0, 0), 32'h0, "CAL_A in the first access after a core reset");
      wait_part_ready(0);
      reg_expect(calendar_address(0, 1, 8 + i), 32'h0, "CAL_B written as a core reset began");
      reg_expect(calendar_address(0, 0, 0), 32'h0, "CAL_A after a core reset under traffic");
    end

    // core alone; a block and a request wait through it, and more come in the first cycle after it
    stop_sources_now();
    start_core_reset(40);
    wait (!core_rst_n);
    repeat (6)
      @(posedge core_clk);
    raw_client[0].push_back(0);
    raw_block[0].push_back(data_block(stimulus_random));
    repeat (4)
      @(posedge core_clk);
    reg_write(SCRATCH, 32'h33333333);
    wait (!core_reset_busy);
    raw_client[2].push_back(9);
    raw_block[2].push_back(data_block(stimulus_random));
    reg_expect(SCRATCH, 32'h33333333, "SCRATCH written during a core reset");
    reg_expect(client_address(5, 0), 32'h0, "CLIENT_CFG after a core reset");
    reg_expect(client_address(5, 2), 32'h0, "INC_A after a core reset");
    reg_expect(calendar_address(2, 0, 3), 32'h0, "CAL_A after a core reset");
    reg_expect(overhead_id_address(6), 32'h0, "OH_ID after a core reset");
    reg_expect(lane_discard_address(0), 32'h1, "LANE_DISCARD of the block offered in the reset");
    reg_expect(lane_discard_address(2), 32'h1, "LANE_DISCARD of the block in the first cycle");
    #(500.0);
    setup_standard_phy(0, 1);
    setup_standard_phy(1, 1);
    #(1500.0);

    // all together
    for (int c = 0; c < CLIENTS; c++)
      sources[c].restart();
    raw_client[1].push_back(5);
    raw_block[1].push_back(data_block(stimulus_random));
    reset_all(48);
    raw_client[3].push_back(14);
    raw_block[3].push_back(data_block(stimulus_random));
    reg_expect(SCRATCH, 32'h0, "SCRATCH after all resets");
    wait_lanes_idle(1000.0);
    for (int l = 0; l < LANES; l++)
      reg_expect(lane_discard_address(l), 32'(sb.lane_discards[l]), "LANE_DISCARD after all resets");
    setup_standard_phy(2, 1);
    setup_standard_phy(7, 1);
    #(2000.0);
    list = '{8, 9, 10, 11, 28, 29, 30, 31};
    drain_and_check(list, stall_none);
  endtask

  // Minimum-length resets from a random start and in each cycle of a register transfer
  task automatic test_minimum_resets();
    int list[$];
    bit [31:0] value;
    bit [31:0] previous;
    int transfer_cycles;
    int core_offsets;
    reg_expect(ID, 32'h46524131, "ID after the first reset");
    reg_expect(SCRATCH, 32'h0, "SCRATCH reset value");
    reg_expect(client_address(17, 0), 32'h0, "CLIENT_CFG reset value");
    reg_expect(calendar_address(4, 1, 7), 32'h0, "CAL_B reset value");
    reg_expect(client_address(3, 5), 32'h0, "UNDERRUN reset value");

    // register port reset in each reg_clk cycle of a request
    reg_write(SCRATCH, 32'h0);
    transfer_cycles = last_request_cycles;
    previous = 32'h0;
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      bit [31:0] pattern;
      pattern = 32'hA0000000 | 32'(offset);
      start_reg_reset(16, offset + 1, 0.5);
      reg_write(SCRATCH, pattern);
      wait (!reg_reset_busy);
      reg_read(SCRATCH, value);
      if (value != previous && value != pattern)
        sb.fail($sformatf("SCRATCH 0x%08h after a register reset in cycle %0d of a write", value, offset));
      previous = value;
    end

    // core reset in each core_clk cycle of a request
    core_offsets = int'((transfer_cycles + 1) * reg_period / core_period) + 2;
    for (int offset = 0; offset <= core_offsets; offset++) begin
      bit [31:0] pattern;
      pattern = 32'hC0000000 | 32'(offset);
      core_reset_after_request = 1;
      core_reset_delay = offset;
      start_core_reset(16);
      reg_write(SCRATCH, pattern);
      wait (!core_reset_busy);
      reg_read(SCRATCH, value);
      if (value != 32'h0 && value != pattern)
        sb.fail($sformatf("SCRATCH 0x%08h after a core reset in cycle %0d of a write", value, offset));
    end
    $display("BENCH NOTE reset sweep over %0d register cycles and %0d core cycles", transfer_cycles + 2,
             core_offsets + 1);

    // PHY resets at minimum length under traffic
    setup_standard_phy(0, 1);
    setup_standard_phy(6, 1);
    #(1000.0);
    for (int k = 0; k < PHYS; k++) begin
      pulse_phy_reset(k, 16);
      #(300.0);
    end
    #(500.0);
    reset_all(16);
    for (int c = 0; c < CLIENTS; c++)
      sources[c].restart();
    setup_standard_phy(6, 1);
    #(1500.0);
    list = '{24, 25, 26, 27};
    drain_and_check(list, stall_none);
  endtask

  // ROTATION
  // Every client moves one lane per phase, so over eight phases its queue state meets every lane,
  // bank and partition. Partition k names the four clients of lane k in table B. The deletion checks
  // of a phase run before the calendars name the clients, so that the model knows avail exactly.
  localparam int ROTATION_HWM = 4;
  int rotation_deletes[CLIENTS];

  function automatic int rotation_lane(int c, int phase);
    return (c / 4 + phase) % LANES;
  endfunction

  function automatic int rotation_client(int k, int phase, int slot);
    return 4 * ((k - phase + LANES) % LANES) + slot;
  endfunction

  // The model takes a block as counted in the deletion flag five cycles after it, so the gaps leave
  // a margin of one cycle.
  function automatic void rotation_push(int lane, int c, bit [65:0] block);
    raw_client[lane].push_back(c);
    raw_block[lane].push_back(block);
    repeat (5) begin
      raw_client[lane].push_back(-1);
      raw_block[lane].push_back('0);
    end
  endfunction

  task automatic rotation_wait_raw();
    for (int l = 0; l < LANES; l++)
      while (!(raw_client[l].size() == 0 && !lane_busy[l]))
        @(posedge core_clk);
    #(20.0);
  endtask

  // The first client of its lane is pushed above hwm, so its idles and repeated sequence ordered sets
  // drop, while an ordered set of another O code, also back to back, and a sequence set after it with
  // the same bytes, stay.
  // The next client of the group, below hwm, then keeps both copies of a repeated sequence ordered set.
  // It sends no idles, because a queued idle that waits for credit cannot be told apart from the idle
  // that the slot gets instead.
  function automatic void rotation_deletion_step(int lane, int phase, int position);
    int group;
    int first;
    bit [65:0] repeated;
    bit [65:0] signal;
    bit [23:0] bytes;
    group = (lane - phase + LANES) % LANES;
    first = 4 * group + position;

    // Lane L waits L cycles before each step, so that neighbouring lanes never drop blocks in the
    // same cycle. Otherwise a DELETE that counts the drops of another client could still read right.
    repeat (lane) begin
      raw_client[lane].push_back(-1);
      raw_block[lane].push_back('0);
    end
    rotation_push(lane, first, start_block(stimulus_random));
    repeat (ROTATION_HWM - 1)
      rotation_push(lane, first, data_block(stimulus_random));
    rotation_push(lane, first, terminate_block(stimulus_random));
    repeat (1 + group % 2)
      rotation_push(lane, first, IDLE);
    repeated = sequence_set(24'(stimulus_random.next()));
    rotation_push(lane, first, repeated);
    rotation_push(lane, first, repeated);
    signal = signal_set(24'(stimulus_random.next()));
    rotation_push(lane, first, signal);
    rotation_push(lane, first, signal);
    signal = signal_set(24'(stimulus_random.next()));
    raw_client[lane].push_back(first);
    raw_block[lane].push_back(signal);
    rotation_push(lane, first, signal);
    bytes = 24'(stimulus_random.next());
    bytes[7:0] = 8'hC5;
    rotation_push(lane, first, signal_set(bytes));
    rotation_push(lane, first, sequence_set(bytes));
    repeated = sequence_set(24'(stimulus_random.next()));
    rotation_push(lane, 4 * group + (position + 1) % 4, repeated);
    rotation_push(lane, 4 * group + (position + 1) % 4, repeated);
  endfunction

  task automatic rotation_phase(int phase);
    for (int c = 0; c < CLIENTS; c++) begin
      int lane;
      lane = rotation_lane(c, phase);
      reg_write(client_address(c, 0), {15'h0, 7'd16, 6'(16 * (c % 4)), 3'(lane), 1'b1});
      sb.client_config(c, 1, lane, 16 * (c % 4), 16);
      sources[c].restart();
      sources[c].lane = lane;
    end
    lane_clients_update();

    // one client of each lane at a time above hwm
    for (int position = 0; position < 4; position++) begin
      if (position == 3) begin
        rotation_wait_raw();
        for (int l = 0; l < LANES; l++) begin
          int c;
          c = 4 * ((l - phase + LANES) % LANES);
          reg_write(client_address(c, 1), {17'h0, 7'(ROTATION_HWM), 1'b0, 7'd40});
          sb.client_level(c, 40, ROTATION_HWM);
        end
      end
      for (int l = 0; l < LANES; l++)
        rotation_deletion_step(l, phase, position);
      if (position == 0)
        for (int l = 0; l < LANES; l++)
          rotation_push(l, rotation_client((l + 1) % LANES, phase, 2), data_block(stimulus_random));
    end
    rotation_wait_raw();
    for (int c = 0; c < CLIENTS; c++) begin
      if (!sb.clients[c].exact)
        sb.fail($sformatf("client %0d deletion of phase %0d left undecided", c, phase));
      rotation_deletes[c] += int'(sb.clients[c].deleted_known);
    end

    // the calendars follow their clients
    for (int k = 0; k < PHYS; k++)
      for (int s = 0; s < 4; s++)
        set_slot(k, 1, s, rotation_client(k, phase, s));

    // Each credit goes negative within the first packet. An invalid header follows between packets,
    // and its ERROR leaves the client there, so the empty queue gives idles. Then comes a packet with
    // a late block, whose start waits for the start level.
    #(500.0);
    for (int c = 0; c < CLIENTS; c++) begin
      bit [65:0] bad;
      bad = data_block(stimulus_random);
      bad[1:0] = (c % 2 == 0) ? 2'b00 : 2'b11;
      sources[c].paced = 0;
      sources[c].script.push_back(bad);
    end
    #(300.0);
    for (int c = 0; c < CLIENTS; c++) begin
      if (sb.clients[c].expected.size() != 0)
        sb.fail($sformatf("client %0d still has %0d blocks queued after its ERROR", c, sb.clients[c].expected.size()));
      sources[c].script.push_back(start_block(stimulus_random));
      sources[c].script.push_back(data_block(stimulus_random));
      sources[c].script.push_back(data_block(stimulus_random));
    end
    #(300.0);
    for (int c = 0; c < CLIENTS; c++) begin
      sources[c].script.push_back(data_block(stimulus_random));
      sources[c].script.push_back(terminate_block(stimulus_random));
    end
    wait_lanes_idle(2000.0);
    #(600.0);
    for (int c = 0; c < CLIENTS; c++) begin
      sb.check_drained(c);
      if (sb.clients[c].underruns != 0)
        sb.fail($sformatf("client %0d underran %0d times in phase %0d with its start block held", c,
                          sb.clients[c].underruns, phase));
    end

    for (int c = 0; c < CLIENTS; c++) begin
      reg_write(client_address(c, 0), {15'h0, 7'd16, 6'(16 * (c % 4)), 3'(rotation_lane(c, phase)), 1'b0});
      sb.client_config(c, 0, rotation_lane(c, phase), 16 * (c % 4), 16);
    end
    for (int l = 0; l < LANES; l++) begin
      int c;
      c = 4 * ((l - phase + LANES) % LANES);
      reg_write(client_address(c, 1), {17'h0, 7'(ROTATION_HWM), 1'b0, 7'(ROTATION_HWM)});
      sb.client_level(c, ROTATION_HWM, ROTATION_HWM);
    end
    for (int k = 0; k < PHYS; k++)
      for (int s = 0; s < 4; s++)
        set_slot(k, 1, s, -1);
  endtask

  task automatic test_rotation();
    int increment;
    int phases;
    phases = 8;
    void'($value$plusargs("phases=%d", phases));

    // table B on every partition from a PHY reset with the switch pending
    for (int c = 0; c < CLIENTS; c++) begin
      increment = stimulus_random.range(16'h8000, 16'hA000);
      reg_write(client_address(c, 3), 32'(increment));
      sb.client_increment(c, 1, increment);
      reg_write(client_address(c, 1), {17'h0, 7'(ROTATION_HWM), 1'b0, 7'(ROTATION_HWM)});
      sb.client_level(c, ROTATION_HWM, ROTATION_HWM);
      rotation_deletes[c] = 0;
    end
    for (int k = 0; k < PHYS; k++)
      request_switch(k);
    for (int k = 0; k < PHYS; k++)
      start_phy_reset(k, 16);
    wait (phy_reset_busy == '0);
    #(400.0);
    for (int k = 0; k < PHYS; k++)
      if (sb.switches_seen[k] != 1)
        sb.fail($sformatf("PHY %0d did not restart on table B", k));

    for (int phase = 0; phase < phases; phase++)
      rotation_phase(phase);

    for (int c = 0; c < CLIENTS; c++)
      reg_expect(client_address(c, 7), 32'(rotation_deletes[c]), $sformatf("client %0d DELETE over the phases", c));
    for (int l = 0; l < LANES; l++) begin
      reg_expect(lane_discard_address(l), 32'(sb.lane_discards[l]), $sformatf("LANE_DISCARD[%0d]", l));
      reg_expect(lane_header_address(l), 32'(sb.lane_header_errors[l]), $sformatf("LANE_HDRERR[%0d]", l));
    end
  endtask

  // Distinct random values in every client and partition register, then read back
  task automatic test_read_back();
    bit [31:0] client_values[CLIENTS][4];
    bit [31:0] client_expected[CLIENTS][4];
    bit [31:0] calendar_values[PHYS][2][SLOTS];
    bit [31:0] overhead_values[PHYS];
    for (int c = 0; c < CLIENTS; c++) begin
      bit [31:0] value;
      int size;
      size = stimulus_random.range(1, 64);
      value = 32'(stimulus_random.next());
      client_values[c][0] = {value[31:17], 7'(size), value[9:1], 1'b0};
      client_expected[c][0] = client_values[c][0] & 32'h0001FFFE;
      client_values[c][1] = 32'(stimulus_random.next());
      client_expected[c][1] = client_values[c][1] & 32'h00007F7F;
      client_values[c][2] = 32'(stimulus_random.range(0, 16'h3FFF)) | (32'(stimulus_random.next()) & 32'hFFFE0000);
      client_expected[c][2] = client_values[c][2] & 32'h0001FFFF;
      client_values[c][3] = 32'(stimulus_random.range(16'h8000, 16'hA000)) | (32'(stimulus_random.next()) & 32'hFFFE0000);
      client_expected[c][3] = client_values[c][3] & 32'h0001FFFF;
      reg_write(client_address(c, 0), client_values[c][0]);
      sb.client_config(c, 0, int'(value[3:1]), int'(value[9:4]), size);
      reg_write(client_address(c, 1), client_values[c][1]);
      sb.client_level(c, int'(client_values[c][1][6:0]), int'(client_values[c][1][14:8]));
      reg_write(client_address(c, 2), client_values[c][2]);
      sb.client_increment(c, 0, int'(client_expected[c][2]));
      reg_write(client_address(c, 3), client_values[c][3]);
      sb.client_increment(c, 1, int'(client_expected[c][3]));
    end

    // every client is disabled, so the slots that name one send idles
    for (int k = 0; k < PHYS; k++) begin
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLOTS; s++) begin
          bit [31:0] value;
          value = 32'(stimulus_random.next());
          calendar_values[k][t][s] = value;
          sb.calendar_write(k, t, s, value[5] ? int'(value[4:0]) : -1, $realtime);
          reg_write(calendar_address(k, t, s), value);
          sb.calendar_change_end[k][t][s] = $realtime;
        end
      overhead_values[k] = 32'(stimulus_random.next());
      set_overhead_id(k, overhead_values[k][2:0], overhead_values[k][15:8]);
    end

    for (int c = 0; c < CLIENTS; c++)
      for (int i = 0; i < 4; i++)
        reg_expect(client_address(c, i), client_expected[c][i], $sformatf("client %0d register %0d read-back", c, i));
    for (int k = 0; k < PHYS; k++) begin
      for (int t = 0; t < 2; t++)
        for (int s = 0; s < SLOTS; s++)
          reg_expect(calendar_address(k, t, s), calendar_values[k][t][s] & 32'h3F,
                     $sformatf("PHY %0d table %0d slot %0d read-back", k, t, s));
      reg_expect(overhead_id_address(k), {16'h0, overhead_values[k][15:8], 5'h0, overhead_values[k][2:0]},
                 $sformatf("PHY %0d OH_ID read-back", k));
    end
    #(500.0);
  endtask

  // MAIN
  initial begin
    bit minimum;
    string plus;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("measure_us=%f", measure_us));
    stimulus_random = new(64'(seed));
    sb = new();
    sb.flag_age_ns = 5.0 * core_period;
    for (int c = 0; c < CLIENTS; c++) begin
      sources[c] = new(c, c / 4, 64'(seed));
      stall_none[c] = 0;
    end
    lane_clients_update();
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = 0;
      lane_turn[l] = 0;
      discard_stream[l] = 0;
      lane_accepted[l] = 0;
      lane_held[l] = 0;
      lane_discards_sent[l] = 0;
    end

    // PHY clocks within 100 ppm, alternately fast and slow. PHYs share one clock per group, since
    // every distinct clock edge costs the simulator a full evaluation; +phy_clocks=8 gives each its own,
    // spread as below.
    case (test_name)
      "switch": phy_clocks = 1;
      default: phy_clocks = 2;
    endcase
    void'($value$plusargs("phy_clocks=%d", phy_clocks));
    for (int k = 0; k < PHYS; k++) begin
      real ppm;
      ppm = (k % 2 == 0) ? 100.0 - stimulus_random.range(0, 30) : -100.0 + stimulus_random.range(0, 30);
      if (k < 2)
        ppm = (k == 0) ? 100.0 : -100.0;
      phy_period[k] = 1.28 * (1.0 + ppm * 1.0e-6);
      phy_phase[k] = stimulus_random.range(0, 1279) / 1000.0;
      if (k >= phy_clocks) begin
        phy_period[k] = phy_period[k % phy_clocks];
        phy_phase[k] = phy_phase[k % phy_clocks];
      end
      pcs_interval[k] = stimulus_random.range(260, 380);
      pcs_gap[k] = stimulus_random.range(1, 4);
      phy_duty[k] = real'(pcs_interval[k] - pcs_gap[k]) / real'(pcs_interval[k]);
      pcs_hold[k] = test_name == "fill";
      measure_ready[k] = 0;
      measure_blocks[k] = 0;
      pcs_release_ns[k] = 0.0;
      phy_reset_release_only[k] = 0;
      phy_reset_length[k] = 16;
    end

    // Eight clocks take distinct frequencies on an even ladder from -100 to +100 ppm and phases in
    // distinct eighths of a period, each dealt out in a random order. A generator of their own leaves
    // the stimulus as it is with shared clocks.
    if (phy_clocks >= PHYS) begin
      fra_random clock_random;
      int frequency_step[PHYS];
      int phase_step[PHYS];
      clock_random = new(64'(seed) * 64'd7919 + 64'd8);
      for (int k = 0; k < PHYS; k++) begin
        frequency_step[k] = k;
        phase_step[k] = k;
      end
      for (int k = PHYS - 1; k > 0; k--) begin
        int j;
        int swap;
        j = clock_random.range(0, k);
        swap = frequency_step[k];
        frequency_step[k] = frequency_step[j];
        frequency_step[j] = swap;
        j = clock_random.range(0, k);
        swap = phase_step[k];
        phase_step[k] = phase_step[j];
        phase_step[j] = swap;
      end
      for (int k = 0; k < PHYS; k++) begin
        phy_period[k] = 1.28 * (1.0 + (-100.0 + 200.0 * frequency_step[k] / (PHYS - 1)) * 1.0e-6);
        phy_phase[k] = (160.0 * phase_step[k] + clock_random.range(0, 159)) / 1000.0;
      end
    end
    for (int k = 0; k < PHYS; k++)
      $display("BENCH NOTE PHY %0d clock: period %0.6f ns (%0.1f ppm), first edge %0.3f ns", k, phy_period[k],
               (phy_period[k] / 1.28 - 1.0) * 1.0e6, phy_phase[k] + phy_period[k] / 2.0);

    case (test_name)
      "workload": timeout_us = 30.0 + measure_us;
      "switch": timeout_us = 150.0;
      "rotation": timeout_us = 200.0;
      default: timeout_us = 60.0;
    endcase
    $display("BENCH START test %s seed %0d core period %0.5f ns", test_name, seed, core_period);
    clocks_started = 1;

    minimum = test_name == "minimum_resets";
    reset_all(minimum ? 16 : 32);
    #(50.0);

    case (test_name)
      "workload": test_workload();
      "fill": test_fill();
      "switch": test_switch();
      "conflict": test_conflict();
      "directed": test_directed();
      "resets": test_resets();
      "minimum_resets": test_minimum_resets();
      "read_back": test_read_back();
      "rotation": test_rotation();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
