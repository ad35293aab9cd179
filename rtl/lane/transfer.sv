// Transfer slot

module transfer
  import cgnat_pkg::*;
  import lane_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst,

  // job from the descriptor queue, filled in whenever offered and started by load
  input  logic          fill,
  input  logic          load,
  input  transfer_job_t job,
  input  logic          checksum_load,
  input  checksum_job_t checksum,
  output logic          idle,
  output logic [3:0]    desc,
  input  logic          status_known,
  input  bad_kind_t     bad_kind,
  input  logic          rx_down,

  // operations on the lane's read port and word bus
  input  logic [10:0]   write_count,
  output logic          op_request,
  output word_op_t      op_kind,
  output logic [9:0]    op_index,
  output logic [9:0]    read_address,
  input  logic          op_grant,

  // fabric request
  output logic          request,
  output logic [3:0]    request_sink,
  output logic [11:0]   request_words,
  input  logic          grant,
  input  logic          drop,

  // fields for the word path
  output transfer_job_t work,
  output checksum_job_t work_checksum,
  output frame_status_t end_status,

  // completion
  output logic          granted,
  output logic          finished,
  output outcome_t      outcome
);

  localparam int LAG_WORDS = 64;

  typedef enum logic [1:0] {
    IDLE, REQUEST, SEND, CLOSE
  } state_t;

  state_t      state;
  logic [9:0]  data_words;
  logic [9:0]  read_index;
  logic        start_sent;
  logic        failed;
  logic        abandoned;
  logic [10:0] written;

  assign idle          = state == IDLE;
  assign desc          = work.desc;
  assign request       = state == REQUEST;
  assign request_sink  = work.sink;
  assign request_words = 12'(data_words) + 12'd2;
  assign op_index      = read_index;

  // pace reads by the ingress writer
  logic available, more_data, bad_now, data_done, step, give_up;
  logic [9:0] next_index;

  // The synchronized write pointer may trail a frame start by a few words, so a
  // difference in the top LAG_WORDS codes is taken as not yet written.
  assign bad_now    = status_known && bad_kind != BAD_NONE;
  assign data_done  = !more_data;
  assign step       = state == SEND && op_grant && op_kind != OP_START;
  assign next_index = read_index + 10'd1;

  // A frame still arriving on a port whose receive domain is in reset will never be
  // completed, so its transfer stops waiting and ends the frame bad to release the sink.
  assign give_up    = rx_down && !work.complete;

  always_ff @(posedge core_clk)
    written <= write_count - work.start;

  // Register the tests on the read index for both outcomes of this cycle's grant, so the
  // grant only selects between them.
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      more_data <= 1'b1;
      available <= 1'b0;
    end else if (step) begin
      more_data <= next_index != data_words;
      available <= written < 11'(2048 - LAG_WORDS) && {1'b0, next_index} < written;
    end else begin
      more_data <= read_index != data_words;
      available <= written < 11'(2048 - LAG_WORDS) && {1'b0, read_index} < written;
    end
  end

  // Hold data words from word 5 on until the checksums are in, because the shared checksum
  // adder can answer late under load and word 6 carries the IPv4 checksum.
  logic sums_ok;
  logic data_gate;

  always_ff @(posedge core_clk)
    if (core_rst || (state == IDLE && fill)) sums_ok <= 1'b0;
    else if (checksum_load)                  sums_ok <= 1'b1;

  assign data_gate = read_index < 10'd5 || sums_ok || work.host;

  // choose the next operation
  always_comb begin
    op_request = 1'b0;
    op_kind    = OP_DATA;
    if (state == SEND && !start_sent) begin
      op_request = 1'b1;
      op_kind    = OP_START;
    end else if (state == SEND && !data_done) begin
      // Fill the rest of a failed frame so that the egress sees its announced length.
      op_request = failed || bad_now || (available && data_gate);
      if (failed || bad_now)
        op_kind = OP_FILL;
    end else if (state == CLOSE) begin
      op_request = status_known || abandoned;
      op_kind    = OP_END;
    end
  end

  // close an abandoned frame as aborted, whatever status turns up later
  bad_kind_t end_kind;

  always_comb begin
    end_kind = bad_kind;
    if (abandoned && bad_kind == BAD_NONE)
      end_kind = BAD_ABORTED;
  end

  always_comb begin
    end_status              = '0;
    end_status.good         = end_kind == BAD_NONE;
    end_status.fcs_error    = end_kind == BAD_FCS;
    end_status.length_error = end_kind == BAD_LENGTH || end_kind == BAD_MALFORMED;
    end_status.aborted      = end_kind == BAD_ABORTED;
    end_status.overflow     = end_kind == BAD_OVERFLOW;
    end_status.length       = work.length;
  end

  // run one frame
  always_ff @(posedge core_clk) begin
    if (checksum_load)
      work_checksum <= checksum;

    // Take the job fields whenever they are offered to an idle slot, so that only the
    // state waits for the check that the descriptor is still ready.
    if (state == IDLE && fill) begin
      work         <= job;
      data_words   <= 10'((job.length + 12'd3) >> 2);
      read_index   <= '0;
      read_address <= job.start[9:0];
    end

    if (core_rst) begin
      state    <= IDLE;
      granted  <= 1'b0;
      finished <= 1'b0;
    end else begin
      granted  <= 1'b0;
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (load) begin
            start_sent   <= 1'b0;
            failed       <= 1'b0;
            abandoned    <= 1'b0;
            state        <= REQUEST;
          end
        end

        REQUEST: begin
          if (grant) begin
            granted <= 1'b1;
            state   <= SEND;
          end else if (drop) begin
            finished <= 1'b1;
            outcome  <= OUT_NO_ROOM;
            state    <= IDLE;
          end
        end

        SEND: begin
          if (bad_now)
            failed <= 1'b1;
          if (give_up && !data_done && !available) begin
            failed    <= 1'b1;
            abandoned <= 1'b1;
          end
          if (op_grant && op_kind == OP_START)
            start_sent <= 1'b1;
          if (step) begin
            read_index   <= next_index;
            read_address <= read_address + 10'd1;
          end
          if (start_sent && data_done)
            state <= CLOSE;
        end

        CLOSE: begin
          if (give_up && !status_known)
            abandoned <= 1'b1;
          if (op_grant) begin
            finished <= 1'b1;
            if (work.host)
              outcome <= OUT_HOST;
            else if (end_status.good)
              outcome <= OUT_FORWARD;
            else
              outcome <= OUT_CUT_BAD;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The checksums arrive a few cycles after the job and must be in place before word 6.
  always @(posedge core_clk)
    if (!core_rst && op_grant && op_kind == OP_DATA && read_index >= 10'd5 && !sums_ok &&
        !work.host)
      $error("transfer: data word %0d sent before its checksums", read_index);
`endif

endmodule
