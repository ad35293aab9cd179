// Port statistics testbench

`timescale 1ns/1ps

module port_statistics_tb;

  localparam logic [63:0] SUBSCRIBER_COUNTERS = 64'h070F_3FFE_007F_FFFF;
  localparam logic [63:0] PROVIDER_COUNTERS   = 64'h070F_3FFE_0007_FFFF;

  localparam int FRAME_CYCLES = 17;
  localparam int FRAME_EVENTS = 8;
  localparam int BURST_INDEX  = 'h0B;

  logic             core_clk    = 1'b0;
  logic             core_rst    = 1'b1;
  logic [7:0][63:0] event_pulse = '0;
  logic [2:0]       read_port   = '0;
  logic [5:0]       read_offset = '0;
  logic [31:0]      read_data;
  logic             write       = 1'b0;
  logic [31:0]      write_data  = '0;
  logic [7:0]       clear       = '0;

  port_statistics dut (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .event_pulse (event_pulse),
    .read_port   (read_port),
    .read_offset (read_offset),
    .read_data   (read_data),
    .write       (write),
    .write_data  (write_data),
    .clear       (clear)
  );

  always #5 core_clk = !core_clk;

  // probe the pending-count checks of every port
  logic [7:0] overflow;
  int         peak [8];

  for (genvar port = 0; port < 8; port++) begin : g_probe
    assign overflow[port] = dut.g_port[port].counters.pending_overflow;
    assign peak[port]     = dut.g_port[port].counters.pending_peak;
  end

  function automatic bit used(input int port, input int index);
    logic [63:0] counters;
    counters = port < 4 ? SUBSCRIBER_COUNTERS : PROVIDER_COUNTERS;
    used     = counters[index];
  endfunction

  // ---------------------------------------------------------------- settings

  typedef enum logic [2:0] {ACCESS_NONE, ACCESS_READ, ACCESS_WRITE, ACCESS_CLEAR, ACCESS_OTHER}
    access_t;

  int  frame_mode;
  int  hot_percent;
  int  read_weight;
  int  write_weight;
  int  clear_weight;
  int  other_weight;
  int  gap_min;
  int  gap_max;
  int  race_percent;
  bit  readback;
  bit  readback_done;
  bit  reset_request;
  int  reset_length;
  bit  overdrive;
  int  burst_size;
  bit  burst_active;
  bit  burst_all;

  // ---------------------------------------------------------------- stimulus

  int unsigned cycle;
  int unsigned next_access;
  access_t     next_kind;
  logic [2:0]  next_port;
  logic [5:0]  next_offset;
  logic [31:0] next_data;
  logic [63:0] next_clear_race;
  bit          next_readback;
  access_t     access_now;
  logic [63:0] future [8][64];
  logic [63:0] hot [8];
  int          frame_timer [8];
  int          reset_left;
  int          readback_index;
  int          overdrive_left;
  int          burst_tokens;
  int          burst_refill;
  int          burst_hold;

  function automatic int pick(input int low, input int high);
    pick = low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [63:0] random_mask();
    random_mask = {$urandom, $urandom};
  endfunction

  // schedule one pulse, a later cycle when two land on the same one
  task automatic schedule(input int port, input int bit_index, input int delay);
    int slot;
    slot = int'((cycle + delay) % 64);
    future[port][slot][bit_index] = 1'b1;
  endtask

  // choose the next access and the event pulses that race it
  task automatic plan_access(input int unsigned start);
    int choice;
    int total;
    next_access     = start;
    next_clear_race = '0;
    next_data       = $urandom;
    next_readback   = readback;
    if (readback) begin
      next_kind   = ACCESS_READ;
      next_port   = 3'(readback_index / 64);
      next_offset = 6'(readback_index % 64);
      return;
    end
    total  = read_weight + write_weight + clear_weight + other_weight;
    choice = pick(0, total - 1);
    if (choice < read_weight)                                    next_kind = ACCESS_READ;
    else if (choice < read_weight + write_weight)                next_kind = ACCESS_WRITE;
    else if (choice < read_weight + write_weight + clear_weight) next_kind = ACCESS_CLEAR;
    else                                                         next_kind = ACCESS_OTHER;
    next_port   = 3'($urandom % 8);
    next_offset = 6'($urandom % 64);
    if (next_kind == ACCESS_WRITE)
      while (!used(int'(next_port), int'(next_offset))) next_offset = 6'($urandom % 64);
    if (next_kind == ACCESS_WRITE && pick(0, 3) == 0) next_data = 32'hFFFF_FFFF - 32'(pick(0, 3));
    if (next_kind == ACCESS_CLEAR) next_offset = 6'h0F;

    // race pulses in the cycle before, of and after the access
    if (pick(0, 99) < race_percent) begin
      if (next_kind == ACCESS_CLEAR) begin
        next_clear_race = random_mask();
        for (int index = 0; index < 64; index++)
          if (next_clear_race[index]) schedule(int'(next_port), index, int'(start - cycle));
      end else begin
        for (int delta = -1; delta <= 1; delta++)
          if (pick(0, 1) == 1) schedule(int'(next_port), int'(next_offset), int'(start - cycle) + delta);
      end
    end
  endtask

  always @(negedge core_clk) begin
    write      <= 1'b0;
    clear      <= '0;
    access_now <= ACCESS_NONE;

    // hold the core in reset
    if (reset_request && reset_left == 0) begin
      reset_left    = reset_length;
      reset_request = 1'b0;
    end
    if (reset_left > 0) begin
      core_rst   <= 1'b1;
      reset_left = reset_left - 1;
      if (reset_left == 0) plan_access(cycle + 1);
    end else begin
      core_rst <= 1'b0;

      // Issue an access, and park the address on the unused row 0x60 of port 0 otherwise, as
      // the register block does, because a read starts when the address leaves that row.
      read_port   <= '0;
      read_offset <= 6'h20;
      if (cycle == next_access) begin
        access_now  <= next_kind;
        read_port   <= next_port;
        read_offset <= next_offset;
        write_data  <= next_data;
        if (next_kind == ACCESS_WRITE) write <= 1'b1;
        if (next_kind == ACCESS_CLEAR) clear[next_port] <= 1'b1;
        if (next_readback) begin
          readback_index = readback_index + 1;
          if (readback_index == 512) begin
            readback      = 1'b0;
            readback_done = 1'b1;
          end
        end
        plan_access(cycle + unsigned'(readback ? 4 : pick(gap_min, gap_max)));
      end
    end

    // Start a frame every 17 cycles with eight events on distinct counters. Mode 2 spreads
    // the events over a whole frame time, so one counter can pulse on consecutive cycles.
    for (int port = 0; port < 8; port++) begin
      if (frame_mode != 0) begin
        if (frame_timer[port] == 0) begin
          logic [63:0] chosen;
          int          bit_index;
          frame_timer[port] = FRAME_CYCLES - 1;
          chosen            = '0;
          for (int count = 0; count < FRAME_EVENTS; count++) begin
            bit_index = pick(0, 63);
            if (pick(0, 99) < hot_percent && (hot[port] & ~chosen) != '0)
              while (!hot[port][bit_index] || chosen[bit_index]) bit_index = pick(0, 63);
            else
              while (chosen[bit_index]) bit_index = pick(0, 63);
            chosen[bit_index] = 1'b1;
            schedule(port, bit_index, frame_mode == 1 ? 1 + count : pick(1, FRAME_CYCLES));
          end
        end else begin
          frame_timer[port] = frame_timer[port] - 1;
        end
      end
    end

    // Free descriptors on consecutive cycles, as a lane does behind a frame that waits for its
    // sink. A lane holds 16 descriptors and gains one per frame, so the burst source keeps 16
    // tokens, gains one every 17 cycles, holds them for a while and then spends one a cycle.
    if (burst_active) begin
      if (burst_refill == 0) begin
        burst_refill = FRAME_CYCLES - 1;
        if (burst_tokens < burst_size) burst_tokens = burst_tokens + 1;
      end else begin
        burst_refill = burst_refill - 1;
      end
      if (burst_hold > 0) begin
        burst_hold = burst_hold - 1;
      end else if (burst_tokens > 0) begin
        burst_tokens = burst_tokens - 1;
        for (int port = 0; port < 8; port++)
          if (port == 0 || burst_all) schedule(port, BURST_INDEX, 0);
        if (burst_tokens == 0 && pick(0, 3) == 0) burst_hold = pick(FRAME_CYCLES * burst_size, 600);
      end
    end

    // drive one counter far beyond the worst rate
    if (overdrive_left > 0) begin
      schedule(0, 0, 0);
      overdrive_left = overdrive_left - 1;
    end

    for (int port = 0; port < 8; port++) begin
      event_pulse[port]          <= future[port][cycle % 64];
      future[port][cycle % 64]   = '0;
    end
  end

  // ---------------------------------------------------------------- reference and checks

  logic [31:0] model [8][64];
  bit          check_active;
  int unsigned check_due;
  logic [31:0] check_expected;
  logic [2:0]  check_port;
  logic [5:0]  check_offset;
  int          errors;
  int          reads;
  int          passed;
  int          failed;
  logic [63:0] pulses;

  always @(posedge core_clk) begin
    // compare the answer two cycles after its address
    if (check_active && check_due == cycle) begin
      check_active = 1'b0;
      reads        = reads + 1;
      if (read_data !== check_expected) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("  mismatch at cycle %0d: port %0d offset 0x%0h read 0x%08h, expected 0x%08h",
                   cycle, check_port, 7'h40 + 7'(check_offset), read_data, check_expected);
      end
    end

    if (access_now == ACCESS_READ && !core_rst) begin
      check_active   = 1'b1;
      check_due      = cycle + 2;
      check_expected = model[read_port][read_offset];
      check_port     = read_port;
      check_offset   = read_offset;
    end

    // apply writes, clears and then the increments of this cycle
    if (core_rst) begin
      check_active = 1'b0;
      for (int port = 0; port < 8; port++)
        for (int index = 0; index < 64; index++) model[port][index] = '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (clear[port])
          for (int index = 0; index < 64; index++) model[port][index] = '0;
        if (write && read_port == 3'(port) && used(port, int'(read_offset)))
          model[port][read_offset] = write_data;
        pulses = event_pulse[port];
        for (int index = 0; index < 64; index++)
          if (pulses[index] && used(port, index))
            model[port][index] = model[port][index] + 1;
      end
    end

    cycle = cycle + 1;
  end

  // ---------------------------------------------------------------- tests

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic finish_test(input string name);
    // read every counter back once the pulses have settled
    frame_mode = 0;
    wait_cycles(80);
    readback_index = 0;
    readback_done  = 1'b0;
    readback       = 1'b1;
    while (!readback_done) @(posedge core_clk);
    wait_cycles(8);
    if (errors == 0) begin
      passed = passed + 1;
      $display("test %s: PASS (%0d reads)", name, reads);
    end else begin
      failed = failed + 1;
      $display("test %s: FAIL (%0d of %0d reads wrong)", name, errors, reads);
    end
    errors = 0;
    reads  = 0;
  endtask

  task automatic set_mix(input int read_w, input int write_w, input int clear_w, input int other_w,
                         input int race);
    read_weight  = read_w;
    write_weight = write_w;
    clear_weight = clear_w;
    other_weight = other_w;
    race_percent = race;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    overdrive = $test$plusargs("overdrive");
    if (overdrive) $display("port_statistics_tb: seed %0d, overdrive", seed);
    else           $display("port_statistics_tb: seed %0d", seed);

    cycle          = 0;
    next_access    = '1;
    reset_left     = 0;
    reset_request  = 1'b0;
    readback       = 1'b0;
    readback_done  = 1'b0;
    overdrive_left = 0;
    if (!$value$plusargs("burst=%d", burst_size)) burst_size = 16;
    burst_active   = 1'b0;
    burst_all      = 1'b0;
    burst_tokens   = 0;
    burst_refill   = 0;
    burst_hold     = 0;
    frame_mode     = 0;
    hot_percent    = 0;
    gap_min        = 4;
    gap_max        = 40;
    errors         = 0;
    reads          = 0;
    passed         = 0;
    failed         = 0;
    check_active   = 1'b0;
    set_mix(1, 0, 0, 0, 0);
    for (int port = 0; port < 8; port++) begin
      frame_timer[port] = port;
      hot[port]         = '0;
      for (int count = 0; count < FRAME_EVENTS; count++) hot[port][pick(0, 63)] = 1'b1;
      for (int slot = 0; slot < 64; slot++) future[port][slot] = '0;
      for (int index = 0; index < 64; index++) model[port][index] = '0;
    end

    // release reset with the first access in the first cycle after it
    reset_length  = 4;
    reset_request = 1'b1;
    wait_cycles(8);
    $display("test reset_reads_zero: running");
    finish_test("reset_reads_zero");

    $display("test worst_rate_reads: running");
    set_mix(1, 0, 0, 1, 0);
    frame_mode  = 1;
    hot_percent = 100;
    if (overdrive) overdrive_left = 400;
    wait_cycles(30000);
    finish_test("worst_rate_reads");

    $display("test read_races: running");
    set_mix(1, 0, 0, 0, 100);
    frame_mode  = 2;
    hot_percent = 50;
    wait_cycles(30000);
    finish_test("read_races");

    $display("test write_races: running");
    set_mix(2, 2, 0, 1, 80);
    frame_mode = 1;
    wait_cycles(30000);
    finish_test("write_races");

    $display("test clear_races: running");
    set_mix(3, 1, 1, 0, 80);
    frame_mode = 2;
    wait_cycles(30000);
    finish_test("clear_races");

    $display("test core_reset: running");
    set_mix(3, 2, 1, 1, 50);
    frame_mode = 1;
    for (int count = 0; count < 20; count++) begin
      wait_cycles(pick(300, 1500));
      reset_length  = pick(1, 6);
      reset_request = 1'b1;
      wait_cycles(1);
    end
    wait_cycles(500);
    finish_test("core_reset");

    $display("test mixed_long: running");
    set_mix(4, 2, 1, 1, 30);
    gap_min    = 4;
    gap_max    = 12;
    frame_mode = 1;
    wait_cycles(100000);
    finish_test("mixed_long");

    // Burst on one counter of port 0 while every port carries frames at the worst rate, with
    // accesses spaced as the FIFO bridge spaces them. The frames leave the burst counter out.
    $display("test burst_one_counter: running (%0d events a burst)", burst_size);
    set_mix(4, 1, 0, 1, 0);
    gap_min     = 12;
    gap_max     = 40;
    hot_percent = 100;
    for (int port = 0; port < 8; port++) hot[port][BURST_INDEX] = 1'b0;
    frame_mode   = 1;
    burst_tokens = burst_size;
    burst_hold   = 0;
    burst_active = 1'b1;
    wait_cycles(30000);
    burst_active = 1'b0;
    finish_test("burst_one_counter");

    $display("test burst_all_ports: running (%0d events a burst)", burst_size);
    frame_mode   = 1;
    burst_all    = 1'b1;
    burst_tokens = burst_size;
    burst_hold   = 0;
    burst_active = 1'b1;
    wait_cycles(30000);
    burst_active = 1'b0;
    finish_test("burst_all_ports");

    begin
      int highest;
      highest = 0;
      for (int port = 0; port < 8; port++) if (peak[port] > highest) highest = peak[port];
      $display("port_statistics_tb: largest pending count %0d", highest);
    end
    if (overflow == '0) begin
      passed = passed + 1;
      $display("test pending_bound: PASS");
    end else begin
      failed = failed + 1;
      $display("test pending_bound: FAIL (ports %b overflowed)", overflow);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
