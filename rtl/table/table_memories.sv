// Binding table memories

module table_memories
  import cgnat_pkg::*;
(
  input  logic                          clk,

  // internal index, port A
  input  logic [1:0][BUCKET_W-1:0]      int_a_bucket,
  output int_bucket_t [1:0]             int_a_data,

  // internal index, port B
  input  logic [1:0][BUCKET_W-1:0]      int_b_bucket,
  input  logic [1:0][SLOTS-1:0]         int_b_write,
  input  int_bucket_t [1:0]             int_b_write_data,
  output int_bucket_t [1:0]             int_b_read_data,

  // external index, port A
  input  logic [1:0][BUCKET_W-1:0]      ext_a_bucket,
  output ext_bucket_t [1:0]             ext_a_data,

  // external index, port B
  input  logic [1:0][BUCKET_W-1:0]      ext_b_bucket,
  input  logic [1:0][SLOTS-1:0]         ext_b_write,
  input  ext_bucket_t [1:0]             ext_b_write_data,
  output ext_bucket_t [1:0]             ext_b_read_data,

  // record pool, port A
  input  logic [PTR_W-1:0]              pool_a_address,
  output logic [ECC_W+RECORD_W-1:0]     pool_a_data,

  // record pool, port B
  input  logic [PTR_W-1:0]              pool_b_address,
  input  logic                          pool_b_write,
  input  logic                          pool_b_write_all_rows,
  input  logic [ECC_W+RECORD_W-1:0]     pool_b_write_data,
  output logic [ECC_W+RECORD_W-1:0]     pool_b_read_data,

  // activity maps, port A
  input  logic                          activity_a_set,
  input  logic                          activity_a_map,
  input  logic [PTR_W-1:0]              activity_a_ptr,

  // activity maps, port B
  input  logic [1:0][9:0]              activity_b_word,
  input  logic [1:0]                    activity_b_write,
  input  logic [1:0][15:0]              activity_b_write_data,
  output logic [1:0][15:0]              activity_b_read_data
);

  localparam int ROW_WORDS       = 1024;
  localparam int POOL_ROWS       = NUM_RECORDS / ROW_WORDS;
  localparam int POOL_W          = ECC_W + RECORD_W;

  // Index banks
  //
  // Each bank is two rows of 1,024 buckets, and each slot of a row is its own
  // 1024x36 array (two DP16KD at 1024x18), so a port-B slot write never touches
  // the EBR of another slot.

  for (genvar index = 0; index < 2; index++) begin : g_index
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic [BUCKET_W-1:0]     a_bucket;
      logic [BUCKET_W-1:0]     b_bucket;
      logic [SLOTS-1:0]        b_write;
      logic [SLOTS-1:0][35:0]  b_data;
      logic [1:0][SLOTS-1:0][35:0] a_raw;
      logic [1:0][SLOTS-1:0][35:0] b_raw;
      logic                    a_row;
      logic                    b_row;
      logic [SLOTS-1:0]        bypass;
      logic [SLOTS-1:0][35:0]  bypass_data;
      logic [SLOTS-1:0][35:0]  a_out;
      logic [SLOTS-1:0][35:0]  b_out;

      if (index == 0) begin : g_int
        assign a_bucket = int_a_bucket[bank];
        assign b_bucket = int_b_bucket[bank];
        assign b_write  = int_b_write[bank];
        assign b_data   = int_b_write_data[bank];
        assign int_a_data[bank]      = a_out;
        assign int_b_read_data[bank] = b_out;
      end else begin : g_ext
        assign a_bucket = ext_a_bucket[bank];
        assign b_bucket = ext_b_bucket[bank];
        assign b_write  = ext_b_write[bank];
        assign b_data   = ext_b_write_data[bank];
        assign ext_a_data[bank]      = a_out;
        assign ext_b_read_data[bank] = b_out;
      end

      for (genvar row = 0; row < 2; row++) begin : g_row
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
          (* no_rw_check *) logic [35:0] memory [ROW_WORDS];

          always_ff @(posedge clk)
            a_raw[row][slot] <= memory[a_bucket[9:0]];

          always_ff @(posedge clk) begin
            if (b_write[slot] && b_bucket[10] == 1'(row))
              memory[b_bucket[9:0]] <= b_data[slot];
            b_raw[row][slot] <= memory[b_bucket[9:0]];
          end
        end
      end

      // Catch a same-cycle port-B write. The EBR read result is undefined for
      // that case, so the written slot data replaces it. Both buckets are
      // registered first and compared in the next cycle, which keeps the
      // compare off the long address routes.
      logic [BUCKET_W-1:0] read_bucket;
      logic [BUCKET_W-1:0] written_bucket;
      logic [SLOTS-1:0]    written;

      always_ff @(posedge clk) begin
        a_row          <= a_bucket[10];
        b_row          <= b_bucket[10];
        read_bucket    <= a_bucket;
        written_bucket <= b_bucket;
        written        <= b_write;
        bypass_data    <= b_data;
      end

      always_comb
        for (int slot = 0; slot < SLOTS; slot++)
          bypass[slot] = written[slot] && written_bucket == read_bucket;

      // Select the row and register
      always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++)
          a_out[slot] <= bypass[slot] ? bypass_data[slot] : (a_row ? a_raw[1][slot] : a_raw[0][slot]);
        b_out <= b_raw[b_row];
      end
    end
  end

  // Record pool
  //
  // Twelve rows of 1,024 records, five DP16KD at 1024x18 each. A write to
  // every row at once lets the core-reset sweep clear the pool in 1,024 cycles.

  logic [POOL_ROWS-1:0][POOL_W-1:0] pool_a_raw;
  logic [POOL_ROWS-1:0][POOL_W-1:0] pool_b_raw;

  for (genvar row = 0; row < POOL_ROWS; row++) begin : g_pool_row
    (* no_rw_check *) logic [POOL_W-1:0] memory [ROW_WORDS];

    always_ff @(posedge clk)
      pool_a_raw[row] <= memory[pool_a_address[9:0]];

    always_ff @(posedge clk) begin
      if (pool_b_write && (pool_b_write_all_rows || pool_b_address[13:10] == 4'(row)))
        memory[pool_b_address[9:0]] <= pool_b_write_data;
      pool_b_raw[row] <= memory[pool_b_address[9:0]];
    end
  end

  // Decode the row and register both addresses
  logic [POOL_ROWS-1:0] pool_a_select;
  logic [POOL_ROWS-1:0] pool_b_select;
  logic                 pool_written;
  logic                 pool_written_all_rows;
  logic [POOL_W-1:0]    pool_written_data;
  logic                 pool_bypass;
  logic                 pool_word_same;
  logic                 pool_row_same;

  always_ff @(posedge clk) begin
    for (int row = 0; row < POOL_ROWS; row++) begin
      pool_a_select[row] <= pool_a_address[13:10] == 4'(row);
      pool_b_select[row] <= pool_b_address[13:10] == 4'(row);
    end
    pool_word_same        <= pool_a_address[9:0] == pool_b_address[9:0];
    pool_row_same         <= pool_a_address[13:10] == pool_b_address[13:10];
    pool_written          <= pool_b_write;
    pool_written_all_rows <= pool_b_write_all_rows;
    pool_written_data     <= pool_b_write_data;
  end

  // Catch a same-cycle port-B write one cycle later. The addresses are compared before the
  // register, and each row decides its own clear from the registered row select, because a
  // compare after the register drove the clears of all twelve rows through six LUT levels.
  logic                 pool_word_written;
  logic [POOL_ROWS-1:0] pool_row_bypass;

  assign pool_word_written = pool_written && pool_word_same;
  assign pool_bypass       = pool_word_written && (pool_written_all_rows || pool_row_same);

  always_comb
    for (int row = 0; row < POOL_ROWS; row++)
      pool_row_bypass[row] = pool_word_written && (pool_written_all_rows || pool_b_select[row]);

  // Register each row next to its EBR, cleared unless selected
  //
  // The EBR clock-to-out leaves no time for a route across the device, so
  // every row output is registered first and the rows are merged by an OR
  // after the register. The read data still arrives two cycles after the
  // address, now from that OR rather than from a flop.
  logic [POOL_ROWS-1:0][POOL_W-1:0] pool_a_row;
  logic [POOL_ROWS-1:0][POOL_W-1:0] pool_b_row;
  logic [POOL_W-1:0]                pool_a_written;

  always_ff @(posedge clk) begin
    for (int row = 0; row < POOL_ROWS; row++) begin
      pool_a_row[row] <= pool_a_select[row] && !pool_row_bypass[row] ? pool_a_raw[row] : '0;
      pool_b_row[row] <= pool_b_select[row] ? pool_b_raw[row] : '0;
    end
    pool_a_written <= pool_bypass ? pool_written_data : '0;
  end

  // Merge the rows
  always_comb begin
    pool_a_data      = pool_a_written;
    pool_b_read_data = '0;
    for (int row = 0; row < POOL_ROWS; row++) begin
      pool_a_data      = pool_a_data | pool_a_row[row];
      pool_b_read_data = pool_b_read_data | pool_b_row[row];
    end
  end

  // Activity maps
  //
  // One DP16KD each, port A at 16384x1 for single-bit sets and port B at
  // 1024x18 for word reads and writes (16 bits used, 768 words).

  for (genvar map = 0; map < 2; map++) begin : g_activity
    (* no_rw_check *) logic memory [16384];
    logic       set;
    logic       collide;
    logic       merge;
    logic [3:0] merge_bit;
    logic [15:0] b_raw;

    // Drop a set that meets a port-B write of its word. The bit is still
    // merged into the port-B read data, so the set is ordered before the write.
    assign collide = activity_a_set && activity_a_map == 1'(map) &&
                     activity_a_ptr[13:4] == activity_b_word[map];
    assign set     = activity_a_set && activity_a_map == 1'(map) &&
                     !(collide && activity_b_write[map]);

    always_ff @(posedge clk)
      if (set)
        memory[activity_a_ptr] <= 1'b1;

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (activity_b_write[map])
          memory[{activity_b_word[map], 4'(bit_index)}] <= activity_b_write_data[map][bit_index];
        b_raw[bit_index] <= memory[{activity_b_word[map], 4'(bit_index)}];
      end
    end

    always_ff @(posedge clk) begin
      merge     <= collide;
      merge_bit <= activity_a_ptr[3:0];
    end

    always_ff @(posedge clk)
      activity_b_read_data[map] <= b_raw | (merge ? 16'(1) << merge_bit : 16'h0);
  end

endmodule
