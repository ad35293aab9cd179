// Lane fault tests

    // ------------------------------------------------------------ back-to-back headers

    // Read how a port accounted for a burst of good frames behind a congested egress. A frame
    // may be forwarded, dropped at its egress or under pressure (DROP_EGRESS), or refused at the
    // MAC for want of a header slot, in which case it is never closed in the ingress buffer.
    task lane_burst_accounting(input int port, input int sent, output int forwarded);
      int frames;
      int good;
      int no_slot;
      int malformed;
      int egress_drops;
      int hits;
      int dropped;
      int exceptions = 0;
      fit_read(port, 16'h40, frames);
      fit_read(port, 16'h41, good);
      fit_read(port, 16'h46, no_slot);
      fit_read(port, 16'h48, malformed);
      fit_read(port, 16'h4D, egress_drops);
      fit_read(port, 16'h4F, forwarded);
      fit_read(port, 16'h51, hits);
      dropped = 0;
      for (int offset = 16'h47; offset <= 16'h4E; offset++) begin
        int value;
        fit_read(port, offset, value);
        dropped += value;
      end
      for (int e = 1; e <= EXC_UNCORRECTABLE; e++) begin
        int value;
        fit_read(port, 16'h60 + e, value);
        exceptions += value;
      end
      step($sformatf("port %0d: %0d sent, %0d closed, %0d good, %0d without a header slot, %0d forwarded, %0d DROP_EGRESS, %0d DROP_MALFORMED, %0d hits",
                     port, sent, frames, good, no_slot, forwarded, egress_drops, malformed, hits));
      check(malformed == 0, $sformatf("port %0d counted no frame in DROP_MALFORMED", port));
      check(frames + no_slot == sent, $sformatf("port %0d closed or refused every frame sent", port));
      check(good == frames, $sformatf("port %0d closed every frame good", port));
      check(hits == good, $sformatf("every good frame of port %0d hit its binding", port));
      check(dropped == egress_drops && exceptions == 0 && forwarded + egress_drops == good,
            $sformatf("every good frame of port %0d was forwarded or counted in DROP_EGRESS", port));

      // The model takes every frame into the buffer, so move the refused ones to their counter.
      // FORWARDED and DROP_EGRESS depend on timing and are checked above and on the pins.
      board.port_extra[port][CNT_RX_NO_HEADER_SLOT] += 32'(no_slot);
      board.port_extra[port][CNT_RX_FRAMES]         -= 32'(no_slot);
      board.port_extra[port][CNT_RX_GOOD]           -= 32'(no_slot);
      board.port_extra[port][CNT_LOOKUP_HIT]        -= 32'(no_slot);
      board.port_unchecked[port][CNT_FORWARDED]   = 1;
      board.port_unchecked[port][CNT_DROP_EGRESS] = 1;
    endtask

    // Check what left a congested egress against the frames its sources counted as forwarded
    task lane_egress_delivered(input int egress, input int forwarded_total);
      int count;
      int delivered = fit_delivered(egress, 0, 2000);
      fit_read(egress, 16'h70, count);
      step($sformatf("port %0d: %0d frames left and matched the model, TX_FRAMES %0d", egress,
                     delivered, count));
      check(delivered == forwarded_total,
            $sformatf("port %0d sent exactly the %0d frames its sources forwarded", egress, forwarded_total));
      check(count == delivered + board.spoiled[egress], $sformatf("TX_FRAMES of port %0d is %0d", egress, count));
      board.port_unchecked[egress][CNT_TX_FRAMES] = 1;
    endtask

    task test_back_to_back_headers();
      flow_t to_port2 [3];
      flow_t to_port4 [NUM_SUB_PORTS];
      int    short_frames = 80;
      int    long_frames = 12;
      int    subscriber_frames = 100;
      int    rounds;
      int    offset_step;
      int    sent [NUM_PORTS];
      int    forwarded [NUM_PORTS];
      int    total;
      int    malformed;
      power_on();
      configure(4);
      if (!$value$plusargs("ROUNDS=%d", rounds)) rounds = 10;
      if (!$value$plusargs("OFFSET_NS=%d", offset_step)) offset_step = 1450;
      for (int a = 0; a < 3; a++) fit_bind(2, a, a, 59000 + a, to_port2[a]);
      for (int p = 0; p < NUM_SUB_PORTS; p++) fit_bind(p, 0, 3, 59010 + p, to_port4[p]);

      // Frames behind the congested egress can be dropped, so the model treats them as optional
      // and the accounting below checks them. Each round starts port 6 later against the long
      // frames, so that its burst meets the congestion at a new phase. The step of 1,450 ns is no
      // multiple of the 672 ns frame time, so the rounds also move port 6's headers against the
      // lane's 32-cycle pressure tick.
      clear_counters();
      fit_clear_latency();
      foreach (sent[p]) sent[p] = 0;
      for (int r = 0; r < rounds; r++) begin
        step($sformatf("provider round %0d: ports 4 and 5 send %0d frames of 1,442 bytes to port 2, port 6 sends %0d minimum frames to it back to back %0d ns later",
                       r, long_frames, short_frames, r * offset_step));
        uncertain_window = 1;
        for (int i = 0; i < long_frames; i++)
          for (int p = 4; p < 6; p++) begin
            void'(send_inbound(to_port2[p - 4], 1442 - 42));
            sent[p]++;
          end
        #(r * offset_step);
        for (int i = 0; i < short_frames; i++) begin
          void'(send_inbound(to_port2[2], fit_payload(64)));
          sent[6]++;
        end
        uncertain_window = 0;
        fit_quiet();
        drain($sformatf("provider round %0d", r));
        fit_read(6, 16'h48, malformed);
        step($sformatf("provider round %0d: DROP_MALFORMED of port 6 is %0d so far", r, malformed));
      end
      for (int p = 4; p < 7; p++) lane_burst_accounting(p, sent[p], forwarded[p]);
      check(fit_delivered(2, 60, 60) == forwarded[6],
            $sformatf("port 2 sent the %0d minimum frames that port 6 forwarded", forwarded[6]));
      lane_egress_delivered(2, forwarded[4] + forwarded[5] + forwarded[6]);
      compare_counters("provider bursts");

      clear_counters();
      fit_clear_latency();
      foreach (sent[p]) sent[p] = 0;
      for (int r = 0; r < rounds; r++) begin
        step($sformatf("subscriber round %0d: ports 0 to 3 each send %0d minimum frames back to back to port 4, %0d ns apart",
                       r, subscriber_frames, r * offset_step / 4));
        uncertain_window = 1;
        for (int p = 0; p < NUM_SUB_PORTS; p++) begin
          for (int i = 0; i < subscriber_frames; i++) begin
            void'(send_outbound(to_port4[p], fit_payload(64)));
            sent[p]++;
          end
          #(r * offset_step / 4);
        end
        uncertain_window = 0;
        fit_quiet();
        drain($sformatf("subscriber round %0d", r));
      end
      total = 0;
      for (int p = 0; p < NUM_SUB_PORTS; p++) begin
        lane_burst_accounting(p, sent[p], forwarded[p]);
        total += forwarded[p];
      end
      lane_egress_delivered(4, total);
      compare_counters("subscriber bursts");
    endtask

    // ------------------------------------------------------------ bad status at the hit

    // Queue an inbound frame of a binding on its provider port that goes bad at byte cut: its
    // carrier falls there, or RX_ER is raised there in a minimum frame
    function sent_frame lane_bad_frame(flow_t flow, bit receive_error, int cut);
      int        ingress;
      packet     pkt = inbound_packet(flow.port, flow.host_index, flow.proto, flow.sport, flow.server,
                                      flow.dport, fit_payload(64), ingress);
      sent_frame f = send(ingress, pkt.build(), 12, 1'b0, receive_error);
      f.error_at = cut;
      f.cut = !receive_error;
      return f;
    endfunction

    task test_bad_status_hit();
      flow_t       binding_a;
      flow_t       binding_b;
      string       kinds;
      string       names [2] = '{"carrier lost", "RX_ER"};
      string       options [2] = '{"carrier", "error"};
      int          rounds [2];
      int          value;
      int          length_errors;
      logic [31:0] table_status;
      logic [31:0] record_high;
      record_t     record_a;
      record_t     record_b;
      power_on();
      configure(4);
      if (!$value$plusargs("BAD_KINDS=%s", kinds)) kinds = "both";

      // bind A on port 0 and B on port 1, both on address 0 and so on provider port 4
      set_sub_addr_index(1, 0);
      binding_a = make_flow(0, 0, 17, 3300, 1);
      binding_b = make_flow(1, 0, 17, 3301, 1);
      void'(send_outbound(binding_a, 18));
      void'(send_outbound(binding_b, 18));
      drain("bindings");
      unit_find(unit_key(binding_a), table_status, record_high);
      check(!table_status[6], "binding A made");
      unit_find(unit_key(binding_b), table_status, record_high);
      check(!table_status[6], "binding B made");
      record_a = board.model.tbl.lookup_int(unit_key(binding_a)).record;
      record_b = board.model.tbl.lookup_int(unit_key(binding_b)).record;
      check(record_a.ext_index == 0 && record_a.ext_port == 3300 && record_b.ext_index == 0
            && record_b.ext_port == 3301, $sformatf("A and B on address 0 with external ports %0d and %0d",
                                                    record_a.ext_port, record_b.ext_port));
      clear_counters();

      // The bad frame's status is known before its hit returns, so the hit must retire the frame
      // without a neighbour read. Sweep the cut over the bytes that follow the header.
      rounds = '{0, 0};
      for (int kind = 0; kind < 2; kind++) begin
        if (kinds != "both" && kinds != options[kind]) continue;
        for (int cut = 40; cut <= 48; cut++) begin
          step($sformatf("%s at byte %0d of a frame for A on port 4, then a good frame for B and one for A",
                         names[kind], cut));
          void'(lane_bad_frame(binding_a, kind == 1, cut));
          void'(send_inbound(binding_b, fit_payload(64)));
          void'(send_inbound(binding_a, fit_payload(64)));
          drain($sformatf("%s at byte %0d", names[kind], cut));
          rounds[kind]++;
        end
      end

      // a lost carrier leaves a runt, which the length check counts ahead of its FCS
      fit_read(4, 16'h43, length_errors);
      fit_read(4, 16'h44, value);
      check(length_errors == rounds[0] && value == rounds[1],
            $sformatf("port 4 counted %0d runts from a lost carrier and %0d frames aborted by RX_ER, expected %0d and %0d",
                      length_errors, value, rounds[0], rounds[1]));
      fit_read(4, 16'h4F, value);
      check(value == 2 * (rounds[0] + rounds[1]),
            $sformatf("port 4 forwarded %0d good frames, expected %0d", value, 2 * (rounds[0] + rounds[1])));
      compare_counters("bad status hits");
    endtask

    // ------------------------------------------------------------ short ICMP

    // Queue an ICMP message whose IPv4 total length is below 28 bytes. The frame is padded to
    // the minimum, so the type byte is still present whatever the length.
    function sent_frame lane_short_icmp(int port, int total, int icmp_type, int id);
      packet pkt;
      if (port < NUM_SUB_PORTS) begin
        pkt = outbound_packet(port, 0, 1, 16'(id), 1, 16'd0, 0);
      end else begin
        pkt = new();
        pkt.dst_mac  = board.model.port_mac[port];
        pkt.src_mac  = next_hop(port);
        pkt.src      = server_ip(5);
        pkt.dst      = ext_ip(port - NUM_SUB_PORTS);
        pkt.protocol = 8'd1;
        pkt.icmp_id  = 16'(id);
        pkt.payload_length = 0;
      end
      pkt.icmp_type    = 8'(icmp_type);
      pkt.total_adjust = total - 28;
      return send_packet(port, pkt);
    endfunction

    task test_short_icmp();
      int totals [2] = '{27, 20};
      int outbound_types [5] = '{3, 11, 13, 0, 8};
      int inbound_types [3] = '{8, 0, 3};
      int frames_before;
      int value;
      int exceptions;
      power_on();
      configure(4);
      clear_counters();
      frames_before = host_frames;

      step("ICMP shorter than 8 bytes on subscriber port 2, types 3, 11, 13, 0 and 8");
      foreach (totals[t])
        foreach (outbound_types[k]) void'(lane_short_icmp(2, totals[t], outbound_types[k], 900 + 10 * t + k));
      drain("short outbound ICMP");
      fit_read(2, 16'h48, value);
      check(value == 10, $sformatf("port 2 counted %0d short ICMP messages in DROP_MALFORMED, expected 10", value));
      exceptions = 0;
      for (int e = 1; e <= EXC_UNCORRECTABLE; e++) begin
        int count;
        fit_read(2, 16'h60 + e, count);
        exceptions += count;
      end
      check(exceptions == 0 && host_frames == frames_before,
            $sformatf("no short ICMP message of port 2 reached the host (%0d counted, %0d received)",
                      exceptions, host_frames - frames_before));

      // the echo request is taken for the engine at step 9, ahead of the length check
      step("ICMP shorter than 8 bytes on provider port 4, types 8, 0 and 3");
      frames_before = host_frames;
      foreach (totals[t])
        foreach (inbound_types[k]) void'(lane_short_icmp(4, totals[t], inbound_types[k], 950 + 10 * t + k));
      drain("short inbound ICMP");
      fit_read(4, 16'h60 + EXC_TO_BOX, value);
      check(value == 2 && host_frames - frames_before == 2,
            $sformatf("both short echo requests of port 4 reached the host as EXC_TO_BOX (%0d counted, %0d received)",
                      value, host_frames - frames_before));
      fit_read(4, 16'h48, value);
      check(value == 4, $sformatf("port 4 counted %0d short replies and errors in DROP_MALFORMED, expected 4", value));
      compare_counters("short ICMP");
    endtask

    // ------------------------------------------------------------ idle port under descriptor pressure

    // Bind a flow and check that it kept its source port as its external port
    task pressure_bind(input int port, input int index, input int host_index, input int sport,
                       output flow_t flow);
      record_t record;
      fit_bind(port, index, host_index, sport, flow);
      record = board.model.tbl.lookup_int(unit_key(flow)).record;
      check(record.ext_index == 2'(index) && record.ext_port == 16'(sport),
            $sformatf("port %0d host %0d bound on address %0d with external port %0d", port, host_index,
                      record.ext_index, record.ext_port));
    endtask

    // Check one lane's frames, split between a congested egress and one that is not. Every frame
    // for the uncongested egress must leave in time, none may be refused at the receiver, and a
    // frame for the congested egress either leaves or is counted in DROP_EGRESS.
    task pressure_lane_check(input int port, input int busy_egress, input int idle_egress,
                             input int busy_sent, input int busy_left, input int idle_sent,
                             input int idle_left, input real worst);
      int no_slot;
      int egress_drops;
      int forwarded;
      fit_read(port, 16'h46, no_slot);
      fit_read(port, 16'h4D, egress_drops);
      fit_read(port, 16'h4F, forwarded);
      step($sformatf("port %0d: %0d of %0d frames for port %0d left and matched the model, worst latency %0.0f ns",
                     port, idle_left, idle_sent, idle_egress, worst));
      step($sformatf("port %0d: %0d of %0d frames for port %0d left, DROP_EGRESS %0d, RX_NO_HEADER_SLOT %0d, FORWARDED %0d",
                     port, busy_left, busy_sent, busy_egress, egress_drops, no_slot, forwarded));
      check(idle_left == idle_sent, $sformatf("every frame of port %0d for port %0d left", port, idle_egress));
      check(worst <= fit_limit(), $sformatf("64-byte latency from port %0d into port %0d %0.0f ns (limit %0.0f)",
                                            port, idle_egress, worst, fit_limit()));
      check(no_slot == 0, $sformatf("RX_NO_HEADER_SLOT of port %0d is %0d", port, no_slot));
      check(busy_left + egress_drops >= busy_sent,
            $sformatf("every frame of port %0d for port %0d left or was counted in DROP_EGRESS", port,
                      busy_egress));
      check(busy_left + egress_drops <= busy_sent,
            $sformatf("DROP_EGRESS of port %0d counts only frames for port %0d", port, busy_egress));
      check(forwarded == busy_left + idle_left, $sformatf("FORWARDED of port %0d is %0d", port, forwarded));
    endtask

    // Check a lane that alone feeds an idle egress and shares a congested one with other lanes
    task pressure_idle_results(input int port, input int busy_egress, input int idle_egress,
                               input int busy_sent, input int idle_sent, output int idle_frames);
      int  idle_left;
      int  busy_left = fit_delivered(busy_egress, 60, 60);
      real worst = fit_worst(idle_egress, 0, 60, idle_left);
      latency_histogram(idle_egress);
      fit_read(idle_egress, 16'h70, idle_frames);

      // only this lane feeds the idle egress, so its TX_FRAMES counts the lane's frames there
      step($sformatf("port %0d: TX_FRAMES of idle port %0d %0d", port, idle_egress, idle_frames));
      check(idle_frames == idle_sent, $sformatf("TX_FRAMES of idle port %0d is %0d", idle_egress, idle_frames));
      pressure_lane_check(port, busy_egress, idle_egress, busy_sent, busy_left, idle_sent, idle_left, worst);
    endtask

    // Send a frame of a bound flow from its provider or its subscriber side
    function void pressure_send(bit inbound, flow_t flow, int payload);
      if (inbound)
        void'(send_inbound(flow, payload));
      else
        void'(send_outbound(flow, payload));
    endfunction

    // Send 20 frames of 1,442 bytes on each long flow at line rate and, at the same time, 300
    // minimum frames back to back from one port, every tenth on the idle flow and the others on
    // the busy flow, then check the sending lane
    task pressure_idle_burst(bit inbound, flow_t long_flows [2], int long_ports [2], flow_t busy_flow,
                             flow_t idle_flow, int port, int busy_egress, int idle_egress);
      int    long_frames = 20;
      int    short_frames = 300;
      int    sent [NUM_PORTS];
      int    forwarded [NUM_PORTS];
      int    delivered = 0;
      int    busy_sent = 0;
      int    idle_sent = 0;
      int    idle_frames;
      string label = $sformatf("idle port %0d behind port %0d", idle_egress, busy_egress);
      clear_counters();
      fit_clear_latency();

      // Frames for the busy egress may be dropped, so the model treats them as optional. The
      // frames for the idle egress are not, and the scoreboard requires each of them on the pins.
      step($sformatf("ports %0d and %0d send %0d frames of 1,442 bytes to port %0d, port %0d sends %0d minimum frames back to back, one in ten to idle port %0d",
                     long_ports[0], long_ports[1], long_frames, busy_egress, port, short_frames, idle_egress));
      foreach (sent[p]) sent[p] = 0;
      uncertain_window = 1;
      for (int i = 0; i < long_frames; i++)
        for (int l = 0; l < 2; l++) begin
          pressure_send(inbound, long_flows[l], 1442 - 42);
          sent[long_ports[l]]++;
        end
      for (int i = 0; i < short_frames; i++) begin
        if (i % 10 == 9) begin
          uncertain_window = 0;
          pressure_send(inbound, idle_flow, fit_payload(64));
          uncertain_window = 1;
          idle_sent++;
        end else begin
          pressure_send(inbound, busy_flow, fit_payload(64));
          busy_sent++;
        end
        sent[port]++;
      end
      uncertain_window = 0;
      fit_quiet();
      drain(label);

      for (int p = 0; p < NUM_PORTS; p++)
        if (p == port || p == long_ports[0] || p == long_ports[1]) begin
          lane_burst_accounting(p, sent[p], forwarded[p]);
          delivered += forwarded[p];
        end
      pressure_idle_results(port, busy_egress, idle_egress, busy_sent, idle_sent, idle_frames);
      lane_egress_delivered(busy_egress, delivered - idle_frames);
      compare_counters(label);
    endtask

    task test_pressure_idle_port_provider();
      flow_t to_port2 [3];
      flow_t to_port3;
      power_on();
      configure(4);
      for (int a = 0; a < 3; a++) pressure_bind(2, a, a, 3200 + a, to_port2[a]);
      pressure_bind(3, 2, 0, 3500, to_port3);
      pressure_idle_burst(1, '{to_port2[0], to_port2[1]}, '{4, 5}, to_port2[2], to_port3, 6, 2, 3);
    endtask

    task test_pressure_idle_port_subscriber();
      flow_t to_port4 [3];
      flow_t to_port5;
      power_on();
      configure(4);

      // Bind every flow before the burst, so each measured frame hits in the outbound lookup and
      // takes the plain forwarding path. The address decides the provider port.
      for (int p = 0; p < 3; p++) pressure_bind(p, 0, 0, 3600 + 10 * p, to_port4[p]);
      pressure_bind(0, 1, 1, 3601, to_port5);
      pressure_idle_burst(0, '{to_port4[1], to_port4[2]}, '{1, 2}, to_port4[0], to_port5, 0, 4, 5);
    endtask

    // ------------------------------------------------------------ loaded egress beside a congested one

    // frames of the current round by subscriber egress and ingress port, and the first of each port
    sent_frame loaded_sent [NUM_SUB_PORTS][NUM_PORTS][$];
    sent_frame loaded_first [NUM_PORTS];

    // Bind a host of port 0 and one of port 1 on every address, external ports 3000 + a and 3100 + a
    task pressure_loaded_bind(ref flow_t to_port0 [NUM_EXT_ADDR], ref flow_t to_port1 [NUM_EXT_ADDR]);
      power_on();
      configure(4);
      for (int a = 0; a < NUM_EXT_ADDR; a++) begin
        pressure_bind(0, a, a, 3000 + a, to_port0[a]);
        pressure_bind(1, a, a, 3100 + a, to_port1[a]);
      end
    endtask

    // Queue an inbound frame with its gap in bytes. Port 1 is oversubscribed, so the model treats
    // its frames as optional.
    function void pressure_queue(flow_t flow, int wire_bytes, int gap);
      sent_frame frame;
      uncertain_window = flow.port == 1;
      frame = send_inbound(flow, fit_payload(wire_bytes), gap);
      uncertain_window = 0;
      if (frame == null) begin
        board.error($sformatf("no binding for port %0d host %0d", flow.port, flow.host_index));
        return;
      end
      loaded_sent[flow.port][frame.port].push_back(frame);
      if (loaded_first[frame.port] == null) loaded_first[frame.port] = frame;
    endfunction

    // Count the frames of a list that left and matched the model, and the worst latency among them
    function int pressure_left(sent_frame frames [$], output real worst);
      int count = 0;
      worst = 0;
      foreach (frames[i])
        if (board.left_at.exists(frames[i].id)) begin
          count++;
          if (board.left_at[frames[i].id] - frames[i].t_da > worst)
            worst = board.left_at[frames[i].id] - frames[i].t_da;
        end
      return count;
    endfunction

    // Clear the round and start the next period of every provider receive clock together
    task pressure_loaded_start(input real phase, output realtime aligned_at);
      clear_counters();
      fit_clear_latency();
      for (int e = 0; e < NUM_SUB_PORTS; e++)
        for (int p = 0; p < NUM_PORTS; p++) loaded_sent[e][p].delete();
      foreach (loaded_first[p]) loaded_first[p] = null;
      egress_align_provider_clocks(phase, aligned_at);
    endtask

    // Drain the round and check every provider lane, both egress ports and the counters
    task pressure_loaded_finish(input string label, input realtime aligned_at, output real worst);
      sent_frame first [NUM_EXT_ADDR];
      int        forwarded [NUM_PORTS];
      int        total = 0;
      int        port0_sent = 0;
      int        measured;
      int        port0_frames;
      fit_quiet();
      drain(label);
      for (int a = 0; a < NUM_EXT_ADDR; a++) first[a] = loaded_first[NUM_SUB_PORTS + a];
      egress_check_in_phase(first, aligned_at, label);

      for (int p = NUM_SUB_PORTS; p < NUM_PORTS; p++) begin
        real lane_worst;
        real busy_worst;
        int  idle_left = pressure_left(loaded_sent[0][p], lane_worst);
        int  busy_left = pressure_left(loaded_sent[1][p], busy_worst);
        lane_burst_accounting(p, loaded_sent[0][p].size() + loaded_sent[1][p].size(), forwarded[p]);
        pressure_lane_check(p, 1, 0, loaded_sent[1][p].size(), busy_left, loaded_sent[0][p].size(),
                            idle_left, lane_worst);
        total += forwarded[p];
        port0_sent += loaded_sent[0][p].size();
      end

      worst = fit_worst(0, 0, 60, measured);
      latency_histogram(0);
      step($sformatf("%s: %0d of %0d frames for port 0 left and matched the model, worst 64-byte latency into port 0 %0.0f ns",
                     label, measured, port0_sent, worst));

      // split what the lanes forwarded by what left the other egress
      fit_read(0, 16'h70, port0_frames);
      lane_egress_delivered(0, total - fit_delivered(1, 0, 2000));
      lane_egress_delivered(1, total - port0_frames + board.spoiled[0]);
      compare_counters(label);
    endtask

    task test_pressure_loaded_egress_bursts();
      flow_t   to_port0 [NUM_EXT_ADDR];
      flow_t   to_port1 [NUM_EXT_ADDR];
      int      leads [4] = '{64, 96, 128, 192};
      real     worst [4];
      realtime aligned_at;
      int      periods;
      pressure_loaded_bind(to_port0, to_port1);
      if (!$value$plusargs("PERIODS=%d", periods)) periods = 40;

      foreach (leads[r]) begin
        string label = $sformatf("port 7 %0d ns ahead", leads[r]);
        step($sformatf("%s: ports 4 to 6 send a 64-byte frame to port 0 and a 296-byte frame to port 1 every 3.36 us, port 7 sends 64-byte frames back to back, one in five to port 0, %0d periods",
                       label, periods));
        pressure_loaded_start(0.0, aligned_at);

        // The gap after the first frame of ports 4 to 6 sets how far port 7's frames for port 0
        // lead theirs. A period is 420 byte times with preambles, so 348 bytes puts them level.
        for (int a = 0; a < 3; a++) begin
          pressure_queue(to_port1[a], 64, 348 + leads[r] / 8);
          for (int i = 0; i < periods; i++) begin
            pressure_queue(to_port0[a], 64, 12);
            pressure_queue(to_port1[a], 296, 32);
          end
        end
        for (int i = 0; i < 5 * periods; i++) pressure_queue(i % 5 == 0 ? to_port0[3] : to_port1[3], 64, 12);
        pressure_loaded_finish(label, aligned_at, worst[r]);
      end

      foreach (leads[r])
        step($sformatf("port 7 %0d ns ahead: worst 64-byte latency into port 0 %0.0f ns (limit %0.0f)", leads[r],
                       worst[r], fit_limit()));
    endtask

    task test_pressure_loaded_egress_in_phase();
      flow_t   to_port0 [NUM_EXT_ADDR];
      flow_t   to_port1 [NUM_EXT_ADDR];
      real     worst [4];
      realtime aligned_at;
      int      frames;
      pressure_loaded_bind(to_port0, to_port1);
      if (!$value$plusargs("FRAMES=%d", frames)) frames = 150;

      foreach (worst[r]) begin
        string label = $sformatf("phase %0d ns", 3 * r);
        step($sformatf("%s: ports 4 to 7 each send %0d 64-byte frames back to back in phase, every fifth to port 0",
                       label, frames));
        pressure_loaded_start(3.0 * r, aligned_at);
        for (int a = 0; a < NUM_EXT_ADDR; a++)
          for (int i = 0; i < frames; i++) pressure_queue(i % 5 == 4 ? to_port0[a] : to_port1[a], 64, 12);
        pressure_loaded_finish(label, aligned_at, worst[r]);
      end

      foreach (worst[r])
        step($sformatf("phase %0d ns: worst 64-byte latency into port 0 %0.0f ns (limit %0.0f)", 3 * r, worst[r],
                       fit_limit()));
    endtask

    task run_lane_fault_test(string name, output bit found);
      found = 1'b1;
      case (name)
        "test_back_to_back_headers":            test_back_to_back_headers();
        "test_bad_status_hit":                  test_bad_status_hit();
        "test_short_icmp":                      test_short_icmp();
        "test_pressure_idle_port_provider":     test_pressure_idle_port_provider();
        "test_pressure_idle_port_subscriber":   test_pressure_idle_port_subscriber();
        "test_pressure_loaded_egress_bursts":   test_pressure_loaded_egress_bursts();
        "test_pressure_loaded_egress_in_phase": test_pressure_loaded_egress_in_phase();
        default: found = 1'b0;
      endcase
    endtask
