diff --git a/rtl/phy/fra_overhead.sv b/rtl/phy/fra_overhead.sv
index cda9e2d..e48c095 100644
--- a/rtl/phy/fra_overhead.sv
+++ b/rtl/phy/fra_overhead.sv
@@ -8,6 +8,7 @@ module fra_overhead (
   input  logic        switch_pending,
   input  logic [2:0]  phy_number,
   input  logic [7:0]  group_number,
+  input  logic        rpf,             // remote PHY fault
   output logic [65:0] block
 );
 
@@ -39,7 +40,7 @@ module fra_overhead (
   // so their share of the CRC is taken a cycle ahead. The CRC is linear, and
   // only the table and pending bits, which a switch can change in the cycle
   // before the slot, are added at the slot itself.
-  assign fixed_payload = {12'h0, 4'h5, 8'h0, group_number, phy_number, index, 2'b00, 8'h4B};
+  assign fixed_payload = {12'h0, 4'h5, 7'h0, rpf, group_number, phy_number, index, 2'b00, 8'h4B};
   assign crc_start = index == 3'd0 ? CRC_INITIAL : crc;
 
   always_ff @(posedge core_clk) begin
diff --git a/rtl/phy/fra_phy.sv b/rtl/phy/fra_phy.sv
index 4abb1ae..7fad650 100644
--- a/rtl/phy/fra_phy.sv
+++ b/rtl/phy/fra_phy.sv
@@ -52,6 +52,7 @@ module fra_phy #(
   logic                  oh_id_clock;
   logic [2:0]            phy_number;
   logic [7:0]            group_number;
+  logic                  rpf;
   logic [5:0]            table_read_data;
   logic [31:0]           read_value;
 
@@ -139,9 +140,11 @@ module fra_phy #(
     if (core_reset) begin
       phy_number <= '0;
       group_number <= '0;
+      rpf <= 1'b0;
     end else begin
       phy_number <= cfg_wdata_in[2:0];
       group_number <= cfg_wdata_in[15:8];
+      rpf <= cfg_wdata_in[16];
     end
   end
 
@@ -152,6 +155,7 @@ module fra_phy #(
     end else if (cfg_addr_in == ADDR_CAL_CTRL) begin
       read_value[1:0] = {switch_pending, active_table};
     end else if (cfg_addr_in == ADDR_OH_ID) begin
+      read_value[16] = rpf;
       read_value[15:8] = group_number;
       read_value[2:0] = phy_number;
     end
@@ -204,6 +208,7 @@ module fra_phy #(
     .switch_pending (overhead_pending),
     .phy_number     (phy_number),
     .group_number   (group_number),
+    .rpf            (rpf),
     .block          (overhead_block)
   );
 
diff --git a/rtl/top/fra_config.sv b/rtl/top/fra_config.sv
index 03f3e0d..59e8df6 100644
--- a/rtl/top/fra_config.sv
+++ b/rtl/top/fra_config.sv
@@ -42,6 +42,7 @@ module fra_config (
 );
 
   localparam logic [31:0] ID = 32'h46524131;
+  localparam logic [31:0] REVISION = 32'h00000102;  // major 1, minor 2
   localparam logic [16:0] INCREMENT_LIMIT = 17'h10000;
 
   // Words of a client's block of 16 addresses
@@ -59,6 +60,7 @@ module fra_config (
   logic              operation_write;
   logic              select_id;
   logic              select_scratch;
+  logic              select_revision;
   logic [2:0][7:0]   select_counter;  // discard, header error, conflict
   logic [31:0]       select_client;
   logic [7:0]        select_word;
@@ -113,6 +115,7 @@ module fra_config (
     operation_write <= access_write;
     select_id <= access_address == 16'h0000;
     select_scratch <= access_address == 16'h0001;
+    select_revision <= access_address == 16'h0002;
     for (int g = 0; g < 3; g++) begin
       for (int i = 0; i < 8; i++) begin
         select_counter[g][i] <= address_counter && access_address[4:3] == 2'(g + 1) && access_address[2:0] == 3'(i);
@@ -275,7 +278,8 @@ module fra_config (
       client_word[7] = client_word[7] | ({32{select_client[c]}} & {16'h0, delete_count[c]});
     end
 
-    read_value = ({32{select_id}} & ID) | ({32{select_scratch}} & scratch);
+    read_value = ({32{select_id}} & ID) | ({32{select_scratch}} & scratch)
+                 | ({32{select_revision}} & REVISION);
     for (int w = 0; w < 8; w++) begin
       read_value = read_value | ({32{select_word[w]}} & client_word[w]);
     end
