// Path planner against the table model

`timescale 1ns/1ps

module tb_engine_planner;

  import cgnat_pkg::*;
  import h3_tables_pkg::*;
  import table_model_pkg::*;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  table_model model;

  int          passed;
  int          failed;
  int          mismatches;
  logic [31:0] lcg;

  // one planner per index, reading the model's memories with the engine's latency
  logic [1:0]                          start;
  logic [1:0][BUCKET_W-1:0]            bucket0;
  logic [1:0][BUCKET_W-1:0]            bucket1;
  logic [1:0][SLOTS-1:0][35:0]         data0;
  logic [1:0][SLOTS-1:0][35:0]         data1;
  logic [1:0]                          read_valid;
  logic [1:0]                          read_bank;
  logic [1:0][BUCKET_W-1:0]            read_bucket;
  logic [1:0][1:0][SLOTS-1:0][35:0]    read_data;
  logic [1:0]                          done;
  logic [1:0]                          success;
  logic [1:0][4:0]                     moves;
  logic [1:0][4:0]                     entry_index;
  logic [1:0]                          entry_bank;
  logic [1:0][BUCKET_W-1:0]            entry_bucket;
  logic [1:0][1:0]                     entry_slot;
  logic [1:0][35:0]                    source_content;
  logic [1:0][15:0]                    lfsr_state;

  engine_planner #(.EXTERNAL(1'b0), .SEED(16'h1D0B), .READ_LATENCY(LATENCY)) internal_planner (
    .clk, .rst, .start(start[0]), .bucket0(bucket0[0]), .bucket1(bucket1[0]), .data0(data0[0]),
    .data1(data1[0]), .read_valid(read_valid[0]), .read_bank(read_bank[0]), .read_bucket(read_bucket[0]),
    .read_data(read_data[0]), .done(done[0]), .success(success[0]), .moves(moves[0]),
    .entry_index(entry_index[0]), .entry_bank(entry_bank[0]), .entry_bucket(entry_bucket[0]),
    .entry_slot(entry_slot[0]), .source_content(source_content[0]),
    .lfsr_state(lfsr_state[0]));

  engine_planner #(.EXTERNAL(1'b1), .SEED(16'h7A35), .READ_LATENCY(LATENCY)) external_planner (
    .clk, .rst, .start(start[1]), .bucket0(bucket0[1]), .bucket1(bucket1[1]), .data0(data0[1]),
    .data1(data1[1]), .read_valid(read_valid[1]), .read_bank(read_bank[1]), .read_bucket(read_bucket[1]),
    .read_data(read_data[1]), .done(done[1]), .success(success[1]), .moves(moves[1]),
    .entry_index(entry_index[1]), .entry_bank(entry_bank[1]), .entry_bucket(entry_bucket[1]),
    .entry_slot(entry_slot[1]), .source_content(source_content[1]),
    .lfsr_state(lfsr_state[1]));

  function automatic logic [31:0] next_random();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return {16'd0, lcg[31:16]};
  endfunction

  function automatic void expect_true(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endfunction

  function automatic void mismatch(input string text);
    if (mismatches < 10)
      $display("FAIL: %s", text);
    mismatches++;
  endfunction

  function automatic logic [35:0] model_slot(input int index, input int bank, input int bucket, input int slot);
    if (index == 0)
      return 36'(model.get_int_slot(bank, bucket, slot));
    return 36'(model.get_ext_slot(bank, bucket, slot));
  endfunction

  function automatic logic [SLOTS-1:0][35:0] model_bucket(input int index, input int bank, input int bucket);
    logic [SLOTS-1:0][35:0] value;
    for (int slot = 0; slot < SLOTS; slot++)
      value[slot] = model_slot(index, bank, bucket, slot);
    return value;
  endfunction

  // Answer every read after the engine's latency
  logic [LATENCY-1:0][1:0]                read_pipe_valid;
  logic [LATENCY-1:0][1:0][BUCKET_W-1:0]  read_pipe_bucket;

  always @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      read_pipe_valid[0][index]  <= read_valid[index];
      read_pipe_bucket[0][index] <= read_bucket[index];
      for (int stage = 1; stage < LATENCY; stage++) begin
        read_pipe_valid[stage][index]  <= read_pipe_valid[stage-1][index];
        read_pipe_bucket[stage][index] <= read_pipe_bucket[stage-1][index];
      end
    end
  end

  always @(posedge clk)
    for (int index = 0; index < 2; index++)
      for (int bank = 0; bank < 2; bank++)
        read_data[index][bank] <= model_bucket(index, bank, int'(read_pipe_bucket[LATENCY-2][index]));

  // Fill both indexes at random to a given share of slots
  task automatic fill(input int percent);
    int_slot_t int_entry;
    ext_slot_t ext_entry;
    for (int bank = 0; bank < 2; bank++)
      for (int bucket = 0; bucket < NUM_BUCKETS; bucket++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          int_entry = '0;
          ext_entry = '0;
          if (int'(next_random() % 100) < percent) begin
            int_entry.valid = 1'b1;
            int_entry.tag   = TAG_W'({next_random(), next_random()});
            int_entry.ptr   = PTR_W'(next_random());
          end
          if (int'(next_random() % 100) < percent) begin
            ext_entry.valid      = 1'b1;
            ext_entry.addr_index = 2'(next_random());
            ext_entry.port       = 16'(next_random());
            ext_entry.proto      = proto_t'(next_random() % 3);
            ext_entry.ptr        = PTR_W'(next_random());
          end
          model.write_int(bank, bucket, slot, int_entry);
          model.write_ext(bank, bucket, slot, ext_entry);
        end
  endtask

  // Plan on both sides and compare the outcome, every path entry and the LFSR
  task automatic plan(input int index);
    int  first;
    int  second;
    bit  expected;
    first  = int'(next_random() % NUM_BUCKETS);
    second = int'(next_random() % NUM_BUCKETS);
    @(negedge clk);
    bucket0[index] <= BUCKET_W'(first);
    bucket1[index] <= BUCKET_W'(second);
    data0[index]   <= model_bucket(index, 0, first);
    data1[index]   <= model_bucket(index, 1, second);
    start[index]   <= 1'b1;
    @(negedge clk);
    start[index] <= 1'b0;
    while (!done[index])
      @(negedge clk);
    expected = model.plan_path(index, first, second);
    if (success[index] != expected) begin
      mismatch($sformatf("index %0d buckets %0d %0d: success %0d, model %0d", index, first, second,
                         success[index], expected));
    end else if (expected && int'(moves[index]) != model_path_moves[index]) begin
      mismatch($sformatf("index %0d: %0d moves, model %0d", index, moves[index], model_path_moves[index]));
    end else if (expected) begin
      for (int step = 0; step <= model_path_moves[index]; step++) begin
        entry_index[index] = 5'(step);
        #1;
        if (int'(entry_bank[index]) != model_path_bank[index][step] ||
            int'(entry_bucket[index]) != model_path_bucket[index][step] ||
            int'(entry_slot[index]) != model_path_slot[index][step])
          mismatch($sformatf("index %0d entry %0d: %0d/%0d/%0d, model %0d/%0d/%0d", index, step,
                             entry_bank[index], entry_bucket[index], entry_slot[index],
                             model_path_bank[index][step], model_path_bucket[index][step],
                             model_path_slot[index][step]));
        else if (step > 0 && source_content[index] != model_slot(index, model_path_bank[index][step-1],
                                                                 model_path_bucket[index][step-1],
                                                                 model_path_slot[index][step-1]))
          mismatch($sformatf("index %0d entry %0d: source content differs", index, step));
      end
    end
    if (lfsr_state[index] != (index == 0 ? model.int_victim_lfsr : model.ext_victim_lfsr))
      mismatch($sformatf("index %0d: LFSR %h, model %h", index, lfsr_state[index],
                         index == 0 ? model.int_victim_lfsr : model.ext_victim_lfsr));
  endtask

  task automatic run_load(input int percent, input int count);
    int moved;
    int failures;
    $display("test: %0d plans per index at %0d%% occupancy", count, percent);
    $fflush();
    fill(percent);
    mismatches = 0;
    moved      = 0;
    failures   = 0;
    for (int step = 0; step < count; step++)
      for (int index = 0; index < 2; index++) begin
        plan(index);
        if (!success[index])
          failures++;
        else if (moves[index] != 0)
          moved++;
      end
    $display("  %0d plans with moves, %0d failed plans", moved, failures);
    expect_true(mismatches == 0, $sformatf("%0d%%: %0d mismatches with the model", percent, mismatches));
  endtask

  initial begin
    passed      = 0;
    failed      = 0;
    lcg         = 32'h0BADCAFE;
    start       = '0;
    bucket0     = '0;
    bucket1     = '0;
    data0       = '0;
    data1       = '0;
    entry_index = '0;
    model       = new();
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    run_load(50, 400);
    run_load(90, 400);
    run_load(98, 300);
    run_load(100, 50);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
