// Test frames and CRC

package top_frames_pkg;

  import cgnat_pkg::*;
  import nat_ref_pkg::*;

  // Ethernet CRC-32, reflected, as the FCS field is sent
  function automatic bit [31:0] ethernet_crc(const ref octets_t frame, input int length);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'd0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Append the four FCS bytes, least significant first
  function automatic void append_fcs(ref octets_t frame, input bit invert);
    bit [31:0] fcs = ethernet_crc(frame, frame.size());
    if (invert) fcs = ~fcs;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
  endfunction

  // Classify the FCS of a frame received with its FCS: 0 good, 1 inverted, 2 wrong
  function automatic int fcs_state(const ref octets_t frame);
    bit [31:0] fcs;
    bit [31:0] sent;
    if (frame.size() < 4) return 2;
    fcs  = ethernet_crc(frame, frame.size() - 4);
    sent = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
            frame[frame.size() - 4]};
    if (sent == fcs) return 0;
    if (sent == ~fcs) return 1;
    return 2;
  endfunction

  function automatic bit [15:0] ones_sum(bit [31:0] sum);
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic bit [31:0] sum_words(const ref octets_t bytes, input int first, input int count,
                                          input bit [31:0] sum);
    for (int i = 0; i < count; i += 2) begin
      bit [7:0] low = (i + 1 < count) ? bytes[first + i + 1] : 8'd0;
      sum = sum + {16'd0, bytes[first + i], low};
      sum = {16'd0, ones_sum(sum)};
    end
    return sum;
  endfunction

  function automatic string ip_text(bit [31:0] addr);
    return $sformatf("%0d.%0d.%0d.%0d", addr[31:24], addr[23:16], addr[15:8], addr[7:0]);
  endfunction

  function automatic string hex_text(const ref octets_t frame, input int first, input int count);
    string text = "";
    for (int i = first; i < first + count && i < frame.size(); i++)
      text = {text, $sformatf("%02x", frame[i])};
    return text;
  endfunction

  // One frame to build, with every field that a test may spoil
  class packet;
    bit [47:0] dst_mac;
    bit [47:0] src_mac;
    bit [15:0] ethertype;
    bit [3:0]  version;
    bit [3:0]  ihl;
    bit [15:0] ident;
    bit [15:0] fragment;
    bit [7:0]  ttl;
    bit [7:0]  protocol;
    bit [31:0] src;
    bit [31:0] dst;
    bit [15:0] src_port;
    bit [15:0] dst_port;
    bit [7:0]  icmp_type;
    bit [7:0]  icmp_code;
    bit [15:0] icmp_id;
    bit [15:0] icmp_seq;
    int        payload_length;
    int        trailer_length;
    int        total_adjust;
    bit        udp_zero_checksum;
    bit        bad_ip_checksum;
    int unsigned seed;

    function new();
      ethertype         = 16'h0800;
      version           = 4;
      ihl               = 5;
      ident             = 16'h1234;
      fragment          = 16'h4000;
      ttl               = 64;
      protocol          = 17;
      payload_length    = 18;
      trailer_length    = 0;
      total_adjust      = 0;
      udp_zero_checksum = 0;
      bad_ip_checksum   = 0;
      seed              = 1;
    endfunction

    function int l4_header_length();
      case (int'(protocol))
        6:  return 20;
        17: return 8;
        1:  return 8;
        default: return 8;
      endcase
    endfunction

    function octets_t build();
      octets_t frame;
      int        header = 4 * int'(ihl);
      int        total = header + l4_header_length() + payload_length;
      int        l4 = 14 + header;
      bit [31:0] sum;
      bit [15:0] checksum;
      int unsigned state = seed;

      // Ethernet header
      for (int i = 5; i >= 0; i--) frame.push_back(dst_mac[8 * i +: 8]);
      for (int i = 5; i >= 0; i--) frame.push_back(src_mac[8 * i +: 8]);
      frame.push_back(ethertype[15:8]);
      frame.push_back(ethertype[7:0]);

      // IPv4 header, options filled with no-operation bytes
      frame.push_back({version, ihl});
      frame.push_back(8'h00);
      frame.push_back(8'(16'(total + total_adjust) >> 8));
      frame.push_back(8'(total + total_adjust));
      frame.push_back(ident[15:8]);
      frame.push_back(ident[7:0]);
      frame.push_back(fragment[15:8]);
      frame.push_back(fragment[7:0]);
      frame.push_back(ttl);
      frame.push_back(protocol);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      for (int i = 3; i >= 0; i--) frame.push_back(src[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) frame.push_back(dst[8 * i +: 8]);
      for (int i = 20; i < header; i++) frame.push_back(8'h01);

      // transport header
      case (int'(protocol))
        6: begin
          put_word(frame, src_port);
          put_word(frame, dst_port);
          put_word(frame, 16'h0001);
          put_word(frame, 16'h0203);
          put_word(frame, 16'h0000);
          put_word(frame, 16'h0000);
          put_word(frame, 16'h5018);
          put_word(frame, 16'hFFFF);
          put_word(frame, 16'h0000);
          put_word(frame, 16'h0000);
        end
        17: begin
          put_word(frame, src_port);
          put_word(frame, dst_port);
          put_word(frame, 16'(8 + payload_length));
          put_word(frame, 16'h0000);
        end
        default: begin
          frame.push_back(icmp_type);
          frame.push_back(icmp_code);
          put_word(frame, 16'h0000);
          put_word(frame, icmp_id);
          put_word(frame, icmp_seq);
        end
      endcase

      // payload
      for (int i = 0; i < payload_length; i++) begin
        state = state * 1103515245 + 12345;
        frame.push_back(state[23:16]);
      end

      // header checksum
      sum = sum_words(frame, 14, header, 32'd0);
      checksum = ~ones_sum(sum);
      if (bad_ip_checksum) checksum = checksum ^ 16'h0101;
      frame[24] = checksum[15:8];
      frame[25] = checksum[7:0];

      // transport checksum, with the pseudo-header for TCP and UDP
      if (protocol == 8'd6 || protocol == 8'd17) begin
        int length = l4_header_length() + payload_length;
        sum = sum_words(frame, 26, 8, 32'd0);
        sum = sum + {24'd0, protocol} + length;
        sum = sum_words(frame, l4, length, sum);
        checksum = ~ones_sum(sum);
        if (protocol == 8'd17 && checksum == 16'h0000) checksum = 16'hFFFF;
        if (protocol == 8'd17 && udp_zero_checksum) checksum = 16'h0000;
        frame[l4 + (protocol == 8'd6 ? 16 : 6)]     = checksum[15:8];
        frame[l4 + (protocol == 8'd6 ? 16 : 6) + 1] = checksum[7:0];
      end else if (protocol == 8'd1) begin
        sum = sum_words(frame, l4, 8 + payload_length, 32'd0);
        checksum = ~ones_sum(sum);
        frame[l4 + 2] = checksum[15:8];
        frame[l4 + 3] = checksum[7:0];
      end

      // trailer, then padding to the minimum
      for (int i = 0; i < trailer_length; i++) frame.push_back(8'(8'hA0 + i));
      while (frame.size() < MIN_FRAME_BYTES) frame.push_back(8'h00);
      return frame;
    endfunction

    static function void put_word(ref octets_t frame, input bit [15:0] value);
      frame.push_back(value[15:8]);
      frame.push_back(value[7:0]);
    endfunction

  endclass

  // Frame of any EtherType with a filler payload
  function automatic octets_t raw_frame(bit [47:0] dst_mac, bit [47:0] src_mac, bit [15:0] ethertype,
                                        int length, int unsigned seed);
    octets_t frame;
    int unsigned state = seed;
    for (int i = 5; i >= 0; i--) frame.push_back(dst_mac[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(src_mac[8 * i +: 8]);
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    while (frame.size() < length) begin
      state = state * 1103515245 + 12345;
      frame.push_back(state[23:16]);
    end
    return frame;
  endfunction

  // Flow key of a frame as it leaves: the lookup side of its addresses and ports, so frames of one
  // binding share a key whatever their far end. The wire gives no source port, so only frames for
  // the host use it.
  function automatic string flow_of(int egress, int source, const ref octets_t frame);
    bit [7:0] protocol;
    int       l4;
    bit       inner = (egress == NUM_PORTS) ? source < NUM_SUB_PORTS : egress >= NUM_SUB_PORTS;
    int       addr_offset = inner ? 26 : 30;
    string    prefix = (egress == NUM_PORTS) ? $sformatf("host s%0d", source) : $sformatf("e%0d", egress);
    if (frame.size() < 42 || {frame[12], frame[13]} != 16'h0800 || frame[14][7:4] != 4)
      return {prefix, " other"};
    protocol = frame[23];
    l4 = 14 + 4 * int'(frame[14][3:0]);
    if (protocol == 8'd1 && l4 + 8 <= frame.size())
      return $sformatf("%s icmp %s id %0d", prefix, ip_text(get32(frame, addr_offset)),
                       get16(frame, l4 + 4));
    if ((protocol == 8'd6 || protocol == 8'd17) && l4 + 4 <= frame.size())
      return $sformatf("%s p%0d %s:%0d", prefix, protocol, ip_text(get32(frame, addr_offset)),
                       get16(frame, l4 + (inner ? 0 : 2)));
    return $sformatf("%s p%0d %s", prefix, protocol, ip_text(get32(frame, addr_offset)));
  endfunction

endpackage
