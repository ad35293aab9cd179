// MAC events and CRC

package mac_pkg;

  // one-cycle pulses in the core domain
  typedef struct packed {
    logic rx_frame;
    logic rx_good;
    logic rx_fcs_error;
    logic rx_length_error;
    logic rx_aborted;
    logic rx_overflow;
    logic rx_no_header_slot;
    logic rx_no_room;
    logic tx_frame;
    logic tx_bad;
    logic tx_underrun;
    logic isolated;
    logic rejoined;
    logic rate;
  } mac_event_t;

  localparam int MAC_EVENTS = $bits(mac_event_t);

  // frame bytes with FCS
  localparam int MIN_WIRE_BYTES = 64;
  localparam int MAX_WIRE_BYTES = 1522;

  // Bytes kept of an oversize frame, a whole number of words
  localparam int KEPT_WIRE_BYTES = 1524;

  // CRC-32 register value after a frame and its own FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Advance the reflected CRC-32 by one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

endpackage
