// Table load run

module tb_table_load;

  import cgnat_pkg::*;
  import table_model_pkg::*;

  localparam int LOAD_80 = NUM_RECORDS * 8 / 10;

  table_model model;

  int seed;
  int check_every;
  logic [31:0] lcg;

  int attempts;
  int commits;
  int existing;
  int errors;
  int fail_slot;
  int fail_port;
  int fail_record;
  int kept;
  int int_moves [MAX_MOVES + 1];
  int ext_moves [MAX_MOVES + 1];
  int probes [PORT_PROBES + 1];

  function automatic logic [31:0] next_random();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return lcg;
  endfunction

  // Draw a subscriber in 100.64.0.0/23 and a flow from it
  function automatic int_key_t random_key();
    int_key_t key;
    int share;
    key.addr  = 32'h64400000 + (next_random() >> 8) % 512;
    key.port  = 16'(1024 + (next_random() >> 8) % 64512);
    share     = int'((next_random() >> 8) % 100);
    key.proto = (share < 60) ? PROTO_TCP : (share < 95) ? PROTO_UDP : PROTO_ICMP;
    return key;
  endfunction

  function automatic void report(input string label);
    string line;
    int index;
    $display("seed %0d at %s: %0d bound, %0d attempts, %0d existing, failures no-slot %0d no-port %0d no-record %0d, check violations %0d",
             seed, label, model.bound_count(), attempts, existing, fail_slot, fail_port, fail_record, errors);
    line = "";
    for (index = 0; index <= MAX_MOVES; index++)
      line = {line, $sformatf(" %0d", int_moves[index])};
    $display("seed %0d at %s: int moves 0..16:%s", seed, label, line);
    line = "";
    for (index = 0; index <= MAX_MOVES; index++)
      line = {line, $sformatf(" %0d", ext_moves[index])};
    $display("seed %0d at %s: ext moves 0..16:%s", seed, label, line);
    line = "";
    for (index = 1; index <= PORT_PROBES; index++)
      line = {line, $sformatf(" %0d", probes[index])};
    $display("seed %0d at %s: port kept %0d, probe words 1..16:%s", seed, label, kept, line);
  endfunction

  initial begin
    insert_resp_t response;
    int_key_t key;
    bit reported;
    int index;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("check_every=%d", check_every))
      check_every = 256;
    lcg = 32'(seed) * 32'h9E3779B9 + 32'h2545F491;

    attempts    = 0;
    commits     = 0;
    existing    = 0;
    errors      = 0;
    fail_slot   = 0;
    fail_port   = 0;
    fail_record = 0;
    kept        = 0;
    for (index = 0; index <= MAX_MOVES; index++) begin
      int_moves[index] = 0;
      ext_moves[index] = 0;
    end
    for (index = 0; index <= PORT_PROBES; index++)
      probes[index] = 0;

    model    = new();
    reported = 0;
    $display("seed %0d: filling %0d records", seed, NUM_RECORDS);

    // insert until the pool is full, stopping at 80% on the way
    while (model.bound_count() < NUM_RECORDS && attempts < 2 * NUM_RECORDS) begin
      key      = random_key();
      response = model.insert(key, key.addr[1:0], key.addr[1:0]);
      attempts++;
      case (response.result)
        INSERT_EXISTING: existing++;
        INSERT_NEW: begin
          commits++;
          int_moves[model.last_int_moves]++;
          ext_moves[model.last_ext_moves]++;
          if (model.last_port_kept)
            kept++;
          else
            probes[model.last_port_probes]++;
          if (check_every > 0 && commits % check_every == 0)
            errors += model.check();
        end
        default: begin
          if (response.fail == FAIL_NO_SLOT)
            fail_slot++;
          else if (response.fail == FAIL_NO_PORT)
            fail_port++;
          else
            fail_record++;
        end
      endcase
      if (commits % 2048 == 0 && response.result == INSERT_NEW)
        $display("seed %0d: %0d bound", seed, commits);
      if (!reported && commits == LOAD_80) begin
        errors += model.check();
        report("80%");
        reported = 1;
      end
    end
    errors += model.check();
    report("100%");
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    $finish;
  end

endmodule
