// Bridge testbench

`timescale 1ns / 1ps

module tb_bridge;

  import cgnat_pkg::*;
  import reg_pkg::*;

  localparam int PHY_RESET_CYCLES = 300;
  localparam int PHY_WAIT_CYCLES  = 600;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("%t PASS %s", $time, what);
    end else begin
      failed++;
      $display("%t FAIL %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------- clocks and resets

  logic core_clk = 1'b0;
  logic por_async = 1'b1;
  logic core_por;
  logic core_rst;
  logic core_reset_request;
  int   core_resets_seen = 0;

  always #6.667 core_clk = ~core_clk;

  reset_sync core_por_sync (
    .clk       (core_clk),
    .async_rst (por_async),
    .sync_rst  (core_por)
  );

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) core_rst <= 1'b1;
    else          core_rst <= core_reset_request;
  end

  always @(posedge core_rst) if (!core_por) core_resets_seen++;

  // ---------------------------------------------------------------- pins

  wire  [7:0] usb_d;
  logic       usb_clkout;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;
  logic [1:0] mdc;
  wire  [1:0] mdio;
  logic [7:0] phy_rst_n;

  pullup (mdio[0]);
  pullup (mdio[1]);

  ft245_host host (
    .usb_clkout (usb_clkout),
    .usb_d      (usb_d),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n)
  );

  // ---------------------------------------------------------------- core-side models

  domain_reset_t      domain_reset;
  logic               exception_write_valid = 1'b0;
  buf_word_t          exception_write_word  = '0;
  logic [11:0]        exception_free_words;
  logic               exception_port_ready;
  logic               inject_request;
  logic [3:0]         inject_sink;
  logic [11:0]        inject_words;
  logic               inject_grant = 1'b0;
  logic               inject_drop  = 1'b0;
  logic               inject_valid;
  buf_word_t          inject_word;
  logic [7:0]         inject_sent;
  lane_pkg::global_config_t     global_config;
  lane_pkg::port_config_array_t port_config;
  table_config_t      table_config;
  unit_status_t       unit_status   = '0;
  global_events_t     global_events = '0;
  event_pulses_t      event_pulses  = '0;
  logic [2:0]         stats_port;
  logic [5:0]         stats_offset;
  logic               stats_write;
  logic [31:0]        stats_write_data;
  logic [7:0]         stats_clear;
  logic [31:0]        stats_read_data;
  logic               table_command_valid;
  table_command_t     table_command;
  logic               table_command_ready = 1'b0;
  logic               table_response_valid = 1'b0;
  table_response_t    table_response = '0;
  logic               neighbour_write;
  logic               neighbour_read;
  logic               neighbour_bank;
  logic [9:0]         neighbour_index;
  neighbour_entry_t   neighbour_entry;
  logic               neighbour_read_valid = 1'b0;
  neighbour_entry_t   neighbour_read_entry = '0;

  bridge #(
    .GRADE            (7),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .PHY_WAIT_CYCLES  (PHY_WAIT_CYCLES),
    .MDC_HALF         (4)
  ) dut (
    .por_async             (por_async),
    .core_clk              (core_clk),
    .core_por              (core_por),
    .core_rst              (core_rst),
    .usb_clkout            (usb_clkout),
    .usb_d                 (usb_d),
    .usb_rxf_n             (usb_rxf_n),
    .usb_txe_n             (usb_txe_n),
    .usb_rd_n              (usb_rd_n),
    .usb_wr_n              (usb_wr_n),
    .usb_oe_n              (usb_oe_n),
    .usb_siwu_n            (usb_siwu_n),
    .mdc                   (mdc),
    .mdio                  (mdio),
    .phy_rst_n             (phy_rst_n),
    .core_reset_request    (core_reset_request),
    .domain_reset          (domain_reset),
    .exception_write_valid (exception_write_valid),
    .exception_write_word  (exception_write_word),
    .exception_free_words  (exception_free_words),
    .exception_port_ready  (exception_port_ready),
    .inject_request        (inject_request),
    .inject_sink           (inject_sink),
    .inject_words          (inject_words),
    .inject_grant          (inject_grant),
    .inject_drop           (inject_drop),
    .inject_valid          (inject_valid),
    .inject_word           (inject_word),
    .inject_sent           (inject_sent),
    .global_config         (global_config),
    .port_config           (port_config),
    .table_config          (table_config),
    .unit_status           (unit_status),
    .global_events         (global_events),
    .event_pulses          (event_pulses),
    .stats_port            (stats_port),
    .stats_offset          (stats_offset),
    .stats_write           (stats_write),
    .stats_write_data      (stats_write_data),
    .stats_clear           (stats_clear),
    .stats_read_data       (stats_read_data),
    .table_command_valid   (table_command_valid),
    .table_command         (table_command),
    .table_command_ready   (table_command_ready),
    .table_response_valid  (table_response_valid),
    .table_response        (table_response),
    .neighbour_write       (neighbour_write),
    .neighbour_read        (neighbour_read),
    .neighbour_bank        (neighbour_bank),
    .neighbour_index       (neighbour_index),
    .neighbour_entry       (neighbour_entry),
    .neighbour_read_valid  (neighbour_read_valid),
    .neighbour_read_entry  (neighbour_read_entry)
  );

  // port statistics with two cycles of read latency
  logic [31:0] stats_memory [8][64];
  logic [31:0] stats_stage;

  initial
    for (int p = 0; p < 8; p++)
      for (int o = 0; o < 64; o++) stats_memory[p][o] = 32'h5000_0000 + p * 256 + o;

  always_ff @(posedge core_clk) begin
    stats_stage     <= stats_memory[stats_port][stats_offset];
    stats_read_data <= stats_stage;
    if (stats_write) stats_memory[stats_port][stats_offset] <= stats_write_data;
    for (int p = 0; p < 8; p++)
      if (stats_clear[p])
        for (int o = 0; o < 64; o++) stats_memory[p][o] <= '0;
  end

  // table engine answering after a few cycles
  table_command_t table_seen;
  int             table_commands = 0;

  always @(posedge core_clk) begin
    if (table_command_valid && !table_command_ready) begin
      table_command_ready <= 1'b1;
      table_seen          <= table_command;
      table_commands++;
      repeat (8) @(posedge core_clk);
      table_response.result         <= INSERT_NEW;
      table_response.fail           <= FAIL_NONE;
      table_response.moves_internal <= 5'd3;
      table_response.moves_external <= 5'd1;
      table_response.pointer        <= 14'h1234;
      table_response.record         <= 82'h2_AAAA_5555_0123_4567_89AB;
      table_response.check          <= 8'h5A;
      table_response.slot           <= 36'h9_8765_4321;
      table_response_valid          <= 1'b1;
      @(posedge core_clk);
      table_response_valid          <= 1'b0;
    end else begin
      table_command_ready <= 1'b0;
    end
  end

  // neighbour table holding one entry
  neighbour_entry_t neighbour_stored;
  int               neighbour_writes = 0;
  int               neighbour_reads  = 0;

  always @(posedge core_clk) begin
    neighbour_read_valid <= neighbour_read;
    neighbour_read_entry <= neighbour_stored;
    if (neighbour_write) begin
      neighbour_stored <= neighbour_entry;
      neighbour_writes++;
    end
    if (neighbour_read) neighbour_reads++;
  end

  // fabric side of the injection source
  bit          inject_refuse = 1'b0;
  bit          inject_hold   = 1'b0;
  logic [35:0] injected [$];
  int          inject_requests = 0;

  // drop the grant on a core reset, as the fabric closes a cut transfer
  always @(posedge core_clk) begin
    inject_drop <= 1'b0;
    if (core_rst) begin
      inject_grant <= 1'b0;
    end else begin
      if (inject_request && !inject_grant && !inject_drop && !inject_hold) begin
        inject_requests++;
        repeat (2) @(posedge core_clk);
        if (inject_refuse) begin
          inject_drop <= 1'b1;
        end else begin
          inject_grant <= 1'b1;
        end
      end
      if (inject_grant && inject_valid) begin
        injected.push_back(inject_word);
        if (inject_word.flags == FLAGS_END) inject_grant <= 1'b0;
      end
    end
  end

  // exception frames written as the fabric does
  task automatic write_exception(input int port, input int reason, input int length, input int seed,
                                 output bit sent);
    int words;
    words = (length + 3) / 4 + 2;
    @(posedge core_clk);
    if (!exception_port_ready || exception_free_words < words) begin
      sent = 1'b0;
      return;
    end
    sent = 1'b1;
    exception_write_valid <= 1'b1;
    exception_write_word  <= {FLAGS_START, 13'd0, 3'(port), 4'(reason), 12'(length)};
    for (int w = 0; w < (length + 3) / 4; w++) begin
      logic [31:0] bytes;
      for (int b = 0; b < 4; b++)
        bytes[31 - 8 * b -: 8] = (4 * w + b < length) ? 8'(seed + 4 * w + b) : 8'd0;
      @(posedge core_clk);
      exception_write_word <= {FLAGS_DATA, bytes};
      // the fabric stops writing when the core is reset
      if (core_rst) begin
        exception_write_valid <= 1'b0;
        return;
      end
    end
    @(posedge core_clk);
    exception_write_word <= {FLAGS_END, 1'b1, 19'd0, 12'(length)};
    @(posedge core_clk);
    exception_write_valid <= 1'b0;
  endtask

  // ---------------------------------------------------------------- MDIO PHY models

  typedef struct packed {
    logic [4:0]  phy;
    logic [4:0]  register_address;
    logic [15:0] value;
  } mdio_write_t;

  logic [25:0] left_writes [$];
  logic [25:0] right_writes [$];
  int          mdio_reads [2];
  logic [1:0]  phy_drive;
  logic [1:0]  phy_value;

  assign mdio[0] = phy_drive[0] ? phy_value[0] : 1'bz;
  assign mdio[1] = phy_drive[1] ? phy_value[1] : 1'bz;

  for (genvar side = 0; side < 2; side++) begin : g_phy
    int          ones;
    int          state;
    int          count;
    logic [31:0] bits;
    logic [15:0] read_value;

    initial begin
      ones = 0;
      state = 0;
      count = 0;
      bits = 0;
      phy_drive[side] = 1'b0;
      phy_value[side] = 1'b1;
      mdio_reads[side] = 0;
    end

    always @(posedge mdc[side]) begin
      case (state)
        0: begin
          if (mdio[side] === 1'b1) ones++;
          else if (ones >= 32) begin
            state = 1;
            ones = 0;
          end else ones = 0;
        end
        1: begin
          if (mdio[side] !== 1'b1) begin
            $display("%t FAIL MDIO start bit", $time);
            failed++;
          end
          state = 2;
          count = 12;
          bits  = 0;
        end
        2: begin
          bits = {bits[30:0], mdio[side]};
          count--;
          if (count == 0) begin
            if (bits[11:10] == 2'b10) begin
              state = 4;
              count = 18;
              read_value = 16'hC000 | 16'(bits[9:5]) << 5 | 16'(bits[4:0]);
              phy_drive[side] <= #20 1'b0;
            end else begin
              state = 3;
              count = 18;
            end
          end
        end
        3: begin
          bits = {bits[30:0], mdio[side]};
          count--;
          if (count == 0) begin
            if (side == 0) left_writes.push_back({bits[27:23], bits[22:18], bits[15:0]});
            else           right_writes.push_back({bits[27:23], bits[22:18], bits[15:0]});
            state = 0;
          end
        end
        default: begin
          count--;
          if (count == 17) begin
            phy_drive[side] <= #20 1'b1;
            phy_value[side] <= #20 1'b0;
          end else if (count >= 1) begin
            phy_value[side] <= #20 read_value[count - 1];
          end else begin
            phy_drive[side] <= #20 1'b0;
            mdio_reads[side]++;
            state = 0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- Gray pointer monitor

  function automatic int bits_set(input logic [10:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 11; i++) count += int'(value[i]);
    return count;
  endfunction

  logic [10:0] exception_frames_last;
  logic [10:0] exception_release_last;
  logic [9:0]  injection_frames_last;
  logic [9:0]  injection_release_last;
  int          gray_errors = 0;

  always @(posedge core_clk) begin
    if (bits_set(11'(dut.exception_queue.frames_written_gray ^ exception_frames_last)) > 1) gray_errors++;
    if (bits_set(11'(dut.injection_queue.release_gray ^ injection_release_last)) > 1)      gray_errors++;
    exception_frames_last  <= dut.exception_queue.frames_written_gray;
    injection_release_last <= dut.injection_queue.release_gray;
  end

  always @(posedge usb_clkout) begin
    if (bits_set(11'(dut.exception_queue.release_gray ^ exception_release_last)) > 1) gray_errors++;
    if (bits_set(11'(dut.injection_queue.frames_written_gray ^ injection_frames_last)) > 1) gray_errors++;
    exception_release_last <= dut.exception_queue.release_gray;
    injection_frames_last  <= dut.injection_queue.frames_written_gray;
  end

  // count reader resets that land inside a frame
  int exception_reader_cuts = 0;
  int injection_reader_cuts = 0;

  always @(posedge usb_clkout)
    if (dut.exception_queue.read_rst && dut.exception_queue.in_frame) exception_reader_cuts++;

  always @(posedge core_clk)
    if (dut.injection_queue.read_rst && dut.injection_queue.in_frame) injection_reader_cuts++;

  // ---------------------------------------------------------------- helpers

  logic [31:0] data;
  logic [7:0]  status;
  bit          found;

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    host.register_read(address, data, status);
    check(status == 8'h00 && data === expected,
          $sformatf("%s: read %h = %h (status %0d), expected %h", what, address, data, status, expected));
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] value, input string what);
    host.register_write(address, value, status);
    check(status == 8'h00, $sformatf("%s: write %h <= %h (status %0d)", what, address, value, status));
  endtask

  // compare one exception message with the bytes written by write_exception
  function automatic bit exception_intact(input int index, input int port, input int reason,
                                          input int length, input int seed, input int offset);
    bit same;
    same = host.exception_port[index] == 8'(port) && host.exception_reason[index] == 8'(reason) &&
           host.exception_length[index] == length && host.exception_bytes.size() >= offset + length;
    for (int i = 0; i < length && same; i++) same &= host.exception_bytes[offset + i] == 8'(seed + i);
    return same;
  endfunction

  // compare one injected frame in the fabric record with the bytes sent by send_inject
  function automatic bit injection_intact(input int first, input int length, input int seed);
    logic [35:0] word;
    int          words;
    bit          same;
    words = (length + 3) / 4 + 2;
    if (injected.size() < first + words) return 1'b0;
    word = injected[first];
    same = word[35:32] == FLAGS_START && word[31:0] == (32'(length) | 32'(1 << START_COMPLETE_BIT));
    for (int i = 0; i < length; i++) begin
      word = injected[first + 1 + i / 4];
      same &= word[35:32] == FLAGS_DATA && word[31 - 8 * (i % 4) -: 8] == 8'(seed + i * 7);
    end
    word = injected[first + words - 1];
    return same && word[35:32] == FLAGS_END && word[31];
  endfunction

  // write RESET_PULSE without waiting for an answer, which the reset can cut
  task automatic send_reset_pulse(input logic [7:0] tag, input logic [31:0] value);
    host.send_byte(8'h02);
    host.send_byte(tag);
    host.send_byte(8'h00);
    host.send_byte(8'h04);
    for (int i = 3; i >= 0; i--) host.send_byte(value[8 * i +: 8]);
  endtask

  task automatic pulse_global(input int which);
    @(posedge core_clk);
    case (which)
      0: global_events.insert_new <= 1'b1;
      1: global_events.sweep_miss_internal <= 1'b1;
      default: ;
    endcase
    @(posedge core_clk);
    global_events <= '0;
  endtask

  // ---------------------------------------------------------------- tests

  int resets_before;
  int first_after;
  int cut_bytes;
  int cut_words;
  bit cut_end;
  int waited;
  int requests_before;

  initial begin
    $display("bridge testbench: start");
    #200 por_async = 1'b0;

    // bridge clock must settle before the bridge leaves reset
    wait (dut.usb_rst == 1'b0);
    repeat (20) @(posedge core_clk);

    // ---- register reads and writes
    $display("test: register access");
    read_expect(16'h0000, 32'h4347_4E54, "ID");
    read_expect(16'h0001, 32'h0001_0007, "VERSION");
    read_expect(16'h0002, 32'd75000, "CORE_KHZ");
    read_expect(16'h0014, 32'h0000_00E4, "SUB_ADDR_INDEX reset value");
    write_check(16'h0010, 32'hC633_6401, "EXT_ADDR0");
    read_expect(16'h0010, 32'hC633_6401, "EXT_ADDR0 read back");
    check(global_config.ext_addr[0] == 32'hC633_6401, "EXT_ADDR0 reaches the lane configuration");
    write_check(16'h1501, 32'h1122_3344, "PORT_MAC_LOW of port 5");
    check(port_config[5].port_mac == 48'h0200_1122_3344, "port 5 MAC in the lane configuration");
    host.register_read(16'h0777, data, status);
    check(status == 8'h01 && data == 0, "unmapped read returns zero with status unmapped");
    host.register_write(16'h1502, 32'h1, status);
    check(status == 8'h01, "PORT_GATEWAY of a provider port is unmapped");
    read_expect(16'h1345, 32'h5000_0305, "port 3 RX_ABORTED through the statistics port");
    read_expect(16'h1560, 32'h0, "offset 0x60 reads zero");
    write_check(16'h1441, 32'd77, "counter write to port 4 RX_GOOD");
    check(stats_memory[4][1] == 32'd77, "statistics write reaches the counter block");

    // ---- a write racing an increment keeps both
    $display("test: global counters");
    repeat (3) pulse_global(0);
    read_expect(16'h0108, 32'd3, "INSERTS_NEW after three events");
    fork
      host.register_write(16'h0108, 32'd5, status);
      begin
        wait (dut.registers.write_cycle);
        global_events.insert_new = 1'b1;
        @(posedge core_clk);
        global_events.insert_new = 1'b0;
      end
    join
    read_expect(16'h0108, 32'd6, "write of 5 in the cycle of an increment leaves 6");

    // ---- table and neighbour commands
    $display("test: table and neighbour commands");
    write_check(16'h2002, 32'h6440_0117, "TBL_INT_ADDR");
    write_check(16'h2003, 32'h0005_1F90, "TBL_INT_PORT");
    write_check(16'h2000, 32'd1, "TBL_COMMAND insert");
    repeat (40) @(posedge core_clk);
    check(table_commands == 1 && table_seen.opcode == TBL_INSERT &&
          table_seen.int_key.addr == 32'h6440_0117 && table_seen.int_key.port == 16'h1F90 &&
          table_seen.int_key.proto == PROTO_UDP && table_seen.sub_port == 2'd1,
          "table command carries the key, protocol and subscriber port");
    read_expect(16'h2001, 32'h0001_0302, "TBL_STATUS done with moves");
    read_expect(16'h2010, 32'h0000_1234, "TBL_RESULT_POINTER");
    write_check(16'h2000, 32'd12, "TBL_COMMAND with an unknown opcode");
    host.register_read(16'h2001, data, status);
    check(data[7] == 1'b1, "unknown opcode sets rejected");
    write_check(16'h3001, 32'h0001_0155, "NB_LOCATION");
    write_check(16'h3002, 32'h8000_0A0B, "NB_MAC_HIGH");
    write_check(16'h3003, 32'h0C0D_0E0F, "NB_MAC_LOW");
    write_check(16'h3004, 32'h0012_3456, "NB_TAG");
    write_check(16'h3000, 32'd3, "NB_COMMAND write and read");
    check(neighbour_writes == 1 && neighbour_reads == 1 && neighbour_stored.mac == 48'h0A0B_0C0D_0E0F &&
          neighbour_stored.valid && neighbour_stored.tag == 22'h12_3456,
          "neighbour entry written and read back once");
    read_expect(16'h3008, 32'h8000_0A0B, "NB_READ_MAC_HIGH");

    // ---- malformed messages are counted and skipped
    $display("test: malformed messages");
    host.send_byte(8'h7F);
    host.send_byte(8'h03);
    host.send_byte(8'h03);
    host.send_byte(8'h00);
    host.send_byte(8'h05);
    host.send_inject(8'd9, 40, 0);
    read_expect(16'h0102, 32'd3, "BRIDGE_MALFORMED counts the bad type, the short frame and the bad port");
    host.register_read(16'h000C, data, status);
    check(data[29] == 1'b1, "BRIDGE_MALFORMED event bit raised");
    check(injected.size() == 0 && inject_requests == 0, "no malformed frame reaches the injection source");

    // ---- exception frame to the host, with TXE# throttled
    $display("test: exception frames");
    host.throttle = 1'b1;
    write_exception(2, 3, 70, 8'h40, found);
    check(found, "exception sink accepts a frame");
    host.wait_exception(20000, found);
    check(found && host.exception_port[0] == 8'd2 && host.exception_reason[0] == 8'd3 &&
          host.exception_length[0] == 70, "exception message header: port 2, reason 3, length 70");
    begin
      bit same;
      same = found;
      for (int i = 0; i < 70 && found; i++) same &= host.exception_bytes[i] == 8'(8'h40 + i);
      check(same, "exception frame bytes in wire order");
    end
    $display("      bytes refused by TXE# and sent again: %0d", host.refused);
    check(host.refused > 0, "TXE# throttling made the bridge resend refused bytes");
    host.throttle = 1'b0;
    host.flush_receiver();

    // ---- event message
    $display("test: event message");
    write_check(16'h000C, 32'hFFFF_FFFF, "clear EVENT_STATUS");
    write_check(16'h000D, 32'h4000_0000, "EVENT_MASK for EXCEPTION_DROP");
    @(posedge core_clk) event_pulses.exception_drop <= 1'b1;
    @(posedge core_clk) event_pulses.exception_drop <= 1'b0;
    host.wait_event(20000, found, data);
    check(found && data[30] == 1'b1, $sformatf("event message carries EVENT_STATUS %h", data));

    // ---- injected frame from the host
    $display("test: injected frames");
    host.send_inject(8'd5, 64, 8'h21);
    repeat (400) @(posedge core_clk);
    check(injected.size() == 18, $sformatf("injected frame of 64 bytes gives 18 words (%0d)", injected.size()));
    if (injected.size() == 18) begin
      bit          same;
      logic [35:0] first_word;
      logic [35:0] last_word;
      first_word = injected[0];
      last_word  = injected[17];
      check(first_word[35:32] == FLAGS_START && first_word[31:0] == (32'd64 | 32'(1 << START_COMPLETE_BIT)),
            "start word with length 64 and the complete bit only");
      check(first_word[START_COMPLETE_BIT], "injected start word carries START_COMPLETE_BIT");
      same = 1'b1;
      for (int i = 0; i < 64; i++) begin
        logic [35:0] word;
        word = injected[1 + i / 4];
        same &= word[31 - 8 * (i % 4) -: 8] == 8'(8'h21 + i * 7);
      end
      check(same, "injected bytes packed earliest first");
      check(last_word[35:32] == FLAGS_END && last_word[31], "end word good");
    end
    check(inject_requests == 1, "one fabric request for one frame");
    injected.delete();
    inject_refuse = 1'b1;
    host.send_inject(8'd6, 100, 8'h05);
    repeat (400) @(posedge core_clk);
    inject_refuse = 1'b0;
    read_expect(16'h0101, 32'd1, "INJECT_DROPS counts a frame refused by its egress");

    // ---- MDIO write list at power-on and after a PHY reset
    $display("test: MDIO write list");
    wait (dut.mdio_replay_done == 2'b00 && !dut.g_mdio[0].master.replay_running &&
          !dut.g_mdio[1].master.replay_running);
    check(left_writes.size() == 12 && right_writes.size() == 12,
          $sformatf("power-on replay wrote 12 entries per side (%0d, %0d)", left_writes.size(),
                    right_writes.size()));
    left_writes.delete();
    write_check(16'h0008, 32'h0000_0001, "PHY_RESET port 0");
    check(phy_rst_n[0] == 1'b0, "phy_rst_n[0] held low");
    read_expect(16'h0008, 32'h0000_0001, "PHY_RESET reads which resets are low");
    wait (phy_rst_n[0] == 1'b1);
    check(left_writes.size() == 0, "no MDIO write while the PHY is in reset");
    while (left_writes.size() < 12) @(posedge core_clk);
    begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < 12; i++) begin
        mdio_write_t expected;
        expected.phy = 5'(i / 3 + 1);
        expected.register_address = (i % 3 == 0) ? 5'd9 : (i % 3 == 1) ? 5'd4 : 5'd0;
        expected.value = (i % 3 == 0) ? 16'h0200 : (i % 3 == 1) ? 16'h0001 : 16'h1340;
        same &= left_writes[i] == expected;
      end
      check(same, "replay after PHY reset: 1000BASE-T full duplex only, then restart, PHYs 1 to 4");
    end
    write_check(16'h4103, 32'hC000_0000 | (32'd2 << 21) | (32'd1 << 16), "MDIO_HOST read on the right");
    wait (mdio_reads[1] == 1);
    repeat (40) @(posedge core_clk);
    read_expect(16'h4104, 32'h0000_C041, "MDIO_HOST_RESULT");
    read_expect(16'h4005, 32'd2, "MDIO_REPLAYS on the left");

    // ---- usb_clk stop and restart resets the bridge alone
    $display("test: bridge clock stop");
    write_check(16'h0011, 32'h0A0B_0C0D, "EXT_ADDR1 before the stop");
    host.send_inject(8'd1, 400, 8'h33);
    while (host.to_device.size() >= 200) @(posedge core_clk);
    host.stop_clock();
    #5000;
    check(dut.usb_lost == 1'b1 && core_rst == 1'b0, "lost bridge clock detected, core not in reset");
    check(exception_port_ready == 1'b0, "exception sink refuses frames while the bridge is in reset");
    host.to_device.delete();
    host.start_clock();
    wait (dut.usb_rst == 1'b0);
    repeat (20) @(posedge core_clk);
    host.flush_receiver();
    read_expect(16'h0011, 32'h0A0B_0C0D, "EXT_ADDR1 kept across the bridge reset");
    read_expect(16'h0103, 32'd1, "BRIDGE_RESETS counts one bridge reset");
    read_expect(16'h0007, 32'd0, "CORE_RESET_COUNT untouched by the bridge reset");
    read_expect(16'h0101, 32'd2, "INJECT_DROPS counts the frame cut by the bridge reset");
    check(injected.size() == 0, "cut frame never reached the fabric");

    // ---- core reset by register, with a read queued right behind it
    $display("test: core reset by register");
    write_check(16'h000D, 32'h0000_00FF, "EVENT_MASK before the core reset");
    resets_before = core_resets_seen;
    host.send_byte(8'h02);
    host.send_byte(8'hA0);
    host.send_byte(8'h00);
    host.send_byte(8'h04);
    host.send_byte(8'h00);
    host.send_byte(8'h00);
    host.send_byte(8'h00);
    host.send_byte(8'h01);
    host.send_byte(8'h01);
    host.send_byte(8'hA1);
    host.send_byte(8'h00);
    host.send_byte(8'h11);
    fork
      begin
        wait (core_rst == 1'b1);
        wait (core_rst == 1'b0);
        #0.1;
        first_after = 0;
        while (!dut.access_start && first_after < 1000) begin
          @(posedge core_clk);
          #0.1;
          first_after++;
        end
      end
    join_none
    host.wait_response(8'hA0, data, status, 20000);
    check(status == 8'h00, "write to RESET_PULSE answered");
    host.wait_response(8'hA1, data, status, 20000);
    check(status == 8'h00 && data == 32'h0, "read right after the core reset sees EXT_ADDR1 at its reset value");
    check(first_after == 0, $sformatf("queued read started in the first cycle after release (%0d)", first_after));
    repeat (200) @(posedge core_clk);
    check(core_resets_seen == resets_before + 1, "exactly one core reset taken");
    read_expect(16'h0007, 32'd1, "CORE_RESET_COUNT is one");
    read_expect(16'h000D, 32'h0000_00FF, "EVENT_MASK kept across the core reset");
    read_expect(16'h0103, 32'd0, "global counters cleared by the core reset");

    // ---- core reset in the middle of an exception frame
    $display("test: core reset during an exception frame");
    host.flush_receiver();
    fork
      write_exception(1, 4, 1200, 8'h55, found);
      begin
        repeat (60) @(posedge core_clk);
        host.register_write(16'h0004, 32'h0000_0001, status);
      end
    join
    wait (core_rst == 1'b0);
    @(posedge core_clk);
    check(!exception_port_ready, "exception sink refuses frames while it closes the cut frame");
    wait (exception_port_ready);
    write_exception(3, 5, 80, 8'h66, found);
    check(found, "exception sink accepts a frame after the core reset");
    host.wait_exception(40000, found);
    check(found && host.exception_length.size() == 1 && host.exception_port[0] == 8'd3 &&
          host.exception_length[0] == 80,
          $sformatf("frame cut by the core reset is dropped, the next one is delivered (%0d frames, first %0d bytes)",
                    host.exception_length.size(), found ? host.exception_length[0] : 0));
    read_expect(16'h0007, 32'd2, "CORE_RESET_COUNT is two");
    resets_before = core_resets_seen;
    host.flush_receiver();

    // ---- bridge reset by register
    $display("test: bridge reset by register");
    // the answer to this write can be cut by the reset it asks for
    host.send_byte(8'h02);
    host.send_byte(8'hB0);
    host.send_byte(8'h00);
    host.send_byte(8'h04);
    host.send_byte(8'h00);
    host.send_byte(8'h02);
    host.send_byte(8'h00);
    host.send_byte(8'h00);
    repeat (400) @(posedge core_clk);
    host.flush_receiver();
    host.send_padding(16);
    read_expect(16'h0103, 32'd1, "BRIDGE_RESETS counts the register bridge reset");
    check(core_resets_seen == resets_before, "bridge reset left the core alone");

    // ---- exception path after both resets
    write_exception(7, 9, 61, 8'h10, found);
    host.wait_exception(20000, found);
    check(found && host.exception_port[0] == 8'd7 && host.exception_length[0] == 61,
          "exception frame after the resets");
    // ---- bridge reset while the exception queue reader is inside a frame
    $display("test: bridge reset during an exception frame to the host");
    host.flush_receiver();
    exception_reader_cuts = 0;
    write_exception(4, 6, 1200, 8'h20, found);
    check(found, "exception sink accepts a 1,200-byte frame");
    write_exception(5, 7, 90, 8'h80, found);
    check(found, "exception sink accepts a second frame behind it");
    write_exception(6, 8, 45, 8'hC0, found);
    check(found, "exception sink accepts a third frame behind it");
    while (host.exception_bytes.size() < 100) @(posedge usb_clkout);
    send_reset_pulse(8'hB1, 32'h0002_0000);
    wait (dut.usb_rst == 1'b1);
    #1;
    cut_bytes = host.exception_bytes.size();
    host.flush_receiver();
    wait (dut.usb_rst == 1'b0);
    check(exception_reader_cuts == 1 && cut_bytes < 1200,
          $sformatf("bridge reset reached the queue reader inside the first frame (%0d cuts, %0d of 1200 bytes sent)",
                    exception_reader_cuts, cut_bytes));
    waited = 0;
    while ((host.exception_length.size() < 2 || host.exception_bytes.size() < 135) && waited < 40000) begin
      #10;
      waited += 10;
    end
    // leave time for a frame delivered twice or a stale frame to show up
    #20000;
    check(host.exception_length.size() == 2,
          $sformatf("two exception frames after the bridge reset (%0d)", host.exception_length.size()));
    check(host.exception_length.size() >= 1 && exception_intact(0, 5, 7, 90, 8'h80, 0),
          "second frame delivered intact after the cut frame");
    check(host.exception_length.size() >= 2 && exception_intact(1, 6, 8, 45, 8'hC0, 90),
          "third frame delivered intact after the second");
    check(host.exception_bytes.size() == 135,
          $sformatf("no bytes beyond the two frames (%0d)", host.exception_bytes.size()));
    check(dut.exception_queue.frames_read == dut.exception_queue.frames_available &&
          dut.exception_queue.frame_start == dut.exception_queue.write_pointer && !dut.exception_queue.in_frame,
          $sformatf("exception queue reader stops at the write pointer with every frame taken (written %0d, read %0d, reader at %0d, writer at %0d)",
                    dut.exception_queue.frames_available, dut.exception_queue.frames_read,
                    dut.exception_queue.frame_start, dut.exception_queue.write_pointer));
    check(exception_free_words == 12'd1024,
          $sformatf("exception queue empty, %0d free words", exception_free_words));
    host.register_read(16'h0006, data, status);
    check(status == 8'h00 && data[1] == 1'b0, $sformatf("STATUS shows the exception queue not full (%h)", data));
    host.flush_receiver();
    write_exception(2, 1, 300, 8'h07, found);
    host.wait_exception(40000, found);
    #10000;
    check(found && host.exception_length.size() == 1 && exception_intact(0, 2, 1, 300, 8'h07, 0),
          $sformatf("a later frame is delivered once and intact (%0d frames)", host.exception_length.size()));
    host.flush_receiver();

    // ---- core reset while the injection queue reader is inside a frame
    $display("test: core reset during an injected frame");
    injected.delete();
    injection_reader_cuts = 0;
    requests_before = inject_requests;
    inject_hold = 1'b1;
    host.send_inject(8'd2, 1500, 8'h11);
    host.send_inject(8'd3, 64, 8'h44);
    host.send_inject(8'd4, 40, 8'h99);
    waited = 0;
    while (dut.injection_queue.frames_available - dut.injection_queue.frames_read < 3 && waited < 100000) begin
      #10;
      waited += 10;
    end
    check(dut.injection_queue.frames_available - dut.injection_queue.frames_read == 3,
          "three injected frames wait in the queue");
    inject_hold = 1'b0;
    while (injected.size() < 8) @(posedge core_clk);
    send_reset_pulse(8'hB2, 32'h0000_0001);
    wait (core_rst == 1'b1);
    cut_words = injected.size();
    cut_end   = 1'b0;
    foreach (injected[i]) begin
      logic [35:0] word;
      word = injected[i];
      if (word[35:32] == FLAGS_END) cut_end = 1'b1;
    end
    injected.delete();
    wait (core_rst == 1'b0);
    check(injection_reader_cuts == 1 && !cut_end && cut_words < 377,
          $sformatf("core reset reached the queue reader inside the first frame (%0d cuts, %0d of 377 words sent)",
                    injection_reader_cuts, cut_words));
    host.flush_receiver();
    repeat (2000) @(posedge core_clk);
    check(injected.size() == 30,
          $sformatf("the two frames after the cut one give 30 words (%0d)", injected.size()));
    check(injection_intact(0, 64, 8'h44), "second injected frame reaches the fabric intact");
    check(injection_intact(18, 40, 8'h99), "third injected frame reaches the fabric intact");
    check(inject_requests == requests_before + 3,
          $sformatf("one fabric request for each frame (%0d)", inject_requests - requests_before));
    check(dut.injection_queue.frames_read == dut.injection_queue.frames_available &&
          dut.injection_queue.frame_start == dut.injection_queue.write_pointer && !dut.injection_queue.in_frame,
          $sformatf("injection queue reader stops at the write pointer with every frame taken (written %0d, read %0d, reader at %0d, writer at %0d)",
                    dut.injection_queue.frames_available, dut.injection_queue.frames_read,
                    dut.injection_queue.frame_start, dut.injection_queue.write_pointer));
    check(dut.queue_free_words == 12'd512,
          $sformatf("injection queue empty, %0d free words", dut.queue_free_words));
    host.register_read(16'h0006, data, status);
    check(status == 8'h00 && data[2:1] == 2'b00, $sformatf("STATUS shows neither queue full (%h)", data));
    injected.delete();
    host.send_inject(8'd1, 200, 8'h3C);
    repeat (1000) @(posedge core_clk);
    check(injected.size() == 52 && injection_intact(0, 200, 8'h3C),
          $sformatf("a later injected frame is delivered once and intact (%0d words)", injected.size()));

    check(host.errors == 0, $sformatf("host model saw no protocol error (%0d)", host.errors));
    check(gray_errors == 0, $sformatf("every queue Gray code moved by at most one bit per cycle (%0d)", gray_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog expired: left writes %0d, right writes %0d, left state %0d, running %0d, pending %0d, written %0d, phy_rst_n %b",
             left_writes.size(), right_writes.size(), dut.g_mdio[0].master.state,
             dut.g_mdio[0].master.replay_running, dut.g_mdio[0].master.replay_pending,
             dut.g_mdio[0].master.entries_written, phy_rst_n);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
