// Translation lane

module lane
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   core_clk,
  input  logic                   core_rst,

  input  global_config_t         global_config,
  input  port_config_array_t     port_config,

  // ingress buffer
  input  logic                   header_valid,
  input  logic [1:0]             header_slot,
  input  logic [9:0]             header_start,
  output logic [1:0]             header_read_slot,
  output logic [3:0]             header_read_word,
  input  logic [31:0]            header_read_data,
  output logic                   header_take,
  input  logic                   status_valid,
  input  logic [1:0]             status_slot,
  input  frame_status_t          status,
  output logic                   status_take,
  input  logic [10:0]            write_count,
  output logic                   read_enable,
  output logic [9:0]             read_address,
  input  buf_word_t              read_word,
  output logic [10:0]            release_count,
  input  logic [10:0]            read_count,
  input  logic                   resync_done,
  input  logic                   rx_down,

  // index lookup, internal for lanes 0..3 and external for lanes 4..7
  output logic                   int_lookup_valid,
  output int_lookup_req_t        int_lookup_req,
  input  logic                   int_lookup_ready,
  output logic                   ext_lookup_valid,
  output ext_lookup_req_t        ext_lookup_req,
  input  logic                   ext_lookup_ready,
  input  lookup_resp_t           lookup_resp,

  // table engine
  output logic                   insert_valid,
  output insert_req_t            insert_req,
  input  logic                   insert_ready,
  input  insert_resp_t           insert_resp,

  // neighbour table
  output logic                   neighbour_valid,
  output logic [31:0]            neighbour_addr,
  input  logic                   neighbour_ready,
  input  logic                   neighbour_resp_valid,
  input  logic                   neighbour_resp_hit,
  input  logic [47:0]            neighbour_resp_mac,

  // ready list heads offered to the sinks, and word source LANE
  output logic [NUM_LISTS-1:0]      sink_request,
  output logic [NUM_LISTS-1:0][8:0] sink_words,
  output logic [NUM_LISTS-1:0][3:0] sink_head,
  input  logic [NUM_LISTS-1:0]      sink_offer,
  input  logic [NUM_LISTS-1:0][3:0] sink_offer_head,
  input  logic [NUM_LISTS-1:0]      sink_offer_drop,
  output logic [NUM_LISTS-1:0]      sink_accept,
  output logic [NUM_LISTS-1:0]      sink_accept_slot,
  output logic                   source_valid,
  output logic                   source_slot,
  output buf_word_t              source_word,

  output lane_event_t            events
);

  localparam bit SUBSCRIBER = (LANE < NUM_SUB_PORTS);

  // hold off until the ingress buffer has resynchronized
  logic enable;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      enable <= 1'b0;
    else if (resync_done)
      enable <= 1'b1;
  end

  // register the receive reset state
  logic receive_down;

  always_ff @(posedge core_clk)
    receive_down <= rx_down;

  // parse headers
  logic          parse_valid, parse_ready, status_unparsed;
  parse_result_t parse;

  parser #(.LANE(LANE)) parser (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .enable           (enable),
    .global_config    (global_config),
    .port_config      (port_config[LANE]),
    .header_valid     (header_valid),
    .header_slot      (header_slot),
    .header_start     (header_start),
    .header_read_slot (header_read_slot),
    .header_read_word (header_read_word),
    .header_read_data (header_read_data),
    .header_take      (header_take),
    .write_count      (write_count),
    .header_closed    (status_unparsed),
    .result_valid     (parse_valid),
    .result           (parse),
    .result_ready     (parse_ready)
  );

  // select responses for this lane
  logic lookup_ready, lookup_valid;
  logic [3:0]  lookup_desc;
  logic [31:0] lookup_addr;
  logic [1:0]  lookup_index;
  logic [15:0] lookup_port;
  proto_t      lookup_proto;
  logic        lookup_mine, insert_mine;

  assign lookup_mine = lookup_resp.valid && lookup_resp.lane == 3'(LANE);
  assign insert_mine = SUBSCRIBER && insert_resp.valid && insert_resp.lane == 3'(LANE);
  assign lookup_ready = SUBSCRIBER ? int_lookup_ready : ext_lookup_ready;

  assign int_lookup_valid      = SUBSCRIBER && lookup_valid;
  assign int_lookup_req.lane   = 3'(LANE);
  assign int_lookup_req.desc   = lookup_desc;
  assign int_lookup_req.key    = {lookup_addr, lookup_port, lookup_proto};
  assign ext_lookup_valid      = !SUBSCRIBER && lookup_valid;
  assign ext_lookup_req.lane   = 3'(LANE);
  assign ext_lookup_req.desc   = lookup_desc;
  assign ext_lookup_req.key    = {lookup_index, lookup_port, lookup_proto};

  logic        insert_valid_q;
  logic [3:0]  insert_desc;
  int_key_t    insert_key;
  logic        neighbour_valid_q;

  assign insert_valid        = SUBSCRIBER && insert_valid_q;
  assign insert_req.lane     = 3'(LANE);
  assign insert_req.desc     = insert_desc;
  assign insert_req.sub_port = 2'(LANE);
  assign insert_req.key      = insert_key;
  assign neighbour_valid     = !SUBSCRIBER && neighbour_valid_q;

  // track frames to departure
  logic [1:0]        slot_idle, slot_free, slot_load, slot_finished, slot_status_known;
  logic [1:0][3:0]   slot_desc;
  outcome_t [1:0]    slot_outcome;
  bad_kind_t [1:0]   slot_bad_kind;
  transfer_job_t     slot_job;
  logic [1:0]        slot_checksum_load;
  checksum_job_t     slot_checksum;

  // ready list traffic
  logic              append_valid, append_short;
  logic [3:0]        append_desc, append_sink;
  logic [8:0]        append_words;
  logic [DESCRIPTORS-1:0] known, bad, cut;
  logic              status_event, status_bad, down_settled;
  logic [3:0]        status_desc;
  logic              space_pressure, descriptor_pressure, oldest_listed;
  logic [3:0]        oldest_sink;
  logic [1:0]        grant_valid, grant_complete;
  logic [1:0][3:0]   grant_desc;
  logic              drop_valid;
  logic [3:0]        drop_desc;
  outcome_t          drop_outcome;

  descriptor_queue #(.LANE(LANE)) queue (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .enable               (enable),
    .global_config        (global_config),
    .port_config          (port_config),
    .parse_valid          (parse_valid),
    .parse                (parse),
    .parse_ready          (parse_ready),
    .lookup_valid         (lookup_valid),
    .lookup_desc          (lookup_desc),
    .lookup_addr          (lookup_addr),
    .lookup_index         (lookup_index),
    .lookup_port          (lookup_port),
    .lookup_proto         (lookup_proto),
    .lookup_ready         (lookup_ready),
    .lookup_resp_valid    (lookup_mine),
    .lookup_resp_desc     (lookup_resp.desc),
    .lookup_resp_result   (lookup_resp.result),
    .lookup_resp_record   (lookup_resp.record),
    .insert_valid         (insert_valid_q),
    .insert_desc          (insert_desc),
    .insert_key           (insert_key),
    .insert_ready         (insert_ready),
    .insert_resp_valid    (insert_mine),
    .insert_resp_desc     (insert_resp.desc),
    .insert_resp_result   (insert_resp.result),
    .insert_resp_record   (insert_resp.record),
    .neighbour_valid      (neighbour_valid_q),
    .neighbour_addr       (neighbour_addr),
    .neighbour_ready      (neighbour_ready),
    .neighbour_resp_valid (!SUBSCRIBER && neighbour_resp_valid),
    .neighbour_resp_hit   (neighbour_resp_hit),
    .neighbour_resp_mac   (neighbour_resp_mac),
    .status_valid         (status_valid),
    .status               (status),
    .status_take          (status_take),
    .status_unparsed      (status_unparsed),
    .write_count          (write_count),
    .rx_down              (receive_down),
    .release_count        (release_count),
    .read_count           (read_count),
    .append_valid         (append_valid),
    .append_desc          (append_desc),
    .append_sink          (append_sink),
    .append_words         (append_words),
    .append_short         (append_short),
    .known                (known),
    .bad                  (bad),
    .cut                  (cut),
    .status_event         (status_event),
    .status_desc          (status_desc),
    .status_bad           (status_bad),
    .down_settled         (down_settled),
    .space_pressure       (space_pressure),
    .descriptor_pressure  (descriptor_pressure),
    .oldest_listed        (oldest_listed),
    .oldest_sink          (oldest_sink),
    .grant_valid          (grant_valid),
    .grant_desc           (grant_desc),
    .grant_complete       (grant_complete),
    .drop_valid           (drop_valid),
    .drop_desc            (drop_desc),
    .drop_outcome         (drop_outcome),
    .slot_idle            (slot_idle),
    .slot_free            (slot_free),
    .slot_load            (slot_load),
    .slot_job             (slot_job),
    .slot_checksum_load   (slot_checksum_load),
    .slot_checksum        (slot_checksum),
    .slot_desc            (slot_desc),
    .slot_finished        (slot_finished),
    .slot_outcome         (slot_outcome),
    .slot_status_known    (slot_status_known),
    .slot_bad_kind        (slot_bad_kind),
    .events               (events)
  );

  // offer list heads to the sinks
  ready_lists lists (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .append_valid     (append_valid),
    .append_desc      (append_desc),
    .append_sink      (append_sink),
    .append_words     (append_words),
    .append_short     (append_short),
    .known            (known),
    .bad              (bad),
    .cut              (cut),
    .status_event     (status_event),
    .status_desc      (status_desc),
    .status_bad       (status_bad),
    .receive_down     (receive_down),
    .down_settled     (down_settled),
    .slot_free        (slot_free),
    .space_pressure      (space_pressure),
    .descriptor_pressure (descriptor_pressure),
    .oldest_listed       (oldest_listed),
    .oldest_sink         (oldest_sink),
    .sink_request     (sink_request),
    .sink_words       (sink_words),
    .sink_head        (sink_head),
    .sink_offer       (sink_offer),
    .sink_offer_head  (sink_offer_head),
    .sink_offer_drop  (sink_offer_drop),
    .sink_accept      (sink_accept),
    .sink_accept_slot (sink_accept_slot),
    .grant_valid      (grant_valid),
    .grant_desc       (grant_desc),
    .grant_complete   (grant_complete),
    .drop_valid       (drop_valid),
    .drop_desc        (drop_desc),
    .drop_outcome     (drop_outcome)
  );

  // share the read port and the word bus between the slots
  logic [1:0]          op_request, op_grant;
  word_op_t [1:0]      op_kind;
  logic [1:0][9:0]     op_index, slot_address;
  logic                last_grant;
  transfer_job_t [1:0] work;
  checksum_job_t [1:0] work_checksum;
  frame_status_t [1:0] end_status;

  always_comb begin
    op_grant = op_request;
    if (op_request == 2'b11)
      op_grant = last_grant ? 2'b01 : 2'b10;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      last_grant <= 1'b0;
    else if (op_grant != '0)
      last_grant <= op_grant[1];
  end

  assign read_enable  = (op_grant[0] && op_kind[0] == OP_DATA) || (op_grant[1] && op_kind[1] == OP_DATA);
  assign read_address = op_grant[1] ? slot_address[1] : slot_address[0];

  // two transfer slots
  for (genvar s = 0; s < 2; s++) begin : slots
    transfer slot (
      .core_clk      (core_clk),
      .core_rst      (core_rst),
      .load          (slot_load[s]),
      .job           (slot_job),
      .checksum_load (slot_checksum_load[s]),
      .checksum      (slot_checksum),
      .free          (slot_idle[s]),
      .desc          (slot_desc[s]),
      .status_known  (slot_status_known[s]),
      .bad_kind      (slot_bad_kind[s]),
      .rx_down       (receive_down),
      .write_count   (write_count),
      .op_request    (op_request[s]),
      .op_kind       (op_kind[s]),
      .op_index      (op_index[s]),
      .read_address  (slot_address[s]),
      .op_grant      (op_grant[s]),
      .work          (work[s]),
      .work_checksum (work_checksum[s]),
      .end_status    (end_status[s]),
      .finished      (slot_finished[s]),
      .outcome       (slot_outcome[s])
    );
  end

  // rewrite words on their way to the fabric
  word_path #(.LANE(LANE)) words (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .op_valid      (op_grant != '0),
    .op_slot       (op_grant[1]),
    .op_kind       (op_grant[1] ? op_kind[1] : op_kind[0]),
    .op_index      (op_grant[1] ? op_index[1] : op_index[0]),
    .read_word     (read_word),
    .work          (work),
    .work_checksum (work_checksum),
    .end_status    (end_status),
    .source_valid  (source_valid),
    .source_slot   (source_slot),
    .source_word   (source_word)
  );

`ifndef SYNTHESIS
  // status order check
  logic [1:0] expected_slot [4];
  logic [1:0] header_count, status_count;

  always @(posedge core_clk) begin
    if (core_rst) begin
      header_count <= '0;
      status_count <= '0;
    end else begin
      if (parse_valid && parse_ready) begin
        expected_slot[header_count] <= parse.header_slot;
        header_count <= header_count + 2'd1;
      end
      if (status_take) begin
        if (status_slot != expected_slot[status_count])
          $error("lane %0d: status for slot %0d, expected slot %0d", LANE, status_slot,
                 expected_slot[status_count]);
        status_count <= status_count + 2'd1;
      end
      // A slot is reloaded only after the word path has taken the fields of its last data word.
      for (int s = 0; s < 2; s++)
        if (slot_load[s] && words.stage1_valid && words.stage1_slot == 1'(s) &&
            words.stage1_kind == OP_DATA)
          $error("lane %0d: slot %0d reloaded with a data word in flight", LANE, s);
    end
  end
`endif

endmodule
