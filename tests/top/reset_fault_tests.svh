// Reset and status fault tests

    // Pins and probe values copied in by the testbench
    logic [3:0] status_lights;
    logic       button_pin;
    realtime    run_limit_ns;
    bit         sweep_on;
    int         sweeps_started;
    int         sweep_cycles;
    realtime    sweep_started_at;

    // ------------------------------------------------------------ status lights

    typedef struct {
      logic [31:0] status;
      logic [3:0]  lights;
      realtime     issued;
      realtime     answered;
    } light_sample_t;

    light_sample_t light_samples [$];

    // Read STATUS and take the lights as the response arrives
    task lights_read_status(output light_sample_t sample);
      sample.issued = $realtime;
      reg_read(16'h0006, sample.status);
      sample.lights = status_lights;
      sample.answered = $realtime;
      light_samples.push_back(sample);
    endtask

    function string lit_text(bit lit);
      if (lit) return "lit";
      return "dark";
    endfunction

    function string lights_text(light_sample_t sample);
      return $sformatf("STATUS %h (sweep %0d, isolated %h), led %b", sample.status, sample.status[0],
                       sample.status[31:24], sample.lights);
    endfunction

    // Judge the lights of every read whose state the next read confirms. STATUS is sampled in the
    // core before each response, and the sweep and the joins each change only once here, so two
    // reads with the same sweep and isolation bits bound an interval holding the response between
    // them. Return how many reads were judged in each of the three states.
    task lights_judge(input string phase, output int sweeping, output int isolated, output int clear);
      int wrong [4];
      sweeping = 0;
      isolated = 0;
      clear = 0;
      foreach (wrong[i]) wrong[i] = 0;
      for (int i = 0; i + 1 < light_samples.size(); i++) begin
        light_sample_t sample = light_samples[i];
        light_sample_t next = light_samples[i + 1];
        bit            any_isolated = sample.status[31:24] != 0;
        string         where = $sformatf("%s, read at %0.0f ns: %s", phase, sample.answered, lights_text(sample));

        // the read itself is a message from the host, received before its response
        if (!sample.lights[3]) begin
          if (wrong[3]++ < 3) fail($sformatf("led[3] dark right after a register access, %s", where));
        end
        if (!sample.lights[0]) begin
          if (wrong[0]++ < 3) fail($sformatf("led[0] dark after power-on reset ended, %s", where));
        end
        if (next.status[0] != sample.status[0] || next.status[31:24] != sample.status[31:24]) continue;
        if (sample.status[0]) sweeping++;
        else if (any_isolated) isolated++;
        else clear++;
        if (sample.lights[1] != any_isolated) begin
          if (wrong[1]++ < 3)
            fail($sformatf("led[1] %s while %s is isolated, %s", lit_text(sample.lights[1]),
                           any_isolated ? string'("a port") : string'("no port"), where));
        end
        if (sample.lights[2] != sample.status[0]) begin
          if (wrong[2]++ < 3)
            fail($sformatf("led[2] %s while the table sweep %s, %s", lit_text(sample.lights[2]),
                           sample.status[0] ? string'("runs") : string'("has ended"), where));
        end
      end
      checks++;
      step($sformatf("%s: %0d reads judged with the sweep running, %0d with ports isolated and no sweep, %0d with neither; wrong led[0] %0d, led[1] %0d, led[2] %0d, led[3] %0d",
                     phase, sweeping, isolated, clear, wrong[0], wrong[1], wrong[2], wrong[3]));
      light_samples.delete();
    endtask

    task test_status_lights();
      light_sample_t sample;
      realtime       released;
      realtime       lit_at;
      realtime       limit;
      realtime       last_issued;
      realtime       last_answered;
      int            held_samples = 0;
      int            held_lit = 0;
      realtime       first_lit_held = 0;
      int            sweeping;
      int            isolated;
      int            clear;
      int            lit_samples = 0;
      int            dark_samples = 0;
      int            early_dark = 0;
      int            late_lit = 0;
      run_limit_ns = 130.0e6;

      // Hold the button from power-up. The PLL model locks after 16 edges of clk25 (640 ns).
      step("rst_button_n held low for 5 us from power-up, clk25 running");
      test_reset_button = 1;
      while ($realtime < 5000.0) begin
        #10;
        if (!button_pin) begin
          held_samples++;
          if (status_lights[0]) begin
            if (held_lit == 0) first_lit_held = $realtime;
            held_lit++;
          end
        end
      end
      check(held_samples >= 400, $sformatf("rst_button_n seen low in %0d samples 10 ns apart", held_samples));
      check(held_lit == 0, held_lit == 0 ? "led[0] stayed dark while power-on reset held"
                                         : $sformatf("led[0] lit in %0d of %0d samples while rst_button_n was low, first at %0.0f ns",
                                                     held_lit, held_samples, first_lit_held));

      // release, then allow 1 us for the synchronizers
      test_reset_button = 0;
      while (!button_pin) #1;
      released = $realtime;
      lit_at = 0;
      while ($realtime < released + 1000.0 && lit_at == 0) begin
        #1;
        if (status_lights[0]) lit_at = $realtime;
      end
      check(lit_at != 0, lit_at != 0 ? $sformatf("led[0] lit %0.0f ns after rst_button_n rose", lit_at - released)
                                     : "led[0] still dark 1 us after rst_button_n rose");

      // Read STATUS from the release on. The first reads wait in the FIFO until the bridge leaves
      // reset, which is still inside the table sweep on both grades.
      step("every port isolated and the table sweep running after power-up");
      limit = $realtime + 600000.0;
      do lights_read_status(sample);
      while ((sample.status[31:24] != 0 || sample.status[0]) && $realtime < limit);
      check(sample.status[31:24] == 0 && !sample.status[0], $sformatf("ports joined and sweep ended, %s", lights_text(sample)));
      for (int i = 0; i < 2; i++) lights_read_status(sample);
      lights_judge("power-up", sweeping, isolated, clear);
      check(sweeping > 0, "lights judged while the power-up sweep ran with every port isolated");
      check(isolated > 0, "lights judged while ports were isolated after the sweep");
      check(clear > 0, "lights judged with every port joined and no sweep");

      // stop the receive clock of port 5 until STATUS shows it isolated
      step("receive clock of port 5 stopped, no sweep");
      phy_stopped[5] = 1;
      limit = $realtime + 20000.0;
      do lights_read_status(sample);
      while (!sample.status[29] && $realtime < limit);
      check(sample.status[29] == 1, $sformatf("port 5 isolated, %s", lights_text(sample)));
      for (int i = 0; i < 6; i++) lights_read_status(sample);
      lights_judge("port 5 isolated", sweeping, isolated, clear);
      check(isolated >= 5 && sweeping == 0, "lights judged with port 5 isolated and no sweep");

      step("receive clock of port 5 back");
      phy_stopped[5] = 0;
      limit = $realtime + 600000.0;
      do begin
        #10000;
        lights_read_status(sample);
      end while (sample.status[31:24] != 0 && $realtime < limit);
      check(sample.status[31:24] == 0, $sformatf("port 5 rejoined, %s", lights_text(sample)));
      for (int i = 0; i < 2; i++) lights_read_status(sample);
      lights_judge("port 5 rejoined", sweeping, isolated, clear);
      check(clear > 0, "lights judged with every port joined again");

      // Stop every receive clock to shorten the run, then leave the host quiet. The last read is
      // the last message, and led[3] must stay lit for 100 ms after it and go dark then. A margin
      // of 1 ms on either side allows for a timer that counts in coarser ticks.
      step("no message from the host for 102 ms");
      $fflush();
      for (int p = 0; p < NUM_PORTS; p++) phy_stopped[p] = 1;
      #20000;
      last_issued = $realtime;
      reg_read(16'h0000, sample.status);
      last_answered = $realtime;
      check(status_lights[3] == 1, $sformatf("led[3] lit right after the last register access, led %b", status_lights));
      while ($realtime < last_answered + 102.0e6) begin
        #100000;
        if ($realtime <= last_issued + 99.0e6) begin
          lit_samples++;
          if (!status_lights[3]) begin
            if (early_dark == 0)
              step($sformatf("led[3] dark %0.3f ms after the last message", ($realtime - last_issued) / 1.0e6));
            early_dark++;
          end
        end else if ($realtime >= last_answered + 101.0e6) begin
          dark_samples++;
          if (status_lights[3]) late_lit++;
        end
        if (int'(($realtime - last_answered) / 100000.0) % 100 == 0) begin
          step($sformatf("%0.0f ms without a message, led %b", ($realtime - last_answered) / 1.0e6, status_lights));
          $fflush();
        end
      end
      check(lit_samples >= 980 && early_dark == 0,
            $sformatf("led[3] lit in %0d of %0d samples up to 99 ms after the last message", lit_samples - early_dark,
                      lit_samples));
      check(dark_samples >= 5 && late_lit == 0,
            $sformatf("led[3] dark in %0d of %0d samples from 101 ms after the last message", dark_samples - late_lit,
                      dark_samples));
      check(status_lights[0] == 1, $sformatf("led[0] still lit at the end, led %b", status_lights));
    endtask

    // ------------------------------------------------------------ transmit reset against a cut-through frame

    // Send a 454-byte frame from port 0 to port 4 and write RESET_PULSE bit 16 once the frame has
    // been arriving for the given time. Return the offset achieved, measured from the first
    // preamble edge on port 0 to the bridge taking the last byte of the write.
    task offset_trial(input flow_t flow, input realtime offset, inout realtime lead,
                      output realtime achieved, output string outcome, output bit good);
      logic [31:0] forwarded [2];
      logic [31:0] refused [2];
      logic [31:0] tx_bad [2];
      int          spoiled_before = board.spoiled[4];
      int          whole_before = fit_delivered(4, 450, 450);
      int          whole;
      int          spoiled;
      int          forwarded_delta;
      int          refused_delta;
      int          tx_bad_delta;
      logic [7:0]  tag;
      logic [7:0]  status;
      logic [31:0] value;
      realtime     queued;
      realtime     taken;
      sent_frame   frame;
      unit_port_counter(0, CNT_FORWARDED, forwarded[0]);
      unit_port_counter(0, CNT_DROP_EGRESS, refused[0]);
      unit_port_counter(4, CNT_TX_BAD, tx_bad[0]);

      // start the frame, then queue the write so that its last byte is taken at the offset
      frame = send_outbound(flow, fit_payload(454));
      while (!frame.started) #1;
      #(offset - lead);
      while (bus_busy) #1;
      bus_busy = 1;
      queued = $realtime;
      tag = unit_queue_access(1'b1, 16'h0004, 32'h0001_0000);
      unit_bytes_taken(taken);
      lead = taken - queued;
      wait_response(tag, value, status, 200000);
      bus_busy = 0;
      if (status != 0) fail($sformatf("RESET_PULSE write answered with status %0d", status));
      while (!frame.finished || frame.t_da == 0) #100;
      achieved = taken - (frame.t_da - 64.0);

      // the frame takes 3.7 us to send, and the counters settle within 100 ns
      #8000;
      unit_port_counter(0, CNT_FORWARDED, forwarded[1]);
      unit_port_counter(0, CNT_DROP_EGRESS, refused[1]);
      unit_port_counter(4, CNT_TX_BAD, tx_bad[1]);
      whole = fit_delivered(4, 450, 450) - whole_before;
      spoiled = board.spoiled[4] - spoiled_before;
      forwarded_delta = int'(forwarded[1] - forwarded[0]);
      refused_delta = int'(refused[1] - refused[0]);
      tx_bad_delta = int'(tx_bad[1] - tx_bad[0]);

      // sort the outcome
      good = 1;
      if (whole == 1 && spoiled == 0 && forwarded_delta == 1 && refused_delta == 0 && tx_bad_delta == 0)
        outcome = "left whole";
      else if (whole == 0 && spoiled == 1 && forwarded_delta == 1 && refused_delta == 0 && tx_bad_delta == 1)
        outcome = "left with an inverted FCS, counted in TX_BAD";
      else if (whole == 0 && spoiled == 0 && forwarded_delta == 0 && refused_delta == 1)
        outcome = "refused, counted in DROP_EGRESS";
      else begin
        good = 0;
        if (whole == 0 && spoiled == 0 && forwarded_delta == 1 && refused_delta == 0)
          outcome = "LOST: FORWARDED of port 0 rose and DROP_EGRESS did not, but nothing left port 4";
        else
          outcome = "UNEXPECTED";
        outcome = $sformatf("%s (left whole %0d, inverted FCS %0d, FORWARDED +%0d, DROP_EGRESS +%0d, TX_BAD of port 4 +%0d)",
                            outcome, whole, spoiled, forwarded_delta, refused_delta, tx_bad_delta);
      end
    endtask

    task test_transmit_reset_offsets();
      flow_t   flow;
      realtime offsets [$];
      realtime lead = 150.0;
      realtime achieved;
      string   outcome;
      bit      good;
      int      whole = 0;
      int      lost = 0;
      int      counts [string];
      power_on();
      configure(4);
      reg_write(16'h000D, 32'hFFFF_FFFF);
      flow = make_flow(0, 0, 17, 52000, 1);
      void'(send_outbound(flow, 18));
      drain("binding");
      check(board.model.tbl.lookup_int(unit_key(flow)).result == RESULT_HIT, "binding from port 0 to port 4 made");

      // 36 offsets 125 ns apart, then 25 ns steps around the offsets that lose the frame
      for (int k = 0; k < 36; k++) offsets.push_back(300.0 + 125.0 * k);
      for (int k = 0; k < 41; k++) offsets.push_back(300.0 + 25.0 * k);
      step($sformatf("454-byte cut-through frames from port 0 to port 4, RESET_PULSE bit 16 at %0d offsets",
                     offsets.size()));
      uncertain_window = 1;
      board.optional_until = 1.0e15;
      foreach (offsets[i]) begin
        offset_trial(flow, offsets[i], lead, achieved, outcome, good);
        $display("    offset %0.0f ns (achieved %0.1f ns): %s", offsets[i], achieved, outcome);
        if (!good) begin
          lost++;
          fail($sformatf("transmit reset %0.1f ns after the frame began to arrive on port 0: %s", achieved, outcome));
        end
        if (counts.exists(outcome)) counts[outcome]++;
        else counts[outcome] = 1;
      end
      uncertain_window = 0;
      drain("offsets");
      board.optional_until = $realtime + 30000.0;
      foreach (counts[text]) step($sformatf("%0d trials: %s", counts[text], text));
      check(lost == 0, $sformatf("%0d of %0d trials lost the frame or counted it wrongly", lost, offsets.size()));
    endtask

    // ------------------------------------------------------------ poison sweeps on an idle engine

    // Run each host insert in the model first, so the table check after its commit agrees
    task host_insert_udp(int count, output int_key_t keys [$], output logic [13:0] pointers [$]);
      logic [31:0] table_status;
      logic [31:0] value;
      keys.delete();
      pointers.delete();
      step($sformatf("%0d host inserts on subscriber port 0", count));
      for (int i = 0; i < count; i++) begin
        int_key_t     key = '{addr: subscriber_ip(0, i % 4), port: 16'(30000 + i), proto: PROTO_UDP};
        insert_resp_t made = board.model.host_insert(key, 0, int'(board.model.sub_addr_index[0]));
        reg_write(16'h2002, key.addr);
        reg_write(16'h2003, {10'd0, 2'(board.model.sub_addr_index[0]), 2'd0, 2'(PROTO_UDP), key.port});
        table_command(1, table_status);
        if (table_status[3:2] != 2'(INSERT_NEW) || made.result != INSERT_NEW)
          fail($sformatf("host insert %0d: result %0d, model %s", i, table_status[3:2], made.result.name()));
        keys.push_back(key);
        pointers.push_back(made.ptr);
      end
      reg_read(16'h201A, value);
      check(value[13:0] == 14'(count), $sformatf("TBL_BOUND %0d after the inserts", value[13:0]));
    endtask

    // Flip two bits of a bound record, then send one outbound frame of its key from port 0
    task poison_binding(int index, int_key_t key, logic [13:0] pointer);
      logic [31:0]  table_status;
      lookup_resp_t lookup = board.model.tbl.lookup_int(key);
      check(lookup.result == RESULT_HIT && lookup.ptr == pointer, $sformatf("record %0d still bound", pointer));
      step($sformatf("double-bit error in record %0d and one outbound frame of its key", lookup.ptr));
      board.flipped[int'(lookup.ptr)] = 1;
      reg_write(16'h2005, 32'(lookup.ptr));
      reg_write(16'h2008, 32'h0000_0300);
      reg_write(16'h2009, 32'h0);
      reg_write(16'h200A, 32'h0);
      table_command(9, table_status);
      sweeps_started = 0;
      begin
        packet     pkt = outbound_packet(0, index % 4, 17, key.port, 1, 16'd53, 18);
        octets_t   bytes = pkt.build();
        out_frame  item = new();
        sent_frame outbound;

        // Set the outcome by hand, because the model has no ECC.
        item.egress = HOST;
        item.source = 0;
        item.reason = EXC_UNCORRECTABLE;
        item.bytes  = bytes;
        board.add_expected(item);
        outbound = send(0, bytes);
        outbound.unmodelled = 1;
        board.model.exc_count[0][EXC_UNCORRECTABLE] += 1;
        board.port_extra[0][CNT_RX_FRAMES] += 1;
        board.port_extra[0][CNT_RX_GOOD] += 1;
        board.port_extra[0][CNT_LOOKUP_MISS] += 1;
      end
    endtask

    // Wait for the sweep to start, look at the registers 4,000 cycles on, then time it up to 100 us
    task check_sweep_time(output bit started);
      logic [31:0] poison;
      logic [31:0] events;
      real         core_period = 1000.0 / core_mhz;
      realtime     limit = $realtime + 50000.0;
      realtime     deadline;
      while (sweeps_started == 0 && $realtime < limit) #10;
      check(sweeps_started == 1, $sformatf("the poison sweep started (%0d sweeps seen by the probe)", sweeps_started));
      started = sweeps_started != 0;
      if (!started) return;
      deadline = sweep_started_at + 4000.0 * core_period;
      step($sformatf("sweep started at %0.0f ns, limit %0.0f ns (4,000 core cycles)", sweep_started_at, deadline));
      if (deadline > $realtime) #(deadline - $realtime);
      reg_read(16'h2018, poison);
      reg_read(16'h000C, events);
      check(!poison[16], $sformatf("POISON_STATUS shows the sweep ended 4,000 cycles after it started, reads %h", poison));
      check(events[25], $sformatf("SWEEP_DONE raised 4,000 cycles after the sweep started, EVENT_STATUS %h", events));
      check(events[24], $sformatf("RECORD_POISONED raised, EVENT_STATUS %h", events));

      // say how long it took, or that it has not ended 100 us on
      limit = sweep_started_at + 100000.0;
      while (sweep_on && $realtime < limit) #100;
      if (sweep_on) begin
        reg_read(16'h2018, poison);
        step($sformatf("the sweep still runs %0.0f us after it started (%0d cycles), POISON_STATUS %h",
                       ($realtime - sweep_started_at) / 1000.0, sweep_cycles, poison));
      end else
        step($sformatf("the sweep took %0d core cycles", sweep_cycles));
      if (sweep_on)
        fail($sformatf("poison sweep on an idle engine not ended within 4,000 cycles, still running after %0d",
                       sweep_cycles));
      else
        check(sweep_cycles <= 4000, $sformatf("poison sweep on an idle engine within 4,000 cycles, took %0d", sweep_cycles));
    endtask

    task test_poison_sweep_idle();
      int_key_t    keys [$];
      logic [13:0] pointers [$];
      logic [31:0] table_status;
      logic [31:0] value;
      bit          started;
      power_on();
      configure(4);
      reg_write(16'h000D, 32'hFFFF_FFFF);
      host_insert_udp(70, keys, pointers);

      // The testbench follows each host delete into the model from the pool
      step("64 host DELETE_POINTERs in a row, filling the quarantine");
      for (int i = 0; i < 64; i++) begin
        reg_write(16'h2005, 32'(pointers[i]));
        table_command(3, table_status);
        if (table_status[6]) fail($sformatf("DELETE_POINTER %0d of pointer %0d reported not found", i, pointers[i]));
      end
      reg_read(16'h201A, value);
      check(value[13:0] == 6, $sformatf("TBL_BOUND %0d after the deletes", value[13:0]));
      check(board.model.tbl.get_quarantine_count() == 64,
            $sformatf("the model holds %0d records in quarantine", board.model.tbl.get_quarantine_count()));
      clear_counters();

      poison_binding(66, keys[66], pointers[66]);
      check_sweep_time(started);
      if (!started) return;
      reg_read(16'h0105, value);
      check(value == 1, $sformatf("RECORDS_POISONED %0d", value));
      board.global_extra[GLB_RECORDS_POISONED] = 1;
      drain("poison sweep");
      check(events_seen[25] == 1, $sformatf("SWEEP_DONE event message received, events %h", events_seen));
      if (!sweep_on) compare_counters("poison sweep");
    endtask

    // The record of an earlier sweep heads a full quarantine that has seen 63 counted operations
    task test_poison_sweep_quarantine_head();
      int_key_t    keys [$];
      logic [13:0] pointers [$];
      logic [31:0] table_status;
      logic [31:0] value;
      logic [31:0] events;
      realtime     limit;
      bit          started;
      int          first = 66;
      int          second = 67;
      power_on();
      configure(4);
      reg_write(16'h000D, 32'hFFFF_FFFF);
      host_insert_udp(70, keys, pointers);
      clear_counters();

      // sweep the first record into the empty quarantine
      poison_binding(first, keys[first], pointers[first]);
      check_sweep_time(started);
      if (!started) return;
      reg_read(16'h0105, value);
      check(value == 1, $sformatf("RECORDS_POISONED %0d after the first sweep", value));
      reg_read(16'h201A, value);
      check(value[13:0] == 69, $sformatf("TBL_BOUND %0d after the first sweep", value[13:0]));

      // Clear the two events once their message is in, so the second sweep must raise them again
      limit = $realtime + 20000.0;
      while (!events_seen[25] && $realtime < limit) #100;
      check(events_seen[25] == 1, $sformatf("SWEEP_DONE event message after the first sweep, events %h", events_seen));
      reg_write(16'h000C, 32'h0300_0000);
      reg_read(16'h000C, events);
      check(events[25:24] == 2'b00, $sformatf("EVENT_STATUS %h after clearing the poison events", events));
      events_seen = '0;

      // The testbench follows each host delete into the model from the pool
      step("63 host DELETE_POINTERs in a row, filling the quarantine behind the swept record");
      for (int i = 0; i < 63; i++) begin
        reg_write(16'h2005, 32'(pointers[i]));
        table_command(3, table_status);
        if (table_status[6]) fail($sformatf("DELETE_POINTER %0d of pointer %0d reported not found", i, pointers[i]));
      end
      reg_read(16'h201A, value);
      check(value[13:0] == 6, $sformatf("TBL_BOUND %0d after the deletes", value[13:0]));
      check(board.model.tbl.get_quarantine_count() == 64,
            $sformatf("the model holds %0d records in quarantine", board.model.tbl.get_quarantine_count()));

      // sweep the second record with nothing behind it
      poison_binding(second, keys[second], pointers[second]);
      check_sweep_time(started);
      if (!started) return;
      reg_read(16'h0105, value);
      check(value == 2, $sformatf("RECORDS_POISONED %0d after the second sweep", value));
      reg_read(16'h201A, value);
      check(value[13:0] == 5, $sformatf("TBL_BOUND %0d after the second sweep", value[13:0]));
      board.global_extra[GLB_RECORDS_POISONED] = 2;
      drain("second poison sweep");
      check(events_seen[24] == 1, $sformatf("RECORD_POISONED event message for the second record, events %h", events_seen));
      check(events_seen[25] == 1, $sformatf("SWEEP_DONE event message after the second sweep, events %h", events_seen));
      compare_counters("second poison sweep");
    endtask

    task run_reset_fault_test(string name, output bit found);
      found = 1'b1;
      case (name)
        "test_status_lights":                test_status_lights();
        "test_transmit_reset_offsets":       test_transmit_reset_offsets();
        "test_poison_sweep_idle":            test_poison_sweep_idle();
        "test_poison_sweep_quarantine_head": test_poison_sweep_quarantine_head();
        default: found = 1'b0;
      endcase
    endtask
