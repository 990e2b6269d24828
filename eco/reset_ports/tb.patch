diff --git a/tb/titania_acl_bench_if.svh b/tb/titania_acl_bench_if.svh
index a55d5e1..fd0bddd 100644
--- a/tb/titania_acl_bench_if.svh
+++ b/tb/titania_acl_bench_if.svh
@@ -1,6 +1,6 @@
 // ============================================================================
 // titania_acl_bench_if.svh
-// Stream ports of titania_acl as seen by the testbench
+// Ports of titania_acl and clock stop for the testbench
 // ============================================================================
 
 interface titania_acl_bench_if (input logic clk);
@@ -12,5 +12,7 @@ interface titania_acl_bench_if (input logic clk);
   logic         verdict_valid;
   logic         verdict_ready;
   logic [31:0]  verdict_data;
+  logic         test_mode;
+  logic         clock_stop;
 
 endinterface
diff --git a/tb/titania_acl_env.svh b/tb/titania_acl_env.svh
index 6d02cce..4cacaef 100644
--- a/tb/titania_acl_env.svh
+++ b/tb/titania_acl_env.svh
@@ -85,6 +85,8 @@ class titania_acl_env;
     bus.rst_n         = 1'b0;
     bus.desc_valid    = 1'b0;
     bus.verdict_ready = 1'b0;
+    bus.test_mode     = 1'b0;
+    bus.clock_stop    = 1'b0;
   endfunction
 
   // ============================================================ own hashes
@@ -811,24 +813,29 @@ class titania_acl_env;
   bit     held_valid;
   logic [31:0] held_data;
   longint idle_verdict_cycles;
+  int     lost_tag = -1;
 
-  function void on_posedge();
+  // Reset is judged from the copy of rst_n that the design sees, because
+  // bus.rst_n can change up to half a period ahead of it.
+  function void on_posedge(logic rst_n_pin);
     cycle++;
     if (cycle > cycle_limit) begin
       fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
       finish_run();
     end
 
-    if (!bus.rst_n) begin
+    if (!rst_n_pin) begin
       reset_edges++;
       if (reset_edges == 1) begin
         clear_model();
       end
