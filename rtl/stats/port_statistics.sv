// Port statistics

module port_statistics (
  input  logic             core_clk,
  input  logic             core_rst,

  input  logic [7:0][63:0] event_pulse,

  // read data two cycles after the address, writes and clears are one-cycle pulses
  input  logic [2:0]       read_port,
  input  logic [5:0]       read_offset,
  output logic [31:0]      read_data,
  input  logic             write,
  input  logic [31:0]      write_data,
  input  logic [7:0]       clear
);

  // Offsets 0x40 to 0x56, 0x61 to 0x6D, 0x70 to 0x73 and 0x78 to 0x7A hold counters. Provider
  // ports have no insert counters (0x53 to 0x56).
  localparam logic [63:0] SUBSCRIBER_COUNTERS = 64'h070F_3FFE_007F_FFFF;
  localparam logic [63:0] PROVIDER_COUNTERS   = 64'h070F_3FFE_0007_FFFF;

  logic [7:0][31:0] port_base;
  logic [7:0][3:0]  port_count;
  logic [7:0]       port_event;

  for (genvar port = 0; port < 8; port++) begin : g_port
    port_counters #(
      .USED (port < 4 ? SUBSCRIBER_COUNTERS : PROVIDER_COUNTERS)
    ) counters (
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .event_pulse (event_pulse[port]),
      .selected    (read_port == 3'(port)),
      .offset      (read_offset),
      .write       (write && read_port == 3'(port)),
      .write_data  (write_data),
      .clear       (clear[port]),
      .read_base   (port_base[port]),
      .read_count  (port_count[port]),
      .read_event  (port_event[port])
    );
  end

  logic [31:0] base;
  logic [3:0]  count;
  logic        carry;
  logic        sum_unused;

  // merge the ports, every port but the selected one holds zero
  always_comb begin
    base  = '0;
    count = '0;
    for (int port = 0; port < 8; port++) begin
      base  |= port_base[port];
      count |= port_count[port];
    end
  end

  assign carry = |port_event;

  // add the pending count once for all ports
  assign {read_data, sum_unused} = {base, 1'b1} + {28'd0, count, carry};

endmodule
