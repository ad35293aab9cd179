// Egress fault tests

    // ------------------------------------------------------------ cut-through frames with trailers

    // Largest trailer that keeps a frame of this IPv4 total length within 1,518 bytes
    function int egress_largest_trailer(int total);
      return MAX_FRAME_BYTES - 14 - total;
    endfunction

    // Send a UDP frame of a flow with the given IPv4 total length and trailer
    function sent_frame egress_trailer_frame(flow_t flow, int total, int trailer, int gap = 12);
      packet pkt = outbound_packet(flow.port, flow.host_index, flow.proto, flow.sport, flow.server,
                                   flow.dport, total - 28);
      pkt.trailer_length = trailer;
      return send_packet(flow.port, pkt, gap);
    endfunction

    // Check that a frame left its egress good with 14 + total length bytes
    task egress_check_left(sent_frame frame, int egress, int total, string label);
      int left = board.left_length.exists(frame.id) ? board.left_length[frame.id] : 0;
      if (left != 0)
        step($sformatf("%s: left port %0d good with %0d bytes, latency %0.0f ns", label, egress, left,
                       board.left_at[frame.id] - frame.t_da));
      else
        step($sformatf("%s: did not leave port %0d good", label, egress));
      check(left == 14 + total, $sformatf("%s: %0d bytes on port %0d with a right FCS", label, 14 + total,
                                          egress));
    endtask

    // Check that an egress sent no frame with an inverted FCS since a count was taken
    task egress_check_spoiled(int egress, int spoiled_before, string label);
      int spoiled = board.spoiled[egress] - spoiled_before;
      if (spoiled != 0)
        step($sformatf("%s: port %0d sent %0d frames with an inverted FCS, the last of %0d bytes", label,
                       egress, spoiled, board.spoiled_length[egress]));
      check(spoiled == 0, $sformatf("%s: no frame with an inverted FCS on port %0d", label, egress));
    endtask

    task test_cut_through_trailers();
      flow_t     flow;
      flow_t     ahead_same;
      flow_t     ahead_other;
      sent_frame frame;
      sent_frame ahead;
      int        spoiled_before;
      int        totals [7] = '{528, 528, 528, 528, 200, 800, 1400};
      int        trailers [7] = '{64, 120, 300, 0, 0, 0, 0};
      int        queued_trailers [3] = '{120, 300, 0};
      int        gaps [6] = '{12, 16, 24, 40, 72, 136};

      // Fill in the largest trailers one at a time, because Verilator 5.046 returns zero for a
      // function call inside an assignment pattern.
      for (int i = 3; i < 7; i++) trailers[i] = egress_largest_trailer(totals[i]);
      queued_trailers[2] = egress_largest_trailer(528);
      foreach (trailers[i])
        if (trailers[i] <= 0 || 14 + totals[i] + trailers[i] > MAX_FRAME_BYTES)
          fail($sformatf("trailer %0d does not fit a frame of total length %0d", trailers[i], totals[i]));
      if (queued_trailers[2] != trailers[3]) fail("the queued cases lost the largest trailer");
      power_on();
      configure(4);

      // bindings to port 7 from port 3, and from port 2 on address 3
      flow       = make_flow(3, 0, 17, 48000, 1);
      ahead_same = make_flow(3, 1, 17, 48001, 2);
      void'(send_outbound(flow, 18));
      void'(send_outbound(ahead_same, 18));
      drain("bindings of port 3");
      fit_bind(2, 3, 0, 48002, ahead_other);
      clear_counters();
      fit_clear_latency();

      // one frame at a time into an idle egress
      step("lone cut-through frames with trailers from port 3 to port 7");
      foreach (totals[i]) begin
        string label = $sformatf("total %0d, trailer %0d", totals[i], trailers[i]);
        spoiled_before = board.spoiled[7];
        frame = egress_trailer_frame(flow, totals[i], trailers[i]);
        drain(label);
        egress_check_left(frame, 7, totals[i], label);
        egress_check_spoiled(7, spoiled_before, label);
      end

      // a full-size frame of port 3 just ahead on the same egress
      step("full-size frame from port 3, then the trailer frame after gaps of 12 to 136 bytes");
      foreach (queued_trailers[t])
        foreach (gaps[g]) begin
          string label = $sformatf("behind port 3, gap %0d, trailer %0d", gaps[g], queued_trailers[t]);
          spoiled_before = board.spoiled[7];
          ahead = send_outbound(ahead_same, MAX_FRAME_BYTES - 42, gaps[g]);
          frame = egress_trailer_frame(flow, 528, queued_trailers[t]);
          drain(label);
          egress_check_left(ahead, 7, MAX_FRAME_BYTES - 14, {label, ", frame ahead"});
          egress_check_left(frame, 7, 528, label);
          egress_check_spoiled(7, spoiled_before, label);
        end

      // A full-size frame of port 2 holds the sink while the trailer frame arrives on port 3. The
      // offset of its start from the end of the long frame is swept so that port 7 starts it
      // straight after the long frame at some point.
      step("full-size frame from port 2, then the trailer frame on port 3 at offsets of -1,200 to 1,200 ns");
      foreach (queued_trailers[t])
        for (int offset = -1200; offset <= 1200; offset += 150) begin
          string   label = $sformatf("behind port 2, offset %0d ns, trailer %0d", offset, queued_trailers[t]);
          realtime start;
          spoiled_before = board.spoiled[7];
          ahead = send_outbound(ahead_other, MAX_FRAME_BYTES - 42);
          while (ahead.t_da == 0) #1;

          // the long frame ends 1,522 bytes after its destination address
          start = ahead.t_da + 8.0 * (MAX_FRAME_BYTES + 4) + offset - 64.0;
          #(start - $realtime);
          frame = egress_trailer_frame(flow, 528, queued_trailers[t]);
          drain(label);
          step($sformatf("%s: its destination address arrived %0.0f ns after the long frame ended", label,
                         frame.t_da - ahead.t_end));
          egress_check_left(ahead, 7, MAX_FRAME_BYTES - 14, {label, ", frame ahead"});
          egress_check_left(frame, 7, 528, label);
          egress_check_spoiled(7, spoiled_before, label);
        end

      step($sformatf("port 7: %0d frames with an inverted FCS in all", board.spoiled[7]));
      compare_counters("trailers");
    endtask

    // ------------------------------------------------------------ latency over receive clock phases

    // Start the next period of every provider receive clock at one instant, a phase after a
    // multiple of 160 ns from the first rising edge of clk25 (20 ns). Every PLL clock has a whole
    // number of periods in 160 ns on both grades, so a phase means the same relation to tx_clk
    // and core_clk wherever it is applied.
    task egress_align_provider_clocks(input real phase_ns, output realtime aligned_at);
      int late = 0;
      aligned_at = 20.0 + 160.0 * $ceil(($realtime + 1000.0) / 160.0) + phase_ns;
      for (int p = NUM_SUB_PORTS; p < NUM_PORTS; p++) phy_align_at[p] = aligned_at;
      #(aligned_at + 4.0 - $realtime);
      for (int p = NUM_SUB_PORTS; p < NUM_PORTS; p++) if (phy_align_at[p] != 0) late++;
      if (late != 0) fail($sformatf("%0d provider receive clocks were not aligned at %0.0f ns", late, aligned_at));
    endtask

    // Check that the first frames of ports 4 to 7 after an alignment arrived together
    task egress_check_in_phase(sent_frame first [NUM_EXT_ADDR], realtime aligned_at, string label);
      realtime earliest = first[0].t_da;
      realtime latest = first[0].t_da;
      foreach (first[a]) begin
        if (first[a].t_da < earliest) earliest = first[a].t_da;
        if (first[a].t_da > latest) latest = first[a].t_da;
      end
      step($sformatf("%s: first destination addresses %0.3f to %0.3f ns after the aligned period began",
                     label, earliest - aligned_at, latest - aligned_at));
      check(latest - earliest < 1.0, $sformatf("%s: first frames of ports 4 to 7 in phase", label));
    endtask

    task test_latency_phases();
      flow_t   bound [4];
      real     limit = fit_limit();
      real     worst [8];
      real     overall = 0;
      realtime aligned_at;
      int      frames;
      int      count;
      power_on();
      configure(4);
      clear_counters();
      bind_port0_all_addresses(bound, 17);
      if (!$value$plusargs("FRAMES=%d", frames)) frames = 256;

      // the four provider lanes at 20 % each into port 0, their first frames in phase
      for (int phase = 0; phase < 8; phase++) begin
        sent_frame first [NUM_EXT_ADDR];
        step($sformatf("phase %0d ns: %0d frames on each of ports 4 to 7 at 20 %% into port 0", phase, frames));
        fit_clear_latency();
        egress_align_provider_clocks(real'(phase), aligned_at);
        for (int a = 0; a < NUM_EXT_ADDR; a++) begin
          first[a] = send_inbound(bound[a], 18, random_range(300, 396));
          for (int i = 1; i < frames; i++) void'(send_inbound(bound[a], 18, random_range(300, 396)));
        end
        drain($sformatf("phase %0d ns", phase));
        egress_check_in_phase(first, aligned_at, $sformatf("phase %0d ns", phase));
        worst[phase] = short_latency(0, count);
        if (worst[phase] > overall) overall = worst[phase];
        check(count == NUM_EXT_ADDR * frames, $sformatf("phase %0d ns: %0d 64-byte frames measured", phase, count));
        check(worst[phase] <= limit, $sformatf("phase %0d ns: worst 64-byte latency %0.0f ns (limit %0.0f)",
                                               phase, worst[phase], limit));
        latency_histogram(0);
      end

      foreach (worst[phase]) step($sformatf("phase %0d ns: worst %0.0f ns", phase, worst[phase]));
      step($sformatf("worst 64-byte latency over every phase %0.0f ns (limit %0.0f)", overall, limit));
      compare_counters("phases");
    endtask

    task run_egress_fault_test(string name, output bit found);
      found = 1'b1;
      case (name)
        "test_cut_through_trailers": test_cut_through_trailers();
        "test_latency_phases":       test_latency_phases();
        default: found = 1'b0;
      endcase
    endtask
