// Lane testbench

`timescale 1ns / 1ps

module lane_tb;

  import cgnat_pkg::*;
  import lane_pkg::*;

  localparam int SUB_LANE  = 0;
  localparam int PROV_LANE = 4;
  localparam int PEER_LANE = 5;
  localparam int FRAMES    = 64;
  localparam int MAXLEN    = 1600;
  localparam int LOOKUP_LATENCY = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // 75 MHz grade-7 core clock
  always #6.667 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // configuration
  global_config_t     global_config;
  port_config_array_t port_config;

  logic [31:0] ext_addr [NUM_EXT_ADDR];
  logic [2:0]  addr_owner [NUM_EXT_ADDR];

  initial begin
    for (int a = 0; a < NUM_EXT_ADDR; a++) begin
      ext_addr[a]   = 32'hCB007100 + 32'(a + 1);
      addr_owner[a] = 3'(4 + a);
    end
    global_config.ext_addr[0]   = ext_addr[0];
    global_config.ext_addr[1]   = ext_addr[1];
    global_config.ext_addr[2]   = ext_addr[2];
    global_config.ext_addr[3]   = ext_addr[3];
    global_config.addr_owner[0] = addr_owner[0];
    global_config.addr_owner[1] = addr_owner[1];
    global_config.addr_owner[2] = addr_owner[2];
    global_config.addr_owner[3] = addr_owner[3];
    global_config.sub_addr_index = {2'd3, 2'd2, 2'd1, 2'd0};
    global_config.port_low  = 16'd1024;
    global_config.port_high = 16'd65535;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_config_t c;
      c.port_mac     = 48'h02AA00000000 + 48'(p);
      c.port_gateway = 32'h64400001 + 32'(p << 8);
      c.sub_prefix   = 32'h64400000 + 32'(p << 8);
      c.sub_mask     = 32'hFFFFFF00;
      c.next_hop_mac = 48'h02BB00000000 + 48'(p);
      port_config[p] = c;
    end
  end

  // ingress buffers
  logic          sub_header_valid, prov_header_valid;
  logic [1:0]    sub_header_slot, prov_header_slot;
  logic [9:0]    sub_header_start, prov_header_start;
  logic [1:0]    sub_header_read_slot, prov_header_read_slot;
  logic [3:0]    sub_header_read_word, prov_header_read_word;
  logic [31:0]   sub_header_read_data, prov_header_read_data;
  logic          sub_header_take, prov_header_take;
  logic          sub_status_valid, prov_status_valid;
  logic [1:0]    sub_status_slot, prov_status_slot;
  frame_status_t sub_status, prov_status;
  logic          sub_status_take, prov_status_take;
  logic [10:0]   sub_write_count, prov_write_count;
  logic          sub_read_enable, prov_read_enable;
  logic [9:0]    sub_read_address, prov_read_address;
  buf_word_t     sub_read_word, prov_read_word;
  logic [10:0]   sub_release_count, prov_release_count;
  logic          sub_resync_done, prov_resync_done;
  logic [10:0]   sub_read_count, prov_read_count;
  logic          sub_rx_down = 1'b0;
  logic          prov_rx_down = 1'b0;

  ingress_model #(.PORT(SUB_LANE)) sub_ingress (
    .core_clk (clk), .core_rst (rst),
    .header_valid (sub_header_valid), .header_slot (sub_header_slot), .header_start (sub_header_start),
    .header_read_slot (sub_header_read_slot), .header_read_word (sub_header_read_word),
    .header_read_data (sub_header_read_data), .header_take (sub_header_take),
    .status_valid (sub_status_valid), .status_slot (sub_status_slot), .status (sub_status),
    .status_take (sub_status_take), .write_count (sub_write_count), .read_enable (sub_read_enable),
    .read_address (sub_read_address), .read_word (sub_read_word), .release_count (sub_release_count),
    .read_count (sub_read_count), .resync_done (sub_resync_done)
  );

  ingress_model #(.PORT(PROV_LANE)) prov_ingress (
    .core_clk (clk), .core_rst (rst),
    .header_valid (prov_header_valid), .header_slot (prov_header_slot), .header_start (prov_header_start),
    .header_read_slot (prov_header_read_slot), .header_read_word (prov_header_read_word),
    .header_read_data (prov_header_read_data), .header_take (prov_header_take),
    .status_valid (prov_status_valid), .status_slot (prov_status_slot), .status (prov_status),
    .status_take (prov_status_take), .write_count (prov_write_count), .read_enable (prov_read_enable),
    .read_address (prov_read_address), .read_word (prov_read_word), .release_count (prov_release_count),
    .read_count (prov_read_count), .resync_done (prov_resync_done)
  );

  // a second provider lane, feeding the same subscriber sinks
  logic          peer_header_valid, peer_header_take, peer_status_valid, peer_status_take;
  logic [1:0]    peer_header_slot, peer_header_read_slot, peer_status_slot;
  logic [9:0]    peer_header_start, peer_read_address;
  logic [3:0]    peer_header_read_word;
  logic [31:0]   peer_header_read_data;
  frame_status_t peer_status;
  logic [10:0]   peer_write_count, peer_release_count, peer_read_count;
  logic          peer_read_enable, peer_resync_done;
  buf_word_t     peer_read_word;

  ingress_model #(.PORT(PEER_LANE)) peer_ingress (
    .core_clk (clk), .core_rst (rst),
    .header_valid (peer_header_valid), .header_slot (peer_header_slot), .header_start (peer_header_start),
    .header_read_slot (peer_header_read_slot), .header_read_word (peer_header_read_word),
    .header_read_data (peer_header_read_data), .header_take (peer_header_take),
    .status_valid (peer_status_valid), .status_slot (peer_status_slot), .status (peer_status),
    .status_take (peer_status_take), .write_count (peer_write_count), .read_enable (peer_read_enable),
    .read_address (peer_read_address), .read_word (peer_read_word), .release_count (peer_release_count),
    .read_count (peer_read_count), .resync_done (peer_resync_done)
  );

  // table and neighbour interfaces
  logic            int_lookup_valid, int_lookup_ready;
  int_lookup_req_t int_lookup_req;
  logic            ext_lookup_valid, ext_lookup_ready;
  ext_lookup_req_t ext_lookup_req;
  lookup_resp_t    int_lookup_resp, ext_lookup_resp;
  logic            insert_valid, insert_ready;
  insert_req_t     insert_req;
  insert_resp_t    insert_resp;
  logic            unused_int_valid, unused_ext_valid, unused_insert_valid, unused_neighbour_valid;
  int_lookup_req_t unused_int_req;
  ext_lookup_req_t unused_ext_req;
  insert_req_t     unused_insert_req;
  logic [31:0]     unused_neighbour_addr;
  logic            neighbour_valid;
  logic [31:0]     neighbour_addr;
  logic [3:0]      neighbour_ready, neighbour_resp_valid;
  logic            neighbour_resp_hit;
  logic [47:0]     neighbour_resp_mac;
  logic            host_write = 1'b0;
  logic            host_bank;
  logic [9:0]      host_index;
  logic            host_entry_valid;
  logic [47:0]     host_mac;
  logic [21:0]     host_tag;

  // fabric
  logic [NUM_SOURCES-1:0]       source_request, source_grant, source_drop;
  logic [NUM_SOURCES-1:0][3:0]  source_sink;
  logic [NUM_SOURCES-1:0][11:0] source_words;
  logic [WORD_SOURCES-1:0]      source_valid, source_slot;
  buf_word_t [WORD_SOURCES-1:0] source_word;
  logic [NUM_SINKS-1:0][11:0]   sink_free_words;
  logic [NUM_SINKS-1:0]         sink_ready;
  logic [NUM_SINKS-1:0]         sink_write_valid;
  buf_word_t [NUM_SINKS-1:0]    sink_write_word;

  lane_event_t sub_events, prov_events, peer_events;

  logic [1:0]        sub_request, prov_request, peer_request;
  logic              sub_valid, prov_valid, peer_valid, sub_slot, prov_slot, peer_slot;
  logic [1:0][3:0]   sub_sink, prov_sink, peer_sink;
  logic [1:0][11:0]  sub_words, prov_words, peer_words;
  buf_word_t         sub_word, prov_word, peer_word;
  logic              peer_neighbour_valid;
  logic [31:0]       peer_neighbour_addr;
  logic              peer_unused_int_valid, peer_unused_insert_valid;
  int_lookup_req_t   peer_unused_int_req;
  insert_req_t       peer_unused_insert_req;
  logic              peer_lookup_valid, peer_lookup_ready;
  ext_lookup_req_t   peer_lookup_req;

  lane #(.LANE(SUB_LANE)) sub_lane (
    .core_clk (clk), .core_rst (rst),
    .global_config (global_config), .port_config (port_config),
    .header_valid (sub_header_valid), .header_slot (sub_header_slot), .header_start (sub_header_start),
    .header_read_slot (sub_header_read_slot), .header_read_word (sub_header_read_word),
    .header_read_data (sub_header_read_data), .header_take (sub_header_take),
    .status_valid (sub_status_valid), .status_slot (sub_status_slot), .status (sub_status),
    .status_take (sub_status_take), .write_count (sub_write_count), .read_enable (sub_read_enable),
    .read_address (sub_read_address), .read_word (sub_read_word), .release_count (sub_release_count),
    .read_count (sub_read_count), .resync_done (sub_resync_done), .rx_down (sub_rx_down),
    .int_lookup_valid (int_lookup_valid), .int_lookup_req (int_lookup_req),
    .int_lookup_ready (int_lookup_ready),
    .ext_lookup_valid (unused_ext_valid), .ext_lookup_req (unused_ext_req), .ext_lookup_ready (1'b0),
    .lookup_resp (int_lookup_resp),
    .insert_valid (insert_valid), .insert_req (insert_req), .insert_ready (insert_ready),
    .insert_resp (insert_resp),
    .neighbour_valid (unused_neighbour_valid), .neighbour_addr (unused_neighbour_addr),
    .neighbour_ready (1'b0), .neighbour_resp_valid (1'b0), .neighbour_resp_hit (1'b0),
    .neighbour_resp_mac ('0),
    .source_request (sub_request), .source_sink (sub_sink),
    .source_words (sub_words), .source_grant (source_grant[1:0]), .source_drop (source_drop[1:0]),
    .source_valid (sub_valid), .source_slot (sub_slot), .source_word (sub_word),
    .events (sub_events)
  );

  lane #(.LANE(PROV_LANE)) prov_lane (
    .core_clk (clk), .core_rst (rst),
    .global_config (global_config), .port_config (port_config),
    .header_valid (prov_header_valid), .header_slot (prov_header_slot), .header_start (prov_header_start),
    .header_read_slot (prov_header_read_slot), .header_read_word (prov_header_read_word),
    .header_read_data (prov_header_read_data), .header_take (prov_header_take),
    .status_valid (prov_status_valid), .status_slot (prov_status_slot), .status (prov_status),
    .status_take (prov_status_take), .write_count (prov_write_count), .read_enable (prov_read_enable),
    .read_address (prov_read_address), .read_word (prov_read_word), .release_count (prov_release_count),
    .read_count (prov_read_count), .resync_done (prov_resync_done), .rx_down (prov_rx_down),
    .int_lookup_valid (unused_int_valid), .int_lookup_req (unused_int_req), .int_lookup_ready (1'b0),
    .ext_lookup_valid (ext_lookup_valid), .ext_lookup_req (ext_lookup_req),
    .ext_lookup_ready (ext_lookup_ready),
    .lookup_resp (ext_lookup_resp),
    .insert_valid (unused_insert_valid), .insert_req (unused_insert_req), .insert_ready (1'b0),
    .insert_resp ('0),
    .neighbour_valid (neighbour_valid), .neighbour_addr (neighbour_addr),
    .neighbour_ready (neighbour_ready[0]), .neighbour_resp_valid (neighbour_resp_valid[0]),
    .neighbour_resp_hit (neighbour_resp_hit), .neighbour_resp_mac (neighbour_resp_mac),
    .source_request (prov_request), .source_sink (prov_sink),
    .source_words (prov_words), .source_grant (source_grant[9:8]), .source_drop (source_drop[9:8]),
    .source_valid (prov_valid), .source_slot (prov_slot), .source_word (prov_word),
    .events (prov_events)
  );

  lane #(.LANE(PEER_LANE)) peer_lane (
    .core_clk (clk), .core_rst (rst),
    .global_config (global_config), .port_config (port_config),
    .header_valid (peer_header_valid), .header_slot (peer_header_slot), .header_start (peer_header_start),
    .header_read_slot (peer_header_read_slot), .header_read_word (peer_header_read_word),
    .header_read_data (peer_header_read_data), .header_take (peer_header_take),
    .status_valid (peer_status_valid), .status_slot (peer_status_slot), .status (peer_status),
    .status_take (peer_status_take), .write_count (peer_write_count), .read_enable (peer_read_enable),
    .read_address (peer_read_address), .read_word (peer_read_word), .release_count (peer_release_count),
    .read_count (peer_read_count), .resync_done (peer_resync_done), .rx_down (1'b0),
    .int_lookup_valid (peer_unused_int_valid), .int_lookup_req (peer_unused_int_req), .int_lookup_ready (1'b0),
    .ext_lookup_valid (peer_lookup_valid), .ext_lookup_req (peer_lookup_req),
    .ext_lookup_ready (peer_lookup_ready),
    .lookup_resp (ext_lookup_resp),
    .insert_valid (peer_unused_insert_valid), .insert_req (peer_unused_insert_req), .insert_ready (1'b0),
    .insert_resp ('0),
    .neighbour_valid (peer_neighbour_valid), .neighbour_addr (peer_neighbour_addr),
    .neighbour_ready (neighbour_ready[1]), .neighbour_resp_valid (neighbour_resp_valid[1]),
    .neighbour_resp_hit (neighbour_resp_hit), .neighbour_resp_mac (neighbour_resp_mac),
    .source_request (peer_request), .source_sink (peer_sink),
    .source_words (peer_words), .source_grant (source_grant[11:10]), .source_drop (source_drop[11:10]),
    .source_valid (peer_valid), .source_slot (peer_slot), .source_word (peer_word),
    .events (peer_events)
  );

  logic                      host_read_valid;
  reg_pkg::neighbour_entry_t host_read_entry;

  neighbour_table neighbours (
    .core_clk (clk), .core_rst (rst),
    .request_valid ({2'b00, peer_neighbour_valid, neighbour_valid}),
    .request_addr ({64'd0, peer_neighbour_addr, neighbour_addr}),
    .request_ready (neighbour_ready), .response_valid (neighbour_resp_valid),
    .response_hit (neighbour_resp_hit), .response_mac (neighbour_resp_mac),
    .host_write (host_write), .host_bank (host_bank), .host_index (host_index),
    .host_entry_valid (host_entry_valid), .host_mac (host_mac), .host_tag (host_tag),
    .host_read (1'b0), .host_read_valid (host_read_valid), .host_read_entry (host_read_entry)
  );

  fabric switch_fabric (
    .core_clk (clk), .core_rst (rst),
    .source_request (source_request), .source_sink (source_sink), .source_words (source_words),
    .source_grant (source_grant), .source_drop (source_drop),
    .word_valid (source_valid), .word_slot (source_slot), .word_data (source_word),
    .sink_free_words (sink_free_words), .sink_ready (sink_ready),
    .sink_write_valid (sink_write_valid), .sink_write_word (sink_write_word)
  );

  // idle sources and the host injection source
  logic        inject_request = 1'b0;
  logic [3:0]  inject_sink = '0;
  logic [11:0] inject_words = '0;
  logic        inject_valid = 1'b0;
  buf_word_t   inject_word = '0;

  assign source_request = {inject_request, 4'd0, peer_request, prov_request, 6'd0, sub_request};
  assign source_sink    = {inject_sink, 16'd0, peer_sink, prov_sink, 24'd0, sub_sink};
  assign source_words   = {inject_words, 48'd0, peer_words, prov_words, 72'd0, sub_words};
  assign source_valid   = {inject_valid, 2'd0, peer_valid, prov_valid, 3'd0, sub_valid};
  assign source_slot    = {1'b0, 2'd0, peer_slot, prov_slot, 3'd0, sub_slot};
  assign source_word    = {inject_word, 72'd0, peer_word, prov_word, 108'd0, sub_word};

  // egress sinks
  int          sink_room [NUM_SINKS];
  logic        sink_port_ready [NUM_SINKS];
  logic [7:0]  received_data [NUM_SINKS][FRAMES][MAXLEN];
  int          received_length [NUM_SINKS][FRAMES];
  logic        received_good [NUM_SINKS][FRAMES];
  logic [31:0] received_start [NUM_SINKS][FRAMES];
  longint      received_first_cycle [NUM_SINKS][FRAMES];
  longint      received_end_cycle [NUM_SINKS][FRAMES];
  longint      received_ready_cycle [NUM_SINKS][FRAMES];   // the transmitter may start
  logic        received_complete [NUM_SINKS][FRAMES];
  int          received_words [NUM_SINKS];
  logic        ready_seen [NUM_SINKS];
  int          received_count [NUM_SINKS];
  logic        receiving [NUM_SINKS];
  int          received_bytes [NUM_SINKS];
  int          format_errors = 0;
  logic [31:0] word_data;

  initial begin
    for (int k = 0; k < NUM_SINKS; k++) begin
      sink_room[k]       = 2047;
      sink_port_ready[k] = 1'b1;
      received_count[k]  = 0;
      receiving[k]       = 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_SINKS; k++) begin
      sink_free_words[k] = 12'(sink_room[k]);
      sink_ready[k]      = sink_port_ready[k];
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < NUM_SINKS; k++) begin
      if (sink_write_valid[k]) begin
        int f;
        f = received_count[k] % FRAMES;
        if (sink_write_word[k].flags == FLAGS_START) begin
          if (receiving[k]) begin
            $display("ERROR sink %0d: start word inside a frame", k);
            format_errors++;
          end
          receiving[k] = 1'b1;
          received_bytes[k] = 0;
          received_start[k][f] = sink_write_word[k].data;
          received_length[k][f] = int'(sink_write_word[k].data[11:0]);
          received_first_cycle[k][f] = cycle;
          received_complete[k][f] = sink_write_word[k].data[START_COMPLETE_BIT];
          received_words[k] = 0;
          ready_seen[k] = 1'b0;
        end else if (!receiving[k]) begin
          $display("ERROR sink %0d: word outside a frame", k);
          format_errors++;
        end else if (sink_write_word[k].flags == FLAGS_END) begin
          if (received_bytes[k] != (received_length[k][f] + 3) / 4 * 4) begin
            $display("ERROR sink %0d: %0d data bytes for length %0d", k, received_bytes[k],
                     received_length[k][f]);
            format_errors++;
          end
          received_good[k][f] = sink_write_word[k].data[31];
          received_end_cycle[k][f] = cycle;
          if (!ready_seen[k])
            received_ready_cycle[k][f] = cycle;
          if (received_complete[k][f] && !received_good[k][f]) begin
            $display("ERROR sink %0d: a frame marked complete ended bad", k);
            format_errors++;
          end
          received_count[k] = received_count[k] + 1;
          receiving[k] = 1'b0;
        end else if (sink_write_word[k].flags == FLAGS_DATA) begin
          // The transmitter starts after one data word of a complete frame, else after the
          // end word or 16 data words of a frame over 64 bytes.
          received_words[k] = received_words[k] + 1;
          if (!ready_seen[k] && (received_complete[k][f] ||
                                 (received_length[k][f] > 64 && received_words[k] == 16))) begin
            ready_seen[k] = 1'b1;
            received_ready_cycle[k][f] = cycle;
          end
          word_data = sink_write_word[k].data;
          for (int b = 0; b < 4; b++) begin
            if (received_bytes[k] < MAXLEN)
              received_data[k][f][received_bytes[k]] = word_data[31 - 8 * b -: 8];
            received_bytes[k] = received_bytes[k] + 1;
          end
        end else begin
          $display("ERROR sink %0d: flags %b", k, sink_write_word[k].flags);
          format_errors++;
        end
      end
    end
  end

  // bindings known to the lookup and insert models
  localparam int BINDINGS = 128;
  logic        binding_valid [BINDINGS];
  logic [31:0] binding_int_addr [BINDINGS];
  logic [15:0] binding_int_port [BINDINGS];
  proto_t      binding_proto [BINDINGS];
  logic [1:0]  binding_ext_index [BINDINGS];
  logic [15:0] binding_ext_port [BINDINGS];
  logic [1:0]  binding_sub_port [BINDINGS];
  int          binding_count = 0;
  logic [15:0] next_ext_port = 16'd20000;

  function automatic int find_internal(input logic [31:0] addr, input logic [15:0] port, input proto_t proto);
    for (int b = 0; b < binding_count; b++)
      if (binding_valid[b] && binding_int_addr[b] == addr && binding_int_port[b] == port &&
          binding_proto[b] == proto)
        return b;
    return -1;
  endfunction

  function automatic int find_external(input logic [1:0] index, input logic [15:0] port, input proto_t proto);
    for (int b = 0; b < binding_count; b++)
      if (binding_valid[b] && binding_ext_index[b] == index && binding_ext_port[b] == port &&
          binding_proto[b] == proto)
        return b;
    return -1;
  endfunction

  function automatic int add_binding(input logic [31:0] int_addr, input logic [15:0] int_port,
                                     input proto_t proto, input logic [1:0] ext_index,
                                     input logic [15:0] ext_port, input logic [1:0] sub_port);
    int b;
    b = binding_count;
    binding_valid[b]     = 1'b1;
    binding_int_addr[b]  = int_addr;
    binding_int_port[b]  = int_port;
    binding_proto[b]     = proto;
    binding_ext_index[b] = ext_index;
    binding_ext_port[b]  = ext_port;
    binding_sub_port[b]  = sub_port;
    binding_count = binding_count + 1;
    return b;
  endfunction

  function automatic record_t binding_record(input int b);
    record_t r;
    r = '0;
    if (b >= 0) begin
      r.valid     = 1'b1;
      r.sub_port  = binding_sub_port[b];
      r.ext_index = binding_ext_index[b];
      r.ext_port  = binding_ext_port[b];
      r.proto     = binding_proto[b];
      r.int_port  = binding_int_port[b];
      r.int_addr  = binding_int_addr[b];
    end
    return r;
  endfunction

  // lookup pipelines
  logic         lookup_stall = 1'b0;
  lookup_resp_t int_delay [LOOKUP_LATENCY];
  lookup_resp_t ext_delay [LOOKUP_LATENCY];

  assign int_lookup_ready = !lookup_stall;
  assign ext_lookup_ready = !lookup_stall;
  // The second provider lane shares the external pipeline behind the first.
  assign peer_lookup_ready = !lookup_stall && !ext_lookup_valid;
  assign int_lookup_resp  = int_delay[LOOKUP_LATENCY - 1];
  assign ext_lookup_resp  = ext_delay[LOOKUP_LATENCY - 1];

  initial begin
    for (int d = 0; d < LOOKUP_LATENCY; d++) begin
      int_delay[d] = '0;
      ext_delay[d] = '0;
    end
  end

  always @(posedge clk) begin
    lookup_resp_t response;
    int b;
    for (int d = LOOKUP_LATENCY - 1; d > 0; d--) begin
      int_delay[d] <= int_delay[d - 1];
      ext_delay[d] <= ext_delay[d - 1];
    end
    response = '0;
    if (int_lookup_valid && int_lookup_ready) begin
      b = find_internal(int_lookup_req.key.addr, int_lookup_req.key.port, int_lookup_req.key.proto);
      response.valid  = 1'b1;
      response.lane   = int_lookup_req.lane;
      response.desc   = int_lookup_req.desc;
      response.result = b >= 0 ? RESULT_HIT : RESULT_MISS;
      response.record = binding_record(b);
    end
    int_delay[0] <= response;
    response = '0;
    if (ext_lookup_valid && ext_lookup_ready) begin
      b = find_external(ext_lookup_req.key.addr_index, ext_lookup_req.key.port, ext_lookup_req.key.proto);
      response.valid  = 1'b1;
      response.lane   = ext_lookup_req.lane;
      response.desc   = ext_lookup_req.desc;
      response.result = b >= 0 ? RESULT_HIT : RESULT_MISS;
      response.record = binding_record(b);
    end else if (peer_lookup_valid && peer_lookup_ready) begin
      b = find_external(peer_lookup_req.key.addr_index, peer_lookup_req.key.port, peer_lookup_req.key.proto);
      response.valid  = 1'b1;
      response.lane   = peer_lookup_req.lane;
      response.desc   = peer_lookup_req.desc;
      response.result = b >= 0 ? RESULT_HIT : RESULT_MISS;
      response.record = binding_record(b);
    end
    ext_delay[0] <= response;
  end

  // table engine model, one insert at a time
  logic        insert_hold = 1'b0;
  logic [15:0] insert_fail_port = 16'hFFFF;
  logic        insert_pending = 1'b0;
  insert_req_t insert_taken;
  int          insert_timer;
  int          inserts_seen = 0;

  assign insert_ready = !insert_pending;

  always @(posedge clk) begin
    insert_resp <= '0;
    if (insert_valid && insert_ready) begin
      insert_pending <= 1'b1;
      insert_taken   <= insert_req;
      insert_timer   <= 20;
      inserts_seen   <= inserts_seen + 1;
    end else if (insert_pending && !insert_hold) begin
      if (insert_timer > 0) begin
        insert_timer <= insert_timer - 1;
      end else begin
        int b;
        insert_resp_t response;
        response = '0;
        response.valid = 1'b1;
        response.lane  = insert_taken.lane;
        response.desc  = insert_taken.desc;
        b = find_internal(insert_taken.key.addr, insert_taken.key.port, insert_taken.key.proto);
        if (b >= 0) begin
          response.result = INSERT_EXISTING;
        end else if (insert_taken.key.port == insert_fail_port) begin
          response.result = INSERT_FAILED;
          response.fail   = FAIL_NO_PORT;
        end else begin
          b = add_binding(insert_taken.key.addr, insert_taken.key.port, insert_taken.key.proto,
                          2'(insert_taken.sub_port), next_ext_port,
                          insert_taken.sub_port);
          next_ext_port = next_ext_port + 16'd1;
          response.result = INSERT_NEW;
        end
        response.record = binding_record(b);
        insert_resp    <= response;
        insert_pending <= 1'b0;
      end
    end
  end

  // event counters
  int sub_count [LANE_EVENTS];
  int prov_count [LANE_EVENTS];
  int peer_count [LANE_EVENTS];

  initial begin
    for (int e = 0; e < LANE_EVENTS; e++) begin
      sub_count[e]  = 0;
      prov_count[e] = 0;
      peer_count[e] = 0;
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < LANE_EVENTS; e++) begin
      if (sub_events[e])
        sub_count[e] = sub_count[e] + 1;
      if (prov_events[e])
        prov_count[e] = prov_count[e] + 1;
      if (peer_events[e])
        peer_count[e] = peer_count[e] + 1;
    end
  end

  function automatic int event_index(input lane_event_t mask);
    for (int e = 0; e < LANE_EVENTS; e++)
      if (mask[e])
        return e;
    return 0;
  endfunction

  // frame buffer and checksums
  logic [7:0] frame [2048];
  int         frame_length;
  logic [7:0] work [2048];

  // options for the next frame built
  int          option_ttl;
  logic [15:0] option_ether_type;
  logic [3:0]  option_ihl;
  logic [15:0] option_fragment;
  int          option_trailer;
  int          option_length_claim;
  logic        option_bad_header_sum;
  logic        option_udp_no_sum;
  logic [15:0] option_payload_word;

  task automatic default_options();
    option_ttl            = 64;
    option_ether_type     = 16'h0800;
    option_ihl            = 4'd5;
    option_fragment       = 16'h4000;
    option_trailer        = 0;
    option_length_claim   = 0;
    option_bad_header_sum = 1'b0;
    option_udp_no_sum     = 1'b0;
    option_payload_word   = 16'h0000;
  endtask

  function automatic logic [15:0] get16(input int offset);
    return {work[offset], work[offset + 1]};
  endfunction

  task automatic put16(input int offset, input logic [15:0] value);
    work[offset]     = value[15:8];
    work[offset + 1] = value[7:0];
  endtask

  task automatic put32(input int offset, input logic [31:0] value);
    put16(offset, value[31:16]);
    put16(offset + 2, value[15:0]);
  endtask

  function automatic logic [31:0] ones_add(input logic [31:0] sum, input logic [15:0] value);
    logic [31:0] total;
    total = sum + 32'(value);
    return {16'd0, total[15:0]} + {16'd0, total[31:16]};
  endfunction

  function automatic logic [15:0] sum_bytes(input int offset, input int length, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < length; i += 2)
      sum = ones_add(sum, {work[offset + i], i + 1 < length ? work[offset + i + 1] : 8'h00});
    return sum[15:0];
  endfunction

  // Recompute the IPv4 and layer 4 checksums of the frame in work from scratch.
  task automatic checksum_work(input logic keep_udp_zero);
    int          total, l4_length;
    logic [7:0]  protocol;
    logic [31:0] pseudo;
    logic [15:0] value;
    total     = int'(get16(16));
    protocol  = work[23];
    l4_length = total - 20;
    put16(24, 16'h0000);
    put16(24, ~sum_bytes(14, 20, 0));
    pseudo = 0;
    pseudo = ones_add(pseudo, get16(26));
    pseudo = ones_add(pseudo, get16(28));
    pseudo = ones_add(pseudo, get16(30));
    pseudo = ones_add(pseudo, get16(32));
    pseudo = ones_add(pseudo, {8'h00, protocol});
    pseudo = ones_add(pseudo, 16'(l4_length));
    if (protocol == 8'd17) begin
      if (!(keep_udp_zero && get16(40) == 16'h0000)) begin
        put16(40, 16'h0000);
        value = ~sum_bytes(34, l4_length, pseudo);
        put16(40, value == 16'h0000 ? 16'hFFFF : value);
      end
    end else if (protocol == 8'd6) begin
      put16(50, 16'h0000);
      put16(50, ~sum_bytes(34, l4_length, pseudo));
    end else if (protocol == 8'd1) begin
      put16(36, 16'h0000);
      put16(36, ~sum_bytes(34, l4_length, 0));
    end
  endtask

  // build a frame in work, then copy it to frame
  task automatic build(input logic [47:0] dest_mac, input logic [47:0] source_mac,
                       input logic [31:0] source_ip, input logic [31:0] dest_ip, input logic [7:0] protocol,
                       input logic [15:0] first, input logic [15:0] second, input int payload);
    int l4_header, total, wire_length;
    l4_header = protocol == 8'd6 ? 20 : 8;
    total = 20 + l4_header + payload;
    wire_length = 14 + total < 60 ? 60 : 14 + total;
    for (int i = 0; i < wire_length + option_trailer; i++)
      work[i] = 8'((i * 7 + 3) ^ (i >> 3));
    for (int i = 14 + total; i < wire_length; i++)
      work[i] = 8'h00;
    put16(0, dest_mac[47:32]); put32(2, dest_mac[31:0]);
    put16(6, source_mac[47:32]); put32(8, source_mac[31:0]);
    put16(12, option_ether_type);
    work[14] = {4'd4, option_ihl};
    work[15] = 8'h00;
    put16(16, 16'(total + option_length_claim));
    put16(18, 16'h1234);
    put16(20, option_fragment);
    work[22] = 8'(option_ttl);
    work[23] = protocol;
    put32(26, source_ip);
    put32(30, dest_ip);
    if (protocol == 8'd1) begin
      work[34] = first[15:8];
      work[35] = first[7:0];
      put16(38, second);
      put16(40, 16'h0007);
    end else begin
      put16(34, first);
      put16(36, second);
      if (protocol == 8'd17)
        put16(38, 16'(l4_header + payload));
      else
        work[46] = 8'h50;
    end
    if (payload >= 2)
      put16(34 + l4_header, option_payload_word);
    if (option_length_claim == 0)
      checksum_work(1'b0);
    else begin
      put16(24, 16'h0000);
      put16(24, ~sum_bytes(14, 20, 0));
    end
    if (protocol == 8'd17 && option_udp_no_sum)
      put16(40, 16'h0000);
    if (option_bad_header_sum)
      put16(24, get16(24) ^ 16'h0101);
    frame_length = wire_length + option_trailer;
    for (int i = 0; i < frame_length; i++)
      frame[i] = work[i];
  endtask

  // send the frame to a lane, at a whole number of cycles per word
  task automatic send(input int lane_number, input frame_status_t status_word, input int pace);
    send_paced(lane_number, status_word, pace * 10);
  endtask

  // send the frame at a pace in tenths of a cycle per word (24 is 1 Gb/s at 75 MHz)
  task automatic send_paced(input int lane_number, input frame_status_t status_word, input int pace);
    int entry;
    if (lane_number == SUB_LANE) begin
      entry = sub_ingress.queue_write % 64;
      for (int i = 0; i < frame_length + 4; i++)
        sub_ingress.queue_data[entry][i] = i < frame_length ? frame[i] : 8'hFC;
      sub_ingress.push(frame_length, status_word, pace);
    end else if (lane_number == PEER_LANE) begin
      entry = peer_ingress.queue_write % 64;
      for (int i = 0; i < frame_length + 4; i++)
        peer_ingress.queue_data[entry][i] = i < frame_length ? frame[i] : 8'hFC;
      peer_ingress.push(frame_length, status_word, pace);
    end else begin
      entry = prov_ingress.queue_write % 64;
      for (int i = 0; i < frame_length + 4; i++)
        prov_ingress.queue_data[entry][i] = i < frame_length ? frame[i] : 8'hFC;
      prov_ingress.push(frame_length, status_word, pace);
    end
  endtask

  function automatic frame_status_t good_status(input int length);
    frame_status_t s;
    s = '0;
    s.good = 1'b1;
    s.length = 12'(length);
    return s;
  endfunction

  // expected frames per sink
  logic [7:0]  expected_data [NUM_SINKS][FRAMES][MAXLEN];
  int          expected_length [NUM_SINKS][FRAMES];
  logic        expected_good [NUM_SINKS][FRAMES];
  logic [31:0] expected_start [NUM_SINKS][FRAMES];
  logic        expected_matched [NUM_SINKS][FRAMES];
  int          expected_count [NUM_SINKS];

  task automatic expect_work(input int sink, input int length, input logic good, input logic [31:0] start);
    int e;
    e = expected_count[sink];
    expected_length[sink][e]  = length;
    expected_good[sink][e]    = good;
    expected_start[sink][e]   = start;
    expected_matched[sink][e] = 1'b0;
    for (int i = 0; i < length; i++)
      expected_data[sink][e][i] = work[i];
    expected_count[sink] = e + 1;
  endtask

  // expect the current frame translated with binding b
  task automatic expect_forward(input int b, input logic outbound, input logic good);
    int total, length, egress;
    logic [47:0] dest_mac;
    logic [7:0]  protocol;
    for (int i = 0; i < frame_length; i++)
      work[i] = frame[i];
    total    = int'(get16(16));
    length   = 14 + total < 60 ? 60 : 14 + total;
    protocol = work[23];
    if (outbound) begin
      egress   = int'(addr_owner[binding_ext_index[b]]);
      dest_mac = port_config[egress].next_hop_mac;
      put32(26, ext_addr[binding_ext_index[b]]);
      if (protocol == 8'd1)
        put16(38, binding_ext_port[b]);
      else
        put16(34, binding_ext_port[b]);
    end else begin
      egress   = int'(binding_sub_port[b]);
      dest_mac = neighbour_mac(binding_int_addr[b]);
      put32(30, binding_int_addr[b]);
      if (protocol == 8'd1)
        put16(38, binding_int_port[b]);
      else
        put16(36, binding_int_port[b]);
    end
    put16(0, dest_mac[47:32]); put32(2, dest_mac[31:0]);
    put16(6, port_config[egress].port_mac[47:32]); put32(8, port_config[egress].port_mac[31:0]);
    work[22] = work[22] - 8'd1;
    if (good)
      checksum_work(1'b1);
    expect_work(egress, length, good, {20'd0, 12'(length)});
  endtask

  task automatic expect_host(input int lane_number, input exception_t reason);
    for (int i = 0; i < frame_length; i++)
      work[i] = frame[i];
    expect_work(HOST_SINK, frame_length, 1'b1, {13'd0, 3'(lane_number), reason, 12'(frame_length)});
  endtask

  function automatic logic [47:0] neighbour_mac(input logic [31:0] addr);
    return 48'h02CC00000000 + 48'(addr[15:0]);
  endfunction

  // place a neighbour entry in one bank
  task automatic add_neighbour(input logic [31:0] addr, input logic bank, input logic present);
    @(negedge clk);
    host_write       = 1'b1;
    host_bank        = bank;
    host_index       = bank ? addr[9:0] ^ h3_tables_pkg::h3_neighbour1(addr[31:10])
                            : addr[9:0] ^ h3_tables_pkg::h3_neighbour0(addr[31:10]);
    host_entry_valid = present;
    host_mac         = neighbour_mac(addr);
    host_tag         = addr[31:10];
    @(negedge clk);
    host_write       = 1'b0;
  endtask

  // compare what the sinks received with what was expected
  int passed_tests = 0;
  int failed_tests = 0;
  int test_errors;

  task automatic start_test(input string name);
    $display("test %s: running", name);
    test_errors = 0;
    for (int k = 0; k < NUM_SINKS; k++) begin
      expected_count[k] = 0;
      received_count[k] = 0;
    end
    default_options();
  endtask

  task automatic check_error(input logic condition, input string message);
    if (!condition) begin
      $display("  ERROR: %s", message);
      test_errors++;
    end
  endtask

  // Check the checksums of a received frame by summing it, checksum fields included.
  task automatic verify_received(input int sink, input int f);
    int total, l4_length;
    logic [7:0]  protocol;
    logic [31:0] pseudo;
    for (int i = 0; i < received_length[sink][f]; i++)
      work[i] = received_data[sink][f][i];
    if (get16(12) != 16'h0800)
      return;
    total     = int'(get16(16));
    protocol  = work[23];
    l4_length = total - 20;
    check_error(sum_bytes(14, 20, 0) == 16'hFFFF, $sformatf("sink %0d frame %0d: IPv4 header checksum", sink, f));
    pseudo = 0;
    pseudo = ones_add(pseudo, get16(26));
    pseudo = ones_add(pseudo, get16(28));
    pseudo = ones_add(pseudo, get16(30));
    pseudo = ones_add(pseudo, get16(32));
    pseudo = ones_add(pseudo, {8'h00, protocol});
    pseudo = ones_add(pseudo, 16'(l4_length));
    if (protocol == 8'd6)
      check_error(sum_bytes(34, l4_length, pseudo) == 16'hFFFF, $sformatf("sink %0d frame %0d: TCP checksum", sink, f));
    if (protocol == 8'd17 && get16(40) != 16'h0000)
      check_error(sum_bytes(34, l4_length, pseudo) == 16'hFFFF, $sformatf("sink %0d frame %0d: UDP checksum", sink, f));
    if (protocol == 8'd1)
      check_error(sum_bytes(34, l4_length, 0) == 16'hFFFF, $sformatf("sink %0d frame %0d: ICMP checksum", sink, f));
  endtask

  task automatic match_sinks();
    for (int k = 0; k < NUM_SINKS; k++) begin
      check_error(received_count[k] == expected_count[k],
                  $sformatf("sink %0d: %0d frames received, %0d expected", k, received_count[k], expected_count[k]));
      for (int f = 0; f < received_count[k] && f < FRAMES; f++) begin
        logic found;
        found = 1'b0;
        for (int e = 0; e < expected_count[k] && !found; e++) begin
          logic same;
          same = !expected_matched[k][e] && expected_length[k][e] == received_length[k][f] &&
                 expected_good[k][e] == received_good[k][f] &&
                 (expected_start[k][e] & ~(32'd1 << START_COMPLETE_BIT)) ==
                 (received_start[k][f] & ~(32'd1 << START_COMPLETE_BIT));
          if (same && expected_good[k][e])
            for (int i = 0; i < expected_length[k][e]; i++)
              if (expected_data[k][e][i] !== received_data[k][f][i])
                same = 1'b0;
          if (same) begin
            expected_matched[k][e] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          $display("  sink %0d frame %0d: length %0d good %0d start %h", k, f, received_length[k][f],
                   received_good[k][f], received_start[k][f]);
          for (int e = 0; e < expected_count[k]; e++)
            if (!expected_matched[k][e] && expected_length[k][e] == received_length[k][f])
              for (int i = 0; i < expected_length[k][e]; i++)
                if (expected_data[k][e][i] !== received_data[k][f][i]) begin
                  $display("    first difference from expected %0d at byte %0d: %h, expected %h", e, i,
                           received_data[k][f][i], expected_data[k][e][i]);
                  break;
                end
        end
        check_error(found, $sformatf("sink %0d frame %0d matches no expected frame", k, f));
        if (k == HOST_SINK)
          check_error(received_complete[k][f], $sformatf("host frame %0d not marked complete", f));
        if (received_good[k][f] && k != HOST_SINK)
          verify_received(k, f);
      end
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    for (int c = 0; c < 40000 && quiet < 40; c++) begin
      @(posedge clk);
      if (sub_ingress.idle() && prov_ingress.idle() && peer_ingress.idle() && sub_lane.queue.count == 0 &&
          prov_lane.queue.count == 0 && peer_lane.queue.count == 0 && !insert_pending &&
          source_request == '0 && source_valid == '0)
        quiet++;
      else
        quiet = 0;
    end
    check_error(quiet >= 40, "lanes did not drain");
  endtask

  task automatic finish_test();
    wait_idle();
    match_sinks();
    check_error(sub_ingress.errors == 0 && prov_ingress.errors == 0 && peer_ingress.errors == 0,
                "ingress model errors");
    check_error(format_errors == 0, "egress format errors");
  endtask

  task automatic verdict(input string name);
    if (test_errors == 0) begin
      passed_tests++;
      $display("test %s: pass", name);
    end else begin
      failed_tests++;
      $display("test %s: FAIL (%0d errors)", name, test_errors);
    end
    sub_ingress.errors = 0;
    prov_ingress.errors = 0;
    peer_ingress.errors = 0;
    format_errors = 0;
  endtask

  // counter snapshots
  int sub_before [LANE_EVENTS];
  int prov_before [LANE_EVENTS];
  int peer_before [LANE_EVENTS];

  task automatic snapshot();
    for (int e = 0; e < LANE_EVENTS; e++) begin
      sub_before[e]  = sub_count[e];
      prov_before[e] = prov_count[e];
      peer_before[e] = peer_count[e];
    end
  endtask

  function automatic int sub_delta(input lane_event_t mask);
    return sub_count[event_index(mask)] - sub_before[event_index(mask)];
  endfunction

  function automatic int prov_delta(input lane_event_t mask);
    return prov_count[event_index(mask)] - prov_before[event_index(mask)];
  endfunction

  function automatic int peer_delta(input lane_event_t mask);
    return peer_count[event_index(mask)] - peer_before[event_index(mask)];
  endfunction

  function automatic lane_event_t ev_forwarded();      lane_event_t m; m = '0; m.forwarded = 1'b1;         return m; endfunction
  function automatic lane_event_t ev_to_host();        lane_event_t m; m = '0; m.to_host = 1'b1;           return m; endfunction
  function automatic lane_event_t ev_drop_fcs();       lane_event_t m; m = '0; m.drop_fcs = 1'b1;          return m; endfunction
  function automatic lane_event_t ev_cut_bad();        lane_event_t m; m = '0; m.cut_through_bad = 1'b1;   return m; endfunction
  function automatic lane_event_t ev_park_full();      lane_event_t m; m = '0; m.drop_park_full = 1'b1;    return m; endfunction
  function automatic lane_event_t ev_no_room();        lane_event_t m; m = '0; m.drop_no_room = 1'b1;      return m; endfunction
  function automatic lane_event_t ev_insert_sent();    lane_event_t m; m = '0; m.insert_sent = 1'b1;       return m; endfunction
  function automatic lane_event_t ev_insert_failed();  lane_event_t m; m = '0; m.insert_failed = 1'b1;     return m; endfunction
  function automatic lane_event_t ev_not_for_box();    lane_event_t m; m = '0; m.drop_not_for_box = 1'b1;  return m; endfunction
  function automatic lane_event_t ev_ip_not_ours();    lane_event_t m; m = '0; m.drop_ip_not_ours = 1'b1;  return m; endfunction
  function automatic lane_event_t ev_malformed();      lane_event_t m; m = '0; m.drop_malformed = 1'b1;    return m; endfunction
  function automatic lane_event_t ev_policy();         lane_event_t m; m = '0; m.drop_policy = 1'b1;       return m; endfunction
  function automatic lane_event_t ev_inbound_miss();   lane_event_t m; m = '0; m.drop_inbound_miss = 1'b1; return m; endfunction
  function automatic lane_event_t ev_neighbour_miss(); lane_event_t m; m = '0; m.neighbour_miss = 1'b1;    return m; endfunction
  function automatic lane_event_t ev_lookup_hit();     lane_event_t m; m = '0; m.lookup_hit = 1'b1;        return m; endfunction
  function automatic lane_event_t ev_drop_aborted();  lane_event_t m; m = '0; m.drop_aborted = 1'b1;      return m; endfunction
  function automatic lane_event_t ev_frame();          lane_event_t m; m = '0; m.frame = 1'b1;             return m; endfunction

  // addresses used by the tests
  localparam logic [47:0] SUB_ROUTER  = 48'h0200000000A1;
  localparam logic [47:0] PROV_ROUTER = 48'h0200000000B1;
  localparam logic [31:0] HOST_A      = 32'h6440000A;
  localparam logic [31:0] HOST_B      = 32'h6440000B;
  localparam logic [31:0] HOST_C      = 32'h64400114;
  localparam logic [31:0] SERVER      = 32'h08080808;

  // occupy a sink from the host source for a number of cycles
  task automatic hold_sink(input int sink, input int words, input int gap);
    @(negedge clk);
    inject_request = 1'b1;
    inject_sink    = 4'(sink);
    inject_words   = 12'(words + 2);
    while (!source_grant[HOST_SOURCE]) @(negedge clk);
    inject_request = 1'b0;
    inject_valid   = 1'b1;
    inject_word    = {FLAGS_START, 20'd0, 12'(words * 4)};
    @(negedge clk);
    for (int w = 0; w < words; w++) begin
      inject_valid = 1'b0;
      repeat (gap) @(negedge clk);
      inject_valid = 1'b1;
      inject_word  = {FLAGS_DATA, 32'(w)};
      @(negedge clk);
    end
    inject_word = {FLAGS_END, 32'(good_status(words * 4))};
    @(negedge clk);
    inject_valid = 1'b0;
  endtask

  // The own latency of a 64-byte frame must stay under 984 ns (Budgets, latency of a 64-byte
  // frame). Less 512 ns on the wire, 32 ns of receive pipeline, 24 ns of egress pointer
  // crossing and 88 ns of transmit start, preamble and output, 328 ns remain from the last
  // ingress word written to the egress buffer holding enough for the transmitter to start.
  localparam int LATENCY_TARGET = 24;

  task automatic check_latency(input string name, input int sink, input int f, input longint ingress_end);
    longint first, ready;
    if (received_count[sink] <= f) begin
      check_error(1'b0, $sformatf("%s: frame not received", name));
      return;
    end
    first = received_first_cycle[sink][f] - ingress_end;
    ready = received_ready_cycle[sink][f] - ingress_end;
    $display("  %s: first egress word %0d cycles, transmit start %0d cycles after the last ingress word (target %0d)%s",
             name, first, ready, LATENCY_TARGET, received_complete[sink][f] ? ", complete" : "");
    check_error(ready <= longint'(LATENCY_TARGET), $sformatf("%s: %0d cycles, over %0d", name, ready, LATENCY_TARGET));
  endtask

  // expect the frame that hold_sink sent
  longint hold_end;

  task automatic expect_held_frame(input int sink, input int words);
    int e;
    e = expected_count[sink];
    for (int i = 0; i < words * 4; i++)
      expected_data[sink][e][i] = (i % 4 == 2) ? 8'((i / 4) >> 8) : (i % 4 == 3) ? 8'(i / 4) : 8'h00;
    expected_length[sink][e]  = words * 4;
    expected_good[sink][e]    = 1'b1;
    expected_start[sink][e]   = {20'd0, 12'(words * 4)};
    expected_matched[sink][e] = 1'b0;
    expected_count[sink]      = e + 1;
  endtask

  // record which slot took the first frame of flow Q
  int slot_of_a = -1;

  always @(posedge clk)
    if (sub_lane.queue.slot_load != '0 && sub_lane.queue.slot_job.sink == 4'd5 && slot_of_a < 0)
      slot_of_a = sub_lane.queue.slot_load[1] ? 1 : 0;

  // tests
  int b_udp, b_tcp, b_icmp, b_flow_q, b_flow_r, b_in_udp, b_in_tcp, b_in_icmp, b_in_other;
  int b_in_long, b_in_long_same, b_down, b_peer;
  longint down_cycle, end_cycle;
  int remaining, down_bound;

  initial begin
    frame_status_t bad;
    int e;

    default_options();
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    b_udp    = add_binding(HOST_A, 16'd5000, PROTO_UDP, 2'd0, 16'd40000, 2'd0);
    b_tcp    = add_binding(HOST_A, 16'd5001, PROTO_TCP, 2'd0, 16'd40001, 2'd0);
    b_icmp   = add_binding(HOST_A, 16'd0077, PROTO_ICMP, 2'd0, 16'd40002, 2'd0);
    b_flow_q = add_binding(HOST_B, 16'd6001, PROTO_UDP, 2'd1, 16'd41001, 2'd0);
    b_flow_r = add_binding(HOST_B, 16'd6002, PROTO_UDP, 2'd2, 16'd41002, 2'd0);
    b_in_udp   = add_binding(HOST_A, 16'd7000, PROTO_UDP, 2'd0, 16'd42000, 2'd0);
    b_in_tcp   = add_binding(HOST_C, 16'd7001, PROTO_TCP, 2'd0, 16'd42001, 2'd1);
    b_in_icmp  = add_binding(HOST_A, 16'd0099, PROTO_ICMP, 2'd0, 16'd42002, 2'd0);
    b_in_other = add_binding(HOST_B, 16'd7002, PROTO_UDP, 2'd0, 16'd42003, 2'd2);
    b_in_long      = add_binding(HOST_A, 16'd7003, PROTO_UDP, 2'd0, 16'd42004, 2'd2);
    b_in_long_same = add_binding(HOST_C, 16'd7004, PROTO_UDP, 2'd0, 16'd42005, 2'd1);
    b_down         = add_binding(HOST_A, 16'd7020, PROTO_UDP, 2'd0, 16'd42020, 2'd0);
    b_peer         = add_binding(HOST_A, 16'd7021, PROTO_UDP, 2'd1, 16'd42021, 2'd0);
    add_neighbour(HOST_A, 1'b0, 1'b1);
    add_neighbour(HOST_C, 1'b1, 1'b1);

    // translated outbound frames of each protocol
    start_test("outbound_translation");
    snapshot();
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 40);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_forward(b_udp, 1'b1, 1'b1);
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd6, 16'd5001, 16'd443, 200);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_forward(b_tcp, 1'b1, 1'b1);
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd1, 16'h0800, 16'd0077, 56);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_forward(b_icmp, 1'b1, 1'b1);
    option_trailer = 9;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 1);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_forward(b_udp, 1'b1, 1'b1);
    finish_test();
    check_error(sub_delta(ev_forwarded()) == 4, "forwarded count");
    verdict("outbound_translation");

    // inbound frames, with neighbour hits in both banks and one miss
    start_test("inbound_translation");
    snapshot();
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42000, 100);
    send(PROV_LANE, good_status(frame_length), 2);
    expect_forward(b_in_udp, 1'b0, 1'b1);
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd6, 16'd443, 16'd42001, 30);
    send(PROV_LANE, good_status(frame_length), 2);
    expect_forward(b_in_tcp, 1'b0, 1'b1);
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd1, 16'h0000, 16'd42002, 56);
    send(PROV_LANE, good_status(frame_length), 2);
    expect_forward(b_in_icmp, 1'b0, 1'b1);
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42003, 20);
    send(PROV_LANE, good_status(frame_length), 2);
    expect_host(PROV_LANE, EXC_NO_NEIGHBOUR);
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42999, 20);
    send(PROV_LANE, good_status(frame_length), 2);
    finish_test();
    check_error(prov_delta(ev_forwarded()) == 3, "inbound forwarded count");
    check_error(prov_delta(ev_neighbour_miss()) == 1, "neighbour miss count");
    check_error(prov_delta(ev_inbound_miss()) == 1, "inbound miss count");
    verdict("inbound_translation");

    // cut-through: the egress frame starts before the ingress frame has ended
    start_test("cut_through_hit");
    snapshot();
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 1000);
    e = sub_ingress.queue_write % 64;
    send(SUB_LANE, good_status(frame_length), 3);
    expect_forward(b_udp, 1'b1, 1'b1);
    finish_test();
    check_error(received_count[4] == 1 && received_first_cycle[4][0] < sub_ingress.frame_end_cycle[e],
                "egress frame did not start before the ingress frame ended");
    $display("  ingress end at cycle %0d, egress start at cycle %0d", sub_ingress.frame_end_cycle[e],
             received_first_cycle[4][0]);
    verdict("cut_through_hit");

    // a bad status after cut-through has started ends the egress frame bad
    start_test("cut_through_bad_status");
    snapshot();
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 1000);
    bad = '0;
    bad.fcs_error = 1'b1;
    bad.length = 12'(frame_length);
    send(SUB_LANE, bad, 3);
    expect_forward(b_udp, 1'b1, 1'b0);
    finish_test();
    check_error(sub_delta(ev_drop_fcs()) == 1, "FCS drop count");
    check_error(sub_delta(ev_cut_bad()) == 1, "cut-through bad count");
    verdict("cut_through_bad_status");

    // a frame shorter than its IPv4 total length, found after cut-through started
    start_test("cut_through_short_frame");
    snapshot();
    option_length_claim = 200;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 600);
    send(SUB_LANE, good_status(frame_length), 3);
    for (int i = 0; i < frame_length; i++) work[i] = frame[i];
    expect_work(4, frame_length + 200, 1'b0, {20'd0, 12'(frame_length + 200)});
    finish_test();
    check_error(sub_delta(ev_malformed()) == 1, "malformed count");
    verdict("cut_through_short_frame");

    // a miss is parked until its status is good, inserted, then translated
    start_test("miss_insert");
    snapshot();
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5100, 16'd53, 64);
    send(SUB_LANE, good_status(frame_length), 2);
    wait_idle();
    expect_forward(find_internal(HOST_A, 16'd5100, PROTO_UDP), 1'b1, 1'b1);
    finish_test();
    check_error(sub_delta(ev_insert_sent()) == 1, "insert count");
    check_error(sub_delta(ev_forwarded()) == 1, "forwarded count");
    verdict("miss_insert");

    // thirteen misses while the table engine is busy: the last is dropped
    start_test("park_limit");
    snapshot();
    insert_hold = 1'b1;
    for (int m = 0; m < 13; m++) begin
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8000 + m), 16'd53, 18);
      send(SUB_LANE, good_status(frame_length), 2);
    end
    repeat (1500) @(posedge clk);
    check_error(sub_lane.queue.parked == 5'd12, "12 frames not parked");
    insert_hold = 1'b0;
    wait_idle();
    for (int m = 0; m < 13; m++) begin
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8000 + m), 16'd53, 18);
      if (find_internal(HOST_B, 16'(8000 + m), PROTO_UDP) >= 0)
        expect_forward(find_internal(HOST_B, 16'(8000 + m), PROTO_UDP), 1'b1, 1'b1);
    end
    finish_test();
    check_error(sub_delta(ev_forwarded()) == 12, "12 parked frames not forwarded");
    check_error(sub_delta(ev_park_full()) == 1, "13th miss not dropped");
    verdict("park_limit");

    // A waits in slot 1 for a busy sink while slot 0 sends a long frame, and B of the same flow must follow A
    start_test("two_slot_order");
    snapshot();
    fork
      hold_sink(5, 300, 3);
      begin
        repeat (10) @(posedge clk);
        // The long frame is store-and-forward, so it holds slot 0 after A and B have arrived.
        option_fragment = 16'h2000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6000, 16'd53, 1400);
        send(SUB_LANE, good_status(frame_length), 1);
        expect_host(SUB_LANE, EXC_FRAGMENT);
        default_options();
        option_payload_word = 16'hA000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 40);
        send(SUB_LANE, good_status(frame_length), 2);
        expect_forward(b_flow_q, 1'b1, 1'b1);
        option_payload_word = 16'hB000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 40);
        send(SUB_LANE, good_status(frame_length), 2);
        expect_forward(b_flow_q, 1'b1, 1'b1);
        option_payload_word = 16'h0000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6002, 16'd53, 40);
        send(SUB_LANE, good_status(frame_length), 2);
        expect_forward(b_flow_r, 1'b1, 1'b1);
      end
    join
    e = expected_count[5];
    for (int i = 0; i < 1200; i++)
      expected_data[5][e][i] = (i % 4 == 2) ? 8'((i / 4) >> 8) : (i % 4 == 3) ? 8'(i / 4) : 8'h00;
    expected_length[5][e]  = 1200;
    expected_good[5][e]    = 1'b1;
    expected_start[5][e]   = {20'd0, 12'd1200};
    expected_matched[5][e] = 1'b0;
    expected_count[5]      = e + 1;
    finish_test();
    check_error(received_count[5] == 3 && received_data[5][1][42] == 8'hA0 && received_data[5][2][42] == 8'hB0,
                "frames of one flow left out of order");
    check_error(slot_of_a == 1, "A did not wait in slot 1");
    verdict("two_slot_order");

    // A, B and C of one flow: A waits for a busy sink, B turns bad and is dropped, C must still follow A
    start_test("order_after_drop");
    snapshot();
    fork
      begin
        hold_sink(5, 300, 3);
        hold_end = cycle;
      end
      begin
        repeat (10) @(posedge clk);
        // A long store-and-forward frame holds slot 0, so A waits in slot 1 and C can take slot 0.
        option_fragment = 16'h2000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6000, 16'd53, 1400);
        send(SUB_LANE, good_status(frame_length), 1);
        expect_host(SUB_LANE, EXC_FRAGMENT);
        default_options();
        option_payload_word = 16'hA000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 40);
        send(SUB_LANE, good_status(frame_length), 2);
        expect_forward(b_flow_q, 1'b1, 1'b1);
        option_payload_word = 16'hB000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 40);
        bad = '0;
        bad.fcs_error = 1'b1;
        bad.length = 12'(frame_length);
        send(SUB_LANE, bad, 2);
        option_payload_word = 16'hC000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 40);
        send(SUB_LANE, good_status(frame_length), 2);
        expect_forward(b_flow_q, 1'b1, 1'b1);
      end
    join
    expect_held_frame(5, 300);
    finish_test();
    check_error(received_count[5] == 3 && received_data[5][1][42] == 8'hA0 && received_data[5][2][42] == 8'hC0,
                "C passed A after B was dropped");
    check_error(sub_delta(ev_drop_fcs()) == 1, "FCS drop count");
    verdict("order_after_drop");

    // a frame waiting for a busy sink holds no descriptor of the frames behind it
    start_test("descriptors_any_order");
    snapshot();
    fork
      begin
        hold_sink(5, 380, 4);
        hold_end = cycle;
      end
      begin
        repeat (10) @(posedge clk);
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 40);
        send(SUB_LANE, good_status(frame_length), 2);
        expect_forward(b_flow_q, 1'b1, 1'b1);
        for (int n = 0; n < 24; n++) begin
          build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 18);
          send_paced(SUB_LANE, good_status(frame_length), 24);
          expect_forward(b_udp, 1'b1, 1'b1);
        end
      end
    join
    expect_held_frame(5, 380);
    finish_test();
    check_error(received_count[4] == 24 && received_end_cycle[4][23] < hold_end,
                "frames behind the waiting frame did not leave before it");
    check_error(received_count[5] == 2 && received_first_cycle[5][1] > hold_end, "waiting frame lost");
    check_error(sub_ingress.discarded == 0, "ingress discarded frames");
    $display("  24 frames left by cycle %0d, the sink was released at cycle %0d", received_end_cycle[4][23], hold_end);
    verdict("descriptors_any_order");

    // latency of a 64-byte frame on an established binding at 1 Gb/s (2.4 cycles per word)
    start_test("latency_alone_provider");
    snapshot();
    e = prov_ingress.queue_write % 64;
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd6, 16'd443, 16'd42001, 6);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_in_tcp, 1'b0, 1'b1);
    finish_test();
    check_latency("provider lane alone", 1, 0, prov_ingress.frame_end_cycle[e]);
    verdict("latency_alone_provider");

    start_test("latency_alone_subscriber");
    snapshot();
    e = sub_ingress.queue_write % 64;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 18);
    send_paced(SUB_LANE, good_status(frame_length), 24);
    expect_forward(b_udp, 1'b1, 1'b1);
    finish_test();
    check_latency("subscriber lane alone", 4, 0, sub_ingress.frame_end_cycle[e]);
    verdict("latency_alone_subscriber");

    // behind a 1,518-byte cut-through frame to another egress port
    start_test("latency_behind_long_other_sink");
    snapshot();
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42004, 1476);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_in_long, 1'b0, 1'b1);
    e = prov_ingress.queue_write % 64;
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd6, 16'd443, 16'd42001, 6);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_in_tcp, 1'b0, 1'b1);
    finish_test();
    check_latency("behind a long frame to another port", 1, 0, prov_ingress.frame_end_cycle[e]);
    verdict("latency_behind_long_other_sink");

    // behind a 1,518-byte cut-through frame to the same egress port
    start_test("latency_behind_long_same_sink");
    snapshot();
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42005, 1476);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_in_long_same, 1'b0, 1'b1);
    e = prov_ingress.queue_write % 64;
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd6, 16'd443, 16'd42001, 6);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_in_tcp, 1'b0, 1'b1);
    finish_test();
    check_latency("behind a long frame to the same port", 1, 1, prov_ingress.frame_end_cycle[e]);
    verdict("latency_behind_long_same_sink");

    // behind a 1,518-byte store-and-forward frame to the host, which shares the read port
    start_test("short_behind_long");
    snapshot();
    option_fragment = 16'h2000;
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42000, 1476);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_host(PROV_LANE, EXC_FRAGMENT);
    default_options();
    e = prov_ingress.queue_write % 64;
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd6, 16'd443, 16'd42001, 6);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_in_tcp, 1'b0, 1'b1);
    finish_test();
    check_error(received_count[8] == 1 && received_count[1] == 1 &&
                received_end_cycle[1][0] < received_end_cycle[8][0], "short frame waited for the long frame");
    check_latency("behind a long frame to the host", 1, 0, prov_ingress.frame_end_cycle[e]);
    verdict("short_behind_long");

    // UDP checksum zero stays zero; a computed zero is sent as 0xFFFF
    start_test("udp_zero_checksum");
    snapshot();
    option_udp_no_sum = 1'b1;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 40);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_forward(b_udp, 1'b1, 1'b1);
    check_error(get16(40) == 16'h0000, "expected frame lost its zero checksum");
    option_udp_no_sum = 1'b0;
    // Choose a payload word that makes the translated checksum compute to zero.
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 40);
    expect_forward(b_udp, 1'b1, 1'b1);
    expected_count[4] = expected_count[4] - 1;
    put16(40, 16'h0000);
    option_payload_word = ~sum_bytes(34, int'(get16(16)) - 20, ones_add(ones_add(ones_add(ones_add(ones_add(
                          ones_add(0, get16(26)), get16(28)), get16(30)), get16(32)), 16'd17), 16'(int'(get16(16)) - 20)));
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 40);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_forward(b_udp, 1'b1, 1'b1);
    check_error(get16(40) == 16'hFFFF, "test frame does not produce a zero checksum");
    finish_test();
    verdict("udp_zero_checksum");

    // a sink without room for the whole frame drops it and counts
    start_test("sink_without_room");
    snapshot();
    sink_room[4] = 20;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 200);
    send(SUB_LANE, good_status(frame_length), 2);
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 10);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_forward(b_udp, 1'b1, 1'b1);
    finish_test();
    sink_room[4] = 2047;
    check_error(sub_delta(ev_no_room()) == 1, "no-room drop count");
    verdict("sink_without_room");

    // exceptions to the host and policy drops
    start_test("exceptions");
    snapshot();
    build(48'hFFFFFFFFFFFF, SUB_ROUTER, 32'h00000000, 32'hFFFFFFFF, 8'd17, 16'd68, 16'd67, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_BROADCAST);
    option_ether_type = 16'h0806;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd1, 16'd2, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_NOT_IPV4);
    default_options();
    option_ttl = 1;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_TTL);
    default_options();
    option_fragment = 16'h2000;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_FRAGMENT);
    default_options();
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd1, 16'h0300, 16'd1, 36);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_ICMP_ERROR);
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, port_config[0].port_gateway, 8'd1, 16'h0800, 16'd1, 36);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_TO_BOX);
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd47, 16'd1, 16'd2, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_OTHER_PROTO);
    insert_fail_port = 16'd5999;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5999, 16'd53, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    expect_host(SUB_LANE, EXC_INSERT_FAIL);
    build(48'h020000000099, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    build(port_config[0].port_mac, SUB_ROUTER, 32'h0A000001, SERVER, 8'd17, 16'd5000, 16'd53, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    option_bad_header_sum = 1'b1;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 20);
    send(SUB_LANE, good_status(frame_length), 2);
    default_options();
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd1, 16'h0800, 16'd1, 36);
    send(PROV_LANE, good_status(frame_length), 2);
    expect_host(PROV_LANE, EXC_TO_BOX);
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, 32'h01020304, 8'd17, 16'd53, 16'd42000, 20);
    send(PROV_LANE, good_status(frame_length), 2);
    finish_test();
    insert_fail_port = 16'hFFFF;
    check_error(sub_delta(ev_to_host()) == 8, "host count");
    check_error(sub_delta(ev_insert_failed()) == 1, "insert failure count");
    check_error(sub_delta(ev_not_for_box()) == 1, "not-for-box count");
    check_error(sub_delta(ev_policy()) == 1, "policy count");
    check_error(sub_delta(ev_malformed()) == 1, "malformed count");
    check_error(prov_delta(ev_to_host()) == 1 && prov_delta(ev_ip_not_ours()) == 1 &&
                prov_delta(ev_not_for_box()) == 0, "provider counts");
    verdict("exceptions");

    // back-to-back minimum frames on both lanes, with lookup stalls
    start_test("minimum_frame_stream");
    snapshot();
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          @(negedge clk);
          lookup_stall = ($urandom_range(0, 3) == 0);
          repeat (20) @(negedge clk);
        end
        lookup_stall = 1'b0;
      end
      begin
        for (int n = 0; n < 24; n++) begin
          build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 18);
          send(SUB_LANE, good_status(frame_length), 3);
          expect_forward(b_udp, 1'b1, 1'b1);
          build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42000, 18);
          send(PROV_LANE, good_status(frame_length), 3);
          expect_forward(b_in_udp, 1'b0, 1'b1);
        end
      end
    join
    finish_test();
    check_error(sub_delta(ev_frame()) == 24 && prov_delta(ev_frame()) == 24, "frame counts");
    check_error(sub_ingress.discarded == 0 && prov_ingress.discarded == 0, "ingress discarded frames");
    verdict("minimum_frame_stream");

    // The receive domain of port 4 goes down at word 125 of a 1,518-byte cut-through frame to
    // port 0. The end word must reach the sink within two cycles per word still owed plus 16,
    // since the other slot may share the read port, and port 0 must then take a frame from port 5.
    start_test("cut_through_port_down");
    snapshot();
    prov_ingress.stop_word = 125;
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42020, 1476);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_down, 1'b0, 1'b0);
    wait (prov_ingress.stopped);
    repeat (64) @(posedge clk);
    check_error(receiving[0] && received_count[0] == 0, "cut-through frame not under way at the stop");
    @(negedge clk);
    prov_rx_down = 1'b1;
    down_cycle = cycle;
    remaining  = (frame_length + 3) / 4 - received_words[0];
    down_bound = 2 * remaining + 16;
    for (int c = 0; c < 4000 && received_count[0] == 0; c++)
      @(posedge clk);
    end_cycle = cycle;
    check_error(received_count[0] == 1 && !received_good[0][0], "no bad end word at the sink");
    check_error(end_cycle - down_cycle <= longint'(down_bound),
                $sformatf("end word %0d cycles after rx_down, over %0d", end_cycle - down_cycle, down_bound));
    $display("  end word %0d cycles after rx_down with %0d words owed (bound %0d)", end_cycle - down_cycle,
             remaining, down_bound);
    repeat (8) @(posedge clk);
    check_error(prov_lane.slot_idle == 2'b11 && prov_request == '0, "transfer slot not freed");
    check_error(prov_lane.queue.count == 5'd1, "descriptor of the open frame not held for its status");
    build(port_config[5].port_mac, PROV_ROUTER, SERVER, ext_addr[1], 8'd17, 16'd53, 16'd42021, 18);
    send_paced(PEER_LANE, good_status(frame_length), 24);
    expect_forward(b_peer, 1'b0, 1'b1);
    for (int c = 0; c < 2000 && received_count[0] < 2; c++)
      @(posedge clk);
    check_error(received_count[0] == 2, "frame from port 5 did not leave while port 4 was down");
    repeat (100) @(posedge clk);
    @(negedge clk);
    prov_rx_down = 1'b0;
    prov_ingress.close_aborted = 1'b1;
    finish_test();
    check_error(prov_delta(ev_cut_bad()) == 1, "cut-through bad count");
    check_error(prov_delta(ev_drop_aborted()) == 1, "aborted count");
    check_error(prov_delta(ev_forwarded()) == 0, "forwarded count of port 4");
    check_error(peer_delta(ev_forwarded()) == 1, "forwarded count of port 5");
    verdict("cut_through_port_down");

    // Every word of the frame is written but its end word is not when the port goes down, so
    // the slot has nothing left to read and waits only for the status.
    start_test("port_down_at_frame_end");
    snapshot();
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42020, 1476);
    prov_ingress.stop_word = (frame_length + 4 + 3) / 4;
    send_paced(PROV_LANE, good_status(frame_length), 24);
    expect_forward(b_down, 1'b0, 1'b0);
    wait (prov_ingress.stopped);
    repeat (64) @(posedge clk);
    check_error(receiving[0] && received_count[0] == 0 && received_words[0] == (frame_length + 3) / 4,
                "slot not waiting for the status after the last data word");
    @(negedge clk);
    prov_rx_down = 1'b1;
    down_cycle = cycle;
    for (int c = 0; c < 4000 && received_count[0] == 0; c++)
      @(posedge clk);
    check_error(received_count[0] == 1 && !received_good[0][0] && cycle - down_cycle <= 16,
                $sformatf("no bad end word within 16 cycles of rx_down (%0d)", cycle - down_cycle));
    $display("  end word %0d cycles after rx_down", cycle - down_cycle);
    repeat (100) @(posedge clk);
    @(negedge clk);
    prov_rx_down = 1'b0;
    prov_ingress.close_aborted = 1'b1;
    finish_test();
    check_error(prov_delta(ev_cut_bad()) == 1 && prov_delta(ev_drop_aborted()) == 1, "aborted counts");
    verdict("port_down_at_frame_end");

    // A long frame whose lookup resolves only after its port went down must wait for its
    // aborted status and never start.
    start_test("port_down_before_hit");
    snapshot();
    @(negedge clk);
    lookup_stall = 1'b1;
    prov_ingress.stop_word = 40;
    build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42020, 1476);
    send_paced(PROV_LANE, good_status(frame_length), 24);
    wait (prov_ingress.stopped);
    @(negedge clk);
    prov_rx_down = 1'b1;
    repeat (20) @(negedge clk);
    lookup_stall = 1'b0;
    repeat (400) @(posedge clk);
    check_error(received_count[0] == 0 && !receiving[0] && prov_request == '0,
                "frame of a downed port started after its hit");
    @(negedge clk);
    prov_rx_down = 1'b0;
    prov_ingress.close_aborted = 1'b1;
    finish_test();
    check_error(prov_delta(ev_drop_aborted()) == 1, "aborted count");
    check_error(prov_delta(ev_cut_bad()) == 0, "cut-through bad count");
    check_error(prov_delta(ev_lookup_hit()) == 1, "lookup hit count");
    verdict("port_down_before_hit");

    $display("%0d passed, %0d failed", passed_tests, failed_tests);
    $finish;
  end

  // overall time limit
  initial begin
    #20ms;
    $display("ERROR: time limit");
    $display("%0d passed, %0d failed", passed_tests, failed_tests + 1);
    $finish;
  end

endmodule
