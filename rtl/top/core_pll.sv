// Core clock generator

module core_pll #(
  parameter int GRADE = 8
) (
  input  logic clk_ref,
  output logic tx_clk,
  output logic tx_clk90,
  output logic core_clk,
  output logic locked
);

  timeunit 1ns;
  timeprecision 1ps;

  // VCO 750 MHz from 25 MHz, CLKOP feedback
  localparam int CLKI_DIV    = 1;
  localparam int CLKFB_DIV   = 5;
  localparam int CLKOP_DIV   = 6;
  localparam int CLKOS_DIV   = 6;
  localparam int CLKOS2_DIV  = (GRADE == 7) ? 10 : 8;

  // CLKOP carries the half-period offset that ecppll writes, and CLKOS sits
  // 1.5 VCO cycles (90 degrees at divide 6) after it.
  localparam int CLKOP_CPHASE  = 3;
  localparam int CLKOP_FPHASE  = 0;
  localparam int CLKOS_CPHASE  = 4;
  localparam int CLKOS_FPHASE  = 4;
  localparam int CLKOS2_CPHASE = 3;
  localparam int CLKOS2_FPHASE = 0;

  initial begin
    if (GRADE != 8 && GRADE != 7)
      $fatal(1, "core_pll: GRADE must be 8 or 7, got %0d", GRADE);
  end

`ifdef SYNTHESIS

  logic clkop;

  assign tx_clk = clkop;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (CLKI_DIV),
    .CLKFB_DIV       (CLKFB_DIV),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (CLKOP_DIV),
    .CLKOP_CPHASE    (CLKOP_CPHASE),
    .CLKOP_FPHASE    (CLKOP_FPHASE),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (CLKOS_DIV),
    .CLKOS_CPHASE    (CLKOS_CPHASE),
    .CLKOS_FPHASE    (CLKOS_FPHASE),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (CLKOS2_DIV),
    .CLKOS2_CPHASE   (CLKOS2_CPHASE),
    .CLKOS2_FPHASE   (CLKOS2_FPHASE),
    .CLKOS3_ENABLE   ("DISABLED")
  ) pll (
    .CLKI         (clk_ref),
    .CLKFB        (clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clkop),
    .CLKOS        (tx_clk90),
    .CLKOS2       (core_clk),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

`else

  // Behavioural model. Every edge is placed at an absolute time derived from
  // the divider and phase settings, so the outputs keep the fixed relation of
  // the shared VCO and rounding to picoseconds never accumulates.
  localparam real REF_MHZ    = 25.0;
  localparam real VCO_NS     = 1000.0 * CLKI_DIV / (REF_MHZ * CLKFB_DIV * CLKOP_DIV);
  localparam real TX90_VCO   = (CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0;
  localparam real CORE_VCO   = (CLKOS2_CPHASE - CLKOP_CPHASE) + (CLKOS2_FPHASE - CLKOP_FPHASE) / 8.0;
  localparam int  LOCK_EDGES = 16;

  int unsigned ref_edges;
  logic        running;
  longint      start_ps;

  initial begin
    ref_edges = 0;
    running   = 1'b0;
    tx_clk    = 1'b0;
    tx_clk90  = 1'b0;
    core_clk  = 1'b0;
    locked    = 1'b0;
  end

  // Count reference edges
  always @(posedge clk_ref) begin
    if (ref_edges < LOCK_EDGES)
      ref_edges <= ref_edges + 1;
    if (!running)
      start_ps <= longint'($realtime * 1000.0);
    running <= 1'b1;
    if (ref_edges == LOCK_EDGES - 1)
      locked <= 1'b1;
  end

  // Each edge lies after the one before it, so no delay below is negative,
  // and only the first tx_clk edge has a zero delay.
  /* verilator lint_off ZERODLY */

  // Generate tx_clk
  initial begin
    longint edges;
    edges = 0;
    wait (running);
    forever begin
      #(start_ps / 1000.0 + edges * CLKOP_DIV / 2.0 * VCO_NS - $realtime);
      tx_clk = ~tx_clk;
      edges++;
    end
  end

  // Generate tx_clk90
  initial begin
    longint edges;
    edges = 0;
    wait (running);
    forever begin
      #(start_ps / 1000.0 + (TX90_VCO + edges * CLKOS_DIV / 2.0) * VCO_NS - $realtime);
      tx_clk90 = ~tx_clk90;
      edges++;
    end
  end

  // Generate core_clk
  initial begin
    longint edges;
    edges = 0;
    wait (running);
    forever begin
      #(start_ps / 1000.0 + (CORE_VCO + edges * CLKOS2_DIV / 2.0) * VCO_NS - $realtime);
      core_clk = ~core_clk;
      edges++;
    end
  end

  /* verilator lint_on ZERODLY */

`endif

endmodule
