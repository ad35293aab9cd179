#!/usr/bin/env python3
"""Write the hand-made reference cases."""

import argparse
import os
import re
import struct
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
H3_TABLES = os.path.join(ROOT, "rtl", "pkg", "h3_tables_pkg.sv")
COMMAND = "python3 tests/ref/gen_cases.py -o tests/cases"

TCP, UDP, ICMP = 6, 17, 1

# byte helpers

def ip(text):
    return bytes(int(part) for part in text.split("."))


def ip_value(text):
    return struct.unpack("!I", ip(text))[0]


def ip_text(value):
    return ".".join(str((value >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


# Expected frames are rebuilt from their fields and every checksum is summed over the whole
# header or packet, never updated incrementally, so the cases check the model's updates.
def ones_sum(data, extra=0):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data)) + extra
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data, extra=0):
    return ~ones_sum(data, extra) & 0xFFFF


def put16(data, offset, value):
    return data[:offset] + struct.pack("!H", value) + data[offset + 2:]


# layer 4

def tcp(sport, dport, payload=b"", seq=0x1A2B3C4D, ack=0x00C0FFEE, flags=0x5018, window=0xFAF0,
        cut=None):
    segment = struct.pack("!HHIIHHHH", sport, dport, seq, ack, flags, window, 0, 0) + payload
    return segment if cut is None else segment[:cut]


def udp(sport, dport, payload=b"", length=None):
    return struct.pack("!HHHH", sport, dport, 8 + len(payload) if length is None else length,
                       0) + payload


def icmp(kind, code=0, ident=0, sequence=1, data=b""):
    return struct.pack("!BBHHH", kind, code, 0, ident, sequence) + data


def l4_checksum(proto, src, dst, segment, mode="auto", error=0):
    """Fill the checksum field of a TCP, UDP or ICMP segment.

    mode "auto" computes it, "zero" leaves a UDP checksum at zero. A nonzero error is added to the
    ones' complement sum, so the field is wrong by that amount."""
    if proto == ICMP:
        if len(segment) < 4:
            return segment
        value = checksum(put16(segment, 2, 0), error)
        return put16(segment, 2, value)
    offset = 16 if proto == TCP else 6
    if len(segment) < offset + 2 or mode == "zero":
        return segment
    pseudo = ip(src) + ip(dst) + struct.pack("!BBH", 0, proto, len(segment))
    value = checksum(pseudo + put16(segment, offset, 0), error)
    if proto == UDP and value == 0:
        value = 0xFFFF
    return put16(segment, offset, value)


# layer 3 and 2

def ipv4(src, dst, proto, segment, ttl=64, ident=0x4A10, frag=0x4000, tos=0, total=None,
         version=4, ihl=5, options=b"", header_error=0, l4_mode="auto", l4_error=0):
    segment = l4_checksum(proto, src, dst, segment, l4_mode, l4_error)
    header_length = 20 + len(options)
    if total is None:
        total = header_length + len(segment)
    header = struct.pack("!BBHHHBBH4s4s", (version << 4) | ihl, tos, total, ident, frag, ttl,
                         proto, 0, ip(src), ip(dst)) + options
    header = put16(header, 10, checksum(header, header_error))
    return header + segment


def ether(dst, src, payload, ethertype=0x0800, pad=0x00, trailer=b""):
    frame = mac(dst) + mac(src) + struct.pack("!H", ethertype) + payload
    if len(frame) < 60:
        frame += bytes([pad]) * (60 - len(frame))
    return frame + trailer


def translated(sent, received):
    """A translated frame: max(60, 14 + total length) bytes, keeping received padding up to 60."""
    end = 14 + struct.unpack("!H", sent[16:18])[0]
    frame = sent[:end]
    if len(frame) < 60:
        frame += received[len(frame):60]
    return frame


# neighbour hash from the committed H3 tables

def read_neighbour_hashes():
    with open(H3_TABLES) as handle:
        text = handle.read()
    tables = []
    for bank in (0, 1):
        body = re.search(r"function automatic logic \[9:0\] h3_neighbour%d\(.*?endfunction" % bank,
                         text, re.S)
        if body is None:
            raise SystemExit("error: h3_neighbour%d not found in %s" % (bank, H3_TABLES))
        rows = {}
        for bit, value in re.findall(r"value\[(\d+)\]\}\} & 10'h([0-9A-Fa-f]+)", body.group(0)):
            rows[int(bit)] = int(value, 16)
        if sorted(rows) != list(range(22)):
            raise SystemExit("error: h3_neighbour%d does not have 22 rows" % bank)
        tables.append([rows[bit] for bit in range(22)])
    return tables


NEIGHBOUR_TABLES = None


def neighbour_index(bank, addr):
    tag = addr >> 10
    value = 0
    for bit in range(22):
        if (tag >> bit) & 1:
            value ^= NEIGHBOUR_TABLES[bank][bit]
    return (addr & 0x3FF) ^ value


# case text

def hex_words(frame):
    """Frame bytes as hex words, with runs of eight or more equal bytes written as XX*N."""
    words = []
    i = 0
    run = ""
    while i < len(frame):
        j = i
        while j < len(frame) and frame[j] == frame[i]:
            j += 1
        if j - i >= 8:
            if run:
                words.append(run)
                run = ""
            words.append("%02x*%d" % (frame[i], j - i))
        else:
            run += frame[i:j].hex()
        i = j
    if run:
        words.append(run)

    # split long hex words so that no line grows beyond about 80 characters
    pieces = []
    for word in words:
        while len(word) > 64:
            pieces.append(word[:64])
            word = word[64:]
        pieces.append(word)
    return pieces


def frame_lines(prefix, frame):
    lines = []
    line = prefix
    for word in hex_words(frame):
        if len(line) + 1 + len(word) > 80 and line not in (prefix, "+"):
            lines.append(line)
            line = "+"
        line += " " + word
    lines.append(line)
    return lines


class Case:
    def __init__(self, name, title):
        self.name = name
        self.lines = ["", "# " + title, "case " + name]
        self.counters = {}
        self.order = []

    def add(self, text):
        self.lines.append(text)

    def comment(self, text):
        self.lines.append("# " + text)

    def count(self, scope, name, amount=1):
        key = (str(scope), name)
        if key not in self.counters:
            self.counters[key] = 0
            self.order.append(key)
        self.counters[key] += amount

    # traffic
    def rx(self, port, frame, flags=()):
        self.lines += frame_lines("rx %d%s" % (port, "".join(" " + f for f in flags)), frame)
        self.count(port, "rx_frames")

    def rx_good(self, port, frame):
        self.rx(port, frame)
        self.count(port, "rx_good")

    def rx_bad(self, port, frame, flags, counter):
        self.rx(port, frame, flags)
        self.count(port, counter)
        self.add("expect none")

    def inject(self, port, frame, sent=None, refused=False):
        self.lines += frame_lines("inject %d" % port, frame)
        if refused:
            self.count("global", "inject_drops")
            self.add("expect none")
            return
        self.lines += frame_lines("expect %d" % port, frame if sent is None else sent)
        self.count(port, "tx_frames")
        self.count(port, "tx_injected")

    # outcomes of a good frame
    def to_host(self, reason, port, frame):
        self.rx_good(port, frame)
        self.lines += frame_lines("expect host %s %d" % (reason, port), frame)
        self.count(port, "exc_" + reason)

    def dropped(self, counter, port, frame):
        self.rx_good(port, frame)
        self.add("expect none")
        self.count(port, counter)

    def forwarded(self, port, frame, egress, sent):
        self.rx_good(port, frame)
        self.lines += frame_lines("expect %d" % egress, sent)
        self.count(port, "forwarded")
        self.count(egress, "tx_frames")

    # lookup bookkeeping
    def outbound_new(self, port):
        for name in ("lookup_miss", "insert_requests", "insert_new"):
            self.count(port, name)
        self.count("global", "inserts_new")

    def outbound_fail(self, port, counter):
        for name in ("lookup_miss", "insert_requests", "insert_failed"):
            self.count(port, name)
        self.count("global", counter)

    def hit(self, port):
        self.count(port, "lookup_hit")

    def miss(self, port):
        self.count(port, "lookup_miss")

    def bind(self, proto, addr, port, sub, index, ext_port):
        name = {TCP: "tcp", UDP: "udp", ICMP: "icmp"}[proto]
        self.add("bind %s %s %d %d %d %d" % (name, addr, port, sub, index, ext_port))
        self.count("global", "inserts_new")

    def check_counters(self):
        for scope, name in self.order:
            self.add("counter %s %s %d" % (scope, name, self.counters[(scope, name)]))

    def finish(self):
        self.check_counters()
        self.add("other_counters_zero")
        return self.lines


# common configuration

PUBLIC = ["198.51.100.10", "198.51.100.11", "198.51.100.12", "198.51.100.13"]
GATEWAY = ["100.64.0.1", "100.64.4.1", "100.64.8.1", "100.64.12.1"]
PREFIX = ["100.64.0.0", "100.64.4.0", "100.64.8.0", "100.64.12.0"]
MASK = "255.255.252.0"
NEXT_HOP = {4: "02:aa:00:00:00:04", 5: "02:aa:00:00:00:05", 6: "02:aa:00:00:00:06",
            7: "02:aa:00:00:00:07"}
