// NAT reference model

package nat_ref_pkg;

  import cgnat_pkg::*;
  import h3_tables_pkg::*;
  import table_model_pkg::*;

  typedef byte unsigned octets_t[$];

  localparam int HOST = NUM_PORTS;

  localparam int NEIGHBOUR_BANKS   = 2;
  localparam int NEIGHBOUR_ENTRIES = 1024;
  localparam int NEIGHBOUR_MOVES   = 16;

  // frame field offsets, untagged Ethernet and a 20-byte IPv4 header
  localparam int OFF_ETHERTYPE    = 12;
  localparam int OFF_IP           = 14;
  localparam int OFF_TOTAL_LENGTH = 16;
  localparam int OFF_FRAGMENT     = 20;
  localparam int OFF_TTL          = 22;
  localparam int OFF_PROTOCOL     = 23;
  localparam int OFF_IP_CHECKSUM  = 24;
  localparam int OFF_SRC_ADDR     = 26;
  localparam int OFF_DST_ADDR     = 30;
  localparam int OFF_L4           = 34;

  localparam int IP_TCP  = 6;
  localparam int IP_UDP  = 17;
  localparam int IP_ICMP = 1;

  localparam int ICMP_ECHO_REPLY   = 0;
  localparam int ICMP_ECHO_REQUEST = 8;

  // per-port counters, named as in the register map, exc_* follow separately
  typedef enum int {
    CNT_RX_FRAMES,
    CNT_RX_GOOD,
    CNT_RX_FCS_ERROR,
    CNT_RX_LENGTH_ERROR,
    CNT_RX_ABORTED,
    CNT_RX_OVERFLOW,
    CNT_RX_NO_HEADER_SLOT,
    CNT_DROP_MAC_NOT_OURS,
    CNT_DROP_MALFORMED,
    CNT_DROP_POLICY,
    CNT_DROP_IP_NOT_OURS,
    CNT_DROP_INBOUND_MISS,
    CNT_DROP_PARKED_FULL,
    CNT_DROP_EGRESS,
    CNT_DROP_HOST_QUEUE,
    CNT_FORWARDED,
    CNT_FORWARDED_BAD,
    CNT_LOOKUP_HIT,
    CNT_LOOKUP_MISS,
    CNT_INSERT_REQUESTS,
    CNT_INSERT_NEW,
    CNT_INSERT_EXISTING,
    CNT_INSERT_FAILED,
    CNT_TX_FRAMES,
    CNT_TX_BAD,
    CNT_TX_UNDERRUN,
    CNT_TX_INJECTED,
    CNT_ISOLATIONS,
    CNT_REJOINS,
    CNT_RATE_EVENTS,
    CNT_PORT_COUNTERS
  } port_counter_t;

  // global counters
  typedef enum int {
    GLB_EXCEPTION_QUEUE_DROPS,
    GLB_INJECT_DROPS,
    GLB_BRIDGE_MALFORMED,
    GLB_BRIDGE_RESETS,
    GLB_RECORDS_CORRECTED,
    GLB_RECORDS_POISONED,
    GLB_AGING_DELETES,
    GLB_HOST_DELETES,
    GLB_INSERTS_NEW,
    GLB_INSERTS_EXISTING,
    GLB_INSERT_FAIL_PORT,
    GLB_INSERT_FAIL_SLOT,
    GLB_INSERT_FAIL_RECORD,
    GLB_MOVES_INTERNAL,
    GLB_MOVES_EXTERNAL,
    GLB_EPOCHS,
    GLB_SWEEP_MISSES,
    GLB_GLOBAL_COUNTERS
  } global_counter_t;

  localparam int EXCEPTIONS = 16;

  // deliberate model faults for the mutant run
  typedef enum int {
    FAULT_NONE,
    FAULT_LENGTH_BOUND,
    FAULT_FCS_AS_LENGTH,
    FAULT_BROADCAST_DROP,
    FAULT_OPTIONS_FORWARD,
    FAULT_NO_HDR_CHECKSUM_CHECK,
    FAULT_TTL_BEFORE_FRAGMENT,
    FAULT_MULTICAST_IP_FORWARD,
    FAULT_NO_POLICY,
    FAULT_GATEWAY_ONLY,
    FAULT_INBOUND_ECHO_FORWARD,
    FAULT_SHORT_TCP,
    FAULT_ICMP_ERROR_OTHER,
    FAULT_EXT_INDEX_BY_PORT,
    FAULT_EGRESS_BY_PORT,
    FAULT_INSERT_FAIL_DROP,
    FAULT_SRC_MAC_INGRESS,
    FAULT_NEIGHBOUR_BANK0,
    FAULT_TTL_KEEP,
    FAULT_FOLD_NO_CARRY,
    FAULT_NO_PSEUDO_HEADER,
    FAULT_ICMP_CHECKSUM_KEEP,
    FAULT_UDP_ZERO,
    FAULT_UDP_NO_FFFF,
    FAULT_NO_TRIM,
    FAULT_NO_PAD,
    FAULT_EGRESS_DOWN_IGNORED,
    FAULT_COUNT
  } fault_t;

  class nat_out;
    int         egress;
    exception_t reason;
    int         source;
    octets_t    frame;
  endclass

  function automatic string lower_name(string name, int prefix);
    return name.substr(prefix, name.len() - 1).tolower();
  endfunction

  function automatic string fault_name(fault_t fault);
    return lower_name(fault.name(), 6);
  endfunction

  function automatic string exception_name(exception_t reason);
    return lower_name(reason.name(), 4);
  endfunction

  function automatic string port_counter_name(int index);
    port_counter_t counter = port_counter_t'(index);
    return lower_name(counter.name(), 4);
  endfunction

  function automatic string global_counter_name(int index);
    global_counter_t counter = global_counter_t'(index);
    return lower_name(counter.name(), 4);
  endfunction

  function automatic bit [15:0] get16(const ref octets_t frame, input int offset);
    return {frame[offset], frame[offset + 1]};
  endfunction

  function automatic bit [31:0] get32(const ref octets_t frame, input int offset);
    return {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
  endfunction

  function automatic void put16(ref octets_t frame, input int offset, input bit [15:0] value);
    frame[offset]     = value[15:8];
    frame[offset + 1] = value[7:0];
  endfunction

  function automatic void put32(ref octets_t frame, input int offset, input bit [31:0] value);
    put16(frame, offset, value[31:16]);
    put16(frame, offset + 2, value[15:0]);
  endfunction

  function automatic void put48(ref octets_t frame, input int offset, input bit [47:0] value);
    for (int i = 0; i < 6; i++) frame[offset + i] = value[47 - 8 * i -: 8];
  endfunction

  class nat_ref;

    // configuration registers
    bit [31:0] ext_addr       [NUM_EXT_ADDR];
    bit [1:0]  sub_addr_index [NUM_SUB_PORTS];
    bit [2:0]  addr_owner     [NUM_EXT_ADDR];
    bit [47:0] port_mac       [NUM_PORTS];
    bit [31:0] port_gateway   [NUM_SUB_PORTS];
    bit [31:0] sub_prefix     [NUM_SUB_PORTS];
    bit [31:0] sub_mask       [NUM_SUB_PORTS];
    bit [47:0] next_hop_mac   [NUM_PORTS];
    bit [15:0] port_low;
    bit [15:0] port_high;
    bit [IDLE_W-1:0] timeout  [3];
    bit [31:0] epoch_length;
    bit        port_down      [NUM_PORTS];

    // neighbour table
    bit        neighbour_valid [NEIGHBOUR_BANKS][NEIGHBOUR_ENTRIES];
    bit [47:0] neighbour_mac   [NEIGHBOUR_BANKS][NEIGHBOUR_ENTRIES];
    bit [21:0] neighbour_tag   [NEIGHBOUR_BANKS][NEIGHBOUR_ENTRIES];

    // state
    table_model tbl;
    nat_out     outputs[$];
    bit [31:0]  port_count   [NUM_PORTS][CNT_PORT_COUNTERS];
    bit [31:0]  exc_count    [NUM_PORTS][EXCEPTIONS];
    bit [31:0]  global_count [GLB_GLOBAL_COUNTERS];
    fault_t     fault;

    function new();
      tbl = new();
      fault = FAULT_NONE;
      reset();
    endfunction

    // Restore register defaults and clear every table and counter
    function void reset();
      for (int a = 0; a < NUM_EXT_ADDR; a++) begin
        ext_addr[a]   = '0;
        addr_owner[a] = 3'(NUM_SUB_PORTS + a);
      end
      for (int p = 0; p < NUM_SUB_PORTS; p++) begin
        sub_addr_index[p] = 2'(p);
        port_gateway[p]   = '0;
        sub_prefix[p]     = '0;
        sub_mask[p]       = '0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_mac[p]     = {40'h02_0000_0000, 8'(p)};
        next_hop_mac[p] = '0;
        port_down[p]    = 0;
      end
      timeout[PROTO_TCP]  = 11'd1860;
      timeout[PROTO_UDP]  = 11'd75;
      timeout[PROTO_ICMP] = 11'd15;
      epoch_length = 32'd375_000_000;
      tbl.clear();
      set_port_range(16'd1024, 16'd65535);
      neighbour_clear();
      outputs.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      foreach (port_count[p, c]) port_count[p][c] = '0;
      foreach (global_count[c]) global_count[c] = '0;
      foreach (exc_count[p, e]) exc_count[p][e] = '0;
    endfunction

    // configuration setters
    function void set_ext_addr(int index, bit [31:0] addr);
      ext_addr[index] = addr;
    endfunction

    function void set_sub_addr_index(int port, int index);
      sub_addr_index[port] = 2'(index);
    endfunction

    function void set_addr_owner(int index, int port);
      addr_owner[index] = 3'(port);
    endfunction

    function void set_port_mac(int port, bit [47:0] mac);
      port_mac[port] = mac;
    endfunction

    function void set_port_gateway(int port, bit [31:0] addr);
      port_gateway[port] = addr;
    endfunction

    function void set_sub_prefix(int port, bit [31:0] prefix);
      sub_prefix[port] = prefix;
    endfunction

    function void set_sub_mask(int port, bit [31:0] mask);
      sub_mask[port] = mask;
    endfunction

    function void set_next_hop_mac(int port, bit [47:0] mac);
      next_hop_mac[port] = mac;
    endfunction

    function void set_port_range(bit [15:0] low, bit [15:0] high);
      port_low  = low;
      port_high = high;
      tbl.set_port_range(low, high);
    endfunction

    function void set_timeout(proto_t proto, bit [IDLE_W-1:0] epochs);
      timeout[proto] = epochs;
    endfunction

    function void set_epoch_length(bit [31:0] cycles);
      epoch_length = cycles;
    endfunction

    function void set_port_down(int port, bit down);
      port_down[port] = down;
    endfunction

    function bit set_fault_by_name(string name);
      for (int f = 0; f < FAULT_COUNT; f++)
        if (fault_name(fault_t'(f)) == name) begin
          fault = fault_t'(f);
          return 1;
        end
      return 0;
    endfunction

    // counters
    function void count(int port, port_counter_t counter);
      port_count[port][counter] = port_count[port][counter] + 1;
    endfunction

    function void count_global(global_counter_t counter);
      global_count[counter] = global_count[counter] + 1;
    endfunction

    // Return the names of the counters of a port (0..7) or of the globals (-1)
    function void counter_names(int port, ref string names[$]);
      names.delete();
      if (port < 0) begin
        for (int c = 0; c < GLB_GLOBAL_COUNTERS; c++) names.push_back(global_counter_name(c));
      end else begin
        for (int c = 0; c < CNT_PORT_COUNTERS; c++) names.push_back(port_counter_name(c));
        for (int e = 1; e <= EXC_UNCORRECTABLE; e++)
          names.push_back({"exc_", exception_name(exception_t'(e))});
      end
    endfunction

    function bit read_counter(int port, string name, output bit [31:0] value);
      value = '0;
      if (port < 0) begin
        for (int c = 0; c < GLB_GLOBAL_COUNTERS; c++)
          if (global_counter_name(c) == name) begin
            value = global_count[c];
            return 1;
          end
      end else if (port < NUM_PORTS) begin
        for (int c = 0; c < CNT_PORT_COUNTERS; c++)
          if (port_counter_name(c) == name) begin
            value = port_count[port][c];
            return 1;
          end
        for (int e = 1; e <= EXC_UNCORRECTABLE; e++)
          if ({"exc_", exception_name(exception_t'(e))} == name) begin
            value = exc_count[port][e];
            return 1;
          end
      end
      return 0;
    endfunction

    // neighbour table
    function void neighbour_clear();
      foreach (neighbour_valid[b, i]) begin
        neighbour_valid[b][i] = 0;
        neighbour_mac[b][i]   = '0;
        neighbour_tag[b][i]   = '0;
      end
    endfunction

    function void neighbour_write(int bank, int index, bit [47:0] mac, bit [21:0] tag, bit valid);
      neighbour_valid[bank][index] = valid;
      neighbour_mac[bank][index]   = mac;
      neighbour_tag[bank][index]   = tag;
    endfunction

    function bit neighbour_lookup(bit [31:0] addr, output bit [47:0] mac);
      mac = '0;
      for (int b = 0; b < NEIGHBOUR_BANKS; b++) begin
        int index = int'(neighbour_index(b[0], addr));
        if (b == 1 && fault == FAULT_NEIGHBOUR_BANK0) break;
        if (neighbour_valid[b][index] && neighbour_tag[b][index] == addr[31:10]) begin
          mac = neighbour_mac[b][index];
          return 1;
        end
      end
      return 0;
    endfunction

    // Write an address into one bank at its own index, overwriting the entry there
    function void neighbour_place_in_bank(int bank, bit [31:0] addr, bit [47:0] mac);
      neighbour_write(bank, int'(neighbour_index(bank[0], addr)), mac, addr[31:10], 1'b1);
    endfunction

    function void neighbour_remove(bit [31:0] addr);
      for (int b = 0; b < NEIGHBOUR_BANKS; b++) begin
        int index = int'(neighbour_index(b[0], addr));
        if (neighbour_valid[b][index] && neighbour_tag[b][index] == addr[31:10])
          neighbour_valid[b][index] = 0;
      end
    endfunction

    // Place an address as the host does, relocating occupants on a collision
    function bit neighbour_place(bit [31:0] addr, bit [47:0] mac);
      bit [31:0] moving_addr;
      int        bank;
      int        path_bank [$];
      int        path_index[$];

      // update an entry already present
      for (int b = 0; b < NEIGHBOUR_BANKS; b++) begin
        int index = int'(neighbour_index(b[0], addr));
        if (neighbour_valid[b][index] && neighbour_tag[b][index] == addr[31:10]) begin
          neighbour_mac[b][index] = mac;
          return 1;
        end
      end

      // take a free entry
      for (int b = 0; b < NEIGHBOUR_BANKS; b++) begin
        int index = int'(neighbour_index(b[0], addr));
        if (!neighbour_valid[b][index]) begin
          neighbour_write(b, index, mac, addr[31:10], 1'b1);
          return 1;
        end
      end

      // find a displacement path from bank 0, each occupant moving to its other bank
      moving_addr = addr;
      bank = 0;
      for (int move = 0; move <= NEIGHBOUR_MOVES; move++) begin
        int index = int'(neighbour_index(bank[0], moving_addr));
        foreach (path_bank[i]) if (path_bank[i] == bank && path_index[i] == index) return 0;
        path_bank.push_back(bank);
        path_index.push_back(index);
        if (!neighbour_valid[bank][index]) break;
        if (move == NEIGHBOUR_MOVES) return 0;
        moving_addr = {neighbour_tag[bank][index],
                       10'(index) ^ neighbour_index(bank[0], {neighbour_tag[bank][index], 10'd0})};
        bank = 1 - bank;
      end

      // move from the free end back, writing each new copy before its old entry is reused
      for (int step = path_bank.size() - 1; step > 0; step--) begin
        int from_bank  = path_bank[step - 1];
        int from_index = path_index[step - 1];
        neighbour_write(path_bank[step], path_index[step], neighbour_mac[from_bank][from_index],
                        neighbour_tag[from_bank][from_index], 1'b1);
      end
      neighbour_write(path_bank[0], path_index[0], mac, addr[31:10], 1'b1);
      return 1;
    endfunction

    // outputs
    function nat_out pop_output();
      if (outputs.size() == 0) return null;
      return outputs.pop_front();
    endfunction

    function void emit(int egress, exception_t reason, int source, const ref octets_t frame);
      nat_out item = new();
      item.egress = egress;
      item.reason = reason;
      item.source = source;
      item.frame  = frame;
      outputs.push_back(item);
    endfunction

    function void to_host(int port, exception_t reason, const ref octets_t frame);
      exc_count[port][reason] = exc_count[port][reason] + 1;
      emit(HOST, reason, port, frame);
    endfunction

    function void to_egress(int port, int egress, const ref octets_t frame);
      if (port_down[egress] && fault != FAULT_EGRESS_DOWN_IGNORED) begin
        count(port, CNT_DROP_EGRESS);
        return;
      end
      count(port, CNT_FORWARDED);
      count(egress, CNT_TX_FRAMES);
      emit(egress, EXC_NONE, port, frame);
    endfunction

    // Host injection, sent unchanged apart from padding with zero bytes to the minimum
    function void inject(int egress, octets_t frame);
      if (port_down[egress] && fault != FAULT_EGRESS_DOWN_IGNORED) begin
        count_global(GLB_INJECT_DROPS);
        return;
      end
      while (frame.size() < MIN_FRAME_BYTES) frame.push_back(8'h00);
      count(egress, CNT_TX_FRAMES);
      count(egress, CNT_TX_INJECTED);
      emit(egress, EXC_NONE, HOST, frame);
    endfunction

    // Host table commands, counted as host inserts and deletes
    function insert_resp_t host_insert(int_key_t key, int sub_port, int ext_index);
      insert_resp_t insert = tbl.insert(key, 2'(sub_port), 2'(ext_index));
      count_insert(insert);
      return insert;
    endfunction

    function bit host_delete(int_key_t key);
      lookup_resp_t lookup = tbl.lookup_int(key);
      if (lookup.result != RESULT_HIT) return 0;
      tbl.delete_binding(lookup.ptr);
      count_global(GLB_HOST_DELETES);
      return 1;
    endfunction

    function void count_insert(insert_resp_t insert);
      case (insert.result)
        INSERT_NEW:      count_global(GLB_INSERTS_NEW);
        INSERT_EXISTING: count_global(GLB_INSERTS_EXISTING);
        default:
          case (insert.fail)
            FAIL_NO_PORT: count_global(GLB_INSERT_FAIL_PORT);
            FAIL_NO_SLOT: count_global(GLB_INSERT_FAIL_SLOT);
            default:      count_global(GLB_INSERT_FAIL_RECORD);
          endcase
      endcase
    endfunction

    // checksums
    function bit [15:0] fold(bit [31:0] sum);
      if (fault == FAULT_FOLD_NO_CARRY) return sum[15:0];
      while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
      return sum[15:0];
    endfunction

    function bit ip_checksum_ok(const ref octets_t frame);
      bit [31:0] sum = '0;
      for (int i = 0; i < 10; i++) sum = sum + {16'd0, get16(frame, OFF_IP + 2 * i)};
      return fold(sum) == 16'hffff;
    endfunction

    // Update a checksum for changed words, HC' = ~(~HC + ~m + m') of RFC 1624
    function bit [15:0] checksum_update(bit [15:0] checksum, bit [15:0] old_words[$],
                                        bit [15:0] new_words[$]);
      bit [31:0] sum = {16'd0, ~checksum};
      foreach (old_words[i]) sum = sum + {16'd0, ~old_words[i]} + {16'd0, new_words[i]};
      return ~fold(sum);
    endfunction

    function bit length_ok(int length);
      int longest = (fault == FAULT_LENGTH_BOUND) ? MAX_FRAME_BYTES + 1 : MAX_FRAME_BYTES;
      return length >= MIN_FRAME_BYTES && length <= longest;
    endfunction

    // Process one received frame, given without its FCS
    function void receive(int port, octets_t frame, bit fcs_ok = 1, bit aborted = 0,
                          bit overflow = 0);
      int        length = frame.size();
      bit [47:0] dst_mac;
      bit [15:0] total;
      bit [15:0] fragment;
      bit [31:0] src;
      bit [31:0] dst;
      bit [7:0]  ttl;
      bit [7:0]  protocol;
      bit [7:0]  icmp_type;
      bit        subscriber = port < NUM_SUB_PORTS;
      int        ext_index = -1;
      proto_t    proto;
      bit [15:0] key_port;

      count(port, CNT_RX_FRAMES);

      // receive status
      if (overflow) begin
        count(port, CNT_RX_OVERFLOW);
        return;
      end
      if (aborted) begin
        count(port, CNT_RX_ABORTED);
        return;
      end
      if (!length_ok(length)) begin
        count(port, CNT_RX_LENGTH_ERROR);
        return;
      end
      if (!fcs_ok) begin
        count(port, fault == FAULT_FCS_AS_LENGTH ? CNT_RX_LENGTH_ERROR : CNT_RX_FCS_ERROR);
        return;
      end
      count(port, CNT_RX_GOOD);

      // destination MAC
      for (int i = 0; i < 6; i++) dst_mac = {dst_mac[39:0], frame[i]};
      if (dst_mac == 48'hffff_ffff_ffff) begin
        if (fault == FAULT_BROADCAST_DROP) count(port, CNT_DROP_MAC_NOT_OURS);
        else to_host(port, EXC_BROADCAST, frame);
        return;
      end
      if (dst_mac[40]) begin
        to_host(port, EXC_MULTICAST, frame);
        return;
      end
      if (dst_mac != port_mac[port]) begin
        count(port, CNT_DROP_MAC_NOT_OURS);
        return;
      end

      // EtherType, version and header length
      if (get16(frame, OFF_ETHERTYPE) != 16'h0800 || frame[OFF_IP][7:4] != 4'd4) begin
        to_host(port, EXC_NOT_IPV4, frame);
        return;
      end
      if (frame[OFF_IP][3:0] != 4'd5 && fault != FAULT_OPTIONS_FORWARD) begin
        to_host(port, EXC_IP_OPTIONS, frame);
        return;
      end

      // malformed header
      total = get16(frame, OFF_TOTAL_LENGTH);
      if ((!ip_checksum_ok(frame) && fault != FAULT_NO_HDR_CHECKSUM_CHECK) || total < 20
          || OFF_IP + int'(total) > length) begin
        count(port, CNT_DROP_MALFORMED);
        return;
      end

      // fragments, IP broadcast and multicast, TTL
      fragment = get16(frame, OFF_FRAGMENT);
      dst = get32(frame, OFF_DST_ADDR);
      src = get32(frame, OFF_SRC_ADDR);
      ttl = frame[OFF_TTL];
      if (fault == FAULT_TTL_BEFORE_FRAGMENT && ttl <= 1) begin
        to_host(port, EXC_TTL, frame);
        return;
      end
      if (fragment[13] || fragment[12:0] != 0) begin
        to_host(port, EXC_FRAGMENT, frame);
        return;
      end
      if (dst == 32'hffff_ffff) begin
        to_host(port, EXC_BROADCAST, frame);
        return;
      end
      if (dst[31:28] == 4'he && fault != FAULT_MULTICAST_IP_FORWARD) begin
        to_host(port, EXC_MULTICAST, frame);
        return;
      end
      if (ttl <= 1) begin
        to_host(port, EXC_TTL, frame);
        return;
      end

      // port policy and traffic for the box itself
      protocol  = frame[OFF_PROTOCOL];
      icmp_type = frame[OFF_L4];
      if (subscriber) begin
        bit to_box = dst == port_gateway[port];
        if ((src & sub_mask[port]) != (sub_prefix[port] & sub_mask[port])
            && fault != FAULT_NO_POLICY) begin
          count(port, CNT_DROP_POLICY);
          return;
        end
        if (fault != FAULT_GATEWAY_ONLY)
          for (int a = 0; a < NUM_EXT_ADDR; a++) if (dst == ext_addr[a]) to_box = 1;
        if (to_box) begin
          to_host(port, EXC_TO_BOX, frame);
          return;
        end
      end else begin
        for (int a = NUM_EXT_ADDR - 1; a >= 0; a--) if (dst == ext_addr[a]) ext_index = a;
        if (ext_index < 0) begin
          count(port, CNT_DROP_IP_NOT_OURS);
          return;
        end
        if (protocol == IP_ICMP && icmp_type == ICMP_ECHO_REQUEST
            && fault != FAULT_INBOUND_ECHO_FORWARD) begin
          to_host(port, EXC_TO_BOX, frame);
          return;
        end
      end

      // protocol
      case (int'(protocol))
        IP_TCP: begin
          if (total < (fault == FAULT_SHORT_TCP ? 28 : 38)) begin
            count(port, CNT_DROP_MALFORMED);
            return;
          end
          proto = PROTO_TCP;
          key_port = get16(frame, subscriber ? OFF_L4 : OFF_L4 + 2);
        end
        IP_UDP: begin
          if (total < 28) begin
            count(port, CNT_DROP_MALFORMED);
            return;
          end
          proto = PROTO_UDP;
          key_port = get16(frame, subscriber ? OFF_L4 : OFF_L4 + 2);
        end
        IP_ICMP: begin
          if (total < 28) begin
            count(port, CNT_DROP_MALFORMED);
            return;
          end
          if (int'(icmp_type) != (subscriber ? ICMP_ECHO_REQUEST : ICMP_ECHO_REPLY)) begin
            bit is_error = icmp_type inside {8'd3, 8'd4, 8'd5, 8'd11, 8'd12};
            to_host(port, is_error && fault != FAULT_ICMP_ERROR_OTHER ? EXC_ICMP_ERROR
                                                                     : EXC_ICMP_OTHER, frame);
            return;
          end
          proto = PROTO_ICMP;
          key_port = get16(frame, OFF_L4 + 4);
        end
        default: begin
          to_host(port, EXC_OTHER_PROTO, frame);
          return;
        end
      endcase

      if (subscriber) outbound(port, frame, int_key_t'{addr: src, port: key_port, proto: proto});
      else inbound(port, frame, ext_key_t'{addr_index: 2'(ext_index), port: key_port,
                                           proto: proto});
    endfunction

    // Look up or insert an outbound binding and translate
    function void outbound(int port, const ref octets_t frame, input int_key_t key);
      lookup_resp_t lookup = tbl.lookup_int(key);
      record_t      rec = lookup.record;
      int           egress;
      int           ext_index;

      if (lookup.result == RESULT_HIT) count(port, CNT_LOOKUP_HIT);
      else count(port, CNT_LOOKUP_MISS);
      if (lookup.result == RESULT_UNCORRECTABLE) begin
        to_host(port, EXC_UNCORRECTABLE, frame);
        return;
      end

      // insert on a miss
      if (lookup.result != RESULT_HIT) begin
        insert_resp_t insert;
        ext_index = fault == FAULT_EXT_INDEX_BY_PORT ? port : int'(sub_addr_index[port]);
        insert = tbl.insert(key, 2'(port), 2'(ext_index));
        count(port, CNT_INSERT_REQUESTS);
        count_insert(insert);
        if (insert.result == INSERT_FAILED) begin
          count(port, CNT_INSERT_FAILED);
          if (fault == FAULT_INSERT_FAIL_DROP) count(port, CNT_DROP_POLICY);
          else to_host(port, EXC_INSERT_FAIL, frame);
          return;
        end
        count(port, insert.result == INSERT_NEW ? CNT_INSERT_NEW : CNT_INSERT_EXISTING);
        rec = insert.record;
      end

      egress = fault == FAULT_EGRESS_BY_PORT ? NUM_SUB_PORTS + port : int'(addr_owner[rec.ext_index]);
      translate(port, frame, 1'b1, ext_addr[rec.ext_index], rec.ext_port, egress,
                next_hop_mac[egress]);
    endfunction

    // Look up an inbound binding and its neighbour entry, then translate
    function void inbound(int port, const ref octets_t frame, input ext_key_t key);
      lookup_resp_t lookup = tbl.lookup_ext(key);
      record_t      rec = lookup.record;
      bit [47:0]    mac;

      if (lookup.result != RESULT_HIT) begin
        count(port, CNT_LOOKUP_MISS);
        count(port, CNT_DROP_INBOUND_MISS);
        return;
      end
      count(port, CNT_LOOKUP_HIT);

      if (!neighbour_lookup(rec.int_addr, mac)) begin
        to_host(port, EXC_NO_NEIGHBOUR, frame);
        return;
      end

      translate(port, frame, 1'b0, rec.int_addr, rec.int_port, int'(rec.sub_port), mac);
    endfunction

    // Rewrite addresses, port or identifier, TTL and checksums
    function void translate(int port, const ref octets_t frame, input bit is_outbound,
                            bit [31:0] new_addr, bit [15:0] new_port, int egress,
                            bit [47:0] dst_mac);
      octets_t   out;
      int        total = int'(get16(frame, OFF_TOTAL_LENGTH));
      int        length = OFF_IP + total;
      bit [7:0]  protocol = frame[OFF_PROTOCOL];
      int        addr_offset = is_outbound ? OFF_SRC_ADDR : OFF_DST_ADDR;
      int        port_offset;
      int        checksum_offset;
      bit [31:0] old_addr = get32(frame, addr_offset);
      bit [15:0] old_port;
      bit [15:0] old_ttl_word = get16(frame, OFF_TTL);
      bit [15:0] new_ttl_word = old_ttl_word;
      bit [15:0] checksum;
      bit [47:0] src_mac = port_mac[fault == FAULT_SRC_MAC_INGRESS ? port : egress];

      // trim the trailer and keep the minimum length
      if (length < MIN_FRAME_BYTES && fault != FAULT_NO_PAD) length = MIN_FRAME_BYTES;
      if (fault == FAULT_NO_TRIM) length = frame.size();
      for (int i = 0; i < length; i++) out.push_back(frame[i]);

      // Ethernet addresses
      put48(out, 0, dst_mac);
      put48(out, 6, src_mac);

      // IPv4 address, TTL and header checksum
      if (fault != FAULT_TTL_KEEP) new_ttl_word[15:8] = old_ttl_word[15:8] - 8'd1;
      put32(out, addr_offset, new_addr);
      put16(out, OFF_TTL, new_ttl_word);
      checksum = checksum_update(get16(out, OFF_IP_CHECKSUM),
                                 '{old_addr[31:16], old_addr[15:0], old_ttl_word},
                                 '{new_addr[31:16], new_addr[15:0], new_ttl_word});
      put16(out, OFF_IP_CHECKSUM, checksum);

      // transport port or ICMP identifier and its checksum
      case (int'(protocol))
        IP_TCP: begin
          port_offset = is_outbound ? OFF_L4 : OFF_L4 + 2;
          checksum_offset = OFF_L4 + 16;
        end
        IP_UDP: begin
          port_offset = is_outbound ? OFF_L4 : OFF_L4 + 2;
          checksum_offset = OFF_L4 + 6;
        end
        default: begin
          port_offset = OFF_L4 + 4;
          checksum_offset = OFF_L4 + 2;
        end
      endcase
      old_port = get16(out, port_offset);
      put16(out, port_offset, new_port);
      checksum = get16(out, checksum_offset);
      if (int'(protocol) == IP_ICMP) begin
        if (fault != FAULT_ICMP_CHECKSUM_KEEP)
          checksum = checksum_update(checksum, '{old_port}, '{new_port});
      end else if (int'(protocol) == IP_UDP && checksum == 16'h0000 && fault != FAULT_UDP_ZERO) begin
        checksum = 16'h0000;
      end else begin
        if (fault == FAULT_NO_PSEUDO_HEADER)
          checksum = checksum_update(checksum, '{old_port}, '{new_port});
        else
          checksum = checksum_update(checksum, '{old_addr[31:16], old_addr[15:0], old_port},
                                     '{new_addr[31:16], new_addr[15:0], new_port});
        if (int'(protocol) == IP_UDP && checksum == 16'h0000 && fault != FAULT_UDP_NO_FFFF)
          checksum = 16'hffff;
      end
      put16(out, checksum_offset, checksum);

      to_egress(port, egress, out);
    endfunction

  endclass

endpackage
