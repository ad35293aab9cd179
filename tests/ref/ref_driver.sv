// Reference model case driver

module ref_driver;

  import cgnat_pkg::*;
  import nat_ref_pkg::*;

  nat_ref  model;
  string   file_name;
  string   fault_text;
  string   lines[$];
  int      line_numbers[$];
  int      current_line;
  string   case_name;
  bit      in_case;
  int      mismatches;
  int      passed;
  int      failed;
  int      errors;
  string   named_counters[$];

  // text helpers
  function automatic bit is_space(byte c);
    return c == 8'd32 || c == 8'd9 || c == 8'd13 || c == 8'd10;
  endfunction

  function automatic void split(string text, output string tokens[$]);
    string token = "";
    tokens.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c == "#") break;
      if (is_space(c)) begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(c)};
      end
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic bit parse_decimal(string text, output longint value);
    value = 0;
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9" || value > 64'd1_000_000_000_000) return 0;
      value = value * 10 + (text[i] - "0");
    end
    return 1;
  endfunction

  function automatic bit parse_number(string text, output longint value);
    value = 0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      if (text.len() > 18) return 0;
      for (int i = 2; i < text.len(); i++) begin
        int digit = hex_digit(text[i]);
        if (digit < 0) return 0;
        value = value * 16 + digit;
      end
      return 1;
    end
    return parse_decimal(text, value);
  endfunction

  function automatic bit parse_range(string text, longint low, longint high, output int value);
    longint number;
    value = 0;
    if (!parse_number(text, number) || number < low || number > high) return 0;
    value = int'(number);
    return 1;
  endfunction

  function automatic bit parse_ipv4(string text, output bit [31:0] addr);
    string  part = "";
    int     parts = 0;
    longint value;
    addr = '0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ".") begin
        if (!parse_decimal(part, value) || value > 255 || parts == 4) return 0;
        addr = {addr[23:0], 8'(value)};
        parts++;
        part = "";
      end else begin
        part = {part, string'(text[i])};
      end
    end
    return parts == 4;
  endfunction

  function automatic bit parse_mac(string text, output bit [47:0] mac);
    mac = '0;
    if (text.len() != 17) return 0;
    for (int i = 0; i < 6; i++) begin
      int high = hex_digit(text[3 * i]);
      int low = hex_digit(text[3 * i + 1]);
      if (high < 0 || low < 0 || (i < 5 && text[3 * i + 2] != ":")) return 0;
      mac = {mac[39:0], 4'(high), 4'(low)};
    end
    return 1;
  endfunction

  // Parse hex tokens from tokens[first] on, each a run of byte pairs or XX*N
  function automatic bit parse_frame(input string tokens[$], input int first, output octets_t frame);
    frame.delete();
    for (int t = first; t < tokens.size(); t++) begin
      string token = tokens[t];
      int    star = -1;
      for (int i = 0; i < token.len(); i++) if (token[i] == "*") star = i;
      if (star >= 0) begin
        int high;
        int low;
        int repeat_count;
        if (star != 2 || !parse_range(token.substr(3, token.len() - 1), 1, 65535, repeat_count))
          return 0;
        high = hex_digit(token[0]);
        low = hex_digit(token[1]);
        if (high < 0 || low < 0) return 0;
        repeat (repeat_count) frame.push_back(8'(high * 16 + low));
      end else begin
        if (token.len() % 2 != 0) return 0;
        for (int i = 0; i < token.len(); i += 2) begin
          int high = hex_digit(token[i]);
          int low = hex_digit(token[i + 1]);
          if (high < 0 || low < 0) return 0;
          frame.push_back(8'(high * 16 + low));
        end
      end
    end
    return 1;
  endfunction

  function automatic bit parse_reason(string text, output exception_t reason);
    reason = EXC_NONE;
    for (int e = 1; e <= EXC_UNCORRECTABLE; e++)
      if (exception_name(exception_t'(e)) == text) begin
        reason = exception_t'(e);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit parse_proto(string text, output proto_t proto);
    proto = PROTO_TCP;
    case (text)
      "tcp":  proto = PROTO_TCP;
      "udp":  proto = PROTO_UDP;
      "icmp": proto = PROTO_ICMP;
      default: return 0;
    endcase
    return 1;
  endfunction

  // reporting
  function automatic string where();
    return $sformatf("%s:%0d", file_name, line_numbers[current_line]);
  endfunction

  function automatic void error(string message);
    $display("%s: error: %s", where(), message);
    errors++;
    if (in_case) mismatches++;
  endfunction

  function automatic void mismatch(string message);
    $display("%s: mismatch in case %s: %s", where(), case_name, message);
    mismatches++;
  endfunction

  function automatic string describe(nat_out item);
    if (item.egress == HOST)
      return $sformatf("host %s from port %0d, %0d bytes", exception_name(item.reason),
                       item.source, item.frame.size());
    return $sformatf("port %0d, %0d bytes", item.egress, item.frame.size());
  endfunction

  function automatic string hex_text(input octets_t frame, input int first, input int count);
    string text = "";
    for (int i = first; i < first + count && i < frame.size(); i++)
      text = {text, $sformatf("%02x", frame[i])};
    return text;
  endfunction

  // Close the current case, reporting every output that no expect line took
  function automatic void finish_case();
    nat_out item;
    if (!in_case) return;
    for (item = model.pop_output(); item != null; item = model.pop_output())
      mismatch($sformatf("unexpected output at end of case: %s", describe(item)));
    if (mismatches == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", case_name, mismatches);
    end
    in_case = 0;
  endfunction

  function automatic void start_case(string name);
    finish_case();
    model = new();
    if (fault_text.len() > 0) void'(model.set_fault_by_name(fault_text));
    case_name = name;
    in_case = 1;
    mismatches = 0;
    named_counters.delete();
  endfunction

  // expect
  function automatic void check_expect(input string tokens[$]);
    nat_out     item;
    octets_t    frame;
    int         egress;
    int         source = -1;
    int         first;
    exception_t reason = EXC_NONE;

    if (tokens.size() == 2 && tokens[1] == "none") begin
      item = model.pop_output();
      if (item != null) mismatch($sformatf("expected no output, got %s", describe(item)));
      return;
    end
    if (tokens.size() >= 4 && tokens[1] == "host") begin
      if (!parse_reason(tokens[2], reason)) begin
        error($sformatf("unknown exception reason '%s'", tokens[2]));
        return;
      end
      if (!parse_range(tokens[3], 0, NUM_PORTS - 1, source)) begin
        error($sformatf("bad source port '%s'", tokens[3]));
        return;
      end
      egress = HOST;
      first = 4;
    end else if (tokens.size() >= 2 && parse_range(tokens[1], 0, NUM_PORTS - 1, egress)) begin
      first = 2;
    end else begin
      error("expect needs a port 0..7, 'host <reason> <source port>' or 'none'");
      return;
    end
    if (!parse_frame(tokens, first, frame) || frame.size() == 0) begin
      error("bad frame hex");
      return;
    end

    item = model.pop_output();
    if (item == null) begin
      mismatch("expected an output, the model produced none");
      return;
    end
    if (item.egress != egress || (egress == HOST && (item.reason != reason
                                                     || item.source != source))) begin
      mismatch($sformatf("expected %s, got %s",
                         egress == HOST ? $sformatf("host %s from port %0d", exception_name(reason),
                                                    source)
                                        : $sformatf("port %0d", egress),
                         describe(item)));
      return;
    end
    if (item.frame.size() != frame.size())
      mismatch($sformatf("expected %0d bytes, got %0d", frame.size(), item.frame.size()));
    for (int i = 0; i < frame.size() && i < item.frame.size(); i++)
      if (item.frame[i] != frame[i]) begin
        mismatch($sformatf("first difference at byte %0d: expected %s, got %s", i,
                           hex_text(frame, i, 8), hex_text(item.frame, i, 8)));
        break;
      end
  endfunction

  // counter
  function automatic void check_counter(input string tokens[$]);
    int        port = -1;
    int        value;
    bit [31:0] actual;
    if (tokens.size() != 4) begin
      error("counter needs <port|global> <name> <value>");
      return;
    end
    if (tokens[1] != "global") begin
      if (!parse_range(tokens[1], 0, NUM_PORTS - 1, port)) begin
        error($sformatf("bad counter scope '%s'", tokens[1]));
        return;
      end
    end
    if (!parse_range(tokens[3], 0, 32'hffff_ffff, value)) begin
      error($sformatf("bad counter value '%s'", tokens[3]));
      return;
    end
    if (!model.read_counter(port, tokens[2], actual)) begin
      error($sformatf("unknown counter '%s'", tokens[2]));
      return;
    end
    named_counters.push_back({tokens[1], " ", tokens[2]});
    if (actual != 32'(value))
      mismatch($sformatf("counter %s %s: expected %0d, got %0d", tokens[1], tokens[2],
                         32'(value), actual));
  endfunction

  // Check that every counter not yet named in this case is zero
  function automatic void check_other_counters();
    string     names[$];
    string     scope;
    bit [31:0] actual;
    for (int port = -1; port < NUM_PORTS; port++) begin
      scope = port < 0 ? "global" : $sformatf("%0d", port);
      model.counter_names(port, names);
      foreach (names[i]) begin
        string key = {scope, " ", names[i]};
        int    found[$] = named_counters.find_first_index(n) with (n == key);
        void'(model.read_counter(port, names[i], actual));
        if (found.size() == 0 && actual != 0)
          mismatch($sformatf("counter %s: expected 0, got %0d", key, actual));
      end
    end
  endfunction

  // configuration and traffic
  function automatic void run_line(input string tokens[$]);
    string     command = tokens[0];
    int        index;
    int        value;
    int        low;
    int        high;
    bit [31:0] addr;
    bit [47:0] mac;
    octets_t   frame;
    proto_t    proto;

    if (command == "case") begin
      if (tokens.size() != 2) error("case needs one name");
      else start_case(tokens[1]);
      return;
    end
    if (!in_case) begin
      error("line before the first case line");
      return;
    end

    case (command)
      "ext_addr", "port_gateway", "sub_prefix", "sub_mask": begin
        if (tokens.size() != 3
            || !parse_range(tokens[1], 0, command == "ext_addr" ? NUM_EXT_ADDR - 1
                                                                : NUM_SUB_PORTS - 1, index)
            || !parse_ipv4(tokens[2], addr)) begin
          error($sformatf("%s needs an index and an IPv4 address", command));
          return;
        end
        case (command)
          "ext_addr":     model.set_ext_addr(index, addr);
          "port_gateway": model.set_port_gateway(index, addr);
          "sub_prefix":   model.set_sub_prefix(index, addr);
          default:        model.set_sub_mask(index, addr);
        endcase
      end
      "sub_addr_index": begin
        if (tokens.size() != 3 || !parse_range(tokens[1], 0, NUM_SUB_PORTS - 1, index)
            || !parse_range(tokens[2], 0, NUM_EXT_ADDR - 1, value)) begin
          error("sub_addr_index needs a subscriber port and an address index");
          return;
        end
        model.set_sub_addr_index(index, value);
      end
      "addr_owner": begin
        if (tokens.size() != 3 || !parse_range(tokens[1], 0, NUM_EXT_ADDR - 1, index)
            || !parse_range(tokens[2], 0, NUM_PORTS - 1, value)) begin
          error("addr_owner needs an address index and a port");
          return;
        end
        model.set_addr_owner(index, value);
      end
      "port_mac", "next_hop_mac": begin
        if (tokens.size() != 3 || !parse_range(tokens[1], 0, NUM_PORTS - 1, index)
            || !parse_mac(tokens[2], mac)) begin
          error($sformatf("%s needs a port and an Ethernet address", command));
          return;
        end
        if (command == "port_mac") model.set_port_mac(index, mac);
        else model.set_next_hop_mac(index, mac);
      end
      "port_range": begin
        if (tokens.size() != 3 || !parse_range(tokens[1], 0, 65535, low)
            || !parse_range(tokens[2], 0, 65535, high)) begin
          error("port_range needs a low and a high port");
          return;
        end
        model.set_port_range(16'(low), 16'(high));
      end
      "timeout": begin
        if (tokens.size() != 3 || !parse_proto(tokens[1], proto)
            || !parse_range(tokens[2], 0, 2047, value)) begin
          error("timeout needs tcp, udp or icmp and a number of epochs");
          return;
        end
        model.set_timeout(proto, 11'(value));
      end
      "epoch_length": begin
        if (tokens.size() != 2 || !parse_range(tokens[1], 1, 32'hffff_ffff, value)) begin
          error("epoch_length needs a number of core cycles");
          return;
        end
        model.set_epoch_length(32'(value));
      end
      "port_down": begin
        if (tokens.size() != 3 || !parse_range(tokens[1], 0, NUM_PORTS - 1, index)
            || !parse_range(tokens[2], 0, 1, value)) begin
          error("port_down needs a port and 0 or 1");
          return;
        end
        model.set_port_down(index, value[0]);
      end
      "neighbour": begin
        if (tokens.size() != 3 || !parse_ipv4(tokens[1], addr) || !parse_mac(tokens[2], mac)) begin
          error("neighbour needs an IPv4 address and an Ethernet address");
          return;
        end
        if (!model.neighbour_place(addr, mac)) mismatch($sformatf("neighbour %s not placed",
                                                                  tokens[1]));
      end
      "neighbour_bank": begin
        if (tokens.size() != 4 || !parse_range(tokens[1], 0, 1, index)
            || !parse_ipv4(tokens[2], addr) || !parse_mac(tokens[3], mac)) begin
          error("neighbour_bank needs a bank, an IPv4 address and an Ethernet address");
          return;
        end
        model.neighbour_place_in_bank(index, addr, mac);
      end
      "neighbour_entry": begin
        if (tokens.size() != 6 || !parse_range(tokens[1], 0, 1, index)
            || !parse_range(tokens[2], 0, NEIGHBOUR_ENTRIES - 1, value)
            || !parse_mac(tokens[3], mac) || !parse_range(tokens[4], 0, 22'h3f_ffff, high)
            || !parse_range(tokens[5], 0, 1, low)) begin
          error("neighbour_entry needs bank, index, Ethernet address, tag and valid");
          return;
        end
        model.neighbour_write(index, value, mac, 22'(high), low[0]);
      end
      "neighbour_remove": begin
        if (tokens.size() != 2 || !parse_ipv4(tokens[1], addr)) begin
          error("neighbour_remove needs an IPv4 address");
          return;
        end
        model.neighbour_remove(addr);
      end
      "bind": begin
        insert_resp_t insert;
        int           port;
        if (tokens.size() != 7 || !parse_proto(tokens[1], proto) || !parse_ipv4(tokens[2], addr)
            || !parse_range(tokens[3], 0, 65535, port)
            || !parse_range(tokens[4], 0, NUM_SUB_PORTS - 1, index)
            || !parse_range(tokens[5], 0, NUM_EXT_ADDR - 1, value)
            || !parse_range(tokens[6], 0, 65535, high)) begin
          error("bind needs protocol, internal address, internal port, subscriber port, address index and external port");
          return;
        end
        insert = model.host_insert(int_key_t'{addr: addr, port: 16'(port), proto: proto}, index,
                                   value);
        if (insert.result != INSERT_NEW || int'(insert.record.ext_port) != high)
          mismatch($sformatf("bind gave result %s, external port %0d", insert.result.name(),
                             insert.record.ext_port));
      end
      "unbind": begin
        int port;
        if (tokens.size() != 4 || !parse_proto(tokens[1], proto) || !parse_ipv4(tokens[2], addr)
            || !parse_range(tokens[3], 0, 65535, port)) begin
          error("unbind needs protocol, internal address and internal port");
          return;
        end
        if (!model.host_delete(int_key_t'{addr: addr, port: 16'(port), proto: proto}))
          mismatch("unbind found no binding");
      end
      "rx": begin
        bit fcs_ok = 1;
        bit aborted = 0;
        bit overflow = 0;
        int first = 2;
        if (tokens.size() < 3 || !parse_range(tokens[1], 0, NUM_PORTS - 1, index)) begin
          error("rx needs a port and a frame");
          return;
        end
        for (; first < tokens.size(); first++) begin
          if (tokens[first] == "fcs_bad") fcs_ok = 0;
          else if (tokens[first] == "aborted") aborted = 1;
          else if (tokens[first] == "overflow") overflow = 1;
          else break;
        end
        if (!parse_frame(tokens, first, frame)) begin
          error("bad frame hex");
          return;
        end
        model.receive(index, frame, fcs_ok, aborted, overflow);
      end
      "inject": begin
        if (tokens.size() < 3 || !parse_range(tokens[1], 0, NUM_PORTS - 1, index)
            || !parse_frame(tokens, 2, frame)) begin
          error("inject needs a port and a frame");
          return;
        end
        model.inject(index, frame);
      end
      "expect":  check_expect(tokens);
      "counter": check_counter(tokens);
      "other_counters_zero": begin
        if (tokens.size() != 1) error("other_counters_zero takes no argument");
        else check_other_counters();
      end
      default: error($sformatf("unknown command '%s'", command));
    endcase
  endfunction

  // Read the file, joining continuation lines to the line they continue
  function automatic bit read_file();
    int    fd = $fopen(file_name, "r");
    string text;
    string tokens[$];
    string joined;
    int    number = 0;
    if (fd == 0) return 0;
    while ($fgets(text, fd) != 0) begin
      number++;
      split(text, tokens);
      if (tokens.size() == 0) continue;
      joined = "";
      foreach (tokens[i]) joined = {joined, i == 0 ? "" : " ", tokens[i]};
      if (tokens[0][0] == "+" && lines.size() > 0)
        lines[lines.size() - 1] = {lines[lines.size() - 1], " ",
                                   joined.substr(1, joined.len() - 1)};
      else begin
        lines.push_back(joined);
        line_numbers.push_back(number);
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  initial begin
    string tokens[$];

    if ($test$plusargs("list_faults")) begin
      for (int f = 1; f < FAULT_COUNT; f++) $display("FAULT %s", fault_name(fault_t'(f)));
      $finish;
    end

    if (!$value$plusargs("fault=%s", fault_text)) fault_text = "";
    if (fault_text.len() > 0) begin
      model = new();
      if (!model.set_fault_by_name(fault_text)) begin
        $display("error: unknown fault '%s'", fault_text);
        $display("RESULT passed=0 failed=0 errors=1");
        $finish;
      end
    end

    if (!$value$plusargs("case=%s", file_name) || !read_file()) begin
      $display("error: cannot read case file '%s'", file_name);
      $display("RESULT passed=0 failed=0 errors=1");
      $finish;
    end

    for (current_line = 0; current_line < lines.size(); current_line++) begin
      split(lines[current_line], tokens);
      if (tokens[0][0] == "+") error("continuation line with nothing to continue");
      else run_line(tokens);
    end
    finish_case();
    if (passed + failed == 0) begin
      $display("%s: error: no case in file", file_name);
      errors++;
    end

    $display("RESULT passed=%0d failed=%0d errors=%0d", passed, failed, errors);
    $finish;
  end

endmodule
