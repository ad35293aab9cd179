// Frame descriptor queue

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

  // transfer slots
  input  logic [1:0]            slot_idle,
  output logic [1:0]            slot_fill,
  output logic [1:0]            slot_load,
  output transfer_job_t         slot_job,
  output logic [1:0]            slot_checksum_load,
  output checksum_job_t         slot_checksum,
  input  logic [1:0][3:0]       slot_desc,
  input  logic [1:0]            slot_granted,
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

  // One-hot states keep each descriptor's next-state logic to a few set and clear terms.
  typedef enum logic [8:0] {
    D_FREE       = 9'h001,
    D_LOOKUP     = 9'h002,
    D_NB_PENDING = 9'h004,
    D_NB_WAIT    = 9'h008,
    D_PARKED     = 9'h010,
    D_INSERT     = 9'h020,
    D_READY      = 9'h040,
    D_MOVING     = 9'h080,
    D_DONE       = 9'h100
  } desc_state_t;

  function automatic logic in_state(input logic [8:0] current, input logic [8:0] wanted);
    return (current & wanted) != '0;
  endfunction

  // A host decision taken after the parse overrides the parser's reason.
  typedef enum logic [1:0] {
    LATE_NONE, LATE_UNCORRECTABLE, LATE_INSERT_FAIL, LATE_NO_NEIGHBOUR
  } late_t;

  // where the outcome of a frame is held
  typedef enum logic [2:0] {
    FROM_PARSE, FROM_STATUS, FROM_PARK_FULL, FROM_INBOUND_MISS, FROM_SLOT0, FROM_SLOT1
  } outcome_source_t;

  // descriptor flags, scanned in parallel
  desc_state_t [N-1:0]           state;
  logic [N-1:0]                  long_frame;
  logic [N-1:0]                  cut;
  late_t [N-1:0]                 late;
  outcome_source_t [N-1:0]       outcome;
  logic [N-1:0]                  st_known;
  logic [N-1:0]                  bad_flag;
  logic [N-1:0][FLOW_HASH_W-1:0] flow_hash;
  logic [N-1:0]                  passed;
  logic [N-1:0]                  newest;
  logic [N-1:0]                  has_pred;
  logic [N-1:0][N-1:0]           pred;

  // descriptor fields, read by index
  logic [4:0]    host_mem       [N];   // {host, reason} from the parser
  outcome_t      drop_mem       [N];
  outcome_t      slot0_out_mem  [N];
  outcome_t      slot1_out_mem  [N];
  bad_kind_t     bad_kind_mem   [N];
  logic [10:0]   start_mem      [N];
  logic [11:0]   length_mem     [N];   // {length rule, egress length}
  int_key_t      key_mem        [N];
  logic [37:0]   rewrite_mem    [N];   // {IP partial sum, layer 4 partial sum, kind}
  logic [49:0]   result_mem     [N];   // {egress port, new address, new port}
  logic [47:0]   mac_mem        [N];
  logic [11:0]   status_len_mem [N];
  logic [RW-1:0] entry_mem      [N];

  function automatic logic [N-1:0] lowest(input logic [N-1:0] mask);
    return mask & (~mask + 1'b1);
  endfunction

  // lowest set bit above the last pick, else the lowest, from one doubled carry chain
  function automatic logic [N-1:0] rotate_pick(input logic [N-1:0] mask, input logic [N-1:0] upper);
    logic [2*N-1:0] both, first;
    both  = {mask, upper};
    first = both & (~both + 1'b1);
    return first[N-1:0] | first[2*N-1:N];
  endfunction

  function automatic logic [3:0] encode(input logic [N-1:0] hot);
    encode = '0;
    for (int i = 0; i < N; i++)
      if (hot[i])
        encode = encode | 4'(i);
  endfunction

  // bits above a one-hot pick
  function automatic logic [N-1:0] above(input logic [N-1:0] hot);
    return ~(hot | (hot - 1'b1));
  endfunction

  // scan descriptors
  logic [N-1:0] live, ready_now, parked_now, known_bad, cleared, stranded;
  logic [N-1:0] eligible_dispatch, eligible_insert, eligible_neighbour, eligible_free, chain_tail;
  logic [N-1:0] lookup_hot, insert_hot, neighbour_hot, slot_granted_hot, slot_finished_hot;
  logic [1:0][N-1:0] slot_hot;

  // A descriptor is cleared for ordering once it has been granted or dropped and no older
  // frame of its flow is still waiting, so a dropped frame keeps the place of its predecessor.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      live[i]               = !in_state(state[i], D_FREE);
      ready_now[i]          = in_state(state[i], D_READY);
      parked_now[i]         = in_state(state[i], D_PARKED);
      known_bad[i]          = bad_flag[i];
      stranded[i]           = rx_down && !st_known[i];
      cleared[i]            = passed[i] && !has_pred[i];
      eligible_dispatch[i]  = ready_now[i] && !has_pred[i] && !known_bad[i] && (cut[i] || st_known[i]);
      eligible_insert[i]    = parked_now[i] && st_known[i] && !known_bad[i];
      eligible_neighbour[i] = in_state(state[i], D_NB_PENDING);
      eligible_free[i]      = in_state(state[i], D_DONE) && st_known[i] && !has_pred[i];
      chain_tail[i]         = newest[i] && !cleared[i] && flow_hash[i] == parse.flow_hash;
    end
  end

  // allocate descriptors and reclaim entries
  logic [N-1:0]  alloc_hot;
  logic [3:0]    alloc_index;
  logic [4:0]    count;
  logic [RW:0]   entry_head, entry_tail;
  logic [3:0]    entry_desc  [R];
  logic [3:0]    head_desc;
  logic          head_done;
  logic [10:0]   entry_start [R];
  logic          entries_full;
  logic          parse_fire;

  assign alloc_index  = encode(alloc_hot);
  // The parser offers at most one result every few cycles, so readiness is registered
  // from the state that the next cycle will see.
  logic [RW:0] entries_used;
  logic        accept;

  assign entries_used = entry_tail - entry_head;
  assign entries_full = entries_used == (RW + 1)'(R);
  assign parse_ready  = accept;
  assign parse_fire   = parse_valid && accept;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      accept <= 1'b0;
    else
      accept <= enable && !parse_fire && lowest(~live & ~(parse_fire ? alloc_hot : '0)) != '0 &&
                !entries_full && !(lookup_valid && !lookup_ready);
  end

  // statuses arrive in frame order and are matched through a FIFO of descriptors
  logic [3:0]  status_fifo_desc [N];
  logic [11:0] status_fifo_rule [N];
  logic [3:0]  status_head, status_tail;
  logic [4:0]  status_waiting;
  logic        status_gap;
  logic [3:0]  status_desc;
  logic [11:0] status_rule;
  bad_kind_t   status_kind;
  logic [N-1:0] status_hot;

  assign status_desc = status_fifo_desc[status_head];
  assign status_rule = status_fifo_rule[status_head];
  assign status_take = enable && status_valid && status_waiting != '0 && !status_gap;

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
    for (int i = 0; i < N; i++)
      status_hot[i] = status_take && status_desc == 4'(i);
  end

  // pick registered one-hot, applied a cycle later
  logic [N-1:0] dispatch_ready, insert_ready_set, neighbour_ready_set, free_pick;
  logic [N-1:0] dispatch_upper, insert_upper, neighbour_upper;
  logic         dispatch_any, insert_any, neighbour_any;
  logic [N-1:0] dispatch_above, insert_above, neighbour_above;
  logic [N-1:0] dispatch_pick, insert_pick, neighbour_pick;
  logic [N-1:0] fetch_hot, insert_pick_hot, neighbour_pick_hot;
  logic         dispatch_fire, insert_fire, neighbour_fire, dispatch_busy;
  logic         fetch_valid, fetch_live, fetch_slot, dispatch_to;
  logic         insert_busy, insert_load, insert_live, neighbour_busy, neighbour_load;
  logic [3:0]   fetch_desc, neighbour_desc, free_desc;
  logic         free_fire;

  assign dispatch_pick  = rotate_pick(dispatch_ready, dispatch_upper);
  assign insert_pick    = rotate_pick(insert_ready_set, insert_upper);
  assign neighbour_pick = rotate_pick(neighbour_ready_set, neighbour_upper);

  assign dispatch_to    = !slot_idle[0];
  assign dispatch_fire  = dispatch_any && slot_idle != '0 && !dispatch_busy;
  assign insert_fire    = SUBSCRIBER && insert_any && !insert_busy;
  assign neighbour_fire = !SUBSCRIBER && neighbour_any && !neighbour_busy;
  assign insert_desc    = encode(insert_pick_hot);
  assign free_fire      = free_pick != '0;

  // A picked descriptor is masked out of the next registered set, so it cannot be picked
  // twice before its state moves on.
  logic [N-1:0] dispatch_next, dispatch_mask, insert_next, neighbour_next, free_next;

  assign dispatch_mask = (dispatch_fire ? dispatch_pick : '0) | (fetch_valid ? fetch_hot : '0);
  assign dispatch_next = eligible_dispatch & ~dispatch_mask;

  // The insert and neighbour picks stay busy until their result, so a picked descriptor
  // needs masking only in the cycle of its pick.
  assign insert_next    = eligible_insert & ~(insert_fire ? insert_pick : '0);
  assign neighbour_next = eligible_neighbour & ~(neighbour_fire ? neighbour_pick : '0);
  assign free_next      = lowest(eligible_free & ~free_pick);

  // Register the freed index with its pick, so the outcome read starts from a register.
  always_ff @(posedge core_clk)
    if (free_next != '0)
      free_desc <= encode(free_next);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dispatch_ready      <= '0;
      insert_ready_set    <= '0;
      neighbour_ready_set <= '0;
      free_pick           <= '0;
      dispatch_any        <= 1'b0;
      insert_any          <= 1'b0;
      neighbour_any       <= 1'b0;
      dispatch_upper      <= '0;
      insert_upper        <= '0;
      neighbour_upper     <= '0;
      dispatch_above      <= '0;
      insert_above        <= '0;
      neighbour_above     <= '0;
    end else begin
      dispatch_ready      <= dispatch_next;
      insert_ready_set    <= insert_next;
      neighbour_ready_set <= neighbour_next;
      dispatch_any        <= dispatch_next != '0;
      insert_any          <= insert_next != '0;
      neighbour_any       <= neighbour_next != '0;
      free_pick           <= free_next;
      dispatch_upper      <= dispatch_next & dispatch_above;
      insert_upper        <= insert_next & insert_above;
      neighbour_upper     <= neighbour_next & neighbour_above;
      // The rotation follows each pick a cycle late, which costs nothing in fairness.
      if (fetch_valid)
        dispatch_above <= above(fetch_hot);
      if (insert_load)
        insert_above <= above(insert_pick_hot);
      if (neighbour_load)
        neighbour_above <= above(neighbour_pick_hot);
    end
  end

  // handshakes with the table
  logic           insert_hold_valid;
  logic [3:0]     insert_hold_desc;
  insert_result_t insert_hold_result;
  record_t        insert_hold_record;
  logic           insert_apply;
  logic           lookup_hit, neighbour_direct;

  assign insert_apply     = insert_hold_valid && !lookup_resp_valid;
  assign lookup_hit       = lookup_resp_valid && lookup_resp_result == RESULT_HIT;
  assign neighbour_direct = !SUBSCRIBER && lookup_hit && !neighbour_busy && !neighbour_fire;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      lookup_hot[i]        = lookup_resp_valid && lookup_resp_desc == 4'(i);
      insert_hot[i]        = insert_apply && insert_hold_desc == 4'(i);
      neighbour_hot[i]     = neighbour_resp_valid && neighbour_desc == 4'(i);
      slot_granted_hot[i]  = (slot_granted[0] && slot_hot[0][i]) || (slot_granted[1] && slot_hot[1][i]);
      slot_finished_hot[i] = (slot_finished[0] && slot_hot[0][i]) || (slot_finished[1] && slot_hot[1][i]);
    end
  end

  // map a table record to the egress port and new values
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

  // An insert result shares the translation with the lookup results.
  logic [3:0] result_desc;
  record_t    result_record;

  assign result_desc   = lookup_resp_valid ? lookup_resp_desc : insert_hold_desc;
  assign result_record = lookup_resp_valid ? lookup_resp_record : insert_hold_record;

  // write descriptor fields
  always_ff @(posedge core_clk) begin
    if (parse_fire) begin
      start_mem[alloc_index]   <= release_count + 11'(10'(parse.start - release_count[9:0]));
      length_mem[alloc_index]  <= {parse.length_rule, parse.length};
      rewrite_mem[alloc_index] <= {parse.ip_partial, parse.l4_partial, parse.l4_kind};
      entry_mem[alloc_index]   <= entry_tail[RW-1:0];
      entry_desc[entry_tail[RW-1:0]] <= alloc_index;
      host_mem[alloc_index]    <= {parse.host, parse.reason};
      drop_mem[alloc_index]    <= parse.drop;
      entry_start[entry_tail[RW-1:0]] <= release_count + 11'(10'(parse.start - release_count[9:0]));
      status_fifo_desc[status_tail]   <= alloc_index;
      status_fifo_rule[status_tail]   <= {parse.length_rule, parse.length};
    end
    if (SUBSCRIBER && parse_fire)
      key_mem[alloc_index] <= {parse.key_addr, parse.key_port, parse.key_proto};
    if (lookup_resp_valid || insert_apply)
      result_mem[result_desc] <= translate(result_record);
    if (!SUBSCRIBER && neighbour_resp_valid)
      mac_mem[neighbour_desc] <= neighbour_resp_mac;
    if (status_take) begin
      status_len_mem[status_desc] <= status.length;
      bad_kind_mem[status_desc]   <= status_kind;
    end
    if (slot_finished[0])
      slot0_out_mem[slot_desc[0]] <= outcome_t'(slot_outcome[0]);
    if (slot_finished[1])
      slot1_out_mem[slot_desc[1]] <= outcome_t'(slot_outcome[1]);
  end

  // Decide cut-through a cycle after the parse, well before any lookup result.
  logic        long_pending;
  logic [3:0]  long_desc;
  logic [9:0]  long_written, long_words;

  always_ff @(posedge core_clk) begin
    long_pending <= parse_fire;
    long_desc    <= alloc_index;
    long_written <= write_count[9:0] - parse.start;
    long_words   <= 10'((parse.length + 11'd3) >> 2);
    // A frame still arriving when the receive domain goes down will end aborted, so it
    // waits for that status instead of going cut-through.
    for (int i = 0; i < N; i++)
      if (stranded[i])
        long_frame[i] <= 1'b0;
    if (long_pending)
      long_frame[long_desc] <= !stranded[long_desc] && !long_written[9] &&
                               long_words > long_written + 10'(CUT_MIN_WORDS);
  end

  // advance descriptor states
  logic [4:0] parked;
  logic       park_full;

  assign park_full = parked >= 5'(MAX_PARKED);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < N; i++)
        state[i] <= D_FREE;
      passed   <= '1;
      has_pred <= '0;
      newest   <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        // follow the predecessor until it is cleared
        if (has_pred[i] && (pred[i] & cleared) != '0)
          has_pred[i] <= 1'b0;

        // keep a frame of a downed port out of cut-through
        if (stranded[i])
          cut[i] <= 1'b0;

        // drop a waiting frame once its status is bad
        if ((parked_now[i] || ready_now[i]) && known_bad[i]) begin
          state[i]   <= D_DONE;
          outcome[i] <= FROM_STATUS;
          passed[i]  <= 1'b1;
        end

        // lookup result
        if (lookup_hot[i]) begin
          if (lookup_resp_result == RESULT_HIT) begin
            if (SUBSCRIBER)
              state[i] <= D_READY;
            else if (neighbour_direct)
              state[i] <= D_NB_WAIT;
            else
              state[i] <= D_NB_PENDING;
            cut[i] <= long_frame[i] && !stranded[i];
          end else if (SUBSCRIBER && lookup_resp_result == RESULT_UNCORRECTABLE) begin
            state[i] <= D_READY;
            late[i]  <= LATE_UNCORRECTABLE;
          end else if (SUBSCRIBER && !park_full && !known_bad[i]) begin
            state[i] <= D_PARKED;
          end else begin
            state[i]  <= D_DONE;
            passed[i] <= 1'b1;
            if (SUBSCRIBER && !known_bad[i])
              outcome[i] <= FROM_PARK_FULL;
            else if (SUBSCRIBER)
              outcome[i] <= FROM_STATUS;
            else
              outcome[i] <= FROM_INBOUND_MISS;
          end
        end

        // insert request and result
        if (insert_live && insert_pick_hot[i])
          state[i] <= D_INSERT;
        if (insert_hot[i]) begin
          state[i] <= D_READY;
          if (insert_hold_result == INSERT_FAILED)
            late[i] <= LATE_INSERT_FAIL;
        end

        // neighbour request and result
        if (neighbour_load && neighbour_pick_hot[i])
          state[i] <= D_NB_WAIT;
        if (neighbour_hot[i]) begin
          state[i] <= D_READY;
          if (!neighbour_resp_hit) begin
            cut[i]  <= 1'b0;
            late[i] <= LATE_NO_NEIGHBOUR;
          end
        end

        if (status_hot[i]) begin
          st_known[i] <= 1'b1;
          bad_flag[i] <= status_kind != BAD_NONE;
        end

        // departure
        if (fetch_live && fetch_hot[i])
          state[i] <= D_MOVING;
        if (slot_granted_hot[i])
          passed[i] <= 1'b1;
        if (slot_finished_hot[i]) begin
          state[i]   <= D_DONE;
          outcome[i] <= FROM_SLOT0;
          if (slot_finished[1] && slot_hot[1][i])
            outcome[i] <= FROM_SLOT1;
          passed[i]  <= 1'b1;
        end

        if (free_pick[i]) begin
          state[i]  <= D_FREE;
          newest[i] <= 1'b0;
        end

        // new frame from the parser, behind the newest uncleared frame of its flow
        if (parse_fire && alloc_hot[i]) begin
          cut[i]       <= 1'b0;
          late[i]      <= LATE_NONE;
          outcome[i]   <= FROM_PARSE;
          st_known[i]  <= 1'b0;
          bad_flag[i]  <= 1'b0;
          flow_hash[i] <= parse.flow_hash;
          pred[i]      <= chain_tail;
          if (parse.lookup || parse.host) begin
            state[i]    <= parse.lookup ? D_LOOKUP : D_READY;
            passed[i]   <= 1'b0;
            newest[i]   <= 1'b1;
            has_pred[i] <= chain_tail != '0;
          end else begin
            state[i]    <= D_DONE;
            passed[i]   <= 1'b1;
            newest[i]   <= 1'b0;
            has_pred[i] <= 1'b0;
          end
        end else if (parse_fire && (parse.lookup || parse.host) && chain_tail[i]) begin
          newest[i] <= 1'b0;
        end
      end
    end
  end

  // count parked frames
  logic park_enter, park_leave_status;

  always_comb begin
    park_enter        = 1'b0;
    park_leave_status = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (lookup_hot[i] && SUBSCRIBER && lookup_resp_result != RESULT_HIT &&
          lookup_resp_result != RESULT_UNCORRECTABLE && !park_full && !known_bad[i])
        park_enter = 1'b1;
      if (parked_now[i] && known_bad[i])
        park_leave_status = 1'b1;
    end
  end

  // An entry is done once its descriptor is free or holds a later entry, because a live
  // descriptor never holds the head entry's index for another frame.
  assign head_desc = entry_desc[entry_head[RW-1:0]];
  assign head_done = !live[head_desc] || entry_mem[head_desc] != entry_head[RW-1:0];

  // pointers, requests and the free list
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      alloc_hot         <= N'(1);
      count             <= '0;
      entry_head        <= '0;
      entry_tail        <= '0;
      status_head       <= '0;
      status_tail       <= '0;
      status_waiting    <= '0;
      status_gap        <= 1'b0;
      parked            <= '0;
      lookup_valid      <= 1'b0;
      insert_valid      <= 1'b0;
      insert_load       <= 1'b0;
      insert_busy       <= 1'b0;
      insert_hold_valid <= 1'b0;
      neighbour_valid   <= 1'b0;
      neighbour_load    <= 1'b0;
      neighbour_busy    <= 1'b0;
    end else begin
      // keep the lowest free descriptor ready for the next parse
      alloc_hot <= lowest(~live & ~(parse_fire ? alloc_hot : '0));
      count     <= count + 5'(parse_fire) - 5'(free_fire);

      if (parse_fire) begin
        entry_tail               <= entry_tail + 1'b1;
        status_tail              <= status_tail + 4'd1;
      end
      if (entry_head != entry_tail && head_done)
        entry_head <= entry_head + 1'b1;

      // Leave a cycle after each take so that status_valid reflects it.
      status_gap     <= status_take;
      status_waiting <= status_waiting + 5'(parse_fire) - 5'(status_take);
      if (status_take)
        status_head <= status_head + 4'd1;

      parked <= parked + 5'(park_enter) - 5'(insert_apply) - 5'(park_leave_status);

      if (parse_fire && parse.lookup) begin
        lookup_valid   <= 1'b1;
        lookup_desc    <= alloc_index;
        lookup_addr    <= parse.key_addr;
        lookup_index   <= parse.key_index;
        lookup_port    <= parse.key_port;
        lookup_proto   <= parse.key_proto;
      end else if (lookup_ready) begin
        lookup_valid   <= 1'b0;
      end

      // pick a parked frame, then read its key
      insert_load <= insert_fire;
      if (insert_fire) begin
        insert_busy     <= 1'b1;
        insert_pick_hot <= insert_pick;
      end
      if (insert_live) begin
        insert_valid <= 1'b1;
        insert_key   <= key_mem[insert_desc];
      end else if (insert_ready) begin
        insert_valid <= 1'b0;
      end
      if (insert_load && !insert_live)
        insert_busy <= 1'b0;

      // An insert result waits here for a cycle without a lookup result.
      if (insert_resp_valid) begin
        insert_hold_valid  <= 1'b1;
        insert_hold_desc   <= insert_resp_desc;
        insert_hold_result <= insert_resp_result;
        insert_hold_record <= insert_resp_record;
      end else if (insert_apply) begin
        insert_hold_valid <= 1'b0;
      end
      if (insert_apply)
        insert_busy <= 1'b0;

      // read the neighbour entry straight from a hit, or later for a waiting frame
      neighbour_load <= neighbour_fire;
      if (neighbour_fire) begin
        neighbour_busy     <= 1'b1;
        neighbour_pick_hot <= neighbour_pick;
      end
      if (neighbour_direct) begin
        neighbour_busy  <= 1'b1;
        neighbour_valid <= 1'b1;
        neighbour_desc  <= lookup_resp_desc;
        neighbour_addr  <= lookup_resp_record.int_addr;
      end else if (neighbour_load) begin
        neighbour_valid <= 1'b1;
        neighbour_desc  <= encode(neighbour_pick_hot);
        neighbour_addr  <= result_mem[encode(neighbour_pick_hot)][47:16];
      end else if (neighbour_ready) begin
        neighbour_valid <= 1'b0;
      end
      if (neighbour_resp_valid)
        neighbour_busy <= 1'b0;
    end
  end

  assign insert_live = insert_load && (insert_pick_hot & parked_now & ~known_bad) != '0;

  // The release point is the start of the oldest frame not yet freed. With every frame freed
  // it stays at the start of the newest one until the next frame is parsed.
  logic [10:0] release_point;

  always_ff @(posedge core_clk) begin
    if (!enable)
      release_point <= read_count;
    else if (entry_head != entry_tail)
      release_point <= entry_start[entry_head[RW-1:0]];
  end

  assign release_count = release_point;

  // fetch the picked descriptor into a slot
  logic [49:0] result_word;
  logic [1:0]  egress;
  logic [2:0]  mac_port;
  logic        fetch_to;

  assign dispatch_busy = fetch_valid;
  assign fetch_live    = fetch_valid && (fetch_hot & ready_now & ~known_bad) != '0;

  always_comb begin
    result_word = result_mem[fetch_desc];
    egress      = result_word[49:48];
    mac_port    = SUBSCRIBER ? {1'b1, egress} : {1'b0, egress};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= dispatch_fire;
    if (dispatch_fire) begin
      fetch_hot  <= dispatch_pick;
      fetch_desc <= encode(dispatch_pick);
      fetch_to   <= dispatch_to;
    end
  end

  logic       fetch_host;
  exception_t fetch_reason;

  always_comb begin
    case (late[fetch_desc])
      LATE_UNCORRECTABLE: {fetch_host, fetch_reason} = {1'b1, EXC_UNCORRECTABLE};
      LATE_INSERT_FAIL:   {fetch_host, fetch_reason} = {1'b1, EXC_INSERT_FAIL};
      LATE_NO_NEIGHBOUR:  {fetch_host, fetch_reason} = {1'b1, EXC_NO_NEIGHBOUR};
      default:            {fetch_host, fetch_reason} = host_mem[fetch_desc];
    endcase
  end

  always_comb begin
    slot_job.desc       = fetch_desc;
    slot_job.start      = start_mem[fetch_desc];
    slot_job.host       = fetch_host;
    slot_job.complete   = st_known[fetch_desc];
    slot_job.reason     = fetch_reason;
    slot_job.sink       = fetch_host ? 4'(HOST_SINK) : {1'b0, mac_port};
    slot_job.length     = fetch_host ? status_len_mem[fetch_desc]
                                           : {1'b0, length_mem[fetch_desc][10:0]};
    slot_job.new_addr   = result_word[47:16];
    slot_job.new_port   = result_word[15:0];
    slot_job.source_mac = port_config[mac_port].port_mac;
    slot_job.dest_mac   = SUBSCRIBER ? port_config[mac_port].next_hop_mac : mac_mem[fetch_desc];
    slot_job.l4_kind    = l4_kind_t'(rewrite_mem[fetch_desc][1:0]);
  end

  assign slot_fill = fetch_valid ? (fetch_to ? 2'b10 : 2'b01) : 2'b00;
  assign slot_load = fetch_live ? slot_fill : 2'b00;

  // follow each slot's descriptor one-hot, as the slot takes it
  always_ff @(posedge core_clk)
    for (int s = 0; s < 2; s++)
      if (slot_fill[s] && slot_idle[s])
        slot_hot[s] <= fetch_hot;

  // Finish the checksums on one shared adder while the slot asks for its sink: the IPv4
  // term in the first cycle, the layer 4 term in the second. The first checksum is used
  // by data word 5, which cannot leave before the grant, the start word and five more words.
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
      delta_first  <= fetch_live;
      delta_second <= delta_first;
      delta_third  <= delta_second;
    end
    if (fetch_valid) begin
      delta_slot       <= fetch_to;
      delta_icmp       <= slot_job.l4_kind == L4_ICMP;
      delta_ip_partial <= rewrite_mem[fetch_desc][37:20];
      delta_l4_partial <= rewrite_mem[fetch_desc][19:2];
      delta_addr       <= slot_job.new_addr;
      delta_port       <= slot_job.new_port;
    end
    delta_sum <= 20'(adder_a) + 20'(adder_b) + 20'(adder_c) + 20'(adder_d);

    // Keep the slot and the ICMP flag with the result. The next fetch can follow two cycles
    // after this one and rewrites the job fields before the result is loaded.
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
      slot_status_known[s] <= (st_known & slot_hot[s]) != '0;
      slot_bad_kind[s]     <= (st_known & slot_hot[s]) != '0 ? bad_kind_mem[slot_desc[s]] : BAD_NONE;
    end
  end

  // count frame outcomes when the descriptor is freed
  outcome_t  free_outcome;
  bad_kind_t free_bad;

  always_comb begin
    case (outcome[free_desc])
      FROM_STATUS:       free_outcome = OUT_STATUS;
      FROM_PARK_FULL:    free_outcome = OUT_PARK_FULL;
      FROM_INBOUND_MISS: free_outcome = OUT_INBOUND_MISS;
      FROM_SLOT0:        free_outcome = slot0_out_mem[free_desc];
      FROM_SLOT1:        free_outcome = slot1_out_mem[free_desc];
      default:           free_outcome = drop_mem[free_desc];
    endcase
  end

  assign free_bad = bad_kind_mem[free_desc];

  always_ff @(posedge core_clk) begin
    events <= '0;
    if (!core_rst) begin
      if (free_fire) begin
        events.frame           <= 1'b1;
        events.cut_through_bad <= free_outcome == OUT_CUT_BAD;
        case (free_bad)
          BAD_FCS:       events.drop_fcs       <= 1'b1;
          BAD_LENGTH:    events.drop_length    <= 1'b1;
          BAD_ABORTED:   events.drop_aborted   <= 1'b1;
          BAD_OVERFLOW:  events.drop_overflow  <= 1'b1;
          BAD_MALFORMED: events.drop_malformed <= 1'b1;
          default: begin
            events.forwarded         <= free_outcome == OUT_FORWARD;
            events.to_host           <= free_outcome == OUT_HOST;
            events.drop_not_for_box  <= free_outcome == OUT_NOT_FOR_BOX;
            events.drop_ip_not_ours  <= free_outcome == OUT_IP_NOT_OURS;
            events.drop_malformed    <= free_outcome == OUT_MALFORMED;
            events.drop_policy       <= free_outcome == OUT_POLICY;
            events.drop_inbound_miss <= free_outcome == OUT_INBOUND_MISS;
            events.drop_park_full    <= free_outcome == OUT_PARK_FULL;
            events.drop_no_room      <= free_outcome == OUT_NO_ROOM;
          end
        endcase
      end
      events.lookup_hit     <= lookup_hit;
      events.lookup_miss    <= lookup_resp_valid && lookup_resp_result != RESULT_HIT;
      events.insert_sent    <= insert_valid && insert_ready;
      events.insert_failed  <= insert_apply && insert_hold_result == INSERT_FAILED;
      events.neighbour_miss <= neighbour_resp_valid && !neighbour_resp_hit;
    end
  end

`ifndef SYNTHESIS
  // protocol checks
  int parked_scan;

  always_comb begin
    parked_scan = 0;
    for (int i = 0; i < N; i++)
      if (state[i] == D_PARKED || state[i] == D_INSERT)
        parked_scan = parked_scan + 1;
  end

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (lookup_resp_valid && state[lookup_resp_desc] != D_LOOKUP)
        $error("lane %0d: lookup result for descriptor %0d in state %0d", LANE, lookup_resp_desc,
               state[lookup_resp_desc]);
      if (lookup_resp_valid && long_pending && long_desc == lookup_resp_desc)
        $error("lane %0d: lookup result before the cut-through decision", LANE);
      if (insert_apply && state[insert_hold_desc] != D_INSERT)
        $error("lane %0d: insert result for descriptor %0d not waiting", LANE, insert_hold_desc);
      if (neighbour_resp_valid && !neighbour_busy)
        $error("lane %0d: neighbour result without request", LANE);
      if (parked_scan != int'(parked))
        $error("lane %0d: parked count %0d, descriptors say %0d", LANE, parked, parked_scan);
      if (int'(parked) > MAX_PARKED)
        $error("lane %0d: %0d parked frames", LANE, parked);
      if (free_fire && (state[free_desc] != D_DONE || !st_known[free_desc]))
        $error("lane %0d: descriptor %0d freed in state %0d", LANE, free_desc, state[free_desc]);
      if (parse_fire && $countones(chain_tail) > 1)
        $error("lane %0d: two newest frames of one flow", LANE);
      if (status_take && state[status_desc] == D_FREE)
        $error("lane %0d: status for free descriptor %0d", LANE, status_desc);
      for (int s = 0; s < 2; s++)
        if (!slot_idle[s] && slot_hot[s] != N'(1) << slot_desc[s])
          $error("lane %0d: slot %0d descriptor %0d not followed", LANE, s, slot_desc[s]);
      if ((newest & ~live) != '0)
        $error("lane %0d: free descriptor marked newest of its flow", LANE);
      if (entry_head != entry_tail && !head_done && state[head_desc] == D_FREE)
        $error("lane %0d: reclaim head held by free descriptor %0d", LANE, head_desc);
    end
  end
`endif

endmodule
