// ============================================================================
// titania_acl.sv
// Titania-ACL top level
// ============================================================================

module titania_acl
  import acl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [129:0] desc_data,
  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [31:0]  verdict_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ------------------------------------------------------------------ signals
  logic                                    rst_sync_n;
  logic [PARTITIONS-1:0]                   partition_rst_n;

  logic                                    head_valid;
  logic [DESC_BITS-1:0]                    head_data;
  logic [2:0]                              head_partition;
  logic                                    head_pop;
  logic                                    head_drop;
  logic                                    hold_release;
  logic                                    partitions_ready;

  logic                                    lookup_permit;
  logic                                    beat_take;
  logic                                    beat_allocate;
  logic [1:0]                              beat_kind;
  logic [RETIRE_BITS-1:0]                  allocation_slot;
  logic                                    partitions_idle;
  logic                                    command_valid;
  logic [PARTITIONS-1:0]                   command_targets;
  logic [1:0]                              command_op;
  logic [SLOT_BITS-1:0]                    command_slot;
  logic [7:0]                              command_bucket;
  logic [8:0]                              command_rule;
  logic [TUPLE_BITS-1:0]                   command_tuple;
  logic [5:0]                              command_counter;
  logic [KEY_BITS-1:0]                     command_key;
  logic [GEN_BITS-1:0]                     generation;
  logic                                    ack_valid;
  logic [RETIRE_BITS-1:0]                  ack_slot;
  logic [PAYLOAD_BITS-1:0]                 ack_payload;
  logic                                    ack_granted;

  logic [PARTITIONS-1:0]                   bus_lookup_valid;
  logic [KEY_BITS-1:0]                     bus_lookup_key;
  logic [RETIRE_BITS-1:0]                  bus_lookup_slot;
  logic [PARTITIONS-1:0]                   bus_config_valid;
  logic [1:0]                              bus_config_op;
  logic [SLOT_BITS-1:0]                    bus_config_slot;
  logic [7:0]                              bus_config_bucket;
  logic [8:0]                              bus_config_rule;
  logic [TUPLE_BITS-1:0]                   bus_config_tuple;
  logic [5:0]                              bus_config_counter;
  logic [GEN_BITS-1:0]                     bus_config_generation;
  logic                                    bus_allocation_valid;
  logic [TAG_BITS-1:0]                     bus_allocation_tag;
  logic [1:0]                              bus_allocation_kind;

  logic [PARTITIONS-1:0]                   spine_lookup_valid;
  logic [KEY_BITS-1:0]                     spine_lookup_key;
  logic [RETIRE_BITS-1:0]                  spine_lookup_slot;
  logic [PARTITIONS-1:0]                   spine_config_valid;
  logic [1:0]                              spine_config_op;
  logic [SLOT_BITS-1:0]                    spine_config_slot;
  logic [7:0]                              spine_config_bucket;
  logic [8:0]                              spine_config_rule;
  logic [TUPLE_BITS-1:0]                   spine_config_tuple;
  logic [5:0]                              spine_config_counter;
  logic [GEN_BITS-1:0]                     spine_config_generation;
  logic                                    spine_allocation_valid;
  logic [TAG_BITS-1:0]                     spine_allocation_tag;
  logic [1:0]                              spine_allocation_kind;

  logic [PARTITIONS-1:0]                   result_valid;
  logic [PARTITIONS-1:0]                   result_ready;
  logic [PARTITIONS-1:0][RETIRE_BITS-1:0]  result_slot;
  logic [PARTITIONS-1:0][PAYLOAD_BITS-1:0] result_payload;
  logic [PARTITIONS-1:0]                   lookup_credit;
  logic [PARTITIONS-1:0]                   lookup_done;
  logic [PARTITIONS-1:0]                   config_done;
  logic [PARTITIONS-1:0][1:0]              config_status;
  logic [PARTITIONS-1:0][15:0]             config_read_data;
  logic [PARTITIONS-1:0][GEN_BITS-1:0]     config_sweep_gen;
  logic [PARTITIONS-1:0]                   config_ready;

  logic [PARTITIONS-1:0]                   credit_return;
  logic [PARTITIONS-1:0]                   done_return;
  logic [PARTITIONS-1:0]                   config_done_return;
  logic [PARTITIONS-1:0][1:0]              config_status_return;
  logic [PARTITIONS-1:0][15:0]             config_read_data_return;
  logic [PARTITIONS-1:0][GEN_BITS-1:0]     config_sweep_gen_return;
  logic                                    retire_return;

  logic [PARTITIONS:0]                     request_valid;
  logic [PARTITIONS:0][RETIRE_BITS-1:0]    request_slot;
  logic [PARTITIONS:0][PAYLOAD_BITS-1:0]   request_payload;
  logic [PARTITIONS:0]                     request_grant;
  logic [1:0]                              write_valid;
  logic [1:0][RETIRE_BITS-1:0]             write_slot;
  logic [1:0][PAYLOAD_BITS-1:0]            write_payload;

  logic                                    retire_head_valid;
  logic [VERDICT_BITS-1:0]                 retire_head_word;
  logic                                    retire_advance;
  logic                                    retire;
  logic [31:0]                             partition_scan_in;
  logic [31:0]                             partition_scan_out;

  // -------------------------------------------------------------------- reset
  sync_reset u_sync_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // one spine stage carries the reset to each partition
  always_ff @(posedge clk) begin
    partition_rst_n <= {PARTITIONS{rst_sync_n}};
  end

  // ---------------------------------------------------------------- west end
  descriptor_input u_descriptor_input (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .partitions_ready (partitions_ready),
    .hold_release     (hold_release),
    .head_drop        (head_drop),
    .retire_return    (retire_return),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_data        (head_data),
    .head_partition   (head_partition)
  );

  dispatcher u_dispatcher (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .head_partition        (head_partition),
    .head_pop              (head_pop),
    .head_drop             (head_drop),
    .lookup_permit         (lookup_permit),
    .beat_take             (beat_take),
    .beat_allocate         (beat_allocate),
    .beat_kind             (beat_kind),
    .allocation_slot       (allocation_slot),
    .partitions_idle       (partitions_idle),
    .command_valid         (command_valid),
    .command_targets       (command_targets),
    .command_op            (command_op),
    .command_slot          (command_slot),
    .command_bucket        (command_bucket),
    .command_rule          (command_rule),
    .command_tuple         (command_tuple),
    .command_counter       (command_counter),
    .command_key           (command_key),
    .generation            (generation),
    .credit_return         (credit_return),
    .done_return           (done_return),
    .bus_lookup_valid      (bus_lookup_valid),
    .bus_lookup_key        (bus_lookup_key),
    .bus_lookup_slot       (bus_lookup_slot),
    .bus_config_valid      (bus_config_valid),
    .bus_config_op         (bus_config_op),
    .bus_config_slot       (bus_config_slot),
    .bus_config_bucket     (bus_config_bucket),
    .bus_config_rule       (bus_config_rule),
    .bus_config_tuple      (bus_config_tuple),
    .bus_config_counter    (bus_config_counter),
    .bus_config_generation (bus_config_generation),
    .bus_allocation_valid  (bus_allocation_valid),
    .bus_allocation_tag    (bus_allocation_tag),
    .bus_allocation_kind   (bus_allocation_kind)
  );

  update_engine u_update_engine (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .lookup_permit    (lookup_permit),
    .beat_take        (beat_take),
    .beat_allocate    (beat_allocate),
    .beat_kind        (beat_kind),
    .hold_release     (hold_release),
    .allocation_slot  (allocation_slot),
    .partitions_idle  (partitions_idle),
    .command_valid    (command_valid),
    .command_targets  (command_targets),
    .command_op       (command_op),
    .command_slot     (command_slot),
    .command_bucket   (command_bucket),
    .command_rule     (command_rule),
    .command_tuple    (command_tuple),
    .command_counter  (command_counter),
    .command_key      (command_key),
    .generation       (generation),
    .config_done      (config_done_return),
    .config_status    (config_status_return),
    .config_read_data (config_read_data_return),
    .config_sweep_gen (config_sweep_gen_return),
    .ack_valid        (ack_valid),
    .ack_slot         (ack_slot),
    .ack_payload      (ack_payload),
    .ack_granted      (ack_granted)
  );

  // ------------------------------------------------------------ spine middle
  spine_forward u_spine_forward (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .in_lookup_valid      (bus_lookup_valid),
    .in_lookup_key        (bus_lookup_key),
    .in_lookup_slot       (bus_lookup_slot),
    .in_config_valid      (bus_config_valid),
    .in_config_op         (bus_config_op),
    .in_config_slot       (bus_config_slot),
    .in_config_bucket     (bus_config_bucket),
    .in_config_rule       (bus_config_rule),
    .in_config_tuple      (bus_config_tuple),
    .in_config_counter    (bus_config_counter),
    .in_config_generation (bus_config_generation),
    .in_allocation_valid  (bus_allocation_valid),
    .in_allocation_tag    (bus_allocation_tag),
    .in_allocation_kind   (bus_allocation_kind),
    .lookup_valid         (spine_lookup_valid),
    .lookup_key           (spine_lookup_key),
    .lookup_slot          (spine_lookup_slot),
    .config_valid         (spine_config_valid),
    .config_op            (spine_config_op),
    .config_slot          (spine_config_slot),
    .config_bucket        (spine_config_bucket),
    .config_rule          (spine_config_rule),
    .config_tuple         (spine_config_tuple),
    .config_counter       (spine_config_counter),
    .config_generation    (spine_config_generation),
    .allocation_valid     (spine_allocation_valid),
    .allocation_tag       (spine_allocation_tag),
    .allocation_kind      (spine_allocation_kind)
  );

  spine_return u_spine_return (
    .clk                     (clk),
    .rst_n                   (rst_sync_n),
    .scan_en                 (scan_en),
    .result_valid            (result_valid),
    .result_ready            (result_ready),
    .result_slot             (result_slot),
    .result_payload          (result_payload),
    .lookup_credit           (lookup_credit),
    .lookup_done             (lookup_done),
    .config_done             (config_done),
    .config_status           (config_status),
    .config_read_data        (config_read_data),
    .config_sweep_gen        (config_sweep_gen),
    .config_ready            (config_ready),
    .ack_valid               (ack_valid),
    .ack_slot                (ack_slot),
    .ack_payload             (ack_payload),
    .retire                  (retire),
    .request_valid           (request_valid),
    .request_slot            (request_slot),
    .request_payload         (request_payload),
    .request_grant           (request_grant),
    .credit_return           (credit_return),
    .done_return             (done_return),
    .config_done_return      (config_done_return),
    .config_status_return    (config_status_return),
    .config_read_data_return (config_read_data_return),
    .config_sweep_gen_return (config_sweep_gen_return),
    .partitions_ready        (partitions_ready),
    .ack_granted             (ack_granted),
    .retire_return           (retire_return)
  );

  return_arbiter u_return_arbiter (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .request_valid   (request_valid),
    .request_slot    (request_slot),
    .request_payload (request_payload),
    .request_grant   (request_grant),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_payload   (write_payload)
  );

  // ---------------------------------------------------------------- east end
  retirement_buffer u_retirement_buffer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .allocation_valid (spine_allocation_valid),
    .allocation_tag   (spine_allocation_tag),
    .allocation_kind  (spine_allocation_kind),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_payload    (write_payload),
    .head_valid       (retire_head_valid),
    .head_word        (retire_head_word),
    .advance          (retire_advance)
  );

  verdict_output u_verdict_output (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .head_valid    (retire_head_valid),
    .head_word     (retire_head_word),
    .advance       (retire_advance),
    .retire        (retire),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data)
  );

  // --------------------------------------------------------------- partitions
  acl_partition u_partition_0 (
    .clk               (clk),
    .rst_n             (partition_rst_n[0]),
    .lookup_valid      (spine_lookup_valid[0]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[0]),
    .lookup_done       (lookup_done[0]),
    .result_valid      (result_valid[0]),
    .result_ready      (result_ready[0]),
    .result_slot       (result_slot[0]),
    .result_payload    (result_payload[0]),
    .config_valid      (spine_config_valid[0]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[0]),
    .config_status     (config_status[0]),
    .config_read_data  (config_read_data[0]),
    .config_sweep_gen  (config_sweep_gen[0]),
    .config_ready      (config_ready[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[3:0]),
    .scan_out          (partition_scan_out[3:0])
  );

  acl_partition u_partition_1 (
    .clk               (clk),
    .rst_n             (partition_rst_n[1]),
    .lookup_valid      (spine_lookup_valid[1]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[1]),
    .lookup_done       (lookup_done[1]),
    .result_valid      (result_valid[1]),
    .result_ready      (result_ready[1]),
    .result_slot       (result_slot[1]),
    .result_payload    (result_payload[1]),
    .config_valid      (spine_config_valid[1]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[1]),
    .config_status     (config_status[1]),
    .config_read_data  (config_read_data[1]),
    .config_sweep_gen  (config_sweep_gen[1]),
    .config_ready      (config_ready[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[7:4]),
    .scan_out          (partition_scan_out[7:4])
  );

  acl_partition u_partition_2 (
    .clk               (clk),
    .rst_n             (partition_rst_n[2]),
    .lookup_valid      (spine_lookup_valid[2]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[2]),
    .lookup_done       (lookup_done[2]),
    .result_valid      (result_valid[2]),
    .result_ready      (result_ready[2]),
    .result_slot       (result_slot[2]),
    .result_payload    (result_payload[2]),
    .config_valid      (spine_config_valid[2]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[2]),
    .config_status     (config_status[2]),
    .config_read_data  (config_read_data[2]),
    .config_sweep_gen  (config_sweep_gen[2]),
    .config_ready      (config_ready[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[11:8]),
    .scan_out          (partition_scan_out[11:8])
  );

  acl_partition u_partition_3 (
    .clk               (clk),
    .rst_n             (partition_rst_n[3]),
    .lookup_valid      (spine_lookup_valid[3]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[3]),
    .lookup_done       (lookup_done[3]),
    .result_valid      (result_valid[3]),
    .result_ready      (result_ready[3]),
    .result_slot       (result_slot[3]),
    .result_payload    (result_payload[3]),
    .config_valid      (spine_config_valid[3]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[3]),
    .config_status     (config_status[3]),
    .config_read_data  (config_read_data[3]),
    .config_sweep_gen  (config_sweep_gen[3]),
    .config_ready      (config_ready[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[15:12]),
    .scan_out          (partition_scan_out[15:12])
  );

  acl_partition u_partition_4 (
    .clk               (clk),
    .rst_n             (partition_rst_n[4]),
    .lookup_valid      (spine_lookup_valid[4]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[4]),
    .lookup_done       (lookup_done[4]),
    .result_valid      (result_valid[4]),
    .result_ready      (result_ready[4]),
    .result_slot       (result_slot[4]),
    .result_payload    (result_payload[4]),
    .config_valid      (spine_config_valid[4]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[4]),
    .config_status     (config_status[4]),
    .config_read_data  (config_read_data[4]),
    .config_sweep_gen  (config_sweep_gen[4]),
    .config_ready      (config_ready[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[19:16]),
    .scan_out          (partition_scan_out[19:16])
  );

  acl_partition u_partition_5 (
    .clk               (clk),
    .rst_n             (partition_rst_n[5]),
    .lookup_valid      (spine_lookup_valid[5]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[5]),
    .lookup_done       (lookup_done[5]),
    .result_valid      (result_valid[5]),
    .result_ready      (result_ready[5]),
    .result_slot       (result_slot[5]),
    .result_payload    (result_payload[5]),
    .config_valid      (spine_config_valid[5]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[5]),
    .config_status     (config_status[5]),
    .config_read_data  (config_read_data[5]),
    .config_sweep_gen  (config_sweep_gen[5]),
    .config_ready      (config_ready[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[23:20]),
    .scan_out          (partition_scan_out[23:20])
  );

  acl_partition u_partition_6 (
    .clk               (clk),
    .rst_n             (partition_rst_n[6]),
    .lookup_valid      (spine_lookup_valid[6]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[6]),
    .lookup_done       (lookup_done[6]),
    .result_valid      (result_valid[6]),
    .result_ready      (result_ready[6]),
    .result_slot       (result_slot[6]),
    .result_payload    (result_payload[6]),
    .config_valid      (spine_config_valid[6]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[6]),
    .config_status     (config_status[6]),
    .config_read_data  (config_read_data[6]),
    .config_sweep_gen  (config_sweep_gen[6]),
    .config_ready      (config_ready[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[27:24]),
    .scan_out          (partition_scan_out[27:24])
  );

  acl_partition u_partition_7 (
    .clk               (clk),
    .rst_n             (partition_rst_n[7]),
    .lookup_valid      (spine_lookup_valid[7]),
    .lookup_key        (spine_lookup_key),
    .lookup_slot       (spine_lookup_slot),
    .lookup_credit     (lookup_credit[7]),
    .lookup_done       (lookup_done[7]),
    .result_valid      (result_valid[7]),
    .result_ready      (result_ready[7]),
    .result_slot       (result_slot[7]),
    .result_payload    (result_payload[7]),
    .config_valid      (spine_config_valid[7]),
    .config_op         (spine_config_op),
    .config_slot       (spine_config_slot),
    .config_bucket     (spine_config_bucket),
    .config_rule       (spine_config_rule),
    .config_tuple      (spine_config_tuple),
    .config_counter    (spine_config_counter),
    .config_generation (spine_config_generation),
    .config_done       (config_done[7]),
    .config_status     (config_status[7]),
    .config_read_data  (config_read_data[7]),
    .config_sweep_gen  (config_sweep_gen[7]),
    .config_ready      (config_ready[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (partition_scan_in[31:28]),
    .scan_out          (partition_scan_out[31:28])
  );

  // ------------------------------------------------------------ scan gating
  // The partitions' chains cross the spine only while scan_en is high, so in
  // functional mode their ends are no timing paths to the north pins, which
  // lie up to 500 um away.
  assign partition_scan_in   = scan_in[35:4] & {32{scan_en}};
  assign scan_out[35:4]      = partition_scan_out & {32{scan_en}};

  // the top's own chains are stitched in the layout
  assign scan_out[3:0] = 4'b0000;

endmodule
