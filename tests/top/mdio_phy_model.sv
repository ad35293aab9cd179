// MDIO write monitor

`timescale 1ns / 1ps

module mdio_phy_model #(
  parameter int SIDE = 0
) (
  input logic mdc,
  inout wire  mdio
);

  import top_tb_pkg::*;

  int          reads;
  int          frame_errors;

  logic [63:0] shift;
  int          ones;
  int          bit_count;
  bit          in_frame;

  initial begin
    ones = 0;
    bit_count = 0;
    in_frame = 0;
    reads = 0;
    frame_errors = 0;
  end

  // Decode preamble, start, opcode, addresses, turnaround and data on rising MDC
  always @(posedge mdc) begin
    logic value;
    value = (mdio === 1'b0) ? 1'b0 : 1'b1;
    if (!in_frame) begin
      if (value) ones++;
      else begin
        if (ones >= 32) begin
          in_frame  = 1;
          bit_count = 1;
          shift     = 64'd0;
        end
        ones = 0;
      end
    end else begin
      shift = {shift[62:0], value};
      bit_count++;
      if (bit_count == 32) begin
        in_frame = 0;
        // shift holds ST[1] OP[2] PHY[5] REG[5] TA[2] DATA[16] after the first start bit
        if (shift[30] != 1'b1) frame_errors++;
        else if (shift[29:28] == 2'b01) mdio_writes[SIDE].push_back({shift[27:23], shift[22:18], shift[15:0]});
        else if (shift[29:28] == 2'b10) reads++;
        else frame_errors++;
      end
    end
  end

endmodule
