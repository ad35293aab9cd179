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


  // lane and fabric signals, indexed by testbench lane (0 is lane 0, 1 is lane 4, 2 is lane 5)
  localparam int LANES      = 3;
  localparam int SINKS      = 9;
  localparam int INJECT     = LANES;
  localparam int SHORT_WORDS = 34;     // 128 bytes, with the start and end words

  logic [LANES-1:0][SINKS-1:0]       sink_request, sink_offer, sink_offer_drop;
  logic [LANES-1:0][SINKS-1:0]       sink_accept, sink_accept_slot;
  logic [LANES-1:0][SINKS-1:0][8:0]  sink_words;
  logic [LANES-1:0][SINKS-1:0][3:0]  sink_head, sink_offer_head;
  logic [LANES-1:0]                  word_valid, word_slot;
  buf_word_t [LANES-1:0]             word_data;
  logic [SINKS-1:0]                  sink_write_valid;
  buf_word_t [SINKS-1:0]             sink_write_word;
  logic [LANES-1:0]                  lane_rx_down;

  lane_event_t sub_events, prov_events, peer_events;

  logic              peer_neighbour_valid;
  logic [31:0]       peer_neighbour_addr;
  logic              peer_unused_int_valid, peer_unused_insert_valid;
  int_lookup_req_t   peer_unused_int_req;
  insert_req_t       peer_unused_insert_req;
  logic              peer_lookup_valid, peer_lookup_ready;
  ext_lookup_req_t   peer_lookup_req;

  function automatic int lane_port(input int t);
    return t == 0 ? SUB_LANE : t == 1 ? PROV_LANE : PEER_LANE;
  endfunction

  assign lane_rx_down = {1'b0, prov_rx_down, sub_rx_down};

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
    .sink_request (sink_request[0]), .sink_words (sink_words[0]), .sink_head (sink_head[0]),
    .sink_offer (sink_offer[0]), .sink_offer_head (sink_offer_head[0]), .sink_offer_drop (sink_offer_drop[0]),
    .sink_accept (sink_accept[0]), .sink_accept_slot (sink_accept_slot[0]),
    .source_valid (word_valid[0]), .source_slot (word_slot[0]), .source_word (word_data[0]),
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
    .sink_request (sink_request[1]), .sink_words (sink_words[1]), .sink_head (sink_head[1]),
    .sink_offer (sink_offer[1]), .sink_offer_head (sink_offer_head[1]), .sink_offer_drop (sink_offer_drop[1]),
    .sink_accept (sink_accept[1]), .sink_accept_slot (sink_accept_slot[1]),
    .source_valid (word_valid[1]), .source_slot (word_slot[1]), .source_word (word_data[1]),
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
    .sink_request (sink_request[2]), .sink_words (sink_words[2]), .sink_head (sink_head[2]),
    .sink_offer (sink_offer[2]), .sink_offer_head (sink_offer_head[2]), .sink_offer_drop (sink_offer_drop[2]),
    .sink_accept (sink_accept[2]), .sink_accept_slot (sink_accept_slot[2]),
    .source_valid (word_valid[2]), .source_slot (word_slot[2]), .source_word (word_data[2]),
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

  // host injection source
  logic        inject_request = 1'b0;
  logic [3:0]  inject_sink = '0;
  logic [11:0] inject_words = '0;
  logic        inject_valid = 1'b0;
  buf_word_t   inject_word = '0;
  logic        inject_grant, inject_drop;

  // Fabric model. Each sink picks round robin per frame among the lanes that can reach it, then
  // host injection, decides on room, offers for one cycle and, once accepted, takes the owner's
  // words until the end word. A sink whose gate is low holds its pick in the decide step, so that
  // a test can line up offers from several sinks in one cycle.
  localparam int SINK_IDLE   = 0;
  localparam int SINK_DECIDE = 1;
  localparam int SINK_OFFER  = 2;
  localparam int SINK_BUSY   = 3;
  localparam int SINK_SETTLE = 4;

  int          sink_room [SINKS];
  logic        sink_port_ready [SINKS];
  logic        sink_gate [SINKS];
  logic        sink_stale [SINKS];
  int          sink_state [SINKS];
  int          sink_owner [SINKS];
  int          sink_last [SINKS];
  logic [3:0]  sink_owner_head [SINKS];
  int          sink_owner_words [SINKS];
  logic        sink_owner_slot [SINKS];
  logic        sink_refuse [SINKS];
  int          sink_settle [SINKS];
  int          sink_frame_words [SINKS];
  logic        sink_started [SINKS];

  // unpacked copies of the lane ports, which the model indexes by variables
  wire         request_u [LANES][SINKS];
  wire [8:0]   words_u [LANES][SINKS];
  wire [3:0]   head_u [LANES][SINKS];
  wire         accept_u [LANES][SINKS];
  wire         accept_slot_u [LANES][SINKS];
  wire         valid_u [LANES];
  wire         slot_u [LANES];
  wire [35:0]  data_u [LANES];
  wire         end_u [LANES];
  logic        offer_grant_u [LANES][SINKS];
  logic        offer_drop_u [LANES][SINKS];
  logic [3:0]  offer_head_u [LANES][SINKS];
  logic        next_grant [LANES][SINKS];
  logic        next_drop [LANES][SINKS];
  logic [3:0]  next_head [LANES][SINKS];
  logic        inject_grant_q = 1'b0, inject_drop_q = 1'b0;

  for (genvar t = 0; t < LANES; t++) begin : ports
    assign valid_u[t] = word_valid[t];
    assign slot_u[t]  = word_slot[t];
    assign data_u[t]  = word_data[t];
    assign end_u[t]   = word_valid[t] && word_data[t].flags == FLAGS_END;
    for (genvar k = 0; k < SINKS; k++) begin : sinks
      assign request_u[t][k]       = sink_request[t][k];
      assign words_u[t][k]         = sink_words[t][k];
      assign head_u[t][k]          = sink_head[t][k];
      assign accept_u[t][k]        = sink_accept[t][k];
      assign accept_slot_u[t][k]   = sink_accept_slot[t][k];
      assign sink_offer[t][k]      = offer_grant_u[t][k];
      assign sink_offer_drop[t][k] = offer_drop_u[t][k];
      assign sink_offer_head[t][k] = offer_head_u[t][k];
    end
  end

  assign inject_grant = inject_grant_q;
  assign inject_drop  = inject_drop_q;

  function automatic int grants_to_lane(input int t);
    int n;
    n = 0;
    for (int k = 0; k < SINKS; k++)
      if (offer_grant_u[t][k])
        n++;
    return n;
  endfunction

  function automatic logic any_request();
    return sink_request != '0;
  endfunction

  // offer log, read by the tests
  int          offers [LANES][SINKS];
  int          declines [LANES][SINKS];
  int          grants_taken [LANES][SINKS];
  int          drops_taken [LANES][SINKS];
  longint      last_offer_cycle [SINKS];
  logic        last_offer_accepted [SINKS];
  logic        last_offer_slot [SINKS];
  longint      last_accept_cycle [LANES][SINKS];
  logic        last_accept_slot [LANES][SINKS];

  // transfers as seen at the lane ports
  logic        transfer_busy [LANES][2];
  logic        transfer_old_busy [LANES][2];
  logic [3:0]  transfer_old_desc [LANES][2];
  longint      regrant_cycle [LANES][2];
  int          transfer_sink [LANES][2];
  logic [3:0]  transfer_desc [LANES][2];
  longint      transfer_start [LANES][2];
  longint      transfer_end_cycle [LANES][2];
  int          protocol_errors = 0;
  logic        unknown_now;
  logic        unknown_before = 1'b0;
  logic        rst_before = 1'b1;

  // first grant accepted per lane and sink in the current test
  longint first_accept_cycle [LANES][SINKS];

  always @(posedge clk)
    for (int t = 0; t < LANES; t++)
      for (int k = 0; k < SINKS; k++)
        if (accept_u[t][k] && offer_grant_u[t][k] && first_accept_cycle[t][k] < 0)
          first_accept_cycle[t][k] = cycle;

  initial begin
    for (int k = 0; k < SINKS; k++) begin
      sink_room[k]       = 2047;
      sink_port_ready[k] = 1'b1;
      sink_gate[k]       = 1'b1;
      sink_stale[k]      = 1'b0;
      sink_state[k]      = SINK_IDLE;
      sink_owner[k]      = 0;
      sink_last[k]       = INJECT;
      last_offer_cycle[k] = -1;
      for (int t = 0; t < LANES; t++) begin
        offers[t][k]       = 0;
        declines[t][k]     = 0;
        grants_taken[t][k] = 0;
        drops_taken[t][k]  = 0;
        last_accept_cycle[t][k] = -1;
      end
    end
    for (int t = 0; t < LANES; t++)
      for (int s = 0; s < 2; s++) begin
        transfer_busy[t][s]      = 1'b0;
        transfer_old_busy[t][s]  = 1'b0;
        transfer_end_cycle[t][s] = -1;
      end
    for (int t = 0; t < LANES; t++)
      for (int k = 0; k < SINKS; k++) begin
        offer_grant_u[t][k] = 1'b0;
        offer_drop_u[t][k]  = 1'b0;
        offer_head_u[t][k]  = '0;
      end
  end

  // Provider sinks take lanes 0 to 3 and injection, subscriber sinks every lane and injection,
  // and the host sink every lane.
  function automatic logic reachable(input int t, input int k);
    if (t == INJECT)
      return k != HOST_SINK;
    return k < 4 || k == HOST_SINK || lane_port(t) < 4;
  endfunction

  task automatic protocol_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    protocol_errors++;
  endtask

  always @(posedge clk) begin
    logic                             next_inject_grant, next_inject_drop;
    logic [SINKS-1:0]                 next_write_valid;
    buf_word_t [SINKS-1:0]            next_write_word;
    logic [1:0]                       taken_slot [LANES];

    for (int t = 0; t < LANES; t++)
      for (int k = 0; k < SINKS; k++) begin
        next_grant[t][k] = 1'b0;
        next_drop[t][k]  = 1'b0;
        next_head[t][k]  = '0;
      end
    next_inject_grant = 1'b0;
    next_inject_drop  = 1'b0;
    next_write_valid  = '0;
    next_write_word   = '0;

    check_descriptors();

    // no unknown control output after reset
    unknown_now = $isunknown(sink_request) || $isunknown(sink_accept) || $isunknown(word_valid) ||
                  $isunknown({int_lookup_valid, ext_lookup_valid, peer_lookup_valid, insert_valid}) ||
                  $isunknown({sub_header_take, prov_header_take, peer_header_take}) ||
                  $isunknown({sub_status_take, prov_status_take, peer_status_take}) ||
                  $isunknown({sub_read_enable, prov_read_enable, peer_read_enable});
    if (!rst && !rst_before && unknown_now && !unknown_before)
      protocol_error($sformatf("unknown lane output: requests %b, accepts %b, words %b, lookups %b, takes %b %b, reads %b",
                               sink_request, sink_accept, word_valid,
                               {int_lookup_valid, ext_lookup_valid, peer_lookup_valid, insert_valid},
                               {sub_header_take, prov_header_take, peer_header_take},
                               {sub_status_take, prov_status_take, peer_status_take},
                               {sub_read_enable, prov_read_enable, peer_read_enable}));
    unknown_before = !rst && !rst_before && unknown_now;
    rst_before = rst;

    if (rst) begin
      for (int k = 0; k < SINKS; k++) begin
        sink_state[k] = SINK_IDLE;
        sink_last[k]  = INJECT;
      end
      for (int t = 0; t < LANES; t++)
        for (int s = 0; s < 2; s++) begin
          transfer_busy[t][s]     = 1'b0;
          transfer_old_busy[t][s] = 1'b0;
        end
    end else begin
      // end words free the lane's slots
      for (int t = 0; t < LANES; t++) begin
        taken_slot[t] = 2'b00;
        // A slot may be granted again while its last end word is still in the word path.
        if (end_u[t]) begin
          if (!transfer_busy[t][slot_u[t]])
            protocol_error($sformatf("lane %0d: end word on slot %0d with no transfer", lane_port(t), slot_u[t]));
          if (transfer_old_busy[t][slot_u[t]]) begin
            transfer_old_busy[t][slot_u[t]] = 1'b0;
            if (cycle > regrant_cycle[t][slot_u[t]] + 3)
              protocol_error($sformatf("lane %0d: slot %0d granted again %0d cycles before its end word",
                                       lane_port(t), slot_u[t], cycle - regrant_cycle[t][slot_u[t]]));
          end else
            transfer_busy[t][slot_u[t]] = 1'b0;
          transfer_end_cycle[t][slot_u[t]] = cycle;
        end
        if (valid_u[t] && !end_u[t] && !transfer_busy[t][slot_u[t]])
          protocol_error($sformatf("lane %0d: word on slot %0d with no transfer", lane_port(t), slot_u[t]));
      end

      // requests only to reachable sinks
      for (int t = 0; t < LANES; t++)
        for (int k = 0; k < SINKS; k++) begin
          if (request_u[t][k] && !reachable(t, k))
            protocol_error($sformatf("lane %0d requests sink %0d, which cannot take it", lane_port(t), k));
          if (request_u[t][k] && (words_u[t][k] < 9'd17 || words_u[t][k] > 9'd384))
            protocol_error($sformatf("lane %0d requests sink %0d with %0d words", lane_port(t), k, words_u[t][k]));
          if (accept_u[t][k] && !offer_grant_u[t][k] && !offer_drop_u[t][k])
            protocol_error($sformatf("lane %0d accepts sink %0d with no offer", lane_port(t), k));
        end

      for (int k = 0; k < SINKS; k++) begin
        case (sink_state[k])
          SINK_IDLE: begin
            int     pick;
            logic   any_lane;
            pick = -1;
            any_lane = 1'b0;
            for (int t = 0; t < LANES; t++)
              if (request_u[t][k] && reachable(t, k))
                any_lane = 1'b1;
            if (any_lane) begin
              for (int i = 1; i <= LANES + 1 && pick < 0; i++) begin
                int t;
                t = (sink_last[k] + i) % (LANES + 1);
                if (t < LANES && request_u[t][k] && reachable(t, k))
                  pick = t;
              end
            end else if (inject_request && int'(inject_sink) == k && reachable(INJECT, k)) begin
              pick = INJECT;
            end
            if (pick >= 0) begin
              sink_owner[k] = pick;
              if (pick == INJECT) begin
                sink_owner_head[k]  = '0;
                sink_owner_words[k] = int'(inject_words);
              end else begin
                sink_owner_head[k]  = head_u[pick][k];
                sink_owner_words[k] = int'(words_u[pick][k]);
              end
              sink_state[k] = SINK_DECIDE;
            end
          end

          // room for the whole frame and the port ready
          SINK_DECIDE: begin
            if (sink_gate[k]) begin
              sink_refuse[k] = !sink_port_ready[k] || sink_room[k] < sink_owner_words[k];
              if (sink_owner[k] == INJECT) begin
                next_inject_grant = !sink_refuse[k];
                next_inject_drop  = sink_refuse[k];
              end else begin
                next_grant[sink_owner[k]][k] = !sink_refuse[k];
                next_drop[sink_owner[k]][k]  = sink_refuse[k];
                next_head[sink_owner[k]][k]  = sink_owner_head[k] ^ {3'd0, sink_stale[k]};
                sink_stale[k] = 1'b0;
                offers[sink_owner[k]][k]++;
              end
              last_offer_cycle[k] = cycle + 1;
              sink_state[k] = SINK_OFFER;
            end
          end

          // the lane answers in the cycle of the offer
          SINK_OFFER: begin
            int   t;
            logic accepted, slot;
            t = sink_owner[k];
            sink_last[k] = t;
            if (t == INJECT) begin
              accepted = 1'b1;
              slot     = 1'b0;
            end else begin
              accepted = accept_u[t][k];
              slot     = accept_slot_u[t][k];
            end
            last_offer_accepted[k] = accepted;
            last_offer_slot[k]     = slot;
            if (!accepted) begin
              declines[t][k]++;
              sink_state[k] = SINK_IDLE;
            end else if (sink_refuse[k]) begin
              if (t != INJECT)
                drops_taken[t][k]++;
              sink_state[k] = SINK_IDLE;
            end else begin
              if (t != INJECT) begin
                grants_taken[t][k]++;
                last_accept_cycle[t][k] = cycle;
                last_accept_slot[t][k]  = slot;
                if (taken_slot[t][slot])
                  protocol_error($sformatf("lane %0d: two grants into slot %0d in one cycle", lane_port(t), slot));
                if (transfer_old_busy[t][slot])
                  protocol_error($sformatf("lane %0d: grant from sink %0d into busy slot %0d",
                                           lane_port(t), k, slot));
                regrant_cycle[t][slot] = cycle;
                transfer_old_busy[t][slot] = transfer_busy[t][slot];
                transfer_old_desc[t][slot] = transfer_desc[t][slot];
                if (slot && sink_owner_words[k] > SHORT_WORDS)
                  protocol_error($sformatf("lane %0d: %0d-word frame in the short slot", lane_port(t),
                                           sink_owner_words[k]));
                taken_slot[t][slot]      = 1'b1;
                transfer_busy[t][slot]   = 1'b1;
                transfer_sink[t][slot]   = k;
                transfer_desc[t][slot]   = sink_owner_head[k];
                transfer_start[t][slot]  = cycle;
              end
              sink_owner_slot[k]  = slot;
              sink_frame_words[k] = 0;
              sink_started[k]     = 1'b0;
              sink_state[k] = SINK_BUSY;
            end
          end

          SINK_BUSY: begin
            logic    valid;
            buf_word_t word;
            if (sink_owner[k] == INJECT) begin
              valid = inject_valid;
              word  = inject_word;
            end else begin
              valid = valid_u[sink_owner[k]] && slot_u[sink_owner[k]] == sink_owner_slot[k];
              word  = data_u[sink_owner[k]];
            end
            // skip the end of the slot's previous frame
            if (valid && !sink_started[k] && word.flags != FLAGS_START)
              valid = 1'b0;
            if (valid) begin
              sink_started[k] = 1'b1;
              next_write_valid[k] = 1'b1;
              next_write_word[k]  = word;
              sink_frame_words[k]++;
              if (word.flags == FLAGS_END) begin
                frame_status_t end_status;
                end_status = frame_status_t'(word.data);
                if (sink_frame_words[k] > sink_owner_words[k] ||
                    (!end_status.aborted && sink_frame_words[k] != sink_owner_words[k]))
                  protocol_error($sformatf("sink %0d: %0d words for %0d announced", k, sink_frame_words[k],
                                           sink_owner_words[k]));
                sink_settle[k] = 3;
                sink_state[k]  = SINK_SETTLE;
              end
            end
          end

          // the egress free count catches up
          SINK_SETTLE: begin
            sink_settle[k]--;
            if (sink_settle[k] == 0)
              sink_state[k] = SINK_IDLE;
          end

          default: sink_state[k] = SINK_IDLE;
        endcase
      end

      // must-accept rule: a matching grant offer for a requesting head, alone at its lane
      for (int t = 0; t < LANES; t++)
        for (int k = 0; k < SINKS; k++)
          if (offer_grant_u[t][k] && request_u[t][k] && offer_head_u[t][k] == head_u[t][k] &&
              grants_to_lane(t) == 1 && !accept_u[t][k])
            protocol_error($sformatf("lane %0d declined a matching grant from sink %0d", lane_port(t), k));

      // accepted offers name the current head
      for (int t = 0; t < LANES; t++)
        for (int k = 0; k < SINKS; k++)
          if (accept_u[t][k] && offer_head_u[t][k] != head_u[t][k])
            protocol_error($sformatf("lane %0d accepted an offer from sink %0d for descriptor %0d, head %0d",
                                     lane_port(t), k, offer_head_u[t][k], head_u[t][k]));
    end

    for (int t = 0; t < LANES; t++)
      for (int k = 0; k < SINKS; k++) begin
        offer_grant_u[t][k] <= next_grant[t][k];
        offer_drop_u[t][k]  <= next_drop[t][k];
        offer_head_u[t][k]  <= next_head[t][k];
      end
    inject_grant_q   <= next_inject_grant;
    inject_drop_q    <= next_inject_drop;
    sink_write_valid <= next_write_valid;
    sink_write_word  <= next_write_word;
  end

  // egress sinks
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
  logic [31:0] received_word;

  logic        received_aborted [NUM_SINKS][FRAMES];

  initial begin
    for (int k = 0; k < NUM_SINKS; k++) begin
      received_count[k]  = 0;
      receiving[k]       = 1'b0;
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
          // An aborted end word may come before the announced data words.
          received_aborted[k][f] = sink_write_word[k].data[28];
          if (received_aborted[k][f] ? received_bytes[k] > (received_length[k][f] + 3) / 4 * 4
                                     : received_bytes[k] != (received_length[k][f] + 3) / 4 * 4) begin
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
          received_word = sink_write_word[k].data;
          for (int b = 0; b < 4; b++) begin
            if (received_bytes[k] < MAXLEN)
              received_data[k][f][received_bytes[k]] = received_word[31 - 8 * b -: 8];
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
      int_delay[d] <= rst ? '0 : int_delay[d - 1];
      ext_delay[d] <= rst ? '0 : ext_delay[d - 1];
    end
    response = '0;
    if (!rst && int_lookup_valid && int_lookup_ready) begin
      b = find_internal(int_lookup_req.key.addr, int_lookup_req.key.port, int_lookup_req.key.proto);
      response.valid  = 1'b1;
      response.lane   = int_lookup_req.lane;
      response.desc   = int_lookup_req.desc;
      response.result = b >= 0 ? RESULT_HIT : RESULT_MISS;
      response.record = binding_record(b);
    end
    int_delay[0] <= response;
    response = '0;
    if (!rst && ext_lookup_valid && ext_lookup_ready) begin
      b = find_external(ext_lookup_req.key.addr_index, ext_lookup_req.key.port, ext_lookup_req.key.proto);
      response.valid  = 1'b1;
      response.lane   = ext_lookup_req.lane;
      response.desc   = ext_lookup_req.desc;
      response.result = b >= 0 ? RESULT_HIT : RESULT_MISS;
      response.record = binding_record(b);
    end else if (!rst && peer_lookup_valid && peer_lookup_ready) begin
      b = find_external(peer_lookup_req.key.addr_index, peer_lookup_req.key.port, peer_lookup_req.key.proto);
      response.valid  = 1'b1;
      response.lane   = peer_lookup_req.lane;
      response.desc   = peer_lookup_req.desc;
      response.result = b >= 0 ? RESULT_HIT : RESULT_MISS;
      response.record = binding_record(b);
    end
    ext_delay[0] <= response;
  end

  // Table engine model. It takes requests while the insert port is open, queues them and
  // answers them one at a time in arrival order, each a fixed number of cycles after it reaches
  // the head. A core reset loses every queued request.
  logic        insert_block = 1'b0;
  logic        insert_hold = 1'b0;
  logic [15:0] insert_fail_port = 16'hFFFF;
  int          insert_latency = 20;
  insert_req_t insert_queue [64];
  longint      insert_accept_cycle [64];
  int          insert_head = 0;
  int          insert_tail = 0;
  int          insert_timer = -1;
  int          inserts_seen = 0;
  int          inserts_answered = 0;
  longint      insert_answer_cycle = -1;
  int          inserts_most = 0;
  logic        insert_pending;

  assign insert_ready   = !insert_block && !rst;
  assign insert_pending = insert_head != insert_tail;

  always @(posedge clk) begin
    insert_resp_t response;
    response = '0;
    if (rst) begin
      insert_head  = insert_tail;
      insert_timer = -1;
    end else begin
      if (insert_valid && insert_ready) begin
        insert_queue[insert_tail % 64]        = insert_req;
        insert_accept_cycle[insert_tail % 64] = cycle;
        insert_tail  = insert_tail + 1;
        inserts_seen = inserts_seen + 1;
        if (insert_tail - insert_head > inserts_most)
          inserts_most = insert_tail - insert_head;
      end
      if (insert_head != insert_tail && !insert_hold) begin
        if (insert_timer < 0)
          insert_timer = insert_latency;
        else if (insert_timer > 0)
          insert_timer = insert_timer - 1;
        else begin
          int          b;
          insert_req_t taken;
          taken = insert_queue[insert_head % 64];
          response.valid = 1'b1;
          response.lane  = taken.lane;
          response.desc  = taken.desc;
          b = find_internal(taken.key.addr, taken.key.port, taken.key.proto);
          if (b >= 0) begin
            response.result = INSERT_EXISTING;
          end else if (taken.key.port == insert_fail_port) begin
            response.result = INSERT_FAILED;
            response.fail   = FAIL_NO_PORT;
          end else begin
            b = add_binding(taken.key.addr, taken.key.port, taken.key.proto, 2'(taken.sub_port),
                            next_ext_port, taken.sub_port);
            next_ext_port = next_ext_port + 16'd1;
            response.result = INSERT_NEW;
          end
          response.record = binding_record(b);
          insert_head      = insert_head + 1;
          insert_timer     = -1;
          inserts_answered = inserts_answered + 1;
          insert_answer_cycle = cycle;
        end
      end
    end
    insert_resp <= response;
  end

  // Descriptor monitor. A descriptor named by a lookup, an insert or a transfer must not be named
  // by another of them until the first has ended, because that would mean it was freed and reused.
  // The fabric model calls it at each rising edge before it updates its transfers.
  logic lookup_out [LANES][16];
  logic insert_out [16];

  initial
    for (int d = 0; d < 16; d++) begin
      insert_out[d] = 1'b0;
      for (int t = 0; t < LANES; t++)
        lookup_out[t][d] = 1'b0;
    end

  // a transfer ends with its end word on the lane's bus
  function automatic logic in_transfer(input int t, input logic [3:0] d);
    logic ending [2];
    for (int s = 0; s < 2; s++)
      ending[s] = end_u[t] && slot_u[t] == 1'(s);
    for (int s = 0; s < 2; s++)
      if ((transfer_old_busy[t][s] && !ending[s] && transfer_old_desc[t][s] == d) ||
          (transfer_busy[t][s] && !(ending[s] && !transfer_old_busy[t][s]) && transfer_desc[t][s] == d))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic name_lookup(input int t, input logic [3:0] d);
    if (lookup_out[t][d] || (t == 0 && insert_out[d]) || in_transfer(t, d))
      protocol_error($sformatf("lane %0d: lookup names descriptor %0d, which is still outstanding", lane_port(t), d));
    lookup_out[t][d] = 1'b1;
  endtask

  task automatic answer_lookup(input int t, input logic [3:0] d);
    if (!lookup_out[t][d])
      protocol_error($sformatf("lane %0d: lookup answer for descriptor %0d with no lookup", lane_port(t), d));
    lookup_out[t][d] = 1'b0;
  endtask

  task automatic check_descriptors();
    if (rst) begin
      for (int d = 0; d < 16; d++) begin
        insert_out[d] = 1'b0;
        for (int t = 0; t < LANES; t++)
          lookup_out[t][d] = 1'b0;
      end
    end else begin
      // answers first, as a request in the cycle of its answer is legal
      if (int_lookup_resp.valid && int_lookup_resp.lane == 3'(SUB_LANE))
        answer_lookup(0, int_lookup_resp.desc);
      if (ext_lookup_resp.valid && ext_lookup_resp.lane == 3'(PROV_LANE))
        answer_lookup(1, ext_lookup_resp.desc);
      if (ext_lookup_resp.valid && ext_lookup_resp.lane == 3'(PEER_LANE))
        answer_lookup(2, ext_lookup_resp.desc);
      if (insert_resp.valid) begin
        if (!insert_out[insert_resp.desc])
          protocol_error($sformatf("insert answer for descriptor %0d with no insert", insert_resp.desc));
        insert_out[insert_resp.desc] = 1'b0;
      end

      if (int_lookup_valid && int_lookup_ready)
        name_lookup(0, int_lookup_req.desc);
      if (ext_lookup_valid && ext_lookup_ready)
        name_lookup(1, ext_lookup_req.desc);
      if (peer_lookup_valid && peer_lookup_ready)
        name_lookup(2, peer_lookup_req.desc);
      if (insert_valid && insert_ready) begin
        if (insert_out[insert_req.desc] || lookup_out[0][insert_req.desc] || in_transfer(0, insert_req.desc))
          protocol_error($sformatf("insert names descriptor %0d, which is still outstanding", insert_req.desc));
        insert_out[insert_req.desc] = 1'b1;
      end

      // a head on a ready list has its outcome, so no lookup or insert may name it
      for (int t = 0; t < LANES; t++)
        for (int k = 0; k < SINKS; k++) begin
          if (request_u[t][k] && (lookup_out[t][head_u[t][k]] || (t == 0 && insert_out[head_u[t][k]])))
            protocol_error($sformatf("lane %0d: head %0d of list %0d still has a lookup or insert out",
                                     lane_port(t), head_u[t][k], k));
          if (accept_u[t][k] && offer_grant_u[t][k] &&
              (lookup_out[t][offer_head_u[t][k]] || (t == 0 && insert_out[offer_head_u[t][k]]) ||
               in_transfer(t, offer_head_u[t][k])))
            protocol_error($sformatf("lane %0d: grant accepted for descriptor %0d, which is still outstanding",
                                     lane_port(t), offer_head_u[t][k]));
        end
    end
  endtask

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

  // run one test alone with +test=name, or leave tests out with +skip=name,name
  string only_test, skip_test;

  initial begin
    if (!$value$plusargs("test=%s", only_test))
      only_test = "";
    if (!$value$plusargs("skip=%s", skip_test))
      skip_test = "";
  end

  // a name in a list separated by commas
  function automatic logic named_in(input string name, input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.substr(i, i) == ",") begin
        if (list.substr(first, i - 1) == name)
          return 1'b1;
        first = i + 1;
      end
    return 1'b0;
  endfunction

  function automatic logic selected(input string name);
    if (named_in(name, skip_test)) begin
      $display("test %s: skipped", name);
      return 1'b0;
    end
    return only_test == "" || only_test == name;
  endfunction

  task automatic start_test(input string name);
    $display("test %s: running", name);
    test_errors = 0;
    for (int t = 0; t < LANES; t++)
      for (int k = 0; k < SINKS; k++)
        first_accept_cycle[t][k] = -1;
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
    int mismatches;
    mismatches = 0;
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
        if (!found && mismatches >= 5) begin
          test_errors++;
          continue;
        end
        if (!found) begin
          mismatches++;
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

  // frames parsed by a lane and not yet freed, from the header takes and frame events
  int header_base [LANES];
  int frame_base [LANES];

  initial
    for (int t = 0; t < LANES; t++) begin
      header_base[t] = 0;
      frame_base[t]  = 0;
    end

  always @(posedge clk)
    if (rst) begin
      header_base[0] = sub_ingress.headers_taken;
      header_base[1] = prov_ingress.headers_taken;
      header_base[2] = peer_ingress.headers_taken;
      frame_base[0]  = sub_count[event_index(ev_frame())];
      frame_base[1]  = prov_count[event_index(ev_frame())];
      frame_base[2]  = peer_count[event_index(ev_frame())];
    end

  function automatic int open_frames(input int t);
    int headers, frames;
    headers = t == 0 ? sub_ingress.headers_taken : t == 1 ? prov_ingress.headers_taken : peer_ingress.headers_taken;
    frames  = t == 0 ? sub_count[event_index(ev_frame())] : t == 1 ? prov_count[event_index(ev_frame())]
                                                              : peer_count[event_index(ev_frame())];
    return (headers - header_base[t]) - (frames - frame_base[t]);
  endfunction

  function automatic logic lanes_quiet();
    logic quiet;
    quiet = sub_ingress.idle() && prov_ingress.idle() && peer_ingress.idle() && !insert_pending &&
            !any_request() && word_valid == '0;
    for (int t = 0; t < LANES; t++) begin
      if (open_frames(t) != 0 || transfer_busy[t][0] || transfer_busy[t][1])
        quiet = 1'b0;
      for (int d = 0; d < 16; d++)
        if (lookup_out[t][d])
          quiet = 1'b0;
    end
    for (int k = 0; k < SINKS; k++)
      if (sink_state[k] != SINK_IDLE)
        quiet = 1'b0;
    return quiet;
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    for (int c = 0; c < 40000 && quiet < 40; c++) begin
      @(posedge clk);
      if (lanes_quiet())
        quiet++;
      else
        quiet = 0;
    end
    check_error(quiet >= 40, $sformatf("lanes did not drain (open frames %0d %0d %0d)", open_frames(0),
                                       open_frames(1), open_frames(2)));
  endtask

  task automatic finish_test();
    wait_idle();
    match_sinks();
    check_error(sub_ingress.errors == 0 && prov_ingress.errors == 0 && peer_ingress.errors == 0,
                "ingress model errors");
    check_error(format_errors == 0, "egress format errors");
    check_error(protocol_errors == 0, "lane and fabric protocol errors");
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
    protocol_errors = 0;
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
    while (!inject_grant) @(negedge clk);
    @(negedge clk);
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

  // A transfer of a port whose receive domain goes down must put its aborted end word on the
  // lane's bus within 9 cycles of rx_down at the lane input, one to register it and eight more.
  localparam longint DOWN_END_CYCLES = 9;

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

  // lookups and inserts of lane 0, by key port
  localparam int LOG_SIZE = 4096;
  logic [15:0] lookup_log_port [LOG_SIZE];
  longint      lookup_log_cycle [LOG_SIZE];
  int          lookup_log_count = 0;
  logic [15:0] insert_log_port [LOG_SIZE];
  longint      insert_log_cycle [LOG_SIZE];
  int          insert_log_count = 0;

  always @(posedge clk) begin
    if (!rst && int_lookup_valid && int_lookup_ready && lookup_log_count < LOG_SIZE) begin
      lookup_log_port[lookup_log_count]  = int_lookup_req.key.port;
      lookup_log_cycle[lookup_log_count] = cycle;
      lookup_log_count++;
    end
    if (!rst && insert_valid && insert_ready && insert_log_count < LOG_SIZE) begin
      insert_log_port[insert_log_count]  = insert_req.key.port;
      insert_log_cycle[insert_log_count] = cycle;
      insert_log_count++;
    end
  end

  function automatic int lookups_of(input logic [15:0] port, input int from);
    int n;
    n = 0;
    for (int i = from; i < lookup_log_count; i++)
      if (lookup_log_port[i] == port)
        n++;
    return n;
  endfunction

  function automatic int inserts_of(input logic [15:0] port, input int from);
    int n;
    n = 0;
    for (int i = from; i < insert_log_count; i++)
      if (insert_log_port[i] == port)
        n++;
    return n;
  endfunction

  function automatic longint insert_cycle_of(input logic [15:0] port, input int from);
    for (int i = from; i < insert_log_count; i++)
      if (insert_log_port[i] == port)
        return insert_log_cycle[i];
    return -1;
  endfunction

  // first frame of lane 0 freed without leaving, with the ingress space in use at that cycle
  longint first_drop_cycle;
  int     first_drop_used;

  always @(posedge clk)
    if (!rst && sub_events.frame && !sub_events.forwarded && !sub_events.to_host && first_drop_cycle < 0) begin
      first_drop_cycle = cycle;
      first_drop_used  = int'(11'(sub_ingress.write_pointer - sub_ingress.read_pointer));
    end

  // A hit whose status is unknown may enter its ready list only once the ingress holds
  // GATE_WORDS - E words of it, E being its egress data words.
  localparam int GATE_WORDS = 389;

  function automatic int gate_of(input int egress_length);
    return GATE_WORDS - (egress_length + 3) / 4;
  endfunction

  // A frame listed at its gate for an idle sink and a free slot requests within 8 cycles of
  // the gate at the lane's write_count, which leaves room for the registered count, gate,
  // append and head readiness.
  localparam longint GATE_REQUEST_CYCLES = 8;

  // Follow up to two frames of lane 0: the cycle at which the lane's write_count first holds
  // their gate, the first request for their sink, and the words held at that request.
  int          watch_entry [2] = '{-1, -1};
  int          watch_sink [2];
  int          watch_gate [2];
  logic        watch_seen [2];
  logic [10:0] watch_start [2];
  longint      watch_gate_cycle [2];
  longint      watch_request_cycle [2];
  int          watch_request_words [2];
  int          sink_writes [NUM_SINKS];
  int          request_cycles [SINKS];

  task automatic watch(input int w, input int entry, input int sink, input int egress_length);
    watch_entry[w]         = entry;
    watch_sink[w]          = sink;
    watch_gate[w]          = gate_of(egress_length);
    watch_seen[w]          = 1'b0;
    watch_gate_cycle[w]    = -1;
    watch_request_cycle[w] = -1;
  endtask

  task automatic clear_watch();
    watch_entry = '{-1, -1};
    for (int k = 0; k < NUM_SINKS; k++)
      sink_writes[k] = 0;
    for (int k = 0; k < SINKS; k++)
      request_cycles[k] = 0;
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      for (int k = 0; k < NUM_SINKS; k++)
        if (sink_write_valid[k])
          sink_writes[k]++;
      for (int k = 0; k < SINKS; k++)
        if (sink_request[0][k])
          request_cycles[k]++;
    end
    for (int w = 0; w < 2; w++)
      if (watch_entry[w] >= 0) begin
        int held;
        if (!watch_seen[w] && sub_ingress.frame_index == watch_entry[w]) begin
          watch_seen[w]  = 1'b1;
          watch_start[w] = sub_ingress.write_pointer -
                           11'(10'(sub_ingress.write_pointer[9:0] - sub_ingress.slot_start[sub_ingress.frame_slot]));
        end
        held = int'(11'(sub_write_count - watch_start[w]));
        if (!watch_seen[w] || held >= 1024)
          held = 0;
        if (watch_seen[w] && watch_gate_cycle[w] < 0 && held >= watch_gate[w])
          watch_gate_cycle[w] = cycle;
        if (watch_seen[w] && watch_request_cycle[w] < 0 && sink_request[0][watch_sink[w]]) begin
          watch_request_cycle[w] = cycle;
          watch_request_words[w] = held;
        end
      end
  end

  // wait for an offer that a gated sink holds, then open the gate
  task automatic wait_pick(input int k);
    for (int c = 0; c < 4000 && sink_state[k] != SINK_DECIDE; c++)
      @(negedge clk);
    check_error(sink_state[k] == SINK_DECIDE, $sformatf("sink %0d picked nothing", k));
  endtask

  // rebuild a frame of flow HOST_B with a payload mark at byte 42
  task automatic build_marked(input logic [15:0] port, input logic [15:0] mark, input int payload);
    option_payload_word = mark;
    build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, port, 16'd53, payload);
    option_payload_word = 16'h0000;
  endtask

  function automatic frame_status_t fcs_status(input int length);
    frame_status_t s;
    s = '0;
    s.fcs_error = 1'b1;
    s.length = 12'(length);
    return s;
  endfunction

  // marked frames of lane 0, with the mark at byte 42
  localparam logic [3:0] MARK_TAG = 4'h5;
  localparam int         MARK_LOG = 512;

  // A frame for an idle sink can wait for a descriptor that a pressure drop frees: two passes
  // over the nine list heads, then 4 cycles for the drop, the free and the registered parse
  // accept, then its lookup, which no longer overlaps the tail of the frame. On top of
  // LATENCY_TARGET that is 53 cycles (707 ns) from the last ingress word to the transmit start.
  localparam int PRESSURE_WAIT_LIMIT = LATENCY_TARGET + 2 * NUM_LISTS + 4 + LOOKUP_LATENCY + 1;

  // The head of list 7 in descriptor_pressure_busy_sink waits BUSY_WAIT cycles for its sink, and
  // in round r sink 5 grants once when that head has waited BUSY_GRANT_STEP * r cycles.
  localparam int BUSY_ROUNDS     = 8;
  localparam int BUSY_WAIT       = 70;
  localparam int BUSY_GRANT_STEP = 8;

  // sink 5 opens when the head of list 5 has waited this long in pressure_long_wait
  localparam int LONG_WAIT_OPEN = 100;

  int          b_busy, b_idle, b_other, b_first;
  logic [15:0] entry_mark [64];
  int          mark_entry [4096];
  logic [15:0] taken_mark [MARK_LOG];
  int          taken_total = 0;
  int          looked_total = 0;
  logic [15:0] descriptor_mark [16];

  int          sink_data_words [NUM_SINKS];
  logic [15:0] sink_current_mark [NUM_SINKS];
  longint      sink_current_first [NUM_SINKS];
  logic [15:0] arrival_mark [NUM_SINKS][MARK_LOG];
  logic        arrival_good [NUM_SINKS][MARK_LOG];
  longint      arrival_first [NUM_SINKS][MARK_LOG];
  longint      arrival_wait [NUM_SINKS][MARK_LOG];
  int          arrival_count [NUM_SINKS];

  logic        list_present [SINKS];
  logic [3:0]  list_head [SINKS];
  logic        list_accepted [SINKS];
  int          own_drop_total = 0;
  logic [15:0] own_drop_mark [MARK_LOG];
  int          own_drop_list [MARK_LOG];
  longint      own_drop_cycle [MARK_LOG];
  int          own_drop_free [MARK_LOG];
  int          own_drop_used [MARK_LOG];
  int          own_drop_run [MARK_LOG];
  logic        own_drop_most [MARK_LOG];
  int          free_history [8];
  int          used_history [4];

  // Descriptor pressure holds while fewer than this many descriptors are free.
  localparam int DESCRIPTOR_RESERVE = 3;

  // A list takes part in a pressure drop once its head has requested in every cycle for 32 to
  // 64 cycles with four frames or more in the list, or for 128 to 160 cycles with any number.
  localparam int PART_FRAMES     = 4;
  localparam int PART_SHORT_WAIT = 32;
  localparam int PART_LONG_WAIT  = 128;
  localparam int PART_LONG_LATE  = 160;

  // A head that takes part is dropped within two passes of the scan and four cycles of
  // decision, drop and pop, as the testbench sees it.
  localparam int PART_DROP_CYCLES = 2 * NUM_LISTS + 4;

  // requests of each list head in a row, and the frames of each list, with a short history
  int          head_run [SINKS];
  int          head_run_seen [SINKS];
  int          list_frames [SINKS];
  int          frames_history [16][SINKS];

  // parser waits: in a row and in all, and those for a descriptor
  int          parse_stall_run = 0;
  int          parse_stall_longest = 0;
  int          parse_stall_total = 0;
  int          descriptor_wait_total = 0;
  int          pressure_rises = 0;
  int          pressure_rise_free_most = 0;
  int          pressure_mismatch = 0;
  logic        descriptor_pressure_seen = 1'b0;

  initial begin
    for (int k = 0; k < NUM_SINKS; k++) begin
      arrival_count[k]   = 0;
      sink_data_words[k] = 0;
    end
    for (int k = 0; k < SINKS; k++) begin
      list_present[k]  = 1'b0;
      list_accepted[k] = 1'b0;
      head_run[k]      = 0;
      head_run_seen[k] = 0;
    end
    for (int d = 0; d < 16; d++)
      descriptor_mark[d] = '0;
    for (int h = 0; h < 8; h++)
      free_history[h] = 16;
    for (int h = 0; h < 16; h++)
      for (int k = 0; k < SINKS; k++)
        frames_history[h][k] = 0;
  end

  // The scan compares the frame counts of one pass, so a list dropped at cycle c must have held
  // the most frames, ties going to the lowest-numbered list, in some cycle from c - 14 to c - 3.
  function automatic logic most_frames_before(input int k);
    int   h;
    logic most, found;
    found = 1'b0;
    for (int c = 3; c <= 14; c++) begin
      h    = int'((cycle - longint'(c)) % 16);
      most = frames_history[h][k] > 0;
      for (int j = 0; j < SINKS; j++)
        if (j != k && (j < k ? frames_history[h][j] >= frames_history[h][k] : frames_history[h][j] > frames_history[h][k]))
          most = 1'b0;
      found = found | most;
    end
    return found;
  endfunction

  function automatic logic [15:0] mark_of(input int number);
    return {MARK_TAG, 12'(number)};
  endfunction

  // Check that sink 6 received the marks first, first + step, ... in order, and find the slowest
  task automatic idle_arrivals(input int first, input int step, output logic in_order, output int slowest);
    int next_mark = first;
    in_order = 1'b1;
    slowest  = 0;
    for (int a = 0; a < arrival_count[6]; a++) begin
      if (arrival_mark[6][a] != mark_of(next_mark))
        in_order = 1'b0;
      next_mark = int'(arrival_mark[6][a][11:0]) + step;
      if (arrival_wait[6][a] > longint'(slowest))
        slowest = int'(arrival_wait[6][a]);
    end
  endtask

  function automatic logic marked(input logic [15:0] mark);
    return mark[15:12] == MARK_TAG;
  endfunction

  // forget frames already matched at the sinks
  task automatic clear_sinks();
    for (int k = 0; k < NUM_SINKS; k++) begin
      expected_count[k] = 0;
      received_count[k] = 0;
    end
  endtask

  task automatic clear_marks();
    for (int k = 0; k < NUM_SINKS; k++)
      arrival_count[k] = 0;
    own_drop_total = 0;
  endtask

  // Follow each mark from its header take, through the descriptor named by its lookup, to the
  // sink that receives it or to a head drop of the lane's own. Sample at the falling edge, where
  // every value of the cycle has settled.
  always @(negedge clk) begin
    int free_now, slot;

    // Count the free descriptors inside the lane (sub_lane.queue.live), because no port shows
    // them, and the used ingress words.
    slot = int'(cycle % 4);
    free_now = 0;
    for (int d = 0; d < 16; d++)
      if (!sub_lane.queue.live[d])
        free_now++;
    free_history[int'(cycle % 8)] = free_now;
    used_history[slot] = int'(11'(sub_write_count - sub_release_count));

    // count the listed frames of each list from the descriptor states
    for (int k = 0; k < SINKS; k++)
      list_frames[k] = 0;
    for (int d = 0; d < 16; d++)
      if (sub_lane.queue.listed[d])
        list_frames[sub_lane.queue.host_dest[d] ? HOST_SINK : 4 + int'(sub_lane.queue.sink_mem[d])]++;
    for (int k = 0; k < SINKS; k++)
      frames_history[int'(cycle % 16)][k] = list_frames[k];

    // Time the parser's waits. Its result waits for a descriptor when none was free in the
    // cycle before, because the lane registers its parse_ready from that cycle.
    if (!rst && sub_lane.parse_valid && !sub_lane.parse_ready) begin
      parse_stall_run++;
      parse_stall_total++;
      if (free_history[int'((cycle - 1) % 8)] == 0)
        descriptor_wait_total++;
      if (parse_stall_run > parse_stall_longest)
        parse_stall_longest = parse_stall_run;
    end else begin
      parse_stall_run = 0;
    end

    // Descriptor pressure must follow the free count of the cycle before.
    if (!rst && !rst_before) begin
      if (sub_lane.descriptor_pressure != (free_history[int'((cycle - 1) % 8)] < DESCRIPTOR_RESERVE))
        pressure_mismatch++;
      if (sub_lane.descriptor_pressure && !descriptor_pressure_seen) begin
        pressure_rises++;
        if (free_history[int'((cycle - 1) % 8)] > pressure_rise_free_most)
          pressure_rise_free_most = free_history[int'((cycle - 1) % 8)];
      end
    end
    descriptor_pressure_seen = !rst && sub_lane.descriptor_pressure;

    if (rst) begin
      looked_total = taken_total;
      for (int k = 0; k < SINKS; k++) begin
        list_present[k]  = 1'b0;
        list_accepted[k] = 1'b0;
      end
    end else begin
      // match descriptors to marks in parse order
      if (sub_header_take) begin
        taken_mark[taken_total % MARK_LOG] = entry_mark[sub_ingress.slot_frame[sub_header_slot] % 64];
        taken_total++;
      end
      if (int_lookup_valid && int_lookup_ready) begin
        descriptor_mark[int_lookup_req.desc] = looked_total < taken_total ? taken_mark[looked_total % MARK_LOG] : '0;
        looked_total++;
      end

      // A list shows its next head two cycles after its head leaves, because it is advanced in
      // the cycle after, so a head that leaves without an accepted offer is dated two cycles
      // before it is seen. The word count of an empty list is not defined at the ports, so the
      // list's own flag (sub_lane.lists.nonempty) tells whether it holds a head.
      for (int k = 0; k < SINKS; k++) begin
        logic present;
        present = sub_lane.lists.nonempty[k] && sink_words[0][k] != '0;
        if (list_present[k] && (!present || sink_head[0][k] != list_head[k])) begin
          if (!list_accepted[k] && own_drop_total < MARK_LOG) begin
            int  decision;
            logic [15:0] mark;
            decision = int'((cycle - 2) % 4);
            mark = descriptor_mark[list_head[k]];
            own_drop_mark[own_drop_total]      = mark;
            own_drop_list[own_drop_total]      = k;
            own_drop_cycle[own_drop_total]     = cycle;
            own_drop_used[own_drop_total]      = used_history[decision];
            own_drop_run[own_drop_total]       = head_run_seen[k];
            own_drop_most[own_drop_total]      = most_frames_before(k);
            own_drop_free[own_drop_total]      = 16;
            for (int c = 2; c <= 7; c++)
              if (free_history[int'((cycle - longint'(c)) % 8)] < own_drop_free[own_drop_total])
                own_drop_free[own_drop_total] = free_history[int'((cycle - longint'(c)) % 8)];
            own_drop_total++;
          end
          list_accepted[k] = 1'b0;
        end
        if (list_present[k] != present || sink_head[0][k] != list_head[k]) begin
          head_run[k]      = 0;
          head_run_seen[k] = 0;
        end
        if (sink_accept[0][k] && (sink_offer[0][k] || sink_offer_drop[0][k]))
          list_accepted[k] = 1'b1;
        list_present[k] = present;
        list_head[k]    = sink_head[0][k];
        if (present && sink_request[0][k]) begin
          head_run[k]++;
          head_run_seen[k] = head_run[k];
        end else begin
          head_run[k] = 0;
        end
      end
    end

    // log marks at the sinks
    for (int k = 0; k < NUM_SINKS; k++)
      if (sink_write_valid[k]) begin
        if (sink_write_word[k].flags == FLAGS_START) begin
          sink_data_words[k]    = 0;
          sink_current_mark[k]  = '0;
          sink_current_first[k] = -1;
        end else if (sink_write_word[k].flags == FLAGS_DATA) begin
          if (sink_data_words[k] == 0)
            sink_current_first[k] = cycle;
          if (sink_data_words[k] == 10)
            sink_current_mark[k] = sink_write_word[k].data[15:0];
          sink_data_words[k]++;
        end else if (sink_write_word[k].flags == FLAGS_END && arrival_count[k] < MARK_LOG) begin
          arrival_mark[k][arrival_count[k]]  = sink_current_mark[k];
          arrival_good[k][arrival_count[k]]  = sink_write_word[k].data[31];
          arrival_first[k][arrival_count[k]] = sink_current_first[k];
          arrival_wait[k][arrival_count[k]]  = -1;
          if (marked(sink_current_mark[k]))
            arrival_wait[k][arrival_count[k]] =
              sink_current_first[k] - sub_ingress.frame_end_cycle[mark_entry[sink_current_mark[k][11:0]]];
          arrival_count[k]++;
        end
      end
  end

  // send a marked frame of flow port to lane 0 at line rate, a few frames ahead of the ingress
  task automatic send_marked(input logic [15:0] port, input int number, input int payload);
    while (sub_ingress.queue_write - sub_ingress.queue_read > 4)
      @(negedge clk);
    build_marked(port, mark_of(number), payload);
    entry_mark[sub_ingress.queue_write % 64] = mark_of(number);
    mark_entry[number] = sub_ingress.queue_write % 64;
    send_paced(SUB_LANE, good_status(frame_length), 24);
  endtask

  // header slots of lane 0 in use, counting the frames queued for the receiver
  function automatic int ingress_slots_used();
    int n;
    n = sub_ingress.queue_write - sub_ingress.queue_read;
    for (int s = 0; s < 4; s++)
      if (sub_ingress.slot_busy[s])
        n++;
    return n;
  endfunction

  // Send a marked frame to lane 0 at a pace in tenths of a cycle a word once a header slot is
  // sure to be free for it, so that a parser that waits holds back the sender and the receiver
  // discards nothing.
  task automatic push_marked(input logic [15:0] port, input int number, input int payload, input int pace);
    while (ingress_slots_used() > 3)
      @(negedge clk);
    build_marked(port, mark_of(number), payload);
    entry_mark[sub_ingress.queue_write % 64] = mark_of(number);
    mark_entry[number] = sub_ingress.queue_write % 64;
    send_paced(SUB_LANE, good_status(frame_length), pace);
  endtask

  // the head of list k of lane 0 is the frame with this mark
  function automatic logic head_is(input int k, input int number);
    return sub_lane.lists.nonempty[k] && sink_words[0][k] != '0 && descriptor_mark[sink_head[0][k]] == mark_of(number);
  endfunction

  task automatic clear_parse_waits();
    parse_stall_longest   = 0;
    parse_stall_total     = 0;
    descriptor_wait_total = 0;
    pressure_rises        = 0;
    pressure_rise_free_most = 0;
    pressure_mismatch     = 0;
  endtask

  // expect a marked frame at its sink, translated with binding b
  task automatic expect_marked(input int b, input logic [15:0] port, input int number, input int payload);
    build_marked(port, mark_of(number), payload);
    expect_forward(b, 1'b1, 1'b1);
  endtask

  function automatic int arrivals_of(input int sink, input int number);
    int n;
    n = 0;
    for (int a = 0; a < arrival_count[sink]; a++)
      if (arrival_mark[sink][a] == mark_of(number) && arrival_good[sink][a])
        n++;
    return n;
  endfunction

  function automatic int own_drops_of(input int number);
    int n;
    n = 0;
    for (int i = 0; i < own_drop_total; i++)
      if (own_drop_mark[i] == mark_of(number))
        n++;
    return n;
  endfunction

  function automatic lane_event_t ev_pressure();       lane_event_t m; m = '0; m.drop_pressure = 1'b1;     return m; endfunction
  function automatic lane_event_t ev_overflow();       lane_event_t m; m = '0; m.drop_overflow = 1'b1;     return m; endfunction

  // One pass of descriptor_pressure_grant_race. Seventeen frames for gated sink 5 arrive, and
  // the last finds no free descriptor. With open set, sink 5 offers its head race_drop + offset
  // cycles after the reset, race_drop being the cycle at which the head left in a pass without
  // an offer. The lanes are reset first, so that every pass is the same up to the offer.
  int race_drop;

  task automatic race_pass(input int offset, input logic open, output int reached, output int departure,
                           output logic first_granted);
    longint reset_end;
    int     frames_before, forwarded_before, pressure_before;

    wait_idle();
    clear_marks();
    frames_before    = sub_count[event_index(ev_frame())];
    forwarded_before = sub_count[event_index(ev_forwarded())];
    pressure_before  = sub_count[event_index(ev_pressure())];

    // reset the lanes with sink 5 gated
    sink_gate[5] = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    reset_end = cycle;

    repeat (10) @(negedge clk);
    for (int n = 0; n < 17; n++)
      send_marked(16'd9001, n, 18);

    // open sink 5, or wait for the drop first
    reached = 0;
    if (open) begin
      while (cycle < reset_end + longint'(race_drop) + longint'(offset) - 1)
        @(negedge clk);
      sink_gate[5] = 1'b1;
      repeat (2) @(negedge clk);
      reached = int'(last_offer_cycle[5] - reset_end) - race_drop;
    end else begin
      while (own_drop_total == 0 && cycle < reset_end + 3000)
        @(negedge clk);
      repeat (100) @(negedge clk);
      sink_gate[5] = 1'b1;
    end
    wait_idle();

    departure = -1;
    for (int i = 0; i < own_drop_total && departure < 0; i++)
      if (own_drop_list[i] == 5)
        departure = int'(own_drop_cycle[i] - reset_end);
    first_granted = arrivals_of(5, 0) == 1;

    // count every frame once, and compare the granted frames with their source
    for (int n = 0; n < 17; n++) begin
      check_error(arrivals_of(5, n) + own_drops_of(n) == 1,
                  $sformatf("offset %0d: frame %0d forwarded %0d times and dropped %0d times", offset, n,
                            arrivals_of(5, n), own_drops_of(n)));
      if (arrivals_of(5, n) > 0)
        expect_marked(b_busy, 16'd9001, n, 18);
    end
    check_error(sub_count[event_index(ev_frame())] - frames_before == 17 &&
                sub_count[event_index(ev_forwarded())] - forwarded_before == arrival_count[5] &&
                sub_count[event_index(ev_pressure())] - pressure_before == 17 - arrival_count[5],
                $sformatf("offset %0d: %0d frames counted, %0d forwarded, %0d pressure drops, %0d received", offset,
                          sub_count[event_index(ev_frame())] - frames_before,
                          sub_count[event_index(ev_forwarded())] - forwarded_before,
                          sub_count[event_index(ev_pressure())] - pressure_before, arrival_count[5]));
    match_sinks();
    clear_sinks();
  endtask

  // One stream of the line-rate pressure tests. Lane 0 receives 300 minimum frames, one start
  // every spacing tenths of a cycle with words at pace tenths of a cycle, nine in ten for sink 5,
  // which never grants, and every tenth for idle sink 6. With reserve set, no parse may wait for
  // a descriptor, and descriptor pressure must follow the free count.
  localparam int LINE_RATE_FRAMES = 300;

  task automatic line_rate_stream(input string name, input int pace, input int spacing, input logic reserve);
    int     discarded_before, refused, held, busy_left, busy_dropped, busy_lost, slowest;
    int     late_starts;
    logic   idle_order, stray_drop;
    longint stream_start;

    start_test(name);
    snapshot();
    clear_marks();
    discarded_before = sub_ingress.discarded;
    sink_gate[5] = 1'b0;
    clear_parse_waits();

    // Start every frame at its own cycle, so that a frame refused at the receiver still takes
    // its time on the wire. The spacing holds the interframe gap, so the model adds none.
    sub_ingress.gap_words = 0;
    late_starts  = 0;
    stream_start = cycle + 10;
    for (int n = 0; n < LINE_RATE_FRAMES; n++) begin
      while (cycle < stream_start + longint'(n * spacing / 10))
        @(negedge clk);
      if (sub_ingress.frame_index >= 0 || sub_ingress.queue_read != sub_ingress.queue_write)
        late_starts++;
      build_marked(n % 10 == 9 ? 16'd9002 : 16'd9001, mark_of(n), 18);
      entry_mark[sub_ingress.queue_write % 64] = mark_of(n);
      mark_entry[n] = sub_ingress.queue_write % 64;
      send_paced(SUB_LANE, good_status(frame_length), pace);
    end
    $display("  %0d frames of 64 bytes sent, one every %0d.%0d cycles, by cycle %0d", LINE_RATE_FRAMES, spacing / 10,
             spacing % 10, cycle);

    // let the parser catch up, then count what sink 5 still holds
    for (int c = 0; c < 20000 && !sub_ingress.idle(); c++)
      @(negedge clk);
    repeat (300) @(negedge clk);
    held = 0;
    for (int d = 0; d < 16; d++)
      if (sub_lane.queue.live[d])
        held++;
    sink_gate[5] = 1'b1;
    wait_idle();
    sub_ingress.gap_words = 5;

    // frames for idle sink 6, in order and in time
    idle_arrivals(9, 10, idle_order, slowest);
    for (int n = 9; n < LINE_RATE_FRAMES; n += 10)
      expect_marked(b_idle, 16'd9002, n, 18);

    // frames for sink 5, dropped under pressure or held until it opened
    busy_left = 0;
    for (int a = 0; a < arrival_count[5]; a++)
      if (marked(arrival_mark[5][a])) begin
        busy_left++;
        expect_marked(b_busy, 16'd9001, int'(arrival_mark[5][a][11:0]), 18);
      end
    busy_dropped = 0;
    stray_drop   = 1'b0;
    for (int i = 0; i < own_drop_total; i++) begin
      if (own_drop_list[i] != 5 || !marked(own_drop_mark[i]) || own_drop_mark[i][11:0] % 10 == 9)
        stray_drop = 1'b1;
      else
        busy_dropped++;
      check_error(own_drop_free[i] < DESCRIPTOR_RESERVE,
                  $sformatf("drop %0d at cycle %0d: %0d descriptors were free", i, own_drop_cycle[i], own_drop_free[i]));
    end
    busy_lost = 0;
    for (int n = 0; n < LINE_RATE_FRAMES; n++)
      if (n % 10 != 9 && arrivals_of(5, n) + own_drops_of(n) != 1)
        busy_lost++;

    finish_test();
    refused = sub_ingress.discarded - discarded_before + sub_delta(ev_overflow());
    $display("  %0d frames refused at the receiver (%0d with no header slot, %0d overflows)", refused,
             sub_ingress.discarded - discarded_before, sub_delta(ev_overflow()));
    $display("  sink 6: %0d of %0d frames, slowest %0d cycles after its last ingress word (limit %0d)",
             arrival_count[6], LINE_RATE_FRAMES / 10, slowest, PRESSURE_WAIT_LIMIT);
    $display("  sink 5: %0d of %0d frames dropped under pressure, %0d held at the end and forwarded, %0d neither",
             busy_dropped, LINE_RATE_FRAMES - LINE_RATE_FRAMES / 10, busy_left, busy_lost);
    $display("  lane counts %0d frames, %0d forwarded, %0d pressure drops, %0d head drops", sub_delta(ev_frame()),
             sub_delta(ev_forwarded()), sub_delta(ev_pressure()), sub_delta(ev_no_room()));
    $display("  parser: %0d cycles waiting for a descriptor, %0d waiting in all, longest wait %0d cycles",
             descriptor_wait_total, parse_stall_total, parse_stall_longest);
    $display("  descriptor pressure: %0d onsets, at most %0d free at an onset, %0d cycles off the free count",
             pressure_rises, pressure_rise_free_most, pressure_mismatch);
    if (reserve) begin
      check_error(descriptor_wait_total == 0, $sformatf("a parse waited %0d cycles for a descriptor", descriptor_wait_total));
      check_error(pressure_rises > 0 && pressure_mismatch == 0,
                  $sformatf("descriptor pressure did not follow fewer than %0d free descriptors in %0d cycles",
                            DESCRIPTOR_RESERVE, pressure_mismatch));
    end
    check_error(late_starts == 0, $sformatf("%0d frames started late at the receiver", late_starts));
    check_error(refused == 0, $sformatf("%0d frames refused at the receiver", refused));
    check_error(arrival_count[6] == LINE_RATE_FRAMES / 10 && idle_order, "frames for idle sink 6 lost or out of order");
    check_error(slowest <= PRESSURE_WAIT_LIMIT, $sformatf("a frame for sink 6 waited %0d cycles", slowest));
    check_error(!stray_drop, "the lane dropped a frame that was not for sink 5");
    check_error(busy_lost == 0, $sformatf("%0d frames for sink 5 neither dropped once nor forwarded once", busy_lost));
    check_error(held <= 16 && busy_left == held, $sformatf("%0d descriptors held before sink 5 opened, %0d frames left it",
                                                           held, busy_left));
    check_error(sub_delta(ev_pressure()) == busy_dropped && sub_delta(ev_no_room()) == busy_dropped,
                $sformatf("%0d pressure drops and %0d head drops counted for %0d frames", sub_delta(ev_pressure()),
                          sub_delta(ev_no_room()), busy_dropped));
    check_error(sub_delta(ev_frame()) == LINE_RATE_FRAMES &&
                sub_delta(ev_forwarded()) + sub_delta(ev_pressure()) == LINE_RATE_FRAMES,
                "frames counted by the lane do not add up");
    verdict(name);
  endtask

  // tests
  int     b_udp, b_tcp, b_icmp, b_flow_q, b_flow_r, b_in_udp, b_in_tcp, b_in_icmp, b_in_other;
  int     b_in_long, b_in_long_same, b_down, b_peer, b_extra;
  longint down_cycle, end_cycle;
  int     remaining;
  int     before_inserts, before_answers, log_start, lookup_start, base, declines_before, stray_requests;
  int     short_entry [6];
  logic   met;
  int     pressure_used;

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
    if (selected("outbound_translation")) begin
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
    end

    // inbound frames, with neighbour hits in both banks and one miss
    if (selected("inbound_translation")) begin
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
    end

    // cut-through: the egress frame starts before the ingress frame has ended
    if (selected("cut_through_hit")) begin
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
    end

    // a bad status after cut-through has started ends the egress frame bad
    if (selected("cut_through_bad_status")) begin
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
    end

    // A frame shorter than its IPv4 total length. One that ends before its gate is found bad
    // while it waits and never reaches the egress. A longer one is found after cut-through
    // started and ends bad.
    if (selected("cut_through_short_frame")) begin
      start_test("cut_through_short_frame");
      snapshot();
      clear_watch();
      option_length_claim = 200;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 600);
      send(SUB_LANE, good_status(frame_length), 3);
      wait_idle();
      check_error(sink_writes[4] == 0 && request_cycles[4] == 0,
                  $sformatf("frame ending before its gate: %0d words written to sink 4", sink_writes[4]));
      check_error(sub_delta(ev_malformed()) == 1 && sub_delta(ev_cut_bad()) == 0,
                  "frame ending before its gate: malformed or cut-through bad count");

      e = sub_ingress.queue_write % 64;
      watch(0, e, 4, 14 + 28 + 1200 + 200);
      build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 1200);
      send(SUB_LANE, good_status(frame_length), 3);
      for (int i = 0; i < frame_length; i++) work[i] = frame[i];
      expect_work(4, frame_length + 200, 1'b0, {20'd0, 12'(frame_length + 200)});
      finish_test();
      check_error(watch_request_cycle[0] >= 0 &&
                  watch_request_cycle[0] < longint'(sub_ingress.frame_status_take_cycle[e]),
                  "longer frame not cut through before its status");
      check_error(sub_delta(ev_malformed()) == 2, "malformed count");
      check_error(sub_delta(ev_cut_bad()) == 1, "cut-through bad count");
      clear_watch();
      verdict("cut_through_short_frame");
    end

    // A 542-byte egress frame with trailers of 0, 120 and 972 bytes. Its gate lies at word 253,
    // beyond the end of the first two, which wait for their status and start complete. The
    // third enters its list at the gate and leaves in cut-through. Each leaves good.
    if (selected("cut_through_gate_trailer")) begin
      int trailers [3];
      trailers = '{0, 120, 972};
      start_test("cut_through_gate_trailer");
      snapshot();
      for (int pass = 0; pass < 3; pass++) begin
        longint take, first_event;
        string  reached, complete;
        clear_watch();
        e = sub_ingress.queue_write % 64;
        watch(0, e, 4, 542);
        option_trailer = trailers[pass];
        build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 500);
        send_paced(SUB_LANE, good_status(frame_length), 24);
        expect_forward(b_udp, 1'b1, 1'b1);
        wait_idle();
        take = sub_ingress.frame_status_take_cycle[e];
        first_event = watch_gate_cycle[0] >= 0 && watch_gate_cycle[0] < take ? watch_gate_cycle[0] : take;
        reached  = first_event < take ? "reached" : "not reached";
        complete = received_count[4] > pass && received_complete[4][pass] ? ", complete" : "";
        $display("  trailer %0d: %0d ingress words, gate at word %0d %s, request %0d cycles after the status take%s",
                 trailers[pass], (frame_length + 4 + 3) / 4, watch_gate[0], reached,
                 watch_request_cycle[0] - take, complete);
        check_error(watch_gate[0] == 253, $sformatf("trailer %0d: gate at word %0d", trailers[pass], watch_gate[0]));
        check_error(watch_request_cycle[0] > first_event,
                    $sformatf("trailer %0d: listed before its gate and its status", trailers[pass]));
        if (pass < 2)
          check_error(received_count[4] > pass && received_complete[4][pass],
                      $sformatf("trailer %0d: frame did not wait for its status", trailers[pass]));
        else
          check_error(watch_gate_cycle[0] >= 0 && watch_gate_cycle[0] < take &&
                      watch_request_cycle[0] - watch_gate_cycle[0] <= GATE_REQUEST_CYCLES &&
                      received_count[4] > pass && !received_complete[4][pass],
                      $sformatf("trailer %0d: frame not cut through from its gate", trailers[pass]));
      end
      default_options();
      finish_test();
      check_error(received_count[4] == 3 && received_good[4][0] && received_good[4][1] && received_good[4][2],
                  "frames not all good");
      check_error(sub_delta(ev_forwarded()) == 3 && sub_delta(ev_cut_bad()) == 0, "forwarded or cut-through bad count");
      clear_watch();
      verdict("cut_through_gate_trailer");
    end

    // A 1,500-byte egress frame has its gate at word 14, so it still enters its list at its
    // lookup, long before its status.
    if (selected("cut_through_gate_long")) begin
      start_test("cut_through_gate_long");
      snapshot();
      clear_watch();
      e = sub_ingress.queue_write % 64;
      watch(0, e, 4, 1500);
      build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 1458);
      send_paced(SUB_LANE, good_status(frame_length), 24);
      expect_forward(b_udp, 1'b1, 1'b1);
      finish_test();
      $display("  gate at word %0d, sink requested with %0d of %0d words held, %0d cycles before the status take",
               watch_gate[0], watch_request_words[0], (frame_length + 4 + 3) / 4,
               sub_ingress.frame_status_take_cycle[e] - watch_request_cycle[0]);
      check_error(watch_gate[0] == 14 && watch_gate_cycle[0] >= 0 && watch_request_cycle[0] > watch_gate_cycle[0],
                  "listed before its gate");
      check_error(watch_request_cycle[0] >= 0 && watch_request_words[0] < 64,
                  $sformatf("not listed within 64 words of its start (%0d)", watch_request_words[0]));
      check_error(received_count[4] == 1 && !received_complete[4][0] &&
                  received_first_cycle[4][0] < sub_ingress.frame_end_cycle[e],
                  "egress frame did not start before the ingress frame ended");
      check_error(sub_delta(ev_forwarded()) == 1, "forwarded count");
      clear_watch();
      verdict("cut_through_gate_long");
    end

    // Frames of 542 and 760 egress bytes with a bad FCS end before their gates, at words 253
    // and 199. Each is dropped at its status, and the lane never asks the egress for them.
    if (selected("cut_through_gate_bad_before_gate")) begin
      int payloads [2];
      payloads = '{500, 718};
      start_test("cut_through_gate_bad_before_gate");
      snapshot();
      clear_watch();
      for (int pass = 0; pass < 2; pass++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, payloads[pass]);
        check_error((frame_length + 4 + 3) / 4 < gate_of(frame_length),
                    $sformatf("%0d-byte frame does not end before its gate", frame_length));
        send_paced(SUB_LANE, fcs_status(frame_length), 24);
        wait_idle();
      end
      finish_test();
      check_error(sink_writes[4] == 0 && request_cycles[4] == 0 && received_count[4] == 0,
                  $sformatf("%0d words written to sink 4 in %0d request cycles", sink_writes[4], request_cycles[4]));
      check_error(sub_delta(ev_drop_fcs()) == 2 && sub_delta(ev_frame()) == 2, "FCS drop count");
      check_error(sub_delta(ev_cut_bad()) == 0 && sub_delta(ev_forwarded()) == 0, "cut-through bad or forwarded count");
      check_error(sub_delta(ev_lookup_hit()) == 2, "lookup hit count");
      clear_watch();
      verdict("cut_through_gate_bad_before_gate");
    end

    // F1 (542 egress bytes, gate at word 253) and F2 (1,000 egress bytes, gate at word 139) back
    // to back to different sinks. The parse of F2 drops the gate of F1, so F1 waits for its
    // status, and F2 enters its list from its own gate. The second pass delays every status by
    // 400 cycles, so that the writer passes the gate word of F1 inside F2, before the gate of F2
    // and before the status of F1 is taken.
    if (selected("cut_through_gate_newer_parse")) begin
      int first, second;
      start_test("cut_through_gate_newer_parse");
      snapshot();
      for (int pass = 0; pass < 2; pass++) begin
        longint first_take, second_take;
        clear_watch();
        sub_ingress.status_lag = pass == 0 ? 4 : 400;
        first = sub_ingress.queue_write % 64;
        watch(0, first, 4, 542);
        build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 500);
        send_paced(SUB_LANE, good_status(frame_length), 24);
        expect_forward(b_udp, 1'b1, 1'b1);
        second = sub_ingress.queue_write % 64;
        watch(1, second, 5, 1000);
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 958);
        send_paced(SUB_LANE, good_status(frame_length), 24);
        expect_forward(b_flow_q, 1'b1, 1'b1);
        wait_idle();
        first_take  = sub_ingress.frame_status_take_cycle[first];
        second_take = sub_ingress.frame_status_take_cycle[second];
        $display("  status lag %0d: F1 gate %0d cycles and request %0d cycles after its status take, F2 request %0d cycles after its gate, %0d before its status take",
                 sub_ingress.status_lag, watch_gate_cycle[0] - first_take, watch_request_cycle[0] - first_take,
                 watch_request_cycle[1] - watch_gate_cycle[1], second_take - watch_request_cycle[1]);
        if (pass == 1)
          check_error(watch_gate_cycle[0] >= 0 && watch_gate_cycle[0] < first_take &&
                      watch_gate_cycle[0] < watch_gate_cycle[1],
                      "writer did not pass the gate of F1 before its status and the gate of F2");
        check_error(watch_request_cycle[0] > first_take && received_count[4] == pass + 1 &&
                    received_complete[4][pass], $sformatf("pass %0d: F1 did not wait for its status", pass));
        check_error(watch_gate_cycle[1] >= 0 && watch_request_cycle[1] > watch_gate_cycle[1] &&
                    watch_request_cycle[1] - watch_gate_cycle[1] <= GATE_REQUEST_CYCLES &&
                    watch_request_cycle[1] < second_take && received_count[5] == pass + 1 &&
                    !received_complete[5][pass], $sformatf("pass %0d: F2 not cut through from its gate", pass));
      end
      sub_ingress.status_lag = 4;
      finish_test();
      check_error(sub_delta(ev_forwarded()) == 4, "forwarded count");
      clear_watch();
      verdict("cut_through_gate_newer_parse");
    end

    // a miss is parked until its status is good, inserted, then translated
    if (selected("miss_insert")) begin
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
    end

    // thirteen misses while the table engine is busy: the last is dropped
    if (selected("park_limit")) begin
      start_test("park_limit");
      snapshot();
      insert_hold = 1'b1;
      before_inserts = inserts_seen;
      for (int m = 0; m < 13; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8000 + m), 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 2);
      end
      repeat (1500) @(posedge clk);
      // Every parked frame has its insert at the engine, so 12 inserts wait for their answers. The
      // 13th frame is counted only when the reclaim ring passes it, after the release.
      check_error(inserts_seen - before_inserts == 12 && open_frames(0) == 13 && received_count[4] == 0,
                  $sformatf("12 frames not parked (%0d inserts, %0d open frames)", inserts_seen - before_inserts,
                            open_frames(0)));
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
    end

    // A waits for a busy sink while slot 0 sends a long frame, and B of the same flow must follow A.
    // A holds no slot while it waits, so R for an idle sink leaves before the sink of A is free.
    if (selected("two_slot_order")) begin
      start_test("two_slot_order");
      snapshot();
      fork
        begin
          hold_sink(5, 300, 3);
          hold_end = cycle;
        end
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
      check_error(first_accept_cycle[0][5] > hold_end, "A took a slot before its sink was free");
      check_error(received_count[6] == 1 && received_end_cycle[6][0] < hold_end,
                  "R for an idle sink waited behind A");
      verdict("two_slot_order");
    end

    // A, B and C of one flow: A waits for a busy sink, B turns bad and is dropped, C must still follow A
    if (selected("order_after_drop")) begin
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
    end

    // a frame waiting for a busy sink holds no descriptor of the frames behind it
    if (selected("descriptors_any_order")) begin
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
    end

    // latency of a 64-byte frame on an established binding at 1 Gb/s (2.4 cycles per word)
    if (selected("latency_alone_provider")) begin
      start_test("latency_alone_provider");
      snapshot();
      e = prov_ingress.queue_write % 64;
      build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd6, 16'd443, 16'd42001, 6);
      send_paced(PROV_LANE, good_status(frame_length), 24);
      expect_forward(b_in_tcp, 1'b0, 1'b1);
      finish_test();
      check_latency("provider lane alone", 1, 0, prov_ingress.frame_end_cycle[e]);
      verdict("latency_alone_provider");
    end

    if (selected("latency_alone_subscriber")) begin
      start_test("latency_alone_subscriber");
      snapshot();
      e = sub_ingress.queue_write % 64;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 18);
      send_paced(SUB_LANE, good_status(frame_length), 24);
      expect_forward(b_udp, 1'b1, 1'b1);
      finish_test();
      check_latency("subscriber lane alone", 4, 0, sub_ingress.frame_end_cycle[e]);
      verdict("latency_alone_subscriber");
    end

    // behind a 1,518-byte cut-through frame to another egress port
    if (selected("latency_behind_long_other_sink")) begin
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
    end

    // behind a 1,518-byte cut-through frame to the same egress port
    if (selected("latency_behind_long_same_sink")) begin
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
    end

    // behind a 1,518-byte store-and-forward frame to the host, which shares the read port
    if (selected("short_behind_long")) begin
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
    end

    // UDP checksum zero stays zero; a computed zero is sent as 0xFFFF
    if (selected("udp_zero_checksum")) begin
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
    end

    // a sink without room for the whole frame drops it and counts
    if (selected("sink_without_room")) begin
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
    end

    // exceptions to the host and policy drops
    if (selected("exceptions")) begin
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
    end

    // back-to-back minimum frames on both lanes, with lookup stalls
    if (selected("minimum_frame_stream")) begin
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
    end

    // The receive domain of port 4 goes down at word 125 of a 1,518-byte cut-through frame to
    // port 0. An aborted end word must follow on the lane's bus within DOWN_END_CYCLES, with no
    // zero fill, and port 0 must then take a frame from port 5.
    if (selected("cut_through_port_down")) begin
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
      for (int c = 0; c < 4000 && received_count[0] == 0; c++)
        @(posedge clk);
      end_cycle = transfer_end_cycle[1][last_accept_slot[1][0]];
      check_error(received_count[0] == 1 && !received_good[0][0] && received_aborted[0][0],
                  "no aborted end word at the sink");
      check_error(end_cycle >= down_cycle && end_cycle - down_cycle <= DOWN_END_CYCLES,
                  $sformatf("end word %0d cycles after rx_down, over %0d", end_cycle - down_cycle, DOWN_END_CYCLES));
      $display("  end word %0d cycles after rx_down with %0d words owed (bound %0d)", end_cycle - down_cycle,
               remaining, DOWN_END_CYCLES);
      repeat (8) @(posedge clk);
      check_error(!transfer_busy[1][0] && !transfer_busy[1][1] && sink_request[1] == '0, "transfer slot not freed");
      check_error(open_frames(1) == 1, "descriptor of the open frame not held for its status");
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
    end

    // Every word of the frame is written but its end word is not when the port goes down, so
    // the slot has nothing left to read and waits only for the status.
    if (selected("port_down_at_frame_end")) begin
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
      check_error(received_count[0] == 1 && !received_good[0][0] && received_aborted[0][0] &&
                  cycle - down_cycle <= 16,
                  $sformatf("no bad end word within 16 cycles of rx_down (%0d)", cycle - down_cycle));
      $display("  end word %0d cycles after rx_down", cycle - down_cycle);
      repeat (100) @(posedge clk);
      @(negedge clk);
      prov_rx_down = 1'b0;
      prov_ingress.close_aborted = 1'b1;
      finish_test();
      check_error(prov_delta(ev_cut_bad()) == 1 && prov_delta(ev_drop_aborted()) == 1, "aborted counts");
      verdict("port_down_at_frame_end");
    end

    // A long frame whose lookup resolves only after its port went down must wait for its
    // aborted status and never start.
    if (selected("port_down_before_hit")) begin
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
      check_error(received_count[0] == 0 && !receiving[0] && sink_request[1] == '0,
                  "frame of a downed port started after its hit");
      @(negedge clk);
      prov_rx_down = 1'b0;
      prov_ingress.close_aborted = 1'b1;
      finish_test();
      check_error(prov_delta(ev_drop_aborted()) == 1, "aborted count");
      check_error(prov_delta(ev_cut_bad()) == 0, "cut-through bad count");
      check_error(prov_delta(ev_lookup_hit()) == 1, "lookup hit count");
      verdict("port_down_before_hit");
    end

    // several inserts of one lane wait at the engine together
    if (selected("inserts_in_flight")) begin
      start_test("inserts_in_flight");
      snapshot();
      insert_hold = 1'b1;
      before_inserts = inserts_seen;
      before_answers = inserts_answered;
      for (int m = 0; m < 4; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8100 + m), 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 2);
      end
      repeat (600) @(posedge clk);
      check_error(inserts_seen - before_inserts == 4 && inserts_answered == before_answers,
                  $sformatf("%0d inserts in flight, 4 expected", inserts_seen - before_inserts));
      insert_hold = 1'b0;
      wait_idle();
      for (int m = 0; m < 4; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8100 + m), 16'd53, 18);
        expect_forward(find_internal(HOST_B, 16'(8100 + m), PROTO_UDP), 1'b1, 1'b1);
      end
      finish_test();
      check_error(sub_delta(ev_insert_sent()) == 4 && sub_delta(ev_forwarded()) == 4, "insert or forwarded count");
      verdict("inserts_in_flight");
    end

    // A miss sends its insert only once its status is good, and a bad frame sends none. Both
    // frames are long enough that their lookups return well before their statuses.
    if (selected("insert_after_good_status")) begin
      start_test("insert_after_good_status");
      snapshot();
      log_start = insert_log_count;
      lookup_start = lookup_log_count;
      e = sub_ingress.queue_write % 64;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd8200, 16'd53, 600);
      send(SUB_LANE, good_status(frame_length), 3);
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd8201, 16'd53, 600);
      send(SUB_LANE, fcs_status(frame_length), 3);
      wait_idle();
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd8200, 16'd53, 600);
      expect_forward(find_internal(HOST_B, 16'd8200, PROTO_UDP), 1'b1, 1'b1);
      finish_test();
      check_error(lookups_of(16'd8200, lookup_start) >= 1 &&
                  lookup_log_cycle[lookup_start] + 100 < sub_ingress.frame_status_take_cycle[e],
                  "lookup did not return well before the status");
      check_error(inserts_of(16'd8200, log_start) == 1 &&
                  insert_cycle_of(16'd8200, log_start) >= sub_ingress.frame_status_take_cycle[e],
                  $sformatf("insert at cycle %0d, status taken at %0d", insert_cycle_of(16'd8200, log_start),
                            sub_ingress.frame_status_take_cycle[e]));
      check_error(inserts_of(16'd8201, log_start) == 0 && find_internal(HOST_B, 16'd8201, PROTO_UDP) < 0,
                  "bad frame created an insert");
      check_error(sub_delta(ev_drop_fcs()) == 1 && sub_delta(ev_insert_sent()) == 1, "FCS drop or insert count");
      $display("  lookup at cycle %0d, status taken at %0d, insert at %0d", lookup_log_cycle[lookup_start],
               sub_ingress.frame_status_take_cycle[e], insert_cycle_of(16'd8200, log_start));
      verdict("insert_after_good_status");
    end

    // F2 of one new flow misses while F1 waits for its insert, parks behind it and looks up
    // again on release, which now hits, so the flow makes one insert.
    if (selected("follower_missed_same_key")) begin
      start_test("follower_missed_same_key");
      snapshot();
      log_start = insert_log_count;
      lookup_start = lookup_log_count;
      insert_latency = 80;
      build_marked(16'd8300, 16'hA000, 40);
      send(SUB_LANE, good_status(frame_length), 2);
      build_marked(16'd8300, 16'hB000, 40);
      send(SUB_LANE, good_status(frame_length), 2);
      wait_idle();
      insert_latency = 20;
      build_marked(16'd8300, 16'hA000, 40);
      expect_forward(find_internal(HOST_B, 16'd8300, PROTO_UDP), 1'b1, 1'b1);
      build_marked(16'd8300, 16'hB000, 40);
      expect_forward(find_internal(HOST_B, 16'd8300, PROTO_UDP), 1'b1, 1'b1);
      finish_test();
      check_error(received_count[4] == 2 && received_data[4][0][42] == 8'hA0 && received_data[4][1][42] == 8'hB0,
                  "frames of the flow left out of order");
      check_error(lookups_of(16'd8300, lookup_start) == 3,
                  $sformatf("%0d lookups, 3 expected", lookups_of(16'd8300, lookup_start)));
      check_error(inserts_of(16'd8300, log_start) == 1,
                  $sformatf("%0d inserts, 1 expected", inserts_of(16'd8300, log_start)));
      verdict("follower_missed_same_key");
    end

    // F1 misses and waits for its insert, the binding appears from elsewhere, and F2 of the
    // same key hits but must still park behind F1.
    if (selected("follower_hit_same_key")) begin
      start_test("follower_hit_same_key");
      snapshot();
      log_start = insert_log_count;
      insert_hold = 1'b1;
      build_marked(16'd8301, 16'hA000, 40);
      send(SUB_LANE, good_status(frame_length), 2);
      for (int c = 0; c < 2000 && inserts_of(16'd8301, log_start) == 0; c++)
        @(posedge clk);
      check_error(inserts_of(16'd8301, log_start) == 1, "F1 sent no insert");
      b_extra = add_binding(HOST_B, 16'd8301, PROTO_UDP, 2'd0, 16'd43001, 2'd0);
      build_marked(16'd8301, 16'hB000, 40);
      send(SUB_LANE, good_status(frame_length), 2);
      repeat (400) @(posedge clk);
      check_error(received_count[4] == 0, "F2 left before F1");
      insert_hold = 1'b0;
      build_marked(16'd8301, 16'hA000, 40);
      expect_forward(b_extra, 1'b1, 1'b1);
      build_marked(16'd8301, 16'hB000, 40);
      expect_forward(b_extra, 1'b1, 1'b1);
      finish_test();
      check_error(received_count[4] == 2 && received_data[4][0][42] == 8'hA0 && received_data[4][1][42] == 8'hB0,
                  "frames of the flow left out of order");
      check_error(sub_delta(ev_lookup_hit()) >= 1, "F2 did not hit");
      verdict("follower_hit_same_key");
    end

    // Ports 0x2041 and 0x4120 give one flow tag (the tag folds the key bytes with XOR), so F2
    // parks behind F1. On release it must look up its own key, miss again and insert it.
    if (selected("follower_missed_other_key")) begin
      start_test("follower_missed_other_key");
      snapshot();
      log_start = insert_log_count;
      lookup_start = lookup_log_count;
      insert_latency = 80;
      build_marked(16'h2041, 16'hA000, 40);
      send(SUB_LANE, good_status(frame_length), 2);
      build_marked(16'h4120, 16'hB000, 40);
      send(SUB_LANE, good_status(frame_length), 2);
      wait_idle();
      insert_latency = 20;
      build_marked(16'h2041, 16'hA000, 40);
      expect_forward(find_internal(HOST_B, 16'h2041, PROTO_UDP), 1'b1, 1'b1);
      build_marked(16'h4120, 16'hB000, 40);
      expect_forward(find_internal(HOST_B, 16'h4120, PROTO_UDP), 1'b1, 1'b1);
      finish_test();
      check_error(received_count[4] == 2 && received_data[4][0][42] == 8'hA0 && received_data[4][1][42] == 8'hB0,
                  "F2 passed F1");
      check_error(lookups_of(16'h4120, lookup_start) == 2,
                  $sformatf("F2 made %0d lookups, 2 expected", lookups_of(16'h4120, lookup_start)));
      check_error(inserts_of(16'h2041, log_start) == 1 && inserts_of(16'h4120, log_start) == 1, "insert per key");
      verdict("follower_missed_other_key");
    end

    // Parked and host frames hold at most 12 descriptors, host frames at most four, and the
    // other four stay free for established traffic.
    if (selected("descriptor_limit")) begin
      start_test("descriptor_limit");
      snapshot();
      before_inserts = inserts_seen;
      sink_gate[HOST_SINK] = 1'b0;
      insert_hold = 1'b1;
      option_fragment = 16'h2000;
      for (int m = 0; m < 5; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8400 + m), 16'd53, 20);
        send(SUB_LANE, good_status(frame_length), 2);
        if (m < 4)
          expect_host(SUB_LANE, EXC_FRAGMENT);
      end
      default_options();
      for (int m = 0; m < 9; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8410 + m), 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 2);
      end
      repeat (1200) @(posedge clk);
      check_error(inserts_seen - before_inserts == 8,
                  $sformatf("%0d inserts, 8 expected", inserts_seen - before_inserts));
      for (int m = 0; m < 4; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 2);
        expect_forward(b_udp, 1'b1, 1'b1);
      end
      repeat (600) @(posedge clk);
      check_error(received_count[4] == 4, "established frames waited behind the held descriptors");
      sink_gate[HOST_SINK] = 1'b1;
      insert_hold = 1'b0;
      wait_idle();
      for (int m = 0; m < 8; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8410 + m), 16'd53, 18);
        expect_forward(find_internal(HOST_B, 16'(8410 + m), PROTO_UDP), 1'b1, 1'b1);
      end
      finish_test();
      check_error(find_internal(HOST_B, 16'd8418, PROTO_UDP) < 0, "ninth miss was inserted");
      check_error(sub_delta(ev_to_host()) == 4 && sub_delta(ev_forwarded()) == 12, "host or forwarded count");
      check_error(sub_delta(ev_park_full()) == 2, $sformatf("%0d frames dropped for the limit, 2 expected",
                                                          sub_delta(ev_park_full())));
      verdict("descriptor_limit");
    end

    // A 129-byte frame waits for the any-length slot while a 128-byte frame passes in the short slot.
    if (selected("short_slot_limit")) begin
      start_test("short_slot_limit");
      snapshot();
      option_fragment = 16'h2000;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6000, 16'd53, 1476);
      send(SUB_LANE, good_status(frame_length), 1);
      expect_host(SUB_LANE, EXC_FRAGMENT);
      default_options();
      build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 87);
      send(SUB_LANE, good_status(frame_length), 2);
      expect_forward(b_udp, 1'b1, 1'b1);
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 86);
      send(SUB_LANE, good_status(frame_length), 2);
      expect_forward(b_flow_q, 1'b1, 1'b1);
      finish_test();
      check_error(received_count[8] == 1 && received_count[5] == 1 && last_accept_slot[0][5] == 1'b1 &&
                  first_accept_cycle[0][5] < received_end_cycle[8][0], "128-byte frame did not pass in the short slot");
      check_error(received_count[4] == 1 && last_accept_slot[0][4] == 1'b0 &&
                  first_accept_cycle[0][4] >= received_end_cycle[8][0] - 1, "129-byte frame did not wait for slot 0");
      verdict("short_slot_limit");
    end

    // Short frames at line rate behind a long frame in slot 0 each wait for at most one short
    // transfer (34 words at every second cycle) plus 16 cycles.
    if (selected("short_frame_wait")) begin
      start_test("short_frame_wait");
      snapshot();
      option_fragment = 16'h2000;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6000, 16'd53, 1476);
      send(SUB_LANE, good_status(frame_length), 1);
      expect_host(SUB_LANE, EXC_FRAGMENT);
      default_options();
      for (int m = 0; m < 6; m++) begin
        short_entry[m] = sub_ingress.queue_write % 64;
        if (m % 2 == 0) begin
          build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 86);
          send_paced(SUB_LANE, good_status(frame_length), 24);
          expect_forward(b_udp, 1'b1, 1'b1);
        end else begin
          build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 86);
          send_paced(SUB_LANE, good_status(frame_length), 24);
          expect_forward(b_flow_q, 1'b1, 1'b1);
        end
      end
      finish_test();
      for (int m = 0; m < 6; m++) begin
        longint wait_cycles;
        wait_cycles = received_first_cycle[m % 2 == 0 ? 4 : 5][m / 2] - sub_ingress.frame_status_take_cycle[short_entry[m]];
        check_error(wait_cycles <= 2 * SHORT_WORDS + 16, $sformatf("short frame %0d waited %0d cycles", m, wait_cycles));
      end
      check_error(received_count[4] == 3 && received_count[5] == 3 &&
                  received_end_cycle[5][2] < received_end_cycle[8][0], "short frames did not pass the long frame");
      verdict("short_frame_wait");
    end

    // A for busy sink 5 holds no slot, so a long frame and R for idle sinks both move while it waits.
    if (selected("busy_sink_holds_no_slot")) begin
      start_test("busy_sink_holds_no_slot");
      snapshot();
      fork
        begin
          hold_sink(5, 300, 3);
          hold_end = cycle;
        end
        begin
          repeat (10) @(posedge clk);
          build_marked(16'd6001, 16'hA000, 40);
          send(SUB_LANE, good_status(frame_length), 2);
          expect_forward(b_flow_q, 1'b1, 1'b1);
          // L1 waits for its status and then fills slot 0 while R arrives.
          option_fragment = 16'h2000;
          build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 600);
          send(SUB_LANE, good_status(frame_length), 1);
          expect_host(SUB_LANE, EXC_FRAGMENT);
          default_options();
          build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6002, 16'd53, 40);
          send(SUB_LANE, good_status(frame_length), 2);
          expect_forward(b_flow_r, 1'b1, 1'b1);
          build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd6, 16'd5001, 16'd443, 600);
          send(SUB_LANE, good_status(frame_length), 1);
          expect_forward(b_tcp, 1'b1, 1'b1);
        end
      join
      expect_held_frame(5, 300);
      finish_test();
      check_error(received_count[8] == 1 && received_count[4] == 1 && received_end_cycle[4][0] < hold_end,
                  "long frames waited behind A");
      check_error(received_count[6] == 1 && received_end_cycle[6][0] < received_end_cycle[8][0],
                  "R did not pass L1 in the short slot while A waited");
      check_error(first_accept_cycle[0][5] > hold_end, "A took a slot before sink 5 was free");
      verdict("busy_sink_holds_no_slot");
    end

    // X, a full-size frame for busy sink 5, holds the in-order reclaim while minimum frames
    // for idle sink 4 fill the buffer. X must be dropped once the free space falls below one
    // full-size frame (382 words), and no frame for sink 4 may be lost.
    if (selected("oldest_head_drop")) begin
      start_test("oldest_head_drop");
      snapshot();
      first_drop_cycle = -1;
      fork
        begin
          hold_sink(5, 380, 6);
          hold_end = cycle;
        end
        begin
          repeat (10) @(posedge clk);
          build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, 1476);
          send(SUB_LANE, good_status(frame_length), 1);
          for (int m = 0; m < 48; m++) begin
            build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 18);
            send(SUB_LANE, good_status(frame_length), 1);
            expect_forward(b_udp, 1'b1, 1'b1);
          end
        end
      join
      expect_held_frame(5, 380);
      finish_test();
      check_error(first_drop_cycle >= 0 && first_drop_cycle < hold_end, "X was not dropped while sink 5 was busy");
      check_error(first_drop_used > INGRESS_WORDS - 382 - 24,
                  $sformatf("X dropped with %0d words in use, before the free space fell below 382", first_drop_used));
      check_error(sub_ingress.discarded == 0 && received_count[4] == 48, "frames for the idle sink were lost");
      check_error(sub_delta(ev_no_room()) == 1, $sformatf("%0d head drops counted, 1 expected", sub_delta(ev_no_room())));
      $display("  X dropped at cycle %0d with %0d words in use, sink 5 free at cycle %0d", first_drop_cycle,
               first_drop_used, hold_end);
      verdict("oldest_head_drop");
    end

    // X, the first frame of a new flow, misses and then fails its FCS while the insert port is
    // busy. New flows follow at once and take descriptors. Only their inserts may be sent, and
    // each must come back to its own frame.
    if (selected("bad_first_frame_descriptor")) begin
      start_test("bad_first_frame_descriptor");
      snapshot();
      log_start = insert_log_count;
      insert_block = 1'b1;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd8500, 16'd53, 400);
      send(SUB_LANE, fcs_status(frame_length), 2);
      for (int m = 1; m < 6; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8500 + m), 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 2);
      end
      repeat (800) @(posedge clk);
      insert_hold = 1'b1;
      insert_block = 1'b0;
      // More new flows arrive while the answers are held, up to the park limit of 12, so freed
      // descriptors are taken again.
      for (int m = 6; m < 13; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8500 + m), 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 2);
      end
      repeat (400) @(posedge clk);
      insert_hold = 1'b0;
      wait_idle();
      for (int m = 1; m < 13; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8500 + m), 16'd53, 18);
        expect_forward(find_internal(HOST_B, 16'(8500 + m), PROTO_UDP), 1'b1, 1'b1);
      end
      finish_test();
      check_error(inserts_of(16'd8500, log_start) == 0 && find_internal(HOST_B, 16'd8500, PROTO_UDP) < 0,
                  "the bad frame sent an insert");
      check_error(insert_log_count - log_start == 12, $sformatf("%0d inserts, 12 expected", insert_log_count - log_start));
      check_error(sub_delta(ev_drop_fcs()) == 1 && sub_delta(ev_forwarded()) == 12, "FCS drop or forwarded count");
      verdict("bad_first_frame_descriptor");
    end

    // Port 4 goes down in the middle of a cut-through frame to port 0, while G, a complete frame
    // of port 4, waits for busy sink 1. The cut-through frame ends aborted at once, port 0 then
    // takes a frame from port 5, G leaves whole during the outage, and port 4 asks for nothing else.
    if (selected("port_down_frees_sink")) begin
      start_test("port_down_frees_sink");
      snapshot();
      fork
        begin
          hold_sink(1, 200, 2);
          hold_end = cycle;
        end
        begin
          repeat (10) @(posedge clk);
          build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd6, 16'd443, 16'd42001, 6);
          send(PROV_LANE, good_status(frame_length), 2);
          expect_forward(b_in_tcp, 1'b0, 1'b1);
          prov_ingress.stop_word = 100;
          build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42020, 1476);
          send_paced(PROV_LANE, good_status(frame_length), 24);
          expect_forward(b_down, 1'b0, 1'b0);
          wait (prov_ingress.stopped);
          repeat (64) @(posedge clk);
          check_error(receiving[0] && received_count[0] == 0, "cut-through frame not under way at the stop");
          @(negedge clk);
          prov_rx_down = 1'b1;
          down_cycle = cycle;
          build(port_config[5].port_mac, PROV_ROUTER, SERVER, ext_addr[1], 8'd17, 16'd53, 16'd42021, 18);
          send_paced(PEER_LANE, good_status(frame_length), 24);
          expect_forward(b_peer, 1'b0, 1'b1);
          stray_requests = 0;
          for (int c = 0; c < 700; c++) begin
            @(negedge clk);
            if ((sink_request[1] & ~9'b000000010) != '0)
              stray_requests++;
          end
          @(negedge clk);
          prov_rx_down = 1'b0;
          prov_ingress.close_aborted = 1'b1;
        end
      join
      expect_held_frame(1, 200);
      finish_test();
      end_cycle = transfer_end_cycle[1][last_accept_slot[1][0]];
      check_error(received_count[0] == 2 && received_aborted[0][0] && !received_good[0][0],
                  "no aborted end word at sink 0, or no frame from port 5 after it");
      check_error(received_end_cycle[0][0] - down_cycle <= DOWN_END_CYCLES + 1,
                  $sformatf("aborted end word at the sink %0d cycles after rx_down", received_end_cycle[0][0] - down_cycle));
      check_error(received_count[1] == 2 && received_first_cycle[1][1] > hold_end &&
                  received_first_cycle[1][1] < down_cycle + 700 && received_complete[1][1] &&
                  received_end_cycle[1][1] - received_first_cycle[1][1] <= 24, "G did not leave whole during the outage");
      check_error(stray_requests == 0, $sformatf("port 4 asked for other sinks in %0d cycles while down", stray_requests));
      check_error(prov_delta(ev_cut_bad()) == 1 && prov_delta(ev_drop_aborted()) == 1 && prov_delta(ev_forwarded()) == 1,
                  "port 4 counts");
      verdict("port_down_frees_sink");
    end

    // Meeting 1. H needs slot 0 while L, a store-and-forward frame to the host, is leaving in it.
    // H arrives one cycle later on each pass, so that its head is appended before, in and after
    // the cycle that L's slot is released. H has 1,514 egress bytes, so its gate opens with its
    // header and it is appended when its lookup returns.
    if (selected("meet_slot_release_and_head")) begin
      start_test("meet_slot_release_and_head");
      snapshot();
      met = 1'b0;
      for (int pass = 0; pass < 24; pass++) begin
        longint l_end, h_ready, h_accept;
        lookup_start = lookup_log_count;
        option_fragment = 16'h2000;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6000, 16'd53, 100);
        send(SUB_LANE, good_status(frame_length), 1);
        expect_host(SUB_LANE, EXC_FRAGMENT);
        default_options();
        sub_ingress.next_delay = pass;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 1472);
        // the parser has read words 0 to 9 before its result
        check_error(gate_of(frame_length) <= 10, "H has its gate after its header");
        send(SUB_LANE, good_status(frame_length), 1);
        expect_forward(b_udp, 1'b1, 1'b1);
        wait_idle();
        l_end    = received_end_cycle[HOST_SINK][received_count[HOST_SINK] - 1] - 1;
        h_ready  = lookup_log_cycle[lookup_log_count - 1] + longint'(LOOKUP_LATENCY) + 1;
        h_accept = last_accept_cycle[0][4];
        $display("  pass %0d: head ready %0d cycles after the end word of L, accepted %0d cycles after", pass,
                 h_ready - l_end, h_accept - l_end);
        check_error(last_accept_slot[0][4] == 1'b0 && h_accept >= l_end - 1 &&
                    h_accept <= (h_ready > l_end ? h_ready : l_end) + 10, $sformatf("pass %0d: head not taken in time", pass));
        if (h_ready - l_end >= -4 && h_ready - l_end <= 0)
          met = 1'b1;
      end
      finish_test();
      check_error(met, "no pass appended the head near the release");
      verdict("meet_slot_release_and_head");
    end

    // Meeting 2. Sinks 4 and 5 offer to lane 0 in one cycle. Two long frames both need slot 0,
    // so one is accepted and the other declined and sent later. A long and a short frame, or
    // two short frames, are both accepted into different slots.
    if (selected("meet_two_offers")) begin
      start_test("meet_two_offers");
      snapshot();
      for (int pass = 0; pass < 3; pass++) begin
        int grants_start, declines_start;
        sink_gate[4] = 1'b0;
        sink_gate[5] = 1'b0;
        build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, pass == 2 ? 40 : 300);
        send(SUB_LANE, good_status(frame_length), 1);
        expect_forward(b_udp, 1'b1, 1'b1);
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd6001, 16'd53, pass == 0 ? 300 : 40);
        send(SUB_LANE, good_status(frame_length), 1);
        expect_forward(b_flow_q, 1'b1, 1'b1);
        wait_pick(4);
        wait_pick(5);
        repeat (400) @(negedge clk);
        grants_start   = grants_taken[0][4] + grants_taken[0][5];
        declines_start = declines[0][4] + declines[0][5];
        sink_gate[4] = 1'b1;
        sink_gate[5] = 1'b1;
        repeat (3) @(negedge clk);
        check_error(last_offer_cycle[4] == last_offer_cycle[5], "offers not in one cycle");
        if (pass == 0)
          check_error(grants_taken[0][4] + grants_taken[0][5] - grants_start == 1 &&
                      declines[0][4] + declines[0][5] - declines_start == 1,
                      "two long frames: not exactly one accepted");
        else
          check_error(grants_taken[0][4] + grants_taken[0][5] - grants_start == 2 &&
                      last_accept_slot[0][4] != last_accept_slot[0][5],
                      $sformatf("pass %0d: both offers not accepted into different slots", pass));
        wait_idle();
      end
      finish_test();
      check_error(received_count[4] == 3 && received_count[5] == 3, "frames lost");
      verdict("meet_two_offers");
    end

    // An offer that echoes another descriptor than the head is declined, and the frame leaves
    // on a later offer.
    if (selected("stale_offer_declined")) begin
      start_test("stale_offer_declined");
      snapshot();
      sink_gate[4] = 1'b0;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 40);
      send(SUB_LANE, good_status(frame_length), 1);
      expect_forward(b_udp, 1'b1, 1'b1);
      wait_pick(4);
      repeat (100) @(negedge clk);
      declines_before = declines[0][4];
      sink_stale[4] = 1'b1;
      sink_gate[4]  = 1'b1;
      finish_test();
      check_error(declines[0][4] - declines_before == 1 && grants_taken[0][4] >= 1, "stale offer not declined");
      verdict("stale_offer_declined");
    end

    // Meeting 3. F2 of one new flow is parsed while F1 waits for its insert. The insert answer
    // comes one cycle later on each pass, so that F1 is released before, in and after the
    // cycle F2 parks behind it.
    if (selected("meet_park_and_release")) begin
      start_test("meet_park_and_release");
      snapshot();
      met = 1'b0;
      for (int pass = 0; pass < 48; pass++) begin
        logic [15:0] port;
        longint      answer, park;
        port = 16'(8600 + pass);
        log_start = insert_log_count;
        lookup_start = lookup_log_count;
        base = received_count[4];
        insert_latency = pass;
        build_marked(port, 16'hA000, 18);
        send(SUB_LANE, good_status(frame_length), 2);
        build_marked(port, 16'hB000, 18);
        send(SUB_LANE, good_status(frame_length), 2);
        wait_idle();
        build_marked(port, 16'hA000, 18);
        expect_forward(find_internal(HOST_B, port, PROTO_UDP), 1'b1, 1'b1);
        build_marked(port, 16'hB000, 18);
        expect_forward(find_internal(HOST_B, port, PROTO_UDP), 1'b1, 1'b1);
        answer = insert_answer_cycle;
        park   = lookup_log_cycle[lookup_start + 1];
        // F2 inserts too when F1 has entered its list before F2 is parsed, and then gets the same binding.
        check_error(inserts_of(port, log_start) >= 1 && inserts_of(port, log_start) <= 2,
                    $sformatf("pass %0d: %0d inserts", pass, inserts_of(port, log_start)));
        check_error(received_count[4] == base + 2 && received_data[4][base][42] == 8'hA0 &&
                    received_data[4][base + 1][42] == 8'hB0, $sformatf("pass %0d: order", pass));
        if (answer - park >= -1 && answer - park <= 1)
          met = 1'b1;
        if (pass % 8 == 0 || (answer - park >= -2 && answer - park <= 2))
          $display("  pass %0d: insert answer %0d cycles after the lookup of F2", pass, answer - park);
        if (received_count[4] >= FRAMES - 2) begin
          match_sinks();
          for (int k = 0; k < NUM_SINKS; k++) begin
            expected_count[k] = 0;
            received_count[k] = 0;
          end
        end
      end
      insert_latency = 20;
      finish_test();
      check_error(met, "no pass answered the insert in the cycle of the lookup of F2");
      verdict("meet_park_and_release");
    end

    // Meeting 5. Sink 2 holds its offer for a cut-through frame of lane 4 and makes it one cycle
    // later on each pass, around the cycle its status is taken. An offer up to the cycle of the
    // status starts the frame in cut-through, and the status decides its end word. After that a
    // bad frame is already dropped and the offer declined. The frame has 1,242 egress bytes, so
    // it is listed from its gate at word 78, long before its status.
    if (selected("meet_status_and_accept")) begin
      start_test("meet_status_and_accept");
      snapshot();
      met = 1'b0;
      for (int pass = 0; pass < 14; pass++) begin
        logic          bad_pass;
        int            offset;
        longint        status_cycle, take, offer;
        int            grants_before, base_fcs, base_cut;
        frame_status_t closing;
        bad_pass = pass % 2 == 0;
        offset   = pass / 2 - 2;
        sink_gate[2] = 1'b0;
        e = prov_ingress.queue_write % 64;
        grants_before = grants_taken[1][2];
        base_fcs = prov_count[event_index(ev_drop_fcs())];
        base_cut = prov_count[event_index(ev_cut_bad())];
        build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42004, 1200);
        closing = bad_pass ? fcs_status(frame_length) : good_status(frame_length);
        send(PROV_LANE, closing, 1);
        wait_pick(2);
        wait (prov_ingress.queue_read > prov_ingress.queue_write - 1);
        @(negedge clk);
        status_cycle = prov_ingress.frame_status_cycle[e];
        while (cycle < status_cycle + longint'(offset) - 1)
          @(negedge clk);
        sink_gate[2] = 1'b1;
        repeat (3) @(negedge clk);
        offer = last_offer_cycle[2];
        wait_idle();
        take = prov_ingress.frame_status_take_cycle[e];
        if (grants_taken[1][2] > grants_before)
          expect_forward(b_in_long, 1'b0, !bad_pass);
        if (offer == take)
          met = 1'b1;
        $display("  pass %0d: %s status taken at offer %0d, %s", pass, bad_pass ? "bad" : "good", take - offer,
                 grants_taken[1][2] > grants_before ? "started" : "not started");
        if (!bad_pass)
          check_error(grants_taken[1][2] == grants_before + 1, $sformatf("pass %0d: good frame not started", pass));
        else if (offer <= take)
          check_error(grants_taken[1][2] == grants_before + 1 &&
                      prov_count[event_index(ev_cut_bad())] == base_cut + 1,
                      $sformatf("pass %0d: offer up to the status cycle did not start a cut-through frame", pass));
        else
          check_error(grants_taken[1][2] == grants_before &&
                      prov_count[event_index(ev_drop_fcs())] == base_fcs + 1,
                      $sformatf("pass %0d: bad frame started after its status", pass));
        if (offer == take && grants_taken[1][2] > grants_before)
          check_error(!received_complete[2][received_count[2] - 1],
                      $sformatf("pass %0d: frame accepted with its status not started in cut-through", pass));
      end
      finish_test();
      check_error(met, "no pass made the offer in the cycle of the status");
      verdict("meet_status_and_accept");
    end

    // Meeting 6. Port 4 goes down around the cycle its cut-through frame is offered sink 2. If
    // the frame starts, an aborted end word follows at once. Otherwise it never starts. The
    // receive side stops at word 100, past the gate of the 1,242-byte frame at word 78.
    if (selected("meet_isolation_and_start")) begin
      start_test("meet_isolation_and_start");
      snapshot();
      for (int pass = 0; pass < 6; pass++) begin
        int     offset, grants_before;
        longint gate_cycle;
        offset = pass - 2;
        sink_gate[2] = 1'b0;
        grants_before = grants_taken[1][2];
        prov_ingress.stop_word = 100;
        build(port_config[4].port_mac, PROV_ROUTER, SERVER, ext_addr[0], 8'd17, 16'd53, 16'd42004, 1200);
        check_error(gate_of(frame_length) < prov_ingress.stop_word, "gate after the stop");
        send(PROV_LANE, good_status(frame_length), 1);
        wait (prov_ingress.stopped);
        wait_pick(2);
        @(negedge clk);
        gate_cycle = cycle + 3;
        for (int c = 0; c < 10; c++) begin
          if (cycle == gate_cycle)
            sink_gate[2] = 1'b1;
          if (cycle == gate_cycle + 1 + longint'(offset)) begin
            prov_rx_down = 1'b1;
            down_cycle = cycle;
          end
          @(negedge clk);
        end
        repeat (60) @(negedge clk);
        if (grants_taken[1][2] > grants_before) begin
          end_cycle = transfer_end_cycle[1][last_accept_slot[1][2]];
          check_error(received_count[2] > 0 && received_aborted[2][received_count[2] - 1] &&
                      end_cycle - down_cycle <= DOWN_END_CYCLES,
                      $sformatf("pass %0d: no aborted end word within %0d cycles", pass, DOWN_END_CYCLES));
          expect_forward(b_in_long, 1'b0, 1'b0);
        end
        check_error(sink_state[2] == SINK_IDLE, $sformatf("pass %0d: sink 2 still held", pass));
        // The lane registers rx_down once, so it sees a rise a cycle or more before the offer
        // in the offer cycle and must decline. A later rise finds the grant already taken.
        check_error((grants_taken[1][2] > grants_before) == (offset >= 0),
                    $sformatf("pass %0d: port down %0d cycles after the offer, the grant %s", pass, offset,
                              offset >= 0 ? "declined" : "accepted"));
        $display("  pass %0d: port down %0d cycles after the offer, %s", pass, offset,
                 grants_taken[1][2] > grants_before ? "started and aborted" : "not started");
        prov_rx_down = 1'b0;
        prov_ingress.close_aborted = 1'b1;
        wait_idle();
      end
      finish_test();
      check_error(prov_delta(ev_drop_aborted()) == 6 && prov_delta(ev_forwarded()) == 0, "aborted count");
      verdict("meet_isolation_and_start");
    end

    // Meeting 4. P parks and its insert waits at the engine while buffer pressure builds behind
    // it and port 0 goes down. Nothing may drop P, its descriptor stays named until the answer,
    // and it then leaves with its binding.
    if (selected("meet_insert_answer_kept")) begin
      start_test("meet_insert_answer_kept");
      snapshot();
      log_start = insert_log_count;
      insert_hold = 1'b1;
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd8800, 16'd53, 18);
      send(SUB_LANE, good_status(frame_length), 2);
      for (int c = 0; c < 2000 && inserts_of(16'd8800, log_start) == 0; c++)
        @(posedge clk);
      for (int m = 0; m < 45; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_A, SERVER, 8'd17, 16'd5000, 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 1);
        expect_forward(b_udp, 1'b1, 1'b1);
      end
      while (!sub_ingress.idle())
        @(negedge clk);
      repeat (100) @(negedge clk);
      pressure_used = int'(11'(sub_ingress.write_pointer - sub_ingress.read_pointer));
      sub_rx_down = 1'b1;
      repeat (60) @(negedge clk);
      sub_rx_down = 1'b0;
      repeat (100) @(negedge clk);
      check_error(received_count[4] == 45 && open_frames(0) == 46, "frames behind P did not leave, or P was freed");
      insert_hold = 1'b0;
      wait_idle();
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd8800, 16'd53, 18);
      expect_forward(find_internal(HOST_B, 16'd8800, PROTO_UDP), 1'b1, 1'b1);
      finish_test();
      check_error(pressure_used > INGRESS_WORDS - 382, $sformatf("only %0d words in use, no buffer pressure", pressure_used));
      check_error(sub_delta(ev_no_room()) == 0 && sub_delta(ev_forwarded()) == 46, "P was dropped");
      $display("  %0d words in use, %0d forwarded, %0d head drops, %0d dropped at the limit, %0d inserts",
               pressure_used, sub_delta(ev_forwarded()), sub_delta(ev_no_room()), sub_delta(ev_park_full()),
               inserts_of(16'd8800, log_start));
      verdict("meet_insert_answer_kept");
    end

    // Meeting 7. A core reset while three inserts wait at the engine. Their answers are lost,
    // the table is swept, and a frame written from the first cycle after the release must make
    // a new binding.
    if (selected("core_reset_inserts_in_flight")) begin
      start_test("core_reset_inserts_in_flight");
      snapshot();
      log_start = insert_log_count;
      insert_hold = 1'b1;
      for (int m = 0; m < 3; m++) begin
        build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'(8700 + m), 16'd53, 18);
        send(SUB_LANE, good_status(frame_length), 2);
      end
      repeat (600) @(posedge clk);
      check_error(insert_log_count - log_start == 3, "three inserts not in flight");
      before_answers = inserts_answered;
      @(negedge clk);
      rst = 1'b1;
      for (int b = 0; b < binding_count; b++)
        binding_valid[b] = 1'b0;
      repeat (20) @(negedge clk);
      insert_hold = 1'b0;
      rst = 1'b0;
      snapshot();
      build(port_config[0].port_mac, SUB_ROUTER, HOST_B, SERVER, 8'd17, 16'd8700, 16'd53, 18);
      send(SUB_LANE, good_status(frame_length), 2);
      wait_idle();
      expect_forward(find_internal(HOST_B, 16'd8700, PROTO_UDP), 1'b1, 1'b1);
      finish_test();
      check_error(inserts_answered == before_answers + 1, "an insert from before the reset was answered");
      check_error(inserts_of(16'd8700, log_start) == 2 && find_internal(HOST_B, 16'd8701, PROTO_UDP) < 0,
                  "frame after the reset did not insert again");
      check_error(sub_delta(ev_frame()) == 1 && sub_delta(ev_forwarded()) == 1,
                  $sformatf("%0d frames counted after the reset, 1 expected", sub_delta(ev_frame())));
      verdict("core_reset_inserts_in_flight");
    end

    // bindings of the pressure tests, for sinks 4 to 7
    b_busy = add_binding(HOST_B, 16'd9001, PROTO_UDP, 2'd1, 16'd44001, 2'd0);
    b_idle = add_binding(HOST_B, 16'd9002, PROTO_UDP, 2'd2, 16'd44002, 2'd0);
    b_other = add_binding(HOST_B, 16'd9003, PROTO_UDP, 2'd3, 16'd44003, 2'd0);
    b_first = add_binding(HOST_B, 16'd9004, PROTO_UDP, 2'd0, 16'd44004, 2'd0);

    // Lane 0 alternates 64-byte frames for busy sink 5 and idle sink 6 at line rate while sink 5
    // is held for 8,000 cycles, so 60 frames for it take the 16 descriptors several times over.
    // Every frame for sink 6 must leave in order within PRESSURE_WAIT_LIMIT. A frame for sink 5
    // that does not leave must have been the head of the list with the most frames, dropped once
    // while fewer than three descriptors were free, and the frames that leave sink 5 must be the
    // newest, in arrival order.
    if (selected("descriptor_pressure_idle_port")) begin
      int   busy_last, busy_left, oldest_survivor, newest_dropped, slowest, discarded_before;
      logic idle_order, busy_order;

      start_test("descriptor_pressure_idle_port");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      fork
        begin
          hold_sink(5, 100, 79);
          hold_end = cycle;
        end
        begin
          repeat (10) @(posedge clk);
          for (int n = 0; n < 120; n++)
            send_marked(n % 2 == 0 ? 16'd9001 : 16'd9002, n, 18);
          $display("  120 frames sent by cycle %0d", cycle);
        end
      join
      wait_idle();

      // frames for idle sink 6, in order and in time
      idle_arrivals(1, 2, idle_order, slowest);
      for (int n = 1; n < 120; n += 2)
        expect_marked(b_idle, 16'd9002, n, 18);

      // frames that left busy sink 5
      busy_last       = -1;
      busy_left       = 0;
      busy_order      = 1'b1;
      oldest_survivor = 120;
      for (int a = 0; a < arrival_count[5]; a++)
        if (marked(arrival_mark[5][a])) begin
          if (int'(arrival_mark[5][a][11:0]) <= busy_last)
            busy_order = 1'b0;
          busy_last = int'(arrival_mark[5][a][11:0]);
          if (busy_last < oldest_survivor)
            oldest_survivor = busy_last;
          busy_left++;
          expect_marked(b_busy, 16'd9001, busy_last, 18);
        end
      expect_held_frame(5, 100);

      // the lane's own head drops
      newest_dropped = -1;
      for (int i = 0; i < own_drop_total; i++) begin
        check_error(own_drop_list[i] == 5 && marked(own_drop_mark[i]) && own_drop_mark[i][0] == 1'b0,
                    $sformatf("drop %0d: list %0d, mark %h, not a frame for sink 5", i, own_drop_list[i],
                              own_drop_mark[i]));
        check_error(own_drop_free[i] < DESCRIPTOR_RESERVE,
                    $sformatf("drop %0d at cycle %0d: %0d descriptors were free", i, own_drop_cycle[i], own_drop_free[i]));
        check_error(own_drop_most[i], $sformatf("drop %0d at cycle %0d: another list held more frames", i,
                                                own_drop_cycle[i]));
        if (int'(own_drop_mark[i][11:0]) > newest_dropped)
          newest_dropped = int'(own_drop_mark[i][11:0]);
      end
      for (int n = 0; n < 120; n += 2)
        check_error(arrivals_of(5, n) + own_drops_of(n) == 1,
                    $sformatf("frame %0d for sink 5 forwarded %0d times and dropped %0d times", n, arrivals_of(5, n),
                              own_drops_of(n)));

      finish_test();
      $display("  sink 6: %0d of 60 frames, slowest %0d cycles after its last ingress word (limit %0d)",
               arrival_count[6], slowest, PRESSURE_WAIT_LIMIT);
      $display("  sink 5: %0d of 60 frames left from frame %0d on, %0d dropped up to frame %0d, %0d pressure drops counted",
               busy_left, oldest_survivor, own_drop_total, newest_dropped, sub_delta(ev_pressure()));
      check_error(arrival_count[6] == 60 && idle_order, "frames for idle sink 6 lost or out of order");
      check_error(slowest <= PRESSURE_WAIT_LIMIT, $sformatf("a frame for sink 6 waited %0d cycles", slowest));
      check_error(sub_ingress.discarded == discarded_before, $sformatf("%0d frames discarded at the ingress",
                                                                       sub_ingress.discarded - discarded_before));
      check_error(busy_order, "frames for sink 5 left out of arrival order");
      check_error(newest_dropped < oldest_survivor, "a frame for sink 5 was dropped after a newer one left");
      check_error(sub_delta(ev_pressure()) == 60 - busy_left && sub_delta(ev_no_room()) == 60 - busy_left,
                  $sformatf("%0d pressure drops and %0d head drops counted for %0d frames", sub_delta(ev_pressure()),
                            sub_delta(ev_no_room()), 60 - busy_left));
      check_error(sub_delta(ev_frame()) == 120 && sub_delta(ev_forwarded()) + sub_delta(ev_pressure()) == 120,
                  $sformatf("%0d frames counted, %0d forwarded, %0d dropped", sub_delta(ev_frame()),
                            sub_delta(ev_forwarded()), sub_delta(ev_pressure())));
      verdict("descriptor_pressure_idle_port");
    end

    // Frames for gated sinks 5 and 7 alternate, so both lists hold frames when descriptor pressure
    // starts, and their frame counts stay equal or one apart. Every drop must take the head of the
    // list with the most frames, list 5 on equal counts, while fewer than three descriptors are
    // free. The 13 frames that the descriptors then still hold must be the newest of each list,
    // and each sink must get them in order once it opens.
    if (selected("descriptor_pressure_two_lists")) begin
      int   last_left, survivors, discarded_before;
      int   newest_dropped [2];
      int   oldest_survivor [2];
      logic order;

      start_test("descriptor_pressure_two_lists");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      sink_gate[5] = 1'b0;
      sink_gate[7] = 1'b0;
      for (int n = 0; n < 40; n++)
        send_marked(n % 2 == 0 ? 16'd9001 : 16'd9003, n, 18);
      for (int c = 0; c < 4000 && !sub_ingress.idle(); c++)
        @(negedge clk);
      repeat (200) @(negedge clk);
      sink_gate[5] = 1'b1;
      sink_gate[7] = 1'b1;
      wait_idle();

      // survivors of each list, in order
      order     = 1'b1;
      survivors = 0;
      for (int k = 5; k <= 7; k += 2) begin
        last_left = -1;
        oldest_survivor[k == 5 ? 0 : 1] = 40;
        for (int a = 0; a < arrival_count[k]; a++)
          if (marked(arrival_mark[k][a])) begin
            if (int'(arrival_mark[k][a][11:0]) <= last_left)
              order = 1'b0;
            last_left = int'(arrival_mark[k][a][11:0]);
            if (last_left < oldest_survivor[k == 5 ? 0 : 1])
              oldest_survivor[k == 5 ? 0 : 1] = last_left;
            survivors++;
            expect_marked(k == 5 ? b_busy : b_other, k == 5 ? 16'd9001 : 16'd9003, last_left, 18);
          end
      end

      // the lane's own drops
      newest_dropped = '{-1, -1};
      for (int i = 0; i < own_drop_total; i++) begin
        int side;
        side = own_drop_list[i] == 5 ? 0 : 1;
        check_error(own_drop_most[i], $sformatf("drop %0d of frame %0d from list %0d: another list held more frames",
                                                i, own_drop_mark[i][11:0], own_drop_list[i]));
        check_error(own_drop_free[i] < DESCRIPTOR_RESERVE,
                    $sformatf("drop %0d of frame %0d from list %0d: %0d descriptors were free", i,
                              own_drop_mark[i][11:0], own_drop_list[i], own_drop_free[i]));
        if (int'(own_drop_mark[i][11:0]) > newest_dropped[side])
          newest_dropped[side] = int'(own_drop_mark[i][11:0]);
      end
      for (int n = 0; n < 40; n++)
        check_error(arrivals_of(n % 2 == 0 ? 5 : 7, n) + own_drops_of(n) == 1,
                    $sformatf("frame %0d forwarded %0d times and dropped %0d times", n,
                              arrivals_of(n % 2 == 0 ? 5 : 7, n), own_drops_of(n)));
      finish_test();
      $display("  list 5: dropped up to frame %0d, left from frame %0d; list 7: dropped up to frame %0d, left from frame %0d",
               newest_dropped[0], oldest_survivor[0], newest_dropped[1], oldest_survivor[1]);
      $display("  %0d frames left sinks 5 and 7, %0d dropped", survivors, own_drop_total);
      check_error(order, "frames left a list out of arrival order");
      check_error(newest_dropped[0] < oldest_survivor[0] && newest_dropped[1] < oldest_survivor[1],
                  "a list lost a frame newer than one that it kept");
      check_error(survivors == 16 - DESCRIPTOR_RESERVE && own_drop_total == 40 - survivors,
                  $sformatf("%0d frames kept and %0d dropped, %0d and %0d expected", survivors, own_drop_total,
                            16 - DESCRIPTOR_RESERVE, 24 + DESCRIPTOR_RESERVE));
      check_error(sub_ingress.discarded == discarded_before, $sformatf("%0d frames discarded at the ingress",
                                                                       sub_ingress.discarded - discarded_before));
      check_error(sub_delta(ev_pressure()) == 40 - survivors && sub_delta(ev_frame()) == 40,
                  $sformatf("%0d frames counted, %0d pressure drops for %0d frames", sub_delta(ev_frame()),
                            sub_delta(ev_pressure()), 40 - survivors));
      verdict("descriptor_pressure_two_lists");
    end

    // The head of list 5 is about to be dropped for want of a descriptor when sink 5 offers it,
    // one cycle later on each pass. Every frame must be counted once, a granted frame must leave
    // whole, and the first frame must be granted up to some cycle and dropped after it, with
    // several passes on each side.
    if (selected("descriptor_pressure_grant_race")) begin
      int   reached, departure, granted_passes, dropped_passes, switches, last_granted;
      logic granted, previous;

      start_test("descriptor_pressure_grant_race");
      snapshot();
      race_drop = 0;
      race_pass(0, 1'b0, reached, departure, granted);
      $display("  no offer: head of list 5 left %0d cycles after the reset", departure);
      check_error(departure > 0, "no head of list 5 was dropped for want of a descriptor");
      if (departure > 0) begin
        race_drop      = departure;
        granted_passes = 0;
        dropped_passes = 0;
        switches       = 0;
        last_granted   = -100;
        previous       = 1'b1;
        for (int offset = -12; offset <= 4; offset++) begin
          race_pass(offset, 1'b1, reached, departure, granted);
          $display("  offer %0d cycles from the unoffered departure: frame 0 %s, a head left unoffered at %0d",
                   reached, granted ? "granted" : "dropped", departure);
          check_error(reached == offset, $sformatf("offer placed at %0d instead of %0d", reached, offset));
          check_error(granted || departure == race_drop,
                      $sformatf("offset %0d: the drop moved to cycle %0d", offset, departure));
          if (granted) begin
            granted_passes++;
            last_granted = offset;
          end else begin
            dropped_passes++;
          end
          if (granted != previous)
            switches++;
          previous = granted;
        end
        race_pass(0, 1'b0, reached, departure, granted);
        check_error(departure == race_drop, $sformatf("passes not repeatable: drop at %0d, then at %0d", race_drop,
                                                      departure));
        $display("  last granting offer %0d cycles from the unoffered departure, %0d passes granted, %0d dropped",
                 last_granted, granted_passes, dropped_passes);
        check_error(switches == 1 && granted_passes >= 4 && dropped_passes >= 4,
                    "offers did not cover the drop from several cycles before to several after");
      end
      finish_test();
      verdict("descriptor_pressure_grant_race");
    end

    // W, a 200-byte frame for idle sink 6, reaches the head of list 6 while L, a 760-byte frame
    // for sink 5, holds slot 0 for about 190 cycles. W is too long for slot 1, so it cannot
    // request until L ends. Twelve parked misses, L, W and two frames behind W hold the 16
    // descriptors, and Y, a frame for sink 4, waits at the parser, so descriptor pressure holds
    // for most of that wait.
    // W is the only frame that the lane may drop, because parked and moving frames are exempt
    // and the frames behind W are not heads. W waits for a slot and not for its sink, so it must
    // not be dropped, and it must leave as soon as slot 0 is free.
    if (selected("descriptor_pressure_waiting_slot")) begin
      int     discarded_before, stall_run, stall_longest, pressure_late, frame_sink;
      logic   w_seen, w_left, space_seen;
      longint long_end, w_accept;

      start_test("descriptor_pressure_waiting_slot");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      log_start = insert_log_count;

      // park twelve misses with their inserts held
      insert_hold = 1'b1;
      for (int n = 0; n < 12; n++)
        send_marked(16'(9200 + n), n, 18);
      for (int c = 0; c < 3000 && insert_log_count - log_start < 12; c++)
        @(negedge clk);
      check_error(insert_log_count - log_start == 12,
                  $sformatf("%0d misses parked with their inserts sent, 12 expected", insert_log_count - log_start));

      // send L, W, two frames behind W and Y at one word a cycle
      for (int n = 12; n <= 16; n++) begin
        logic [15:0] port;
        int          payload;
        port    = n == 12 ? 16'd9001 : n < 16 ? 16'd9002 : 16'd9004;
        payload = n == 12 ? 718 : n == 13 ? 158 : 18;
        build_marked(port, mark_of(n), payload);
        entry_mark[sub_ingress.queue_write % 64] = mark_of(n);
        mark_entry[n] = sub_ingress.queue_write % 64;
        send(SUB_LANE, good_status(frame_length), 1);
      end

      // Follow W at the head of list 6 until it leaves. A lane that counted the wait from the
      // time W became head would let list 6 take part within 64 cycles and decide the drop
      // within two passes of the scan, so descriptor pressure must hold for two passes after
      // W's first 64 cycles at the head.
      stall_run     = 0;
      stall_longest = 0;
      pressure_late = 0;
      w_seen        = 1'b0;
      w_left        = 1'b0;
      space_seen    = 1'b0;
      w_accept      = -1;
      for (int c = 0; c < 4000 && !w_left; c++) begin
        logic w_head;
        @(negedge clk);
        w_head = sub_lane.lists.nonempty[6] && sink_words[0][6] != '0 &&
                 descriptor_mark[sink_head[0][6]] == mark_of(13);
        if (sub_lane.space_pressure)
          space_seen = 1'b1;
        if (w_head && sink_offer[0][6] && sink_accept[0][6])
          w_accept = cycle;
        if (w_head)
          w_seen = 1'b1;
        else if (w_seen)
          w_left = 1'b1;
        if (w_head && !sink_request[0][6]) begin
          stall_run++;
          if (stall_run > 64 && sub_lane.descriptor_pressure)
            pressure_late++;
        end else begin
          stall_run = 0;
        end
        if (stall_run > stall_longest)
          stall_longest = stall_run;
      end
      $display("  W waited %0d cycles at the head of list 6 without a request, %0d of them under descriptor pressure after the first 64",
               stall_longest, pressure_late);
      check_error(w_seen && w_left, "W did not reach the head of list 6 and leave it");
      check_error(!space_seen, "space pressure held during the wait");

      // release the inserts
      insert_hold = 1'b0;
      wait_idle();
      for (int n = 0; n < 12; n++)
        expect_marked(find_internal(HOST_B, 16'(9200 + n), PROTO_UDP), 16'(9200 + n), n, 18);
      expect_marked(b_busy, 16'd9001, 12, 718);
      expect_marked(b_idle, 16'd9002, 13, 158);
      expect_marked(b_idle, 16'd9002, 14, 18);
      expect_marked(b_idle, 16'd9002, 15, 18);
      expect_marked(b_first, 16'd9004, 16, 18);

      // the lane's own drops
      for (int i = 0; i < own_drop_total; i++) begin
        $display("  drop %0d: frame %0d from list %0d at cycle %0d", i, own_drop_mark[i][11:0], own_drop_list[i],
                 own_drop_cycle[i]);
        check_error(own_drop_free[i] < DESCRIPTOR_RESERVE,
                    $sformatf("drop %0d at cycle %0d: %0d descriptors were free", i, own_drop_cycle[i], own_drop_free[i]));
      end
      for (int n = 0; n <= 16; n++) begin
        frame_sink = n == 12 ? 5 : n >= 13 && n <= 15 ? 6 : 4;
        check_error(arrivals_of(frame_sink, n) == 1 && own_drops_of(n) == 0,
                    $sformatf("frame %0d forwarded %0d times and dropped %0d times", n, arrivals_of(frame_sink, n),
                              own_drops_of(n)));
      end

      finish_test();
      long_end = received_count[5] == 1 ? received_end_cycle[5][0] : -1;
      $display("  L ended at sink 5 at cycle %0d, W accepted at cycle %0d, %0d pressure drops, %0d head drops",
               long_end, w_accept, sub_delta(ev_pressure()), sub_delta(ev_no_room()));

      // A dropped W shows the fault itself. A W that leaves must have met the pressure that
      // would have dropped it, and must leave within a few cycles of the end of L.
      check_error(own_drops_of(13) > 0 || pressure_late >= 2 * NUM_LISTS,
                  $sformatf("W waited for a slot under descriptor pressure for %0d cycles after the first 64, %0d needed",
                            pressure_late, 2 * NUM_LISTS));
      check_error(long_end >= 0 && w_accept > long_end && w_accept <= long_end + 8,
                  "W was not accepted within 8 cycles of the end of L at sink 5");
      check_error(own_drop_total == 0 && sub_delta(ev_pressure()) == 0 && sub_delta(ev_no_room()) == 0,
                  $sformatf("%0d head drops, %0d pressure drops counted", own_drop_total, sub_delta(ev_pressure())));
      check_error(sub_delta(ev_frame()) == 17 && sub_delta(ev_forwarded()) == 17 &&
                  sub_delta(ev_insert_sent()) == 12 && sub_ingress.discarded == discarded_before,
                  $sformatf("%0d frames counted, %0d forwarded, %0d inserts, %0d discarded", sub_delta(ev_frame()),
                            sub_delta(ev_forwarded()), sub_delta(ev_insert_sent()),
                            sub_ingress.discarded - discarded_before));
      verdict("descriptor_pressure_waiting_slot");
    end

    // (a) X, a frame for busy sink 5, is the oldest frame in the buffer while full-size frames for
    // idle sink 6 bring the free space under one full-size frame. X must be dropped and counted,
    // and no frame for sink 6 may be lost. (b) P, a miss whose insert is held, is the oldest frame
    // and H waits at the head of list 5 while the space falls as far. Dropping H would return no
    // space, so nothing may be dropped, and H and P leave once their sink and insert are free.
    if (selected("space_pressure_reclaim_head")) begin
      int discarded_before, least_used;

      start_test("space_pressure_reclaim_head");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      fork
        begin
          hold_sink(5, 100, 39);
          hold_end = cycle;
        end
        begin
          repeat (10) @(posedge clk);
          send_marked(16'd9001, 0, 18);
          for (int n = 1; n <= 6; n++)
            send_marked(16'd9002, n, 1476);
        end
      join
      wait_idle();
      for (int n = 1; n <= 6; n++)
        expect_marked(b_idle, 16'd9002, n, 1476);
      expect_held_frame(5, 100);
      finish_test();
      if (own_drop_total > 0)
        $display("  (a) frame %0d dropped at cycle %0d with %0d words in use, sink 5 free at cycle %0d",
                 own_drop_mark[0][11:0], own_drop_cycle[0], own_drop_used[0], hold_end);
      check_error(own_drop_total == 1 && own_drop_mark[0] == mark_of(0) && own_drop_cycle[0] < hold_end,
                  $sformatf("(a) %0d head drops, X not dropped while sink 5 was busy", own_drop_total));
      check_error(own_drop_total == 0 || own_drop_used[0] > INGRESS_WORDS - PRESSURE_WORDS,
                  "(a) X dropped before the free space fell under one full-size frame");
      check_error(arrival_count[6] == 6 && sub_delta(ev_forwarded()) == 6 && sub_delta(ev_overflow()) == 0 &&
                  sub_ingress.discarded == discarded_before, "(a) a frame for idle sink 6 was lost");
      check_error(sub_delta(ev_pressure()) == 1 && sub_delta(ev_no_room()) == 1,
                  $sformatf("(a) %0d pressure drops counted, 1 expected", sub_delta(ev_pressure())));

      // (b) the oldest frame parked
      snapshot();
      clear_sinks();
      clear_marks();
      log_start = insert_log_count;
      insert_hold = 1'b1;
      send_marked(16'd9100, 10, 18);
      for (int c = 0; c < 2000 && inserts_of(16'd9100, log_start) == 0; c++)
        @(posedge clk);
      check_error(inserts_of(16'd9100, log_start) == 1, "(b) P did not park with its insert sent");
      least_used = INGRESS_WORDS;
      fork
        begin
          hold_sink(5, 100, 39);
          hold_end = cycle;
        end
        begin
          repeat (10) @(posedge clk);
          send_marked(16'd9001, 11, 18);
          send_marked(16'd9002, 12, 1476);
          send_marked(16'd9002, 13, 1476);
          for (int c = 0; c < 4000 && !sub_ingress.idle(); c++)
            @(negedge clk);
          for (int c = 0; c < 600; c++) begin
            @(negedge clk);
            if (int'(11'(sub_write_count - sub_release_count)) < least_used)
              least_used = int'(11'(sub_write_count - sub_release_count));
          end
          check_error(own_drop_total == 0 && arrival_count[5] == 0,
                      "(b) a frame waiting at a list head was dropped for space, or sink 5 was free");
        end
      join
      repeat (200) @(negedge clk);
      check_error(arrivals_of(5, 11) == 1 && arrival_first[5][arrival_count[5] - 1] > hold_end &&
                  received_count[4] == 0, "(b) H did not leave after sink 5 was free, or P left before its insert");
      insert_hold = 1'b0;
      wait_idle();
      expect_held_frame(5, 100);
      expect_marked(b_busy, 16'd9001, 11, 18);
      expect_marked(b_idle, 16'd9002, 12, 1476);
      expect_marked(b_idle, 16'd9002, 13, 1476);
      expect_marked(find_internal(HOST_B, 16'd9100, PROTO_UDP), 16'd9100, 10, 18);
      finish_test();
      $display("  (b) at least %0d words in use for 600 cycles, %0d head drops, %0d forwarded", least_used,
               own_drop_total, sub_delta(ev_forwarded()));
      check_error(least_used > INGRESS_WORDS - PRESSURE_WORDS, $sformatf("(b) only %0d words in use", least_used));
      check_error(own_drop_total == 0 && sub_delta(ev_pressure()) == 0 && sub_delta(ev_no_room()) == 0 &&
                  sub_delta(ev_forwarded()) == 4 && sub_delta(ev_overflow()) == 0 &&
                  sub_ingress.discarded == discarded_before, "(b) a frame was dropped");
      verdict("space_pressure_reclaim_head");
    end

    // A, a miss for busy sink 4, waits for its insert while B, a newer frame for sink 4, enters
    // list 4, so A is listed behind B. Full-size frames for idle sink 6 then bring the free space
    // under one full-size frame with A the oldest frame in the buffer, but not at a list head. No
    // frame for sink 6 may be lost, and A and B must each be forwarded or dropped once.
    if (selected("space_pressure_oldest_behind_head")) begin
      int   discarded_before;
      logic behind;

      start_test("space_pressure_oldest_behind_head");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      log_start = insert_log_count;
      insert_hold = 1'b1;
      behind = 1'b0;
      fork
        begin
          hold_sink(4, 100, 49);
          hold_end = cycle;
        end
        begin
          repeat (10) @(posedge clk);
          send_marked(16'd9101, 0, 18);
          send_marked(16'd9004, 1, 18);
          for (int c = 0; c < 2000 && inserts_of(16'd9101, log_start) == 0; c++)
            @(posedge clk);
          repeat (100) @(negedge clk);
          insert_hold = 1'b0;
          repeat (100) @(negedge clk);
          behind = sink_words[0][4] != '0 && descriptor_mark[sink_head[0][4]] == mark_of(1) && open_frames(0) == 2;
          for (int n = 2; n <= 7; n++)
            send_marked(16'd9002, n, 1476);
        end
      join
      wait_idle();
      for (int n = 2; n <= 7; n++)
        expect_marked(b_idle, 16'd9002, n, 1476);
      expect_held_frame(4, 100);
      if (arrivals_of(4, 0) == 1)
        expect_marked(find_internal(HOST_B, 16'd9101, PROTO_UDP), 16'd9101, 0, 18);
      if (arrivals_of(4, 1) == 1)
        expect_marked(b_first, 16'd9004, 1, 18);
      finish_test();
      $display("  A forwarded %0d times, B %0d times, %0d of 6 frames for sink 6, %0d pressure drops, sink 4 free at cycle %0d",
               arrivals_of(4, 0), arrivals_of(4, 1), arrival_count[6], sub_delta(ev_pressure()), hold_end);
      check_error(behind, "A was not listed behind B");
      check_error(arrival_count[6] == 6 && sub_delta(ev_overflow()) == 0 && sub_ingress.discarded == discarded_before,
                  "a frame for idle sink 6 was lost");
      for (int n = 0; n < 2; n++)
        check_error(arrivals_of(4, n) + own_drops_of(n) == 1,
                    $sformatf("frame %0d forwarded %0d times and dropped %0d times", n, arrivals_of(4, n), own_drops_of(n)));
      check_error(sub_delta(ev_pressure()) == own_drop_total && sub_delta(ev_frame()) == 8,
                  $sformatf("%0d frames and %0d pressure drops counted for %0d head drops", sub_delta(ev_frame()),
                            sub_delta(ev_pressure()), own_drop_total));
      verdict("space_pressure_oldest_behind_head");
    end

    // The head of list 7 requests its sink for BUSY_WAIT cycles while the sink holds its pick,
    // as at an egress that is busy but not oversubscribed, and list 7 holds only that frame (X).
    // Sink 5 never grants, and frames for it arrive as fast as the lane parses them, so list 5 is
    // long and descriptor pressure holds. List 5 must lose heads and list 7 none. In all but the
    // first round sink 5 grants one frame while X waits, which restarts the wait of list 5 and
    // leaves X the only head that has waited long.
    if (selected("descriptor_pressure_busy_sink")) begin
      int   next_number, x_number, x_run, x_longest, x_pressure, x_after_grant, list5_drops, drops_before;
      int   discarded_before, x_left, grants5, grants7, round_drops;
      logic stream_on, x_wanted, x_seen, x_gone, opened5, granted5, opened7;
      int   x_numbers [BUSY_ROUNDS];

      start_test("descriptor_pressure_busy_sink");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      sink_gate[5] = 1'b0;
      sink_gate[7] = 1'b0;
      stream_on    = 1'b1;
      x_wanted     = 1'b0;
      next_number  = 0;
      x_number     = -1;
      x_left       = 0;
      fork
        // frames for sink 5 as fast as the parser takes them, and X when asked for
        begin
          while (stream_on) begin
            if (x_wanted) begin
              push_marked(16'd9003, next_number, 18, 10);
              x_number = next_number;
              x_wanted = 1'b0;
            end else begin
              push_marked(16'd9001, next_number, 18, 10);
            end
            next_number++;
            @(negedge clk);
          end
        end

        begin
          for (int r = 0; r < BUSY_ROUNDS; r++) begin
            // wait for a long list 5 and fewer than three free descriptors
            for (int c = 0; c < 4000 && !(list_frames[5] >= 8 && free_history[int'(cycle % 8)] < DESCRIPTOR_RESERVE); c++)
              @(negedge clk);
            x_wanted = 1'b1;
            while (x_wanted)
              @(negedge clk);
            x_numbers[r] = x_number;

            // follow X at the head of list 7 until it leaves
            x_seen        = 1'b0;
            x_gone        = 1'b0;
            x_run         = 0;
            x_longest     = 0;
            x_pressure    = 0;
            x_after_grant = 0;
            opened5       = 1'b0;
            granted5      = 1'b0;
            opened7       = 1'b0;
            drops_before  = own_drop_total;
            for (int c = 0; c < 3000 && !x_gone; c++) begin
              logic x_head;
              @(negedge clk);
              x_head = head_is(7, x_number);
              if (x_head)
                x_seen = 1'b1;
              else if (x_seen)
                x_gone = 1'b1;
              if (x_head && sink_request[0][7])
                x_run++;
              else if (x_head)
                x_run = 0;
              if (x_run > x_longest)
                x_longest = x_run;
              if (x_head && sub_lane.descriptor_pressure) begin
                x_pressure++;
                if (granted5)
                  x_after_grant++;
              end

              // one grant from sink 5
              if (r > 0 && x_head && x_run == BUSY_GRANT_STEP * r && !opened5) begin
                opened5 = 1'b1;
                grants5 = grants_taken[0][5];
                sink_gate[5] = 1'b1;
              end
              if (sink_gate[5] && grants_taken[0][5] > grants5) begin
                sink_gate[5] = 1'b0;
                granted5 = 1'b1;
              end

              // sink 7 takes X
              if (x_run == BUSY_WAIT && !opened7) begin
                opened7 = 1'b1;
                grants7 = grants_taken[0][7];
                sink_gate[7] = 1'b1;
              end
              if (sink_gate[7] && (grants_taken[0][7] > grants7 || x_gone))
                sink_gate[7] = 1'b0;
            end
            sink_gate[5] = 1'b0;
            sink_gate[7] = 1'b0;
            repeat (4) @(negedge clk);

            round_drops = 0;
            list5_drops = 0;
            for (int i = drops_before; i < own_drop_total; i++)
              if (own_drop_list[i] == 5)
                list5_drops++;
              else
                round_drops++;
            $display("  round %0d: X (frame %0d) requested %0d cycles in a row, %0d under descriptor pressure, %0d of them after a grant of sink 5 at %0d; %s; list 5 lost %0d heads meanwhile",
                     r, x_number, x_longest, x_pressure, x_after_grant, r > 0 ? BUSY_GRANT_STEP * r : -1,
                     own_drops_of(x_number) > 0 ? "X dropped" : "X granted", list5_drops);
            check_error(x_seen && x_gone && own_drops_of(x_number) == 0 && round_drops == 0,
                        $sformatf("round %0d: X, or another frame not for sink 5, was dropped", r));
            check_error(x_longest >= BUSY_WAIT, $sformatf("round %0d: X requested only %0d cycles in a row", r, x_longest));
            check_error(list5_drops > 0, $sformatf("round %0d: list 5 lost no head while X waited", r));
            check_error(r == 0 || (granted5 && x_after_grant > 0),
                        $sformatf("round %0d: sink 5 did not grant while X waited, or no descriptor pressure followed", r));
            repeat (40) @(negedge clk);
          end
          stream_on = 1'b0;
        end
      join

      // let every frame in, then open sink 5
      for (int c = 0; c < 4000 && !sub_ingress.idle(); c++)
        @(negedge clk);
      repeat (300) @(negedge clk);
      sink_gate[5] = 1'b1;
      wait_idle();

      list5_drops = 0;
      for (int i = 0; i < own_drop_total; i++)
        if (own_drop_list[i] == 5)
          list5_drops++;
      for (int n = 0; n < next_number; n++) begin
        logic is_x;
        is_x = 1'b0;
        for (int r = 0; r < BUSY_ROUNDS; r++)
          if (x_numbers[r] == n)
            is_x = 1'b1;
        if (is_x) begin
          check_error(arrivals_of(7, n) == 1 && own_drops_of(n) == 0,
                      $sformatf("X, frame %0d, forwarded %0d times and dropped %0d times", n, arrivals_of(7, n), own_drops_of(n)));
          expect_marked(b_other, 16'd9003, n, 18);
        end else begin
          check_error(arrivals_of(5, n) + own_drops_of(n) == 1,
                      $sformatf("frame %0d for sink 5 forwarded %0d times and dropped %0d times", n, arrivals_of(5, n),
                                own_drops_of(n)));
          if (arrivals_of(5, n) > 0)
            expect_marked(b_busy, 16'd9001, n, 18);
        end
      end
      finish_test();
      $display("  %0d frames, %0d for sink 5 dropped under pressure, %0d forwarded by sink 5, %0d by sink 7",
               next_number, list5_drops, arrival_count[5], arrival_count[7]);
      check_error(list5_drops == own_drop_total && list5_drops >= BUSY_ROUNDS,
                  $sformatf("%0d heads dropped, %0d of them from list 5", own_drop_total, list5_drops));
      check_error(sub_ingress.discarded == discarded_before, $sformatf("%0d frames discarded at the ingress",
                                                                       sub_ingress.discarded - discarded_before));
      check_error(sub_delta(ev_frame()) == next_number && sub_delta(ev_pressure()) == own_drop_total &&
                  sub_delta(ev_forwarded()) + sub_delta(ev_pressure()) == next_number,
                  $sformatf("%0d frames counted, %0d forwarded, %0d pressure drops", sub_delta(ev_frame()),
                            sub_delta(ev_forwarded()), sub_delta(ev_pressure())));
      verdict("descriptor_pressure_busy_sink");
    end

    // Four frames for sink 5 arrive first and ten for sink 7 after them, both sinks gated, so both
    // lists take part, list 5 with the older head and list 7 with more frames. Twenty more frames
    // for sink 7 follow at line rate. Every pressure drop must take the head of list 7, and list 5
    // must keep its four frames.
    if (selected("descriptor_pressure_most_frames")) begin
      int   list7_drops, first_drop, discarded_before, a_run, a_frames, survivors, last_left;
      logic a_stalled, order, sent;

      start_test("descriptor_pressure_most_frames");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      sink_gate[5] = 1'b0;
      sink_gate[7] = 1'b0;
      a_run      = 0;
      a_frames   = 0;
      a_stalled  = 1'b0;
      first_drop = -1;
      sent       = 1'b0;
      fork
        begin
          for (int n = 0; n < 4; n++)
            send_marked(16'd9001, n, 18);
          for (int n = 4; n < 34; n++)
            send_marked(16'd9003, n, 18);
          for (int c = 0; c < 4000 && !sub_ingress.idle(); c++)
            @(negedge clk);
          repeat (300) @(negedge clk);
          sent = 1'b1;
        end

        // follow the head of list 5 until the last frame is in
        begin
          while (!sent) begin
            @(negedge clk);
            if (head_is(5, 0) && sink_request[0][5])
              a_run++;
            else if (a_run > 0)
              a_stalled = 1'b1;
            if (first_drop < 0 && own_drop_total > 0) begin
              first_drop = a_run;
              a_frames   = list_frames[5];
            end
          end
        end
      join
      sink_gate[5] = 1'b1;
      sink_gate[7] = 1'b1;
      wait_idle();

      // list 5 keeps every frame, in order
      order = 1'b1;
      last_left = -1;
      for (int a = 0; a < arrival_count[5]; a++)
        if (marked(arrival_mark[5][a])) begin
          if (int'(arrival_mark[5][a][11:0]) <= last_left)
            order = 1'b0;
          last_left = int'(arrival_mark[5][a][11:0]);
          expect_marked(b_busy, 16'd9001, last_left, 18);
        end
      survivors = 0;
      for (int a = 0; a < arrival_count[7]; a++)
        if (marked(arrival_mark[7][a])) begin
          survivors++;
          expect_marked(b_other, 16'd9003, int'(arrival_mark[7][a][11:0]), 18);
        end
      list7_drops = 0;
      for (int i = 0; i < own_drop_total; i++) begin
        if (own_drop_list[i] == 7)
          list7_drops++;
        check_error(own_drop_most[i], $sformatf("drop %0d of frame %0d from list %0d: another list held more frames",
                                                i, own_drop_mark[i][11:0], own_drop_list[i]));
        check_error(own_drop_free[i] < DESCRIPTOR_RESERVE,
                    $sformatf("drop %0d of frame %0d: %0d descriptors were free", i, own_drop_mark[i][11:0], own_drop_free[i]));
      end
      for (int n = 0; n < 34; n++)
        check_error(arrivals_of(n < 4 ? 5 : 7, n) + own_drops_of(n) == 1,
                    $sformatf("frame %0d forwarded %0d times and dropped %0d times", n, arrivals_of(n < 4 ? 5 : 7, n),
                              own_drops_of(n)));
      finish_test();
      $display("  head of list 5 requested %0d cycles in a row, %0d at the first drop with %0d frames in list 5",
               a_run, first_drop, a_frames);
      $display("  list 5: %0d of 4 frames left; list 7: %0d of 30 frames dropped, %0d left; %0d drops in all",
               arrival_count[5], list7_drops, survivors, own_drop_total);
      check_error(!a_stalled && first_drop >= 2 * PART_SHORT_WAIT && a_frames >= PART_FRAMES,
                  "list 5 did not take part at every drop (four frames, a head that waited 64 cycles or more)");
      check_error(arrival_count[5] == 4 && order, "list 5 lost a frame, or its frames left out of order");
      check_error(list7_drops == own_drop_total && list7_drops >= 30 - (16 - DESCRIPTOR_RESERVE - 4),
                  $sformatf("%0d drops from list 7 of %0d drops", list7_drops, own_drop_total));
      check_error(sub_ingress.discarded == discarded_before && sub_delta(ev_frame()) == 34 &&
                  sub_delta(ev_pressure()) == own_drop_total && sub_delta(ev_forwarded()) == 34 - own_drop_total,
                  $sformatf("%0d frames counted, %0d forwarded, %0d pressure drops", sub_delta(ev_frame()),
                            sub_delta(ev_forwarded()), sub_delta(ev_pressure())));
      verdict("descriptor_pressure_most_frames");
    end

    // Twelve parked misses hold descriptors that no drop frees. X for gated sink 7 and A0 to A2
    // for gated sink 5 take four more, and Z, a 1,000-byte frame for idle sink 4, waits at the
    // parser, so descriptor pressure holds from the parse of A0. List 5 holds three frames, so its
    // head must not take part before it has requested for 128 cycles, and sink 5 is opened after
    // 100. X, alone in list 7, must then be dropped, but only after it has requested for 128 to
    // 160 cycles, and descriptor pressure must have held from its 33rd request on.
    if (selected("pressure_long_wait")) begin
      int   discarded_before, a_run, a_pressure, x_run, x_pressure, x_last, x_last_pressure, drops_at_open, x_drop_run;
      int   x_late, x_last_late;
      logic opened, x_seen, x_gone;

      start_test("pressure_long_wait");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      log_start = insert_log_count;
      sink_gate[5] = 1'b0;
      sink_gate[7] = 1'b0;

      // park twelve misses with their inserts held
      insert_hold = 1'b1;
      for (int n = 0; n < 12; n++)
        send_marked(16'(9300 + n), n, 18);
      for (int c = 0; c < 3000 && insert_log_count - log_start < 12; c++)
        @(negedge clk);
      check_error(insert_log_count - log_start == 12,
                  $sformatf("%0d misses parked with their inserts sent, 12 expected", insert_log_count - log_start));

      push_marked(16'd9003, 12, 18, 10);
      for (int n = 13; n <= 15; n++)
        push_marked(16'd9001, n, 18, 10);
      push_marked(16'd9004, 16, 958, 24);

      // follow A0 and X
      a_run         = 0;
      a_pressure    = 0;
      x_run         = 0;
      x_pressure    = 0;
      x_last        = 0;
      x_last_pressure = 0;
      x_late        = 0;
      x_last_late   = 0;
      opened        = 1'b0;
      x_seen        = 1'b0;
      x_gone        = 1'b0;
      drops_at_open = -1;
      for (int c = 0; c < 4000 && !x_gone; c++) begin
        @(negedge clk);
        if (!opened && head_is(5, 13) && sink_request[0][5]) begin
          a_run++;
          if (sub_lane.descriptor_pressure)
            a_pressure++;
        end else if (!opened) begin
          a_run = 0;
          a_pressure = 0;
        end
        if (!opened && a_run == LONG_WAIT_OPEN) begin
          opened = 1'b1;
          drops_at_open = own_drop_total;
          sink_gate[5] = 1'b1;
        end
        if (head_is(7, 12)) begin
          x_seen = 1'b1;
          if (sink_request[0][7]) begin
            x_run++;
            if (sub_lane.descriptor_pressure)
              x_pressure++;
            if (sub_lane.descriptor_pressure && x_run > PART_SHORT_WAIT)
              x_late++;
            x_last          = x_run;
            x_last_pressure = x_pressure;
            x_last_late     = x_late;
          end else begin
            x_run = 0;
            x_pressure = 0;
            x_late = 0;
          end
        end else if (x_seen) begin
          x_gone = 1'b1;
        end
      end
      repeat (4) @(negedge clk);
      x_drop_run = own_drops_of(12) == 1 ? x_last : -1;
      $display("  A0 requested %0d cycles in a row with three frames in list 5, %0d under descriptor pressure, %0d drops by then",
               a_run, a_pressure, drops_at_open);
      $display("  X requested %0d cycles in a row alone in list 7, %0d under descriptor pressure (%0d of those after the first %0d), then %s",
               x_last, x_last_pressure, x_last_late, PART_SHORT_WAIT,
               own_drops_of(12) == 1 ? "dropped" : arrivals_of(7, 12) > 0 ? "granted" : "still waiting");
      check_error(opened && drops_at_open == 0, "a head was dropped before A0 had requested for 100 cycles");
      check_error(a_pressure == LONG_WAIT_OPEN, "descriptor pressure did not hold while A0 waited");
      check_error(x_gone && x_drop_run >= PART_LONG_WAIT && x_drop_run <= PART_LONG_LATE + PART_DROP_CYCLES,
                  $sformatf("X left after %0d cycles of requests, not dropped after %0d to %0d", x_last, PART_LONG_WAIT,
                            PART_LONG_LATE + PART_DROP_CYCLES));
      check_error(x_last > PART_SHORT_WAIT && x_last_late == x_last - PART_SHORT_WAIT,
                  $sformatf("descriptor pressure held for only %0d of the %0d cycles after the first %0d", x_last_late,
                            x_last - PART_SHORT_WAIT, PART_SHORT_WAIT));

      // release the inserts and sinks 5 and 7
      insert_hold = 1'b0;
      sink_gate[5] = 1'b1;
      sink_gate[7] = 1'b1;
      wait_idle();
      for (int n = 0; n < 12; n++)
        expect_marked(find_internal(HOST_B, 16'(9300 + n), PROTO_UDP), 16'(9300 + n), n, 18);
      for (int n = 13; n <= 15; n++)
        expect_marked(b_busy, 16'd9001, n, 18);
      expect_marked(b_first, 16'd9004, 16, 958);
      for (int i = 0; i < own_drop_total; i++)
        $display("  drop %0d: frame %0d from list %0d at cycle %0d after %0d requests, %0d descriptors free", i,
                 own_drop_mark[i][11:0], own_drop_list[i], own_drop_cycle[i], own_drop_run[i], own_drop_free[i]);
      finish_test();
      check_error(own_drop_total == 1 && own_drops_of(12) == 1 && sub_delta(ev_pressure()) == 1 &&
                  sub_delta(ev_no_room()) == 1, $sformatf("%0d head drops, 1 expected", own_drop_total));
      check_error(sub_delta(ev_frame()) == 17 && sub_delta(ev_forwarded()) == 16 && sub_delta(ev_insert_sent()) == 12 &&
                  sub_ingress.discarded == discarded_before,
                  $sformatf("%0d frames counted, %0d forwarded, %0d inserts, %0d discarded", sub_delta(ev_frame()),
                            sub_delta(ev_forwarded()), sub_delta(ev_insert_sent()),
                            sub_ingress.discarded - discarded_before));
      verdict("pressure_long_wait");
    end

    // Under space pressure the head of the list of the reclaim-head frame may be dropped only once
    // that list takes part. (a) X, a 200-byte frame for gated sink 5, is the oldest frame and alone
    // in its list, while two full-size frames for idle sink 6 bring the free space under one
    // full-size frame. X needs slot 0, which they hold, so X starts its last wait when the second
    // of them ends. X must be dropped after 128 to 160 cycles of requests. (b) The same with three
    // minimum frames behind X in list 5. X takes part after 32 to 64 cycles. The frame behind it
    // keeps the wait of X but not four frames, so it takes part 128 to 160 cycles after X started.
    if (selected("space_pressure_takes_part")) begin
      int     discarded_before, x_run, x_space, x_last, x_last_space, x_drop, q_drop, x_total;
      longint x_start, x_left;
      logic   x_seen, x_gone;

      start_test("space_pressure_takes_part");
      snapshot();
      clear_marks();
      discarded_before = sub_ingress.discarded;
      sink_gate[5] = 1'b0;
      for (int part = 0; part < 2; part++) begin
        int first;
        first = part * 10;
        send_marked(16'd9001, first, 158);
        if (part == 1)
          for (int n = 1; n <= 3; n++)
            send_marked(16'd9001, first + n, 18);
        send_marked(16'd9002, first + 4, 1476);
        send_marked(16'd9002, first + 5, 1476);

        // follow X until it leaves
        x_run   = 0;
        x_space = 0;
        x_last  = 0;
        x_last_space = 0;
        x_total = 0;
        x_seen  = 1'b0;
        x_gone  = 1'b0;
        x_start = -1;
        x_left  = -1;
        for (int c = 0; c < 6000 && !x_gone; c++) begin
          @(negedge clk);
          if (head_is(5, first)) begin
            x_seen = 1'b1;
            if (sink_request[0][5]) begin
              if (x_run == 0)
                x_start = cycle;
              x_run++;
              x_total++;
              if (sub_lane.space_pressure)
                x_space++;
              x_last       = x_run;
              x_last_space = x_space;
            end else begin
              x_run = 0;
              x_space = 0;
            end
          end else if (x_seen) begin
            x_gone = 1'b1;
            x_left = cycle;
          end
        end

        // let the frames behind X go, then open sink 5
        repeat (300) @(negedge clk);
        x_drop = own_drops_of(first) == 1 ? x_last : -1;
        q_drop = -1;
        for (int i = 0; i < own_drop_total; i++)
          if (own_drop_mark[i] == mark_of(first + 1))
            q_drop = int'(own_drop_cycle[i] - x_start);
        $display("  (%s) X requested %0d cycles in a row, %0d under space pressure, %0d in all at the head, then %s; %0d head drops",
                 part == 0 ? "a" : "b", x_last, x_last_space, x_total, x_drop >= 0 ? "dropped" : "not dropped",
                 own_drop_total);
        check_error(x_last_space == x_last,
                    $sformatf("space pressure held for only %0d of the %0d cycles", x_last_space, x_last));
        if (part == 0) begin
          check_error(x_drop >= PART_LONG_WAIT && x_drop <= PART_LONG_LATE + PART_DROP_CYCLES,
                      $sformatf("(a) X left after %0d cycles of requests, not dropped after %0d to %0d", x_last,
                                PART_LONG_WAIT, PART_LONG_LATE + PART_DROP_CYCLES));
          check_error(own_drop_total == 1, $sformatf("(a) %0d head drops, 1 expected", own_drop_total));
        end else begin
          $display("  (b) the frame behind X dropped %0d cycles after X started its wait", q_drop);
          for (int i = 0; i < own_drop_total; i++)
            $display("  (b) drop %0d: frame %0d at cycle %0d after %0d requests, %0d words in use", i,
                     own_drop_mark[i][11:0], own_drop_cycle[i], own_drop_run[i], own_drop_used[i]);
          check_error(x_drop >= PART_SHORT_WAIT && x_drop <= 2 * PART_SHORT_WAIT + PART_DROP_CYCLES,
                      $sformatf("(b) X left after %0d cycles of requests, not dropped after %0d to %0d", x_last,
                                PART_SHORT_WAIT, 2 * PART_SHORT_WAIT + PART_DROP_CYCLES));
          check_error(q_drop >= PART_LONG_WAIT && q_drop <= PART_LONG_LATE + PART_DROP_CYCLES,
                      $sformatf("(b) the frame behind X dropped %0d cycles after X started, not after %0d to %0d", q_drop,
                                PART_LONG_WAIT, PART_LONG_LATE + PART_DROP_CYCLES));
          check_error(own_drop_total == 4 && own_drops_of(first + 2) == 1 && own_drops_of(first + 3) == 1,
                      $sformatf("(b) %0d head drops, 4 expected", own_drop_total));
          for (int i = 1; i < own_drop_total; i++)
            check_error(own_drop_cycle[i] - own_drop_cycle[i - 1] <= longint'(PART_DROP_CYCLES) || i == 1,
                        $sformatf("(b) drop %0d came %0d cycles after the one before", i,
                                  own_drop_cycle[i] - own_drop_cycle[i - 1]));
        end
        sink_gate[5] = 1'b1;
        wait_idle();
        sink_gate[5] = 1'b0;
        for (int n = 0; n <= 3; n++)
          if (arrivals_of(5, first + n) > 0)
            expect_marked(b_busy, 16'd9001, first + n, n == 0 ? 158 : 18);
        expect_marked(b_idle, 16'd9002, first + 4, 1476);
        expect_marked(b_idle, 16'd9002, first + 5, 1476);
        check_error(arrivals_of(6, first + 4) == 1 && arrivals_of(6, first + 5) == 1 &&
                    sub_ingress.discarded == discarded_before && sub_delta(ev_overflow()) == 0,
                    "a frame for idle sink 6 was lost");
        check_error(sub_delta(ev_pressure()) == own_drop_total && sub_delta(ev_no_room()) == own_drop_total,
                    $sformatf("%0d pressure drops counted for %0d head drops", sub_delta(ev_pressure()), own_drop_total));
        finish_test();
        clear_sinks();
        clear_marks();
        snapshot();
      end
      sink_gate[5] = 1'b1;
      verdict("space_pressure_takes_part");
    end

    // Minimum frames at line rate on grade 7 (one start every 50 cycles, 2.4 cycles a word) and
    // grade 8 (63 cycles, 3 cycles a word), while sink 5 never grants.
    if (selected("descriptor_pressure_line_rate"))
      line_rate_stream("descriptor_pressure_line_rate", 24, 500, 1'b0);
    if (selected("descriptor_pressure_line_rate_grade8"))
      line_rate_stream("descriptor_pressure_line_rate_grade8", 30, 630, 1'b0);

    // Minimum frames at line rate on grade 7, a start every 50.4 cycles, nine in ten for sink 5,
    // which never grants. Descriptor pressure starts with fewer than three descriptors free, so the
    // drops keep ahead of the parses and no parse waits for a descriptor.
    if (selected("descriptor_pressure_reserve"))
      line_rate_stream("descriptor_pressure_reserve", 24, 504, 1'b1);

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

