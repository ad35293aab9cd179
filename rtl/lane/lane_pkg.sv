// Lane configuration and events

package lane_pkg;

  import cgnat_pkg::*;

  localparam int HOST_SINK    = 8;
  localparam int NUM_SINKS    = 9;
  localparam int NUM_SOURCES  = 17;
  localparam int HOST_SOURCE  = 16;
  localparam int WORD_SOURCES = 9;     // one word bus per lane, and the host
  localparam int HOST_WORDS   = 8;
  localparam int FLOW_HASH_W  = 8;
  localparam int RECLAIM_SLOTS = 64;
  localparam int RECLAIM_W     = $clog2(RECLAIM_SLOTS);

  // ready lists and their limits
  localparam int NUM_LISTS      = 9;
  localparam int MAX_HOST       = 4;
  localparam int SHORT_BYTES    = 128;
  localparam int PRESSURE_WORDS = 382;  // one 1,518-byte frame in the ingress buffer
  localparam int RESERVE_DESCRIPTORS = 3;

  // A hit goes cut-through only when more than this many of its words are still to arrive
  // when it is parsed; a shorter frame waits for its status and starts complete.
  localparam int CUT_MIN_WORDS = 16;

  // A cut-through frame waits for its status until the ingress holds word CUT_GATE_WORDS - E of
  // it, E being its egress data words. The MAC accepts good frames of up to 1,522 bytes (381
  // words), and the 8 words of margin cover the path from the last received byte to the end word
  // at the transmitter, so a trailer of any length still ends before the transmitter needs it.
  localparam int CUT_GATE_WORDS = 381 + 8;

  // global settings
  typedef struct packed {
    logic [NUM_EXT_ADDR-1:0][31:0] ext_addr;
    logic [NUM_SUB_PORTS-1:0][1:0] sub_addr_index;
    logic [NUM_EXT_ADDR-1:0][2:0]  addr_owner;
    logic [15:0]                   port_low;
    logic [15:0]                   port_high;
  } global_config_t;

  // per-port settings (gateway and prefix apply to ports 0..3, next hop to 4..7)
  typedef struct packed {
    logic [47:0] port_mac;
    logic [31:0] port_gateway;
    logic [31:0] sub_prefix;
    logic [31:0] sub_mask;
    logic [47:0] next_hop_mac;
  } port_config_t;

  typedef port_config_t [NUM_PORTS-1:0] port_config_array_t;

  // frame outcomes, one pulse per frame at reclaim
  typedef struct packed {
    logic frame;
    logic forwarded;
    logic to_host;
    logic drop_fcs;
    logic drop_length;
    logic drop_aborted;
    logic drop_overflow;
    logic drop_not_for_box;
    logic drop_ip_not_ours;
    logic drop_malformed;
    logic drop_policy;
    logic drop_inbound_miss;
    logic drop_park_full;
    logic drop_no_room;
    logic drop_pressure;
    logic cut_through_bad;
    logic lookup_hit;
    logic lookup_miss;
    logic insert_sent;
    logic insert_failed;
    logic neighbour_miss;
  } lane_event_t;

  localparam int LANE_EVENTS = $bits(lane_event_t);

  // frame disposition kept in the descriptor
  typedef enum logic [3:0] {
    OUT_NONE         = 4'd0,
    OUT_FORWARD      = 4'd1,
    OUT_HOST         = 4'd2,
    OUT_NOT_FOR_BOX  = 4'd3,
    OUT_MALFORMED    = 4'd4,
    OUT_POLICY       = 4'd5,
    OUT_INBOUND_MISS = 4'd6,
    OUT_PARK_FULL    = 4'd7,
    OUT_NO_ROOM      = 4'd8,
    OUT_STATUS       = 4'd9,
    OUT_CUT_BAD      = 4'd10,
    OUT_IP_NOT_OURS  = 4'd11,
    OUT_PRESSURE     = 4'd12
  } outcome_t;

  // reason a frame failed after its status arrived
  typedef enum logic [2:0] {
    BAD_NONE      = 3'd0,
    BAD_FCS       = 3'd1,
    BAD_LENGTH    = 3'd2,
    BAD_ABORTED   = 3'd3,
    BAD_OVERFLOW  = 3'd4,
    BAD_MALFORMED = 3'd5
  } bad_kind_t;

  // layer 4 handling in the rewrite
  typedef enum logic [1:0] {
    L4_NONE = 2'd0,
    L4_TCP  = 2'd1,
    L4_UDP  = 2'd2,
    L4_ICMP = 2'd3
  } l4_kind_t;

  // parser result, one per frame
  typedef struct packed {
    logic [9:0]             start;
    logic [1:0]             header_slot;
    logic [10:0]            length;       // egress length, max(60, 14 + total length)
    logic                   length_rule;  // decision came after the total length check
    logic                   lookup;
    logic                   host;
    exception_t             reason;
    outcome_t               drop;
    logic [FLOW_HASH_W-1:0] flow_hash;
    logic [31:0]            key_addr;
    logic [15:0]            key_port;
    proto_t                 key_proto;
    logic [1:0]             key_index;
    l4_kind_t               l4_kind;
    logic [17:0]            ip_partial;   // sum for the IPv4 checksum, less the new address
    logic [17:0]            l4_partial;   // sum for the layer 4 checksum, less the new address and port
  } parse_result_t;

  // work handed to a transfer slot
  typedef struct packed {
    logic [3:0]  desc;
    logic [10:0] start;
    logic        host;
    logic        complete;
    exception_t  reason;
    logic [11:0] length;
    logic [31:0] new_addr;
    logic [15:0] new_port;
    logic [47:0] dest_mac;
    logic [47:0] source_mac;
    l4_kind_t    l4_kind;
  } transfer_job_t;

  // checksum fields of a slot, filled in after the load
  typedef struct packed {
    logic [15:0] ip_checksum;     // final IPv4 header checksum
    logic [15:0] l4_value;        // final ICMP checksum, or the TCP and UDP patch term
  } checksum_job_t;

  // one operation on a lane's shared read port and word bus
  typedef enum logic [1:0] {
    OP_START = 2'd0,
    OP_DATA  = 2'd1,
    OP_FILL  = 2'd2,
    OP_END   = 2'd3
  } word_op_t;

  // ones' complement fold of a wide sum
  function automatic logic [15:0] fold16(input logic [19:0] sum);
    logic [16:0] once;
    once = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    return once[15:0] + {15'd0, once[16]};
  endfunction

endpackage
