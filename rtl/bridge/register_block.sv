// Register file

module register_block
  import cgnat_pkg::*;
  import reg_pkg::*;
#(
  parameter int          GRADE         = 7,
  parameter int          CORE_KHZ      = 75_000,
  parameter logic [31:0] EPOCH_DEFAULT = 32'd300_000_000
) (
  input  logic                          core_clk,
  input  logic                          core_por,
  input  logic                          core_rst,

  // register access
  input  logic                          access_start,
  input  logic                          access_write,
  input  logic [15:0]                   access_address,
  input  logic [31:0]                   access_data,
  output logic                          access_done,
  output logic [31:0]                   access_read_data,
  output reg_status_t                   access_status,

  // event messages
  output logic                          event_waiting,
  output logic [31:0]                   event_status,
  input  logic                          event_taken,

  // reset control
  output logic                          reset_pulse_write,
  output logic [17:0]                   reset_pulse_value,
  output logic [8:0]                    reset_hold,

  // configuration
  output lane_pkg::global_config_t      global_config,
  output lane_pkg::port_config_array_t  port_config,
  output table_config_t                 table_config,

  // status and events
  input  unit_status_t                  unit_status,
  input  logic                          exception_queue_full,
  input  logic                          injection_queue_full,
  input  global_events_t                global_events,
  input  event_pulses_t                 event_pulses,
  input  logic                          inject_drop,
  input  logic                          bridge_malformed,
  input  logic                          bridge_reset,

  // port statistics, read data two cycles after the address leaves the idle row
  output logic [2:0]                    stats_port,
  output logic [5:0]                    stats_offset,
  output logic                          stats_write,
  output logic [31:0]                   stats_write_data,
  output logic [7:0]                    stats_clear,
  input  logic [31:0]                   stats_read_data,

  // table commands
  output logic                          table_command_valid,
  output table_command_t                table_command,
  input  logic                          table_command_ready,
  input  logic                          table_response_valid,
  input  table_response_t               table_response,

  // neighbour table
  output logic                          neighbour_write,
  output logic                          neighbour_read,
  output logic                          neighbour_bank,
  output logic [9:0]                    neighbour_index,
  output neighbour_entry_t              neighbour_entry,
  input  logic                          neighbour_read_valid,
  input  neighbour_entry_t              neighbour_read_entry,

  // MDIO, index 0 left and 1 right
  output logic [1:0]                    mdio_entry_write,
  output logic [4:0]                    mdio_entry_index,
  output logic                          mdio_entry_reading,
  output mdio_entry_t                   mdio_entry_data,
  input  mdio_entry_t [1:0]             mdio_entry_read,
  output logic [1:0][5:0]               mdio_count,
  output logic [1:0]                    mdio_replay,
  output logic [7:0]                    phy_reset_request,
  output logic [1:0]                    mdio_host_start,
  output logic [1:0]                    mdio_host_read,
  output mdio_entry_t [1:0]             mdio_host_command,
  input  logic [1:0]                    mdio_replay_running,
  input  logic [1:0]                    mdio_replay_pending,
  input  logic [1:0][5:0]               mdio_entries_written,
  input  logic [1:0]                    mdio_replay_done,
  input  logic [1:0]                    mdio_host_running,
  input  logic [1:0][15:0]              mdio_host_result,
  input  logic [7:0]                    phy_reset_low
);

  localparam int GLOBAL_COUNTERS = 17;

  // ---------------------------------------------------------------- decode

  logic [15:0] address;
  logic [31:0] data;
  logic        write;
  logic [2:0]  phase;
  logic        write_cycle;
  logic        global_block;
  logic        counter_block;
  logic        port_block;
  logic        table_block;
  logic        neighbour_block;
  logic        mdio_block;
  logic [2:0]  port;
  logic [7:0]  offset;
  logic        mdio_side;
  logic        port_counter;
  logic        port_counter_zero;

  // take the held access into core flops, then act on it one cycle later
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      address <= access_address;
      data    <= access_data;
      write   <= access_write;
    end
  end

  assign write_cycle     = phase == 3'd1 && write;
  assign global_block    = address[15:8] == 8'h00;
  assign counter_block   = address[15:8] == 8'h01;
  assign port_block      = address[15:11] == 5'b00010;
  assign table_block     = address[15:8] == 8'h20;
  assign neighbour_block = address[15:8] == 8'h30;
  assign mdio_block      = address[15:9] == 7'b0100_000;
  assign port            = address[10:8];
  assign offset          = address[7:0];
  assign mdio_side       = address[8];

  // counters that the port statistics hold, and those that always read zero
  always_comb begin
    port_counter = 1'b0;
    if (in_range(offset, 8'h40, 8'h56)) port_counter = 1'b1;
    if (in_range(offset, 8'h60, 8'h6D)) port_counter = 1'b1;
    if (in_range(offset, 8'h70, 8'h73)) port_counter = 1'b1;
    if (in_range(offset, 8'h78, 8'h7A)) port_counter = 1'b1;
    port_counter_zero = offset == 8'h60 || (port[2] && in_range(offset, 8'h53, 8'h56));
  end

  // Present a counter address for the first cycle of its access only and hold the idle row
  // (0x60 of port 0) otherwise, because the port statistics start a read when the address
  // leaves that row.
  logic stats_access;

  assign stats_access     = phase == 3'd1 && port_block && port_counter && !port_counter_zero;
  assign stats_port       = stats_access ? port : 3'd0;
  assign stats_offset     = stats_access ? offset[5:0] : 6'h20;
  assign stats_write_data = data;
  assign stats_write      = stats_access && write;

  always_comb begin
    stats_clear = '0;
    if (write_cycle && port_block && offset == 8'h0F && data[0]) stats_clear[port] = 1'b1;
  end

  // ---------------------------------------------------------------- global registers

  logic [3:0][31:0] ext_addr;
  logic [7:0]       sub_addr_index;
  logic [7:0]       addr_owner;
  logic [31:0]      port_range;
  logic [31:0]      epoch_length;
  logic [10:0]      timeout_tcp;
  logic [10:0]      timeout_udp;
  logic [10:0]      timeout_icmp;
  logic [3:0]       rejoin_windows;
  logic [31:0]      event_mask;
  logic             core_rst_last;

  assign reset_pulse_write = write_cycle && global_block && offset == 8'h04;
  assign reset_pulse_value = data[17:0];
  assign phy_reset_request = (write_cycle && global_block && offset == 8'h08) ? data[7:0] : 8'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ext_addr       <= '0;
      sub_addr_index <= 8'hE4;
      addr_owner     <= 8'hE4;
      port_range     <= 32'hFFFF_0400;
      epoch_length   <= EPOCH_DEFAULT;
      timeout_tcp    <= 11'd1860;
      timeout_udp    <= 11'd75;
      timeout_icmp   <= 11'd15;
      rejoin_windows <= 4'd1;
    end else if (write_cycle && global_block) begin
      case (offset)
        8'h10, 8'h11, 8'h12, 8'h13: ext_addr[offset[1:0]] <= data;
        8'h14: sub_addr_index <= data[7:0];
        8'h15: addr_owner     <= data[7:0];
        8'h16: port_range     <= data;
        8'h17: epoch_length   <= data;
        8'h18: timeout_tcp    <= data[10:0];
        8'h19: timeout_udp    <= data[10:0];
        8'h1A: timeout_icmp   <= data[10:0];
        8'h1B: rejoin_windows <= data[3:0];
        default: ;
      endcase
    end
  end

  // kept registers, changed by power-on reset only
  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) begin
      reset_hold    <= '0;
      event_mask    <= '0;
      core_rst_last <= 1'b1;
    end else begin
      core_rst_last <= core_rst;
      if (write_cycle && global_block && offset == 8'h05) reset_hold <= data[16:8];
      if (write_cycle && global_block && offset == 8'h0D) event_mask <= data;
    end
  end

  assign global_config = {ext_addr, sub_addr_index,
                           1'b1, addr_owner[7:6], 1'b1, addr_owner[5:4],
                           1'b1, addr_owner[3:2], 1'b1, addr_owner[1:0],
                           port_range[15:0], port_range[31:16]};
  assign table_config  = {epoch_length, timeout_tcp, timeout_udp, timeout_icmp, rejoin_windows};

  // ---------------------------------------------------------------- events

  logic [31:0] event_raise;
  logic [31:0] event_clear;

  assign event_raise = {global_events.insert_fail_port | global_events.insert_fail_slot |
                        global_events.insert_fail_record | event_pulses.insert_failed,
                        event_pulses.exception_drop, bridge_malformed, mdio_replay_done[1],
                        mdio_replay_done[0], event_pulses.table_ready, event_pulses.sweep_done,
                        event_pulses.record_poisoned, event_pulses.port_rate,
                        event_pulses.port_rejoined, event_pulses.port_isolated};
  assign event_clear = (write_cycle && global_block && offset == 8'h0C) ? data : 32'd0;

  // A clear meeting a new event of the same bit leaves the bit set.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_status  <= '0;
      event_waiting <= 1'b0;
    end else begin
      event_status <= (event_status & ~event_clear) | event_raise;
      if (event_taken) event_waiting <= 1'b0;
      if ((event_raise & ~event_status & event_mask) != 0) event_waiting <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- global counters

  // The counters live in distributed RAM. Each has a pending count of the events since its row
  // was last updated, and one row is updated every cycle: the row of a counter access in its
  // first cycle, otherwise the next row of a scan. An update takes the pending count and
  // leaves the step of its own cycle behind, so an access sees the value before that step and
  // a write ends with the written value plus that step. Rows 17 to 19 hold CORE_RESET_COUNT and
  // the two MDIO_REPLAYS, which are counters at addresses outside the counter block.
  localparam int COUNTER_ROWS    = GLOBAL_COUNTERS + 3;
  localparam int KEPT_COUNTER    = GLOBAL_COUNTERS;
  localparam int REPLAY_COUNTERS = GLOBAL_COUNTERS + 1;

  logic [COUNTER_ROWS-1:0][1:0] counter_step;
  logic [COUNTER_ROWS-1:0][5:0] pending;
  logic [COUNTER_ROWS-1:0]      counter_valid;
  logic [COUNTER_ROWS-1:0]      update_select;
  logic [31:0]                  counter_memory [32];
  logic                         counter_access;
  logic [4:0]                   counter_row;
  logic [4:0]                   scan_row;
  logic [4:0]                   update_row;

  always_comb begin
    counter_step     = '0;
    counter_step[0]  = {1'b0, global_events.exception_queue_drop};
    counter_step[1]  = {1'b0, inject_drop};
    counter_step[2]  = {1'b0, bridge_malformed};
    counter_step[3]  = {1'b0, bridge_reset};
    counter_step[4]  = {1'b0, global_events.record_corrected};
    counter_step[5]  = {1'b0, global_events.record_poisoned};
    counter_step[6]  = {1'b0, global_events.aging_delete};
    counter_step[7]  = {1'b0, global_events.host_delete};
    counter_step[8]  = {1'b0, global_events.insert_new};
    counter_step[9]  = {1'b0, global_events.insert_existing};
    counter_step[10] = {1'b0, global_events.insert_fail_port};
    counter_step[11] = {1'b0, global_events.insert_fail_slot};
    counter_step[12] = {1'b0, global_events.insert_fail_record};
    counter_step[13] = {1'b0, global_events.move_internal};
    counter_step[14] = {1'b0, global_events.move_external};
    counter_step[15] = {1'b0, global_events.epoch};
    counter_step[16] = {global_events.sweep_miss_internal & global_events.sweep_miss_external,
                        global_events.sweep_miss_internal ^ global_events.sweep_miss_external};
    counter_step[17] = {1'b0, core_rst && !core_rst_last};
    counter_step[18] = {1'b0, mdio_replay_done[0]};
    counter_step[19] = {1'b0, mdio_replay_done[1]};
  end

  // decode a counter access as it arrives, so its first cycle needs no address decode
  always_ff @(posedge core_clk) begin
    counter_access <= access_start &&
                      ((access_address[15:8] == 8'h01 &&
                        !above(16'(access_address[7:0]), 16'(GLOBAL_COUNTERS - 1))) ||
                       access_address == 16'h0007 ||
                       (access_address[15:9] == 7'b0100_000 && access_address[7:0] == 8'h05));
    if (access_address[15:8] == 8'h01)
      counter_row <= access_address[4:0];
    else if (access_address[15:8] == 8'h00)
      counter_row <= 5'(KEPT_COUNTER);
    else
      counter_row <= {4'(REPLAY_COUNTERS >> 1), access_address[8]};
  end

  assign update_row = counter_access ? counter_row : scan_row;

  // step the scan over the counter rows
  always_ff @(posedge core_clk) begin
    if (core_rst || (!counter_access && scan_row == 5'(COUNTER_ROWS - 1)))
      scan_row <= '0;
    else if (!counter_access)
      scan_row <= 5'(plus_one(16'(scan_row)));
  end

  // Add the step in plain logic rather than a carry chain, because a short chain costs more
  // cells than its sum bits.
  function automatic logic [5:0] pending_add(input logic [5:0] value, input logic [1:0] step);
    logic [5:0] carry;
    logic [5:0] sum;
    carry[0] = step[0];
    for (int bit_index = 1; bit_index < 6; bit_index++)
      carry[bit_index] = carry[bit_index - 1] & value[bit_index - 1];
    sum = value ^ carry;
    carry[0] = 1'b0;
    carry[1] = step[1];
    for (int bit_index = 2; bit_index < 6; bit_index++)
      carry[bit_index] = carry[bit_index - 1] & sum[bit_index - 1];
    return sum ^ carry;
  endfunction

  always_comb
    for (int index = 0; index < COUNTER_ROWS; index++)
      update_select[index] = update_row == 5'(index);

  // count events and restart the row being updated from its own step
  logic [COUNTER_ROWS-1:0][5:0] pending_next;

  always_comb
    for (int index = 0; index < COUNTER_ROWS; index++)
      pending_next[index] = update_select[index] ? 6'(counter_step[index]) :
                                                   pending_add(pending[index], counter_step[index]);

  // The kept row also keeps its pending count through a core reset, which starts with the
  // event that it counts.
  logic [COUNTER_ROWS-1:0][5:0] pending_store;
  logic [5:0]                   kept_pending;

  always_ff @(posedge core_clk)
    for (int index = 0; index < COUNTER_ROWS; index++)
      pending_store[index] <= core_rst ? 6'd0 : pending_next[index];

  always_ff @(posedge core_clk or posedge core_por)
    if (core_por) kept_pending <= '0;
    else          kept_pending <= pending_next[KEPT_COUNTER];

  always_comb begin
    pending               = pending_store;
    pending[KEPT_COUNTER] = kept_pending;
  end

  // read the row and its pending count, then add them a cycle later
  logic        add_valid;
  logic        add_write;
  logic [4:0]  add_row;
  logic [31:0] add_base;
  logic [5:0]  add_pending;
  logic        add_forward;
  logic [31:0] add_sum;
  logic [31:0] add_sum_last;
  logic [31:0] base_value;

  always_ff @(posedge core_clk) begin
    add_valid   <= !core_rst;
    add_write   <= counter_access && write;
    add_row     <= update_row;
    add_base    <= counter_valid[update_row] ? counter_memory[update_row] : '0;
    add_pending <= pending[update_row];
    add_forward <= add_valid && add_row == update_row;
  end

  assign base_value = add_forward ? add_sum_last : add_base;
  assign add_sum    = add_write ? data : base_value + 32'(add_pending);

  always_ff @(posedge core_clk) begin
    add_sum_last <= add_sum;
    if (add_valid) counter_memory[add_row] <= add_sum;
  end

  // mark rows stored since their reset, the kept row at power-on only
  logic [COUNTER_ROWS-1:0] valid_store;
  logic                    kept_valid;

  always_ff @(posedge core_clk)
    for (int index = 0; index < COUNTER_ROWS; index++)
      if (core_rst)                                valid_store[index] <= 1'b0;
      else if (add_valid && add_row == 5'(index)) valid_store[index] <= 1'b1;

  always_ff @(posedge core_clk or posedge core_por)
    if (core_por)                                       kept_valid <= 1'b0;
    else if (add_valid && add_row == 5'(KEPT_COUNTER)) kept_valid <= 1'b1;

  always_comb begin
    counter_valid               = valid_store;
    counter_valid[KEPT_COUNTER] = kept_valid;
  end

  // ---------------------------------------------------------------- per-port registers

  logic [7:0][15:0] port_mac_high;
  logic [7:0][31:0] port_mac_low;
  logic [3:0][31:0] port_gateway;
  logic [3:0][31:0] sub_prefix;
  logic [3:0][31:0] sub_mask;
  logic [3:0][15:0] next_hop_high;
  logic [3:0][31:0] next_hop_low;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int index = 0; index < 8; index++) begin
        port_mac_high[index] <= 16'h0200;
        port_mac_low[index]  <= 32'(index);
      end
      port_gateway  <= '0;
      sub_prefix    <= '0;
      sub_mask      <= '0;
      next_hop_high <= '0;
      next_hop_low  <= '0;
    end else if (write_cycle && port_block) begin
      case (offset)
        8'h00: port_mac_high[port] <= data[15:0];
        8'h01: port_mac_low[port]  <= data;
        8'h02: if (!port[2]) port_gateway[port[1:0]]  <= data;
        8'h03: if (!port[2]) sub_prefix[port[1:0]]    <= data;
        8'h04: if (!port[2]) sub_mask[port[1:0]]      <= data;
        8'h05: if (port[2])  next_hop_high[port[1:0]] <= data[15:0];
        8'h06: if (port[2])  next_hop_low[port[1:0]]  <= data;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------- register copy

  // Keep a copy of every register that the host writes and reads back unchanged, so the read
  // path needs no wide multiplexers. Rows 0 to 63 hold the per-port registers, rows 64 to 127
  // the global settings, the table and neighbour arguments and the MDIO settings. A row that
  // has not been written since its reset reads its reset value. The reset hold and the event
  // mask rows are kept, like their registers.
  localparam logic [127:0] KEPT_ROWS = (128'd1 << (64 + 5)) | (128'd1 << (64 + 13));

  // rows that hold a register, so only they get a written flag
  function automatic logic [127:0] used_rows();
    logic [127:0] rows;
    rows = '0;
    for (int row_port = 0; row_port < 8; row_port++)
      for (int row_offset = 0; row_offset < 7; row_offset++)
        rows[8 * row_port + row_offset] = row_offset < 2 ||
                                         (row_port < 4 ? row_offset < 5 : row_offset > 4);
    rows[64 + 5]  = 1'b1;
    rows[64 + 13] = 1'b1;
    for (int row_offset = 16; row_offset < 28; row_offset++) rows[64 + row_offset] = 1'b1;
    for (int row_offset = 2; row_offset < 11; row_offset++) rows[96 + row_offset] = row_offset != 7;
    for (int row_offset = 1; row_offset < 6; row_offset++) rows[112 + row_offset] = 1'b1;
    rows[120] = 1'b1;
    rows[123] = 1'b1;
    rows[124] = 1'b1;
    rows[127] = 1'b1;
    return rows;
  endfunction

  localparam logic [127:0] USED_ROWS = used_rows();

  (* ram_style = "block" *)
  logic [31:0]  register_copy [128];
  logic [127:0] copied;
  logic [6:0]   copy_row;
  logic         copy_register;
  logic [31:0]  copy_mask;
  logic [31:0]  copy_default;
  logic [6:0]   next_row;
  logic         next_register;
  logic [31:0]  next_mask;
  logic [31:0]  next_default;
  logic [2:0]   next_port;
  logic [7:0]   next_offset;

  // decode the copy row from the access as it arrives, to keep it off the access cycle
  assign next_port   = access_address[10:8];
  assign next_offset = access_address[7:0];

  always_comb begin
    next_row      = '0;
    next_register = 1'b0;
    next_mask     = '1;
    next_default  = '0;

    if (access_address[15:11] == 5'b00010) begin
      next_row      = {1'b0, next_port, next_offset[2:0]};
      next_register = !above(16'(next_offset), 16'h01) ||
                      (!above(16'(next_offset), 16'h04) && !next_port[2]) ||
                      ((next_offset == 8'h05 || next_offset == 8'h06) && next_port[2]);
      if (next_offset == 8'h00 || next_offset == 8'h05) next_mask = 32'h0000_FFFF;
      if (next_offset == 8'h00) next_default = 32'h0000_0200;
      if (next_offset == 8'h01) next_default = 32'(next_port);
    end

    if (access_address[15:8] == 8'h00) begin
      next_row      = {2'b10, next_offset[4:0]};
      next_register = next_offset == 8'h05 || next_offset == 8'h0D ||
                      in_range(next_offset, 8'h10, 8'h1B);
      case (next_offset)
        8'h05:         next_mask = 32'h0001_FF00;
        8'h14, 8'h15:  next_mask = 32'h0000_00FF;
        8'h18, 8'h19,
        8'h1A:         next_mask = 32'h0000_07FF;
        8'h1B:         next_mask = 32'h0000_000F;
        default: ;
      endcase
      case (next_offset)
        8'h14, 8'h15: next_default = 32'h0000_00E4;
        8'h16:        next_default = 32'hFFFF_0400;
        8'h17:        next_default = EPOCH_DEFAULT;
        8'h18:        next_default = 32'd1860;
        8'h19:        next_default = 32'd75;
        8'h1A:        next_default = 32'd15;
        8'h1B:        next_default = 32'd1;
        default: ;
      endcase
    end

    if (access_address[15:8] == 8'h20) begin
      next_row      = {3'b110, next_offset[3:0]};
      next_register = in_range(next_offset, 8'h02, 8'h06) ||
                      in_range(next_offset, 8'h08, 8'h0A);
      case (next_offset)
        8'h03: next_mask = 32'h003F_FFFF;
        8'h04: next_mask = 32'h000F_FFFF;
        8'h05: next_mask = 32'h0000_3FFF;
        8'h06: next_mask = 32'h0001_1FFF;
        8'h0A: next_mask = 32'h03FF_FFFF;
        default: ;
      endcase
    end

    if (access_address[15:8] == 8'h30) begin
      next_row      = {4'b1110, next_offset[2:0]};
      next_register = in_range(next_offset, 8'h01, 8'h05);
      case (next_offset)
        8'h01: next_mask = 32'h0001_03FF;
        8'h02: next_mask = 32'h8000_FFFF;
        8'h04: next_mask = 32'h003F_FFFF;
        default: ;
      endcase
    end

    if (access_address[15:9] == 7'b0100_000) begin
      next_row      = {4'b1111, access_address[8], next_offset[1:0]};
      next_register = next_offset == 8'h00 || next_offset == 8'h03;
      if (next_offset == 8'h00) begin
        next_mask    = 32'h0000_003F;
        next_default = 32'd12;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (access_start) begin
      copy_row      <= next_row;
      copy_register <= next_register;
      copy_mask     <= next_mask;
      copy_default  <= next_default;
    end

  always_ff @(posedge core_clk)
    if (write_cycle && copy_register) register_copy[copy_row] <= data & copy_mask;

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por)                            copied <= '0;
    else if (core_rst)                       copied <= copied & KEPT_ROWS;
    else if (write_cycle && copy_register) copied <= (copied | (128'd1 << copy_row)) & USED_ROWS;
  end

  // take an MDIO list entry at the end of the access cycle and use it a cycle later
  logic        list_read;
  logic [31:0] list_value;

  always_ff @(posedge core_clk) begin
    list_read  <= phase == 3'd1 && mdio_block && offset[7:5] == 3'b001;
    list_value <= {6'd0, mdio_entry_read[mdio_side]};
  end

  // Read the copy with the other registers of the access and use it a cycle later. A row not
  // written since its reset gives way to its reset value one cycle after that.
  logic        unwritten;
  logic        copy_hit;
  logic        copy_answer;
  logic [6:0]  copy_row_q;
  logic [31:0] copy_read;
  logic [31:0] copy_fallback;

  always_ff @(posedge core_clk) begin
    copy_read     <= register_copy[copy_row];
    copy_row_q    <= copy_row;
    copy_hit      <= copy_register && phase == 3'd1;
    if (phase == 3'd1) copy_fallback <= copy_default;
    unwritten   <= !(copied[copy_row_q] && USED_ROWS[copy_row_q]);
    copy_answer <= copy_hit;
  end

  for (genvar index = 0; index < 4; index++) begin : g_port_config
    assign port_config[index]     = {port_mac_high[index], port_mac_low[index], port_gateway[index],
                                     sub_prefix[index], sub_mask[index], 48'd0};
    assign port_config[index + 4] = {port_mac_high[index + 4], port_mac_low[index + 4], 96'd0,
                                     next_hop_high[index], next_hop_low[index]};
  end

  // ---------------------------------------------------------------- table commands

  logic [31:0]     table_int_addr;
  logic [21:0]     table_int_port;
  logic [19:0]     table_ext_key;
  logic [13:0]     table_pointer;
  logic [13:0]     table_location;
  logic [89:0]     table_flip;
  logic            table_busy;
  logic            table_done;
  logic            table_rejected;
  table_response_t table_result;
  logic            table_opcode_valid;

  assign table_opcode_valid = in_range(8'(data[3:0]), 8'h01, 8'h09);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_int_addr      <= '0;
      table_int_port      <= '0;
      table_ext_key       <= '0;
      table_pointer       <= '0;
      table_location      <= '0;
      table_flip          <= '0;
      table_busy          <= 1'b0;
      table_done          <= 1'b0;
      table_rejected      <= 1'b0;
      table_result        <= '0;
      table_command_valid <= 1'b0;
      table_command       <= '0;
    end else begin
      if (table_command_valid && table_command_ready) table_command_valid <= 1'b0;

      if (table_response_valid && table_busy) begin
        table_busy   <= 1'b0;
        table_done   <= 1'b1;
        table_result <= table_response;
      end

      if (write_cycle && table_block) begin
        case (offset)
          8'h00: begin
            if (table_busy || !table_opcode_valid) begin
              table_rejected <= 1'b1;
            end else begin
              table_busy          <= 1'b1;
              table_done          <= 1'b0;
              table_rejected      <= 1'b0;
              table_command_valid <= 1'b1;
              table_command.opcode        <= table_opcode_t'(data[3:0]);
              table_command.int_key.addr  <= table_int_addr;
              table_command.int_key.port  <= table_int_port[15:0];
              table_command.int_key.proto <= proto_t'(table_int_port[17:16]);
              table_command.sub_port      <= table_int_port[19:18];
              table_command.ext_index     <= table_int_port[21:20];
              table_command.ext_key.addr_index <= table_ext_key[19:18];
              table_command.ext_key.port  <= table_ext_key[15:0];
              table_command.ext_key.proto <= proto_t'(table_ext_key[17:16]);
              table_command.pointer       <= table_pointer;
              table_command.bank          <= table_location[13];
              table_command.bucket        <= table_location[12:2];
              table_command.slot          <= table_location[1:0];
              table_command.flip          <= table_flip;
            end
          end
          8'h02: table_int_addr       <= data;
          8'h03: table_int_port       <= data[21:0];
          8'h04: table_ext_key        <= data[19:0];
          8'h05: table_pointer        <= data[13:0];
          8'h06: table_location       <= {data[16], data[12:0]};
          8'h08: table_flip[31:0]     <= data;
          8'h09: table_flip[63:32]    <= data;
          8'h0A: table_flip[89:64]    <= data[25:0];
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------- neighbour table

  logic [10:0]      neighbour_location;
  logic [16:0]      neighbour_mac_high;
  logic [31:0]      neighbour_mac_low;
  logic [21:0]      neighbour_tag;
  logic [31:0]      neighbour_address;
  logic             neighbour_read_next;
  neighbour_entry_t neighbour_result;

  assign neighbour_bank  = neighbour_location[10];
  assign neighbour_index = neighbour_location[9:0];
  assign neighbour_entry = {neighbour_mac_high, neighbour_mac_low,
                            neighbour_tag};
  assign neighbour_write = write_cycle && neighbour_block && offset == 8'h00 && data[0];
  assign neighbour_read  = neighbour_read_next ||
                           (write_cycle && neighbour_block && offset == 8'h00 && data[1] &&
                            !data[0]);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      neighbour_location  <= '0;
      neighbour_mac_high  <= '0;
      neighbour_mac_low   <= '0;
      neighbour_tag       <= '0;
      neighbour_address   <= '0;
      neighbour_read_next <= 1'b0;
      neighbour_result    <= '0;
    end else begin
      neighbour_read_next <= write_cycle && neighbour_block && offset == 8'h00 && data[1] &&
                             data[0];
      if (neighbour_read_valid) neighbour_result <= neighbour_read_entry;
      if (write_cycle && neighbour_block) begin
        case (offset)
          8'h01: neighbour_location <= {data[16], data[9:0]};
          8'h02: neighbour_mac_high <= {data[31], data[15:0]};
          8'h03: neighbour_mac_low  <= data;
          8'h04: neighbour_tag      <= data[21:0];
          8'h05: neighbour_address  <= data;
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------- MDIO

  assign mdio_entry_index = offset[4:0];
  // Tell the MDIO masters a cycle ahead that a list read comes, from the access as it arrives,
  // to keep the address decode off the list read path.
  always_ff @(posedge core_clk)
    mdio_entry_reading <= access_start && access_address[15:9] == 7'b0100_000 &&
                          access_address[7:5] == 3'b001;
  assign mdio_entry_data  = data[25:0];

  always_comb begin
    mdio_entry_write = '0;
    mdio_replay      = '0;
    mdio_host_start  = '0;
    if (write_cycle && mdio_block) begin
      if (offset[7:5] == 3'b001)                  mdio_entry_write[mdio_side] = 1'b1;
      if (offset == 8'h02 && data[0])      mdio_replay[mdio_side]      = 1'b1;
      if (offset == 8'h03 && data[31])     mdio_host_start[mdio_side]  = 1'b1;
    end
  end

  // the master takes its command in the cycle of the start pulse
  assign mdio_host_read    = {2{data[30]}};
  assign mdio_host_command = {2{data[25:0]}};

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (core_rst)
        mdio_count[side] <= 6'd12;
      else if (write_cycle && mdio_block && mdio_side == side[0] && offset == 8'h00)
        mdio_count[side] <= data[5:0];
    end
  end

  // ---------------------------------------------------------------- read path

  logic [5:0][31:0] block_value;
  logic [5:0]       block_mapped;
  logic [5:0][31:0] block_value_q;
  logic [5:0]       block_mapped_q;
  logic [5:0]       block_select;
  logic [5:0]       block_select_q;
  logic [7:0]       egress_ready;
  logic [7:0]       rx_in_reset;
  logic [7:0]       isolated;
  logic             read_from_stats;

  assign block_select = {mdio_block, neighbour_block, table_block, port_block, counter_block,
                         global_block};

  assign egress_ready = unit_status.egress_ready;
  assign rx_in_reset  = unit_status.rx_in_reset;
  assign isolated     = unit_status.isolated;

  always_comb begin
    block_value     = '0;
    block_mapped    = '1;
    read_from_stats = 1'b0;

    // global registers
    begin
      case (offset)
        8'h00: block_value[0] = 32'h4347_4E54;
        8'h01: block_value[0] = {16'd1, 8'd0, 8'(GRADE)};
        8'h02: block_value[0] = 32'(CORE_KHZ);
        8'h04: block_value[0] = '0;
        8'h06: block_value[0] = {unit_status.isolated, 7'd0, unit_status.tx_in_reset,
                             unit_status.rx_in_reset, 5'd0, injection_queue_full,
                             exception_queue_full, unit_status.table_sweep};
        8'h08: block_value[0] = {24'd0, phy_reset_low};
        8'h0C: block_value[0] = event_status;
        8'h05, 8'h07, 8'h0D, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A,
        8'h1B: ;
        default: block_mapped[0] = 1'b0;
      endcase
    end
    // global counters
    begin
      if (above(16'(offset), 16'(GLOBAL_COUNTERS - 1))) block_mapped[1] = 1'b0;
    end
    // per-port registers
    begin
      case (offset)
        8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06: begin
          if (!copy_register) block_mapped[2] = 1'b0;
        end
        8'h08: block_value[2] = {29'd0, egress_ready[port], rx_in_reset[port], isolated[port]};
        8'h0F: block_value[2] = '0;
        default: begin
          block_mapped[2]     = port_counter;
          read_from_stats = port_counter && !port_counter_zero;
        end
      endcase
    end
    // table commands
    begin
      case (offset)
        8'h00: block_value[3] = '0;
        8'h01: block_value[3] = {11'd0, table_result.moves_external, 3'd0, table_result.moves_internal,
                             table_rejected, table_result.not_found, table_result.fail,
                             table_result.result, table_done, table_busy};
        8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A: ;
        8'h10: block_value[3] = {18'd0, table_result.pointer};
        8'h11: block_value[3] = table_result.record[31:0];
        8'h12: block_value[3] = table_result.record[63:32];
        8'h13: block_value[3] = {table_result.uncorrectable, table_result.corrected, 4'd0,
                             table_result.check, table_result.record[81:64]};
        8'h14: block_value[3] = table_result.slot[31:0];
        8'h15: block_value[3] = {28'd0, table_result.slot[35:32]};
        8'h18: block_value[3] = {4'd0, unit_status.poison_waiting, 7'd0, unit_status.poison_running,
                             2'd0, unit_status.poison_pointer};
        8'h19: block_value[3] = {18'd0, unit_status.high_water};
        8'h1A: block_value[3] = {18'd0, unit_status.bound};
        default: block_mapped[3] = 1'b0;
      endcase
    end
    // neighbour table
    begin
      case (offset)
        8'h00: block_value[4] = '0;
        8'h01, 8'h02, 8'h03, 8'h04, 8'h05: ;
        8'h06: block_value[4] = {6'd0, h3_tables_pkg::neighbour_index(1'b1, neighbour_address), 6'd0,
                             h3_tables_pkg::neighbour_index(1'b0, neighbour_address)};
        8'h08: block_value[4] = {neighbour_result.valid, 15'd0, neighbour_result.mac[47:32]};
        8'h09: block_value[4] = neighbour_result.mac[31:0];
        8'h0A: block_value[4] = {10'd0, neighbour_result.tag};
        default: block_mapped[4] = 1'b0;
      endcase
    end
    // MDIO
    begin
      case (offset)
        8'h00: ;
        8'h01: block_value[5] = {18'd0, mdio_entries_written[mdio_side], 6'd0,
                             mdio_replay_pending[mdio_side], mdio_replay_running[mdio_side]};
        8'h02: block_value[5] = '0;
        8'h03: ;
        8'h04: block_value[5] = {15'd0, mdio_host_running[mdio_side], mdio_host_result[mdio_side]};
        8'h05: ;
        default: if (offset[7:5] != 3'b001) block_mapped[5] = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------- access sequencing

  // An access takes five cycles: capture, decode and block read, block select, the wait for the
  // port statistics, and the answer.
  logic        active_stats;
  logic        counter_hit;
  logic [31:0] captured;
  logic        captured_mapped;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase            <= '0;
      active_stats     <= 1'b0;
      counter_hit      <= 1'b0;
      block_value_q    <= '0;
      block_mapped_q   <= '0;
      block_select_q   <= '0;
      captured         <= '0;
      captured_mapped  <= 1'b0;
      access_done      <= 1'b0;
      access_read_data <= '0;
      access_status    <= REG_OK;
    end else begin
      access_done <= 1'b0;
      if (access_start) phase <= 3'd1;
      else if (phase != 0) phase <= phase == 3'd3 ? 3'd0 : phase + 1'b1;

      if (phase == 3'd1) begin
        counter_hit    <= counter_access;
        block_value_q  <= block_value;
        block_mapped_q <= block_mapped;
        block_select_q <= block_select;
        active_stats   <= read_from_stats && !write;
      end

      if (phase == 3'd2) begin
        captured        <= '0;
        captured_mapped <= 1'b0;
        for (int block = 0; block < 6; block++)
          if (block_select_q[block]) begin
            captured        <= block_value_q[block];
            captured_mapped <= block_mapped_q[block];
          end
        if (counter_hit) captured <= add_sum;
        if (copy_hit)    captured <= copy_read;
        if (list_read) captured <= list_value;
      end

      if (phase == 3'd3) begin
        access_done      <= 1'b1;
        if (active_stats)                  access_read_data <= stats_read_data;
        else if (copy_answer && unwritten) access_read_data <= copy_fallback;
        else                               access_read_data <= captured;
        if (captured_mapped) access_status <= REG_OK;
        else                 access_status <= REG_UNMAPPED;
      end
    end
  end

endmodule
