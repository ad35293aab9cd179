// MAC transmit

module mac_tx
  import cgnat_pkg::*;
  import mac_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_por_rst,
  input  logic        tx_rst,
  input  logic [11:0] available,
  output logic        read,
  input  buf_word_t   word,         // two cycles after read
  output logic        tx_en,
  output logic [7:0]  tx_data,
  output logic        frame_toggle,
  output logic        bad_toggle,
  output logic        underrun_toggle
);

  typedef enum logic [2:0] {
    TX_SKIP,
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_PAD,
    TX_FCS,
    TX_GAP
  } tx_state_t;

  localparam int GAP_BYTES   = 12;
  localparam int FIRST_WORDS = 16;

  tx_state_t   state;
  logic [11:0] count;
  logic [11:0] length;
  logic [11:0] last_count;
  logic [23:0] rest;
  logic [31:0] crc;
  logic        bad;
  logic        underrun;
  logic        skip_after;

  // two-word fetch queue in front of the buffer
  buf_word_t   next_word;
  buf_word_t   after_word;
  logic [1:0]  fill;
  logic        next_valid;
  logic        pending;
  logic        requested;
  logic        pop;
  logic [11:0] fetched;

  logic        is_start;
  logic        is_data;
  logic        is_end;
  logic [11:0] start_length;
  logic [11:0] start_words;
  logic        start_ready;
  logic        start_fresh;
  logic        start_steady;
  logic [11:0] start_need;
  logic [11:0] start_have;
  logic        start_long;
  logic        start_complete;
  logic [7:0]  out_byte;
  logic        out_crc;
  logic        out_en;
  logic        out_fcs;
  logic [7:0]  stage_byte;
  logic        stage_crc;
  logic        stage_en;
  logic        stage_fcs;
  logic        stage_first;
  logic [1:0]  stage_index;
  logic        stage_invert;
  logic        last_byte;
  logic        end_bad;
  logic        end_underrun;
  logic        end_skip;
  logic [31:0] fcs_value;
  frame_status_t end_status;
  logic        end_status_unused;

  assign is_start = next_valid && next_word.flags == FLAGS_START;
  assign is_data  = next_valid && next_word.flags == FLAGS_DATA;
  assign is_end   = next_valid && next_word.flags == FLAGS_END;

  assign next_valid = (fill != 0);
  assign fetched    = 12'(fill) + 12'(pending) + 12'(requested) - 12'd1;

  // Start on the whole frame, or on its first 64 bytes when it is longer. A frame whose
  // ingress copy was complete before its transfer began starts on its first data word, because the
  // transfer then runs faster than the wire.
  assign start_length = next_word.data[11:0];
  assign start_words  = (start_length + 12'd3) >> 2;


  // Evaluate the start rule over two cycles; it holds only while the same start word
  // has stayed at the head for both
  always_ff @(posedge tx_clk)
    if (tx_rst) begin
      start_need   <= '0;
      start_have   <= '0;
      start_long   <= 1'b0;
      start_complete <= 1'b0;
      start_ready  <= 1'b0;
      start_fresh  <= 1'b0;
      start_steady <= 1'b0;
    end else begin
      start_need   <= start_words + 12'd1;
      start_have   <= available + fetched;
      start_long   <= start_length > 12'd64;
      start_complete <= next_word.data[START_COMPLETE_BIT];
      start_ready  <= (start_have >= start_need) ||
                      (start_long && start_have >= 12'(FIRST_WORDS)) ||
                      (start_complete && start_have >= 12'd1);
      start_fresh  <= is_start && !pop;
      start_steady <= start_fresh && is_start && !pop;
    end

  // Keep up to two words fetched or in flight; a word popped is refilled a cycle later
  assign read = !tx_rst && available != 0 && (3'(fill) + 3'(pending) + 3'(requested)) < 3'd2;

  always_ff @(posedge tx_clk)
    if (tx_rst) begin
      requested  <= 1'b0;
      pending    <= 1'b0;
      fill       <= '0;
      next_word  <= '0;
      after_word <= '0;
    end else begin
      requested <= read;
      pending   <= requested;
      case ({pending, pop})
        2'b10: begin
          if (fill == 0)
            next_word <= word;
          else
            after_word <= word;
          fill <= fill + 2'd1;
        end
        2'b01: begin
          next_word <= after_word;
          fill      <= fill - 2'd1;
        end
        2'b11:
          if (fill == 2'd1)
            next_word <= word;
          else begin
            next_word  <= after_word;
            after_word <= word;
          end
        default: ;
      endcase
    end

  assign last_byte  = (count == last_count);
  assign end_status        = next_word.data;
  assign end_status_unused = ^end_status[30:0];

  // Decide the end of the frame at its first FCS byte
  always_comb begin
    end_bad      = bad;
    end_underrun = 1'b0;
    end_skip     = 1'b0;
    if (!bad) begin
      if (is_end)
        end_bad = !end_status.good;
      else if (is_start)
        end_bad = 1'b1;
      else begin
        end_bad      = 1'b1;
        end_underrun = !next_valid;
        end_skip     = 1'b1;
      end
    end
  end

  // Choose the next byte and the word to drop
  always_comb begin
    pop      = 1'b0;
    out_byte = 8'h00;
    out_crc  = 1'b0;
    out_en   = 1'b0;
    out_fcs  = 1'b0;

    case (state)
      TX_SKIP:
        pop = next_valid && !is_start;

      TX_IDLE:
        pop = next_valid && (!is_start || (start_steady && start_ready));

      TX_PREAMBLE: begin
        out_en   = 1'b1;
        out_byte = (count == 12'd7) ? 8'hD5 : 8'h55;
      end

      TX_DATA: begin
        out_en  = 1'b1;
        out_crc = 1'b1;
        case (count[1:0])
          2'd0: begin
            pop      = is_data || is_end;
            out_byte = is_data ? next_word.data[31:24] : 8'h00;
          end
          2'd1:    out_byte = rest[23:16];
          2'd2:    out_byte = rest[15:8];
          default: out_byte = rest[7:0];
        endcase
      end

      TX_PAD: begin
        out_en  = 1'b1;
        out_crc = 1'b1;
      end

      TX_FCS: begin
        out_en  = 1'b1;
        out_fcs = 1'b1;
        pop     = (count == 0) && !bad && is_end;
      end

      default: ;
    endcase
  end

  always_ff @(posedge tx_clk or posedge tx_por_rst)
    if (tx_por_rst) begin
      frame_toggle    <= 1'b0;
      bad_toggle      <= 1'b0;
      underrun_toggle <= 1'b0;
    end else if (!tx_rst && state == TX_FCS && count == 12'd3) begin
      frame_toggle <= ~frame_toggle;
      if (underrun)
        underrun_toggle <= ~underrun_toggle;
      else if (bad)
        bad_toggle <= ~bad_toggle;
    end

  always_ff @(posedge tx_clk)
    if (tx_rst) begin
      state      <= TX_SKIP;
      count      <= '0;
      length     <= '0;
      last_count <= '0;
      rest       <= '0;
      bad        <= 1'b0;
      underrun   <= 1'b0;
      skip_after <= 1'b0;
    end else begin

      case (state)
        // Drop words up to the next frame boundary
        TX_SKIP:
          if (is_start)
            state <= TX_IDLE;
          else if (is_end)
            state <= TX_IDLE;

        TX_IDLE:
          if (is_start && start_steady && start_ready) begin
            length     <= start_length;
            last_count <= start_length - 12'd1;
            count      <= '0;
            bad        <= 1'b0;
            underrun   <= 1'b0;
            skip_after <= 1'b0;
            state      <= TX_PREAMBLE;
          end

        TX_PREAMBLE: begin
          count <= count + 12'd1;
          if (count == 12'd7) begin
            count <= '0;
            if (length == 0)
              state <= TX_PAD;
            else
              state <= TX_DATA;
          end
        end

        TX_DATA: begin
          count <= count + 12'd1;
          if (count[1:0] == 2'd0) begin
            rest <= next_word.data[23:0];
            // End early on a missing or misplaced word
            if (!is_data) begin
              bad        <= 1'b1;
              underrun   <= !next_valid;
              skip_after <= !next_valid;
              state      <= TX_FCS;
              count      <= '0;
            end
          end
          if (is_data || count[1:0] != 2'd0)
            if (last_byte) begin
              if (length < 12'(MIN_FRAME_BYTES))
                state <= TX_PAD;
              else begin
                state <= TX_FCS;
                count <= '0;
              end
            end
        end

        TX_PAD: begin
          count <= count + 12'd1;
          if (count == 12'(MIN_FRAME_BYTES - 1)) begin
            state <= TX_FCS;
            count <= '0;
          end
        end

        TX_FCS: begin
          count <= count + 12'd1;
          if (count == 0) begin
            bad        <= end_bad;
            underrun   <= underrun | end_underrun;
            skip_after <= skip_after | end_skip;
          end
          if (count == 12'd3) begin
            state <= TX_GAP;
            count <= '0;
          end
        end

        // End the gap a byte early, because leaving TX_IDLE takes one more
        default: begin
          count <= count + 12'd1;
          if (count == 12'(GAP_BYTES - 2)) begin
            count <= '0;
            if (skip_after)
              state <= TX_SKIP;
            else
              state <= TX_IDLE;
          end
        end
      endcase
    end

  // Run the CRC a cycle behind the byte choice and insert the FCS there
  assign fcs_value = stage_invert ? crc : ~crc;

  always_ff @(posedge tx_clk)
    if (tx_rst) begin
      stage_en     <= 1'b0;
      stage_byte   <= '0;
      stage_crc    <= 1'b0;
      stage_fcs    <= 1'b0;
      stage_first  <= 1'b0;
      stage_index  <= '0;
      stage_invert <= 1'b0;
      crc          <= '1;
      tx_en        <= 1'b0;
      tx_data      <= '0;
    end else begin
      stage_en     <= out_en;
      stage_byte   <= out_byte;
      stage_crc    <= out_crc;
      stage_fcs    <= out_fcs;
      stage_first  <= (state == TX_PREAMBLE);
      stage_index  <= count[1:0];
      stage_invert <= (count == 0) ? end_bad : bad;

      if (stage_first)
        crc <= '1;
      else if (stage_crc)
        crc <= crc32_byte(crc, stage_byte);

      tx_en   <= stage_en;
      tx_data <= stage_fcs ? fcs_value[8*stage_index +: 8] : stage_byte;
    end

endmodule
