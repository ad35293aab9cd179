// Level synchronizer

module level_sync #(
  parameter int       WIDTH       = 1,
  parameter bit       RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] level,
  output logic [WIDTH-1:0] synced
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage  <= {WIDTH{RESET_VALUE}};
      synced <= {WIDTH{RESET_VALUE}};
    end else begin
      stage  <= level;
      synced <= stage;
    end

endmodule
