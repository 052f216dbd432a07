// Scan shift of the flat netlist from an unknown start.
`timescale 1ps/1ps
module own_scan_flush_tb;

  localparam int CHAINS = 21;
  localparam int SCAN_HALF = 5000;      // scan_clk, 10 ns
  localparam int WINDOW = 256;          // pattern bits compared at the far end
  localparam int MOST_CYCLES = 8192;

  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [7:0]          ing_ready;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic [7:0][65:0]    phy_data;

  int                  expected_length [CHAINS];
  int                  expected_inverted [CHAINS];
  logic                sent [CHAINS][MOST_CYCLES];
  logic                seen [CHAINS][MOST_CYCLES];
  int                  cycles;
  int                  failures = 0;

  // DESIGN
  // Shift mode: the root muxes pass scan_clk and every flop takes its scan
  // input. The functional clocks and resets rest.
  fra_top dut (
    .core_clk   (1'b0),
    .reg_clk    (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .scan_in    (scan_in),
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
    .phy_clk0   (1'b0),
    .phy_clk1   (1'b0),
    .phy_clk2   (1'b0),
    .phy_clk3   (1'b0),
    .phy_clk4   (1'b0),
    .phy_clk5   (1'b0),
    .phy_clk6   (1'b0),
    .phy_clk7   (1'b0),
    .phy_rst_n0 (1'b1),
    .phy_rst_n1 (1'b1),
    .phy_rst_n2 (1'b1),
    .phy_rst_n3 (1'b1),
    .phy_rst_n4 (1'b1),
    .phy_rst_n5 (1'b1),
    .phy_rst_n6 (1'b1),
    .phy_rst_n7 (1'b1),
    .phy_data0  (phy_data[0]),
    .phy_data1  (phy_data[1]),
    .phy_data2  (phy_data[2]),
    .phy_data3  (phy_data[3]),
    .phy_data4  (phy_data[4]),
    .phy_data5  (phy_data[5]),
    .phy_data6  (phy_data[6]),
    .phy_data7  (phy_data[7]),
    .pcs_ready0 (1'b0),
    .pcs_ready1 (1'b0),
    .pcs_ready2 (1'b0),
    .pcs_ready3 (1'b0),
    .pcs_ready4 (1'b0),
    .pcs_ready5 (1'b0),
    .pcs_ready6 (1'b0),
    .pcs_ready7 (1'b0)
  );

  always #SCAN_HALF scan_clk = ~scan_clk;

  // CHAIN TABLE
  // One line a chain from the netlist trace: index, flops, inverted.
  initial begin
    string path;
    int stream;
    int chain;
    int length;
    int inverted;
    int longest = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL: no +chains= table given");
    stream = $fopen(path, "r");
    if (stream == 0) $fatal(1, "FAIL: cannot read %s", path);
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(stream, "%d %d %d", chain, length, inverted) != 3 || chain != index) begin
        $fatal(1, "FAIL: %s has no line for chain %0d", path, index);
      end
      expected_length[index] = length;
      expected_inverted[index] = inverted;
      if (length > longest) longest = length;
    end
    $fclose(stream);
    cycles = longest + WINDOW + 16;
    if (cycles > MOST_CYCLES) $fatal(1, "FAIL: a chain of %0d flops is longer than this bench takes", longest);
  end

  // SHIFT
  // Each cycle the chain outputs are sampled and the next bits driven at
  // the falling edge, so a chain of N flops gives back bit t at sample t+N.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Delay and polarity at which the first WINDOW bits come back
    // Block variables are static here, so each is set apart from its declaration.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      length = -1;
      inverted = 0;
      for (int delay = 0; delay + WINDOW < cycles && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int bit_index = 0; bit_index < WINDOW && match; bit_index++) begin
            match = seen[chain][delay + bit_index] === (sent[chain][bit_index] ^ polarity[0]);
          end
          if (match) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      $display("chain %2d: %5d flops, inverted %0d (netlist %5d, %0d)", chain, length, inverted,
               expected_length[chain], expected_inverted[chain]);
      if (length != expected_length[chain] || inverted != expected_inverted[chain]) begin
        failures++;
        $display("FAIL: chain %0d does not shift as its netlist says", chain);
      end
    end
    if (failures) begin
      $error("FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("PASS: every chain shifts its pattern through");
    end
    $finish;
  end

endmodule
