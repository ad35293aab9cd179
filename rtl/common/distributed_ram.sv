// Distributed RAM, asynchronous read

module distributed_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 64,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              write_clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  assign read_data = memory[read_address];

endmodule
