// ============================================================================
// titania_acl_tb.sv
// Self-checking top-level testbench of titania_acl
// ============================================================================

`timescale 1ns/1ps

`include "titania_acl_bench_if.svh"
`include "titania_acl_env.svh"

module titania_acl_tb;

  logic        clk       = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in   = '0;
  logic [35:0] scan_out;
  real         period_ns = 1.111;

  titania_acl_bench_if bus (.clk(clk));

  // The class writes the interface through a handle, and Verilator does not
  // re-evaluate continuous logic behind such writes. The inputs are therefore
  // copied into variables of this module, a quarter period after each edge.
  // rst_n starts high, so that the bench's first reset is an edge, which the
  // synchronizer's asynchronous clear needs in simulation.
  logic         rst_n_pin         = 1'b1;
  logic         desc_valid_pin    = 1'b0;
  logic [129:0] desc_data_pin     = '0;
  logic         verdict_ready_pin = 1'b0;

  // The first copy comes before the first clock edge, so that the reset
  // asserted at time zero clears the synchronizer ahead of that edge.
  initial begin
    #(period_ns / 8.0);
    rst_n_pin = bus.rst_n;
  end

  always @(clk) begin
    #(period_ns / 4.0);
    rst_n_pin         = bus.rst_n;
    desc_valid_pin    = bus.desc_valid;
    desc_data_pin     = bus.desc_data;
    verdict_ready_pin = bus.verdict_ready;
  end

  titania_acl dut (
    .clk           (clk),
    .rst_n         (rst_n_pin),
    .desc_valid    (desc_valid_pin),
    .desc_ready    (bus.desc_ready),
    .desc_data     (desc_data_pin),
    .verdict_valid (bus.verdict_valid),
    .verdict_ready (verdict_ready_pin),
    .verdict_data  (bus.verdict_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------- assertion control
  // The design's assertions describe states after reset, while sign-off also
  // starts the design from random and all-ones states. They stay off until
  // the first reset has been released and has passed the reset synchronizer
  // and the partitions' reset registers.
  initial begin
    $assertoff;
    @(posedge rst_n_pin);
    repeat (4) @(posedge clk);
    $asserton;
  end

  // ------------------------------------------------------------- checker
  titania_acl_env env;

  always @(posedge clk) begin
    if (env != null) env.on_posedge();
  end

  always @(negedge clk) begin
    if (env != null) env.on_negedge();
  end

  // ------------------------------------------------------------------ run
  initial begin
    string test_name = "workload";
    int    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    env = new(bus, period_ns, test_name, seed);
    env.run();
  end

endmodule
