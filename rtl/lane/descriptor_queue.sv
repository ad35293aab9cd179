// Frame descriptors

module descriptor_queue
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  enable,

  input  global_config_t        global_config,
  input  port_config_array_t    port_config,

  // parser
  input  logic                  parse_valid,
  input  parse_result_t         parse,
  output logic                  parse_ready,

  // lookup
  output logic                  lookup_valid,
  output logic [3:0]            lookup_desc,
  output logic [31:0]           lookup_addr,
  output logic [1:0]            lookup_index,
  output logic [15:0]           lookup_port,
  output proto_t                lookup_proto,
  input  logic                  lookup_ready,
  input  logic                  lookup_resp_valid,
  input  logic [3:0]            lookup_resp_desc,
  input  lookup_result_t        lookup_resp_result,
  input  record_t               lookup_resp_record,

  // insert
  output logic                  insert_valid,
  output logic [3:0]            insert_desc,
  output int_key_t              insert_key,
  input  logic                  insert_ready,
  input  logic                  insert_resp_valid,
  input  logic [3:0]            insert_resp_desc,
  input  insert_result_t        insert_resp_result,
  input  record_t               insert_resp_record,

  // neighbour
  output logic                  neighbour_valid,
  output logic [31:0]           neighbour_addr,
  input  logic                  neighbour_ready,
  input  logic                  neighbour_resp_valid,
  input  logic                  neighbour_resp_hit,
  input  logic [47:0]           neighbour_resp_mac,

  // frame status
  input  logic                  status_valid,
  input  frame_status_t         status,
  output logic                  status_take,
  output logic                  status_unparsed,

  // ingress progress and reclaim
  input  logic [10:0]           write_count,
  input  logic                  rx_down,
  output logic [10:0]           release_count,
  input  logic [10:0]           read_count,

  // ready lists
  output logic                  append_valid,
  output logic [3:0]            append_desc,
  output logic [3:0]            append_sink,
  output logic [8:0]            append_words,
  output logic                  append_short,
  output logic [DESCRIPTORS-1:0] known,
  output logic [DESCRIPTORS-1:0] bad,
  output logic [DESCRIPTORS-1:0] cut,
  output logic                  status_event,
  output logic [3:0]            status_desc,
  output logic                  status_bad,
  output logic                  down_settled,
  output logic                  space_pressure,
  output logic                  descriptor_pressure,
  output logic                  oldest_listed,
  output logic [3:0]            oldest_sink,
  input  logic [1:0]            grant_valid,
  input  logic [1:0][3:0]       grant_desc,
  input  logic [1:0]            grant_complete,
  input  logic                  drop_valid,
  input  logic [3:0]            drop_desc,
  input  outcome_t              drop_outcome,

  // transfer slots
  input  logic [1:0]            slot_idle,
  output logic [1:0]            slot_free,
  output logic [1:0]            slot_load,
  output transfer_job_t         slot_job,
  output logic [1:0]            slot_checksum_load,
  output checksum_job_t         slot_checksum,
  input  logic [1:0][3:0]       slot_desc,
  input  logic [1:0]            slot_finished,
  input  outcome_t [1:0]        slot_outcome,
  output logic [1:0]            slot_status_known,
  output bad_kind_t [1:0]       slot_bad_kind,

  output lane_event_t           events
);

  localparam bit SUBSCRIBER = (LANE < NUM_SUB_PORTS);
  localparam int N          = DESCRIPTORS;
  localparam int R          = RECLAIM_SLOTS;
  localparam int RW         = RECLAIM_W;

  // descriptor states, one flip-flop each, all clear when free
  logic [N-1:0] live, looking, relook, nb_pending, answer_wait, parked, follower, waiting;
  logic [N-1:0] listed, moving, done;
  logic [N-1:0][1:0] done_kind;

  localparam logic [1:0] DONE_STATUS = 2'd0;
  localparam logic [1:0] DONE_RESULT = 2'd1;
  localparam logic [1:0] DONE_HEAD   = 2'd2;
  localparam logic [1:0] DONE_SLOT   = 2'd3;

  // descriptor flags, seen for all descriptors at once
  logic [N-1:0]                  long_frame, looked_up, host_dest;
  logic [N-1:0][FLOW_HASH_W-1:0] tag;
  logic [N-1:0][N-1:0]           pred;

  // descriptor fields, one writer each
  logic [10:0]   start_mem      [N];
  logic [11:0]   length_mem     [N];   // {length rule, egress length}
  logic [37:0]   rewrite_mem    [N];   // {IP partial sum, layer 4 partial sum, kind}
  exception_t    reason_mem     [N];
  int_key_t      key_mem        [N];
  logic [RW:0]   entry_mem      [N];
  logic [49:0]   result_mem     [N];   // {egress port, new address, new port}
  logic [1:0]    sink_mem       [N];
  exception_t    late_mem       [N];
  logic [47:0]   mac_mem        [N];
  logic [11:0]   status_len_mem [N];
  logic [9:0]    words_mem      [N];   // {short, egress words} from the parse
  logic [9:0]    status_words_mem [N];   // {short, words} of the received length, for the host
  bad_kind_t     bad_kind_mem   [N];
  outcome_t      result_outcome_mem [N];
  outcome_t      head_outcome_mem   [N];
  outcome_t      slot_outcome_mem   [N];

  function automatic logic [N-1:0] lowest(input logic [N-1:0] mask);
    return mask & (~mask + 1'b1);
  endfunction

  function automatic logic [3:0] encode(input logic [N-1:0] hot);
    encode = '0;
    for (int i = 0; i < N; i++)
      if (hot[i])
        encode = encode | 4'(i);
  endfunction

  function automatic logic [4:0] count(input logic [N-1:0] mask);
    count = '0;
    for (int i = 0; i < N; i++)
      count = count + 5'(mask[i]);
  endfunction

  // start, data and end words of a frame
  function automatic logic [8:0] frame_words(input logic [11:0] length);
    return 9'((length + 12'd3) >> 2) + 9'd2;
  endfunction

  function automatic logic [N-1:0] decode(input logic valid, input logic [3:0] index);
    for (int i = 0; i < N; i++)
      decode[i] = valid && index == 4'(i);
  endfunction

  logic [N-1:0] no_pred, counted, host, late, held;

  always_comb begin
    // Parked frames hold a place in the park limit from the miss to the end of their insert,
    // host frames until they leave the host list.
    counted = parked | (SUBSCRIBER ? answer_wait : '0) | follower | relook;
    host    = host_dest & (waiting | listed);
    late    = host_dest & looked_up;
    held    = looked_up & ~host_dest & live & ~(listed | moving | done);
  end

  // count how long the receive domain has been down
  logic       receive_down;
  logic [3:0] down_cycles;

  assign receive_down = rx_down;

  always_ff @(posedge core_clk) begin
    if (!receive_down)
      down_cycles <= '0;
    else if (!down_settled)
      down_cycles <= down_cycles + 4'd1;
  end

  assign down_settled = down_cycles == 4'd15;

  // park and host limits
  // The counts are taken from the states of the previous cycle, with that cycle's admissions
  // added, so they never run low. A frame that left in the previous cycle is still counted.
  // Each count is compared with its limit less 0 to 3 when it is registered, and the
  // admissions then pick the comparison, which keeps the adders off the result path.
  logic [3:0] limit_room, host_space;
  logic [1:0] limit_added, host_added;
  logic       parse_host_ok, parse_host_in;

  always_ff @(posedge core_clk)
    for (int k = 0; k < 4; k++) begin
      limit_room[k] <= count(counted | host) < 5'(MAX_PARKED - k);
      host_space[k] <= count(host) < 5'(MAX_HOST - k);
    end

  assign parse_host_ok = host_space[host_added] && limit_room[limit_added];

  // a parsed frame's lookup while the pipeline has not taken it
  logic        lookup_held, lookup_direct;
  logic [3:0]  held_lookup_desc;
  logic [31:0] held_lookup_addr;
  logic [1:0]  held_lookup_index;
  logic [15:0] held_lookup_port;
  proto_t      held_lookup_proto;

  // accept a parse
  logic [N-1:0] alloc_hot;
  logic [3:0]   alloc_index;
  logic         accept, parse_fire, parse_desc;
  logic [RW:0]  ring_head, ring_tail, status_entry;
  logic [3:0]   fifo_head, fifo_tail;
  logic [4:0]   fifo_used;
  logic         key_valid, key_insert, relook_fire;

  assign alloc_index   = encode(alloc_hot);
  assign parse_ready   = accept;
  assign parse_fire    = parse_valid && accept;
  assign parse_desc    = parse.lookup || (parse.host && parse_host_ok);
  assign parse_host_in = parse_fire && parse.host && parse_host_ok;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      accept <= 1'b0;
    else
      accept <= enable && !parse_fire && (~live & ~(parse_fire ? alloc_hot : '0)) != '0 &&
                (ring_tail - ring_head) < (RW + 1)'(R - 1) && fifo_used < 5'(N - 1) &&
                !(lookup_held && !lookup_ready) && !relook_fire && !(key_valid && !key_insert);
  end

  // tag the frames of a flow that have not yet entered a list
  logic [N-1:0] same_flow;

  always_comb
    for (int i = 0; i < N; i++)
      same_flow[i] = parse.lookup && held[i] && tag[i] == parse.flow_hash;

  // decide cut-through a cycle after the parse, well before any lookup result
  logic        long_pending;
  logic [3:0]  long_desc;
  logic [9:0]  long_written, long_words;

  logic [9:0]  long_start;

  always_ff @(posedge core_clk) begin
    long_pending <= parse_fire && parse.lookup;
    long_desc    <= alloc_index;
    long_start   <= parse.start;
    long_written <= write_count[9:0] - parse.start;
    long_words   <= 10'((parse.length + 11'd3) >> 2);
    if (long_pending)
      long_frame[long_desc] <= !long_written[9] && long_words > long_written + 10'(CUT_MIN_WORDS);
  end

  // Follow the gate of the newest frame only. Any earlier frame has ended once a later header is
  // parsed, so its status is close and it waits for it. Every parse drops the tracker, because
  // the tracked descriptor can be freed and taken again only at a parse.
  logic         gate_valid, gate_armed, gate_passes;
  logic [3:0]   gate_desc;
  logic [9:0]   gate_start, gate_offset, gate_written;
  logic [N-1:0] gate_open;

  assign gate_passes = gate_valid && gate_armed && !parse_fire && !gate_written[9] &&
                       gate_written >= gate_offset;

  always_ff @(posedge core_clk) begin
    if (core_rst || parse_fire) begin
      gate_valid <= 1'b0;
    end else if (long_pending) begin
      gate_valid <= 1'b1;
    end else if (gate_passes) begin
      gate_valid <= 1'b0;
    end
    gate_armed   <= gate_valid && !parse_fire && !long_pending;
    gate_written <= write_count[9:0] - gate_start;
    if (long_pending) begin
      gate_desc   <= long_desc;
      gate_start  <= long_start;
      gate_offset <= 10'(CUT_GATE_WORDS) - long_words;
    end
  end

  // take statuses in frame order
  logic [3:0]  fifo_desc [N];
  logic [11:0] fifo_rule [N];
  logic        status_gap, status_fresh;
  logic [3:0]  status_head_desc;
  logic [11:0] status_rule;
  bad_kind_t   status_kind;

  assign status_take = enable && status_valid && fifo_used != '0 && !status_gap && !status_fresh;

  // A status with every parsed frame's status taken belongs to the frame being parsed.
  assign status_unparsed = status_valid && fifo_used == '0 && !status_gap;

  always_comb begin
    if (!status.good && status.fcs_error)
      status_kind = BAD_FCS;
    else if (!status.good && status.aborted)
      status_kind = BAD_ABORTED;
    else if (!status.good && status.overflow)
      status_kind = BAD_OVERFLOW;
    else if (!status.good)
      status_kind = BAD_LENGTH;
    else if (status_rule[11] && {1'b0, status_rule[10:0]} > status.length)
      status_kind = BAD_MALFORMED;
    else
      status_kind = BAD_NONE;
  end

  // apply a status to its descriptor, unless the descriptor has since been reused
  logic         applied_valid, applied_owned;
  logic [3:0]   applied_desc;
  bad_kind_t    applied_kind;
  logic [N-1:0] applied_hot;

  assign applied_valid = status_take;
  assign applied_desc  = status_head_desc;
  assign applied_kind  = status_kind;
  assign applied_owned = applied_valid && live[applied_desc] &&
                         entry_mem[applied_desc] == status_entry;

  assign applied_hot = decode(applied_owned, applied_desc);

  assign status_event = applied_owned;
  assign status_desc  = applied_desc;
  assign status_bad   = applied_kind != BAD_NONE;

  always_ff @(posedge core_clk) begin
    if (applied_owned) begin
      status_len_mem[applied_desc]   <= status.length;
      status_words_mem[applied_desc] <= {status.length <= 12'(SHORT_BYTES), frame_words(status.length)};
      bad_kind_mem[applied_desc]   <= applied_kind;
    end
  end

  // one result per cycle: a lookup result, else an insert or neighbour answer
  logic           held_valid, held_neighbour, held_hit;
  logic [3:0]     held_desc;
  insert_result_t held_result;
  record_t        held_record;
  logic [47:0]    held_mac;
  logic           incoming_valid;
  logic           answer_valid, answer_neighbour, answer_hit;
  logic [3:0]     answer_desc;
  insert_result_t answer_result;
  record_t        answer_record;
  logic [47:0]    answer_mac;
  logic           answer_apply;
  logic [N-1:0]   result_hot;
  logic           lookup_hit;
  logic           neighbour_busy, neighbour_direct, neighbour_load, neighbour_fire;
  logic [3:0]     neighbour_desc, neighbour_pick_desc;

  assign incoming_valid = SUBSCRIBER ? insert_resp_valid : neighbour_resp_valid;

  always_comb begin
    answer_valid     = held_valid || incoming_valid;
    answer_neighbour = !SUBSCRIBER;
    answer_desc      = SUBSCRIBER ? insert_resp_desc : neighbour_desc;
    answer_result    = insert_resp_result;
    answer_record    = insert_resp_record;
    answer_hit       = neighbour_resp_hit;
    answer_mac       = neighbour_resp_mac;
    if (held_valid) begin
      answer_neighbour = held_neighbour;
      answer_desc      = held_desc;
      answer_result    = held_result;
      answer_record    = held_record;
      answer_hit       = held_hit;
      answer_mac       = held_mac;
    end
  end

  assign answer_apply = answer_valid && !lookup_resp_valid;
  assign lookup_hit   = lookup_resp_valid && lookup_resp_result == RESULT_HIT;

  assign result_hot = decode(lookup_resp_valid || answer_apply,
                             lookup_resp_valid ? lookup_resp_desc : answer_desc);

  // Hold an answer that meets a lookup result, or one behind a held answer.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held_valid <= 1'b0;
    end else if (incoming_valid && (held_valid || lookup_resp_valid)) begin
      held_valid     <= 1'b1;
      held_neighbour <= !SUBSCRIBER;
      held_desc      <= SUBSCRIBER ? insert_resp_desc : neighbour_desc;
      held_result    <= insert_resp_result;
      held_record    <= insert_resp_record;
      held_hit       <= neighbour_resp_hit;
      held_mac       <= neighbour_resp_mac;
    end else if (answer_apply) begin
      held_valid <= 1'b0;
    end
  end

  // map a record to the egress port and new values
  logic [NUM_EXT_ADDR-1:0][31:0] ext_addr;
  logic [NUM_EXT_ADDR-1:0][2:0]  addr_owner;

  assign ext_addr   = global_config.ext_addr;
  assign addr_owner = global_config.addr_owner;

  function automatic logic [49:0] translate(input record_t record);
    logic [1:0] index;
    logic [2:0] owner;
    index = record.ext_index;
    owner = addr_owner[index];
    if (SUBSCRIBER)
      return {owner[1:0], ext_addr[index], record.ext_port};
    else
      return {record.sub_port, record.int_addr, record.int_port};
  endfunction

  // admit a frame to the park or the host list
  logic [3:0]  result_desc;
  logic        result_binding, result_late, late_host_ok, park_ok, host_room, result_bad;
  exception_t  result_reason;
  record_t     result_record;

  assign result_desc   = lookup_resp_valid ? lookup_resp_desc : answer_desc;
  assign result_record = lookup_resp_valid ? lookup_resp_record : answer_record;
  assign result_bad    = known[result_desc] && bad[result_desc];

  // A hit whose status is already bad retires at once, so it must not name the neighbour read.
  assign neighbour_direct = !SUBSCRIBER && lookup_hit && !result_bad && !neighbour_busy && !neighbour_load;

  assign host_room     = host_space[host_added + 2'(parse_host_in)];
  assign park_ok       = limit_room[limit_added + 2'(parse_host_in)];
  assign late_host_ok  = host_room &&
                         (counted[result_desc] || park_ok);

  // count this cycle's admissions for the next
  logic result_miss, result_host, park_in, host_in;

  assign result_miss = SUBSCRIBER && lookup_resp_valid && !result_bad &&
                       lookup_resp_result != RESULT_HIT && lookup_resp_result != RESULT_UNCORRECTABLE;
  assign result_host = !result_bad && ((SUBSCRIBER && lookup_resp_valid &&
                                        lookup_resp_result == RESULT_UNCORRECTABLE) ||
                                       (answer_apply && result_late));
  assign park_in     = result_miss && !relook[result_desc] && park_ok;
  assign host_in     = result_host && late_host_ok;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      limit_added <= '0;
      host_added  <= '0;
    end else begin
      limit_added <= 2'(parse_host_in) + 2'(park_in || (host_in && !counted[result_desc]));
      host_added  <= 2'(parse_host_in) + 2'(host_in);
    end
  end

  always_comb begin
    result_binding = lookup_hit ||
                     (SUBSCRIBER && answer_apply && answer_result != INSERT_FAILED);
    result_late    = 1'b0;
    result_reason  = EXC_INSERT_FAIL;
    if (lookup_resp_valid) begin
      result_late   = SUBSCRIBER && lookup_resp_result == RESULT_UNCORRECTABLE;
      result_reason = EXC_UNCORRECTABLE;
    end else if (answer_apply && answer_neighbour) begin
      result_late   = !answer_hit;
      result_reason = EXC_NO_NEIGHBOUR;
    end else if (answer_apply) begin
      result_late   = answer_result == INSERT_FAILED;
    end
  end

  logic [49:0] result_translated;

  assign result_translated = translate(result_record);

  always_ff @(posedge core_clk) begin
    if (result_binding) begin
      result_mem[result_desc] <= result_translated;
      sink_mem[result_desc]   <= result_translated[49:48];
    end
    if (result_late)
      late_mem[result_desc] <= result_reason;
    if (answer_apply && answer_neighbour)
      mac_mem[answer_desc] <= answer_mac;
  end

  // send inserts and second lookups through one key read
  logic [N-1:0] insert_ready_set, relook_ready_set, key_pick;
  logic         insert_fire;
  logic [3:0]   key_desc;

  assign insert_ready_set = SUBSCRIBER ? parked & known & ~bad : '0;
  assign relook_ready_set = SUBSCRIBER ? follower & no_pred & ~(known & bad) : '0;
  assign insert_fire      = insert_ready_set != '0 && !key_valid && !insert_valid;
  assign relook_fire      = !insert_fire && relook_ready_set != '0 && !key_valid &&
                            !lookup_held && !parse_fire;
  assign key_pick         = insert_fire || relook_fire ?
                            lowest(insert_fire ? insert_ready_set : relook_ready_set) : '0;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      key_valid <= 1'b0;
    else
      key_valid <= insert_fire || relook_fire;
    key_insert <= insert_fire;
    key_desc   <= encode(key_pick);
  end

  // read a waiting provider frame's neighbour address on the fetch port when it is free
  logic [N-1:0] neighbour_pick;
  logic         fetch_valid;
  logic [3:0]   fetch_desc;
  logic [3:0]   read_desc;

  assign neighbour_fire = !SUBSCRIBER && nb_pending != '0 && !neighbour_busy && !neighbour_load &&
                          !neighbour_direct;
  assign neighbour_pick = neighbour_fire ? lowest(nb_pending) : '0;
  assign read_desc      = fetch_valid ? fetch_desc : neighbour_pick_desc;

  // Offer a parsed frame's lookup in the cycle of the parse, and hold it only when the pipeline
  // does not take it at once or an earlier lookup is still offered.
  assign lookup_direct = parse_fire && parse.lookup && !lookup_held;
  assign lookup_valid  = lookup_held || lookup_direct;
  assign lookup_desc   = lookup_held ? held_lookup_desc : alloc_index;
  assign lookup_addr   = lookup_held ? held_lookup_addr : parse.key_addr;
  assign lookup_index  = lookup_held ? held_lookup_index : parse.key_index;
  assign lookup_port   = lookup_held ? held_lookup_port : parse.key_port;

  always_comb
    if (lookup_held)
      lookup_proto = held_lookup_proto;
    else
      lookup_proto = parse.key_proto;

  // lookup, insert and neighbour requests
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lookup_held     <= 1'b0;
      insert_valid    <= 1'b0;
      neighbour_valid <= 1'b0;
      neighbour_load  <= 1'b0;
      neighbour_busy  <= 1'b0;
    end else begin
      if (parse_fire && parse.lookup) begin
        lookup_held       <= lookup_held || !lookup_ready;
        held_lookup_desc  <= alloc_index;
        held_lookup_addr  <= parse.key_addr;
        held_lookup_index <= parse.key_index;
        held_lookup_port  <= parse.key_port;
        held_lookup_proto <= parse.key_proto;
      end else if (key_valid && !key_insert) begin
        lookup_held      <= 1'b1;
        held_lookup_desc <= key_desc;
        {held_lookup_addr, held_lookup_port, held_lookup_proto} <= key_mem[key_desc];
      end else if (lookup_ready) begin
        lookup_held <= 1'b0;
      end

      if (key_valid && key_insert) begin
        insert_valid <= 1'b1;
        insert_desc  <= key_desc;
        insert_key   <= key_mem[key_desc];
      end else if (insert_ready) begin
        insert_valid <= 1'b0;
      end

      if (neighbour_fire) begin
        neighbour_load      <= 1'b1;
        neighbour_pick_desc <= encode(neighbour_pick);
      end else if (neighbour_load && !fetch_valid) begin
        neighbour_load <= 1'b0;
      end
      if (neighbour_direct) begin
        neighbour_busy  <= 1'b1;
        neighbour_valid <= 1'b1;
        neighbour_desc  <= lookup_resp_desc;
        neighbour_addr  <= lookup_resp_record.int_addr;
      end else if (neighbour_load && !fetch_valid) begin
        neighbour_busy  <= 1'b1;
        neighbour_valid <= 1'b1;
        neighbour_desc  <= neighbour_pick_desc;
        neighbour_addr  <= result_mem[read_desc][47:16];
      end else if (neighbour_ready) begin
        neighbour_valid <= 1'b0;
      end
      if (answer_apply && answer_neighbour)
        neighbour_busy <= 1'b0;
    end
  end

  // append one frame per cycle to its ready list
  logic [N-1:0] append_ready_set, append_pick;
  logic [9:0]   append_fields;

  assign append_ready_set = waiting & no_pred &
                            ((known & ~bad) | (cut & gate_open & ~known & {N{!receive_down}}));
  assign append_pick      = lowest(append_ready_set);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      append_valid <= 1'b0;
    else
      append_valid <= append_pick != '0;
    append_desc <= encode(append_pick);
  end

  always_comb begin
    append_fields = host_dest[append_desc] ? status_words_mem[append_desc] : words_mem[append_desc];
    append_words  = append_fields[8:0];
    append_short  = append_fields[9];
    if (host_dest[append_desc])
      append_sink = 4'(HOST_SINK);
    else
      append_sink = SUBSCRIBER ? {2'b01, sink_mem[append_desc]} : {2'b00, sink_mem[append_desc]};
  end

  // reserve a slot at its grant and load it from the fetch port
  logic [1:0]      pending, pending_complete;
  logic [1:0][3:0] pending_desc;
  logic            fetch_slot, fetch_complete;
  logic [N-1:0]    grant_hot, drop_hot, finish_hot;

  assign slot_free = slot_idle & ~pending & ~slot_load;

  // Load a waiting grant first, else a new one, and keep any other new grant waiting.
  // Fetches are kept at least two cycles apart, because the shared checksum adder takes two
  // cycles per job and a fetch in the next cycle would overwrite the job it is working on.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending     <= '0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= !fetch_valid && (pending != '0 || grant_valid != '0);
      for (int s = 0; s < 2; s++)
        if (grant_valid[s]) begin
          pending[s]          <= 1'b1;
          pending_desc[s]     <= grant_desc[s];
          pending_complete[s] <= grant_complete[s];
        end

      if (!fetch_valid && pending[0]) begin
        fetch_slot     <= 1'b0;
        fetch_desc     <= pending_desc[0];
        fetch_complete <= pending_complete[0];
        pending[0]     <= 1'b0;
      end else if (!fetch_valid && pending[1]) begin
        fetch_slot     <= 1'b1;
        fetch_desc     <= pending_desc[1];
        fetch_complete <= pending_complete[1];
        pending[1]     <= 1'b0;
      end else if (!fetch_valid && grant_valid[0]) begin
        fetch_slot     <= 1'b0;
        fetch_desc     <= grant_desc[0];
        fetch_complete <= grant_complete[0];
        pending[0]     <= 1'b0;
      end else if (!fetch_valid && grant_valid[1]) begin
        fetch_slot     <= 1'b1;
        fetch_desc     <= grant_desc[1];
        fetch_complete <= grant_complete[1];
        pending[1]     <= 1'b0;
      end
    end
  end

  assign grant_hot  = decode(grant_valid[0], grant_desc[0]) | decode(grant_valid[1], grant_desc[1]);
  assign drop_hot   = decode(drop_valid, drop_desc);
  assign finish_hot = decode(slot_finished[0], slot_desc[0]) | decode(slot_finished[1], slot_desc[1]);

  // free one finished descriptor per cycle
  logic [N-1:0] retire_hot;
  logic [3:0]   retire_desc;
  outcome_t     retire_outcome;

  always_comb
    case (done_kind[retire_desc])
      DONE_RESULT: retire_outcome = result_outcome_mem[retire_desc];
      DONE_HEAD:   retire_outcome = head_outcome_mem[retire_desc];
      DONE_SLOT:   retire_outcome = slot_outcome_mem[retire_desc];
      DONE_STATUS: retire_outcome = OUT_STATUS;
      default:     retire_outcome = OUT_STATUS;
    endcase

  always_ff @(posedge core_clk) begin
    if (core_rst)
      retire_hot <= '0;
    else
      retire_hot <= lowest(done & ~retire_hot);
    retire_desc <= encode(lowest(done & ~retire_hot));
  end

  // Each way to drop or finish a frame keeps its outcome in its own LUT RAM, and the done
  // kind names the RAM.
  outcome_t   result_outcome;

  always_comb begin
    result_outcome = OUT_PARK_FULL;
    if (result_bad)
      result_outcome = OUT_STATUS;
    else if (!SUBSCRIBER && lookup_resp_valid)
      result_outcome = OUT_INBOUND_MISS;
  end

  always_ff @(posedge core_clk) begin
    if (lookup_resp_valid || answer_apply)
      result_outcome_mem[result_desc] <= result_outcome;
    if (drop_valid)
      head_outcome_mem[drop_desc] <= drop_outcome;
    if (slot_finished[0])
      slot_outcome_mem[slot_desc[0]] <= outcome_t'(slot_outcome[0]);
    else if (slot_finished[1])
      slot_outcome_mem[slot_desc[1]] <= outcome_t'(slot_outcome[1]);
  end

  // Forget predecessors that have entered their list or left. The clear maps onto the
  // flip-flop reset and the load onto its enable, so the masks take no LUTs.
  logic [N-1:0] alloc_fire;

  assign alloc_fire = alloc_hot & ~live & {N{parse_fire && parse_desc}};

  // open the gate of the tracked frame
  always_ff @(posedge core_clk)
    for (int i = 0; i < N; i++)
      if (alloc_fire[i])
        gate_open[i] <= 1'b0;
      else if (gate_passes && gate_desc == 4'(i))
        gate_open[i] <= 1'b1;

  // Register the empty mask with it, because the appends and second lookups are picked from it.
  always_ff @(posedge core_clk)
    for (int i = 0; i < N; i++)
      no_pred[i] <= alloc_fire[i] ? same_flow == '0 : (pred[i] & held) == '0;

  for (genvar i = 0; i < N; i++) begin : masks
    for (genvar j = 0; j < N; j++) begin : bits
      always_ff @(posedge core_clk)
        if (!held[j])
          pred[i][j] <= 1'b0;
        else if (alloc_fire[i])
          pred[i][j] <= same_flow[j];
    end
  end

  // Decide the next state of the descriptor named by a lookup result or an answer. The kind of
  // result is decoded once, and each descriptor adds only its own flags, which keeps the
  // selection of the named descriptor's flags off this path.
  logic         result_hit, result_unreadable, result_missed, result_answered;
  logic [N-1:0] bad_known, late_ok, miss_ok;
  logic [N-1:0] result_done, result_waiting, result_parked, result_follower, result_host_dest;
  logic [N-1:0] result_cut_long, result_cut_clear;

  assign result_hit        = lookup_resp_valid && lookup_resp_result == RESULT_HIT;
  assign result_unreadable = SUBSCRIBER && lookup_resp_valid && lookup_resp_result == RESULT_UNCORRECTABLE;
  assign result_missed     = lookup_resp_valid && !result_hit && !result_unreadable;
  assign result_answered   = !lookup_resp_valid;
  assign bad_known         = known & bad;
  assign late_ok           = {N{host_room}} & (counted | {N{park_ok}});
  assign miss_ok           = SUBSCRIBER ? relook | {N{park_ok}} : '0;

  always_comb begin
    result_done      = bad_known |
                       ({N{result_unreadable}} & ~late_ok) |
                       ({N{result_missed}} & ~miss_ok) |
                       ({N{result_answered && result_late}} & ~late_ok);
    result_waiting   = ~bad_known & (({N{result_hit && SUBSCRIBER}}) |
                                     ({N{result_unreadable}} & late_ok) |
                                     ({N{result_answered && !result_late}}) |
                                     ({N{result_answered && result_late}} & late_ok));
    result_parked    = ~bad_known & {N{result_missed}} & miss_ok & no_pred;
    result_follower  = ~bad_known & {N{result_missed}} & miss_ok & ~no_pred;
    result_host_dest = ~bad_known & ({N{result_unreadable}} | {N{result_answered && result_late}}) & late_ok;
    result_cut_long  = ~bad_known & {N{result_hit}};
    result_cut_clear = ~bad_known & {N{result_answered && result_late}} & late_ok;
  end

  // drop a parked or waiting frame once its status is bad
  logic [N-1:0] status_drop, enter_done;

  assign status_drop = (parked | follower | waiting) & known & bad;
  assign enter_done  = (result_hot & result_done) | status_drop | drop_hot | finish_hot;

  // advance descriptor states
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      live        <= '0;
      looking     <= '0;
      relook      <= '0;
      nb_pending  <= '0;
      answer_wait <= '0;
      parked      <= '0;
      follower    <= '0;
      waiting     <= '0;
      listed      <= '0;
      moving      <= '0;
      done        <= '0;
      known       <= '0;
    end else begin
      live        <= (live & ~retire_hot) | alloc_fire;
      looking     <= (looking & ~result_hot) | (alloc_fire & {N{parse.lookup}}) | (key_pick & follower);
      relook      <= (relook & ~result_hot) | (key_pick & follower);
      nb_pending  <= (nb_pending & ~neighbour_pick) |
                     (result_hot & ~bad_known & {N{!SUBSCRIBER && result_hit && !neighbour_direct}});
      answer_wait <= (answer_wait & ~result_hot) | neighbour_pick |
                     (result_hot & ~bad_known & {N{!SUBSCRIBER && result_hit && neighbour_direct}}) |
                     (key_pick & parked);
      parked      <= (parked & ~status_drop & ~key_pick) | (result_hot & result_parked);
      follower    <= (follower & ~status_drop & ~key_pick) | (result_hot & result_follower);
      waiting     <= (waiting & ~status_drop & ~append_pick) | (alloc_fire & {N{!parse.lookup}}) |
                     (result_hot & result_waiting);
      listed      <= (listed & ~grant_hot & ~drop_hot) | append_pick;
      moving      <= (moving & ~finish_hot) | grant_hot;
      done        <= (done & ~retire_hot) | enter_done;
      known       <= (known | applied_hot) & ~alloc_fire;
    end
  end

  // flags and the kind of a finished frame
  always_ff @(posedge core_clk)
    for (int i = 0; i < N; i++) begin
      // A stale bad flag of a free descriptor is harmless, because every reader also asks
      // for its status to be known.
      if (applied_hot[i])
        bad[i] <= applied_kind != BAD_NONE;

      if (alloc_fire[i]) begin
        looked_up[i] <= parse.lookup;
        host_dest[i] <= !parse.lookup;
        tag[i]       <= parse.flow_hash;
      end else if (result_hot[i] && result_host_dest[i]) begin
        host_dest[i] <= 1'b1;
      end

      // keep a frame of a port that went down out of cut-through
      if (alloc_fire[i] || (result_hot[i] && result_cut_clear[i]))
        cut[i] <= 1'b0;
      else if (result_hot[i] && result_cut_long[i])
        cut[i] <= long_frame[i] && !receive_down;
      else if (receive_down && !known[i])
        cut[i] <= 1'b0;

      if (enter_done[i])
        done_kind[i] <= {drop_hot[i] || finish_hot[i], (result_hot[i] && result_done[i]) || finish_hot[i]};
    end

  // write descriptor fields at the parse
  logic [10:0] parse_start;

  assign parse_start = release_count + 11'(10'(parse.start - release_count[9:0]));

  always_ff @(posedge core_clk) begin
    if (parse_fire && parse_desc) begin
      start_mem[alloc_index]   <= parse_start;
      length_mem[alloc_index]  <= {parse.length_rule, parse.length};
      words_mem[alloc_index]   <= {parse.length <= 11'(SHORT_BYTES), frame_words({1'b0, parse.length})};
      rewrite_mem[alloc_index] <= {parse.ip_partial, parse.l4_partial, parse.l4_kind};
      reason_mem[alloc_index]  <= parse.reason;
      entry_mem[alloc_index]   <= ring_tail;
    end
    if (SUBSCRIBER && parse_fire && parse.lookup)
      key_mem[alloc_index] <= {parse.key_addr, parse.key_port, parse.key_proto};
    if (parse_fire) begin
      fifo_desc[fifo_tail] <= alloc_index;
      fifo_rule[fifo_tail] <= {parse.length_rule, parse.length};
    end
  end

  // reclaim ring
  logic [11:0]   ring_start   [R];   // {dropped at the parse, start}
  logic [3:0]    ring_desc    [R];   // descriptor, or the outcome of a frame dropped at the parse
  outcome_t      ring_retired [R];
  bad_kind_t     ring_bad     [R];
  logic [RW-1:0] head_index;
  logic [3:0]    head_desc;
  outcome_t      head_retired;
  logic          head_direct, head_done, head_known, head_pass;
  outcome_t      head_outcome;
  bad_kind_t     head_bad;
  logic          ring_empty;

  assign head_index   = ring_head[RW-1:0];
  assign head_desc    = ring_desc[head_index];
  assign head_direct  = ring_start[head_index][11];
  assign head_retired = ring_retired[head_index];
  assign head_bad     = ring_bad[head_index];
  assign ring_empty   = ring_head == ring_tail;
  assign head_done    = head_direct || !live[head_desc] || entry_mem[head_desc] != ring_head;
  assign head_known   = status_entry != ring_head;
  assign head_pass    = !ring_empty && head_done && head_known;
  always_comb begin
    head_outcome = head_retired;
    if (head_direct)
      head_outcome = outcome_t'(head_desc);
  end

  always_ff @(posedge core_clk) begin
    if (parse_fire) begin
      ring_start[ring_tail[RW-1:0]]  <= {!parse_desc, parse_start};
      ring_desc[ring_tail[RW-1:0]]   <= parse_desc ? alloc_index
                                                   : (parse.host ? 4'(OUT_PARK_FULL) : 4'(parse.drop));
    end
    if (retire_hot != '0)
      ring_retired[entry_mem[retire_desc][RW-1:0]] <= retire_outcome;
    if (applied_valid)
      ring_bad[status_entry[RW-1:0]] <= applied_kind;
  end

  // The release point is the start of the oldest frame not yet passed. With every frame passed
  // it stays at the start of the newest one until the next frame is parsed.
  logic [10:0] release_point;

  always_ff @(posedge core_clk) begin
    if (!enable)
      release_point <= read_count;
    else if (!ring_empty)
      release_point <= ring_start[head_index][10:0];
  end

  assign release_count = release_point;

  // pointers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      alloc_hot    <= N'(1);
      ring_head    <= '0;
      ring_tail    <= '0;
      status_entry <= '0;
      fifo_head    <= '0;
      fifo_tail    <= '0;
      fifo_used    <= '0;
      status_gap   <= 1'b0;
      status_fresh <= 1'b0;
    end else begin
      // keep the lowest free descriptor ready for the next parse
      alloc_hot <= lowest(~live & ~(parse_fire && parse_desc ? alloc_hot : '0));

      if (parse_fire) begin
        ring_tail <= ring_tail + 1'b1;
        fifo_tail <= fifo_tail + 4'd1;
      end
      if (head_pass)
        ring_head <= ring_head + 1'b1;

      // Leave a cycle after each take so that status_valid reflects it.
      status_gap <= status_take;

      // Read the FIFO head a cycle ahead, so that the owner check reads only one LUT RAM and the
      // length rule none. A status is not taken in the cycle after its entry was written into an
      // empty FIFO, nor in the cycle after a take, because the registers hold the old head then.
      status_fresh     <= parse_fire && fifo_used == '0;
      status_head_desc <= fifo_desc[fifo_head];
      status_rule      <= fifo_rule[fifo_head];
      fifo_used  <= fifo_used + 5'(parse_fire) - 5'(status_take);
      if (status_take)
        fifo_head <= fifo_head + 4'd1;
      if (applied_valid)
        status_entry <= status_entry + 1'b1;
    end
  end

  // Count the live descriptors. A descriptor is taken and another retired at most once a cycle.
  logic [4:0]   live_count;

  always_ff @(posedge core_clk)
    if (core_rst)
      live_count <= '0;
    else
      live_count <= live_count + 5'(alloc_fire != '0) - 5'(retire_hot != '0);

  // Flag space pressure while the free ingress space is below one full-size frame, with the
  // list of the reclaim-head frame. Flag descriptor pressure while fewer than three descriptors
  // are free, so that a drop frees one before a parse has to wait.
  logic [10:0]  used_words;

  assign used_words = write_count - release_count;

  always_ff @(posedge core_clk) begin
    space_pressure      <= enable && used_words > 11'(INGRESS_WORDS - PRESSURE_WORDS);
    descriptor_pressure <= enable && live_count > 5'(N - RESERVE_DESCRIPTORS);
    oldest_listed       <= !ring_empty && !head_done && listed[head_desc];
    if (host_dest[head_desc])
      oldest_sink <= 4'(HOST_SINK);
    else
      oldest_sink <= SUBSCRIBER ? {2'b01, sink_mem[head_desc]} : {2'b00, sink_mem[head_desc]};
  end

  logic       host_of_fetch;

  assign host_of_fetch = host_dest[fetch_desc];

  // fetch the granted descriptor into its slot
  logic [49:0] result_word;
  logic [2:0]  mac_port;
  logic        fetch_host;
  exception_t  fetch_reason;
  logic [37:0] fetch_rewrite;

  always_comb begin
    result_word   = result_mem[read_desc];
    mac_port      = SUBSCRIBER ? {1'b1, result_word[49:48]} : {1'b0, result_word[49:48]};
    fetch_host    = host_of_fetch;
    fetch_reason  = reason_mem[fetch_desc];
    if (late[fetch_desc])
      fetch_reason = late_mem[fetch_desc];
    fetch_rewrite = rewrite_mem[fetch_desc];
  end

  always_comb begin
    slot_job.desc       = fetch_desc;
    slot_job.start      = start_mem[fetch_desc];
    slot_job.host       = fetch_host;
    slot_job.complete   = fetch_complete;
    slot_job.reason     = fetch_reason;
    slot_job.length     = fetch_host ? status_len_mem[fetch_desc]
                                     : {1'b0, length_mem[fetch_desc][10:0]};
    slot_job.new_addr   = result_word[47:16];
    slot_job.new_port   = result_word[15:0];
    slot_job.source_mac = port_config[mac_port].port_mac;
    slot_job.dest_mac   = SUBSCRIBER ? port_config[mac_port].next_hop_mac : mac_mem[fetch_desc];
    slot_job.l4_kind    = l4_kind_t'(fetch_rewrite[1:0]);
  end

  assign slot_load = fetch_valid ? (fetch_slot ? 2'b10 : 2'b01) : 2'b00;

  // Finish the checksums on one shared adder after the load: the IPv4 term in the first
  // cycle, the layer 4 term in the second. Data words from word 5 on wait for them.
  logic        delta_first, delta_second, delta_third;
  logic        delta_slot, delta_icmp, result_slot, result_icmp;
  logic [17:0] delta_ip_partial, delta_l4_partial;
  logic [31:0] delta_addr;
  logic [15:0] delta_port;
  logic [19:0] delta_sum;
  logic [17:0] adder_a;
  logic [15:0] adder_b, adder_c, adder_d;
  logic [15:0] delta_folded, delta_ip_checksum;

  always_comb begin
    if (delta_first) begin
      adder_a = delta_ip_partial;
      adder_b = delta_addr[31:16];
      adder_c = delta_addr[15:0];
      adder_d = '0;
    end else begin
      adder_a = delta_l4_partial;
      adder_b = delta_icmp ? 16'd0 : delta_addr[31:16];
      adder_c = delta_icmp ? 16'd0 : delta_addr[15:0];
      adder_d = delta_port;
    end
  end

  assign delta_folded = fold16(delta_sum);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      delta_first  <= 1'b0;
      delta_second <= 1'b0;
      delta_third  <= 1'b0;
    end else begin
      delta_first  <= fetch_valid;
      delta_second <= delta_first;
      delta_third  <= delta_second;
    end
    if (fetch_valid) begin
      delta_slot       <= fetch_slot;
      delta_icmp       <= slot_job.l4_kind == L4_ICMP;
      delta_ip_partial <= fetch_rewrite[37:20];
      delta_l4_partial <= fetch_rewrite[19:2];
      delta_addr       <= slot_job.new_addr;
      delta_port       <= slot_job.new_port;
    end
    delta_sum <= 20'(adder_a) + 20'(adder_b) + 20'(adder_c) + 20'(adder_d);

    // Carry the slot and the ICMP flag into the result stage, because the next fetch can
    // rewrite the job fields before this result is loaded.
    if (delta_second) begin
      delta_ip_checksum <= ~delta_folded;
      result_slot       <= delta_slot;
      result_icmp       <= delta_icmp;
    end
  end

  assign slot_checksum.ip_checksum = delta_ip_checksum;
  assign slot_checksum.l4_value    = result_icmp ? ~delta_folded : delta_folded;

  assign slot_checksum_load = delta_third ? (result_slot ? 2'b10 : 2'b01) : 2'b00;

  // status seen by each slot
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (core_rst) begin
        slot_status_known[s] <= 1'b0;
        slot_bad_kind[s]     <= BAD_NONE;
      end else begin
        slot_status_known[s] <= known[slot_desc[s]];
        slot_bad_kind[s]     <= known[slot_desc[s]] ? bad_kind_mem[slot_desc[s]] : BAD_NONE;
      end
    end
  end

  // count each frame's outcome as the ring head passes it, a cycle later
  logic      passed;
  outcome_t  passed_outcome;
  bad_kind_t passed_bad;

  always_ff @(posedge core_clk) begin
    passed         <= !core_rst && head_pass;
    passed_outcome <= head_outcome;
    passed_bad     <= head_bad;
  end

  always_ff @(posedge core_clk) begin
    events <= '0;
    if (!core_rst) begin
      if (passed) begin
        events.frame           <= 1'b1;
        events.cut_through_bad <= passed_outcome == OUT_CUT_BAD;
        case (passed_bad)
          BAD_FCS:       events.drop_fcs       <= 1'b1;
          BAD_LENGTH:    events.drop_length    <= 1'b1;
          BAD_ABORTED:   events.drop_aborted   <= 1'b1;
          BAD_OVERFLOW:  events.drop_overflow  <= 1'b1;
          BAD_MALFORMED: events.drop_malformed <= 1'b1;
          default: begin
            events.forwarded         <= passed_outcome == OUT_FORWARD;
            events.to_host           <= passed_outcome == OUT_HOST;
            events.drop_not_for_box  <= passed_outcome == OUT_NOT_FOR_BOX;
            events.drop_ip_not_ours  <= passed_outcome == OUT_IP_NOT_OURS;
            events.drop_malformed    <= passed_outcome == OUT_MALFORMED;
            events.drop_policy       <= passed_outcome == OUT_POLICY;
            events.drop_inbound_miss <= passed_outcome == OUT_INBOUND_MISS;
            events.drop_park_full    <= passed_outcome == OUT_PARK_FULL;
            events.drop_no_room      <= passed_outcome == OUT_NO_ROOM || passed_outcome == OUT_PRESSURE;
            events.drop_pressure     <= passed_outcome == OUT_PRESSURE;
          end
        endcase
      end
      events.lookup_hit     <= lookup_hit;
      events.lookup_miss    <= lookup_resp_valid && lookup_resp_result != RESULT_HIT;
      events.insert_sent    <= insert_valid && insert_ready;
      events.insert_failed  <= SUBSCRIBER && answer_apply && !answer_neighbour &&
                               answer_result == INSERT_FAILED;
      events.neighbour_miss <= answer_apply && answer_neighbour && !answer_hit;
    end
  end

`ifndef SYNTHESIS
  // protocol checks
  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (lookup_resp_valid && !looking[lookup_resp_desc])
        $error("lane %0d: lookup result for descriptor %0d not looking up", LANE, lookup_resp_desc);
      if (lookup_resp_valid && long_pending && long_desc == lookup_resp_desc)
        $error("lane %0d: lookup result before the cut-through decision", LANE);
      if (answer_apply && !answer_wait[answer_desc])
        $error("lane %0d: answer for descriptor %0d not waiting", LANE, answer_desc);
      if (incoming_valid && held_valid && !answer_apply)
        $error("lane %0d: insert or neighbour answer lost", LANE);
      if (count(counted | host) > 5'(MAX_PARKED) || count(host) > 5'(MAX_HOST))
        $error("lane %0d: %0d parked and host frames, %0d host", LANE, count(counted | host),
               count(host));
      for (int s = 0; s < 2; s++)
        if (grant_valid[s] && !listed[grant_desc[s]])
          $error("lane %0d: grant for descriptor %0d not listed", LANE, grant_desc[s]);
      if (drop_valid && !listed[drop_desc])
        $error("lane %0d: head drop of descriptor %0d not listed", LANE, drop_desc);
      for (int i = 0; i < N; i++)
        if (int'(looking[i]) + int'(nb_pending[i]) + int'(answer_wait[i]) + int'(parked[i]) +
            int'(follower[i]) + int'(waiting[i]) + int'(listed[i]) + int'(moving[i]) + int'(done[i]) !=
            int'(live[i]))
          $error("lane %0d: descriptor %0d in %b", LANE, i, {live[i], looking[i], nb_pending[i],
                 answer_wait[i], parked[i], follower[i], waiting[i], listed[i], moving[i], done[i]});
      if ((pending & slot_idle) != pending && !fetch_valid)
        $error("lane %0d: slot reserved while busy", LANE);
      if (live_count != count(live))
        $error("lane %0d: %0d descriptors counted live, %0d are", LANE, live_count, count(live));
      if (retire_hot != '0 && !done[retire_desc])
        $error("lane %0d: retired descriptor %0d not done", LANE, retire_desc);
    end
  end
`endif

endmodule