HOST_A = "02:11:22:33:44:55"
HOST_B = "02:11:22:33:44:66"
HOST_C = "02:11:22:33:44:77"
SERVER = "203.0.113.7"
SERVER_B = "192.0.2.200"


def port_mac(port):
    return "02:00:00:00:00:%02x" % port


def configure(case, policy=True):
    """Public addresses, gateways, prefixes and next hops, with the reset MAC addresses."""
    for index, addr in enumerate(PUBLIC):
        case.add("ext_addr %d %s" % (index, addr))
    if policy:
        for port in range(4):
            case.add("port_gateway %d %s" % (port, GATEWAY[port]))
            case.add("sub_prefix %d %s" % (port, PREFIX[port]))
            case.add("sub_mask %d %s" % (port, MASK))
    for port, address in NEXT_HOP.items():
        case.add("next_hop_mac %d %s" % (port, address))


def payload(length, seed=0):
    return bytes((seed + 37 * i + (i >> 3)) & 0xFF for i in range(length))


def out_frame(sub, src, dst, proto, segment, mac_src=HOST_A, **fields):
    return ether(port_mac(sub), mac_src, ipv4(src, dst, proto, segment, **fields))


# classification of bad receive status

def cases_rx_status():
    cases = []

    case = Case("rx_status_each_flag", "every receive error is dropped and counted under its own flag")
    configure(case)
    frame = out_frame(0, "100.64.1.23", SERVER, UDP, udp(5000, 53, payload(12)))
    case.rx_bad(0, frame, ["fcs_bad"], "rx_fcs_error")
    case.rx_bad(0, frame, ["aborted"], "rx_aborted")
    case.rx_bad(0, frame, ["overflow"], "rx_overflow")
    case.rx_bad(0, frame[:59], [], "rx_length_error")
    case.comment("broadcast and to-box frames with a bad status never reach the host")
    arp = ether("ff:ff:ff:ff:ff:ff", HOST_A, bytes.fromhex("0001080006040001") + mac(HOST_A)
                + ip("100.64.1.23") + b"\x00" * 6 + ip(GATEWAY[0]), ethertype=0x0806)
    case.rx_bad(0, arp, ["fcs_bad"], "rx_fcs_error")
    case.rx_bad(4, arp, ["aborted"], "rx_aborted")
    cases.append(case.finish())

    case = Case("rx_status_precedence", "a frame with several errors counts once, overflow first")
    configure(case)
    frame = out_frame(1, "100.64.5.9", SERVER, UDP, udp(5001, 53, payload(12)))
    case.rx_bad(1, frame, ["fcs_bad", "aborted", "overflow"], "rx_overflow")
    case.rx_bad(1, frame, ["fcs_bad", "aborted"], "rx_aborted")
    case.rx_bad(1, frame[:40], ["fcs_bad", "aborted"], "rx_aborted")
    case.rx_bad(1, frame[:40], ["fcs_bad"], "rx_length_error")
    case.rx_bad(1, frame[:40], ["overflow"], "rx_overflow")
    case.rx_bad(5, frame[:59], ["fcs_bad"], "rx_length_error")
    cases.append(case.finish())

    case = Case("rx_length_limits", "60 and 1518 bytes are accepted, 59 and 1519 are length errors")
    configure(case)
    big = udp(20000, 9000, payload(1518 - 42, 5))
    frame = out_frame(0, "100.64.1.23", SERVER, UDP, big)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, big, ttl=63))
    case.comment("1518 bytes, forwarded")
    case.forwarded(0, frame, 4, sent)
    case.outbound_new(0)
    case.comment("1519 bytes, one trailer byte past the largest frame")
    case.rx_bad(0, frame + b"\x5a", [], "rx_length_error")
    case.comment("60 bytes, the smallest frame, forwarded as a hit")
    small = udp(20000, 9000, payload(4, 9))
    frame = out_frame(0, "100.64.1.23", SERVER, UDP, small)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, small, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    case.comment("59 bytes")
    case.rx_bad(0, frame[:59], [], "rx_length_error")
    case.comment("a length error on the provider side, 1519 bytes")
    case.rx_bad(6, frame[:59] + b"\x00" * 1460, [], "rx_length_error")
    cases.append(case.finish())
    return cases


# steps 2 to 8

def cases_classify():
    cases = []
    src = "100.64.1.23"
    segment = udp(5000, 53, payload(10))

    case = Case("classify_ethernet", "step 2, broadcast, multicast and foreign unicast addresses")
    configure(case)
    arp = ether("ff:ff:ff:ff:ff:ff", HOST_A, bytes.fromhex("0001080006040001") + mac(HOST_A)
                + ip(src) + b"\x00" * 6 + ip(GATEWAY[0]), ethertype=0x0806)
    case.to_host("broadcast", 0, arp)
    case.to_host("broadcast", 5, arp)
    case.comment("an IPv4 broadcast frame with TTL 0 is still an Ethernet broadcast")
    case.to_host("broadcast", 0, ether("ff:ff:ff:ff:ff:ff", HOST_A,
                                       ipv4(src, SERVER, UDP, segment, ttl=0)))
    case.to_host("multicast", 0, ether("01:00:5e:00:00:fb", HOST_A,
                                       ipv4(src, "224.0.0.251", UDP, segment)))
    case.comment("I/G bit set in a locally administered address")
    case.to_host("multicast", 6, ether("03:00:00:00:00:06", NEXT_HOP[6],
                                       ipv4(SERVER, PUBLIC[2], UDP, segment)))
    case.comment("unicast for another port's address, and for another station")
    case.dropped("drop_mac_not_ours", 0, ether(port_mac(1), HOST_A,
                                               ipv4(src, SERVER, UDP, segment)))
    case.dropped("drop_mac_not_ours", 4, ether("02:00:00:00:01:04", NEXT_HOP[4],
                                               ipv4(SERVER, PUBLIC[0], UDP, segment)))
    case.comment("after a new PORT_MAC the reset address is foreign")
    case.add("port_mac 5 02:5e:10:00:00:05")
    case.dropped("drop_mac_not_ours", 5, ether(port_mac(5), NEXT_HOP[5],
                                               ipv4(SERVER, PUBLIC[1], UDP, segment)))
    case.to_host("ttl", 5, ether("02:5e:10:00:00:05", NEXT_HOP[5],
                                 ipv4(SERVER, PUBLIC[1], UDP, segment, ttl=0)))
    cases.append(case.finish())

    case = Case("classify_not_ipv4", "step 3, EtherType and IP version")
    configure(case)
    packet = ipv4(src, SERVER, UDP, segment)
    case.to_host("not_ipv4", 0, ether(port_mac(0), HOST_A, bytes.fromhex("0001080006040002")
                                      + mac(HOST_A) + ip(src) + mac(port_mac(0)) + ip(GATEWAY[0]),
                                      ethertype=0x0806))
    case.comment("VLAN tag in front of an IPv4 packet")
    case.to_host("not_ipv4", 0, ether(port_mac(0), HOST_A, bytes.fromhex("00640800") + packet,
                                      ethertype=0x8100))
    case.to_host("not_ipv4", 4, ether(port_mac(4), NEXT_HOP[4],
                                      bytes.fromhex("60000000000811400000") + b"\x00" * 36,
                                      ethertype=0x86DD))
    case.to_host("not_ipv4", 0, ether(port_mac(0), HOST_A, bytes.fromhex("00640800") + packet,
                                      ethertype=0x88A8))
    case.comment("version 6 behind EtherType 0x0800, also with an IHL that is not 5")
    case.to_host("not_ipv4", 0, ether(port_mac(0), HOST_A, ipv4(src, SERVER, UDP, segment,
                                                                version=6)))
    case.to_host("not_ipv4", 4, ether(port_mac(4), NEXT_HOP[4],
                                      ipv4(SERVER, PUBLIC[0], UDP, segment, version=6, ihl=7,
                                           header_error=3)))
    cases.append(case.finish())

    case = Case("classify_header", "steps 4 and 5, options, header checksum and total length")
    configure(case)
    nop = b"\x01\x01\x01\x00"
    case.comment("IHL 6 with a valid checksum, then with a wrong one, which step 4 still takes")
    case.to_host("ip_options", 0, out_frame(0, src, SERVER, UDP, segment, ihl=6, options=nop))
    case.to_host("ip_options", 0, out_frame(0, src, SERVER, UDP, segment, ihl=6, options=nop,
                                            header_error=1))
    case.to_host("ip_options", 4, ether(port_mac(4), NEXT_HOP[4],
                                        ipv4(SERVER, PUBLIC[0], UDP, segment, ihl=7,
                                             options=nop + nop)))
    case.comment("IHL 4 is not 5 either")
    case.to_host("ip_options", 0, out_frame(0, src, SERVER, UDP, segment, ihl=4))
    case.comment("wrong header checksum, also on a fragment and a multicast destination")
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, UDP, segment, header_error=1))
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, UDP, segment, frag=0x2000,
                                                header_error=0x100))
    case.dropped("drop_malformed", 5, ether(port_mac(5), NEXT_HOP[5],
                                            ipv4(SERVER, "239.1.2.3", UDP, segment,
                                                 header_error=7)))
    case.comment("total length 19, and a total length past the end of the frame")
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, UDP, segment, total=19))
    frame = out_frame(0, src, SERVER, UDP, udp(5000, 53, payload(20)))
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, UDP, udp(5000, 53, payload(20)),
                                                total=len(frame) - 14 + 1))
    case.dropped("drop_malformed", 4, ether(port_mac(4), NEXT_HOP[4],
                                            ipv4(SERVER, PUBLIC[0], TCP, tcp(443, 5000),
                                                 total=100)))
    cases.append(case.finish())

    case = Case("classify_fragment", "step 6, MF and offset decide, DF and the reserved bit do not")
    configure(case)
    case.to_host("fragment", 0, out_frame(0, src, SERVER, UDP, segment, frag=0x2000))
    case.to_host("fragment", 0, out_frame(0, src, SERVER, UDP, segment, frag=0x00B9))
    case.to_host("fragment", 0, out_frame(0, src, SERVER, UDP, segment, frag=0x6000))
    case.to_host("fragment", 4, ether(port_mac(4), NEXT_HOP[4],
                                      ipv4(SERVER, PUBLIC[0], UDP, segment, frag=0x1FFF),
                                      trailer=b"\x11\x22\x33"))
    case.comment("a fragment is found before a broadcast destination and before TTL")
    case.to_host("fragment", 0, out_frame(0, src, "255.255.255.255", UDP, segment, frag=0x2000))
    case.to_host("fragment", 0, out_frame(0, src, SERVER, UDP, segment, frag=0x2000, ttl=1))
    case.to_host("fragment", 4, ether(port_mac(4), NEXT_HOP[4],
                                      ipv4(SERVER, "10.9.9.9", UDP, segment, frag=0x0001, ttl=0)))
    case.comment("DF alone and the reserved bit alone are not fragments")
    frame = out_frame(0, src, SERVER, UDP, segment, frag=0x4000)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, frag=0x4000,
                                                ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = out_frame(0, src, SERVER, UDP, segment, frag=0x8000, ident=0x4A11)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, frag=0x8000,
                                                ttl=63, ident=0x4A11))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    cases.append(case.finish())

    case = Case("classify_ip_destination", "step 7, limited broadcast and multicast destinations")
    configure(case)
    case.to_host("broadcast", 0, out_frame(0, src, "255.255.255.255", UDP, udp(68, 67, payload(8))))
    case.to_host("multicast", 0, out_frame(0, src, "224.0.0.1", UDP, segment))
    case.to_host("multicast", 0, out_frame(0, src, "239.255.255.250", UDP, segment))
    case.to_host("multicast", 7, ether(port_mac(7), NEXT_HOP[7],
                                       ipv4(SERVER, "224.0.0.5", 89, payload(24))))
    case.comment("step 7 comes before TTL and before policy")
    case.to_host("multicast", 0, out_frame(0, src, "224.0.0.251", UDP, segment, ttl=1))
    case.to_host("broadcast", 1, out_frame(1, "10.0.0.1", "255.255.255.255", UDP, segment))
    case.comment("240.0.0.0/4 and a subnet broadcast address are handled as unicast")
    frame = out_frame(0, src, "240.0.0.1", UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], "240.0.0.1", UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = out_frame(0, src, "100.64.3.255", UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], "100.64.3.255", UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    cases.append(case.finish())

    case = Case("classify_ttl", "step 8, TTL 0 and 1 go to the host, TTL 2 leaves with TTL 1")
    configure(case)
    case.to_host("ttl", 0, out_frame(0, src, SERVER, UDP, segment, ttl=0))
    case.to_host("ttl", 0, out_frame(0, src, SERVER, UDP, segment, ttl=1))
    case.to_host("ttl", 4, ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP,
                                                                 segment, ttl=1)))
    case.comment("TTL comes before policy, to-box and protocol checks")
    case.to_host("ttl", 0, out_frame(0, "10.1.1.1", SERVER, UDP, segment, ttl=1))
    case.to_host("ttl", 0, out_frame(0, src, GATEWAY[0], UDP, segment, ttl=1))
    case.to_host("ttl", 4, ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, "10.9.9.9", UDP,
                                                                 segment, ttl=0)))
    case.to_host("ttl", 0, out_frame(0, src, SERVER, 47, payload(30), ttl=1))
    frame = out_frame(0, src, SERVER, UDP, segment, ttl=2)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=1))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = out_frame(0, src, SERVER, UDP, segment, ttl=255)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=254))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    cases.append(case.finish())
    return cases


