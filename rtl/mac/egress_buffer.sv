// Egress frame buffer

module egress_buffer
  import cgnat_pkg::*;
#(
  parameter int DEPTH = EGRESS_SUB_WORDS,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int POINTER_W  = ADDR_W + 1
) (
  // core side
  input  logic        core_clk,
  input  logic        core_por_rst,
  input  logic        core_rst,
  input  logic        isolated,
  input  logic        write_valid,
  input  buf_word_t   write_word,
  output logic [11:0] free_words,
  output logic        port_ready,

  // transmit side
  input  logic        tx_clk,
  input  logic        tx_por_rst,
  input  logic        tx_rst,
  input  logic        tx_read,
  output buf_word_t   tx_word,
  output logic [11:0] tx_available
);

  // ---------------------------------------------------------------- core side

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer_tx;
  logic [POINTER_W-1:0] write_pointer_tx;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_pointer_core;
  logic [POINTER_W-1:0] read_gray;
  logic             frame_open;
  logic             frame_cut;
  logic             close_frame;
  logic [10:0]      words_left;
  logic [11:0]      open_length;
  logic             ram_write;
  buf_word_t        ram_data;
  logic             tx_in_reset;
  frame_status_t    cut_status;
  buf_word_t        ram_word;
  logic [POINTER_W-1:0] used_core;
  logic [POINTER_W-1:0] used_tx;
  logic [11:0]      space_words;

  // Take pointer differences at pointer width, so a wrap never reads as a large count
  assign used_core   = write_pointer - read_pointer_core;
  assign space_words = 12'(DEPTH) - 12'(used_core);
  assign free_words  = close_frame ? 12'd0 : space_words;
  assign port_ready  = !core_rst && !close_frame && !tx_in_reset && !isolated;

  // Complete a frame cut by a core reset with zero words and an aborted end word. The closing
  // goes on after the release if the reset is short, and port_ready stays low until it is done,
  // so the fabric never appends a frame to the cut one.
  assign close_frame = frame_open && (core_rst || frame_cut);

  // good, FCS, length, aborted, overflow, reserved, length
  assign cut_status = {1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 15'd0, open_length};

  assign ram_write = close_frame || (!core_rst && write_valid);

  // Select the word written
  always_comb
    if (!close_frame)
      ram_data = write_word;
    else if (words_left != 0)
      ram_data = {FLAGS_DATA, 32'd0};
    else
      ram_data = {FLAGS_END, cut_status};

  // Track the open frame, cleared at power-on only
  always_ff @(posedge core_clk or posedge core_por_rst)
    if (core_por_rst) begin
      frame_open  <= 1'b0;
      frame_cut   <= 1'b0;
      words_left  <= '0;
      open_length <= '0;
    end else begin
      if (core_rst && frame_open)
        frame_cut <= 1'b1;
      else if (!frame_open)
        frame_cut <= 1'b0;

      // Decode the fabric word, not the padded one, to keep the closing mux off this path
      if (close_frame) begin
        if (words_left != 0)
          words_left <= words_left - 11'd1;
        else
          frame_open <= 1'b0;
      end else if (ram_write)
        case (write_word.flags)
          FLAGS_START: begin
            frame_open  <= 1'b1;
            open_length <= write_word.data[11:0];
            words_left  <= 11'((13'(write_word.data[11:0]) + 13'd3) >> 2);
          end
          FLAGS_END:
            frame_open <= 1'b0;
          default:
            if (words_left != 0)
              words_left <= words_left - 11'd1;
        endcase
    end

  gray_pointer_source #(.WIDTH(POINTER_W)) write_pointer_source (
    .clk       (core_clk),
    .rst       (core_por_rst),
    .increment (ram_write),
    .count     (write_pointer),
    .gray      (write_gray)
  );

  gray_pointer_sync #(.WIDTH(POINTER_W)) read_pointer_sync (
    .clk   (core_clk),
    .rst   (core_por_rst),
    .gray  (read_gray),
    .count (read_pointer_core)
  );

  level_sync #(.RESET_VALUE(1'b1)) tx_reset_sync (
    .clk    (core_clk),
    .rst    (core_por_rst),
    .level  (tx_rst),
    .synced (tx_in_reset)
  );

  dual_clock_ram #(.WIDTH(36), .DEPTH(DEPTH)) frames (
    .write_clk     (core_clk),
    .write_enable  (ram_write),
    .write_address (write_pointer[ADDR_W-1:0]),
    .write_data    (ram_data),
    .read_clk      (tx_clk),
    .read_enable   (tx_read),
    .read_address  (read_pointer_tx[ADDR_W-1:0]),
    .read_data     (ram_word)
  );

  // Register the block RAM output once more, because its clock-to-out takes most of
  // a transmit cycle
  always_ff @(posedge tx_clk)
    tx_word <= ram_word;

  // ---------------------------------------------------------------- transmit side

  assign used_tx = write_pointer_tx - read_pointer_tx;

  // Register the words available, less the word read in this cycle
  always_ff @(posedge tx_clk or posedge tx_por_rst)
    if (tx_por_rst)
      tx_available <= '0;
    else if (tx_read)
      tx_available <= 12'(used_tx) - 12'd1;
    else
      tx_available <= 12'(used_tx);

  gray_pointer_source #(.WIDTH(POINTER_W)) read_pointer_source (
    .clk       (tx_clk),
    .rst       (tx_por_rst),
    .increment (tx_read),
    .count     (read_pointer_tx),
    .gray      (read_gray)
  );

  gray_pointer_sync #(.WIDTH(POINTER_W)) write_pointer_sync (
    .clk   (tx_clk),
    .rst   (tx_por_rst),
    .gray  (write_gray),
    .count (write_pointer_tx)
  );

`ifndef SYNTHESIS
  // Check that a write always has room
  always @(posedge core_clk)
    if (!core_por_rst && ram_write && space_words == 0)
      $error("egress_buffer %m: write to a full buffer");

  // Check the order of the words written
  always @(posedge core_clk)
    if (!core_por_rst && ram_write && !close_frame) begin
      if (write_word.flags == FLAGS_START && frame_open)
        $error("egress_buffer %m: start word inside an open frame");
      if (write_word.flags != FLAGS_START && !frame_open)
        $error("egress_buffer %m: word outside a frame");
      if (write_word.flags == FLAGS_DATA && frame_open && words_left == 0)
        $error("egress_buffer %m: data word beyond the announced length");
    end

  // Check that nothing is written while a cut frame is closed
  always @(posedge core_clk)
    if (!core_por_rst && close_frame && !core_rst && write_valid)
      $error("egress_buffer %m: write while a cut frame is closed");

  // Check that a read always has a word
  always @(posedge tx_clk)
    if (!tx_por_rst && tx_read && write_pointer_tx == read_pointer_tx)
      $error("egress_buffer %m: read from an empty buffer");
`endif

endmodule
