// DDR output register

module ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] pad
);

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
    ODDRX1F oddr (
      .D0   (d_rise[i]),
      .D1   (d_fall[i]),
      .SCLK (clk),
      .RST  (rst),
      .Q    (pad[i])
    );
  end

`else

  logic [WIDTH-1:0] rise_hold;
  logic [WIDTH-1:0] fall_hold;
  logic [WIDTH-1:0] fall_late;

  // Register both halves on the rising edge
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rise_hold <= '0;
      fall_hold <= '0;
    end else begin
      rise_hold <= d_rise;
      fall_hold <= d_fall;
    end

  // Retime the second half to the falling edge
  always_ff @(negedge clk or posedge rst)
    if (rst)
      fall_late <= '0;
    else
      fall_late <= fall_hold;

  assign pad = clk ? rise_hold : fall_late;

`endif

endmodule
