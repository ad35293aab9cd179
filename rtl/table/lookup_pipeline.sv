// Index lookup pipeline

module lookup_pipeline
  import cgnat_pkg::*;
  import h3_tables_pkg::*;
#(
  parameter bit EXTERNAL = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst,

  // requesters
  input  logic [7:0]                        request_valid,
  input  int_lookup_req_t [7:0]             int_request,
  input  ext_lookup_req_t [7:0]             ext_request,
  output logic [7:0]                        request_ready,
  output lookup_resp_t                      response,

  // table state from the engine
  input  logic                              sweeping,

  // index port A
  output logic [1:0][BUCKET_W-1:0]          bucket,
  input  logic [1:0][SLOTS*36-1:0]          bucket_data,

  // pool port A, one slot every other cycle
  input  logic                              pool_slot,
  output logic                              pool_read,
  output logic [PTR_W-1:0]                  pool_read_address,
  input  logic [ECC_W+RECORD_W-1:0]         pool_data,

  // hits, errors
  output logic                              activity_set,
  output logic [PTR_W-1:0]                  activity_ptr,
  output logic                              poison_valid,
  output logic [PTR_W-1:0]                  poison_pointer,
  output logic                              corrected_valid,
  output logic [PTR_W-1:0]                  corrected_pointer
);

  localparam int KEY_W   = $bits(int_key_t);
  localparam int MATCHES = 2 * SLOTS;
  localparam int DEPTH   = 3;

  typedef struct packed {
    logic [2:0]       lane;
    logic [3:0]       desc;
    logic [KEY_W-1:0] key;
    logic             sweep;
  } lookup_t;

  // Capture each request
  //
  // Every requester has its own holding register, so ready comes from a flop.
  // A request can be granted in the cycle it arrives, and it is captured at
  // the same edge, so the holding register costs no cycle.

  logic [7:0] held;
  lookup_t    held_lookup [8];
  logic [7:0] grant;

  assign request_ready = rst ? '0 : ~held;

  for (genvar requester = 0; requester < 8; requester++) begin : g_requester
    lookup_t incoming;

    always_comb begin
      incoming = '0;
      if (EXTERNAL) begin
        incoming.lane = ext_request[requester].lane;
        incoming.desc = ext_request[requester].desc;
        incoming.key  = KEY_W'(ext_request[requester].key);
      end else begin
        incoming.lane = int_request[requester].lane;
        incoming.desc = int_request[requester].desc;
        incoming.key  = int_request[requester].key;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        held[requester] <= 1'b0;
      else
        held[requester] <= (held[requester] || request_valid[requester]) && !grant[requester];

      if (!held[requester])
        held_lookup[requester] <= incoming;
    end
  end

  // Arbitrate round robin
  //
  // A lookup holds one of DEPTH credits from its grant until its last pool
  // read. Three credits keep the last pool read of every lookup within 50
  // cycles of its bucket read, inside the record quarantine.

  logic [1:0] credits_used;
  logic [7:0] after_last;
  logic [7:0] pending;
  logic [7:0] eligible;
  logic [7:0] higher;
  logic [7:0] candidates;
  logic       release_credit;

  // Keep the requesters after the last grant as a mask, so no carry chain
  // sits between the requests and the grant
  function automatic logic [7:0] first_of(input logic [7:0] vector);
    logic [7:0] one_hot;
    for (int requester = 0; requester < 8; requester++)
      one_hot[requester] = vector[requester] && (vector & ((8'd1 << requester) - 8'd1)) == '0;
    return one_hot;
  endfunction

  assign pending    = held | request_valid;
  assign eligible   = credits_used != 2'(DEPTH) ? pending : '0;
  assign higher     = eligible & after_last;
  assign candidates = higher != '0 ? higher : eligible;
  assign grant      = rst ? '0 : first_of(candidates);

  always_ff @(posedge clk)
    if (rst) begin
      after_last   <= 8'hFE;
      credits_used <= '0;
    end else begin
      if (grant != '0)
        for (int requester = 0; requester < 8; requester++)
          after_last[requester] <= (grant & ((8'd1 << requester) - 8'd1)) != '0;
      credits_used <= credits_used + 2'(grant != '0) - 2'(release_credit);
    end

  // Register the grant
  logic       hash_valid;
  logic [7:0] hash_grant;

  always_ff @(posedge clk) begin
    hash_valid <= grant != '0;
    hash_grant <= grant;
  end

  // Select the granted request, then hash both buckets and the tag a cycle later
  lookup_t                  selected_lookup;
  logic                     selected_valid;
  lookup_t                  hash_lookup;
  logic [1:0][BUCKET_W-1:0] hash_bucket;
  logic [TAG_W-1:0]         hash_tag;

  always_comb begin
    selected_lookup = '0;
    for (int requester = 0; requester < 8; requester++)
      if (hash_grant[requester])
        selected_lookup = selected_lookup | held_lookup[requester];
  end

  always_ff @(posedge clk) begin
    selected_valid <= !rst && hash_valid;
    hash_lookup    <= selected_lookup;
  end

  always_comb begin
    if (EXTERNAL) begin
      hash_bucket[0] = ext_bucket(1'b0, ext_key_t'(hash_lookup.key[$bits(ext_key_t)-1:0]));
      hash_bucket[1] = ext_bucket(1'b1, ext_key_t'(hash_lookup.key[$bits(ext_key_t)-1:0]));
      hash_tag       = '0;
    end else begin
      hash_bucket[0] = int_bucket0(int_key_t'(hash_lookup.key));
      hash_bucket[1] = engine_pkg::int_bucket1_flat(int_key_t'(hash_lookup.key));
      hash_tag       = int_tag(int_key_t'(hash_lookup.key));
    end
  end

  // Read both buckets. The lookup takes effect in this cycle, and a sweep
  // that is running now answers it.
  logic             read_valid;
  lookup_t          read_lookup;
  logic [TAG_W-1:0] read_tag;

  always_ff @(posedge clk) begin
    read_valid  <= !rst && selected_valid;
    read_lookup <= hash_lookup;
    read_tag    <= hash_tag;
    bucket      <= hash_bucket;
  end

  // Wait for the bucket data
  logic             wait_valid;
  lookup_t          wait_lookup;
  logic [TAG_W-1:0] wait_tag;
  logic             compare_valid;
  lookup_t          compare_lookup;
  logic [TAG_W-1:0] compare_tag;

  always_ff @(posedge clk) begin
    wait_valid        <= !rst && read_valid;
    wait_lookup       <= read_lookup;
    wait_lookup.sweep <= sweeping;
    wait_tag          <= read_tag;
    compare_valid     <= !rst && wait_valid;
    compare_lookup    <= wait_lookup;
    compare_tag       <= wait_tag;
  end

  // Compare the eight slots, bank 0 first
  logic [MATCHES-1:0]            compare_match;
  logic [MATCHES*PTR_W-1:0]      compare_ptr;
  logic [MATCHES*36-1:0]         compare_slots;

  assign compare_slots = bucket_data;

  always_comb
    for (int bank = 0; bank < 2; bank++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        int_slot_t int_entry;
        ext_slot_t ext_entry;
        int_entry = int_slot_t'(compare_slots[(bank*SLOTS + slot)*36 +: 36]);
        ext_entry = ext_slot_t'(compare_slots[(bank*SLOTS + slot)*36 +: 36]);
        if (EXTERNAL) begin
          compare_match[bank*SLOTS + slot] =
              ext_entry.valid &&
              {ext_entry.addr_index, ext_entry.port, ext_entry.proto} ==
              compare_lookup.key[$bits(ext_key_t)-1:0];
          compare_ptr[(bank*SLOTS + slot)*PTR_W +: PTR_W] = ext_entry.ptr;
        end else begin
          compare_match[bank*SLOTS + slot] = int_entry.valid && int_entry.tag == compare_tag;
          compare_ptr[(bank*SLOTS + slot)*PTR_W +: PTR_W] = int_entry.ptr;
        end
      end

  // Register the matches, so the pool address is chosen from flops
  logic                     match_valid;
  lookup_t                  match_lookup;
  logic [MATCHES-1:0]       match_reads;
  logic [MATCHES*PTR_W-1:0] match_ptr;

  always_ff @(posedge clk) begin
    match_valid  <= !rst && compare_valid;
    match_lookup <= compare_lookup;
    match_reads  <= compare_lookup.sweep ? '0 : compare_match;
    match_ptr    <= compare_ptr;
  end

  // Queue the matches
  lookup_t                  queue_lookup [DEPTH];
  logic [MATCHES-1:0]       queue_remaining [DEPTH];
  logic                     queue_started [DEPTH];
  logic [MATCHES*PTR_W-1:0] queue_ptr [DEPTH];
  logic [1:0]               queue_count;
  lookup_t                  head_lookup;
  logic [MATCHES-1:0]       head_remaining;
  logic                     head_started;
  logic                     push;
  logic                     pop;
  logic                     issue_read;
  logic [MATCHES-1:0]       issue_rest;
  logic                     read_armed;
  logic [PTR_W-1:0]         read_address;

  assign push           = match_valid;
  assign head_lookup    = queue_lookup[0];
  assign head_remaining = queue_remaining[0];
  assign head_started   = queue_started[0];

  // Take the lowest remaining match. The priority is written out, not
  // taken from a carry chain, because it sits on the pool address path.
  function automatic logic [MATCHES-1:0] lowest(input logic [MATCHES-1:0] vector);
    logic [MATCHES-1:0] one_hot;
    for (int match = 0; match < MATCHES; match++)
      one_hot[match] = vector[match] && (vector & ((MATCHES'(1) << match) - MATCHES'(1))) == '0;
    return one_hot;
  endfunction

  function automatic logic [PTR_W-1:0] select_ptr(input logic [MATCHES-1:0] one_hot,
                                                 input logic [MATCHES*PTR_W-1:0] ptrs);
    logic [PTR_W-1:0] ptr;
    ptr = '0;
    for (int match = 0; match < MATCHES; match++)
      if (one_hot[match])
        ptr = ptr | ptrs[match*PTR_W +: PTR_W];
    return ptr;
  endfunction

  // Check the head for at most one match left without a carry chain
  function automatic logic at_most_one(input logic [MATCHES-1:0] vector);
    logic pair;
    pair = 1'b0;
    for (int first = 0; first < MATCHES; first++)
      for (int second = first + 1; second < MATCHES; second++)
        pair = pair | (vector[first] && vector[second]);
    return !pair;
  endfunction

  // Leave the queue in the cycle after the last read, or at once without a match. The pop then
  // depends on flops only, which keeps the pool slot off the wide queue enables. The cycle after a
  // read has no pool slot, so no read is lost.
  logic head_last;

  assign head_last      = at_most_one(head_remaining);
  assign issue_rest     = head_remaining & ~lowest(head_remaining);
  assign issue_read     = read_armed && pool_slot;
  assign pop            = queue_count != '0 && head_remaining == '0;
  assign release_credit = pop;
  assign pool_read      = issue_read;

  // Step the queue
  lookup_t                  next_lookup [DEPTH];
  logic [MATCHES-1:0]       next_remaining [DEPTH];
  logic                     next_started [DEPTH];
  logic [MATCHES*PTR_W-1:0] next_ptr [DEPTH];
  logic [1:0]               next_count;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_lookup[entry]    = queue_lookup[entry];
      next_remaining[entry] = queue_remaining[entry];
      next_started[entry]   = queue_started[entry];
      next_ptr[entry]       = queue_ptr[entry];
    end
    if (issue_read && !pop) begin
      next_remaining[0] = issue_rest;
      next_started[0]   = 1'b1;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pop && entry + 1 < DEPTH) begin
        next_lookup[entry]    = queue_lookup[entry + 1];
        next_remaining[entry] = queue_remaining[entry + 1];
        next_started[entry]   = queue_started[entry + 1];
        next_ptr[entry]       = queue_ptr[entry + 1];
      end
      if (push && 2'(entry) == queue_count - 2'(pop)) begin
        next_lookup[entry]    = match_lookup;
        next_remaining[entry] = match_reads;
        next_started[entry]   = 1'b0;
        next_ptr[entry]       = match_ptr;
      end
    end
    next_count = queue_count + 2'(push) - 2'(pop);
  end

  // Register the address of the next pool read
  //
  // The head's own match list is taken one cycle late, which is safe because
  // a read is followed by a cycle without a pool slot. A new head, from the
  // match stage or from the second entry, is taken at once, so a fresh
  // match reads the pool in the cycle after it is registered.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_lookup[entry]    <= next_lookup[entry];
      queue_remaining[entry] <= next_remaining[entry];
      queue_started[entry]   <= next_started[entry];
      queue_ptr[entry]       <= next_ptr[entry];
    end

    if (pop && queue_count > 2'd1)
      read_address <= select_ptr(lowest(queue_remaining[1]), queue_ptr[1]);
    else if (pop || queue_count == '0)
      read_address <= select_ptr(lowest(match_reads), match_ptr);
    else
      read_address <= select_ptr(lowest(queue_remaining[0]), queue_ptr[0]);

    if (rst) begin
      queue_count <= '0;
      read_armed  <= 1'b0;
    end else begin
      queue_count <= next_count;
      if (pop && queue_count > 2'd1)
        read_armed <= queue_remaining[1] != '0;
      else if (pop || queue_count == '0)
        read_armed <= push && match_reads != '0;
      else
        read_armed <= 1'b1;
    end
  end

  assign pool_read_address = read_address;

  // Follow each pool read, or the empty turn of a lookup without one
  typedef struct packed {
    lookup_t          lookup;
    logic             read;
    logic             first;
    logic             last;
    logic [PTR_W-1:0] ptr;
  } turn_t;

  turn_t turn_issue;
  logic  turn_issue_valid;
  logic  [3:0] turn_valid;
  turn_t [3:0] turn;

  always_comb begin
    turn_issue.lookup = head_lookup;
    turn_issue.read   = issue_read;
    turn_issue.first  = !head_started;
    turn_issue.last   = !issue_read || head_last;
    turn_issue.ptr    = read_address;
  end

  assign turn_issue_valid = issue_read || (pop && !head_started);

  always_ff @(posedge clk) begin
    turn_valid <= rst ? '0 : {turn_valid[2:0], turn_issue_valid};
    turn       <= {turn[2:0], turn_issue};
  end

  // Register the merged pool rows before the syndrome. The rows come from two EBR rows of the
  // device, and their OR with the syndrome tree after it did not fit one cycle.
  logic [ECC_W+RECORD_W-1:0] pool_word;

  always_ff @(posedge clk)
    pool_word <= pool_data;

  // Correct the record
  logic [RECORD_W-1:0] record_bits;
  logic                record_corrected;
  logic                record_uncorrectable;

  secded #(.DECODE_LATENCY(1)) codec (
    .clk,
    .encode_data          ('0),
    .encode_word          (),
    .decode_word          (pool_word),
    .decode_data          (record_bits),
    .decode_corrected     (record_corrected),
    .decode_uncorrectable (record_uncorrectable)
  );

  // Compare the key in groups and register
  //
  // The corrected record, its flags and the group compares are registered
  // before the merge with earlier matches, which keeps the correction and
  // the key compare out of the response path.
  localparam int GROUPS = (KEY_W + 7) / 8;

  record_t            record;
  turn_t              check;
  logic               check_valid;
  logic [GROUPS*8-1:0] record_key;
  logic [GROUPS*8-1:0] lookup_key;
  logic [GROUPS-1:0]   key_group;

  assign record      = record_t'(record_bits);
  assign check       = turn[3];
  assign check_valid = turn_valid[3];

  always_comb begin
    if (EXTERNAL)
      record_key = (GROUPS*8)'({record.ext_index, record.ext_port, record.proto});
    else
      record_key = (GROUPS*8)'({record.int_addr, record.int_port, record.proto});
    lookup_key = (GROUPS*8)'(check.lookup.key);
    for (int group = 0; group < GROUPS; group++)
      key_group[group] = record_key[group*8 +: 8] == lookup_key[group*8 +: 8];
  end

  turn_t              result;
  logic               result_valid;
  logic [GROUPS-1:0]  result_group;
  logic               result_uncorrectable;
  logic               result_corrected;
  record_t            result_record;

  always_ff @(posedge clk) begin
    result_valid         <= !rst && check_valid;
    result               <= check;
    result_group         <= key_group;
    result_uncorrectable <= record_uncorrectable;
    result_corrected     <= record_corrected;
    result_record        <= record;
  end

  // Keep the first hit
  logic    key_equal;
  logic    found;
  logic    hit;
  logic    bad;

  logic             held_hit;
  logic             held_bad;
  logic [PTR_W-1:0] held_ptr;
  logic [PTR_W-1:0] held_bad_ptr;
  record_t          held_record;

  always_comb begin
    key_equal = &result_group;
    found     = result.read && !result_uncorrectable && key_equal;
    hit       = (!result.first && held_hit) || found;
    bad       = (!result.first && held_bad) || (result.read && result_uncorrectable);
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      if (result.first || !held_hit) begin
        held_ptr    <= result.ptr;
        held_record <= result_record;
      end
      if (result.first || !held_bad)
        held_bad_ptr <= result.ptr;
      held_hit <= hit;
      held_bad <= bad;
    end
  end

  // Answer on the last turn
  logic [PTR_W-1:0] answer_ptr;
  record_t          answer_record;
  logic [PTR_W-1:0] answer_bad_ptr;

  always_comb begin
    if (!result.first && held_hit) begin
      answer_ptr    = held_ptr;
      answer_record = held_record;
    end else begin
      answer_ptr    = result.ptr;
      answer_record = result_record;
    end
    answer_bad_ptr = (!result.first && held_bad) ? held_bad_ptr : result.ptr;
  end

  always_ff @(posedge clk) begin
    response          <= '0;
    activity_set      <= 1'b0;
    poison_valid      <= 1'b0;
    corrected_valid   <= 1'b0;
    activity_ptr      <= answer_ptr;
    poison_pointer    <= answer_bad_ptr;
    corrected_pointer <= result.ptr;
    if (!rst && result_valid) begin
      corrected_valid <= result.read && result_corrected;
      if (result.last) begin
        response.valid <= 1'b1;
        response.lane  <= result.lookup.lane;
        response.desc  <= result.lookup.desc;
        if (result.lookup.sweep) begin
          response.result <= RESULT_SWEEPING;
        end else if (hit) begin
          response.result <= RESULT_HIT;
          response.ptr    <= answer_ptr;
          response.record <= answer_record;
        end else if (bad) begin
          response.result <= RESULT_UNCORRECTABLE;
          response.ptr    <= answer_bad_ptr;
        end else begin
          response.result <= RESULT_MISS;
        end
        activity_set <= hit && !result.lookup.sweep;
        poison_valid <= bad;
      end
    end
  end

endmodule
