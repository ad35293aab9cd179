// Table engine against the bit-exact table model

`timescale 1ns/1ps

module tb_table_engine;

  import cgnat_pkg::*;
  import h3_tables_pkg::*;
  import reg_pkg::*;
  import engine_pkg::*;
  import table_model_pkg::*;

  logic                            clk = 1'b0;
  logic                            rst = 1'b1;
  logic [15:0]                     port_low = 16'd1024;
  logic [15:0]                     port_high = 16'd65535;
  logic [NUM_SUB_PORTS-1:0][1:0]   sub_addr_index = {2'd3, 2'd2, 2'd1, 2'd0};
  logic [31:0]                     epoch_length = 32'hFFFF_FFFF;
  logic [10:0]                     timeout_tcp = 11'd2047;
  logic [10:0]                     timeout_udp = 11'd2047;
  logic [10:0]                     timeout_icmp = 11'd2047;
  logic [NUM_SUB_PORTS-1:0]        insert_valid = '0;
  insert_req_t [NUM_SUB_PORTS-1:0] insert_req = '0;
  logic [NUM_SUB_PORTS-1:0]        insert_ready;
  insert_resp_t                    insert_resp;
  logic                            command_valid = 1'b0;
  table_command_t                  command = '0;
  logic                            command_ready;
  logic                            response_valid;
  table_response_t                 response;
  logic [1:0]                      poison_valid = '0;
  logic [1:0][PTR_W-1:0]           poison_pointer = '0;
  logic                            table_sweeping;
  logic                            activity_map;
  engine_events_t                  events;
  engine_status_t                  status;
  logic [1:0][BUCKET_W-1:0]        int_a_bucket = '0;
  int_bucket_t [1:0]               int_a_data;
  logic [1:0][BUCKET_W-1:0]        ext_a_bucket = '0;
  ext_bucket_t [1:0]               ext_a_data;
  logic [PTR_W-1:0]                pool_a_address = '0;
  logic [ECC_W+RECORD_W-1:0]       pool_a_data;
  logic                            activity_a_set = 1'b0;
  logic                            activity_a_map = 1'b0;
  logic [PTR_W-1:0]                activity_a_ptr = '0;

  engine_unit dut (.*);

  always #5 clk = !clk;

  table_model model;

  // longest poison sweep of an otherwise idle engine
  localparam int SWEEP_IDLE_CYCLES = 4000;

  int          passed;
  int          failed;
  int          mismatches;
  int          cycle;
  logic [31:0] lcg;
  int          check_every;
  int          fill_count;
  int          churn_count;

  // insert timing, from the edge that starts the insert (or accepts the request) to the edge
  // that presents the response
  int          cycles_histogram [129];
  int          waiting_histogram [129];
  int          service_start [NUM_SUB_PORTS];
  int          common_inserts;
  int          common_worst;
  int          all_worst;
  int          moved_cycles [2*MAX_MOVES+1];
  int          moved_count [2*MAX_MOVES+1];
  int          delete_cycles_min;
  int          delete_cycles_max;
  int          delete_count;

  // event counts
  int          poisoned_events;
  int          sweep_done_events;
  int          table_ready_events;
  int          aging_delete_events;
  int          moves_internal;
  int          moves_external;
  int          cleared_internal;
  int          cleared_external;
  int          victim_moves;
  int          victim_moves_behind;
  int          free_lost_events;

  `include "memory_peeks.svh"

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < NUM_SUB_PORTS; lane++)
      if (dut.engine.lane_take[lane])
        service_start[lane] <= cycle + 1;
    if (events.record_poisoned)
      poisoned_events <= poisoned_events + 1;
    if (events.sweep_done)
      sweep_done_events <= sweep_done_events + 1;
    if (events.table_ready)
      table_ready_events <= table_ready_events + 1;
    if (events.aging_delete)
      aging_delete_events <= aging_delete_events + 1;
    if (events.free_list_lost)
      free_lost_events <= free_lost_events + 1;
    if (events.move_internal)
      moves_internal <= moves_internal + 1;
    if (events.move_external)
      moves_external <= moves_external + 1;
    // a move that writes an empty slot is a victim of the poison sweep
    if (events.move_internal && dut.engine.int_data == '0)
      cleared_internal <= cleared_internal + 1;
    if (events.move_external && dut.engine.ext_data == '0)
      cleared_external <= cleared_external + 1;
    // a move of a slot that holds the pointer under sweep, and whether it lands behind the sweep
    if (dut.engine.move_valid && dut.engine.poison_running && dut.engine.move_content[35] &&
        dut.engine.move_content[PTR_W-1:0] == dut.engine.poison_target) begin
      victim_moves <= victim_moves + 1;
      if (dut.engine.move_bucket < dut.engine.sweep_row)
        victim_moves_behind <= victim_moves_behind + 1;
    end
  end

  // external-index port-B writes during a watched insert
  bit               watch_external = 1'b0;
  int               watch_bank;
  int               watch_bucket;
  int               watch_slot;
  logic [PTR_W-1:0] watch_pointer;
  int               watch_clears;
  int               watch_copies;
  int               watch_clear_row;

  always @(posedge clk)
    if (watch_external)
      for (int bank = 0; bank < 2; bank++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (dut.ext_b_write[bank][slot]) begin
            if (bank == watch_bank && int'(dut.ext_b_bucket[bank]) == watch_bucket && slot == watch_slot &&
                dut.ext_b_write_data[bank][slot] == '0) begin
              watch_clears++;
              watch_clear_row = int'(dut.engine.sweep_row);
            end
            if (dut.ext_b_write_data[bank][slot].valid && dut.ext_b_write_data[bank][slot].ptr == watch_pointer)
              watch_copies++;
          end

  function automatic logic [31:0] next_random();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return {16'd0, lcg[31:16]};
  endfunction

  function automatic void expect_true(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endfunction

  function automatic void mismatch(input string text);
    if (mismatches < 12)
      $display("  mismatch: %s", text);
    mismatches++;
  endfunction

  // Draw keys from a few subscriber prefixes with popular ports, so port probes happen
  function automatic int_key_t random_key();
    int_key_t key;
    key.addr  = 32'h64400000 | (next_random() & 32'h3FFF);
    key.port  = (next_random() % 4 == 0) ? 16'(1024 + next_random() % 32) : 16'(next_random());
    key.proto = proto_t'(next_random() % 3);
    return key;
  endfunction

  // Compare records without the idle count, which only the scanner writes
  function automatic bit same_record(input record_t left, input record_t right);
    record_t a;
    record_t b;
    a      = left;
    b      = right;
    a.idle = '0;
    b.idle = '0;
    return a == b;
  endfunction

  // ------------------------------------------------------------------ state compare

  function automatic void compare_bucket(input int index, input int bank, input int bucket);
    for (int slot = 0; slot < SLOTS; slot++)
      if (index == 0 && rtl_int_slot(bank, bucket, slot) != model.get_int_slot(bank, bucket, slot))
        mismatch($sformatf("int slot %0d/%0d/%0d: %h, model %h", bank, bucket, slot,
                           rtl_int_slot(bank, bucket, slot), model.get_int_slot(bank, bucket, slot)));
      else if (index == 1 && rtl_ext_slot(bank, bucket, slot) != model.get_ext_slot(bank, bucket, slot))
        mismatch($sformatf("ext slot %0d/%0d/%0d: %h, model %h", bank, bucket, slot,
                           rtl_ext_slot(bank, bucket, slot), model.get_ext_slot(bank, bucket, slot)));
  endfunction

  // Rows of the Hsiao code, rebuilt here so the testbench checks the stored check bits
  logic [81:0] ecc_rows [8];

  function automatic void build_ecc_rows();
    int count;
    for (int check = 0; check < 8; check++)
      ecc_rows[check] = '0;
    count = 0;
    for (int weight = 3; weight < 8; weight += 2)
      for (int value = 0; value < 256; value++)
        if ($countones(8'(value)) == weight && count < 82) begin
          for (int check = 0; check < 8; check++)
            ecc_rows[check][count] = 1'((value >> check) & 1);
          count++;
        end
  endfunction

  function automatic logic [7:0] check_bits(input record_t record);
    logic [7:0] check;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      check[bit_index] = ^(record & ecc_rows[bit_index]);
    return check;
  endfunction

  function automatic void compare_record(input int ptr);
    logic [89:0] word;
    record_t     record;
    word   = rtl_pool_word(ptr);
    record = record_t'(word[81:0]);
    if (!same_record(record, model.get_record(ptr)))
      mismatch($sformatf("record %0d: %h, model %h", ptr, record, model.get_record(ptr)));
    else if (word[89:82] != check_bits(record))
      mismatch($sformatf("record %0d: check bits %h, expected %h", ptr, word[89:82], check_bits(record)));
  endfunction

  function automatic void compare_port_word(input int address, input int word);
    if (rtl_port_word(address, word) != model.get_port_word(address, word))
      mismatch($sformatf("bitmap %0d word %0d: %h, model %h", address, word, rtl_port_word(address, word),
                         model.get_port_word(address, word)));
  endfunction

  function automatic void compare_counters();
    if (int'(dut.engine.high_water_count) != model.get_high_water())
      mismatch($sformatf("high-water count %0d, model %0d", dut.engine.high_water_count, model.get_high_water()));
    if (dut.engine.free_head != model.get_free_head())
      mismatch($sformatf("free-list head %0d, model %0d", dut.engine.free_head, model.get_free_head()));
    if (int'(dut.engine.quarantine_count) != model.get_quarantine_count())
      mismatch($sformatf("quarantine count %0d, model %0d", dut.engine.quarantine_count,
                         model.get_quarantine_count()));
    if (dut.engine.int_victim_lfsr != model.int_victim_lfsr ||
        dut.engine.ext_victim_lfsr != model.ext_victim_lfsr ||
        dut.engine.allocator.lfsr != model.port_lfsr)
      mismatch($sformatf("LFSRs %h %h %h, model %h %h %h", dut.engine.int_victim_lfsr,
                         dut.engine.ext_victim_lfsr, dut.engine.allocator.lfsr, model.int_victim_lfsr,
                         model.ext_victim_lfsr, model.port_lfsr));
    if (int'(dut.engine.bound) != model.bound_count())
      mismatch($sformatf("bound count %0d, model %0d", dut.engine.bound, model.bound_count()));
  endfunction

  // Compare every slot, record and bitmap word
  function automatic void compare_all();
    for (int bank = 0; bank < 2; bank++)
      for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
        compare_bucket(0, bank, bucket);
        compare_bucket(1, bank, bucket);
      end
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++)
      compare_record(ptr);
    for (int address = 0; address < NUM_EXT_ADDR; address++)
      for (int word = 0; word < PORT_WORDS; word++)
        compare_port_word(address, word);
    compare_counters();
  endfunction

  // Compare what an insert may have touched: both keys' buckets, the paths, the record, the port
  function automatic void compare_insert(input int_key_t key, input insert_resp_t expected);
    ext_key_t ext_key;
    compare_bucket(0, 0, int'(int_bucket0(key)));
    compare_bucket(0, 1, int'(int_bucket1(key)));
    if (expected.result == INSERT_NEW) begin
      ext_key = record_ext_key(expected.record);
      compare_bucket(1, 0, int'(ext_bucket(1'b0, ext_key)));
      compare_bucket(1, 1, int'(ext_bucket(1'b1, ext_key)));
      for (int index = 0; index < 2; index++)
        for (int step = 0; step <= model_path_moves[index]; step++)
          compare_bucket(index, model_path_bank[index][step], model_path_bucket[index][step]);
      compare_record(int'(expected.ptr));
      compare_port_word(int'(expected.record.ext_index), int'(expected.record.ext_port) / 32);
    end
    compare_counters();
  endfunction

  // Check in the RTL memories that a binding is reached once from each index
  function automatic void check_binding(input int ptr);
    record_t   record;
    int_key_t  int_key;
    ext_key_t  ext_key;
    int_slot_t int_entry;
    ext_slot_t ext_entry;
    int        int_copies;
    int        ext_copies;
    int        stale;
    record     = record_t'(rtl_pool_word(ptr) >> 0);
    int_key    = record_int_key(record);
    ext_key    = record_ext_key(record);
    int_copies = 0;
    ext_copies = 0;
    stale      = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        int_entry = rtl_int_slot(bank, int'(bank != 0 ? int_bucket1(int_key) : int_bucket0(int_key)), slot);
        ext_entry = rtl_ext_slot(bank, int'(ext_bucket(bank != 0, ext_key)), slot);
        if (int_entry.valid && int_entry.tag == int_tag(int_key)) begin
          if (int_entry.ptr == PTR_W'(ptr))
            int_copies++;
          else if (record_int_key(record_t'(rtl_pool_word(int'(int_entry.ptr)) >> 0)) == int_key)
            stale++;
        end
        if (ext_entry.valid && ext_slot_key(ext_entry) == ext_key) begin
          if (ext_entry.ptr == PTR_W'(ptr))
            ext_copies++;
          else
            stale++;
        end
      end
    if (!record.valid || int_copies != 1 || ext_copies != 1 || stale != 0)
      mismatch($sformatf("binding %0d: valid %0d, %0d internal and %0d external slots, %0d stale", ptr,
                         record.valid, int_copies, ext_copies, stale));
  endfunction

  // Copy the engine's memories and allocation state into the model, then run its check
  function automatic int check_rtl();
    int head;
    for (int bank = 0; bank < 2; bank++)
      for (int bucket = 0; bucket < NUM_BUCKETS; bucket++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          model.write_int(bank, bucket, slot, rtl_int_slot(bank, bucket, slot));
          model.write_ext(bank, bucket, slot, rtl_ext_slot(bank, bucket, slot));
        end
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++)
      model.write_record(ptr, record_t'(rtl_pool_word(ptr) >> 0));
    for (int address = 0; address < NUM_EXT_ADDR; address++)
      for (int word = 0; word < PORT_WORDS; word++)
        model.write_port_word(address, word, rtl_port_word(address, word));
    model.high_water       = int'(dut.engine.high_water_count);
    model.free_head        = dut.engine.free_head;
    model.quarantine_count = int'(dut.engine.quarantine_count);
    model.quarantine_head  = 0;
    head = int'(dut.engine.quarantine_head);
    for (int entry = 0; entry < QUARANTINE; entry++) begin
      model_quarantine_ptr[entry]     = dut.engine.quarantine_pointer[(head + entry) % QUARANTINE];
      model_quarantine_release[entry] = model.operations + QUARANTINE -
          int'(16'(dut.engine.operations - dut.engine.quarantine_entered[(head + entry) % QUARANTINE]));
    end
    return model.check();
  endfunction

  // ------------------------------------------------------------------ drivers

  // Signals are driven and sampled at the falling edge, so no sample races the rising edge

  // Offer an insert on one lane; returns the count of the edge that takes it
  task automatic lane_offer(input int lane, input int_key_t key, input int desc, output int taken_at);
    @(negedge clk);
    insert_req[lane].lane     = 3'(lane);
    insert_req[lane].desc     = 4'(desc);
    insert_req[lane].sub_port = 2'(lane);
    insert_req[lane].key      = key;
    insert_valid[lane]        = 1'b1;
    while (!insert_ready[lane])
      @(negedge clk);
    @(negedge clk);
    taken_at           = cycle;
    insert_valid[lane] = 1'b0;
  endtask

  // Give up on an engine that stops answering
  task automatic watchdog(input int start, input string what);
    if (cycle - start > 50000) begin
      failed++;
      $display("FAIL: no response to %s within 50000 cycles", what);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

  // Wait for the response of one lane; returns it and the count of the edge that presented it
  task automatic lane_wait(input int lane, output insert_resp_t result, output int seen_at);
    int start;
    start = cycle;
    @(negedge clk);
    while (!(insert_resp.valid && insert_resp.lane == 3'(lane))) begin
      watchdog(start, "an insert");
      @(negedge clk);
    end
    result  = insert_resp;
    seen_at = cycle;
  endtask

  function automatic void note_insert_time(input int taken, input int waited, input insert_resp_t expected);
    cycles_histogram[taken < 128 ? taken : 128]++;
    waiting_histogram[waited < 128 ? waited : 128]++;
    if (taken > all_worst)
      all_worst = taken;
    if (expected.result == INSERT_NEW) begin
      moved_cycles[model.last_int_moves + model.last_ext_moves] += taken;
      moved_count[model.last_int_moves + model.last_ext_moves]++;
    end
    if (expected.result == INSERT_NEW && model.last_int_moves == 0 && model.last_ext_moves == 0) begin
      common_inserts++;
      if (taken > common_worst)
        common_worst = taken;
    end
  endfunction

  function automatic void check_result(input int lane, input int_key_t key, input insert_resp_t result,
                                       input insert_resp_t expected);
    if (result.result != expected.result || result.fail != expected.fail ||
        (expected.result != INSERT_FAILED &&
         (result.ptr != expected.ptr || !same_record(result.record, expected.record))))
      mismatch($sformatf("insert %h on lane %0d: result %0d fail %0d ptr %0d, model %0d %0d %0d", key, lane,
                         result.result, result.fail, result.ptr, expected.result, expected.fail,
                         expected.ptr));
  endfunction

  function automatic void check_insert(input int lane, input int_key_t key, input insert_resp_t result,
                                       input insert_resp_t expected);
    check_result(lane, key, result, expected);
    compare_insert(key, expected);
    if (expected.result != INSERT_FAILED)
      check_binding(int'(expected.ptr));
  endfunction

  // Insert through a lane and follow with the model
  task automatic lane_insert(input int lane, input int_key_t key, output insert_resp_t result);
    insert_resp_t expected;
    int           taken_at;
    int           seen_at;
    lane_offer(lane, key, lane, taken_at);
    lane_wait(lane, result, seen_at);
    expected = model.insert(key, 2'(lane), sub_addr_index[lane]);
    check_insert(lane, key, result, expected);
    note_insert_time(seen_at - service_start[lane], seen_at - taken_at, expected);
  endtask

  // Offer a host command; returns the count of the edge that takes it
  task automatic host_offer(input table_command_t value, output int taken_at);
    @(negedge clk);
    command       = value;
    command_valid = 1'b1;
    #1;
    while (!command_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    taken_at      = cycle;
    command_valid = 1'b0;
  endtask

  task automatic host_wait(output table_response_t result, output int seen_at);
    int start;
    start = cycle;
    @(negedge clk);
    while (!response_valid) begin
      watchdog(start, "a host command");
      @(negedge clk);
    end
    result  = response;
    seen_at = cycle;
  endtask

  task automatic host_command(input table_command_t value, output table_response_t result);
    int taken_at;
    int seen_at;
    host_offer(value, taken_at);
    host_wait(result, seen_at);
  endtask

  function automatic void check_delete(input int ptr, input bit live, input record_t record,
                                       input table_response_t result);
    int_key_t int_key;
    ext_key_t ext_key;
    if (result.not_found == live)
      mismatch($sformatf("delete %0d: not found %0d, model live %0d", ptr, result.not_found, live));
    if (live) begin
      int_key = record_int_key(record);
      ext_key = record_ext_key(record);
      compare_bucket(0, 0, int'(int_bucket0(int_key)));
      compare_bucket(0, 1, int'(int_bucket1(int_key)));
      compare_bucket(1, 0, int'(ext_bucket(1'b0, ext_key)));
      compare_bucket(1, 1, int'(ext_bucket(1'b1, ext_key)));
      compare_record(ptr);
      compare_port_word(int'(record.ext_index), int'(record.ext_port) / 32);
    end
    compare_counters();
  endfunction

  // Delete a pointer from the host and follow with the model
  task automatic host_delete(input int ptr);
    table_command_t  value;
    table_response_t result;
    bit              live;
    record_t         record;
    int              taken_at;
    int              seen_at;
    value         = '0;
    value.opcode  = TBL_DELETE_POINTER;
    value.pointer = PTR_W'(ptr);
    record        = model.get_record(ptr);
    live          = model.record_live(ptr);
    host_offer(value, taken_at);
    host_wait(result, seen_at);
    if (live) begin
      delete_count++;
      if (seen_at - taken_at < delete_cycles_min)
        delete_cycles_min = seen_at - taken_at;
      if (seen_at - taken_at > delete_cycles_max)
        delete_cycles_max = seen_at - taken_at;
    end
    model.delete_binding(PTR_W'(ptr));
    check_delete(ptr, live, record, result);
  endtask

  task automatic reset_engine();
    @(negedge clk);
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    while (table_sweeping)
      @(negedge clk);
    model.clear();
    model.set_port_range(int'(port_low), int'(port_high));
  endtask

  function automatic void print_histogram();
    $display("  insert cycles, start to response (inserts; accepted to response):");
    for (int taken = 0; taken <= 128; taken++)
      if (cycles_histogram[taken] != 0 || waiting_histogram[taken] != 0)
        $display("    %s%0d cycles: %0d; %0d", taken == 128 ? ">= " : "", taken, cycles_histogram[taken],
                 waiting_histogram[taken]);
    $display("  common inserts (new, no move): %0d, worst %0d cycles; worst of all inserts %0d cycles",
             common_inserts, common_worst, all_worst);
    for (int moves = 0; moves <= 2 * MAX_MOVES; moves++)
      if (moved_count[moves] != 0)
        $display("  new bindings with %0d moves: %0d, mean %0.1f cycles", moves, moved_count[moves],
                 real'(moved_cycles[moves]) / real'(moved_count[moves]));
    if (delete_count != 0)
      $display("  host deletes of live bindings: %0d, %0d to %0d cycles from acceptance to response",
               delete_count, delete_cycles_min, delete_cycles_max);
  endfunction

  function automatic int pick_live();
    int pick;
    pick = int'(next_random() % NUM_RECORDS);
    while (!model.record_live(pick))
      pick = (pick + 1) % NUM_RECORDS;
    return pick;
  endfunction

  // Find the internal slot of a record in the RTL memories
  function automatic void find_int_slot(input int ptr, output int bank, output int bucket, output int slot);
    record_t  record;
    int_key_t key;
    record = record_t'(rtl_pool_word(ptr) >> 0);
    key    = record_int_key(record);
    bank   = -1;
    bucket = -1;
    slot   = -1;
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < SLOTS; s++)
        if (rtl_int_slot(b, int'(b != 0 ? int_bucket1(key) : int_bucket0(key)), s).ptr == PTR_W'(ptr) &&
            rtl_int_slot(b, int'(b != 0 ? int_bucket1(key) : int_bucket0(key)), s).valid) begin
          bank   = b;
          bucket = int'(b != 0 ? int_bucket1(key) : int_bucket0(key));
          slot   = s;
        end
  endfunction

  // ------------------------------------------------------------------ tests

  // Fill to high load, then churn with host deletes and re-inserts
  task automatic test_random(input int fill, input int churn);
    insert_resp_t result;
    int           errors;
    $display("test_random: %0d inserts, then %0d churn steps, full check every %0d", fill, churn, check_every);
    reset_engine();
    mismatches = 0;
    errors     = 0;
    for (int step = 0; step < fill + churn; step++) begin
      if (step >= fill && next_random() % 2 == 0 && model.bound_count() > 0)
        host_delete(pick_live());
      else
        lane_insert(int'(next_random() % 4), random_key(), result);
      if (step % check_every == check_every - 1) begin
        compare_all();
        errors += model.check();
      end
      if (step % 1000 == 999)
        $display("  %0d steps, %0d bound, %0d mismatches, %0d violations, %0d moves int, %0d ext", step + 1,
                 model.bound_count(), mismatches, errors, moves_internal, moves_external);
    end
    compare_all();
    errors += model.check();
    errors += check_rtl();
    print_histogram();
    expect_true(mismatches == 0, $sformatf("random: %0d mismatches with the model", mismatches));
    expect_true(errors == 0, $sformatf("random: %0d invariant violations", errors));
    expect_true(moves_internal > 0 && moves_external > 0, "random: moves in both indexes");
    expect_true(common_inserts > 0 && common_worst <= 24,
                $sformatf("random: common insert within 24 cycles (worst %0d)", common_worst));
  endtask

  // Host commands that only read, against the model
  task automatic test_host_reads();
    table_command_t  value;
    table_response_t result;
    int_key_t        key;
    int              ptr;
    int              bank;
    int              bucket;
    int              slot;
    $display("test_host_reads: find, read record, read slots on %0d bindings", model.bound_count());
    mismatches = 0;
    for (int trial = 0; trial < 200; trial++) begin
      ptr = pick_live();
      key = record_int_key(model.get_record(ptr));

      value         = '0;
      value.opcode  = TBL_FIND_INT;
      value.int_key = key;
      host_command(value, result);
      if (result.not_found || result.pointer != PTR_W'(ptr))
        mismatch($sformatf("find int of %0d: not found %0d, pointer %0d", ptr, result.not_found, result.pointer));

      value         = '0;
      value.opcode  = TBL_FIND_EXT;
      value.ext_key = record_ext_key(model.get_record(ptr));
      host_command(value, result);
      if (result.not_found || result.pointer != PTR_W'(ptr) || !same_record(record_t'(result.record),
                                                                            model.get_record(ptr)))
        mismatch($sformatf("find ext of %0d: not found %0d, pointer %0d", ptr, result.not_found, result.pointer));

      value         = '0;
      value.opcode  = TBL_READ_RECORD;
      value.pointer = PTR_W'(ptr);
      host_command(value, result);
      if (!same_record(record_t'(result.record), model.get_record(ptr)) || result.corrected ||
          result.uncorrectable || result.check != check_bits(model.get_record(ptr)))
        mismatch($sformatf("read record %0d", ptr));

      find_int_slot(ptr, bank, bucket, slot);
      value         = '0;
      value.opcode  = TBL_READ_INT_SLOT;
      value.bank    = 1'(bank);
      value.bucket  = BUCKET_W'(bucket);
      value.slot    = 2'(slot);
      host_command(value, result);
      if (result.slot != 36'(model.get_int_slot(bank, bucket, slot)))
        mismatch($sformatf("read int slot %0d/%0d/%0d", bank, bucket, slot));

      value.opcode = TBL_READ_EXT_SLOT;
      host_command(value, result);
      if (result.slot != 36'(model.get_ext_slot(bank, bucket, slot)))
        mismatch($sformatf("read ext slot %0d/%0d/%0d", bank, bucket, slot));

      key.port     = key.port ^ 16'h5A5A;
      value        = '0;
      value.opcode = TBL_FIND_INT;
      value.int_key = key;
      host_command(value, result);
      if (!result.not_found && model.lookup_int(key).result != RESULT_HIT)
        mismatch("find int of an unbound key");
    end
    expect_true(mismatches == 0, $sformatf("host reads: %0d mismatches", mismatches));
  endtask

  // A host delete of a key meets a lane insert of the same key, in both orders
  task automatic test_delete_race();
    table_command_t  value;
    table_response_t deleted;
    insert_resp_t    result;
    insert_resp_t    expected;
    lookup_resp_t    found;
    int_key_t        key;
    int              ptr;
    int              insert_taken;
    int              insert_seen;
    int              delete_taken;
    int              delete_seen;
    bit              live;
    record_t         record;
    int              order_delete_first;
    int              order_insert_first;
    $display("test_delete_race: host DELETE_KEY against a lane insert of the same key");
    mismatches         = 0;
    order_delete_first = 0;
    order_insert_first = 0;
    for (int trial = 0; trial < 40; trial++) begin
      // half the keys are bound already, half are new
      if (trial % 2 == 0) begin
        ptr = pick_live();
        key = record_int_key(model.get_record(ptr));
      end else begin
        key = random_key();
      end
      value         = '0;
      value.opcode  = TBL_DELETE_KEY;
      value.int_key = key;

      fork
        begin
          repeat (trial % 4) @(negedge clk);
          lane_offer(2, key, 7, insert_taken);
          lane_wait(2, result, insert_seen);
        end
        begin
          repeat ((trial / 4) % 3) @(negedge clk);
          host_offer(value, delete_taken);
          host_wait(deleted, delete_seen);
        end
      join

      // Replay the model in the order the engine answered
      if (delete_seen < insert_seen) begin
        order_delete_first++;
        found    = model.lookup_int(key);
        live     = found.result == RESULT_HIT;
        ptr      = int'(found.ptr);
        record   = model.get_record(ptr);
        if (live)
          model.delete_binding(PTR_W'(ptr));
        else
          model.begin_operation();
        if (!live)
          model.end_operation();
        if (deleted.not_found == live)
          mismatch($sformatf("delete first of %h: not found %0d, model bound %0d", key, deleted.not_found, live));
        expected = model.insert(key, 2'd2, sub_addr_index[2]);
        check_insert(2, key, result, expected);
      end else begin
        order_insert_first++;
        expected = model.insert(key, 2'd2, sub_addr_index[2]);
        check_result(2, key, result, expected);
        found    = model.lookup_int(key);
        live     = found.result == RESULT_HIT;
        ptr      = int'(found.ptr);
        record   = model.get_record(ptr);
        if (live) begin
          model.delete_binding(PTR_W'(ptr));
        end else begin
          model.begin_operation();
          model.end_operation();
        end
        if (deleted.not_found == live)
          mismatch($sformatf("insert first of %h: delete not found %0d, model bound %0d", key,
                             deleted.not_found, live));
        if (live)
          check_delete(ptr, 1'b1, record, deleted);
        compare_bucket(0, 0, int'(int_bucket0(key)));
        compare_bucket(0, 1, int'(int_bucket1(key)));
      end
      compare_counters();
    end
    $display("  %0d races served delete first, %0d insert first", order_delete_first, order_insert_first);
    expect_true(mismatches == 0 && check_rtl() == 0,
                $sformatf("delete race: %0d mismatches", mismatches));
    expect_true(order_delete_first > 0 && order_insert_first > 0, "delete race: both orders seen");
  endtask

  // Two lanes miss on one key in the same cycle
  task automatic test_same_key();
    insert_resp_t first;
    insert_resp_t second;
    insert_resp_t expected;
    int_key_t     key;
    int           taken0;
    int           taken1;
    int           seen0;
    int           seen1;
    $display("test_same_key: lanes 0 and 1 insert one key at once");
    mismatches = 0;
    for (int trial = 0; trial < 40; trial++) begin
      key = random_key();
      fork
        begin
          lane_offer(0, key, 1, taken0);
          lane_wait(0, first, seen0);
        end
        begin
          lane_offer(1, key, 2, taken1);
          lane_wait(1, second, seen1);
        end
      join
      if (taken0 != taken1)
        mismatch("the two requests were not taken in one cycle");
      if (seen0 < seen1) begin
        expected = model.insert(key, 2'd0, sub_addr_index[0]);
        check_result(0, key, first, expected);
        expected = model.insert(key, 2'd1, sub_addr_index[1]);
        check_insert(1, key, second, expected);
        if (second.result != INSERT_EXISTING && first.result == INSERT_NEW)
          mismatch("second insert of one key did not find the first");
      end else begin
        expected = model.insert(key, 2'd1, sub_addr_index[1]);
        check_result(1, key, second, expected);
        expected = model.insert(key, 2'd0, sub_addr_index[0]);
        check_insert(0, key, first, expected);
        if (first.result != INSERT_EXISTING && second.result == INSERT_NEW)
          mismatch("second insert of one key did not find the first");
      end
    end
    expect_true(mismatches == 0 && check_rtl() == 0, $sformatf("same key: %0d mismatches", mismatches));
  endtask

  // Flip two bits of a live record and report it, as a lookup would
  task automatic poison_record(input int ptr);
    table_command_t  value;
    table_response_t result;
    value         = '0;
    value.opcode  = TBL_FLIP_BITS;
    value.pointer = PTR_W'(ptr);
    value.flip    = 90'b11 << 3;
    host_command(value, result);
    @(negedge clk);
    poison_valid[0]   = 1'b1;
    poison_pointer[0] = PTR_W'(ptr);
    @(negedge clk);
    poison_valid[0]   = 1'b0;
  endtask

  // A poisoned record's slot moved behind the sweep is still cleared and its port released
  task automatic test_sweep_move();
    insert_resp_t result;
    int_key_t     key;
    int           ptr;
    int           bank;
    int           bucket;
    int           slot;
    int           tries;
    int           errors;
    int           inserts;
    int           trials;
    $display("test_sweep_move: moves of a poisoned record's slot during its sweep");
    mismatches = 0;
    errors     = 0;
    trials     = 0;
    for (int attempt = 0; attempt < 40 && victim_moves_behind == 0; attempt++) begin
      // pick a binding whose internal slot lies far ahead of the sweep
      do begin
        ptr = pick_live();
        find_int_slot(ptr, bank, bucket, slot);
      end while (bucket < 1536);
      trials++;
      poison_record(ptr);
      tries = cycle;
      while (!status.poison_running) begin
        watchdog(tries, "a poison report");
        @(negedge clk);
      end

      // insert keys that land in the poisoned slot's bucket until it moves or the sweep passes
      inserts = 0;
      slot    = victim_moves;
      while (status.poison_running && int'(dut.engine.sweep_row) < bucket && inserts < 64 &&
             victim_moves == slot) begin
        tries = 0;
        do begin
          key = random_key();
          tries++;
        end while (int'(bank != 0 ? int_bucket1(key) : int_bucket0(key)) != bucket && tries < 100000);
        lane_offer(3, key, 3, tries);
        lane_wait(3, result, tries);
        inserts++;
      end
      tries = cycle;
      while (status.poison_running) begin
        watchdog(tries, "a poison sweep");
        @(negedge clk);
      end
      repeat (2) @(negedge clk);
      errors += check_rtl();
      $display("  poisoned record %0d at %0d/%0d, %0d inserts into its bucket, %0d victim moves, %0d behind the sweep",
               ptr, bank, bucket, inserts, victim_moves, victim_moves_behind);
    end
    $display("  %0d internal and %0d external victims cleared by moves", cleared_internal, cleared_external);
    expect_true(errors == 0, $sformatf("sweep move: %0d invariant violations after the sweeps", errors));
    expect_true(victim_moves_behind > 0 && cleared_internal > 0,
                "sweep move: a victim moved behind the sweep was cleared");
    expect_true(sweep_done_events == trials && poisoned_events == trials,
                $sformatf("sweep move: %0d records poisoned, %0d sweeps done, %0d reported", poisoned_events,
                          sweep_done_events, trials));
  endtask

  function automatic bit model_bucket_full(input int index, input int bank, input int bucket);
    int_slot_t int_entry;
    ext_slot_t ext_entry;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int_entry = model.get_int_slot(bank, bucket, slot);
      ext_entry = model.get_ext_slot(bank, bucket, slot);
      if ((index == 0 && !int_entry.valid) || (index == 1 && !ext_entry.valid))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Search the free external keys for one whose two buckets are full in the model, so its insert
  // must move the slot that the external victim LFSR picks. The victim must fit into its other
  // bucket, and the widest gap between the victim's row and that bucket's row wins, so the sweep
  // can pass the second before it reaches the first.
  function automatic int find_external_trigger(output ext_key_t trigger, output int victim_bucket,
                                               output int target_bucket, output int target_slot,
                                               output int candidates);
    ext_key_t  key;
    ext_slot_t victim;
    ext_slot_t entry;
    int        victim_bank;
    int        buckets [2];
    int        other;
    int        free_slot;
    int        best;
    victim_bank = int'(model.ext_victim_lfsr[2]);
    best        = 0;
    candidates  = 0;
    for (int address = 0; address < NUM_EXT_ADDR; address++)
      for (int proto = 0; proto < 3; proto++)
        for (int port = int'(port_low); port <= int'(port_high); port++) begin
          key.addr_index = 2'(address);
          key.port       = 16'(port);
          key.proto      = proto_t'(proto);
          if (model.port_in_use(address, port))
            continue;
          buckets[0] = int'(ext_bucket(1'b0, key));
          buckets[1] = int'(ext_bucket(1'b1, key));
          if (!model_bucket_full(1, 0, buckets[0]) || !model_bucket_full(1, 1, buckets[1]))
            continue;
          candidates++;

          // find where the victim goes
          victim    = model.get_ext_slot(victim_bank, buckets[victim_bank], int'(model.ext_victim_lfsr[1:0]));
          other     = int'(ext_bucket(victim_bank == 0, ext_slot_key(victim)));
          free_slot = -1;
          for (int slot = SLOTS - 1; slot >= 0; slot--) begin
            entry = model.get_ext_slot(1 - victim_bank, other, slot);
            if (!entry.valid)
              free_slot = slot;
          end
          if (free_slot >= 0 && buckets[victim_bank] - other > best) begin
            best          = buckets[victim_bank] - other;
            trigger       = key;
            victim_bucket = buckets[victim_bank];
            target_bucket = other;
            target_slot   = free_slot;
          end
        end
    return best;
  endfunction

  // Count the valid slots of either index that hold a pointer
  function automatic int slots_holding(input int ptr);
    int_slot_t int_entry;
    ext_slot_t ext_entry;
    int        count;
    count = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int bucket = 0; bucket < NUM_BUCKETS; bucket++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          int_entry = rtl_int_slot(bank, bucket, slot);
          ext_entry = rtl_ext_slot(bank, bucket, slot);
          if (int_entry.valid && int_entry.ptr == PTR_W'(ptr))
            count++;
          if (ext_entry.valid && ext_entry.ptr == PTR_W'(ptr))
            count++;
        end
    return count;
  endfunction

  // During a poison sweep, an insert whose external path starts at a slot of the poisoned record
  // must clear that victim instead of moving it and release its port
  task automatic test_sweep_move_external();
    insert_resp_t result;
    insert_resp_t expected;
    int_key_t     key;
    ext_key_t     trigger;
    ext_slot_t    victim_entry;
    ext_slot_t    committed;
    lookup_resp_t found;
    record_t      victim_record;
    int           victim;
    int           victim_bank;
    int           victim_bucket;
    int           victim_slot;
    int           target_bucket;
    int           target_slot;
    int           gap;
    int           candidates;
    int           lane;
    int           reuse_lane;
    int           trigger_pointer;
    int           reuse_pointer;
    int           clears;
    int           clear_row;
    int           start;
    int           taken_at;
    int           seen_at;
    int           done_before;
    int           poisoned_before;
    int           errors;
    logic [31:0]  port_word;
    logic [89:0]  victim_word;
    bit           path_predicted;
    bit           port_free;
    bit           reuse_in_sweep;
    $display("test_sweep_move_external: an external victim that points to the record under sweep");
    reset_engine();
    mismatches = 0;

    // fill until a free external key has both buckets full, far apart from its victim's other one
    gap = 0;
    for (int step = 0; step < 12000 && gap < 64; step++) begin
      lane_insert(step % 4, random_key(), result);
      if (step >= 9000 && step % 500 == 499) begin
        gap = find_external_trigger(trigger, victim_bucket, target_bucket, target_slot, candidates);
        $display("  %0d bound, %0d free external keys with both buckets full, widest row gap %0d",
                 model.bound_count(), candidates, gap);
      end
    end
    if (gap < 64) begin
      expect_true(1'b0, "sweep move external: no insert found that moves an external victim");
      return;
    end

    // name the victim and the trigger's internal key, which keeps the port and moves no internal slot
    victim_bank   = int'(model.ext_victim_lfsr[2]);
    victim_slot   = int'(model.ext_victim_lfsr[1:0]);
    victim_entry  = model.get_ext_slot(victim_bank, victim_bucket, victim_slot);
    victim        = int'(victim_entry.ptr);
    victim_record = model.get_record(victim);
    lane          = 0;
    reuse_lane    = 0;
    for (int index = 0; index < NUM_SUB_PORTS; index++) begin
      if (sub_addr_index[index] == trigger.addr_index)
        lane = index;
      if (sub_addr_index[index] == victim_record.ext_index)
        reuse_lane = index;
    end
    key.addr  = 32'h6440_8000;
    key.port  = trigger.port;
    key.proto = trigger.proto;
    found     = model.lookup_int(key);
    while (found.result == RESULT_HIT ||
           (model_bucket_full(0, 0, int'(int_bucket0(key))) && model_bucket_full(0, 1, int'(int_bucket1(key))))) begin
      key.addr++;
      found = model.lookup_int(key);
    end
    $display("  victim record %0d in external %0d/%0d/%0d, free slot %0d/%0d/%0d, trigger port %0d on lane %0d",
             victim, victim_bank, victim_bucket, victim_slot, 1 - victim_bank, target_bucket, target_slot,
             trigger.port, lane);

    // poison the victim's record and wait until the sweep has passed the target row
    done_before     = sweep_done_events;
    poisoned_before = poisoned_events;
    poison_record(victim);
    start = cycle;
    while (!(status.poison_running && int'(dut.engine.sweep_row) > target_bucket)) begin
      watchdog(start, "the sweep to pass the target row");
      @(negedge clk);
    end
    $display("  sweep of record %0d at row %0d", status.poison_pointer, dut.engine.sweep_row);

    // insert the trigger with the external writes watched
    watch_bank      = 1 - victim_bank;
    watch_bucket    = target_bucket;
    watch_slot      = target_slot;
    watch_pointer   = PTR_W'(victim);
    watch_clears    = 0;
    watch_copies    = 0;
    watch_clear_row = -1;
    watch_external  = 1'b1;
    lane_offer(lane, key, lane, taken_at);
    lane_wait(lane, result, seen_at);
    clears          = watch_clears;
    clear_row       = watch_clear_row;
    trigger_pointer = int'(result.ptr);
    expected        = model.insert(key, 2'(lane), sub_addr_index[lane]);
    check_result(lane, key, result, expected);
    check_binding(trigger_pointer);

    // check the model, which knows no sweep, planned the one move predicted above
    path_predicted = model.last_ext_moves == 1 &&
                     model_path_bank[1][0] == victim_bank && model_path_bucket[1][0] == victim_bucket &&
                     model_path_slot[1][0] == victim_slot && model_path_bank[1][1] == 1 - victim_bank &&
                     model_path_bucket[1][1] == target_bucket && model_path_slot[1][1] == target_slot;
    committed = rtl_ext_slot(victim_bank, victim_bucket, victim_slot);
    port_word = rtl_port_word(int'(victim_record.ext_index), int'(victim_record.ext_port) / 32);
    port_free = !port_word[int'(victim_record.ext_port) % 32];
    $display("  trigger record %0d, clear written %0d times with the sweep at row %0d, target slot %h",
             trigger_pointer, clears, clear_row, rtl_ext_slot(1 - victim_bank, target_bucket, target_slot));
    expect_true(result.result == INSERT_NEW && path_predicted,
                "sweep move external: the insert's path moves the victim to the target slot");
    expect_true(clears == 1 && clear_row > target_bucket && clear_row <= victim_bucket,
                $sformatf("sweep move external: clear of the target slot written from an unswept row (%0d writes)",
                          clears));
    expect_true(rtl_ext_slot(1 - victim_bank, target_bucket, target_slot) == '0 && watch_copies == 0,
                "sweep move external: victim cleared and not moved");
    expect_true(port_free, $sformatf("sweep move external: port %0d of address %0d released",
                                     victim_record.ext_port, victim_record.ext_index));
    expect_true(committed.valid && int'(committed.ptr) == trigger_pointer && mismatches == 0,
                $sformatf("sweep move external: new binding committed in both indexes (%0d mismatches)",
                          mismatches));

    // hand the released port out again before the sweep ends
    key.addr  = 32'h6440_C000;
    key.port  = victim_record.ext_port;
    key.proto = victim_record.proto;
    lane_offer(reuse_lane, key, reuse_lane, taken_at);
    lane_wait(reuse_lane, result, seen_at);
    reuse_in_sweep = status.poison_running;
    reuse_pointer  = int'(result.ptr);
    check_binding(reuse_pointer);
    expect_true(result.result == INSERT_NEW && result.record.ext_index == victim_record.ext_index &&
                result.record.ext_port == victim_record.ext_port && reuse_in_sweep,
                $sformatf("sweep move external: port %0d handed out again during the sweep (record %0d)",
                          result.record.ext_port, reuse_pointer));

    // let the sweep end, then nothing may point to the poisoned record
    start = cycle;
    while (status.poison_running) begin
      watchdog(start, "the poison sweep");
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    watch_external = 1'b0;
    expect_true(sweep_done_events - done_before == 1 && poisoned_events - poisoned_before == 1,
                $sformatf("sweep move external: %0d records poisoned, %0d sweeps done",
                          poisoned_events - poisoned_before, sweep_done_events - done_before));
    victim_word = rtl_pool_word(victim);
    expect_true(slots_holding(victim) == 0 && watch_copies == 0 && !victim_word[81],
                $sformatf("sweep move external: %0d slots hold record %0d after the sweep, valid %0d",
                          slots_holding(victim), victim, victim_word[81]));

    // take over the LFSR states of the inserts the model did not follow
    model.int_victim_lfsr = dut.engine.int_victim_lfsr;
    model.ext_victim_lfsr = dut.engine.ext_victim_lfsr;
    model.port_lfsr       = dut.engine.allocator.lfsr;
    check_binding(trigger_pointer);
    check_binding(reuse_pointer);
    errors = check_rtl();
    expect_true(errors == 0 && mismatches == 0,
                $sformatf("sweep move external: %0d invariant violations, %0d mismatches", errors, mismatches));
  endtask

  // Time a poison sweep with the engine otherwise idle, then with four inserts at its start as in
  // the record-error case of the top-level test, which waits at least 100 us (7,500 cycles on
  // grade 7) for the sweep to end
  task automatic test_sweep_time();
    insert_resp_t result;
    int           start;
    int           idle_cycles;
    int           busy_cycles;
    int           tries;
    int           done_before;
    int           errors;
    $display("test_sweep_time: poison sweeps, idle and behind four inserts");
    errors      = 0;
    done_before = sweep_done_events;

    poison_record(pick_live());
    tries = cycle;
    while (!status.poison_running) begin
      watchdog(tries, "a poison report");
      @(negedge clk);
    end
    start = cycle;
    while (status.poison_running) begin
      watchdog(start, "an idle poison sweep");
      @(negedge clk);
    end
    idle_cycles = cycle - start;
    repeat (2) @(negedge clk);
    errors += check_rtl();

    poison_record(pick_live());
    tries = cycle;
    while (!status.poison_running) begin
      watchdog(tries, "a poison report");
      @(negedge clk);
    end
    start = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      lane_offer(lane, random_key(), lane, tries);
      lane_wait(lane, result, tries);
    end
    while (status.poison_running) begin
      watchdog(start, "a poison sweep behind inserts");
      @(negedge clk);
    end
    busy_cycles = cycle - start;
    repeat (2) @(negedge clk);
    errors += check_rtl();

    // take over the LFSR states of the inserts the model did not follow
    model.int_victim_lfsr = dut.engine.int_victim_lfsr;
    model.ext_victim_lfsr = dut.engine.ext_victim_lfsr;
    model.port_lfsr       = dut.engine.allocator.lfsr;

    $display("  sweep of 2,048 rows: %0d cycles idle, %0d cycles behind four inserts (%0.2f per row)",
             idle_cycles, busy_cycles, real'(idle_cycles) / 2048.0);
    expect_true(idle_cycles <= SWEEP_IDLE_CYCLES,
                $sformatf("sweep time: idle sweep of %0d cycles (at most %0d)", idle_cycles, SWEEP_IDLE_CYCLES));
    expect_true(busy_cycles <= 7500 && sweep_done_events - done_before == 2,
                $sformatf("sweep time: sweep behind inserts ends after %0d cycles (at most 7500), %0d ends seen",
                          busy_cycles, sweep_done_events - done_before));
    expect_true(errors == 0, $sformatf("sweep time: %0d invariant violations", errors));
  endtask

  // Walk the free list in the RTL pool
  function automatic int free_list_length(input int head, input int stop);
    int length;
    int ptr;
    length = 0;
    ptr    = head;
    while (ptr != int'(NULL_PTR) && ptr != stop && length <= NUM_RECORDS) begin
      length++;
      ptr = int'(rtl_pool_word(ptr) & 90'h3FFF);
    end
    return length;
  endfunction

  // A free record whose link has a double-bit error gives up the rest of the free list
  task automatic test_free_link();
    table_command_t  value;
    table_response_t reply;
    insert_resp_t    result;
    int              length;
    int              target;
    int              behind;
    int              high_water_before;
    int              lost_before;
    int              events_before;
    int              inserts;
    int              tries;
    int              from_high_water;
    int              abandoned_taken;
    int              errors;
    bit              target_taken;
    int              walk;
    logic [89:0]     word;
    bit              abandoned [NUM_RECORDS];
    $display("test_free_link: uncorrectable link in the free list");
    errors     = 0;
    mismatches = 0;

    // delete bindings until the quarantine has released a few records to the free list
    for (int step = 0; step < 200 && int'(dut.engine.free_length) < 8; step++) begin
      walk = int'(next_random() % NUM_RECORDS);
      word = rtl_pool_word(walk);
      while (!word[81]) begin
        walk = (walk + 1) % NUM_RECORDS;
        word = rtl_pool_word(walk);
      end
      value         = '0;
      value.opcode  = TBL_DELETE_POINTER;
      value.pointer = PTR_W'(walk);
      host_command(value, reply);
    end

    // choose the record whose link the engine reads next
    length = free_list_length(int'(dut.engine.free_head), -1);
    if (dut.engine.free_next_known)
      target = int'(dut.engine.free_next);
    else
      target = int'(dut.engine.free_head);
    behind = free_list_length(target, -1) - 1;
    foreach (abandoned[ptr])
      abandoned[ptr] = 1'b0;
    walk = int'(rtl_pool_word(target) & 90'h3FFF);
    for (int count = 0; count < behind; count++) begin
      abandoned[walk] = 1'b1;
      walk = int'(rtl_pool_word(walk) & 90'h3FFF);
    end
    $display("  free list of %0d records (counter %0d), link of record %0d broken, %0d records behind it",
             length, dut.engine.free_length, target, behind);
    expect_true(length == int'(dut.engine.free_length) && behind >= 1,
                $sformatf("free link: free-list counter %0d matches the walk of %0d records with %0d behind",
                          dut.engine.free_length, length, behind));

    value         = '0;
    value.opcode  = TBL_FLIP_BITS;
    value.pointer = PTR_W'(target);
    value.flip    = 90'b11 << 3;
    host_command(value, reply);

    // insert until the target is taken and a record comes from the high-water counter
    high_water_before = int'(dut.engine.high_water_count);
    lost_before       = int'(status.records_lost);
    events_before     = free_lost_events;
    target_taken      = 1'b0;
    from_high_water   = 0;
    abandoned_taken   = 0;
    inserts           = 0;
    while (inserts < 400 && !(target_taken && from_high_water > 0)) begin
      lane_offer(inserts % 4, random_key(), inserts % 4, tries);
      lane_wait(inserts % 4, result, tries);
      inserts++;
      if (result.result == INSERT_NEW) begin
        if (int'(result.ptr) == target)
          target_taken = 1'b1;
        if (int'(result.ptr) >= high_water_before)
          from_high_water++;
        if (abandoned[result.ptr])
          abandoned_taken++;
        check_binding(int'(result.ptr));
        if (rtl_pool_word(int'(result.ptr)) >> 82 != 90'(check_bits(record_t'(rtl_pool_word(int'(result.ptr)) >> 0))))
          errors++;
      end
    end
    $display("  %0d inserts, target taken %0d, %0d records from the high-water count, %0d lost, %0d events",
             inserts, target_taken, from_high_water, int'(status.records_lost) - lost_before,
             free_lost_events - events_before);
    expect_true(target_taken && from_high_water > 0 && abandoned_taken == 0 && errors == 0 && mismatches == 0,
                $sformatf("free link: record taken and rewritten, %0d from the high-water count, %0d abandoned taken",
                          from_high_water, abandoned_taken));
    expect_true(int'(status.records_lost) - lost_before == behind && free_lost_events - events_before == 1,
                $sformatf("free link: %0d records counted lost (expected %0d), %0d events",
                          int'(status.records_lost) - lost_before, behind, free_lost_events - events_before));
  endtask

  // Keep all four lanes busy and count the engine cycles per insert. One loop drives the four
  // lanes, offering the next key on a lane as soon as its last response has arrived.
  task automatic test_insert_rate();
    int first_taken;
    int last_seen;
    int count;
    int failed_inserts;
    int offered [4];
    int phase [4];
    int moves_before;
    int start;
    $display("test_insert_rate: four lanes inserting back to back");
    first_taken    = -1;
    last_seen      = 0;
    count          = 0;
    failed_inserts = 0;
    mismatches     = 0;
    moves_before   = moves_internal + moves_external;
    start          = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      offered[lane] = 0;
      phase[lane]   = 0;
    end
    while (count < 400) begin
      @(negedge clk);
      watchdog(start, "the insert-rate stream");

      // take the response
      if (insert_resp.valid) begin
        phase[insert_resp.lane] = 0;
        count++;
        last_seen = cycle;
        if (insert_resp.result == INSERT_FAILED)
          failed_inserts++;
        else
          check_binding(int'(insert_resp.ptr));
      end

      // offer, hand over and drop each lane's request
      for (int lane = 0; lane < 4; lane++)
        if (phase[lane] == 2) begin
          insert_valid[lane] = 1'b0;
          phase[lane]        = 3;
          if (first_taken < 0)
            first_taken = cycle;
        end else if (phase[lane] == 1 && insert_ready[lane]) begin
          phase[lane] = 2;
        end else if (phase[lane] == 0 && offered[lane] < 100) begin
          insert_req[lane].lane     = 3'(lane);
          insert_req[lane].desc     = 4'(lane);
          insert_req[lane].sub_port = 2'(lane);
          insert_req[lane].key      = random_key();
          insert_valid[lane]        = 1'b1;
          offered[lane]++;
          phase[lane] = insert_ready[lane] ? 2 : 1;
        end
    end
    $display("  %0d inserts in %0d cycles, %0.1f cycles each, %0d moves", count, last_seen - first_taken,
             real'(last_seen - first_taken) / real'(count), moves_internal + moves_external - moves_before);
    expect_true(count == 400 && failed_inserts == 0 && mismatches == 0,
                $sformatf("insert rate: %0d inserts, %0d failed, %0d mismatches", count, failed_inserts,
                          mismatches));
  endtask

  // Reset the core in the middle of inserts, then check the table is empty and consistent
  task automatic test_core_reset();
    insert_resp_t result;
    int           errors;
    int           dirty;
    int           sweep_cycles;
    int           taken_at;
    $display("test_core_reset: reset during an insert, sweep, then check");
    mismatches = 0;
    lane_offer(0, random_key(), 0, taken_at);
    repeat (5) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    sweep_cycles = 0;
    while (table_sweeping) begin
      @(negedge clk);
      sweep_cycles++;
    end
    $display("  sweep took %0d cycles", sweep_cycles);
    dirty = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int bucket = 0; bucket < NUM_BUCKETS; bucket++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (rtl_int_slot(bank, bucket, slot) != '0 || rtl_ext_slot(bank, bucket, slot) != '0)
            dirty++;
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++)
      if (rtl_pool_word(ptr) != '0 || rtl_activity(0, ptr) || rtl_activity(1, ptr))
        dirty++;
    for (int address = 0; address < NUM_EXT_ADDR; address++)
      for (int word = 0; word < PORT_WORDS; word++)
        if (rtl_port_word(address, word) != '0)
          dirty++;
    model.clear();
    model.set_port_range(int'(port_low), int'(port_high));
    errors = check_rtl();
    for (int step = 0; step < 500; step++)
      lane_insert(int'(next_random() % 4), random_key(), result);
    compare_all();
    expect_true(dirty == 0 && errors == 0, $sformatf("core reset: %0d words left, %0d violations", dirty, errors));
    expect_true(sweep_cycles >= 2048 && sweep_cycles < 2200, $sformatf("core reset: sweep of %0d cycles", sweep_cycles));
    expect_true(mismatches == 0, $sformatf("core reset: %0d mismatches after the sweep", mismatches));
  endtask

  // Bindings left idle are deleted by the scanner after their timeout
  task automatic test_aging();
    insert_resp_t result;
    int           errors;
    int           udp_bound;
    int           deletes_before;
    $display("test_aging: short epochs, UDP timeout 2");
    reset_engine();
    mismatches = 0;
    for (int step = 0; step < 300; step++)
      lane_insert(int'(next_random() % 4), random_key(), result);
    udp_bound = 0;
    for (int ptr = 0; ptr < model.get_high_water(); ptr++)
      if (model.record_live(ptr) && model.get_record(ptr).proto == PROTO_UDP)
        udp_bound++;
    deletes_before       = aging_delete_events;
    timeout_udp  = 11'd2;
    epoch_length = 32'd3000;
    repeat (6 * 3000) @(negedge clk);
    epoch_length = 32'hFFFF_FFFF;
    repeat (3000) @(negedge clk);
    errors = check_rtl();
    for (int ptr = 0; ptr < model.get_high_water(); ptr++)
      if (model.record_live(ptr) && model.get_record(ptr).proto == PROTO_UDP)
        errors++;
    timeout_udp = 11'd2047;
    expect_true(aging_delete_events - deletes_before == udp_bound && errors == 0,
                $sformatf("aging: %0d of %0d UDP bindings deleted, %0d violations", aging_delete_events - deletes_before,
                          udp_bound, errors));
  endtask

  // Count epochs and note the epoch in which a watched record is aged out
  int epoch_events = 0;
  int watched_pointer = -1;
  int watched_deleted = -1;

  always @(posedge clk) begin
    if (events.epoch)
      epoch_events <= epoch_events + 1;
    if (events.aging_delete && int'(dut.engine.pointer) == watched_pointer)
      watched_deleted <= epoch_events;
  end

  task automatic test_aging_reuse();
    insert_resp_t result;
    int_key_t     key;
    int           high_water;
    int           made;
    $display("test_aging_reuse: a record reused ahead of the pass ages like a new one");
    reset_engine();
    mismatches = 0;

    // fill, then free the top 100 records through the quarantine
    for (int step = 0; step < 2000; step++)
      lane_insert(step % 4, random_key(), result);
    high_water = model.get_high_water();
    for (int ptr = high_water - 100; ptr < high_water; ptr++)
      if (model.record_live(ptr))
        host_delete(ptr);
    for (int step = 0; step < 80; step++)
      lane_insert(step % 4, random_key(), result);

    // bind one UDP key right after an epoch begins, from the free list
    epoch_length = 32'd20000;
    made = epoch_events;
    while (epoch_events == made)
      @(negedge clk);
    made = epoch_events;
    key = random_key();
    key.proto = PROTO_UDP;
    lane_insert(0, key, result);
    watched_pointer = int'(result.ptr);
    watched_deleted = -1;
    timeout_udp = 11'd2;
    $display("  record %0d made in epoch %0d, high-water count %0d, scanner at %0d", watched_pointer, made,
             model.get_high_water(), int'(dut.engine.scan_pointer));
    expect_true(result.result == INSERT_NEW && watched_pointer >= int'(dut.engine.scan_pointer) &&
                watched_pointer < high_water, "reused record lies ahead of the scanner");

    // an idle binding made in epoch e with timeout t goes in epoch e + t + 1
    while (epoch_events < made + 5)
      @(negedge clk);
    expect_true(watched_deleted == made + 3,
                $sformatf("reused UDP record with timeout 2 aged out in epoch %0d, made in %0d", watched_deleted,
                          made));
    epoch_length = 32'hFFFF_FFFF;
    timeout_udp  = 11'd2047;
    watched_pointer = -1;
  endtask

  task automatic test_aging_cached();
    insert_resp_t result;
    int_key_t     key;
    int           freed;
    int           made;
    int           scanned;
    $display("test_aging_cached: a record reused inside the word under scan ages like a new one");
    reset_engine();
    mismatches = 0;
    for (int step = 0; step < 2000; step++)
      lane_insert(step % 4, random_key(), result);

    // free one record at the end of an activity word, then bring it to the quarantine head
    freed = 1000 + 15;
    while (!model.record_live(freed))
      freed += 16;
    host_delete(freed);
    for (int step = 0; step < 63; step++)
      lane_insert(step % 4, random_key(), result);

    // take it while the pass is inside its word
    epoch_length = 32'd20000;
    while (!(dut.engine.scan_pointer[PTR_W-1:4] == PTR_W'(freed) >> 4 && dut.engine.scan_pointer[3:0] >= 4'd1 &&
             dut.engine.scan_pointer[3:0] <= 4'd3))
      @(negedge clk);
    scanned = int'(dut.engine.scan_pointer);
    made = epoch_events;
    key = random_key();
    key.proto = PROTO_UDP;
    lane_insert(0, key, result);
    watched_pointer = int'(result.ptr);
    watched_deleted = -1;
    timeout_udp = 11'd2;
    $display("  record %0d made in epoch %0d with the scanner at %0d", watched_pointer, made, scanned);
    expect_true(result.result == INSERT_NEW && watched_pointer == freed && made == epoch_events,
                "record reused inside the word under scan");

    while (epoch_events < made + 5)
      @(negedge clk);
    expect_true(watched_deleted == made + 3,
                $sformatf("reused UDP record with timeout 2 aged out in epoch %0d, made in %0d", watched_deleted,
                          made));
    epoch_length = 32'hFFFF_FFFF;
    timeout_udp  = 11'd2047;
    watched_pointer = -1;
  endtask

  initial begin
    int seed;
    passed = 0;
    failed = 0;
    cycle  = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'h5EED1234;
    lcg = 32'(seed);
    if (!$value$plusargs("fill=%d", fill_count))
      fill_count = 11000;
    if (!$value$plusargs("churn=%d", churn_count))
      churn_count = 3000;
    if (!$value$plusargs("check_every=%d", check_every))
      check_every = 1000;
    for (int taken = 0; taken <= 128; taken++) begin
      cycles_histogram[taken]  = 0;
      waiting_histogram[taken] = 0;
    end
    common_inserts      = 0;
    common_worst        = 0;
    all_worst           = 0;
    poisoned_events     = 0;
    sweep_done_events   = 0;
    table_ready_events  = 0;
    aging_delete_events = 0;
    moves_internal      = 0;
    moves_external      = 0;
    cleared_internal    = 0;
    cleared_external    = 0;
    victim_moves        = 0;
    victim_moves_behind = 0;
    free_lost_events    = 0;
    delete_count        = 0;
    delete_cycles_min   = 1000;
    delete_cycles_max   = 0;
    foreach (moved_count[moves]) begin
      moved_count[moves]  = 0;
      moved_cycles[moves] = 0;
    end
    build_ecc_rows();
    model = new();

    test_random(fill_count, churn_count);
    test_host_reads();
    test_delete_race();
    test_same_key();
    test_sweep_move();
    test_sweep_time();
    test_free_link();
    test_insert_rate();
    test_core_reset();
    test_aging();
    test_aging_reuse();
    test_aging_cached();
    test_sweep_move_external();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
