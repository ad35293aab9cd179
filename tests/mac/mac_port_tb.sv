// MAC port testbench

module mac_port_tb
  import cgnat_pkg::*;
  import mac_pkg::*;
#(
  parameter int  EGRESS_WORDS  = EGRESS_SUB_WORDS,
  parameter int  WINDOW_CYCLES = 7500,
  parameter real CORE_PERIOD   = 13333.333,
  parameter real RX_PPM        = 100.0
);

  // ---------------------------------------------------------------- clocks

  localparam real TX_PERIOD = 8000.0;

  real rx_period = TX_PERIOD / (1.0 + RX_PPM * 1.0e-6);
  bit  rx_running = 1'b1;

  logic core_clk  = 1'b0;
  logic tx_clk    = 1'b0;
  logic tx_clk90  = 1'b0;
  logic rgmii_rxc = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    forever begin
      tx_clk = 1'b1;
      #(TX_PERIOD / 4.0) tx_clk90 = 1'b1;
      #(TX_PERIOD / 4.0) tx_clk = 1'b0;
      #(TX_PERIOD / 4.0) tx_clk90 = 1'b0;
      #(TX_PERIOD / 4.0);
    end
  end

  initial begin
    forever begin
      if (rx_running) begin
        #(rx_period / 2.0) rgmii_rxc = 1'b1;
        #(rx_period / 2.0) rgmii_rxc = 1'b0;
      end else
        #(1000.0);
    end
  end

  // ---------------------------------------------------------------- device

  logic          power_on_reset = 1'b1;
  logic          core_rst = 1'b1;
  logic          rx_reset_request = 1'b0;
  logic          tx_reset_request = 1'b0;
  logic [3:0]    rejoin_windows = 4'd1;
  logic          rgmii_rx_ctl = 1'b0;
  logic [3:0]    rgmii_rxd = '0;
  logic          rgmii_txc;
  logic          rgmii_tx_ctl;
  logic [3:0]    rgmii_txd;
  logic          header_valid;
  logic [1:0]    header_slot;
  logic [9:0]    header_start;
  logic [1:0]    header_read_slot = '0;
  logic [3:0]    header_read_word = '0;
  logic [31:0]   header_read_data;
  logic          header_take = 1'b0;
  logic          status_valid;
  logic [1:0]    status_slot;
  frame_status_t status;
  logic          status_take = 1'b0;
  logic [10:0]   write_count;
  logic          read_enable = 1'b0;
  logic [9:0]    read_address = '0;
  buf_word_t     read_word;
  logic [10:0]   release_count = '0;
  logic [10:0]   read_count;
  logic          resync_done;
  logic          write_valid = 1'b0;
  buf_word_t     write_word = '0;
  logic [11:0]   free_words;
  logic          port_ready;
  logic          isolated;
  logic          rx_in_reset;
  logic          tx_in_reset;
  mac_event_t    events;

  mac_port #(
    .EGRESS_WORDS  (EGRESS_WORDS),
    .WINDOW_CYCLES (WINDOW_CYCLES)
  ) dut (.*);

  // ---------------------------------------------------------------- bookkeeping

  int errors;
  int passed;
  int failed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("  ERROR at %0d ns: %s", longint'($realtime / 1000.0), message);
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // event counters
  int count_rx_frame, count_rx_good, count_rx_fcs, count_rx_length, count_rx_aborted;
  int count_rx_overflow, count_no_slot, count_no_room;
  int count_tx_frame, count_tx_bad, count_tx_underrun;
  int count_isolated, count_rejoined, count_rate;

  always @(posedge core_clk) begin
    count_rx_frame    += int'(events.rx_frame);
    count_rx_good     += int'(events.rx_good);
    count_rx_fcs      += int'(events.rx_fcs_error);
    count_rx_length   += int'(events.rx_length_error);
    count_rx_aborted  += int'(events.rx_aborted);
    count_rx_overflow += int'(events.rx_overflow);
    count_no_slot     += int'(events.rx_no_header_slot);
    count_no_room     += int'(events.rx_no_room);
    count_tx_frame    += int'(events.tx_frame);
    count_tx_bad      += int'(events.tx_bad);
    count_tx_underrun += int'(events.tx_underrun);
    count_isolated    += int'(events.isolated);
    count_rejoined    += int'(events.rejoined);
    count_rate        += int'(events.rate);
  end

  // ---------------------------------------------------------------- frames

  logic [7:0] frame [$];

  // Build a frame of n bytes without FCS, then append its FCS
  task automatic build_frame(input int length, input int seed);
    logic [31:0] crc;
    frame.delete();
    for (int i = 0; i < length; i++)
      frame.push_back(8'((i * 7 + seed * 13 + (i >> 8)) ^ (seed >> 3)));
    if (length > 0)
      frame[0] = 8'h02;
    crc = '1;
    for (int i = 0; i < length; i++)
      crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      frame.push_back(crc[8*i +: 8]);
  endtask

  // ---------------------------------------------------------------- PHY model

  logic [9:0] symbols [$];
  logic [9:0] current = '0;

  // Drive the low nibble a quarter period before the rising edge
  always @(negedge rgmii_rxc) begin
    #(rx_period / 4.0);
    current = (symbols.size() != 0) ? symbols.pop_front() : 10'd0;
    rgmii_rx_ctl = current[9];
    rgmii_rxd    = current[3:0];
  end

  always @(posedge rgmii_rxc) begin
    #(rx_period / 4.0);
    rgmii_rx_ctl = current[9] ^ current[8];
    rgmii_rxd    = current[7:4];
  end

  // expected ingress frames, flattened
  logic [7:0]  expected_bytes [$];
  int          expected_kept  [$];
  logic [31:0] expected_status [$];
  int          expected_words [$];
  bit          expected_cut [$];

  // Queue the current frame on the wire
  task automatic phy_send(input int preamble = 7, input int error_at = -1, input int gap = 12,
                          input bit expect_frame = 1'b1, input bit cut = 1'b0);
    int            n;
    int            kept;
    frame_status_t st;
    logic [31:0]   crc;
    for (int i = 0; i < preamble; i++)
      symbols.push_back({2'b10, 8'h55});
    symbols.push_back({2'b10, 8'hD5});
    n = frame.size();
    for (int i = 0; i < n; i++)
      symbols.push_back({1'b1, i == error_at, frame[i]});
    for (int i = 0; i < gap; i++)
      symbols.push_back(10'd0);
    if (!expect_frame)
      return;

    // Predict the status word
    kept = (n > KEPT_WIRE_BYTES) ? KEPT_WIRE_BYTES : n;
    crc = '1;
    for (int i = 0; i < n; i++)
      crc = crc32_byte(crc, frame[i]);
    st              = '0;
    st.fcs_error    = (crc != CRC_RESIDUE);
    st.length_error = (n < MIN_WIRE_BYTES) || (n > MAX_WIRE_BYTES);
    st.aborted      = (error_at >= 0) || cut;
    st.length       = 12'((kept < 4) ? 0 : kept - 4);
    st.good         = !(st.fcs_error || st.length_error || st.aborted);
    for (int i = 0; i < kept; i++)
      expected_bytes.push_back(frame[i]);
    expected_kept.push_back(kept);
    expected_status.push_back(st);
    expected_words.push_back((kept + 3) / 4);
    expected_cut.push_back(cut);
  endtask

  task automatic wait_phy_idle();
    while (symbols.size() != 0)
      @(posedge rgmii_rxc);
    repeat (4) @(posedge rgmii_rxc);
  endtask

  // ---------------------------------------------------------------- lane model

  typedef enum logic [2:0] {
    LANE_RESET,
    LANE_HEADER,
    LANE_STATUS,
    LANE_SLOT,
    LANE_WORDS,
    LANE_RELEASE
  } lane_state_t;

  lane_state_t   lane_state = LANE_RESET;
  bit            lane_run = 1'b1;
  bit            lane_hold_release = 1'b0;
  bit            lane_loose = 1'b0;
  bit            lane_early_take = 1'b0;
  bit            lane_header_taken = 1'b0;
  logic [9:0]    lane_start;
  logic [1:0]    lane_slot;
  frame_status_t lane_status;
  int            lane_index;
  int            lane_words;
  logic [31:0]   lane_header [16];
  logic [35:0]   lane_data [400];
  int            frames_checked;
  int            frames_aborted;
  int            frames_overflowed;
  int            frames_unexpected;
  logic [31:0]   statuses_checked [$];
  realtime       header_time;
  realtime       status_time;
  realtime       header_lead;

  // Compare one frame read back from the buffer with the oldest expected frame
  task automatic check_rx_frame();
    frame_status_t expect_st;
    int            kept;
    int            words;
    int            cut_words;
    bit            cut;
    logic [7:0]    b;
    if (expected_status.size() == 0) begin
      frames_unexpected++;
      fail($sformatf("unexpected frame, status %h", lane_status));
      return;
    end
    expect_st = expected_status.pop_front();
    kept      = expected_kept.pop_front();
    words     = expected_words.pop_front();
    cut       = expected_cut.pop_front();
    frames_checked++;
    statuses_checked.push_back(lane_status);

    if (lane_status.overflow)
      frames_overflowed++;
    if (lane_status.aborted)
      frames_aborted++;

    // Check a cut frame against the words written before the cut
    if (cut || lane_status.overflow) begin
      cut_words = (lane_status.length + 4 + 3) / 4;
      if (lane_status.good)
        fail("cut frame marked good");
      if (cut && !lane_status.aborted)
        fail($sformatf("cut frame status %h is not aborted", lane_status));
      if (cut_words > words)
        fail($sformatf("cut frame of %0d words, sent %0d", cut_words, words));
      for (int i = 0; i < cut_words - (cut ? 1 : 0) && i < words; i++)
        for (int k = 0; k < 4; k++)
          if (lane_data[i][31 - 8*k -: 8] !== expected_bytes[4*i + k])
            fail($sformatf("cut frame word %0d differs", i));
      if (lane_data[cut_words][35:32] !== FLAGS_END || lane_data[cut_words][31:0] !== lane_status)
        fail($sformatf("cut frame end word %h", lane_data[cut_words]));
      for (int i = 0; i < kept; i++)
        b = expected_bytes.pop_front();
      return;
    end

    if (lane_status !== expect_st)
      fail($sformatf("status %h, expected %h", lane_status, expect_st));
    for (int i = 0; i < words; i++) begin
      if (lane_data[i][35:32] !== FLAGS_DATA)
        fail($sformatf("word %0d flags %b", i, lane_data[i][35:32]));
      for (int k = 0; k < 4; k++) begin
        b = (4*i + k < kept) ? expected_bytes[4*i + k] : 8'h00;
        if (lane_data[i][31 - 8*k -: 8] !== b)
          fail($sformatf("word %0d byte %0d is %h, expected %h", i, k,
                         lane_data[i][31 - 8*k -: 8], b));
      end
      if (i < HEADER_WORDS && lane_header[i] !== lane_data[i][31:0])
        fail($sformatf("header word %0d is %h, expected %h", i, lane_header[i],
                       lane_data[i][31:0]));
    end
    if (lane_data[words][35:32] !== FLAGS_END || lane_data[words][31:0] !== expect_st)
      fail($sformatf("end word %h", lane_data[words]));
    for (int i = 0; i < kept; i++)
      b = expected_bytes.pop_front();
  endtask

  // Take headers and statuses in order, read each frame and release it
  logic [10:0] lane_position;
  bit          lane_poked;

  always @(posedge core_clk) begin
    #2;
    header_take = 1'b0;
    status_take = 1'b0;
    read_enable = 1'b0;
    if (core_rst) begin
      lane_state = LANE_RESET;
      lane_poked = 1'b0;
      lane_header_taken = 1'b0;
    end

    case (lane_state)
      LANE_RESET:
        if (!core_rst) begin
          // Take in the first cycle after a reset; nothing is offered yet
          if (!lane_poked) begin
            header_take = 1'b1;
            status_take = 1'b1;
            lane_poked  = 1'b1;
          end
          // Follow the read count until the resync ends
          release_count = read_count;
          lane_position = read_count;
          if (resync_done)
            lane_state = LANE_HEADER;
        end

      LANE_HEADER: begin
        if (!lane_hold_release)
          release_count = lane_position;
        if (lane_run && header_valid) begin
          lane_start  = header_start;
          lane_slot   = header_slot;
          header_time = $realtime;
          if (header_start != lane_position[9:0])
            fail($sformatf("frame starts at %0d, expected %0d", header_start,
                           lane_position[9:0]));
          // Take the header at once, as the parser does, and the status later
          if (lane_early_take) begin
            header_take       = 1'b1;
            lane_header_taken = 1'b1;
          end
          lane_state  = LANE_STATUS;
        end
      end

      LANE_STATUS:
        if (status_valid) begin
          if (status_slot != lane_slot)
            fail($sformatf("status slot %0d, header slot %0d", status_slot, lane_slot));
          lane_status      = status;
          status_time      = $realtime;
          header_lead      = status_time - header_time;
          lane_words       = (status.length + 4 + 3) / 4;
          lane_index       = 0;
          header_read_slot = lane_slot;
          header_read_word = 0;
          lane_state       = LANE_SLOT;
        end

      LANE_SLOT: begin
        lane_header[lane_index] = header_read_data;
        lane_index++;
        if (lane_index == HEADER_WORDS) begin
          lane_index = 0;
          lane_state = LANE_WORDS;
        end else
          header_read_word = 4'(lane_index);
      end

      LANE_WORDS: begin
        if (lane_index > 0)
          lane_data[lane_index - 1] = read_word;
        if (lane_index <= lane_words) begin
          if (11'(write_count - lane_position) > 11'(lane_index)) begin
            read_enable  = 1'b1;
            read_address = lane_start + 10'(lane_index);
            lane_index++;
          end
        end else begin
          header_take = !lane_header_taken;
          status_take = 1'b1;
          lane_header_taken = 1'b0;
          lane_state  = LANE_RELEASE;
        end
      end

      default: begin
        check_rx_frame();
        lane_position = lane_position + 11'(lane_words + 1);
        if (!lane_hold_release)
          release_count = lane_position;
        lane_state = LANE_HEADER;
      end
    endcase
  end

  // ---------------------------------------------------------------- egress writer

  logic [7:0] expected_tx [$];
  int         expected_tx_length [$];
  int         expected_tx_kind [$];   // 0 good, 1 inverted, 2 cut, 3 whole but inverted, 4 closed

  localparam int TX_GOOD     = 0;
  localparam int TX_INVERTED = 1;
  localparam int TX_CUT      = 2;
  localparam int TX_PADDED   = 3;
  localparam int TX_CLOSED   = 4;

  // Write the current frame without its FCS into the egress buffer. With reset_at set, a core
  // reset is asserted while data word reset_at is offered, so that word is lost and the buffer
  // must pad the frame from there.
  task automatic egress_write(input int length, input bit bad_end = 1'b0,
                              input int stall_after = -1, input int stall_cycles = 0,
                              input int kind = -1, input bit immediate = 1'b0,
                              input int reset_at = -1, input int reset_cycles = 4);
    int          words;
    logic [31:0] data;
    words = (length + 3) / 4;

    // Predict the bytes on the wire
    for (int i = 0; i < length; i++)
      expected_tx.push_back((reset_at >= 0 && i >= 4 * reset_at) ? 8'h00 : frame[i]);
    for (int i = length; i < MIN_FRAME_BYTES; i++)
      expected_tx.push_back(8'h00);
    expected_tx_length.push_back(length < MIN_FRAME_BYTES ? MIN_FRAME_BYTES : length);
    if (kind >= 0)
      expected_tx_kind.push_back(kind);
    else
      expected_tx_kind.push_back(bad_end ? TX_INVERTED : TX_GOOD);

    if (!immediate) begin
      @(posedge core_clk);
      while (!(port_ready && free_words >= 12'(words + 2)))
        @(posedge core_clk);
      #1;
    end
    write_valid = 1'b1;
    write_word  = {FLAGS_START, 20'd0, 12'(length)};
    for (int i = 0; i <= words; i++) begin
      @(posedge core_clk);
      #1;
      if (i == stall_after) begin
        write_valid = 1'b0;
        for (int c = 0; c < stall_cycles && !core_rst; c++)
          @(posedge core_clk);
        #1;
      end
      // Stop like the fabric does when the core is reset
      if (core_rst) begin
        write_valid = 1'b0;
        return;
      end
      write_valid = 1'b1;
      if (i == words)
        write_word = {FLAGS_END, bad_end ? 32'h2000_0000 : 32'h8000_0000};
      else begin
        for (int k = 0; k < 4; k++)
          data[31 - 8*k -: 8] = (4*i + k < length) ? frame[4*i + k] : 8'h00;
        write_word = {FLAGS_DATA, data};
      end
      if (i == reset_at) begin
        core_rst = 1'b1;
        @(posedge core_clk);
        #1 write_valid = 1'b0;
        repeat (reset_cycles - 1) @(posedge core_clk);
        #1 core_rst = 1'b0;
        return;
      end
    end
    @(posedge core_clk);
    #1;
    write_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------- RGMII monitor

  logic [4:0] rise_sample;
  logic [7:0] wire_bytes [$];
  bit         wire_active = 1'b0;
  int         wire_gap = 100;
  int         wire_frames;
  int         wire_good;
  int         wire_inverted;
  int         min_gap = 1000;

  always @(posedge rgmii_txc)
    rise_sample = {rgmii_tx_ctl, rgmii_txd};

  always @(negedge rgmii_txc) begin
    if (rise_sample[4]) begin
      if (!rgmii_tx_ctl)
        fail("TX_ER asserted");
      if (!wire_active) begin
        if (wire_gap < min_gap)
          min_gap = wire_gap;
        wire_active = 1'b1;
        wire_bytes.delete();
      end
      wire_bytes.push_back({rgmii_txd, rise_sample[3:0]});
    end else begin
      if (wire_active)
        check_wire_frame();
      if (!wire_active && wire_gap < 1000)
        wire_gap++;
      if (wire_active) begin
        wire_active = 1'b0;
        wire_gap    = 1;
      end
    end
  end

  // Compare a frame seen on the pins with the oldest written frame
  task automatic check_wire_frame();
    int          n;
    int          length;
    int          kind;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [7:0]  b;
    bit          differs;
    n = wire_bytes.size();
    wire_frames++;
    if (expected_tx_kind.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes on the pins", n));
      return;
    end
    kind   = expected_tx_kind.pop_front();
    length = expected_tx_length.pop_front();
    if (kind == TX_CUT) begin
      for (int i = 0; i < length; i++)
        b = expected_tx.pop_front();
      crc = '1;
      for (int i = 8; i < n; i++)
        crc = crc32_byte(crc, wire_bytes[i]);
      if (n >= 12 && crc == CRC_RESIDUE)
        fail("cut frame passes its FCS");
      return;
    end
    for (int i = 0; i < 7; i++)
      if (wire_bytes[i] !== 8'h55)
        fail($sformatf("preamble byte %0d is %h", i, wire_bytes[i]));
    if (wire_bytes[7] !== 8'hD5)
      fail($sformatf("SFD is %h", wire_bytes[7]));
    if (kind == TX_CLOSED) begin
      check_closed_frame(n, length);
      return;
    end
    if ((kind == TX_GOOD || kind == TX_PADDED) && n != length + 12)
      fail($sformatf("frame of %0d bytes on the pins, expected %0d", n - 12, length));
    differs = 1'b0;
    for (int i = 0; i < length; i++) begin
      b = expected_tx.pop_front();
      if ((kind == TX_GOOD || kind == TX_PADDED) && 8 + i < n && wire_bytes[8 + i] !== b)
        differs = 1'b1;
    end
    if (differs)
      fail("frame bytes differ on the pins");
    crc = '1;
    for (int i = 8; i < n - 4; i++)
      crc = crc32_byte(crc, wire_bytes[i]);
    fcs = {wire_bytes[n-1], wire_bytes[n-2], wire_bytes[n-3], wire_bytes[n-4]};
    if (fcs == ~crc)
      wire_good++;
    else if (fcs == crc)
      wire_inverted++;
    if (kind == TX_GOOD && fcs !== ~crc)
      fail($sformatf("FCS %h, expected %h", fcs, ~crc));
    if ((kind == TX_INVERTED || kind == TX_PADDED) && fcs !== crc)
      fail($sformatf("FCS %h, expected the inverted %h", fcs, crc));
  endtask

  // Write the current frame as a cut-through transfer does, one data word per 32 ns from its
  // start word, and its good end word end_delay ns after the last data word
  task automatic egress_write_paced(input int length, input real end_delay);
    int          words;
    logic [31:0] data;
    realtime     start;
    words = (length + 3) / 4;
    for (int i = 0; i < length; i++)
      expected_tx.push_back(frame[i]);
    expected_tx_length.push_back(length);
    expected_tx_kind.push_back(TX_GOOD);

    @(posedge core_clk);
    while (!(port_ready && free_words >= 12'(words + 2)))
      @(posedge core_clk);
    #1;
    write_valid = 1'b1;
    write_word  = {FLAGS_START, 20'd0, 12'(length)};
    @(posedge core_clk);
    #1 write_valid = 1'b0;

    // Pace the data words at the line rate
    start = $realtime;
    for (int i = 0; i < words; i++) begin
      while ($realtime < start + 32.0e3 * (i + 1))
        @(posedge core_clk);
      #1;
      for (int k = 0; k < 4; k++)
        data[31 - 8*k -: 8] = (4*i + k < length) ? frame[4*i + k] : 8'h00;
      write_valid = 1'b1;
      write_word  = {FLAGS_DATA, data};
      @(posedge core_clk);
      #1 write_valid = 1'b0;
    end

    // Write the end word late, as the lane does once the status has crossed
    #(end_delay * 1.0e3);
    @(posedge core_clk);
    #1;
    write_valid = 1'b1;
    write_word  = {FLAGS_END, 32'h8000_0000};
    @(posedge core_clk);
    #1 write_valid = 1'b0;
  endtask

  // Write the current frame with an aborted end word after its first data_words words. The
  // transmitter sends those words, one zero byte in place of the next word and zero padding up to
  // 60 bytes, all under an inverted FCS. The state of the wire is sampled as the end word is
  // written, so a test can tell whether the frame had already started.
  bit      early_end_sending;
  realtime early_end_time;

  task automatic egress_write_early(input int length, input int data_words,
                                    input int stall_after = -1, input int stall_cycles = 0);
    int          sent;
    logic [31:0] data;
    sent = 4 * data_words + 1;
    if (sent < MIN_FRAME_BYTES)
      sent = MIN_FRAME_BYTES;
    for (int i = 0; i < sent; i++)
      expected_tx.push_back((i < 4 * data_words) ? frame[i] : 8'h00);
    expected_tx_length.push_back(sent);
    expected_tx_kind.push_back(TX_PADDED);

    @(posedge core_clk);
    while (!(port_ready && free_words >= 12'((length + 3) / 4 + 2)))
      @(posedge core_clk);
    #1;
    write_valid = 1'b1;
    write_word  = {FLAGS_START, 20'd0, 12'(length)};
    for (int i = 0; i < data_words; i++) begin
      @(posedge core_clk);
      #1;
      if (i == stall_after) begin
        write_valid = 1'b0;
        repeat (stall_cycles) @(posedge core_clk);
        #1;
      end
      write_valid = 1'b1;
      for (int k = 0; k < 4; k++)
        data[31 - 8*k -: 8] = frame[4*i + k];
      write_word = {FLAGS_DATA, data};
    end
    @(posedge core_clk);
    #1;
    early_end_sending = wire_active;
    early_end_time    = $realtime;
    write_valid = 1'b1;
    write_word  = {FLAGS_END, 32'h1000_0000 | 32'(4 * data_words)};
    @(posedge core_clk);
    #1;
    write_valid = 1'b0;
  endtask

  // Check a frame closed after a transmit reset: a prefix of the written frame, zero bytes up to
  // at least 60 bytes, and an inverted FCS over all of them
  int closed_prefix;

  task automatic check_closed_frame(input int n, input int length);
    logic [7:0]  written [$];
    logic [31:0] crc;
    logic [31:0] fcs;
    for (int i = 0; i < length; i++)
      written.push_back(expected_tx.pop_front());
    if (n - 12 < MIN_FRAME_BYTES)
      fail($sformatf("closed frame of %0d bytes on the pins", n - 12));
    closed_prefix = 0;
    while (closed_prefix < n - 12 && closed_prefix < length &&
           wire_bytes[8 + closed_prefix] === written[closed_prefix])
      closed_prefix++;
    for (int i = closed_prefix; i < n - 12; i++)
      if (wire_bytes[8 + i] !== 8'h00) begin
        fail($sformatf("closed frame byte %0d is %h after a prefix of %0d", i, wire_bytes[8 + i],
                       closed_prefix));
        break;
      end
    if (n - 12 >= length)
      fail("closed frame went out whole");
    crc = '1;
    for (int i = 8; i < n - 4; i++)
      crc = crc32_byte(crc, wire_bytes[i]);
    fcs = {wire_bytes[n-1], wire_bytes[n-2], wire_bytes[n-3], wire_bytes[n-4]};
    if (fcs !== crc)
      fail($sformatf("closed frame FCS %h, expected the inverted %h", fcs, crc));
  endtask

  task automatic wait_tx_idle(input realtime limit = 200.0e6);
    int      quiet;
    realtime start;
    quiet = 0;
    start = $realtime;
    while (quiet < 64 && $realtime - start < limit) begin
      @(posedge tx_clk);
      quiet = (wire_active || expected_tx_kind.size() != 0) ? 0 : quiet + 1;
    end
    if (expected_tx_kind.size() != 0)
      fail($sformatf("%0d frames never left", expected_tx_kind.size()));
    expected_tx_kind.delete();
    expected_tx_length.delete();
    expected_tx.delete();
  endtask

  task automatic wait_rx_done(input realtime limit);
    realtime start;
    start = $realtime;
    wait_phy_idle();
    while (expected_status.size() != 0 && $realtime - start < limit)
      @(posedge core_clk);
    if (expected_status.size() != 0)
      fail($sformatf("%0d frames never reached the core side", expected_status.size()));
    expected_status.delete();
    expected_kept.delete();
    expected_words.delete();
    expected_bytes.delete();
    expected_cut.delete();
  endtask

  task automatic wait_time(input real microseconds);
    #(microseconds * 1.0e6);
  endtask

  // ---------------------------------------------------------------- tests

  int      errors_at_start;
  int      snapshot;
  int      good_snapshot;
  frame_status_t checked;
  int      frames_snapshot;
  realtime stop_time;
  realtime isolate_time;
  realtime rejoin_time;
  int      underrun_snapshot;
  int      cut_length;
  int      cut_at;
  int      closing_cycles;
  int      closing_expected;
  int      wait_cycles;

  initial begin
    errors = 0;
    passed = 0;
    failed = 0;
    $display("mac_port_tb: egress %0d words, window %0d cycles, core %0d ps, receive %0d ppm",
             EGRESS_WORDS, WINDOW_CYCLES, int'(CORE_PERIOD), int'(RX_PPM));

    // Release power-on reset, then the core reset
    wait_time(0.2);
    power_on_reset = 1'b0;
    repeat (8) @(posedge core_clk);
    #1 core_rst = 1'b0;

    // ------------------------------------------------------------ power-on rejoin
    errors_at_start = errors;
    $display("test power_on_rejoin: the port joins after its first good window");
    wait_time(3.0 * real'(WINDOW_CYCLES) * CORE_PERIOD / 1.0e6);
    if (isolated)
      fail("port still isolated after three windows");
    if (count_rejoined != 1)
      fail($sformatf("%0d rejoin events", count_rejoined));
    if (!port_ready)
      fail("port not ready");
    finish_test("power_on_rejoin", errors_at_start);

    // ------------------------------------------------------------ good frames
    errors_at_start = errors;
    $display("test rx_good: frames of 60 to 1518 bytes");
    snapshot = count_rx_good;
    for (int i = 0; i < 24; i++) begin
      build_frame((i < 12) ? 60 + i : 1518 - (i - 12) * 61, i);
      phy_send();
    end
    wait_rx_done(400.0e6);
    // Send a full-size frame alone to time its header against its status
    build_frame(1518, 99);
    phy_send();
    wait_rx_done(40.0e6);
    if (count_rx_good - snapshot != 25)
      fail($sformatf("%0d good events, expected 25", count_rx_good - snapshot));
    $display("  header of a full-size frame led its status by %0d ns", int'(header_lead / 1000.0));
    if (header_lead < 11.0e6)
      fail("header published too late");
    finish_test("rx_good", errors_at_start);

    // ------------------------------------------------------------ bad frames
    errors_at_start = errors;
    $display("test rx_errors: bad FCS, runt, oversize, receive error, short preamble");
    snapshot = count_rx_frame;
    build_frame(100, 1);
    frame[50] = frame[50] ^ 8'h10;
    phy_send();
    build_frame(40, 2);
    phy_send();
    build_frame(1, 3);
    frame.delete();
    frame.push_back(8'hAA);
    frame.push_back(8'hBB);
    phy_send();
    build_frame(1600, 4);
    phy_send();
    build_frame(1518, 5);
    phy_send();
    build_frame(200, 6);
    phy_send(.error_at(77));
    build_frame(64, 7);
    phy_send(.preamble(1));
    build_frame(64, 8);
    phy_send(.preamble(0));
    wait_rx_done(200.0e6);
    if (count_rx_frame - snapshot != 8)
      fail($sformatf("%0d frames closed, expected 8", count_rx_frame - snapshot));
    finish_test("rx_errors", errors_at_start);

    // ------------------------------------------------------------ back to back
    errors_at_start = errors;
    $display("test rx_back_to_back: 40 minimum frames at the minimum gap");
    snapshot = count_rx_good;
    for (int i = 0; i < 40; i++) begin
      build_frame(60, 20 + i);
      phy_send(.gap(12));
    end
    for (int i = 0; i < 6; i++) begin
      build_frame(1000 + i, 70 + i);
      phy_send(.gap(12));
    end
    wait_rx_done(200.0e6);
    if (count_rx_good - snapshot != 46)
      fail($sformatf("%0d good events, expected 46", count_rx_good - snapshot));
    finish_test("rx_back_to_back", errors_at_start);

    // ------------------------------------------------------------ header slots
    errors_at_start = errors;
    $display("test rx_no_header_slot: a fifth frame with four slots held is discarded");
    snapshot = count_no_slot;
    lane_run = 1'b0;
    for (int i = 0; i < 6; i++) begin
      build_frame(80, 120 + i);
      phy_send(.expect_frame(i < 4));
    end
    wait_phy_idle();
    wait_time(1.0);
    if (count_no_slot - snapshot != 2)
      fail($sformatf("%0d no-slot events, expected 2", count_no_slot - snapshot));
    lane_run = 1'b1;
    wait_rx_done(50.0e6);
    finish_test("rx_no_header_slot", errors_at_start);

    // ------------------------------------------------------------ overflow
    errors_at_start = errors;
    $display("test rx_overflow: frames beyond 4 KB unreleased are cut or not written");
    snapshot = count_no_room;
    frames_overflowed = 0;
    lane_hold_release = 1'b1;
    for (int i = 0; i < 4; i++) begin
      build_frame(1518, 130 + i);
      phy_send(.expect_frame(i < 3));
    end
    wait_phy_idle();
    wait_time(2.0);
    if (frames_overflowed != 1)
      fail($sformatf("%0d frames cut by overflow, expected 1", frames_overflowed));
    if (count_no_room - snapshot != 1)
      fail($sformatf("%0d no-room events, expected 1", count_no_room - snapshot));
    if (count_rx_overflow == 0)
      fail("no overflow event");
    lane_hold_release = 1'b0;
    wait_rx_done(20.0e6);
    build_frame(300, 140);
    phy_send();
    wait_rx_done(50.0e6);
    finish_test("rx_overflow", errors_at_start);

    // ------------------------------------------------------------ overflow on a partial word
    errors_at_start = errors;
    $display("test rx_overflow_partial_word: a frame ends as its partial last word finds no room");
    snapshot = count_rx_overflow;
    good_snapshot = count_rx_good;
    wait_time(1.0);
    statuses_checked.delete();
    lane_hold_release = 1'b1;

    // Data words go in while fewer than 1,022 words are used. Three 1,000-byte frames take
    // 3 * ((1004 + 3) / 4 + 1) = 756 words. A 1,062-byte frame has 1,066 bytes with its FCS,
    // 266 whole words and a partial word of two bytes. Its whole words end at 756 + 266 = 1,022
    // used, so the partial word is refused and the status length is 266 * 4 - 4 = 1,060.
    for (int i = 0; i < 3; i++) begin
      build_frame(1000, 150 + i);
      phy_send();
    end
    build_frame(1062, 153);
    phy_send();
    wait_phy_idle();
    wait_time(2.0);
    if (count_rx_overflow - snapshot != 1)
      fail($sformatf("%0d overflow events, expected 1", count_rx_overflow - snapshot));
    if (count_rx_good - good_snapshot != 3)
      fail($sformatf("%0d good events, expected 3", count_rx_good - good_snapshot));

    // Release the words and send a frame whose length is a multiple of four
    lane_hold_release = 1'b0;
    wait_rx_done(20.0e6);
    build_frame(256, 154);
    phy_send();
    wait_rx_done(50.0e6);

    // Check the statuses the lane took
    if (statuses_checked.size() != 5)
      fail($sformatf("%0d statuses taken, expected 5", statuses_checked.size()));
    else begin
      for (int i = 0; i < 5; i++) begin
        checked = statuses_checked[i];
        if (i == 3 && (!checked.overflow || checked.good || checked.length != 12'd1060))
          fail($sformatf("cut frame status %h, expected overflow and length 1060", checked));
        if (i != 3 && (!checked.good || checked.overflow))
          fail($sformatf("frame %0d status %h, expected good", i, checked));
      end
    end
    if (count_rx_good - good_snapshot != 4)
      fail($sformatf("%0d good events, expected 4", count_rx_good - good_snapshot));
    finish_test("rx_overflow_partial_word", errors_at_start);

    // ------------------------------------------------------------ transmit
    errors_at_start = errors;
    $display("test tx_frames: padding, lengths 1 to 1518, FCS and gap");
    for (int i = 0; i < 20; i++) begin
      build_frame((i < 8) ? i * 9 + 1 : 1518 - (i - 8) * 123, 200 + i);
      egress_write((i < 8) ? i * 9 + 1 : 1518 - (i - 8) * 123);
    end
    wait_tx_idle();
    if (min_gap < 12)
      fail($sformatf("gap of %0d bytes", min_gap));
    finish_test("tx_frames", errors_at_start);

    errors_at_start = errors;
    $display("test tx_back_to_back: frames written together leave at the minimum gap");
    min_gap = 1000;
    for (int i = 0; i < 10; i++) begin
      build_frame(64, 230 + i);
      egress_write(64);
    end
    wait_tx_idle();
    if (min_gap != 12)
      fail($sformatf("smallest gap %0d bytes, expected 12", min_gap));
    finish_test("tx_back_to_back", errors_at_start);

    errors_at_start = errors;
    $display("test tx_bad_end: a bad end word gives an inverted FCS");
    snapshot = count_tx_bad;
    build_frame(100, 240);
    egress_write(100, .bad_end(1'b1));
    build_frame(1000, 241);
    egress_write(1000, .bad_end(1'b1), .stall_after(40), .stall_cycles(20));
    build_frame(61, 242);
    egress_write(61);
    wait_tx_idle();
    if (count_tx_bad - snapshot != 2)
      fail($sformatf("%0d bad events, expected 2", count_tx_bad - snapshot));
    finish_test("tx_bad_end", errors_at_start);

    errors_at_start = errors;
    $display("test tx_underrun: a cut-through frame that stalls ends with an inverted FCS");
    snapshot = count_tx_underrun;
    build_frame(1000, 250);
    egress_write(1000, .stall_after(20), .stall_cycles(400), .kind(TX_INVERTED));
    build_frame(90, 251);
    egress_write(90);
    wait_tx_idle();
    if (count_tx_underrun - snapshot != 1)
      fail($sformatf("%0d underrun events, expected 1", count_tx_underrun - snapshot));
    finish_test("tx_underrun", errors_at_start);

    errors_at_start = errors;
    $display("test tx_late_end: a cut-through frame whose end word trails its data by 450 ns");
    snapshot = count_tx_underrun;
    for (int length = 100; length <= 1500; length += 700) begin
      build_frame(length, 260 + length);
      egress_write_paced(length, 450.0);
      wait_tx_idle();
    end
    if (count_tx_underrun != snapshot)
      fail($sformatf("%0d underrun events, expected none", count_tx_underrun - snapshot));
    finish_test("tx_late_end", errors_at_start);

    // ------------------------------------------------------------ receive reset
    errors_at_start = errors;
    $display("test rx_reset: a receive reset mid-frame, then a frame at the first cycle");
    snapshot = count_rx_aborted;
    frames_snapshot = count_rx_frame;
    build_frame(1200, 300);
    // Fill the frame around the cut with preamble bytes and an SFD, which a receiver must not
    // take as the start of a frame
    for (int i = 300; i < 900; i++)
      frame[i] = 8'h55;
    frame[900] = 8'hD5;
    phy_send(.cut(1'b1));
    wait_time(4.0);
    @(posedge core_clk);
    #1 rx_reset_request = 1'b1;
    @(posedge core_clk);
    #1 rx_reset_request = 1'b0;
    wait (dut.rx_rst);
    wait (!dut.rx_rst);
    // The rest of the frame is still on the wire and must be ignored
    wait_phy_idle();
    build_frame(200, 301);
    phy_send();
    wait_rx_done(50.0e6);
    // Reset an idle line and start a frame in the first cycle after the release
    @(posedge core_clk);
    #1 rx_reset_request = 1'b1;
    @(posedge core_clk);
    #1 rx_reset_request = 1'b0;
    wait (dut.rx_rst);
    wait (!dut.rx_rst);
    build_frame(64, 302);
    phy_send();
    wait_rx_done(50.0e6);
    if (count_rx_aborted - snapshot != 1)
      fail($sformatf("%0d aborted events, expected 1", count_rx_aborted - snapshot));
    if (count_rx_frame - frames_snapshot != 3)
      fail($sformatf("%0d frames closed, expected 3", count_rx_frame - frames_snapshot));
    finish_test("rx_reset", errors_at_start);

    // ------------------------------------------------------------ transmit reset
    errors_at_start = errors;
    $display("test tx_reset: a transmit reset mid-frame, then a write when port_ready rises");
    build_frame(1500, 310);
    egress_write(1500, .kind(TX_CUT));
    build_frame(300, 311);
    egress_write(300);
    wait_time(3.0);
    @(posedge core_clk);
    #1 tx_reset_request = 1'b1;
    repeat (3) @(posedge core_clk);
    #1 tx_reset_request = 1'b0;
    wait (!port_ready);
    wait (port_ready);
    #1;
    build_frame(120, 312);
    egress_write(120, .immediate(1'b1));
    wait_tx_idle();
    finish_test("tx_reset", errors_at_start);

    // ------------------------------------------------------------ early aborted end word
    errors_at_start = errors;
    $display("test tx_early_end: an aborted end word before the announced data words");
    snapshot = count_tx_bad;
    underrun_snapshot = count_tx_underrun;

    // End a frame that is already on the wire, then send an intact one
    build_frame(1000, 400);
    egress_write_early(1000, 24, .stall_after(20), .stall_cycles(20));
    if (!early_end_sending)
      fail("the 1000-byte frame was not on the wire when its end word was written");
    build_frame(64, 401);
    egress_write(64);
    wait_tx_idle();

    // End frames that have not started, with no later frame behind them
    for (int c = 0; c < 3; c++) begin
      cut_length = (c == 0) ? 1000 : (c == 1) ? 60 : 300;
      cut_at     = (c == 0) ? 5 : (c == 1) ? 3 : 0;
      build_frame(cut_length, 402 + c);
      egress_write_early(cut_length, cut_at);
      if (early_end_sending)
        fail($sformatf("%0d-byte frame started before its end word", cut_length));
      stop_time = $realtime;
      while (!wire_active && $realtime - stop_time < 2.0e6)
        @(posedge tx_clk);
      if (!wire_active)
        fail($sformatf("%0d-byte frame ended after %0d words never started", cut_length, cut_at));
      else
        $display("  %0d-byte frame ended after %0d words: on the wire %0d ns after its end word",
                 cut_length, cut_at, int'(($realtime - early_end_time) / 1000.0));
      wait_tx_idle();
      build_frame(64, 410 + c);
      egress_write(64);
      wait_tx_idle();
    end
    if (count_tx_bad - snapshot != 4)
      fail($sformatf("%0d bad events, expected 4", count_tx_bad - snapshot));
    if (count_tx_underrun != underrun_snapshot)
      fail($sformatf("%0d underrun events, expected none", count_tx_underrun - underrun_snapshot));
    finish_test("tx_early_end", errors_at_start);

    // ------------------------------------------------------------ transmit reset on the wire
    errors_at_start = errors;
    $display("test tx_reset_close: a transmit reset closes the frame on the wire");
    snapshot = count_tx_bad;
    frames_snapshot = count_tx_frame;
    min_gap = 1000;
    for (int c = 0; c < 2; c++) begin
      // Reset in the data, then in the preamble
      build_frame(1500, 420 + c);
      fork
        egress_write(1500, .kind(TX_CLOSED));
        begin
          if (c == 0)
            wait (int'(dut.transmit.state) == 3 && dut.transmit.count > 12'd200);
          else
            wait (int'(dut.transmit.state) == 2);
          #1 tx_reset_request = 1'b1;
          repeat (3) @(posedge core_clk);
          #1 tx_reset_request = 1'b0;
        end
      join
      wait (port_ready);
      #1;
      build_frame(120, 430 + c);
      egress_write(120, .immediate(1'b1));
      wait_tx_idle();
      if (c == 0)
        $display("  reset in the data: %0d frame bytes, then an inverted FCS", closed_prefix);
      else
        $display("  reset in the preamble: %0d frame bytes, padding and an inverted FCS",
                 closed_prefix);
    end
    if (min_gap < 12)
      fail($sformatf("gap of %0d bytes after a closed frame", min_gap));
    if (count_tx_bad - snapshot != 2)
      fail($sformatf("%0d bad events, expected 2", count_tx_bad - snapshot));
    if (count_tx_frame - frames_snapshot != 4)
      fail($sformatf("%0d frames counted, expected 4", count_tx_frame - frames_snapshot));
    finish_test("tx_reset_close", errors_at_start);

    // ------------------------------------------------------------ core reset
    errors_at_start = errors;
    $display("test core_reset: published frames are skipped, every interface used in the first cycle");
    lane_run = 1'b0;
    build_frame(100, 320);
    phy_send(.expect_frame(1'b0));
    build_frame(1200, 321);
    phy_send(.expect_frame(1'b0));
    build_frame(800, 322);
    fork
      egress_write(800, .stall_after(100), .stall_cycles(1000), .kind(TX_INVERTED));
      begin
        wait_time(5.0);
        @(posedge core_clk);
        #1 core_rst = 1'b1;
        repeat (5) @(posedge core_clk);
        #1 core_rst = 1'b0;
      end
    join
    // Write a frame in the first cycle after the buffer has closed the cut one
    #1;
    if (port_ready)
      fail("egress ready in the first cycle after a core reset that cut a frame");
    wait (port_ready);
    #1;
    build_frame(64, 323);
    egress_write(64, .immediate(1'b1));
    lane_run = 1'b1;
    wait_phy_idle();
    build_frame(70, 324);
    phy_send();
    wait_rx_done(50.0e6);
    build_frame(150, 325);
    egress_write(150);
    wait_tx_idle();
    // Reset with no egress frame open and write in the first cycle after the release
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    #1 core_rst = 1'b0;
    #1;
    if (!port_ready)
      fail("egress not ready in the first cycle after a core reset");
    build_frame(64, 326);
    egress_write(64, .immediate(1'b1));
    wait_tx_idle();
    if (frames_unexpected != 0)
      fail("frames published before the reset reached the lane");
    finish_test("core_reset", errors_at_start);

    // ------------------------------------------------------------ core reset, open egress frame
    errors_at_start = errors;
    $display("test core_reset_open_frame: the buffer pads a frame cut by a core reset");
    snapshot = count_tx_bad;
    underrun_snapshot = count_tx_underrun;
    for (int c = 0; c < 3; c++) begin
      // Cut at word 10 before the frame starts, at word 100 on the wire, and a short frame
      cut_length = (c == 0) ? 800 : (c == 1) ? 1500 : 60;
      cut_at     = (c == 1) ? 100 : 10;
      build_frame(cut_length, 350 + c);
      egress_write(cut_length, .kind(TX_PADDED), .reset_at(cut_at), .reset_cycles(4));

      // Count the cycles after the release until port_ready rises
      #1;
      closing_cycles   = 0;
      closing_expected = (cut_length + 3) / 4 - cut_at + 1 - 4;
      if (closing_expected < 0)
        closing_expected = 0;
      while (!port_ready && closing_cycles < 2000) begin
        @(posedge core_clk);
        #1;
        closing_cycles++;
      end
      $display("  %0d-byte frame cut at word %0d: port_ready rose %0d cycles after the release",
               cut_length, cut_at, closing_cycles);
      if (closing_cycles != closing_expected)
        fail($sformatf("port_ready rose after %0d cycles, expected %0d", closing_cycles,
                       closing_expected));

      // Write the next frame in the first ready cycle
      build_frame(64, 360 + c);
      egress_write(64, .immediate(1'b1));
      wait_tx_idle();
    end
    if (count_tx_bad - snapshot != 3)
      fail($sformatf("%0d bad events, expected 3", count_tx_bad - snapshot));
    if (count_tx_underrun != underrun_snapshot)
      fail($sformatf("%0d underrun events, expected none", count_tx_underrun - underrun_snapshot));
    finish_test("core_reset_open_frame", errors_at_start);

    // ------------------------------------------------------------ core reset, header taken
    errors_at_start = errors;
    $display("test core_reset_header_taken: four core resets between header and status takes");
    snapshot = count_no_slot;
    frames_snapshot = frames_checked;
    lane_early_take = 1'b1;
    for (int r = 0; r < 4; r++) begin
      // Reset twice before the status is published and twice after it
      build_frame((r < 2) ? 1000 : 200, 370 + r);
      phy_send(.expect_frame(1'b0));
      wait_cycles = 0;
      do begin
        @(posedge core_clk);
        wait_cycles++;
      end while (lane_state != ((r < 2) ? LANE_STATUS : LANE_WORDS) && wait_cycles < 100000);
      if (!lane_header_taken)
        fail($sformatf("reset %0d: header not taken", r));
      if (r < 2 && status_valid)
        fail($sformatf("reset %0d: status already published", r));
      if (r >= 2 && !status_valid)
        fail($sformatf("reset %0d: status not published", r));
      #1 core_rst = 1'b1;
      repeat (3) @(posedge core_clk);
      #1 core_rst = 1'b0;
      wait_phy_idle();
      wait_cycles = 0;
      while (!resync_done && wait_cycles < 100000) begin
        @(posedge core_clk);
        wait_cycles++;
      end
      if (!resync_done)
        fail($sformatf("reset %0d: resync never finished", r));
    end
    lane_early_take = 1'b0;

    // Hold the lane and show that all four header slots are free again
    lane_run = 1'b0;
    for (int i = 0; i < 6; i++) begin
      build_frame(80, 380 + i);
      phy_send(.expect_frame(i < 4));
    end
    wait_phy_idle();
    wait_time(1.0);
    if (count_no_slot - snapshot != 2)
      fail($sformatf("%0d no-slot events, expected 2", count_no_slot - snapshot));
    lane_run = 1'b1;
    wait_rx_done(50.0e6);
    if (frames_checked - frames_snapshot != 4)
      fail($sformatf("%0d frames reached the lane, expected 4", frames_checked - frames_snapshot));
    if (frames_unexpected != 0)
      fail("a frame cut by a core reset reached the lane");
    finish_test("core_reset_header_taken", errors_at_start);

    // ------------------------------------------------------------ clock loss
    errors_at_start = errors;
    $display("test clock_stop: the receive clock stops mid-frame and returns");
    snapshot = count_isolated;
    build_frame(1000, 330);
    phy_send(.cut(1'b1));
    wait_time(3.0);
    rx_running = 1'b0;
    symbols.delete();
    stop_time = $realtime;
    wait (isolated);
    isolate_time = $realtime - stop_time;
    #1;
    if (isolate_time > 10.0e6)
      fail($sformatf("isolated %0d ns after the clock stopped", int'(isolate_time / 1000.0)));
    $display("  isolated %0d ns after the clock stopped", int'(isolate_time / 1000.0));
    if (port_ready)
      fail("egress ready while isolated");
    wait_time(20.0);
    rx_running = 1'b1;
    stop_time = $realtime;
    wait (!isolated);
    rejoin_time = $realtime - stop_time;
    $display("  rejoined %0d ns after the clock returned", int'(rejoin_time / 1000.0));
    if (rejoin_time > 3.0 * real'(WINDOW_CYCLES) * CORE_PERIOD)
      fail("rejoin took more than three windows");
    build_frame(90, 332);
    phy_send();
    wait_rx_done(50.0e6);
    if (count_isolated - snapshot != 1)
      fail($sformatf("%0d isolation events", count_isolated - snapshot));
    finish_test("clock_stop", errors_at_start);

    // ------------------------------------------------------------ clock at another rate
    errors_at_start = errors;
    $display("test clock_rate: the clock returns at 25 MHz and the port stays isolated");
    snapshot = count_rate;
    rx_running = 1'b0;
    wait (isolated);
    rx_period = 40000.0;
    rx_running = 1'b1;
    wait_time(4.0 * real'(WINDOW_CYCLES) * CORE_PERIOD / 1.0e6);
    if (!isolated)
      fail("port rejoined at 25 MHz");
    if (count_rate - snapshot != 1)
      fail($sformatf("%0d rate events, expected 1", count_rate - snapshot));
    rx_period = TX_PERIOD / (1.0 + RX_PPM * 1.0e-6);
    wait (!isolated);
    build_frame(90, 340);
    phy_send();
    wait_rx_done(50.0e6);
    finish_test("clock_rate", errors_at_start);

    // ------------------------------------------------------------ summary
    $display("events: rx %0d good %0d fcs %0d length %0d aborted %0d overflow %0d no-slot %0d no-room %0d",
             count_rx_frame, count_rx_good, count_rx_fcs, count_rx_length, count_rx_aborted,
             count_rx_overflow, count_no_slot, count_no_room);
    $display("events: tx %0d bad %0d underrun %0d isolated %0d rejoined %0d rate %0d",
             count_tx_frame, count_tx_bad, count_tx_underrun, count_isolated, count_rejoined,
             count_rate);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
