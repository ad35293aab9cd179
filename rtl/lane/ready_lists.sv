// Ready lists

module ready_lists
  import cgnat_pkg::*;
  import lane_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst,

  // one frame appended per cycle
  input  logic                        append_valid,
  input  logic [3:0]                  append_desc,
  input  logic [3:0]                  append_sink,
  input  logic [8:0]                  append_words,
  input  logic                        append_short,

  // descriptor status flags and the status taken in this cycle
  input  logic [DESCRIPTORS-1:0]      known,
  input  logic [DESCRIPTORS-1:0]      bad,
  input  logic [DESCRIPTORS-1:0]      cut,
  input  logic                        status_event,
  input  logic [3:0]                  status_desc,
  input  logic                        status_bad,
  input  logic                        receive_down,
  input  logic                        down_settled,
  input  logic [1:0]                  slot_free,

  // space and descriptor pressure, and the list of the reclaim-head frame
  input  logic                        space_pressure,
  input  logic                        descriptor_pressure,
  input  logic                        oldest_listed,
  input  logic [3:0]                  oldest_sink,

  // fabric
  output logic [NUM_LISTS-1:0]        sink_request,
  output logic [NUM_LISTS-1:0][8:0]   sink_words,
  output logic [NUM_LISTS-1:0][3:0]   sink_head,
  input  logic [NUM_LISTS-1:0]        sink_offer,
  input  logic [NUM_LISTS-1:0][3:0]   sink_offer_head,
  input  logic [NUM_LISTS-1:0]        sink_offer_drop,
  output logic [NUM_LISTS-1:0]        sink_accept,
  output logic [NUM_LISTS-1:0]        sink_accept_slot,

  // accepted grants and dropped heads, a cycle after the acceptance
  output logic [1:0]                  grant_valid,
  output logic [1:0][3:0]             grant_desc,
  output logic [1:0]                  grant_complete,
  output logic                        drop_valid,
  output logic [3:0]                  drop_desc,
  output outcome_t                    drop_outcome
);

  localparam int K = NUM_LISTS;

  logic [K-1:0]      nonempty;
  logic [K-1:0][3:0] head, tail;
  logic [K-1:0][8:0] head_words;
  logic [K-1:0]      head_short, head_ok, head_known, head_bad, head_cut;
  logic [K-1:0]      now_ok, head_complete, head_dead, single, leaving;
  logic [1:0]        slot_open;
  logic [K-1:0]      load_append, load_link;
  logic [K-1:0]      pop, append_hot;

  // Each link holds the word count and short flag of the frame behind it, so a pop needs only
  // the one read of this RAM.
  (* ram_style = "distributed" *) logic [13:0] next_mem [DESCRIPTORS];   // {words, short, next}

  // A grant reserves its slot at once, while the descriptor queue sees it a cycle later.
  assign slot_open = slot_free & ~grant_valid;

  // A head may request with a good status, or as a cut-through frame while its port is up.
  function automatic logic ready(input logic known_now, input logic bad_now, input logic cut_now,
                                 input logic down);
    return (known_now && !bad_now) || (cut_now && !known_now && !down);
  endfunction

  // head readiness from the flags kept with each head
  for (genvar k = 0; k < K; k++) begin : heads
    assign now_ok[k]        = ready(head_known[k], head_bad[k], head_cut[k], receive_down);
    assign head_complete[k] = head_known[k] && !head_bad[k];
    assign head_dead[k]     = head_known[k] ? head_bad[k] : down_settled;
    assign single[k]        = head[k] == tail[k];
    assign sink_words[k]    = head_words[k];
    assign sink_head[k]     = head[k];
    assign sink_request[k]  = nonempty[k] && head_ok[k] && now_ok[k] && !leaving[k] &&
                              (slot_open[0] || (head_short[k] && slot_open[1]));
  end

  // lowest set bit
  function automatic logic [K-1:0] lowest(input logic [K-1:0] mask);
    return mask & (~mask + 1'b1);
  endfunction

  // highest set bit
  function automatic logic [K-1:0] highest(input logic [K-1:0] mask);
    logic [K-1:0] reversed, first;
    for (int k = 0; k < K; k++)
      reversed[k] = mask[K-1-k];
    first = reversed & (~reversed + 1'b1);
    for (int k = 0; k < K; k++)
      highest[k] = first[K-1-k];
  endfunction

  // lowest set bit at or above the rotation point, else the lowest
  function automatic logic [K-1:0] rotate(input logic [K-1:0] mask, input logic [K-1:0] upper);
    logic [2*K-1:0] both, first;
    both  = {mask, mask & upper};
    first = both & (~both + 1'b1);
    return first[K-1:0] | first[2*K-1:K];
  endfunction

  function automatic logic [3:0] encode(input logic [K-1:0] hot);
    encode = '0;
    for (int k = 0; k < K; k++)
      if (hot[k])
        encode = encode | 4'(k);
  endfunction

  // accept offers
  logic [K-1:0] matched, grant_short, grant_long, slot0_pick, slot1_pick, drop_pick;
  logic [K-1:0] long_pick, short_pick, second_short, above;

  always_comb begin
    for (int k = 0; k < K; k++)
      matched[k] = nonempty[k] && !leaving[k] && sink_offer_head[k] == head[k];
    grant_short = sink_offer & matched & head_ok & now_ok & head_short;
    grant_long  = sink_offer & matched & head_ok & now_ok & ~head_short;

    // Slot 0 prefers a long frame, so a short one can still use slot 1. The picks are
    // formed side by side and only selected at the end, to keep the carry chains parallel.
    slot1_pick   = slot_open[1] ? lowest(grant_short) : '0;
    long_pick    = rotate(grant_long, above);
    short_pick   = rotate(grant_short, above);
    second_short = highest(grant_short) & ~lowest(grant_short);
    if (!slot_open[0])
      slot0_pick = '0;
    else if (grant_long != '0)
      slot0_pick = long_pick;
    else if (slot_open[1])
      slot0_pick = second_short;
    else
      slot0_pick = short_pick;

    drop_pick = lowest(sink_offer_drop & matched);
  end

  assign sink_accept      = slot0_pick | slot1_pick | drop_pick;
  assign sink_accept_slot = slot1_pick;

  // Pass the grants on a cycle later, with the status seen at the acceptance. The picks are
  // registered and the heads read after them, because a head that left stays until its pop.
  logic [K-1:0] slot0_taken, slot1_taken, complete_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot0_taken <= '0;
      slot1_taken <= '0;
    end else begin
      slot0_taken <= slot0_pick;
      slot1_taken <= slot1_pick;
    end
    complete_seen <= head_complete;
  end

  always_comb begin
    grant_valid    = {slot1_taken != '0, slot0_taken != '0};
    grant_complete = {(slot1_taken & complete_seen) != '0, (slot0_taken & complete_seen) != '0};
    grant_desc     = '0;
    for (int k = 0; k < K; k++) begin
      grant_desc[0] = grant_desc[0] | (slot0_taken[k] ? head[k] : 4'd0);
      grant_desc[1] = grant_desc[1] | (slot1_taken[k] ? head[k] : 4'd0);
    end
  end

  // plan a head drop of the lane's own, a cycle ahead
  logic         plan_valid;
  logic [3:0]   plan_list, plan_desc, scan;
  logic         plan_pressure;
  logic         plan_go;
  logic [K-1:0] plan_hot;
  logic         pressure_ready, space_ready;
  logic [3:0]   pressure_list, pressure_desc;

  // Skip a planned drop in any cycle with a drop offer or an offer for the same list.
  assign plan_hot = K'(1) << plan_list;
  assign plan_go  = plan_valid && sink_offer_drop == '0 && nonempty[plan_list] && !leaving[plan_list] &&
                    head[plan_list] == plan_desc && (plan_pressure || head_dead[plan_list]) &&
                    (sink_offer & plan_hot) == '0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      plan_valid <= 1'b0;
      scan       <= '0;
    end else begin
      scan <= scan == 4'(K - 1) ? '0 : scan + 4'd1;

      // A dead head goes first, then a head dropped for space, then for descriptors.
      plan_valid    <= 1'b0;
      plan_pressure <= 1'b0;
      if (nonempty[scan] && !leaving[scan] && head_dead[scan]) begin
        plan_valid <= 1'b1;
        plan_list  <= scan;
        plan_desc  <= head[scan];
      end else if (space_ready) begin
        plan_valid    <= 1'b1;
        plan_pressure <= 1'b1;
        plan_list     <= oldest_sink;
        plan_desc     <= head[oldest_sink];
      end else if (pressure_ready) begin
        plan_valid    <= 1'b1;
        plan_pressure <= 1'b1;
        plan_list     <= pressure_list;
        plan_desc     <= pressure_desc;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Pressure drop
  //
  // Under space pressure the head of the list that holds the reclaim-head frame is dropped,
  // because only that frame returns space through the in-order reclaim. Under descriptor
  // pressure the list with the most frames loses its head. Either list must take part: its head
  // has asked for its sink while other sources held it, for two ticks of 32 cycles with four
  // frames or more in the list, or for six ticks. A list for an egress that is not oversubscribed never gets
  // there, because its head waits for at most three minimum frames of other lanes. The wait is
  // held, neither counted nor restarted, while the lane's own slots keep the head from asking or
  // its sink carries the lane's own frame, since neither says anything about the egress. The
  // scan looks at one list per cycle, and each pass that ends offers at most one drop. The head
  // behind a pressure drop keeps the wait of the one before, so a list whose sink is
  // oversubscribed loses a head every pass or two.
  localparam int PART_FRAMES = 4;
  localparam int SHORT_TICKS = 2;
  localparam int LONG_TICKS  = 6;

  logic [4:0]        wait_tick;
  logic [K-1:0][2:0] wait_ticks;
  logic [K-1:0][4:0] list_frames;
  logic [K-1:0]      takes_part, pressure_left, stalled, slot_wait, own_busy, wait_held;
  logic [1:0][K-1:0] slot_list;
  logic [4:0]        scan_frames, most_frames;
  logic              scan_part, most_valid, most_part;
  logic [3:0]        scan_list, scan_desc, most_list, most_desc;

  assign space_ready    = space_pressure && oldest_listed && scan_list == '0 && takes_part[oldest_sink];
  assign pressure_ready = descriptor_pressure && scan_list == '0 && most_valid && most_part;
  assign pressure_list  = most_list;
  assign pressure_desc  = most_desc;

  // Remember the list that each slot carries until the slot is free again. It is taken from the
  // registered grant, which keeps it off the acceptance path, and the list is leaving until then.
  always_ff @(posedge core_clk) begin
    if (slot0_taken != '0)
      slot_list[0] <= slot0_taken;
    if (slot1_taken != '0)
      slot_list[1] <= slot1_taken;
  end

  assign own_busy  = (slot_free[0] ? '0 : slot_list[0]) | (slot_free[1] ? '0 : slot_list[1]);
  assign slot_wait = nonempty & ~leaving & head_ok & now_ok & ~sink_request;
  assign stalled   = nonempty & ~leaving & ~sink_request & ~slot_wait;
  assign wait_held = slot_wait | own_busy;

  for (genvar k = 0; k < K; k++) begin : part
    assign takes_part[k] = nonempty[k] && !leaving[k] &&
                           ((wait_ticks[k] >= 3'(SHORT_TICKS) && list_frames[k] >= 5'(PART_FRAMES)) ||
                            wait_ticks[k] == 3'(LONG_TICKS));
  end

  // count the head's wait in ticks of 32 cycles
  always_ff @(posedge core_clk)
    for (int k = 0; k < K; k++)
      if (core_rst || load_append[k] || (load_link[k] && !pressure_left[k]) || stalled[k])
        wait_ticks[k] <= '0;
      else if (wait_tick == '1 && !wait_held[k] && wait_ticks[k] != 3'(LONG_TICKS))
        wait_ticks[k] <= wait_ticks[k] + 3'd1;

  // count the frames of each list, up to all 16 descriptors
  always_ff @(posedge core_clk)
    for (int k = 0; k < K; k++)
      if (core_rst)
        list_frames[k] <= '0;
      else if (append_hot[k] && !pop[k])
        list_frames[k] <= list_frames[k] + 5'd1;
      else if (pop[k] && !append_hot[k])
        list_frames[k] <= list_frames[k] - 5'd1;

  // Register the scanned list, then keep the one with the most frames. Of equal lists the first
  // that takes part is kept, else the first.
  always_ff @(posedge core_clk) begin
    wait_tick   <= core_rst ? '0 : wait_tick + 5'd1;
    scan_list   <= scan;
    scan_desc   <= head[scan];
    scan_frames <= nonempty[scan] && !leaving[scan] ? list_frames[scan] : '0;
    scan_part   <= takes_part[scan];
    if (core_rst) begin
      most_valid <= 1'b0;
    end else if (scan_frames != '0 && (scan_list == '0 || !most_valid || scan_frames > most_frames ||
                                       (scan_frames == most_frames && scan_part && !most_part))) begin
      most_valid  <= 1'b1;
      most_part   <= scan_part;
      most_list   <= scan_list;
      most_desc   <= scan_desc;
      most_frames <= scan_frames;
    end else if (scan_list == '0) begin
      most_valid <= 1'b0;
    end
  end
  // ---------------------------------------------------------------------------------------

  // report the dropped head a cycle later
  always_ff @(posedge core_clk) begin
    if (core_rst)
      drop_valid <= 1'b0;
    else
      drop_valid <= drop_pick != '0 || plan_go;
    drop_desc    <= drop_pick != '0 ? head[encode(drop_pick)] : plan_desc;
    drop_outcome <= OUT_STATUS;
    if (drop_pick != '0)
      drop_outcome <= OUT_NO_ROOM;
    else if (plan_pressure)
      drop_outcome <= OUT_PRESSURE;
  end

  // Pop one list per cycle, the lowest-numbered first, two cycles after its head left. The pop
  // and the head that it reads are registered, which keeps the acceptance and the pick off the
  // link read. A list whose head has left neither requests nor accepts until it is popped.
  logic [3:0]   pop_desc;
  logic [13:0]  link;

  assign link = next_mem[pop_desc];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      leaving       <= '0;
      pop           <= '0;
      pressure_left <= '0;
    end else begin
      leaving       <= (leaving & ~pop) | slot0_pick | slot1_pick | drop_pick | (plan_go ? plan_hot : '0);
      pop           <= lowest(leaving & ~pop);
      pressure_left <= (pressure_left & ~pop) | (plan_go && plan_pressure ? plan_hot : '0);
    end
    pop_desc <= head[encode(lowest(leaving & ~pop))];
  end

  always_comb
    for (int k = 0; k < K; k++)
      append_hot[k] = append_valid && append_sink == 4'(k);

  // Link only behind a tail that is still in the list, because the tail of an empty list
  // names a descriptor that may meanwhile sit in another list.
  always_ff @(posedge core_clk)
    if (append_valid && nonempty[append_sink])
      next_mem[tail[append_sink]] <= {append_words, append_short, append_desc};

  // read the flags of a head about to be loaded
  logic [3:0] link_desc;
  logic       append_known, append_bad, append_cut, append_event;
  logic       link_known, link_bad, link_cut, link_event;

  assign link_desc    = link[3:0];
  assign append_known = known[append_desc];
  assign append_bad   = bad[append_desc];
  assign append_cut   = cut[append_desc];
  assign append_event = status_event && status_desc == append_desc;
  assign link_known   = known[link_desc];
  assign link_bad     = bad[link_desc];
  assign link_cut     = cut[link_desc];
  assign link_event   = status_event && status_desc == link_desc;

  // Register each head's readiness from the flags of the head it will have in the next cycle,
  // so a head that becomes ready requests a cycle late. The request and the acceptance also
  // take the current readiness, so a head whose status has turned bad, or a cut-through head
  // whose port has gone down, is never granted.
  always_comb
    for (int k = 0; k < K; k++) begin
      load_append[k] = append_hot[k] && (!nonempty[k] || (pop[k] && single[k]));
      load_link[k]   = pop[k] && !single[k];
    end

  always_ff @(posedge core_clk)
    for (int k = 0; k < K; k++) begin
      if (load_append[k]) begin
        head_words[k] <= append_words;
        head_short[k] <= append_short;
        head_ok[k]    <= ready(append_known, append_bad, append_cut, receive_down);
        head_known[k] <= append_known || append_event;
        head_bad[k]   <= append_event ? status_bad : append_bad;
        head_cut[k]   <= append_cut && !(receive_down && !append_known);
      end else if (load_link[k]) begin
        head_words[k] <= link[13:5];
        head_short[k] <= link[4];
        head_ok[k]    <= ready(link_known, link_bad, link_cut, receive_down);
        head_known[k] <= link_known || link_event;
        head_bad[k]   <= link_event ? status_bad : link_bad;
        head_cut[k]   <= link_cut && !(receive_down && !link_known);
      end else begin
        head_ok[k] <= now_ok[k];
        if (status_event && status_desc == head[k]) begin
          head_known[k] <= 1'b1;
          head_bad[k]   <= status_bad;
        end
        if (receive_down && !head_known[k])
          head_cut[k] <= 1'b0;
      end
    end

  // Move the rotation of slot 0 a cycle after its grant, which no other grant can follow
  // before the slot is free again.
  logic [K-1:0] slot0_granted;

  assign slot0_granted = slot0_taken;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      nonempty <= '0;
      above    <= '0;
      head     <= '0;
      tail     <= '0;
    end else begin
      if (grant_valid[0])
        above <= ~(slot0_granted | (slot0_granted - 1'b1));
      for (int k = 0; k < K; k++) begin
        if (load_append[k])
          head[k] <= append_desc;
        else if (load_link[k])
          head[k] <= link_desc;
        if (append_hot[k]) begin
          tail[k]     <= append_desc;
          nonempty[k] <= 1'b1;
        end else if (pop[k] && single[k]) begin
          nonempty[k] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // interface checks
  always @(posedge core_clk) begin
    if (!core_rst) begin
      if ((sink_offer & sink_offer_drop) != '0)
        $error("ready_lists: grant and drop offered together");
      if (append_valid && append_sink >= 4'(K))
        $error("ready_lists: append to list %0d", append_sink);
      for (int k = 0; k < K; k++)
        if (nonempty[k] != (list_frames[k] != '0))
          $error("ready_lists: list %0d counts %0d frames", k, list_frames[k]);
      for (int k = 0; k < K; k++)
        if (sink_accept[k] && !sink_offer[k] && !sink_offer_drop[k])
          $error("ready_lists: list %0d accepted without an offer", k);
    end
  end
`endif

endmodule
