diff --git a/rtl/rrt_bank.sv b/rtl/rrt_bank.sv
index 8e2f576..34433f7 100644
--- a/rtl/rrt_bank.sv
+++ b/rtl/rrt_bank.sv
@@ -337,8 +337,7 @@ module rrt_bank
   end
 
   // After a run the reported end is its bound and the count beyond its
-  // later count. The path of the packet that found the run is tied to 0
-  // until the report carries it.
+  // later count. Every report of one arrival carries that packet's path.
   assign hole_valid = w3_run;
   assign hole_lane  = sample_lane;
   assign hole_row   = writeback_row;
@@ -347,12 +346,7 @@ module rrt_bank
   assign hole_later = writeback_state.flow_context.count_beyond;
   assign hole_bound = writeback_state.flow_context.reported_end;
 
-  rrt_tie #(
-    .WIDTH (PATH_BITS),
-    .VALUE ('0)
-  ) u_path_tie (
-    .value (hole_path)
-  );
+  assign hole_path  = sample_path;
 
   assign inject_done        = writeback_inject;
   // Check bits completed with the share of the hole fields
diff --git a/rtl/rrt_hole_threshold.sv b/rtl/rrt_hole_threshold.sv
new file mode 100644
index 0000000..5a379e0
--- /dev/null
+++ b/rtl/rrt_hole_threshold.sv
@@ -0,0 +1,23 @@
+// ============================================================================
+// rrt_hole_threshold.sv    Hole threshold register
+// ============================================================================
+
+module rrt_hole_threshold
+  import rrt_pkg::*;
+(
+  input  logic       clock,
+  input  logic       reset,
+  input  logic       write,
+  input  logic [3:0] write_data,
+  output logic [3:0] threshold
+);
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      threshold <= 4'(HOLE_THRESHOLD_DEFAULT);
+    end else if (write) begin
+      threshold <= write_data;
+    end
+  end
+
+endmodule
diff --git a/rtl/rrt_registers.sv b/rtl/rrt_registers.sv
index 403e408..0f68a2c 100644
--- a/rtl/rrt_registers.sv
+++ b/rtl/rrt_registers.sv
@@ -186,24 +186,17 @@ module rrt_registers
   assign inject_armed = armed ? (BANKS'(1) << armed_bank) : '0;
   assign inject_mask  = {mask_high, mask_low};
 
-  // The hole threshold is held in tie cells, so that every bank keeps a
-  // general compare that a register can drive later.
-  rrt_tie #(
-    .WIDTH (4),
-    .VALUE (4'(HOLE_THRESHOLD_DEFAULT))
-  ) u_threshold_tie (
-    .value (hole_threshold)
+  // Hole threshold
+  rrt_hole_threshold u_threshold (
+    .clock,
+    .reset      (threshold_reset),
+    .write      (threshold_write),
+    .write_data (threshold_write_data),
+    .threshold  (hole_threshold)
   );
 
-  // HOLE_THRESHOLD reads 0 and refuses writes through tie cells, and its
-  // write strobe, data and reset are kept as named nets, so that a register
-  // added later by an ECO needs no change to the decode.
-  rrt_tie #(
-    .WIDTH (5),
-    .VALUE ('0)
-  ) u_threshold_access_tie (
-    .value ({threshold_writable, threshold_read})
-  );
+  assign threshold_read     = hole_threshold;
+  assign threshold_writable = 1'b1;
 
   assign threshold_write      = write_effect && (access_address == ADDRESS_HOLE_THRESHOLD);
   assign threshold_write_data = access_write_data[3:0];
