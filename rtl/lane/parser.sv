// Header parser

module parser
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  enable,

  input  global_config_t        global_config,
  input  port_config_t          port_config,

  input  logic                  header_valid,
  input  logic [1:0]            header_slot,
  input  logic [9:0]            header_start,
  output logic [1:0]            header_read_slot,
  output logic [3:0]            header_read_word,
  input  logic [31:0]           header_read_data,
  output logic                  header_take,

  output logic                  result_valid,
  output parse_result_t         result,
  input  logic                  result_ready
);

  localparam bit SUBSCRIBER = (LANE < NUM_SUB_PORTS);
  localparam int LAST_WORD  = 12;

  typedef enum logic [2:0] {
    IDLE, READ, COMPARE, DECIDE, OFFER, SETTLE
  } state_t;

  state_t state;
  logic [3:0] word;
  logic [1:0] slot;
  logic [9:0] start;

  // captured header fields
  logic [47:0] dest_mac;
  logic [15:0] ether_type;
  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [15:0] total_length;
  logic        more_fragments;
  logic [12:0] fragment_offset;
  logic [7:0]  ttl;
  logic [7:0]  protocol;
  logic [15:0] header_checksum;
  logic [31:0] source_addr;
  logic [31:0] dest_addr;
  logic [15:0] l4_word0;        // source port, or ICMP type and code
  logic [15:0] l4_word1;        // destination port, or ICMP checksum
  logic [15:0] l4_word2;        // ICMP identifier
  logic [15:0] udp_checksum;
  logic [15:0] tcp_checksum;
  logic [19:0] header_sum;

  assign header_read_slot = slot;
  assign header_read_word = word;

  // walk the header slot
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state       <= IDLE;
      word        <= '0;
      header_take <= 1'b0;
    end else begin
      header_take <= 1'b0;
      case (state)
        IDLE: begin
          word <= '0;
          if (enable && header_valid) begin
            slot  <= header_slot;
            start <= header_start;
            state <= READ;
          end
        end
        READ: begin
          word <= word + 4'd1;
          if (word == 4'(LAST_WORD))
            state <= COMPARE;
        end
        COMPARE: state <= DECIDE;
        DECIDE:  state <= OFFER;
        OFFER: begin
          if (result_ready) begin
            header_take <= 1'b1;
            state       <= SETTLE;
          end
        end
        // Skip one cycle so that header_valid reflects the take.
        SETTLE: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // capture fields as words arrive
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      header_sum <= '0;
    end else if (state == READ) begin
      case (word)
        4'd0: dest_mac[47:16] <= header_read_data;
        4'd1: dest_mac[15:0]  <= header_read_data[31:16];
        4'd3: begin
          ether_type <= header_read_data[31:16];
          version    <= header_read_data[15:12];
          ihl        <= header_read_data[11:8];
          header_sum <= header_sum + 20'(header_read_data[15:0]);
        end
        4'd4: begin
          total_length <= header_read_data[31:16];
          header_sum   <= header_sum + 20'(header_read_data[31:16]) + 20'(header_read_data[15:0]);
        end
        4'd5: begin
          more_fragments  <= header_read_data[29];
          fragment_offset <= header_read_data[28:16];
          ttl             <= header_read_data[15:8];
          protocol        <= header_read_data[7:0];
          header_sum      <= header_sum + 20'(header_read_data[31:16]) + 20'(header_read_data[15:0]);
        end
        4'd6: begin
          header_checksum     <= header_read_data[31:16];
          source_addr[31:16]  <= header_read_data[15:0];
          header_sum          <= header_sum + 20'(header_read_data[31:16]) + 20'(header_read_data[15:0]);
        end
        4'd7: begin
          source_addr[15:0] <= header_read_data[31:16];
          dest_addr[31:16]  <= header_read_data[15:0];
          header_sum        <= header_sum + 20'(header_read_data[31:16]) + 20'(header_read_data[15:0]);
        end
        4'd8: begin
          dest_addr[15:0] <= header_read_data[31:16];
          l4_word0        <= header_read_data[15:0];
          header_sum      <= header_sum + 20'(header_read_data[31:16]);
        end
        4'd9: begin
          l4_word1 <= header_read_data[31:16];
          l4_word2 <= header_read_data[15:0];
        end
        4'd10: udp_checksum <= header_read_data[31:16];
        4'd12: tcp_checksum <= header_read_data[15:0];
        default: ;
      endcase
    end
  end

  // compare fields against the configuration
  logic        is_broadcast_mac, is_multicast_mac, is_own_mac;
  logic        is_ipv4, has_options, header_bad, fragment;
  logic        is_broadcast_ip, is_multicast_ip, ttl_expired;
  logic        source_allowed, to_gateway;
  logic [3:0]  ext_match;
  logic [1:0]  ext_index;
  logic        is_tcp, is_udp, is_icmp;
  logic [7:0]  icmp_type;
  logic        tcp_short, udp_short, icmp_short;
  logic [19:0] ip_sum, l4_sum;
  logic [10:0] frame_length;

  logic [NUM_EXT_ADDR-1:0][31:0] ext_addr;
  logic [31:0] old_addr;
  logic [15:0] old_port;
  logic [15:0] old_l4_checksum;

  assign ext_addr = global_config.ext_addr;

  // invert at 16 bits, before widening
  logic [15:0] inverse_checksum, inverse_l4_checksum, inverse_addr_high, inverse_addr_low, inverse_port;

  assign inverse_checksum    = ~header_checksum;
  assign inverse_l4_checksum = ~old_l4_checksum;
  assign inverse_addr_high   = ~old_addr[31:16];
  assign inverse_addr_low    = ~old_addr[15:0];
  assign inverse_port        = ~old_port;

  always_comb begin
    old_addr = SUBSCRIBER ? source_addr : dest_addr;
    if (protocol == 8'd1)
      old_port = l4_word2;
    else
      old_port = SUBSCRIBER ? l4_word0 : l4_word1;
    case (protocol)
      8'd6:    old_l4_checksum = tcp_checksum;
      8'd17:   old_l4_checksum = udp_checksum;
      default: old_l4_checksum = l4_word1;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (state == COMPARE) begin
      is_broadcast_mac <= &dest_mac;
      is_multicast_mac <= dest_mac[40];
      is_own_mac       <= dest_mac == port_config.port_mac;
      is_ipv4          <= ether_type == 16'h0800 && version == 4'd4;
      has_options      <= ihl != 4'd5;
      header_bad       <= fold16(header_sum) != 16'hFFFF || total_length < 16'd20 ||
                          total_length > 16'(MAX_FRAME_BYTES - 14);
      fragment         <= more_fragments || fragment_offset != '0;
      is_broadcast_ip  <= &dest_addr;
      is_multicast_ip  <= dest_addr[31:28] == 4'hE;
      ttl_expired      <= ttl < 8'd2;
      source_allowed   <= ((source_addr ^ port_config.sub_prefix) & port_config.sub_mask) == '0;
      to_gateway       <= dest_addr == port_config.port_gateway;
      for (int a = 0; a < NUM_EXT_ADDR; a++)
        ext_match[a] <= dest_addr == ext_addr[a];
      is_tcp           <= protocol == 8'd6;
      is_udp           <= protocol == 8'd17;
      is_icmp          <= protocol == 8'd1;
      icmp_type        <= l4_word0[15:8];
      tcp_short        <= total_length < 16'd38;
      udp_short        <= total_length < 16'd28;
      icmp_short       <= total_length < 16'd28;
      frame_length     <= total_length < 16'(MIN_FRAME_BYTES - 14) ? 11'(MIN_FRAME_BYTES)
                                                                    : 11'(total_length + 16'd14);

      // Fold the TTL decrement in as 0xFEFF, the ones' complement of 0x0100.
      ip_sum <= 20'(inverse_checksum) + 20'h0FEFF + 20'(inverse_addr_high) + 20'(inverse_addr_low);
      if (protocol == 8'd1)
        l4_sum <= 20'(inverse_l4_checksum) + 20'(inverse_port);
      else
        l4_sum <= 20'(inverse_l4_checksum) + 20'(inverse_addr_high) + 20'(inverse_addr_low) +
                  20'(inverse_port);
    end
  end

  always_comb begin
    ext_index = 2'd0;
    for (int a = NUM_EXT_ADDR - 1; a >= 0; a--)
      if (ext_match[a])
        ext_index = 2'(a);
  end

  // apply the checks in order
  logic           host, lookup, length_rule;
  exception_t     reason;
  outcome_t       drop;
  logic           icmp_query;
  logic           icmp_error;

  always_comb begin
    host        = 1'b0;
    lookup      = 1'b0;
    length_rule = 1'b0;
    reason      = EXC_NONE;
    drop        = OUT_NONE;
    icmp_query  = is_icmp && icmp_type == (SUBSCRIBER ? 8'd8 : 8'd0);
    icmp_error  = icmp_type == 8'd3 || icmp_type == 8'd4 || icmp_type == 8'd5 ||
                  icmp_type == 8'd11 || icmp_type == 8'd12;

    if (is_broadcast_mac) begin
      host = 1'b1; reason = EXC_BROADCAST;
    end else if (is_multicast_mac) begin
      host = 1'b1; reason = EXC_MULTICAST;
    end else if (!is_own_mac) begin
      drop = OUT_NOT_FOR_BOX;
    end else if (!is_ipv4) begin
      host = 1'b1; reason = EXC_NOT_IPV4;
    end else if (has_options) begin
      host = 1'b1; reason = EXC_IP_OPTIONS;
    end else if (header_bad) begin
      drop = OUT_MALFORMED;
    end else begin
      length_rule = 1'b1;
      if (fragment) begin
        host = 1'b1; reason = EXC_FRAGMENT;
      end else if (is_broadcast_ip) begin
        host = 1'b1; reason = EXC_BROADCAST;
      end else if (is_multicast_ip) begin
        host = 1'b1; reason = EXC_MULTICAST;
      end else if (ttl_expired) begin
        host = 1'b1; reason = EXC_TTL;
      end else if (SUBSCRIBER && !source_allowed) begin
        drop = OUT_POLICY;
      end else if (SUBSCRIBER && (to_gateway || ext_match != '0)) begin
        host = 1'b1; reason = EXC_TO_BOX;
      end else if (!SUBSCRIBER && ext_match == '0) begin
        drop = OUT_NOT_FOR_BOX;
      end else if (!SUBSCRIBER && is_icmp && icmp_type == 8'd8) begin
        host = 1'b1; reason = EXC_TO_BOX;
      end else if (is_tcp || is_udp) begin
        if ((is_tcp && tcp_short) || (is_udp && udp_short))
          drop = OUT_MALFORMED;
        else
          lookup = 1'b1;
      end else if (is_icmp) begin
        if (icmp_error) begin
          host = 1'b1; reason = EXC_ICMP_ERROR;
        end else if (!icmp_query) begin
          host = 1'b1; reason = EXC_ICMP_OTHER;
        end else if (icmp_short) begin
          drop = OUT_MALFORMED;
        end else begin
          lookup = 1'b1;
        end
      end else begin
        host = 1'b1; reason = EXC_OTHER_PROTO;
      end
    end
  end

  // build the result
  logic [31:0] key_addr;
  logic [15:0] key_port;
  proto_t      key_proto;
  l4_kind_t    l4_kind;

  always_comb begin
    key_addr  = SUBSCRIBER ? source_addr : dest_addr;
    key_port  = old_port;
    if (is_tcp)
      key_proto = PROTO_TCP;
    else if (is_udp)
      key_proto = PROTO_UDP;
    else
      key_proto = PROTO_ICMP;
    if (is_tcp)
      l4_kind = L4_TCP;
    else if (is_udp)
      l4_kind = L4_UDP;
    else if (is_icmp)
      l4_kind = L4_ICMP;
    else
      l4_kind = L4_NONE;
  end

  always_ff @(posedge core_clk) begin
    if (state == DECIDE) begin
      result.start       <= start;
      result.header_slot <= slot;
      result.length      <= frame_length;
      result.length_rule <= length_rule;
      result.lookup      <= lookup;
      result.host        <= host;
      result.reason      <= reason;
      result.drop        <= drop;
      result.flow_hash   <= key_addr[31:24] ^ key_addr[23:16] ^ key_addr[15:8] ^ key_addr[7:0] ^
                            key_port[15:8] ^ key_port[7:0] ^ {4'd0, ext_index, key_proto};
      result.key_addr    <= key_addr;
      result.key_port    <= key_port;
      result.key_proto   <= key_proto;
      result.key_index   <= ext_index;
      result.l4_kind     <= l4_kind;
      result.udp_zero    <= is_udp && udp_checksum == '0;
      result.ip_partial  <= fold16(ip_sum);
      result.l4_partial  <= fold16(l4_sum);
    end
  end

  assign result_valid = state == OFFER;

endmodule
