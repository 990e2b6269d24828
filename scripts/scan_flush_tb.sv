// ============================================================================
// scan_flush_tb.sv
// Scan shift flush through every chain of a netlist
// ============================================================================

// Compiled with SCAN_DUT (module name) and SCAN_CHAINS defined. Plusargs:
// +chains=FILE from scan_trace.tcl and +span=N, the longest chain expected.

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS     = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 16384;
  localparam int LEAD       = 8;
  localparam int BURST      = 128;
  localparam int MARGIN     = 16;

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left floating, so that a shift path that depends
  // on them shows up as X at scan_out.
  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                traced_length [CHAINS];
  int                traced_parity [CHAINS];

  // ------------------------------------------------------------ expectations
  task automatic read_chains(input string file_name);
    int file;
    int chain;
    int length;
    int parity;
    for (int i = 0; i < CHAINS; i++) begin
      traced_length[i] = -2;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", file_name);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d", chain, length, parity) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        traced_length[chain] = length;
        traced_parity[chain] = parity;
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (traced_length[i] == -2) begin
        $display("ERROR chain %0d missing from %s", i, file_name);
        $fatal(1);
      end
    end
  endtask

  // ------------------------------------------------------------ stimulus
  // A few zeros, one walking 1, a burst of a different xorshift stream on
  // every chain, and zeros until the burst has left the longest chain. The
  // flops start at X and need no fill, and the burst is kept short because
  // random data makes the whole netlist toggle. Distinct streams make a
  // chain crossed over to another scan_out fail.
  task automatic build_stimulus(input int cycles);
    logic [31:0] state [CHAINS];
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h2545_f491 ^ (32'h9e37_79b9 * (i + 1));
    end
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t == LEAD) begin
          sent[t][i] = 1'b1;
        end else if (t > LEAD && t <= LEAD + BURST) begin
          state[i] = state[i] ^ (state[i] << 13);
          state[i] = state[i] ^ (state[i] >> 17);
          state[i] = state[i] ^ (state[i] << 5);
          sent[t][i] = state[i][0];
        end else begin
          sent[t][i] = 1'b0;
        end
      end
    end
  endtask

  // ------------------------------------------------------------ checking
  // The closing zeros give the inversion parity at scan_out, and the
  // arrival of the walking 1 gives the number of flops on the chain. From
  // there every bit must be known and equal to scan_in that many cycles
  // earlier.
  function automatic bit check_chain(input int chain, input int cycles);
    logic  polarity;
    int    arrival;
    int    delay;
    int    mismatches;
    int    unknown;
    bit    good;
    string note;
    string length_text;
    string parity_text;

    polarity   = seen[cycles - 1][chain];
    arrival    = -1;
    delay      = -1;
    mismatches = 0;
    unknown    = 0;
    note       = "";

    if (polarity !== 1'b0 && polarity !== 1'b1) begin
      note = "scan_out unknown at the end";
    end else begin
      for (int t = 0; t < cycles && arrival < 0; t++) begin
        if (seen[t][chain] === !polarity) begin
          arrival = t;
        end
      end
      delay = arrival - LEAD;
      if (arrival < 0) begin
        note = "walking 1 never arrived";
      end else if (delay <= 0) begin
        note = "walking 1 arrived with no flop in the way";
      end else begin
        for (int t = delay; t < cycles; t++) begin
          if (seen[t][chain] !== 1'b0 && seen[t][chain] !== 1'b1) begin
            unknown++;
          end else if (seen[t][chain] !== (sent[t - delay][chain] ^ polarity)) begin
            mismatches++;
          end
        end
        if (unknown > 0) begin
          note = $sformatf("%0d unknown bits", unknown);
        end else if (mismatches > 0) begin
          note = $sformatf("%0d bits differ", mismatches);
        end else if (delay != traced_length[chain] || polarity != traced_parity[chain]) begin
          note = $sformatf("trace gives %0d flops, parity %0d", traced_length[chain], traced_parity[chain]);
        end
      end
    end

    good = (note == "");
    length_text = "-";
    parity_text = "x";
    if (delay > 0) begin
      length_text = $sformatf("%0d", delay);
    end
    if (polarity === 1'b0 || polarity === 1'b1) begin
      parity_text = $sformatf("%0d", polarity);
    end
    if (good) begin
      $display("chain %3d  length %5s  parity %1s  pass", chain, length_text, parity_text);
    end else begin
      $display("chain %3d  length %5s  parity %1s  FAIL %s", chain, length_text, parity_text, note);
    end
    return good;
  endfunction

  // ------------------------------------------------------------ shift
  initial begin
    string chain_file;
    int    span;
    int    cycles;
    int    failures;

    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("span=%d", span)) begin
      $display("ERROR +chains=FILE and +span=N are required");
      $fatal(1);
    end
    cycles = LEAD + 1 + BURST + span + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d shift cycles exceed %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    read_chains(chain_file);
    build_stimulus(cycles);

    // 100 MHz shift clock. Inputs change with the clock low, and scan_out is
    // sampled just ahead of the rising edge.
    for (int t = 0; t < cycles; t++) begin
      scan_in = sent[t];
      #4;
      seen[t] = scan_out;
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!check_chain(i, cycles)) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan flush: PASS (%0d chains, %0d shift cycles)", CHAINS, cycles);
    end else begin
      $display("scan flush: FAIL (%0d of %0d chains)", failures, CHAINS);
    end
    $finish;
  end

endmodule
