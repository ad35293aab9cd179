// Testbench self-test

`timescale 1ns / 1ps

module tb_top_selftest;

  import cgnat_pkg::*;
  import nat_ref_pkg::*;
  import top_frames_pkg::*;
  import top_tb_pkg::*;

  // PHY 0 sends into the receive side of PHY 1, which is how the engine's pins look to it
  logic       rxc [2];
  logic       rx_ctl [2];
  logic [3:0] rxd [2];

  rgmii_phy_model #(.PORT(0)) sender (
    .rxc    (rxc[0]),
    .rx_ctl (rx_ctl[0]),
    .rxd    (rxd[0]),
    .txc    (1'b0),
    .tx_ctl (1'b0),
    .txd    (4'h0)
  );

  rgmii_phy_model #(.PORT(1)) receiver (
    .rxc    (rxc[1]),
    .rx_ctl (rx_ctl[1]),
    .rxd    (rxd[1]),
    .txc    (rxc[0]),
    .tx_ctl (rx_ctl[0]),
    .txd    (rxd[0])
  );

  // Gray checker fed a sequence that jumps once by two bits
  logic       gray_clk;
  logic       gray_rst;
  logic [3:0] gray;

  gray_sample_check #(.WIDTH(4)) gray_check (
    .clk  (gray_clk),
    .rst  (gray_rst),
    .gray (gray)
  );

  int passed;
  int failed;

  task automatic expect_errors(string name, int errors_before, int wanted);
    int seen = board.errors - errors_before;
    if (seen == wanted) begin
      passed++;
      $display("PASS %s (%0d scoreboard errors, as intended)", name, seen);
    end else begin
      failed++;
      $display("FAIL %s: %0d scoreboard errors, expected %0d", name, seen, wanted);
    end
  endtask

  // Queue a frame on PHY 0 and, unless told otherwise, expect it at PHY 1
  function automatic void loop_frame(octets_t bytes, bit expect_it = 1, bit bad_fcs = 0,
                                     int gap = 12);
    sent_frame f = new(0, bytes);
    f.bad_fcs = bad_fcs;
    f.gap_after = gap;
    phy_queue[0].push_back(f);
    if (expect_it) begin
      out_frame item = new();
      item.egress = 1;
      item.source = 0;
      item.reason = EXC_NONE;
      item.bytes  = bytes;
      board.add_expected(item);
    end
  endfunction

  function automatic octets_t test_frame(int flow, int length, int seed);
    packet pkt = new();
    pkt.dst_mac  = 48'h02_00_00_00_00_55;
    pkt.src_mac  = 48'h02_00_00_00_00_66;
    pkt.src      = 32'h0A00_0001;
    pkt.dst      = 32'h0A00_0100 + 32'(flow);
    pkt.protocol = 8'd17;
    pkt.src_port = 16'd1000;
    pkt.dst_port = 16'(2000 + flow);
    pkt.payload_length = length;
    pkt.seed = seed;
    return pkt.build();
  endfunction

  task automatic settle();
    bit busy;
    do begin
      busy = sender.current != null;
      if (phy_queue[0].size() != 0) busy = 1;
      if (busy) #1000;
    end while (busy);
    #2000;
  endtask

  initial begin
    int errors_before;
    passed = 0;
    failed = 0;
    board = new();
    board.model.set_port_mac(0, 48'h02_00_00_00_00_00);
    for (int p = 0; p < NUM_PORTS; p++) begin
      phy_mhz[p] = 125.0;
      phy_ppm[p] = 0.0;
      phy_drift[p] = 0.0;
    end
    phy_ppm[0] = 95.0;
    phy_drift[0] = 40000.0;

    // frames with a drifting clock arrive whole and in order
    errors_before = board.errors;
    for (int i = 0; i < 8; i++) loop_frame(test_frame(i % 2, 20 + 37 * i, i));
    settle();
    board.drain_check("good frames");
    expect_errors("good frames on a drifting clock", errors_before, 0);
    $display("    PHY 0 offset ranged %0.1f to %0.1f ppm", sender.ppm_low, sender.ppm_high);

    // a wrong FCS is reported
    errors_before = board.errors;
    loop_frame(test_frame(0, 30, 99), 0, 1);
    settle();
    board.drain_check("wrong FCS");
    expect_errors("wrong FCS detected", errors_before, 1);

    // a frame that differs from the prediction is reported
    errors_before = board.errors;
    begin
      octets_t bytes = test_frame(0, 40, 5);
      octets_t spoiled = bytes;
      out_frame item = new();
      spoiled[45] = spoiled[45] ^ 8'h10;
      item.egress = 1;
      item.bytes  = spoiled;
      board.add_expected(item);
      loop_frame(bytes, 0);
    end
    settle();
    board.drain_check("changed byte");
    expect_errors("changed byte detected", errors_before, 1);

    // two frames of one flow swapped are reported
    errors_before = board.errors;
    begin
      octets_t first = test_frame(3, 30, 1);
      octets_t second = test_frame(3, 30, 2);
      out_frame item = new();
      item.egress = 1;
      item.bytes  = first;
      board.add_expected(item);
      item = new();
      item.egress = 1;
      item.bytes  = second;
      board.add_expected(item);
      loop_frame(second, 0);
      loop_frame(first, 0);
    end
    settle();
    board.drain_check("swapped");
    expect_errors("swapped frames of one flow detected", errors_before, 2);

    // a lost frame is reported once, and the later frames of its flow are still paired
    errors_before = board.errors;
    begin
      octets_t frames [3];
      foreach (frames[i]) begin
        out_frame item;
        item = new();
        frames[i] = test_frame(6, 30, i + 1);
        item.egress = 1;
        item.bytes  = frames[i];
        board.add_expected(item);
      end
      loop_frame(frames[1], 0);
      loop_frame(frames[2], 0);
    end
    settle();
    board.drain_check("lost");
    expect_errors("lost frame ahead of two of its flow detected once", errors_before, 1);

    // a frame that never arrives is reported
    errors_before = board.errors;
    begin
      out_frame item = new();
      item.egress = 1;
      item.bytes  = test_frame(4, 30, 1);
      board.add_expected(item);
    end
    board.drain_check("missing");
    expect_errors("missing frame detected", errors_before, 1);

    // a gap under 12 bytes is reported by the receiving PHY
    errors_before = board.errors;
    loop_frame(test_frame(5, 30, 1), 1, 0, 6);
    loop_frame(test_frame(5, 30, 2), 1, 0, 12);
    settle();
    board.drain_check("short gap");
    expect_errors("inter-frame gap under 12 bytes detected", errors_before, 1);

    // the Gray checker sees a two-bit jump
    gray_rst = 1;
    gray = 4'b0000;
    gray_clk = 0;
    #5 gray_clk = 1;
    #5 gray_clk = 0;
    gray_rst = 0;
    foreach (gray_sequence[i]) begin
      gray = gray_sequence[i];
      #5 gray_clk = 1;
      #5 gray_clk = 0;
    end
    if (gray_violations == 1) begin
      passed++;
      $display("PASS Gray checker flags the two-bit jump (%0d samples)", gray_samples);
    end else begin
      failed++;
      $display("FAIL Gray checker reported %0d violations, expected 1", gray_violations);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  logic [3:0] gray_sequence [8] = '{4'b0000, 4'b0001, 4'b0011, 4'b0010, 4'b0111, 4'b0101, 4'b0100,
                                    4'b1100};

endmodule
