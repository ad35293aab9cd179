// Register block types

package reg_pkg;

  import cgnat_pkg::*;

  // register bus
  typedef enum logic [1:0] {
    REG_OK       = 2'd0,
    REG_UNMAPPED = 2'd1
  } reg_status_t;

  // aging and clock monitor settings not carried by the lane configuration
  typedef struct packed {
    logic [31:0] epoch_length;
    logic [10:0] timeout_tcp;
    logic [10:0] timeout_udp;
    logic [10:0] timeout_icmp;
    logic [3:0]  rejoin_windows;
  } table_config_t;

  // global counter events, one-cycle pulses
  typedef struct packed {
    logic exception_queue_drop;
    logic record_corrected;
    logic record_poisoned;
    logic aging_delete;
    logic host_delete;
    logic insert_new;
    logic insert_existing;
    logic insert_fail_port;
    logic insert_fail_slot;
    logic insert_fail_record;
    logic move_internal;
    logic move_external;
    logic epoch;
    logic sweep_miss_internal;
    logic sweep_miss_external;
  } global_events_t;

  // event status sources, one-cycle pulses
  typedef struct packed {
    logic [7:0] port_isolated;
    logic [7:0] port_rejoined;
    logic [7:0] port_rate;
    logic       record_poisoned;
    logic       sweep_done;
    logic       table_ready;
    logic       exception_drop;
    logic       insert_failed;
  } event_pulses_t;

  // unit status shown in STATUS, PORT_STATUS and the table registers
  typedef struct packed {
    logic             table_sweep;
    logic [7:0]       rx_in_reset;
    logic             tx_in_reset;
    logic [7:0]       isolated;
    logic [7:0]       egress_ready;
    logic [PTR_W-1:0] poison_pointer;
    logic             poison_running;
    logic [3:0]       poison_waiting;
    logic [PTR_W-1:0] high_water;
    logic [PTR_W-1:0] bound;
  } unit_status_t;

  // table command opcodes
  typedef enum logic [3:0] {
    TBL_INSERT         = 4'd1,
    TBL_DELETE_KEY     = 4'd2,
    TBL_DELETE_POINTER = 4'd3,
    TBL_READ_RECORD    = 4'd4,
    TBL_READ_INT_SLOT  = 4'd5,
    TBL_READ_EXT_SLOT  = 4'd6,
    TBL_FIND_INT       = 4'd7,
    TBL_FIND_EXT       = 4'd8,
    TBL_FLIP_BITS      = 4'd9
  } table_opcode_t;

  typedef struct packed {
    table_opcode_t    opcode;
    int_key_t         int_key;
    logic [1:0]       sub_port;
    logic [1:0]       ext_index;
    ext_key_t         ext_key;
    logic [PTR_W-1:0] pointer;
    logic             bank;
    logic [10:0]      bucket;
    logic [1:0]       slot;
    logic [89:0]      flip;
  } table_command_t;

  typedef struct packed {
    insert_result_t   result;
    insert_fail_t     fail;
    logic             not_found;
    logic [4:0]       moves_internal;
    logic [4:0]       moves_external;
    logic [PTR_W-1:0] pointer;
    logic [81:0]      record;
    logic [7:0]       check;
    logic             corrected;
    logic             uncorrectable;
    logic [35:0]      slot;
  } table_response_t;

  // neighbour table entry
  typedef struct packed {
    logic        valid;
    logic [47:0] mac;
    logic [21:0] tag;
  } neighbour_entry_t;

  // domain reset requests from the reset control
  typedef struct packed {
    logic [7:0] rx;
    logic       tx;
    logic       bridge;
  } domain_reset_t;

  // MDIO list entry
  typedef struct packed {
    logic [4:0]  phy;
    logic [4:0]  register_address;
    logic [15:0] value;
  } mdio_entry_t;

  // Compare in plain logic, because the carry chain of a short or constant comparison costs
  // more cells than a ripple of LUTs.
  function automatic logic above(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    result = 1'b0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      result = limit[bit_index] ? value[bit_index] & result : value[bit_index] | result;
    return result;
  endfunction

  // add one in plain logic, for counters too short to pay for a carry chain
  function automatic logic [15:0] plus_one(input logic [15:0] value);
    logic        carry;
    logic [15:0] result;
    carry = 1'b1;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = value[bit_index] ^ carry;
      carry             = carry & value[bit_index];
    end
    return result;
  endfunction

  // subtract one the same way
  function automatic logic [15:0] minus_one(input logic [15:0] value);
    logic        borrow;
    logic [15:0] result;
    borrow = 1'b1;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = value[bit_index] ^ borrow;
      borrow            = borrow & !value[bit_index];
    end
    return result;
  endfunction

  // low to high inclusive, low above zero
  function automatic logic in_range(input logic [7:0] value, input logic [7:0] low,
                                    input logic [7:0] high);
    return above(16'(value), 16'(low) - 16'd1) && !above(16'(value), 16'(high));
  endfunction

endpackage
