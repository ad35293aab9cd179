// Aging scanner

module aging_scanner
  import cgnat_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [31:0]      epoch_length,
  input  logic [10:0]      timeout_tcp,
  input  logic [10:0]      timeout_udp,
  input  logic [10:0]      timeout_icmp,
  input  logic [PTR_W-1:0] high_water,

  // one record per request, served by the table engine
  output logic             scan_valid,
  output logic [PTR_W-1:0] scan_pointer,
  output logic             scan_map,
  input  logic             scan_accept,
  output logic [PTR_W-1:0] pass_limit,

  // record read by the engine, decision one cycle later
  input  logic             read_valid,
  input  record_t          read_record,
  input  logic             read_active,
  input  logic             read_corrected,
  input  logic             read_uncorrectable,
  output logic             decision_valid,
  output engine_pkg::scan_action_t decision_action,
  output record_t          decision_record,

  output logic             epoch_parity,
  output logic             epoch_pulse,
  output logic             uncorrectable_pulse
);

  import engine_pkg::*;

  // Hold off the next request until the engine has taken the decision
  logic busy;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (scan_valid && scan_accept)
      busy <= 1'b1;
    else if (decision_valid)
      busy <= 1'b0;
  end

  // Count the epoch length against a limit registered from the setting
  logic [31:0] elapsed;
  logic [31:0] elapsed_limit;
  logic        time_up;
  logic        pass_done;

  always_ff @(posedge clk)
    elapsed_limit <= (epoch_length == 0) ? '0 : epoch_length - 1'b1;

  // The pass covers only the records handed out before the epoch began. A record made during the
  // epoch has no activity to show yet, so reading it would count the epoch of its birth as idle.
  assign pass_done = scan_pointer >= pass_limit;

  always_ff @(posedge clk) begin
    epoch_pulse <= 1'b0;
    if (rst) begin
      elapsed      <= '0;
      time_up      <= 1'b0;
      epoch_parity <= 1'b0;
      scan_pointer <= '0;
      pass_limit   <= high_water;
    end else begin
      if (!time_up)
        elapsed <= elapsed + 1'b1;
      if (elapsed >= elapsed_limit)
        time_up <= 1'b1;

      // End the epoch once the time is up and the pass has finished
      if (time_up && pass_done && !scan_valid && !busy) begin
        elapsed      <= '0;
        time_up      <= 1'b0;
        epoch_parity <= !epoch_parity;
        scan_pointer <= '0;
        pass_limit   <= high_water;
        epoch_pulse  <= 1'b1;
      end else if (scan_valid && scan_accept) begin
        scan_pointer <= scan_pointer + 1'b1;
      end
    end
  end

  // Ask for the next record while the pass is open
  always_ff @(posedge clk) begin
    if (rst)
      scan_valid <= 1'b0;
    else if (scan_valid && scan_accept)
      scan_valid <= 1'b0;
    else if (!scan_valid && !pass_done && !busy)
      scan_valid <= 1'b1;
  end

  assign scan_map = !epoch_parity;

  // Raise or clear the idle count and compare it with the timeout
  logic [10:0] timeout;
  logic [10:0] idle_next;

  always_comb begin
    case (read_record.proto)
      PROTO_TCP: timeout = timeout_tcp;
      PROTO_UDP: timeout = timeout_udp;
      default:   timeout = timeout_icmp;
    endcase
    if (read_active)
      idle_next = '0;
    else if (read_record.idle == '1)
      idle_next = read_record.idle;
    else
      idle_next = read_record.idle + 1'b1;
  end

  always_ff @(posedge clk) begin
    decision_valid      <= 1'b0;
    uncorrectable_pulse <= 1'b0;
    if (rst) begin
      decision_action <= SCAN_KEEP;
      decision_record <= '0;
    end else if (read_valid) begin
      decision_valid       <= 1'b1;
      decision_record      <= read_record;
      decision_action      <= SCAN_KEEP;
      if (read_corrected)
        decision_action <= SCAN_REWRITE;
      if (read_uncorrectable) begin
        decision_action     <= SCAN_POISON;
        uncorrectable_pulse <= 1'b1;
      end else if (read_record.valid) begin
        decision_record.idle <= idle_next;
        if (idle_next > timeout)
          decision_action <= SCAN_DELETE;
        else if (idle_next != read_record.idle || read_corrected)
          decision_action <= SCAN_REWRITE;
      end
    end
  end

endmodule
