diff -ruN a/model/mstb_model_pkg.sv b/model/mstb_model_pkg.sv
--- a/model/mstb_model_pkg.sv
+++ b/model/mstb_model_pkg.sv
@@ -42,6 +42,27 @@
     return length;
   endfunction
 
+  // elastic buffer peak record
+  localparam int EB_ENTRIES = 16;
+  localparam int EB_ALIGN_BOUND = 14;
+
+  // One field of EB_PEAK after a core cycle with this fill. A clear loads the
+  // fill of its own cycle.
+  function automatic logic [4:0] eb_peak_next(logic [4:0] peak, logic [4:0] fill, bit clear);
+    if (clear || fill > peak) begin
+      return fill;
+    end
+    return peak;
+  endfunction
+
+  function automatic logic [31:0] eb_peak_word(logic [3:0][4:0] peaks);
+    return {3'd0, peaks[3], 3'd0, peaks[2], 3'd0, peaks[1], 3'd0, peaks[0]};
+  endfunction
+
+  function automatic logic [4:0] eb_peak_field(logic [31:0] word, int lane);
+    return word[8*lane +: 5];
+  endfunction
+
   // Data bytes of a line of data_slots slots, against MIN_LINE_BYTES
   function automatic int line_bytes(int data_slots);
     return 4 * data_slots;
diff -ruN a/rtl/mstb.sv b/rtl/mstb.sv
--- a/rtl/mstb.sv
+++ b/rtl/mstb.sv
@@ -167,6 +167,7 @@
   logic         align_lost;
   logic [3:0]   lane_valid_sync;
   logic [3:0]   lane_in_reset;
+  logic [3:0][4:0] lane_fill;
   logic         frame_error;
   logic         plain_valid;
   logic [127:0] plain_data;
@@ -196,7 +197,8 @@
     .aligned            (aligned),
     .align_lost         (align_lost),
     .lane_valid         (lane_valid_sync),
-    .lane_in_reset      (lane_in_reset)
+    .lane_in_reset      (lane_in_reset),
+    .lane_fill          (lane_fill)
   );
 
   mstb_descrambler u_descrambler (
@@ -310,6 +312,7 @@
     .aligned         (aligned),
     .lane_valid      (lane_valid_sync),
     .lane_in_reset   (lane_in_reset),
+    .lane_fill       (lane_fill),
     .stream_broken   (stream_broken),
     .stream_level    (stream_level),
     .ctrl_count      (ctrl_count),
diff -ruN a/rtl/mstb_deskew.sv b/rtl/mstb_deskew.sv
--- a/rtl/mstb_deskew.sv
+++ b/rtl/mstb_deskew.sv
@@ -28,7 +28,8 @@
   output logic             aligned,
   output logic             align_lost,
   output logic [3:0]       lane_valid,
-  output logic [3:0]       lane_in_reset
+  output logic [3:0]       lane_in_reset,
+  output logic [3:0][4:0]  lane_fill
 );
 
   localparam logic [7:0] SR = 8'h1C;
@@ -207,6 +208,9 @@
 
     assign depth_error[lane] = depth_error_q;
 
+    // fill for the peak register, 0 while the lane is not usable
+    assign lane_fill[lane] = live_q ? depth : 5'd0;
+
     // word registers
     logic        word_valid_q;
     logic [35:0] word_q;
diff -ruN a/rtl/mstb_registers.sv b/rtl/mstb_registers.sv
--- a/rtl/mstb_registers.sv
+++ b/rtl/mstb_registers.sv
@@ -42,6 +42,7 @@
   input  logic                     aligned,
   input  logic [3:0]               lane_valid,
   input  logic [3:0]               lane_in_reset,
+  input  logic [3:0][4:0]          lane_fill,
   input  logic [STREAMS-1:0]       stream_broken,
   input  logic [STREAMS-1:0][9:0]  stream_level,
   input  logic [STREAMS-1:0][5:0]  ctrl_count,
@@ -127,6 +128,7 @@
   logic                     write_strobe;
   logic                     ctrl_write;
   logic                     change_write;
+  logic                     peak_write;
   logic [STREAMS-1:0]       stream_ctrl_write;
   logic [STREAMS-1:0]       rate_write;
   logic [STREAMS-1:0]       pace_write;