# step 9

def cases_policy():
    cases = []
    segment = udp(5000, 53, payload(10))

    case = Case("policy_subscriber_prefix", "step 9, source prefix of each subscriber port")
    configure(case)
    case.comment("last and first address outside the 100.64.0.0/22 prefix of port 0")
    case.dropped("drop_policy", 0, out_frame(0, "100.64.4.0", SERVER, UDP, segment))
    case.dropped("drop_policy", 0, out_frame(0, "100.63.255.255", SERVER, UDP, segment))
    case.comment("another port's prefix is not allowed")
    case.dropped("drop_policy", 1, out_frame(1, "100.64.0.9", SERVER, UDP, segment))
    case.comment("a forbidden source to the gateway is dropped, not sent to the host")
    case.dropped("drop_policy", 0, out_frame(0, "192.168.1.2", GATEWAY[0], UDP, segment))
    case.dropped("drop_policy", 0, out_frame(0, "192.168.1.2", PUBLIC[0], ICMP,
                                             icmp(8, ident=7)))
    case.comment("policy comes before the protocol checks")
    case.dropped("drop_policy", 2, out_frame(2, "100.64.1.1", SERVER, 47, payload(30)))
    case.dropped("drop_policy", 3, out_frame(3, "100.64.1.1", SERVER, TCP, tcp(80, 80, cut=10)))
    case.comment("first and last address of the prefix are allowed")
    frame = out_frame(0, "100.64.3.255", SERVER, UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = out_frame(3, "100.64.12.0", SERVER, UDP, segment)
    sent = ether(NEXT_HOP[7], port_mac(7), ipv4(PUBLIC[3], SERVER, UDP, segment, ttl=63))
    case.forwarded(3, frame, 7, translated(sent, frame))
    case.outbound_new(3)
    cases.append(case.finish())

    case = Case("policy_prefix_masked", "the prefix register is masked before the comparison")
    for index, addr in enumerate(PUBLIC):
        case.add("ext_addr %d %s" % (index, addr))
    case.add("next_hop_mac 5 %s" % NEXT_HOP[5])
    case.add("sub_prefix 1 10.20.30.40")
    case.add("sub_mask 1 255.255.0.0")
    frame = out_frame(1, "10.20.200.1", SERVER, UDP, segment)
    sent = ether(NEXT_HOP[5], port_mac(5), ipv4(PUBLIC[1], SERVER, UDP, segment, ttl=63))
    case.forwarded(1, frame, 5, translated(sent, frame))
    case.outbound_new(1)
    case.dropped("drop_policy", 1, out_frame(1, "10.21.30.40", SERVER, UDP, segment))
    case.comment("a prefix under a zero mask allows every source")
    case.add("sub_prefix 2 10.0.0.0")
    case.add("next_hop_mac 6 %s" % NEXT_HOP[6])
    frame = out_frame(2, "192.168.7.7", SERVER, UDP, segment)
    sent = ether(NEXT_HOP[6], port_mac(6), ipv4(PUBLIC[2], SERVER, UDP, segment, ttl=63))
    case.forwarded(2, frame, 6, translated(sent, frame))
    case.outbound_new(2)
    case.comment("the reset prefix and mask of port 0 allow every source, the reset next hop is zero")
    frame = out_frame(0, "172.16.5.4", SERVER, UDP, segment)
    sent = ether("00:00:00:00:00:00", port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    cases.append(case.finish())

    case = Case("policy_to_box", "step 9, frames for the gateway and the public addresses")
    configure(case)
    src = "100.64.1.23"
    case.to_host("to_box", 0, out_frame(0, src, GATEWAY[0], UDP, udp(5000, 53, payload(10))))
    case.to_host("to_box", 0, out_frame(0, src, GATEWAY[0], ICMP, icmp(8, ident=0x77,
                                                                      data=payload(8))))
    case.comment("every public address is the box, from any subscriber port")
    for index in range(4):
        case.to_host("to_box", 0, out_frame(0, src, PUBLIC[index], TCP, tcp(5000, 80)))
    case.to_host("to_box", 2, out_frame(2, "100.64.9.9", PUBLIC[0], UDP, segment))
    case.comment("to-box comes before the protocol checks")
    case.to_host("to_box", 0, out_frame(0, src, GATEWAY[0], ICMP, icmp(3, 3, 0, 0, payload(28))))
    case.to_host("to_box", 0, out_frame(0, src, GATEWAY[0], 47, payload(12)))
    case.to_host("to_box", 0, out_frame(0, src, PUBLIC[1], TCP, tcp(5000, 80, cut=8)))
    case.comment("the gateway of another port is not the box on port 0")
    frame = out_frame(0, src, GATEWAY[1], UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], GATEWAY[1], UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    cases.append(case.finish())

    case = Case("policy_provider", "step 9 on provider ports, public addresses and echo requests")
    configure(case)
    case.dropped("drop_ip_not_ours", 4, ether(port_mac(4), NEXT_HOP[4],
                                              ipv4(SERVER, "198.51.100.14", UDP, segment)))
    case.dropped("drop_ip_not_ours", 5, ether(port_mac(5), NEXT_HOP[5],
                                              ipv4(SERVER, GATEWAY[0], UDP, segment)))
    case.comment("not ours is found before the protocol and length checks")
    case.dropped("drop_ip_not_ours", 6, ether(port_mac(6), NEXT_HOP[6],
                                              ipv4(SERVER, "100.64.1.23", TCP, tcp(80, 5000, cut=6))))
    case.dropped("drop_ip_not_ours", 7, ether(port_mac(7), NEXT_HOP[7],
                                              ipv4(SERVER, "10.0.0.1", ICMP, icmp(8, ident=1))))
    case.comment("an echo request to any public address, on any provider port")
    for index in range(4):
        case.to_host("to_box", 4 + index, ether(port_mac(4 + index), NEXT_HOP[4 + index],
                                                ipv4(SERVER, PUBLIC[3 - index], ICMP,
                                                     icmp(8, ident=0x300 + index,
                                                          data=payload(24)))))
    case.comment("a short echo request still goes to the host")
    case.to_host("to_box", 4, ether(port_mac(4), NEXT_HOP[4],
                                    ipv4(SERVER, PUBLIC[0], ICMP, icmp(8, ident=5)[:7])))
    short = ipv4(SERVER, PUBLIC[0], ICMP, b"", total=20)
    case.to_host("to_box", 4, ether(port_mac(4), NEXT_HOP[4], short + b"\x08\x00\x12\x34"))
    case.comment("other protocols to a public address reach step 10")
    case.to_host("other_proto", 4, ether(port_mac(4), NEXT_HOP[4],
                                         ipv4(SERVER, PUBLIC[0], 50, payload(40))))
    cases.append(case.finish())

    case = Case("policy_duplicate_public", "two registers with one address give the lower index")
    configure(case)
    case.add("ext_addr 2 %s" % PUBLIC[1])
    case.add("neighbour 100.64.5.8 %s" % HOST_B)
    case.bind(UDP, "100.64.5.8", 6000, 1, 1, 6000)
    reply = udp(53, 6000, payload(16, 3))
    frame = ether(port_mac(6), NEXT_HOP[6], ipv4(SERVER, PUBLIC[1], UDP, reply))
    sent = ether(HOST_B, port_mac(1), ipv4(SERVER, "100.64.5.8", UDP, reply, ttl=63))
    case.forwarded(6, frame, 1, translated(sent, frame))
    case.hit(6)
    cases.append(case.finish())
    return cases


# step 10

def cases_protocols():
    cases = []
    src = "100.64.1.23"

    case = Case("protocol_other", "step 10, protocols other than TCP, UDP and ICMP")
    configure(case)
    for proto in (0, 2, 4, 41, 47, 50, 132, 255):
        case.to_host("other_proto", 0, out_frame(0, src, SERVER, proto, payload(24, proto)))
    case.to_host("other_proto", 5, ether(port_mac(5), NEXT_HOP[5],
                                         ipv4(SERVER, PUBLIC[1], 47, payload(8))))
    cases.append(case.finish())

    case = Case("protocol_short_l4", "step 10, total length too short for the rewritten fields")
    configure(case)
    case.comment("TCP needs 38 bytes, UDP and ICMP 28")
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, TCP, tcp(5000, 80, cut=17)))
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, TCP, tcp(5000, 80, cut=8)))
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, UDP, udp(5000, 53)[:7]))
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, ICMP, icmp(8, ident=9)[:7]))
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, UDP, b"", total=20))
    case.comment("an ICMP error shorter than 8 bytes is dropped whatever its type")
    case.dropped("drop_malformed", 0, out_frame(0, src, SERVER, ICMP, icmp(3, 3)[:7]))
    case.dropped("drop_malformed", 4, ether(port_mac(4), NEXT_HOP[4],
                                            ipv4(SERVER, PUBLIC[0], ICMP, icmp(11)[:6])))
    case.dropped("drop_malformed", 4, ether(port_mac(4), NEXT_HOP[4],
                                            ipv4(SERVER, PUBLIC[0], ICMP, icmp(0, ident=9)[:7])))
    case.dropped("drop_malformed", 4, ether(port_mac(4), NEXT_HOP[4],
                                            ipv4(SERVER, PUBLIC[0], TCP, tcp(80, 5000, cut=17))))
    case.dropped("drop_malformed", 5, ether(port_mac(5), NEXT_HOP[5],
                                            ipv4(SERVER, PUBLIC[1], UDP, udp(53, 5000)[:4])))
    case.comment("the total length decides, not the padded frame length")
    frame = out_frame(0, src, SERVER, TCP, tcp(5000, 80, cut=17))
    case.dropped("drop_malformed", 0, frame[:51] + b"\x55" * 9)
    case.comment("exactly long enough, TCP 38 and UDP 28, both forwarded")
    short_tcp = tcp(5000, 80, cut=18)
    frame = out_frame(0, src, SERVER, TCP, short_tcp)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP, short_tcp, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    empty = udp(5001, 53)
    frame = out_frame(0, src, SERVER, UDP, empty)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, empty, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    cases.append(case.finish())

    case = Case("protocol_fields_unchecked", "the TCP data offset and the UDP length are not checked")
    configure(case)
    segment = tcp(5002, 80, payload(12), flags=0xF018)
    frame = out_frame(0, src, SERVER, TCP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    segment = tcp(5003, 80, payload(12), flags=0x0002)
    frame = out_frame(0, src, SERVER, TCP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    for number, length in enumerate((0, 7, 0xFFFF)):
        segment = udp(5004 + number, 53, payload(12, number), length=length)
        frame = out_frame(0, src, SERVER, UDP, segment)
        sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
        case.forwarded(0, frame, 4, translated(sent, frame))
        case.outbound_new(0)
    cases.append(case.finish())

    case = Case("protocol_icmp_types", "ICMP errors, other messages and the query directions")
    configure(case)
    quoted = ipv4(PUBLIC[0], SERVER, UDP, udp(5000, 53, payload(4)))[:28]
    for kind in (3, 4, 5, 11, 12):
        case.to_host("icmp_error", 0, out_frame(0, src, SERVER, ICMP, icmp(kind, 1, 0, 0, quoted)))
    for kind in (3, 11):
        case.to_host("icmp_error", 4, ether(port_mac(4), NEXT_HOP[4],
                                            ipv4(SERVER, PUBLIC[0], ICMP,
                                                 icmp(kind, 0, 0, 0, quoted))))
    case.comment("echo reply outbound, echo request inbound and other types")
    case.to_host("icmp_other", 0, out_frame(0, src, SERVER, ICMP, icmp(0, ident=0x1234)))
    case.to_host("icmp_other", 0, out_frame(0, src, SERVER, ICMP, icmp(13, ident=0x1234,
                                                                      data=payload(12))))
    case.to_host("icmp_other", 0, out_frame(0, src, SERVER, ICMP, icmp(9)))
    case.to_host("icmp_other", 0, out_frame(0, src, SERVER, ICMP, icmp(2)))
    case.to_host("icmp_other", 4, ether(port_mac(4), NEXT_HOP[4],
                                        ipv4(SERVER, PUBLIC[0], ICMP, icmp(14, ident=3))))
    case.to_host("icmp_other", 4, ether(port_mac(4), NEXT_HOP[4],
                                        ipv4(SERVER, PUBLIC[0], ICMP, icmp(10))))
    case.to_host("to_box", 5, ether(port_mac(5), NEXT_HOP[5],
                                    ipv4(SERVER, PUBLIC[1], ICMP, icmp(8, ident=0x1234))))
    cases.append(case.finish())
    return cases


# steps 11 and 12

def cases_outbound():
    cases = []
    src = "100.64.1.23"

    case = Case("outbound_udp_new_and_hit", "a miss inserts, the next frames of the flow hit")
    configure(case)
    case.add("port_range 41000 41001")
    for number in range(3):
        segment = udp(41000, 53, payload(20 + 7 * number, number))
        frame = out_frame(0, src, SERVER, UDP, segment, ident=0x100 + number)
        sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63,
                                                    ident=0x100 + number))
        case.forwarded(0, frame, 4, translated(sent, frame))
        if number == 0:
            case.outbound_new(0)
        else:
            case.hit(0)
    case.comment("the same port over TCP is another binding, and one bitmap per address")
    case.comment("serves every protocol, so it gets 41001")
    segment = tcp(41000, 443, payload(11))
    frame = out_frame(0, src, SERVER, TCP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP,
                                                tcp(41001, 443, payload(11)), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("another destination uses the same binding, endpoint-independent mapping")
    segment = udp(41000, 123, payload(48, 2))
    frame = out_frame(0, src, SERVER_B, UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER_B, UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    case.comment("inbound from a third host reaches the binding, endpoint-independent filtering")
    case.add("neighbour %s %s" % (src, HOST_A))
    segment = udp(9999, 41000, payload(30, 4))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4("192.0.2.99", PUBLIC[0], UDP, segment))
    sent = ether(HOST_A, port_mac(0), ipv4("192.0.2.99", src, UDP, segment, ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    cases.append(case.finish())

    case = Case("outbound_host_binding", "a binding made by the host serves outbound frames")
    configure(case, policy=False)
    case.bind(TCP, src, 2222, 0, 0, 2222)
    segment = tcp(2222, 22, payload(9))
    frame = out_frame(0, src, SERVER, TCP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    case.comment("a binding lives on the internal key, so another subscriber port hits it too")
    frame = out_frame(1, src, SERVER, TCP, segment, mac_src=HOST_B)
    case.forwarded(1, frame, 4, translated(sent, frame))
    case.hit(1)
    case.comment("after a host delete the flow misses and inserts again")
    case.add("unbind tcp %s 2222" % src)
    case.count("global", "host_deletes")
    frame = out_frame(0, src, SERVER, TCP, segment)
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    cases.append(case.finish())

    case = Case("outbound_port_preservation", "the internal port is kept when free and in range")
    configure(case)
    case.add("neighbour %s %s" % (src, HOST_A))
    case.add("neighbour 100.64.1.24 %s" % HOST_B)
    case.add("neighbour 100.64.5.24 %s" % HOST_C)
    case.add("port_range 5000 5001")
    case.comment("first binding keeps 5000")
    segment = udp(5000, 53, payload(14))
    frame = out_frame(0, src, SERVER, UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("a second host on the same address finds 5000 taken and gets 5001")
    frame = out_frame(0, "100.64.1.24", SERVER, UDP, segment, mac_src=HOST_B)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP,
                                                udp(5001, 53, payload(14)), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("port 5000 on public address 1 is still free")
    frame = out_frame(1, "100.64.5.24", SERVER, UDP, segment, mac_src=HOST_C)
    sent = ether(NEXT_HOP[5], port_mac(5), ipv4(PUBLIC[1], SERVER, UDP, segment, ttl=63))
    case.forwarded(1, frame, 5, translated(sent, frame))
    case.outbound_new(1)
    case.comment("replies reach each host through its own port")
    for ext_port, host, mac_host, sub, public in ((5000, src, HOST_A, 0, 0),
                                                  (5001, "100.64.1.24", HOST_B, 0, 0),
                                                  (5000, "100.64.5.24", HOST_C, 1, 1)):
        reply = udp(53, ext_port, payload(10, ext_port & 0xFF))
        frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[public], UDP, reply))
        sent = ether(mac_host, port_mac(sub), ipv4(SERVER, host, UDP,
                                                   udp(53, 5000, payload(10, ext_port & 0xFF)),
                                                   ttl=63))
        case.forwarded(4, frame, sub, translated(sent, frame))
        case.hit(4)
    cases.append(case.finish())

    case = Case("outbound_port_range", "ports outside the range, a full range and an empty range")
    configure(case)
    case.add("port_range 6000 6000")
    case.comment("internal port 80 is below the range and becomes 6000")
    segment = tcp(80, 8080, payload(5))
    frame = out_frame(0, src, SERVER, TCP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP,
                                                tcp(6000, 8080, payload(5)), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("the only port is taken, so the next new flow fails and goes to the host")
    frame = out_frame(0, src, SERVER, TCP, tcp(81, 8080, payload(5)))
    case.to_host("insert_fail", 0, frame)
    case.outbound_fail(0, "insert_fail_port")
    case.comment("a new range applies to later inserts, the binding keeps its port")
    case.add("port_range 7000 7000")
    frame = out_frame(0, src, SERVER, TCP, segment)
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    segment = tcp(81, 8080, payload(5))
    frame = out_frame(0, src, SERVER, TCP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP,
                                                tcp(7000, 8080, payload(5)), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("internal port 65535 above the range")
    case.add("port_range 1024 1024")
    segment = udp(65535, 53, payload(6))
    frame = out_frame(0, src, SERVER, UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP,
                                                udp(1024, 53, payload(6)), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    cases.append(case.finish())

    case = Case("outbound_egress_map", "egress and public address from the address maps")
    configure(case)
    case.comment("reset maps, subscriber port p leaves on provider port 4 + p")
    for sub in range(4):
        host = "100.64.%d.7" % (4 * sub + 1)
        segment = udp(30000 + sub, 53, payload(12, sub))
        frame = out_frame(sub, host, SERVER, UDP, segment)
        sent = ether(NEXT_HOP[4 + sub], port_mac(4 + sub),
                     ipv4(PUBLIC[sub], SERVER, UDP, segment, ttl=63))
        case.forwarded(sub, frame, 4 + sub, translated(sent, frame))
        case.outbound_new(sub)
    cases.append(case.finish())

    case = Case("outbound_egress_map_changed", "subscriber 0 on address 3, owned by port 6")
    configure(case)
    case.add("sub_addr_index 0 3")
    case.add("sub_addr_index 2 3")
    case.add("addr_owner 3 6")
    case.add("addr_owner 2 4")
    case.add("port_mac 6 02:5e:10:00:00:06")
    case.add("port_mac 0 02:5e:10:00:00:00")
    case.add("neighbour %s %s" % (src, HOST_A))
    segment = tcp(50123, 443, payload(33))
    frame = ether("02:5e:10:00:00:00", HOST_A, ipv4(src, SERVER, TCP, segment))
    sent = ether(NEXT_HOP[6], "02:5e:10:00:00:06", ipv4(PUBLIC[3], SERVER, TCP, segment, ttl=63))
    case.forwarded(0, frame, 6, translated(sent, frame))
    case.outbound_new(0)
    case.comment("port 2 shares address 3 and its owner")
    segment = tcp(50124, 443, payload(17))
    frame = out_frame(2, "100.64.9.1", SERVER, TCP, segment, mac_src=HOST_B)
    sent = ether(NEXT_HOP[6], "02:5e:10:00:00:06", ipv4(PUBLIC[3], SERVER, TCP, segment, ttl=63))
    case.forwarded(2, frame, 6, translated(sent, frame))
    case.outbound_new(2)
    case.comment("address 1 keeps its reset owner, port 5")
    segment = udp(777, 53, payload(9))
    case.add("port_range 777 777")
    frame = out_frame(1, "100.64.5.1", SERVER, UDP, segment)
    sent = ether(NEXT_HOP[5], port_mac(5), ipv4(PUBLIC[1], SERVER, UDP, segment, ttl=63))
    case.forwarded(1, frame, 5, translated(sent, frame))
    case.outbound_new(1)
    case.comment("a reply may arrive on any provider port and leaves on the binding's port")
    reply = tcp(443, 50123, payload(21, 8), flags=0x5010)
    frame = ether(port_mac(7), NEXT_HOP[7], ipv4(SERVER, PUBLIC[3], TCP, reply))
    sent = ether(HOST_A, "02:5e:10:00:00:00", ipv4(SERVER, src, TCP, reply, ttl=63))
    case.forwarded(7, frame, 0, translated(sent, frame))
    case.hit(7)
    case.comment("address 0 is no longer used, so a reply to it misses")
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], TCP, reply))
    case.dropped("drop_inbound_miss", 4, frame)
    case.miss(4)
    cases.append(case.finish())
    return cases


def cases_port_range_empty():
    src = "100.64.1.23"
    case = Case("outbound_port_range_empty", "low above high, every insert that needs a port fails")
    configure(case)
    case.add("neighbour %s %s" % (src, HOST_A))
    case.bind(UDP, src, 9100, 0, 0, 9100)
    case.add("port_range 9000 8999")
    frame = out_frame(1, "100.64.5.5", SERVER, UDP, udp(9000, 53, payload(6)))
    case.to_host("insert_fail", 1, frame)
    case.outbound_fail(1, "insert_fail_port")
    frame = out_frame(0, src, SERVER, ICMP, icmp(8, ident=9000, data=payload(16)))
    case.to_host("insert_fail", 0, frame)
    case.outbound_fail(0, "insert_fail_port")
    case.comment("a binding made before the write still serves its flow")
    segment = udp(9100, 53, payload(6))
    frame = out_frame(0, src, SERVER, UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    return [case.finish()]


def cases_inbound():
    cases = []
    host = "100.64.1.23"

    case = Case("inbound_miss_and_hit", "inbound misses are dropped, hits are translated")
    configure(case)
    reply = udp(53, 40000, payload(18))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, reply))
    case.dropped("drop_inbound_miss", 4, frame)
    case.miss(4)
    case.bind(UDP, host, 40000, 0, 0, 40000)
    case.add("neighbour %s %s" % (host, HOST_A))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, UDP, reply, ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    case.comment("another protocol, another public address or another port misses")
    case.dropped("drop_inbound_miss", 4, ether(port_mac(4), NEXT_HOP[4],
                                               ipv4(SERVER, PUBLIC[0], TCP,
                                                    tcp(53, 40000, payload(4)))))
    case.dropped("drop_inbound_miss", 4, ether(port_mac(4), NEXT_HOP[4],
                                               ipv4(SERVER, PUBLIC[1], UDP, reply)))
    case.dropped("drop_inbound_miss", 4, ether(port_mac(4), NEXT_HOP[4],
                                               ipv4(SERVER, PUBLIC[0], UDP,
                                                    udp(40000, 53, payload(18)))))
    case.miss(4)
    case.miss(4)
    case.miss(4)
    case.comment("the hit comes from the destination port, the source port is free")
    reply = udp(40000, 40000, payload(18, 1))
    frame = ether(port_mac(5), NEXT_HOP[5], ipv4(SERVER_B, PUBLIC[0], UDP, reply))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER_B, host, UDP, reply, ttl=63))
    case.forwarded(5, frame, 0, translated(sent, frame))
    case.hit(5)
    case.comment("after the host delete the reply misses")
    case.add("unbind udp %s 40000" % host)
    case.count("global", "host_deletes")
    case.dropped("drop_inbound_miss", 5, frame)
    case.miss(5)
    cases.append(case.finish())

    case = Case("inbound_binding_fields", "the record, not the port maps, gives address and egress")
    configure(case)
    case.add("neighbour 100.64.9.77 %s" % HOST_B)
    case.bind(UDP, "100.64.9.77", 7100, 2, 0, 7100)
    reply = udp(4500, 7100, payload(26, 2))
    frame = ether(port_mac(6), NEXT_HOP[6], ipv4(SERVER, PUBLIC[0], UDP, reply))
    sent = ether(HOST_B, port_mac(2), ipv4(SERVER, "100.64.9.77", UDP, reply, ttl=63))
    case.forwarded(6, frame, 2, translated(sent, frame))
    case.hit(6)
    case.dropped("drop_inbound_miss", 6, ether(port_mac(6), NEXT_HOP[6],
                                               ipv4(SERVER, PUBLIC[2], UDP, reply)))
    case.miss(6)
    case.comment("outbound from port 2 takes address 0 and its owner, port 4")
    segment = udp(7100, 4500, payload(26, 3))
    frame = out_frame(2, "100.64.9.77", SERVER, UDP, segment, mac_src=HOST_B)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    case.forwarded(2, frame, 4, translated(sent, frame))
    case.hit(2)
    cases.append(case.finish())

    case = Case("inbound_tcp_translation", "inbound TCP with a changed port, every field")
    configure(case)
    case.add("port_range 61000 61000")
    case.add("neighbour 100.64.13.200 %s" % HOST_C)
    case.add("port_mac 3 02:5e:10:00:00:03")
    segment = tcp(1234, 80, payload(40, 6), seq=0x11111111, ack=0)
    frame = ether("02:5e:10:00:00:03", HOST_C, ipv4("100.64.13.200", SERVER, TCP, segment,
                                                    ident=0xBEEF, tos=0x28))
    sent = ether(NEXT_HOP[7], port_mac(7), ipv4(PUBLIC[3], SERVER, TCP,
                                                tcp(61000, 80, payload(40, 6), seq=0x11111111,
                                                    ack=0), ident=0xBEEF, tos=0x28, ttl=63))
    case.forwarded(3, frame, 7, translated(sent, frame))
    case.outbound_new(3)
    reply = tcp(80, 61000, payload(100, 7), seq=0x22222222, ack=0x11111139, flags=0x5012)
    frame = ether(port_mac(7), NEXT_HOP[7], ipv4(SERVER, PUBLIC[3], TCP, reply, ttl=50,
                                                 ident=0x0101, frag=0))
    sent = ether(HOST_C, "02:5e:10:00:00:03",
                 ipv4(SERVER, "100.64.13.200", TCP,
                      tcp(80, 1234, payload(100, 7), seq=0x22222222, ack=0x11111139,
                          flags=0x5012), ttl=49, ident=0x0101, frag=0))
    case.forwarded(7, frame, 3, translated(sent, frame))
    case.hit(7)
    cases.append(case.finish())
    return cases


