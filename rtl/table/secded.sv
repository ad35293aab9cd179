// Record SECDED codec

module secded #(
  parameter int DATA_W        = 82,
  parameter int CHECK_W       = 8,
  parameter int DECODE_LATENCY = 1
) (
  input  logic                       clk,

  // encoder, combinational
  input  logic [DATA_W-1:0]          encode_data,
  output logic [CHECK_W+DATA_W-1:0]  encode_word,

  // decoder, DECODE_LATENCY cycles
  input  logic [CHECK_W+DATA_W-1:0]  decode_word,
  output logic [DATA_W-1:0]          decode_data,
  output logic                       decode_corrected,
  output logic                       decode_uncorrectable
);

  // Hsiao columns: every weight-3 value in ascending order, then weight-5
  // values, so every column is odd and an even syndrome is always a double error
  function automatic logic [DATA_W*CHECK_W-1:0] make_columns();
    logic [DATA_W*CHECK_W-1:0] columns;
    int count;
    int ones;
    columns = '0;
    count   = 0;
    for (int weight = 3; weight < CHECK_W; weight += 2)
      for (int value = 0; value < (1 << CHECK_W); value++) begin
        ones = 0;
        for (int bit_index = 0; bit_index < CHECK_W; bit_index++)
          ones += (value >> bit_index) & 1;
        if (ones == weight && count < DATA_W) begin
          columns[count*CHECK_W +: CHECK_W] = CHECK_W'(value);
          count++;
        end
      end
    return columns;
  endfunction

  // Transpose to one mask of data bits per check bit
  function automatic logic [CHECK_W*DATA_W-1:0] make_rows(input logic [DATA_W*CHECK_W-1:0] columns);
    logic [CHECK_W*DATA_W-1:0] rows;
    for (int check = 0; check < CHECK_W; check++)
      for (int data = 0; data < DATA_W; data++)
        rows[check*DATA_W + data] = columns[data*CHECK_W + check];
    return rows;
  endfunction

  // Mark the syndromes of a single-bit error (data or check bit), as one
  // 16-bit mask of the low syndrome nibble for each value of the high one
  function automatic logic [255:0] make_single(input logic [DATA_W*CHECK_W-1:0] columns);
    logic [255:0] single;
    single = '0;
    for (int data = 0; data < DATA_W; data++)
      single[columns[data*CHECK_W +: CHECK_W]] = 1'b1;
    for (int check = 0; check < CHECK_W; check++)
      single[1 << check] = 1'b1;
    return single;
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] COLUMNS = make_columns();
  localparam logic [CHECK_W*DATA_W-1:0] ROWS    = make_rows(COLUMNS);
  localparam logic [255:0]              SINGLE  = make_single(COLUMNS);

  // Encode
  logic [CHECK_W-1:0] encode_check;

  always_comb
    for (int check = 0; check < CHECK_W; check++)
      encode_check[check] = ^(encode_data & ROWS[check*DATA_W +: DATA_W]);

  assign encode_word = {encode_check, encode_data};

  // Compute the syndrome
  logic [DATA_W-1:0]  word_data;
  logic [CHECK_W-1:0] word_check;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  stage_data;
  logic [CHECK_W-1:0] stage_syndrome;

  assign word_data  = decode_word[DATA_W-1:0];
  assign word_check = decode_word[CHECK_W+DATA_W-1:DATA_W];

  always_comb
    for (int check = 0; check < CHECK_W; check++)
      syndrome[check] = word_check[check] ^ ^(word_data & ROWS[check*DATA_W +: DATA_W]);

  if (DECODE_LATENCY > 0) begin : g_stage
    always_ff @(posedge clk) begin
      stage_data     <= word_data;
      stage_syndrome <= syndrome;
    end
  end else begin : g_direct
    assign stage_data     = word_data;
    assign stage_syndrome = syndrome;
  end

  // Correct one bit, flag anything else
  //
  // Whether the syndrome names a single bit is taken as one 4-input function
  // of the low nibble for each value of the high nibble, selected by the high
  // nibble. Written as a wide OR of the flips, it mapped to nine LUT levels.
  // Decoded nibbles are used rather than a table index, because synthesis
  // turns an indexed constant into a ROM and moves the syndrome register
  // behind it.
  logic [DATA_W-1:0] flip;
  logic              odd;
  logic [15:0]       low_decode;
  logic [15:0]       high_decode;
  logic [15:0]       single_low;
  logic              single_bit;

  always_comb begin
    for (int data = 0; data < DATA_W; data++)
      flip[data] = stage_syndrome == COLUMNS[data*CHECK_W +: CHECK_W];
    odd = ^stage_syndrome;
    for (int value = 0; value < 16; value++) begin
      low_decode[value]  = stage_syndrome[3:0] == 4'(value);
      high_decode[value] = stage_syndrome[7:4] == 4'(value);
    end
    for (int high = 0; high < 16; high++)
      single_low[high] = (SINGLE[high*16 +: 16] & low_decode) != '0;
    single_bit = (single_low & high_decode) != '0;
  end

  assign decode_data          = stage_data ^ flip;
  assign decode_corrected     = odd && single_bit;
  assign decode_uncorrectable = stage_syndrome != '0 && !(odd && single_bit);

endmodule
