--- a/model/mstb_model_pkg.sv
+++ b/model/mstb_model_pkg.sv
@@ -63,6 +63,23 @@
     return word[8*lane +: 5];
   endfunction
 
+  // Read-only register addresses: ID, PARAMS, STATUS, each stream's LEVEL and
+  // CHUNK, and the active tables. A write to one answers with apb_slverr.
+  // The two low address bits are not decoded.
+  function automatic bit register_read_only(logic [11:0] address, int streams);
+    logic [11:0] word;
+    int          block;
+    word = {address[11:2], 2'b00};
+    if (word inside {12'h000, 12'h004, 12'h010}) begin
+      return 1'b1;
+    end
+    if (word >= 12'h100 && word < 12'h400) begin
+      block = (word - 12'h100) / 12'h40;
+      return block < streams && (word[5:0] == 6'h10 || word[5:0] == 6'h28);
+    end
+    return word >= 12'h800 && word < 12'hB00;
+  endfunction
+
   // Data bytes of a line of data_slots slots, against MIN_LINE_BYTES
   function automatic int line_bytes(int data_slots);
     return 4 * data_slots;
--- a/rtl/mstb_registers.sv
+++ b/rtl/mstb_registers.sv
@@ -672,6 +672,13 @@
     table_read_q  <= table_read;
   end
 
+  // read-only addresses
+  logic read_only;
+
+  assign read_only = (global_hit && (global_word == 6'd0 || global_word == 6'd1 || global_word == 6'd4))
+                  || ((|stream_hit) && (stream_offset == 4'd4 || stream_offset == 4'd10))
+                  || active_hit;
+
   // read: final select, with the address still held from the request
   logic [31:0] read_value;
   logic        read_error;
@@ -710,7 +717,7 @@
       error_q <= 1'b0;
     end else begin
       rdata_q <= read_value;
-      error_q <= read_error;
+      error_q <= read_error || (write_q && read_only);
     end
   end
 
--- a/tb/mstb_tb.sv
+++ b/tb/mstb_tb.sv
@@ -240,7 +240,38 @@
     apb_reset_seen = apb_reset_seen || bus.presetn === 1'b0;
   end
 
+  // A run may hold several tests, named in +test with commas between them,
+  // because the sign-off takes twelve runs at most. Each test gets a new
+  // bench object and starts from its own power-on.
+  function automatic void split_tests(string list, ref string names[$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  // Tests that ride in another test's run
+  function automatic void add_companions(ref string names[$]);
+    string expanded[$];
+    foreach (names[i]) begin
+      expanded.push_back(names[i]);
+      case (names[i])
+        "read_path": expanded.push_back("pacing");
+        "flow": expanded.push_back("dense_lines");
+        "test_mode": expanded.push_back("lane_timing");
+        default: ;
+      endcase
+    end
+    names = expanded;
+  endfunction
+
   initial begin
+    string test_list;
+    string tests[$];
     string test_name;
     real period;
     real limit;
@@ -250,9 +281,12 @@
     core_reset_edges = 0;
     apb_reset_seen = 1'b0;
     last_core_edge = 0.0;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "workload";
     end
+    split_tests(test_list, tests);
+    add_companions(tests);
+    test_name = tests[0];
     core_period = 12.121;
     if ($value$plusargs("period_ns=%f", period)) begin
       core_period = period;
@@ -286,16 +320,40 @@
       bench.link.skew_lane(n, offsets[n]);
     end
 
-    limit = 400000.0;
+    limit = 400000.0 * tests.size();
     fork
       begin
         #(limit);
-        bench.fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit));
+        bench.fail($sformatf("watchdog: %s still running after %0.0f ns", bench.test_name, limit));
+        bench.report();
         bench.finish_run();
       end
     join_none
 
     bench.run();
+    for (int i = 1; i < tests.size(); i++) begin
+      int failures;
+
+      // The next run takes over with the core in reset and the ports quiet.
+      // The reset falls between core edges, because one that meets an edge
+      // leaves valid to the edge after.
+      @(posedge bus.core_clk);
+      #(core_period / 2.0);
+      bus.core_rst_n = 1'b0;
+      bus.test_mode = 1'b0;
+      repeat (2) begin
+        @(posedge bus.core_clk);
+      end
+      #1.0;
+      failures = bench.failures;
+      bench = new(bus, tests[i], core_period);
+      bench.failures = failures;
+      for (int n = 0; n < 4; n++) begin
+        bench.link.skew_lane(n, offsets[n]);
+      end
+      bench.run();
+    end
+    bench.finish_run();
   end
 
 endmodule
--- a/tb/mstb_tb_pkg.sv
+++ b/tb/mstb_tb_pkg.sv
@@ -75,6 +75,7 @@
     int burst_gap;
     int truncate_percent;
     int malformed_slots;
+    slot_symbols_t malformed_queue[$];
     int stop_line;
     int lines_per_start;
 
@@ -168,8 +169,16 @@
           if (slot_in_line > 0 && !take_data_slot()) begin
             return control_slot(CODE_STUFF);
           end
+          if (slot_in_line > 0 && malformed_queue.size() > 0) begin
+            return malformed_queue.pop_front();
+          end
+          // Of two or more malformed slots, all but the last are four K
+          // symbols with LS and LE codes mixed, and the last mixes K and data.
           if (slot_in_line > 0 && malformed_slots > 0) begin
             malformed_slots--;
+            if (malformed_slots > 0) begin
+              return {1'b1, CODE_LE, 1'b1, CODE_LS, 1'b1, CODE_LE, 1'b1, CODE_LS};
+            end
             return {9'h05A, 9'h0A5, 9'h033, 1'b1, CODE_LS};
           end
           data = (slot_in_line == 0) ? line_header(stream, line) : random_data();
@@ -399,6 +408,26 @@
       return latest - earliest;
     endfunction
 
+    // symbols before the lane's next SR, or -1 if none within limit
+    function int symbols_to_sr(int lane, int limit);
+      while (lane_queue[lane].size() < limit) begin
+        build_mtp();
+      end
+      for (int i = 0; i < limit; i++) begin
+        if (lane_queue[lane][i] == {1'b1, CODE_SR}) begin
+          return i;
+        end
+      end
+      return -1;
+    endfunction
+
+    // words skipped, as if the lane clock had kept pace
+    function void drop_words(int lane, int words);
+      repeat (words) begin
+        void'(lane_word(lane));
+      end
+    endfunction
+
     // One lane clock's four symbols: data in [31:0], K flags in [35:32]
     function logic [35:0] lane_word(int lane);
       logic [35:0] word;
@@ -682,6 +711,15 @@
     logic [31:0] peaks_seen;
     real lane_stretch[4];
 
+    // port 0's last ACT header: core_cycles at its edge, and the edge's time
+    int act_cycle;
+    realtime act_time;
+    int setup_cycle;
+
+    // register image by word address, before and after
+    logic [11:0] image_addresses[$];
+    logic [31:0] register_image[2][1024];
+
     function new(virtual mstb_tb_if vif, string test_name, real core_period);
       this.vif = vif;
       this.test_name = test_name;
@@ -829,12 +867,32 @@
       apb_busy = 1'b0;
     endtask
 
+    // Addresses that no register uses, for the stream count read from PARAMS
+    function bit register_unused(logic [11:0] address);
+      logic [11:0] word;
+      word = {address[11:2], 2'b00};
+      if (word < 12'h100) begin
+        return !(word inside {ADDR_ID, ADDR_PARAMS, ADDR_CTRL, ADDR_CHANGE, ADDR_STATUS,
+                              ADDR_EB_PEAK, ADDR_ALIGN_LOSS, ADDR_MALFORMED, ADDR_ACT_SEEN});
+      end
+      if (word < 12'h400) begin
+        return int'((word - 12'h100) / 12'h40) >= cfg.streams || word[5:0] > STREAM_CHUNK[5:0];
+      end
+      return (word >= 12'h700 && word < 12'h800) || word >= 12'hB00;
+    endfunction
+
+    function bit write_refused(logic [11:0] address);
+      return register_read_only(address, cfg.streams) || register_unused(address);
+    endfunction
+
+    // The answer follows the register map: slverr for a read-only or unused
+    // address, and none for any other.
     task reg_write(input logic [11:0] address, input logic [31:0] value);
       logic [31:0] rdata;
       bit slverr;
       apb_access(1'b1, address, value, rdata, slverr, 1'b0);
-      if (slverr) begin
-        fail($sformatf("write of %08h to %03h answered slverr", value, address));
+      if (slverr !== write_refused(address)) begin
+        fail($sformatf("write of %08h to %03h answered slverr %0b", value, address, slverr));
       end
     endtask
 
@@ -1309,7 +1367,7 @@
       end
     endfunction
 
-    task finish_run();
+    function void report();
       $display("summary of %s at %0.0f ns, %0d core cycles", test_name, $realtime, core_cycles);
       for (int s = 0; s < used_streams; s++) begin
         $display("  %s", models[s].summary());
@@ -1319,6 +1377,9 @@
                  p, monitors[p].words, monitors[p].mtps, monitors[p].acts, monitors[p].data_slots,
                  monitors[p].control_slots, monitors[p].stuff_slots);
       end
+    endfunction
+
+    task finish_run();
       if (failures == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -1731,6 +1792,39 @@
         end
       end
 
+      // A core reset that refuses a write of ones. The registers behind
+      // clock gates are clocked all through a core reset, so one that missed
+      // the reset would take the refused data.
+      @(posedge vif.core_clk);
+      #(core_period / 2.0);
+      vif.core_rst_n = 1'b0;
+      fork
+        begin
+          @(posedge vif.core_clk);
+          #1.0;
+          forget_configuration();
+        end
+      join_none
+      repeat (3) begin
+        @(posedge vif.pclk);
+      end
+      apb_access(1'b1, TABLE_UPSTREAM + 12'h004, 32'hFFFF_FFFF, value, slverr, 1'b0);
+      if (!slverr) begin
+        fail("write during core reset answered without slverr");
+      end
+      @(posedge vif.pclk);
+      #1.0;
+      vif.core_rst_n = 1'b1;
+      read_identity();
+      expect_tables_clear("after a core reset that refused a write of ones");
+      for (int s = 0; s < cfg.streams; s++) begin
+        reg_expect(stream_address(s, STREAM_CTRL), 32'h0, "STREAM_CTRL after core reset");
+        reg_expect(stream_address(s, STREAM_RATE), 32'h0, "RATE after core reset");
+        reg_expect(stream_address(s, STREAM_PACE), 32'h0, "PACE after core reset");
+        reg_expect(stream_address(s, STREAM_DSC), 32'h0, "DSC after core reset");
+        reg_expect(stream_address(s, STREAM_CHUNK), 32'd16, "CHUNK after core reset");
+      end
+
       // core_rst_n with every lane idle, after which EB_PEAK reads 0 from the
       // first access on
       read_peaks("EB_PEAK before the idle core reset", EB_ALIGN_BOUND, value);
@@ -2235,6 +2329,69 @@
         fail($sformatf("ACT headers at the ports: %0d and %0d, expected 2 each", monitors[0].acts,
                        monitors[1].acts));
       end
+
+      // Port 1 committed under back-pressure. Its ready falls for three
+      // cycles while the ACT MTP leaves, a group later each time, so that the
+      // look-up of the last group stalls in some round. Slots 60 to 63 pass
+      // to port 1's stream and back, and the old owners hold to the end of
+      // the ACT MTP.
+      begin
+        int stream;
+        stream = 0;
+        for (int s = 0; s < used_streams; s++) begin
+          if (cfg.stream_port[s] == 1'b1) begin
+            stream = s;
+          end
+        end
+        for (int s = 0; s < used_streams; s++) begin
+          sources[s].start();
+        end
+        wait_cycles(300);
+        for (int round = 0; round < 8; round++) begin
+          for (int t = 60; t < 64; t++) begin
+            plan[2][t] = round[0] ? 4'b0000 : {1'b1, 3'(stream)};
+          end
+          apply_plan();
+          fork
+            commit_ports(2'b10);
+            stall_during_act(1, 9 + round / 2);
+          join
+        end
+        stop_and_drain(3000);
+        check_clean_counters(1'b0);
+      end
+    endtask
+
+    // ready low for three cycles once the next ACT MTP has left up to a group
+    task stall_during_act(input int port, input int group);
+      int acts;
+      int waited;
+      acts = monitors[port].acts;
+      waited = 0;
+      while ((monitors[port].acts == acts || monitors[port].group != group) && waited < 2000) begin
+        @(posedge vif.core_clk);
+        #0.1;
+        waited++;
+      end
+      if (waited >= 2000) begin
+        fail($sformatf("port %0d: no ACT MTP reached group %0d", port, group));
+      end
+      ready_hold_low[port] = 1'b1;
+      wait_cycles(3);
+      ready_hold_low[port] = 1'b0;
+    endtask
+
+    task expect_tables_clear(input string when);
+      for (int table_index = 0; table_index < 3; table_index++) begin
+        for (int t = 0; t < 64; t++) begin
+          reg_expect(TABLE_UPSTREAM + 12'(table_index * 'h100 + 4 * t), 32'h0,
+                     $sformatf("pending entry %0d of table %0d %s", t, table_index, when));
+          if (t % 8 == 1) begin
+            reg_expect(ACTIVE_UPSTREAM + 12'(table_index * 'h100 + 4 * t), 32'h0,
+                       $sformatf("active entry %0d of table %0d %s", t, table_index, when));
+          end
+        end
+      end
     endtask
 
     // Every register class, tables and unmapped addresses.
@@ -2245,7 +2402,7 @@
       logic [11:0] unmapped[$];
       power_on();
 
-      // RO: ID and PARAMS ignore writes without error
+      // RO: writes to ID and PARAMS are refused
       reg_write(ADDR_ID, 32'h0);
       reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
       reg_write(ADDR_PARAMS, 32'hFFFF_FFFF);
@@ -2280,7 +2437,7 @@
         reg_expect(stream_address(s, STREAM_LEVEL), 32'h0, "LEVEL after a write");
       end
 
-      // tables: pending RW with a 4-bit entry, active RO
+      // tables: pending RW with a 4-bit entry, active RO and refused
       reg_write(TABLE_UPSTREAM, 32'hFFFF_FFFF);
       reg_expect(TABLE_UPSTREAM, 32'hF, "upstream entry 0");
       reg_write(TABLE_PORT0 + 12'h0FC, 32'h0000_000A);
@@ -2406,15 +2563,16 @@
       expect_counter(1, STREAM_RESTART, "RESTART", 0, 0);
       reg_write(stream_address(0, STREAM_RESTART), 32'h0);
 
-      // two malformed slots in one line: MALFORMED counts both, BROKEN only the first
+      // Five malformed slots in one line: MALFORMED counts all, BROKEN only
+      // the first. The four all-K slots among them take every slot of a group.
       models[0].allow_break = 1'b1;
       wait_cycles(300);
-      sources[0].malformed_slots = 2;
+      sources[0].malformed_slots = 5;
       while (sources[0].malformed_slots > 0) begin
         @(posedge vif.core_clk);
       end
       wait_cycles(600);
-      expect_counter(-1, ADDR_MALFORMED, "MALFORMED", 2, 2);
+      expect_counter(-1, ADDR_MALFORMED, "MALFORMED", 5, 5);
       expect_counter(0, STREAM_BROKEN, "BROKEN", 1, 1);
       expect_counter(0, STREAM_RESTART, "RESTART", 1, 1);
       reg_write(ADDR_MALFORMED, 32'h0);
@@ -2452,6 +2610,426 @@
       end
     endtask
 
+    // read-only addresses
+
+    // Sets PORT0_COMMIT and waits for the ACT header at port 0.
+    task commit_port0();
+      int acts;
+      int waited;
+      monitors[0].expect_commit();
+      acts = monitors[0].acts;
+      fork
+        begin
+          waited = 0;
+          while (monitors[0].acts == acts && waited < 400) begin
+            @(posedge vif.core_clk);
+            #0.1;
+            waited++;
+          end
+          act_cycle = core_cycles;
+          act_time = $realtime - 0.1;
+        end
+        reg_write(ADDR_CHANGE, 32'h2);
+      join
+      if (monitors[0].acts == acts) begin
+        fail("no ACT header at port 0 after PORT0_COMMIT");
+      end
+    endtask
+
+    // A write whose setup phase is sampled at the first pclk edge that lies
+    // at least target core cycles after the ACT header. The offset given
+    // back is the number of core edges from the ACT header to that pclk edge.
+    task write_after_act(input int target, input logic [11:0] address, input logic [31:0] data,
+                         output int offset, output bit slverr);
+      logic [31:0] rdata;
+      @(posedge vif.pclk);
+      while ($realtime + PCLK_PERIOD < act_time + target * core_period * core_stretch) begin
+        @(posedge vif.pclk);
+      end
+      #1.0;
+      fork
+        begin
+          @(posedge vif.pclk);
+          #0.1;
+          setup_cycle = core_cycles;
+        end
+      join_none
+      apb_access(1'b1, address, data, rdata, slverr, 1'b1);
+      offset = setup_cycle - act_cycle;
+    endtask
+
+    // A write to port 0's active table in the cycle that copies the pending
+    // table into it. The pins do not show that cycle, so it is found from
+    // pending writes first: one that lands before the copy is taken into
+    // the active table, and one in the copy cycle or later is not. An active
+    // write sent at the first offset that misses lands in the copy cycle,
+    // since every write takes the same path through the bridge.
+    task aim_copy_write();
+      localparam int TARGETS = 12;
+      localparam int ATTEMPTS = 12;
+      logic [31:0] value;
+      logic [3:0] old_entry;
+      logic [3:0] probe_entry;
+      logic [3:0] entry_63;
+      bit slverr;
+      int offset;
+      int last_early;
+      int first_late;
+      int copy_offset;
+      int hits;
+
+      // Pending writes from 1 to 12 core cycles after ACT, then again at the
+      // first offset not yet seen, since a pclk edge can step over one.
+      last_early = -1;
+      first_late = 1 << 30;
+      for (int attempt = 0; attempt < TARGETS + ATTEMPTS; attempt++) begin
+        int target;
+        if (attempt >= TARGETS && first_late == last_early + 1) begin
+          break;
+        end
+        target = (attempt < TARGETS) ? attempt + 1 : last_early + 1;
+        old_entry = 4'(attempt % 8);
+        probe_entry = 4'(8 + attempt % 8);
+        reg_write(TABLE_PORT0, {28'b0, old_entry});
+        cfg.port_pending[0][0] = old_entry;
+        commit_port0();
+        write_after_act(target, TABLE_PORT0, {28'b0, probe_entry}, offset, slverr);
+        cfg.port_pending[0][0] = probe_entry;
+        poll(ADDR_CHANGE, 32'h2, 32'h0, 20, "PORT0_COMMIT");
+        reg_read(ACTIVE_PORT0, value);
+        if (value === {28'b0, probe_entry}) begin
+          if (offset > last_early) begin
+            last_early = offset;
+          end
+        end else if (value === {28'b0, old_entry}) begin
+          if (offset < first_late) begin
+            first_late = offset;
+          end
+        end else begin
+          fail($sformatf("port 0 active entry 0 reads %08h after a copy, expected %0h or %0h", value,
+                         old_entry, probe_entry));
+        end
+      end
+      if (last_early < 0 || first_late != last_early + 1) begin
+        fail($sformatf("no copy cycle: pending writes taken up to %0d, missed from %0d core cycles after ACT",
+                       last_early, first_late));
+        return;
+      end
+      copy_offset = first_late;
+
+      // Active entry 63 written in the copy cycle, while the copy gives slot
+      // 63 to stream 0 or takes it back. The copy must be made and the write
+      // refused, so the port follows the new table.
+      hits = 0;
+      for (int attempt = 0; attempt < ATTEMPTS && hits < 2; attempt++) begin
+        old_entry = 4'(attempt % 8);
+        entry_63 = attempt[0] ? 4'h0 : 4'h8;
+        reg_write(TABLE_PORT0, {28'b0, old_entry});
+        reg_write(TABLE_PORT0 + 12'h0FC, {28'b0, entry_63});
+        cfg.port_pending[0][0] = old_entry;
+        cfg.port_pending[0][63] = entry_63;
+        commit_port0();
+        write_after_act(copy_offset, ACTIVE_PORT0 + 12'h0FC, 32'hF, offset, slverr);
+        if (slverr !== 1'b1) begin
+          fail($sformatf("write to port 0 active entry 63, %0d core cycles after ACT, answered without slverr",
+                         offset));
+        end
+        if (offset == copy_offset) begin
+          hits++;
+        end
+        poll(ADDR_CHANGE, 32'h2, 32'h0, 20, "PORT0_COMMIT");
+        reg_expect(ACTIVE_PORT0 + 12'h0FC, {28'b0, entry_63},
+                   "port 0 active entry 63 after a write in its copy");
+        reg_expect(ACTIVE_PORT0, {28'b0, old_entry}, "port 0 active entry 0 after the copy");
+        reg_expect(TABLE_PORT0 + 12'h0FC, {28'b0, entry_63}, "port 0 pending entry 63 after the copy");
+      end
+      $display("FIGURE read_only_copy_offset %0d", copy_offset);
+      $display("FIGURE read_only_copy_hits %0d", hits);
+      if (hits == 0) begin
+        fail($sformatf("no write to the active table landed %0d core cycles after ACT in %0d attempts",
+                       copy_offset, ATTEMPTS));
+      end
+    endtask
+
+    task take_image(input int which);
+      logic [31:0] value;
+      if (image_addresses.size() == 0) begin
+        image_addresses = '{ADDR_ID, ADDR_PARAMS, ADDR_CTRL, ADDR_CHANGE, ADDR_STATUS, ADDR_EB_PEAK,
+                            ADDR_ALIGN_LOSS, ADDR_MALFORMED, ADDR_ACT_SEEN};
+        for (int s = 0; s < cfg.streams; s++) begin
+          for (int offset = 0; offset <= int'(STREAM_CHUNK); offset += 4) begin
+            image_addresses.push_back(stream_address(s, 12'(offset)));
+          end
+        end
+        for (int table_index = 0; table_index < 3; table_index++) begin
+          for (int t = 0; t < 64; t++) begin
+            image_addresses.push_back(TABLE_UPSTREAM + 12'(table_index * 'h100 + 4 * t));
+            image_addresses.push_back(ACTIVE_UPSTREAM + 12'(table_index * 'h100 + 4 * t));
+          end
+        end
+      end
+      foreach (image_addresses[i]) begin
+        reg_read(image_addresses[i], value);
+        register_image[which][image_addresses[i][11:2]] = value;
+      end
+    endtask
+
+    // EB_PEAK is left out, because steady lanes may still raise it.
+    function void compare_images(string when);
+      foreach (image_addresses[i]) begin
+        logic [11:0] address;
+        address = image_addresses[i];
+        if (address != ADDR_EB_PEAK
+            && register_image[1][address[11:2]] !== register_image[0][address[11:2]]) begin
+          fail($sformatf("%03h reads %08h %s, %08h before", address, register_image[1][address[11:2]],
+                         when, register_image[0][address[11:2]]));
+        end
+      end
+    endfunction
+
+    // Writes to every read-only address are refused and change nothing: with
+    // the tables live and data held in the buffers, in the cycle that copies
+    // a port table, and at the edges of both resets. Writes to every other
+    // kind of register still answer without error.
+    task run_read_only();
+      logic [31:0] value;
+      logic [31:0] original;
+      logic [31:0] neighbour_value;
+      logic [11:0] address;
+      logic [11:0] neighbour;
+      logic [11:0] read_only[$];
+      logic [11:0] writable[$];
+      logic [11:0] counters[$];
+      logic [11:0] unused[$];
+      bit slverr;
+      int waited;
+      real release_delay[3];
+      realtime released;
+      realtime first_access;
+      power_on();
+      for (int s = 0; s < used_streams; s++) begin
+        shape(s, 100, 160, 12, 95);
+        set_dsc(s, 200 + 40 * s, 128);
+      end
+      standard_plan(24);
+      configure_plan(4, 20);
+      start_traffic(8);
+      wait_cycles(200);
+
+      aim_copy_write();
+
+      // Both ports held and the sources stopped, so each buffer keeps a
+      // level that no longer moves.
+      ready_hold_low[0] = 1'b1;
+      ready_hold_low[1] = 1'b1;
+      for (int s = 0; s < used_streams; s++) begin
+        sources[s].stop();
+      end
+      for (int s = 0; s < used_streams; s++) begin
+        waited = 0;
+        while (!sources[s].idle() && waited < 3000) begin
+          @(posedge vif.core_clk);
+          waited++;
+        end
+        if (!sources[s].idle()) begin
+          fail($sformatf("stream %0d still sending %0d cycles after its stop", s, waited));
+        end
+      end
+      wait_cycles(100);
+      for (int s = 0; s < used_streams; s++) begin
+        reg_read(stream_address(s, STREAM_LEVEL), value);
+        if (value[9:0] == 10'd0) begin
+          fail($sformatf("stream %0d LEVEL %08h with its port held, so a write to it shows nothing", s,
+                         value));
+        end
+      end
+      read_peaks("EB_PEAK before the refused writes", EB_ALIGN_BOUND, value);
+      take_image(0);
+
+      // every read-only address, written with the complement of what it reads
+      read_only = '{ADDR_ID, ADDR_PARAMS, ADDR_STATUS};
+      for (int s = 0; s < cfg.streams; s++) begin
+        read_only.push_back(stream_address(s, STREAM_LEVEL));
+        read_only.push_back(stream_address(s, STREAM_CHUNK));
+      end
+      for (int table_index = 0; table_index < 3; table_index++) begin
+        read_only.push_back(ACTIVE_UPSTREAM + 12'(table_index * 'h100));
+        read_only.push_back(ACTIVE_UPSTREAM + 12'(table_index * 'h100 + 4));
+        read_only.push_back(ACTIVE_UPSTREAM + 12'(table_index * 'h100 + 'hFC));
+      end
+      foreach (read_only[i]) begin
+        address = read_only[i];
+        original = register_image[0][address[11:2]];
+        if (!register_read_only(address, cfg.streams)) begin
+          fail($sformatf("%03h is not read-only in the model", address));
+        end
+        reg_write(address, ~original);
+        reg_expect(address, original, "read-only address after a refused write");
+      end
+
+      // Unused addresses, stream blocks from STREAMS on among them, keep their error.
+      unused = '{12'h018, 12'h02C, 12'h0FC, 12'h3D0, 12'h700, 12'h7FC, 12'hB00, 12'hFFC};
+      unused.push_back(stream_address(0, 12'h02C));
+      unused.push_back(stream_address(cfg.streams, STREAM_CTRL));
+      unused.push_back(stream_address(cfg.streams, STREAM_LEVEL));
+      unused.push_back(stream_address(cfg.streams, STREAM_CHUNK));
+      foreach (unused[i]) begin
+        if (!register_unused(unused[i])) begin
+          fail($sformatf("%03h is in use", unused[i]));
+        end
+        reg_write(unused[i], 32'hFFFF_FFFF);
+      end
+
+      take_image(1);
+      compare_images("after the refused writes");
+      read_peaks("EB_PEAK after the refused writes", EB_ALIGN_BOUND, value);
+
+      // RW addresses written with what they hold, global, per stream and pending entries
+      writable = '{ADDR_CTRL};
+      for (int s = 0; s < cfg.streams; s++) begin
+        writable.push_back(stream_address(s, STREAM_CTRL));
+        writable.push_back(stream_address(s, STREAM_RATE));
+        writable.push_back(stream_address(s, STREAM_PACE));
+        writable.push_back(stream_address(s, STREAM_DSC));
+      end
+      for (int table_index = 0; table_index < 3; table_index++) begin
+        writable.push_back(TABLE_UPSTREAM + 12'(table_index * 'h100));
+        writable.push_back(TABLE_UPSTREAM + 12'(table_index * 'h100 + 4));
+        writable.push_back(TABLE_UPSTREAM + 12'(table_index * 'h100 + 'hFC));
+      end
+      foreach (writable[i]) begin
+        address = writable[i];
+        if (write_refused(address)) begin
+          fail($sformatf("%03h is refused in the register map", address));
+        end
+        reg_write(address, register_image[1][address[11:2]]);
+        reg_expect(address, register_image[1][address[11:2]], "RW address written with its value");
+      end
+
+      // RW1S with nothing to set, then every counter and EB_PEAK cleared
+      reg_write(ADDR_CHANGE, 32'h0);
+      reg_expect(ADDR_CHANGE, 32'h0, "CHANGE after a write of 0");
+      counters = '{ADDR_ALIGN_LOSS, ADDR_MALFORMED, ADDR_ACT_SEEN};
+      for (int s = 0; s < cfg.streams; s++) begin
+        for (int offset = int'(STREAM_OVERFLOW); offset <= int'(STREAM_CTRL_OVERFLOW); offset += 4) begin
+          counters.push_back(stream_address(s, 12'(offset)));
+        end
+      end
+      foreach (counters[i]) begin
+        reg_write(counters[i], 32'hFFFF_FFFF);
+        reg_expect(counters[i], 32'h0, "counter after a clearing write");
+      end
+      clear_peaks(32'hFFFF_FFFF);
+      read_peaks("EB_PEAK after a clearing write", EB_STEADY_BOUND, value);
+
+      // Held data leave whole once the ports run again.
+      ready_hold_low[0] = 1'b0;
+      ready_hold_low[1] = 1'b0;
+      stop_and_drain(3000);
+      check_clean_counters(1'b0);
+
+      // A refused write in the first cycle after presetn waits out the settle
+      // window, and its neighbour in the map keeps its value too.
+      for (int round = 0; round < 2; round++) begin
+        address = (round == 0) ? ACTIVE_PORT0 + 12'h004 : stream_address(0, STREAM_CHUNK);
+        neighbour = (round == 0) ? TABLE_PORT0 + 12'h004 : stream_address(0, STREAM_PACE);
+        reg_read(address, original);
+        reg_read(neighbour, neighbour_value);
+        @(posedge vif.pclk);
+        #3.0;
+        vif.presetn = 1'b0;
+        repeat (4) begin
+          @(posedge vif.pclk);
+        end
+        #1.0;
+        vif.presetn = 1'b1;
+        released = $realtime;
+        apb_count = 0;
+        apb_access(1'b1, address, ~original, value, slverr, 1'b1);
+        first_access = $realtime - released;
+        if (apb_dropped || slverr !== 1'b1) begin
+          fail($sformatf("write to read-only %03h in the first cycle after presetn: slverr %0b, dropped %0b",
+                         address, slverr, apb_dropped));
+        end
+        released = $realtime;
+        apb_access(1'b0, address, '0, value, slverr, 1'b1);
+        if (slverr || value !== original) begin
+          fail($sformatf("%03h reads %08h (slverr %0b) after a refused write, %08h before", address,
+                         value, slverr, original));
+        end
+        if (first_access < $realtime - released + 7.0 * PCLK_PERIOD) begin
+          fail($sformatf("refused write after presetn took %0.1f ns and the next access %0.1f ns",
+                         first_access, $realtime - released));
+        end
+        reg_expect(neighbour, neighbour_value, "neighbour of a refused write after presetn");
+      end
+
+      // Refused writes during core_rst_n and in the first cycle after it. The
+      // release comes just after a pclk edge, 2 ns before the edge that takes
+      // the setup phase, and halfway between them.
+      release_delay = '{0.0, 17.0, 9.0};
+      for (int round = 0; round < 3; round++) begin
+        case (round)
+          0: begin
+            address = ADDR_ID;
+            neighbour = ADDR_CTRL;
+          end
+          1: begin
+            address = ACTIVE_PORT1 + 12'h0FC;
+            neighbour = TABLE_PORT1 + 12'h0FC;
+          end
+          default: begin
+            address = stream_address(cfg.streams - 1, STREAM_LEVEL);
+            neighbour = stream_address(cfg.streams - 1, STREAM_CTRL);
+          end
+        endcase
+        @(posedge vif.core_clk);
+        #(core_period / 2.0);
+        vif.core_rst_n = 1'b0;
+        fork
+          begin
+            @(posedge vif.core_clk);
+            #1.0;
+            forget_configuration();
+          end
+        join_none
+        repeat (3) begin
+          @(posedge vif.pclk);
+        end
+        apb_access(1'b1, ADDR_PARAMS, 32'hFFFF_FFFF, value, slverr, 1'b0);
+        if (!slverr) begin
+          fail("write to PARAMS during core reset answered without slverr");
+        end
+        apb_access(1'b1, stream_address(0, STREAM_RATE), 32'h0000_1234, value, slverr, 1'b0);
+        if (!slverr) begin
+          fail("write to RATE during core reset answered without slverr");
+        end
+        @(posedge vif.pclk);
+        #1.0;
+        fork
+          begin
+            #(release_delay[round]);
+            vif.core_rst_n = 1'b1;
+          end
+        join_none
+        apb_access(1'b1, address, 32'hFFFF_FFFF, value, slverr, 1'b1);
+        if (slverr !== 1'b1) begin
+          fail($sformatf("write to read-only %03h in the first cycle after core reset answered without slverr",
+                         address));
+        end
+        read_identity();
+        case (round)
+          0: reg_expect(address, ID_VALUE, "ID after a refused write");
+          default: reg_expect(address, 32'h0, "read-only address after a refused write and core reset");
+        endcase
+        reg_expect(neighbour, 32'h0, "neighbour of a refused write after core reset");
+        reg_expect(ADDR_PARAMS, {6'b0, 10'(cfg.region_words), 12'b0, 4'(cfg.streams)},
+                   "PARAMS after a write during core reset");
+        reg_expect(stream_address(0, STREAM_RATE), 32'h0, "RATE after a write during core reset");
+        wait_cycles(20);
+      end
+    endtask
+
     // An underflowing stream drained to empty and refilled, a region
     // overflow, a control FIFO overflow and a malformed slot, on streams 0
     // and 1 in turn.
@@ -2556,34 +3134,41 @@
       expect_counter(1, STREAM_RESTART, "RESTART", 2, 65535);
       expect_counter(1, STREAM_OVERFLOW, "OVERFLOW", 0, 0);
 
-      // Port 0 held while stream 0 sends exactly as many control slots as its
-      // FIFO holds: the FIFO is full, nothing overflows, and all of it leaves.
-      // Lines of four to seven slots put the first pops at other offsets.
-      for (int length = 4; length < 8; length++) begin
-        ready_hold_low[0] = 1'b1;
-        shape(0, length, length, 2, 100);
-        sources[0].stop_line = sources[0].line + side_depth(cfg.streams) / 2;
-        sources[0].start();
-        waited = 0;
-        while (!sources[0].idle() && waited < 2000) begin
-          @(posedge vif.core_clk);
-          waited++;
-        end
-        wait_cycles(50);
-        reg_read(stream_address(0, STREAM_LEVEL), value);
-        if (int'(value[21:16]) != side_depth(cfg.streams)) begin
-          fail($sformatf("stream 0 LEVEL %08h with its control FIFO just full", value));
-        end
-        ready_hold_low[0] = 1'b0;
-        waited = 0;
-        while (models[0].pending() > 0 && waited < 2000) begin
-          @(posedge vif.core_clk);
-          waited++;
+      // Each port held while its stream sends exactly as many control slots
+      // as its FIFO holds: the FIFO is full, nothing overflows, and all of it
+      // leaves. Lines of four to seven slots put the first pops at other
+      // offsets, and their LEs at every slot of a word.
+      reg_write(stream_address(1, STREAM_CTRL_OVERFLOW), 32'h0);
+      reg_write(stream_address(1, STREAM_BROKEN), 32'h0);
+      for (int s = 0; s < 2; s++) begin
+        for (int length = 4; length < 8; length++) begin
+          ready_hold_low[s] = 1'b1;
+          shape(s, length, length, 2, 100);
+          sources[s].stop_line = sources[s].line + side_depth(cfg.streams) / 2;
+          sources[s].start();
+          waited = 0;
+          while (!sources[s].idle() && waited < 2000) begin
+            @(posedge vif.core_clk);
+            waited++;
+          end
+          wait_cycles(50);
+          reg_read(stream_address(s, STREAM_LEVEL), value);
+          if (int'(value[21:16]) != side_depth(cfg.streams)) begin
+            fail($sformatf("stream %0d LEVEL %08h with its control FIFO just full", s, value));
+          end
+          ready_hold_low[s] = 1'b0;
+          waited = 0;
+          while (models[s].pending() > 0 && waited < 2000) begin
+            @(posedge vif.core_clk);
+            waited++;
+          end
         end
       end
       stop_and_drain(3000);
       expect_counter(0, STREAM_CTRL_OVERFLOW, "CTRL_OVERFLOW", 0, 0);
       expect_counter(0, STREAM_BROKEN, "BROKEN", 1, 1);
+      expect_counter(1, STREAM_CTRL_OVERFLOW, "CTRL_OVERFLOW", 0, 0);
+      expect_counter(1, STREAM_BROKEN, "BROKEN", 0, 0);
 
       // Lines of one data slot with no blanking bring three control slots of
       // stream 0 into one group, which counts as a control FIFO overflow.
@@ -3013,6 +3598,337 @@
       if (value !== {10'b0, stream_mask(), 16'h00F1}) begin
         fail($sformatf("STATUS %08h after core reset in test mode", value));
       end
+      slow_lane_resets();
+    endtask
+
+    task expect_lane_in_reset(input int lane, input bit expected, input string when);
+      logic [31:0] value;
+      reg_read(ADDR_STATUS, value);
+      if (value[8 + lane] !== expected) begin
+        fail($sformatf("STATUS %08h %s: lane %0d reads %0b in reset, expected %0b", value, when,
+                       lane, value[8 + lane], expected));
+      end
+    endtask
+
+    // Each lane clock in turn slows to a period of about 1.8 us, so that
+    // STATUS can be read between its edges. A lane reset and then a core
+    // reset each clear the lane's write side at once. The write side leaves
+    // reset at the second lane edge after the release, or at the first in
+    // test mode, where the raw resets drive it. The words that the slow
+    // clock held back are skipped afterwards, and the lanes realign.
+    task slow_lane_resets();
+      localparam real SLOW = 120.0;
+      real settle;
+      bit direct;
+      direct = vif.test_mode;
+      settle = 0.3 * SLOW * LANE_PERIOD;
+      for (int lane = 0; lane < 4; lane++) begin
+        int neighbour;
+        int lag;
+        neighbour = (lane + 1) % 4;
+        lag = link.words_taken[neighbour] - link.words_taken[lane];
+        lane_stretch[lane] = SLOW;
+        wait_lane_edge(lane);
+        #1.0;
+
+        // lane reset
+        vif.rx_rst_n[lane] = 1'b0;
+        expect_lane_in_reset(lane, 1'b1, "with the lane reset low");
+        vif.rx_rst_n[lane] = 1'b1;
+        wait_lane_edge(lane);
+        #(settle);
+        expect_lane_in_reset(lane, !direct, "one lane edge after the lane reset");
+        repeat (2) begin
+          wait_lane_edge(lane);
+        end
+        #(settle);
+        expect_lane_in_reset(lane, 1'b0, "three lane edges after the lane reset");
+
+        // core reset
+        wait_lane_edge(lane);
+        #1.0;
+        vif.core_rst_n = 1'b0;
+        fork
+          begin
+            @(posedge vif.core_clk);
+            #1.0;
+            forget_configuration();
+          end
+        join_none
+        wait_cycles(4);
+        #1.0;
+        vif.core_rst_n = 1'b1;
+        read_identity();
+        expect_lane_in_reset(lane, 1'b1, "after a core reset");
+        wait_lane_edge(lane);
+        #(settle);
+        expect_lane_in_reset(lane, !direct, "one lane edge after a core reset");
+        repeat (2) begin
+          wait_lane_edge(lane);
+        end
+        #(settle);
+        expect_lane_in_reset(lane, 1'b0, "three lane edges after a core reset");
+
+        lane_stretch[lane] = 1.0;
+        wait_lane_edge(lane);
+        link.drop_words(lane, link.words_taken[neighbour] - link.words_taken[lane] - lag);
+      end
+      wait_aligned();
+    endtask
+
+    // lane valid low for the words just before its next SR word
+    task gap_before_sr(input int lane, input int words);
+      int position;
+      do begin
+        wait_lane_edge(lane);
+        #3.0;
+        position = link.symbols_to_sr(lane, 4 * (words + 1));
+      end while (position < 4 * words);
+      vif.lane_valid_next[lane] = 1'b0;
+      repeat (words) begin
+        wait_lane_edge(lane);
+        #3.0;
+      end
+      vif.lane_valid_next[lane] = 1'b1;
+    endtask
+
+    // A gap of five words in each lane's valid, right before an SR, at two
+    // SRs in a row. The gap is long enough for the core to read every word
+    // written before it, and the lane writes an odd count of words from one
+    // gap to the next, so the two gaps find its write pointer at both
+    // parities. Each gap costs alignment, which returns on that same SR,
+    // because the words that follow a gap are written as they come. Then
+    // the lane resets with slow lane clocks, as in test mode.
+    task run_lane_timing();
+      logic [31:0] value;
+      int losses;
+      power_on();
+      wait_aligned();
+      line_up_lanes();
+      wait_aligned();
+      losses = 0;
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int round = 0; round < 2; round++) begin
+          wait_aligned();
+          gap_before_sr(lane, 5);
+          losses++;
+          wait_cycles(25);
+          reg_read(ADDR_STATUS, value);
+          if (value[0] !== 1'b1) begin
+            fail($sformatf("STATUS %08h after the SR that followed five words of lane %0d without valid",
+                           value, lane));
+          end
+        end
+      end
+      expect_counter(-1, ADDR_ALIGN_LOSS, "ALIGN_LOSS", losses, losses);
+      slow_lane_resets();
+    endtask
+
+    // PACE that trims by +1, -1 or 0
+    function logic [31:0] pace_for_trim(int trim);
+      case (trim)
+        1: return 32'h0000_0000;
+        -1: return 32'h03FF_03FF;
+        default: return 32'h03FF_0000;
+      endcase
+    endfunction
+
+    // check_payload with a fixed pacing trim
+    function void check_trimmed_payload(int port, int stream, logic [15:0] rate_bits, int trim,
+                                        int first, int last);
+      for (int k = first; k <= last; k++) begin
+        int expected;
+        int got;
+        if (k > monitors[port].data_per_mtp[stream].size()) begin
+          fail($sformatf("stream %0d: payload of MTP %0d of port %0d never seen", stream, k, port));
+          break;
+        end
+        expected = ((k * int'(rate_bits)) >> 10) - (((k - 1) * int'(rate_bits)) >> 10);
+        if (trim > 0 || expected > 0) begin
+          expected += trim;
+        end
+        if (expected > monitors[port].room_per_mtp[stream][k - 1]) begin
+          expected = monitors[port].room_per_mtp[stream][k - 1];
+        end
+        got = monitors[port].data_per_mtp[stream][k - 1];
+        if (got != expected) begin
+          fail($sformatf("stream %0d: %0d data slots in MTP %0d of port %0d with trim %0d, expected %0d",
+                         stream, got, k, port, trim, expected));
+        end
+      end
+    endfunction
+
+    // Two streams on port 0 with buffers filled ahead, PACE set so that the
+    // trim adds a slot, takes one or leaves the payload as RATE gives it,
+    // and each MTP's payload checked exactly. Stream 1 owns 33 slots, and
+    // its rate gives payloads of 32 slots and more.
+    task run_pacing();
+      localparam int PHASE_MTPS = 12;
+      localparam real RATE[2] = '{20.3, 32.4};
+      int trims[3][2];
+      logic [31:0] value;
+      int first;
+      int last;
+      power_on();
+      used_streams = 2;
+      trims = '{'{1, 0}, '{-1, -1}, '{0, 1}};
+      plan_clear();
+      plan_slots(0, 1, 27, 0);
+      plan_slots(0, 28, 63, 1);
+      plan_slots(1, 1, 33, 1);
+      plan_slots(1, 34, 63, 0);
+      for (int s = 0; s < 2; s++) begin
+        logic [31:0] pace;
+        pace = pace_for_trim(trims[0][s]);
+        shape(s, 200, 200, 16, 100);
+        write_stream(s, 0, RATE[s], int'(pace[9:0]), int'(pace[25:16]), 256, 128);
+      end
+      apply_plan();
+      start_traffic(40);
+      first = monitors[0].act_mtp + 1;
+      for (int phase = 0; phase < 3; phase++) begin
+        if (phase > 0) begin
+          for (int s = 0; s < 2; s++) begin
+            reg_write(stream_address(s, STREAM_PACE), pace_for_trim(trims[phase][s]));
+          end
+          first = monitors[0].data_per_mtp[0].size() + 3;
+        end
+        last = first + PHASE_MTPS - 1;
+        while (monitors[0].data_per_mtp[0].size() < last) begin
+          @(posedge vif.core_clk);
+        end
+        for (int s = 0; s < 2; s++) begin
+          check_trimmed_payload(0, s, 16'(int'(RATE[s] * 1024.0)), trims[phase][s], first, last);
+        end
+      end
+      for (int s = 0; s < 2; s++) begin
+        reg_read(stream_address(s, STREAM_LEVEL), value);
+        if (value[9:0] < 10'd16) begin
+          fail($sformatf("stream %0d drained while its payload was checked, LEVEL %08h", s, value));
+        end
+      end
+      stop_and_drain(3000);
+      check_clean_counters(1'b0);
+    endtask
+
+    // Both streams on lines of five data slots at 90% data, each on a port
+    // of its own that reads faster than the lines come. Groups often
+    // complete two words, control entries leave the ports in most cycles and
+    // the buffers run nearly empty. Each stream wraps its region four times,
+    // then takes malformed slots of four shapes, each a short break that
+    // restarts at the next LS.
+    task run_dense_lines();
+      localparam int WRAPS = 4;
+      localparam int BREAKS = 8;
+      slot_symbols_t coded[3];
+      int first_line[2];
+      int waited;
+      power_on();
+      used_streams = 2;
+      plan_clear();
+      plan_slots(0, 1, 31, 0);
+      plan_slots(0, 32, 63, 1);
+      plan_slots(1, 1, 63, 0);
+      plan_slots(2, 1, 63, 1);
+      for (int s = 0; s < 2; s++) begin
+        shape(s, 5, 5, 0, 90);
+        write_stream(s, s, 21.0, 0, 1023, 100 + 20 * s, 128);
+      end
+      apply_plan();
+
+      // The ports run before the lines start, so that no control entries
+      // pile up in front of them.
+      wait_aligned();
+      arm_upstream();
+      enable_ports(2'b11);
+      commit_ports(2'b11);
+      for (int s = 0; s < 2; s++) begin
+        sources[s].start();
+        first_line[s] = sources[s].line;
+      end
+
+      // two words a line
+      waited = 0;
+      while ((sources[0].line - first_line[0] < WRAPS * cfg.region_words / 2 + 4
+              || sources[1].line - first_line[1] < WRAPS * cfg.region_words / 2 + 4)
+             && waited < 20000) begin
+        @(posedge vif.core_clk);
+        waited++;
+      end
+      if (waited >= 20000) begin
+        fail("streams did not wrap their regions");
+      end
+      for (int s = 0; s < 2; s++) begin
+        expect_counter(s, STREAM_OVERFLOW, "OVERFLOW", 0, 0);
+        expect_counter(s, STREAM_BROKEN, "BROKEN", 0, 0);
+        expect_counter(s, STREAM_CTRL_OVERFLOW, "CTRL_OVERFLOW", 0, 0);
+      end
+
+      // Malformed: K and data mixed, then every byte STUFF, LS or LE with
+      // some of the K flags clear
+      coded[0] = {1'b1, CODE_STUFF, 1'b1, CODE_STUFF, 1'b0, CODE_STUFF, 1'b1, CODE_STUFF};
+      coded[1] = {1'b1, CODE_LS, 1'b0, CODE_LS, 1'b1, CODE_LS, 1'b1, CODE_LS};
+      coded[2] = {1'b0, CODE_LE, 1'b1, CODE_LE, 1'b1, CODE_LE, 1'b1, CODE_LE};
+      for (int s = 0; s < 2; s++) begin
+        models[s].allow_break = 1'b1;
+      end
+      for (int i = 0; i < BREAKS; i++) begin
+        for (int s = 0; s < 2; s++) begin
+          if (i % 4 == 0) begin
+            sources[s].malformed_slots = 1;
+          end else begin
+            sources[s].malformed_queue.push_back(coded[i % 4 - 1]);
+          end
+        end
+        waited = 0;
+        while ((sources[0].malformed_slots > 0 || sources[0].malformed_queue.size() > 0
+                || sources[1].malformed_slots > 0 || sources[1].malformed_queue.size() > 0)
+               && waited < 2000) begin
+          @(posedge vif.core_clk);
+          waited++;
+        end
+        wait_cycles(120);
+      end
+      stop_and_drain(3000);
+      expect_counter(-1, ADDR_MALFORMED, "MALFORMED", 2 * BREAKS, 2 * BREAKS);
+      for (int s = 0; s < 2; s++) begin
+        expect_counter(s, STREAM_BROKEN, "BROKEN", BREAKS, BREAKS);
+        expect_counter(s, STREAM_RESTART, "RESTART", BREAKS + 1, BREAKS + 1);
+        expect_counter(s, STREAM_OVERFLOW, "OVERFLOW", 0, 0);
+        expect_counter(s, STREAM_CTRL_OVERFLOW, "CTRL_OVERFLOW", 0, 0);
+      end
+
+      // Stream 1 on 55 upstream slots of all data, so that its staging
+      // keeps a few words and a bank write nearly every cycle, and stream 0
+      // on one slot in every other group. When stream 1 has more words
+      // staged than stream 0 and both want one bank, stream 1 goes first,
+      // or it would wait for stream 0 to catch up and overflow.
+      for (int s = 0; s < 2; s++) begin
+        reg_write(stream_address(s, STREAM_BROKEN), 32'h0);
+        models[s].allow_break = 1'b0;
+      end
+      plan_clear();
+      plan_slots(0, 1, 63, 1);
+      for (int t = 6; t < 64; t += 8) begin
+        plan_slots(0, t, t, 0);
+      end
+      plan_slots(1, 1, 63, 0);
+      plan_slots(2, 1, 63, 1);
+      apply_plan();
+      arm_upstream();
+      reg_write(stream_address(0, STREAM_RATE), 32'(int'(8.0 * 1024.0)));
+      reg_write(stream_address(1, STREAM_RATE), 32'(int'(38.0 * 1024.0)));
+      for (int s = 0; s < 2; s++) begin
+        shape(s, 5, 5, 0, 100);
+        sources[s].start();
+      end
+      wait_cycles(3000);
+      stop_and_drain(3000);
+      for (int s = 0; s < 2; s++) begin
+        expect_counter(s, STREAM_OVERFLOW, "OVERFLOW", 0, 0);
+        expect_counter(s, STREAM_BROKEN, "BROKEN", 0, 0);
+        expect_counter(s, STREAM_CTRL_OVERFLOW, "CTRL_OVERFLOW", 0, 0);
+      end
     endtask
 
     task run();
@@ -3029,9 +3945,13 @@
         "control": run_control();
         "short_lines": run_short_lines();
         "test_mode": run_test_mode();
+        "read_only": run_read_only();
+        "lane_timing": run_lane_timing();
+        "pacing": run_pacing();
+        "dense_lines": run_dense_lines();
         default: fail($sformatf("no run named %s", test_name));
       endcase
-      finish_run();
+      report();
     endtask
   endclass
 
