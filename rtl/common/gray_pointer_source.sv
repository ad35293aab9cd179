// Gray pointer, writer side

module gray_pointer_source #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             increment,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count_ahead;
  logic [WIDTH-1:0] gray_ahead;
  logic [WIDTH-1:0] count_beyond;

  assign count_beyond = count_ahead + 1'b1;

  // Keep the next count and its Gray code ready, so increment only selects
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count       <= '0;
      gray        <= '0;
      count_ahead <= WIDTH'(1);
      gray_ahead  <= WIDTH'(1);
    end else if (increment) begin
      count       <= count_ahead;
      gray        <= gray_ahead;
      count_ahead <= count_beyond;
      gray_ahead  <= count_beyond ^ (count_beyond >> 1);
    end

`ifndef SYNTHESIS
  logic [WIDTH-1:0] gray_last;
  logic [WIDTH-1:0] gray_change;

  assign gray_change = gray ^ gray_last;

  // Check one bit per source cycle
  always @(posedge clk or posedge rst)
    if (rst)
      gray_last <= '0;
    else begin
      if ((gray_change & (gray_change - 1'b1)) != '0)
        $error("gray_pointer_source %m: %h to %h changes more than one bit", gray_last, gray);
      gray_last <= gray;
    end
`endif

endmodule
