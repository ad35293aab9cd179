// Tristate buffers without pads

module \$_TBUF_ (input A, input E, output Y);
  assign Y = A;
endmodule
