// Top-level scoreboard

package top_tb_pkg;

  import cgnat_pkg::*;
  import nat_ref_pkg::*;
  import table_model_pkg::*;
  import top_frames_pkg::*;

  // ---------------------------------------------------------------- frames on the PHY side

  class sent_frame;
    int      id;
    int      port;
    octets_t bytes;
    bit      bad_fcs;
    bit      rx_error;
    int      error_at;
    int      gap_after;
    bit      uncertain;
    bit      unmodelled;
    bit      started;
    bit      finished;
    bit      cut;
    realtime t_da;
    realtime t_end;

    function new(int port, const ref octets_t bytes);
      this.port      = port;
      this.bytes     = bytes;
      this.gap_after = 12;
      this.error_at  = -1;
    endfunction

    function bit status_good();
      return !bad_fcs && !rx_error && !cut && bytes.size() >= MIN_FRAME_BYTES
             && bytes.size() <= MAX_FRAME_BYTES;
    endfunction
  endclass

  class out_frame;
    int         egress;
    int         source;
    exception_t reason;
    octets_t    bytes;
    bit         optional;
    sent_frame  origin;
    realtime    t_da;
  endclass

  // PHY channels: frames to send on each port, and clock controls
  sent_frame phy_queue [NUM_PORTS][$];
  real       phy_ppm        [NUM_PORTS];
  real       phy_drift      [NUM_PORTS];
  bit        phy_stopped    [NUM_PORTS];
  real       phy_mhz        [NUM_PORTS];
  int        phy_sent_count [NUM_PORTS];
  int        next_frame_id = 1;

  // Start of the next receive clock period that a test asks for, zero when none
  realtime   phy_align_at   [NUM_PORTS];

  // PHY state shown to the tests
  bit  phy_busy     [NUM_PORTS];
  real phy_ppm_low  [NUM_PORTS];
  real phy_ppm_high [NUM_PORTS];

  // MDIO writes seen on each side, {phy, register, value}
  logic [25:0] mdio_writes [2][$];

  // FIFO host channel: bytes for the engine and the messages it sent
  logic [7:0]  host_to_device [$];
  logic [7:0]  host_next_tag = 8'h10;
  logic [7:0]  host_response_tag [$];
  logic [7:0]  host_response_status [$];
  logic [15:0] host_response_address [$];
  logic [31:0] host_response_data [$];
  logic [31:0] host_event_values [$];
  logic [7:0]  host_exception_port [$];
  logic [7:0]  host_exception_reason [$];
  int          host_exception_length [$];
  logic [7:0]  host_exception_bytes [$];
  int          host_errors;
  int          host_flushes;
  bit          test_reset_button;
  int          host_frames;
  logic [31:0] events_seen;

  // Gray pointer values checked on their source clocks
  int gray_samples;
  int gray_changes;
  int gray_violations;

  // ---------------------------------------------------------------- register offsets

  localparam int PORT_BLOCK       = 16'h1000;
  localparam int GLOBAL_COUNTERS  = 16'h0100;

  function automatic int port_counter_offset(int counter);
    if (counter <= CNT_INSERT_FAILED) return 16'h40 + counter;
    case (port_counter_t'(counter))
      CNT_TX_FRAMES:   return 16'h70;
      CNT_TX_BAD:      return 16'h71;
      CNT_TX_UNDERRUN: return 16'h72;
      CNT_TX_INJECTED: return 16'h73;
      CNT_ISOLATIONS:  return 16'h78;
      CNT_REJOINS:     return 16'h79;
      default:         return 16'h7A;
    endcase
  endfunction

  // ---------------------------------------------------------------- scoreboard

  class top_scoreboard;
    nat_ref model;
    int     errors;
    int     reported;
    bit     quiet_errors;

    // frames sent, waiting for the model in arrival order per port
    sent_frame waiting [NUM_PORTS][$];
    sent_frame aside [$];

    // outputs by flow key
    out_frame expected [string][$];
    out_frame observed [string][$];
    int       expected_count;
    int       observed_count;
    int       matched_count;
    int       optional_skipped;
    int       optional_observed;
    realtime  optional_until;
    int       spoiled [NUM_PORTS + 1];
    int       wrong_fcs [NUM_PORTS + 1];

    // latency of matched frames, egress pins minus ingress pins
    realtime latency [$];
    int      latency_egress [$];
    int      latency_length [$];

    // length and destination address time of the matched frame that left for each sent frame id,
    // and the length of the last spoiled one
    int      left_length [int];
    realtime left_at [int];
    int      spoiled_length [NUM_PORTS + 1];

    // inserts seen at the engine and the model result for each
    insert_resp_t model_insert [NUM_PORTS][DESCRIPTORS];
    bit           model_insert_valid [NUM_PORTS][DESCRIPTORS];
    int           inserts_seen;
    int           inserts_checked;
    int           existing_races;
    bit           follow_engine_inserts;

    // when each binding was made, and how many later frames began early enough to miss it
    realtime      made_at [int_key_t];
    int           race_candidates [int_key_t];
    realtime      race_window_ns;

    // records with planted bit errors, left out of the table comparison
    bit flipped [int];

    // counters that the testbench predicts itself or leaves unchecked
    bit [31:0] port_extra   [NUM_PORTS][CNT_PORT_COUNTERS];
    bit [31:0] global_extra [GLB_GLOBAL_COUNTERS];
    bit        port_unchecked   [NUM_PORTS][CNT_PORT_COUNTERS];
    bit [31:0] port_slack       [NUM_PORTS][CNT_PORT_COUNTERS];
    bit        debug_frames;
    bit        global_unchecked [GLB_GLOBAL_COUNTERS];

    function new();
      model = new();
      follow_engine_inserts = 1;
      debug_frames = $test$plusargs("DEBUG_FRAMES");
      race_window_ns = 1000.0;
      clear_counters();
    endfunction

    function void error(string text);
      errors++;
      if (reported < 40 || !quiet_errors)
        $display("%t scoreboard: ERROR %s", $realtime, text);
      reported++;
    endfunction

    function void clear_counters();
      model.clear_counters();
      foreach (port_extra[p, c]) begin
        port_extra[p][c] = '0;
        port_slack[p][c] = '0;
        port_unchecked[p][c] = 0;
      end
      foreach (global_extra[c]) begin
        global_extra[c] = '0;
        global_unchecked[c] = 0;
      end
      foreach (spoiled[e]) begin
        spoiled[e] = 0;
        wrong_fcs[e] = 0;
      end
      // bridge and table housekeeping counters follow the engine, not frames
      global_unchecked[GLB_EPOCHS] = 1;
    endfunction

    // Model state after a core reset: defaults, empty table, no pending work
    function void core_reset();
      foreach (waiting[p]) waiting[p].delete();
      aside.delete();
      foreach (model_insert_valid[l, d]) model_insert_valid[l][d] = 0;
      made_at.delete();
      race_candidates.delete();
      model.reset();
    endfunction

    // ------------------------------------------------------------ model input

    // Return 1 and the key when a frame on a subscriber port would reach the outbound lookup
    function bit outbound_key(sent_frame f, output int_key_t key);
      octets_t   frame = f.bytes;
      int        port = f.port;
      bit [47:0] dst_mac;
      bit [15:0] total;
      bit [31:0] src;
      bit [31:0] dst;
      bit [7:0]  protocol;
      key = '0;
      if (port >= NUM_SUB_PORTS || !f.status_good()) return 0;
      for (int i = 0; i < 6; i++) dst_mac = {dst_mac[39:0], frame[i]};
      if (dst_mac != model.port_mac[port]) return 0;
      if (get16(frame, 12) != 16'h0800 || frame[14] != 8'h45) return 0;
      total = get16(frame, 16);
      if (!model.ip_checksum_ok(frame) || total < 20 || 14 + int'(total) > frame.size()) return 0;
      if (frame[20][5] || {frame[20][4:0], frame[21]} != 0) return 0;
      src = get32(frame, 26);
      dst = get32(frame, 30);
      if (dst == 32'hFFFF_FFFF || dst[31:28] == 4'hE || frame[22] <= 1) return 0;
      if ((src & model.sub_mask[port]) != (model.sub_prefix[port] & model.sub_mask[port])) return 0;
      if (dst == model.port_gateway[port]) return 0;
      for (int a = 0; a < NUM_EXT_ADDR; a++) if (dst == model.ext_addr[a]) return 0;
      protocol = frame[23];
      key.addr = src;
      case (int'(protocol))
        6: begin
          if (total < 38) return 0;
          key.proto = PROTO_TCP;
          key.port  = get16(frame, 34);
        end
        17: begin
          if (total < 28) return 0;
          key.proto = PROTO_UDP;
          key.port  = get16(frame, 34);
        end
        1: begin
          if (total < 28 || frame[34] != 8'd8) return 0;
          key.proto = PROTO_ICMP;
          key.port  = get16(frame, 38);
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // A frame that would insert waits until the engine starts that insert
    function bit must_wait(sent_frame f);
      int_key_t     key;
      lookup_resp_t lookup;
      if (!follow_engine_inserts || !outbound_key(f, key)) return 0;
      lookup = model.tbl.lookup_int(key);
      return lookup.result == RESULT_MISS;
    endfunction

    // Called by a PHY model once a frame has left its pins
    function void frame_sent(sent_frame f);
      if (f.unmodelled) return;
      waiting[f.port].push_back(f);
      advance(f.port);
    endfunction

    function void advance(int port);
      while (waiting[port].size() != 0) begin
        sent_frame f = waiting[port][0];
        if (must_wait(f)) begin
          if (!f.uncertain) break;
          aside.push_back(f);
          void'(waiting[port].pop_front());
        end else begin
          void'(waiting[port].pop_front());
          process(f);
        end
      end
    endfunction

    // Run one frame through the model and queue what it predicts
    function void process(sent_frame f);
      nat_out   item;
      bit       aborted = f.rx_error || f.cut;
      int_key_t key;
      bit       inserting = 0;
      bit [31:0] counts_before [CNT_PORT_COUNTERS];
      if (outbound_key(f, key)) inserting = model.tbl.lookup_int(key).result != RESULT_HIT;
      foreach (counts_before[c]) counts_before[c] = model.port_count[f.port][c];
      model.receive(f.port, f.bytes, !f.bad_fcs, aborted, 1'b0);

      // the engine may look up a frame before its status turns out bad, which the model never does
      if (!f.status_good()) begin
        port_slack[f.port][CNT_LOOKUP_HIT]  += 1;
        port_slack[f.port][CNT_LOOKUP_MISS] += 1;
      end
      if (debug_frames) begin
        string counted = "";
        foreach (counts_before[c])
          if (model.port_count[f.port][c] != counts_before[c]) counted = {counted, " ", port_counter_name(c)};
        $display("%t frame %0d port %0d, %0d bytes%s: %s", $realtime, f.id, f.port, f.bytes.size(),
                 counted, hex_text(f.bytes, 0, 42));
      end

      // a frame that began before the commit was visible may miss and insert again
      if (!inserting && outbound_key(f, key) && made_at.exists(key)
          && f.t_da <= made_at[key] + race_window_ns) begin
        if (!race_candidates.exists(key)) race_candidates[key] = 0;
        race_candidates[key] += 1;
      end
      item = model.pop_output();
      while (item != null) begin
        out_frame expect_item = new();
        expect_item.egress   = item.egress;
        expect_item.source   = item.source;
        expect_item.reason   = item.reason;
        expect_item.bytes    = item.frame;
        expect_item.optional = f.uncertain;
        expect_item.origin   = f;
        add_expected(expect_item);
        item = model.pop_output();
      end
    endfunction

    // Host injection passes straight to the model
    function void injected(int egress, octets_t frame, bit uncertain);
      nat_out item;
      model.inject(egress, frame);
      item = model.pop_output();
      while (item != null) begin
        out_frame expect_item = new();
        expect_item.egress   = item.egress;
        expect_item.source   = item.source;
        expect_item.reason   = item.reason;
        expect_item.bytes    = item.frame;
        expect_item.optional = uncertain;
        add_expected(expect_item);
        item = model.pop_output();
      end
    endfunction

    // ------------------------------------------------------------ engine inserts

    // The engine took an insert from lane 0..3: run the frame that asked for it
    function void insert_dispatched(int lane, int desc, int_key_t key);
      lookup_resp_t lookup = model.tbl.lookup_int(key);
      sent_frame    held = take_frame(lane, key);
      inserts_seen++;

      // a second miss of a new flow, answered with the binding already made; a miss on a binding
      // that was whole before the frame began is a lookup failure
      if (lookup.result == RESULT_HIT) begin
        insert_resp_t existing = '0;
        if (held != null) process(held);
        if (race_candidates.exists(key) && race_candidates[key] > 0)
          race_candidates[key] -= 1;
        else
          error($sformatf("lane %0d missed %s:%0d proto %0d, whose binding was whole before the frame began",
                          lane, ip_text(key.addr), key.port, key.proto));
        existing.valid  = 1'b1;
        existing.result = INSERT_EXISTING;
        existing.ptr    = lookup.ptr;
        existing.record = lookup.record;
        model_insert[lane][desc] = existing;
        model_insert_valid[lane][desc] = 1;
        existing_races++;
        model.port_count[lane][CNT_LOOKUP_HIT]      -= 1;
        model.port_count[lane][CNT_LOOKUP_MISS]     += 1;
        model.port_count[lane][CNT_INSERT_REQUESTS] += 1;
        model.port_count[lane][CNT_INSERT_EXISTING] += 1;
        model.global_count[GLB_INSERTS_EXISTING]    += 1;
        advance(lane);
        return;
      end

      if (held == null) begin
        error($sformatf("lane %0d inserts %s:%0d proto %0d, which no waiting frame asks for",
                        lane, ip_text(key.addr), key.port, key.proto));
        return;
      end
      run_insert(held, lane, desc);
      advance(lane);
    endfunction

    // Remove and return the oldest unprocessed frame of a lane with the key, waiting or set aside
    function sent_frame take_frame(int lane, int_key_t key);
      int_key_t  frame_key;
      sent_frame f;
      foreach (waiting[lane][i])
        if (outbound_key(waiting[lane][i], frame_key) && frame_key == key) begin
          f = waiting[lane][i];
          waiting[lane].delete(i);
          return f;
        end
      foreach (aside[i])
        if (aside[i].port == lane && outbound_key(aside[i], frame_key) && frame_key == key) begin
          f = aside[i];
          aside.delete(i);
          return f;
        end
      return null;
    endfunction

    function void run_insert(sent_frame f, int lane, int desc);
      int before_new  = model.global_count[GLB_INSERTS_NEW];
      int before_fail = model.port_count[lane][CNT_INSERT_FAILED];
      insert_resp_t made = '0;
      process(f);
      made.valid = 1'b1;
      if (model.global_count[GLB_INSERTS_NEW] != before_new) begin
        lookup_resp_t lookup;
        int_key_t     key;
        void'(outbound_key(f, key));
        lookup = model.tbl.lookup_int(key);
        made.result = INSERT_NEW;
        made.ptr    = lookup.ptr;
        made.record = lookup.record;
        made_at[key] = $realtime;
        model.global_count[GLB_MOVES_INTERNAL] += model.tbl.last_int_moves;
        model.global_count[GLB_MOVES_EXTERNAL] += model.tbl.last_ext_moves;
      end else if (model.port_count[lane][CNT_INSERT_FAILED] != before_fail) begin
        made.result = INSERT_FAILED;
      end else begin
        error($sformatf("model made no insert for frame %0d of port %0d", f.id, lane));
        return;
      end
      model_insert[lane][desc] = made;
      model_insert_valid[lane][desc] = 1;
    endfunction

    // Compare an insert response with what the model did for the same request
    function void insert_answered(insert_resp_t response);
      insert_resp_t made;
      int lane = int'(response.lane);
      int desc = int'(response.desc);
      if (!model_insert_valid[lane][desc]) begin
        error($sformatf("insert response for lane %0d descriptor %0d without a request", lane, desc));
        return;
      end
      made = model_insert[lane][desc];
      model_insert_valid[lane][desc] = 0;
      inserts_checked++;
      if (response.result != made.result) begin
        error($sformatf("insert lane %0d: result %s, model %s", lane, response.result.name(),
                        made.result.name()));
        return;
      end
      if (made.result == INSERT_FAILED) return;
      if (response.ptr != made.ptr || record_key_bits(response.record) != record_key_bits(made.record))
        error($sformatf("insert lane %0d: pointer %0d record %h, model pointer %0d record %h", lane,
                        response.ptr, response.record, made.ptr, made.record));
    endfunction

    // Record bits without the idle count, which the scanner changes
    function record_t record_key_bits(record_t record);
      record.idle = '0;
      return record;
    endfunction

    // ------------------------------------------------------------ outputs

    function void add_expected(out_frame item);
      string flow = flow_of(item.egress, item.source, item.bytes);
      expected[flow].push_back(item);
      expected_count++;
      match(flow);
    endfunction

    // Called by a PHY model or the host monitor for every frame that left the engine
    function void frame_observed(int egress, int source, exception_t reason, octets_t bytes,
                                 int fcs, realtime t_da);
      out_frame item;
      string flow;
      if (fcs == 1) begin
        spoiled[egress]++;
        spoiled_length[egress] = bytes.size();
        return;
      end
      if (fcs == 2) begin
        wrong_fcs[egress]++;
        error($sformatf("port %0d sent a frame with a wrong FCS (%0d bytes)", egress, bytes.size()));
        return;
      end
      item = new();
      item.egress = egress;
      item.source = source;
      item.reason = reason;
      item.bytes  = bytes;
      item.t_da   = t_da;
      item.optional = $realtime < optional_until;
      flow = flow_of(egress, source, bytes);
      observed[flow].push_back(item);
      observed_count++;
      match(flow);
    endfunction

    // Pair observed and expected frames of one flow in order
    function void match(string flow);
      while (expected.exists(flow) && observed.exists(flow) && expected[flow].size() != 0
             && observed[flow].size() != 0) begin
        out_frame want = expected[flow][0];
        out_frame got  = observed[flow][0];
        if (same_frame(want, got)) begin
          void'(expected[flow].pop_front());
          void'(observed[flow].pop_front());
          matched_count++;
          if (want.origin != null) begin
            latency.push_back(got.t_da - want.origin.t_da);
            latency_egress.push_back(got.egress);
            latency_length.push_back(want.origin.bytes.size());
            left_length[want.origin.id] = got.bytes.size();
            left_at[want.origin.id] = got.t_da;
          end
        end else if (want.optional) begin
          void'(expected[flow].pop_front());
          optional_skipped++;
        end else if (got.optional) begin
          void'(observed[flow].pop_front());
          optional_observed++;
        end else if (later_match(flow, got) != 0) begin

          // Report the frames ahead of the one that left as lost, so that the later frames of
          // the flow are still paired and timed.
          repeat (later_match(flow, got)) begin
            want = expected[flow].pop_front();
            if (want.optional) optional_skipped++;
            else error($sformatf("flow %s: frame %0d never left, a later frame of the flow did", flow,
                                 want.origin == null ? 0 : want.origin.id));
          end
        end else begin
          error($sformatf("flow %s: frame differs from the model or is out of order", flow));
          show_difference(want, got);
          void'(expected[flow].pop_front());
          void'(observed[flow].pop_front());
        end
      end
    endfunction

    // Position of the first later expected frame of a flow that an observed frame matches, or 0
    function int later_match(string flow, out_frame got);
      for (int i = 1; i < expected[flow].size(); i++)
        if (same_frame(expected[flow][i], got)) return i;
      return 0;
    endfunction

    function bit same_frame(out_frame want, out_frame got);
      if (want.egress != got.egress || want.bytes.size() != got.bytes.size()) return 0;
      if (want.egress == HOST && (want.source != got.source || want.reason != got.reason)) return 0;
      foreach (want.bytes[i]) if (want.bytes[i] != got.bytes[i]) return 0;
      return 1;
    endfunction

    function void show_difference(out_frame want, out_frame got);
      int shown = 0;
      $display("    expected port %0d source %0d reason %0d, %0d bytes, frame %0d", want.egress,
               want.source, want.reason, want.bytes.size(), want.origin == null ? 0 : want.origin.id);
      $display("    observed port %0d source %0d reason %0d, %0d bytes", got.egress, got.source,
               got.reason, got.bytes.size());
      foreach (want.bytes[i])
        if (i < got.bytes.size() && want.bytes[i] != got.bytes[i] && shown < 8) begin
          $display("    byte %0d: expected %02x, observed %02x", i, want.bytes[i], got.bytes[i]);
          shown++;
        end
      $display("    expected %s", hex_text(want.bytes, 0, 64));
      $display("    observed %s", hex_text(got.bytes, 0, 64));
    endfunction

    // Count what is still unmatched; the caller decides when traffic has drained
    function int pending_expected();
      int count = 0;
      foreach (expected[flow]) begin
        out_frame list [$] = expected[flow];
        foreach (list[i]) if (!list[i].optional) count++;
      end
      return count;
    endfunction

    function int pending_observed();
      int count = 0;
      foreach (observed[flow]) begin
        out_frame list [$] = observed[flow];
        count += list.size();
      end
      return count;
    endfunction

    function int pending_inputs();
      int count = 0;
      foreach (waiting[p]) count += waiting[p].size();
      return count;
    endfunction

    // Report every leftover as an error and clear the lists
    function void drain_check(string phase);
      int shown = 0;
      foreach (waiting[p]) begin
        foreach (waiting[p][i])
          error($sformatf("%s: frame %0d of port %0d waited for an insert that never came", phase,
                          waiting[p][i].id, p));
        while (waiting[p].size() != 0) process(waiting[p].pop_front());
      end
      foreach (expected[flow]) begin
        out_frame list [$] = expected[flow];
        foreach (list[i])
          if (list[i].optional) optional_skipped++;
          else begin
            if (shown++ < 10)
              $display("    missing: %s, %0d bytes, from frame %0d", flow, list[i].bytes.size(),
                       list[i].origin == null ? 0 : list[i].origin.id);
            error($sformatf("%s: expected frame never left (%s)", phase, flow));
          end
      end
      foreach (observed[flow]) begin
        out_frame list [$] = observed[flow];
        foreach (list[i]) begin
          if (shown++ < 20)
            $display("    unexpected: %s, %0d bytes: %s", flow, list[i].bytes.size(),
                     hex_text(list[i].bytes, 0, 48));
          if (!list[i].optional)
            error($sformatf("%s: frame left that the model did not predict (%s)", phase, flow));
          else
            optional_observed++;
        end
      end
      expected.delete();
      observed.delete();
      aside.delete();
    endfunction

    // Expected counter value: the model's count plus what the testbench adds
    function bit [31:0] expected_port_counter(int port, int counter);
      return model.port_count[port][counter] + port_extra[port][counter];
    endfunction

    function bit [31:0] expected_global_counter(int counter);
      return model.global_count[counter] + global_extra[counter];
    endfunction

    function real latency_max(int egress);
      real worst = 0;
      foreach (latency[i]) if ((egress < 0 || latency_egress[i] == egress) && latency[i] > worst)
        worst = latency[i];
      return worst;
    endfunction

  endclass

  top_scoreboard board;

endpackage