def cases_icmp():
    cases = []
    host = "100.64.1.23"

    case = Case("icmp_query_identifier", "echo request out and reply in, identifier rewritten")
    configure(case)
    case.add("port_range 6000 6000")
    case.add("neighbour %s %s" % (host, HOST_A))
    data = payload(32, 0x61)
    frame = out_frame(0, host, SERVER, ICMP, icmp(8, 0, 0x0042, 1, data))
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, ICMP,
                                                icmp(8, 0, 6000, 1, data), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = out_frame(0, host, SERVER, ICMP, icmp(8, 0, 0x0042, 2, data))
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, ICMP,
                                                icmp(8, 0, 6000, 2, data), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    reply = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], ICMP,
                                                 icmp(0, 0, 6000, 1, data)))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, ICMP, icmp(0, 0, 0x0042, 1, data),
                                           ttl=63))
    case.forwarded(4, reply, 0, translated(sent, reply))
    case.hit(4)
    case.comment("an ICMP identifier and a UDP port of one value are separate keys")
    case.add("port_range 6001 6001")
    segment = udp(0x0042, 53, payload(8))
    frame = out_frame(0, host, SERVER, UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP,
                                                udp(6001, 53, payload(8)), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("a reply to the UDP port by ICMP misses")
    reply = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], ICMP,
                                                 icmp(0, 0, 6001, 1, data)))
    case.dropped("drop_inbound_miss", 4, reply)
    case.miss(4)
    case.comment("an inbound echo request for the bound identifier goes to the host")
    request = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], ICMP,
                                                   icmp(8, 0, 6000, 1, data)))
    case.to_host("to_box", 4, request)
    cases.append(case.finish())

    case = Case("icmp_short_query", "a 28-byte echo request and its reply, padded to 60 bytes")
    configure(case)
    case.add("port_range 100 100")
    case.add("neighbour %s %s" % (host, HOST_A))
    frame = ether(port_mac(0), HOST_A, ipv4(host, SERVER, ICMP, icmp(8, 0, 0xFFFF, 0xFFFF)),
                  pad=0xEE)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, ICMP,
                                                icmp(8, 0, 100, 0xFFFF), ttl=63))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    reply = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], ICMP, icmp(0, 0, 100, 0xFFFF)),
                  pad=0x00, trailer=b"\x99" * 6)
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, ICMP, icmp(0, 0, 0xFFFF, 0xFFFF),
                                           ttl=63))
    case.forwarded(4, reply, 0, translated(sent, reply))
    case.hit(4)
    cases.append(case.finish())
    return cases


