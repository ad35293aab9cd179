// MDIO master with write list replay

module mdio_master
  import reg_pkg::*;
#(
  parameter int RESET_CYCLES = 750_000,
  parameter int WAIT_CYCLES  = 1_500_000
) (
  input  logic         core_clk,
  input  logic         core_por,
  input  logic         core_rst,
  input  logic         mdc_tick,

  // pins
  output logic         mdc,
  output logic         mdio_out,
  output logic         mdio_oe,
  input  logic         mdio_in,
  output logic [3:0]   phy_rst_n,

  // write list
  input  logic         entry_write,
  input  logic [4:0]   entry_index,
  input  logic         entry_read,
  input  mdio_entry_t  entry_write_data,
  output mdio_entry_t  entry_read_data,
  input  logic [5:0]   entry_count,

  // requests
  input  logic         replay_request,
  input  logic [3:0]   phy_reset_request,
  input  logic         host_start,
  input  logic         host_read,
  input  mdio_entry_t  host_command,

  // status
  output logic         replay_running,
  output logic         replay_pending,
  output logic [5:0]   entries_written,
  output logic         replay_done,
  output logic         host_running,
  output logic [15:0]  host_result
);

  // default list: 1000BASE-T full duplex only, then restart auto-negotiation
  function automatic mdio_entry_t default_entry(input logic [4:0] index);
    mdio_entry_t entry;
    case (index)
      5'd0 : entry = {5'd1, 5'd9, 16'h0200};
      5'd1 : entry = {5'd1, 5'd4, 16'h0001};
      5'd2 : entry = {5'd1, 5'd0, 16'h1340};
      5'd3 : entry = {5'd2, 5'd9, 16'h0200};
      5'd4 : entry = {5'd2, 5'd4, 16'h0001};
      5'd5 : entry = {5'd2, 5'd0, 16'h1340};
      5'd6 : entry = {5'd3, 5'd9, 16'h0200};
      5'd7 : entry = {5'd3, 5'd4, 16'h0001};
      5'd8 : entry = {5'd3, 5'd0, 16'h1340};
      5'd9 : entry = {5'd4, 5'd9, 16'h0200};
      5'd10: entry = {5'd4, 5'd4, 16'h0001};
      5'd11: entry = {5'd4, 5'd0, 16'h1340};
      default: entry = '0;
    endcase
    return entry;
  endfunction

  // Entries read back their default until written, so a core reset restores the
  // default list without a loader that could meet an access after the release. The list
  // has one read port, which a register read takes first and the replay otherwise.
  mdio_entry_t list_memory [32];
  logic [31:0] entry_written;
  logic        replay_load;
  logic [4:0]  list_index;
  mdio_entry_t list_entry;

  always_ff @(posedge core_clk) begin
    if (entry_write) list_memory[entry_index] <= entry_write_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)         entry_written <= '0;
    else if (entry_write) entry_written[entry_index] <= 1'b1;
  end


  // PHY reset pulse and the wait before the replay
  localparam int TIMER_W = $clog2(RESET_CYCLES + WAIT_CYCLES + 1);

  logic [TIMER_W-1:0] phy_timer;
  logic [3:0] phy_low;
  logic       phy_waiting;

  assign phy_rst_n = ~phy_low;

  // frame shifter
  typedef enum logic [1:0] {
    MDIO_IDLE,
    MDIO_START,
    MDIO_FRAME,
    MDIO_GAP
  } mdio_state_t;

  logic [5:0] replay_limit;

  assign replay_limit = above(16'(entry_count), 16'd32) ? 6'd32 : entry_count;

  mdio_state_t state;
  logic [31:0] shift_out;
  logic [15:0] shift_in;
  logic [6:0]  bit_count;
  logic        frame_is_host;
  logic        frame_is_read;
  logic        host_waiting;
  logic        host_read_q;
  mdio_entry_t host_q;
  logic [1:0]  mdio_in_sync;

  // read the list for the register block, or for a replay frame when no register read waits
  assign replay_load     = state == MDIO_IDLE && replay_running && !entry_read;
  assign list_index      = entry_read ? entry_index : entries_written[4:0];
  assign list_entry      = entry_written[list_index] ? list_memory[list_index] :
                                                       default_entry(list_index);
  assign entry_read_data = list_entry;

  // The 32 preamble ones come from the bit count, so only the frame itself is shifted. A read
  // stops driving after the start, opcode and both addresses, 18 bits before the end.
  function automatic logic [31:0] frame_bits(input logic read, input mdio_entry_t entry);
    return {2'b01, read ? 2'b10 : 2'b01, entry.phy, entry.register_address, 2'b10, entry.value};
  endfunction

  always_ff @(posedge core_clk or posedge core_por) begin
    if (core_por) begin
      phy_low         <= '1;
      phy_timer       <= TIMER_W'(RESET_CYCLES + WAIT_CYCLES);
      phy_waiting     <= 1'b1;
      replay_running  <= 1'b0;
      replay_pending  <= 1'b0;
      entries_written <= '0;
      replay_done     <= 1'b0;
      host_waiting    <= 1'b0;
      host_running    <= 1'b0;
      host_read_q     <= 1'b0;
      host_q          <= '0;
      host_result     <= '0;
      state           <= MDIO_IDLE;
      shift_out       <= '1;
      shift_in        <= '0;
      bit_count       <= '0;
      frame_is_host   <= 1'b0;
      frame_is_read   <= 1'b0;
      mdc             <= 1'b0;
      mdio_out        <= 1'b1;
      mdio_oe         <= 1'b0;
      mdio_in_sync    <= '1;
    end else begin
      replay_done  <= 1'b0;
      mdio_in_sync <= {mdio_in_sync[0], mdio_in};

      // hold the PHYs 10 ms, release, then wait 20 ms and replay
      if (phy_reset_request != 0) begin
        phy_low     <= phy_low | phy_reset_request;
        phy_timer   <= TIMER_W'(RESET_CYCLES + WAIT_CYCLES);
        phy_waiting <= 1'b1;
      end else if (phy_waiting) begin
        if (phy_timer == TIMER_W'(WAIT_CYCLES)) phy_low <= '0;
        if (phy_timer == 0) begin
          phy_waiting    <= 1'b0;
          replay_pending <= 1'b1;
        end else begin
          phy_timer <= phy_timer - 1'b1;
        end
      end

      if (replay_request) replay_pending <= 1'b1;

      if (host_start && !host_waiting && !host_running) begin
        host_waiting <= 1'b1;
        host_running <= 1'b1;
        host_read_q  <= host_read;
        host_q       <= host_command;
      end

      case (state)
        // a replay waits for a host access and a host access for a replay
        MDIO_IDLE: begin
          if (replay_running) begin
            if (!above(16'(replay_limit), 16'(entries_written))) begin
              replay_running <= 1'b0;
              replay_done    <= 1'b1;
            end else if (replay_load) begin
              shift_out     <= frame_bits(1'b0, list_entry);
              frame_is_host <= 1'b0;
              frame_is_read <= 1'b0;
              state         <= MDIO_START;
            end
          end else if (host_waiting) begin
            host_waiting  <= 1'b0;
            shift_out     <= frame_bits(host_read_q, host_q);
            frame_is_host <= 1'b1;
            frame_is_read <= host_read_q;
            state         <= MDIO_START;
          end else if (replay_pending) begin
            replay_pending  <= 1'b0;
            replay_running  <= 1'b1;
            entries_written <= '0;
          end
        end

        // drive the first bit a half period ahead of the first rising edge
        MDIO_START: if (mdc_tick) begin
          mdio_out  <= 1'b1;
          mdio_oe   <= 1'b1;
          bit_count <= 7'd64;
          state     <= MDIO_FRAME;
        end

        // raise MDC and sample, then lower it and drive the next bit
        MDIO_FRAME: if (mdc_tick) begin
          mdc <= ~mdc;
          if (!mdc) begin
            if (!above(16'(bit_count), 16'd16)) shift_in <= {shift_in[14:0], mdio_in_sync[1]};
            bit_count <= 7'(minus_one(16'(bit_count)));
          end else if (bit_count == 0) begin
            mdio_oe   <= 1'b0;
            mdio_out  <= 1'b1;
            bit_count <= 7'd8;
            state     <= MDIO_GAP;
          end else if (above(16'(bit_count), 16'd32)) begin
            mdio_out <= 1'b1;
          end else begin
            mdio_out  <= shift_out[31];
            mdio_oe   <= !frame_is_read || above(16'(bit_count), 16'd18);
            shift_out <= {shift_out[30:0], 1'b1};
          end
        end

        MDIO_GAP: if (mdc_tick) begin
          bit_count <= 7'(minus_one(16'(bit_count)));
          if (bit_count == 7'd1) begin
            state <= MDIO_IDLE;
            if (frame_is_host) begin
              host_running <= 1'b0;
              if (frame_is_read) host_result <= shift_in;
            end else begin
              entries_written <= 6'(plus_one(16'(entries_written)));
            end
          end
        end

        default: state <= MDIO_IDLE;
      endcase
    end
  end

endmodule
