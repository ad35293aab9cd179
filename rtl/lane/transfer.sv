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

  logic       busy;
  logic [1:0] settle;
  logic       start_sent;
  logic       failed;
  logic       aborted;

  assign free = !busy && settle == '0;
  assign desc = work.desc;

  // Take the status from the job in the first cycle after a load, because the queue still
  // shows the previous descriptor's status then. A granted frame is never known bad, and its
  // status is known exactly when the job is complete.
  logic status_fresh;
  logic known_now;
  logic bad_now;

  always_ff @(posedge core_clk)
    status_fresh <= !load;

  assign known_now = status_fresh ? status_known : work.complete;
  assign bad_now   = status_fresh && status_known && bad_kind != BAD_NONE;

  // count the words still to read
  logic [10:0] address;
  logic [9:0]  remaining;
  logic        tail;
  logic [3:0]  index;
  logic        step, data_done;

  assign step         = busy && op_grant && (op_kind == OP_DATA || op_kind == OP_FILL);
  assign read_address = address[9:0];
  assign op_index     = {6'd0, index};

  // pace reads by the ingress writer
  logic [10:0] write_seen, gap;
  logic        more_data, available;

  always_ff @(posedge core_clk)
    write_seen <= write_count;

  assign gap       = write_seen - address;
  assign data_done = !more_data;

  // Register both tests for this cycle's grant. A word is written when its distance to the
  // write pointer lies between 1 and 1,535 words, because the buffer holds 1,024 words and a
  // pointer that still trails the frame start shows a distance of 1,601 words or more. Word 0
  // counts as written at the load, because the frame's header was published and parsed at
  // least a lookup earlier.
  always_ff @(posedge core_clk) begin
    if (!busy) begin
      more_data <= 1'b1;
      available <= load;
    end else if (step) begin
      more_data <= !((remaining == 10'd1 && !tail) || remaining == '0);
      available <= gap[10:9] != 2'b11 && gap[10:1] != '0;
    end else begin
      more_data <= !(remaining == '0 && !tail);
      available <= gap[10:9] != 2'b11 && gap != '0;
    end
  end

  // Hold data words from word 5 on until the checksums are in, because the shared checksum
  // adder answers a few cycles after the load and word 6 carries the IPv4 checksum.
  logic sums_ok;
  logic data_gate;

  always_ff @(posedge core_clk)
    if (core_rst || load)   sums_ok <= 1'b0;
    else if (checksum_load) sums_ok <= 1'b1;

  assign data_gate = index < 4'd5 || sums_ok || work.host;

  // A port whose receive domain goes into reset may never finish the frame, so a transfer
  // still waiting for its status stops at once. A frame whose status is known is all written
  // and leaves at the full word rate.
  logic abort_now;

  assign abort_now = rx_down && !known_now;

  // Send the start word in the cycle of the load. The word path builds it a cycle later.
  always_comb begin
    op_request = 1'b0;
    op_kind    = OP_DATA;
    if (!busy && load) begin
      op_request = 1'b1;
      op_kind    = OP_START;
    end else if (busy && !start_sent) begin
      op_request = 1'b1;
      op_kind    = OP_START;
    end else if (busy && (aborted || data_done)) begin
      op_request = known_now || aborted;
      op_kind    = OP_END;
    end else if (busy) begin
      // Fill the rest of a failed frame so that the egress sees its announced length.
      op_request = failed || bad_now || (available && data_gate);
      if (failed || bad_now)
        op_kind = OP_FILL;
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
  logic ending;

  assign ending = busy && op_grant && op_kind == OP_END;

  always_ff @(posedge core_clk) begin
    if (checksum_load)
      work_checksum <= checksum;

    if (core_rst)
      work <= '0;
    else if (load)
      work <= job;

    // load the counters
    if (load) begin
      address   <= job.start;
      remaining <= job.length[11:2];
      tail      <= job.length[1:0] != '0;
      index     <= '0;
    end else if (step) begin
      address <= address + 11'd1;
      if (remaining != '0)
        remaining <= remaining - 10'd1;
      else
        tail <= 1'b0;
      if (index != 4'd15)
        index <= index + 4'd1;
    end

    // record the outcome with the end word
    if (ending) begin
      if (!end_status.good)
        outcome <= OUT_CUT_BAD;
      else if (work.host)
        outcome <= OUT_HOST;
      else
        outcome <= OUT_FORWARD;
    end

    if (core_rst) begin
      busy       <= 1'b0;
      settle     <= '0;
      finished   <= 1'b0;
      aborted    <= 1'b0;
      start_sent <= 1'b0;
      failed     <= 1'b0;
    end else begin
      finished <= ending;
      if (settle != '0)
        settle <= settle - 2'd1;

      if (!busy && load) begin
        start_sent <= op_grant;
        failed     <= 1'b0;
        aborted    <= rx_down && !job.complete;
        busy       <= 1'b1;
      end

      if (busy) begin
        if (bad_now)
          failed <= 1'b1;
        if (abort_now)
          aborted <= 1'b1;
        if (op_grant && op_kind == OP_START)
          start_sent <= 1'b1;
      end

      if (ending) begin
        settle <= 2'd2;
        busy   <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Word 0 must already show as written when the slot is loaded, at most a buffer behind.
  logic [10:0] load_gap;

  assign load_gap = write_count - job.start;

  always @(posedge core_clk)
    if (!core_rst && load && (load_gap == '0 || load_gap > 11'd1024))
      $error("transfer: descriptor %0d loaded before its word 0 was written", job.desc);

  // The checksums arrive a few cycles after the job and must be in place before word 6.
  always @(posedge core_clk)
    if (!core_rst && op_grant && op_kind == OP_DATA && index >= 4'd5 && !sums_ok && !work.host)
      $error("transfer: data word %0d sent before its checksums", index);

  // A filled frame must end bad, or its zero words leave with a good FCS.
  always @(posedge core_clk)
    if (!core_rst && ending && failed && end_status.good)
      $error("transfer: descriptor %0d was filled with zeros but ends good", work.desc);
`endif

endmodule
