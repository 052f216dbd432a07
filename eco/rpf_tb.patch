--- a/tb/fra_model.sv
+++ b/tb/fra_model.sv
@@ -17,6 +17,7 @@
   localparam bit [65:0] IDLE = {56'h0, 8'h1E, 2'b10};
   localparam bit [65:0] ERROR = {{8{7'h1E}}, 8'h1E, 2'b10};
   localparam bit [65:0] LOCAL_FAULT = {32'h0, 8'h01, 16'h0, 8'h4B, 2'b10};
+  localparam bit [31:0] REVISION_WORD = 32'h00000102;   // major 1, minor 2
 
   // BLOCK CLASSES
   function automatic bit [7:0] block_type(bit [65:0] block);
@@ -73,7 +74,7 @@
   endfunction
 
   function automatic bit [65:0] overhead_block(bit table_bit, bit pending, int index, bit [2:0] phy_number,
-                                               bit [7:0] group_number, bit [15:0] crc);
+                                               bit [7:0] group_number, bit remote_fault, bit [15:0] crc);
     bit [63:0] payload;
     payload = '0;
     payload[7:0] = 8'h4B;
@@ -82,6 +83,7 @@
     payload[12:10] = 3'(index);
     payload[15:13] = phy_number;
     payload[23:16] = group_number;
+    payload[24] = remote_fault;
     payload[35:32] = 4'h5;
     payload[63:48] = crc;
     return {payload, 2'b10};
@@ -243,6 +245,8 @@
     bit [7:0] group_number[PHYS];
     bit [2:0] phy_number_old[PHYS];
     bit [7:0] group_number_old[PHYS];
+    bit remote_fault[PHYS];
+    bit remote_fault_old[PHYS];
     real overhead_id_end[PHYS];
     int expected_table[PHYS];
     bit switch_pending[PHYS];
@@ -271,6 +275,10 @@
     longint early_substitutes[PHYS];
     longint overheads[PHYS];
     longint frames_checked[PHYS];
+    bit frame_remote_fault[PHYS];
+    longint remote_fault_overheads[PHYS];   // OVERHEAD blocks checked with rpf set
+    longint remote_fault_frames[PHYS];      // frames with CRC that carried rpf in some block
+    longint overheads_near_write[PHYS];     // OVERHEAD blocks whose slot may have met an OH_ID write
 
     function new();
       errors = 0;
@@ -297,6 +305,10 @@
         early_substitutes[k] = 0;
         overheads[k] = 0;
         frames_checked[k] = 0;
+        frame_remote_fault[k] = 0;
+        remote_fault_overheads[k] = 0;
+        remote_fault_frames[k] = 0;
+        overheads_near_write[k] = 0;
         entries[k] = 0;
       end
     endfunction
@@ -337,6 +349,8 @@
       group_number[k] = 0;
       phy_number_old[k] = 0;
       group_number_old[k] = 0;
+      remote_fault[k] = 0;
+      remote_fault_old[k] = 0;
       overhead_id_end[k] = 0.0;
       expected_table[k] = 0;
       switch_pending[k] = 0;
@@ -430,14 +444,20 @@
         clients[client].exact = 0;
     endfunction
 
-    function void overhead_id_write(int k, bit [2:0] phy, bit [7:0] group);
+    function void overhead_id_write(int k, bit [31:0] value);
       phy_number_old[k] = phy_number[k];
       group_number_old[k] = group_number[k];
-      phy_number[k] = phy;
-      group_number[k] = group;
+      remote_fault_old[k] = remote_fault[k];
+      phy_number[k] = value[2:0];
+      group_number[k] = value[15:8];
+      remote_fault[k] = value[16];
       overhead_id_end[k] = 1.0e18;
     endfunction
 
+    function bit [31:0] overhead_id_read(int k);
+      return {15'h0, remote_fault[k], group_number[k], 5'h0, phy_number[k]};
+    endfunction
+
     // The end time stays open until the register port acknowledges
     function void switch_request(int k, real start_ns);
       if (switch_pending[k])
@@ -967,22 +987,32 @@
         crc_field = crc[k];
 
       id_free = bound <= overhead_id_end[k];
-      expected = overhead_block(table_bit, pending, overhead_index[k], phy_number[k], group_number[k], crc_field);
+      if (id_free)
+        overheads_near_write[k]++;
+      expected = overhead_block(table_bit, pending, overhead_index[k], phy_number[k], group_number[k],
+                                remote_fault[k], crc_field);
       if (table_free)
         expected[10] = block[10];
       if (pending_free)
         expected[11] = block[11];
-      if (id_free && block[17:15] == phy_number_old[k] && block[25:18] == group_number_old[k]) begin
-        expected[17:15] = phy_number_old[k];
-        expected[25:18] = group_number_old[k];
-      end
+      if (id_free && block[26:15] == {remote_fault_old[k], group_number_old[k], phy_number_old[k]})
+        expected[26:15] = block[26:15];
       if (overhead_index[k] == 7 && !crc_valid[k])
         expected[65:50] = block[65:50];
       if (block != expected)
         fail($sformatf("PHY %0d OVERHEAD index %0d is %s, expected %s", k, overhead_index[k], hex66(block),
                        hex66(expected)));
-      if (overhead_index[k] == 7 && crc_valid[k])
+      if (overhead_index[k] == 0)
+        frame_remote_fault[k] = 0;
+      if (block[26]) begin
+        remote_fault_overheads[k]++;
+        frame_remote_fault[k] = 1;
+      end
+      if (overhead_index[k] == 7 && crc_valid[k]) begin
         frames_checked[k]++;
+        if (frame_remote_fault[k])
+          remote_fault_frames[k]++;
+      end
       if (overhead_index[k] == 7)
         crc_valid[k] = 1;
       active_table[k] = block[10];
--- a/tb/fra_tb.sv
+++ b/tb/fra_tb.sv
@@ -555,6 +555,7 @@
   // REGISTER MAP
   localparam bit [15:0] ID = 16'h0000;
   localparam bit [15:0] SCRATCH = 16'h0001;
+  localparam bit [15:0] REVISION = 16'h0002;
 
   function automatic bit [15:0] lane_discard_address(int lane);
     return 16'h0008 + 16'(lane);
@@ -612,12 +613,16 @@
     sb.calendar_change_end[k][table_bit][slot] = $realtime;
   endtask
 
-  task automatic set_overhead_id(int k, bit [2:0] phy, bit [7:0] group);
-    sb.overhead_id_write(k, phy, group);
-    reg_write(overhead_id_address(k), {16'h0, group, 5'h0, phy});
+  task automatic write_overhead_id(int k, bit [31:0] value);
+    sb.overhead_id_write(k, value);
+    reg_write(overhead_id_address(k), value);
     sb.overhead_id_end[k] = $realtime;
   endtask
 
+  task automatic set_overhead_id(int k, bit [2:0] phy, bit [7:0] group, bit remote_fault = 0);
+    write_overhead_id(k, {15'h0, remote_fault, group, 5'h0, phy});
+  endtask
+
   task automatic request_switch(int k);
     sb.switch_request(k, $realtime);
     reg_write(calendar_control_address(k), 32'h2);
@@ -649,7 +654,7 @@
   task automatic setup_standard_phy(int k, bit start_traffic);
     for (int j = 0; j < 4; j++)
       setup_client(4 * k + j, k, plan_base[j], plan_size[j], plan_hwm[j], plan_start[j], ONE, 0);
-    set_overhead_id(k, 3'(k), 8'h2A);
+    set_overhead_id(k, 3'(k), 8'h2A, k % 2 == 1);
     for (int s = 0; s < SLOTS; s++)
       set_slot(k, 0, s, 4 * k + plan_order[s]);
     if (start_traffic)
@@ -867,8 +872,9 @@
       frames += sb.frames_checked[k];
     end
     for (int k = 0; k < PHYS; k++)
-      $display("BENCH PHY %0d: %0d taken, %0d LOCAL_FAULT, %0d overhead blocks, %0d frames with CRC", k, sb.taken[k],
-               sb.substitutes[k], sb.overheads[k], sb.frames_checked[k]);
+      $display("BENCH PHY %0d: %0d taken, %0d LOCAL_FAULT, %0d overhead blocks (%0d with rpf), %0d frames with CRC (%0d with rpf)",
+               k, sb.taken[k], sb.substitutes[k], sb.overheads[k], sb.remote_fault_overheads[k], sb.frames_checked[k],
+               sb.remote_fault_frames[k]);
     $display("BENCH SUMMARY test %s: %0d blocks taken, %0d client blocks checked, %0d underruns, %0d overhead frames with CRC, %0d errors",
              test_name, taken, sent, underruns, frames, sb.errors);
   endfunction
@@ -994,7 +1000,7 @@
       for (int j = 0; j < 4; j++)
         setup_client(4 * k + j, k, plan_base[j], plan_size[j], plan_hwm[j], plan_start[j], switch_increment_a[j],
                      switch_increment_b[j]);
-      set_overhead_id(k, 3'(7 - k), 8'hC0 + 8'(k));
+      set_overhead_id(k, 3'(7 - k), 8'hC0 + 8'(k), k % 2 == 1);
       for (int s = 0; s < SLOTS; s++) begin
         set_slot(k, 0, s, 4 * k + plan_order[s]);
         set_slot(k, 1, s, 4 * k + switch_slots_b[s]);
@@ -1003,7 +1009,7 @@
         start_source(4 * k + j, client_rate(k, switch_share(j, 0), switch_increment_a[j]), plan_burst[j], 0);
     end
     for (int k = active_phys; k < PHYS; k++)
-      set_overhead_id(k, 3'(k), 8'h55);
+      set_overhead_id(k, 3'(k), 8'h55, k % 2 == 1);
 
     // the counter of lane 7 runs into its limit
     discard_client[7] = 31;
@@ -1069,9 +1075,12 @@
 
     all_clients(list, 0, active_phys - 1);
     drain_and_check(list, stall_none);
-    for (int k = 0; k < PHYS; k++)
+    for (int k = 0; k < PHYS; k++) begin
       if (sb.frames_checked[k] == 0)
         sb.fail($sformatf("PHY %0d completed no overhead frame", k));
+      if ((sb.remote_fault_frames[k] != 0) != (k % 2 == 1))
+        sb.fail($sformatf("PHY %0d completed %0d overhead frames with rpf set", k, sb.remote_fault_frames[k]));
+    end
   endtask
 
   // Misconfigured calendars: partition 3 names a client of bank 2
@@ -1361,7 +1370,11 @@
     reg_expect(SCRATCH, 32'hA5A55A5A, "SCRATCH");
     reg_write(SCRATCH, 32'hFFFFFFFF);
     reg_expect(SCRATCH, 32'hFFFFFFFF, "SCRATCH");
-    unmapped = '{16'h0002, 16'h0007, 16'h0028, 16'h00FF, 16'h0108 + 16'(16 * 30), 16'h100A + 16'h0700,
+    reg_expect(REVISION, REVISION_WORD, "REVISION");
+    reg_write(REVISION, 32'h0);
+    reg_expect(REVISION, REVISION_WORD, "REVISION after a write");
+    reg_expect(SCRATCH, 32'hFFFFFFFF, "SCRATCH after a write to REVISION");
+    unmapped = '{16'h0003, 16'h0007, 16'h0028, 16'h00FF, 16'h0108 + 16'(16 * 30), 16'h100A + 16'h0700,
                  16'h1022 + 16'h0700, 16'h1800, 16'hFFFF};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFFFFFF);
@@ -1383,9 +1396,8 @@
     reg_expect(client_address(30, 4), 32'h0, "CLIENT_STATUS is read-only");
     for (int i = 0; i < 4; i++)
       reg_write(client_address(30, i), 32'h0);
-    set_overhead_id(7, 3'h7, 8'hFF);
-    reg_write(overhead_id_address(7), 32'hFFFFFFFF);
-    reg_expect(overhead_id_address(7), 32'h0000FF07, "OH_ID bits");
+    write_overhead_id(7, 32'hFFFFFFFF);
+    reg_expect(overhead_id_address(7), 32'h0001FF07, "OH_ID bits");
     sb.calendar_write(7, 0, 9, 31, $realtime);
     reg_write(calendar_address(7, 0, 9), 32'hFFFFFFFF);
     sb.calendar_change_end[7][0][9] = $realtime;
@@ -1487,7 +1499,7 @@
       reg_expect(calendar_address(5, 0, s), 32'h20 | 32'(4 * 5 + plan_order[s]), "CAL_A after a PHY reset");
     reg_expect(calendar_address(3, 0, 0), 32'h20 | 32'(4 * 3 + plan_order[0]),
                "CAL_A written while its partition was in reset");
-    reg_expect(overhead_id_address(5), 32'h2A05, "OH_ID after a PHY reset");
+    reg_expect(overhead_id_address(5), 32'h00012A05, "OH_ID after a PHY reset");
 
     // register port alone, with a request in progress
     start_reg_reset(20, 3, 0.0);
@@ -1513,6 +1525,10 @@
       wait_part_ready(0);
       reg_expect(calendar_address(0, 1, 8 + i), 32'h0, "CAL_B written as a core reset began");
       reg_expect(calendar_address(0, 0, 0), 32'h0, "CAL_A after a core reset under traffic");
+      if (i == 0) begin
+        wait_part_ready(7);
+        reg_expect(overhead_id_address(7), 32'h0, "OH_ID set with rpf before a core reset");
+      end
     end
 
     // core alone; a block and a request wait through it, and more come in the first cycle after it
@@ -1568,6 +1584,7 @@
     int transfer_cycles;
     int core_offsets;
     reg_expect(ID, 32'h46524131, "ID after the first reset");
+    reg_expect(REVISION, REVISION_WORD, "REVISION after the first reset");
     reg_expect(SCRATCH, 32'h0, "SCRATCH reset value");
     reg_expect(client_address(17, 0), 32'h0, "CLIENT_CFG reset value");
     reg_expect(calendar_address(4, 1, 7), 32'h0, "CAL_B reset value");
@@ -1868,7 +1885,7 @@
           sb.calendar_change_end[k][t][s] = $realtime;
         end
       overhead_values[k] = 32'(stimulus_random.next());
-      set_overhead_id(k, overhead_values[k][2:0], overhead_values[k][15:8]);
+      write_overhead_id(k, overhead_values[k]);
     end
 
     for (int c = 0; c < CLIENTS; c++)
@@ -1879,12 +1896,138 @@
         for (int s = 0; s < SLOTS; s++)
           reg_expect(calendar_address(k, t, s), calendar_values[k][t][s] & 32'h3F,
                      $sformatf("PHY %0d table %0d slot %0d read-back", k, t, s));
-      reg_expect(overhead_id_address(k), {16'h0, overhead_values[k][15:8], 5'h0, overhead_values[k][2:0]},
-                 $sformatf("PHY %0d OH_ID read-back", k));
+      reg_expect(overhead_id_address(k), overhead_values[k] & 32'h0001FF07, $sformatf("PHY %0d OH_ID read-back", k));
     end
     #(500.0);
   endtask
 
+  // REMOTE PHY FAULT
+  // A slot starts some 30 ns before its block leaves, and a write takes effect some 10 ns after its
+  // request. Three writes 64 ns apart from this lead therefore span the slot.
+  localparam int TOGGLE_LEAD = 75;          // output blocks before the OVERHEAD block
+
+  // The group number changes too, so that a block with a mix of old and new fields fails
+  task automatic toggle_remote_fault(int k);
+    bit [31:0] value;
+    value = sb.overhead_id_read(k);
+    value[16] = !value[16];
+    value[15:8] = value[15:8] + 8'h1;
+    write_overhead_id(k, value);
+  endtask
+
+  task automatic test_rpf();
+    int list[$];
+    int toggles;
+    longint overheads_first[PHYS];
+    int slowest_id;
+    int slowest_revision;
+    bit [31:0] value;
+    longint overheads_before[PHYS];
+    longint faults_before[PHYS];
+
+    // REVISION beside its neighbours
+    reg_write(SCRATCH, 32'h5A5AA5A5);
+    reg_expect(REVISION, REVISION_WORD, "REVISION");
+    reg_write(REVISION, 32'hFFFFFFFF);
+    reg_expect(REVISION, REVISION_WORD, "REVISION after a write of ones");
+    reg_write(REVISION, ~REVISION_WORD);
+    reg_expect(REVISION, REVISION_WORD, "REVISION after a write of its complement");
+    reg_expect(SCRATCH, 32'h5A5AA5A5, "SCRATCH after writes to REVISION");
+    reg_expect(ID, 32'h46524131, "ID after writes to REVISION");
+    reg_expect(16'h0003, 32'h0, "unmapped address above REVISION");
+    reg_expect(16'h0006, 32'h0, "unmapped address 0x0006");
+    reg_expect(16'h8002, 32'h0, "unmapped address 0x8002");
+
+    // a top register answers as fast as ID, where a forwarded access takes a reg_clk cycle more
+    slowest_id = 0;
+    slowest_revision = 0;
+    repeat (4) begin
+      reg_read(ID, value);
+      slowest_id = (last_request_cycles > slowest_id) ? last_request_cycles : slowest_id;
+      reg_read(REVISION, value);
+      slowest_revision = (last_request_cycles > slowest_revision) ? last_request_cycles : slowest_revision;
+    end
+    if (slowest_revision > slowest_id)
+      sb.fail($sformatf("REVISION answered in %0d reg_clk cycles, ID in %0d", slowest_revision, slowest_id));
+
+    // PHYs 0 to 3 restart 250 ns apart, so that their overhead slots come one at a time
+    for (int k = 0; k < 4; k++) begin
+      start_phy_reset(k, 16);
+      #(250.0);
+    end
+    wait (phy_reset_busy == '0);
+
+    // traffic on PHYs 0 to 3, rpf on the odd PHYs
+    for (int k = 0; k < 4; k++)
+      setup_standard_phy(k, 1);
+    for (int k = 4; k < PHYS; k++)
+      set_overhead_id(k, 3'(k), 8'h60 + 8'(k), k % 2 == 1);
+    for (int k = 0; k < PHYS; k++)
+      reg_expect(overhead_id_address(k), sb.overhead_id_read(k), $sformatf("PHY %0d OH_ID", k));
+
+    // toggles around OVERHEAD index 1, where the scoreboard takes the old or the new value
+    toggles = 0;
+    foreach (overheads_first[k])
+      overheads_first[k] = sb.overheads[k];
+    for (int k = 0; k < 4; k++) begin
+      while (sb.overheads[k] == overheads_first[k] && sb.position[k] < FRAME_BLOCKS - TOGGLE_LEAD)
+        #(2.0);
+      repeat (3) begin
+        toggle_remote_fault(k);
+        toggles++;
+      end
+      #(40.0);
+      if (sb.overheads[k] == overheads_first[k])
+        sb.fail($sformatf("PHY %0d took no OVERHEAD block while rpf toggled", k));
+      if (sb.overheads_near_write[k] == 0)
+        sb.fail($sformatf("the OVERHEAD slot of PHY %0d met no rpf write", k));
+    end
+    for (int k = 0; k < PHYS; k++) begin
+      set_overhead_id(k, 3'(k), (k < 4) ? 8'h2A : 8'h60 + 8'(k), k % 2 == 1);
+      reg_expect(overhead_id_address(k), sb.overhead_id_read(k), $sformatf("PHY %0d OH_ID after the toggles", k));
+    end
+
+    // PHY resets with rpf set, on a PHY with traffic and on one without
+    foreach (overheads_before[k]) begin
+      overheads_before[k] = sb.overheads[k];
+      faults_before[k] = sb.remote_fault_overheads[k];
+    end
+    start_phy_reset(1, 16);
+    start_phy_reset(5, 16);
+    wait (!phy_reset_busy[1] && !phy_reset_busy[5]);
+    wait_part_ready(1);
+    wait_part_ready(5);
+    #(300.0);
+    for (int k = 1; k < PHYS; k += 4) begin
+      if (sb.overheads[k] == overheads_before[k] || sb.remote_fault_overheads[k] == faults_before[k])
+        sb.fail($sformatf("PHY %0d restarted without an OVERHEAD block carrying rpf", k));
+      reg_expect(overhead_id_address(k), sb.overhead_id_read(k), $sformatf("PHY %0d OH_ID after a PHY reset", k));
+    end
+    all_clients(list, 0, 3);
+    drain_and_check(list, stall_none);
+
+    // core reset with rpf set on the odd PHYs, which restart with it clear
+    foreach (overheads_before[k]) begin
+      overheads_before[k] = sb.overheads[k];
+      faults_before[k] = sb.remote_fault_overheads[k];
+    end
+    pulse_core_reset(24);
+    for (int k = 0; k < PHYS; k++)
+      wait_part_ready(k);
+    #(300.0);
+    for (int k = 0; k < PHYS; k++) begin
+      if (sb.overheads[k] == overheads_before[k])
+        sb.fail($sformatf("PHY %0d sent no OVERHEAD block after the core reset", k));
+      if (sb.remote_fault_overheads[k] != faults_before[k])
+        sb.fail($sformatf("PHY %0d sent rpf after the core reset", k));
+      reg_expect(overhead_id_address(k), 32'h0, $sformatf("PHY %0d OH_ID after a core reset", k));
+    end
+    reg_expect(REVISION, REVISION_WORD, "REVISION after a core reset");
+    $display("BENCH NOTE rpf: %0d writes around OVERHEAD index 1, met by the slots of PHYs 0 to 3 %0d, %0d, %0d and %0d times",
+             toggles, sb.overheads_near_write[0], sb.overheads_near_write[1], sb.overheads_near_write[2],
+             sb.overheads_near_write[3]);
+  endtask
+
   // MAIN
   initial begin
     bit minimum;
@@ -1996,6 +2139,7 @@
       "minimum_resets": test_minimum_resets();
       "read_back": test_read_back();
       "rotation": test_rotation();
+      "rpf": test_rpf();
       default: sb.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
