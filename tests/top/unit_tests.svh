// Tests of the units and domain resets

    // ------------------------------------------------------------ host messages

    // Queue a register write or read without waiting for its response
    function logic [7:0] unit_queue_access(bit write, logic [15:0] address, logic [31:0] value);
      logic [7:0] tag = host_next_tag;
      host_next_tag = host_next_tag + 8'd1;
      send_byte(write ? 8'h02 : 8'h01);
      send_byte(tag);
      send_byte(address[15:8]);
      send_byte(address[7:0]);
      if (write) for (int i = 3; i >= 0; i--) send_byte(value[8 * i +: 8]);
      return tag;
    endfunction

    // Wait until the bridge has read every queued byte, polled at 1 ns
    task unit_bytes_taken(output realtime taken);
      while (host_to_device.size() != 0) #1;
      taken = $realtime;
    endtask

    // Inject a frame through the bridge and hand it to the model
    function void unit_inject(int egress, octets_t frame, bit uncertain = 0);
      send_byte(8'h03);
      send_byte(8'(egress));
      send_byte(8'(frame.size() >> 8));
      send_byte(8'(frame.size()));
      foreach (frame[i]) send_byte(frame[i]);
      board.injected(egress, frame, uncertain);
    endfunction

    // Read one port counter
    task unit_port_counter(input int port, input int counter, output logic [31:0] value);
      reg_read(port_register(port, port_counter_offset(counter)), value);
    endtask

    // Run a table command with its key arguments and return TBL_STATUS
    task unit_find(input int_key_t key, output logic [31:0] table_status,
                   output logic [31:0] record_high);
      reg_write(16'h2002, key.addr);
      reg_write(16'h2003, {14'd0, 2'(key.proto), key.port});
      table_command(7, table_status);
      reg_read(16'h2013, record_high);
    endtask

    function int_key_t unit_key(flow_t flow);
      int_key_t key;
      key.addr  = subscriber_ip(flow.port, flow.host_index);
      key.port  = flow.sport;
      key.proto = flow.proto == 6 ? PROTO_TCP : flow.proto == 17 ? PROTO_UDP : PROTO_ICMP;
      return key;
    endfunction

    // Send a frame of an established flow
    function sent_frame unit_established(int port, int payload, int gap = 12);
      flow_t candidates [$];
      foreach (flows[k])
        if ((port < NUM_SUB_PORTS && flows[k].port == port)
            || (port >= NUM_SUB_PORTS
                && int'(board.model.addr_owner[board.model.sub_addr_index[flows[k].port]]) == port))
          candidates.push_back(flows[k]);
      if (candidates.size() == 0) return null;
      if (port < NUM_SUB_PORTS) return send_outbound(candidates[$urandom % candidates.size()], payload, gap);
      return send_inbound(candidates[$urandom % candidates.size()], payload, gap);
    endfunction

    // ------------------------------------------------------------ exception path

    // Build an exception frame of one kind (0 fragment, 1 ICMP error, 2 IPv4 options, 3 TTL expiry).
    // Give every frame its own ports, because the lane reads no ports from a fragment or an options
    // frame, so the scoreboard must not order those against other frames of the same ports.
    function octets_t unit_exception_frame(int port, int kind, int variant);
      packet pkt = outbound_packet(port % NUM_SUB_PORTS, variant % 4, 17, 16'(6000 + 16 * kind + variant),
                                   1, 16'd53, 20 + 4 * variant);
      bit [7:0] error_types [5] = '{8'd3, 8'd4, 8'd5, 8'd11, 8'd12};
      if (port >= NUM_SUB_PORTS) begin
        pkt.dst_mac  = board.model.port_mac[port];
        pkt.src_mac  = next_hop(port);
        pkt.src      = server_ip(2);
        pkt.dst      = ext_ip(int'(port) - NUM_SUB_PORTS);
        pkt.src_port = 16'd53;
        pkt.dst_port = 16'(7000 + 16 * kind + variant);
      end
      case (kind)
        0: case (variant % 3)
             0:       pkt.fragment = 16'h2000;
             1:       pkt.fragment = 16'h00B9;
             default: pkt.fragment = 16'h4010;
           endcase
        1: begin
          pkt.protocol  = 8'd1;
          pkt.icmp_type = error_types[variant % 5];
          pkt.icmp_code = 8'(variant);
        end
        2: pkt.ihl = 4'(6 + 2 * variant);
        default: pkt.ttl = 8'(variant % 2);
      endcase
      return pkt.build();
    endfunction

    task test_exception_path();
      exception_t  reasons [4] = '{EXC_FRAGMENT, EXC_ICMP_ERROR, EXC_IP_OPTIONS, EXC_TTL};
      int          frames_before;
      power_on();
      configure(4);
      mixed_traffic(6, 1'b0, 3);
      drain("bindings");
      clear_counters();
      frames_before = host_frames;

      // Send one exception frame every 3 us, below the rate of the host link, because a frame
      // dropped for lack of room in the exception queue is not predicted by the model.
      step("fragments, ICMP errors, IPv4 options and TTL expiry on every port, between established frames");
      for (int variant = 0; variant < 5; variant++)
        for (int kind = 0; kind < 4; kind++)
          for (int p = 0; p < NUM_PORTS; p++) begin
            void'(send(p, unit_exception_frame(p, kind, variant), traffic_gap()));
            void'(unit_established(p, random_range(6, 80), traffic_gap()));
            void'(unit_established((p + 3) % NUM_PORTS, random_range(6, 80), traffic_gap()));
            #3000;
          end
      drain("header exceptions");

      // check the model's reasons
      foreach (reasons[k]) begin
        int count = 0;
        for (int p = 0; p < NUM_PORTS; p++) count += board.model.exc_count[p][reasons[k]];
        check(count == 5 * NUM_PORTS, $sformatf("%0d frames for the host with %s, expected %0d", count,
                                                exception_name(reasons[k]), 5 * NUM_PORTS));
      end
      check(host_frames - frames_before == 20 * NUM_PORTS,
            $sformatf("%0d exception frames reached the host", host_frames - frames_before));
      compare_counters("header exceptions");
    endtask

    // ------------------------------------------------------------ port allocator

    task test_port_range_exhausted();
      flow_t       bound [$];
      flow_t       failed [$];
      logic [31:0] value;
      logic [31:0] table_status;
      int          sport;
      power_on();
      configure(4);
      set_port_range(16'd20000, 16'd20063);
      clear_counters();

      // use internal ports outside the range, so every binding probes the bitmap
      step("80 new flows on port 0 (address 0) and 20 on each other subscriber port, 64 ports per address");
      sport = 30000;
      for (int i = 0; i < 80; i++) begin
        flow_t flow = make_flow(0, i % 4, (i % 3 == 2) ? 6 : 17, sport++, i % 5);
        void'(send_outbound(flow, 18, 300));
        flows.push_back(flow);
        if (i % 4 == 0)
          for (int p = 1; p < NUM_SUB_PORTS; p++) begin
            flow_t other = make_flow(p, i % 4, 17, sport++, i % 5);
            void'(send_outbound(other, 18, 300));
            flows.push_back(other);
          end
      end
      drain("exhaustion");
      check(board.model.global_count[GLB_INSERT_FAIL_PORT] == 16,
            $sformatf("the model failed %0d inserts for lack of a port, expected 16",
                      board.model.global_count[GLB_INSERT_FAIL_PORT]));
      check(board.model.exc_count[0][EXC_INSERT_FAIL] == 16, "16 frames of port 0 went to the host");
      for (int p = 1; p < NUM_SUB_PORTS; p++)
        check(board.model.port_count[p][CNT_INSERT_NEW] == 20, $sformatf("port %0d made its 20 bindings", p));
      compare_counters("exhaustion");

      // keep all four addresses busy
      step("replies on all four addresses, new flows on ports 1 to 3, and more misses on port 0");
      clear_counters();
      foreach (flows[k]) begin
        if (flows[k].port != 0) void'(send_outbound(flows[k], 30, 100));
        void'(send_inbound(flows[k], 30, 100));
      end
      for (int i = 0; i < 12; i++) begin
        flow_t flow = make_flow(1 + i % 3, i % 4, 6, sport++, 2);
        void'(send_outbound(flow, 18, 200));
        flows.push_back(flow);
        if (i % 3 == 0) void'(send_outbound(make_flow(0, 1, 17, sport++, 3), 18, 200));
      end
      drain("other addresses");
      check(board.model.global_count[GLB_INSERT_FAIL_PORT] == 4, "four more port-0 inserts failed");
      check(board.model.global_count[GLB_INSERTS_NEW] == 12, "twelve bindings made on addresses 1 to 3");
      compare_counters("other addresses");

      // free one port of address 0
      step("host delete of one port-0 binding, then one new port-0 flow binds again");
      begin
        int_key_t key;
        foreach (flows[k])
          if (flows[k].port == 0 && board.model.tbl.lookup_int(unit_key(flows[k])).result == RESULT_HIT) begin
            key = unit_key(flows[k]);
            break;
          end
        reg_write(16'h2002, key.addr);
        reg_write(16'h2003, {14'd0, 2'(key.proto), key.port});
        table_command(2, table_status);
        check(!table_status[6], "host delete found the port-0 binding");
      end
      void'(send_outbound(make_flow(0, 2, 17, sport++, 1), 18));
      void'(send_outbound(make_flow(0, 3, 17, sport++, 1), 18));
      drain("after delete");
      check(board.model.global_count[GLB_INSERTS_NEW] == 13 && board.model.global_count[GLB_INSERT_FAIL_PORT] == 5,
            "the freed port was taken and the next insert failed");
      reg_read(16'h201A, value);
      check(value[13:0] == board.model.tbl.bound_count(), $sformatf("TBL_BOUND %0d, model %0d", value[13:0],
                                                                   board.model.tbl.bound_count()));
      compare_counters("after delete");
    endtask

    // ------------------------------------------------------------ full pool

    task test_pool_full();
      logic [31:0] value;
      int          made = 0;
      int          sport = 1024;
      power_on();
      configure(4);
      clear_counters();

      // bind at about 1 M/s until the model holds every record
      step($sformatf("binding all %0d records", NUM_RECORDS));
      while (board.model.tbl.bound_count() < NUM_RECORDS && made < 2 * NUM_RECORDS) begin
        int batch = NUM_RECORDS - board.model.tbl.bound_count();
        if (batch > 2048) batch = 2048;
        for (int i = 0; i < batch; i++) begin
          flow_t flow = make_flow(made % 4, (made / 4) % 4, (made % 5 == 0) ? 6 : 17, sport, made % 7);
          if (made % 4 == 3) sport++;
          if (made % 97 == 0) flows.push_back(flow);
          made++;
          void'(send_outbound(flow, 6, 420));
          while (queued_frames() > 24) #1000;
        end
        drain($sformatf("%0d flows", made));
        step($sformatf("%0d records bound in the model, %0d slot failures", board.model.tbl.bound_count(),
                       board.model.global_count[GLB_INSERT_FAIL_SLOT]));
      end
      reg_read(16'h201A, value);
      check(value[13:0] == NUM_RECORDS, $sformatf("TBL_BOUND %0d", value[13:0]));

      step("new flows with the pool full go to the host");
      for (int i = 0; i < 16; i++) void'(send_outbound(make_flow(i % 4, 0, 17, 64000 + i, 1), 18, 200));
      for (int i = 0; i < 16; i++) void'(unit_established(i % NUM_PORTS, 18, 200));
      drain("pool full");
      check(board.model.global_count[GLB_INSERT_FAIL_RECORD] == 16,
            $sformatf("the model failed %0d inserts for lack of a record, expected 16",
                      board.model.global_count[GLB_INSERT_FAIL_RECORD]));
      compare_counters("pool full");
    endtask

    // ------------------------------------------------------------ host injection

    task test_host_injection();
      logic [31:0] value;
      power_on();
      configure(4);
      mixed_traffic(6, 1'b0, 2);
      drain("bindings");
      clear_counters();

      step("short, IPv4 and full-size frames injected into every port while the lanes carry traffic");
      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          octets_t frame;
          case (round)
            0: frame = raw_frame({40'h02_77_00_00_00, 8'(p)}, board.model.port_mac[p], 16'h0806, 14 + 4 * p,
                                 $urandom);
            1: begin
              packet pkt = outbound_packet(p % 4, 0, 17, 16'(9900 + p), 6, 16'd9999, 100 + 8 * p);
              frame = pkt.build();
            end
            default: frame = raw_frame({40'h02_77_00_00_00, 8'(p)}, board.model.port_mac[p], 16'h88B5,
                                       1518 - 2 * p, $urandom);
          endcase
          unit_inject(p, frame);
        end
        mixed_traffic(4, 1'b0, 0);
      end
      drain("injection");
      compare_counters("injection");

      // inject into ports that are not ready
      step("injection into ports 1 and 6 while the transmit domain is held in reset");
      reg_write(16'h0005, 32'h0001_0000);
      reg_read(16'h0006, value);
      check(value[16], $sformatf("STATUS shows the transmit domain in reset, %h", value));
      for (int p = 0; p < NUM_PORTS; p++) board.model.set_port_down(p, 1);
      unit_inject(1, raw_frame(48'h02_77_00_00_00_01, board.model.port_mac[1], 16'h0806, 60, $urandom));
      unit_inject(6, raw_frame(48'h02_77_00_00_00_06, board.model.port_mac[6], 16'h0806, 300, $urandom));
      #30000;
      reg_write(16'h0005, 32'h0);
      for (int p = 0; p < NUM_PORTS; p++) board.model.set_port_down(p, 0);
      #5000;
      unit_inject(6, raw_frame(48'h02_77_00_00_00_06, board.model.port_mac[6], 16'h0806, 80, $urandom));
      drain("refused injection");
      check(board.model.global_count[GLB_INJECT_DROPS] == 2, "the model refused both frames");
      compare_counters("refused injection");
    endtask

    // ------------------------------------------------------------ policy and every counter

    task test_policy_counters();
      logic [31:0] value;
      logic [31:0] table_status;
      packet       pkt;
      int          nonzero_port = 0;
      int          nonzero_global = 0;
      int          sport = 33000;
      power_on();
      configure(4);

      // narrow port 2 to 100.64.2.8/29 and open port 3 to every source
      set_subscriber(2, {8'd100, 8'd64, 8'd2, 8'd1}, {8'd100, 8'd64, 8'd2, 8'd8}, 32'hFFFF_FFF8);
      set_subscriber(3, {8'd100, 8'd64, 8'd3, 8'd1}, 32'd0, 32'd0);
      mixed_traffic(4, 1'b0, 3);
      drain("bindings");
      clear_counters();
      board.global_unchecked[GLB_EPOCHS] = 0;

      step("sources inside and outside each port's prefix, to servers and to the gateway");
      for (int p = 0; p < NUM_SUB_PORTS; p++)
        for (int i = 0; i < 3; i++) begin
          pkt = outbound_packet(p, i, 17, 16'(sport++), 1, 16'd53, 20);
          pkt.src = {8'd10, 8'd9, 8'(p), 8'(i)};
          void'(send_packet(p, pkt, 40));
          pkt = outbound_packet(p, i, 17, 16'(sport++), 1, 16'd53, 20);
          pkt.src = {8'd100, 8'd64, 8'(p), 8'(20 + i)};
          void'(send_packet(p, pkt, 40));
          pkt = outbound_packet(p, i, 1, 16'(sport++), 1, 16'd0, 20);
          pkt.src = {8'd10, 8'd9, 8'(p), 8'(i)};
          pkt.dst = {8'd100, 8'd64, 8'(p), 8'd1};
          void'(send_packet(p, pkt, 40));
          pkt = outbound_packet(p, i, 1, 16'(sport++), 1, 16'd0, 20);
          pkt.dst = {8'd100, 8'd64, 8'(p), 8'd1};
          void'(send_packet(p, pkt, 40));
          void'(unit_established(p, 20, 40));
        end
      drain("policy");
      check(board.model.port_count[0][CNT_DROP_POLICY] == 6 && board.model.port_count[1][CNT_DROP_POLICY] == 6,
            "ports 0 and 1 drop both outside sources and the forbidden pings to the gateway");
      check(board.model.port_count[2][CNT_DROP_POLICY] == 9,
            $sformatf("port 2 drops its /24 neighbours outside its /29 too, %0d",
                      board.model.port_count[2][CNT_DROP_POLICY]));
      check(board.model.port_count[3][CNT_DROP_POLICY] == 0, "port 3 allows every source");
      compare_counters("policy");

      // move every counter that can move
      step("errors, exceptions, misses, injection, host commands, a malformed message and refusals");
      clear_counters();
      board.global_unchecked[GLB_EPOCHS] = 0;
      mixed_traffic(16, 1'b1, 1);
      for (int p = 0; p < NUM_PORTS; p++) unit_inject(p, raw_frame({40'h02_77_00_00_00, 8'(p)},
                                                                   board.model.port_mac[p], 16'h0806, 60, $urandom));
      drain("mixed");

      // Run each host insert in the model before the engine commits it. The lanes are quiet here, so
      // no lane commit can meet the model ahead of the table.
      begin
        int_key_t     key;
        insert_resp_t made;
        key = '{addr: subscriber_ip(1, 3), port: 16'd61000, proto: PROTO_UDP};
        made = board.model.host_insert(key, 1, int'(board.model.sub_addr_index[1]));
        reg_write(16'h2002, key.addr);
        reg_write(16'h2003, {10'd0, 2'(board.model.sub_addr_index[1]), 2'd1, 2'(PROTO_UDP), 16'd61000});
        table_command(1, table_status);
        check(table_status[3:2] == 2'(INSERT_NEW) && made.result == INSERT_NEW, "host insert made a binding");
        made = board.model.host_insert(key, 1, int'(board.model.sub_addr_index[1]));
        table_command(1, table_status);
        check(table_status[3:2] == 2'(INSERT_EXISTING) && made.result == INSERT_EXISTING,
              "second host insert found it");
        table_command(2, table_status);
        check(!table_status[6], "host delete found it");
      end

      // empty the port range
      reg_write(16'h0016, 32'h0400_0500);
      board.model.set_port_range(16'h0500, 16'h0400);
      void'(send_outbound(make_flow(0, 2, 17, sport++, 1), 18));
      drain("empty range");
      set_port_range(16'd1024, 16'd65535);

      // send an unknown message type
      send_byte(8'h07);
      board.global_extra[GLB_BRIDGE_MALFORMED] = 1;

      // refuse frames in transmit reset
      reg_write(16'h0005, 32'h0001_0000);
      for (int p = 0; p < NUM_PORTS; p++) board.model.set_port_down(p, 1);
      for (int p = 0; p < NUM_PORTS; p++) void'(unit_established(p, 20, 200));
      unit_inject(2, raw_frame(48'h02_77_00_00_00_02, board.model.port_mac[2], 16'h0806, 60, $urandom));
      drain("refused");
      reg_write(16'h0005, 32'h0);
      for (int p = 0; p < NUM_PORTS; p++) board.model.set_port_down(p, 0);
      #5000;
      reg_read(16'h000C, value);
      check(value[29], $sformatf("BRIDGE_MALFORMED event raised, EVENT_STATUS %h", value));
      compare_counters("every counter");

      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < CNT_PORT_COUNTERS; c++) if (board.expected_port_counter(p, c) != 0) nonzero_port++;
        for (int e = 1; e <= EXC_UNCORRECTABLE; e++) if (board.model.exc_count[p][e] != 0) nonzero_port++;
      end
      for (int c = 0; c < GLB_GLOBAL_COUNTERS; c++) if (board.expected_global_counter(c) != 0) nonzero_global++;
      step($sformatf("%0d of %0d port counters and %0d of %0d global counters were compared at a value above zero",
                     nonzero_port, NUM_PORTS * (CNT_PORT_COUNTERS + EXC_UNCORRECTABLE), nonzero_global,
                     GLB_GLOBAL_COUNTERS));
    endtask

    // ------------------------------------------------------------ MDIO list

    task test_mdio_replay();
      logic [31:0] value;
      logic [25:0] list [$];
      int          left_before;
      int          right_before;
      int          writes;
      power_on();
      configure(1);
      reg_write(16'h000D, 32'hFFFF_FFFF);

      // change one entry and add two
      step("14-entry MDIO list on the right side, PHY reset of port 5");
      for (int i = 0; i < 12; i++) begin
        logic [4:0]  register_address = (i % 3 == 0) ? 5'd9 : (i % 3 == 1) ? 5'd4 : 5'd0;
        logic [15:0] data = (i % 3 == 0) ? 16'h0200 : (i % 3 == 1) ? 16'h0001 : 16'h1340;
        list.push_back({5'(1 + i / 3), register_address, data});
      end
      list[0] = {5'd1, 5'd9, 16'h0300};
      list.push_back({5'd2, 5'd16, 16'h0008});
      list.push_back({5'd4, 5'd20, 16'h0C00});
      foreach (list[i]) reg_write(16'(16'h4120 + i), 32'(list[i]));
      reg_write(16'h4100, 32'd14);
      reg_read(16'h4105, value);
      check(value == 0, $sformatf("MDIO_REPLAYS on the right is %0d before the reset", value));
      left_before  = mdio_writes[0].size();
      right_before = mdio_writes[1].size();
      reg_write(16'h0008, 32'h0000_0020);
      reg_read(16'h0008, value);
      check(value[5], $sformatf("PHY_RESET shows phy_rst_n of port 5 low, %h", value));

      // Stop the PHY clocks while the list waits, which shortens the run.
      for (int p = 0; p < NUM_PORTS; p++) phy_stopped[p] = 1;
      #9000000;
      reg_read(16'h0008, value);
      check(value[5], $sformatf("phy_rst_n of port 5 still low 9 ms on, PHY_RESET %h", value));
      #1500000;
      reg_read(16'h0008, value);
      check(!value[5], $sformatf("phy_rst_n of port 5 released 10.5 ms on, PHY_RESET %h", value));
      #18000000;
      check(mdio_writes[1].size() == right_before,
            $sformatf("no right-side write within 18 ms of the release, %0d seen", mdio_writes[1].size() - right_before));
      do begin
        #100000;
        reg_read(16'h4101, value);
      end while (value[1:0] != 0 || mdio_writes[1].size() == right_before);

      // compare both sides with their lists
      writes = mdio_writes[1].size() - right_before;
      check(writes >= 14 && writes % 14 == 0, $sformatf("%0d MDIO writes on the right after the PHY reset", writes));
      for (int i = 0; i < writes; i++)
        if (mdio_writes[1][right_before + i] != list[i % 14])
          fail($sformatf("right MDIO write %0d: PHY %0d register %0d value %h, expected %h", i,
                         mdio_writes[1][right_before + i][25:21], mdio_writes[1][right_before + i][20:16],
                         mdio_writes[1][right_before + i][15:0], list[i % 14]));
      checks++;
      reg_read(16'h4105, value);
      check(value == writes / 14, $sformatf("MDIO_REPLAYS on the right %0d", value));
      reg_read(16'h4101, value);
      check(value[13:8] == 14, $sformatf("MDIO_STATUS shows %0d entries in the last replay", value[13:8]));
      check(events_seen[28] == 1, "MDIO_DONE_RIGHT event");
      for (int i = left_before; i < mdio_writes[0].size(); i++) begin
        int          entry = (i - left_before) % 12;
        logic [4:0]  register_address = (entry % 3 == 0) ? 5'd9 : (entry % 3 == 1) ? 5'd4 : 5'd0;
        logic [15:0] data = (entry % 3 == 0) ? 16'h0200 : (entry % 3 == 1) ? 16'h0001 : 16'h1340;
        if (mdio_writes[0][i] != {5'(1 + entry / 3), register_address, data})
          fail($sformatf("left MDIO write %0d is %h, not the default list", i - left_before, mdio_writes[0][i]));
      end
      step($sformatf("%0d writes on the left in the same time, each from the default list",
                     mdio_writes[0].size() - left_before));

      // bring the ports back
      step("PHY clocks back, traffic after the rejoin");
      for (int p = 0; p < NUM_PORTS; p++) phy_stopped[p] = 0;
      #300000;
      reg_read(16'h0006, value);
      check(value[31:24] == 0, $sformatf("every port rejoined, STATUS %h", value));
      clear_counters();
      mixed_traffic(6, 1'b0, 2);
      drain("after the replay");
      compare_counters("after the replay");
    endtask

    // ------------------------------------------------------------ aging

    task test_aging_boundary();
      flow_t       aged [3];
      flow_t       active;
      logic [31:0] made_in;
      logic [31:0] epoch;
      logic [31:0] table_status;
      logic [31:0] record_high;
      int          timeout [3];
      int          last_idle [3];
      bit          gone [3];
      power_on();
      configure(4);
      timeout[0] = 4;
      timeout[1] = 3;
      timeout[2] = 2;

      // Use a 20,000-cycle epoch, which leaves time for the reads between two passes.
      reg_write(16'h0017, 32'd20000);
      reg_write(16'h0018, 32'(timeout[0]));
      reg_write(16'h0019, 32'(timeout[1]));
      reg_write(16'h001A, 32'(timeout[2]));
      aged[0] = make_flow(0, 0, 6, 46100, 1);
      aged[1] = make_flow(1, 0, 17, 46101, 1);
      aged[2] = make_flow(2, 0, 1, 46102, 1);
      active  = make_flow(3, 0, 17, 46103, 1);
      flows.push_back(active);
      foreach (aged[i]) flows.push_back(aged[i]);

      // bind just after an epoch boundary
      reg_read(16'h010F, epoch);
      do reg_read(16'h010F, made_in);
      while (made_in == epoch);
      foreach (aged[i]) void'(send_outbound(aged[i], 18));
      void'(send_outbound(active, 18));
      drain("bindings");
      reg_read(16'h010F, epoch);
      check(epoch == made_in, $sformatf("the bindings were made within epoch %0d", made_in));
      foreach (aged[i]) begin
        last_idle[i] = -1;
        gone[i] = 0;
      end

      keep_active = 1;
      fork
        while (keep_active) begin
          void'(send_outbound(active, 18));
          #20000;
        end
      join_none

      // read each binding once per epoch
      step("each binding read every epoch with FIND_INT");
      for (int e = 0; e < timeout[0] + 3; e++) begin
        logic [31:0] now;
        int          age;
        do reg_read(16'h010F, now);
        while (now == epoch);
        epoch = now;
        age = int'(now - made_in);
        #10000;
        for (int i = 0; i < 3; i++) begin
          int idle;
          unit_find(unit_key(aged[i]), table_status, record_high);
          idle = int'(record_high[16:6]);
          if (table_status[6]) $display("    %0d epochs on: proto %0d binding deleted", age, i);
          else $display("    %0d epochs on: proto %0d idle %0d", age, i, idle);

          // check the age against the timeout
          if (age == timeout[i] - 1)
            check(!table_status[6], $sformatf("proto %0d binding kept %0d epochs on, one before its timeout", i, age));
          else if (age == timeout[i])
            check(!table_status[6], $sformatf("proto %0d binding kept %0d epochs on, its timeout", i, age));
          else if (age == timeout[i] + 1)
            check(table_status[6], $sformatf("proto %0d binding deleted %0d epochs on, one after its timeout", i, age));
          else if (age < timeout[i] - 1)
            check(!table_status[6], $sformatf("proto %0d binding kept %0d epochs on", i, age));
          else
            check(table_status[6], $sformatf("proto %0d binding stays deleted %0d epochs on", i, age));
          if (!table_status[6] && last_idle[i] >= 0)
            check(idle == last_idle[i] + 1, $sformatf("proto %0d idle rose from %0d to %0d", i, last_idle[i], idle));
          if (!table_status[6]) last_idle[i] = idle;
          gone[i] = table_status[6];
        end
        unit_find(unit_key(active), table_status, record_high);
        check(!table_status[6] && record_high[16:6] == 0,
              $sformatf("flow in use has idle %0d", record_high[16:6]));
      end
      keep_active = 0;
      foreach (aged[i]) check(gone[i], $sformatf("proto %0d binding was deleted", i));
      drain("active flow");

      // restore the epoch and bind again
      step("the flows again and their replies");
      reg_write(16'h0017, 32'd375_000_000);
      clear_counters();
      foreach (aged[i]) void'(send_outbound(aged[i], 18));
      drain("rebound");
      foreach (aged[i]) void'(send_inbound(aged[i], 18));
      drain("replies");
      compare_counters("replies");
    endtask

    // ------------------------------------------------------------ record errors

    task test_ecc_sweep_inserts();
      flow_t        bound [4];
      logic [31:0]  value;
      logic [31:0]  table_status;
      logic [31:0]  record_high;
      lookup_resp_t lookup;
      int           samples = 0;
      int           running_samples = 0;
      int           inserts_during = 0;
      bit           was_running = 0;
      logic [31:0]  inserts_before;
      realtime      limit;
      power_on();
      configure(4);
      reg_write(16'h000D, 32'hFFFF_FFFF);
      for (int i = 0; i < 4; i++) begin
        bound[i] = make_flow(i, 0, 17, 44100 + i, 1);
        flows.push_back(bound[i]);
        void'(send_outbound(bound[i], 18));
      end
      drain("bindings");
      clear_counters();

      // flip one bit
      step("single-bit error in the record of port 0's flow");
      lookup = board.model.tbl.lookup_int(unit_key(bound[0]));
      board.flipped[int'(lookup.ptr)] = 1;
      reg_write(16'h2005, 32'(lookup.ptr));
      reg_write(16'h2008, 32'h0000_0010);
      reg_write(16'h2009, 32'h0);
      reg_write(16'h200A, 32'h0);
      table_command(9, table_status);
      table_command(4, table_status);
      reg_read(16'h2013, record_high);
      check(record_high[30] && !record_high[31], $sformatf("READ_RECORD reports a corrected error, %h", record_high));
      void'(send_outbound(bound[0], 18));
      void'(send_inbound(bound[0], 18));
      drain("single bit");
      reg_read(16'h0104, value);
      check(value >= 1, $sformatf("RECORDS_CORRECTED %0d after two lookups", value));
      board.global_unchecked[GLB_RECORDS_CORRECTED] = 1;

      // start new flows, then flip two bits
      step("double-bit error in the record of port 1's flow, with new flows on the other ports");
      for (int i = 0; i < 40; i++)
        for (int p = 0; p < NUM_SUB_PORTS; p++)
          if (p != 1) void'(send_outbound(make_flow(p, 2, 17, 45100 + 4 * i + p, 2), 6, 100));
      #4000;
      lookup = board.model.tbl.lookup_int(unit_key(bound[1]));
      board.flipped[int'(lookup.ptr)] = 1;
      reg_write(16'h2005, 32'(lookup.ptr));
      reg_write(16'h2008, 32'h0000_0300);
      table_command(9, table_status);
      begin
        packet     pkt = outbound_packet(1, 0, 17, bound[1].sport, 1, bound[1].dport, 18);
        octets_t   bytes = pkt.build();
        out_frame  item = new();
        int        ingress;
        packet     reply = inbound_packet(1, 0, 17, bound[1].sport, 1, bound[1].dport, 18, ingress);
        sent_frame outbound;
        sent_frame reply_frame;

        // Set the outcome of these two frames by hand, because the model has no ECC.
        item.egress = HOST;
        item.source = 1;
        item.reason = EXC_UNCORRECTABLE;
        item.bytes  = bytes;
        board.add_expected(item);
        outbound = send(1, bytes);
        outbound.unmodelled = 1;
        reply_frame = send(ingress, reply.build());
        reply_frame.unmodelled = 1;
        board.model.exc_count[1][EXC_UNCORRECTABLE] += 1;
        board.port_extra[1][CNT_RX_FRAMES] += 1;
        board.port_extra[1][CNT_RX_GOOD] += 1;
        board.port_extra[1][CNT_LOOKUP_MISS] += 1;
        board.port_extra[ingress][CNT_RX_FRAMES] += 1;
        board.port_extra[ingress][CNT_RX_GOOD] += 1;
        board.port_extra[ingress][CNT_LOOKUP_MISS] += 1;
        board.port_extra[ingress][CNT_DROP_INBOUND_MISS] += 1;
      end

      // sample the sweep and the inserts
      reg_read(16'h0108, inserts_before);
      limit = $realtime + 300000;
      while ($realtime < limit) begin
        logic [31:0] poison;
        logic [31:0] inserts;
        reg_read(16'h2018, poison);
        reg_read(16'h0108, inserts);
        samples++;
        if (poison[16]) begin
          running_samples++;
          if (was_running && inserts != inserts_before) inserts_during += int'(inserts - inserts_before);
        end
        if (was_running && !poison[16]) break;
        was_running = poison[16];
        inserts_before = inserts;
      end
      step($sformatf("%0d samples, %0d with the sweep running, %0d bindings committed between two of them",
                     samples, running_samples, inserts_during));
      check(running_samples >= 2, "the poison sweep was seen running");
      check(inserts_during > 0, "inserts committed while the sweep ran");
      drain("double bit");
      check(events_seen[24] == 1, "RECORD_POISONED event");
      check(events_seen[25] == 1, "SWEEP_DONE event after the sweep");
      reg_read(16'h0105, value);
      check(value == 1, $sformatf("RECORDS_POISONED %0d", value));
      board.global_extra[GLB_RECORDS_POISONED] = 1;
      compare_counters("double bit");

      // bind the flow again
      step("port 1's flow binds again and its replies arrive");
      unit_find(unit_key(bound[1]), table_status, record_high);
      check(table_status[6], "FIND_INT no longer finds the poisoned binding");
      void'(send_outbound(bound[1], 18));
      drain("rebound");
      void'(send_inbound(bound[1], 18));
      drain("rebound replies");
      compare_counters("rebound");
    endtask

    // ------------------------------------------------------------ receive domain resets

    // Pick an established flow of a port
    function bit unit_flow_on(int port, output flow_t flow);
      foreach (flows[k])
        if ((port < NUM_SUB_PORTS && flows[k].port == port)
            || (port >= NUM_SUB_PORTS
                && int'(board.model.addr_owner[board.model.sub_addr_index[flows[k].port]]) == port)) begin
          flow = flows[k];
          return 1;
        end
      return 0;
    endfunction

    // Build a frame of an established flow
    function octets_t unit_flow_frame(int port, int payload);
      flow_t flow;
      packet pkt;
      int    ingress;
      void'(unit_flow_on(port, flow));
      if (port < NUM_SUB_PORTS)
        pkt = outbound_packet(port, flow.host_index, flow.proto, flow.sport, flow.server, flow.dport, payload);
      else
        pkt = inbound_packet(flow.port, flow.host_index, flow.proto, flow.sport, flow.server, flow.dport,
                             payload, ingress);
      return pkt.build();
    endfunction

    // Bind the flow that the trials of every port use, so that no trial frame misses
    task unit_bind_trial_flows();
      flow_t chosen [$];
      for (int port = 0; port < NUM_PORTS; port++) begin
        flow_t flow;
        bit    listed = 0;
        if (!unit_flow_on(port, flow)) begin
          fail($sformatf("port %0d has no flow for its trials", port));
          continue;
        end
        foreach (chosen[i]) if (chosen[i].port == flow.port && chosen[i].sport == flow.sport) listed = 1;
        if (!listed) chosen.push_back(flow);
      end

      // send one outbound frame of each
      foreach (chosen[i]) void'(send_outbound(chosen[i], 18));
      drain("trial flows");

      foreach (chosen[i])
        check(board.model.tbl.lookup_int(unit_key(chosen[i])).result == RESULT_HIT,
              $sformatf("trial flow of port %0d, source port %0d, is bound", chosen[i].port,
                        chosen[i].sport));
    endtask

    // Pulse receive reset p and start a frame on p at an offset after the bridge took the write.
    // Return 0 when the frame was ignored, 1 when it was received whole and 2 when the reset cut it.
    task unit_receive_trial(input int port, input realtime offset, output int outcome, output realtime start);
      logic [7:0]  tag;
      logic [7:0]  status;
      logic [31:0] value;
      logic [31:0] frames_before;
      logic [31:0] frames_after;
      logic [31:0] aborted_before;
      logic [31:0] aborted_after;
      realtime     taken;
      sent_frame   f;
      octets_t     bytes;
      unit_port_counter(port, CNT_RX_FRAMES, frames_before);
      unit_port_counter(port, CNT_RX_ABORTED, aborted_before);
      bytes = unit_flow_frame(port, 18);

      // queue the pulse and the frame
      while (bus_busy) #10;
      bus_busy = 1;
      tag = unit_queue_access(1'b1, 16'h0004, 32'(1) << (8 + port));
      unit_bytes_taken(taken);
      #(offset);
      f = new(port, bytes);
      f.unmodelled = 1;
      phy_queue[port].push_back(f);
      wait_response(tag, value, status, 200000);
      bus_busy = 0;
      while (!f.finished) #100;
      #3000;
      start = f.t_da - 64.0 - taken;

      // classify the frame by its counters
      unit_port_counter(port, CNT_RX_FRAMES, frames_after);
      unit_port_counter(port, CNT_RX_ABORTED, aborted_after);
      if (frames_after == frames_before) outcome = 0;
      else if (frames_after == frames_before + 1 && aborted_after == aborted_before + 1) begin
        outcome = 2;
        board.port_extra[port][CNT_RX_FRAMES] += 1;
        board.port_extra[port][CNT_RX_ABORTED] += 1;
        board.port_slack[port][CNT_LOOKUP_HIT] += 1;
        board.port_slack[port][CNT_LOOKUP_MISS] += 1;
      end else begin
        outcome = 1;
        f.unmodelled = 0;
        board.frame_sent(f);
      end
      if (frames_after > frames_before + 1)
        fail($sformatf("port %0d counted %0d frames for one trial", port, frames_after - frames_before));
    endtask

    task test_reset_receive_each();
      realtime boundary = 0;
      power_on();
      configure(4);
      mixed_traffic(6, 1'b0, 3);
      drain("bindings");
      unit_bind_trial_flows();
      for (int port = 0; port < NUM_PORTS; port++) begin
        sent_frame long_frame;
        realtime   last_ignored;
        realtime   first_received;
        int        outcome;
        realtime   start;
        int        received = 0;
        int        ignored = 0;
        int        cut = 0;
        clear_counters();

        // cut a full-size frame
        step($sformatf("receive port %0d reset in the middle of a 1518-byte frame", port));
        mixed_traffic(3, 1'b0, 0);
        while (queued_frames() != 0 || sending()) #100;
        long_frame = send(port, unit_flow_frame(port, 1518 - 42));
        long_frame.unmodelled = 1;
        while (!long_frame.started) #10;
        #1500;
        mixed_traffic(4, 1'b0, 0);
        reg_write(16'h0004, 32'(1) << (8 + port));
        board.port_extra[port][CNT_RX_FRAMES] += 1;
        board.port_extra[port][CNT_RX_ABORTED] += 1;
        board.port_slack[port][CNT_LOOKUP_HIT] += 1;
        board.port_slack[port][CNT_LOOKUP_MISS] += 1;
        mixed_traffic(3, 1'b0, 0);
        drain($sformatf("receive %0d cut", port));
        compare_counters($sformatf("receive %0d cut", port));

        // sweep frames across the release
        step($sformatf("receive port %0d: frames started across the release", port));
        if (boundary == 0) begin
          realtime offset = 200;
          bit      before_seen = 0;
          do begin
            unit_receive_trial(port, offset, outcome, start);
            $display("    offset %0.0f ns, frame started %0.1f ns after the write was taken: outcome %0d",
                     offset, start, outcome);
            if (outcome != 1) before_seen = 1;
            else if (before_seen) boundary = offset;
            offset += 40;
          end while (boundary == 0 && offset < 4000);
          check(boundary != 0, $sformatf("a frame was received after the release, offset %0.0f ns", boundary));
        end
        last_ignored = 0;
        first_received = 1.0e12;
        for (int k = 0; k < 24; k++) begin
          unit_receive_trial(port, boundary - 60.0 + 3.0 * k, outcome, start);
          if (outcome == 0) begin
            ignored++;
            if (start > last_ignored) last_ignored = start;
          end else if (outcome == 1) begin
            received++;
            if (start < first_received) first_received = start;
          end else cut++;
        end
        step($sformatf("port %0d: %0d received, %0d ignored, %0d cut; earliest received start %0.1f ns after the latest ignored one",
                       port, received, ignored, cut, first_received - last_ignored));
        check(received != 0 && ignored != 0, $sformatf("port %0d: the trials crossed the release", port));
        drain($sformatf("receive %0d trials", port));
        compare_counters($sformatf("receive %0d trials", port));
      end
    endtask

    // ------------------------------------------------------------ transmit domain reset

    task test_reset_transmit();
      flow_t       bound [4];
      int          errors_before;
      int          wrong_before [NUM_PORTS + 1];
      int          spoiled_before [NUM_PORTS + 1];
      int          delivered = 0;
      int          refused = 0;
      power_on();
      configure(4);
      bind_port0_all_addresses(bound, 17);
      mixed_traffic(6, 1'b0, 4);
      drain("bindings");
      clear_counters();

      // queue four full-size frames for port 0
      step("transmit reset while port 0 sends the third of four full-size frames and the other ports carry traffic");
      uncertain_window = 1;
      board.optional_until = 1.0e15;
      errors_before = board.errors;
      foreach (board.wrong_fcs[e]) begin
        wrong_before[e] = board.wrong_fcs[e];
        spoiled_before[e] = board.spoiled[e];
      end
      board.latency.delete();
      board.latency_egress.delete();
      board.latency_length.delete();
      for (int a = 0; a < NUM_EXT_ADDR; a++) void'(send_inbound(bound[a], 1518 - 42, 12));

      // Keep the provider egress ports busy from the subscriber ports only, so that a refusal on a
      // provider port can only be one of the four frames.
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < NUM_SUB_PORTS; p++) void'(unit_established(p, random_range(6, 200), traffic_gap()));

      // Pulse the reset about 32 us on, when all four frames are in the egress buffer on both
      // grades and the third is on the wire (from about 26 us to 38 us).
      #31000;
      reg_write(16'h0004, 32'h0001_0000);
      for (int i = 0; i < 6; i++)
        for (int p = 0; p < NUM_SUB_PORTS; p++) void'(unit_established(p, random_range(6, 200), traffic_gap()));
      drain("transmit");
      uncertain_window = 0;
      board.optional_until = $realtime + 30000.0;

      // check the frames on the wire
      foreach (board.wrong_fcs[e]) begin
        check(board.wrong_fcs[e] == wrong_before[e], $sformatf("port %0d sent no frame cut short", e));
        check(board.spoiled[e] - spoiled_before[e] <= 1,
              $sformatf("port %0d finished %0d frames with an inverted FCS", e, board.spoiled[e] - spoiled_before[e]));
      end
      check(board.errors == errors_before, $sformatf("%0d scoreboard errors in the reset window",
                                                     board.errors - errors_before));

      // account for the four frames: sent whole, finished with an inverted FCS, or refused
      foreach (board.latency[i]) if (board.latency_egress[i] == 0 && board.latency_length[i] == 1518) delivered++;
      for (int p = NUM_SUB_PORTS; p < NUM_PORTS; p++) begin
        logic [31:0] value;
        unit_port_counter(p, CNT_DROP_EGRESS, value);
        refused += int'(value);
      end
      step($sformatf("port 0: %0d full-size frames sent whole, %0d finished with an inverted FCS, %0d refused",
                     delivered, board.spoiled[0] - spoiled_before[0], refused));
      check(delivered + board.spoiled[0] - spoiled_before[0] + refused == 4,
            "every full-size frame was sent, finished bad or refused");

      step("counters from zero after the reset");
      clear_counters();
      mixed_traffic(12, 1'b1, 0);
      drain("after transmit");
      compare_counters("after transmit");
    endtask

    // ------------------------------------------------------------ core reset

    task test_reset_core_mid_traffic();
      logic [31:0] value;
      logic [31:0] count_before;
      logic [7:0]  status;
      logic [7:0]  reset_tag;
      logic [7:0]  tags [6];
      logic [15:0] addresses [6] = '{16'h0006, 16'h0010, 16'h000D, 16'h0007, 16'h1040, 16'h1003};
      logic [31:0] results [6];
      bit          nb_valid [NEIGHBOUR_BANKS][NEIGHBOUR_ENTRIES];
      bit [47:0]   nb_mac   [NEIGHBOUR_BANKS][NEIGHBOUR_ENTRIES];
      bit [21:0]   nb_tag   [NEIGHBOUR_BANKS][NEIGHBOUR_ENTRIES];
      power_on();
      configure(4);
      reg_write(16'h000D, 32'h0400_0000);
      mixed_traffic(6, 1'b0, 3);
      drain("bindings");
      reg_read(16'h0007, count_before);

      // queue six reads behind the reset
      step("core reset in mid-traffic with six reads queued behind it");
      uncertain_window = 1;
      board.optional_until = 1.0e15;
      mixed_traffic(12, 1'b1, 1);
      #15000;
      while (bus_busy) #10;
      bus_busy = 1;
      reset_tag = unit_queue_access(1'b1, 16'h0004, 32'd1);
      foreach (addresses[i]) tags[i] = unit_queue_access(1'b0, addresses[i], 32'd0);
      wait_response(reset_tag, value, status, 200000);

      // Reset the model before the release, so that no frame whose header follows the release is
      // judged against the old table. Keep its neighbour entries, which the reset leaves alone.
      nb_valid = board.model.neighbour_valid;
      nb_mac = board.model.neighbour_mac;
      nb_tag = board.model.neighbour_tag;
      board.core_reset();
      board.model.neighbour_valid = nb_valid;
      board.model.neighbour_mac = nb_mac;
      board.model.neighbour_tag = nb_tag;
      check(status == 0, "reset write answered");
      foreach (addresses[i]) begin
        wait_response(tags[i], results[i], status, 200000);
        check(status == 0, $sformatf("read of %h answered after the reset", addresses[i]));
      end
      bus_busy = 0;
      check(results[0][0], $sformatf("STATUS in the first cycle shows the sweep, %h", results[0]));
      check(results[1] == 0, $sformatf("EXT_ADDR0 reads its reset value, %h", results[1]));
      check(results[2] == 32'h0400_0000, $sformatf("EVENT_MASK is kept, %h", results[2]));
      check(results[3] == count_before + 1, $sformatf("CORE_RESET_COUNT %0d (was %0d)", results[3], count_before));
      check(results[4] == 0, $sformatf("RX_FRAMES of port 0 reads zero, %0d", results[4]));
      check(results[5] == 0, $sformatf("SUB_PREFIX of port 0 reads its reset value, %h", results[5]));

      flows.delete();
      wait_table_ready();
      check(events_seen[26] == 1, "TABLE_READY event after the sweep");

      // configure all but the neighbours
      for (int a = 0; a < NUM_EXT_ADDR; a++) set_ext_addr(a, ext_ip(a));
      for (int p = 0; p < NUM_SUB_PORTS; p++)
        set_subscriber(p, {8'd100, 8'd64, 8'(p), 8'd1}, {8'd100, 8'd64, 8'(p), 8'd0}, 32'hFFFF_FF00);
      for (int p = NUM_SUB_PORTS; p < NUM_PORTS; p++) set_next_hop(p, next_hop(p));
      #5000;
      drain("core reset");
      uncertain_window = 0;
      board.optional_until = $realtime + 30000.0;

      step("traffic after the reset, inbound frames through the kept neighbour entries");
      clear_counters();
      mixed_traffic(8, 1'b0, 3);
      drain("after reset bindings");
      mixed_traffic(12, 1'b1, 0);
      drain("after reset");
      check(board.model.exc_count[4][EXC_NO_NEIGHBOUR] + board.model.exc_count[5][EXC_NO_NEIGHBOUR]
            + board.model.exc_count[6][EXC_NO_NEIGHBOUR] + board.model.exc_count[7][EXC_NO_NEIGHBOUR] == 0,
            "no inbound frame lacked a neighbour entry");
      compare_counters("after reset");
    endtask

    // ------------------------------------------------------------ bridge reset

    task test_reset_bridge();
      logic [31:0] value;
      logic [31:0] resets_before;
      logic [7:0]  status;
      logic [7:0]  tag;
      realtime     stall_start;
      realtime     resumed;
      int          left;
      power_on();
      configure(4);
      mixed_traffic(6, 1'b0, 3);
      drain("bindings");
      clear_counters();
      reg_read(16'h0103, resets_before);

      // Send translated traffic only, so the reset cuts no exception frame on its way to the host.
      step("bridge reset while every port carries established traffic");
      for (int i = 0; i < 30; i++)
        for (int p = 0; p < NUM_PORTS; p++) void'(unit_established(p, random_range(6, 200), traffic_gap()));
      #10000;
      while (bus_busy) #10;
      bus_busy = 1;
      void'(unit_queue_access(1'b1, 16'h0004, 32'h0002_0000));
      send_padding(64);

      // Wait for 500 ns without a byte taken, which only the access and the reset together last, and
      // then put a read where the next byte will be taken.
      while (host_to_device.size() > 64) #1;
      left = host_to_device.size();
      stall_start = $realtime;
      while ($realtime - stall_start < 500.0) begin
        #1;
        if (host_to_device.size() != left) begin
          left = host_to_device.size();
          stall_start = $realtime;
        end
      end
      host_to_device.delete();
      flush_receiver();
      tag = unit_queue_access(1'b0, 16'h0000, 32'd0);
      while (host_to_device.size() == 4) #1;
      resumed = $realtime;
      wait_response(tag, value, status, 200000);
      bus_busy = 0;
      step($sformatf("the bridge read nothing for %0.0f ns, then took the read as a message", resumed - stall_start));
      check(status == 0 && value == 32'h4347_4E54, $sformatf("first message after the release read ID %h", value));
      check(resumed - stall_start >= 64.0 * 1000.0 / core_mhz,
            "no byte was read for at least the 64 core cycles of the reset");
      reg_read(16'h0103, value);
      check(value == resets_before + 1, $sformatf("BRIDGE_RESETS %0d (was %0d)", value, resets_before));
      board.global_extra[GLB_BRIDGE_RESETS] = 1;
      drain("bridge");
      compare_counters("bridge");

      step("traffic and exceptions after the bridge reset");
      clear_counters();
      mixed_traffic(12, 1'b1, 1);
      drain("after bridge");
      compare_counters("after bridge");
    endtask
