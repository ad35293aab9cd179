// Bridge clock monitor

module usb_clock_monitor
  import reg_pkg::plus_one;
#(
  parameter int LOST_CYCLES   = 64,
  parameter int RETURN_CYCLES = 1024
) (
  input  logic usb_clk,
  input  logic usb_por,
  input  logic core_clk,
  input  logic core_por,
  output logic usb_lost
);

  // divide by eight on the bridge clock, cleared at power-on only
  logic [2:0] divider;

  always_ff @(posedge usb_clk or posedge usb_por) begin
    if (usb_por) divider <= '0;
    else         divider <= 3'(plus_one(16'(divider)));
  end

  logic divider_sync;
  logic divider_last;
  logic edge_seen;

  level_sync divider_to_core (
    .clk    (core_clk),
    .rst    (core_por),
    .level  (divider[2]),
    .synced (divider_sync)
  );

  assign edge_seen = divider_sync != divider_last;

  // lost after a quiet spell, back after a steady run of edges
  localparam int QUIET_W  = $clog2(LOST_CYCLES) + 1;
  localparam int STEADY_W = $clog2(RETURN_CYCLES) + 1;

  logic [QUIET_W-1:0]  quiet;
  logic [STEADY_W-1:0] steady;

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) begin
      divider_last <= 1'b0;
      quiet        <= '0;
      steady       <= '0;
      usb_lost     <= 1'b1;
    end else begin
      divider_last <= divider_sync;
      if (edge_seen) quiet <= '0;
      else if (quiet != QUIET_W'(LOST_CYCLES)) quiet <= QUIET_W'(plus_one(16'(quiet)));

      if (quiet == QUIET_W'(LOST_CYCLES)) begin
        usb_lost <= 1'b1;
        steady   <= '0;
      end else if (usb_lost) begin
        if (steady == STEADY_W'(RETURN_CYCLES)) usb_lost <= 1'b0;
        else                         steady   <= steady + 1'b1;
      end
    end
  end

endmodule
