// Transfer slot

module transfer
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic          core_clk,
  input  logic          core_rst,

  // job from the descriptor queue
  input  logic          load,
  input  transfer_job_t job,
  output logic          idle,
  output logic [3:0]    desc,
  input  logic          status_known,
  input  bad_kind_t     bad_kind,

  // ingress buffer read port, shared with the other slot
  input  logic [10:0]   write_count,
  output logic          read_request,
  output logic [9:0]    read_address,
  input  logic          read_grant,
  input  buf_word_t     read_word,

  // fabric source
  output logic          request,
  output logic [3:0]    request_sink,
  output logic [11:0]   request_words,
  input  logic          grant,
  input  logic          drop,
  output logic          source_valid,
  output buf_word_t     source_word,

  // completion
  output logic          granted,
  output logic          finished,
  output outcome_t      outcome
);

  localparam bit SUBSCRIBER   = (LANE < NUM_SUB_PORTS);
  localparam int LAG_WORDS    = 64;
  localparam int REWRITE_LAST = 12;

  typedef enum logic [1:0] {
    IDLE, REQUEST, SEND, CLOSE
  } state_t;

  state_t        state;
  transfer_job_t work;
  logic [9:0]    data_words;
  logic [9:0]    read_index;
  logic [9:0]    out_index;
  logic          read_pending;
  logic          failed;
  logic [10:0]   written;

  assign idle          = state == IDLE;
  assign desc          = work.desc;
  assign request       = state == REQUEST;
  assign request_sink  = work.sink;
  assign request_words = 12'(data_words) + 12'd2;

  // pace reads by the ingress writer
  logic available, bad_now, data_done;

  // The synchronized write pointer may trail a frame start by a few words, so a
  // difference in the top LAG_WORDS codes is taken as not yet written.
  assign available    = written < 11'(2048 - LAG_WORDS) && {1'b0, read_index} < written;
  assign bad_now      = status_known && bad_kind != BAD_NONE;
  assign read_request = state == SEND && !failed && !bad_now && read_index != data_words && available;

  always_ff @(posedge core_clk)
    written <= write_count - work.start;

  // choose the source of each half of the next data word
  typedef enum logic [2:0] {
    FROM_DATA, FROM_MAC_A, FROM_MAC_B, FROM_MAC_C, FROM_IP_SUM, FROM_ADDR, FROM_L4_SUM, FROM_PORT
  } source_t;

  source_t upper_source, lower_source;

  function automatic source_t upper_code(input logic [9:0] index, input transfer_job_t job_fields);
    logic ports;
    ports = job_fields.l4_kind == L4_TCP || job_fields.l4_kind == L4_UDP;
    if (job_fields.host || index > 10'(REWRITE_LAST))
      return FROM_DATA;
    case (index[3:0])
      4'd0: return FROM_MAC_A;
      4'd1: return FROM_MAC_B;
      4'd2: return FROM_MAC_C;
      4'd6: return FROM_IP_SUM;
      4'd7: begin
        if (SUBSCRIBER)
          return FROM_ADDR;
        else
          return FROM_DATA;
      end
      4'd8: begin
        if (SUBSCRIBER)
          return FROM_DATA;
        else
          return FROM_ADDR;
      end
      4'd9: begin
        if (job_fields.l4_kind == L4_ICMP)
          return FROM_L4_SUM;
        if (!SUBSCRIBER && ports)
          return FROM_PORT;
        else
          return FROM_DATA;
      end
      4'd10: begin
        if (job_fields.l4_kind == L4_UDP)
          return FROM_L4_SUM;
        else
          return FROM_DATA;
      end
      default: return FROM_DATA;
    endcase
  endfunction

  function automatic source_t lower_code(input logic [9:0] index, input transfer_job_t job_fields);
    logic ports;
    ports = job_fields.l4_kind == L4_TCP || job_fields.l4_kind == L4_UDP;
    if (job_fields.host || index > 10'(REWRITE_LAST))
      return FROM_DATA;
    case (index[3:0])
      4'd0: return FROM_MAC_A;
      4'd1: return FROM_MAC_B;
      4'd2: return FROM_MAC_C;
      4'd5: return FROM_IP_SUM;
      4'd6: begin
        if (SUBSCRIBER)
          return FROM_ADDR;
        else
          return FROM_DATA;
      end
      4'd7: begin
        if (SUBSCRIBER)
          return FROM_DATA;
        else
          return FROM_ADDR;
      end
      4'd8: begin
        if ((SUBSCRIBER && ports))
          return FROM_PORT;
        else
          return FROM_DATA;
      end
      4'd9: begin
        if (job_fields.l4_kind == L4_ICMP)
          return FROM_PORT;
        else
          return FROM_DATA;
      end
      4'd12: begin
        if (job_fields.l4_kind == L4_TCP)
          return FROM_L4_SUM;
        else
          return FROM_DATA;
      end
      default: return FROM_DATA;
    endcase
  endfunction

  // rewrite one data word
  logic [31:0] rewritten;

  always_comb begin
    case (upper_source)
      FROM_MAC_A:  rewritten[31:16] = work.dest_mac[47:32];
      FROM_MAC_B:  rewritten[31:16] = work.dest_mac[15:0];
      FROM_MAC_C:  rewritten[31:16] = work.source_mac[31:16];
      FROM_IP_SUM: rewritten[31:16] = work.ip_checksum;
      FROM_ADDR:   rewritten[31:16] = work.new_addr[15:0];
      FROM_L4_SUM: rewritten[31:16] = work.l4_checksum;
      FROM_PORT:   rewritten[31:16] = work.new_port;
      default:     rewritten[31:16] = read_word.data[31:16];
    endcase
    // The TTL byte shares the lower half of word 5 with the protocol.
    case (lower_source)
      FROM_MAC_A:  rewritten[15:0] = work.dest_mac[31:16];
      FROM_MAC_B:  rewritten[15:0] = work.source_mac[47:32];
      FROM_MAC_C:  rewritten[15:0] = work.source_mac[15:0];
      FROM_IP_SUM: rewritten[15:0] = {read_word.data[15:8] - 8'd1, read_word.data[7:0]};
      FROM_ADDR:   rewritten[15:0] = work.new_addr[31:16];
      FROM_L4_SUM: rewritten[15:0] = work.l4_checksum;
      FROM_PORT:   rewritten[15:0] = work.new_port;
      default:     rewritten[15:0] = read_word.data[15:0];
    endcase
  end

  frame_status_t end_status;

  always_comb begin
    end_status              = '0;
    end_status.good         = bad_kind == BAD_NONE;
    end_status.fcs_error    = bad_kind == BAD_FCS;
    end_status.length_error = bad_kind == BAD_LENGTH || bad_kind == BAD_MALFORMED;
    end_status.aborted      = bad_kind == BAD_ABORTED;
    end_status.overflow     = bad_kind == BAD_OVERFLOW;
    end_status.length       = work.length;
  end

  assign data_done = out_index == data_words;

  // run one frame
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state        <= IDLE;
      source_valid <= 1'b0;
      granted      <= 1'b0;
      finished     <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      source_valid <= 1'b0;
      granted      <= 1'b0;
      finished     <= 1'b0;
      read_pending <= read_grant;
      case (state)
        IDLE: begin
          if (load) begin
            work       <= job;
            data_words <= 10'((job.length + 12'd3) >> 2);
            read_index <= '0;
            out_index  <= '0;
            failed     <= 1'b0;
            read_address <= job.start[9:0];
            upper_source <= upper_code('0, job);
            lower_source <= lower_code('0, job);
            state      <= REQUEST;
          end
        end

        REQUEST: begin
          if (grant) begin
            granted            <= 1'b1;
            source_valid       <= 1'b1;
            source_word.flags  <= FLAGS_START;
            source_word.data   <= work.host ? {13'd0, 3'(LANE), work.reason, work.length}
                                            : {20'd0, work.length};
            state              <= SEND;
          end else if (drop) begin
            finished <= 1'b1;
            outcome  <= OUT_NO_ROOM;
            state    <= IDLE;
          end
        end

        SEND: begin
          if (read_grant) begin
            read_index   <= read_index + 10'd1;
            read_address <= read_address + 10'd1;
          end
          if (bad_now)
            failed <= 1'b1;
          if (read_pending) begin
            source_valid      <= 1'b1;
            source_word.flags <= FLAGS_DATA;
            source_word.data  <= rewritten;
            out_index         <= out_index + 10'd1;
            upper_source      <= upper_code(out_index + 10'd1, work);
            lower_source      <= lower_code(out_index + 10'd1, work);
          end else if ((failed || bad_now) && !data_done && read_index == out_index) begin
            // Fill the rest of a failed frame so that the egress sees its announced length.
            source_valid      <= 1'b1;
            source_word.flags <= FLAGS_DATA;
            source_word.data  <= '0;
            out_index         <= out_index + 10'd1;
            read_index        <= read_index + 10'd1;
          end
          if (data_done && !read_pending)
            state <= CLOSE;
        end

        CLOSE: begin
          if (status_known) begin
            source_valid      <= 1'b1;
            source_word.flags <= FLAGS_END;
            source_word.data  <= end_status;
            finished          <= 1'b1;
            if (work.host)
              outcome <= OUT_HOST;
            else if (end_status.good)
              outcome <= OUT_FORWARD;
            else
              outcome <= OUT_CUT_BAD;
            state             <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
