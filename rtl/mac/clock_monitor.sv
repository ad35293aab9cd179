// Receive clock monitor

module clock_monitor #(
  parameter int WINDOW_CYCLES = 7500,
  parameter int IDLE_LIMIT    = 64,
  parameter int WINDOW_EDGES  = 1562,
  parameter int EDGE_MARGIN   = 8
) (
  input  logic       rx_clk,
  input  logic       rx_por_rst,
  input  logic       core_clk,
  input  logic       core_por_rst,
  input  logic [3:0] rejoin_windows,
  output logic       isolated,
  output logic       isolated_pulse,
  output logic       rejoined_pulse,
  output logic       rate_pulse
);

  // Flip a toggle every eight receive cycles (64 ns); only power-on reset clears it. The toggle is
  // the top bit of a four-bit counter, which is incremented without a carry chain.
  logic [3:0] divider;
  logic       toggle;

  always_ff @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst)
      divider <= '0;
    else
      divider <= divider ^ {&divider[2:0], &divider[1:0], divider[0], 1'b1};

  assign toggle = divider[3];

  (* async_reg = "true" *) logic [1:0] stage;
  logic                               last;
  logic                               edge_seen;

  always_ff @(posedge core_clk or posedge core_por_rst)
    if (core_por_rst) begin
      stage <= '0;
      last  <= 1'b0;
    end else begin
      stage <= {stage[0], toggle};
      last  <= stage[1];
    end

  assign edge_seen = stage[1] ^ last;

  // Time the idle gap and the window with LFSRs (x^7 + x^6 + 1 and x^15 + x^14 + 1), which need
  // no carry chain. Each starts from one, and its last state is found by stepping it at
  // elaboration.
  function automatic logic [6:0] idle_step(input logic [6:0] value);
    return {value[5:0], value[6] ^ value[5]};
  endfunction

  function automatic logic [14:0] window_step(input logic [14:0] value);
    return {value[13:0], value[14] ^ value[13]};
  endfunction

  function automatic logic [6:0] idle_after(input int steps);
    logic [6:0] value;
    value = 7'd1;
    for (int i = 0; i < steps; i++)
      value = idle_step(value);
    return value;
  endfunction

  function automatic logic [14:0] window_after(input int steps);
    logic [14:0] value;
    value = 15'd1;
    for (int i = 0; i < steps; i++)
      value = window_step(value);
    return value;
  endfunction

  localparam logic [6:0]  IDLE_LAST   = idle_after(IDLE_LIMIT);
  localparam logic [14:0] WINDOW_LAST = window_after(WINDOW_CYCLES - 1);

  // Count the changes from minus the lowest good count, so a good window ends between zero and
  // twice the margin. The 13 bits cannot wrap back into that range, because a window has fewer
  // core cycles than 8,192 plus the lowest good count.
  localparam logic [12:0] EDGES_START = 13'(-(WINDOW_EDGES - EDGE_MARGIN));

  logic [6:0]  idle_cycles;
  logic        idle;
  logic [14:0] window_cycles;
  logic        window_end;
  logic [12:0] window_edges;
  logic        window_gap;
  logic        window_good;
  logic        window_clean;
  logic [3:0]  good_windows;
  logic [3:0]  good_next;
  logic [3:0]  needed;
  logic        enough;
  logic        rate_reported;

  assign idle         = (idle_cycles == IDLE_LAST);
  assign window_end   = (window_cycles == WINDOW_LAST);
  assign window_good  = (window_edges[12:5] == 0) && (window_edges[4:0] <= 5'(2 * EDGE_MARGIN));
  assign window_clean = !window_gap && !idle;
  assign needed       = (rejoin_windows == 0) ? 4'd1 : rejoin_windows;

  // Count this window and compare with the windows needed, bit by bit to avoid a carry chain
  assign good_next = good_windows ^ {&good_windows[2:0], &good_windows[1:0], good_windows[0], 1'b1};

  always_comb begin
    enough = 1'b1;
    for (int i = 0; i < 4; i++)
      enough = (good_next[i] & ~needed[i]) | (~(good_next[i] ^ needed[i]) & enough);
  end

  // Run the counters, which power-on reset clears synchronously
  always_ff @(posedge core_clk) begin
    if (core_por_rst || edge_seen)
      idle_cycles <= 7'd1;
    else if (!idle)
      idle_cycles <= idle_step(idle_cycles);

    if (core_por_rst || window_end)
      window_cycles <= 15'd1;
    else
      window_cycles <= window_step(window_cycles);

    if (core_por_rst || window_end)
      window_edges <= EDGES_START + 13'(edge_seen);
    else if (edge_seen)
      window_edges <= window_edges + 13'd1;
  end

  always_ff @(posedge core_clk or posedge core_por_rst)
    if (core_por_rst) begin
      window_gap     <= 1'b0;
      good_windows   <= '0;
      rate_reported  <= 1'b0;
      isolated       <= 1'b1;
      isolated_pulse <= 1'b0;
      rejoined_pulse <= 1'b0;
      rate_pulse     <= 1'b0;
    end else begin
      isolated_pulse <= 1'b0;
      rejoined_pulse <= 1'b0;
      rate_pulse     <= 1'b0;

      // Note a gap in each window
      if (window_end)
        window_gap <= 1'b0;
      else if (idle)
        window_gap <= 1'b1;

      if (!isolated) begin
        // Isolate on a stopped clock or a clean window at another rate
        if (idle || (window_end && window_clean && !window_good)) begin
          isolated       <= 1'b1;
          isolated_pulse <= 1'b1;
          good_windows   <= '0;
          rate_reported  <= 1'b0;
          if (!idle) begin
            rate_pulse    <= 1'b1;
            rate_reported <= 1'b1;
          end
        end
      end else if (window_end) begin
        // Rejoin after enough good windows in a row
        if (window_good && window_clean) begin
          if (enough) begin
            isolated       <= 1'b0;
            rejoined_pulse <= 1'b1;
            good_windows   <= '0;
            rate_reported  <= 1'b0;
          end else
            good_windows <= good_next;
        end else begin
          good_windows <= '0;
          if (!window_clean)
            rate_reported <= 1'b0;
          else if (!rate_reported) begin
            rate_pulse    <= 1'b1;
            rate_reported <= 1'b1;
          end
        end
      end
    end

`ifndef SYNTHESIS
  // Check that both timers end inside the period of their LFSR
  initial
    if (IDLE_LIMIT >= 127 || WINDOW_CYCLES >= 32767)
      $fatal(1, "clock_monitor %m: the idle limit or the window is longer than its LFSR period");
`endif

endmodule
