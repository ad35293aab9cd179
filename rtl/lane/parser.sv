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
  localparam int LAST_STEP  = 8;

  typedef enum logic [2:0] {
    IDLE, READ, DECIDE, OFFER, SETTLE
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic [1:0] slot;
  logic [9:0] start;

  // Word 2 holds only source MAC bytes, so nine words are read, one per cycle.
  function automatic logic [3:0] word_of(input logic [3:0] index);
    return index < 4'd2 ? index : index + 4'd1;
  endfunction

  assign header_read_slot = state == IDLE ? header_slot : slot;
  assign header_read_word = word_of(step);

  // walk the header slot
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state       <= IDLE;
      step        <= '0;
      header_take <= 1'b0;
    end else begin
      header_take <= 1'b0;
      case (state)
        IDLE: begin
          step <= '0;
          if (enable && header_valid) begin
            slot  <= header_slot;
            start <= header_start;
            step  <= 4'd1;
            state <= READ;
          end
        end
        READ: begin
          step <= step + 4'd1;
          if (step == 4'(LAST_STEP))
            state <= DECIDE;
        end
        DECIDE: state <= OFFER;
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

  // capture fields and compare them as each word arrives
  logic        reading;
  logic [31:0] data;
  logic [3:0]  word;

  assign reading = (state == IDLE && enable && header_valid) || state == READ;
  assign data    = header_read_data;
  assign word    = header_read_word;

  logic        broadcast_high, broadcast_low, multicast_mac, own_high, own_low;
  logic        is_ipv4, has_options;
  logic [15:0] total_length;
  logic        length_small, length_large, tcp_short, short_8;
  logic [10:0] frame_length;
  logic        fragment, ttl_expired;
  logic [7:0]  protocol;
  logic        is_tcp, is_udp, is_icmp;
  logic [15:0] header_checksum;
  logic [31:0] source_addr, dest_addr;
  logic        source_allowed;
  logic        gateway_high, gateway_low, broadcast_ip_high, broadcast_ip_low, multicast_ip;
  logic [NUM_EXT_ADDR-1:0] ext_high, ext_low;
  logic [15:0] l4_word0, l4_word1, l4_word2;
  logic [7:0]  icmp_type;
  logic [19:0] header_sum;

  logic [NUM_EXT_ADDR-1:0][31:0] ext_addr;
  logic [NUM_EXT_ADDR-1:0]       ext_high_now, ext_low_now;

  assign ext_addr = global_config.ext_addr;

  for (genvar a = 0; a < NUM_EXT_ADDR; a++) begin : ext_compare
    assign ext_high_now[a] = data[15:0] == ext_addr[a][31:16];
    assign ext_low_now[a]  = data[31:16] == ext_addr[a][15:0];
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE)
      header_sum <= '0;
    if (reading) begin
      case (word)
        4'd0: begin
          broadcast_high <= &data;
          multicast_mac  <= data[24];
          own_high       <= data == port_config.port_mac[47:16];
        end
        4'd1: begin
          broadcast_low <= &data[31:16];
          own_low       <= data[31:16] == port_config.port_mac[15:0];
        end
        4'd3: begin
          is_ipv4     <= data[31:16] == 16'h0800 && data[15:12] == 4'd4;
          has_options <= data[11:8] != 4'd5;
          header_sum  <= header_sum + 20'(data[15:0]);
        end
        4'd4: begin
          total_length <= data[31:16];
          length_small <= data[31:16] < 16'd20;
          length_large <= data[31:16] > 16'(MAX_FRAME_BYTES - 14);
          tcp_short    <= data[31:16] < 16'd38;
          short_8      <= data[31:16] < 16'd28;
          frame_length <= data[31:16] < 16'(MIN_FRAME_BYTES - 14) ? 11'(MIN_FRAME_BYTES)
                                                                  : 11'(data[31:16] + 16'd14);
          header_sum   <= header_sum + 20'(data[31:16]) + 20'(data[15:0]);
        end
        4'd5: begin
          fragment    <= data[29] || data[28:16] != '0;
          ttl_expired <= data[15:8] < 8'd2;
          protocol    <= data[7:0];
          is_tcp      <= data[7:0] == 8'd6;
          is_udp      <= data[7:0] == 8'd17;
          is_icmp     <= data[7:0] == 8'd1;
          header_sum  <= header_sum + 20'(data[31:16]) + 20'(data[15:0]);
        end
        4'd6: begin
          header_checksum     <= data[31:16];
          source_addr[31:16]  <= data[15:0];
          header_sum          <= header_sum + 20'(data[31:16]) + 20'(data[15:0]);
        end
        4'd7: begin
          source_addr[15:0] <= data[31:16];
          dest_addr[31:16]  <= data[15:0];
          source_allowed    <= (({source_addr[31:16], data[31:16]} ^ port_config.sub_prefix) &
                                port_config.sub_mask) == '0;
          gateway_high      <= data[15:0] == port_config.port_gateway[31:16];
          broadcast_ip_high <= &data[15:0];
          multicast_ip      <= data[15:12] == 4'hE;
          ext_high          <= ext_high_now;
          header_sum        <= header_sum + 20'(data[31:16]) + 20'(data[15:0]);
        end
        4'd8: begin
          dest_addr[15:0]  <= data[31:16];
          l4_word0         <= data[15:0];
          icmp_type        <= data[15:8];
          gateway_low      <= data[31:16] == port_config.port_gateway[15:0];
          broadcast_ip_low <= &data[31:16];
          ext_low          <= ext_low_now;
          header_sum       <= header_sum + 20'(data[31:16]);
        end
        4'd9: begin
          l4_word1 <= data[31:16];
          l4_word2 <= data[15:0];
        end
        default: ;
      endcase
    end
  end

  // apply the checks in order
  logic                    is_broadcast_mac, is_own_mac, header_bad, is_broadcast_ip, to_gateway;
  logic [NUM_EXT_ADDR-1:0] ext_match;
  logic [1:0]              ext_index;
  logic                    icmp_query, icmp_error;
  logic                    host, lookup, length_rule;
  exception_t              reason;
  outcome_t                drop;

  assign is_broadcast_mac = broadcast_high && broadcast_low;
  assign is_own_mac       = own_high && own_low;
  assign header_bad       = fold16(header_sum) != 16'hFFFF || length_small || length_large;
  assign is_broadcast_ip  = broadcast_ip_high && broadcast_ip_low;
  assign to_gateway       = gateway_high && gateway_low;
  assign ext_match        = ext_high & ext_low;
  assign icmp_query       = is_icmp && icmp_type == (SUBSCRIBER ? 8'd8 : 8'd0);
  assign icmp_error       = icmp_type == 8'd3 || icmp_type == 8'd4 || icmp_type == 8'd5 ||
                            icmp_type == 8'd11 || icmp_type == 8'd12;

  always_comb begin
    ext_index = 2'd0;
    for (int a = NUM_EXT_ADDR - 1; a >= 0; a--)
      if (ext_match[a])
        ext_index = 2'(a);
  end

  always_comb begin
    host        = 1'b0;
    lookup      = 1'b0;
    length_rule = 1'b0;
    reason      = EXC_NONE;
    drop        = OUT_NONE;

    if (is_broadcast_mac) begin
      host = 1'b1; reason = EXC_BROADCAST;
    end else if (multicast_mac) begin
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
      end else if (multicast_ip) begin
        host = 1'b1; reason = EXC_MULTICAST;
      end else if (ttl_expired) begin
        host = 1'b1; reason = EXC_TTL;
      end else if (SUBSCRIBER && !source_allowed) begin
        drop = OUT_POLICY;
      end else if (SUBSCRIBER && (to_gateway || ext_match != '0)) begin
        host = 1'b1; reason = EXC_TO_BOX;
      end else if (!SUBSCRIBER && ext_match == '0) begin
        drop = OUT_IP_NOT_OURS;
      end else if (!SUBSCRIBER && is_icmp && icmp_type == 8'd8) begin
        host = 1'b1; reason = EXC_TO_BOX;
      end else if (is_tcp || is_udp) begin
        if ((is_tcp && tcp_short) || (is_udp && short_8))
          drop = OUT_MALFORMED;
        else
          lookup = 1'b1;
      end else if (is_icmp) begin
        if (icmp_error) begin
          host = 1'b1; reason = EXC_ICMP_ERROR;
        end else if (!icmp_query) begin
          host = 1'b1; reason = EXC_ICMP_OTHER;
        end else if (short_8) begin
          drop = OUT_MALFORMED;
        end else begin
          lookup = 1'b1;
        end
      end else begin
        host = 1'b1; reason = EXC_OTHER_PROTO;
      end
    end
  end

  // build the key and the checksum terms
  logic [31:0] key_addr;
  logic [15:0] key_port;
  proto_t      key_proto;
  l4_kind_t    l4_kind;
  logic [15:0] inverse_high, inverse_low, inverse_port, inverse_checksum, inverse_icmp_checksum;

  always_comb begin
    key_addr = SUBSCRIBER ? source_addr : dest_addr;
    if (is_icmp)
      key_port = l4_word2;
    else
      key_port = SUBSCRIBER ? l4_word0 : l4_word1;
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

  assign inverse_high          = ~key_addr[31:16];
  assign inverse_low           = ~key_addr[15:0];
  assign inverse_port          = ~key_port;
  assign inverse_checksum      = ~header_checksum;
  assign inverse_icmp_checksum = ~l4_word1;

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

      // Fold the TTL decrement in as 0xFEFF, the ones' complement of 0x0100.
      result.ip_partial <= 18'(inverse_checksum) + 18'h0FEFF + 18'(inverse_high) + 18'(inverse_low);

      // The TCP and UDP checksums lie beyond the header words and are patched in flight.
      if (is_icmp)
        result.l4_partial <= 18'(inverse_icmp_checksum) + 18'(inverse_port);
      else
        result.l4_partial <= 18'(inverse_high) + 18'(inverse_low) + 18'(inverse_port);
    end
  end

  assign result_valid = state == OFFER;

endmodule