# checksums, all computed from scratch

def solve_zero(build, pseudo=b""):
    """Put a 16-bit word in front of the payload so that the checksum computes to 0x0000.

    build(word) returns the segment for that leading payload word, which sits at an even offset."""
    word = 0xFFFF - ones_sum(pseudo + build(b"\x00\x00"))
    segment = build(struct.pack("!H", word))
    assert checksum(pseudo + segment) == 0
    return struct.pack("!H", word)


def pseudo_header(src, dst, proto, length):
    return ip(src) + ip(dst) + struct.pack("!BBH", 0, proto, length)


def solve_udp_zero(src, dst, sport, dport, body):
    """Payload that makes the UDP checksum of this segment compute to 0x0000."""
    pseudo = pseudo_header(src, dst, UDP, 10 + len(body))
    return solve_zero(lambda word: udp(sport, dport, word + body), pseudo) + body


def solve_tcp_zero(src, dst, sport, dport, body):
    pseudo = pseudo_header(src, dst, TCP, 22 + len(body))
    return solve_zero(lambda word: tcp(sport, dport, word + body), pseudo) + body


def solve_icmp_zero(kind, ident, sequence, body):
    return solve_zero(lambda word: icmp(kind, 0, ident, sequence, word + body)) + body


def cases_checksums():
    cases = []
    host = "100.64.1.23"

    case = Case("checksum_udp_zero", "a zero UDP checksum stays zero in both directions")
    configure(case)
    case.add("port_range 7777 7777")
    case.add("neighbour %s %s" % (host, HOST_A))
    body = payload(25, 0x33)
    frame = out_frame(0, host, SERVER, UDP, udp(1900, 1900, body), l4_mode="zero")
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, udp(7777, 1900, body),
                                                ttl=63, l4_mode="zero"))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, udp(1900, 7777, body),
                                                 l4_mode="zero"))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, UDP, udp(1900, 1900, body), ttl=63,
                                           l4_mode="zero"))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    cases.append(case.finish())

    case = Case("checksum_udp_ffff", "a UDP checksum that updates to 0x0000 is sent as 0xFFFF")
    configure(case)
    case.add("port_range 4321 4321")
    case.add("neighbour %s %s" % (host, HOST_A))
    body = solve_udp_zero(PUBLIC[0], SERVER, 4321, 5060, payload(30, 0x44))
    frame = out_frame(0, host, SERVER, UDP, udp(5060, 5060, body))
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, udp(4321, 5060, body),
                                                ttl=63))
    assert sent[40:42] == b"\xff\xff"
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("inbound, with the odd byte count and the result 0xFFFF")
    body = solve_udp_zero(SERVER, host, 5060, 5060, payload(31, 0x45))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, udp(5060, 4321, body)))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, UDP, udp(5060, 5060, body), ttl=63))
    assert sent[40:42] == b"\xff\xff"
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    case.comment("a received 0xFFFF is a computed zero and updates like any other value")
    body = solve_udp_zero(SERVER, PUBLIC[0], 5060, 4321, payload(20, 0x46))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, udp(5060, 4321, body)))
    assert frame[40:42] == b"\xff\xff"
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, UDP, udp(5060, 5060, body), ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    cases.append(case.finish())

    case = Case("checksum_zero_result_kept", "TCP and ICMP results of 0x0000 are sent as 0x0000")
    configure(case)
    case.add("port_range 3000 3000")
    body = solve_tcp_zero(PUBLIC[0], SERVER, 3000, 25, payload(22, 0x51))
    frame = out_frame(0, host, SERVER, TCP, tcp(2525, 25, body))
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP, tcp(3000, 25, body),
                                                ttl=63))
    assert sent[50:52] == b"\x00\x00"
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.add("port_range 3001 3001")
    body = solve_icmp_zero(8, 3001, 77, payload(18, 0x52))
    frame = out_frame(0, host, SERVER, ICMP, icmp(8, 0, 0x5EED, 77, body))
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, ICMP,
                                                icmp(8, 0, 3001, 77, body), ttl=63))
    assert sent[36:38] == b"\x00\x00"
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    cases.append(case.finish())

    case = Case("checksum_wrong_stays_wrong", "a wrong TCP or UDP checksum stays wrong by as much")
    configure(case)
    case.add("port_range 4000 4000")
    case.add("neighbour %s %s" % (host, HOST_A))
    body = payload(64, 0x71)
    frame = out_frame(0, host, SERVER, TCP, tcp(33000, 443, body), l4_error=1)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, TCP, tcp(4000, 443, body),
                                                ttl=63, l4_error=1))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], TCP, tcp(443, 4000, body),
                                                 l4_error=0x1234))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, TCP, tcp(443, 33000, body), ttl=63,
                                           l4_error=0x1234))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    cases.append(case.finish())

    case = Case("checksum_carries", "address and port words chosen to carry in every sum")
    for index, addr in enumerate(["255.255.255.254", "254.255.255.255", "198.51.100.12",
                                  "198.51.100.13"]):
        case.add("ext_addr %d %s" % (index, addr))
    case.add("next_hop_mac 4 %s" % NEXT_HOP[4])
    case.add("port_range 65534 65534")
    case.add("neighbour 0.0.0.1 %s" % HOST_A)
    body = payload(19, 0xF0)
    frame = out_frame(0, "0.0.0.1", "255.255.255.253", UDP, udp(1, 0xFFFF, body), ttl=255,
                      ident=0xFFFF, tos=0xFF)
    sent = ether(NEXT_HOP[4], port_mac(4),
                 ipv4("255.255.255.254", "255.255.255.253", UDP, udp(65534, 0xFFFF, body),
                      ttl=254, ident=0xFFFF, tos=0xFF))
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4("255.255.255.253", "255.255.255.254", TCP,
                                                 tcp(0xFFFF, 65534, body), ttl=2, tos=0xFF))
    case.dropped("drop_inbound_miss", 4, frame)
    case.miss(4)
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4("255.255.255.253", "255.255.255.254", UDP,
                                                 udp(0xFFFF, 65534, body), ttl=2, tos=0xFF))
    sent = ether(HOST_A, port_mac(0), ipv4("255.255.255.253", "0.0.0.1", UDP,
                                           udp(0xFFFF, 1, body), ttl=1, tos=0xFF))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    cases.append(case.finish())

    case = Case("checksum_tcp_many", "TCP checksums over a spread of addresses, ports and lengths")
    configure(case, policy=False)
    for number in range(8):
        inside = "10.%d.%d.%d" % (number * 29 % 256, (number * 71 + 3) % 256, number * 53 % 254 + 1)
        public = PUBLIC[number % 4]
        sub = number % 4
        internal = 1024 + number * 7919 % 60000
        case.add("port_range %d %d" % (40000 + number, 40000 + number))
        case.add("neighbour %s %s" % (inside, "02:00:c0:a8:00:%02x" % number))
        body = payload(number * 37 % 90, number * 13)
        segment = tcp(internal, 443, body, seq=0x9E3779B9 * number & 0xFFFFFFFF)
        frame = out_frame(sub, inside, SERVER, TCP, segment, ttl=3 + number * 30,
                          ident=number * 0x1111)
        sent = ether(NEXT_HOP[4 + sub], port_mac(4 + sub),
                     ipv4(public, SERVER, TCP,
                          tcp(40000 + number, 443, body, seq=0x9E3779B9 * number & 0xFFFFFFFF),
                          ttl=2 + number * 30, ident=number * 0x1111))
        case.forwarded(sub, frame, 4 + sub, translated(sent, frame))
        case.outbound_new(sub)
        reply = tcp(443, 40000 + number, body[::-1], flags=0x5011)
        frame = ether(port_mac(7 - sub), NEXT_HOP[7 - sub],
                      ipv4(SERVER_B, public, TCP, reply, ttl=100 + number))
        sent = ether("02:00:c0:a8:00:%02x" % number, port_mac(sub),
                     ipv4(SERVER_B, inside, TCP, tcp(443, internal, body[::-1], flags=0x5011),
                          ttl=99 + number))
        case.forwarded(7 - sub, frame, sub, translated(sent, frame))
        case.hit(7 - sub)
    cases.append(case.finish())
    return cases


