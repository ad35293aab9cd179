// Table model directed checks

module tb_table_model;

  import cgnat_pkg::*;
  import table_model_pkg::*;

  table_model model;

  int passed;
  int failed;
  int check_every;
  logic [31:0] lcg;
  logic [31:0] digest;

  // keys of the churn test
  int_key_t    churn_keys [4096];
  logic [13:0] churn_ptrs [4096];
  bit          churn_live [4096];

  function automatic logic [31:0] next_random();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return lcg;
  endfunction

  // Fold a response into the digest that both simulators must agree on
  function automatic void fold(input logic [31:0] value);
    digest = (digest ^ value) * 32'h01000193;
  endfunction

  function automatic int_key_t make_key(input logic [31:0] addr, input int port, input proto_t proto);
    int_key_t key;
    key.addr  = addr;
    key.port  = 16'(port);
    key.proto = proto;
    return key;
  endfunction

  // Draw the fields in a fixed order, since simulators differ in argument order
  function automatic int_key_t random_key(input logic [31:0] base);
    int_key_t key;
    key.addr  = base ^ next_random();
    key.port  = 16'(next_random() % 65536);
    key.proto = proto_t'(next_random() % 3);
    return key;
  endfunction

  function automatic ext_key_t ext_key_of(input record_t record);
    ext_key_t key;
    key.addr_index = record.ext_index;
    key.port       = record.ext_port;
    key.proto      = record.proto;
    return key;
  endfunction

  function automatic void expect_true(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endfunction

  function automatic insert_resp_t insert_folded(input int_key_t key, input logic [1:0] sub_port,
                                                  input logic [1:0] ext_index);
    insert_resp_t response;
    response = model.insert(key, sub_port, ext_index);
    fold({response.result, response.fail, response.ptr, response.record.ext_port[13:0]});
    fold({16'(model.last_int_moves), 16'(model.last_ext_moves)});
    return response;
  endfunction

  function automatic void expect_clean(input string name);
    expect_true(model.check() == 0, {name, ": invariant check"});
  endfunction

  // ----------------------------------------------------------------------
  task automatic test_duplicate();
    int_key_t key;
    insert_resp_t first;
    insert_resp_t second;
    $display("test: duplicate insert");
    model.clear();
    key    = make_key(32'h64400011, 50000, PROTO_TCP);
    first  = insert_folded(key, 2'd0, 2'd0);
    second = insert_folded(key, 2'd2, 2'd1);
    expect_true(first.result == INSERT_NEW, "duplicate: first insert is new");
    expect_true(second.result == INSERT_EXISTING, "duplicate: second insert returns the binding");
    expect_true(second.ptr == first.ptr && second.record == first.record, "duplicate: same record");
    expect_true(model.bound_count() == 1 && model.get_high_water() == 1, "duplicate: one record used");
    expect_clean("duplicate");
  endtask

  task automatic test_delete();
    int_key_t key;
    insert_resp_t response;
    lookup_resp_t by_int;
    lookup_resp_t by_ext;
    $display("test: delete then lookup");
    model.clear();
    key      = make_key(32'h64400022, 40001, PROTO_UDP);
    response = insert_folded(key, 2'd1, 2'd1);
    by_int   = model.lookup_int(key);
    by_ext   = model.lookup_ext(ext_key_of(response.record));
    expect_true(by_int.result == RESULT_HIT && by_int.ptr == response.ptr, "delete: internal hit before");
    expect_true(by_ext.result == RESULT_HIT && by_ext.record == response.record, "delete: external hit before");
    model.delete_binding(response.ptr);
    by_int = model.lookup_int(key);
    by_ext = model.lookup_ext(ext_key_of(response.record));
    expect_true(by_int.result == RESULT_MISS, "delete: internal miss after");
    expect_true(by_ext.result == RESULT_MISS, "delete: external miss after");
    expect_true(!model.port_in_use(1, int'(response.record.ext_port)), "delete: port released");
    expect_true(model.get_quarantine_count() == 1, "delete: record quarantined");
    expect_clean("delete");
  endtask

  task automatic test_preserve();
    insert_resp_t first;
    insert_resp_t second;
    insert_resp_t third;
    $display("test: port preservation");
    model.clear();
    first = insert_folded(make_key(32'h64400031, 40000, PROTO_TCP), 2'd0, 2'd0);
    expect_true(first.record.ext_port == 16'd40000 && model.last_port_kept, "preserve: free port kept");
    second = insert_folded(make_key(32'h64400032, 40000, PROTO_UDP), 2'd0, 2'd0);
    expect_true(second.result == INSERT_NEW && second.record.ext_port != 16'd40000 && !model.last_port_kept,
                "preserve: taken port replaced");
    expect_true(second.record.ext_port >= 16'd1024, "preserve: replacement in range");
    third = insert_folded(make_key(32'h64400033, 40000, PROTO_TCP), 2'd1, 2'd1);
    expect_true(third.record.ext_port == 16'd40000, "preserve: other address keeps the port");
    expect_clean("preserve");
  endtask

  // Fill a narrow range whose ends are not word aligned until it runs out
  task automatic test_range_and_full();
    insert_resp_t response;
    int successes;
    int outside;
    int index;
    logic [13:0] victim;
    record_t record;
    int victim_port;
    $display("test: range limits and full bitmap");
    model.clear();
    model.set_port_range(2001, 2100);

    response = insert_folded(make_key(32'h64400041, 2050, PROTO_TCP), 2'd2, 2'd2);
    expect_true(response.record.ext_port == 16'd2050, "range: port inside kept");
    response = insert_folded(make_key(32'h64400042, 2000, PROTO_TCP), 2'd2, 2'd2);
    expect_true(response.result == INSERT_NEW && !model.last_port_kept, "range: port below replaced");
    response = insert_folded(make_key(32'h64400043, 2101, PROTO_TCP), 2'd2, 2'd2);
    expect_true(response.result == INSERT_NEW && !model.last_port_kept, "range: port above replaced");

    successes = 3;
    outside   = 0;
    index     = 0;
    response  = '0;
    while (response.result != INSERT_FAILED && index < 200) begin
      response = insert_folded(make_key(32'h64410000 + index, 7000 + index, PROTO_UDP), 2'd2, 2'd2);
      if (response.result == INSERT_NEW) begin
        successes++;
        if (response.record.ext_port < 16'd2001 || response.record.ext_port > 16'd2100)
          outside++;
      end
      index++;
    end
    expect_true(outside == 0, "range: every port inside 2001..2100");
    expect_true(successes == 100, $sformatf("range: 100 ports handed out (%0d)", successes));
    expect_true(response.result == INSERT_FAILED && response.fail == FAIL_NO_PORT, "full: insert fails, no port");
    expect_clean("full");

    // free one port and take it again
    victim      = 14'd7;
    record      = model.get_record(7);
    victim_port = int'(record.ext_port);
    model.delete_binding(victim);
    response = insert_folded(make_key(32'h64420000, 9999, PROTO_UDP), 2'd2, 2'd2);
    expect_true(response.result == INSERT_NEW && int'(response.record.ext_port) == victim_port,
                "full: released port reused");
    expect_clean("full after reuse");
    model.set_port_range(1024, 65535);
  endtask

  // Fill the pool, then watch a deleted record wait 64 operations
  task automatic test_pool_and_quarantine();
    insert_resp_t response;
    int index;
    int failures;
    int waited;
    $display("test: full pool and quarantine");
    model.clear();
    failures = 0;
    for (index = 0; index < NUM_RECORDS; index++) begin
      response = insert_folded(make_key(32'h64000000 + index * 7, 1024 + (index * 13) % 60000,
                                        proto_t'(index % 3)), 2'(index % 4), 2'(index % 4));
      if (response.result != INSERT_NEW)
        failures++;
      if (index % 4096 == 4095)
        $display("  %0d inserts", index + 1);
    end
    expect_true(failures == 0, $sformatf("pool: %0d of %0d inserts failed", failures, NUM_RECORDS));
    expect_clean("pool full");
    response = insert_folded(make_key(32'h65000000, 5555, PROTO_UDP), 2'd0, 2'd0);
    expect_true(response.result == INSERT_FAILED && response.fail == FAIL_NO_RECORD, "pool: no record");

    model.delete_binding(14'd100);
    waited = 0;
    response.result = INSERT_FAILED;
    while (response.result == INSERT_FAILED && waited < 100) begin
      response = insert_folded(make_key(32'h65000000 + waited, 5555, PROTO_UDP), 2'd0, 2'd0);
      if (response.result == INSERT_FAILED)
        waited++;
    end
    expect_true(waited == QUARANTINE - 1, $sformatf("quarantine: record reused after %0d failed inserts", waited));
    expect_true(response.result == INSERT_NEW && response.ptr == 14'd100, "quarantine: same record reused");
    expect_clean("quarantine");
  endtask

  // Seed the checker with faults and watch it report each one
  task automatic test_checker();
    insert_resp_t response;
    int_slot_t saved;
    logic [31:0] word;
    $display("test: checker finds planted faults");
    model.clear();
    response = insert_folded(make_key(32'h64400051, 41000, PROTO_TCP), 2'd0, 2'd0);
    expect_clean("checker baseline");

    saved = model.get_int_slot(model.last_int_bank, model.last_int_bucket, model.last_int_slot);
    model.write_int(model.last_int_bank, model.last_int_bucket, model.last_int_slot, '0);
    expect_true(model.check() > 0, "checker: lost internal slot found");
    model.write_int(model.last_int_bank, model.last_int_bucket, model.last_int_slot, saved);

    word = model.get_port_word(3, 100);
    model.write_port_word(3, 100, word | 32'h10);
    expect_true(model.check() > 0, "checker: stray bitmap bit found");
    model.write_port_word(3, 100, word);
    expect_clean("checker restored");
  endtask

  // Random inserts and deletes near full load, checked after every commit
  task automatic test_churn();
    insert_resp_t response;
    lookup_resp_t lookup;
    int step;
    int slot;
    int commits;
    int moved;
    int most;
    int wrong;
    int errors;
    $display("test: churn near full load");
    model.clear();
    for (slot = 0; slot < 4096; slot++)
      churn_live[slot] = 0;
    commits = 0;
    moved   = 0;
    most    = 0;
    wrong   = 0;
    errors  = 0;

    // fill most of the pool first, unchecked
    for (step = 0; step < 8000; step++)
      response = insert_folded(random_key(32'h0A000000), 2'(step % 4), 2'(step % 4));
    $display("  filled to %0d bindings", model.bound_count());

    for (step = 0; step < 3000; step++) begin
      slot = int'(next_random() % 4096);
      if (churn_live[slot]) begin
        model.delete_binding(churn_ptrs[slot]);
        lookup = model.lookup_int(churn_keys[slot]);
        fold({30'd0, lookup.result});
        if (lookup.result != RESULT_MISS)
          wrong++;
        churn_live[slot] = 0;
        commits++;
      end else begin
        churn_keys[slot] = random_key(32'h64000000);
        response = insert_folded(churn_keys[slot], 2'(slot % 4), 2'(slot % 4));
        if (response.result == INSERT_NEW) begin
          churn_ptrs[slot] = response.ptr;
          churn_live[slot] = 1;
          commits++;
          if (model.last_int_moves + model.last_ext_moves > 0)
            moved++;
          if (model.last_int_moves > most)
            most = model.last_int_moves;
          if (model.last_ext_moves > most)
            most = model.last_ext_moves;
        end
        lookup = model.lookup_int(churn_keys[slot]);
        if (response.result != INSERT_FAILED &&
            (lookup.result != RESULT_HIT || lookup.ptr != response.ptr))
          wrong++;
      end
      if (check_every > 0 && step % check_every == 0)
        errors += model.check();
      if (step % 1000 == 999)
        $display("  %0d steps, %0d commits, %0d with moves", step + 1, commits, moved);
    end
    errors += model.check();
    $display("  longest path %0d moves", most);
    expect_true(wrong == 0, $sformatf("churn: %0d lookups disagree with the inserts", wrong));
    expect_true(errors == 0, $sformatf("churn: %0d invariant violations", errors));
    expect_true(moved > 0, "churn: cuckoo moves exercised");
  endtask

  // Replaying the same inserts after clear() gives the same placements
  task automatic test_clear();
    logic [31:0] first;
    lookup_resp_t lookup;
    int index;
    $display("test: clear restarts the model");
    model.clear();
    digest = 32'h811C9DC5;
    for (index = 0; index < 300; index++)
      void'(insert_folded(make_key(32'h64400100 + index, 40000, PROTO_UDP), 2'd3, 2'd3));
    first = digest;
    model.clear();
    expect_true(model.get_high_water() == 0 && model.bound_count() == 0, "clear: pool empty");
    lookup = model.lookup_int(make_key(32'h64400100, 40000, PROTO_UDP));
    expect_true(lookup.result == RESULT_MISS, "clear: lookup misses");
    expect_clean("clear");
    digest = 32'h811C9DC5;
    for (index = 0; index < 300; index++)
      void'(insert_folded(make_key(32'h64400100 + index, 40000, PROTO_UDP), 2'd3, 2'd3));
    expect_true(digest == first, "clear: same placements after clear");
  endtask

  initial begin
    logic [31:0] total;
    passed = 0;
    failed = 0;
    lcg    = 32'h2545F491;
    if (!$value$plusargs("check_every=%d", check_every))
      check_every = 1;
    model = new();
    total = 32'h811C9DC5;

    digest = 32'h811C9DC5;
    test_duplicate();
    test_delete();
    test_preserve();
    test_range_and_full();
    test_pool_and_quarantine();
    test_checker();
    test_churn();
    total = digest;
    test_clear();

    $display("digest %08h", total);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
