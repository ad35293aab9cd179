// Port statistics behind flops

module port_statistics_ooc (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [7:0][63:0] event_pulse,
  input  logic [2:0]       read_port,
  input  logic [5:0]       read_offset,
  output logic [31:0]      read_data,
  input  logic             write,
  input  logic [31:0]      write_data,
  input  logic [7:0]       clear
);

  logic             rst_q;
  logic [7:0][63:0] event_q;
  logic [2:0]       port_q;
  logic [5:0]       offset_q;
  logic             write_q;
  logic [31:0]      data_q;
  logic [7:0]       clear_q;
  logic [31:0]      answer;

  // register every input and the answer, as the register block and the event sources do
  always_ff @(posedge core_clk) begin
    rst_q     <= core_rst;
    event_q   <= event_pulse;
    port_q    <= read_port;
    offset_q  <= read_offset;
    write_q   <= write;
    data_q    <= write_data;
    clear_q   <= clear;
    read_data <= answer;
  end

  port_statistics statistics (
    .core_clk    (core_clk),
    .core_rst    (rst_q),
    .event_pulse (event_q),
    .read_port   (port_q),
    .read_offset (offset_q),
    .read_data   (answer),
    .write       (write_q),
    .write_data  (data_q),
    .clear       (clear_q)
  );

endmodule
