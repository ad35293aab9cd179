// Pending counts of one port

module port_counters #(
  parameter logic [63:0] USED = '1
) (
  input  logic        core_clk,

  input  logic [63:0] event_pulse,
  input  logic [63:0] token,
  input  logic        scan,
  input  logic [7:0]  high,
  input  logic [7:0]  low,

  output logic [383:0] held
);

  // A pending count is a 6-bit XNOR LFSR with taps on its first and last bit, which steps
  // through 63 states from zero. Only bit 0 needs logic, because it is the only bit that
  // a drain can leave set: a drain takes the state and restarts it from the event of that
  // cycle, so no event is lost to a drain. The drained state goes to flops that every other
  // row holds at zero through their synchronous reset, so the merge is a plain OR.
  for (genvar offset = 0; offset < 64; offset++) begin : g_row
    if (USED[offset]) begin : g_used
      logic [5:0] count;
      logic [5:0] drained;
      logic       select;

      assign select = (token[offset] && scan) || (high[offset / 8] && low[offset % 8]);

      always_ff @(posedge core_clk) begin
        if (select)                   count[5:1] <= '0;
        else if (event_pulse[offset]) count[5:1] <= count[4:0];

        // Bit 0 is written as plain logic, so synthesis gives it no enable of its own, which
        // would cost a second LUT.
        count[0] <= (select && event_pulse[offset]) ||
                    (!select && event_pulse[offset] && !(count[5] ^ count[0])) ||
                    (!select && !event_pulse[offset] && count[0]);
      end

      always_ff @(posedge core_clk)
        if (select) drained <= count;
        else        drained <= '0;

      assign held[6 * offset +: 6] = drained;
    end else begin : g_unused
      assign held[6 * offset +: 6] = '0;
    end
  end

  // ---------------------------------------------------------------- checks

`ifndef SYNTHESIS
  localparam int CAPACITY = 62;

  // Keep the overflow flag for the testbench, which probes it by hierarchical name.
  /* verilator lint_off UNUSEDSIGNAL */
  logic pending_overflow;
  int   pending_peak;
  /* verilator lint_on UNUSEDSIGNAL */
  int   shadow [64];

  initial begin
    pending_overflow = 1'b0;
    pending_peak     = 0;
    for (int offset = 0; offset < 64; offset++) shadow[offset] = 0;
  end

  // mirror every count and flag one that passes the LFSR period
  always @(posedge core_clk) begin
    for (int offset = 0; offset < 64; offset++) begin
      if (USED[offset]) begin
        if ((token[offset] && scan) || (high[offset / 8] && low[offset % 8])) begin
          shadow[offset] <= int'(event_pulse[offset]);
        end else if (event_pulse[offset]) begin
          shadow[offset] <= shadow[offset] + 1;
          if (shadow[offset] + 1 > pending_peak) pending_peak <= shadow[offset] + 1;
          if (shadow[offset] >= CAPACITY) begin
            $error("port_counters: pending count of offset 0x%0h overflowed", 64 + offset);
            pending_overflow <= 1'b1;
          end
        end
      end
    end
  end
`endif

endmodule