# egress

def cases_egress():
    cases = []
    host = "100.64.1.23"

    case = Case("egress_padding_and_trailer", "received padding is kept up to 60, trailers go")
    configure(case)
    case.add("neighbour %s %s" % (host, HOST_A))
    case.comment("28-byte packet padded with 0xa5 by the sender")
    segment = udp(5353, 5353)
    frame = ether(port_mac(0), HOST_A, ipv4(host, SERVER, UDP, segment), pad=0xA5)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    assert len(sent) == 60
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.outbound_new(0)
    case.comment("the same packet with padding and a trailer past 60 bytes")
    frame = ether(port_mac(0), HOST_A, ipv4(host, SERVER, UDP, segment), pad=0x3C,
                  trailer=b"\xc3" * 30)
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    case.comment("a 46-byte packet fills the frame, the 4-byte trailer is cut")
    segment = udp(5353, 5353, payload(18))
    frame = ether(port_mac(0), HOST_A, ipv4(host, SERVER, UDP, segment), trailer=b"\xde\xad\xbe\xef")
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    assert len(sent) == 60
    case.forwarded(0, frame, 4, sent)
    case.hit(0)
    case.comment("a 47-byte packet with a long trailer leaves with 61 bytes")
    segment = udp(5353, 5353, payload(19))
    frame = ether(port_mac(0), HOST_A, ipv4(host, SERVER, UDP, segment), trailer=payload(200, 9))
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    assert len(sent) == 61
    case.forwarded(0, frame, 4, sent)
    case.hit(0)
    case.comment("inbound, a short reply with nonzero padding and a trailer")
    segment = udp(5353, 5353, b"\x01")
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, segment), pad=0x77,
                  trailer=b"\x88" * 10)
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, UDP, segment, ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    case.comment("an exception frame keeps its trailer")
    frame = ether(port_mac(0), HOST_A, ipv4(host, SERVER, UDP, segment, ttl=1), pad=0x77,
                  trailer=b"\x99" * 10)
    case.to_host("ttl", 0, frame)
    cases.append(case.finish())

    case = Case("egress_port_down", "a port that is down refuses translated and injected frames")
    configure(case)
    case.add("neighbour %s %s" % (host, HOST_A))
    segment = udp(6100, 53, payload(12))
    frame = out_frame(0, host, SERVER, UDP, segment)
    sent = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP, segment, ttl=63))
    case.add("port_down 4 1")
    case.comment("the insert is made before the egress refuses the frame")
    case.dropped("drop_egress", 0, frame)
    case.outbound_new(0)
    case.dropped("drop_egress", 0, frame)
    case.hit(0)
    case.comment("a port that is down on the provider side still leaves the other ports alone")
    segment_b = udp(6101, 53, payload(12))
    frame_b = out_frame(1, "100.64.5.1", SERVER, UDP, segment_b)
    sent_b = ether(NEXT_HOP[5], port_mac(5), ipv4(PUBLIC[1], SERVER, UDP, segment_b, ttl=63))
    case.forwarded(1, frame_b, 5, translated(sent_b, frame_b))
    case.outbound_new(1)
    case.comment("exceptions from a port go to the host whatever its egress state")
    case.to_host("to_box", 0, out_frame(0, host, GATEWAY[0], UDP, segment))
    case.add("port_down 4 0")
    case.forwarded(0, frame, 4, translated(sent, frame))
    case.hit(0)
    case.comment("inbound to a subscriber port that is down")
    case.add("port_down 0 1")
    reply = udp(53, 6100, payload(12, 1))
    frame = ether(port_mac(5), NEXT_HOP[5], ipv4(SERVER, PUBLIC[0], UDP, reply))
    case.dropped("drop_egress", 5, frame)
    case.hit(5)
    case.comment("a missing neighbour entry is found before the egress state")
    case.add("neighbour_remove %s" % host)
    case.to_host("no_neighbour", 5, frame)
    case.hit(5)
    case.comment("injected frames for a port that is down are counted and dropped")
    injected = ether(HOST_A, port_mac(0), bytes.fromhex("0001080006040002") + mac(port_mac(0))
                     + ip(GATEWAY[0]) + mac(HOST_A) + ip(host), ethertype=0x0806)
    case.inject(0, injected, refused=True)
    case.add("port_down 0 0")
    case.add("neighbour %s %s" % (host, HOST_A))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, host, UDP, udp(53, 6100, payload(12, 1)),
                                           ttl=63))
    case.forwarded(5, frame, 0, translated(sent, frame))
    case.hit(5)
    case.inject(0, injected)
    cases.append(case.finish())

    case = Case("egress_inject", "injected frames leave unchanged, short ones padded with zeros")
    configure(case)
    short = mac(NEXT_HOP[6]) + mac(port_mac(6)) + b"\x08\x06" + b"\x5a" * 10
    case.inject(6, short, sent=short + b"\x00" * (60 - len(short)))
    full = ether(NEXT_HOP[4], port_mac(4), ipv4(PUBLIC[0], SERVER, UDP,
                                                udp(1, 2, payload(100))), trailer=b"\xff" * 3)
    case.inject(4, full)
    case.comment("injected frames are not translated, whatever they hold")
    odd = ether("ff:ff:ff:ff:ff:ff", "02:00:00:00:00:02", ipv4(host, SERVER, UDP,
                                                               udp(1, 2), ttl=1))
    case.inject(2, odd)
    case.inject(7, b"\x00" * 14, sent=b"\x00" * 60)
    cases.append(case.finish())
    return cases


