diff --git a/rtl/titania_acl.sv b/rtl/titania_acl.sv
index 254f1b8..c94e177 100644
--- a/rtl/titania_acl.sv
+++ b/rtl/titania_acl.sv
@@ -23,6 +23,8 @@ module titania_acl
   // ------------------------------------------------------------------ signals
   logic                                    rst_sync_n;
   logic [PARTITIONS-1:0]                   partition_rst_n;
+  logic                                    registered_desc_ready;
+  logic                                    registered_verdict_valid;
 
   logic                                    head_valid;
   logic [DESC_BITS-1:0]                    head_data;
@@ -131,13 +133,20 @@ module titania_acl
     partition_rst_n <= {PARTITIONS{rst_sync_n}};
   end
 
+  // The registers behind desc_ready and verdict_valid clear on the next edge,
+  // so the synchronized reset also gates the two ports and they fall as soon
+  // as rst_n does. In shift the ports carry scan data, and scan_en keeps
+  // rst_n, a synchronous control there, off a path to them.
+  assign desc_ready    = registered_desc_ready & (rst_sync_n | scan_en);
+  assign verdict_valid = registered_verdict_valid & (rst_sync_n | scan_en);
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
@@ -330,7 +339,7 @@ module titania_acl
     .head_word     (retire_head_word),
     .advance       (retire_advance),
     .retire        (retire),
-    .verdict_valid (verdict_valid),
+    .verdict_valid (registered_verdict_valid),
     .verdict_ready (verdict_ready),
     .verdict_data  (verdict_data)
   );
