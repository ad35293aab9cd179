// Port allocator against the table model

`timescale 1ns/1ps

module tb_port_allocator;

  import cgnat_pkg::*;
  import table_model_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [15:0] range_low = 16'd1024;
  logic [15:0] range_high = 16'd65535;
  logic        ready;
  logic        check_start = 1'b0;
  logic [1:0]  check_address = '0;
  logic [15:0] check_preferred = '0;
  logic        check_done;
  logic        check_found;
  logic        check_kept;
  logic [15:0] check_port;
  logic [4:0]  check_probes;
  logic        claim = 1'b0;
  logic        release_start = 1'b0;
  logic [1:0]  release_address = '0;
  logic [15:0] release_port = '0;
  logic        release_done;
  logic [15:0] lfsr_state;

  table_model model;

  int passed;
  int failed;
  int mismatches;
  logic [31:0] lcg;

  // ports handed out, for releases
  int held_address [4096];
  int held_port [4096];
  int held;

  always #5 clk = !clk;

  port_allocator dut (.*);

  function automatic logic [31:0] next_random();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return {16'd0, lcg[31:16]};
  endfunction

  function automatic logic [31:0] rtl_word(input int address, input int word);
    case (address)
      0: return dut.bank[0].bitmap[word];
      1: return dut.bank[1].bitmap[word];
      2: return dut.bank[2].bitmap[word];
      default: return dut.bank[3].bitmap[word];
    endcase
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

  task automatic reset_all();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    while (!ready)
      @(posedge clk);
    model.clear();
    held = 0;
  endtask

  task automatic set_range(input int low, input int high);
    range_low  = 16'(low);
    range_high = 16'(high);
    model.set_port_range(low, high);
    repeat (4) @(posedge clk);
  endtask

  // Allocate on both sides and compare the port, the figures and the word
  task automatic allocate(input int address, input int preferred, output int port);
    int expected;
    check_address   <= 2'(address);
    check_preferred <= 16'(preferred);
    check_start     <= 1'b1;
    @(posedge clk);
    check_start <= 1'b0;
    while (!check_done)
      @(posedge clk);
    expected = model.allocate_port(address, preferred);
    port     = check_found ? int'(check_port) : -1;
    if (port != expected)
      mismatch($sformatf("address %0d preferred %0d: port %0d, model %0d", address, preferred, port,
                         expected));
    else if (check_kept != model.last_port_kept || int'(check_probes) != model.last_port_probes)
      mismatch($sformatf("address %0d preferred %0d: kept %0d probes %0d, model %0d %0d", address,
                         preferred, check_kept, check_probes, model.last_port_kept,
                         model.last_port_probes));
    claim <= 1'b1;
    @(posedge clk);
    claim <= 1'b0;
    @(posedge clk);
    if (lfsr_state != model.port_lfsr)
      mismatch($sformatf("LFSR %h, model %h", lfsr_state, model.port_lfsr));
    if (port >= 0 && rtl_word(address, port / 32) != model.get_port_word(address, port / 32))
      mismatch($sformatf("address %0d word %0d: %h, model %h", address, port / 32,
                         rtl_word(address, port / 32), model.get_port_word(address, port / 32)));
    if (port >= 0 && held < 4096) begin
      held_address[held] = address;
      held_port[held]    = port;
      held++;
    end
  endtask

  task automatic release_one(input int index);
    int address;
    int port;
    address = held_address[index];
    port    = held_port[index];
    held_address[index] = held_address[held - 1];
    held_port[index]    = held_port[held - 1];
    held--;
    release_address <= 2'(address);
    release_port    <= 16'(port);
    release_start   <= 1'b1;
    @(posedge clk);
    release_start <= 1'b0;
    while (!release_done)
      @(posedge clk);
    @(posedge clk);
    model.release_port(address, port);
    if (rtl_word(address, port / 32) != model.get_port_word(address, port / 32))
      mismatch($sformatf("release address %0d port %0d: word %h, model %h", address, port,
                         rtl_word(address, port / 32), model.get_port_word(address, port / 32)));
  endtask

  function automatic int compare_all();
    int differ;
    differ = 0;
    for (int address = 0; address < NUM_EXT_ADDR; address++)
      for (int word = 0; word < PORT_WORDS; word++)
        if (rtl_word(address, word) != model.get_port_word(address, word))
          differ++;
    return differ;
  endfunction

  // Random allocations with popular ports, so probes are common
  task automatic test_random(input int count);
    int port;
    int address;
    int preferred;
    $display("test: %0d random allocations and releases", count);
    reset_all();
    mismatches = 0;
    for (int step = 0; step < count; step++) begin
      if (held > 0 && next_random() % 4 == 0) begin
        release_one(int'(next_random() % held));
      end else begin
        address   = int'(next_random() % 4);
        preferred = (next_random() % 2 == 0) ? int'(1000 + next_random() % 64) :
                                               int'(next_random() % 65536);
        allocate(address, preferred, port);
      end
      if (step % 2000 == 1999)
        $display("  %0d steps, %0d ports held", step + 1, held);
    end
    expect_true(mismatches == 0, $sformatf("random: %0d mismatches", mismatches));
    expect_true(compare_all() == 0, "random: every bitmap word equals the model");
  endtask

  // Exhaust a narrow range with unaligned ends
  task automatic test_narrow();
    int port;
    int taken;
    $display("test: narrow range 2001..2100 until full");
    reset_all();
    set_range(2001, 2100);
    mismatches = 0;
    taken      = 0;
    port       = 0;
    for (int step = 0; step < 120 && port >= 0; step++) begin
      allocate(2, 2050, port);
      if (port >= 0)
        taken++;
      if (port >= 0 && (port < 2001 || port > 2100))
        mismatch($sformatf("port %0d outside the range", port));
    end
    expect_true(taken == 100, $sformatf("narrow: 100 ports taken (%0d)", taken));
    expect_true(port < 0, "narrow: allocation fails when full");
    expect_true(mismatches == 0, $sformatf("narrow: %0d mismatches", mismatches));
    release_one(37);
    allocate(2, 7000, port);
    expect_true(port >= 2001 && port <= 2100 && mismatches == 0, "narrow: released port found again");
    expect_true(compare_all() == 0, "narrow: every bitmap word equals the model");
    set_range(1024, 65535);
  endtask

  // A range inside one word, and a preferred port outside the range
  task automatic test_one_word();
    int port;
    $display("test: range inside one word");
    reset_all();
    set_range(4100, 4103);
    mismatches = 0;
    for (int step = 0; step < 6; step++)
      allocate(1, 80, port);
    expect_true(port < 0 && mismatches == 0, $sformatf("one word: four ports then failure (%0d)",
                                                       mismatches));
    set_range(1024, 65535);
  endtask

  // The sweep clears words written before a reset
  task automatic test_sweep();
    int port;
    $display("test: core-reset sweep");
    reset_all();
    for (int step = 0; step < 50; step++)
      allocate(step % 4, 3000 + step, port);
    reset_all();
    expect_true(compare_all() == 0, "sweep: every word clear");
    expect_true(lfsr_state == 16'hACE1, "sweep: LFSR reseeded");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    lcg    = 32'h1F2E3D4C;
    model  = new();
    test_random(12000);
    test_narrow();
    test_one_word();
    test_sweep();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
