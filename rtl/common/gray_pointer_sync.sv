// Gray pointer, reader side

module gray_pointer_sync #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] count
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage1;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] binary;

  // Convert Gray to binary
  always_comb
    for (int i = 0; i < WIDTH; i++)
      binary[i] = ^(stage2 >> i);

  // Synchronize and register the count
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
      count  <= '0;
    end else begin
      stage1 <= gray;
      stage2 <= stage1;
      count  <= binary;
    end

endmodule
