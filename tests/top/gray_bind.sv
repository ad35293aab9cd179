// Gray pointer checks on every pointer source

bind gray_pointer_source gray_sample_check #(.WIDTH(WIDTH)) gray_sample (
  .clk  (clk),
  .rst  (rst),
  .gray (gray)
);
