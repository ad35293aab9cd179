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
    sustained = 0.5 * core
    print(f"  grade {grade}: pipeline at 0.5 lookups per cycle serves {sustained / 1e6:.2f} M/s, "
          f"needed {4 * port_rate / 1e6:.2f} M/s ({400 * port_rate / sustained:.1f}%)")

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

# latency of a 64-byte frame, lane cycles from make lane-test with a six-cycle lookup model
section("Latency of a 64-byte frame")
wire_ns = 64 * 8
rx_pipeline_ns = 4 * 8
tx_sync_ns = 3 * 8
tx_start_ns = 11 * 8
fixed = wire_ns + rx_pipeline_ns + tx_sync_ns + tx_start_ns
ahead = 3 * frame_time * 1e9
own_limit = 3000 - ahead
# The transmitter waits for a second data word that the lane test does not measure to, one cycle
# later when the slot runs alone and two when the other slot of the lane alternates with it.
LANE_CYCLES = {
    "subscriber lane alone": (16, False, 1),
    "provider lane alone": (20, True, 1),
    "provider, behind a long frame to another port": (20, True, 1),
    "provider, behind a long frame to the same port": (20, True, 1),
    "provider, behind a long frame to the host": (21, True, 2),
}
MODEL_LOOKUP = 6
PIPELINE_LOOKUP = 12
SUBSCRIBER_SLACK = 8
print(f"  fixed: wire {wire_ns} ns, receive pipeline {rx_pipeline_ns} ns, egress crossing {tx_sync_ns} ns, "
      f"transmit start, preamble and output {tx_start_ns} ns, total {fixed} ns")
print(f"  three minimum frames ahead: {ahead:,.0f} ns, own latency limit {own_limit:,.0f} ns")
for grade, core in GRADES.items():
    period = 1e9 / core
    budget_cycles = math.floor((own_limit - fixed) / period)
    print(f"  grade {grade}: period {period:.2f} ns, {budget_cycles} lane cycles fit the limit")
    worst_model = worst_real = worst_cycles = 0
    for label, (measured, lookup_bound, second_word) in LANE_CYCLES.items():
        cycles = measured + second_word
        extra = PIPELINE_LOOKUP - MODEL_LOOKUP
        real = cycles + (extra if lookup_bound else max(0, extra - SUBSCRIBER_SLACK))
        own = fixed + cycles * period
        own_real = fixed + real * period
        worst_model = max(worst_model, own)
        worst_real = max(worst_real, own_real)
        if lookup_bound:
            worst_cycles = max(worst_cycles, cycles)
        print(f"    {label}: {measured} + {second_word} = {cycles} cycles, {own:,.0f} ns own; "
              f"with a {PIPELINE_LOOKUP}-cycle lookup {real} cycles, {own_real:,.0f} ns own")
    check(f"grade {grade} own latency, six-cycle lookup", worst_model, own_limit, "ns")
    check(f"grade {grade} three frames ahead, six-cycle lookup", worst_model + ahead, 3000, "ns")
    check(f"grade {grade} own latency, {PIPELINE_LOOKUP}-cycle lookup", worst_real, own_limit, "ns")
    check(f"grade {grade} three frames ahead, {PIPELINE_LOOKUP}-cycle lookup", worst_real + ahead, 3000, "ns")
    print(f"  grade {grade}: the lookup may take at most {MODEL_LOOKUP + budget_cycles - worst_cycles} cycles")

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
RECLAIM_ENTRIES = 64
most_frames = 1024 // ingress_words(60)
check("minimum frames in a full ingress buffer", most_frames, RECLAIM_ENTRIES, "reclaim entries")
for grade, core in GRADES.items():
    alone = egress_words(MAX_FRAME) / core
    wait = arrival + 2 * alone
    shared = arrival + 4 * alone
    print(f"  grade {grade}: last frame of a four-frame burst waits {(wait - arrival) * 1e6:.1f} us after "
          f"its arrival ({(shared - arrival) * 1e6:.1f} us with busy slots), full-size transfer "
          f"{alone * 1e6:.2f} us alone")
    behind = math.ceil((shared - arrival) / frame_time)
    print(f"  grade {grade}: {math.ceil((wait - arrival) / frame_time)} minimum frames arrive behind it, "
          f"{behind} with busy slots")
    check(f"grade {grade} reclaim entries held, busy slots", 1 + behind, RECLAIM_ENTRIES, "entries")
    check(f"grade {grade} ingress words held, busy slots", ingress_words(MAX_FRAME) + behind * ingress_words(60),
          1024, "words")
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
    "bridge queues and register copies": 3 + 1,
    "port statistics": math.ceil(40 / 36),
}
for name, count in rows.items():
    print(f"  {name}: {count}")
total = sum(rows.values())
check("total block RAM", total, 208, "EBR")
print(f"  customer table 151, difference {total - 151}")

# logic, placed cells of make unit-cells on 176d30b (first build) and b1d6a7e against the bars
section("Logic")
CEILING = 63500
HAIRPIN = 3400
TOP_BAR = 900
DEVICE_CELLS = 83640
LOGIC = [
    ("RGMII MAC with buffers and counters (8)", 16000, 12000, 15020, 12436),
    ("Parser, translation, checksum, ready lists (8)", 14400, 24000, 38868, 55792),
    ("Switch fabric, neighbour table", None, 3600, 6762, 2596),
    ("Lookup pipelines with the index banks (2)", 6000, 7500, 5735, 5352),
    ("Table engine, its planners and the record pool", 5000, 7000, 10927, 10001),
    ("Port allocator, aging scanner, activity maps", 4000, 1500, 1325, 1385),
    ("Host bridge, register bus, exception path", 3000, 4500, 8382, 5611),
    ("Port policy and statistics (8)", 4000, 2500, 7013, 2175),
]
WHOLE_CELLS = {"176d30b": 90892, "b1d6a7e": 93797}
bars = sum(row[2] for row in LOGIC) + TOP_BAR
print(f"  bars {bars:,} cells with the top level, {bars + HAIRPIN:,} with hairpinning "
      f"({100 * (bars + HAIRPIN) / DEVICE_CELLS:.1f}% of {DEVICE_CELLS:,})")
for column, commit in ((3, "176d30b"), (4, "b1d6a7e")):
    print(f"  commit {commit}")
    for row in LOGIC:
        name, luts, bar = row[0], row[1], row[2]
        estimate = f"{luts:,} LUTs" if luts else "no estimate"
        check(f"{name} ({estimate})", row[column], bar, "cells")
    units = sum(row[column] for row in LOGIC)
    whole = WHOLE_CELLS[commit]
    print(f"  units alone {units:,} cells, whole design {whole:,}, top level {whole - units:,}")
    check("whole design against the ceiling", whole, CEILING, "cells")
print(f"  ceiling {CEILING:,} is {100 * CEILING / DEVICE_CELLS:.1f}% of the device")

print()
print(f"budget lines missed: {failures}")
