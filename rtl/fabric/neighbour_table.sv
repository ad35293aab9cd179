// Neighbour table

module neighbour_table
  import h3_tables_pkg::*;
#(
  parameter int REQUESTERS = 4
) (
  input  logic                         core_clk,
  input  logic                         core_rst,

  // lookups from the provider lanes
  input  logic [REQUESTERS-1:0]        request_valid,
  input  logic [REQUESTERS-1:0][31:0]  request_addr,
  output logic [REQUESTERS-1:0]        request_ready,
  output logic [REQUESTERS-1:0]        response_valid,
  output logic                         response_hit,
  output logic [47:0]                  response_mac,

  // host writes
  input  logic                         host_write,
  input  logic                         host_bank,
  input  logic [9:0]                   host_index,
  input  logic                         host_entry_valid,
  input  logic [47:0]                  host_mac,
  input  logic [21:0]                  host_tag,

  // host reads, answered two cycles later
  input  logic                         host_read,
  output logic                         host_read_valid,
  output reg_pkg::neighbour_entry_t    host_read_entry
);

  localparam int RW = $clog2(REQUESTERS);

  // Entry: valid, tag, Ethernet address. A read that meets a host write to the same entry is
  // forwarded below, so yosys is told not to add collision logic of its own.
  (* no_rw_check *) logic [70:0] bank0 [1024];
  (* no_rw_check *) logic [70:0] bank1 [1024];
  logic [70:0] entry_written;

  assign entry_written = {host_entry_valid, host_tag, host_mac};

  // Start with every entry invalid, as the block RAM does after configuration.
  initial begin
    for (int i = 0; i < 1024; i++) begin
      bank0[i] = '0;
      bank1[i] = '0;
    end
  end

  // pick a requester round robin
  logic [RW-1:0] last;
  logic [RW-1:0] pick;
  logic          any;

  always_comb begin
    any  = 1'b0;
    pick = '0;
    for (int step = REQUESTERS; step >= 1; step--) begin
      if (request_valid[RW'(int'(last) + step)]) begin
        any  = 1'b1;
        pick = RW'(int'(last) + step);
      end
    end
    request_ready = '0;
    request_ready[pick] = any;
  end

  logic          accept_valid, read_valid, compare_valid;
  logic [RW-1:0] accept_lane, read_lane, compare_lane;
  logic [31:0]   accept_addr;
  logic [21:0]   read_tag, compare_tag;
  logic [9:0]    index0, index1;

  assign index0 = accept_addr[9:0] ^ h3_neighbour0(accept_addr[31:10]);
  assign index1 = accept_addr[9:0] ^ h3_neighbour1(accept_addr[31:10]);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      last          <= '0;
      accept_valid  <= 1'b0;
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      if (any)
        last <= pick;
      accept_valid  <= any;
      read_valid    <= accept_valid;
      compare_valid <= read_valid;
    end
    accept_addr  <= request_addr[pick];
    accept_lane  <= pick;
    read_lane    <= accept_lane;
    read_tag     <= accept_addr[31:10];
    compare_lane <= read_lane;
    compare_tag  <= read_tag;
  end

  // read both banks, write from the host
  logic [70:0] data0, data1, out0, out1, bypass_entry;
  logic        bypass0, bypass1;

  // Register the block RAM outputs, which are slow from the clock.
  always_ff @(posedge core_clk) begin
    out0 <= bypass0 ? bypass_entry : data0;
    out1 <= bypass1 ? bypass_entry : data1;
  end

  logic [70:0] host_data0, host_data1;
  logic        host_read_bank;
  logic        host_read_pending;

  always_ff @(posedge core_clk)
    data0 <= bank0[index0];

  always_ff @(posedge core_clk) begin
    if (host_write && !host_bank)
      bank0[host_index] <= entry_written;
    host_data0 <= bank0[host_index];
  end

  always_ff @(posedge core_clk)
    data1 <= bank1[index1];

  always_ff @(posedge core_clk) begin
    if (host_write && host_bank)
      bank1[host_index] <= entry_written;
    host_data1 <= bank1[host_index];
  end

  // answer a host read from the port-B data
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      host_read_pending <= 1'b0;
      host_read_valid   <= 1'b0;
    end else begin
      host_read_pending <= host_read;
      host_read_valid   <= host_read_pending;
    end
    if (host_read) host_read_bank <= host_bank;
    if (host_read_pending) begin
      host_read_entry.valid <= host_read_bank ? host_data1[70]    : host_data0[70];
      host_read_entry.tag   <= host_read_bank ? host_data1[69:48] : host_data0[69:48];
      host_read_entry.mac   <= host_read_bank ? host_data1[47:0]  : host_data0[47:0];
    end
  end

  // A read meeting a host write to the same entry returns undefined data in the
  // block RAM, so the written entry is forwarded instead.
  always_ff @(posedge core_clk) begin
    bypass0      <= host_write && !host_bank && host_index == index0;
    bypass1      <= host_write && host_bank && host_index == index1;
    bypass_entry <= entry_written;
  end

  // compare tags
  logic [70:0] entry0, entry1;
  logic        hit0, hit1;

  assign entry0 = out0;
  assign entry1 = out1;
  assign hit0   = entry0[70] && entry0[69:48] == compare_tag;
  assign hit1   = entry1[70] && entry1[69:48] == compare_tag;

  always_ff @(posedge core_clk) begin
    response_valid <= '0;
    if (!core_rst && compare_valid)
      response_valid[compare_lane] <= 1'b1;
    response_hit <= hit0 || hit1;
    response_mac <= hit0 ? entry0[47:0] : entry1[47:0];
  end

endmodule
