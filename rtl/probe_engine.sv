// ============================================================================
// probe_engine.sv
// Two-thread tuple probe over the rule banks
// ============================================================================

module probe_engine
  import acl_pkg::*;
#(
  localparam int CONTEXT_BITS = 3,
  localparam int RANK_BITS    = $clog2(TUPLE_SLOTS + 1)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // rank list
  input  logic [TUPLE_SLOTS-1:0][SLOT_BITS-1:0]   rank_slot,
  input  logic [TUPLE_SLOTS-1:0][TUPLE_BITS-1:0]  rank_tuple,
  input  logic [RANK_BITS-1:0]                    enabled_count,

  // next queued miss
  input  logic                                    miss_valid,
  input  logic [CONTEXT_BITS-1:0]                 miss_context,
  input  logic [KEY_BITS-1:0]                     miss_key,
  input  logic [7:0]                              miss_bucket,
  output logic                                    miss_take,

  // rule banks
  output logic                                    bank_read,
  output logic [7:0]                              bank_address,
  input  logic [BANKS-1:0][127:0]                 bank_data,

  // verdicts, a cycle after the decision
  output logic                                    finish_valid,
  output logic [CONTEXT_BITS-1:0]                 finish_context,
  output logic                                    finish_matched,
  output logic                                    finish_allow,
  output logic [CLASS_BITS-1:0]                   finish_class,
  output logic [SLOT_BITS-1:0]                    finish_slot,

  // counter events, a cycle after the decision
  output logic                                    count_start,
  output logic                                    count_early,

  output logic                                    busy
);

  localparam int THREADS = 2;

  // ------------------------------------------------------------ thread view
  logic [THREADS-1:0]                       thread_busy;
  logic [THREADS-1:0][CONTEXT_BITS-1:0]     thread_context;
  logic [THREADS-1:0][KEY_BITS-1:0]         thread_key;
  logic [THREADS-1:0][RANK_BITS-1:0]        thread_rank;
  logic [THREADS-1:0][7:0]                  thread_bucket;
  logic [THREADS-1:0]                       thread_best_valid;
  logic [THREADS-1:0]                       thread_best_stored;
  logic [THREADS-1:0][PRIORITY_BITS-1:0]    thread_best_priority;
  logic [THREADS-1:0]                       thread_best_allow;
  logic [THREADS-1:0][CLASS_BITS-1:0]       thread_best_class;
  logic [THREADS-1:0][SLOT_BITS-1:0]        thread_best_slot;

  // ------------------------------------------------------------------ phase
  // The thread named by phase reads the banks this cycle. The other one
  // compares the words it read in the previous cycle.
  logic phase_q;
  logic read_thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign read_thread  = phase_q;
  assign bank_read    = thread_busy[read_thread];
  assign bank_address = thread_bucket[read_thread];
  assign busy         = |thread_busy;

  // ------------------------------------------------------------ read cycle
  // Beside its bank read, the reading thread masks its key for the slot
  // being read and for the next ranked slot. The decision that follows then
  // needs no thread select, and the next bucket is hashed beside the match.
  logic [KEY_BITS-1:0]    read_key;
  logic [RANK_BITS-1:0]   read_rank;
  logic [RANK_BITS-1:0]   lookahead_rank;
  logic [SLOT_BITS-1:0]   current_slot;
  logic [TUPLE_BITS-1:0]  current_tuple;
  logic [SLOT_BITS-1:0]   lookahead_slot;
  logic [TUPLE_BITS-1:0]  lookahead_tuple;
  logic [KEY_BITS-1:0]    current_masked_key;
  logic [KEY_BITS-1:0]    lookahead_masked_key;
  logic                   lookahead_valid;

  assign read_key       = thread_key[read_thread];
  assign read_rank      = thread_rank[read_thread];
  assign lookahead_rank = read_rank + 1'b1;

  always_comb begin
    current_slot    = '0;
    current_tuple   = '0;
    lookahead_slot  = '0;
    lookahead_tuple = '0;
    for (int r = 0; r < TUPLE_SLOTS; r++) begin
      if (read_rank == RANK_BITS'(r)) begin
        current_slot  = rank_slot[r];
        current_tuple = rank_tuple[r];
      end
      if (lookahead_rank == RANK_BITS'(r)) begin
        lookahead_slot  = rank_slot[r];
        lookahead_tuple = rank_tuple[r];
      end
    end
  end

  assign current_masked_key   = read_key & tuple_mask(current_tuple);
  assign lookahead_masked_key = read_key & tuple_mask(lookahead_tuple);
  assign lookahead_valid      = lookahead_rank < enabled_count;

  // The best match so far is held against the next bound here, a cycle
  // ahead of the bucket compare.
  logic best_over_bound;

  assign best_over_bound = thread_best_valid[read_thread]
                         && (thread_best_priority[read_thread] > lookahead_tuple[PRIORITY_BITS-1:0]);

  // --------------------------------------------------------- compare stage
  logic                     compare_valid_q;
  logic                     next_live_q;
  logic [CONTEXT_BITS-1:0]  compare_context_q;
  logic [SLOT_BITS-1:0]     compare_slot_q;
  logic [KEY_BITS-1:0]      compare_masked_key_q;
  logic                     compare_best_valid_q;
  logic [PRIORITY_BITS-1:0] compare_best_priority_q;
  logic                     compare_best_allow_q;
  logic [CLASS_BITS-1:0]    compare_best_class_q;
  logic [SLOT_BITS-1:0]     compare_best_slot_q;
  logic                     compare_over_bound_q;
  logic [SLOT_BITS-1:0]     next_slot_q;
  logic [KEY_BITS-1:0]      next_masked_key_q;
  logic [PRIORITY_BITS-1:0] next_bound_q;
  logic [7:0]               next_bucket;
  logic                     compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      next_live_q     <= 1'b0;
    end else begin
      compare_valid_q <= bank_read;
      next_live_q     <= bank_read && lookahead_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (bank_read),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_context_q       <= thread_context[read_thread];
    compare_slot_q          <= current_slot;
    compare_masked_key_q    <= current_masked_key;
    compare_best_valid_q    <= thread_best_valid[read_thread];
    compare_best_priority_q <= thread_best_priority[read_thread];
    compare_best_allow_q    <= thread_best_allow[read_thread];
    compare_best_class_q    <= thread_best_class[read_thread];
    compare_best_slot_q     <= thread_best_slot[read_thread];
    compare_over_bound_q    <= best_over_bound;
    next_slot_q             <= lookahead_slot;
    next_masked_key_q       <= lookahead_masked_key;
    next_bound_q            <= lookahead_tuple[PRIORITY_BITS-1:0];
  end

  // the next bucket is hashed beside the bank read
  assign next_bucket = bucket_of(next_masked_key_q, next_slot_q);

  // --------------------------------------------------------- bucket match
  // Every entry is judged against the best match and the next bound beside
  // its key compare, so that only the key match is left in front of the
  // decision.
  (* keep *) logic [BANKS-1:0]          entry_match;
  logic [BANKS-1:0]                     entry_better;
  logic [BANKS-1:0]                     entry_over_bound;
  logic [BANKS-1:0][PRIORITY_BITS-1:0]  entry_priority;
  logic [BANKS-1:0]                     entry_allow;
  logic [BANKS-1:0][CLASS_BITS-1:0]     entry_class;
  logic                                 slot_below_best;

  assign slot_below_best = compare_slot_q < compare_best_slot_q;

  // The rule word's slot and key (119 bits) are compared as a tree of kept
  // nets: nibbles, blocks of four nibbles, then the entry. Synthesis would
  // otherwise build a chain, because it takes the memory data to arrive at
  // the clock edge.
  localparam int MATCH_BITS = SLOT_BITS + KEY_BITS;
  localparam int BLOCKS     = (MATCH_BITS + 15) / 16;

  logic [16*BLOCKS-1:0] match_reference;

  assign match_reference = {{(16*BLOCKS-MATCH_BITS){1'b0}}, compare_slot_q, compare_masked_key_q};

  for (genvar b = 0; b < BANKS; b++) begin : g_entry
    logic [16*BLOCKS-1:0]           match_word;
    (* keep *) logic [4*BLOCKS-1:0] nibble_equal;
    (* keep *) logic [BLOCKS-1:0]   block_equal;

    assign match_word = {{(16*BLOCKS-MATCH_BITS){1'b0}}, bank_data[b][RULE_SLOT_LO +: SLOT_BITS], bank_data[b][KEY_BITS-1:0]};

    for (genvar n = 0; n < 4 * BLOCKS; n++) begin : g_nibble
      assign nibble_equal[n] = match_word[4*n +: 4] == match_reference[4*n +: 4];
    end

    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
      assign block_equal[k] = &nibble_equal[4*k +: 4];
    end

    assign entry_match[b]    = &block_equal;
    assign entry_priority[b] = bank_data[b][RULE_PRIO_LO +: PRIORITY_BITS];
    assign entry_allow[b]    = bank_data[b][RULE_ALLOW];
    assign entry_class[b]    = bank_data[b][RULE_CLASS_LO +: CLASS_BITS];

    // equal priority: the lower slot wins
    assign entry_better[b] = !compare_best_valid_q
                           || (entry_priority[b] > compare_best_priority_q)
                           || ((entry_priority[b] == compare_best_priority_q) && slot_below_best);

    assign entry_over_bound[b] = entry_priority[b] > next_bound_q;
  end

  // A slot holds each masked key once and every entry of a bucket is read,
  // so at most one entry matches. The selects are therefore flat AND-OR
  // terms with no priority among the banks.
  logic                     candidate_better;
  logic                     candidate_over_bound;
  logic [PRIORITY_BITS-1:0] candidate_priority;
  logic                     candidate_allow;
  logic [CLASS_BITS-1:0]    candidate_class;

  always_comb begin
    candidate_priority = '0;
    candidate_allow    = 1'b0;
    candidate_class    = '0;
    for (int b = 0; b < BANKS; b++) begin
      candidate_priority = candidate_priority | ({PRIORITY_BITS{entry_match[b]}} & entry_priority[b]);
      candidate_allow    = candidate_allow    | (entry_match[b] & entry_allow[b]);
      candidate_class    = candidate_class    | ({CLASS_BITS{entry_match[b]}} & entry_class[b]);
    end
  end

  assign candidate_better     = |(entry_match & entry_better);
  assign candidate_over_bound = |(entry_match & entry_over_bound);

  // ------------------------------------------------------------ best match
  logic                     best_valid;
  logic [PRIORITY_BITS-1:0] best_priority;
  logic                     best_allow;
  logic [CLASS_BITS-1:0]    best_class;
  logic [SLOT_BITS-1:0]     best_slot;

  assign best_valid    = candidate_better | compare_best_valid_q;
  assign best_priority = candidate_better ? candidate_priority : compare_best_priority_q;
  assign best_allow    = candidate_better ? candidate_allow : compare_best_allow_q;
  assign best_class    = candidate_better ? candidate_class : compare_best_class_q;
  assign best_slot     = candidate_better ? compare_slot_q : compare_best_slot_q;

  // ------------------------------------------------------ continue or end
  // A candidate above the next bound always beats a best match that is not,
  // and a best match above it stays best. The exit is therefore the OR of
  // the two bound compares and needs no select on the candidate. The
  // decision is kept as one net, which few flops take.
  logic            exit_on_bound;
  (* keep *) logic probe_continue;
  logic            probe_end;
  logic            take;

  assign exit_on_bound  = compare_over_bound_q | candidate_over_bound;
  assign probe_continue = next_live_q && !exit_on_bound;
  assign probe_end      = compare_valid_q && !probe_continue;
  assign take           = miss_valid && !probe_continue;

  assign miss_take = take;

  // ---------------------------------------------------------------- verdict
  // A probe's verdict is given in the cycle after its decision, from the
  // best match that its thread has just stored. That thread is the one
  // reading in this cycle, and it keeps the match until its next decision.
  logic                    finish_valid_q;
  logic [CONTEXT_BITS-1:0] finish_context_q;
  logic                    finish_best_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid_q <= 1'b0;
    end else begin
      finish_valid_q <= probe_end;
    end
  end

  always_ff @(posedge clk) begin
    finish_context_q <= compare_context_q;
  end

  assign finish_best_valid = thread_best_stored[read_thread];

  assign finish_valid   = finish_valid_q;
  assign finish_context = finish_context_q;
  assign finish_matched = finish_best_valid;
  assign finish_allow   = finish_best_valid & thread_best_allow[read_thread];
  assign finish_class   = finish_best_valid ? thread_best_class[read_thread] : '0;
  assign finish_slot    = finish_best_valid ? thread_best_slot[read_thread] : '0;

  // --------------------------------------------------------- counter events
  logic count_start_q;
  logic count_early_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_start_q <= 1'b0;
      count_early_q <= 1'b0;
    end else begin
      count_start_q <= take;
      count_early_q <= probe_end && next_live_q;
    end
  end

  assign count_start = count_start_q;
  assign count_early = count_early_q;

  // ---------------------------------------------------------------- threads
  // A thread decides in the cycle after its read, when phase names the
  // other thread.
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                     deciding;
    logic                     load_start;
    logic                     start_clk;
    logic                     decide_clk;
    logic                     busy_q;
    logic                     going_on_q;
    logic [RANK_BITS-1:0]     rank_q;
    logic [7:0]               bucket_q;
    logic                     best_valid_q;
    logic [PRIORITY_BITS-1:0] best_priority_q;
    logic                     best_allow_q;
    logic [CLASS_BITS-1:0]    best_class_q;
    logic [SLOT_BITS-1:0]     best_slot_q;
    logic [CONTEXT_BITS-1:0]  context_q;
    logic [KEY_BITS-1:0]      key_q;

    assign deciding   = phase_q != 1'(t);
    assign load_start = deciding && take;

    // Thread state is clocked only in its decide cycle, so the decision
    // meets a single 2:1 select in front of each flop. Both candidate
    // buckets are ready by then. The best match is stored whatever the
    // decision, so that the verdict can be given from it in the next cycle,
    // and a new probe ignores it.
    clock_gate u_decide_gate (
      .clk         (clk),
      .enable      (deciding || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
      if (!rst_n) begin
        busy_q     <= 1'b0;
        going_on_q <= 1'b0;
      end else begin
        busy_q     <= miss_valid || probe_continue;
        going_on_q <= probe_continue;
      end
    end

    always_ff @(posedge decide_clk) begin
      rank_q          <= probe_continue ? rank_q + 1'b1 : '0;
      bucket_q        <= probe_continue ? next_bucket : miss_bucket;
      best_valid_q    <= best_valid;
      best_priority_q <= best_priority;
      best_allow_q    <= best_allow;
      best_class_q    <= best_class;
      best_slot_q     <= best_slot;
    end

    // probe start
    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (load_start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      context_q <= miss_context;
      key_q     <= miss_key;
    end

    assign thread_busy[t]          = busy_q;
    assign thread_context[t]       = context_q;
    assign thread_key[t]           = key_q;
    assign thread_rank[t]          = rank_q;
    assign thread_bucket[t]        = bucket_q;
    assign thread_best_valid[t]    = going_on_q && best_valid_q;
    assign thread_best_stored[t]   = best_valid_q;
    assign thread_best_priority[t] = best_priority_q;
    assign thread_best_allow[t]    = best_allow_q;
    assign thread_best_class[t]    = best_class_q;
    assign thread_best_slot[t]     = best_slot_q;
  end

  // ------------------------------------------------------------ assertions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!compare_valid_q || ((entry_match & (entry_match - 1'b1)) == '0))
        else $error("more than one rule of a slot matches in one bucket");
    end
  end

endmodule
