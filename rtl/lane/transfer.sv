// Transfer slot

module transfer
  import cgnat_pkg::*;
  import lane_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst,

  // granted frame and its checksums
  input  logic          load,
  input  transfer_job_t job,
  input  logic          checksum_load,
  input  checksum_job_t checksum,
  output logic          free,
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

  // fields for the word path
  output transfer_job_t work,
  output checksum_job_t work_checksum,
  output frame_status_t end_status,

  // completion
  output logic          finished,
  output outcome_t      outcome
);

  localparam int LAG_WORDS = 64;

  typedef enum logic [1:0] {
    IDLE, SEND, CLOSE
  } state_t;

  state_t      state;
  logic [1:0]  settle;
  logic [9:0]  data_words;
  logic [9:0]  read_index;
  logic        start_sent;
  logic        failed;
  logic        aborted;
  logic [10:0] written;

  assign free     = state == IDLE && settle == '0;
  assign desc     = work.desc;
  assign op_index = read_index;

  // Take the status from the job in the first cycle after a load, because the queue still
  // shows the previous descriptor's status then. A granted frame is never known bad, and its
  // status is known exactly when the job is complete.
  logic status_fresh;
  logic known_now;

  always_ff @(posedge core_clk)
    status_fresh <= !load;

  assign known_now = status_fresh ? status_known : work.complete;

  // pace reads by the ingress writer
  logic available, more_data, bad_now, data_done, step;
  logic [9:0] next_index;

  // The synchronized write pointer may trail a frame start by a few words, so a
  // difference in the top LAG_WORDS codes is taken as not yet written.
  assign bad_now    = status_fresh && status_known && bad_kind != BAD_NONE;
  assign data_done  = !more_data;
  assign step       = state == SEND && op_grant && op_kind != OP_START;
  assign next_index = read_index + 10'd1;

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
  // adder answers a few cycles after the load and word 6 carries the IPv4 checksum.
  logic sums_ok;
  logic data_gate;

  always_ff @(posedge core_clk)
    if (core_rst || load)  sums_ok <= 1'b0;
    else if (checksum_load) sums_ok <= 1'b1;

  assign data_gate = read_index < 10'd5 || sums_ok || work.host;

  // A port whose receive domain goes into reset may never finish the frame, so a transfer
  // still waiting for its status stops at once. A frame whose status is known is all written
  // and leaves at the full word rate.
  logic abort_now;

  assign abort_now = rx_down && !known_now;

  // choose the next operation
  always_comb begin
    op_request = 1'b0;
    op_kind    = OP_DATA;
    if (state == SEND && !start_sent) begin
      op_request = 1'b1;
      op_kind    = OP_START;
    end else if (state == SEND && aborted) begin
      op_request = 1'b1;
      op_kind    = OP_END;
    end else if (state == SEND && !data_done) begin
      // Fill the rest of a failed frame so that the egress sees its announced length.
      op_request = failed || bad_now || (available && data_gate);
      if (failed || bad_now)
        op_kind = OP_FILL;
    end else if (state != IDLE) begin
      op_request = known_now || aborted;
      op_kind    = OP_END;
    end
  end

  // mark an isolated frame aborted, whatever status turns up later
  bad_kind_t end_kind;

  always_comb begin
    end_kind = bad_kind;
    if (aborted)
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

    if (core_rst) begin
      work <= '0;
    end else if (load) begin
      work         <= job;
      data_words   <= 10'((job.length + 12'd3) >> 2);
      read_index   <= '0;
      read_address <= job.start[9:0];
    end

    if (core_rst) begin
      state      <= IDLE;
      settle     <= '0;
      finished   <= 1'b0;
      aborted    <= 1'b0;
      start_sent <= 1'b0;
      failed     <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (settle != '0)
        settle <= settle - 2'd1;

      case (state)
        IDLE: begin
          if (load) begin
            start_sent <= 1'b0;
            failed     <= 1'b0;
            aborted    <= rx_down && !job.complete;
            state      <= SEND;
          end
        end

        SEND: begin
          if (bad_now)
            failed <= 1'b1;
          if (abort_now)
            aborted <= 1'b1;
          if (op_grant && op_kind == OP_START)
            start_sent <= 1'b1;
          if (step && op_kind != OP_END) begin
            read_index   <= next_index;
            read_address <= read_address + 10'd1;
          end
          if (start_sent && data_done && !(op_grant && op_kind == OP_END))
            state <= CLOSE;
          if (op_grant && op_kind == OP_END) begin
            finished <= 1'b1;
            if (!end_status.good)
              outcome <= OUT_CUT_BAD;
            else if (work.host)
              outcome <= OUT_HOST;
            else
              outcome <= OUT_FORWARD;
            settle   <= 2'd2;
            state    <= IDLE;
          end
        end

        CLOSE: begin
          if (abort_now)
            aborted <= 1'b1;
          if (op_grant) begin
            finished <= 1'b1;
            if (!end_status.good)
              outcome <= OUT_CUT_BAD;
            else if (work.host)
              outcome <= OUT_HOST;
            else
              outcome <= OUT_FORWARD;
            settle <= 2'd2;
            state  <= IDLE;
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

  // A filled frame must end bad, or its zero words leave with a good FCS.
  always @(posedge core_clk)
    if (!core_rst && op_grant && op_kind == OP_END && failed && end_status.good)
      $error("transfer: descriptor %0d was filled with zeros but ends good", work.desc);
`endif

endmodule
