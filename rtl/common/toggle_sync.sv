// Toggle to pulse synchronizer

module toggle_sync (
  input  logic clk,
  input  logic rst,
  input  logic toggle,
  output logic pulse
);

  (* async_reg = "true" *) logic [1:0] stage;
  logic last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage <= '0;
      last  <= 1'b0;
    end else begin
      stage <= {stage[0], toggle};
      last  <= stage[1];
    end

  assign pulse = stage[1] ^ last;

endmodule
