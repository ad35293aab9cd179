// Gray pointer sample checks

`timescale 1ns / 1ps

module gray_sample_check #(
  parameter int WIDTH = 11
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] last;
  bit               primed;

  // Check each pair of values on consecutive cycles of the clock given, at most one bit apart
  always @(posedge clk)
    if (rst)
      primed <= 0;
    else begin
      if (primed && $countones(gray ^ last) > 1) begin
        top_tb_pkg::gray_violations++;
        $display("%t gray_sample_check %m: sampled %h after %h", $realtime, gray, last);
      end
      if (primed && gray != last) top_tb_pkg::gray_changes++;
      top_tb_pkg::gray_samples++;
      last   <= gray;
      primed <= 1;
    end

endmodule
