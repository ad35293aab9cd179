// Fabric testbench

`timescale 1ns / 1ps

// One lane as the fabric sees it: nine ready lists, two transfer slots and a word bus that
// trails the slots by three cycles, as the word path does.
module fabric_lane_model
  import cgnat_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst,
  output logic [8:0]       request,
  output logic [8:0][8:0]  words,
  output logic [8:0][3:0]  head,
  input  logic [8:0]       offer,
  input  logic [8:0]       offer_drop,
  input  logic [8:0][3:0]  offer_head,
  output logic [8:0]       accept,
  output logic [8:0]       accept_slot,
  output logic             word_valid,
  output logic             word_slot,
  output buf_word_t        word,

  // test controls: add a frame, or clear a list with zero words
  input  logic             add_valid,
  input  logic [3:0]       add_sink,
  input  logic [8:0]       add_words,
  input  logic [11:0]      add_id,
  input  logic [8:0]       decline_mask,
  input  int               gap_percent,
  input  int               path_depth,
  output logic [8:0][5:0]  waiting_count,
  output logic             idle,
  output int               declined
);

  localparam int DEPTH       = 32;
  localparam int SHORT_WORDS = 34;

  // lists, filled by the testbench
  int          list_id [9][DEPTH];
  int          list_words [9][DEPTH];
  logic [3:0]  list_desc [9][DEPTH];
  int          list_read [9];
  int          list_write [9];
  logic [3:0]  next_desc = '0;

  // slots
  logic        slot_busy [2];
  int          slot_id [2];
  int          slot_sink [2];
  int          slot_words [2];
  int          slot_sent [2];
  longint      slot_free_cycle [2];
  logic        last_slot = 1'b0;

  int          granted = 0;
  int          dropped = 0;
  int          frames_sent = 0;
  longint      cycle = 0;

  // bus delay line
  localparam int STAGES = 8;
  logic        stage_valid [STAGES];
  logic        stage_slot [STAGES];
  buf_word_t   stage_word [STAGES];

  initial begin
    for (int k = 0; k < 9; k++) begin
      list_read[k]  = 0;
      list_write[k] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      slot_busy[s]       = 1'b0;
      slot_free_cycle[s] = 0;
    end
    for (int i = 0; i < STAGES; i++)
      stage_valid[i] = 1'b0;
    request     = '0;
    words       = '0;
    head        = '0;
    accept      = '0;
    accept_slot = '0;
    declined    = 0;
  end

  function automatic int waiting(input int sink);
    return list_write[sink] - list_read[sink];
  endfunction

  function automatic logic slot_free(input int s);
    return !slot_busy[s] && cycle >= slot_free_cycle[s];
  endfunction

  function automatic logic can_take(input int frame_words);
    return slot_free(0) || (frame_words <= SHORT_WORDS && slot_free(1));
  endfunction

  // answer offers in the cycle they are made
  logic [8:0] accept_next, slot_next;

  always @(negedge clk) begin
    logic taken [2];
    taken[0] = 1'b0;
    taken[1] = 1'b0;
    accept_next = '0;
    slot_next   = '0;
    for (int k = 0; k < 9; k++) begin
      logic match;
      int   w;
      match = waiting(k) > 0 && offer_head[k] == list_desc[k][list_read[k] % DEPTH];
      w = match ? list_words[k][list_read[k] % DEPTH] : 0;
      if (offer_drop[k] && match)
        accept_next[k] = 1'b1;
      if (offer[k] && match && !decline_mask[k]) begin
        if (w <= SHORT_WORDS && slot_free(1) && !taken[1]) begin
          accept_next[k] = 1'b1;
          slot_next[k]   = 1'b1;
          taken[1]       = 1'b1;
        end else if (slot_free(0) && !taken[0]) begin
          accept_next[k] = 1'b1;
          taken[0]       = 1'b1;
        end
      end
    end
    accept      = accept_next;
    accept_slot = slot_next;
  end

  always @(posedge clk) begin
    logic     issue;
    int       s;
    buf_word_t next_word;

    cycle <= cycle + 1;
    if (rst) begin
      for (int i = 0; i < STAGES; i++)
        stage_valid[i] = 1'b0;
    end else begin
      // add a frame of a number of words (start, data and end), or clear a list
      if (add_valid && add_words == '0) begin
        list_read[add_sink] = list_write[add_sink];
      end else if (add_valid) begin
        list_id[add_sink][list_write[add_sink] % DEPTH]    = int'(add_id);
        list_words[add_sink][list_write[add_sink] % DEPTH] = int'(add_words);
        list_desc[add_sink][list_write[add_sink] % DEPTH]  = next_desc;
        next_desc = next_desc + 4'd1;
        list_write[add_sink]++;
      end

      // take accepted offers
      for (int k = 0; k < 9; k++) begin
        if (offer[k] && !accept[k] && decline_mask[k])
          declined <= declined + 1;
        if (accept[k] && offer_drop[k]) begin
          dropped++;
          list_read[k]++;
        end else if (accept[k] && offer[k]) begin
          s = accept_slot[k];
          slot_busy[s]  = 1'b1;
          slot_id[s]    = list_id[k][list_read[k] % DEPTH];
          slot_sink[s]  = k;
          slot_words[s] = list_words[k][list_read[k] % DEPTH];
          slot_sent[s]  = 0;
          granted++;
          list_read[k]++;
        end
      end

      // issue one word, the slots alternating
      issue = 1'b0;
      next_word = '0;
      s = last_slot ? 0 : 1;
      if (!slot_busy[s])
        s = 1 - s;
      if (slot_busy[s] && $urandom_range(0, 99) >= gap_percent) begin
        issue = 1'b1;
        last_slot = 1'(s);
        if (slot_sent[s] == 0)
          next_word = {FLAGS_START, 20'd0, 12'((slot_words[s] - 2) * 4)};
        else if (slot_sent[s] == slot_words[s] - 1)
          next_word = {FLAGS_END, 32'h80000000};
        else
          next_word = {FLAGS_DATA, 4'(LANE), 4'(slot_sink[s]), 12'(slot_id[s]), 12'(slot_sent[s] - 1)};
        slot_sent[s]++;
        if (slot_sent[s] == slot_words[s]) begin
          slot_busy[s] = 1'b0;
          slot_free_cycle[s] = cycle + 2;
          frames_sent++;
        end
      end
      for (int i = STAGES - 1; i > 0; i--) begin
        stage_valid[i] = stage_valid[i - 1];
        stage_slot[i]  = stage_slot[i - 1];
        stage_word[i]  = stage_word[i - 1];
      end
      stage_valid[0] = issue;
      stage_slot[0]  = 1'(s);
      stage_word[0]  = next_word;
    end

    // present the heads that may request
    for (int k = 0; k < 9; k++) begin
      logic present;
      present = waiting(k) > 0;
      request[k] <= present && can_take(present ? list_words[k][list_read[k] % DEPTH] : 0);
      words[k]   <= present ? 9'(list_words[k][list_read[k] % DEPTH]) : '0;
      head[k]    <= present ? list_desc[k][list_read[k] % DEPTH] : '0;
    end
    word_valid <= stage_valid[path_depth - 1];
    word_slot  <= stage_slot[path_depth - 1];
    word       <= stage_word[path_depth - 1];
    for (int k = 0; k < 9; k++)
      waiting_count[k] <= 6'(waiting(k));
    idle <= !slot_busy[0] && !slot_busy[1];
    for (int i = 0; i < STAGES; i++)
      if (stage_valid[i])
        idle <= 1'b0;
  end

endmodule

module fabric_tb;

  import cgnat_pkg::*;
  import lane_pkg::*;

  localparam int LANES = 8;
  localparam int SINKS = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [LANES-1:0][SINKS-1:0]      lane_request, lane_offer, lane_offer_drop, lane_accept, lane_accept_slot;
  logic [LANES-1:0][SINKS-1:0][8:0] lane_words;
  logic [LANES-1:0][SINKS-1:0][3:0] lane_head, lane_offer_head;
  logic [LANES-1:0]                 lane_valid, lane_slot;
  buf_word_t [LANES-1:0]            lane_word;
  logic                             inject_request = 1'b0;
  logic [3:0]                       inject_sink = '0;
  logic [11:0]                      inject_words = '0;
  logic                             inject_grant, inject_drop;
  logic                             inject_valid = 1'b0;
  buf_word_t                        inject_word = '0;
  logic [SINKS-1:0][11:0]           sink_free_words;
  logic [SINKS-1:0]                 sink_ready;
  logic [SINKS-1:0]                 sink_write_valid;
  buf_word_t [SINKS-1:0]            sink_write_word;

  fabric dut (
    .core_clk (clk), .core_rst (rst),
    .lane_request (lane_request), .lane_words (lane_words), .lane_head (lane_head),
    .lane_offer (lane_offer), .lane_offer_drop (lane_offer_drop), .lane_offer_head (lane_offer_head),
    .lane_accept (lane_accept), .lane_accept_slot (lane_accept_slot),
    .lane_valid (lane_valid), .lane_slot (lane_slot), .lane_word (lane_word),
    .inject_request (inject_request), .inject_sink (inject_sink), .inject_words (inject_words),
    .inject_grant (inject_grant), .inject_drop (inject_drop),
    .inject_valid (inject_valid), .inject_word (inject_word),
    .sink_free_words (sink_free_words), .sink_ready (sink_ready),
    .sink_write_valid (sink_write_valid), .sink_write_word (sink_write_word)
  );

  // lane model controls
  logic [LANES-1:0]          add_valid = '0;
  logic [3:0]                add_sink [LANES];
  logic [8:0]                add_words [LANES];
  logic [11:0]               add_id [LANES];
  logic [8:0]                decline_mask [LANES];
  int                        gap_percent [LANES];
  int                        path_depth [LANES];
  logic [LANES-1:0][8:0][5:0] waiting_count;
  logic [LANES-1:0]          lane_idle;
  int                        declined [LANES];

  initial
    for (int l = 0; l < LANES; l++) begin
      decline_mask[l] = '0;
      gap_percent[l]  = 0;
      path_depth[l]   = 3;
    end

  for (genvar l = 0; l < LANES; l++) begin : lanes
    fabric_lane_model #(.LANE(l)) model (
      .clk (clk), .rst (rst),
      .request (lane_request[l]), .words (lane_words[l]), .head (lane_head[l]),
      .offer (lane_offer[l]), .offer_drop (lane_offer_drop[l]), .offer_head (lane_offer_head[l]),
      .accept (lane_accept[l]), .accept_slot (lane_accept_slot[l]),
      .word_valid (lane_valid[l]), .word_slot (lane_slot[l]), .word (lane_word[l]),
      .add_valid (add_valid[l]), .add_sink (add_sink[l]), .add_words (add_words[l]), .add_id (add_id[l]),
      .decline_mask (decline_mask[l]), .gap_percent (gap_percent[l]), .path_depth (path_depth[l]),
      .waiting_count (waiting_count[l]), .idle (lane_idle[l]), .declined (declined[l])
    );
  end

  wire [LANES*9*6-1:0] waiting_flat = waiting_count;

  // sink room and readiness
  int   room [SINKS];
  logic ready [SINKS];

  initial
    for (int k = 0; k < SINKS; k++) begin
      room[k]  = 2047;
      ready[k] = 1'b1;
    end

  always @(negedge clk)
    for (int k = 0; k < SINKS; k++) begin
      sink_free_words[k] = 12'(room[k]);
      sink_ready[k]      = ready[k];
    end

  // flat copies, which the checks index by variables
  localparam int FLAT = LANES * SINKS;
  wire [FLAT-1:0]     request_flat = lane_request;
  wire [FLAT-1:0]     offer_flat   = lane_offer;
  wire [FLAT-1:0]     drop_flat    = lane_offer_drop;
  wire [FLAT-1:0]     accept_flat  = lane_accept;
  wire [FLAT*4-1:0]   head_flat    = lane_head;
  wire [FLAT*4-1:0]   echo_flat    = lane_offer_head;
  wire [FLAT*9-1:0]   words_flat   = lane_words;
  wire [LANES-1:0]    valid_flat   = lane_valid;
  wire [LANES*36-1:0] word_flat    = lane_word;

  function automatic logic reachable(input int l, input int k);
    return k < 4 || k == HOST_SINK || l < 4;
  endfunction

  // offer checks
  localparam int HISTORY = 4;
  logic [FLAT-1:0]   request_history [HISTORY];
  logic [FLAT*4-1:0] head_history [HISTORY];
  logic [FLAT*9-1:0] words_history [HISTORY];
  int                room_history [HISTORY][SINKS];
  logic              ready_history [HISTORY][SINKS];
  int                inject_words_history [HISTORY];
  int                last_lane [SINKS];
  int                errors = 0;
  int                offers [LANES][SINKS];
  int                drops [LANES][SINKS];
  int                inject_offers [SINKS];
  int                inject_refusals [SINKS];

  initial
    for (int k = 0; k < SINKS; k++) begin
      last_lane[k]       = LANES - 1;
      inject_offers[k]   = 0;
      inject_refusals[k] = 0;
      for (int l = 0; l < LANES; l++) begin
        offers[l][k] = 0;
        drops[l][k]  = 0;
      end
    end

  // report a failed check from the monitors
  `define FAIL(MESSAGE) begin $display("  ERROR cycle %0d: %s", cycle, MESSAGE); errors++; end

  // An offer in cycle c comes from the pick in cycle c - 2 and the room check in cycle c - 1.
  always @(posedge clk) begin
    int pick, decide;
    pick   = int'((cycle + HISTORY - 2) % HISTORY);
    decide = int'((cycle + HISTORY - 1) % HISTORY);
    if (!rst && cycle > 4) begin
      for (int k = 0; k < SINKS; k++) begin
        int offered, count;
        offered = -1;
        count = 0;
        for (int l = 0; l < LANES; l++)
          if (offer_flat[l * SINKS + k] || drop_flat[l * SINKS + k]) begin
            offered = l;
            count++;
          end
        if (inject_grant && int'(inject_sink) == k || inject_drop && int'(inject_sink) == k)
          count++;
        if (count > 1)
          `FAIL($sformatf("sink %0d offers to %0d sources at once", k, count));

        // lane offers: reachable, round robin, room and echo
        if (offered >= 0) begin
          int   expected, w;
          logic fits, found;
          logic [3:0] echo;
          if (!reachable(offered, k))
            `FAIL($sformatf("sink %0d offers to lane %0d, which cannot reach it", k, offered));
          expected = -1;
          for (int i = 1; i <= LANES && expected < 0; i++) begin
            int l;
            l = (last_lane[k] + i) % LANES;
            if (request_history[pick][l * SINKS + k] && reachable(l, k))
              expected = l;
          end
          if (expected != offered)
            `FAIL($sformatf("sink %0d offers to lane %0d, round robin after lane %0d gives lane %0d", k, offered,
                           last_lane[k], expected));
          last_lane[k] = offered;
          echo  = echo_flat[(offered * SINKS + k) * 4 +: 4];
          found = 1'b0;
          w     = 0;
          for (int h = 0; h < 2 && !found; h++) begin
            int at;
            at = h == 0 ? decide : pick;
            if (head_history[at][(offered * SINKS + k) * 4 +: 4] == echo &&
                request_history[at][offered * SINKS + k]) begin
              found = 1'b1;
              w = int'(words_history[at][(offered * SINKS + k) * 9 +: 9]);
            end
          end
          if (!found)
            `FAIL($sformatf("sink %0d echoes descriptor %0d, not a head that lane %0d presented", k, echo, offered));
          fits = ready_history[decide][k] && room_history[decide][k] >= w;
          if (offer_flat[offered * SINKS + k] && !fits)
            `FAIL($sformatf("sink %0d grants %0d words to lane %0d with room %0d, ready %0d", k, w, offered,
                           room_history[decide][k], ready_history[decide][k]));
          if (drop_flat[offered * SINKS + k] && fits)
            `FAIL($sformatf("sink %0d refuses lane %0d with room for %0d words", k, offered, w));
          if (offer_flat[offered * SINKS + k])
            offers[offered][k]++;
          else
            drops[offered][k]++;
        end

        // injection only when no lane asked at the pick
        if ((inject_grant || inject_drop) && int'(inject_sink) == k) begin
          logic fits;
          for (int l = 0; l < LANES; l++)
            if (request_history[pick][l * SINKS + k] && reachable(l, k))
              `FAIL($sformatf("sink %0d serves injection while lane %0d asks", k, l));
          if (k == HOST_SINK)
            `FAIL("host sink serves injection");
          fits = ready_history[decide][k] && room_history[decide][k] >= inject_words_history[decide];
          if (inject_grant && !fits || inject_drop && fits)
            `FAIL($sformatf("sink %0d injection decision against its room", k));
          if (inject_grant)
            inject_offers[k]++;
          else
            inject_refusals[k]++;
        end
      end
    end
    request_history[cycle % HISTORY] = request_flat;
    head_history[cycle % HISTORY]    = head_flat;
    words_history[cycle % HISTORY]   = words_flat;
    inject_words_history[cycle % HISTORY] = int'(inject_words);
    for (int k = 0; k < SINKS; k++) begin
      room_history[cycle % HISTORY][k]   = int'(sink_free_words[k]);
      ready_history[cycle % HISTORY][k]  = sink_ready[k];
    end
  end

  // Reassemble each sink's frames and check that every word belongs to the frame it started.
  localparam int MAX_FRAMES = 4096;
  logic        in_frame [SINKS];
  int          frame_lane [SINKS];
  int          frame_id [SINKS];
  int          frame_data [SINKS];
  int          frame_length [SINKS];
  int          delivered [SINKS];
  int          delivered_id [SINKS][MAX_FRAMES];

  initial
    for (int k = 0; k < SINKS; k++) begin
      in_frame[k]  = 1'b0;
      delivered[k] = 0;
    end

  always @(posedge clk)
    for (int k = 0; k < SINKS; k++)
      if (!rst && sink_write_valid[k]) begin
        buf_word_t w;
        w = sink_write_word[k];
        if (w.flags == FLAGS_START) begin
          if (in_frame[k])
            `FAIL($sformatf("sink %0d: start word inside a frame", k));
          in_frame[k]     = 1'b1;
          frame_length[k] = int'(w.data[11:0]) / 4;
          frame_data[k]   = 0;
          frame_lane[k]   = -1;
        end else if (!in_frame[k]) begin
          `FAIL($sformatf("sink %0d: word outside a frame", k));
        end else if (w.flags == FLAGS_DATA) begin
          if (frame_data[k] == 0) begin
            frame_lane[k] = int'(w.data[31:28]);
            frame_id[k]   = int'(w.data[23:12]);
          end
          if (int'(w.data[31:28]) != frame_lane[k] || int'(w.data[23:12]) != frame_id[k] ||
              int'(w.data[11:0]) != frame_data[k])
            `FAIL($sformatf("sink %0d: data word %h in frame %0d of lane %0d", k, w.data, frame_id[k], frame_lane[k]));
          if (int'(w.data[27:24]) != k)
            `FAIL($sformatf("sink %0d: word of a frame for sink %0d", k, w.data[27:24]));
          frame_data[k]++;
        end else if (w.flags == FLAGS_END) begin
          if (frame_data[k] != frame_length[k])
            `FAIL($sformatf("sink %0d: %0d data words for %0d announced", k, frame_data[k], frame_length[k]));
          if (delivered[k] < MAX_FRAMES)
            delivered_id[k][delivered[k]] = frame_lane[k] * 1000 + frame_id[k];
          delivered[k]++;
          in_frame[k] = 1'b0;
        end else begin
          `FAIL($sformatf("sink %0d: flags %b", k, w.flags));
        end
      end

  // host injection
  int inject_sent = 0;
  int inject_refused = 0;

  task automatic inject(input int sink, input int data_words);
    @(negedge clk);
    inject_request = 1'b1;
    inject_sink    = 4'(sink);
    inject_words   = 12'(data_words + 2);
    while (!inject_grant && !inject_drop)
      @(negedge clk);
    if (inject_drop) begin
      inject_refused++;
      inject_request = 1'b0;
      return;
    end
    @(negedge clk);
    inject_request = 1'b0;
    inject_valid   = 1'b1;
    inject_word    = {FLAGS_START, 20'd0, 12'(data_words * 4)};
    for (int w = 0; w < data_words; w++) begin
      @(negedge clk);
      inject_word = {FLAGS_DATA, 4'd15, 4'(sink), 12'(inject_sent), 12'(w)};
    end
    @(negedge clk);
    inject_word = {FLAGS_END, 32'h80000000};
    @(negedge clk);
    inject_valid = 1'b0;
    inject_sent++;
  endtask

  // test bookkeeping
  int passed_tests = 0;
  int failed_tests = 0;
  int test_errors;
  int errors_before;
  int frame_count = 0;

  task automatic start_test(input string name);
    $display("test %s: running", name);
    test_errors = 0;
    errors_before = errors;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("  ERROR: %s", message);
      test_errors++;
    end
  endtask

  task automatic verdict(input string name);
    test_errors += errors - errors_before;
    if (test_errors == 0) begin
      passed_tests++;
      $display("test %s: pass", name);
    end else begin
      failed_tests++;
      $display("test %s: FAIL (%0d errors)", name, test_errors);
    end
  endtask

  // hand a lane model one command in one cycle
  task automatic command(input int l, input int k, input int frame_words);
    @(negedge clk);
    add_valid[l] = 1'b1;
    add_sink[l]  = 4'(k);
    add_words[l] = 9'(frame_words);
    add_id[l]    = 12'(frame_count);
    @(negedge clk);
    add_valid[l] = 1'b0;
  endtask

  // add a frame to a lane's list for a sink
  task automatic add_frame(input int l, input int k, input int frame_words);
    frame_count++;
    command(l, k, frame_words);
  endtask

  // drop what a lane still holds for a sink
  task automatic clear_list(input int l, input int k);
    command(l, k, 0);
  endtask

  function automatic int waiting(input int l, input int k);
    return int'(waiting_flat[(l * 9 + k) * 6 +: 6]);
  endfunction

  function automatic logic all_sent();
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < SINKS; k++)
        if (waiting(l, k) != 0)
          return 1'b0;
    return lane_valid == '0 && lane_idle == '1;
  endfunction

  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit && quiet < 20; c++) begin
      @(posedge clk);
      quiet = all_sent() && sink_write_valid == '0 ? quiet + 1 : 0;
    end
    check(quiet >= 20, "lanes did not drain");
  endtask

  function automatic int total_delivered(input int k);
    return delivered[k];
  endfunction

  int delivered_before [SINKS];

  task automatic snapshot();
    for (int k = 0; k < SINKS; k++)
      delivered_before[k] = delivered[k];
  endtask

  function automatic int new_frames(input int k);
    return delivered[k] - delivered_before[k];
  endfunction

  int   blocked_offers;
  int   injected_before;
  int   declined_before;

  initial begin
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // Every lane sends to every sink. Lanes 4 to 7 reach provider sinks 4 to 7 never, and the
    // host sink takes no injection.
    start_test("sources_per_sink");
    snapshot();
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < SINKS; k++)
        add_frame(l, k, 20);
    @(negedge clk);
    inject_request = 1'b1;
    inject_sink    = 4'(HOST_SINK);
    inject_words   = 12'd12;
    repeat (300) @(negedge clk);
    inject_request = 1'b0;
    inject(2, 10);
    repeat (3000) @(posedge clk);
    for (int k = 0; k < SINKS; k++) begin
      int expected;
      expected = k >= 4 && k < HOST_SINK ? 4 : 8;
      if (k == 2)
        expected++;
      check(new_frames(k) == expected, $sformatf("sink %0d: %0d frames, %0d expected", k, new_frames(k), expected));
    end
    blocked_offers = 0;
    for (int l = 4; l < LANES; l++)
      for (int k = 4; k < HOST_SINK; k++) begin
        blocked_offers += offers[l][k] + drops[l][k];
        check(waiting(l, k) == 1, $sformatf("lane %0d lost its frame for sink %0d", l, k));
        clear_list(l, k);
      end
    check(blocked_offers == 0, "a provider lane was offered a provider sink");
    check(inject_offers[HOST_SINK] == 0 && inject_refusals[HOST_SINK] == 0, "the host sink answered injection");
    drain(2000);
    verdict("sources_per_sink");

    // Lanes keep sink 0 busy while the host injects into it.
    start_test("injection_after_lanes");
    snapshot();
    for (int n = 0; n < 3; n++)
      for (int l = 0; l < LANES; l++)
        add_frame(l, 0, 12);
    injected_before = inject_offers[0];
    inject(0, 8);
    drain(4000);
    check(new_frames(0) == 25, $sformatf("sink 0: %0d frames, 25 expected", new_frames(0)));
    check(inject_offers[0] == injected_before + 1, "injection not served once");
    verdict("injection_after_lanes");

    // Round robin per frame among eight lanes with several frames each.
    start_test("round_robin");
    snapshot();
    for (int n = 0; n < 4; n++)
      for (int l = 0; l < LANES; l++)
        add_frame(l, 1, 10 + l);
    drain(6000);
    check(new_frames(1) == 32, $sformatf("sink 1: %0d frames, 32 expected", new_frames(1)));
    for (int pass = 0; pass < 4; pass++) begin
      int seen;
      seen = 0;
      for (int i = 0; i < LANES; i++) begin
        int source;
        source = delivered_id[1][delivered_before[1] + pass * LANES + i] / 1000;
        if (source >= 0 && source < LANES)
          seen = seen | (1 << source);
      end
      check(seen == 255, $sformatf("pass %0d at sink 1 did not serve every lane once", pass));
    end
    verdict("round_robin");

    // A sink without room for the whole frame, or not ready, refuses it.
    start_test("room_and_ready");
    snapshot();
    room[2] = 20;
    add_frame(0, 2, 30);
    add_frame(0, 2, 18);
    repeat (200) @(posedge clk);
    ready[3] = 1'b0;
    add_frame(1, 3, 10);
    repeat (200) @(posedge clk);
    ready[3] = 1'b1;
    room[2]  = 2047;
    drain(2000);
    check(drops[0][2] == 1 && new_frames(2) == 1, "sink 2 did not refuse the 30-word frame only");
    check(drops[1][3] == 1 && new_frames(3) == 0, "sink 3 did not refuse while not ready");
    verdict("room_and_ready");

    // A declined offer moves the pointer past the lane, and the frame is offered again later.
    start_test("declined_offer");
    snapshot();
    declined_before = declined[2];
    decline_mask[2] = 9'b000010000;
    for (int l = 0; l < 4; l++)
      add_frame(l, 4, 16);
    for (int c = 0; c < 2000 && declined[2] == declined_before; c++)
      @(negedge clk);
    decline_mask[2] = '0;
    drain(2000);
    check(declined[2] == declined_before + 1, "lane 2 declined no offer, or more than one");
    check(new_frames(4) == 4, $sformatf("sink 4: %0d frames, 4 expected", new_frames(4)));
    verdict("declined_offer");

    // Both slots of a lane run at once for two sinks, with gaps on every bus, and slots are
    // granted again while their last end word is still on its way.
    start_test("slots_and_buses");
    snapshot();
    for (int l = 0; l < LANES; l++) begin
      gap_percent[l] = 30;
      for (int n = 0; n < 3; n++) begin
        add_frame(l, l % 4, 200);
        add_frame(l, l < 4 ? 4 + l : HOST_SINK, 20);
      end
    end
    drain(40000);
    for (int k = 0; k < SINKS; k++)
      check(new_frames(k) == (k < 4 ? 6 : k == HOST_SINK ? 12 : 3),
            $sformatf("sink %0d: %0d frames", k, new_frames(k)));
    verdict("slots_and_buses");

    // A lane whose word path is seven cycles deep has a slot granted again while the end word
    // of its last frame is still on its way, and each sink must take only its own frame.
    start_test("regrant_before_end_word");
    snapshot();
    path_depth[0] = 7;
    for (int n = 0; n < 8; n++)
      add_frame(0, n % 2, 40);
    drain(4000);
    path_depth[0] = 3;
    check(new_frames(0) == 4 && new_frames(1) == 4, "frames lost at a regrant");
    verdict("regrant_before_end_word");

    // Random frames, rooms, readiness and declines. Every frame leaves once or is refused once.
    start_test("random_traffic");
    snapshot();
    begin
      int refused_before, sent;
      refused_before = 0;
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < SINKS; k++)
          refused_before += drops[l][k];
      sent = 0;
      for (int n = 0; n < 600; n++) begin
        int l, k;
        l = $urandom_range(0, LANES - 1);
        k = $urandom_range(0, SINKS - 1);
        if (!reachable(l, k))
          k = $urandom_range(0, 3);
        if (waiting(l, k) < 6) begin
          add_frame(l, k, $urandom_range(0, 3) == 0 ? $urandom_range(35, 384) : $urandom_range(17, 34));
          sent++;
        end
        if ($urandom_range(0, 9) == 0) begin
          int r;
          r = $urandom_range(0, SINKS - 1);
          room[r]  = $urandom_range(0, 3) == 0 ? $urandom_range(0, 100) : 2047;
          ready[r] = $urandom_range(0, 7) != 0;
        end
        repeat ($urandom_range(0, 20)) @(posedge clk);
      end
      for (int k = 0; k < SINKS; k++) begin
        room[k]  = 2047;
        ready[k] = 1'b1;
      end
      drain(60000);
      begin
        int refused, arrived;
        refused = 0;
        arrived = 0;
        for (int l = 0; l < LANES; l++)
          for (int k = 0; k < SINKS; k++)
            refused += drops[l][k];
        for (int k = 0; k < SINKS; k++)
          arrived += new_frames(k);
        check(arrived + refused - refused_before == sent,
              $sformatf("%0d frames sent, %0d arrived and %0d refused", sent, arrived, refused - refused_before));
        $display("  %0d frames, %0d arrived, %0d refused", sent, arrived, refused - refused_before);
      end
    end
    verdict("random_traffic");

    $display("%0d passed, %0d failed", passed_tests, failed_tests);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time limit");
    $display("%0d passed, %0d failed", passed_tests, failed_tests + 1);
    $finish;
  end

  `undef FAIL

endmodule
