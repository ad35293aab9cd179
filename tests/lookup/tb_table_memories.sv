// Table memories testbench

module tb_table_memories;

  import cgnat_pkg::*;

  localparam int POOL_W = ECC_W + RECORD_W;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // memory ports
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

  table_memories dut (.*);

  // reference contents, index 0 internal and 1 external
  logic [35:0]       index_ref [2][2][NUM_BUCKETS][SLOTS];
  logic [POOL_W-1:0] pool_ref [NUM_RECORDS];
  logic [15:0]       activity_ref [2][1024];

  // expected read data, two cycles deep
  logic [1:0][1:0][SLOTS-1:0][35:0] expect_index_a [3];
  logic [1:0][1:0][SLOTS-1:0][35:0] expect_index_b [3];
  logic [POOL_W-1:0]                expect_pool_a [3];
  logic [POOL_W-1:0]                expect_pool_b [3];
  logic [1:0][15:0]                 expect_activity [3];
  logic                             expect_valid [3];

  int errors = 0;
  int passed = 0;
  int failed = 0;
  int collisions_index = 0;
  int collisions_pool = 0;
  int collisions_activity = 0;

  // Keep addresses in a small window so that ports meet often
  function automatic logic [BUCKET_W-1:0] near_bucket();
    return BUCKET_W'(($urandom_range(1) << 10) | $urandom_range(3));
  endfunction

  function automatic logic [PTR_W-1:0] near_ptr();
    return PTR_W'(($urandom_range(11) << 10) | $urandom_range(3));
  endfunction

  task automatic check(input string name, input logic [POOL_W-1:0] got,
                       input logic [POOL_W-1:0] want);
    if (got !== want) begin
      if (errors < 10)
        $display("tb_table_memories: %s read %h, expected %h at %0t", name, got, want, $time);
      errors++;
    end
  endtask

  task automatic report(input string name);
    if (errors == 0) begin
      passed++;
      $display("tb_table_memories: %s passed", name);
    end else begin
      failed++;
      $display("tb_table_memories: %s FAILED with %0d errors", name, errors);
    end
    errors = 0;
  endtask

  // Drive one cycle of random traffic and record what every read must return
  task automatic drive_cycle(input bit all_rows_enabled);
    logic [15:0] bits;
    int index;
    int bank;
    int slot;
    int map;
    int word;

    for (bank = 0; bank < 2; bank++) begin
      int_a_bucket[bank] = near_bucket();
      ext_a_bucket[bank] = near_bucket();
      int_b_bucket[bank] = near_bucket();
      ext_b_bucket[bank] = near_bucket();
      for (slot = 0; slot < SLOTS; slot++) begin
        int_b_write[bank][slot]      = $urandom_range(2) == 0;
        ext_b_write[bank][slot]      = $urandom_range(2) == 0;
        int_b_write_data[bank][slot] = {$urandom_range(15), $urandom()};
        ext_b_write_data[bank][slot] = {$urandom_range(15), $urandom()};
      end
    end
    pool_a_address        = near_ptr();
    pool_b_address        = near_ptr();
    pool_b_write          = $urandom_range(2) == 0;
    pool_b_write_all_rows = all_rows_enabled && $urandom_range(7) == 0;
    pool_b_write_data     = {$urandom_range(63), $urandom(), $urandom()};
    activity_a_set        = $urandom_range(1) == 0;
    activity_a_map        = 1'($urandom_range(1));
    activity_a_ptr        = PTR_W'(($urandom_range(3) << 4) | $urandom_range(15));
    for (map = 0; map < 2; map++) begin
      activity_b_word[map]       = 10'($urandom_range(3));
      activity_b_write[map]      = $urandom_range(2) == 0;
      activity_b_write_data[map] = 16'($urandom());
    end

    // port-B reads see the old contents
    for (index = 0; index < 2; index++)
      for (bank = 0; bank < 2; bank++)
        for (slot = 0; slot < SLOTS; slot++)
          expect_index_b[0][index][bank][slot] =
              index_ref[index][bank][index == 0 ? int_b_bucket[bank] : ext_b_bucket[bank]][slot];
    expect_pool_b[0] = pool_ref[pool_b_address];

    // a port-A set that meets a port-B access of its word is merged into the read
    for (map = 0; map < 2; map++) begin
      word = int'(activity_b_word[map]);
      expect_activity[0][map] = activity_ref[map][word];
      if (activity_a_set && activity_a_map == 1'(map) && int'(activity_a_ptr[13:4]) == word) begin
        expect_activity[0][map][activity_a_ptr[3:0]] = 1'b1;
        collisions_activity++;
      end
    end

    // apply the writes
    for (bank = 0; bank < 2; bank++)
      for (slot = 0; slot < SLOTS; slot++) begin
        if (int_b_write[bank][slot])
          index_ref[0][bank][int_b_bucket[bank]][slot] = int_b_write_data[bank][slot];
        if (ext_b_write[bank][slot])
          index_ref[1][bank][ext_b_bucket[bank]][slot] = ext_b_write_data[bank][slot];
        if ((int_b_write[bank][slot] && int_b_bucket[bank] == int_a_bucket[bank]) ||
            (ext_b_write[bank][slot] && ext_b_bucket[bank] == ext_a_bucket[bank]))
          collisions_index++;
      end
    if (pool_b_write) begin
      if (pool_b_write_all_rows) begin
        for (int row = 0; row < NUM_RECORDS / 1024; row++)
          pool_ref[row * 1024 + int'(pool_b_address[9:0])] = pool_b_write_data;
        if (pool_a_address[9:0] == pool_b_address[9:0])
          collisions_pool++;
      end else begin
        pool_ref[pool_b_address] = pool_b_write_data;
        if (pool_a_address == pool_b_address)
          collisions_pool++;
      end
    end
    for (map = 0; map < 2; map++) begin
      word = int'(activity_b_word[map]);
      if (activity_a_set && activity_a_map == 1'(map))
        if (!(activity_b_write[map] && int'(activity_a_ptr[13:4]) == word))
        begin
          bits = activity_ref[map][activity_a_ptr[13:4]];
          bits[activity_a_ptr[3:0]] = 1'b1;
          activity_ref[map][activity_a_ptr[13:4]] = bits;
        end
      if (activity_b_write[map])
        activity_ref[map][word] = activity_b_write_data[map];
    end

    // port-A reads see the new contents
    for (bank = 0; bank < 2; bank++)
      for (slot = 0; slot < SLOTS; slot++) begin
        expect_index_a[0][0][bank][slot] = index_ref[0][bank][int_a_bucket[bank]][slot];
        expect_index_a[0][1][bank][slot] = index_ref[1][bank][ext_a_bucket[bank]][slot];
      end
    expect_pool_a[0] = pool_ref[pool_a_address];
    expect_valid[0]  = 1'b1;
  endtask

  // Compare the reads issued two cycles ago
  task automatic check_cycle();
    if (!expect_valid[2])
      return;
    for (int bank = 0; bank < 2; bank++) begin
      check("internal port A", POOL_W'(int_a_data[bank]), POOL_W'(expect_index_a[2][0][bank]));
      check("external port A", POOL_W'(ext_a_data[bank]), POOL_W'(expect_index_a[2][1][bank]));
      check("internal port B", POOL_W'(int_b_read_data[bank]), POOL_W'(expect_index_b[2][0][bank]));
      check("external port B", POOL_W'(ext_b_read_data[bank]), POOL_W'(expect_index_b[2][1][bank]));
      check("activity port B", POOL_W'(activity_b_read_data[bank]), POOL_W'(expect_activity[2][bank]));
    end
    check("pool port A", pool_a_data, expect_pool_a[2]);
    check("pool port B", pool_b_read_data, expect_pool_b[2]);
  endtask

  task automatic shift_expectations();
    for (int stage = 2; stage > 0; stage--) begin
      expect_index_a[stage]  = expect_index_a[stage-1];
      expect_index_b[stage]  = expect_index_b[stage-1];
      expect_pool_a[stage]   = expect_pool_a[stage-1];
      expect_pool_b[stage]   = expect_pool_b[stage-1];
      expect_activity[stage] = expect_activity[stage-1];
      expect_valid[stage]    = expect_valid[stage-1];
    end
    expect_valid[0] = 1'b0;
  endtask

  task automatic run(input int cycles, input bit all_rows_enabled);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive_cycle(all_rows_enabled);
      @(posedge clk);
      #1;
      shift_expectations();
      check_cycle();
      if (cycle % 5000 == 4999)
        $display("tb_table_memories: %0d cycles", cycle + 1);
    end
  endtask

  initial begin
    // Clear every memory through port B
    $display("tb_table_memories: clearing through port B");
    int_b_write           = '1;
    ext_b_write           = '1;
    int_b_write_data      = '0;
    ext_b_write_data      = '0;
    int_a_bucket          = '0;
    ext_a_bucket          = '0;
    pool_a_address        = '0;
    pool_b_write          = 1'b1;
    pool_b_write_all_rows = 1'b1;
    pool_b_write_data     = '0;
    activity_a_set        = 1'b0;
    activity_a_map        = 1'b0;
    activity_a_ptr        = '0;
    activity_b_write      = '1;
    activity_b_write_data = '0;
    for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
      int_b_bucket    = {2{BUCKET_W'(bucket)}};
      ext_b_bucket    = {2{BUCKET_W'(bucket)}};
      pool_b_address  = PTR_W'(bucket % 1024);
      activity_b_word = {2{10'(bucket % 1024)}};
      @(posedge clk);
      #1;
    end
    for (int index = 0; index < 2; index++)
      for (int bank = 0; bank < 2; bank++)
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++)
          for (int slot = 0; slot < SLOTS; slot++)
            index_ref[index][bank][bucket][slot] = '0;
    for (int ptr = 0; ptr < NUM_RECORDS; ptr++)
      pool_ref[ptr] = '0;
    for (int map = 0; map < 2; map++)
      for (int word = 0; word < 1024; word++)
        activity_ref[map][word] = '0;
    for (int stage = 0; stage < 3; stage++)
      expect_valid[stage] = 1'b0;

    // Random traffic with frequent same-address meetings
    run(CYCLES, 1'b0);
    report($sformatf("random traffic (%0d index, %0d pool, %0d activity meetings)",
                     collisions_index, collisions_pool, collisions_activity));

    // Whole-row pool writes mixed in
    collisions_pool = 0;
    run(CYCLES / 4, 1'b1);
    report($sformatf("all-row pool writes (%0d pool meetings)", collisions_pool));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
