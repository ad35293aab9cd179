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
  output logic [DESCRIPTORS-1:0] request_ok,
  output logic [DESCRIPTORS-1:0] complete_ok,
  output logic [DESCRIPTORS-1:0] dead,
  output logic                  pressure,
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
  localparam int RW         = $clog2(R);

  typedef enum logic [3:0] {
    D_FREE, D_LOOKUP, D_RELOOK, D_NB_PENDING, D_NB_WAIT, D_PARKED, D_INSERT, D_FOLLOWER,
    D_WAITING, D_LISTED, D_MOVING, D_DROPPED, D_RESULT_DONE, D_HEAD_DONE, D_SLOT_DONE
  } desc_state_t;

  // descriptor flags, seen for all descriptors at once
  desc_state_t [N-1:0]           state;
  logic [N-1:0]                  known, bad, cut, long_frame, looked_up, host_dest;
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

  function automatic logic [N-1:0] in_state(input desc_state_t [N-1:0] all, input desc_state_t wanted);
    for (int i = 0; i < N; i++)
      in_state[i] = all[i] == wanted;
  endfunction

  logic [N-1:0] live, waiting, parked, follower, listed, done, nb_pending, no_pred;
  logic [N-1:0] relook, counted, host, late, held;

  always_comb begin
    live       = ~in_state(state, D_FREE);
    waiting    = in_state(state, D_WAITING);
    parked     = in_state(state, D_PARKED);
    follower   = in_state(state, D_FOLLOWER);
    listed     = in_state(state, D_LISTED);
    done       = in_state(state, D_DROPPED) | in_state(state, D_RESULT_DONE) |
                 in_state(state, D_HEAD_DONE) | in_state(state, D_SLOT_DONE);
    nb_pending = in_state(state, D_NB_PENDING);
    relook     = in_state(state, D_RELOOK);

    // Parked frames hold a place in the park limit from the miss to the end of their insert,
    // host frames until they leave the host list, and both can be derived from the state.
    counted = parked | in_state(state, D_INSERT) | follower | relook;
    host    = host_dest & (waiting | listed);
    late    = host_dest & looked_up;
    held    = looked_up & ~host_dest & ~(listed | in_state(state, D_MOVING) | done | ~live);
  end

  // count how long the receive domain has been down
  logic       receive_down;
  logic [3:0] down_cycles;
  logic       down_settled;

  assign receive_down = rx_down;

  always_ff @(posedge core_clk) begin
    if (!receive_down)
      down_cycles <= '0;
    else if (!down_settled)
      down_cycles <= down_cycles + 4'd1;
  end

  assign down_settled = down_cycles == 4'd15;

  // heads that may request, and heads to drop
  assign request_ok  = (known & ~bad) | (cut & ~known & {N{!receive_down}});
  assign complete_ok = known & ~bad;
  assign dead       = (known & bad) | (~known & {N{down_settled}});

  // park and host limits
  // The counts are taken from the states of the previous cycle, with that cycle's admissions
  // added, so they never run low. A frame that left in the previous cycle is still counted.
  logic [4:0] limit_count, host_count, limit_seen, host_seen;
  logic [1:0] limit_added, host_added;
  logic       parse_host_ok, parse_host_in;

  always_ff @(posedge core_clk) begin
    limit_seen <= count(counted | host);
    host_seen  <= count(host);
  end

  assign limit_count   = limit_seen + 5'(limit_added);
  assign host_count    = host_seen + 5'(host_added);
  assign parse_host_ok = host_count < 5'(MAX_HOST) && limit_count < 5'(MAX_PARKED);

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
      accept <= enable && !parse_fire && lowest(~live & ~(parse_fire ? alloc_hot : '0)) != '0 &&
                (ring_tail - ring_head) < (RW + 1)'(R - 1) && fifo_used < 5'(N - 1) &&
                !(lookup_valid && !lookup_ready) && !relook_fire && !(key_valid && !key_insert);
  end

  // tag the frames of a flow that have not yet entered a list
  logic [N-1:0] same_flow;

  always_comb
    for (int i = 0; i < N; i++)
      same_flow[i] = held[i] && tag[i] == parse.flow_hash;

  // decide cut-through a cycle after the parse, well before any lookup result
  logic        long_pending;
  logic [3:0]  long_desc;
  logic [9:0]  long_written, long_words;

  always_ff @(posedge core_clk) begin
    long_pending <= parse_fire && parse.lookup;
    long_desc    <= alloc_index;
    long_written <= write_count[9:0] - parse.start;
    long_words   <= 10'((parse.length + 11'd3) >> 2);
    if (long_pending)
      long_frame[long_desc] <= !long_written[9] && long_words > long_written + 10'(CUT_MIN_WORDS);
  end

  // take statuses in frame order
  logic [3:0]  fifo_desc [N];
  logic [11:0] fifo_rule [N];
  logic        status_gap;
  logic [11:0] status_rule;
  bad_kind_t   status_kind;

  assign status_rule = fifo_rule[fifo_head];
  assign status_take = enable && status_valid && fifo_used != '0 && !status_gap;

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
  assign applied_desc  = fifo_desc[fifo_head];
  assign applied_kind  = status_kind;
  assign applied_owned = applied_valid && live[applied_desc] &&
                         entry_mem[applied_desc] == status_entry;

  always_comb
    for (int i = 0; i < N; i++)
      applied_hot[i] = applied_owned && applied_desc == 4'(i);

  always_ff @(posedge core_clk) begin
    if (applied_owned) begin
      status_len_mem[applied_desc] <= status.length;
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
  logic [N-1:0]   lookup_hot, answer_hot;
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

  always_comb
    for (int i = 0; i < N; i++) begin
      lookup_hot[i] = lookup_resp_valid && lookup_resp_desc == 4'(i);
      answer_hot[i] = answer_apply && answer_desc == 4'(i);
    end

  assign neighbour_direct = !SUBSCRIBER && lookup_hit && !neighbour_busy && !neighbour_load;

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
  logic        result_binding, result_late, late_host_ok, park_ok, result_bad;
  exception_t  result_reason;
  record_t     result_record;

  assign result_desc   = lookup_resp_valid ? lookup_resp_desc : answer_desc;
  assign result_record = lookup_resp_valid ? lookup_resp_record : answer_record;
  assign result_bad    = known[result_desc] && bad[result_desc];
  assign park_ok       = limit_count + 5'(parse_host_in) < 5'(MAX_PARKED);
  assign late_host_ok  = host_count + 5'(parse_host_in) < 5'(MAX_HOST) &&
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
  assign relook_ready_set = SUBSCRIBER ? follower & no_pred & ~bad : '0;
  assign insert_fire      = insert_ready_set != '0 && !key_valid && !insert_valid;
  assign relook_fire      = !insert_fire && relook_ready_set != '0 && !key_valid &&
                            !lookup_valid && !parse_fire;
  assign key_pick         = insert_fire ? lowest(insert_ready_set)
                          : relook_fire ? lowest(relook_ready_set) : '0;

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

  // lookup, insert and neighbour requests
  logic [N-1:0] relook_hot;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lookup_valid    <= 1'b0;
      insert_valid    <= 1'b0;
      neighbour_valid <= 1'b0;
      neighbour_load  <= 1'b0;
      neighbour_busy  <= 1'b0;
    end else begin
      if (parse_fire && parse.lookup) begin
        lookup_valid <= 1'b1;
        lookup_desc  <= alloc_index;
        lookup_addr  <= parse.key_addr;
        lookup_index <= parse.key_index;
        lookup_port  <= parse.key_port;
        lookup_proto <= parse.key_proto;
      end else if (key_valid && !key_insert) begin
        lookup_valid <= 1'b1;
        lookup_desc  <= key_desc;
        {lookup_addr, lookup_port, lookup_proto} <= key_mem[key_desc];
      end else if (lookup_ready) begin
        lookup_valid <= 1'b0;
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
  logic [11:0]  append_length;

  assign append_ready_set = waiting & no_pred &
                            ((known & ~bad) | (cut & ~known & {N{!receive_down}}));
  assign append_pick      = lowest(append_ready_set);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      append_valid <= 1'b0;
    else
      append_valid <= append_pick != '0;
    append_desc <= encode(append_pick);
  end

  always_comb begin
    append_length = host_dest[append_desc] ? status_len_mem[append_desc]
                                      : {1'b0, length_mem[append_desc][10:0]};
    append_words  = 9'((append_length + 12'd3) >> 2) + 9'd2;
    append_short  = append_length <= 12'(SHORT_BYTES);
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

  always_comb
    for (int i = 0; i < N; i++) begin
      grant_hot[i]  = (grant_valid[0] && grant_desc[0] == 4'(i)) ||
                      (grant_valid[1] && grant_desc[1] == 4'(i));
      drop_hot[i]   = drop_valid && drop_desc == 4'(i);
      finish_hot[i] = (slot_finished[0] && slot_desc[0] == 4'(i)) ||
                      (slot_finished[1] && slot_desc[1] == 4'(i));
    end

  // free one finished descriptor per cycle
  logic [N-1:0] retire_hot;
  logic [3:0]   retire_desc;
  outcome_t     retire_outcome;

  always_comb begin
    if ((retire_hot & in_state(state, D_RESULT_DONE)) != '0)
      retire_outcome = result_outcome_mem[retire_desc];
    else if ((retire_hot & in_state(state, D_HEAD_DONE)) != '0)
      retire_outcome = head_outcome_mem[retire_desc];
    else if ((retire_hot & in_state(state, D_SLOT_DONE)) != '0)
      retire_outcome = slot_outcome_mem[retire_desc];
    else
      retire_outcome = OUT_STATUS;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      retire_hot <= '0;
    else
      retire_hot <= lowest(done & ~retire_hot);
    retire_desc <= encode(lowest(done & ~retire_hot));
  end

  // Each way to drop or finish a frame keeps its outcome in its own LUT RAM, and the done
  // state names the RAM, so the outcome needs no flip-flops per descriptor.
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

  // advance descriptor states
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < N; i++)
        state[i] <= D_FREE;
      known <= '0;
      bad   <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        // Forget predecessors that have entered their list or left, and register the empty
        // mask with it, because the appends and second lookups are picked from it.
        pred[i]    <= pred[i] & held;
        no_pred[i] <= (pred[i] & held) == '0;

        if (applied_hot[i]) begin
          known[i] <= 1'b1;
          bad[i]   <= applied_kind != BAD_NONE;
        end

        // keep a frame of a port that went down out of cut-through
        if (receive_down && !known[i])
          cut[i] <= 1'b0;

        case (state[i])
          D_FREE: begin
            if (parse_fire && parse_desc && alloc_hot[i]) begin
              state[i]     <= parse.lookup ? D_LOOKUP : D_WAITING;
              known[i]     <= 1'b0;
              bad[i]       <= 1'b0;
              cut[i]       <= 1'b0;
              looked_up[i] <= parse.lookup;
              host_dest[i] <= !parse.lookup;
              tag[i]       <= parse.flow_hash;
              pred[i]      <= parse.lookup ? same_flow : '0;
              no_pred[i]   <= !parse.lookup || same_flow == '0;
            end
          end

          D_LOOKUP, D_RELOOK: begin
            if (lookup_hot[i]) begin
              if (known[i] && bad[i]) begin
                state[i] <= D_RESULT_DONE;
              end else if (lookup_resp_result == RESULT_HIT) begin
                cut[i] <= long_frame[i] && !receive_down;
                if (SUBSCRIBER)
                  state[i] <= D_WAITING;
                else
                  state[i] <= neighbour_direct ? D_NB_WAIT : D_NB_PENDING;
              end else if (SUBSCRIBER && lookup_resp_result == RESULT_UNCORRECTABLE && late_host_ok) begin
                state[i]     <= D_WAITING;
                host_dest[i] <= 1'b1;
              end else if (SUBSCRIBER && lookup_resp_result != RESULT_UNCORRECTABLE &&
                           (relook[i] || park_ok)) begin
                state[i] <= no_pred[i] ? D_PARKED : D_FOLLOWER;
              end else begin
                state[i] <= D_RESULT_DONE;
              end
            end
          end

          D_NB_PENDING: begin
            if (neighbour_pick[i])
              state[i] <= D_NB_WAIT;
          end

          D_NB_WAIT, D_INSERT: begin
            if (answer_hot[i]) begin
              if (known[i] && bad[i]) begin
                state[i] <= D_RESULT_DONE;
              end else if (!result_late) begin
                state[i] <= D_WAITING;
              end else if (late_host_ok) begin
                state[i]     <= D_WAITING;
                cut[i]       <= 1'b0;
                host_dest[i] <= 1'b1;
              end else begin
                state[i] <= D_RESULT_DONE;
              end
            end
          end

          // drop a parked or waiting frame once its status is bad
          D_PARKED, D_FOLLOWER, D_WAITING: begin
            if (known[i] && bad[i])
              state[i] <= D_DROPPED;
            else if (key_pick[i])
              state[i] <= state[i] == D_PARKED ? D_INSERT : D_RELOOK;
            else if (append_pick[i])
              state[i] <= D_LISTED;
          end

          D_LISTED: begin
            if (grant_hot[i])
              state[i] <= D_MOVING;
            else if (drop_hot[i])
              state[i] <= D_HEAD_DONE;
          end

          D_MOVING: begin
            if (finish_hot[i])
              state[i] <= D_SLOT_DONE;
          end

          default: begin
            if (retire_hot[i])
              state[i] <= D_FREE;
          end
        endcase
      end
    end
  end

  // write descriptor fields at the parse
  logic [10:0] parse_start;

  assign parse_start = release_count + 11'(10'(parse.start - release_count[9:0]));

  always_ff @(posedge core_clk) begin
    if (parse_fire && parse_desc) begin
      start_mem[alloc_index]   <= parse_start;
      length_mem[alloc_index]  <= {parse.length_rule, parse.length};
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
  logic [10:0]   ring_start   [R];
  logic [3:0]    ring_desc    [R];   // descriptor, or the outcome of a frame dropped at the parse
  logic          ring_direct  [R];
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
  assign head_direct  = ring_direct[head_index];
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
      ring_start[ring_tail[RW-1:0]]  <= parse_start;
      ring_desc[ring_tail[RW-1:0]]   <= parse_desc ? alloc_index
                                                   : (parse.host ? 4'(OUT_PARK_FULL) : 4'(parse.drop));
      ring_direct[ring_tail[RW-1:0]] <= !parse_desc;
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
      release_point <= ring_start[head_index];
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
      fifo_used  <= fifo_used + 5'(parse_fire) - 5'(status_take);
      if (status_take)
        fifo_head <= fifo_head + 4'd1;
      if (applied_valid)
        status_entry <= status_entry + 1'b1;
    end
  end

  // buffer pressure and the list of the oldest frame
  logic [10:0] used_words;

  assign used_words = write_count - release_count;

  always_ff @(posedge core_clk) begin
    pressure      <= enable && used_words > 11'(INGRESS_WORDS - PRESSURE_WORDS);
    oldest_listed <= !ring_empty && !head_done && listed[head_desc];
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
      if (lookup_resp_valid && state[lookup_resp_desc] != D_LOOKUP &&
          state[lookup_resp_desc] != D_RELOOK)
        $error("lane %0d: lookup result for descriptor %0d in state %0d", LANE, lookup_resp_desc,
               state[lookup_resp_desc]);
      if (lookup_resp_valid && long_pending && long_desc == lookup_resp_desc)
        $error("lane %0d: lookup result before the cut-through decision", LANE);
      if (answer_apply && !answer_neighbour && state[answer_desc] != D_INSERT)
        $error("lane %0d: insert answer for descriptor %0d not waiting", LANE, answer_desc);
      if (answer_apply && answer_neighbour && state[answer_desc] != D_NB_WAIT)
        $error("lane %0d: neighbour answer for descriptor %0d not waiting", LANE, answer_desc);
      if (incoming_valid && held_valid && !answer_apply)
        $error("lane %0d: insert or neighbour answer lost", LANE);
      if (count(counted | host) > 5'(MAX_PARKED) || count(host) > 5'(MAX_HOST))
        $error("lane %0d: %0d parked and host frames, %0d host", LANE, count(counted | host),
               count(host));
      for (int s = 0; s < 2; s++)
        if (grant_valid[s] && state[grant_desc[s]] != D_LISTED)
          $error("lane %0d: grant for descriptor %0d in state %0d", LANE, grant_desc[s],
                 state[grant_desc[s]]);
      if (drop_valid && state[drop_desc] != D_LISTED)
        $error("lane %0d: head drop of descriptor %0d in state %0d", LANE, drop_desc,
               state[drop_desc]);
      if ((pending & slot_idle) != pending && !fetch_valid)
        $error("lane %0d: slot reserved while busy", LANE);
      if (retire_hot != '0 && !done[retire_desc])
        $error("lane %0d: retired descriptor %0d in state %0d", LANE, retire_desc,
               state[retire_desc]);
    end
  end
`endif

endmodule
