// RGMII transmit

module rgmii_tx (
  input  logic       tx_clk,
  input  logic       tx_clk90,
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // Send TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge. The pins are not
  // reset, because a reset between the two halves of a cycle would send a transmit error; the
  // transmitter drops TX_EN at the next edge instead.
  ddr_out #(.WIDTH(5)) data_pins (
    .clk    (tx_clk),
    .rst    (1'b0),
    .d_rise ({tx_en, tx_data[3:0]}),
    .d_fall ({tx_en, tx_data[7:4]}),
    .pad    ({rgmii_tx_ctl, rgmii_txd})
  );

  // Forward TXC a quarter period late, so it is centred in the data eye
  ddr_out #(.WIDTH(1)) clock_pin (
    .clk    (tx_clk90),
    .rst    (1'b0),
    .d_rise (1'b1),
    .d_fall (1'b0),
    .pad    (rgmii_txc)
  );

endmodule
