// Aging scanner epochs and decisions

`timescale 1ns/1ps

module tb_aging_scanner;

  import cgnat_pkg::*;
  import engine_pkg::*;

  localparam int RECORDS = 40;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [31:0]      epoch_length = 32'd300;
  logic [10:0]      timeout_tcp = 11'd5;
  logic [10:0]      timeout_udp = 11'd3;
  logic [10:0]      timeout_icmp = 11'd2;
  logic [PTR_W-1:0] high_water = PTR_W'(RECORDS);
  logic             scan_valid;
  logic [PTR_W-1:0] scan_pointer;
  logic             scan_map;
  logic             scan_accept = 1'b0;
  logic [PTR_W-1:0] pass_limit;
  logic             read_valid = 1'b0;
  record_t          read_record = '0;
  logic             read_active = 1'b0;
  logic             read_corrected = 1'b0;
  logic             read_uncorrectable = 1'b0;
  logic             decision_valid;
  scan_action_t     decision_action;
  record_t          decision_record;
  logic             epoch_parity;
  logic             epoch_pulse;
  logic             uncorrectable_pulse;

  aging_scanner dut (.*);

  always #5 clk = !clk;

  // engine side of the testbench
  record_t records [RECORDS];
  bit      activity [2][RECORDS];
  bit      flip_corrected [RECORDS];
  bit      flip_uncorrectable [RECORDS];
  int      deleted_epoch [RECORDS];
  int      poisoned [RECORDS];
  int      scans [RECORDS];
  int      epochs;
  int      epoch_cycles;
  int      last_epoch_cycle;
  int      cycle;
  int      uncorrectable_pulses;
  bit      keep_active [RECORDS];
  int      passed;
  int      failed;

  function automatic void expect_true(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endfunction

  function automatic record_t make_record(input proto_t proto, input int idle);
    record_t record;
    record          = '0;
    record.valid    = 1'b1;
    record.proto    = proto;
    record.idle     = 11'(idle);
    record.int_addr = 32'h64400000;
    record.int_port = 16'd5000;
    return record;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (epoch_pulse) begin
      epochs           <= epochs + 1;
      epoch_cycles     <= cycle - last_epoch_cycle;
      last_epoch_cycle <= cycle;
    end
    if (uncorrectable_pulse)
      uncorrectable_pulses <= uncorrectable_pulses + 1;
  end

  // Serve one request at a time with a fixed engine latency
  initial begin
    int pointer;
    int map;
    forever begin
      @(posedge clk);
      if (!rst && scan_valid) begin
        pointer = int'(scan_pointer);
        map     = int'(scan_map);
        scan_accept <= 1'b1;
        @(posedge clk);
        scan_accept <= 1'b0;
        repeat (3) @(posedge clk);
        read_valid         <= 1'b1;
        read_record        <= records[pointer];
        read_active        <= activity[map][pointer];
        read_corrected     <= flip_corrected[pointer];
        read_uncorrectable <= flip_uncorrectable[pointer];
        activity[map][pointer] = 1'b0;
        flip_corrected[pointer] = 1'b0;
        scans[pointer]++;
        @(posedge clk);
        read_valid <= 1'b0;
        while (!decision_valid)
          @(posedge clk);
        case (decision_action)
          SCAN_REWRITE: records[pointer] = decision_record;
          SCAN_DELETE: begin
            records[pointer].valid = 1'b0;
            deleted_epoch[pointer] = epochs;
          end
          SCAN_POISON: poisoned[pointer]++;
          default: ;
        endcase
        if (keep_active[pointer])
          activity[!map][pointer] = 1'b1;
      end
    end
  end

  initial begin
    passed               = 0;
    failed               = 0;
    epochs               = 0;
    cycle                = 0;
    last_epoch_cycle     = 0;
    epoch_cycles         = 0;
    uncorrectable_pulses = 0;
    for (int pointer = 0; pointer < RECORDS; pointer++) begin
      records[pointer]            = '0;
      activity[0][pointer]        = 1'b0;
      activity[1][pointer]        = 1'b0;
      flip_corrected[pointer]     = 1'b0;
      flip_uncorrectable[pointer] = 1'b0;
      deleted_epoch[pointer]      = -1;
      poisoned[pointer]           = 0;
      scans[pointer]              = 0;
      keep_active[pointer]        = 1'b0;
    end

    // one idle binding per protocol, a busy one, a saturated one and faulty ones
    records[0]  = make_record(PROTO_TCP, 0);
    records[1]  = make_record(PROTO_UDP, 0);
    records[2]  = make_record(PROTO_ICMP, 0);
    records[3]  = make_record(PROTO_TCP, 0);
    keep_active[3] = 1'b1;
    records[4]  = make_record(PROTO_UDP, 2047);
    records[5]  = make_record(PROTO_UDP, 0);
    records[6]  = make_record(PROTO_TCP, 0);
    keep_active[6] = 1'b1;
    flip_corrected[6] = 1'b1;
    flip_uncorrectable[7] = 1'b1;
    flip_corrected[8] = 1'b1;
    records[RECORDS - 1] = make_record(PROTO_ICMP, 0);

    $display("test: idle bindings age out one epoch after their timeout");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    timeout_udp <= 11'd3;

    // keep record 5 busy for two epochs, then let it go idle
    keep_active[5] = 1'b1;
    wait (epochs == 2);
    keep_active[5] = 1'b0;
    high_water = PTR_W'(RECORDS - 1);
    wait (epochs == 9);
    @(posedge clk);

    // the pass of epoch e is the (e + 1)th, so an idle record with timeout t is deleted in epoch t
    expect_true(deleted_epoch[0] == 5, $sformatf("TCP timeout 5 deletes in epoch 5 (%0d)", deleted_epoch[0]));
    expect_true(deleted_epoch[1] == 3, $sformatf("UDP timeout 3 deletes in epoch 3 (%0d)", deleted_epoch[1]));
    expect_true(deleted_epoch[2] == 2, $sformatf("ICMP timeout 2 deletes in epoch 2 (%0d)", deleted_epoch[2]));
    expect_true(deleted_epoch[3] < 0 && records[3].idle == 0, "active binding kept with idle count zero");
    expect_true(deleted_epoch[5] == 6, $sformatf("binding idle after epoch 1 deletes in epoch 6 (%0d)",
                                                 deleted_epoch[5]));
    expect_true(records[4].idle == 11'd2047 && deleted_epoch[4] == 0,
                $sformatf("saturated count past the UDP timeout deletes in epoch 0 (%0d)", deleted_epoch[4]));
    expect_true(records[6].valid && records[6].idle == 0, "corrected active record rewritten");
    expect_true(poisoned[7] == 9 && uncorrectable_pulses == 9,
                $sformatf("uncorrectable record reported in every pass (%0d, %0d)", poisoned[7],
                          uncorrectable_pulses));
    expect_true(scans[RECORDS - 1] == 3, $sformatf("record above the high-water count not read (%0d scans)",
                                                   scans[RECORDS - 1]));
    expect_true(scans[0] == 9, $sformatf("one read per record per epoch (%0d)", scans[0]));

    $display("test: an epoch lasts until its pass ends");
    epoch_length = 32'd20;
    wait (epochs == 11);
    @(posedge clk);
    expect_true(epoch_cycles > 20 * 5, $sformatf("slow pass stretches the epoch (%0d cycles)", epoch_cycles));
    epoch_length = 32'd5000;
    wait (epochs == 13);
    @(posedge clk);
    expect_true(epoch_cycles >= 5000 && epoch_cycles < 5010,
                $sformatf("fast pass waits for the epoch length (%0d cycles)", epoch_cycles));
    expect_true(scan_map == !epoch_parity, "scanner reads the previous epoch's map");

    $display("test: a record made after the pass is first read in the next epoch");
    begin
      int made;
      wait (epochs == 14);
      repeat (1000) @(posedge clk);
      made                       = epochs;
      records[RECORDS - 1]       = make_record(PROTO_ICMP, 0);
      deleted_epoch[RECORDS - 1] = -1;
      scans[RECORDS - 1]         = 0;
      high_water                 = PTR_W'(RECORDS);
      wait (epochs == made + 1);
      expect_true(scans[RECORDS - 1] == 0, $sformatf("new record not read in the epoch it was made in (%0d scans)",
                                                     scans[RECORDS - 1]));
      wait (epochs == made + 4);
      @(posedge clk);
      expect_true(deleted_epoch[RECORDS - 1] == made + 3,
                  $sformatf("ICMP timeout 2 deletes three epochs after the record was made (%0d, made in %0d)",
                            deleted_epoch[RECORDS - 1], made));
    end

    $display("test: core reset restarts the epoch");
    rst <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    expect_true(epoch_parity == 1'b0 && scan_pointer == 0, "reset clears the epoch parity and the pointer");
    rst <= 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