@@ -136,6 +138,7 @@
   assign write_strobe = request_q && write_q;
   assign ctrl_write = write_strobe && global_hit && (global_word == 6'd2);
   assign change_write = write_strobe && global_hit && (global_word == 6'd3);
+  assign peak_write = write_strobe && global_hit && (global_word == 6'd5);
 
   for (genvar k = 0; k < 3; k++) begin : gen_global_clear
     assign counter_clear[k] = write_strobe && global_hit && (global_word == 6'(8 + k));
@@ -191,6 +194,28 @@
   assign up_arm = up_arm_q;
   assign port_commit = port_commit_q;
 
+  // elastic buffer peaks
+  // A clear loads the fill of its own cycle, as a counter clear loads that
+  // cycle's events, so a peak in the cycle of the clear is kept.
+  logic [3:0][4:0] peak_value;
+
+  for (genvar lane = 0; lane < 4; lane++) begin : gen_peak
+    logic [4:0] peak_q;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        peak_q <= '0;
+      end else if (peak_write || (lane_fill[lane] > peak_q)) begin
+        peak_q <= lane_fill[lane];
+      end
+    end
+
+    assign peak_value[lane] = peak_q;
+
+    // a clear takes the fill of its own cycle
+    assert property (@(posedge clk) disable iff (!rst_n) peak_write |=> (peak_q == $past(lane_fill[lane])));
+  end
+
   // stream parameters
   logic [STREAMS-1:0][12:0] slice_width;
   logic [STREAMS-1:0][9:0]  bits_per_pixel;
@@ -550,6 +575,7 @@
       6'd2: global_value = {30'd0, port_enable_q};
       6'd3: global_value = {29'd0, port_commit_q, up_arm_q};
       6'd4: global_value = {10'd0, broken_bits, 4'd0, lane_in_reset, lane_valid, 3'd0, aligned};
+      6'd5: global_value = {3'd0, peak_value[3], 3'd0, peak_value[2], 3'd0, peak_value[1], 3'd0, peak_value[0]};
       6'd8: global_value = {16'd0, counter_value[0]};
       6'd9: global_value = {16'd0, counter_value[1]};
       6'd10: global_value = {16'd0, counter_value[2]};
diff -ruN a/tb/mstb_tb_pkg.sv b/tb/mstb_tb_pkg.sv
--- a/tb/mstb_tb_pkg.sv
+++ b/tb/mstb_tb_pkg.sv
@@ -616,12 +616,17 @@
     localparam real DOWN_SPREAD = 0.005;
     localparam logic [31:0] ID_VALUE = 32'h4D535442;
 
+    // Aligned lanes keep no alignment wait, so their fill stays within the
+    // depth budget less its 7 words of wait.
+    localparam int EB_STEADY_BOUND = EB_ALIGN_BOUND - 7;
+
     // register map
     localparam logic [11:0] ADDR_ID = 12'h000;
     localparam logic [11:0] ADDR_PARAMS = 12'h004;
     localparam logic [11:0] ADDR_CTRL = 12'h008;
     localparam logic [11:0] ADDR_CHANGE = 12'h00C;
     localparam logic [11:0] ADDR_STATUS = 12'h010;
+    localparam logic [11:0] ADDR_EB_PEAK = 12'h014;
     localparam logic [11:0] ADDR_ALIGN_LOSS = 12'h020;
     localparam logic [11:0] ADDR_MALFORMED = 12'h024;
     localparam logic [11:0] ADDR_ACT_SEEN = 12'h028;
@@ -674,6 +679,7 @@
     int apb_count;
     bit apb_dropped;
     real core_stretch;
+    logic [31:0] peaks_seen;
     real lane_stretch[4];
 
     function new(virtual mstb_tb_if vif, string test_name, real core_period);
@@ -715,6 +721,7 @@
       apb_count = 0;
       apb_dropped = 1'b0;
       core_stretch = 1.0;
+      peaks_seen = '0;
     endfunction
 
     task wait_lane_edge(int lane);
@@ -907,6 +914,38 @@
       end
     endtask
 
