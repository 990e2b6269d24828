// ============================================================================
// titania_acl_tests.svh
// Test sequences of the titania_acl testbench
// ============================================================================

  // ============================================================ workload

  // least-squares slope of acceptance cycle against descriptor count
  function longint cycles_per_kilo(longint accepted [$]);
    real count = accepted.size();
    real sum_index;
    real sum_cycle;
    real sum_product;
    real sum_square;
    foreach (accepted[i]) begin
      sum_index   += i;
      sum_cycle   += accepted[i] - accepted[0];
      sum_product += i * real'(accepted[i] - accepted[0]);
      sum_square  += real'(i) * i;
    end
    return longint'(1000.0 * (count * sum_product - sum_index * sum_cycle)
                    / (count * sum_square - sum_index * sum_index));
  endfunction

  task test_workload();
    bit [113:0] hit_key;
    bit [113:0] key;
    bit [113:0] keys [$];
    longint     accepted [$];
    verdict_t   result;
    longint     start_cycle;
    longint     hit_cycles;
    longint     probe_cycles;
    longint     random_cycles;
    int         hit_latency;
    int         probe_latency;

    ready_mode = READY_HIGH;
    standard_table();

    // rules that the probe flows never match
    for (int i = 0; i < 32; i++) begin
      rule_insert(i % SLOTS, slot_bound[i % SLOTS], i % 4, i[0], random_key());
    end
    hit_key = key_in_partition(3'd5);
    rule_insert(2, 44, 3, 1'b1, hit_key, STATUS_DONE);
    wait_idle();

    // lone misses over every slot and lone hits, each partition
    hit_latency   = 0;
    probe_latency = 0;
    for (int q = 0; q < 8; q++) begin
      key    = full_probe_key(3'(q));
      result = classify(key);
      if (result.visited != SLOTS || result.enabled != SLOTS) begin
        fail("workload: latency key does not probe every slot");
      end
      lookup(key);
      wait_idle(SETTLE_CYCLES);
      if (last_latency != 41) fail($sformatf("16-slot miss in partition %0d took %0d cycles, expected 41", q, last_latency));
      if (last_latency > probe_latency) probe_latency = last_latency;
      lookup(key, 1'b1);
      wait_idle();
      if (last_latency != 8) fail($sformatf("hit in partition %0d took %0d cycles, expected 8", q, last_latency));
      if (last_latency > hit_latency) hit_latency = last_latency;
    end
    lookup(hit_key);
    wait_idle(SETTLE_CYCLES);

    // hits of one flow, one partition, accepted and retired one a cycle
    retired.delete();
    for (int i = 0; i < 1100; i++) begin
      lookup(hit_key, 1'b1);
      if (i == 50) start_cycle = last_accept_cycle;
      if (i == 1050) hit_cycles = last_accept_cycle - start_cycle;
    end
    wait_idle();
    if (retired.size() < 1100 || retired[1050] - retired[50] != 1000) begin
      fail("workload: hits were not retired one a cycle with verdict_ready high");
    end

    // New flows probing every slot, partitions in turn. The first 300 fill
    // the retirement buffer and the queues, and the next 1000 are timed. The
    // stream is accepted in bursts, so the rate is the slope of a fit over
    // every acceptance rather than the span between two of them.
    keys.delete();
    for (int i = 0; i < 1400; i++) begin
      keys.push_back(full_probe_key(3'(i)));
    end
    accepted.delete();
    for (int i = 0; i < 1400; i++) begin
      lookup(keys[i]);
      if (i >= 300 && i <= 1300) accepted.push_back(last_accept_cycle);
    end
    probe_cycles = cycles_per_kilo(accepted);
    wait_idle();

    // new flows of random partitions, timed in the same way
    keys.delete();
    for (int i = 0; i < 1400; i++) begin
      keys.push_back(full_probe_key(partition_for(random_key())));
    end
    accepted.delete();
    for (int i = 0; i < 1400; i++) begin
      lookup(keys[i]);
      if (i >= 300 && i <= 1300) accepted.push_back(last_accept_cycle);
    end
    random_cycles = cycles_per_kilo(accepted);
    wait_idle();

    for (int p = 0; p < 8; p++) begin
      read_counters(p, CNT_LOOKUPS, CNT_RESERVED);
    end
    read_all_counters(5);

    $display("FIGURE hit_cycles_per_kilo %0d", hit_cycles);
    $display("FIGURE probe_cycles_per_kilo %0d", probe_cycles);
    $display("FIGURE tuple_slots %0d", SLOTS);
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE probe16_latency_cycles %0d", probe_latency);
    $display("FIGURE random_probe_cycles_per_kilo %0d", random_cycles);
    $display("FIGURE init_cycles %0d", last_init_cycles);

    if (hit_cycles > 1000) fail($sformatf("hits of one flow took %0d cycles per 1000", hit_cycles));
    if (probe_cycles * 8 > 1000 * SLOTS) fail($sformatf("all-slot probes took %0d cycles per 1000", probe_cycles));
    if (hit_latency > 9) fail($sformatf("hit latency %0d cycles", hit_latency));
    if (probe_latency > 42) fail($sformatf("16-slot miss latency %0d cycles", probe_latency));
  endtask

  // ======================================================= configuration

  task test_config();
    int         probe_bits [12] = '{113, 100, 91, 82, 81, 66, 50, 49, 34, 26, 18, 10};
    bit [113:0] key;
    bit [113:0] key_a;
    bit [113:0] key_b;
    bit [113:0] key_c;
    bit [113:0] body;
    bit [113:0] keys [$];
    bit [7:0]   bucket;
    int         bit_index;

    ready_mode = READY_HIGH;

    // nothing configured yet
    key = key_in_partition(3'd3);
    lookup(key);
    lookup(key);

    // range, prefix and slot state errors
    tuple_write(SLOTS, 1'b1, 8, 8, 4'b0000, 10, STATUS_BAD_SLOT);
    tuple_write(31, 1'b1, 8, 8, 4'b0000, 10, STATUS_BAD_SLOT);
    tuple_write(2, 1'b1, 33, 8, 4'b0001, 10, STATUS_PREFIX);
    tuple_write(2, 1'b1, 8, 63, 4'b0001, 10, STATUS_PREFIX);
    rule_insert(SLOTS + 4, 0, 0, 1'b1, key, STATUS_BAD_SLOT);
    rule_delete(31, key, STATUS_BAD_SLOT);
    rule_insert(1, 0, 0, 1'b1, key, STATUS_DISABLED);
    rule_delete(1, key, STATUS_DISABLED);
    lookup(key);

    // slot 1: /24 source, /16 destination, destination port and protocol exact
    tuple_write(1, 1'b1, 24, 16, 4'b0110, 40, STATUS_DONE);
    tuple_write(8, 1'b1, 8, 8, 4'b0000, 3, STATUS_DONE);
    rule_insert(1, 41, 2, 1'b1, key, STATUS_PRIORITY);
    rule_insert(1, 40, 2, 1'b1, key, STATUS_DONE);
    lookup_everywhere(key, 1);
    lookup(key);
    lookup(variant(key, 1));
    lookup(variant(key, 1));
    lookup(key ^ (114'(1) << 90));
    lookup(key ^ (114'(1) << 89));
    lookup(key ^ (114'(1) << 66));
    lookup(key ^ (114'(1) << 65));
    lookup(key ^ (114'(1) << 40));
    lookup(key ^ (114'(1) << 20));
    lookup(key ^ (114'(1) << 12));
    lookup(key ^ (114'(1) << 5));

    // duplicate by masked key, delete, delete again
    rule_insert(1, 12, 1, 1'b0, variant(key, 1), STATUS_DUPLICATE);
    rule_delete(1, variant(key, 1), STATUS_DONE);
    lookup_everywhere(key, 1);
    lookup(key);
    rule_delete(1, key, STATUS_NOT_FOUND);
    rule_insert(1, 40, 2, 1'b1, key, STATUS_DONE);
    rule_insert(1, 40, 2, 1'b1, key, STATUS_DUPLICATE);
    rule_delete(1, key, STATUS_DONE);
    lookup(key);
    lookup(key);
    rule_delete(1, key, STATUS_NOT_FOUND);
    rule_insert(1, 17, 1, 1'b1, key, STATUS_DONE);

    // populated slot: lowering the bound or changing the pattern is refused
    tuple_write(3, 1'b1, 24, 24, 4'b1111, 40, STATUS_DONE);
    tuple_write(5, 1'b1, 16, 16, 4'b0000, 30, STATUS_DONE);
    key_a = key_in_partition(3'd6);
    key_b = key_a ^ (114'(1) << 92);
    rule_insert(3, 40, 1, 1'b0, key_a, STATUS_DONE);
    rule_insert(5, 30, 2, 1'b1, key_a, STATUS_DONE);
    lookup_everywhere(key_a, 5);
    lookup_everywhere(key_a, 3);
    lookup(key_a);
    lookup(key_b);
    tuple_write(3, 1'b1, 24, 24, 4'b1111, 20, STATUS_IN_USE);
    lookup(key_a);
    tuple_write(3, 1'b1, 16, 24, 4'b1111, 40, STATUS_IN_USE);
    lookup(key_a);
    lookup(key_b);
    tuple_write(3, 1'b1, 24, 32, 4'b1111, 40, STATUS_IN_USE);
    tuple_write(3, 1'b1, 24, 24, 4'b1110, 40, STATUS_IN_USE);
    tuple_write(3, 1'b1, 24, 24, 4'b0111, 40, STATUS_IN_USE);
    tuple_write(3, 1'b0, 24, 24, 4'b1111, 40, STATUS_IN_USE);
    tuple_write(3, 1'b1, 24, 24, 4'b1111, 39, STATUS_IN_USE);
    tuple_write(3, 1'b1, 24, 24, 4'b1111, 40, STATUS_DONE);
    lookup(key_a);
    tuple_write(3, 1'b1, 24, 24, 4'b1111, 45, STATUS_DONE);
    lookup(key_a);
    lookup(key_b);
    tuple_write(5, 1'b1, 16, 16, 4'b0000, 50, STATUS_DONE);
    lookup(key_a);
    lookup(key_b);
    tuple_write(1, 1'b1, 24, 16, 4'b0110, 63, STATUS_DONE);
    lookup(key);

    // equal priorities resolve to the lower slot, raising a bound changes nothing
    tuple_write(6, 1'b1, 32, 32, 4'b0000, 30, STATUS_DONE);
    tuple_write(9, 1'b1, 32, 16, 4'b0000, 30, STATUS_DONE);
    key_c = key_in_partition(3'd1);
    rule_insert(9, 30, 3, 1'b1, key_c, STATUS_DONE);
    lookup(key_c);
    rule_insert(6, 30, 1, 1'b0, key_c, STATUS_DONE);
    lookup_everywhere(key_c, 9);
    lookup(key_c);
    tuple_write(9, 1'b1, 32, 16, 4'b0000, 60, STATUS_DONE);
    lookup(key_c);
    tuple_write(6, 1'b1, 32, 32, 4'b0000, 61, STATUS_DONE);
    lookup(key_c);
    rule_delete(6, key_c, STATUS_DONE);
    lookup(key_c);
    rule_insert(6, 31, 0, 1'b1, key_c, STATUS_DONE);
    lookup(key_c);

    // one bucket shared by slots 4 and 7 until full
    tuple_write(4, 1'b1, 32, 32, 4'b1111, 63, STATUS_DONE);
    tuple_write(7, 1'b1, 32, 32, 4'b1111, 63, STATUS_DONE);
    bucket = 8'($urandom);
    keys.delete();
    for (int i = 0; i < 5; i++) begin
      keys.push_back(key_for_bucket(4, bucket));
    end
    keys.push_back(key_for_bucket(7, bucket));
    for (int i = 0; i < 4; i++) begin
      rule_insert(4, 60 + i, i, i[0], keys[i], STATUS_DONE);
    end
    rule_insert(4, 5, 0, 1'b1, keys[4], STATUS_FULL);
    rule_insert(7, 5, 0, 1'b1, keys[5], STATUS_FULL);
    rule_insert(4, 11, 0, 1'b1, keys[1], STATUS_DUPLICATE);
    foreach (keys[i]) lookup(keys[i]);
    rule_delete(4, keys[2], STATUS_DONE);
    rule_insert(7, 5, 2, 1'b1, keys[5], STATUS_DONE);
    rule_insert(4, 5, 0, 1'b1, keys[4], STATUS_FULL);
    rule_delete(7, keys[4], STATUS_NOT_FOUND);
    rule_delete(4, keys[5], STATUS_NOT_FOUND);
    foreach (keys[i]) lookup(keys[i]);
    rule_delete(7, keys[5], STATUS_DONE);
    rule_insert(4, 5, 0, 1'b1, keys[4], STATUS_DONE);
    foreach (keys[i]) lookup(keys[i]);

    // masks of unusual prefix lengths and single exact fields
    tuple_write(10, 1'b1, 0, 0, 4'b0001, 12, STATUS_DONE);
    tuple_write(11, 1'b1, 1, 31, 4'b1000, 11, STATUS_DONE);
    tuple_write(12, 1'b1, 32, 7, 4'b0100, 10, STATUS_DONE);
    tuple_write(13, 1'b1, 13, 0, 4'b0010, 9, STATUS_DONE);
    tuple_write(14, 1'b1, 2, 30, 4'b0000, 8, STATUS_DONE);
    tuple_write(15, 1'b1, 31, 32, 4'b1001, 7, STATUS_DONE);
    for (int s = 10; s < SLOTS; s++) begin
      key = random_key();
      rule_insert(s, slot_bound[s] - (s % 3), s % 4, s[0], key, STATUS_DONE);
      lookup(key);
      for (int i = 0; i < 14; i++) begin
        bit_index = $urandom_range(113);
        lookup(key ^ (114'(1) << bit_index));
      end
      lookup_everywhere(key, s);
    end

    // disabling an empty slot and re-enabling it
    tuple_write(2, 1'b1, 8, 8, 4'b1111, 5, STATUS_DONE);
    tuple_write(2, 1'b0, 8, 8, 4'b1111, 5, STATUS_DONE);
    rule_insert(2, 1, 0, 1'b1, key, STATUS_DISABLED);
    tuple_write(2, 1'b1, 0, 0, 4'b0000, 1, STATUS_DONE);
    rule_insert(2, 1, 2, 1'b1, key, STATUS_DONE);
    lookup(random_key());
    lookup(random_key());
    tuple_write(2, 1'b1, 0, 0, 4'b0000, 0, STATUS_IN_USE);
    rule_delete(2, random_key(), STATUS_DONE);
    tuple_write(2, 1'b1, 0, 0, 4'b0000, 0, STATUS_DONE);
    tuple_write(2, 1'b0, 0, 0, 4'b0000, 0, STATUS_DONE);
    rule_delete(2, random_key(), STATUS_DISABLED);

    // unknown operations, in one beat and in three
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 4) continue;
      body = random_key();
      body[113:110] = 4'(op);
      put(config_beat(1'b1, body), STATUS_UNKNOWN_OP);
    end
    body = random_key();
    body[113:110] = 4'd7;
    put(config_beat(1'b0, body), STATUS_UNKNOWN_OP);
    put(config_beat(1'b0, insert_body(1, 1, 0, 1'b1)));
    put(config_beat(1'b1, key));
    lookup(key_a);
    body[113:110] = 4'd0;
    put(config_beat(1'b0, body), STATUS_UNKNOWN_OP);
    lookup(key_a);
    lookup(key_c);
    put(config_beat(1'b1, insert_body(1, 1, 0, 1'b1)));
    tuple_write(8, 1'b1, 8, 8, 4'b0000, 3, STATUS_DONE);

    // wrong beat counts
    put(config_beat(1'b1, insert_body(1, 10, 0, 1'b1)), STATUS_LENGTH);
    put(config_beat(1'b1, delete_body(3)), STATUS_LENGTH);
    put(config_beat(1'b0, insert_body(1, 10, 3, 1'b0)), STATUS_LENGTH);
    put(config_beat(1'b0, key_b));
    put(config_beat(1'b1, key_b));
    lookup(key_b);
    put(config_beat(1'b0, delete_body(3)), STATUS_LENGTH);
    put(config_beat(1'b0, key_a));
    put(config_beat(1'b0, key_a));
    put(config_beat(1'b1, key_a));
    lookup(key_a);
    body = random_key();
    body[113:110] = OP_TUPLE;
    body[109:105] = 5'd8;
    body[104]     = 1'b0;
    body[103:92]  = '0;
    put(config_beat(1'b0, body), STATUS_LENGTH);
    put(config_beat(1'b1, random_key()));
    body = random_key();
    body[113:110] = OP_COUNTER;
    body[106:102] = 5'd1;
    put(config_beat(1'b0, body), STATUS_LENGTH);
    put(config_beat(1'b1, body));
    lookup(key_c);

    // packets interrupted by lookups
    put(config_beat(1'b0, insert_body(1, 33, 1, 1'b1)), STATUS_INTERRUPTED);
    lookup(key_b);
    put(config_beat(1'b1, key_b));
    lookup(key_b);
    put(config_beat(1'b0, delete_body(3)), STATUS_INTERRUPTED);
    lookup(key_a);
    put(config_beat(1'b0, key_a));
    lookup(key_c);
    put(config_beat(1'b1, key_a));
    lookup(key_a);
    put(config_beat(1'b0, delete_body(3)), STATUS_INTERRUPTED);
    lookup(key_b);
    lookup(key_c);
    put(config_beat(1'b1, key_a));
    rule_delete(3, key_a, STATUS_DONE);
    lookup_everywhere(key_a, 3);
    lookup(key_a);

    // Duplicate and delete checks compare every key bit in every replica. A
    // duplicate with a higher priority changes nothing, a key one bit away is
    // another rule, and a delete removes the rule from every partition.
    tuple_write(0, 1'b1, 32, 32, 4'b1110, 50, STATUS_DONE);
    foreach (probe_bits[i]) begin
      key    = random_key();
      key_a  = key ^ (114'(1) << probe_bits[i]);
      key_b  = key ^ (114'(1) << probe_bits[(i + 5) % $size(probe_bits)]);
      rule_insert(0, 20, 1, 1'b0, key, STATUS_DONE);
      rule_insert(0, 45, 2, 1'b1, key, STATUS_DUPLICATE);
      rule_insert(0, 44, 3, 1'b1, key_a);
      rule_delete(0, key_b, STATUS_NOT_FOUND);
      lookup_everywhere(key, 0);
      lookup_everywhere(key_a, 0);
      rule_delete(0, key, STATUS_DONE);
      lookup_everywhere(key, 0);
      lookup_everywhere(key_a, 0);
      rule_delete(0, key_a);
    end

    // the same for a rule in each way of a full bucket
    do begin
      bucket = 8'($urandom);
    end while (bucket_fill(bucket) != 0);
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(key_for_bucket(0, bucket));
      rule_insert(0, 20 + i, i, i[0], keys[i], STATUS_DONE);
    end
    for (int i = 0; i < 4; i++) begin
      rule_insert(0, 50, 3, !i[0], keys[i], STATUS_DUPLICATE);
      lookup_everywhere(keys[i], 0);
      rule_delete(0, keys[i], STATUS_DONE);
      lookup_everywhere(keys[i], 0);
      rule_insert(0, 30 + i, 3 - i, i[1], keys[i], STATUS_DONE);
      lookup_everywhere(keys[i], 0);
    end

    // counter reads, good and out of range
    counter_read(6, COUNTER_COUNT);
    counter_read(6, 31);
    counter_read(6, CNT_RESERVED);
    counter_read(6, CNT_LOOKUPS, 1'b1);
    wait_idle();
    read_every_partition();
    wait_idle();
    check_all_status_seen();

    // After a reset, a rule in every bucket, each seen from every partition,
    // and every one gone after the next reset
    for (int round = 0; round < 2; round++) begin
      apply_reset(4);
      wait_ready_after_reset();
      tuple_write(0, 1'b1, 32, 32, 4'b1110, 63, STATUS_DONE);
      if (round == 0) begin
        keys.delete();
        for (int b = 0; b < 256; b++) begin
          keys.push_back(key_for_bucket(0, 8'(b)));
          rule_insert(0, b % 64, b % 4, b[0], keys[b], STATUS_DONE);
        end
      end
      foreach (keys[b]) lookup_everywhere(keys[b], 0);
    end
  endtask

  // ================================================================ drain

  task test_drain();
    bit [113:0] key;
    bit [113:0] other;
    bit [113:0] keys [$];
    int         count;
    int         p;

    ready_mode = READY_HIGH;
    standard_table();
    wait_idle();

    // insert one cycle behind a miss to the farthest partitions
    for (int i = 0; i < 3; i++) begin
      p     = i == 0 ? 7 : (i == 1 ? 3 : 4);
      key   = full_probe_key(3'(p));
      other = full_probe_key(3'(p));
      lookup(key);
      rule_insert(0, 60, 2, 1'b1, key, STATUS_DONE);
      lookup(key);
      lookup(key);
      counter_read(p, CNT_LOOKUPS);
      counter_read(p, CNT_PROBES);
      wait_idle(SETTLE_CYCLES);
      lookup(key, 1'b1);

      // delete right behind a hit and a miss
      lookup(key);
      lookup(other);
      rule_delete(0, key, STATUS_DONE);
      lookup(key);
      lookup(other);
      counter_read(p, CNT_HITS);
      counter_read(p, CNT_MISSES);
      counter_read(p, CNT_UNMATCHED);
    end

    // a change right behind lookups of one partition, every partition alone
    for (int q = 0; q < 8; q++) begin
      key   = full_probe_key(3'(q));
      other = key_in_partition(3'(q));
      lookup(other);
      lookup(key);
      lookup(key);
      rule_insert(q + 1, slot_bound[q + 1], q % 4, 1'b1, key);
      lookup(key);
      lookup(other);
      counter_read(q, CNT_LOOKUPS);
      rule_delete(q + 1, key);
      lookup(key);
      counter_read(q, CNT_PROBES);
    end

    // changes behind misses to every partition
    for (int round = 0; round < 3; round++) begin
      keys.delete();
      for (int q = 0; q < 8; q++) begin
        keys.push_back(full_probe_key(3'(q)));
        lookup(keys[q]);
      end
      case (round)
        0: tuple_write(9, 1'b1, 12, 28, 4'b0001, 21, STATUS_DONE);
        1: rule_insert(1, 50, 1, 1'b1, keys[7], STATUS_DONE);
        default: rule_insert(15, 0, 3, 1'b1, keys[0], STATUS_DONE);
      endcase
      foreach (keys[q]) lookup(keys[q]);
      counter_read(round * 3, CNT_PROBES);
      foreach (keys[q]) lookup(keys[q]);
      counter_read(7, CNT_SLOT_BASE + 1);
      counter_read(0, CNT_SLOT_BASE + 15);
    end

    // counter reads right behind bursts to one partition
    for (int round = 0; round < 16; round++) begin
      p     = $urandom_range(7);
      count = $urandom_range(12, 1);
      keys.delete();
      for (int i = 0; i < 3; i++) begin
        keys.push_back(full_probe_key(3'(p)));
      end
      for (int i = 0; i < count; i++) begin
        lookup(i < 3 ? keys[i] : key_in_partition(3'(p)));
      end
      counter_read(p, round % 8);
      counter_read(p, CNT_LOOKUPS);
    end

    // counter reads behind traffic of every partition
    for (int i = 0; i < 40; i++) begin
      lookup(random_key());
    end
    for (int q = 0; q < 8; q++) begin
      counter_read(q, CNT_LOOKUPS);
    end

    // a change behind a merged burst
    key = full_probe_key(3'd6);
    lookup(key);
    repeat (5) lookup(key);
    rule_insert(0, 55, 1, 1'b0, key, STATUS_DONE);
    lookup(key);
    lookup(key);
    counter_read(6, CNT_PROBES);
    counter_read(6, CNT_FILLS);

    wait_idle();
    read_all_counters(7);
    read_all_counters(3);
  endtask

  // =========================================================== generation

  task test_generation();
    bit [113:0] first_flow;
    bit [113:0] second_flow;
    bit [113:0] hit_flow;
    bit [113:0] others [8];
    bit [113:0] filler = random_key();
    bit         filler_present;
    bit [2:0]   p;

    ready_mode = READY_HIGH;
    tuple_write(2, 1'b1, 32, 32, 4'b1111, 50, STATUS_DONE);
    tuple_write(7, 1'b1, 16, 0, 4'b0000, 20, STATUS_DONE);
    tuple_write(9, 1'b1, 8, 8, 4'b0010, 10, STATUS_DONE);

    p           = 3'($urandom);
    first_flow  = key_in_partition(p);
    second_flow = key_in_partition(p);
    hit_flow    = key_in_partition(p);
    for (int q = 0; q < 8; q++) begin
      others[q] = key_in_partition(3'(q));
      rule_insert(7, 20, q % 4, 1'b1, others[q], STATUS_DONE);
    end
    rule_insert(2, 40, 1, 1'b1, first_flow, STATUS_DONE);
    rule_insert(2, 41, 2, 1'b1, second_flow, STATUS_DONE);
    rule_insert(2, 30, 3, 1'b1, hit_flow, STATUS_DONE);

    // cache flows at the starting generation
    lookup(first_flow);
    for (int q = 0; q < 8; q++) lookup(others[q]);
    wait_idle(SETTLE_CYCLES);
    lookup(first_flow, 1'b1);
    for (int q = 0; q < 8; q++) lookup(others[q], 1'b1);

    // 20 changes under a saturating hit flow in the same partition
    for (int change = 1; change <= 20; change++) begin
      for (int i = 0; i < 48; i++) begin
        lookup(hit_flow);
      end
      case (change)
        1:       rule_delete(2, first_flow, STATUS_DONE);
        2:       rule_delete(7, others[0], STATUS_DONE);
        3:       rule_delete(7, others[5], STATUS_DONE);
        5:       rule_delete(2, second_flow, STATUS_DONE);
        8:       rule_insert(7, 19, 2, 1'b0, others[5], STATUS_DONE);
        10:      tuple_write(9, 1'b1, 8, 8, 4'b0010, 12, STATUS_DONE);
        default: begin
          if (filler_present) rule_delete(9, filler, STATUS_DONE);
          else rule_insert(9, change % 8, change % 4, change[0], filler, STATUS_DONE);
          filler_present = !filler_present;
        end
      endcase
      if (change == 4) begin
        lookup(second_flow);
        for (int i = 0; i < 48; i++) lookup(hit_flow);
        lookup(second_flow);
      end
      if (change == 16) begin
        lookup(first_flow);
        for (int q = 0; q < 8; q++) lookup(others[q]);
      end
    end
    lookup(second_flow);
    lookup(first_flow);
    for (int i = 0; i < 48; i++) lookup(hit_flow);
    wait_idle(SETTLE_CYCLES);
    lookup(hit_flow, 1'b1);
    lookup(first_flow, 1'b1);
    lookup(second_flow, 1'b1);

    read_counters(p, CNT_LOOKUPS, CNT_RESERVED);
    counter_read(p, CNT_SLOT_BASE + 2);
    counter_read(0, CNT_SLOT_BASE + 7);
    counter_read(5, CNT_SLOT_BASE + 7);

    // every partition: 16 changes with idle scrubbers, then the cached flows again
    for (int q = 0; q < 8; q++) lookup(others[q]);
    wait_idle(SETTLE_CYCLES);
    for (int change = 0; change < 16; change++) begin
      if (filler_present) rule_delete(9, filler, STATUS_DONE);
      else rule_insert(9, 3, 1, 1'b1, filler, STATUS_DONE);
      filler_present = !filler_present;
      lookup(random_key());
      lookup(hit_flow);
    end
    for (int q = 0; q < 8; q++) lookup(others[q]);
    wait_idle(SETTLE_CYCLES);
    for (int q = 0; q < 8; q++) lookup(others[q], 1'b1);
    for (int q = 0; q < 8; q++) read_counters(q, CNT_LOOKUPS, CNT_MISSES);

    // scrubbing under traffic: every partition refills its flows in the new
    // generation while its scrubber clears the old one
    begin
      bit [113:0] resident [192];
      bit [113:0] key;
      foreach (resident[i]) resident[i] = key_in_partition(3'(i % 8));
      for (int round = 0; round < 3; round++) begin
        if (filler_present) rule_delete(9, filler, STATUS_DONE);
        else rule_insert(9, 3, 1, 1'b1, filler, STATUS_DONE);
        filler_present = !filler_present;
        foreach (resident[i]) lookup(resident[i]);
        gap_percent = 50;
        for (int i = 0; i < 300; i++) begin
          key = resident[$urandom_range(191)];
          lookup(key, cached(key));
        end
        gap_percent = 0;
      end
      wait_idle(SETTLE_CYCLES);
      foreach (resident[i]) lookup(resident[i], 1'b1);
    end

    // Fills land while the scrubbers clear the old generation. After each
    // change 40 new flows of every partition fill, between lookups of flows
    // that must stay cached, and then every new flow must hit.
    for (int round = 0; round < 4; round++) begin
      bit [113:0] fresh [320];
      if (filler_present) rule_delete(9, filler, STATUS_DONE);
      else rule_insert(9, 3, 1, 1'b1, filler, STATUS_DONE);
      filler_present = !filler_present;
      for (int q = 0; q < 8; q++) lookup(others[q]);
      wait_idle(SETTLE_CYCLES);
      foreach (fresh[i]) begin
        fresh[i] = key_in_partition(3'(i));
        lookup(fresh[i]);
        if (i % 3 == 0) lookup(others[(i / 3) % 8], cached(others[(i / 3) % 8]));
      end
      wait_idle(SETTLE_CYCLES);
      foreach (fresh[i]) lookup(fresh[i], cached(fresh[i]));
    end

    // Flows cached in many sets of every partition under a rule that allows
    // every key must not hit 16 changes later, when their generation comes
    // round again. Lookups keep the caches busy between the changes.
    begin
      bit [113:0] cached_flows [320];
      tuple_write(11, 1'b1, 0, 0, 4'b0000, 5, STATUS_DONE);
      rule_insert(11, 5, 2, 1'b1, random_key(), STATUS_DONE);
      foreach (cached_flows[i]) begin
        cached_flows[i] = key_in_partition(3'(i));
        lookup(cached_flows[i]);
      end
      wait_idle(SETTLE_CYCLES);
      rule_delete(11, random_key(), STATUS_DONE);
      for (int change = 1; change < 16; change++) begin
        gap_percent = change % 3 == 0 ? 0 : 40;
        for (int i = 0; i < 24; i++) lookup(others[i % 8]);
        gap_percent = 0;
        if (filler_present) rule_delete(9, filler, STATUS_DONE);
        else rule_insert(9, 3, 1, 1'b1, filler, STATUS_DONE);
        filler_present = !filler_present;
      end
      foreach (cached_flows[i]) lookup(cached_flows[i]);
    end
    if (changes < 36) begin
      fail($sformatf("generation: only %0d changes applied", changes));
    end
  endtask

  // ================================================================ merge

  task test_merge();
    bit [113:0] key;
    bit [113:0] second;
    bit [2:0]   p;
    int         burst;

    ready_mode = READY_HIGH;
    standard_table();

    for (int round = 0; round < 12; round++) begin
      p     = 3'(round);
      burst = $urandom_range(24, 8);
      key   = full_probe_key(p);
      case (round % 3)
        1: rule_insert(0, 63, 1, 1'b1, key, STATUS_DONE);
        2: rule_insert(13, 5, 2, 1'b0, key, STATUS_DONE);
        default: ;
      endcase
      if (round >= 8) ready_mode = round[0] ? READY_LOW : READY_RANDOM;
      lookup(key);
      for (int i = 1; i < burst; i++) begin
        lookup(key);
      end
      ready_mode = READY_HIGH;
      counter_read(p, CNT_PROBES);
      counter_read(p, CNT_FILLS);
      counter_read(p, CNT_MISSES);
      counter_read(p, CNT_HITS);
      counter_read(p, CNT_EARLY);
    end

    // long merged bursts, every partition
    for (int q = 0; q < 8; q++) begin
      key = full_probe_key(3'(q));
      lookup(key);
      for (int i = 1; i < 40; i++) begin
        lookup(key);
      end
    end
    for (int q = 0; q < 8; q++) begin
      counter_read(q, CNT_PROBES);
    end

    // two new flows of one partition, interleaved
    p      = 3'($urandom);
    key    = full_probe_key(p);
    second = full_probe_key(p);
    lookup(key);
    lookup(second);
    for (int i = 0; i < 10; i++) begin
      lookup(key);
      lookup(second);
    end
    counter_read(p, CNT_PROBES);
    counter_read(p, CNT_FILLS);

    // new flows of every partition, interleaved
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    for (int round = 0; round < 2; round++) begin
      bit [113:0] flows [8];
      for (int q = 0; q < 8; q++) begin
        flows[q] = full_probe_key(3'(q));
      end
      for (int r = 0; r < 5; r++) begin
        for (int q = 0; q < 8; q++) begin
          lookup(flows[q]);
        end
      end
    end
    ready_mode = READY_HIGH;
    wait_idle();
    for (int q = 0; q < 8; q++) begin
      read_counters(q, CNT_LOOKUPS, CNT_UNMATCHED);
    end

    // four new flows of one cache set fit its four ways, in every partition
    begin
      bit [113:0] quad [32];
      for (int i = 0; i < 32; i++) begin
        quad[i] = i % 4 == 0 ? key_in_set(3'(i / 4), 8'($urandom)) : key_in_set(3'(i / 4), set_of(quad[i - i % 4]));
      end
      rule_insert(2, 45, 1, 1'b1, quad[5], STATUS_DONE);
      foreach (quad[i]) lookup(quad[i]);
      wait_idle(SETTLE_CYCLES);
      foreach (quad[i]) lookup(quad[i], 1'b1);
      wait_idle(SETTLE_CYCLES);
    end

    // ten new flows of one partition back to back, every partition in turn
    for (int q = 0; q < 8; q++) begin
      bit [113:0] deep [10];
      for (int k = 0; k < 10; k++) begin
        deep[k] = full_probe_key(3'(q));
        if (k % 2 == 1) rule_insert(6 + k, slot_bound[6 + k], k % 4, k[1], deep[k]);
      end
      foreach (deep[k]) lookup(deep[k]);
      counter_read(q, CNT_PROBES);
    end

    // Eight new flows of one partition with different verdicts, and the later
    // packets of all eight interleaved while their probes run
    for (int round = 0; round < 3; round++) begin
      bit [113:0] leaders [8];
      p = 3'($urandom);
      for (int k = 0; k < 8; k++) begin
        leaders[k] = full_probe_key(p);
        if (k != 0) rule_insert((round * 5 + k) % SLOTS, slot_bound[(round * 5 + k) % SLOTS], k % 4, k[0], leaders[k]);
      end
      foreach (leaders[k]) lookup(leaders[k]);
      for (int r = 0; r < 4; r++) begin
        for (int k = 7; k >= 0; k--) lookup(leaders[(k + 3 * r) % 8]);
      end
      counter_read(p, CNT_PROBES);
      counter_read(p, CNT_MISSES);
    end

    // A free or stale way is filled before a current entry is evicted. Sets
    // of every partition take flows over several generations, in changing
    // order, never more than four in one generation.
    begin
      bit [113:0] group [8][6];
      int         order [4][4] = '{'{0, 1, 2, -1}, '{3, 4, 5, 0}, '{5, 4, 3, 2}, '{2, 4, 1, 5}};
      for (int q = 0; q < 8; q++) begin
        group[q][0] = key_in_set(3'(q), 8'($urandom));
        for (int i = 1; i < 6; i++) group[q][i] = key_in_set(3'(q), set_of(group[q][0]));
      end
      filler_change(0);
      foreach (order[g]) begin
        for (int q = 0; q < 8; q++) begin
          foreach (order[g][i]) if (order[g][i] >= 0) lookup(group[q][order[g][i]]);
        end
        wait_idle(SETTLE_CYCLES);
        for (int q = 0; q < 8; q++) begin
          foreach (order[g][i]) if (order[g][i] >= 0) lookup(group[q][order[g][i]], 1'b1);
        end
        filler_change(0);
      end
    end

    // Four flows in each of two sets that differ in set bit b, one set per
    // partition. Key bit b + 3 reaches set bit b directly, so it is held at
    // 0 in the first four and at 1 in the others, and all eight must stay
    // cached. A set hash that drops or sticks that key bit puts all eight
    // flows in one set of four ways.
    for (int b = 0; b < 8; b++) begin
      bit [113:0] pair [8];
      bit [7:0]   set = 8'($urandom);
      set[b] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        do pair[i] = key_in_set(3'(b), i < 4 ? set : set | (8'(1) << b));
        while (pair[i][b + 3] != (i >= 4));
      end
      foreach (pair[i]) lookup(pair[i]);
      wait_idle(SETTLE_CYCLES);
      foreach (pair[i]) lookup(pair[i], 1'b1);
    end

    // Eight new flows of one set, one at a time. The first four take the
    // four ways, and each of the next four replaces the way that the
    // round-robin counter names, so exactly the last four stay cached.
    filler_change(0);
    begin
      bit [113:0] row [8][8];
      for (int q = 0; q < 8; q++) begin
        bit [7:0] set = 8'($urandom);
        for (int i = 0; i < 8; i++) row[q][i] = key_in_set(3'(q), set);
      end
      for (int i = 0; i < 8; i++) begin
        for (int q = 0; q < 8; q++) lookup(row[q][i]);
        wait_idle(SETTLE_CYCLES);
      end
      for (int q = 0; q < 8; q++) begin
        for (int i = 7; i >= 0; i--) begin
          lookup(row[q][i], 1'b0, int'(verdict_payload(classify(row[q][i]))) | (i >= 4 ? 16'h4000 : 16'h0000));
        end
      end
    end

    // six flows of one cache set, so that fills replace ways
    p = 3'($urandom);
    begin
      bit [113:0] shared [6];
      bit [7:0]   set = 8'($urandom);
      for (int i = 0; i < 6; i++) begin
        shared[i] = key_in_set(p, set);
        if (i % 2 == 0) rule_insert(i, slot_bound[i], i % 4, 1'b1, shared[i], STATUS_DONE);
      end
      for (int round = 0; round < 5; round++) begin
        for (int i = 0; i < 6; i++) begin
          lookup(shared[(i + round) % 6]);
        end
        wait_idle(SETTLE_CYCLES);
      end
    end
    read_counters(p, CNT_LOOKUPS, CNT_UNMATCHED);
  endtask

  // ========================================================= backpressure

  // A probe over every slot and a hit of a lower-numbered partition, accepted
  // 33 cycles later, reach the write ports in the same cycle. Lone hits of
  // the partitions below the probe's leave the round-robin pointer past the
  // hit's lane on any port that the two share, and the pointer moves only on
  // a grant. The probe therefore retires at its uncontended latency, and the
  // hit right behind it.
  task round_robin_pair(bit [113:0] flows [8], int older, int younger);
    bit [113:0]  probe_key = full_probe_key(3'(older));
    int unsigned probe_seq;
    longint      probe_cycle;

    // last grants in partition order
    for (int q = 0; q < older; q++) begin
      lookup(flows[q], 1'b1);
      wait_idle();
    end

    // results meet at the return arbiter
    lookup(probe_key);
    probe_seq   = tail_seq - 1;
    probe_cycle = last_accept_cycle;
    idle_cycles(PROBE_LATENCY - HIT_LATENCY - 1);
    lookup(flows[younger], 1'b1);
    if (last_accept_cycle != probe_cycle + PROBE_LATENCY - HIT_LATENCY) begin
      fail($sformatf("round robin: hit in partition %0d accepted %0d cycles after the probe, expected %0d",
                     younger, last_accept_cycle - probe_cycle, PROBE_LATENCY - HIT_LATENCY));
    end

    // probe first, then the hit
    while (head_seq <= probe_seq) @(negedge bus.clk);
    if (last_latency != PROBE_LATENCY) begin
      fail($sformatf("round robin: probe in partition %0d beside a hit in partition %0d retired after %0d cycles, expected %0d",
                     older, younger, last_latency, PROBE_LATENCY));
    end
    wait_idle();
    if (last_latency != HIT_LATENCY + 1) begin
      fail($sformatf("round robin: hit in partition %0d behind a probe in partition %0d retired after %0d cycles, expected %0d",
                     younger, older, last_latency, HIT_LATENCY + 1));
    end
  endtask

  task test_backpressure();
    int unsigned taken;
    bit [113:0] flows [8];
    bit [113:0] fresh [8];
    bit [113:0] hit_flow;
    longint     start_cycle;
    longint     span;
    int         p;

    ready_mode = READY_HIGH;
    standard_table();
    for (int q = 0; q < 8; q++) begin
      flows[q] = key_in_partition(3'(q));
      rule_insert(q, slot_bound[q], q % 4, q[0], flows[q], STATUS_DONE);
    end
    warm(flows);

    // round-robin order of the return ports
    for (int older = 1; older < 8; older++) begin
      for (int younger = 0; younger < older; younger++) begin
        round_robin_pair(flows, older, younger);
      end
    end

    // one flow in one partition at full rate, ready toggled
    p        = $urandom_range(7);
    hit_flow = flows[p];
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    for (int i = 0; i < 300; i++) lookup(hit_flow, 1'b1);
    ready_mode = READY_BURSTY;
    for (int i = 0; i < 300; i++) lookup(hit_flow, 1'b1);
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    for (int i = 0; i < 200; i++) lookup(hit_flow, 1'b1);

    // ready low until every retirement entry is taken, then full rate
    ready_mode  = READY_LOW;
    fork
      for (int i = 0; i < 120; i++) lookup(hit_flow, 1'b1);
      begin
        idle_cycles(150);
        if (pending_count() != RETIRE_SLOTS) begin
          fail($sformatf("backpressure: %0d entries taken when the stream stalled, expected 64", pending_count()));
        end
        if (bus.desc_ready) begin
          fail("backpressure: desc_ready high with every retirement entry taken");
        end
        if (!bus.verdict_valid) begin
          fail("backpressure: no verdict presented while verdict_ready is low");
        end
        ready_mode = READY_HIGH;
      end
    join
    for (int i = 0; i < 400; i++) begin
      lookup(hit_flow, 1'b1);
      if (i == 100) start_cycle = last_accept_cycle;
      if (i == 300) span = last_accept_cycle - start_cycle;
    end
    if (span != 200) begin
      fail($sformatf("backpressure: 200 hits took %0d cycles with verdict_ready high", span));
    end

    // Hits of one flow stay at one a cycle while a new flow in each other
    // partition finishes its probe and returns beside them. Those verdicts
    // come first, so a return port that holds them back fills the
    // retirement buffer and stops the hits.
    for (int b = 0; b < 8; b++) begin
      wait_idle();
      for (int q = 0; q < 8; q++) begin
        if (q != b) lookup(full_probe_key(3'(q)));
      end
      for (int i = 0; i < 100; i++) begin
        lookup(flows[b], 1'b1);
        if (i == 0) start_cycle = last_accept_cycle;
      end
      if (last_accept_cycle - start_cycle != 99) begin
        fail($sformatf("backpressure: 100 hits in partition %0d beside returning misses took %0d cycles",
                       b, last_accept_cycle - start_cycle + 1));
      end
    end

    // A verdict is presented at its latency while verdict_ready is low. Each
    // edge with ready high takes exactly one, and the next follows at once.
    for (int round = 0; round < 3; round++) begin
      wait_idle();
      ready_mode        = READY_MANUAL;
      bus.verdict_ready = 1'b0;
      idle_cycles(2 + round);
      for (int i = 0; i < 4; i++) lookup(hit_flow, 1'b1);
      idle_cycles(5);
      for (int i = 0; i < 4; i++) begin
        if (bus.verdict_valid !== 1'b1) begin
          fail($sformatf("backpressure: verdict %0d of 4 not presented while verdict_ready is low", i));
        end
        taken             = retire_total;
        bus.verdict_ready = 1'b1;
        @(negedge bus.clk);
        bus.verdict_ready = 1'b0;
        if (retire_total != taken + 1) begin
          fail("backpressure: an edge with verdict_ready high did not take exactly one verdict");
        end
        idle_cycles(round);
      end
      if (bus.verdict_valid !== 1'b0) begin
        fail("backpressure: verdict_valid high with no verdict left");
      end
      ready_mode = READY_HIGH;
    end

    // every partition returning together
    for (int round = 0; round < 3; round++) begin
      ready_mode    = round == 1 ? READY_BURSTY : READY_RANDOM;
      ready_percent = 60;
      for (int q = 0; q < 8; q++) begin
        fresh[q] = full_probe_key(3'(q));
      end
      for (int r = 0; r < 6; r++) begin
        for (int q = 0; q < 8; q++) begin
          lookup(fresh[q]);
        end
      end
      for (int i = 0; i < 160; i++) begin
        lookup(flows[i % 8], 1'b1);
      end
    end

    // probes that end in the same cycles in every partition, each with a
    // queue of merged misses: partition j is dispatched j cycles after
    // partition 0 and probes 16 - j / 2 slots
    for (int round = 0; round < 3; round++) begin
      ready_mode    = round == 0 ? READY_HIGH : (round == 1 ? READY_RANDOM : READY_BURSTY);
      ready_percent = 50;
      for (int q = 0; q < 8; q++) begin
        fresh[q] = full_probe_key(3'(q));
        if (q >= 2) rule_insert(15 - q / 2, slot_bound[15 - q / 2], q % 4, q[0], fresh[q]);
      end
      for (int r = 0; r < 8; r++) begin
        for (int q = 0; q < 8; q++) begin
          lookup(fresh[q]);
        end
      end
      wait_idle();
    end

    // Long bursts of results from three to eight partitions at once, so that
    // the return path stops each of them for many cycles
    ready_mode = READY_HIGH;
    for (int lanes = 3; lanes <= 8; lanes++) begin
      for (int j = 0; j < lanes; j++) begin
        fresh[j] = full_probe_key(3'(lanes + j));
        lookup(fresh[j]);
      end
      for (int r = 0; r < 56 / lanes; r++) begin
        for (int j = 0; j < lanes; j++) lookup(fresh[j]);
      end
      wait_idle();
    end

    // Descriptors held across every kind of stall: a full retirement buffer,
    // spent credits and drains, with and without gaps in the stream
    ready_mode    = READY_RANDOM;
    ready_percent = 25;
    for (int round = 0; round < 4; round++) begin
      gap_percent = 15 * round;
      for (int i = 0; i < 80; i++) begin
        case ($urandom_range(9))
          0:       counter_read($urandom_range(7), $urandom_range(CNT_UNMATCHED));
          1:       filler_change(0);
          2, 3:    lookup(full_probe_key(3'(p)));
          default: lookup(flows[$urandom_range(7)]);
        endcase
      end
    end
    gap_percent = 0;

    // acknowledgments among results, with gaps in the descriptor stream
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    gap_percent   = 30;
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 10; i++) lookup(flows[$urandom_range(7)]);
      counter_read($urandom_range(7), $urandom_range(CNT_UNMATCHED));
      lookup(flows[$urandom_range(7)]);
      tuple_write(8 + round % 8, 1'b1, slot_source_length[8 + round % 8],
                  slot_destination_length[8 + round % 8], slot_exact[8 + round % 8],
                  slot_bound[8 + round % 8] + 1, STATUS_DONE);
      lookup(flows[$urandom_range(7)]);
    end

    gap_percent = 0;
    ready_mode  = READY_HIGH;
    wait_idle();
    for (int q = 0; q < 8; q++) begin
      read_counters(q, CNT_LOOKUPS, CNT_MISSES);
    end
    read_all_counters(p);
  endtask

  // ================================================================ reset

  task warm(bit [113:0] flows [8]);
    for (int q = 0; q < 8; q++) lookup(flows[q]);
    wait_idle(SETTLE_CYCLES);
  endtask

  task reset_traffic(bit [113:0] flows [8], int count);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(3) == 0) begin
        lookup(random_key());
      end else begin
        lookup(flows[$urandom_range(7)]);
      end
    end
  endtask

  task reset_setup(ref bit [113:0] flows [8]);
    standard_table();
    for (int q = 0; q < 8; q++) begin
      flows[q] = key_in_partition(3'(q));
      rule_insert(q, slot_bound[q], q % 4, 1'b1, flows[q], STATUS_DONE);
    end
    warm(flows);
  endtask

  // Tuple writes are the first descriptors after a reset, each followed at
  // once by a lookup whose early exit depends on the new visiting order.
  task rank_after_reset();
    bit [113:0] key = random_key();
    bit [2:0]   p   = partition_for(key);
    tuple_write(4, 1'b1, 32, 32, 4'b1111, 40, STATUS_DONE);
    lookup(key);
    tuple_write(9, 1'b1, 16, 16, 4'b0000, 10, STATUS_DONE);
    lookup(key);
    rule_insert(4, 40, 2, 1'b1, key, STATUS_DONE);
    lookup(key);
    tuple_write(9, 1'b1, 16, 16, 4'b0000, 50, STATUS_DONE);
    lookup(key);
    counter_read(p, CNT_PROBES);
    counter_read(p, CNT_EARLY);
    counter_read(p, CNT_SLOT_BASE + 4);
  endtask

  task test_reset();
    bit [113:0] flows [8];
    bit [113:0] key;

    // alone, at the minimum length, with an access in the first cycle after it
    ready_mode = READY_HIGH;
    idle_cycles(5);
    bus.rst_n = 1'b0;
    repeat (4) @(posedge bus.clk);
    @(negedge bus.clk);
    bus.rst_n = 1'b1;
    key = random_key();
    lookup(key);
    if (last_init_cycles < INIT_MIN) fail("reset: initialization too short");
    wait_idle();

    // in mid-traffic, at a random phase, with verdict_ready toggled
    reset_setup(flows);
    wait_idle(SETTLE_CYCLES);
    for (int round = 0; round < 3; round++) begin
      ready_mode    = READY_RANDOM;
      ready_percent = 70;
      fork
        reset_traffic(flows, 150);
        begin
          idle_cycles($urandom_range(120, 20));
          apply_reset(4, 1'b1);
        end
      join
      ready_mode = READY_HIGH;
      wait_idle();
      // the configuration is gone
      for (int q = 0; q < 8; q++) lookup(flows[q]);
      rule_insert(1, 0, 0, 1'b1, flows[1], STATUS_DISABLED);
      reset_setup(flows);
      wait_idle(SETTLE_CYCLES);
    end
    for (int q = 0; q < 8; q++) read_counters(q, CNT_LOOKUPS, CNT_MISSES);

    // populated slots and counters are cleared
    apply_reset(4);
    wait_ready_after_reset();
    rank_after_reset();
    apply_reset(4);
    rank_after_reset();
    tuple_write(0, 1'b1, 8, 8, 4'b0000, 1, STATUS_DONE);
    read_all_counters(0);
    counter_read(3, CNT_LOOKUPS, 1'b1);

    // between the beats of a packet
    tuple_write(1, 1'b1, 32, 32, 4'b1111, 40, STATUS_DONE);
    put(config_beat(1'b0, insert_body(1, 20, 1, 1'b1)));
    idle_cycles(3);
    apply_reset(4);
    tuple_write(1, 1'b1, 16, 16, 4'b0000, 10, STATUS_DONE);
    rule_insert(1, 10, 2, 1'b1, flows[2], STATUS_DONE);
    lookup(flows[2]);
    wait_idle();

    // while a change waits for the drain
    apply_reset(4);
    wait_ready_after_reset();
    reset_setup(flows);
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          for (int q = 0; q < 8; q++) lookup(full_probe_key(3'(q)));
          rule_insert(0, 10, 0, 1'b0, flows[0]);
          lookup(flows[0]);
        end
        begin
          idle_cycles(10 + 4 * round);
          apply_reset(4);
        end
      join
      wait_idle();
      reset_setup(flows);
    end
    wait_idle(SETTLE_CYCLES);

    // with every retirement entry taken
    ready_mode = READY_LOW;
    fork
      reset_traffic(flows, 90);
      begin
        idle_cycles(100);
        apply_reset(4, 1'b1);
        ready_mode = READY_HIGH;
      end
    join
    wait_idle();

    // during initialization, then a long one
    apply_reset(4);
    idle_cycles(100);
    apply_reset(4, 1'b1);
    wait_ready_after_reset();
    apply_reset(40);
    wait_ready_after_reset();

    // normal operation afterwards
    reset_setup(flows);
    wait_idle(SETTLE_CYCLES);
    for (int i = 0; i < 40; i++) lookup(flows[i % 8], i >= 8);
    for (int q = 0; q < 8; q++) read_counters(q, CNT_LOOKUPS, CNT_UNMATCHED);
  endtask

  // =============================================================== random

  function int random_length();
    case ($urandom_range(5))
      0:       return 0;
      1:       return 32;
      2:       return 8 * $urandom_range(3, 1);
      default: return $urandom_range(32);
    endcase
  endfunction

  function bit key_settled(bit [113:0] key);
    if (!key_epoch.exists(key) || key_epoch[key] != epoch) return 1'b1;
    return key_pending[key] == 0 && cycle - key_retired[key] >= SETTLE_CYCLES;
  endfunction

  task random_tuple_write();
    int slot = $urandom_range(SLOTS - 1);
    if ($urandom_range(19) == 0) begin
      tuple_write(SLOTS + $urandom_range(31 - SLOTS), 1'b1, 8, 8, 4'b0000, 1, STATUS_BAD_SLOT);
    end else if (slot_rules[slot] > 0) begin
      case (slot_bound[slot] == 0 ? 2 : $urandom_range(3))
        0: tuple_write(slot, 1'b1, slot_source_length[slot], slot_destination_length[slot],
                       slot_exact[slot], $urandom_range(int'(slot_bound[slot]) - 1), STATUS_IN_USE);
        1: tuple_write(slot, $urandom_range(1), random_length(), random_length(), 4'($urandom),
                       $urandom_range(63));
        default: tuple_write(slot, 1'b1, slot_source_length[slot], slot_destination_length[slot],
                             slot_exact[slot], $urandom_range(63, slot_bound[slot]), STATUS_DONE);
      endcase
    end else if ($urandom_range(9) == 0) begin
      tuple_write(slot, 1'b1, $urandom_range(63, 33), random_length(), 4'($urandom), 10, STATUS_PREFIX);
    end else begin
      tuple_write(slot, $urandom_range(9) != 0, random_length(), random_length(), 4'($urandom),
                  $urandom_range(63), STATUS_DONE);
    end
  endtask

  task random_malformed(bit [113:0] key);
    bit [113:0] body;
    int         slot = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_enable[s]) slot = s;
    end
    case ($urandom_range(5))
      0: begin
        body = random_key();
        body[113:110] = $urandom_range(1) ? 4'd0 : 4'($urandom_range(15, 5));
        put(config_beat(1'b0, body), STATUS_UNKNOWN_OP);
        if ($urandom_range(1)) lookup(key);
        put(config_beat(1'b1, random_key()));
      end
      1: if (slot >= 0) begin
        put(config_beat(1'b1, insert_body(slot, 0, 1, 1'b1)), STATUS_LENGTH);
      end
      2: if (slot >= 0) begin
        put(config_beat(1'b0, delete_body(slot)), STATUS_LENGTH);
        put(config_beat(1'b0, key));
        put(config_beat(1'b1, key));
      end
      3: begin
        body = random_key();
        body[113:110] = OP_COUNTER;
        body[106:102] = 5'($urandom_range(COUNTER_COUNT - 1));
        put(config_beat(1'b0, body), STATUS_LENGTH);
        put(config_beat(1'b1, body));
      end
      default: if (slot >= 0) begin
        put(config_beat(1'b0, insert_body(slot, 0, 2, 1'b1)), STATUS_INTERRUPTED);
        lookup(key);
        if ($urandom_range(1)) begin
          put(config_beat(1'b0, key));
          lookup(random_key());
        end
        put(config_beat(1'b1, key));
      end
    endcase
  endtask

  task test_random();
    bit [113:0] pool [$];
    bit [113:0] key;
    int         slot;
    int         choice;
    int         operations = 1400;
    int unsigned changes_before;
    bit         reset_done;

    cycle_limit = 40000;
    for (int s = 0; s < SLOTS; s++) begin
      tuple_write(s, $urandom_range(6) != 0, random_length(), random_length(), 4'($urandom),
                  $urandom_range(63));
    end
    for (int i = 0; i < 40; i++) begin
      pool.push_back(random_key());
    end
    for (int i = 0; i < 48; i++) begin
      slot = $urandom_range(SLOTS - 1);
      rule_insert(slot, $urandom_range(int'(slot_bound[slot]) + 1), $urandom_range(3), $urandom_range(1),
                  pool[$urandom_range(pool.size() - 1)]);
    end

    for (int op = 0; op < operations; op++) begin
      if (op % 100 == 0) begin
        ready_mode    = $urandom_range(3);
        ready_percent = $urandom_range(90, 20);
        gap_percent   = $urandom_range(2) == 0 ? 25 : 0;
        if (ready_mode == READY_LOW) ready_mode = READY_RANDOM;
      end
      if (!reset_done && op == 700 && seed[0]) begin
        fork
          for (int i = 0; i < 30; i++) lookup(pool[$urandom_range(pool.size() - 1)]);
          begin
            idle_cycles($urandom_range(25, 2));
            apply_reset(4, 1'b1);
          end
        join
        reset_done = 1'b1;
        for (int s = 0; s < SLOTS; s++) begin
          tuple_write(s, 1'b1, random_length(), random_length(), 4'($urandom), $urandom_range(63));
        end
      end

      key = pool[$urandom_range(pool.size() - 1)];
      for (int tries = 0; tries < 4 && !key_settled(key); tries++) begin
        key = pool[$urandom_range(pool.size() - 1)];
      end
      choice = $urandom_range(99);
      if (choice < 50) begin
        lookup(key, cached(key));
      end else if (choice < 62) begin
        slot = $urandom_range(SLOTS - 1);
        key  = slot_enable[slot] ? variant(key, slot) : random_key();
        lookup(key);
      end else if (choice < 65) begin
        lookup(random_key());
      end else if (choice < 67) begin
        repeat ($urandom_range(8, 2)) lookup(key);
      end else if (choice < 75) begin
        slot = $urandom_range(SLOTS - 1);
        if ($urandom_range(7) == 0) slot = $urandom_range(31);
        changes_before = changes;
        rule_insert(slot, slot < SLOTS ? $urandom_range(int'(slot_bound[slot]) + 1) : 0,
                    $urandom_range(3), $urandom_range(1), $urandom_range(1) ? key : variant(key, slot % SLOTS));
        if (changes != changes_before && $urandom_range(1)) lookup_everywhere(key, slot);
        if ($urandom_range(1)) pool.push_back(random_key());
      end else if (choice < 81) begin
        slot = $urandom_range(SLOTS - 1);
        changes_before = changes;
        rule_delete(slot, $urandom_range(3) != 0 ? key : random_key());
        if (changes != changes_before && $urandom_range(1)) lookup_everywhere(key, slot);
      end else if (choice < 86) begin
        random_tuple_write();
      end else if (choice < 93) begin
        counter_read($urandom_range(7), $urandom_range(COUNTER_COUNT + 1), $urandom_range(5) == 0);
      end else if (choice < 96) begin
        random_malformed(key);
      end else begin
        idle_cycles($urandom_range(30));
      end
    end

    ready_mode  = READY_HIGH;
    gap_percent = 0;
    wait_idle(SETTLE_CYCLES);
    read_every_partition();
  endtask

  // ======================================================= directed cases

  // Merged misses take 17 - free of the sixteen waiter entries of partition
  // p, in arrival order: hole of them for a slow flow, one for a quick flow
  // and the rest for a second slow flow. The quick flow decides first and
  // frees its entry, which leaves free entries, one of them at position
  // hole. Hits of a cached flow must then issue in every cycle with two
  // entries free, and at least every other cycle with one, apart from the
  // blocker's fill and result.
  task hits_beside_waiters(bit [2:0] p, int hole, int free, bit [113:0] quick_rule_key, int quick_slot);
    bit [113:0]  hit_flow = key_in_partition(p);
    bit [113:0]  quick;
    bit [113:0]  blocker  = full_probe_key(p);
    bit [113:0]  first    = full_probe_key(p);
    bit [113:0]  second   = full_probe_key(p);
    int unsigned quick_seq;
    longint      accepted [$];
    longint      span;

    do quick = variant_in_partition(quick_rule_key, quick_slot, p);
    while (classify(quick).visited != quick_slot + 1 || key_epoch.exists(quick));
    lookup(hit_flow);
    wait_idle(SETTLE_CYCLES);

    lookup(quick);
    quick_seq = tail_seq - 1;
    lookup(blocker);
    lookup(first);
    repeat (hole) lookup(first);
    lookup(quick);
    lookup(second);
    repeat (16 - free - hole) lookup(second);
    while (head_seq <= quick_seq) @(negedge bus.clk);

    for (int i = 0; i < 24; i++) begin
      lookup(hit_flow, 1'b1);
      accepted.push_back(last_accept_cycle);
    end
    // The first eight ride on credits, so the rest show the issue rate.
    span = accepted[23] - accepted[8];
    if (span > 15 * (3 - free) + 3) begin
      fail($sformatf("hits beside merged misses, %0d free with a hole at %0d: 16 accepted in %0d cycles",
                     free, hole, span + 1));
    end
    wait_idle();
  endtask

  // Results of four partitions meet at the retirement buffer: three return
  // long runs of merged misses, and the fourth the merged misses of two of
  // its own six new flows. Of the last two flows of the fourth partition,
  // the later one in arrival order decides a cycle earlier, so its result
  // waits behind the other's while its fill finishes. The counter reads
  // behind them need every lookup reported complete. Lag moves the fourth
  // partition's flows against the others.
  task results_behind_fills(int first_partition, bit [113:0] bases [SLOTS], int lag);
    bit [2:0]   target = 3'(first_partition);
    bit [113:0] leaders [4];
    bit [113:0] flows [6];
    int         slots [6] = '{0, 0, 9, 9, 5, 4};
    for (int q = 1; q < 4; q++) leaders[q] = full_probe_key(3'(first_partition + q));
    foreach (flows[k]) begin
      do flows[k] = variant_in_partition(bases[slots[k]], slots[k], target);
      while (classify(flows[k]).visited != ((slots[k] == 0) ? 1 : slots[k] + 1) || key_epoch.exists(flows[k]));
    end
    for (int q = 1; q < 4; q++) lookup(leaders[q]);
    idle_cycles(lag);
    foreach (flows[k]) lookup(flows[k]);
    for (int m = 0; m < 7; m++) begin
      lookup(flows[2]);
      lookup(flows[3]);
    end
    for (int m = 0; m < 12; m++) begin
      for (int q = 1; q < 4; q++) lookup(leaders[q]);
    end
    for (int q = 0; q < 4; q++) counter_read(first_partition + q, CNT_FILLS);
  endtask

  // ========================================================== model cases

  task test_cases();
    bit [113:0] flow    = make_key(32'h0a00_0001, 32'h0a00_0002, 16'd1234, 16'd80, 8'd6, 10'd7);
    bit [113:0] other;
    bit [113:0] keys [$];
    bit [7:0]   buckets [8] = '{8'h00, 8'hff, 8'h0f, 8'hf0, 8'h33, 8'hcc, 8'h55, 8'haa};
    bit [113:0] bases [SLOTS];
    bit [2:0]   p       = partition_for(flow);
    int         allowed = payload_of(1'b1, 1'b0, 1'b1, 2'd1, 5'd0);
    int         denied  = payload_of(1'b0, 1'b0, 1'b0, 2'd0, 5'd0);
    bit         present;

    ready_mode = READY_HIGH;

    // delete on the cycle after a lookup of its own flow
    tuple_write(0, 1'b1, 32, 32, 4'b1111, 63, STATUS_DONE);
    rule_insert(0, 10, 1, 1'b1, flow, STATUS_DONE);
    lookup(flow, 1'b0, allowed);
    rule_delete(0, flow, STATUS_DONE);
    lookup(flow, 1'b0, denied);
    lookup(flow);
    counter_read(p, CNT_LOOKUPS, 1'b0, 3);
    wait_idle();

    // 20 changes after the flow was cached, with another flow of its partition
    apply_reset(4);
    wait_ready_after_reset();
    other = key_in_partition(p);
    tuple_write(0, 1'b1, 32, 32, 4'b1111, 63, STATUS_DONE);
    rule_insert(0, 10, 1, 1'b1, flow, STATUS_DONE);
    lookup(flow, 1'b0, allowed);
    wait_idle(SETTLE_CYCLES);
    lookup(flow, 1'b1);
    rule_delete(0, flow, STATUS_DONE);
    for (int i = 0; i < 19; i++) begin
      tuple_write(1, 1'b1, i, 32 - i, 4'(i), i, STATUS_DONE);
      repeat (8) lookup(other);
      lookup({114{1'b1}});
      // 16 changes after the flow was cached, its old generation is current again
      if (i == 14) lookup(flow, 1'b0, denied);
    end
    lookup(flow, 1'b0, denied);
    wait_idle();

    // a second lookup of a new flow after every gap up to beyond the latency
    for (int gap = 0; gap <= 45; gap++) begin
      if (present) rule_delete(0, flow, STATUS_DONE);
      else rule_insert(0, 10, 1, 1'b1, flow, STATUS_DONE);
      present = !present;
      lookup(flow, 1'b0, present ? allowed : denied);
      idle_cycles(gap);
      lookup(flow);
      counter_read(p, CNT_PROBES);
    end
    wait_idle();

    // Memory contents after a reset are never assumed. Slots that keep no key
    // bits see one bucket each, and rules in buckets with every index bit at
    // 0 and at 1 are seen from every partition.
    apply_reset(4);
    wait_ready_after_reset();
    for (int s = 0; s < SLOTS; s++) begin
      tuple_write(s, 1'b1, 0, 0, 4'b0000, 63 - 2 * s, STATUS_DONE);
    end
    for (int q = 0; q < 8; q++) begin
      lookup(key_in_partition(3'(q)), 1'b0, denied);
    end
    tuple_write(5, 1'b1, 24, 24, 4'b1110, 61, STATUS_DONE);
    foreach (buckets[i]) begin
      keys.push_back(key_for_bucket(5, buckets[i]));
      rule_insert(5, 40 + i, i % 4, i[0], keys[i], STATUS_DONE);
    end
    foreach (keys[i]) begin
      lookup_everywhere(keys[i], 5);
    end
    read_every_partition();

    // A second packet of a quick flow arrives around the end of its probe,
    // while four slow new flows of the same partition still probe. Slot 0
    // keeps only the protocol and allows protocol 17 at the highest priority.
    apply_reset(4);
    wait_ready_after_reset();
    standard_table();
    tuple_write(0, 1'b1, 0, 0, 4'b0010, 63, STATUS_DONE);
    rule_insert(0, 63, 3, 1'b1, make_key(0, 0, 0, 0, 8'd17, 0), STATUS_DONE);
    for (int gap = 0; gap <= 45; gap++) begin
      bit [113:0] slow [8][4];
      bit [113:0] quick [8];
      for (int q = 0; q < 8; q++) begin
        quick[q]        = key_in_partition(3'(q));
        quick[q][17:10] = 8'd17;
        quick[q]        = steer(quick[q], 11'h007, 11'(q), 114'h03ff);
        for (int k = 0; k < 4; k++) slow[q][k] = full_probe_key(3'(q));
      end
      for (int k = 0; k < 4; k++) begin
        for (int q = 0; q < 8; q++) lookup(slow[q][k]);
      end
      for (int q = 0; q < 8; q++) lookup(quick[q]);
      idle_cycles(gap);
      for (int q = 0; q < 8; q++) lookup(quick[q]);
      for (int k = 3; k >= 0; k--) begin
        for (int q = 0; q < 8; q++) lookup(slow[q][k]);
      end
    end

    // Probes of known length: a rule in every slot at the slot's bound, so
    // that a flow matching the rule of slot s stops after slot s wherever
    // the next bound is lower.
    apply_reset(4);
    wait_ready_after_reset();
    standard_table();
    tuple_write(0, 1'b1, 0, 0, 4'b0010, 63, STATUS_DONE);
    bases[0] = make_key(0, 0, 0, 0, 8'd17, 0);
    rule_insert(0, 63, 3, 1'b1, bases[0], STATUS_DONE);
    for (int s = 1; s < SLOTS; s++) begin
      do bases[s] = random_key(); while (bases[s][17:10] == 8'd17);
      rule_insert(s, slot_bound[s], s % 4, s[0], bases[s], STATUS_DONE);
    end
    for (int free = 1; free <= 2; free++) begin
      for (int hole = 0; hole <= 16 - free; hole++) begin
        hits_beside_waiters(3'(hole), hole, free, bases[9], 9);
      end
    end
    for (int q = 0; q < 8; q++) begin
      hits_beside_waiters(3'(q), 0, 1, bases[9], 9);
      hits_beside_waiters(3'(q), 15, 1, bases[9], 9);
    end
    for (int lag = 0; lag < 8; lag++) begin
      results_behind_fills(4 * (lag % 2), bases, lag);
    end
  endtask

