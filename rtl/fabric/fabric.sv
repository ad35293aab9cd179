// Frame switch fabric

module fabric
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int SOURCES = NUM_SOURCES,
  parameter int WORDS   = WORD_SOURCES,
  parameter int SINKS   = NUM_SINKS,
  parameter int SETTLE  = 3
) (
  input  logic                          core_clk,
  input  logic                          core_rst,

  // requests per transfer slot; request s takes its words from word source s / 2
  input  logic [SOURCES-1:0]            source_request,
  input  logic [SOURCES-1:0][3:0]       source_sink,
  input  logic [SOURCES-1:0][11:0]      source_words,
  output logic [SOURCES-1:0]            source_grant,
  output logic [SOURCES-1:0]            source_drop,

  // one word bus per lane, with the slot that drives it
  input  logic [WORDS-1:0]              word_valid,
  input  logic [WORDS-1:0]              word_slot,
  input  buf_word_t [WORDS-1:0]         word_data,

  input  logic [SINKS-1:0][11:0]        sink_free_words,
  input  logic [SINKS-1:0]              sink_ready,
  output logic [SINKS-1:0]              sink_write_valid,
  output buf_word_t [SINKS-1:0]         sink_write_word
);

  localparam int SW = $clog2(SOURCES);

  // A frame never exceeds 384 words, so nine bits of the count and an oversize flag are compared.
  localparam int COUNT_W = 9;

  typedef enum logic [2:0] {
    S_IDLE, S_DECIDE, S_BUSY, S_SETTLE, S_DROPPED
  } sink_state_t;

  // Only three flag codes exist (data, start, end), and two bits carry them through the switch.
  typedef struct packed {
    logic        valid;
    logic        slot;
    logic [1:0]  flags;
    logic [31:0] data;
  } lane_word_t;

  lane_word_t [WORDS-1:0]          lane_word;
  logic [SOURCES-1:0][COUNT_W:0]   count;
  logic [SINKS-1:0][SOURCES-1:0]   sink_hot;

  for (genvar w = 0; w < WORDS; w++) begin : lane_words
    assign lane_word[w] = {word_valid[w], word_slot[w], word_data[w].flags[1:0], word_data[w].data};
  end

  for (genvar s = 0; s < SOURCES; s++) begin : requests
    logic [11:0] words;

    assign words    = source_words[s];
    assign count[s] = {words[11:COUNT_W] != '0, words[COUNT_W-1:0]};
    for (genvar k = 0; k < SINKS; k++) begin : targets
      assign sink_hot[k][s] = source_request[s] && source_sink[s] == 4'(k);
    end
  end

  // Grant and drop are one-cycle pulses. A pulsed grant keeps a source that already asks
  // for its next frame from taking the grant of a frame whose end word is still on its way.
  logic [SINKS-1:0][SOURCES-1:0] grant_by_sink;
  logic [SINKS-1:0][SOURCES-1:0] drop_by_sink;

  always_comb begin
    source_grant = '0;
    source_drop  = '0;
    for (int k = 0; k < SINKS; k++) begin
      source_grant = source_grant | grant_by_sink[k];
      source_drop  = source_drop | drop_by_sink[k];
    end
  end

  // lowest request above the last winner, else the lowest, from one doubled carry chain
  function automatic logic [SOURCES-1:0] rotate_pick(input logic [SOURCES-1:0] mask,
                                                     input logic [SOURCES-1:0] upper);
    logic [2*SOURCES-1:0] both, first;
    both  = {mask, mask & upper};
    first = both & (~both + 1'b1);
    return first[SOURCES-1:0] | first[2*SOURCES-1:SOURCES];
  endfunction

  function automatic logic [SW-1:0] encode(input logic [SOURCES-1:0] hot);
    encode = '0;
    for (int s = 0; s < SOURCES; s++)
      if (hot[s])
        encode = encode | SW'(s);
  endfunction

  for (genvar k = 0; k < SINKS; k++) begin : sinks
    sink_state_t        state;
    logic [SW-1:0]      owner;
    logic               owner_slot;
    logic [SOURCES-1:0] above;     // sources after the last winner
    logic [1:0]         settle;
    logic [SOURCES-1:0] want, pick, drop;
    logic [COUNT_W:0]   words, words_picked;
    logic [SOURCES-1:0][COUNT_W:0] masked_count;
    logic [WORDS-1:0]   owner_hot;
    lane_word_t [WORDS-1:0] masked_word;
    lane_word_t         word;
    logic               word_taken;
    logic               granting;

    // pick round robin per frame, with the frame's word count
    always_comb begin
      want = sink_hot[k];
      pick = rotate_pick(want, above);
      words_picked = '0;
      for (int s = 0; s < SOURCES; s++)
        words_picked = words_picked | masked_count[s];
      for (int s = 0; s < SOURCES; s++)
        grant_by_sink[k][s] = granting && owner == SW'(s);
    end

    for (genvar s = 0; s < SOURCES; s++) begin : counts
      assign masked_count[s] = pick[s] ? count[s] : '0;
    end

    // select the owner's word bus with a one-hot AND-OR, which maps smaller than an index
    for (genvar w = 0; w < WORDS; w++) begin : buses
      assign masked_word[w] = owner_hot[w] ? lane_word[w] : '0;
    end

    always_comb begin
      word = '0;
      for (int w = 0; w < WORDS; w++)
        word = word | masked_word[w];
    end

    assign word_taken       = state == S_BUSY && word.valid && word.slot == owner_slot;
    assign drop_by_sink[k]  = drop;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        state    <= S_IDLE;
        owner    <= '0;
        above    <= '0;
        settle   <= '0;
        drop     <= '0;
        granting <= 1'b0;
      end else begin
        drop     <= '0;
        granting <= 1'b0;
        case (state)
          S_IDLE: begin
            if (want != '0) begin
              owner <= encode(pick);
              words <= words_picked;
              for (int w = 0; w < WORDS; w++)
                owner_hot[w] <= pick[2 * w] || (2 * w + 1 < SOURCES && pick[(2 * w + 1) % SOURCES]);
              state <= S_DECIDE;
            end
          end

          // check room and readiness against the chosen frame
          S_DECIDE: begin
            if (sink_ready[k] && !words[COUNT_W] && sink_free_words[k] >= 12'(words[COUNT_W-1:0])) begin
              granting <= 1'b1;
              state    <= S_BUSY;
            end else begin
              for (int s = 0; s < SOURCES; s++)
                drop[s] <= owner == SW'(s);
              state <= S_DROPPED;
            end
            for (int s = 0; s < SOURCES; s++)
              above[s] <= s > int'(owner);
          end

          S_BUSY: begin
            if (word_taken && word.flags == FLAGS_END[1:0]) begin
              settle <= 2'(SETTLE - 1);
              state  <= S_SETTLE;
            end
          end

          // Skip the cycle in which the dropped source still requests.
          S_DROPPED: state <= S_IDLE;

          // Wait for the egress buffer to count the words just written before the next room check.
          S_SETTLE: begin
            settle <= settle - 2'd1;
            if (settle == '0)
              state <= S_IDLE;
          end

          default: state <= S_IDLE;
        endcase
      end
    end

    assign owner_slot = owner[0];

    // register the write
    always_ff @(posedge core_clk) begin
      if (core_rst)
        sink_write_valid[k] <= 1'b0;
      else
        sink_write_valid[k] <= word_taken;
      sink_write_word[k] <= {word.flags, word.flags, word.data};
    end
  end

endmodule