-      // The synchronizer asserts its output at once, so the top's registers
-      // are reset by the first edge and the outputs are judged from the next.
-      if (reset_edges >= 2) begin
-        if (bus.desc_ready !== 1'b0) fail("desc_ready high during reset");
-        if (bus.verdict_valid !== 1'b0) fail("verdict_valid high during reset");
+
+      // both ports low at every edge
+      if (bus.desc_ready !== 1'b0) begin
+        fail($sformatf("desc_ready high at edge %0d of reset, desc_valid %b", reset_edges, bus.desc_valid));
+      end
+      if (bus.verdict_valid !== 1'b0) begin
+        fail($sformatf("verdict_valid high at edge %0d of reset, verdict_ready %b", reset_edges, bus.verdict_ready));
       end
       initializing = 1'b1;
       init_edges   = 0;
@@ -878,6 +885,9 @@ class titania_acl_env;
         if (bus.verdict_valid && bus.verdict_ready) $display("trace %0d: verdict %h", cycle, bus.verdict_data);
       end
       if (bus.verdict_valid && bus.verdict_ready) begin
+        if (lost_tag >= 0 && bus.verdict_data[29:16] == 14'(lost_tag)) begin
+          fail($sformatf("verdict %h for the descriptor offered across a reset", bus.verdict_data));
+        end
         retire(bus.verdict_data);
         idle_verdict_cycles = 0;
       end else if (pending_count() > 0 && bus.verdict_ready) begin
@@ -1046,10 +1056,12 @@ class titania_acl_env;
   endtask
 
   // payload, when given, is the exact verdict payload, hit bit included
-  task lookup(bit [113:0] key, bit must_hit = 1'b0, int payload = -1);
+  task lookup(bit [113:0] key, bit must_hit = 1'b0, int payload = -1, int tag = -1);
+    bit [129:0] beat = {1'($urandom), 1'b0, 14'($urandom), key};
+    if (tag >= 0) beat[127:114] = 14'(tag);
     offer_must_hit = must_hit;
     offer_payload  = payload;
-    offer({1'($urandom), 1'b0, 14'($urandom), key});
+    offer(beat);
   endtask
 
   function bit [129:0] config_beat(bit last, bit [113:0] body);
diff --git a/tb/titania_acl_tb.sv b/tb/titania_acl_tb.sv
index 0f7b643..d259646 100644
--- a/tb/titania_acl_tb.sv
+++ b/tb/titania_acl_tb.sv
@@ -12,7 +12,6 @@ module titania_acl_tb;
 
   logic        clk       = 1'b0;
   logic        scan_en   = 1'b0;
-  logic        test_mode = 1'b0;
   logic [35:0] scan_in   = '0;
   logic [35:0] scan_out;
   real         period_ns = 1.111;
@@ -21,13 +20,14 @@ module titania_acl_tb;
 
   // The class writes the interface through a handle, and Verilator does not
   // re-evaluate continuous logic behind such writes. The inputs are therefore
-  // copied into variables of this module, a quarter period after each edge.
-  // rst_n starts high, so that the bench's first reset is an edge, which the
-  // synchronizer's asynchronous clear needs in simulation.
+  // copied into variables of this module by the clock process, a quarter
+  // period after each edge. rst_n starts high, so that the bench's first reset
+  // is an edge, which the synchronizer's asynchronous clear needs in simulation.
   logic         rst_n_pin         = 1'b1;
   logic         desc_valid_pin    = 1'b0;
   logic [129:0] desc_data_pin     = '0;
   logic         verdict_ready_pin = 1'b0;
+  logic         test_mode_pin     = 1'b0;
 
   // The first copy comes before the first clock edge, so that the reset
   // asserted at time zero clears the synchronizer ahead of that edge.
@@ -36,14 +36,6 @@ module titania_acl_tb;
     rst_n_pin = bus.rst_n;
   end
 
-  always @(clk) begin
-    #(period_ns / 4.0);
-    rst_n_pin         = bus.rst_n;
-    desc_valid_pin    = bus.desc_valid;
-    desc_data_pin     = bus.desc_data;
-    verdict_ready_pin = bus.verdict_ready;
-  end
-
   titania_acl dut (
     .clk           (clk),
     .rst_n         (rst_n_pin),
@@ -54,16 +46,29 @@ module titania_acl_tb;
     .verdict_ready (verdict_ready_pin),
     .verdict_data  (bus.verdict_data),
     .scan_en       (scan_en),
-    .test_mode     (test_mode),
+    .test_mode     (test_mode_pin),
     .scan_in       (scan_in),
     .scan_out      (scan_out)
   );
 
   // ---------------------------------------------------------------- clock
-
+  // The clock stays low while the class sets clock_stop. The inputs are still
+  // copied every half period, so that rst_n and the descriptor stream reach
+  // the design while the clock is stopped.
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
-    forever #(period_ns / 2.0) clk = ~clk;
+    #(period_ns / 2.0);
+    forever begin
+      if (clk || !bus.clock_stop) clk = ~clk;
+      #(period_ns / 4.0);
+
+      rst_n_pin         = bus.rst_n;
+      desc_valid_pin    = bus.desc_valid;
+      desc_data_pin     = bus.desc_data;
+      verdict_ready_pin = bus.verdict_ready;
+      test_mode_pin     = bus.test_mode;
+      #(period_ns / 4.0);
+    end
   end
 
   // ---------------------------------------------------- assertion control
@@ -82,7 +87,7 @@ module titania_acl_tb;
   titania_acl_env env;
 
   always @(posedge clk) begin
-    if (env != null) env.on_posedge();
+    if (env != null) env.on_posedge(rst_n_pin);
   end
 
   always @(negedge clk) begin
diff --git a/tb/titania_acl_tests.svh b/tb/titania_acl_tests.svh
index 1017afa..47b9b7f 100644
--- a/tb/titania_acl_tests.svh
+++ b/tb/titania_acl_tests.svh
@@ -1185,6 +1185,65 @@
     counter_read(p, CNT_SLOT_BASE + 4);
   endtask
 
+  // A hit waits at the verdict port, and rst_n falls between two edges just
+  // after a lookup is offered and verdict_ready rises. With stop_clock, the
+  // clock is stopped low from before the offer until after rst_n falls.
+  task reset_across_transfer(bit stop_clock);
+    bit [113:0] key = random_key();
+
+    // hit held at the port
+    ready_mode = READY_HIGH;
+    lookup(key);
+    wait_idle(SETTLE_CYCLES);
+    ready_mode        = READY_MANUAL;
+    bus.verdict_ready = 1'b0;
+    lookup(key);
+    idle_cycles(HIT_LATENCY + 2);
+    if (bus.verdict_valid !== 1'b1 || bus.desc_ready !== 1'b1) begin
+      fail("reset: no verdict held beside a ready descriptor port");
+    end
+
+    // offer and reset between edges
+    lost_tag = $urandom_range(16383);
+    if (stop_clock) begin
+      // Writes are kept an eighth of a period off the half-period grid, clear
+      // of the restart and of the input copies.
+      bus.clock_stop = 1'b1;
+      #(period_ns * 1.125);
+    end else begin
+      @(posedge bus.clk);
+    end
+    bus.desc_data     = {1'b0, 1'b0, 14'(lost_tag), key};
+    bus.desc_valid    = 1'b1;
+    bus.verdict_ready = 1'b1;
+    if (stop_clock) begin
+      #(period_ns);
+      bus.rst_n = 1'b0;
+      #(period_ns);
+      bus.clock_stop = 1'b0;
+    end else begin
+      @(negedge bus.clk);
+      bus.rst_n = 1'b0;
+    end
+
+    // The offer is kept through the minimum reset and withdrawn at release,
+    // as by a sender that is reset with the block.
+    repeat (4) @(posedge bus.clk);
+    @(negedge bus.clk);
+    bus.rst_n      = 1'b1;
+    bus.desc_valid = 1'b0;
+    ready_mode     = READY_HIGH;
+    wait_ready_after_reset();
+
+    // Traffic resumes with an empty cache. Its lookups take other tags than
+    // the offer, whose tag must not appear in any verdict.
+    lookup(key, 1'b0, -1, lost_tag ^ 1);
+    wait_idle(SETTLE_CYCLES);
+    lookup(key, 1'b1, -1, lost_tag ^ 2);
+    wait_idle(SETTLE_CYCLES);
+    lost_tag = -1;
+  endtask
+
   task test_reset();
     bit [113:0] flows [8];
     bit [113:0] key;
@@ -1201,6 +1260,17 @@
     if (last_init_cycles < INIT_MIN) fail("reset: initialization too short");
     wait_idle();
 
+    // across a transfer
+    reset_across_transfer(1'b0);
+
+    // with the clock stopped
+    reset_across_transfer(1'b1);
+
+    // test mode, synchronizer bypassed
+    bus.test_mode = 1'b1;
+    reset_across_transfer(1'b0);
+    bus.test_mode = 1'b0;
+
     // in mid-traffic, at a random phase, with verdict_ready toggled
     reset_setup(flows);
     wait_idle(SETTLE_CYCLES);
