// Tests of the ready-list datapath

    // Latency limit of a 64-byte frame, which a run can lower to see the checks fail
    function real fit_limit();
      real limit;
      if (!$value$plusargs("LATENCY_LIMIT_NS=%f", limit)) limit = 3000.0;
      return limit;
    endfunction

    // UDP payload of a frame with the given length on the wire, FCS included
    function int fit_payload(int wire_bytes);
      return wire_bytes - 4 - 42;
    endfunction

    function void fit_clear_latency();
      board.latency.delete();
      board.latency_egress.delete();
      board.latency_length.delete();
    endfunction

    // Bind one flow of a subscriber port on a public address, then restore the port's address
    task fit_bind(input int port, input int index, input int host_index, input int sport,
                  output flow_t flow);
      int previous = int'(board.model.sub_addr_index[port]);
      set_sub_addr_index(port, index);
      flow = make_flow(port, host_index, 17, sport, index);
      void'(send_outbound(flow, 18));
      drain($sformatf("binding of port %0d on address %0d", port, index));
      set_sub_addr_index(port, previous);
    endtask

    // Wait until the PHYs have sent their queues and no frame has left for 20 us. The drain
    // alone stops once every frame that must leave has left, which can be before an
    // oversubscribed egress has sent the optional frames still in its buffer.
    task fit_quiet();
      int last_observed;
      while (queued_frames() != 0 || sending()) #1000;
      do begin
        last_observed = board.observed_count;
        #20000;
      end while (board.observed_count != last_observed);
    endtask

    // Count matched frames on one egress whose sent length (FCS excluded) is in a range
    function int fit_delivered(int egress, int low, int high);
      int count = 0;
      foreach (board.latency[i])
        if (board.latency_egress[i] == egress && board.latency_length[i] >= low
            && board.latency_length[i] <= high)
          count++;
      return count;
    endfunction

    // Worst latency on one egress over a range of sent lengths
    function real fit_worst(int egress, int low, int high, output int count);
      real worst = 0;
      count = 0;
      foreach (board.latency[i])
        if (board.latency_egress[i] == egress && board.latency_length[i] >= low
            && board.latency_length[i] <= high) begin
          count++;
          if (board.latency[i] > worst) worst = board.latency[i];
        end
      return worst;
    endfunction

    // Time at which a frame's destination address left an egress, or zero if it never left.
    // The frame's length must be unique on that egress.
    function realtime fit_left_at(sent_frame frame, int egress);
      foreach (board.latency[i])
        if (board.latency_egress[i] == egress && board.latency_length[i] == frame.bytes.size())
          return frame.t_da + board.latency[i];
      return 0;
    endfunction

    task fit_read(input int port, input int offset, output int value);
      logic [31:0] data;
      reg_read(port_register(port, offset), data);
      value = int'(data);
    endtask

    // Read how one ingress port accounted for its good frames. Every good frame must be counted
    // exactly once, as forwarded, dropped or sent to the host.
    task fit_accounting(input int port, output int forwarded, output int dropped);
      logic [31:0] value;
      int          good;
      int          exceptions = 0;
      reg_read(port_register(port, 16'h41), value);
      good = int'(value);
      reg_read(port_register(port, 16'h4F), value);
      forwarded = int'(value);
      dropped = 0;
      for (int offset = 16'h47; offset <= 16'h4E; offset++) begin
        reg_read(port_register(port, offset), value);
        dropped += int'(value);
      end
      for (int e = 1; e <= EXC_UNCORRECTABLE; e++) begin
        reg_read(port_register(port, 16'h60 + e), value);
        exceptions += int'(value);
      end
      check(good == forwarded + dropped + exceptions,
            $sformatf("port %0d: %0d good frames, %0d forwarded, %0d dropped, %0d to the host", port,
                      good, forwarded, dropped, exceptions));
    endtask

    // ------------------------------------------------------------ F2

    task test_fit_isolated_cut_through();
      flow_t       to_port0 [4];
      flow_t       to_port1 [4];
      sent_frame   cut;
      sent_frame   waiting [$];
      int          port1_sent = 0;
      int          count;
      realtime     stopped_at;
      realtime     event_at;
      realtime     isolated_earliest;
      realtime     first_after = 0;
      realtime     first_before = 0;
      real         core_period = 1000.0 / core_mhz;
      logic [31:0] value;
      int          tx_bad;
      int          tx_underrun;
      power_on();
      configure(4);
      reg_write(16'h000D, 32'hFFFF_FFFF);
      for (int a = 0; a < NUM_EXT_ADDR; a++) fit_bind(0, a, a, 53000 + a, to_port0[a]);
      for (int a = 1; a < NUM_EXT_ADDR; a++) fit_bind(1, a, a, 53010 + a, to_port1[a]);
      clear_counters();
      fit_clear_latency();

      // start the long frame into idle sink 0, so it is granted in cut-through
      step("1,518-byte cut-through frame from port 4 to port 0");
      cut = send_inbound(to_port0[0], fit_payload(1518));
      while (cut.t_da == 0) #10;
      #800;

      // queue one frame for port 0 on each of lanes 5 to 7 behind it, then traffic for port 1
      step("lanes 5 to 7 send to port 0 behind it and to port 1");
      for (int a = 1; a < NUM_EXT_ADDR; a++) begin
        for (int n = 0; n < 3; n++) begin
          waiting.push_back(send_inbound(to_port0[a], 100 + 8 * (a - 1) + 24 * n - 42, 1200));
          for (int i = 0; i < 4; i++) begin
            void'(send_inbound(to_port1[a], 300 - 42, 1200));
            port1_sent++;
          end
        end
      end

      // stop port 4's clock about 100 words into its frame
      #2400;
      phy_stopped[4] = 1;
      stopped_at = $realtime;

      // The PHY model leaves its busy flag set while its clock is stopped, so clear it here to
      // let the drain finish.
      #100;
      phy_busy[4] = 0;
      events_seen = '0;
      step($sformatf("RXC of port 4 stopped %0.0f ns after the frame's destination address",
                     stopped_at - cut.t_da));
      while (!events_seen[4] && $realtime < stopped_at + 20000) #10;
      event_at = events_seen[4] ? $realtime : 0;
      board.model.set_port_down(4, 1);
      drain("port 4 isolated");

      // The monitor cannot isolate before 64 core cycles after the last toggle, which came at
      // most 64 ns before the stop. Taking that earliest instant makes the check conservative.
      isolated_earliest = stopped_at - 64.0 + 64.0 * core_period;
      foreach (board.latency[i])
        if (board.latency_egress[i] == 0)
          foreach (waiting[k])
            if (waiting[k].bytes.size() == board.latency_length[i]) begin
              realtime left = waiting[k].t_da + board.latency[i];
              if (left < stopped_at && (first_before == 0 || left < first_before)) first_before = left;
              if (left > stopped_at && (first_after == 0 || left < first_after)) first_after = left;
            end
      step($sformatf("isolation at the earliest %0.0f ns after the stop, event at the host after %0.0f ns",
                     isolated_earliest - stopped_at, event_at - stopped_at));
      if (first_after == 0) step("no frame from lanes 5 to 7 left port 0 while port 4 was isolated");
      else step($sformatf("first frame from lanes 5 to 7 left port 0 %0.0f ns after the earliest isolation",
                          first_after - isolated_earliest));
      check(event_at != 0, "PORT_ISOLATED event for port 4");
      check(first_before == 0, "no frame of lanes 5 to 7 left port 0 while port 4's frame held sink 0");
      check(first_after != 0 && first_after - isolated_earliest <= 1000.0,
            "sink 0 free within 1 us of isolation");

      // the cut frame leaves with an inverted FCS or not at all
      fit_read(0, 16'h71, tx_bad);
      fit_read(0, 16'h72, tx_underrun);
      step($sformatf("port 0: %0d frames with an inverted FCS on the pins, TX_BAD %0d, TX_UNDERRUN %0d",
                     board.spoiled[0], tx_bad, tx_underrun));
      check(board.spoiled[0] <= 1 && board.wrong_fcs[0] == 0, "the cut frame left port 0 spoiled or not at all");
      check(tx_bad + tx_underrun == board.spoiled[0], "port 0 counted each spoiled frame once");

      // every frame for port 1 left
      void'(fit_worst(1, 0, 2000, count));
      step($sformatf("port 1: %0d of %0d frames left, worst latency %0.0f ns", count, port1_sent,
                     board.latency_max(1)));
      check(count == port1_sent, "no frame for port 1 was dropped");
      for (int p = 5; p < NUM_PORTS; p++) begin
        fit_read(p, 16'h4D, count);
        check(count == 0, $sformatf("DROP_EGRESS of port %0d is %0d", p, count));
      end

      // the transfer was ended bad once the open frame closes on rejoin
      step("RXC of port 4 returns");
      phy_stopped[4] = 0;
      #300000;
      reg_read(16'h0006, value);
      check(value[28] == 0, $sformatf("port 4 rejoined, STATUS %h", value));
      fit_read(4, 16'h50, count);
      check(count == 1, $sformatf("FORWARDED_BAD of port 4 is %0d, so its cut-through transfer was ended bad",
                                  count));
      board.model.set_port_down(4, 0);
      clear_counters();
      mixed_traffic(10, 1'b0, 1);
      drain("port 4 back");
      compare_counters("port 4 back");
    endtask

    // ------------------------------------------------------------ F3

    task test_fit_bad_first_frame();
      flow_t       bad_flows [$];
      flow_t       good_flows [$];
      logic [31:0] table_status;
      power_on();
      configure(4);
      clear_counters();

      // keep the engine busy with new flows from three lanes, below the park limit
      step("new flows on ports 1 to 3 while port 0 sends bad first frames");
      for (int i = 0; i < 48; i++)
        for (int p = 1; p < NUM_SUB_PORTS; p++)
          void'(send_outbound(make_flow(p, i % 4, i % 2 ? 17 : 6, 6000 + 4 * i + p, 3), 18, 150));

      // a bad first frame and at once the first frame of another flow, long and short in turn
      for (int k = 0; k < 8; k++) begin
        flow_t     bad_flow = make_flow(0, k % 4, k % 3 == 2 ? 6 : 17, 54000 + 2 * k, 2);
        flow_t     good_flow = make_flow(0, (k + 1) % 4, k % 3 == 1 ? 6 : 17, 54001 + 2 * k, 2);
        packet     pkt = outbound_packet(0, bad_flow.host_index, bad_flow.proto, bad_flow.sport,
                                         bad_flow.server, bad_flow.dport, k % 2 ? 18 : 700);
        bad_flows.push_back(bad_flow);
        good_flows.push_back(good_flow);
        void'(send(0, pkt.build(), 12, 1'b1));
        void'(send_outbound(good_flow, k % 2 ? 500 : 18, random_range(100, 800)));
      end
      drain("bad first frames");

      // the bad frames made no binding and every other flow has its own
      for (int k = 0; k < 8; k++) begin
        reg_write(16'h2002, subscriber_ip(0, bad_flows[k].host_index));
        reg_write(16'h2003, {14'd0, 2'(bad_flows[k].proto == 6 ? PROTO_TCP : PROTO_UDP), bad_flows[k].sport});
        table_command(7, table_status);
        check(table_status[6], $sformatf("no binding for bad first frame %0d", k));
        reg_write(16'h2002, subscriber_ip(0, good_flows[k].host_index));
        reg_write(16'h2003, {14'd0, 2'(good_flows[k].proto == 6 ? PROTO_TCP : PROTO_UDP), good_flows[k].sport});
        table_command(7, table_status);
        check(!table_status[6], $sformatf("binding for the flow behind bad frame %0d", k));
      end

      // the same flows again with good frames, and replies to all
      step("good frames of the same flows and their replies");
      foreach (bad_flows[k]) begin
        void'(send_outbound(bad_flows[k], 18));
        void'(send_outbound(good_flows[k], 18));
      end
      drain("good frames");
      foreach (bad_flows[k]) begin
        void'(send_inbound(bad_flows[k], 30));
        void'(send_inbound(good_flows[k], 30));
      end
      drain("replies");
      compare_counters("bad first frames");
    endtask

    // ------------------------------------------------------------ F4

    task test_fit_short_slot();
      flow_t     short_flow;
      flow_t     long_flow [3];
      flow_t     port1_first;
      flow_t     port1_second;
      flow_t     port2_busy;
      sent_frame long_frame [3];
      sent_frame short_frame;
      int        sent_long = 0;
      int        delivered_long = 0;
      int        forwarded;
      int        dropped;
      real       worst;
      int        count;
      int        rounds;
      power_on();
      configure(4);
      if (!$value$plusargs("ROUNDS=%d", rounds)) rounds = 12;
      fit_bind(0, 0, 0, 55000, short_flow);
      fit_bind(1, 0, 1, 55001, long_flow[1]);
      fit_bind(2, 0, 1, 55002, long_flow[2]);
      fit_bind(1, 1, 2, 55005, port1_first);
      fit_bind(1, 2, 2, 55006, port1_second);
      fit_bind(2, 3, 2, 55017, port2_busy);
      clear_counters();
      fit_clear_latency();

      // Port 4's first long frame waits behind cut-through frames of ports 5 and 6 for port 1, and
      // its second behind one of port 7 for port 2. Both sinks are freed close to the moment the
      // short frame is ready, so both long frames ask for a slot just before it. Rounds alternate
      // between 1,518-byte long frames and 1,000-byte ones, because two waiting 1,518-byte
      // frames leave less than a full-size frame free in port 4's 4 KB buffer, and the lane may
      // then drop the older one, which the model does not predict. Each long frame has its own
      // length, so it can be found on the pins.
      for (int r = 0; r < rounds; r++) begin
        int      length = (r % 2 == 0) ? 1518 : 1000;
        realtime frame_time = (length + 20) * 8.0;
        realtime ready_at = 2.0 * frame_time + 672.0;
        realtime long_left [3];
        realtime short_left;
        realtime port1_start = ready_at - 100.0 - 12600.0 + random_range(-600, 400);
        realtime port2_start = ready_at - 300.0 - 12600.0 + random_range(-600, 400);
        step($sformatf("round %0d: two %0d-byte frames for busy ports 1 and 2, then a 64-byte frame for port 0",
                       r, length));
        void'(send_inbound(port1_first, fit_payload(1518)));
        #1000;
        uncertain_window = length == 1518;
        long_frame[1] = send_inbound(long_flow[1], fit_payload(length) - 1 - r);
        long_frame[2] = send_inbound(long_flow[2], fit_payload(length) - 1 - r);
        uncertain_window = 0;
        short_frame = send_inbound(short_flow, fit_payload(64));
        sent_long += 2;

        // start the other busy frames in time order
        if (port2_start < port1_start) begin
          #(port2_start);
          void'(send_inbound(port2_busy, fit_payload(1518)));
          #(port1_start - port2_start);
          void'(send_inbound(port1_second, fit_payload(1518)));
        end else begin
          #(port1_start);
          void'(send_inbound(port1_second, fit_payload(1518)));
          #(port2_start - port1_start);
          void'(send_inbound(port2_busy, fit_payload(1518)));
        end
        fit_quiet();
        drain($sformatf("round %0d", r));

        for (int e = 1; e < 3; e++) begin
          long_left[e] = fit_left_at(long_frame[e], e);
          if (long_left[e] != 0) delivered_long++;
        end
        short_left = fit_left_at(short_frame, 0);
        step($sformatf("round %0d: long frames left %0.0f and %0.0f ns after the short frame arrived (0 if dropped), short frame latency %0.0f ns",
                       r, long_left[1] == 0 ? 0.0 : long_left[1] - short_frame.t_end,
                       long_left[2] == 0 ? 0.0 : long_left[2] - short_frame.t_end, short_left - short_frame.t_da));
      end
      worst = short_latency(0, count);
      latency_histogram(0);
      check(count == rounds, $sformatf("%0d 64-byte frames measured on port 0", count));
      check(worst <= fit_limit(), $sformatf("64-byte latency behind two waiting long frames %0.0f ns (limit %0.0f)",
                                            worst, fit_limit()));

      // long frames that port 4 dropped are counted
      fit_accounting(4, forwarded, dropped);
      step($sformatf("port 4: %0d long frames, %0d left, %0d dropped, %0d drops counted", sent_long,
                     delivered_long, sent_long - delivered_long, dropped));
      check(sent_long - delivered_long == dropped, "port 4 counted each dropped long frame");
      board.port_unchecked[4][CNT_FORWARDED] = 1;
      board.port_unchecked[4][CNT_DROP_EGRESS] = 1;
      board.port_unchecked[1][CNT_TX_FRAMES] = 1;
      board.port_unchecked[2][CNT_TX_FRAMES] = 1;
      compare_counters("short slot");
    endtask

    // ------------------------------------------------------------ F5

    task test_fit_oversubscribed_sink();
      flow_t     to_port0 [4];
      flow_t     to_port1;
      sent_frame held [$];
      int        frames;
      int        rounds;
      int        port1_sent = 0;
      int        sent [NUM_PORTS];
      int        delivered [NUM_PORTS];
      int        forwarded;
      int        dropped;
      int        count;
      int        pressed = 0;
      real       worst;
      power_on();
      configure(4);
      if (!$value$plusargs("FRAMES=%d", frames)) frames = 12;
      if (!$value$plusargs("ROUNDS=%d", rounds)) rounds = 4;
      for (int a = 0; a < NUM_EXT_ADDR; a++) fit_bind(0, a, a, 56000 + a, to_port0[a]);
      fit_bind(1, 3, 0, 56013, to_port1);
      clear_counters();
      fit_clear_latency();

      // Frames for port 0 can be dropped at the sink or under buffer pressure, so the model
      // treats them as optional. Each source lane sends its own lengths to tell them apart.
      step($sformatf("ports 4 to 6 send %0d staggered full-size frames each to port 0", frames));
      uncertain_window = 1;
      for (int p = 4; p < 7; p++) begin
        sent[p] = frames;
        for (int i = 0; i < frames; i++) void'(send_inbound(to_port0[p - 4], fit_payload(1518) - (p - 4)));
        #4000;
      end

      // port 7 repeats its pattern, so that at least one of its long frames waits long for sink 0
      sent[7] = rounds;
      for (int r = 0; r < rounds; r++) begin
        step($sformatf("round %0d: port 7 sends a full-size frame for port 0, then 40 minimum frames for port 1",
                       r));
        uncertain_window = 1;
        held.push_back(send_inbound(to_port0[3], fit_payload(1518) - 3 - r));
        uncertain_window = 0;
        for (int i = 0; i < 40; i++) begin
          void'(send_inbound(to_port1, fit_payload(64)));
          port1_sent++;
        end
        while (phy_queue[7].size() != 0) #1000;
      end
      fit_quiet();
      drain("oversubscribed port 0");

      // A held frame for port 0 is dropped once about 16 minimum frames have arrived behind it
      // (10.8 us), when less than one full-size frame is left in port 7's ingress buffer.
      foreach (held[r]) begin
        realtime left = fit_left_at(held[r], 0);
        if (left == 0) begin
          pressed++;
          step($sformatf("round %0d: port 7's frame for port 0 was dropped", r));
        end else begin
          if (left - held[r].t_end > 10800.0) pressed++;
          step($sformatf("round %0d: port 7's frame for port 0 left %0.0f ns after it arrived", r,
                         left - held[r].t_end));
        end
      end
      check(pressed > 0, $sformatf("in %0d rounds port 7's frame for port 0 waited over 10.8 us or was dropped",
                                   pressed));

      // frames for port 0 left, dropped and counted
      for (int p = 4; p < NUM_PORTS; p++) begin
        int length = 1518 - 4 - (p - 4);
        delivered[p] = p == 7 ? fit_delivered(0, length - rounds + 1, length) : fit_delivered(0, length, length);
        fit_accounting(p, forwarded, dropped);
        step($sformatf("port %0d: %0d frames for port 0, %0d left, %0d dropped by the pins, %0d counted",
                       p, sent[p], delivered[p], sent[p] - delivered[p], dropped));
        check(sent[p] - delivered[p] == dropped, $sformatf("port %0d counted each dropped frame", p));
        check(forwarded == delivered[p] + (p == 7 ? port1_sent : 0),
              $sformatf("FORWARDED of port %0d is %0d", p, forwarded));
        board.port_unchecked[p][CNT_FORWARDED] = 1;
        board.port_unchecked[p][CNT_DROP_EGRESS] = 1;
      end
      board.port_unchecked[0][CNT_TX_FRAMES] = 1;
      fit_read(0, 16'h70, count);
      check(count == fit_delivered(0, 0, 2000) + board.spoiled[0], $sformatf("TX_FRAMES of port 0 is %0d", count));

      // no minimum frame for idle port 1 was dropped or held
      worst = fit_worst(1, 0, 60, count);
      latency_histogram(1);
      step($sformatf("port 1: %0d of %0d frames left, worst latency %0.0f ns", count, port1_sent, worst));
      check(count == port1_sent, "no frame for port 1 was dropped");
      check(worst <= fit_limit(), $sformatf("64-byte latency on idle port 1 %0.0f ns (limit %0.0f)", worst,
                                            fit_limit()));
      compare_counters("oversubscribed port 0");
    endtask

    // ------------------------------------------------------------ R3

    task test_idle_egress_behind_busy();
      flow_t to_port0 [3];
      flow_t to_port1;
      int    frames;
      int    sent [NUM_PORTS];
      int    delivered [NUM_PORTS];
      int    port1_sent = 0;
      int    forwarded;
      int    dropped;
      int    count;
      real   worst;
      power_on();
      configure(4);
      if (!$value$plusargs("FRAMES=%d", frames)) frames = 8;
      for (int a = 0; a < 3; a++) fit_bind(0, a, a, 57000 + a, to_port0[a]);
      fit_bind(1, 0, 1, 57010, to_port1);
      clear_counters();
      fit_clear_latency();

      // Frames for oversubscribed port 0 may be dropped, so the model treats them as optional.
      // Ports 5 and 6 send different lengths to tell them apart.
      step($sformatf("ports 5 and 6 hold port 0 with %0d full-size frames each", frames));
      uncertain_window = 1;
      for (int p = 5; p < 7; p++) begin
        sent[p] = frames;
        for (int i = 0; i < frames; i++) void'(send_inbound(to_port0[p - 4], fit_payload(1518) - (p - 5)));
      end
      #3000;

      step("port 4 alternates 64-byte frames between port 0 and port 1");
      sent[4] = 8 * frames;
      for (int i = 0; i < 8 * frames; i++) begin
        uncertain_window = 1;
        void'(send_inbound(to_port0[0], fit_payload(64), random_range(12, 40)));
        uncertain_window = 0;
        void'(send_inbound(to_port1, fit_payload(64), random_range(12, 40)));
        port1_sent++;
      end
      fit_quiet();
      drain("port 0 held");

      // every frame for port 1 left within the latency limit
      worst = fit_worst(1, 0, 60, count);
      latency_histogram(1);
      step($sformatf("port 1: %0d of %0d frames left, worst latency %0.0f ns", count, port1_sent, worst));
      check(count == port1_sent, "no frame for port 1 was dropped");
      check(worst <= fit_limit(), $sformatf("frames for port 1 never held by port 0, worst %0.0f ns (limit %0.0f)",
                                            worst, fit_limit()));

      // frames for port 0 that did not leave are counted at their ingress port
      delivered[4] = fit_delivered(0, 0, 60);
      delivered[5] = fit_delivered(0, 1514, 1514);
      delivered[6] = fit_delivered(0, 1513, 1513);
      for (int p = 4; p < 7; p++) begin
        fit_accounting(p, forwarded, dropped);
        step($sformatf("port %0d: %0d frames for port 0, %0d left, %0d dropped by the pins, %0d counted",
                       p, sent[p], delivered[p], sent[p] - delivered[p], dropped));
        check(sent[p] - delivered[p] == dropped, $sformatf("port %0d counted each dropped frame", p));
        check(forwarded == delivered[p] + (p == 4 ? port1_sent : 0),
              $sformatf("FORWARDED of port %0d is %0d", p, forwarded));
        board.port_unchecked[p][CNT_FORWARDED] = 1;
        board.port_unchecked[p][CNT_DROP_EGRESS] = 1;
      end
      board.port_unchecked[0][CNT_TX_FRAMES] = 1;
      fit_read(0, 16'h70, count);
      check(count == fit_delivered(0, 0, 2000) + board.spoiled[0], $sformatf("TX_FRAMES of port 0 is %0d", count));
      compare_counters("port 0 held");
    endtask
