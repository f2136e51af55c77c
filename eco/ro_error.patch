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
 
