// Frame switch fabric

module fabric
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANES = NUM_PORTS,
  parameter int SINKS = NUM_SINKS
) (
  input  logic                              core_clk,
  input  logic                              core_rst,

  // ready list heads, one per lane and sink
  input  logic [LANES-1:0][SINKS-1:0]       lane_request,
  input  logic [LANES-1:0][SINKS-1:0][8:0]  lane_words,
  input  logic [LANES-1:0][SINKS-1:0][3:0]  lane_head,
  output logic [LANES-1:0][SINKS-1:0]       lane_offer,
  output logic [LANES-1:0][SINKS-1:0]       lane_offer_drop,
  output logic [LANES-1:0][SINKS-1:0][3:0]  lane_offer_head,
  input  logic [LANES-1:0][SINKS-1:0]       lane_accept,
  input  logic [LANES-1:0][SINKS-1:0]       lane_accept_slot,

  // word buses, one per lane
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0]                  lane_slot,
  input  buf_word_t [LANES-1:0]             lane_word,

  // host injection
  input  logic                              inject_request,
  input  logic [3:0]                        inject_sink,
  input  logic [11:0]                       inject_words,
  output logic                              inject_grant,
  output logic                              inject_drop,
  input  logic                              inject_valid,
  input  buf_word_t                         inject_word,

  // egress buffers and the host exception queue
  input  logic [SINKS-1:0][11:0]            sink_free_words,
  input  logic [SINKS-1:0]                  sink_ready,
  output logic [SINKS-1:0]                  sink_write_valid,
  output buf_word_t [SINKS-1:0]             sink_write_word
);

  typedef enum logic [1:0] {
    SINK_IDLE, SINK_DECIDE, SINK_OFFER, SINK_BUSY
  } sink_state_t;

  // Only three flag codes exist (data, start, end), and two bits carry them through the switch.
  typedef struct packed {
    logic        take;
    logic [1:0]  flags;
    logic [31:0] data;
  } switch_word_t;

  localparam logic [1:0] SWITCH_START = FLAGS_START[1:0];
  localparam logic [1:0] SWITCH_END   = FLAGS_END[1:0];

  // Delay every head by one cycle, so each offer echoes the head that was current when its room
  // was checked. This holds because the offer always follows the check in the next cycle.
  always_ff @(posedge core_clk)
    lane_offer_head <= lane_head;

  logic [SINKS-1:0] inject_grant_by_sink;
  logic [SINKS-1:0] inject_drop_by_sink;

  assign inject_grant = |inject_grant_by_sink;
  assign inject_drop  = |inject_drop_by_sink;

  for (genvar k = 0; k < SINKS; k++) begin : sinks
    // Provider sinks take the subscriber lanes only, and the host sink takes no injection.
    localparam bit PROVIDER = k >= NUM_SUB_PORTS && k != HOST_SINK;
    localparam int N        = PROVIDER ? NUM_SUB_PORTS : LANES;
    localparam bit INJECT   = k != HOST_SINK;

    sink_state_t          state;
    logic [N-1:0]         request, pick, above, above_next;
    logic [2*N-1:0]       both, first;
    logic [N-1:0]         owner;
    logic                 owner_inject;
    logic                 owner_slot;
    logic                 inject_here;

    logic [N-1:0][8:0]    owner_words;
    logic [9:0]           words;
    logic                 grant;
    logic                 offer_grant;
    logic [N:0]           grant_hot, drop_hot;
    logic [N-1:0]         lane_answer, lane_answer_slot;
    logic                 accepted, accepted_slot;

    switch_word_t [N-1:0] source_word;
    switch_word_t         inject_source, word;
    logic                 busy_before, started, ending, write;

    // gather this sink's sources
    for (genvar l = 0; l < N; l++) begin : sources
      assign request[l]     = lane_request[l][k];
      assign owner_words[l] = owner[l] ? lane_words[l][k] : '0;
      assign lane_answer[l] = owner[l] && lane_accept[l][k];

      assign lane_answer_slot[l] = owner[l] && lane_accept_slot[l][k];
    end

    assign inject_here = INJECT && inject_request && inject_sink == 4'(k);

    // pick the first request after the last winner, wrapping once
    always_comb begin
      both       = {request, request & above};
      first      = both & (~both + 1'b1);
      pick       = first[N-1:0] | first[2*N-1:N];
      above_next = '0;
      for (int l = 1; l < N; l++)
        above_next[l] = above_next[l-1] | pick[l-1];
    end

    // check room for the owner's frame
    always_comb begin
      words = owner_inject ? {inject_words[11:9] != '0, inject_words[8:0]} : '0;
      for (int l = 0; l < N; l++)
        words = words | {1'b0, owner_words[l]};
    end

    assign grant         = !words[9] && sink_free_words[k] >= 12'(words[8:0]) && sink_ready[k];
    assign accepted      = owner_inject || lane_answer != '0;
    assign accepted_slot = lane_answer_slot != '0;

    // Register the offer one-hot with the decision as a synchronous clear, so it needs no LUT.
    always_ff @(posedge core_clk) begin
      if (core_rst || state != SINK_DECIDE || !grant)
        grant_hot <= '0;
      else
        grant_hot <= {owner_inject, owner};
      if (core_rst || state != SINK_DECIDE || grant)
        drop_hot <= '0;
      else
        drop_hot <= {owner_inject, owner};
    end

    for (genvar l = 0; l < LANES; l++) begin : offers
      if (l < N) begin : source
        assign lane_offer[l][k]      = grant_hot[l];
        assign lane_offer_drop[l][k] = drop_hot[l];
      end else begin : none
        assign lane_offer[l][k]      = 1'b0;
        assign lane_offer_drop[l][k] = 1'b0;
      end
    end

    assign inject_grant_by_sink[k] = grant_hot[N];
    assign inject_drop_by_sink[k]  = drop_hot[N];

    // run the sink
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        state        <= SINK_IDLE;
        owner        <= '0;
        owner_inject <= 1'b0;
        above        <= '0;
        offer_grant  <= 1'b0;
      end else begin
        offer_grant <= 1'b0;
        case (state)
          SINK_IDLE: begin
            if (request != '0) begin
              owner        <= pick;
              owner_inject <= 1'b0;
              above        <= above_next;
              state        <= SINK_DECIDE;
            end else if (inject_here) begin
              owner        <= '0;
              owner_inject <= 1'b1;
              state        <= SINK_DECIDE;
            end
          end

          SINK_DECIDE: begin
            offer_grant <= grant;
            state       <= SINK_OFFER;
          end

          SINK_OFFER: begin
            if (offer_grant && accepted) begin
              owner_slot <= accepted_slot;
              state      <= SINK_BUSY;
            end else begin
              state <= SINK_IDLE;
            end
          end

          SINK_BUSY:
            if (ending) state <= SINK_IDLE;

          default: state <= SINK_IDLE;
        endcase
      end
    end

    // Register each source's word cleared unless it is the owner, then OR the registers. The
    // clear maps onto the flip-flop reset, so a 9-way selection costs an OR and no AND.
    for (genvar l = 0; l < N; l++) begin : words_in
      always_ff @(posedge core_clk)
        if (!owner[l])
          source_word[l] <= '0;
        else
          source_word[l] <= {lane_valid[l] && lane_slot[l] == owner_slot,
                             lane_word[l].flags[1:0], lane_word[l].data};
    end

    if (INJECT) begin : injected
      always_ff @(posedge core_clk)
        if (!owner_inject)
          inject_source <= '0;
        else
          inject_source <= {inject_valid, inject_word.flags[1:0], inject_word.data};
    end else begin : not_injected
      assign inject_source = '0;
    end

    always_comb begin
      word = inject_source;
      for (int l = 0; l < N; l++)
        word = word | source_word[l];
    end

    // Write nothing before the owner's start word. A slot can be granted while the end word of
    // its previous frame is still in the lane's word path, and that word belongs to another sink.
    // The first busy cycle is skipped too, because its word was registered before the owner's
    // slot was known.
    assign write  = state == SINK_BUSY && busy_before && word.take &&
                    (started || word.flags == SWITCH_START);
    assign ending = write && word.flags == SWITCH_END;

    // Drive the write straight from the source registers to save a cycle. The sink leaves busy
    // with its end word, because the owner's slot can already carry its next frame.
    assign sink_write_valid[k] = write;
    assign sink_write_word[k]  = {word.flags, word.flags, word.data};

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        busy_before <= 1'b0;
        started     <= 1'b0;
      end else begin
        busy_before <= state == SINK_BUSY;
        if (state == SINK_OFFER)
          started <= 1'b0;
        else if (write)
          started <= 1'b1;
      end
    end
  end

endmodule
