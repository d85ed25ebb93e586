--- a/tb/ecc_bench_pkg.sv
+++ b/tb/ecc_bench_pkg.sv
@@ -212,6 +212,11 @@
     longint issue_edge = -1;
     WriteBeat beat = null;
 
+    // Value that a case expects from a register read, besides the register model's
+    bit answer_given = 0;
+    logic [31:0] answer = '0;
+    string label = "";
+
     function logic [39:0] word();
       return {opcode, address, reserved};
     endfunction
@@ -280,6 +285,7 @@
     logic [15:0] uncorrectable_count = '0;
     bit first_valid = 0;
     bit first_kind = 0;
+    bit first_overflow = 0;
     logic [31:0] first_address = '0;
     ReadBeat beats[$];
     int serial = 0;
@@ -308,6 +314,7 @@
     int corrected_beats = 0;
     int uncorrectable_beats = 0;
     int poisoned_writes = 0;
+    int stated_answers = 0;
 
     function new(int tile);
       index = tile;
@@ -346,7 +353,9 @@
         if (uncorrectable_count != 16'hFFFF)
           uncorrectable_count++;
       end
-      if (!first_valid) begin
+      if (first_valid)
+        first_overflow = 1;
+      else begin
         first_valid = 1;
         first_kind = (status == STATUS_UNCORRECTABLE);
         first_address = address;
@@ -359,7 +368,7 @@
         REGISTER_CORRECTED_COUNT: return {16'h0, corrected_count};
         REGISTER_UNCORRECTABLE_COUNT: return {16'h0, uncorrectable_count};
         REGISTER_FIRST_FAIL_ADDRESS: return first_address;
-        REGISTER_FIRST_FAIL_STATUS: return {30'h0, first_kind, first_valid};
+        REGISTER_FIRST_FAIL_STATUS: return {29'h0, first_overflow, first_kind, first_valid};
         default: return 32'h0;
       endcase
     endfunction
@@ -372,6 +381,7 @@
         REGISTER_FIRST_FAIL_ADDRESS, REGISTER_FIRST_FAIL_STATUS: begin
           first_valid = 0;
           first_kind = 0;
+          first_overflow = 0;
           first_address = '0;
         end
         default: ;
@@ -447,6 +457,14 @@
       packet(OPCODE_CFG_WRITE, {register_index, filler, value});
     endfunction
 
+    // Register read whose answer is also held to a stated value
+    function void register_expect(logic [7:0] register_index, logic [31:0] answer, string label);
+      register_read(register_index, 24'($urandom()));
+      last_command.answer_given = 1;
+      last_command.answer = answer;
+      last_command.label = label;
+    endfunction
+
     // Apply one accepted host command in command order
     function void accept(HostCommand command, longint edge_number);
       logic [7:0] register_index = command.address[31:24];
@@ -517,6 +535,11 @@
           beat = new_beat(command.address, edge_number);
           beat.register_read = 1;
           beat.data = {224'h0, register_value(register_index)};
+          if (command.answer_given)
+            stated_answers++;
+          if (command.answer_given && beat.data[31:0] != command.answer)
+            fail($sformatf("tile %0d %s: register %02h is %08h in the register model, the case expects %08h",
+                           index, command.label, register_index, beat.data[31:0], command.answer));
         end
 
         default: ;
@@ -620,6 +643,7 @@
       uncorrectable_count = '0;
       first_valid = 0;
       first_kind = 0;
+      first_overflow = 0;
       first_address = '0;
     endfunction
 
--- a/tb/ecc_quadrant_tb.sv
+++ b/tb/ecc_quadrant_tb.sv
@@ -118,6 +118,7 @@
   bit paired_beats = 1;
   bit host_hold = 0;
   bit probe_pending = 0;
+  bit probe_register = 0;
   bit stop_traffic = 0;
   int traffic_running = 0;
   bit judging = 0;
@@ -132,6 +133,7 @@
   bit measure_latency = 0;
   longint last_progress = 0;
   longint edge_limit = 100000;
+  int stated_answers [TILES];
 
   // Reset tracking
   longint reset_fall_edge = 0;
@@ -358,10 +360,15 @@
       host_hold = 0;
       if (probe_pending)
         for (int t = 0; t < TILES; t++) begin
-          model[t].write(32'hA5A5_0000 + t, Random::data());
-          probe_command[t] = model[t].last_command;
-          probe_write[t] = probe_command[t].beat;
-          model[t].read(32'hA5A5_0000 + t, Random::single_error());
+          if (probe_register) begin
+            expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h0, "status read in the first cycle after the drain");
+            probe_command[t] = model[t].last_command;
+          end else begin
+            model[t].write(32'hA5A5_0000 + t, Random::data());
+            probe_command[t] = model[t].last_command;
+            probe_write[t] = probe_command[t].beat;
+            model[t].read(32'hA5A5_0000 + t, Random::single_error());
+          end
         end
       probe_pending = 0;
     end
@@ -1356,6 +1363,180 @@
       fail($sformatf("workload: read latency %0d cycles, the limit is %0d", read_latency_worst, READ_LATENCY_LIMIT));
   endtask
 
+  // Register read held to a stated value as well as to the register model
+  function automatic void expect_register(int t, logic [7:0] register_index, logic [31:0] answer, string label);
+    model[t].register_expect(register_index, answer, label);
+    stated_answers[t]++;
+  endfunction
+
+  // Read with one bad symbol or two, which the tile reports corrected or uncorrectable
+  function automatic void failing_read(int t, logic [31:0] address, bit uncorrectable);
+    model[t].read(address, uncorrectable ? Random::double_error(0) : Random::single_error());
+  endfunction
+
+  // Reports at one read a cycle until both counts of one tile have saturated
+  task automatic saturating_reads(int t, logic [31:0] address, int pairs);
+    for (int n = 0; n < pairs; n++) begin
+      while (model[t].commands.size() >= 4)
+        @(posedge clock);
+      failing_read(t, address, 1'b0);
+      failing_read(t, address, 1'b1);
+    end
+  endtask
+
+  // The first-fail record's overflow bit
+  task automatic test_overflow();
+    logic [31:0] address [TILES][8];
+    HostCommand first [TILES];
+    HostCommand second [TILES];
+
+    force_ready(1);
+    for (int t = 0; t < TILES; t++) begin
+      foreach (address[t][i])
+        address[t][i] = Random::address() & 32'hFFFF_FFF0 | 32'(i);
+      model[t].write(address[t][7], Random::data());
+    end
+
+    // Second report after the first, of each kind
+    for (int t = 0; t < TILES; t++) begin
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h0, "status out of reset");
+      failing_read(t, address[t][0], 1'b0);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h1, "one corrected report");
+      failing_read(t, address[t][1], 1'b0);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h5, "corrected after corrected");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, address[t][0], "address after corrected after corrected");
+      expect_register(t, REGISTER_CORRECTED_COUNT, 32'h2, "corrected count of two reports");
+
+      model[t].register_write(REGISTER_FIRST_FAIL_ADDRESS, 16'($urandom()));
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h0, "status cleared through FIRST_FAIL_ADDRESS");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, 32'h0, "address cleared through FIRST_FAIL_ADDRESS");
+      failing_read(t, address[t][2], 1'b0);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h1, "first report after the clear through FIRST_FAIL_ADDRESS");
+      failing_read(t, address[t][3], 1'b1);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h5, "uncorrectable after corrected");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, address[t][2], "address after uncorrectable after corrected");
+
+      model[t].register_write(REGISTER_FIRST_FAIL_STATUS, 16'($urandom()));
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h0, "status cleared through FIRST_FAIL_STATUS");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, 32'h0, "address cleared through FIRST_FAIL_STATUS");
+      failing_read(t, address[t][4], 1'b1);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h3, "first report after the clear through FIRST_FAIL_STATUS");
+      failing_read(t, address[t][5], 1'b0);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h7, "corrected after uncorrectable");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, address[t][4], "address after corrected after uncorrectable");
+      expect_register(t, REGISTER_UNCORRECTABLE_COUNT, 32'h2, "uncorrectable count of two reports");
+
+      // Writes to other registers, those one index bit away among them, and reads leave the record
+      model[t].register_write(REGISTER_CORRECTED_COUNT, 16'hFFFF);
+      model[t].register_write(REGISTER_UNCORRECTABLE_COUNT, 16'hFFFF);
+      model[t].register_write(REGISTER_CONTROL, 16'h0001);
+      model[t].register_write(8'h7F, 16'hFFFF);
+      for (int k = 0; k < 8; k++) begin
+        model[t].register_write(REGISTER_FIRST_FAIL_ADDRESS ^ (8'h01 << k), 16'h0001);
+        model[t].register_write(REGISTER_FIRST_FAIL_STATUS ^ (8'h01 << k), 16'h0001);
+      end
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h7, "status after writes to other registers");
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h7, "status read a second time");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, address[t][4], "address after writes to other registers");
+    end
+    wait_idle("overflow: second reports and clears");
+
+    // Two reports in consecutive cycles, the second right after the first is captured
+    for (int t = 0; t < TILES; t++) begin
+      model[t].register_write(REGISTER_FIRST_FAIL_STATUS, 16'h0);
+      failing_read(t, address[t][6], 1'b1);
+      first[t] = model[t].last_command;
+      failing_read(t, address[t][0], 1'b0);
+      second[t] = model[t].last_command;
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h7, "report in the cycle after the first capture");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, address[t][6], "address after back-to-back reports");
+    end
+    wait_idle("overflow: back-to-back reports");
+    for (int t = 0; t < TILES; t++)
+      if (second[t].issue_edge != first[t].issue_edge + 1)
+        fail($sformatf("tile %0d: the two failing reads left on phy_cmd at edges %0d and %0d, not in consecutive cycles",
+                       t, first[t].issue_edge, second[t].issue_edge));
+
+    // Clears right behind a report and right ahead of one. The packet order keeps them out of
+    // one cycle at the tile's ports, so these are the closest the pins can bring them.
+    for (int t = 0; t < TILES; t++) begin
+      failing_read(t, address[t][1], 1'b0);
+      model[t].register_write(REGISTER_FIRST_FAIL_STATUS, 16'h0);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h0, "clear right behind a report");
+      failing_read(t, address[t][2], 1'b0);
+      model[t].register_write(REGISTER_FIRST_FAIL_ADDRESS, 16'h0);
+      failing_read(t, address[t][3], 1'b1);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h3, "report right ahead of a clear");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, address[t][3], "address of the report after the clear");
+    end
+    wait_idle("overflow: clears next to reports");
+
+    // Reset in mid-traffic with the overflow set, and a status read in the first cycle after the drain
+    for (int t = 0; t < TILES; t++) begin
+      failing_read(t, address[t][4], 1'b0);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h7, "status before the reset");
+    end
+    wait_idle("overflow: overflow set before the reset");
+    for (int t = 0; t < TILES; t++) begin
+      for (int n = 0; n < 40; n++)
+        if (n % 5 == 4)
+          model[t].write(address[t][n % 4], Random::data(), Random::mask(), Random::single_error());
+        else
+          failing_read(t, address[t][n % 7], n % 3 == 0);
+    end
+    while (model[0].commands.size() > 30)
+      @(posedge clock);
+    wait_cycles(10);
+    probe_register = 1;
+    quadrant_reset(6, 1);
+    probe_register = 0;
+    for (int t = 0; t < TILES; t++) begin
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, 32'h0, "address after the reset");
+      expect_register(t, REGISTER_CORRECTED_COUNT, 32'h0, "corrected count after the reset");
+    end
+    wait_idle("overflow: reset with the overflow set");
+
+    // Reports with both counts saturated. The stretch alone takes 131,072 cycles, past the usual
+    // limit, so the watchdog is moved out by that much.
+    edge_limit = edge_count + 2 * 65536 + 20000;
+    for (int t = 0; t < TILES; t++) begin
+      model[t].register_write(REGISTER_FIRST_FAIL_STATUS, 16'h0);
+      traffic_running++;
+      fork
+        automatic int tile = t;
+        begin
+          saturating_reads(tile, address[tile][7], 65536);
+          traffic_running--;
+        end
+      join_none
+    end
+    wait_traffic();
+    for (int t = 0; t < TILES; t++) begin
+      expect_register(t, REGISTER_CORRECTED_COUNT, 32'hFFFF, "corrected count saturated");
+      expect_register(t, REGISTER_UNCORRECTABLE_COUNT, 32'hFFFF, "uncorrectable count saturated");
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h5, "status after saturating the counts");
+      model[t].register_write(REGISTER_FIRST_FAIL_ADDRESS, 16'h0);
+      failing_read(t, address[t][7], 1'b1);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h3, "first report with the counts saturated");
+      failing_read(t, address[t][7], 1'b0);
+      failing_read(t, address[t][7], 1'b1);
+      expect_register(t, REGISTER_FIRST_FAIL_STATUS, 32'h7, "later reports with the counts saturated");
+      expect_register(t, REGISTER_FIRST_FAIL_ADDRESS, address[t][7], "address with the counts saturated");
+      expect_register(t, REGISTER_CORRECTED_COUNT, 32'hFFFF, "corrected count held at saturation");
+      expect_register(t, REGISTER_UNCORRECTABLE_COUNT, 32'hFFFF, "uncorrectable count held at saturation");
+    end
+    wait_idle("overflow: saturated counts");
+
+    // Every stated answer was checked
+    for (int t = 0; t < TILES; t++) begin
+      $display("overflow: tile %0d, %0d of %0d stated register answers checked", t, model[t].stated_answers,
+               stated_answers[t]);
+      if (model[t].stated_answers != stated_answers[t])
+        fail($sformatf("tile %0d: %0d of %0d stated register answers checked", t, model[t].stated_answers,
+                       stated_answers[t]));
+    end
+  endtask
+
   // Run
   initial begin : main
     string test = "random";
@@ -1384,6 +1565,7 @@
       host_beats[t] = 0;
       offered_not_taken[t] = 0;
       ready_rise_edge[t] = -1;
+      stated_answers[t] = 0;
     end
     set_host_policy(0, 0, 0, 0);
     $display("bench: test %s, seed %0d, mclk %0.3f ns, %s", test, seed, period_ns,
@@ -1413,6 +1595,7 @@
       "counterexamples": test_counterexamples();
       "workload": test_workload();
       "scan_clock": test_scan_clock();
+      "overflow": test_overflow();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
