// Frame switch fabric

module fabric
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int SOURCES     = NUM_SOURCES,
  parameter int SINKS       = NUM_SINKS,
  parameter int SETTLE      = 3
) (
  input  logic                          core_clk,
  input  logic                          core_rst,

  input  logic [SOURCES-1:0]            source_request,
  input  logic [SOURCES-1:0][3:0]       source_sink,
  input  logic [SOURCES-1:0][11:0]      source_words,
  output logic [SOURCES-1:0]            source_grant,
  output logic [SOURCES-1:0]            source_drop,
  input  logic [SOURCES-1:0]            source_valid,
  input  buf_word_t [SOURCES-1:0]       source_word,

  input  logic [SINKS-1:0][11:0]        sink_free_words,
  input  logic [SINKS-1:0]              sink_ready,
  output logic [SINKS-1:0]              sink_write_valid,
  output buf_word_t [SINKS-1:0]         sink_write_word
);

  localparam int SW = $clog2(SOURCES);

  typedef enum logic [2:0] {
    S_IDLE, S_FETCH, S_DECIDE, S_BUSY, S_SETTLE
  } sink_state_t;

  // lowest set bit
  function automatic logic [SW:0] lowest(input logic [SOURCES-1:0] mask);
    lowest = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (mask[s])
        lowest = {1'b1, SW'(s)};
  endfunction

  // per-sink owner and drop, gathered for the sources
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

  for (genvar k = 0; k < SINKS; k++) begin : sinks
    sink_state_t        state;
    logic [SW-1:0]      owner;
    logic [SOURCES-1:0] above;     // sources after the last winner
    logic [1:0]         settle;
    logic [SOURCES-1:0] want, drop, owner_hot;
    logic [SW:0]        first_above, first_any;
    logic [11:0]        words, words_chosen;
    buf_word_t          word;
    logic               word_valid;

    // sources asking this sink
    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        want[s]      = source_request[s] && source_sink[s] == 4'(k) && !source_drop[s];
        owner_hot[s] = state == S_BUSY && owner == SW'(s);
      end
    end

    assign first_above      = lowest(want & above);
    assign first_any        = lowest(want);
    assign words_chosen     = source_words[owner];
    assign word             = source_word[owner];
    assign word_valid       = source_valid[owner];
    assign grant_by_sink[k] = owner_hot;
    assign drop_by_sink[k]  = drop;

    // arbitrate round robin per frame
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        state  <= S_IDLE;
        owner  <= '0;
        above  <= '0;
        settle <= '0;
        drop   <= '0;
      end else begin
        drop <= '0;
        case (state)
          S_IDLE: begin
            if (first_any[SW]) begin
              owner <= first_above[SW] ? first_above[SW-1:0] : first_any[SW-1:0];
              state <= S_FETCH;
            end
          end

          S_FETCH: begin
            words <= words_chosen;
            state <= S_DECIDE;
          end

          // check room and readiness against the chosen frame
          S_DECIDE: begin
            if (sink_ready[k] && sink_free_words[k] >= words) begin
              state <= S_BUSY;
            end else begin
              for (int s = 0; s < SOURCES; s++)
                drop[s] <= owner == SW'(s);
              state <= S_IDLE;
            end
            for (int s = 0; s < SOURCES; s++)
              above[s] <= s > int'(owner);
          end

          S_BUSY: begin
            if (word_valid && word.flags == FLAGS_END) begin
              settle <= 2'(SETTLE - 1);
              state  <= S_SETTLE;
            end
          end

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

    // register the write
    always_ff @(posedge core_clk) begin
      if (core_rst)
        sink_write_valid[k] <= 1'b0;
      else
        sink_write_valid[k] <= state == S_BUSY && word_valid;
      sink_write_word[k] <= word;
    end
  end

endmodule
