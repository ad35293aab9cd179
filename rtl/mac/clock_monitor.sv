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

  // Flip a toggle every eight receive cycles (64 ns); only power-on reset clears it
  logic [2:0] divider;
  logic       toggle;

  always_ff @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst) begin
      divider <= '0;
      toggle  <= 1'b0;
    end else begin
      divider <= divider + 3'd1;
      if (divider == 3'd7)
        toggle <= ~toggle;
    end

  (* async_reg = "true" *) logic [1:0] stage;
  logic                               last;
  logic                               edge_seen;
  logic [6:0]                         idle_cycles;
  logic [$clog2(WINDOW_CYCLES)-1:0]   window_cycles;
  logic                               window_end;
  logic [12:0]                        window_edges;
  logic                               window_gap;
  logic                               window_good;
  logic                               window_clean;
  logic [3:0]                         good_windows;
  logic [3:0]                         needed;
  logic                               rate_reported;

  always_ff @(posedge core_clk or posedge core_por_rst)
    if (core_por_rst) begin
      stage <= '0;
      last  <= 1'b0;
    end else begin
      stage <= {stage[0], toggle};
      last  <= stage[1];
    end

  assign edge_seen    = stage[1] ^ last;
  assign window_end   = (window_cycles == ($clog2(WINDOW_CYCLES))'(WINDOW_CYCLES - 1));
  // Count the changes from minus the lowest good count, so a good window ends between zero and
  // twice the margin. The 13 bits cannot wrap back into that range, because a window has fewer
  // core cycles than 8,192 plus the lowest good count.
  localparam logic [12:0] EDGES_START = 13'(-(WINDOW_EDGES - EDGE_MARGIN));

  assign window_good  = (window_edges[12:5] == 0) && (window_edges[4:0] <= 5'(2 * EDGE_MARGIN));
  assign window_clean = !window_gap && idle_cycles != 7'(IDLE_LIMIT);
  assign needed       = (rejoin_windows == 0) ? 4'd1 : rejoin_windows;

  always_ff @(posedge core_clk or posedge core_por_rst)
    if (core_por_rst) begin
      idle_cycles    <= '0;
      window_cycles  <= '0;
      window_edges   <= EDGES_START;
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

      // Count core cycles since the last edge
      if (edge_seen)
        idle_cycles <= '0;
      else if (idle_cycles != 7'(IDLE_LIMIT))
        idle_cycles <= idle_cycles + 7'd1;

      // Count toggle changes in each window
      if (window_end) begin
        window_cycles <= '0;
        window_edges  <= EDGES_START + 13'(edge_seen);
        window_gap    <= 1'b0;
      end else begin
        window_cycles <= window_cycles + 1'b1;
        if (edge_seen)
          window_edges <= window_edges + 13'd1;
        if (idle_cycles == 7'(IDLE_LIMIT))
          window_gap <= 1'b1;
      end

      if (!isolated) begin
        // Isolate on a stopped clock or a clean window at another rate
        if (idle_cycles == 7'(IDLE_LIMIT) ||
            (window_end && window_clean && !window_good)) begin
          isolated       <= 1'b1;
          isolated_pulse <= 1'b1;
          good_windows   <= '0;
          rate_reported  <= 1'b0;
          if (idle_cycles != 7'(IDLE_LIMIT)) begin
            rate_pulse    <= 1'b1;
            rate_reported <= 1'b1;
          end
        end
      end else if (window_end) begin
        // Rejoin after enough good windows in a row
        if (window_good && window_clean) begin
          if (good_windows + 4'd1 >= needed) begin
            isolated       <= 1'b0;
            rejoined_pulse <= 1'b1;
            good_windows   <= '0;
            rate_reported  <= 1'b0;
          end else
            good_windows <= good_windows + 4'd1;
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

endmodule
