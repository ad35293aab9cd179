// Lookup pipelines against the table model

module tb_lookup;

  import cgnat_pkg::*;
  import h3_tables_pkg::*;
  import table_model_pkg::*;

  localparam int POOL_W      = ECC_W + RECORD_W;
  localparam int KEYS        = 12288;
  localparam int INT         = 0;
  localparam int EXT         = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // ----------------------------------------------------------------------
  // Design under test

  logic [1:0][BUCKET_W-1:0] int_a_bucket;
  int_bucket_t [1:0]        int_a_data;
  logic [1:0][BUCKET_W-1:0] int_b_bucket;
  logic [1:0][SLOTS-1:0]    int_b_write;
  int_bucket_t [1:0]        int_b_write_data;
  int_bucket_t [1:0]        int_b_read_data;
  logic [1:0][BUCKET_W-1:0] ext_a_bucket;
  ext_bucket_t [1:0]        ext_a_data;
  logic [1:0][BUCKET_W-1:0] ext_b_bucket;
  logic [1:0][SLOTS-1:0]    ext_b_write;
  ext_bucket_t [1:0]        ext_b_write_data;
  ext_bucket_t [1:0]        ext_b_read_data;
  logic [PTR_W-1:0]         pool_a_address;
  logic [POOL_W-1:0]        pool_a_data;
  logic [PTR_W-1:0]         pool_b_address;
  logic                     pool_b_write;
  logic                     pool_b_write_all_rows;
  logic [POOL_W-1:0]        pool_b_write_data;
  logic [POOL_W-1:0]        pool_b_read_data;
  logic                     activity_a_set;
  logic                     activity_a_map;
  logic [PTR_W-1:0]         activity_a_ptr;
  logic [1:0][9:0]          activity_b_word;
  logic [1:0]               activity_b_write;
  logic [1:0][15:0]         activity_b_write_data;
  logic [1:0][15:0]         activity_b_read_data;

  logic [1:0][7:0]          request_valid;
  int_lookup_req_t [7:0]    int_request;
  ext_lookup_req_t [7:0]    ext_request;
  logic [1:0][7:0]          request_ready;
  lookup_resp_t [1:0]       response;
  logic                     sweeping;
  logic                     activity_map;
  logic [1:0]               pool_slot;
  logic [1:0]               pool_read;
  logic [1:0][PTR_W-1:0]    pool_read_address;
  logic [1:0]               activity_set;
  logic [1:0][PTR_W-1:0]    activity_ptr;
  logic [1:0]               poison_valid;
  logic [1:0][PTR_W-1:0]    poison_pointer;
  logic [1:0]               corrected_valid;
  logic [1:0][PTR_W-1:0]    corrected_pointer;

  table_memories memories (.*);

  lookup_pipeline #(.EXTERNAL(1'b0)) internal_pipeline (
    .clk, .rst,
    .request_valid     (request_valid[INT]),
    .int_request       (int_request),
    .ext_request       ('0),
    .request_ready     (request_ready[INT]),
    .response          (response[INT]),
    .sweeping,
    .bucket            (int_a_bucket),
    .bucket_data       (int_a_data),
    .pool_slot         (pool_slot[INT]),
    .pool_read         (pool_read[INT]),
    .pool_read_address (pool_read_address[INT]),
    .pool_data         (pool_a_data),
    .activity_set      (activity_set[INT]),
    .activity_ptr      (activity_ptr[INT]),
    .poison_valid      (poison_valid[INT]),
    .poison_pointer    (poison_pointer[INT]),
    .corrected_valid   (corrected_valid[INT]),
    .corrected_pointer (corrected_pointer[INT])
  );

  lookup_pipeline #(.EXTERNAL(1'b1)) external_pipeline (
    .clk, .rst,
    .request_valid     (request_valid[EXT]),
    .int_request       ('0),
    .ext_request       (ext_request),
    .request_ready     (request_ready[EXT]),
    .response          (response[EXT]),
    .sweeping,
    .bucket            (ext_a_bucket),
    .bucket_data       (ext_a_data),
    .pool_slot         (pool_slot[EXT]),
    .pool_read         (pool_read[EXT]),
    .pool_read_address (pool_read_address[EXT]),
    .pool_data         (pool_a_data),
    .activity_set      (activity_set[EXT]),
    .activity_ptr      (activity_ptr[EXT]),
    .poison_valid      (poison_valid[EXT]),
    .poison_pointer    (poison_pointer[EXT]),
    .corrected_valid   (corrected_valid[EXT]),
    .corrected_pointer (corrected_pointer[EXT])
  );

  lookup_pool_share share (
    .clk, .rst,
    .pool_slot, .pool_read, .pool_read_address, .activity_set, .activity_ptr, .activity_map,
    .pool_a_address, .activity_a_set, .activity_a_map, .activity_a_ptr
  );

  // Encode records the way the engine does
  logic [RECORD_W-1:0] encode_data;
  logic [POOL_W-1:0]   encode_word;

  secded #(.DECODE_LATENCY(0)) encoder (
    .clk, .encode_data, .encode_word,
    .decode_word ('0), .decode_data (), .decode_corrected (), .decode_uncorrectable ()
  );

  // ----------------------------------------------------------------------
  // Bookkeeping

  table_model model;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // expected responses by pipeline, lane and descriptor
  bit           expect_valid [2][8][16];
  lookup_resp_t expect_response [2][8][16];
  int           outstanding = 0;
  int           answered = 0;
  longint       accept_cycle [2][8][16];
  longint       cycle = 0;
  int           latency_min [2];
  int           latency_max [2];
  longint       latency_sum [2];
  int           latency_count [2];
  longint       bucket_cycle [2][8][16];
  longint       last_read_cycle [2][8][16];
  int           read_span_max [2];
  logic [1:0]   pool_read_last = '0;

  // requesters
  bit           requester_busy [2][8];
  logic [3:0]   requester_desc [2][8];

  // keys
  int_key_t     live_int [$];
  ext_key_t     live_ext [$];
  logic [PTR_W-1:0] live_ptr [$];
  int_key_t     dead_int [$];
  ext_key_t     dead_ext [$];
  logic [49:0]  alias_directions [$];
  int_key_t     pair_key [8][2];
  bit           hit_pointers [NUM_RECORDS];

  // reports seen on the pipelines
  logic [PTR_W-1:0] poison_seen [$];
  logic [PTR_W-1:0] corrected_seen [$];
  int               pool_reads [2];
  int               activity_sets;

  logic [31:0] lcg = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return lcg;
  endfunction

  function automatic int_key_t random_int_key();
    int_key_t key;
    key.addr  = next_random();
    key.port  = 16'(next_random() >> 8);
    key.proto = proto_t'((next_random() >> 12) % 3);
    return key;
  endfunction

  function automatic ext_key_t random_ext_key();
    ext_key_t key;
    key.addr_index = 2'(next_random() >> 20);
    key.port       = 16'(next_random() >> 8);
    key.proto      = proto_t'((next_random() >> 12) % 3);
    return key;
  endfunction

  function automatic ext_key_t ext_key_of(input record_t record);
    ext_key_t key;
    key.addr_index = record.ext_index;
    key.port       = record.ext_port;
    key.proto      = record.proto;
    return key;
  endfunction

  task automatic begin_test(input string name);
    $display("tb_lookup: %s", name);
    errors = 0;
  endtask

  task automatic end_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("tb_lookup: %s passed", name);
    end else begin
      failed++;
      $display("tb_lookup: %s FAILED with %0d errors", name, errors);
    end
  endtask

  task automatic error(input string text);
    if (errors < 10)
      $display("tb_lookup: error at %0t: %s", $time, text);
    errors++;
  endtask

  // ----------------------------------------------------------------------
  // Cycle loop. Inputs change one step after the rising edge, and handshakes
  // and outputs are sampled at the falling edge.

  task automatic idle_ports();
    int_b_write           = '0;
    ext_b_write           = '0;
    pool_b_write          = 1'b0;
    pool_b_write_all_rows = 1'b0;
    activity_b_write      = '0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
    idle_ports();
  endtask

  // Check every response and collect every report
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (internal_pipeline.read_valid)
      bucket_cycle[INT][internal_pipeline.read_lookup.lane][internal_pipeline.read_lookup.desc] = cycle;
    if (external_pipeline.read_valid)
      bucket_cycle[EXT][external_pipeline.read_lookup.lane][external_pipeline.read_lookup.desc] = cycle;
    if (pool_read[INT])
      last_read_cycle[INT][internal_pipeline.head_lookup.lane][internal_pipeline.head_lookup.desc] = cycle;
    if (pool_read[EXT])
      last_read_cycle[EXT][external_pipeline.head_lookup.lane][external_pipeline.head_lookup.desc] = cycle;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (pool_read[pipe])
        pool_reads[pipe]++;
      if (poison_valid[pipe])
        poison_seen.push_back(poison_pointer[pipe]);
      if (corrected_valid[pipe])
        corrected_seen.push_back(corrected_pointer[pipe]);
      if (response[pipe].valid)
        check_response(pipe, response[pipe]);
      if (activity_set[pipe])
        hit_pointers[activity_ptr[pipe]] = 1'b1;
    end
    if (activity_a_set)
      activity_sets++;
    if (activity_set == 2'b11)
      error("both pipelines set an activity bit in one cycle");
    if ((pool_read & pool_read_last) != '0)
      error("a pipeline read the pool in two cycles running");
    pool_read_last = pool_read;
    if (rst && request_ready != '0)
      error("a pipeline accepted a lookup in reset");
  end

  task automatic check_response(input int pipe, input lookup_resp_t got);
    lookup_resp_t want;
    int latency;
    if (!expect_valid[pipe][got.lane][got.desc]) begin
      error($sformatf("pipeline %0d answered lane %0d desc %0d, which has no lookup", pipe,
                      got.lane, got.desc));
      return;
    end
    want = expect_response[pipe][got.lane][got.desc];
    expect_valid[pipe][got.lane][got.desc] = 1'b0;
    latency = int'(cycle - accept_cycle[pipe][got.lane][got.desc]);
    if (latency < latency_min[pipe])
      latency_min[pipe] = latency;
    if (latency > latency_max[pipe])
      latency_max[pipe] = latency;
    latency_sum[pipe] += latency;
    latency_count[pipe]++;
    if (last_read_cycle[pipe][got.lane][got.desc] >= bucket_cycle[pipe][got.lane][got.desc]) begin
      int span;
      span = int'(last_read_cycle[pipe][got.lane][got.desc] - bucket_cycle[pipe][got.lane][got.desc]);
      if (span > read_span_max[pipe])
        read_span_max[pipe] = span;
      if (span > 50)
        error($sformatf("pipeline %0d lane %0d desc %0d read the pool %0d cycles after its buckets",
                        pipe, got.lane, got.desc, span));
    end
    outstanding--;
    answered++;
    if (got !== want)
      error($sformatf("pipeline %0d lane %0d desc %0d: result %0d ptr %0d record %h, expected %0d %0d %h",
                      pipe, got.lane, got.desc, got.result, got.ptr, got.record, want.result,
                      want.ptr, want.record));
    if (answered % 10000 == 0)
      $display("tb_lookup: %0d lookups answered", answered);
  endtask

  // ----------------------------------------------------------------------
  // Requests

  function automatic lookup_resp_t expected_int(input int_key_t key, input int lane,
                                                input logic [3:0] desc);
    lookup_resp_t want;
    want      = model.lookup_int(key);
    want.lane = 3'(lane);
    want.desc = desc;
    if (sweeping) begin
      want.result = RESULT_SWEEPING;
      want.ptr    = '0;
      want.record = '0;
    end
    return want;
  endfunction

  function automatic lookup_resp_t expected_ext(input ext_key_t key, input int lane,
                                                input logic [3:0] desc);
    lookup_resp_t want;
    want      = model.lookup_ext(key);
    want.lane = 3'(lane);
    want.desc = desc;
    if (sweeping) begin
      want.result = RESULT_SWEEPING;
      want.ptr    = '0;
      want.record = '0;
    end
    return want;
  endfunction

  // Offer a lookup on one requester; it stays valid until accepted
  task automatic offer_int(input int lane, input int_key_t key, input lookup_resp_t want);
    logic [3:0] desc;
    desc = requester_desc[INT][lane];
    int_request[lane].lane = 3'(lane);
    int_request[lane].desc = desc;
    int_request[lane].key  = key;
    request_valid[INT][lane] = 1'b1;
    requester_busy[INT][lane] = 1'b1;
    want.lane = 3'(lane);
    want.desc = desc;
    expect_response[INT][lane][desc] = want;
  endtask

  task automatic offer_ext(input int lane, input ext_key_t key, input lookup_resp_t want);
    logic [3:0] desc;
    desc = requester_desc[EXT][lane];
    ext_request[lane].lane = 3'(lane);
    ext_request[lane].desc = desc;
    ext_request[lane].key  = key;
    request_valid[EXT][lane] = 1'b1;
    requester_busy[EXT][lane] = 1'b1;
    want.lane = 3'(lane);
    want.desc = desc;
    expect_response[EXT][lane][desc] = want;
  endtask

  // Wait for the rising edge and retire the accepted requests
  task automatic clock_requests();
    logic [1:0][7:0] taken;
    @(negedge clk);
    taken = request_valid & request_ready;
    @(posedge clk);
    #1;
    idle_ports();
    for (int pipe = 0; pipe < 2; pipe++)
      for (int lane = 0; lane < 8; lane++)
        if (taken[pipe][lane]) begin
          if (expect_valid[pipe][lane][requester_desc[pipe][lane]])
            error("descriptor reused while outstanding");
          expect_valid[pipe][lane][requester_desc[pipe][lane]] = 1'b1;
          accept_cycle[pipe][lane][requester_desc[pipe][lane]] = cycle - 1;
          outstanding++;
          requester_desc[pipe][lane] = requester_desc[pipe][lane] + 1'b1;
          requester_busy[pipe][lane] = 1'b0;
          request_valid[pipe][lane]  = 1'b0;
        end
  endtask

  // Wait until every accepted lookup is answered
  task automatic drain();
    int cycles;
    cycles = 0;
    while ((outstanding != 0 || request_valid != '0) && cycles < 2000) begin
      clock_requests();
      cycles++;
    end
    repeat (4) clock_requests();
    if (outstanding != 0 || request_valid != '0)
      error($sformatf("%0d lookups never answered", outstanding));
  endtask

  // Pick a key for a random lookup: live, deleted, alias or random
  function automatic int_key_t pick_int_key();
    int choice;
    int_key_t key;
    choice = int'(next_random() % 100);
    if (choice < 60 && live_int.size() > 0)
      key = live_int[next_random() % live_int.size()];
    else if (choice < 70 && dead_int.size() > 0)
      key = dead_int[next_random() % dead_int.size()];
    else if (choice < 85 && live_int.size() > 0 && alias_directions.size() > 0)
      key = live_int[next_random() % live_int.size()] ^
            alias_directions[next_random() % alias_directions.size()];
    else
      key = random_int_key();
    return key;
  endfunction

  function automatic ext_key_t pick_ext_key();
    int choice;
    ext_key_t key;
    choice = int'(next_random() % 100);
    if (choice < 60 && live_ext.size() > 0)
      key = live_ext[next_random() % live_ext.size()];
    else if (choice < 75 && dead_ext.size() > 0)
      key = dead_ext[next_random() % dead_ext.size()];
    else
      key = random_ext_key();
    return key;
  endfunction

  // Random lookups on every requester of both pipelines
  task automatic random_lookups(input int count, input int percent_busy);
    int issued;
    int idle;
    issued = 0;
    idle   = 0;
    while (issued < count && idle < 2000) begin
      idle++;
      for (int lane = 0; lane < 8; lane++) begin
        if (!requester_busy[INT][lane] && !expect_valid[INT][lane][requester_desc[INT][lane]] &&
            int'(next_random() % 100) < percent_busy && issued < count) begin
          int_key_t key;
          key = pick_int_key();
          offer_int(lane, key, expected_int(key, lane, requester_desc[INT][lane]));
          issued++;
          idle = 0;
        end
        if (!requester_busy[EXT][lane] && !expect_valid[EXT][lane][requester_desc[EXT][lane]] &&
            int'(next_random() % 100) < percent_busy && issued < count) begin
          ext_key_t key;
          key = pick_ext_key();
          offer_ext(lane, key, expected_ext(key, lane, requester_desc[EXT][lane]));
          issued++;
          idle = 0;
        end
      end
      clock_requests();
    end
    if (idle >= 2000)
      error($sformatf("no requester was free for 2000 cycles, %0d of %0d lookups offered",
                      issued, count));
    drain();
  endtask

  // One lookup on requester 0, answered before returning
  task automatic single_int(input int_key_t key, input lookup_resp_t want);
    offer_int(0, key, want);
    drain();
  endtask

  task automatic single_ext(input ext_key_t key, input lookup_resp_t want);
    offer_ext(0, key, want);
    drain();
  endtask

  // ----------------------------------------------------------------------
  // Port B

  task automatic write_record(input int ptr, input record_t record, input logic [POOL_W-1:0] flip);
    encode_data = record;
    #0;
    pool_b_address    = PTR_W'(ptr);
    pool_b_write      = 1'b1;
    pool_b_write_data = encode_word ^ flip;
  endtask

  task automatic write_int_slot(input int bank, input int bucket, input int slot, input int_slot_t value);
    int_b_bucket[bank]           = BUCKET_W'(bucket);
    int_b_write[bank][slot]      = 1'b1;
    int_b_write_data[bank][slot] = value;
  endtask

  task automatic write_ext_slot(input int bank, input int bucket, input int slot, input ext_slot_t value);
    ext_b_bucket[bank]           = BUCKET_W'(bucket);
    ext_b_write[bank][slot]      = 1'b1;
    ext_b_write_data[bank][slot] = value;
  endtask

  // Copy the model into the memories through port B
  task automatic preload();
    for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          write_int_slot(bank, bucket, slot, model.get_int_slot(bank, bucket, slot));
          write_ext_slot(bank, bucket, slot, model.get_ext_slot(bank, bucket, slot));
        end
      activity_b_word       = {2{10'(bucket % 1024)}};
      activity_b_write      = 2'b11;
      activity_b_write_data = '0;
      next_cycle();
    end
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++) begin
      write_record(ptr, model.get_record(ptr), '0);
      next_cycle();
    end
  endtask

  // Read one activity map through port B and compare it with the hits seen
  task automatic check_activity(input int map, input string name);
    logic [15:0] words [768];
    int mismatches;
    for (int word = 0; word < 768 + 2; word++) begin
      activity_b_word[map] = 10'(word < 768 ? word : 0);
      @(negedge clk);
      if (word >= 2)
        words[word - 2] = activity_b_read_data[map];
      next_cycle();
    end
    mismatches = 0;
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++) begin
      logic [15:0] bits;
      bits = words[ptr / 16];
      if (bits[ptr % 16] !== hit_pointers[ptr]) begin
        if (mismatches < 5)
          error($sformatf("%s: activity bit %0d is %b, hits give %b", name, ptr, bits[ptr % 16],
                          hit_pointers[ptr]));
        mismatches++;
      end
    end
    if (mismatches > 0)
      error($sformatf("%s: %0d activity bits differ", name, mismatches));
  endtask

  task automatic clear_activity();
    for (int word = 0; word < 768; word++) begin
      activity_b_word       = {2{10'(word)}};
      activity_b_write      = 2'b11;
      activity_b_write_data = '0;
      next_cycle();
    end
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++)
      hit_pointers[ptr] = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Table contents

  // Directions in the key space that change neither the bank-0 bucket nor the
  // tag, found by elimination over GF(2). The protocol bits are left alone.
  task automatic find_alias_directions();
    logic [31:0] basis_vector [32];
    logic [49:0] basis_combination [32];
    bit          basis_used [32];
    logic [31:0] vector;
    logic [49:0] combination;
    bit          placed;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      basis_used[bit_index] = 1'b0;
    for (int bit_index = 2; bit_index < 50; bit_index++) begin
      combination = 50'(1) << bit_index;
      vector      = {int_bucket0(int_key_t'(combination)), int_tag(int_key_t'(combination))};
      placed      = 1'b0;
      for (int pivot = 31; pivot >= 0; pivot--)
        if (!placed && vector[pivot]) begin
          if (basis_used[pivot]) begin
            vector      = vector ^ basis_vector[pivot];
            combination = combination ^ basis_combination[pivot];
          end else begin
            basis_used[pivot]        = 1'b1;
            basis_vector[pivot]      = vector;
            basis_combination[pivot] = combination;
            placed                   = 1'b1;
          end
        end
      if (!placed && vector == '0)
        alias_directions.push_back(combination);
    end
  endtask

  function automatic void add_live(input int_key_t key, input insert_resp_t result);
    live_int.push_back(key);
    live_ext.push_back(ext_key_of(result.record));
    live_ptr.push_back(result.ptr);
  endfunction

  // Fill the model: aliased pairs first, then random bindings, then deletes
  task automatic fill_model(input int inserts, input int deletes);
    insert_resp_t result;
    int_key_t key;
    int index;
    insert_resp_t pair_result [8][2];
    for (int pair = 0; pair < 8; pair++) begin
      pair_key[pair][0]    = random_int_key();
      pair_key[pair][1]    = pair_key[pair][0] ^ alias_directions[pair];
      pair_result[pair][0] = model.insert(pair_key[pair][0], 2'(pair % 4), 2'(pair % 4));
      pair_result[pair][1] = model.insert(pair_key[pair][1], 2'(pair % 4), 2'(pair % 4));
    end
    for (int count = 0; count < inserts; count++) begin
      key    = random_int_key();
      result = model.insert(key, 2'(next_random() >> 3), 2'(next_random() >> 5));
      if (result.result == INSERT_NEW)
        add_live(key, result);
      if (count % 2000 == 1999)
        $display("tb_lookup: model holds %0d bindings", model.bound_count());
    end
    for (int count = 0; count < deletes; count++) begin
      index = int'(next_random() % live_int.size());
      model.delete_binding(live_ptr[index]);
      dead_int.push_back(live_int[index]);
      dead_ext.push_back(live_ext[index]);
      live_int.delete(index);
      live_ext.delete(index);
      live_ptr.delete(index);
    end
    for (int pair = 0; pair < 8; pair++)
      for (int member = 0; member < 2; member++) begin
        if (pair_result[pair][member].result != INSERT_NEW)
          $display("tb_lookup: error: aliased key %0d of pair %0d was not inserted", member, pair);
        add_live(pair_key[pair][member], pair_result[pair][member]);
      end
  endtask

  // ----------------------------------------------------------------------
  // Tests

  task automatic test_random(input int count, input int percent_busy, input string name);
    longint start;
    begin_test(name);
    answered = 0;
    start    = cycle;
    for (int pipe = 0; pipe < 2; pipe++) begin
      latency_min[pipe]   = 1000;
      latency_max[pipe]   = 0;
      latency_sum[pipe]   = 0;
      latency_count[pipe] = 0;
    end
    random_lookups(count, percent_busy);
    if (answered != count)
      error($sformatf("%0d of %0d lookups answered", answered, count));
    $display("tb_lookup: %0d lookups in %0d cycles, %.3f per cycle per pipeline", count,
             cycle - start, real'(count) / real'(cycle - start) / 2.0);
    for (int pipe = 0; pipe < 2; pipe++)
      $display("tb_lookup: %s pipeline latency %0d to %0d cycles, mean %.2f, from acceptance to response",
               pipe == INT ? "internal" : "external", latency_min[pipe], latency_max[pipe],
               real'(latency_sum[pipe]) / real'(latency_count[pipe]));
    end_test(name);
  endtask

  // Single lookups one at a time give the unloaded latency
  task automatic test_latency();
    int_key_t key;
    begin_test("unloaded latency");
    for (int pipe = 0; pipe < 2; pipe++) begin
      latency_min[pipe]   = 1000;
      latency_max[pipe]   = 0;
      latency_sum[pipe]   = 0;
      latency_count[pipe] = 0;
    end
    for (int trial = 0; trial < 64; trial++) begin
      key = live_int[next_random() % (live_int.size() - 16)];
      single_int(key, expected_int(key, 0, requester_desc[INT][0]));
      single_ext(live_ext[trial], expected_ext(live_ext[trial], 0, requester_desc[EXT][0]));
      repeat (trial % 3) next_cycle();
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      $display("tb_lookup: %s pipeline alone, hit latency %0d to %0d cycles",
               pipe == INT ? "internal" : "external", latency_min[pipe], latency_max[pipe]);
      if (latency_min[pipe] < 13 || latency_max[pipe] > 14)
        error("a single-match lookup took other than 13 or 14 cycles");
    end
    end_test("unloaded latency");
  endtask

  task automatic test_activity();
    begin_test("activity map holds exactly the hit records");
    check_activity(int'(activity_map), "current map");
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++)
      hit_pointers[ptr] = 1'b0;
    check_activity(int'(!activity_map), "other map");
    end_test("activity map holds exactly the hit records");
  endtask

  // Two tag matches: the first record holds the other key of an aliased pair
  task automatic test_two_matches();
    int reads;
    int_key_t key;
    lookup_resp_t want;
    begin_test("two tag matches read both records in turn");
    for (int pair = 0; pair < 8; pair++) begin
      for (int member = 0; member < 2; member++) begin
        key   = pair_key[pair][member];
        want  = expected_int(key, 0, requester_desc[INT][0]);
        reads = pool_reads[INT];
        single_int(key, want);
        if (pool_reads[INT] - reads != 2)
          error($sformatf("pair %0d member %0d took %0d pool reads", pair, member,
                          pool_reads[INT] - reads));
      end
      key   = pair_key[pair][1] ^ alias_directions[pair + 8];
      want  = expected_int(key, 0, requester_desc[INT][0]);
      reads = pool_reads[INT];
      single_int(key, want);
      if (want.result != RESULT_MISS)
        error("an alias of an alias is bound in the model");
      if (pool_reads[INT] - reads != 2)
        error($sformatf("pair %0d unbound alias took %0d pool reads", pair, pool_reads[INT] - reads));
    end
    end_test("two tag matches read both records in turn");
  endtask

  // Eight tag matches on three requesters at once give the longest time from
  // a bucket read to the last pool read
  task automatic test_eight_matches();
    int_key_t key;
    int_slot_t entry;
    lookup_resp_t want;
    int buckets [2];
    int index;
    int reads;
    begin_test("eight tag matches on three requesters");
    read_span_max[INT] = 0;
    for (int trial = 0; trial < 4; trial++) begin
      index      = int'(next_random() % (live_int.size() - 16));
      key        = live_int[index];
      want       = expected_int(key, 0, 0);
      buckets[0] = int'(int_bucket0(key));
      buckets[1] = int'(int_bucket1(key));

      // fill both buckets with the key's tag, its own record last
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          entry       = '0;
          entry.valid = 1'b1;
          entry.tag   = int_tag(key);
          entry.ptr   = bank == 1 && slot == SLOTS - 1 ? live_ptr[index] :
                        live_ptr[(index + 1 + bank * SLOTS + slot) % live_ptr.size()];
          write_int_slot(bank, buckets[bank], slot, entry);
        end
      next_cycle();

      reads = pool_reads[INT];
      for (int lane = 0; lane < 3; lane++)
        offer_int(lane, key, want);
      drain();
      if (pool_reads[INT] - reads != 24)
        error($sformatf("trial %0d took %0d pool reads", trial, pool_reads[INT] - reads));

      // restore both buckets
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < SLOTS; slot++)
          write_int_slot(bank, buckets[bank], slot, model.get_int_slot(bank, buckets[bank], slot));
      next_cycle();
    end
    $display("tb_lookup: longest time from bucket read to last pool read %0d cycles",
             read_span_max[INT]);
    if (read_span_max[INT] < 40)
      error("the eight-match lookups did not queue behind each other");
    end_test("eight tag matches on three requesters");
  endtask

  // An external slot copied to its other bucket, as during a move, and a
  // stale slot in front of the real one
  task automatic test_external_duplicates();
    int index;
    int reads;
    ext_key_t key;
    ext_slot_t entry;
    lookup_resp_t want;
    int found_bank;
    int found_slot;
    int other_slot;
    begin_test("external duplicate and stale slots");
    for (int trial = 0; trial < 8; trial++) begin
      index = int'(next_random() % live_ext.size());
      key   = live_ext[index];
      found_bank = -1;
      found_slot = 0;
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          entry = model.get_ext_slot(bank, int'(ext_bucket(bank != 0, key)), slot);
          if (entry.valid && entry.ptr == live_ptr[index]) begin
            found_bank = bank;
            found_slot = slot;
          end
        end
      other_slot = -1;
      for (int slot = SLOTS - 1; slot >= 0; slot--)
        if (!model.get_ext_slot(1 - found_bank, int'(ext_bucket(found_bank == 0, key)), slot).valid)
          other_slot = slot;
      if (found_bank < 0 || other_slot < 0)
        continue;

      // copy the slot to the other bank, in the model and through port B
      entry = model.get_ext_slot(found_bank, int'(ext_bucket(found_bank != 0, key)), found_slot);
      if (trial % 2 == 1)
        entry.ptr = live_ptr[(index + 1) % live_ptr.size()];
      model.write_ext(1 - found_bank, int'(ext_bucket(found_bank == 0, key)), other_slot, entry);
      write_ext_slot(1 - found_bank, int'(ext_bucket(found_bank == 0, key)), other_slot, entry);
      next_cycle();

      want  = expected_ext(key, 0, requester_desc[EXT][0]);
      reads = pool_reads[EXT];
      single_ext(key, want);
      if (pool_reads[EXT] - reads != 2)
        error($sformatf("trial %0d took %0d pool reads", trial, pool_reads[EXT] - reads));
      if (want.result != RESULT_HIT)
        error("the model lost the binding");

      // remove the copy again
      model.write_ext(1 - found_bank, int'(ext_bucket(found_bank == 0, key)), other_slot, '0);
      write_ext_slot(1 - found_bank, int'(ext_bucket(found_bank == 0, key)), other_slot, '0);
      next_cycle();
    end
    end_test("external duplicate and stale slots");
  endtask

  // Flip one or two bits of a live record and look it up from both indexes
  task automatic test_record_errors();
    int index;
    int ptr;
    int first;
    int second;
    record_t record;
    lookup_resp_t want;
    logic [POOL_W-1:0] flip;
    begin_test("single-bit record errors are corrected and reported");
    for (int position = 0; position < POOL_W; position++) begin
      index  = int'(next_random() % live_int.size());
      ptr    = int'(live_ptr[index]);
      record = model.get_record(ptr);
      flip   = POOL_W'(1) << position;
      write_record(ptr, record, flip);
      next_cycle();
      corrected_seen.delete();
      poison_seen.delete();
      single_int(live_int[index], expected_int(live_int[index], 0, requester_desc[INT][0]));
      single_ext(live_ext[index], expected_ext(live_ext[index], 0, requester_desc[EXT][0]));
      if (corrected_seen.size() != 2 || corrected_seen[0] != PTR_W'(ptr) ||
          corrected_seen[1] != PTR_W'(ptr))
        error($sformatf("bit %0d of record %0d gave %0d corrected reports", position, ptr,
                        corrected_seen.size()));
      if (poison_seen.size() != 0)
        error($sformatf("bit %0d of record %0d was reported uncorrectable", position, ptr));
      write_record(ptr, record, '0);
      next_cycle();
    end
    end_test("single-bit record errors are corrected and reported");

    begin_test("double-bit record errors are uncorrectable and reported for poison");
    for (int trial = 0; trial < 200; trial++) begin
      index  = int'(next_random() % live_int.size());
      ptr    = int'(live_ptr[index]);
      record = model.get_record(ptr);
      first  = int'(next_random() % POOL_W);
      second = (first + 1 + int'(next_random() % (POOL_W - 1))) % POOL_W;
      flip   = (POOL_W'(1) << first) | (POOL_W'(1) << second);
      write_record(ptr, record, flip);
      next_cycle();
      corrected_seen.delete();
      poison_seen.delete();
      want        = expected_int(live_int[index], 0, requester_desc[INT][0]);
      want.result = RESULT_UNCORRECTABLE;
      want.record = '0;
      single_int(live_int[index], want);
      want        = expected_ext(live_ext[index], 0, requester_desc[EXT][0]);
      want.result = RESULT_UNCORRECTABLE;
      want.record = '0;
      single_ext(live_ext[index], want);
      if (poison_seen.size() != 2 || poison_seen[0] != PTR_W'(ptr) || poison_seen[1] != PTR_W'(ptr))
        error($sformatf("bits %0d and %0d of record %0d gave %0d poison reports", first, second,
                        ptr, poison_seen.size()));
      if (corrected_seen.size() != 0)
        error("a double-bit error was reported as corrected");
      write_record(ptr, record, '0);
      next_cycle();
    end
    end_test("double-bit record errors are uncorrectable and reported for poison");
  endtask

  // Wait until the pipeline reads its buckets, then call the port-B action
  // in the same cycle (offset 0), one cycle earlier or one cycle later
  task automatic wait_bucket_read(input int pipe, input int offset);
    int guard;
    guard = 0;
    if (offset < 0) begin
      while (!(pipe == INT ? internal_pipeline.hash_valid : external_pipeline.hash_valid) &&
             guard < 100) begin
        clock_requests();
        guard++;
      end
    end else begin
      while (!(pipe == INT ? internal_pipeline.read_valid : external_pipeline.read_valid) &&
             guard < 100) begin
        clock_requests();
        guard++;
      end
      for (int step = 0; step < offset; step++)
        clock_requests();
    end
    if (guard == 100)
      error("the bucket read never came");
  endtask

  // A commit or delete written through port B in the cycle of the bucket read
  task automatic test_bypass();
    int index;
    int ptr;
    int bucket;
    int slot;
    int_key_t key;
    ext_key_t ext_key;
    int_slot_t int_entry;
    ext_slot_t ext_entry;
    record_t record;
    lookup_resp_t want;
    begin_test("port-B slot write in the bucket-read cycle");
    for (int offset = -1; offset <= 1; offset++) begin
      for (int trial = 0; trial < 8; trial++) begin
        // delete: clear the internal slot of a live binding
        index = int'(next_random() % live_int.size());
        key   = live_int[index];
        bucket = -1;
        slot   = 0;
        for (int candidate = 0; candidate < SLOTS; candidate++) begin
          int_entry = model.get_int_slot(0, int'(int_bucket0(key)), candidate);
          if (int_entry.valid && int_entry.ptr == live_ptr[index]) begin
            bucket = int'(int_bucket0(key));
            slot   = candidate;
          end
        end
        if (bucket < 0)
          continue;
        want = expected_int(key, 0, requester_desc[INT][0]);
        if (offset <= 0) begin
          want.result = RESULT_MISS;
          want.ptr    = '0;
          want.record = '0;
        end
        offer_int(0, key, want);
        wait_bucket_read(INT, offset);
        int_entry = model.get_int_slot(0, bucket, slot);
        write_int_slot(0, bucket, slot, '0);
        drain();
        write_int_slot(0, bucket, slot, int_entry);
        next_cycle();
      end

      for (int trial = 0; trial < 8; trial++) begin
        // commit: a new external key written into a free slot, its record first
        ext_key  = random_ext_key();
        bucket   = int'(ext_bucket(1'b0, ext_key));
        slot     = -1;
        for (int candidate = SLOTS - 1; candidate >= 0; candidate--)
          if (!model.get_ext_slot(0, bucket, candidate).valid)
            slot = candidate;
        if (slot < 0 || model.lookup_ext(ext_key).result == RESULT_HIT)
          continue;
        ptr              = NUM_RECORDS - 1;
        record           = '0;
        record.valid     = 1'b1;
        record.int_addr  = next_random();
        record.ext_index = ext_key.addr_index;
        record.ext_port  = ext_key.port;
        record.proto     = ext_key.proto;
        write_record(ptr, record, '0);
        next_cycle();
        ext_entry            = '0;
        ext_entry.valid      = 1'b1;
        ext_entry.addr_index = ext_key.addr_index;
        ext_entry.port       = ext_key.port;
        ext_entry.proto      = ext_key.proto;
        ext_entry.ptr        = PTR_W'(ptr);
        want = '0;
        want.valid = 1'b1;
        if (offset <= 0) begin
          want.result = RESULT_HIT;
          want.ptr    = PTR_W'(ptr);
          want.record = record;
        end
        offer_ext(0, ext_key, want);
        wait_bucket_read(EXT, offset);
        write_ext_slot(0, bucket, slot, ext_entry);
        drain();
        write_ext_slot(0, bucket, slot, '0);
        next_cycle();
        write_record(ptr, model.get_record(ptr), '0);
        next_cycle();
      end
    end
    end_test("port-B slot write in the bucket-read cycle");
  endtask

  // A record rewritten through port B in the cycle of its pool read
  task automatic test_pool_bypass();
    int index;
    int ptr;
    int guard;
    record_t record;
    record_t changed;
    lookup_resp_t want;
    begin_test("port-B record write in the pool-read cycle");
    for (int trial = 0; trial < 16; trial++) begin
      index   = int'(next_random() % live_int.size());
      ptr     = int'(live_ptr[index]);
      record  = model.get_record(ptr);
      changed = record;
      changed.sub_port = record.sub_port + 2'd1;
      changed.idle     = record.idle + 11'd1;
      want        = expected_int(live_int[index], 0, requester_desc[INT][0]);
      want.record = changed;
      offer_int(0, live_int[index], want);
      guard = 0;
      while (!internal_pipeline.pool_read && guard < 100) begin
        clock_requests();
        guard++;
      end
      if (guard == 100)
        error("the pool read never came");
      write_record(ptr, changed, '0);
      drain();
      write_record(ptr, record, '0);
      next_cycle();
    end
    end_test("port-B record write in the pool-read cycle");
  endtask

  // Every lookup during the core-reset sweep is answered as sweeping
  task automatic test_sweeping();
    begin_test("lookups during the sweep answer sweeping");
    sweeping = 1'b1;
    next_cycle();
    random_lookups(400, 60);
    sweeping = 1'b0;
    next_cycle();
    random_lookups(400, 60);
    end_test("lookups during the sweep answer sweeping");
  endtask

  // A reset in mid-traffic drops the lookups in flight, and a request in the
  // first cycle after it is served
  task automatic test_reset();
    int_key_t key;
    begin_test("reset in mid-traffic, lookup in the first cycle after it");
    for (int trial = 0; trial < 4; trial++) begin
      for (int lane = 0; lane < 8; lane++) begin
        key = pick_int_key();
        offer_int(lane, key, expected_int(key, lane, requester_desc[INT][lane]));
      end
      repeat (3 + trial) clock_requests();
      rst = 1'b1;
      clock_requests();
      clock_requests();
      for (int pipe = 0; pipe < 2; pipe++)
        for (int lane = 0; lane < 8; lane++)
          for (int desc = 0; desc < 16; desc++)
            expect_valid[pipe][lane][desc] = 1'b0;
      outstanding = 0;
      for (int lane = 0; lane < 8; lane++) begin
        key = live_int[next_random() % live_int.size()];
        offer_int(lane, key, expected_int(key, lane, requester_desc[INT][lane]));
      end
      rst = 1'b0;
      begin
        logic [7:0] waiting;
        waiting = request_valid[INT];
        clock_requests();
        if (request_valid[INT] == waiting)
          error("no lookup was accepted in the first cycle after reset");
      end
      drain();
    end
    end_test("reset in mid-traffic, lookup in the first cycle after it");
  endtask

  // ----------------------------------------------------------------------

  initial begin
    int inserts;
    int lookups;
    if (!$value$plusargs("inserts=%d", inserts))
      inserts = 9000;
    if (!$value$plusargs("lookups=%d", lookups))
      lookups = 40000;

    request_valid     = '0;
    int_request       = '0;
    ext_request       = '0;
    sweeping          = 1'b0;
    activity_map      = 1'b0;
    int_b_bucket      = '0;
    ext_b_bucket      = '0;
    int_b_write_data  = '0;
    ext_b_write_data  = '0;
    pool_b_address    = '0;
    pool_b_write_data = '0;
    activity_b_word   = '0;
    activity_b_write_data = '0;
    encode_data       = '0;
    idle_ports();
    for (int pipe = 0; pipe < 2; pipe++)
      for (int lane = 0; lane < 8; lane++) begin
        requester_busy[pipe][lane] = 1'b0;
        requester_desc[pipe][lane] = '0;
        for (int desc = 0; desc < 16; desc++)
          expect_valid[pipe][lane][desc] = 1'b0;
      end
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++)
      hit_pointers[ptr] = 1'b0;
    pool_reads[0] = 0;
    pool_reads[1] = 0;
    read_span_max[0] = 0;
    read_span_max[1] = 0;
    activity_sets = 0;

    // Build the table in the model and copy it in
    model = new();
    find_alias_directions();
    $display("tb_lookup: %0d alias directions", alias_directions.size());
    fill_model(inserts, inserts / 10);
    $display("tb_lookup: model holds %0d bindings, high-water count %0d, check %0d",
             model.bound_count(), model.get_high_water(), model.check());
    repeat (4) next_cycle();
    rst = 1'b0;
    preload();
    $display("tb_lookup: memories loaded");

    test_latency();
    test_random(lookups, 50, "random lookups, half load");
    test_random(lookups / 4, 100, "random lookups, every requester busy");
    test_activity();
    activity_map = 1'b1;
    test_random(lookups / 8, 70, "random lookups into the other map");
    begin_test("activity map after the epoch change");
    check_activity(1, "map 1");
    end_test("activity map after the epoch change");
    clear_activity();
    activity_map = 1'b0;
    test_two_matches();
    test_eight_matches();
    test_external_duplicates();
    test_record_errors();
    test_bypass();
    test_pool_bypass();
    test_sweeping();
    test_reset();

    $display("tb_lookup: %0d activity sets, %0d internal and %0d external pool reads",
             activity_sets, pool_reads[INT], pool_reads[EXT]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
