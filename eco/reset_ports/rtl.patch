diff --git a/rtl/titania_acl.sv b/rtl/titania_acl.sv
index 254f1b8..c60a861 100644
--- a/rtl/titania_acl.sv
+++ b/rtl/titania_acl.sv
@@ -23,6 +23,10 @@ module titania_acl
   // ------------------------------------------------------------------ signals
   logic                                    rst_sync_n;
   logic [PARTITIONS-1:0]                   partition_rst_n;
+  logic                                    ready_rst_n;
+  logic                                    valid_rst_n;
+  logic                                    registered_desc_ready;
+  logic                                    registered_verdict_valid;
 
   logic                                    head_valid;
   logic [DESC_BITS-1:0]                    head_data;
@@ -131,13 +135,37 @@ module titania_acl
     partition_rst_n <= {PARTITIONS{rst_sync_n}};
   end
 
+  // ------------------------------------------------------- handshake resets
+  // The registers behind desc_ready and verdict_valid clear on the next edge,
+  // so each port is also gated by a reset synchronizer of its own, which is
+  // placed beside its pin: the main synchronizer's output reaches the west
+  // and east ends too late for the ports' budgets. In shift the ports carry
+  // scan data, and scan_en keeps rst_n, a synchronous control there, off a
+  // path to them.
+  sync_reset u_ready_reset (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
+    .rst_sync_n (ready_rst_n)
+  );
+
+  sync_reset u_valid_reset (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
+    .rst_sync_n (valid_rst_n)
+  );
+
+  assign desc_ready    = registered_desc_ready & (ready_rst_n | scan_en);
+  assign verdict_valid = registered_verdict_valid & (valid_rst_n | scan_en);
+
   // ---------------------------------------------------------------- west end
   descriptor_input u_descriptor_input (
     .clk              (clk),
     .rst_n            (rst_sync_n),
     .scan_en          (scan_en),
     .desc_valid       (desc_valid),
-    .desc_ready       (desc_ready),
+    .desc_ready       (registered_desc_ready),
     .desc_data        (desc_data),
     .partitions_ready (partitions_ready),
     .hold_release     (hold_release),
@@ -330,7 +358,7 @@ module titania_acl
     .head_word     (retire_head_word),
     .advance       (retire_advance),
     .retire        (retire),
-    .verdict_valid (verdict_valid),
+    .verdict_valid (registered_verdict_valid),
     .verdict_ready (verdict_ready),
     .verdict_data  (verdict_data)
   );
