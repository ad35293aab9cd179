// Port statistics

module port_statistics (
  input  logic             core_clk,
  input  logic             core_rst,

  input  logic [7:0][63:0] event_pulse,

  // a read starts when the address leaves the idle row, its data follows two cycles later
  input  logic [2:0]       read_port,
  input  logic [5:0]       read_offset,
  output logic [31:0]      read_data,
  input  logic             write,
  input  logic [31:0]      write_data,
  input  logic [7:0]       clear
);

  // Offsets 0x40 to 0x56, 0x61 to 0x6D, 0x70 to 0x73 and 0x78 to 0x7A hold counters. Provider
  // ports have no insert counters (0x53 to 0x56). The scan visits the subscriber set on every
  // port.
  localparam logic [63:0] SUBSCRIBER_COUNTERS = 64'h070F_3FFE_007F_FFFF;
  localparam logic [63:0] PROVIDER_COUNTERS   = 64'h070F_3FFE_0007_FFFF;
  localparam logic [63:0] SCANNED             = SUBSCRIBER_COUNTERS;

  localparam logic [511:0] USED = {{4{PROVIDER_COUNTERS}}, {4{SUBSCRIBER_COUNTERS}}};

  // next scanned offset, or 64 past the last one
  function automatic logic [6:0] next_scanned(input logic [5:0] offset);
    next_scanned = 7'd64;
    for (int row = 0; row < 64; row++)
      if (offset == 6'(row))
        for (int candidate = 63; candidate > row; candidate--)
          if (SCANNED[candidate]) next_scanned = 7'(candidate);
  endfunction

  function automatic int first_scanned();
    first_scanned = 0;
    for (int offset = 63; offset >= 0; offset--)
      if (SCANNED[offset]) first_scanned = offset;
  endfunction

  // ring position that precedes a row, wrapping from the last port to the first
  function automatic int previous_row(input int row);
    int candidate;
    previous_row = row;
    for (int step = 1; step < 512; step++) begin
      candidate = (row + 512 - step) % 512;
      if (SCANNED[candidate % 64]) return candidate;
    end
  endfunction

  localparam int FIRST = first_scanned();

  // ---------------------------------------------------------------- host access

  // Between accesses the register block holds the address on row 0x60 of port 0, which has
  // no counter, so every other address is an access.
  localparam logic [8:0] IDLE_ROW = 9'h020;

  logic [8:0] address;
  logic       cleared;
  logic       reset_last;
  logic       access;

  assign address = {read_port, read_offset};
  assign cleared = clear != '0;
  assign access  = address != IDLE_ROW && !core_rst && !cleared;

  always_ff @(posedge core_clk) reset_last <= core_rst;

  // Select the counter of an access in its own cycle. The idle row selects no counter. A clear
  // raises every line of its port, and a core reset every line until a cycle after it ends,
  // so that an event seen in reset is dropped. An access in that cycle still updates its row,
  // with a count of zero.
  logic [63:0] high;
  logic [7:0]  low;
  logic        scan;

  always_comb begin
    for (int line = 0; line < 64; line++)
      high[line] = (read_port == 3'(line / 8) && read_offset[5:3] == 3'(line % 8)) ||
                   clear[line / 8] || core_rst || reset_last;
    for (int line = 0; line < 8; line++)
      low[line] = read_offset[2:0] == 3'(line) || cleared || core_rst || reset_last;
  end

  assign scan = !access && !cleared && !core_rst && !reset_last;

  // ---------------------------------------------------------------- scan ring

  logic [511:0] ring;
  logic [2:0]   scan_port;
  logic [5:0]   scan_offset;
  logic [6:0]   scan_following;

  for (genvar row = 0; row < 512; row++) begin : g_ring
    if (SCANNED[row % 64]) begin : g_scanned
      logic token;

      always_ff @(posedge core_clk)
        if (core_rst)  token <= row == FIRST;
        else if (scan) token <= ring[previous_row(row)];

      assign ring[row] = token;
    end else begin : g_skipped
      assign ring[row] = 1'b0;
    end
  end

  // step the row the token points at, in step with the ring
  assign scan_following = next_scanned(scan_offset);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scan_port   <= '0;
      scan_offset <= 6'(FIRST);
    end else if (scan) begin
      if (scan_following[6]) begin
        scan_port   <= scan_port + 1'b1;
        scan_offset <= 6'(FIRST);
      end else begin
        scan_offset <= scan_following[5:0];
      end
    end
  end

  // ---------------------------------------------------------------- pending counts

  logic [3071:0] held;
  logic [5:0]    drained;

  for (genvar port = 0; port < 8; port++) begin : g_port
    port_counters #(
      .USED (USED[64 * port +: 64])
    ) counters (
      .core_clk    (core_clk),
      .event_pulse (event_pulse[port]),
      .token       (ring[64 * port +: 64]),
      .scan        (scan),
      .high        (high[8 * port +: 8]),
      .low         (low),
      .held        (held[384 * port +: 384])
    );
  end

  // merge the drained rows, only one holds a state outside a clear
  always_comb begin
    drained = '0;
    for (int row = 0; row < 512; row++) drained |= held[6 * row +: 6];
  end

  // ---------------------------------------------------------------- clear epochs

  // Every RAM row carries the epoch of its port when it was written, and a row with an
  // older epoch reads as zero. The epochs are 8-bit LFSRs, so one step costs one LUT.
  logic [7:0][7:0] epoch;

  function automatic logic [7:0] epoch_next(input logic [7:0] state);
    epoch_next = {state[6:0], !(state[7] ^ state[5] ^ state[4] ^ state[3])};
  endfunction

  initial epoch = '0;

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 8; port++)
      if (clear[port] || (core_rst && !reset_last)) epoch[port] <= epoch_next(epoch[port]);
  end

  // ---------------------------------------------------------------- read-modify-write

  // An update reads its row in the cycle of its drain and writes it two cycles later, so
  // the two updates before it may still hold the row. Those are forwarded, because the
  // block RAM result is undefined when a read meets a write to the same row.
  (* ram_style = "block" *)
  logic [39:0] memory [512];

  initial for (int row = 0; row < 512; row++) memory[row] = '0;

  logic [8:0]  read_row;
  logic [39:0] stored;

  assign read_row = access ? address : {scan_port, scan_offset};

  always_ff @(posedge core_clk) stored <= memory[read_row];

  // capture stage
  logic        capture_valid;
  logic        capture_discard;
  logic [8:0]  capture_row;
  logic        capture_write;
  logic [31:0] capture_data;
  logic [7:0]  capture_epoch;

  always_ff @(posedge core_clk) begin
    capture_valid   <= !cleared && !core_rst;
    capture_discard <= reset_last;
    capture_row   <= read_row;
    capture_write <= access && write;
    capture_data  <= write_data;
    capture_epoch <= epoch[read_row[8:6]];
  end

  // update stage
  logic        update_valid;
  logic [8:0]  update_row;
  logic        update_write;
  logic [31:0] update_data;
  logic [7:0]  update_epoch;
  logic [5:0]  update_state;
  logic        update_discard;
  logic [31:0] stored_value;
  logic        forward_last;
  logic        forward_older;
  logic        keep_last;
  logic        keep_older;
  logic        keep_stored;
  logic [31:0] sum;
  logic        last_valid;
  logic [8:0]  last_row;
  logic [31:0] last_sum;
  logic [7:0]  last_epoch;
  logic [31:0] older_sum;

  // choose the base a cycle early, with its epoch checked, to keep the adder input short
  assign forward_last  = update_valid && update_row == capture_row;
  assign forward_older = last_valid && last_row == capture_row;

  always_ff @(posedge core_clk) begin
    update_valid   <= capture_valid;
    update_row     <= capture_row;
    update_write   <= capture_write;
    update_data    <= capture_data;
    update_epoch   <= capture_epoch;
    update_state   <= drained;
    update_discard <= capture_discard;
    stored_value   <= stored[31:0];
    keep_last      <= forward_last && update_epoch == capture_epoch;
    keep_older     <= !forward_last && forward_older && last_epoch == capture_epoch;
    keep_stored    <= !forward_last && !forward_older && stored[39:32] == capture_epoch;
  end

  always_ff @(posedge core_clk) begin
    last_valid <= update_valid;
    last_row   <= update_row;
    last_sum   <= sum;
    last_epoch <= update_epoch;
    older_sum  <= last_sum;
  end

  // Turn the LFSR state back into a count through four 16-entry tables and a 4-way select,
  // which keeps the conversion three LUTs deep in front of the adder.
  function automatic logic [5:0] count_of(input logic [5:0] state);
    logic [5:0] step;
    count_of = '0;
    step     = '0;
    for (int count = 0; count < 63; count++) begin
      if (state == step) count_of = 6'(count);
      step = {step[4:0], !(step[5] ^ step[0])};
    end
  endfunction

  logic [3:0][5:0] count_part;
  logic [5:0]      count;

  always_comb begin
    for (int part = 0; part < 4; part++)
      count_part[part] = count_of({2'(part), update_state[3:0]});
    count = update_discard ? 6'd0 : count_part[update_state[5:4]];
  end

  logic [31:0] kept;

  assign kept = ({32{keep_last}} & last_sum) | ({32{keep_older}} & older_sum) |
                ({32{keep_stored}} & stored_value);
  assign sum  = update_write ? update_data : kept + 32'(count);

  always_ff @(posedge core_clk)
    if (update_valid) memory[update_row] <= {update_epoch, sum};

  // Rows without a counter read as zero, including the parked row, which a read never changes to.
  logic [1:0] counter_row;

  always_ff @(posedge core_clk) counter_row <= {counter_row[0], USED[address]};

  assign read_data = counter_row[1] ? sum : '0;

endmodule
