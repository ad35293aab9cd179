// Host injection source

module inject_source
  import cgnat_pkg::*;
(
  input  logic        core_clk,
  input  logic       core_rst,

  // injection queue
  input  logic       frame_valid,
  input  buf_word_t  frame_word,
  output logic       frame_pop,

  // fabric source
  output logic       request,
  output logic [3:0] request_sink,
  output logic [11:0] request_words,
  input  logic       grant,
  input  logic       drop,
  output logic       valid,
  output buf_word_t  word,

  output logic       inject_drop,
  output logic [7:0] inject_sent
);

  typedef enum logic [1:0] {
    INJECT_IDLE,
    INJECT_REQUEST,
    INJECT_SEND,
    INJECT_DISCARD
  } inject_state_t;

  inject_state_t state;
  logic [12:0]   rounded;
  logic          is_start;

  assign is_start = frame_valid && frame_word.flags == FLAGS_START;
  assign rounded  = ({1'b0, frame_word.data[11:0]} + 13'd11) >> 2;
  assign request  = state == INJECT_REQUEST;

  // Pass the start word on with its length and the complete bit. The injection queue holds
  // the whole frame before its start word is read, so the transmitter may start it early.
  always_comb begin
    word = frame_word;
    if (frame_word.flags == FLAGS_START) begin
      word.data[31:12]              = '0;
      word.data[START_COMPLETE_BIT] = 1'b1;
    end
  end

  assign valid     = state == INJECT_SEND && frame_valid;
  assign frame_pop = (state == INJECT_SEND || state == INJECT_DISCARD) && frame_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state         <= INJECT_IDLE;
      request_sink  <= '0;
      request_words <= '0;
      inject_drop   <= 1'b0;
      inject_sent   <= '0;
    end else begin
      inject_drop <= 1'b0;
      inject_sent <= '0;

      case (state)
        INJECT_IDLE: if (is_start) begin
          request_sink  <= {1'b0, frame_word.data[18:16]};
          request_words <= 12'(rounded);
          state         <= INJECT_REQUEST;
        end

        INJECT_REQUEST: begin
          if (grant) begin
            inject_sent[request_sink[2:0]] <= 1'b1;
            state <= INJECT_SEND;
          end else if (drop) begin
            inject_drop <= 1'b1;
            state       <= INJECT_DISCARD;
          end
        end

        INJECT_SEND, INJECT_DISCARD:
          if (frame_valid && frame_word.flags == FLAGS_END) state <= INJECT_IDLE;

        default: state <= INJECT_IDLE;
      endcase
    end
  end

endmodule
