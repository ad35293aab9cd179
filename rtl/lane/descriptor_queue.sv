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

  // ingress reclaim
  output logic [10:0]           release_count,
  input  logic [10:0]           read_count,

  // transfer slots
  input  logic [1:0]            slot_idle,
  output logic [1:0]            slot_load,
  output transfer_job_t         slot_job,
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

  typedef enum logic [3:0] {
    D_FREE, D_LOOKUP, D_NB_PENDING, D_NB_WAIT, D_PARKED, D_INSERT, D_READY, D_MOVING, D_DONE
  } desc_state_t;

  // descriptor flags, scanned in parallel
  desc_state_t [N-1:0]           state;
  logic [N-1:0]                  cut;
  logic [N-1:0]                  host;
  exception_t [N-1:0]            reason;
  outcome_t [N-1:0]              outcome;
  logic [N-1:0]                  st_known;
  bad_kind_t [N-1:0]             bad_kind;
  logic [N-1:0][FLOW_HASH_W-1:0] flow_hash;
  logic [N-1:0][N-1:0]           depends;
  logic [N-1:0]                  blocked;
  logic [N-1:0]                  passed;

  // descriptor fields, read by index
  logic [10:0] start_mem      [N];
  logic [11:0] length_mem     [N];   // {length rule, egress length}
  int_key_t    key_mem        [N];
  logic [34:0] rewrite_mem    [N];   // {IP partial sum, layer 4 partial sum, kind, UDP zero}
  logic [49:0] result_mem     [N];   // {egress port, new address, new port}
  logic [47:0] mac_mem        [N];
  logic [11:0] status_len_mem [N];

  // queue pointers, binary and one-hot
  logic [3:0]   head, tail, status_ptr;
  logic [N-1:0] head_hot, tail_hot, status_hot, from_head;
  logic [4:0]   count;
  logic [4:0]   status_count;
  logic         full;

  logic [10:0]  release_point;

  assign full = count == 5'(N);

  // oldest set bit: the lowest at or after head, else the lowest
  function automatic logic [N-1:0] oldest(input logic [N-1:0] mask, input logic [N-1:0] upper,
                                          input logic upper_any);
    logic [N-1:0] pool;
    pool = upper_any ? upper : mask;
    return pool & (~pool + 1'b1);
  endfunction

  function automatic logic [3:0] encode(input logic [N-1:0] hot);
    encode = '0;
    for (int i = 0; i < N; i++)
      if (hot[i])
        encode = encode | 4'(i);
  endfunction

  // scan descriptors
  logic [N-1:0] ready_now, eligible_dispatch, eligible_insert, eligible_neighbour, same_flow;
  logic [N-1:0] done, parked_now, known_bad, lookup_hot, insert_hot, neighbour_hot;
  logic [N-1:0] slot_granted_hot, slot_finished_hot;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      done[i]               = state[i] == D_DONE;
      parked_now[i]         = state[i] == D_PARKED;
      known_bad[i]          = st_known[i] && bad_kind[i] != BAD_NONE;
      ready_now[i]          = state[i] == D_READY;
      eligible_dispatch[i]  = ready_now[i] && !blocked[i] &&
                              (cut[i] ? !known_bad[i] : st_known[i] && !known_bad[i]);
      eligible_insert[i]    = state[i] == D_PARKED && st_known[i] && !known_bad[i];
      eligible_neighbour[i] = state[i] == D_NB_PENDING;
      same_flow[i]          = state[i] != D_FREE && !passed[i] && flow_hash[i] == parse.flow_hash;
    end
  end

  // handshakes
  logic         parse_fire, status_gap, retire;
  logic         insert_busy, insert_load, insert_live, neighbour_busy, neighbour_load;
  logic         fetch_live, fetch_valid, sum_valid, fold_valid, finish_valid;
  logic [3:0]   fetch_desc;
  logic         fetch_slot;

  logic [3:0]   neighbour_desc;
  logic [N-1:0] dispatch_pick, insert_pick, neighbour_pick;
  logic [N-1:0] fetch_hot, insert_pick_hot, neighbour_pick_hot;
  logic         dispatch_busy, dispatch_fire, dispatch_to;
  logic         insert_fire, neighbour_fire;
  logic [4:0]   parked;

  assign fetch_desc     = encode(fetch_hot);
  assign insert_desc    = encode(insert_pick_hot);
  assign neighbour_desc = encode(neighbour_pick_hot);

  logic           insert_hold_valid;
  logic [3:0]     insert_hold_desc;
  insert_result_t insert_hold_result;
  record_t        insert_hold_record;
  logic           insert_apply;

  assign parse_ready  = enable && !full && !lookup_valid;
  assign parse_fire   = parse_valid && parse_ready;
  assign status_take  = enable && status_valid && status_count != count && !status_gap;
  assign retire       = (head_hot & st_known & done) != '0;
  assign insert_apply = insert_hold_valid && !lookup_resp_valid;

  // Eligibility is registered, and a pick takes effect a cycle later from its
  // registered index, to keep the scan, the pick and the state update in separate
  // cycles. A picked descriptor dropped in between is skipped at that point. A
  // picked descriptor stays in the eligible sets for two more cycles, which is
  // safe because the dispatcher and the insert and neighbour requests stay busy
  // for longer than that after a pick.
  logic [N-1:0] dispatch_ready, insert_ready_set, neighbour_ready_set;
  logic [N-1:0] dispatch_upper, insert_upper, neighbour_upper;
  logic         dispatch_upper_any, insert_upper_any, neighbour_upper_any;
  logic [N-1:0] next_from_head, dispatch_next, insert_next, neighbour_next;

  always_comb begin
    next_from_head = from_head;
    if (retire)
      next_from_head = head_hot[N-1] ? '1 : from_head & ~head_hot;
    dispatch_next  = eligible_dispatch;
    insert_next    = eligible_insert;
    neighbour_next = eligible_neighbour;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dispatch_ready      <= '0;
      insert_ready_set    <= '0;
      neighbour_ready_set <= '0;
      dispatch_upper      <= '0;
      insert_upper        <= '0;
      neighbour_upper     <= '0;
      dispatch_upper_any  <= 1'b0;
      insert_upper_any    <= 1'b0;
      neighbour_upper_any <= 1'b0;
    end else begin
      dispatch_ready      <= dispatch_next;
      insert_ready_set    <= insert_next;
      neighbour_ready_set <= neighbour_next;
      dispatch_upper      <= dispatch_next & next_from_head;
      insert_upper        <= insert_next & next_from_head;
      neighbour_upper     <= neighbour_next & next_from_head;
      dispatch_upper_any  <= (dispatch_next & next_from_head) != '0;
      insert_upper_any    <= (insert_next & next_from_head) != '0;
      neighbour_upper_any <= (neighbour_next & next_from_head) != '0;
    end
  end

  assign dispatch_pick  = oldest(dispatch_ready, dispatch_upper, dispatch_upper_any);
  assign insert_pick    = oldest(insert_ready_set, insert_upper, insert_upper_any);
  assign neighbour_pick = oldest(neighbour_ready_set, neighbour_upper, neighbour_upper_any);

  assign dispatch_to    = !slot_idle[0];
  assign dispatch_fire  = dispatch_pick != '0 && slot_idle != '0 && !dispatch_busy;
  assign insert_fire    = SUBSCRIBER && insert_pick != '0 && !insert_busy;
  assign neighbour_fire = !SUBSCRIBER && neighbour_pick != '0 && !neighbour_busy;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      lookup_hot[i]         = lookup_resp_valid && lookup_resp_desc == 4'(i);
      insert_hot[i]         = insert_apply && insert_hold_desc == 4'(i);
      neighbour_hot[i]      = neighbour_resp_valid && neighbour_desc == 4'(i);
      slot_granted_hot[i]   = (slot_granted[0] && slot_desc[0] == 4'(i)) ||
                              (slot_granted[1] && slot_desc[1] == 4'(i));
      slot_finished_hot[i]  = (slot_finished[0] && slot_desc[0] == 4'(i)) ||
                              (slot_finished[1] && slot_desc[1] == 4'(i));
    end
  end

  // map a table record to the egress port and new values
  logic [NUM_EXT_ADDR-1:0][31:0] ext_addr;
  logic [NUM_EXT_ADDR-1:0][2:0]  addr_owner;

  assign ext_addr   = global_config.ext_addr;
  assign addr_owner = global_config.addr_owner;

  function automatic logic [49:0] translate(input record_t record);
    logic [1:0]  index;
    logic [2:0]  owner;
    index = record.ext_index;
    owner = addr_owner[index];
    if (SUBSCRIBER)
      return {owner[1:0], ext_addr[index], record.ext_port};
    else
      return {record.sub_port, record.int_addr, record.int_port};
  endfunction

  // classify the frame status
  bad_kind_t   status_kind;
  logic [11:0] status_length_rule;

  assign status_length_rule = length_mem[status_ptr];

  always_comb begin
    if (!status.good && status.fcs_error)
      status_kind = BAD_FCS;
    else if (!status.good && status.aborted)
      status_kind = BAD_ABORTED;
    else if (!status.good && status.overflow)
      status_kind = BAD_OVERFLOW;
    else if (!status.good)
      status_kind = BAD_LENGTH;
    else if (status_length_rule[11] && {1'b0, status_length_rule[10:0]} > status.length)
      status_kind = BAD_MALFORMED;
    else
      status_kind = BAD_NONE;
  end

  // write descriptor fields
  always_ff @(posedge core_clk) begin
    if (parse_fire) begin
      start_mem[tail]   <= release_point + 11'(10'(parse.start - release_point[9:0]));
      length_mem[tail]  <= {parse.length_rule, parse.length};
      rewrite_mem[tail] <= {parse.ip_partial, parse.l4_partial, parse.l4_kind, parse.udp_zero};
    end
    if (SUBSCRIBER && parse_fire)
      key_mem[tail] <= {parse.key_addr, parse.key_port, parse.key_proto};
    if (lookup_resp_valid)
      result_mem[lookup_resp_desc] <= translate(lookup_resp_record);
    else if (insert_apply)
      result_mem[insert_hold_desc] <= translate(insert_hold_record);
    if (!SUBSCRIBER && neighbour_resp_valid)
      mac_mem[neighbour_desc] <= neighbour_resp_mac;
    if (status_take)
      status_len_mem[status_ptr] <= status.length;
  end

  // advance descriptor states
  logic [N-1:0][N-1:0] depends_next;
  logic                park_full;

  assign park_full = parked >= 5'(MAX_PARKED);

  always_comb begin
    for (int i = 0; i < N; i++)
      depends_next[i] = (parse_fire && tail_hot[i]) ? same_flow : depends[i] & ~passed;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < N; i++) begin
      depends[i] <= depends_next[i];
      blocked[i] <= depends_next[i] != '0;
    end

    if (core_rst) begin
      for (int i = 0; i < N; i++)
        state[i] <= D_FREE;
      passed <= '1;
    end else begin
      for (int i = 0; i < N; i++) begin
        // drop a waiting frame once its status is bad
        if ((state[i] == D_PARKED || state[i] == D_READY) && known_bad[i]) begin
          state[i]   <= D_DONE;
          outcome[i] <= OUT_STATUS;
          passed[i]  <= 1'b1;
        end

        // lookup result
        if (lookup_hot[i]) begin
          if (lookup_resp_result == RESULT_HIT) begin
            if (SUBSCRIBER)
              state[i] <= D_READY;
            else
              state[i] <= D_NB_PENDING;
            cut[i] <= 1'b1;
          end else if (SUBSCRIBER && lookup_resp_result == RESULT_UNCORRECTABLE) begin
            state[i]  <= D_READY;
            host[i]   <= 1'b1;
            reason[i] <= EXC_UNCORRECTABLE;
          end else if (SUBSCRIBER && !park_full && !known_bad[i]) begin
            state[i] <= D_PARKED;
          end else begin
            state[i]  <= D_DONE;
            passed[i] <= 1'b1;
            if (SUBSCRIBER && !known_bad[i])
              outcome[i] <= OUT_PARK_FULL;
            else if (SUBSCRIBER)
              outcome[i] <= OUT_STATUS;
            else
              outcome[i] <= OUT_INBOUND_MISS;
          end
        end

        // insert request and result
        if (insert_live && insert_pick_hot[i])
          state[i] <= D_INSERT;
        if (insert_hot[i]) begin
          state[i] <= D_READY;
          if (insert_hold_result == INSERT_FAILED) begin
            host[i]   <= 1'b1;
            reason[i] <= EXC_INSERT_FAIL;
          end
        end

        // neighbour request and result
        if (neighbour_load && neighbour_pick_hot[i])
          state[i] <= D_NB_WAIT;
        if (neighbour_hot[i]) begin
          state[i] <= D_READY;
          if (!neighbour_resp_hit) begin
            cut[i]    <= 1'b0;
            host[i]   <= 1'b1;
            reason[i] <= EXC_NO_NEIGHBOUR;
          end
        end

        if (status_take && status_hot[i]) begin
          st_known[i] <= 1'b1;
          bad_kind[i] <= status_kind;
        end

        // departure
        if (fetch_live && fetch_hot[i])
          state[i] <= D_MOVING;
        if (slot_granted_hot[i])
          passed[i] <= 1'b1;
        if (slot_finished_hot[i]) begin
          state[i]   <= D_DONE;
          outcome[i] <= outcome_t'(slot_outcome[0]);
          if (slot_finished[1] && slot_desc[1] == 4'(i))
            outcome[i] <= outcome_t'(slot_outcome[1]);
          passed[i]  <= 1'b1;
        end

        if (retire && head_hot[i])
          state[i] <= D_FREE;

        // new frame from the parser
        if (parse_fire && tail_hot[i]) begin
          cut[i]       <= 1'b0;
          host[i]      <= parse.host;
          reason[i]    <= parse.reason;
          outcome[i]   <= parse.drop;
          st_known[i]  <= 1'b0;
          bad_kind[i]  <= BAD_NONE;
          flow_hash[i] <= parse.flow_hash;
          if (parse.lookup) begin
            state[i]  <= D_LOOKUP;
            passed[i] <= 1'b0;
          end else if (parse.host) begin
            state[i]  <= D_READY;
            passed[i] <= 1'b0;
          end else begin
            state[i]  <= D_DONE;
            passed[i] <= 1'b1;
          end
        end
      end
    end
  end

  // count parked frames
  logic park_enter, park_leave_insert, park_leave_status;

  always_comb begin
    park_enter        = 1'b0;
    park_leave_status = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (lookup_hot[i] && SUBSCRIBER && lookup_resp_result != RESULT_HIT &&
          lookup_resp_result != RESULT_UNCORRECTABLE && !park_full && !known_bad[i])
        park_enter = 1'b1;
      if (state[i] == D_PARKED && known_bad[i])
        park_leave_status = 1'b1;
    end
    park_leave_insert = insert_apply;
  end

  // queue pointers and requests
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head              <= '0;
      tail              <= '0;
      status_ptr        <= '0;
      head_hot          <= N'(1);
      tail_hot          <= N'(1);
      status_hot        <= N'(1);
      from_head         <= '1;
      count             <= '0;
      status_count      <= '0;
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
      if (parse_fire) begin
        tail     <= tail + 4'd1;
        tail_hot <= {tail_hot[N-2:0], tail_hot[N-1]};
      end
      if (retire) begin
        head      <= head + 4'd1;
        head_hot  <= {head_hot[N-2:0], head_hot[N-1]};
        from_head <= next_from_head;
      end
      count        <= count + 5'(parse_fire) - 5'(retire);
      status_count <= status_count + 5'(status_take) - 5'(retire);

      // Leave a cycle after each take so that status_valid reflects it.
      status_gap <= status_take;
      if (status_take) begin
        status_ptr <= status_ptr + 4'd1;
        status_hot <= {status_hot[N-2:0], status_hot[N-1]};
      end

      parked <= parked + 5'(park_enter) - 5'(park_leave_insert) - 5'(park_leave_status);

      if (parse_fire && parse.lookup) begin
        lookup_valid <= 1'b1;
        lookup_desc  <= tail;
        lookup_addr  <= parse.key_addr;
        lookup_index <= parse.key_index;
        lookup_port  <= parse.key_port;
        lookup_proto <= parse.key_proto;
      end else if (lookup_ready) begin
        lookup_valid <= 1'b0;
      end

      // pick a parked frame, then read its key
      insert_load <= insert_fire;
      if (insert_fire) begin
        insert_busy <= 1'b1;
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

      neighbour_load <= neighbour_fire;
      if (neighbour_fire) begin
        neighbour_busy <= 1'b1;
        neighbour_pick_hot <= neighbour_pick;
      end
      if (neighbour_load) begin
        neighbour_valid <= 1'b1;
        neighbour_addr  <= result_mem[neighbour_desc][47:16];
      end else if (neighbour_ready) begin
        neighbour_valid <= 1'b0;
      end
      if (neighbour_resp_valid)
        neighbour_busy <= 1'b0;
    end
  end

  // Follow the buffer's own read pointer until it has resynchronized, so that
  // both agree when the buffer starts to use release_count.
  always_ff @(posedge core_clk) begin
    if (!enable)
      release_point <= read_count;
    else if (count != '0)
      release_point <= start_mem[head];
  end

  assign release_count = release_point;

  // dispatch pipeline, one job at a time: fetch, sum, fold, load
  logic [17:0]   ip_sum, l4_sum;
  logic          udp_zero;
  transfer_job_t fetch_job, sum_job, finish_job;
  logic [49:0]   fetch_result;
  logic [34:0]   fetch_rewrite;

  assign dispatch_busy = fetch_valid || sum_valid || fold_valid || finish_valid;
  assign fetch_live    = fetch_valid && (fetch_hot & ready_now & ~known_bad) != '0;
  assign insert_live   = insert_load && (insert_pick_hot & parked_now & ~known_bad) != '0;

  // gather the descriptor
  logic [49:0] result_word;
  logic [1:0]  egress;
  logic [2:0]  mac_port;

  always_comb begin
    result_word = result_mem[fetch_desc];
    egress      = result_word[49:48];
    mac_port    = SUBSCRIBER ? {1'b1, egress} : {1'b0, egress};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fetch_valid  <= 1'b0;
      sum_valid    <= 1'b0;
      fold_valid   <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      fetch_valid  <= dispatch_fire;
      sum_valid    <= fetch_live;
      fold_valid   <= sum_valid;
      finish_valid <= fold_valid;
    end

    if (dispatch_fire) begin
      fetch_hot  <= dispatch_pick;
      fetch_slot <= dispatch_to;
    end

    fetch_job.desc        <= fetch_desc;
    fetch_job.start       <= start_mem[fetch_desc];
    fetch_job.host        <= host[fetch_desc];
    fetch_job.reason      <= exception_t'(reason[fetch_desc]);
    fetch_job.sink        <= host[fetch_desc] ? 4'(HOST_SINK) : {1'b0, mac_port};
    fetch_job.length      <= host[fetch_desc] ? status_len_mem[fetch_desc]
                                              : {1'b0, length_mem[fetch_desc][10:0]};
    fetch_job.new_addr    <= result_word[47:16];
    fetch_job.new_port    <= result_word[15:0];
    fetch_job.source_mac  <= port_config[mac_port].port_mac;
    fetch_job.dest_mac    <= SUBSCRIBER ? port_config[mac_port].next_hop_mac : mac_mem[fetch_desc];
    fetch_job.ip_checksum <= '0;
    fetch_job.l4_checksum <= '0;
    fetch_job.l4_kind     <= L4_NONE;
    fetch_result          <= result_word;
    fetch_rewrite         <= rewrite_mem[fetch_desc];

    // add the new address and port into the partial sums
    sum_job         <= fetch_job;
    sum_job.l4_kind <= l4_kind_t'(fetch_rewrite[2:1]);
    udp_zero        <= fetch_rewrite[0];
    ip_sum <= 18'(fetch_rewrite[34:19]) + 18'(fetch_result[47:32]) + 18'(fetch_result[31:16]);
    if (l4_kind_t'(fetch_rewrite[2:1]) == L4_ICMP)
      l4_sum <= 18'(fetch_rewrite[18:3]) + 18'(fetch_result[15:0]);
    else
      l4_sum <= 18'(fetch_rewrite[18:3]) + 18'(fetch_result[47:32]) + 18'(fetch_result[31:16]) +
                18'(fetch_result[15:0]);

    // A UDP checksum of zero stays zero, and a computed zero is sent as 0xFFFF.
    finish_job             <= sum_job;
    finish_job.ip_checksum <= ~fold16(20'(ip_sum));
    if (sum_job.l4_kind == L4_UDP && udp_zero)
      finish_job.l4_checksum <= '0;
    else if (sum_job.l4_kind == L4_UDP && fold16(20'(l4_sum)) == 16'hFFFF)
      finish_job.l4_checksum <= 16'hFFFF;
    else
      finish_job.l4_checksum <= ~fold16(20'(l4_sum));
  end

  assign slot_load = finish_valid ? (fetch_slot ? 2'b10 : 2'b01) : 2'b00;
  assign slot_job  = finish_job;

  // status seen by each slot
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      slot_status_known[s] <= st_known[slot_desc[s]];
      slot_bad_kind[s]     <= bad_kind[slot_desc[s]];
    end
  end

  // count frame outcomes at reclaim
  outcome_t  head_outcome;
  bad_kind_t head_bad;

  assign head_outcome = outcome_t'(outcome[head]);
  assign head_bad     = bad_kind_t'(bad_kind[head]);

  always_ff @(posedge core_clk) begin
    events <= '0;
    if (!core_rst) begin
      if (retire) begin
        events.frame           <= 1'b1;
        events.cut_through_bad <= head_outcome == OUT_CUT_BAD;
        case (head_bad)
          BAD_FCS:       events.drop_fcs       <= 1'b1;
          BAD_LENGTH:    events.drop_length    <= 1'b1;
          BAD_ABORTED:   events.drop_aborted   <= 1'b1;
          BAD_OVERFLOW:  events.drop_overflow  <= 1'b1;
          BAD_MALFORMED: events.drop_malformed <= 1'b1;
          default: begin
            events.forwarded         <= head_outcome == OUT_FORWARD;
            events.to_host           <= head_outcome == OUT_HOST;
            events.drop_not_for_box  <= head_outcome == OUT_NOT_FOR_BOX;
            events.drop_malformed    <= head_outcome == OUT_MALFORMED;
            events.drop_policy       <= head_outcome == OUT_POLICY;
            events.drop_inbound_miss <= head_outcome == OUT_INBOUND_MISS;
            events.drop_park_full    <= head_outcome == OUT_PARK_FULL;
            events.drop_no_room      <= head_outcome == OUT_NO_ROOM;
          end
        endcase
      end
      events.lookup_hit     <= lookup_resp_valid && lookup_resp_result == RESULT_HIT;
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
      if (insert_apply && state[insert_hold_desc] != D_INSERT)
        $error("lane %0d: insert result for descriptor %0d not waiting", LANE, insert_hold_desc);
      if (neighbour_resp_valid && !neighbour_busy)
        $error("lane %0d: neighbour result without request", LANE);
      if (parked_scan != int'(parked))
        $error("lane %0d: parked count %0d, descriptors say %0d", LANE, parked, parked_scan);
      if (int'(parked) > MAX_PARKED)
        $error("lane %0d: %0d parked frames", LANE, parked);
    end
  end
`endif

endmodule
