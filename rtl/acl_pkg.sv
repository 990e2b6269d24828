// ============================================================================
// acl_pkg.sv
// Shared sizes, formats and hash functions
// ============================================================================

package acl_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TUPLE_SLOTS     = 16;
  localparam int PARTITIONS      = 8;
  localparam int KEY_BITS        = 114;
  localparam int TAG_BITS        = 14;
  localparam int DESC_BITS       = 130;
  localparam int VERDICT_BITS    = 32;
  localparam int PAYLOAD_BITS    = 16;
  localparam int RETIRE_SLOTS    = 64;
  localparam int RETIRE_BITS     = 6;
  localparam int QUEUE_DEPTH     = 8;
  localparam int CREDITS         = 8;
  localparam int SETS            = 256;
  localparam int WAYS            = 4;
  localparam int BANKS           = 4;
  localparam int SLOT_BITS       = 5;
  localparam int PRIORITY_BITS   = 6;
  localparam int CLASS_BITS      = 2;
  localparam int GEN_BITS        = 4;
  localparam int TUPLE_BITS      = 23;
  localparam int COUNTER_BITS    = 32;
  localparam int COUNTERS        = 8 + TUPLE_SLOTS;

  // ------------------------------------------------------- descriptor bits
  localparam int DESC_LAST       = 129;
  localparam int DESC_TYPE       = 128;
  localparam int DESC_TAG_HI     = 127;
  localparam int DESC_TAG_LO     = 114;

  // --------------------------------------------------- configuration codes
  localparam logic [3:0] OP_INSERT       = 4'd1;
  localparam logic [3:0] OP_DELETE       = 4'd2;
  localparam logic [3:0] OP_TUPLE        = 4'd3;
  localparam logic [3:0] OP_COUNTER      = 4'd4;

  localparam logic [1:0] CMD_INSERT      = 2'd0;
  localparam logic [1:0] CMD_DELETE      = 2'd1;
  localparam logic [1:0] CMD_TUPLE       = 2'd2;
  localparam logic [1:0] CMD_COUNTER     = 2'd3;

  localparam logic [1:0] PART_DONE       = 2'd0;
  localparam logic [1:0] PART_FULL       = 2'd1;
  localparam logic [1:0] PART_DUPLICATE  = 2'd2;
  localparam logic [1:0] PART_NOT_FOUND  = 2'd3;

  localparam logic [7:0] STATUS_DONE        = 8'd0;
  localparam logic [7:0] STATUS_UNKNOWN_OP  = 8'd1;
  localparam logic [7:0] STATUS_LENGTH      = 8'd2;
  localparam logic [7:0] STATUS_INTERRUPTED = 8'd3;
  localparam logic [7:0] STATUS_BAD_SLOT    = 8'd4;
  localparam logic [7:0] STATUS_DISABLED    = 8'd5;
  localparam logic [7:0] STATUS_PRIORITY    = 8'd6;
  localparam logic [7:0] STATUS_FULL        = 8'd7;
  localparam logic [7:0] STATUS_DUPLICATE   = 8'd8;
  localparam logic [7:0] STATUS_NOT_FOUND   = 8'd9;
  localparam logic [7:0] STATUS_IN_USE      = 8'd10;
  localparam logic [7:0] STATUS_PREFIX      = 8'd11;
  localparam logic [7:0] STATUS_BAD_COUNTER = 8'd12;

  localparam logic [1:0] KIND_VERDICT    = 2'd0;
  localparam logic [1:0] KIND_ACK        = 2'd1;
  localparam logic [1:0] KIND_COUNTER    = 2'd2;

  // ------------------------------------------------------- memory layouts
  localparam logic [4:0] EMPTY_SLOT      = 5'd31;

  localparam int CACHE_VALID     = 114;
  localparam int CACHE_ALLOW     = 115;
  localparam int CACHE_CLASS_LO  = 116;
  localparam int CACHE_MATCHED   = 118;
  localparam int CACHE_SLOT_LO   = 119;
  localparam int CACHE_GEN_LO    = 124;

  localparam int RULE_SLOT_LO    = 114;
  localparam int RULE_PRIO_LO    = 119;
  localparam int RULE_CLASS_LO   = 125;
  localparam int RULE_ALLOW      = 127;

  // ------------------------------------------------------ hash functions
  function automatic logic [15:0] rotate_left(input logic [15:0] value, input int amount);
    rotate_left = (value << amount) | (value >> (16 - amount));
  endfunction

  function automatic logic [15:0] key_chunk(input logic [KEY_BITS-1:0] key, input int index);
    logic [127:0] padded;
    padded = {14'b0, key};
    key_chunk = padded[16*index +: 16];
  endfunction

  function automatic logic [15:0] flow_hash(input logic [KEY_BITS-1:0] key);
    logic [15:0] folded;
    folded = key_chunk(key, 0);
    for (int i = 1; i < 8; i++) begin
      folded = folded ^ rotate_left(key_chunk(key, i), i);
    end
    flow_hash = folded;
  endfunction

  // Every hash bit reaches the partition number, so that flows differing in
  // one field alone, such as the source port, spread over the partitions.
  function automatic logic [2:0] partition_of(input logic [KEY_BITS-1:0] key);
    logic [15:0] folded;
    folded = flow_hash(key);
    partition_of = folded[2:0] ^ folded[5:3] ^ folded[8:6] ^ folded[11:9] ^ folded[14:12] ^ {2'b00, folded[15]};
  endfunction

  function automatic logic [7:0] cache_set_of(input logic [KEY_BITS-1:0] key);
    logic [15:0] folded;
    folded = flow_hash(key);
    cache_set_of = folded[10:3];
  endfunction

  function automatic logic [7:0] bucket_of(input logic [KEY_BITS-1:0] masked_key,
                                           input logic [SLOT_BITS-1:0] slot);
    logic [15:0] folded;
    folded = 16'd0;
    for (int i = 0; i < 8; i++) begin
      folded = folded ^ rotate_left(key_chunk(masked_key, i), 2 * i + 1);
    end
    bucket_of = folded[7:0] ^ folded[15:8] ^ {slot, 3'b000};
  endfunction

  // ----------------------------------------------------------- key masks
  // tuple word: enable 22, source prefix 21:16, destination prefix 15:10,
  // exact bits 9:6 (source port, destination port, protocol, interface), bound 5:0
  function automatic logic [KEY_BITS-1:0] tuple_mask(input logic [TUPLE_BITS-1:0] tuple);
    logic [31:0] source_mask;
    logic [31:0] destination_mask;
    logic [5:0]  source_length;
    logic [5:0]  destination_length;
    source_length      = tuple[21:16];
    destination_length = tuple[15:10];
    source_mask        = (source_length == 6'd0) ? 32'd0 : ~(32'hffff_ffff >> source_length);
    destination_mask   = (destination_length == 6'd0) ? 32'd0 : ~(32'hffff_ffff >> destination_length);
    tuple_mask = {source_mask,
                  destination_mask,
                  {16{tuple[9]}},
                  {16{tuple[8]}},
                  {8{tuple[7]}},
                  {10{tuple[6]}}};
  endfunction

endpackage
