# Lane units out of context

Runs of `make lane-timing-0`, `lane-timing-4`, `lane-timing-fabric` and
`lane-timing-neighbour_table` on 2026-12-21, the date the machine reported. Each unit is
synthesized alone with `synth_ecp5` and placed and routed with `nextpnr-ecp5 --85k
--package CABGA381 --speed 7 --out-of-context --freq 100 --seed 1`. The 100 MHz target is a
third above the 75 MHz grade-7 core clock. Only seed 1 was run.

The first lane failed at 52.8 MHz and took 5,679 LUT4. The critical path ran from the
descriptor flags through the eligibility terms, a rotate-and-encode search for the oldest
descriptor and the dispatch decision into every descriptor's state, about 20 ns:

```
Info: Max frequency for clock 'core_clk': 52.83 MHz (FAIL at 100.00 MHz)
```

The descriptor queue was rebuilt as packed flags with one-hot pointers, so the oldest pick is a
head mask and a carry chain. The checksum finish moved from each transfer slot into one
dispatcher that both slots share. The slot's rewrite now chooses each half-word from a
registered 3-bit source code instead of decoding the word index per bit, which cut a slot
from 902 to 387 LUT4 when synthesized alone. The eligibility vectors and the at-or-after-head
subsets are registered, picks are registered one-hot and take effect a cycle later, and the
dispatcher reads its descriptor in one cycle and adds in the next. A pick of a descriptor
that a bad status dropped in between is cancelled at that point. The fabric registers the
chosen source's word count before the room check, and the neighbour table registers the
block RAM outputs before the tag compare.

| Unit | Step | Fmax (MHz) | LUT4 |
|---|---|---|---|
| lane 0 | first version | 52.83 | 5,679 |
| lane 0 | one-hot picks, shared dispatcher | 77.51 | n/a |
| lane 0 | rewrite source codes, registered eligibility | 83.31 | 4,245 |
| lane 0 | picks take effect a cycle later | 98.00 | n/a |
| lane 0 | registered one-hot picks, split fetch (final) | 110.77 | 4,613 |
| lane 4 | registered eligibility | 83.75 | n/a |
| lane 4 | final | 104.25 | 3,563 |
| fabric | first version | 93.32 | n/a |
| fabric | registered word count (final) | 106.30 | 8,157 |
| neighbour table | first version | 84.50 | n/a |
| neighbour table | registered block RAM output (final) | 129.74 | 680 |

Final lines from the reports:

```
pnr_lane0.log:           Info: Max frequency for clock 'core_clk': 110.77 MHz (PASS at 100.00 MHz)
pnr_lane4.log:           Info: Max frequency for clock 'core_clk': 104.25 MHz (PASS at 100.00 MHz)
pnr_fabric.log:          Info: Max frequency for clock 'core_clk': 106.30 MHz (PASS at 100.00 MHz)
pnr_neighbour_table.log: Info: Max frequency for clock 'core_clk': 129.74 MHz (PASS at 100.00 MHz)
```

Every unit meets 100 MHz alone. The provider lane has the least margin, and its critical path
runs from the descriptor count through `parse_ready` to the lookup request register (9.59 ns).
The subscriber lane's longest path is 9.03 ns. These logs contain no hold analysis, so hold was
not checked. Each pipeline stage added for timing lengthened a frame's path through the lane by
one cycle.

Not met: the area. A subscriber lane takes 4,613 LUT4 and 296 CCU2C, a provider lane 3,563
LUT4 and 293 CCU2C, against about 1,800 LUTs planned per lane. The fabric takes 8,157 LUT4
against 2,500 planned for it with the neighbour table, because each of the nine sinks has a
full 17-to-1 multiplexer. `port_stats` was only synthesized (1,646 LUT4 and 306 CCU2C for 19
counters) and not placed. Other seeds and the full device were not run.

# Lane units, second pass: latency and area

Runs of `make lane-test`, `lane-test-planted`, `lane-timing-0`, `lane-timing-4` and
`lane-timing-fabric` on 2026-12-21, the date the machine reported, with the same nextpnr
options as above (speed 7, out of context, 100 MHz, seed 1). The "before" figures come from
the committed RTL synthesized and placed again on the same day with the same tools.

