// ============================================================================
// titania_acl_env.svh
// Reference model, stimulus and checks of the testbench
// ============================================================================

import acl_pkg::*;

class titania_acl_env;

  // ============================================================ constants

  localparam int SLOTS          = TUPLE_SLOTS;
  localparam int COUNTER_COUNT  = 8 + TUPLE_SLOTS;
  localparam int HISTORY        = 4096;
  localparam int INIT_MIN       = 256;
  localparam int INIT_MAX       = 320;
  localparam int SETTLE_CYCLES  = 24;
  localparam int MAX_ERRORS     = 20;
  localparam int HIT_LATENCY    = 8;
  localparam int PROBE_LATENCY  = 41;

  localparam int CNT_LOOKUPS    = 0;
  localparam int CNT_HITS       = 1;
  localparam int CNT_MISSES     = 2;
  localparam int CNT_FILLS      = 3;
  localparam int CNT_PROBES     = 4;
  localparam int CNT_EARLY      = 5;
  localparam int CNT_UNMATCHED  = 6;
  localparam int CNT_RESERVED   = 7;
  localparam int CNT_SLOT_BASE  = 8;

  // probe accounting of a lookup that misses
  localparam int MODE_PROBE     = 0;
  localparam int MODE_MERGED    = 1;
  localparam int MODE_UNKNOWN   = 2;

  localparam int PKT_IDLE       = 0;
  localparam int PKT_SECOND     = 1;
  localparam int PKT_DISCARD    = 2;

  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_BURSTY   = 3;
  localparam int READY_MANUAL   = 4;

  // =========================================================== run state

  virtual titania_acl_bench_if bus;
  real         period_ns;
  string       test_name;
  int          seed;
  longint      cycle;
  int          errors;
  longint      cycle_limit = 60000;
  longint      trace_from  = -1;
  longint      trace_to    = -1;

  function void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL [cycle %0d, %s] %s", cycle, test_name, message);
    end
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  // ========================================================== construction

  function new(virtual titania_acl_bench_if bus, real period_ns, string test_name, int seed);
    this.bus          = bus;
    this.period_ns    = period_ns;
    this.test_name    = test_name;
    this.seed         = seed;
    bus.rst_n         = 1'b0;
    bus.desc_valid    = 1'b0;
    bus.verdict_ready = 1'b0;
  endfunction

  // ============================================================ own hashes
  // Written from the interface specification, and compared with acl_pkg at
  // start so that an error in the shared package is not mirrored here.

  function bit [15:0] rotl16(bit [15:0] value, int amount);
    amount = amount % 16;
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (16 - amount));
  endfunction

  function bit [15:0] chunk(bit [113:0] key, int index);
    if (index < 7) begin
      return key[16 * index +: 16];
    end
    return {14'b0, key[113:112]};
  endfunction

  function bit [15:0] hash_of(bit [113:0] key);
    bit [15:0] folded = '0;
    for (int i = 0; i < 8; i++) begin
      folded ^= rotl16(chunk(key, i), i);
    end
    return folded;
  endfunction

  function bit [2:0] partition_for(bit [113:0] key);
    bit [15:0] folded = hash_of(key);
    return folded[2:0] ^ folded[5:3] ^ folded[8:6] ^ folded[11:9] ^ folded[14:12] ^ {2'b00, folded[15]};
  endfunction

  function bit [7:0] set_of(bit [113:0] key);
    bit [15:0] folded = hash_of(key);
    return folded[10:3];
  endfunction

  // cache set and partition together
  function bit [10:0] place_of(bit [113:0] key);
    return {set_of(key), partition_for(key)};
  endfunction

  bit [10:0] place_rows [114];
  bit        place_rows_known;

  // The cache set and the partition are both linear in the key, so the free
  // key bits are chosen by elimination to give the selected place bits.
  function bit [113:0] steer(bit [113:0] key, bit [10:0] select, bit [10:0] value,
                             bit [113:0] free = 114'hffff);
    bit [10:0]  basis [11];
    bit [113:0] choice [11];
    bit [10:0]  row;
    bit [113:0] flips;
    bit [10:0]  needed;
    if (!place_rows_known) begin
      foreach (place_rows[i]) place_rows[i] = place_of(114'(1) << i);
      place_rows_known = 1'b1;
    end
    for (int b = 0; b < 11; b++) begin
      basis[b]  = '0;
      choice[b] = '0;
    end
    for (int i = 0; i < 114; i++) begin
      if (!free[i]) continue;
      row   = place_rows[i] & select;
      flips = 114'(1) << i;
      for (int b = 10; b >= 0; b--) begin
        if (row[b]) begin
          if (basis[b] == '0) begin
            basis[b]  = row;
            choice[b] = flips;
            break;
          end
          row   ^= basis[b];
          flips ^= choice[b];
        end
      end
    end
    needed = (place_of(key) ^ value) & select;
    flips  = '0;
    for (int b = 10; b >= 0; b--) begin
      if (needed[b]) begin
        if (basis[b] == '0) begin
          fail($sformatf("no free key bit reaches place bit %0d", b));
          return key;
        end
        needed ^= basis[b];
        flips  ^= choice[b];
      end
    end
    if (((place_of(key ^ flips) ^ value) & select) != '0) begin
      fail($sformatf("steered key %h misses place %h under mask %h", key ^ flips, value, select));
    end
    return key ^ flips;
  endfunction

  function bit [7:0] bucket_for(bit [113:0] masked, int slot);
    bit [15:0] folded = '0;
    bit [4:0]  slot_bits = slot[4:0];
    for (int i = 0; i < 8; i++) begin
      folded ^= rotl16(chunk(masked, i), 2 * i + 1);
    end
    return folded[7:0] ^ folded[15:8] ^ {slot_bits, 3'b000};
  endfunction

  function bit [113:0] pattern_mask(bit [5:0] source_length, bit [5:0] destination_length, bit [3:0] exact);
    bit [31:0] source_mask;
    bit [31:0] destination_mask;
    for (int i = 0; i < 32; i++) begin
      source_mask[31 - i]      = (i < source_length);
      destination_mask[31 - i] = (i < destination_length);
    end
    return {source_mask, destination_mask, {16{exact[3]}}, {16{exact[2]}}, {8{exact[1]}}, {10{exact[0]}}};
  endfunction

  // ======================================================= reference model

  // tuple table
  bit        slot_enable             [SLOTS];
  bit [5:0]  slot_source_length      [SLOTS];
  bit [5:0]  slot_destination_length [SLOTS];
  bit [3:0]  slot_exact              [SLOTS];
  bit [5:0]  slot_bound              [SLOTS];
  int        slot_rules              [SLOTS];

  // rule banks, one replica
  bit         rule_used     [256][4];
  bit [4:0]   rule_slot     [256][4];
  bit [5:0]   rule_priority [256][4];
  bit [1:0]   rule_class    [256][4];
  bit         rule_allow    [256][4];
  bit [113:0] rule_key      [256][4];

  // every successful change starts a new epoch
  int unsigned epoch;
  int unsigned changes;

  // per-key history for the hit rule and probe accounting
  int unsigned key_epoch    [bit [113:0]];
  int unsigned key_pending  [bit [113:0]];
  longint      key_retired  [bit [113:0]];
  longint      key_leader   [bit [113:0]];
  int unsigned key_resident [bit [113:0]];
  int          key_visits   [bit [113:0]];

  // lookups accepted and not yet retired, by partition
  int          partition_pending [8];

  // distinct flows of each partition and cache set in this epoch
  int          set_flows    [bit [10:0]];
  int unsigned set_epoch;

  // counters as ranges, updated as verdicts retire
  longint      count_min [8][COUNTER_COUNT];
  longint      count_max [8][COUNTER_COUNT];
  bit [15:0]   hold_model [8];

  function bit [113:0] slot_mask(int slot);
    return pattern_mask(slot_source_length[slot], slot_destination_length[slot], slot_exact[slot]);
  endfunction

  function bit find_rule(bit [113:0] masked, int slot, output int bucket, output int way);
    bucket = bucket_for(masked, slot);
    way = -1;
    for (int w = 0; w < 4; w++) begin
      if (rule_used[bucket][w] && rule_slot[bucket][w] == slot[4:0] && rule_key[bucket][w] == masked) begin
        way = w;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function int bucket_fill(int bucket);
    int used = 0;
    for (int w = 0; w < 4; w++) begin
      used += int'(rule_used[bucket][w]);
    end
    return used;
  endfunction

  typedef struct {
    bit       allow;
    bit       matched;
    bit [1:0] rule_class;
    bit [4:0] slot;
    bit       early;
    int       visited;
    int       enabled;
  } verdict_t;

  function verdict_t classify(bit [113:0] key);
    verdict_t result;
    int       best = -1;
    int       probe_best = -1;
    int       order [$];
    int       bucket;
    int       way;

    result = '{default: 0};

    // winner over every enabled slot
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_enable[s] && find_rule(key & slot_mask(s), s, bucket, way)) begin
        if (int'(rule_priority[bucket][way]) > best) begin
          best              = rule_priority[bucket][way];
          result.matched    = 1'b1;
          result.allow      = rule_allow[bucket][way];
          result.rule_class = rule_class[bucket][way];
          result.slot       = s[4:0];
        end
      end
    end

    // visit order: bound descending, slot ascending
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_enable[s]) begin
        int position = order.size();
        for (int i = 0; i < order.size(); i++) begin
          if (slot_bound[s] > slot_bound[order[i]]) begin
            position = i;
            break;
          end
        end
        order.insert(position, s);
      end
    end
    result.enabled = order.size();

    // probe with early exit
    for (int i = 0; i < order.size(); i++) begin
      result.visited++;
      if (find_rule(key & slot_mask(order[i]), order[i], bucket, way)) begin
        if (int'(rule_priority[bucket][way]) > probe_best) begin
          probe_best = rule_priority[bucket][way];
        end
      end
      if (i + 1 < order.size() && probe_best >= 0 && probe_best > int'(slot_bound[order[i + 1]])) begin
        result.early = 1'b1;
        break;
      end
    end
    if (probe_best != best) begin
      fail($sformatf("reference model: early exit lost priority %0d (kept %0d)", best, probe_best));
    end
    return result;
  endfunction

  function bit [15:0] verdict_payload(verdict_t result);
    return {result.allow, 1'b0, result.matched, result.rule_class, result.slot, 6'b0};
  endfunction

  // configuration operations, applied in stream order

  function int apply_insert(bit [113:0] first, bit [113:0] second);
    int        slot     = first[109:105];
    bit [5:0]  rank = first[104:99];
    bit [113:0] masked;
    int        bucket;
    int        way;
    if (slot >= SLOTS)                 return STATUS_BAD_SLOT;
    if (!slot_enable[slot])            return STATUS_DISABLED;
    if (rank > slot_bound[slot])   return STATUS_PRIORITY;
    masked = second & slot_mask(slot);
    if (find_rule(masked, slot, bucket, way)) return STATUS_DUPLICATE;
    if (bucket_fill(bucket) == 4)      return STATUS_FULL;
    for (int w = 0; w < 4; w++) begin
      if (!rule_used[bucket][w]) begin
        rule_used[bucket][w]     = 1'b1;
        rule_slot[bucket][w]     = slot[4:0];
        rule_priority[bucket][w] = rank;
        rule_class[bucket][w]    = first[98:97];
        rule_allow[bucket][w]    = first[96];
        rule_key[bucket][w]      = masked;
        break;
      end
    end
    slot_rules[slot]++;
    return STATUS_DONE;
  endfunction

  function int apply_delete(bit [113:0] first, bit [113:0] second);
    int slot = first[109:105];
    int bucket;
    int way;
    if (slot >= SLOTS)      return STATUS_BAD_SLOT;
    if (!slot_enable[slot]) return STATUS_DISABLED;
    if (!find_rule(second & slot_mask(slot), slot, bucket, way)) return STATUS_NOT_FOUND;
    rule_used[bucket][way] = 1'b0;
    slot_rules[slot]--;
    return STATUS_DONE;
  endfunction

  function int apply_tuple(bit [113:0] body);
    int       slot               = body[109:105];
    bit       enable             = body[104];
    bit [5:0] source_length      = body[103:98];
    bit [5:0] destination_length = body[97:92];
    bit [3:0] exact              = body[91:88];
    bit [5:0] bound              = body[87:82];
    if (slot >= SLOTS) return STATUS_BAD_SLOT;
    if (source_length > 32 || destination_length > 32) return STATUS_PREFIX;
    if (slot_rules[slot] > 0) begin
      if (!enable || source_length != slot_source_length[slot]
          || destination_length != slot_destination_length[slot]
          || exact != slot_exact[slot] || bound < slot_bound[slot]) begin
        return STATUS_IN_USE;
      end
    end
    slot_enable[slot]             = enable;
    slot_source_length[slot]      = source_length;
    slot_destination_length[slot] = destination_length;
    slot_exact[slot]              = exact;
    slot_bound[slot]              = bound;
    return STATUS_DONE;
  endfunction

  // ====================================================== expected stream

  typedef struct {
    bit         is_lookup;
    bit         resolved;
    bit [13:0]  tag;
    int         status;
    int         expect_status;
    bit [15:0]  payload;
    bit         hit_allowed;
    bit         hit_required;
    int         expect_payload;
    int         expect_data;
    bit [2:0]   partition;
    int         mode;
    verdict_t   result;
    bit [113:0] key;
    bit         is_read;
    bit [2:0]   read_partition;
    int         read_counter;
    bit         read_half;
    longint     accept_cycle;
  } entry_t;

  entry_t      entries [HISTORY];
  int unsigned head_seq;
  int unsigned tail_seq;

  // packet assembly
  int          packet_state;
  int unsigned packet_seq;
  bit [113:0]  packet_first;

  // expectations of the test for the beat on offer
  bit          offer_must_hit;
  int          offer_status  = -1;
  int          offer_payload = -1;
  int          offer_data    = -1;

  // observations
  int unsigned accept_total;
  int unsigned retire_total;
  longint      last_accept_cycle;
  int          last_latency;
  bit          status_seen [16];
  int          hit_verdicts;
  int          max_pending;
  longint      retired [$];
  int          last_init_cycles;

  function int pending_count();
    return int'(tail_seq - head_seq);
  endfunction

  function void clear_model();
    for (int s = 0; s < SLOTS; s++) begin
      slot_enable[s]             = 1'b0;
      slot_source_length[s]      = '0;
      slot_destination_length[s] = '0;
      slot_exact[s]              = '0;
      slot_bound[s]              = '0;
      slot_rules[s]              = 0;
    end
    for (int b = 0; b < 256; b++) begin
      for (int w = 0; w < 4; w++) begin
        rule_used[b][w] = 1'b0;
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < COUNTER_COUNT; c++) begin
        count_min[p][c] = 0;
        count_max[p][c] = 0;
      end
      hold_model[p] = '0;
    end
    key_epoch.delete();
    key_pending.delete();
    key_retired.delete();
    key_leader.delete();
    key_visits.delete();
    key_resident.delete();
    for (int p = 0; p < 8; p++) begin
      partition_pending[p] = 0;
    end
    filler_present = 1'b0;
    epoch++;
    head_seq     = tail_seq;
    packet_state = PKT_IDLE;
  endfunction

  function int unsigned new_entry(bit [13:0] tag);
    int unsigned seq = tail_seq;
    entry_t      entry;
    entry               = '{default: 0};
    entry.tag           = tag;
    entry.status        = -1;
    entry.expect_status  = offer_status;
    entry.expect_payload = offer_payload;
    entry.expect_data    = offer_data;
    entry.accept_cycle   = cycle;
    entries[seq % HISTORY] = entry;
    tail_seq++;
    return seq;
  endfunction

  function void resolve_packet(int unsigned seq, int status);
    entries[seq % HISTORY].resolved = 1'b1;
    entries[seq % HISTORY].status   = status;
    if (entries[seq % HISTORY].expect_status >= 0 && entries[seq % HISTORY].expect_status != status) begin
      fail($sformatf("reference model gives status %0d where the test expects %0d",
                     status, entries[seq % HISTORY].expect_status));
    end
    if (status == STATUS_DONE && !entries[seq % HISTORY].is_read) begin
      epoch++;
      changes++;
    end
  endfunction

  function void accept_lookup(bit [129:0] beat);
    bit [113:0]  key = beat[113:0];
    int unsigned seq;
    int          mode;
    bit          recent;
    bit [10:0]   place;
    entry_t      entry;

    // a lookup between beats ends the packet
    if (packet_state == PKT_SECOND) begin
      resolve_packet(packet_seq, STATUS_INTERRUPTED);
      packet_state = PKT_DISCARD;
    end

    seq = new_entry(beat[127:114]);
    entry              = entries[seq % HISTORY];
    entry.is_lookup    = 1'b1;
    entry.resolved     = 1'b1;
    entry.key          = key;
    entry.partition    = partition_for(key);
    entry.result       = classify(key);
    entry.payload      = verdict_payload(entry.result);
    if (entry.expect_payload >= 0 && (16'(entry.expect_payload) & 16'hbfff) != entry.payload) begin
      fail($sformatf("reference model gives payload %h where the test expects %h",
                     entry.payload, 16'(entry.expect_payload)));
    end

    if (set_epoch != epoch) begin
      set_flows.delete();
      set_epoch = epoch;
    end
    place  = place_of(key);
    recent = key_epoch.exists(key) && key_epoch[key] == epoch;
    if (!recent) begin
      set_flows[place] = set_flows.exists(place) ? set_flows[place] + 1 : 1;
    end
    entry.hit_required = offer_must_hit;
    if (offer_must_hit && set_flows[place] > 4) begin
      fail($sformatf("test requires a hit of key %h in a set with %0d flows", key, set_flows[place]));
    end

    // The first lookup of a key after a change probes. A later one joins it
    // when it arrives while the first must still be probing, since a probe
    // takes at least two cycles for each slot visited, and when nothing but
    // this flow waits in the partition to delay its cache read. Otherwise a
    // miss may probe again or not.
    entry.hit_allowed = recent;
    if (!recent) begin
      mode              = MODE_PROBE;
      key_leader[key]   = cycle;
      key_visits[key]   = entry.result.visited;
    end else if (cycle - key_leader[key] < longint'(key_visits[key])
                 && partition_pending[entry.partition] == key_pending[key]
                 && key_pending[key] < QUEUE_DEPTH) begin
      mode = MODE_MERGED;
    end else if (key_pending[key] > 0 || cycle - key_retired[key] < SETTLE_CYCLES) begin
      mode = MODE_UNKNOWN;
    end else begin
      mode = MODE_PROBE;
    end
    entry.mode = mode;
    entries[seq % HISTORY] = entry;

    if (!key_pending.exists(key)) begin
      key_pending[key] = 0;
      key_retired[key] = 0;
    end
    key_pending[key]++;
    key_epoch[key] = epoch;
    partition_pending[entry.partition]++;
  endfunction

  function void accept_config(bit [129:0] beat);
    bit          last = beat[129];
    bit [113:0]  body = beat[113:0];
    int unsigned seq;
    case (packet_state)
      PKT_IDLE: begin
        seq = new_entry(beat[127:114]);
        case (body[113:110])
          OP_INSERT, OP_DELETE: begin
            if (last) begin
              resolve_packet(seq, STATUS_LENGTH);
            end else begin
              packet_seq   = seq;
              packet_first = body;
              packet_state = PKT_SECOND;
            end
          end
          OP_TUPLE: begin
            resolve_packet(seq, last ? apply_tuple(body) : STATUS_LENGTH);
            packet_state = last ? PKT_IDLE : PKT_DISCARD;
          end
          OP_COUNTER: begin
            if (!last) begin
              resolve_packet(seq, STATUS_LENGTH);
              packet_state = PKT_DISCARD;
            end else if (int'(body[106:102]) >= COUNTER_COUNT) begin
              resolve_packet(seq, STATUS_BAD_COUNTER);
            end else begin
              entries[seq % HISTORY].is_read        = 1'b1;
              entries[seq % HISTORY].read_partition = body[109:107];
              entries[seq % HISTORY].read_counter   = body[106:102];
              entries[seq % HISTORY].read_half      = body[101];
              resolve_packet(seq, STATUS_DONE);
            end
          end
          default: begin
            resolve_packet(seq, STATUS_UNKNOWN_OP);
            packet_state = last ? PKT_IDLE : PKT_DISCARD;
          end
        endcase
      end
      PKT_SECOND: begin
        if (!last) begin
          resolve_packet(packet_seq, STATUS_LENGTH);
          packet_state = PKT_DISCARD;
        end else begin
          resolve_packet(packet_seq, packet_first[113:110] == OP_INSERT ?
                                     apply_insert(packet_first, body) : apply_delete(packet_first, body));
          packet_state = PKT_IDLE;
        end
      end
      default: begin
        if (last) begin
          packet_state = PKT_IDLE;
        end
      end
    endcase
  endfunction

  // ======================================================= retirement check

  function void count_lookup(entry_t entry, bit hit);
    int       p = entry.partition;
    verdict_t r = entry.result;
    int       steps [COUNTER_COUNT];
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      steps[c] = 0;
    end
    count_min[p][CNT_LOOKUPS]++;
    count_max[p][CNT_LOOKUPS]++;
    if (hit) begin
      count_min[p][CNT_HITS]++;
      count_max[p][CNT_HITS]++;
      return;
    end
    count_min[p][CNT_MISSES]++;
    count_max[p][CNT_MISSES]++;
    if (entry.mode == MODE_MERGED) begin
      return;
    end
    steps[CNT_FILLS]     = 1;
    steps[CNT_PROBES]    = 1;
    steps[CNT_EARLY]     = int'(r.early);
    steps[CNT_UNMATCHED] = int'(!r.matched);
    if (r.matched) begin
      steps[CNT_SLOT_BASE + r.slot] = 1;
    end
    for (int c = CNT_FILLS; c < COUNTER_COUNT; c++) begin
      count_max[p][c] += steps[c];
      // a probe over no enabled slot is not defined by the counters' table
      if (entry.mode == MODE_PROBE && r.enabled > 0) begin
        count_min[p][c] += steps[c];
      end
    end
  endfunction

  function void check_read(entry_t entry, bit [31:0] word);
    int     p = entry.read_partition;
    int     c = entry.read_counter;
    longint low_min;
    longint low_max;
    longint offset;
    bit [15:0] data = word[15:0];
    if (word[31:30] != KIND_COUNTER) begin
      fail($sformatf("counter read p%0d c%0d: kind %0d, expected 2", p, c, word[31:30]));
      return;
    end
    if (entry.read_half) begin
      if (data != hold_model[p]) begin
        fail($sformatf("counter read p%0d c%0d high half: got %0d, expected %0d", p, c, data, hold_model[p]));
      end
      return;
    end
    low_min = count_min[p][c];
    low_max = count_max[p][c];
    offset  = (longint'(data) - low_min) & 64'hffff;
    if (entry.expect_data >= 0 && (entry.expect_data < low_min || entry.expect_data > low_max)) begin
      fail($sformatf("reference model gives p%0d c%0d %0d to %0d where the test expects %0d",
                     p, c, low_min, low_max, entry.expect_data));
    end
    if (entry.expect_data >= 0 && data != 16'(entry.expect_data)) begin
      fail($sformatf("counter read p%0d c%0d: got %0d, the test expects %0d", p, c, data, entry.expect_data));
    end
    if (offset > low_max - low_min) begin
      if (low_min == low_max) begin
        fail($sformatf("counter read p%0d c%0d: got %0d, expected %0d", p, c, data, low_min));
      end else begin
        fail($sformatf("counter read p%0d c%0d: got %0d, expected %0d to %0d", p, c, data, low_min, low_max));
      end
      offset = 0;
    end

    // The value read is exact, so later reads are judged from it.
    if (low_max - low_min < 65536) begin
      count_min[p][c] = low_min + offset;
      count_max[p][c] = low_min + offset;
    end
    hold_model[p] = count_min[p][c][31:16];
  endfunction

  function string describe(entry_t entry);
    if (entry.is_lookup) begin
      return $sformatf("lookup tag %h key %h partition %0d accepted at cycle %0d, %0d slots visited",
                       entry.tag, entry.key, entry.partition, entry.accept_cycle, entry.result.visited);
    end
    return $sformatf("packet tag %h accepted at cycle %0d, status %0d", entry.tag, entry.accept_cycle, entry.status);
  endfunction

  function void retire(bit [31:0] word);
    entry_t entry;
    bit     hit;
    if (pending_count() == 0) begin
      fail($sformatf("verdict %h with no descriptor pending", word));
      return;
    end
    entry = entries[head_seq % HISTORY];
    head_seq++;
    retire_total++;
    last_latency = int'(cycle - 1 - entry.accept_cycle);

    if (!entry.resolved) begin
      fail($sformatf("acknowledgment %h presented before its packet ended", word));
      return;
    end
    if (word[29:16] != entry.tag) begin
      fail($sformatf("verdict %h: tag %h, expected %h (lost, repeated or reordered)", word, word[29:16], entry.tag));
    end

    if (entry.is_lookup) begin
      hit = word[14];
      if (word[31:30] != KIND_VERDICT || (word[15:0] & 16'hbfff) != entry.payload) begin
        fail($sformatf("lookup tag %h key %h partition %0d: verdict %h, expected kind 0 payload %h (hit free)",
                       entry.tag, entry.key, entry.partition, word, entry.payload));
      end
      if (hit && !entry.hit_allowed) begin
        fail($sformatf("lookup tag %h key %h: hit without an earlier lookup after the last change", entry.tag, entry.key));
      end
      if (!hit && entry.hit_required) begin
        fail($sformatf("lookup tag %h key %h: missed where a hit is guaranteed", entry.tag, entry.key));
      end
      if (entry.expect_payload >= 0 && word[15:0] != 16'(entry.expect_payload)) begin
        fail($sformatf("lookup tag %h key %h: verdict %h, the test expects payload %h",
                       entry.tag, entry.key, word, 16'(entry.expect_payload)));
      end
      hit_verdicts += int'(hit);
      retired.push_back(cycle);
      count_lookup(entry, hit);
      if (key_pending.exists(entry.key)) begin
        key_pending[entry.key]--;
        key_retired[entry.key] = cycle;
      end
      partition_pending[entry.partition]--;
      return;
    end

    if (entry.is_read) begin
      check_read(entry, word);
      status_seen[0] = 1'b1;
      return;
    end

    if (word[31:30] != KIND_ACK || word[15:0] != 16'(entry.status)) begin
      fail($sformatf("acknowledgment tag %h: word %h, expected kind 1 status %0d", entry.tag, word, entry.status));
    end
    if (word[31:30] == KIND_ACK && word[7:0] < 16) begin
      status_seen[word[3:0]] = 1'b1;
    end
  endfunction

  // ============================================================= monitor

  int     reset_edges;
  bit     initializing = 1'b1;
  int     init_edges;
  bit     held_valid;
  logic [31:0] held_data;
  longint idle_verdict_cycles;

  function void on_posedge();
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end

    if (!bus.rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        clear_model();
      end
      // The synchronizer asserts its output at once, so the top's registers
      // are reset by the first edge and the outputs are judged from the next.
      if (reset_edges >= 2) begin
        if (bus.desc_ready !== 1'b0) fail("desc_ready high during reset");
        if (bus.verdict_valid !== 1'b0) fail("verdict_valid high during reset");
      end
      initializing = 1'b1;
      init_edges   = 0;
      held_valid   = 1'b0;
    end else begin
      reset_edges = 0;

      if ($isunknown(bus.desc_ready) || $isunknown(bus.verdict_valid)) begin
        fail("desc_ready or bus.verdict_valid unknown after reset");
      end

      // initialization
      if (initializing) begin
        init_edges++;
        if (bus.verdict_valid !== 1'b0) begin
          fail("verdict_valid high during initialization");
        end
        if (bus.desc_ready === 1'b1) begin
          initializing     = 1'b0;
          last_init_cycles = init_edges;
          if (init_edges < INIT_MIN || init_edges > INIT_MAX) begin
            fail($sformatf("desc_ready rose %0d cycles after reset, expected %0d to %0d",
                           init_edges, INIT_MIN, INIT_MAX));
          end
        end else if (init_edges > INIT_MAX + 100) begin
          fail("desc_ready never rose after reset");
          finish_run();
        end
      end

      // verdict stream rules
      if (held_valid) begin
        if (bus.verdict_valid !== 1'b1) begin
          fail("verdict_valid dropped without a transfer");
        end else if (bus.verdict_data !== held_data) begin
          fail($sformatf("verdict_data changed from %h to %h while stalled", held_data, bus.verdict_data));
        end
      end
      held_valid = bus.verdict_valid && !bus.verdict_ready;
      held_data  = bus.verdict_data;
      if (bus.verdict_valid && $isunknown(bus.verdict_data)) begin
        fail("verdict_data unknown while valid");
      end

      if (cycle >= trace_from && cycle <= trace_to) begin
        if (bus.desc_valid && bus.desc_ready) $display("trace %0d: accept %h (pending %0d)", cycle, bus.desc_data, pending_count());
        if (bus.verdict_valid && bus.verdict_ready) $display("trace %0d: verdict %h", cycle, bus.verdict_data);
      end
      if (bus.verdict_valid && bus.verdict_ready) begin
        retire(bus.verdict_data);
        idle_verdict_cycles = 0;
      end else if (pending_count() > 0 && bus.verdict_ready) begin
        idle_verdict_cycles++;
        if (idle_verdict_cycles > 3000) begin
          fail($sformatf("no verdict for 3000 cycles with %0d pending; oldest: %s", pending_count(),
                         describe(entries[head_seq % HISTORY])));
          finish_run();
        end
      end

      // descriptor stream
      if (bus.desc_valid && bus.desc_ready) begin
        if (pending_count() >= RETIRE_SLOTS) begin
          fail($sformatf("descriptor accepted with %0d retirement entries taken", pending_count()));
        end
        if (bus.desc_data[DESC_TYPE]) begin
          accept_config(bus.desc_data);
        end else begin
          accept_lookup(bus.desc_data);
        end
        accept_total++;
        last_accept_cycle = cycle;
        if (pending_count() > max_pending) begin
          max_pending = pending_count();
        end
      end
    end
  endfunction

  // ===================================================== verdict_ready drive

  int ready_mode    = READY_HIGH;
  int ready_percent = 50;
  int ready_run;
  int gap_percent;

  function void on_negedge();
    case (ready_mode)
      READY_HIGH:   bus.verdict_ready = 1'b1;
      READY_LOW:    bus.verdict_ready = 1'b0;
      READY_RANDOM: bus.verdict_ready = ($urandom_range(99) < ready_percent);
      READY_MANUAL: ;
      default: begin
        if (ready_run <= 0) begin
          bus.verdict_ready = !bus.verdict_ready;
          ready_run     = bus.verdict_ready ? $urandom_range(24, 1) : $urandom_range(12, 1);
        end
        ready_run--;
      end
    endcase
  endfunction

  // ============================================================ stimulus

  function bit [113:0] random_key();
    return {$urandom, $urandom, $urandom, 18'($urandom)};
  endfunction

  function bit [113:0] make_key(bit [31:0] source, bit [31:0] destination, bit [15:0] source_port,
                                bit [15:0] destination_port, bit [7:0] protocol, bit [9:0] virtual_interface);
    return {source, destination, source_port, destination_port, protocol, virtual_interface};
  endfunction

  function int payload_of(bit allow, bit hit, bit matched, bit [1:0] rule_class_value, bit [4:0] slot);
    return int'({allow, hit, matched, rule_class_value, slot, 6'b0});
  endfunction

  function bit [129:0] random_beat();
    return {2'($urandom), random_key(), 14'($urandom)};
  endfunction

  function bit [113:0] key_in_partition(bit [2:0] partition);
    return steer(random_key(), 11'h007, {8'b0, partition});
  endfunction

  function bit [113:0] key_in_set(bit [2:0] partition, bit [7:0] set);
    return steer(random_key(), 11'h7ff, {set, partition});
  endfunction

  // Looked up in this generation and settled once, with at most four flows
  // in its set, so its entry is in the cache until the next change.
  function bit cached(bit [113:0] key);
    bit [10:0] place = place_of(key);
    if (!key_epoch.exists(key) || key_epoch[key] != epoch) return 1'b0;
    if (key_pending[key] == 0 && cycle - key_retired[key] >= SETTLE_CYCLES) key_resident[key] = epoch;
    return key_resident.exists(key) && key_resident[key] == epoch
           && set_epoch == epoch && set_flows.exists(place) && set_flows[place] <= 4;
  endfunction

  // random change of the bits that the slot's pattern clears
  function bit [113:0] variant(bit [113:0] key, int slot);
    bit [113:0] mask = slot_mask(slot);
    return (key & mask) | (random_key() & ~mask);
  endfunction

  function bit [113:0] variant_in_partition(bit [113:0] key, int slot, bit [2:0] partition);
    bit [113:0] candidate = key;
    for (int i = 0; i < 2000; i++) begin
      candidate = variant(key, slot);
      if (partition_for(candidate) == partition) begin
        return candidate;
      end
    end
    return candidate;
  endfunction

  // the flow and variants of it that match the same rules, one in each partition
  task lookup_everywhere(bit [113:0] key, int slot);
    for (int q = 0; q < 8; q++) begin
      lookup(variant_in_partition(key, slot, 3'(q)));
    end
  endtask

  task read_every_partition();
    for (int q = 0; q < 8; q++) begin
      read_all_counters(q);
    end
  endtask

  function bit [113:0] key_for_bucket(int slot, bit [7:0] bucket);
    bit [113:0] key;
    for (int i = 0; i < 100000; i++) begin
      key = random_key();
      if (bucket_for(key & slot_mask(slot), slot) == bucket) begin
        return key;
      end
    end
    fail("no key found for bucket");
    return key;
  endfunction

  task idle_cycles(int count);
    repeat (count) @(negedge bus.clk);
  endtask

  // holds one beat on the stream until it is accepted
  task offer(bit [129:0] beat);
    int unsigned target;
    int          waited = 0;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      idle_cycles($urandom_range(3, 1));
    end
    target         = accept_total + 1;
    bus.desc_data  = beat;
    bus.desc_valid = 1'b1;
    do begin
      @(negedge bus.clk);
      waited++;
      if (waited > 4000) begin
        fail("descriptor not accepted for 4000 cycles");
        finish_run();
      end
    end while (accept_total < target);
    bus.desc_valid = 1'b0;
    bus.desc_data  = random_beat();
    offer_must_hit = 1'b0;
    offer_status   = -1;
    offer_payload  = -1;
    offer_data     = -1;
  endtask

  task put(bit [129:0] beat, int status = -1);
    offer_status = status;
    offer(beat);
  endtask

  // payload, when given, is the exact verdict payload, hit bit included
  task lookup(bit [113:0] key, bit must_hit = 1'b0, int payload = -1);
    offer_must_hit = must_hit;
    offer_payload  = payload;
    offer({1'($urandom), 1'b0, 14'($urandom), key});
  endtask

  function bit [129:0] config_beat(bit last, bit [113:0] body);
    return {last, 1'b1, 14'($urandom), body};
  endfunction

  // unnamed bits of every body are random, since they must be ignored
  task tuple_write(int slot, bit enable, int source_length, int destination_length,
                             bit [3:0] exact, int bound, int status = -1);
    bit [113:0] body = random_key();
    body[113:110] = OP_TUPLE;
    body[109:105] = slot[4:0];
    body[104]     = enable;
    body[103:98]  = source_length[5:0];
    body[97:92]   = destination_length[5:0];
    body[91:88]   = exact;
    body[87:82]   = bound[5:0];
    put(config_beat(1'b1, body), status);
  endtask

  function bit [113:0] insert_body(int slot, int rank, int rule_class_value, bit allow);
    bit [113:0] body = random_key();
    body[113:110] = OP_INSERT;
    body[109:105] = slot[4:0];
    body[104:99]  = rank[5:0];
    body[98:97]   = rule_class_value[1:0];
    body[96]      = allow;
    return body;
  endfunction

  function bit [113:0] delete_body(int slot);
    bit [113:0] body = random_key();
    body[113:110] = OP_DELETE;
    body[109:105] = slot[4:0];
    return body;
  endfunction

  task rule_insert(int slot, int rank, int rule_class_value, bit allow, bit [113:0] key,
                             int status = -1);
    put(config_beat(1'b0, insert_body(slot, rank, rule_class_value, allow)), status);
    put(config_beat(1'b1, key));
  endtask

  task rule_delete(int slot, bit [113:0] key, int status = -1);
    put(config_beat(1'b0, delete_body(slot)), status);
    put(config_beat(1'b1, key));
  endtask

  task counter_read(int partition, int counter, bit half = 1'b0, int data = -1);
    bit [113:0] body = random_key();
    body[113:110] = OP_COUNTER;
    body[109:107] = partition[2:0];
    body[106:102] = counter[4:0];
    body[101]     = half;
    offer_data    = data;
    put(config_beat(1'b1, body), counter >= COUNTER_COUNT ? STATUS_BAD_COUNTER : STATUS_DONE);
  endtask

  // one successful change: a rule that no test key matches, inserted or deleted
  bit [113:0] filler_key;
  bit         filler_present;

  task filler_change(int slot);
    if (filler_present) begin
      rule_delete(slot, filler_key, STATUS_DONE);
    end else begin
      do begin
        filler_key = random_key();
      end while (bucket_fill(bucket_for(filler_key & slot_mask(slot), slot)) == 4);
      rule_insert(slot, 0, 0, 1'b0, filler_key, STATUS_DONE);
    end
    filler_present = !filler_present;
  endtask

  task read_counters(int partition, int first, int last);
    for (int c = first; c <= last; c++) begin
      counter_read(partition, c);
    end
  endtask

  task read_all_counters(int partition);
    read_counters(partition, 0, COUNTER_COUNT - 1);
    counter_read(partition, CNT_LOOKUPS, 1'b1);
  endtask

  task wait_idle(int extra = 8);
    int waited = 0;
    while (pending_count() > 0) begin
      @(negedge bus.clk);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("%0d verdicts outstanding after 6000 cycles", pending_count()));
        finish_run();
      end
    end
    idle_cycles(extra);
  endtask

  task apply_reset(int edges, bit random_phase = 1'b0);
    if (random_phase) begin
      #(period_ns * $urandom_range(95, 5) / 100.0);
    end
    bus.rst_n = 1'b0;
    repeat (edges) @(posedge bus.clk);
    @(negedge bus.clk);
    bus.rst_n = 1'b1;
  endtask

  task wait_ready_after_reset();
    int waited = 0;
    while (initializing || !bus.rst_n) begin
      @(negedge bus.clk);
      waited++;
      if (waited > INIT_MAX + 200) begin
        fail("initialization did not finish");
        finish_run();
      end
    end
  endtask

  // a table in which every slot keeps enough bits that random keys miss
  task standard_table();
    tuple_write( 0, 1'b1, 32, 32, 4'b1111, 63, STATUS_DONE);
    tuple_write( 1, 1'b1, 24, 24, 4'b0111, 50, STATUS_DONE);
    tuple_write( 2, 1'b1, 16, 32, 4'b0110, 45, STATUS_DONE);
    tuple_write( 3, 1'b1, 32,  0, 4'b0000, 40, STATUS_DONE);
    tuple_write( 4, 1'b1,  0, 32, 4'b0100, 40, STATUS_DONE);
    tuple_write( 5, 1'b1,  8,  8, 4'b0010, 35, STATUS_DONE);
    tuple_write( 6, 1'b1, 32, 32, 4'b1110, 30, STATUS_DONE);
    tuple_write( 7, 1'b1, 24, 16, 4'b0101, 25, STATUS_DONE);
    tuple_write( 8, 1'b1, 20, 12, 4'b1000, 20, STATUS_DONE);
    tuple_write( 9, 1'b1, 12, 28, 4'b0001, 20, STATUS_DONE);
    tuple_write(10, 1'b1, 31,  1, 4'b0011, 15, STATUS_DONE);
    tuple_write(11, 1'b1,  1, 31, 4'b1100, 10, STATUS_DONE);
    tuple_write(12, 1'b1, 30, 30, 4'b1011,  8, STATUS_DONE);
    tuple_write(13, 1'b1, 16, 16, 4'b1001,  5, STATUS_DONE);
    tuple_write(14, 1'b1, 28, 20, 4'b0111,  3, STATUS_DONE);
    tuple_write(15, 1'b1, 32, 24, 4'b1101,  0, STATUS_DONE);
  endtask

  // new flow in the partition that probes every enabled slot and matches nothing
  function bit [113:0] full_probe_key(bit [2:0] partition);
    bit [113:0] key;
    verdict_t   result;
    for (int i = 0; i < 1000; i++) begin
      key    = key_in_partition(partition);
      result = classify(key);
      if (!result.matched && !key_epoch.exists(key)) begin
        return key;
      end
    end
    fail("no unmatched key found");
    return key;
  endfunction

  task check_all_status_seen();
    for (int s = 0; s <= 12; s++) begin
      if (!status_seen[s]) begin
        fail($sformatf("status %0d was never returned", s));
      end
    end
  endtask


  // ================================================================ main

  task self_check_package();
    bit [113:0] key;
    bit [22:0]  tuple;
    for (int i = 0; i < 200; i++) begin
      key = random_key();
      if (flow_hash(key) != hash_of(key)) fail("acl_pkg flow_hash differs from the specification");
      if (partition_of(key) != partition_for(key)) fail("acl_pkg partition_of differs from the specification");
      if (cache_set_of(key) != set_of(key)) fail("acl_pkg cache_set_of differs from the specification");
      if (bucket_of(key, 5'(i)) != bucket_for(key, i % 32)) fail("acl_pkg bucket_of differs from the specification");
      tuple = {1'b1, 6'(i % 33), 6'((i * 7) % 33), 4'(i), 6'(i)};
      if (tuple_mask(tuple) != pattern_mask(tuple[21:16], tuple[15:10], tuple[9:6])) begin
        fail("acl_pkg tuple_mask differs from the specification");
      end
    end
  endtask

  task run();
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    self_check_package();

    // first reset from power-up
    bus.desc_data = random_beat();
    bus.rst_n     = 1'b0;
    repeat (4) @(posedge bus.clk);
    @(negedge bus.clk);
    bus.rst_n = 1'b1;
    wait_ready_after_reset();

    case (test_name)
      "workload":     test_workload();
      "config":       test_config();
      "drain":        test_drain();
      "generation":   test_generation();
      "merge":        test_merge();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "random":       test_random();
      "cases":        test_cases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    ready_mode = READY_HIGH;
    wait_idle(30);
    if (pending_count() != 0) begin
      fail("verdicts outstanding at the end");
    end
    $display("test %s: %0d descriptors, %0d verdicts, %0d hits, %0d changes, %0d cycles",
             test_name, accept_total, retire_total, hit_verdicts, changes, cycle);
    finish_run();
  endtask

  `include "titania_acl_tests.svh"

endclass
