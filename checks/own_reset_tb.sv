// Four-state reset run of the flat netlist from an unknown start.
`timescale 1ps/1ps
module own_reset_tb;

  localparam int CORE_HALF = 471;       // 0.94118 ns
  localparam int PHY_HALF  = 640;       // 1.28 ns
  localparam int REG_HALF  = 2000;      // 4.0 ns
  localparam int RESET_CYCLES = 16;     // the specification's minimum for every reset
  localparam int WATCH_CYCLES = 64;     // reg_clk cycles watched after the last reset ends

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [7:0]   phy_clk = '0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   phy_rst_n = '0;
  logic [7:0]   ing_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [20:0]  scan_out;
  logic [7:0][65:0] phy_data;
  int           failures = 0;

  // DESIGN
  // Every input but the resets is held at 0, the PCS takes a block every
  // cycle, and the scan logic rests in functional mode.
  fra_top dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .scan_in    (21'b0),
    .scan_out   (scan_out),
    .ing_valid  (8'b0),
    .ing_client (40'b0),
    .ing_data   (528'b0),
    .ing_ready  (ing_ready),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .phy_clk0   (phy_clk[0]),
    .phy_clk1   (phy_clk[1]),
    .phy_clk2   (phy_clk[2]),
    .phy_clk3   (phy_clk[3]),
    .phy_clk4   (phy_clk[4]),
    .phy_clk5   (phy_clk[5]),
    .phy_clk6   (phy_clk[6]),
    .phy_clk7   (phy_clk[7]),
    .phy_rst_n0 (phy_rst_n[0]),
    .phy_rst_n1 (phy_rst_n[1]),
    .phy_rst_n2 (phy_rst_n[2]),
    .phy_rst_n3 (phy_rst_n[3]),
    .phy_rst_n4 (phy_rst_n[4]),
    .phy_rst_n5 (phy_rst_n[5]),
    .phy_rst_n6 (phy_rst_n[6]),
    .phy_rst_n7 (phy_rst_n[7]),
    .phy_data0  (phy_data[0]),
    .phy_data1  (phy_data[1]),
    .phy_data2  (phy_data[2]),
    .phy_data3  (phy_data[3]),
    .phy_data4  (phy_data[4]),
    .phy_data5  (phy_data[5]),
    .phy_data6  (phy_data[6]),
    .phy_data7  (phy_data[7]),
    .pcs_ready0 (1'b1),
    .pcs_ready1 (1'b1),
    .pcs_ready2 (1'b1),
    .pcs_ready3 (1'b1),
    .pcs_ready4 (1'b1),
    .pcs_ready5 (1'b1),
    .pcs_ready6 (1'b1),
    .pcs_ready7 (1'b1)
  );

  // CLOCKS
  // The PHY clocks start at staggered phases, as they are asynchronous.
  always #CORE_HALF core_clk = ~core_clk;
  always #REG_HALF reg_clk = ~reg_clk;
  for (genvar lane = 0; lane < 8; lane++) begin : g_phy_clock
    initial begin
      #(37 * lane);
      forever #PHY_HALF phy_clk[lane] = ~phy_clk[lane];
    end
  end

  // RESETS
  // Each reset is held for its minimum length on its own clock.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  end
  for (genvar lane = 0; lane < 8; lane++) begin : g_phy_reset
    initial begin
      repeat (RESET_CYCLES) @(posedge phy_clk[lane]);
      phy_rst_n[lane] <= 1'b1;
    end
  end

  // CONTROL OUTPUTS
  // Each output is sampled at every edge of its clock once its reset has
  // ended.
  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown(ing_ready)) begin
      failures++;
      if (failures <= 10) $display("unknown ing_ready %b at %0t ps", ing_ready, $time);
    end
  end
  always @(posedge reg_clk) begin
    if (reg_rst_n && $isunknown(reg_ack)) begin
      failures++;
      if (failures <= 10) $display("unknown reg_ack at %0t ps", $time);
    end
  end
  for (genvar lane = 0; lane < 8; lane++) begin : g_phy_check
    always @(posedge phy_clk[lane]) begin
      if (phy_rst_n[lane] && $isunknown(phy_data[lane][1:0])) begin
        failures++;
        if (failures <= 10) $display("unknown phy_data%0d sync header %b at %0t ps", lane, phy_data[lane][1:0], $time);
      end
    end
  end

  initial begin
    wait (core_rst_n && reg_rst_n && &phy_rst_n);
    repeat (WATCH_CYCLES) @(posedge reg_clk);
    $display("after reset: ing_ready %b, reg_ack %b, sync headers %b %b %b %b %b %b %b %b",
             ing_ready, reg_ack, phy_data[0][1:0], phy_data[1][1:0], phy_data[2][1:0], phy_data[3][1:0],
             phy_data[4][1:0], phy_data[5][1:0], phy_data[6][1:0], phy_data[7][1:0]);
    if (failures) begin
      $error("FAIL: %0d unknown control outputs after reset", failures);
    end else begin
      $display("PASS: no control output is unknown after reset");
    end
    $finish;
  end

endmodule
