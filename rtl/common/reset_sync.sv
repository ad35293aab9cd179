// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst,
  output logic sync_rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // Assert at once, release on the clock
  always_ff @(posedge clk or posedge async_rst)
    if (async_rst)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign sync_rst = chain[STAGES-1];

endmodule
