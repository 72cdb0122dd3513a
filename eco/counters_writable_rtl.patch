diff -ruN a/rtl/fs_config_agent.sv b/rtl/fs_config_agent.sv
--- a/rtl/fs_config_agent.sv
+++ b/rtl/fs_config_agent.sv
@@ -186,7 +186,8 @@
 
   // Read-only and unmapped addresses refuse a write
   assign refused = request_write ? !(is_global || is_hash_seed || is_field_select || is_context_index
-                                     || is_key_select || is_condition || is_transition || is_action)
+                                     || is_counter || is_key_select || is_condition || is_transition
+                                     || is_action)
                                  : !(is_global || is_info || is_hash_seed || is_field_select
                                      || is_context_index || is_counter || is_key_select || is_condition
                                      || is_context_data || is_transition || is_action);
@@ -508,11 +509,13 @@
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     fs_config_counter u_counter (
-      .clk       (clk),
-      .rst       (rst),
-      .scan_en   (scan_en),
-      .increment (count_event[i]),
-      .count     (counters[i])
+      .clk        (clk),
+      .rst        (rst),
+      .scan_en    (scan_en),
+      .increment  (count_event[i]),
+      .write      (write_go && is_counter && request_address[2:0] == 3'(i)),
+      .write_data (request_data),
+      .count      (counters[i])
     );
   end
 
diff -ruN a/rtl/fs_config_counter.sv b/rtl/fs_config_counter.sv
--- a/rtl/fs_config_counter.sv
+++ b/rtl/fs_config_counter.sv
@@ -1,11 +1,13 @@
 // ----------------------------------------------------------------------------
-// fs_config_counter.sv : clock-gated 32-bit event counter
+// fs_config_counter.sv : clock-gated writable 32-bit event counter
 // ----------------------------------------------------------------------------
 module fs_config_counter (
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
   input  logic        increment,
+  input  logic        write,
+  input  logic [31:0] write_data,
   output logic [31:0] count
 );
 
@@ -16,18 +18,24 @@
 
   fs_clock_gate u_gate (
     .clk         (clk),
-    .enable      (increment || rst),
+    .enable      (increment || write || rst),
     .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
 
   // The carry into the upper half comes from a flag registered one event
-  // ahead, so no 32-bit carry chain has to fit in a cycle.
+  // ahead, so no 32-bit carry chain has to fit in a cycle. A write sets the
+  // flag from the written lower half, and an event in the write's cycle is
+  // not counted.
   always_ff @(posedge gated_clk) begin
     if (rst) begin
       low <= '0;
       high <= '0;
       low_full <= 1'b0;
+    end else if (write) begin
+      low <= write_data[15:0];
+      high <= write_data[31:16];
+      low_full <= write_data[15:0] == 16'hFFFF;
     end else begin
       low <= low + 16'd1;
       low_full <= low == 16'hFFFE;
