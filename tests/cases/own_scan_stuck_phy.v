// Partition netlist whose second core-side scan flop has its scan enable tied low, so the chain captures instead of shifting.
module fra_phy (blk_valid, cfg_ack, cfg_valid, cfg_write, core_clk, core_rst_n, dmd_table, dmd_valid,
    part_ready, pcs_ready, phy_clk, phy_rst_n, scan_clk, scan_en, test_mode, blk_data, blk_kind,
    cfg_addr, cfg_rdata, cfg_wdata, dmd_client, phy_data, scan_in, scan_out);
 input blk_valid;
 output cfg_ack;
 input cfg_valid;
 input cfg_write;
 input core_clk;
 input core_rst_n;
 output dmd_table;
 output dmd_valid;
 output part_ready;
 input pcs_ready;
 input phy_clk;
 input phy_rst_n;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [65:0] blk_data;
 input [1:0] blk_kind;
 input [5:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 output [4:0] dmd_client;
 output [65:0] phy_data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire core_link;
 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R core_first (.CLK(core_clk), .D(blk_valid), .SE(scan_en), .SI(scan_in[0]), .QN(core_link));
 SDFHx1_ASAP7_75t_R core_second (.CLK(core_clk), .D(blk_valid), .SE(low), .SI(core_link), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R phy_first (.CLK(core_clk), .D(pcs_ready), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 assign phy_data = 66'b0;
 assign cfg_ack = 1'b0;
 assign cfg_rdata = 32'b0;
 assign dmd_valid = 1'b0;
 assign dmd_table = 1'b0;
 assign dmd_client = 5'b0;
 assign part_ready = 1'b0;
endmodule