A 64-byte frame on an established binding took 56 cycles from its last ingress word to its
end word in the egress buffer, and 70 behind a 1,518-byte frame, against 24 cycles that the
latency budget leaves (984 ns less 512 ns on the wire, 32 ns receive pipeline, 24 ns egress
crossing and 88 ns transmit start). The header was published only 8 bytes before the end of
the frame, and the parse, lookup, dispatch, grant and the whole 17-word transfer followed.

The fix publishes the header at 10 words, reads nine header words one per cycle and compares
each field as it arrives, reads the neighbour table straight from the lookup result, and makes
a hit of up to 16 outstanding words wait for its status. Such a frame starts complete, so the
transmitter needs only its start word and one data word. The checksums are finished by one
shared adder while the slot waits for its grant, and the TCP and UDP checksums are patched in
flight. The testbench now measures to the cycle the egress holds enough for the transmitter.

The "before" figures were measured to the end word with the header at 14 words and 2 cycles
per word, which for a frame of 60 bytes without the complete mark is also the transmit start.
The "after" figures use 2.4 cycles per word (1 Gb/s at 75 MHz) and a 3-cycle header crossing.

| 64-byte frame, cycles after the last ingress word | Before | After |
|---|---|---|
| provider lane alone | 56 | 20 |
| subscriber lane alone | not measured | 16 |
| behind a 1,518-byte cut-through frame, other port | not measured | 20 |
| behind a 1,518-byte cut-through frame, same port | not measured | 20 |
| behind a 1,518-byte frame to the host | 70 | 21 |

The fabric takes one word bus per lane, so each sink selects among 9 buses instead of 17
sources. The lane's dependency mask became a predecessor pointer, descriptors are freed in any
order, and a 64-entry reclaim queue returns ingress space in order. A first build with these
changes failed timing on every unit:

```
pnr_lane0.log:  ERROR: Max frequency for clock 'core_clk': 78.75 MHz (FAIL at 100.00 MHz)
pnr_lane4.log:  ERROR: Max frequency for clock 'core_clk': 79.11 MHz (FAIL at 100.00 MHz)
pnr_fabric.log: ERROR: Max frequency for clock 'core_clk': 82.06 MHz (FAIL at 100.00 MHz)
```

The paths ran from the slot's read index through the shared read-port grant into the rewrite
codes, from the reclaim count through `parse_ready` into every descriptor, and in the fabric
from the drop pulses through every sink's pick. The fixes were: a registered `parse_ready`,
read-index tests registered for both grant outcomes, rewrite codes moved a stage later, picks
from one doubled carry chain with the rotation taken from the registered pick, a registered
bad-status flag per descriptor, slot fields filled whenever offered with only the state
waiting for the ready check, and a one-cycle dropped state in each sink instead of masking the
requests with the drop pulses. The fabric also pulses its grant, which fixed a lost frame
found by `park_limit`: a slot that asked for its next frame took the old grant while its end
word was still in the word path.

| Unit | Fmax before (MHz) | Fmax after (MHz) | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|---|---|---|---|---|---|---|---|---|
| lane 0 | 111.22 | 100.60 | 4,722 | 4,447 | 296 | 342 | 2,896 | 2,189 |
| lane 4 | 101.44 | 104.88 | 3,529 | 3,987 | 293 | 335 | 2,801 | 2,132 |
| fabric | 106.30 | 112.96 | 8,157 | 6,221 | 82 | 269 | 846 | 900 |

```
pnr_lane0.log:  Info: Max frequency for clock 'core_clk': 100.60 MHz (PASS at 100.00 MHz)
pnr_lane4.log:  Info: Max frequency for clock 'core_clk': 104.88 MHz (PASS at 100.00 MHz)
pnr_fabric.log: Info: Max frequency for clock 'core_clk': 112.96 MHz (PASS at 100.00 MHz)
```

Not met: the area. A lane still takes 4,000 to 4,450 LUT4 against about 1,800 planned, and
the provider lane grew by 458 LUT4 with the word path, the status FIFO and the reclaim queue.
The fabric takes 6,221 LUT4 against about 1,800 left for it beside the neighbour table,
because each 9-to-1 selection of a 35-bit bus maps to about 280 LUT4. Not checked: hold,
seeds other than 1, the full device, the neighbour table and `port_stats` (unchanged, not run
again). The subscriber lane meets 100 MHz by 0.6% only. `lane-test` passes 19 of 19 lane tests
and 8 of 8 counter tests, and `lane-test-planted` catches all five planted faults.
