#!/usr/bin/env python3
"""Budget figures"""

import math

GRADES = {8: 93.75e6, 7: 75e6}
LINE = 1e9
RX_CLOCK = 125e6

# frame sizes
MIN_WIRE = 64 + 8 + 12
MAX_FRAME = 1518
RECORDS = 12288


def egress_words(length):
    return math.ceil(length / 4) + 2


def ingress_words(length):
    return math.ceil((length + 4) / 4) + 1


def section(title):
    print()
    print(title)
    print("-" * len(title))


failures = 0


def check(label, value, limit, unit):
    global failures
    verdict = "meets" if value <= limit else "MISSES"
    if value > limit:
        failures += 1
    print(f"  {label}: {value:,.0f} {unit} against {limit:,.0f} {unit}, {verdict}")


# lookup and lane rates
section("Lookup rate")
frame_time = MIN_WIRE * 8 / LINE
port_rate = 1 / frame_time
print(f"  minimum frame on the wire: {MIN_WIRE} bytes, {frame_time * 1e9:.0f} ns")
print(f"  per port: {port_rate / 1e6:.3f} Mpps, eight ports: {8 * port_rate / 1e6:.2f} M lookups/s")
for grade, core in GRADES.items():
    print(f"  grade {grade}: pipeline {4 * port_rate / 1e6:.2f} M/s of {core / 1e6:.2f} M/s "
          f"({400 * port_rate / core:.1f}%), pool port A {8 * port_rate / 1e6:.2f} M/s "
          f"({800 * port_rate / core:.1f}%), lane {core * frame_time:.1f} cycles per minimum frame, "
          f"transfer slot alone {core * 32 / 1e9:.2f} Gb/s, alternating {core * 16 / 1e9:.2f} Gb/s")

# insert rate
section("Insert rate")
target = 0.8 * RECORDS
print(f"  80% of {RECORDS} records: {target:,.0f} inserts, {target / 1e6 * 1e3:.2f} ms at 1 M/s")
print(f"  per subscriber lane: 250,000 inserts/s, {250e3 / port_rate * 100:.1f}% of its minimum frames")
scan_cycles = RECORDS / 4 * 3
sweep_cycles = 2048 * 2
for grade, core in GRADES.items():
    per_insert = core / 1e6
    print(f"  grade {grade}: {per_insert:.2f} cycles per insert, common case 24, spare {per_insert - 24:.2f}, "
          f"engine busy {24 / per_insert * 100:.0f}%")
    print(f"           scanner {scan_cycles:,.0f} cycles/s ({scan_cycles / core * 100:.4f}%), "
          f"poison sweep {sweep_cycles} cycles per record ({sweep_cycles / core * 1e6:.1f} us), "
          f"core-reset sweep 2,100 cycles ({2100 / core * 1e6:.1f} us)")

# latency of a 64-byte frame
section("Latency of a 64-byte frame")
header_bytes = 56
stages_rx_ns = 4 * 8
sync_core = 3
parse_lookup = 18
grant = 3
transfer = egress_words(60)
tx_sync_ns = 3 * 8
tx_ns = 8 + 64 + 16
ahead = 3 * frame_time * 1e9
own_limit = 3000 - ahead
print(f"  fixed: header {header_bytes * 8} ns, receive pipeline {stages_rx_ns} ns, "
      f"transmit sync, start, preamble and output {tx_sync_ns + tx_ns} ns")