# neighbour table

def colliding_addresses():
    """Find three subscriber addresses A, B and C with one bank-0 index, B and C sharing their
    bank-1 index, and A's bank-1 index different from B's."""
    base = ip_value("100.64.0.0")
    a = base | (1 << 10) | 0x017
    index_a = neighbour_index(0, a)
    other_a = neighbour_index(1, a)
    found_b = None
    for tag in range((base >> 10) + 2, (base >> 10) + 4096):
        candidate = (tag << 10) | (index_a ^ neighbour_index(0, tag << 10))
        assert neighbour_index(0, candidate) == index_a
        if neighbour_index(1, candidate) == other_a:
            continue
        if found_b is None:
            found_b = candidate
            continue
        if neighbour_index(1, candidate) == neighbour_index(1, found_b):
            return a, found_b, candidate
    raise SystemExit("error: no colliding neighbour addresses found")


def cases_neighbour():
    cases = []

    case = Case("neighbour_two_hosts_one_port", "two subscribers behind one port, own addresses")
    configure(case)
    hosts = [("100.64.1.23", HOST_A, 7001), ("100.64.2.45", HOST_B, 7002)]
    for addr, address, port in hosts:
        case.add("neighbour %s %s" % (addr, address))
        case.bind(UDP, addr, port, 0, 0, port)
    for addr, address, port in hosts + hosts[::-1]:
        reply = udp(53, port, payload(16, port & 0xFF))
        frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, reply))
        sent = ether(address, port_mac(0), ipv4(SERVER, addr, UDP, reply, ttl=63))
        case.forwarded(4, frame, 0, translated(sent, frame))
        case.hit(4)
    case.comment("a rewritten entry takes effect for the next frame")
    case.add("neighbour 100.64.1.23 %s" % HOST_C)
    reply = udp(53, 7001, payload(16, 1))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, reply))
    sent = ether(HOST_C, port_mac(0), ipv4(SERVER, "100.64.1.23", UDP, reply, ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    cases.append(case.finish())

    case = Case("neighbour_missing", "an inbound hit without a neighbour entry goes to the host")
    configure(case)
    case.bind(TCP, "100.64.1.23", 8000, 0, 0, 8000)
    reply = tcp(80, 8000, payload(10))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], TCP, reply), trailer=b"\x01\x02")
    case.to_host("no_neighbour", 4, frame)
    case.hit(4)
    case.comment("an entry at the right index with another tag, and one with valid clear")
    addr = ip_value("100.64.1.23")
    for bank in (0, 1):
        case.add("neighbour_entry %d %d %s %d 1" % (bank, neighbour_index(bank, addr), HOST_B,
                                                     (addr >> 10) ^ 1))
    case.to_host("no_neighbour", 4, frame)
    case.hit(4)
    case.add("neighbour_entry 1 %d %s %d 0" % (neighbour_index(1, addr), HOST_B, addr >> 10))
    case.to_host("no_neighbour", 4, frame)
    case.hit(4)
    case.comment("an entry written directly into bank 1 is found")
    case.add("neighbour_entry 1 %d %s %d 1" % (neighbour_index(1, addr), HOST_B, addr >> 10))
    sent = ether(HOST_B, port_mac(0), ipv4(SERVER, "100.64.1.23", TCP, reply, ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    case.comment("a removed entry")
    case.add("neighbour_remove 100.64.1.23")
    case.to_host("no_neighbour", 4, frame)
    case.hit(4)
    cases.append(case.finish())

    case = Case("neighbour_banks", "bank 1 entries, a bank-0 collision and a relocation")
    configure(case, policy=False)
    a, b, c = colliding_addresses()
    case.comment("%s, %s and %s share bank-0 index %d, %s and %s share bank-1 index %d"
                 % (ip_text(a), ip_text(b), ip_text(c), neighbour_index(0, a), ip_text(b),
                    ip_text(c), neighbour_index(1, b)))
    hosts = [(ip_text(a), HOST_A, 9001), (ip_text(b), HOST_B, 9002)]
    for addr, address, port in hosts:
        case.add("neighbour %s %s" % (addr, address))
        case.bind(UDP, addr, port, 0, 0, port)
    case.comment("the second address went to bank 1")
    for addr, address, port in hosts:
        reply = udp(53, port, payload(16, port & 0xFF))
        frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, reply))
        sent = ether(address, port_mac(0), ipv4(SERVER, addr, UDP, reply, ttl=63))
        case.forwarded(4, frame, 0, translated(sent, frame))
        case.hit(4)
    case.comment("the third address moves the first to bank 1")
    hosts.append((ip_text(c), HOST_C, 9003))
    case.add("neighbour %s %s" % (ip_text(c), HOST_C))
    case.bind(UDP, ip_text(c), 9003, 0, 0, 9003)
    for addr, address, port in hosts:
        reply = udp(53, port, payload(16, port & 0xFF))
        frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, reply))
        sent = ether(address, port_mac(0), ipv4(SERVER, addr, UDP, reply, ttl=63))
        case.forwarded(4, frame, 0, translated(sent, frame))
        case.hit(4)
    case.comment("an address held in both banks uses bank 0")
    case.add("neighbour_bank 0 100.64.200.1 %s" % HOST_A)
    case.add("neighbour_bank 1 100.64.200.1 %s" % HOST_B)
    case.bind(UDP, "100.64.200.1", 9004, 0, 0, 9004)
    reply = udp(53, 9004, payload(16))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, reply))
    sent = ether(HOST_A, port_mac(0), ipv4(SERVER, "100.64.200.1", UDP, reply, ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    case.comment("an address written only into bank 1")
    case.add("neighbour_bank 1 100.64.200.2 %s" % HOST_C)
    case.bind(UDP, "100.64.200.2", 9005, 0, 0, 9005)
    reply = udp(53, 9005, payload(16))
    frame = ether(port_mac(4), NEXT_HOP[4], ipv4(SERVER, PUBLIC[0], UDP, reply))
    sent = ether(HOST_C, port_mac(0), ipv4(SERVER, "100.64.200.2", UDP, reply, ttl=63))
    case.forwarded(4, frame, 0, translated(sent, frame))
    case.hit(4)
    cases.append(case.finish())
    return cases


TOPICS = [
    ("rx_status", "receive status and frame length", cases_rx_status),
    ("classify", "classification steps 2 to 8", cases_classify),
    ("policy", "subscriber policy, traffic for the engine and provider addresses", cases_policy),
    ("protocols", "protocols, ICMP types and short layer-4 headers", cases_protocols),
    ("outbound", "outbound lookup, insert, port allocation and egress maps", cases_outbound),
    ("port_range_empty", "an empty external port range", cases_port_range_empty),
    ("inbound", "inbound lookup and translation", cases_inbound),
    ("icmp", "ICMP query translation", cases_icmp),
    ("checksums", "checksum updates", cases_checksums),
    ("egress", "egress length, ports that are down and injected frames", cases_egress),
    ("neighbour", "neighbour table", cases_neighbour),
]


def main():
    global NEIGHBOUR_TABLES
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-o", "--output", required=True, help="folder for the case files")
    args = parser.parse_args()

    NEIGHBOUR_TABLES = read_neighbour_hashes()
    total = 0
    for topic, title, build in TOPICS:
        name = os.path.join(args.output, "ref_%s.txt" % topic)
        cases = build()
        lines = ["# Generated by '%s'. Do not edit." % COMMAND, "# Reference cases, %s" % title]
        for case in cases:
            lines += case
        with open(name, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        total += len(cases)
        print("wrote %s, %d cases" % (name, len(cases)), flush=True)
    print("wrote %d cases in %d files" % (total, len(TOPICS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
