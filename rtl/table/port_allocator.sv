// External port allocator

module port_allocator
  import cgnat_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] range_low,
  input  logic [15:0] range_high,
  output logic        ready,

  // find a port without writing
  input  logic        check_start,
  input  logic [1:0]  check_address,
  input  logic [15:0] check_preferred,
  output logic        check_done,
  output logic        check_found,
  output logic        check_kept,
  output logic [15:0] check_port,
  output logic [4:0]  check_probes,

  // make the last check take effect
  input  logic        claim,

  // clear one port
  input  logic        release_start,
  input  logic [1:0]  release_address,
  input  logic [15:0] release_port,
  output logic        release_done,

  output logic [15:0] lfsr_state
);

  localparam int WORDS        = 2048;
  localparam int WORD_W       = 11;
  localparam int PROBES       = 16;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  typedef enum logic [1:0] {
    READ_PREFERRED = 2'd0,
    READ_PROBE     = 2'd1,
    READ_RELEASE   = 2'd2
  } read_kind_t;

  // one read in flight through the bitmap pipeline
  typedef struct packed {
    logic              valid;
    read_kind_t        kind;
    logic [WORD_W-1:0] word;
    logic [31:0]       mask;
    logic              last;
    logic [4:0]        probe;
    logic              generation;
  } read_tag_t;

  function automatic logic [15:0] lfsr_advance(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int step = 0; step < 16; step++)
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    return next;
  endfunction

  function automatic logic [WORD_W-1:0] smear(input logic [WORD_W-1:0] value);
    logic [WORD_W-1:0] result;
    result = value;
    for (int shift = 1; shift < WORD_W; shift++)
      result = result | (value >> shift);
    return result;
  endfunction

  // Encode a one-hot word as OR trees
  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (one_hot[bit_index])
        index = index | 5'(bit_index);
    return index;
  endfunction

  // Register the range, then derive its word span. A range write reaches
  // allocations three cycles later, which no caller can observe.
  logic [WORD_W-1:0] low_word;
  logic [WORD_W-1:0] high_word;
  logic [31:0]       low_mask;
  logic [31:0]       high_mask;
  logic              range_empty;
  logic [15:0]       range_low_q;
  logic [15:0]       range_high_q;
  logic [WORD_W:0]   span_words;
  logic [WORD_W-1:0] span_mask;
  logic [4:0]        span_probes;

  always_ff @(posedge clk) begin
    range_low_q  <= range_low;
    range_high_q <= range_high;
    low_word     <= range_low[15:5];
    high_word    <= range_high[15:5];
    low_mask     <= 32'hFFFF_FFFF << range_low[4:0];
    high_mask    <= 32'hFFFF_FFFF >> (5'd31 - range_high[4:0]);
    range_empty  <= range_low > range_high;
    span_words   <= {1'b0, high_word - low_word} + 1'b1;
    span_mask    <= smear(high_word - low_word);
    span_probes  <= (span_words < (WORD_W+1)'(PROBES)) ? 5'(span_words) : 5'(PROBES);
  end

  // Fold the LFSR into the span with one conditional subtraction
  logic [15:0]       lfsr;
  logic [WORD_W-1:0] fold_offset;
  logic [WORD_W-1:0] start_word;

  assign lfsr_state  = lfsr;
  assign fold_offset = lfsr[WORD_W-1:0] & span_mask;

  always_ff @(posedge clk)
    if ({1'b0, fold_offset} >= span_words)
      start_word <= low_word + (fold_offset - span_words[WORD_W-1:0]);
    else
      start_word <= low_word + fold_offset;

  // bitmap memories
  logic              sweeping;
  logic [WORD_W-1:0] sweep_word;
  logic              write_enable;
  logic [1:0]        write_address;
  logic [WORD_W-1:0] write_word;
  logic [31:0]       write_data;
  logic [WORD_W-1:0] read_word;
  logic [NUM_EXT_ADDR-1:0][31:0] read_data;

  for (genvar address = 0; address < NUM_EXT_ADDR; address++) begin : bank
    logic [31:0] bitmap [WORDS];

    always_ff @(posedge clk)
      if (write_enable && (sweeping || write_address == 2'(address)))
        bitmap[write_word] <= write_data;

    always_ff @(posedge clk)
      read_data[address] <= bitmap[read_word];
  end

  // Sweep every word after a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping   <= 1'b1;
      sweep_word <= '0;
    end else if (sweeping) begin
      sweep_word <= sweep_word + 1'b1;
      if (sweep_word == WORD_W'(WORDS - 1))
        sweeping <= 1'b0;
    end
  end

  assign ready = !sweeping;

  // Latch the request
  logic [1:0]        address;
  logic [15:0]       preferred;
  logic              preferred_in_range;
  read_kind_t        request_kind;
  logic              request_pending;
  logic              probing;
  logic [WORD_W-1:0] probe_word;
  logic [4:0]        probes_issued;
  logic [4:0]        probe_limit;
  logic              finished;
  logic              generation;
  logic              current;

  // Number every request, so reads left over from the last one are ignored
  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
      generation        <= 1'b0;
    end else if (check_start) begin
      request_pending    <= 1'b1;
      generation           <= !generation;
      request_kind       <= READ_PREFERRED;
      address            <= check_address;
      preferred          <= check_preferred;
      preferred_in_range <= check_preferred >= range_low_q && check_preferred <= range_high_q &&
                            !range_empty;
    end else if (release_start) begin
      request_pending <= 1'b1;
      generation        <= !generation;
      request_kind    <= READ_RELEASE;
      address         <= release_address;
      preferred       <= release_port;
    end else begin
      request_pending <= 1'b0;
    end
  end

  // Issue the preferred word, then the probes back to back
  read_tag_t issue;

  always_comb begin
    issue          = '0;
    issue.generation = generation;
    if (request_pending) begin
      issue.valid = 1'b1;
      issue.kind  = request_kind;
      issue.word  = preferred[15:5];
      issue.mask  = (request_kind == READ_PREFERRED && !preferred_in_range) ? 32'd0 :
                    32'd1 << preferred[4:0];
      issue.last  = request_kind == READ_RELEASE || range_empty;
    end else if (probing && !finished) begin
      issue.valid = 1'b1;
      issue.kind  = READ_PROBE;
      issue.word  = probe_word;
      issue.mask  = (probe_word == low_word ? low_mask : 32'hFFFF_FFFF) &
                    (probe_word == high_word ? high_mask : 32'hFFFF_FFFF);
      issue.last  = probes_issued + 1'b1 == probe_limit;
      issue.probe = probes_issued + 1'b1;
    end
  end

  assign read_word = sweeping ? sweep_word : issue.word;

  always_ff @(posedge clk) begin
    if (rst) begin
      probing <= 1'b0;
    end else if (request_pending && request_kind == READ_PREFERRED) begin
      probing       <= !range_empty;
      probe_word    <= start_word;
      probes_issued <= '0;
      probe_limit   <= span_probes;
    end else if (issue.valid && issue.kind == READ_PROBE) begin
      probe_word    <= (probe_word == high_word) ? low_word : probe_word + 1'b1;
      probes_issued <= probes_issued + 1'b1;
      if (issue.last)
        probing <= 1'b0;
    end
    if (finished || release_start)
      probing <= 1'b0;
  end

  // Carry the tag beside the memory and the address select
  read_tag_t   memory_tag;
  read_tag_t   word_tag;
  logic [31:0] word_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_tag <= '0;
      word_tag   <= '0;
    end else begin
      memory_tag <= issue;
      word_tag   <= memory_tag;
    end
    word_value <= read_data[address];
  end

  // Mask the free bits
  read_tag_t   free_tag;
  logic [31:0] free_bits;
  logic        free_any;
  logic [31:0] free_word;

  always_ff @(posedge clk) begin
    if (rst)
      free_tag <= '0;
    else
      free_tag <= word_tag;
    free_bits <= ~word_value & word_tag.mask;
    free_any  <= |(~word_value & word_tag.mask);
    free_word <= word_value;
  end

  assign current = free_tag.valid && free_tag.generation == generation;

  // Isolate the lowest free bit on the carry chain
  logic [31:0] lowest_free;

  assign lowest_free = free_bits & (~free_bits + 1'b1);

  // Take the lowest free bit of the first word with one
  logic              claim_valid;
  logic              claim_step;
  logic [1:0]        claim_address;
  logic [WORD_W-1:0] claim_word;
  logic [31:0]       claim_data;

  always_ff @(posedge clk) begin
    check_done   <= 1'b0;
    release_done <= 1'b0;
    if (rst) begin
      finished     <= 1'b0;
      check_found  <= 1'b0;
      check_kept   <= 1'b0;
      check_port   <= '0;
      check_probes <= '0;
      claim_valid  <= 1'b0;
      claim_step   <= 1'b0;
      claim_word   <= '0;
      claim_data   <= '0;
      claim_address <= '0;
    end else begin
      if (check_start)
        finished <= 1'b0;
      if (current && free_tag.kind != READ_RELEASE && !finished) begin
        if (free_any || free_tag.last) begin
          finished     <= 1'b1;
          check_done   <= 1'b1;
          check_found  <= free_any;
          check_kept   <= free_any && free_tag.kind == READ_PREFERRED;
          check_port   <= {free_tag.word, encode(lowest_free)};
          check_probes <= free_tag.probe;
          claim_valid  <= free_any;
          claim_step   <= !(free_any && free_tag.kind == READ_PREFERRED) && !range_empty;
          claim_word   <= free_tag.word;
          claim_address <= address;
          claim_data   <= free_word | lowest_free;
        end
      end
      if (current && free_tag.kind == READ_RELEASE)
        release_done <= 1'b1;
    end
  end

  // Write the claimed or released word, or sweep
  always_comb begin
    write_enable  = 1'b0;
    write_address = claim_address;
    write_word    = claim_word;
    write_data    = claim_data;
    if (sweeping) begin
      write_enable = 1'b1;
      write_word   = sweep_word;
      write_data   = '0;
    end else if (claim && claim_valid) begin
      write_enable = 1'b1;
    end else if (current && free_tag.kind == READ_RELEASE) begin
      write_enable  = 1'b1;
      write_address = address;
      write_word   = free_tag.word;
      write_data   = free_word & ~free_tag.mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      lfsr <= LFSR_SEED;
    else if (claim && claim_step)
      lfsr <= lfsr_advance(lfsr);
  end

endmodule
