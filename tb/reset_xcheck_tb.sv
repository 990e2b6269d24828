// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS    = 1.111;
  localparam int  RESET_CYCLES = 4;

  logic         clk           = 1'b0;
  logic         rst_n         = 1'bx;
  logic         desc_valid    = 1'b0;
  logic [129:0] desc_data     = '0;
  logic         verdict_ready = 1'b1;
  logic         desc_ready;
  logic         verdict_valid;
  logic [31:0]  verdict_data;
  logic [35:0]  scan_out;

  titania_acl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ------------------------------------------------------------------ checks
  int cycles   = 0;
  int unknowns = 0;
  int failures = 0;
  int checked  = 0;
  int window   = 600;

  task automatic unknown(input string name, input logic [127:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("UNKNOWN cycle %0d after release: %s = %h", cycles, name, value);
    end
  endtask

  task automatic fail(input string text);
    failures++;
    $display("FAIL cycle %0d after release: %s", cycles, text);
  endtask

  // Outputs are sampled three quarters into the cycle and inputs change a
  // quarter after the rising edge, so a transfer takes place at the next edge
  // when both valid and ready were high at the sample.
  task automatic sample();
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    checked++;
    if ($isunknown(desc_ready))    unknown("desc_ready", desc_ready);
    if ($isunknown(verdict_valid)) unknown("verdict_valid", verdict_valid);

    // scan_out is driven low in the RTL, so it must be known as well.
    if ($isunknown(scan_out))      unknown("scan_out", scan_out);

    if (verdict_valid === 1'b1 && $isunknown(verdict_data)) begin
      unknown("verdict_data", verdict_data);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    cycles++;
  endtask

  // --------------------------------------------------------------------- run
  localparam logic [13:0]  TAG = 14'h1a5;
  localparam logic [113:0] KEY = {32'h0a00_0001, 32'h0a00_0102, 16'd40000, 16'd443, 8'd6, 10'd17};

  logic accepted = 1'b0;
  logic returned = 1'b0;
  int   accepted_at;

  initial begin
    void'($value$plusargs("window=%d", window));

    // Every register powers up unknown. Reset is asserted before the first
    // rising edge and held low across exactly RESET_CYCLES rising edges.
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;

    // The descriptor is offered in the first cycle after release and held
    // until desc_ready rises at the end of memory initialization.
    desc_valid = 1'b1;
    desc_data  = {1'b0, 1'b0, TAG, KEY};

    // Initialization, one lookup and its verdict
    while (!returned || cycles < window) begin
      sample();
      if (!accepted && desc_ready === 1'b1 && desc_valid) begin
        accepted    = 1'b1;
        accepted_at = cycles;
      end
      if (verdict_valid === 1'b1 && verdict_ready) begin
        if (!accepted) begin
          fail($sformatf("verdict %h without a descriptor", verdict_data));
        end else if (returned) begin
          fail($sformatf("second verdict %h", verdict_data));
        end else begin
          returned = 1'b1;
          $display("verdict %h at cycle %0d, %0d cycles after acceptance", verdict_data, cycles,
                   cycles - accepted_at);
          // No slot is enabled after reset, so the lookup misses and is denied.
          if (verdict_data !== {2'd0, TAG, 16'h0000}) begin
            fail($sformatf("verdict %h, expected %h", verdict_data, {2'd0, TAG, 16'h0000}));
          end
        end
      end
      step();
      if (accepted && desc_valid) begin
        desc_valid = 1'b0;
        desc_data  = '0;
      end
      if (!accepted && cycles > 2000) begin
        fail("desc_ready did not rise within 2000 cycles");
        break;
      end
      if (accepted && !returned && cycles - accepted_at > 100) begin
        fail("no verdict within 100 cycles of acceptance");
        break;
      end
    end

    $display("checked %0d cycles after release, %0d unknown values, %0d failures", checked, unknowns,
             failures);
    if (unknowns == 0 && failures == 0) begin
      $display("RESET XCHECK PASS");
      $finish;
    end
    $display("RESET XCHECK FAIL");
    $fatal(1);
  end

endmodule