print(f"  three minimum frames ahead: {ahead:,.0f} ns, own latency limit {own_limit:,.0f} ns")
for grade, core in GRADES.items():
    period = 1e9 / core
    fixed = header_bytes * 8 + stages_rx_ns + tx_sync_ns + tx_ns
    core_cycles = sync_core + parse_lookup + grant + 1 + transfer
    alone = fixed + core_cycles * period
    shared = alone + transfer * period
    early = fixed + (sync_core + parse_lookup + grant + 1 + 2) * period
    print(f"  grade {grade}: core cycles {core_cycles}, period {period:.2f} ns")
    check(f"grade {grade} own latency, slot alone", alone, own_limit, "ns")
    check(f"grade {grade} own latency, other slot busy", shared, own_limit, "ns")
    check(f"grade {grade} three frames ahead, other slot busy", shared + ahead, 3000, "ns")
    print(f"  grade {grade} with an early start after two words: {early:,.0f} ns own, "
          f"{early + ahead:,.0f} ns with three frames ahead")
    print(f"  grade {grade} early start and header at 10 words: {early - 128:,.0f} ns own, "
          f"{early - 128 + ahead:,.0f} ns with three frames ahead")

# buffers
section("Buffers")
print(f"  frame words: ingress 60 B {ingress_words(60)}, 1518 B {ingress_words(1518)}; "
      f"egress 60 B {egress_words(60)}, 1518 B {egress_words(1518)}")
burst = 4 * egress_words(MAX_FRAME)
check("four full-size frames into a subscriber egress", burst, 2048, "words")
check("two transfer slots into a provider egress", 2 * egress_words(MAX_FRAME), 1024, "words")
print(f"  two slots and an injected frame into a provider egress: {3 * egress_words(MAX_FRAME)} words of 1024")
excess = 200e-6 * LINE / 8
print(f"  200 ppm surplus at line rate: {excess:,.0f} bytes/s, fills 2,048 words in "
      f"{2048 * 4 / excess:.2f} s and 1,024 words in {1024 * 4 / excess:.2f} s")
arrival = (MAX_FRAME + 4 + 8 + 12) * 8 / LINE
for grade, core in GRADES.items():
    alone = egress_words(MAX_FRAME) / core
    wait = arrival + 2 * alone
    shared = arrival + 4 * alone
    print(f"  grade {grade}: last frame of a four-frame burst waits {wait * 1e6:.1f} us "
          f"({shared * 1e6:.1f} us with busy slots), full-size transfer {alone * 1e6:.2f} us alone")
    check(f"grade {grade} minimum frames behind the last burst frame", (wait - arrival) / frame_time,
          16, "frames")
    check(f"grade {grade} the same with busy slots", (shared - arrival) / frame_time, 16, "frames")
    behind = (shared - arrival) / frame_time * ingress_words(60)
    check(f"grade {grade} ingress words held, busy slots", ingress_words(MAX_FRAME) + behind, 1024, "words")
print(f"  16 descriptors of minimum frames cover {16 * frame_time * 1e6:.2f} us of waiting")

# clock loss
section("Clock loss")
for grade, core in GRADES.items():
    print(f"  grade {grade}: detection after 64 cycles, {64 / core * 1e9:.0f} ns; toggle every 64 ns is "
          f"{64e-9 * core:.1f} cycles; window {100e-6 * core:,.0f} cycles, {100e-6 / 64e-9:.1f} toggles")
print(f"  100 Mb/s RXC gives {100e-6 / (64e-9 * 5):.1f} toggles per window")

# memory
section("Block RAM")
ebr_bits = 18 * 1024
rows = {
    "ingress buffers": 8 * 2,
    "egress buffers": 4 * 4 + 4 * 2,
    "neighbour table": 2 * math.ceil(1024 * 72 / ebr_bits),
    "internal index": math.ceil(2 * 2048 * 4 * 36 / ebr_bits),
    "external index": math.ceil(2 * 2048 * 4 * 36 / ebr_bits),
    "record pool": math.ceil(RECORDS * 90 / ebr_bits),
    "port bitmaps": 4 * 65536 // (512 * 32),
    "activity maps": 2,
    "bridge queues": 4,
}
for name, count in rows.items():
    print(f"  {name}: {count}")
total = sum(rows.values())
check("total block RAM", total, 208, "EBR")
print(f"  customer table 151, difference {total - 151}")

print()
print(f"budget lines missed: {failures}")
