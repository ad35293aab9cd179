// Counters of one port

module port_counters #(
  parameter logic [63:0] USED = '1
) (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic [63:0] event_pulse,

  input  logic        selected,
  input  logic [5:0]  offset,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        clear,

  output logic [31:0] read_base,
  output logic [3:0]  read_count,
  output logic        read_event
);

  // Pending counts step through a 4-bit XNOR LFSR, so a count costs one LUT and the rest of
  // its flops take the drain as a synchronous reset. Zero is the all-zero state and the
  // lock-up state (all ones) is never reached below 15 events.
  function automatic logic [3:0] lfsr_next(input logic [3:0] state);
    lfsr_next = {state[2:0], ~(state[3] ^ state[2])};
  endfunction

  function automatic logic [63:0] lfsr_counts();
    logic [3:0] state;
    lfsr_counts = '0;
    state       = '0;
    for (int count = 0; count < 15; count++) begin
      lfsr_counts[4*state +: 4] = 4'(count);
      state = lfsr_next(state);
    end
  endfunction

  function automatic logic [3:0] lfsr_state(input int count);
    lfsr_state = '0;
    for (int step = 0; step < count; step++) lfsr_state = lfsr_next(lfsr_state);
  endfunction

  localparam logic [63:0] COUNT_OF     = lfsr_counts();
  localparam logic [3:0]  PENDING_FULL = lfsr_state(14);

  // ---------------------------------------------------------------- turns

  logic       host_turn;
  logic       row_select;
  logic [5:0] scan_row;
  logic       write_q;
  logic       write_held;
  logic       write_turn;
  logic       clear_all;
  logic [5:0] row;

  // Alternate the RAM read port between the scan and the host. A write is taken a cycle
  // late, on a scan turn, and the register block holds its offset and data meanwhile.
  // The row select is a flop of its own to keep the turn flop off the row multiplexers.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      host_turn  <= 1'b0;
      row_select <= 1'b0;
      scan_row   <= '0;
      write_q    <= 1'b0;
      write_held <= 1'b0;
    end else begin
      host_turn  <= !host_turn;
      row_select <= !host_turn || write || write_q;
      write_q    <= write;
      write_held <= write_q && host_turn;
      if (!host_turn && !write_turn) scan_row <= scan_row + 1'b1;
    end
  end

  assign write_turn = !host_turn && (write_q || write_held);
  assign clear_all  = clear || core_rst;
  assign row        = row_select ? offset : scan_row;

  // ---------------------------------------------------------------- pending counts

  logic [63:0] event_q;
  logic [63:0] drain;
  logic [63:0] stale;
  logic [3:0]  pending [64];

  always_ff @(posedge core_clk) begin
    if (core_rst) event_q <= '0;
    else          event_q <= event_pulse & USED;
  end

  // A clear marks every row stale instead of writing the RAM. A stale row reads as zero
  // until a scan turn takes it, because the write stage then stores a whole value.
  for (genvar index = 0; index < 64; index++) begin : g_row
    if (USED[index]) begin : g_used
      logic [3:0] count;
      logic       cleared;
      logic       taken;

      assign taken        = !host_turn && row == 6'(index);
      assign drain[index] = taken || clear_all;

      always_ff @(posedge core_clk) begin
        if (drain[index])        count <= '0;
        else if (event_q[index]) count <= lfsr_next(count);

        if (clear_all)  cleared <= 1'b1;
        else if (taken) cleared <= 1'b0;
      end

      assign pending[index] = count;
      assign stale[index]   = cleared;
    end else begin : g_unused
      assign drain[index]   = 1'b0;
      assign pending[index] = '0;
      assign stale[index]   = 1'b1;
    end
  end

  // ---------------------------------------------------------------- read stage

  logic [31:0] memory [64];
  logic [31:0] stored;
  logic [3:0]  row_pending;
  logic        row_event;
  logic        row_stale;

  assign stored      = memory[row];
  assign row_pending = pending[row];
  assign row_event   = event_q[row];
  assign row_stale   = stale[row];

  logic        write_event;
  logic        update;
  logic [5:0]  update_row;
  logic        update_write;
  logic        update_held;
  logic [31:0] update_stored;
  logic        update_stale;
  logic [3:0]  update_pending;
  logic        update_event;

  // Keep the event that meets a write delayed onto a host turn, because the pending count
  // taken with the write on the next scan turn is discarded.
  always_ff @(posedge core_clk)
    if (host_turn && write_q) write_event <= row_event;

  // capture the row on a scan turn, the multiplexer outputs go straight to flops
  always_ff @(posedge core_clk) begin
    if (!host_turn) begin
      update_row     <= row;
      update_write   <= write_turn;
      update_held    <= write_held;
      update_stored  <= write_turn ? write_data : stored;
      update_stale   <= row_stale;
      update_pending <= row_pending;
      update_event   <= row_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear_all)       update <= 1'b0;
    else if (!host_turn) update <= 1'b1;
  end

  // ---------------------------------------------------------------- write stage

  logic [31:0] update_base;
  logic [3:0]  update_count;
  logic        store;
  logic [31:0] sum;
  logic        sum_unused;

  // add on the host turn that follows, a write replaces the value and its older events
  always_comb begin
    update_base  = (update_stale && !update_write) ? '0 : update_stored;
    update_count = COUNT_OF[4*update_pending +: 4];
    if (update_held)       update_count = {3'd0, write_event};
    else if (update_write) update_count = '0;
  end

  assign {sum, sum_unused} = {update_base, 1'b1} + {28'd0, update_count, update_event};
  assign store             = host_turn && update && !clear_all;

  always_ff @(posedge core_clk)
    if (store) memory[update_row] <= sum;

  // ---------------------------------------------------------------- host read

  logic        forward;
  logic        held_selected;
  logic        held_forward;
  logic [31:0] held_stored;
  logic        held_stale;
  logic [3:0]  held_pending;
  logic        held_event;
  logic        held_update_stale;
  logic [3:0]  held_update_count;
  logic        read_stale;
  logic [3:0]  read_pending;

  // Take the row from the write stage when it is in flight, because its pending count has
  // already been drained and the RAM still holds the old value.
  assign forward = update && update_row == offset;

  always_ff @(posedge core_clk) begin
    if (core_rst)       held_selected <= 1'b0;
    else if (host_turn) held_selected <= selected;
  end

  // capture without a reset, the selection gates the answer instead
  always_ff @(posedge core_clk) begin
    if (host_turn) begin
      held_forward      <= forward;
      held_stored       <= forward ? update_stored : stored;
      held_stale        <= row_stale;
      held_pending      <= row_pending;
      held_event        <= row_event;
      held_update_stale <= update_stale && !update_write;
      held_update_count <= update_count + 4'(update_event);
    end
  end

  // A capture on the address cycle leaves out that cycle's registered event, which was
  // raised the cycle before. It is added back when the answer falls on a host turn.
  assign read_stale   = held_forward ? held_update_stale : held_stale;
  assign read_pending = held_forward ? held_update_count : COUNT_OF[4*held_pending +: 4];
  assign read_base    = (held_selected && !read_stale) ? held_stored : '0;
  assign read_count   = held_selected ? read_pending : '0;
  assign read_event   = held_selected && held_event && host_turn;

  // ---------------------------------------------------------------- checks

`ifndef SYNTHESIS
  logic [5:0]  offset_last;
  logic [31:0] data_last;
  // Keep the overflow flag for the testbench, which probes it by hierarchical name.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pending_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  initial pending_overflow = 1'b0;

  always @(posedge core_clk) begin
    offset_last <= offset;
    data_last   <= write_data;

    if (!core_rst)
      for (int index = 0; index < 64; index++)
        if (event_q[index] && !drain[index] && pending[index] == PENDING_FULL) begin
          $error("port_counters: pending count of offset 0x%0h overflowed", 64 + index);
          pending_overflow <= 1'b1;
        end

    if ((write_q || write_held) && (offset != offset_last || write_data != data_last))
      $error("port_counters: offset or data changed under a held write");
  end
`endif

endmodule
