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

  // descriptor flags and slot state
  input  logic [DESCRIPTORS-1:0]      request_ok,
  input  logic [DESCRIPTORS-1:0]      complete_ok,
  input  logic [DESCRIPTORS-1:0]      dead,
  input  logic [1:0]                  slot_free,

  // buffer pressure and the list of the oldest frame
  input  logic                        pressure,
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
  // Keep both RAMs in LUT RAM with one copy per list, which yosys would otherwise build from
  // flip-flops and wide multiplexers because of the nine read ports.
  (* ram_style = "distributed" *) logic [4:0] next_mem  [DESCRIPTORS];   // {short, next}
  (* ram_style = "distributed" *) logic [8:0] words_mem [DESCRIPTORS];

  logic [K-1:0][3:0] head_next, head_coming;
  logic [K-1:0]      head_short, head_ok, same_ok, head_complete, next_short, single;
  logic [1:0]        slot_open;
  logic [K-1:0]      popped;

  // A grant reserves its slot at once, while the descriptor queue sees it a cycle later.
  assign slot_open = slot_free & ~grant_valid;

  // read each head's fields, one RAM copy per list
  for (genvar k = 0; k < K; k++) begin : heads
    assign head_next[k]     = next_mem[head[k]][3:0];
    assign next_short[k]    = next_mem[head[k]][4];
    assign head_complete[k] = complete_ok[head[k]];
    assign single[k]        = head[k] == tail[k];
    assign sink_words[k]    = nonempty[k] ? words_mem[head[k]] : 9'd0;
    assign sink_head[k]  = head[k];
    assign sink_request[k] = nonempty[k] && head_ok[k] && same_ok[k] && !popped[k] &&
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
      matched[k] = nonempty[k] && !popped[k] && sink_offer_head[k] == head[k];
    grant_short = sink_offer & matched & head_ok & same_ok & head_short;
    grant_long  = sink_offer & matched & head_ok & same_ok & ~head_short;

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

  // pass the grants on a cycle later, with the status seen at the acceptance
  logic [1:0][3:0] accept_desc;
  logic [1:0]      accept_complete;

  always_comb begin
    accept_desc     = '0;
    accept_complete = '0;
    for (int k = 0; k < K; k++) begin
      accept_desc[0]     = accept_desc[0] | (slot0_pick[k] ? head[k] : 4'd0);
      accept_desc[1]     = accept_desc[1] | (slot1_pick[k] ? head[k] : 4'd0);
      accept_complete[0] = accept_complete[0] | (slot0_pick[k] && head_complete[k]);
      accept_complete[1] = accept_complete[1] | (slot1_pick[k] && head_complete[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      grant_valid <= '0;
    else
      grant_valid <= {slot1_pick != '0, slot0_pick != '0};
    grant_desc     <= accept_desc;
    grant_complete <= accept_complete;
  end

  // plan a head drop of the lane's own, a cycle ahead
  logic         plan_valid;
  logic [3:0]   plan_list, plan_desc, scan;
  logic         plan_pressure;
  logic [2:0]   holdoff;
  logic         plan_go;
  logic [K-1:0] plan_hot;

  // Skip a planned drop in any cycle with a drop offer or an offer for the same list.
  assign plan_hot = K'(1) << plan_list;
  assign plan_go  = plan_valid && sink_offer_drop == '0 && nonempty[plan_list] && !popped[plan_list] &&
                    head[plan_list] == plan_desc && (plan_pressure || dead[plan_desc]) &&
                    (sink_offer & plan_hot) == '0;

  // Age the head of the oldest frame's list. A head that has only just reached its list is
  // left for its sink to offer, so the pressure drop takes only a head kept waiting.
  logic [3:0] aged_list, aged_desc;
  logic [5:0] age;
  logic       aged;

  assign aged = age == '1;

  always_ff @(posedge core_clk) begin
    aged_list <= oldest_sink;
    aged_desc <= head[oldest_sink];
    if (core_rst || !pressure || !oldest_listed || !nonempty[oldest_sink] || popped[oldest_sink] ||
        aged_list != oldest_sink || aged_desc != head[oldest_sink])
      age <= '0;
    else if (!aged)
      age <= age + 6'd1;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      plan_valid <= 1'b0;
      scan       <= '0;
      holdoff    <= '0;
    end else begin
      scan <= scan == 4'(K - 1) ? '0 : scan + 4'd1;
      if (holdoff != '0)
        holdoff <= holdoff - 3'd1;
      if (plan_go && plan_pressure)
        holdoff <= 3'd7;

      // A dead head goes first, then the list of the oldest frame under pressure.
      plan_valid    <= 1'b0;
      plan_pressure <= 1'b0;
      if (nonempty[scan] && !popped[scan] && dead[head[scan]]) begin
        plan_valid <= 1'b1;
        plan_list  <= scan;
        plan_desc  <= head[scan];
      end else if (pressure && oldest_listed && aged && holdoff == '0 && !(plan_go && plan_pressure) &&
                   nonempty[oldest_sink] && !popped[oldest_sink]) begin
        plan_valid    <= 1'b1;
        plan_pressure <= 1'b1;
        plan_list     <= oldest_sink;
        plan_desc     <= head[oldest_sink];
      end
    end
  end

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

  // Pop a list in the cycle after its head leaves, which keeps the acceptance off the list
  // update. The list neither requests nor accepts in that cycle, because its head is stale.
  logic [K-1:0] pop, append_hot;

  always_ff @(posedge core_clk)
    if (core_rst)
      popped <= '0;
    else
      popped <= slot0_pick | slot1_pick | drop_pick | (plan_go ? plan_hot : '0);

  assign pop = popped;

  always_comb
    for (int k = 0; k < K; k++)
      append_hot[k] = append_valid && append_sink == 4'(k);

  always_ff @(posedge core_clk) begin
    // Link only behind a tail that is still in the list, because the tail of an empty list
    // names a descriptor that may meanwhile sit in another list.
    if (append_valid && nonempty[append_sink])
      next_mem[tail[append_sink]] <= {append_short, append_desc};
    if (append_valid)
      words_mem[append_desc] <= append_words;
  end

  // Register each head's readiness from the head it will have in the next cycle, so a head
  // that becomes ready requests a cycle late. The request and the acceptance also take the
  // current readiness, so a head whose status has turned bad, or a cut-through head whose port
  // has gone down, is never granted. The readiness of every possible next head is read before
  // the late pop selects one.
  logic         append_ok;
  logic [K-1:0] next_ok;

  assign append_ok = request_ok[append_desc];

  always_comb
    for (int k = 0; k < K; k++) begin
      next_ok[k] = request_ok[head_next[k]];
      same_ok[k] = request_ok[head[k]];
      head_coming[k] = head[k];
      if (append_hot[k] && (!nonempty[k] || (pop[k] && single[k])))
        head_coming[k] = append_desc;
      else if (pop[k])
        head_coming[k] = head_next[k];
    end

  always_ff @(posedge core_clk)
    for (int k = 0; k < K; k++) begin
      if (pop[k]) begin
        head_ok[k]    <= append_hot[k] && single[k] ? append_ok : next_ok[k];
        head_short[k] <= append_hot[k] && single[k] ? append_short : next_short[k];
      end else begin
        head_ok[k]    <= append_hot[k] && !nonempty[k] ? append_ok : same_ok[k];
        if (append_hot[k] && !nonempty[k])
          head_short[k] <= append_short;
      end
    end

  // Move the rotation of slot 0 a cycle after its grant, which no other grant can follow
  // before the slot is free again.
  logic [K-1:0] slot0_granted;

  always_ff @(posedge core_clk)
    slot0_granted <= slot0_pick;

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
        head[k] <= head_coming[k];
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
        if (sink_accept[k] && !sink_offer[k] && !sink_offer_drop[k])
          $error("ready_lists: list %0d accepted without an offer", k);
    end
  end
`endif

endmodule
