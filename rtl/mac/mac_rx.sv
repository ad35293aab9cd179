// MAC receive

module mac_rx
  import cgnat_pkg::*;
  import mac_pkg::*;
(
  input  logic          rx_clk,
  input  logic          rx_rst,
  input  logic          rx_dv,
  input  logic          rx_er,
  input  logic [7:0]    rx_data,
  output logic          frame_start,
  output logic          byte_valid,
  output logic [7:0]    byte_data,
  output logic          frame_end,
  output frame_status_t frame_status
);

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_PREAMBLE,
    RX_FRAME,
    RX_DISCARD
  } rx_state_t;

  rx_state_t   state;
  logic [11:0] length;
  logic [31:0] crc;
  logic        receive_error;
  logic        first_byte;
  logic        keep_byte;
  logic        long_enough;
  logic        too_long;

  // Count bytes kept less the FCS, starting at minus four
  localparam logic [11:0] LENGTH_START = 12'hFFC;

  always_ff @(posedge rx_clk)
    if (rx_rst) begin
      // Take a frame only if RX_DV rises after the reset
      state         <= RX_DISCARD;
      length        <= LENGTH_START;
      crc           <= '1;
      receive_error <= 1'b0;
      first_byte    <= 1'b1;
      keep_byte     <= 1'b1;
      long_enough   <= 1'b0;
      too_long      <= 1'b0;
      frame_start   <= 1'b0;
      byte_valid    <= 1'b0;
      byte_data     <= '0;
      frame_end     <= 1'b0;
      frame_status  <= '0;
    end else begin
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      frame_end   <= 1'b0;
      byte_data   <= rx_data;

      case (state)
        // Wait for a preamble or an SFD
        RX_IDLE:
          if (rx_dv) begin
            if (rx_data == 8'h55)
              state <= RX_PREAMBLE;
            else if (rx_data == 8'hD5)
              state <= RX_FRAME;
            else
              state <= RX_DISCARD;
          end

        RX_PREAMBLE:
          if (!rx_dv)
            state <= RX_IDLE;
          else if (rx_data == 8'hD5)
            state <= RX_FRAME;
          else if (rx_data != 8'h55)
            state <= RX_DISCARD;

        RX_FRAME:
          if (rx_dv) begin
            // Pass bytes up to the kept limit and note the length limits
            frame_start   <= first_byte;
            byte_valid    <= keep_byte;
            first_byte    <= 1'b0;
            if (keep_byte)
              length <= length + 12'd1;
            keep_byte     <= keep_byte && length != 12'(KEPT_WIRE_BYTES - 5);
            long_enough   <= long_enough || length == 12'(MIN_WIRE_BYTES - 5);
            too_long      <= too_long || length == 12'(MAX_WIRE_BYTES - 4);
            crc           <= crc32_byte(crc, rx_data);
            receive_error <= receive_error | rx_er;
          end else begin
            // Close the frame when DV falls
            frame_end                 <= !first_byte;
            frame_status              <= '0;
            frame_status.fcs_error    <= (crc != CRC_RESIDUE);
            frame_status.length_error <= !long_enough || too_long;
            frame_status.aborted      <= receive_error;
            frame_status.length       <= length[11] ? 12'd0 : length;
            state                     <= RX_IDLE;
            length                    <= LENGTH_START;
            crc                       <= '1;
            receive_error             <= 1'b0;
            first_byte                <= 1'b1;
            keep_byte                 <= 1'b1;
            long_enough               <= 1'b0;
            too_long                  <= 1'b0;
          end

        default:
          if (!rx_dv)
            state <= RX_IDLE;
      endcase
    end

endmodule