+    // EB_PEAK
+
+    // No field may fall below the last value read since a clear or a core
+    // reset, nor rise above high.
+    function void take_peaks(string name, logic [31:0] value, int high);
+      $display("  %s %08h", name, value);
+      for (int lane = 0; lane < 4; lane++) begin
+        int field;
+        int low;
+        field = int'(eb_peak_field(value, lane));
+        low = int'(eb_peak_field(peaks_seen, lane));
+        if (field < low || field > high) begin
+          fail($sformatf("%s: EB_PEAK %08h, lane %0d reads %0d, expected %0d to %0d", name, value,
+                         lane, field, low, high));
+        end
+      end
+      if ((value & ~eb_peak_word({4{5'h1F}})) !== '0) begin
+        fail($sformatf("%s: EB_PEAK %08h has bits set outside its fields", name, value));
+      end
+      peaks_seen = value;
+    endfunction
+
+    task read_peaks(input string name, input int high, output logic [31:0] value);
+      reg_read(ADDR_EB_PEAK, value);
+      take_peaks(name, value, high);
+    endtask
+
+    task clear_peaks(input logic [31:0] data);
+      reg_write(ADDR_EB_PEAK, data);
+      peaks_seen = '0;
+    endtask
+
     // waits
 
     task wait_cycles(input int cycles);
@@ -927,6 +966,29 @@
       poll(ADDR_STATUS, 32'h1, 32'h1, 200, "alignment");
     endtask
 
+    // number of the next SR that no lane has sent yet
+    function int next_sr();
+      int count;
+      count = 0;
+      for (int lane = 0; lane < 4; lane++) begin
+        if (link.sr_symbols[lane].size() > count) begin
+          count = link.sr_symbols[lane].size();
+        end
+      end
+      return count + 1;
+    endfunction
+
+    // Returns 3 ns after the lane clock edge that sends the word with the
+    // lane's SR of that number. The driver has taken valid for that word by
+    // then, so a change of lane_valid_next applies from the next word on.
+    task wait_sr_word(input int lane, input int number, output realtime sent);
+      while (link.sr_symbols[lane].size() < number) begin
+        wait_lane_edge(lane);
+        sent = $realtime;
+        #3.0;
+      end
+    endtask
+
     // configuration
 
     task power_on();
@@ -1202,6 +1264,7 @@
         models[s].clear();
       end
       link.forget_table();
+      peaks_seen = '0;
     endtask
 
     task check_clean_counters(input bit check_underflow);
@@ -1462,6 +1525,16 @@
       end
       $display("FIGURE skew_level_reads %0d", level_reads);
       $display("FIGURE skew_min_level_words %0d", level_min[0]);
+
+      // Every lane carried traffic, so every peak since power-on is at
+      // least one word, and alignment with this skew stays within its budget.
+      read_peaks("EB_PEAK after the skew run", EB_ALIGN_BOUND, value);
+      for (int n = 0; n < 4; n++) begin
+        $display("FIGURE skew_eb_peak_lane%0d %0d", n, eb_peak_field(value, n));
+        if (eb_peak_field(value, n) == 5'd0) begin
+          fail($sformatf("lane %0d carried traffic but reads 0 in EB_PEAK", n));
+        end
+      end
       counter_figure(-1, ADDR_ALIGN_LOSS, "skew_align_loss", 0);
       for (int s = 0; s < used_streams; s++) begin
         counter_figure(s, STREAM_OVERFLOW, $sformatf("skew_stream%0d_overflow", s), 0);
@@ -1472,11 +1545,14 @@
 
     // presetn and core_rst_n alone, mid-traffic, after odd and even
     // transfer counts, at several core_clk phases, with an access in the
-    // first cycle after each.
+    // first cycle after each. After the last core reset, SR reaches every
+    // lane in the hunt while one lane's valid is low.
     task run_resets();
       logic [31:0] value;
       logic [31:0] scratch;
       int act_count;
+      int sr_number;
+      realtime sr_edge[4];
       bit slverr;
       real offsets[4];
       real widths[4];
@@ -1571,6 +1647,24 @@
         wait_cycles(100);
       end
 
+      // EB_PEAK through presetn, read in the first cycle after it
+      read_peaks("EB_PEAK before presetn", EB_ALIGN_BOUND, value);
+      @(posedge vif.pclk);
+      #3.0;
+      vif.presetn = 1'b0;
+      repeat (4) begin
+        @(posedge vif.pclk);
+      end
+      #1.0;
+      vif.presetn = 1'b1;
+      apb_count = 0;
+      apb_access(1'b0, ADDR_EB_PEAK, '0, value, slverr, 1'b1);
+      if (slverr) begin
+        fail("first read of EB_PEAK after presetn answered slverr");
+      end
+      take_peaks("first read after presetn", value, EB_ALIGN_BOUND);
+      wait_cycles(100);
+
       // core_rst_n at several phases, the last one a pulse of a few ns
       offsets[0] = -0.2;
       offsets[1] = 0.3;
@@ -1628,6 +1722,7 @@
         reg_expect(TABLE_UPSTREAM + 12'h4, 32'h0, "upstream entry 1 after core reset");
         reg_expect(stream_address(0, STREAM_RATE), 32'h0, "RATE after core reset");
         reg_expect(ADDR_ALIGN_LOSS, 32'h0, "ALIGN_LOSS after core reset");
+        read_peaks("EB_PEAK after core reset", EB_ALIGN_BOUND, value);
         wait_cycles(30);
         for (int p = 0; p < 2; p++) begin
           if (vif.port_valid[p] !== 1'b0) begin
@@ -1636,7 +1731,87 @@
         end
       end
 
-      // traffic again after the short pulse
+      // core_rst_n with every lane idle, after which EB_PEAK reads 0 from the
+      // first access on
+      read_peaks("EB_PEAK before the idle core reset", EB_ALIGN_BOUND, value);
+      if (value == '0) begin
+        fail("EB_PEAK reads 0 before the idle core reset, so its clear cannot be seen");
+      end
+      for (int n = 0; n < 4; n++) begin
+        vif.lane_valid_next[n] = 1'b0;
+      end
+      wait_cycles(20);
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
+      repeat (4) begin
+        @(posedge vif.pclk);
+      end
+      #1.0;
+      vif.core_rst_n = 1'b1;
+      apb_access(1'b0, ADDR_EB_PEAK, '0, value, slverr, 1'b1);
+      take_peaks("first read after core reset with the lanes idle", value, 0);
+      read_identity();
+      read_peaks("EB_PEAK after core reset with the lanes idle", 0, value);
+
+      // SR in the hunt with a lane fault
+      // The lanes are lined up, so the core finds all four SR words in one
+      // cycle. Lane 1's valid falls right behind its SR word and reaches the
+      // core through two stages against the write pointer's three, so the
+      // fault is already seen when the SR is found. That SR must not align,
+      // and a fault while hunting is not counted.
+      line_up_lanes();
+      for (int n = 0; n < 4; n++) begin
+        vif.lane_valid_next[n] = 1'b1;
+      end
+      sr_number = next_sr();
+      fork
+        wait_sr_word(0, sr_number, sr_edge[0]);
+        wait_sr_word(1, sr_number, sr_edge[1]);
+        wait_sr_word(2, sr_number, sr_edge[2]);
+        wait_sr_word(3, sr_number, sr_edge[3]);
+      join
+      vif.lane_valid_next[1] = 1'b0;
+      for (int n = 1; n < 4; n++) begin
+        if (sr_edge[n] - sr_edge[0] > 0.05 || sr_edge[0] - sr_edge[n] > 0.05) begin
+          fail($sformatf("lane %0d sends its SR word %0.3f ns after lane 0 once lined up", n,
+                         sr_edge[n] - sr_edge[0]));
+        end
+      end
+
+      // Eight words without valid keep the fault up for several core cycles
+      // after the SR is found, so an alignment on that SR would be lost and
+      // counted.
+      repeat (8) begin
+        wait_lane_edge(1);
+      end
+      vif.lane_valid_next[1] = 1'b1;
+      reg_read(ADDR_STATUS, value);
+      if (value[0] !== 1'b0) begin
+        fail($sformatf("STATUS %08h after an SR that came with lane 1's valid low", value));
+      end
+
+      // the next SR aligns
+      wait_sr_word(1, next_sr(), sr_edge[1]);
+      wait_cycles(20);
+      reg_read(ADDR_STATUS, value);
+      if (value[0] !== 1'b1) begin
+        fail($sformatf("STATUS %08h after the first SR since lane 1's valid returned", value));
+      end
+      reg_read(ADDR_ALIGN_LOSS, value);
+      if (value !== '0) begin
+        fail($sformatf("ALIGN_LOSS %0d after SR in the hunt with lane 1's valid low, expected 0",
+                       value));
+      end
+
+      // traffic again
       wait_aligned();
       for (int s = 0; s < used_streams; s++) begin
         set_dsc(s, 200 + 40 * s, 128);
@@ -1656,6 +1831,56 @@
       end
     endtask
 
+    // Each lane clock runs up to 5% slow until its SR word leaves together
+    // with the latest lane's, so that from then on the core sees the four
+    // SR words in one cycle.
+    task line_up_lanes();
+      realtime period;
+      realtime sent[4];
+      realtime latest;
+      int number;
+
+      // lane period, with the down-spread of the moment
+      wait_lane_edge(0);
+      period = $realtime;
+      wait_lane_edge(0);
+      period = $realtime - period;
+      #3.0;
+
+      number = next_sr();
+      fork
+        wait_sr_word(0, number, sent[0]);
+        wait_sr_word(1, number, sent[1]);
+        wait_sr_word(2, number, sent[2]);
+        wait_sr_word(3, number, sent[3]);
+      join
+      latest = sent[0];
+      for (int lane = 1; lane < 4; lane++) begin
+        if (sent[lane] > latest) begin
+          latest = sent[lane];
+        end
+      end
+      fork
+        slow_lane(0, latest - sent[0], period);
+        slow_lane(1, latest - sent[1], period);
+        slow_lane(2, latest - sent[2], period);
+        slow_lane(3, latest - sent[3], period);
+      join
+    endtask
+
+    task slow_lane(input int lane, input real delay, input real period);
+      int cycles;
+      cycles = int'($ceil(delay / (0.05 * period)));
+      if (cycles > 0) begin
+        wait_lane_edge(lane);
+        lane_stretch[lane] = 1.0 + delay / (cycles * period);
+        repeat (cycles) begin
+          wait_lane_edge(lane);
+        end
+        lane_stretch[lane] = 1.0;
+      end
+    endtask
+
     // Wait until every stream shows a line from first on.
     task wait_new_lines(input int first[MAX_STREAMS], input int limit);
       int waited;
@@ -1678,11 +1903,15 @@
 
     // Each lane reset alone at several phases and widths, lane valid low, a
     // slow core clock that overflows the elastic buffers, each lane's clock
-    // running fast until its buffer alone overflows, and a lane slipping one
-    // symbol either way at an SR. Each costs alignment once, and every stream
-    // restarts at its next LS and is exact from there.
+    // running fast until its buffer alone overflows, a lane slipping one
+    // symbol either way at an SR, and a lane clock stalling until the other
+    // three buffers are full. Each costs alignment once, and every stream
+    // restarts at its next LS and is exact from there. EB_PEAK is read after
+    // every round and must hold its fields until a clear.
     task run_lane_resets();
       logic [31:0] value;
+      bit slverr;
+      int sr_period;
       int losses;
       int first[MAX_STREAMS];
       int first_mtp;
@@ -1715,7 +1944,8 @@
       widths[4] = 5.0 * LANE_PERIOD;
       widths[5] = 200.0 * LANE_PERIOD;
       losses = 0;
-      for (int round = 0; round < 12; round++) begin
+      read_peaks("EB_PEAK before the lane resets", EB_ALIGN_BOUND, value);
+      for (int round = 0; round < 13; round++) begin
         int lane;
         lane = round % 4;
         while (!sources[0].in_line()) begin
@@ -1744,22 +1974,53 @@
             #(widths[round]);
           end
           vif.rx_rst_n[lane] = 1'b1;
+
+          // EB_PEAK in the first pclk cycle after the release
+          @(posedge vif.pclk);
+          #1.0;
+          apb_access(1'b0, ADDR_EB_PEAK, '0, value, slverr, 1'b1);
+          if (slverr) begin
+            fail($sformatf("first read of EB_PEAK after lane %0d reset answered slverr", lane));
+          end
+          take_peaks($sformatf("first read after lane %0d reset", lane), value, EB_ALIGN_BOUND);
         end else if (round == 4) begin
           vif.lane_valid_next[lane] = 1'b0;
           #(widths[round]);
           vif.lane_valid_next[lane] = 1'b1;
         end else if (round == 5) begin
           // The core clock slows below the lane rate, so the elastic buffers
-          // overflow, which costs alignment once.
+          // overflow, which costs alignment once. SRs are held back until the
+          // buffers have drained at full speed (16 words take about 90 core
+          // cycles), because an SR that arrives with the buffers still full
+          // realigns the lanes and they overflow again.
+          sr_period = link.sr_period;
+          link.sr_period = 1 << 30;
           core_stretch = 1.5;
           #(widths[round]);
           core_stretch = 1.0;
+          wait_cycles(120);
+          link.sr_period = sr_period;
         end else if (round < 10) begin
+          clear_peaks({4{8'(17 * round)}});
+          read_peaks("EB_PEAK after a clear", EB_STEADY_BOUND, value);
           overrun_lane(lane);
-        end else begin
+        end else if (round < 12) begin
           // Lane 2 has its SR at symbol 1 and lane 3 at symbol 3, so both
           // slips keep the SR in its word and only move it within the word.
           slip_lane(lane, (round == 10) ? 1 : -1);
+        end else begin
+          clear_peaks(32'h0);
+          read_peaks("EB_PEAK after a clear", EB_STEADY_BOUND, value);
+          stall_lane(lane);
+
+          // full buffers, read after their fill has fallen
+          read_peaks($sformatf("EB_PEAK after lane %0d stalled", lane), EB_ENTRIES, value);
+          for (int n = 0; n < 4; n++) begin
+            if (n != lane && eb_peak_field(value, n) != EB_ENTRIES) begin
+              fail($sformatf("lane %0d reads %0d in EB_PEAK after its buffer filled, expected %0d", n,
+                             eb_peak_field(value, n), EB_ENTRIES));
+            end
+          end
         end
         release_mtp = link.mtp;
         losses++;
@@ -1776,8 +2037,11 @@
           end
         end
         expect_counter(-1, ADDR_ALIGN_LOSS, "ALIGN_LOSS", losses, losses);
+        read_peaks($sformatf("EB_PEAK after round %0d", round), EB_ENTRIES, value);
         wait_cycles(100);
       end
+      clear_peaks(32'h0000_0010);
+      read_peaks("EB_PEAK after the last clear", EB_STEADY_BOUND, value);
       stop_and_drain(3000);
       expect_counter(-1, ADDR_MALFORMED, "MALFORMED", 0, 0);
       for (int s = 0; s < used_streams; s++) begin
@@ -1824,6 +2088,35 @@
       link.sr_period = sr_period;
     endtask
 
+    // One lane's clock runs 40 times slow until the lane lags its neighbour
+    // by twenty words, then 5% fast until the lag is gone. The core reads the
+    // lanes only together, so the other three buffers fill to 16 words and
+    // overflow. SRs are held back meanwhile, as in overrun_lane.
+    task stall_lane(input int lane);
+      int neighbour;
+      int start;
+      int sr_period;
+      neighbour = (lane + 1) % 4;
+      start = link.words_taken[neighbour] - link.words_taken[lane];
+      sr_period = link.sr_period;
+      link.sr_period = 1 << 30;
+
+      // lag builds up
+      lane_stretch[lane] = 40.0;
+      while (link.words_taken[neighbour] - link.words_taken[lane] < start + 20) begin
+        @(posedge vif.core_clk);
+      end
+
+      // lag drains
+      lane_stretch[lane] = 0.95;
+      while (link.words_taken[neighbour] - link.words_taken[lane] > start) begin
+        @(posedge vif.core_clk);
+      end
+
+      lane_stretch[lane] = 1.0;
+      link.sr_period = sr_period;
+    endtask
+
     // The lane gains or loses symbols just ahead of the next SR, and the
     // run goes on once that SR has reached the core.
     task slip_lane(input int lane, input int symbols);
@@ -2005,7 +2298,7 @@
       reg_write(TABLE_PORT1 + 12'h07C, 32'h0);
 
       // unmapped addresses read 0 with slverr
-      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h0FC, 12'h12C, 12'h13C, 12'h700, 12'h7FC,
+      unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h0FC, 12'h12C, 12'h13C, 12'h700, 12'h7FC,
                    12'hB00, 12'hC04, 12'hFFC};
       unmapped.push_back(stream_address(cfg.streams, STREAM_CTRL));
       unmapped.push_back(stream_address(cfg.streams, STREAM_CHUNK));
@@ -2052,6 +2345,10 @@
       wait_mtps(3);
       reg_expect(ADDR_ACT_SEEN, 32'h3, "ACT_SEEN after three ACT headers");
 
+      // PEAK: a write of any data clears it, and steady lanes refill it only a little
+      clear_peaks(32'hFFFF_FFFF);
+      read_peaks("EB_PEAK after a clearing write", EB_STEADY_BOUND, value);
+
       // Clearing while ACT arrives every MTP: the value read back can only
       // count ACT headers after the clear, at most one per MTP of the wait.
       link.act_every_mtp = 1'b1;
