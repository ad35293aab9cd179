// SECDED codec testbench

module tb_secded;

  localparam int DATA_W = 82;
  localparam int WORD_W = 90;

  logic              clk = 1'b0;
  logic [DATA_W-1:0] encode_data;
  logic [WORD_W-1:0] encode_word;
  logic [WORD_W-1:0] decode_word;
  logic [DATA_W-1:0] decode_data;
  logic              decode_corrected;
  logic              decode_uncorrectable;

  int passed = 0;
  int failed = 0;

  secded #(.DECODE_LATENCY(0)) dut (
    .clk, .encode_data, .encode_word, .decode_word, .decode_data, .decode_corrected,
    .decode_uncorrectable
  );

  // Check one decode against the expected outcome
  task automatic expect_decode(input string name, input logic [WORD_W-1:0] word,
                               input logic [DATA_W-1:0] data, input logic corrected,
                               input logic uncorrectable, inout int errors);
    decode_word = word;
    #1;
    if (decode_uncorrectable !== uncorrectable || decode_corrected !== corrected ||
        (!uncorrectable && decode_data !== data)) begin
      if (errors < 5)
        $display("tb_secded: %s: data %h corrected %b uncorrectable %b, expected %h %b %b", name,
                 decode_data, decode_corrected, decode_uncorrectable, data, corrected,
                 uncorrectable);
      errors++;
    end
  endtask

  function automatic logic [DATA_W-1:0] random_data();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  task automatic report(input string name, input int errors);
    if (errors == 0) begin
      passed++;
      $display("tb_secded: %s passed", name);
    end else begin
      failed++;
      $display("tb_secded: %s FAILED with %0d errors", name, errors);
    end
  endtask

  initial begin
    logic [WORD_W-1:0] word;
    logic [DATA_W-1:0] data;
    int errors;

    // Decode clean words
    errors = 0;
    for (int trial = 0; trial < 200; trial++) begin
      data = random_data();
      encode_data = data;
      #1;
      expect_decode("clean", encode_word, data, 1'b0, 1'b0, errors);
    end
    report("clean words", errors);

    // Correct every single-bit error
    errors = 0;
    for (int trial = 0; trial < 20; trial++) begin
      data = random_data();
      encode_data = data;
      #1;
      word = encode_word;
      for (int position = 0; position < WORD_W; position++)
        expect_decode("single", word ^ (WORD_W'(1) << position), data, 1'b1, 1'b0, errors);
    end
    report("single-bit errors", errors);

    // Flag every double-bit error
    errors = 0;
    for (int trial = 0; trial < 3; trial++) begin
      data = random_data();
      encode_data = data;
      #1;
      word = encode_word;
      for (int first = 0; first < WORD_W; first++)
        for (int second = first + 1; second < WORD_W; second++)
          expect_decode("double", word ^ (WORD_W'(1) << first) ^ (WORD_W'(1) << second), data,
                        1'b0, 1'b1, errors);
    end
    report("double-bit errors", errors);

    // Encode the all-zero record as all zero, so a cleared pool reads clean
    errors = 0;
    encode_data = '0;
    #1;
    if (encode_word !== '0)
      errors++;
    expect_decode("zero", '0, '0, 1'b0, 1'b0, errors);
    report("zero word", errors);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
