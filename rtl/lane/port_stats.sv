// Port statistics counters

module port_stats #(
  parameter int COUNTERS = lane_pkg::LANE_EVENTS
) (
  input  logic                        core_clk,
  input  logic                        core_rst,

  input  logic [COUNTERS-1:0]         event_pulse,

  input  logic [4:0]                  read_index,
  output logic [31:0]                 read_data,

  input  logic                        write_enable,
  input  logic [4:0]                  write_index,
  input  logic [31:0]                 write_data,
  input  logic                        clear
);

  logic [COUNTERS-1:0][31:0] count;

  // A write or clear in the same cycle as an event is applied first, then the
  // event adds one, so no event is lost.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      logic [31:0] base;
      base = count[c];
      if (clear)
        base = '0;
      else if (write_enable && write_index == 5'(c))
        base = write_data;
      if (core_rst)
        count[c] <= '0;
      else
        count[c] <= base + 32'(event_pulse[c]);
    end
  end

  // read one counter
  always_ff @(posedge core_clk) begin
    if (int'(read_index) < COUNTERS)
      read_data <= count[read_index];
    else
      read_data <= '0;
  end

endmodule
