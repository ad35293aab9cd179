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

# Lane units, third pass: a receive port that goes down mid-frame

Runs of `make lane-test`, `lane-test-planted`, `lane-timing-0` and `lane-timing-4` on
2026-12-21, the date the machine reported, with the nextpnr options above (speed 7, out of
context, 100 MHz, seed 1).

A cut-through transfer is paced by its ingress `write_count`. When the receive clock of its
port stopped in the middle of a frame, the clock monitor isolated the port and held its
receive domain in reset, the pointer never moved again, and the transfer held its sink until
the port rejoined. Every frame of other lanes to that sink waited, and their descriptors and
header slots filled. A receive reset held from a register did the same.

The lane now takes `rx_down`, the core-side copy of the MAC's `rx_in_reset`. While it is high,
a slot whose frame did not start complete stops waiting. It fills the data words still owed
with zeros, or, when it has sent them all, goes straight to the end word, and sends an end word
marked aborted. The descriptor waits in done for the aborted status that the receive side
writes when the domain leaves reset, and is then freed with no second transfer. A descriptor
whose status is unknown while `rx_down` is high also loses its cut-through flag, so the frame
left open never starts.

| Case (`lane_tb`) | Before | After |
|---|---|---|
| sink 0 after the stop at word 125 of a 1,518-byte frame | held until the port rejoins | end word 263 cycles after `rx_down`, 255 words owed, bound 526 |
| 64-byte frame from lane 5 to sink 0 while port 4 is down | waits | leaves |
| slot waiting only for the status when `rx_down` rises | held until the port rejoins | end word after 7 cycles |
| hit returned after `rx_down` rose | starts, a bad 1,518-byte frame on sink 0 | waits, dropped as aborted |

The "before" column comes from the two planted copies that switch each rule off, which
`lane-test-planted` runs. With the slot rule off, the end word did not arrive within 4,000
cycles in either slot case and the lane 5 frame did not leave. `lane-test` passes 22 of 22 lane tests and 8 of 8 counter
tests. `lane-test-planted` catches all seven planted faults, the two new ones among them.

The change adds a term to the slot's fill and end-word requests, so both lanes were placed and
routed again. Neither critical path runs through the slot. The subscriber lane's runs from the
descriptor free pick to the reclaim done flags, and the provider lane's from `parse_valid` to
the registered `parse_ready`.

| Unit | Fmax before (MHz) | Fmax after (MHz) | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|---|
| lane 0 | 100.60 | 101.65 | 4,447 | 4,574 | 2,189 | 2,192 |
| lane 4 | 104.88 | 100.12 | 3,987 | 4,039 | 2,132 | 2,135 |

```
pnr_lane0.log:  Info: Max frequency for clock 'core_clk': 101.65 MHz (PASS at 100.00 MHz)
pnr_lane4.log:  Info: Max frequency for clock 'core_clk': 100.12 MHz (PASS at 100.00 MHz)
```

Both lanes meet 100 MHz by under 2%, the provider lane by 0.1%. Not checked: hold, other
seeds, the fabric and the neighbour table (unchanged), and the full device. The top level must
connect `rx_down`, which this pass does not do. In the worst case, a frame stopped just after
its start word while the other slot is busy, the sink is freed 776 cycles (10.3 µs at 75 MHz)
after `rx_down`, which is longer than the isolation time of the specification.

# Lane units, fourth pass: descriptor storage

Runs of `make lane-lint`, `lane-test`, `lane-test-planted`, `lane-trace-compare`,
`lane-timing-0` and `lane-timing-4` on 2026-12-21, the date the machine reported, with the
nextpnr options above (speed 7, out of context, 100 MHz, seed 1). The quick area figures come
from `yosys -p "read_slang <lane sources> --top <unit> -G LANE=<n>; synth_ecp5 -nowidelut -top
<unit>; stat"` on the lane and on `descriptor_queue` alone, run by hand. The "before" figures
are the committed RTL built again on the same day with the same tools. They reproduce the last
pass exactly (101.65 and 100.12 MHz, 4,574 and 4,039 LUT4).

The per-descriptor arrays were already in LUT RAM (63 `TRELLIS_DPR16X4` on a subscriber lane,
70 on a provider lane), so they were not the cause. The logic was in fields kept in flip-flops
and read by index: host flag, reason, outcome and bad kind, each with several writers and a
16-to-1 read; an encoded predecessor read through a 16-to-1 multiplexer for each of the 16
descriptors; 64 reclaim done flags with two write ports and a 64-to-1 read; and decoders for
both slots' descriptor numbers.

The fixes keep every field that is read for one descriptor at a time in LUT RAM with one write
port. Host and reason are written at the parse, with a 2-bit code in flip-flops for a host
decision taken later. The outcome is a 3-bit code that names the parse array, a slot's array or
a constant. The bad kind is written when the status is taken and read as `BAD_NONE` until the
status is known, as before. The predecessor is one-hot. A reclaim entry holds its descriptor
and is done when that descriptor is free or holds a later entry, which removes the done flags.
The states are one-hot. The queue follows each slot's descriptor one-hot from the fill, so
grants and finishes need no decoder. In the word path the new half words are chosen by word
index, and the checksum half to patch, its zero test and its equality with the patch term are
registered a stage early.

| Step (`-nowidelut`, LUT4) | Lane 0 | Lane 4 |
|---|---|---|
| before | 4,492 | 3,966 |
| host, reason, outcome and bad kind in LUT RAM, one-hot predecessor | 3,970 | 3,544 |
| reclaim entries hold their descriptor | 3,778 | 3,382 |
| one-hot states | 3,735 | 3,260 |
| one-hot slot descriptors | 3,611 | 3,210 |
| word path halves by index, patch input registered | 3,638 | 3,171 |
| zero test by equality, freed index registered (final) | 3,691 | 3,207 |

Two intermediate builds failed timing. After the one-hot states, the provider lane reached
99.49 MHz with its critical path in the UDP checksum patch, from the half-word select through
the adder and the zero test into `source_word`. Registering the half to patch and its zero test
fixed that. With the outcome arrays the provider lane then failed at 98.81 MHz from the free
pick through the index encoder, the outcome code and arrays and the event decode (10.12 ns).
The freed index is now registered with the pick. A nonzero old UDP checksum patches to zero
exactly when the term equals the old value, so that test is also registered, and a simulation
assertion in `word_path` compares it with the adder on every patched UDP word.

| Unit | Fmax before (MHz) | Fmax after (MHz) | LUT4 before | LUT4 after | Placed LUT4 before | Placed LUT4 after | FF before | FF after | DPR16X4 before | DPR16X4 after |
|---|---|---|---|---|---|---|---|---|---|---|
| lane 0 | 101.65 | 102.71 | 4,574 | 3,882 | 5,640 | 5,016 | 2,192 | 2,246 | 63 | 75 |
| lane 4 | 100.12 | 112.16 | 4,039 | 3,389 | 5,129 | 4,559 | 2,135 | 2,173 | 70 | 82 |
| descriptor queue 0 (`-nowidelut`) | | | 3,267 | 2,395 | | | 1,158 | 1,194 | 63 | 75 |
| descriptor queue 4 (`-nowidelut`) | | | 3,007 | 2,153 | | | 1,170 | 1,206 | 70 | 82 |

```
pnr_lane0.log:  Info: Max frequency for clock 'core_clk': 102.71 MHz (PASS at 100.00 MHz)
pnr_lane4.log:  Info: Max frequency for clock 'core_clk': 112.16 MHz (PASS at 100.00 MHz)
pnr_lane0.log:  Info:     Total LUT4s:      5016/83640     5%
pnr_lane4.log:  Info:     Total LUT4s:      4559/83640     5%
```

The behaviour is unchanged on every stimulus of `lane_tb`. `make lane-trace-compare` traced
every valid output of the three lanes in every cycle, 71,497 lines, and found them identical to
those of the committed RTL. It was seen to fail once, given through `LANE_TRACE_PLANT` a fault
in `lane.sv` that swaps the two grants of the read port's round robin
(`op_grant = last_grant ? 2'b10 : 2'b01`), and that copy also failed one `lane_tb` test. A
planted fault that stops the dispatcher's rotation left the trace unchanged, so the testbench
never has two eligible frames where the rotation decides. The new word path assertion was seen
to fail once on a copy whose equality test compares with the inverted term. `lane-test` passes
22 of 22 lane tests and 8 of 8 counter tests, and `lane-test-planted` catches all seven planted
faults.

Not met: the goal of 1,500 LUT4 less per lane. The lane lost about 800 LUT4 with
`-nowidelut` and about 600 placed LUT4. Eight lanes still take about 29,100 LUT4 against the
14,400 of the plan. The rest of the descriptor queue is control that every descriptor needs in
parallel. Removing one part at a time from a subscriber queue (a measurement, not a design)
showed the flow ordering at about 460 LUT4, the choice of the egress port's MAC addresses from
`port_config` at about 290, and the shared checksum adder at about 125. The `synth_ecp5` LUT4
count moved by up to 120 between two builds that differ only in a register enable, so single
figures are good to about that. Not checked: hold, other seeds, the full device, and the fabric,
the neighbour table and `port_stats`, which did not change.

# Fabric with restricted sources, and the neighbour table

The fabric was rebuilt for the per-sink ready lists of the lanes. A sink no longer chooses among
17 transfer-slot requesters. It picks among the lanes that can reach it (eight for a subscriber
port and the host queue, four for a provider port) and takes host injection only when no lane
asks. It then offers the head to the lane, which accepts or declines in the same cycle.

The first version with restricted sources placed at 2,986 cells. Removing one part at a time from
a copy (`synth_ecp5 -nowidelut`, a measurement and not a design) put the one-hot selection of the
word buses at about 1,520 LUT4 and the selection of word count and head at about 450. Three changes
followed. The echoed head became a one-cycle delay of every lane's heads, so it needs no
selection. The offer became a one-hot register whose decision is its synchronous clear. Each
source's word is now registered and cleared unless that source owns the sink, and the sink ORs the
registers, so a 9-way selection is an OR tree with no AND level. Together the three changes trade
about 2,600 flip-flops for about 940 LUT4, and the last adds one cycle between a lane's bus and the
buffer.

The neighbour table took 16 DP16KD and 891 cells, although its two banks need eight. Without an
attribute, yosys adds its own logic for a read that meets a write on the other port, and here it
also kept a second copy of each bank (16 DP16KD at 1024x18, all read-before-write). The table
already forwards the written entry on such a collision, so both banks now carry
`(* no_rw_check *)`.

Figures from the uncommitted tree, 2026-12-21 12:59 to 13:00 UTC, seed 1. Each unit was
synthesized with `yosys -p "read_slang <packages> rtl/fabric/fabric.sv
rtl/fabric/neighbour_table.sv --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"`
and placed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --freq 125` or `--speed 7 --freq
100`, both with `--out-of-context --placer static --seed 1`. The before column of the fabric is the
committed 17-requester fabric run the same way at 13:11 and 13:12. The before column of the
neighbour table is the committed table, run at 12:30.

| Unit | Grade | Fmax before (MHz) | Fmax after (MHz) | Cells before | Cells after | FF before | FF after | DP16KD before | DP16KD after |
|---|---|---|---|---|---|---|---|---|---|
| fabric | 8, 125 MHz | 143.02 | 140.47 | 5,890 | 2,048 | 900 | 3,153 | 0 | 0 |
| fabric | 7, 100 MHz | 123.15 | 125.36 | 5,890 | 2,048 | 900 | 3,153 | 0 | 0 |
| neighbour table | 8, 125 MHz | 161.03 | 180.02 | 891 | 548 | 516 | 429 | 16 | 8 |
| neighbour table | 7, 100 MHz | 132.75 | 144.26 | 891 | 548 | 516 | 429 | 16 | 8 |

```
pnr_fabric_s8.log:  Info:         TRELLIS_COMB:    2048/  83640     2%
pnr_fabric_s8.log:  Info: Max frequency for clock 'core_clk': 140.47 MHz (PASS at 125.00 MHz)
pnr_fabric_s7.log:  Info: Max frequency for clock 'core_clk': 125.36 MHz (PASS at 100.00 MHz)
pnr_neighbour_table_s8.log:  Info:         TRELLIS_COMB:     548/  83640     0%
pnr_neighbour_table_s7.log:  Info: Max frequency for clock 'core_clk': 144.26 MHz (PASS at 100.00 MHz)
```

Together the two units place at 2,596 cells against the bar of 3,600, which meets the bar but
misses the aim of about 2,400 by some 200 cells. The slowest path on grade 7 is the round robin of
the host sink, from its pointer through the carry chain of the pick and back into the pointer
(7.98 ns, 2.83 ns of it logic). Both units meet their clocks on both grades with 12 % or more of
margin.

The fabric passed a short self-check that is not part of the repository. It drives eight
behavioural lanes and host injection into nine sink models with random room, readiness and
drain, and checks every written word, every offer against the room and readiness of the cycle
before it, and injection against the lane requests of its pick cycle. It delivered 1,077 frames
and refused 1,479 lane heads and 20 injected frames without an error, and it failed on each of five
copies of the fabric with one planted fault: no start-word gate, no room check, injection ahead of
the lanes, no slot filter, and no skip of the first busy cycle.

Not checked: hold, other seeds, and the path from an offer through the lane's acceptance back into
the sink, which leaves the unit and is timed only in the whole design. The 2,250 extra flip-flops
have not yet been seen in a whole-device placement.

# Lane units, fifth pass: ready lists

Runs of `make lane-timing-0` and `lane-timing-4` with `LANE_OOC_SPEED=8` and `7` and
`LANE_BUILD=build/lane-dev/<grade>`, on the uncommitted tree of 2026-12-21 between 13:33 and
14:47, the time the machine reported. The targets run `read_slang -D SYNTHESIS <lane sources>
--top lane -G LANE=<n>`, `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA381
--speed <grade> --out-of-context --placer static --freq <125 or 100> --seed 1`. The parameter is set
with `-G` at elaboration, because `chparam` does not reach a design that `read_slang` has
elaborated. The per-module figures come from `synth_ecp5 -nowidelut -noflatten` on the lane read
with `--keep-hierarchy`, run by hand.

The descriptor queue was rebuilt on per-sink ready lists. The first build placed 7,584 cells on a
subscriber lane and ran at 54.8 MHz, worse than the per-slot lane. Yosys had built the two list
RAMs, which each list reads at its own head, from flip-flops and wide multiplexers:

```
using FF mapping for memory ready_lists$lane.lists.next_mem
using FF mapping for memory ready_lists$lane.lists.words_mem
```

A `ram_style = "distributed"` attribute moved them into 45 `TRELLIS_DPR16X4` and took 1,700 LUT4
off the ready lists. Writing each frame outcome into a LUT RAM of the path that decided it, and
deriving the park, host and order flags from the descriptor state, took another 300. The clock was
then raised step by step. Each head's readiness and short flag are registered from the head of the
next cycle, the acceptance reaches the descriptor states a cycle later, the park and host counts
are registered, the two slot picks are formed side by side, a list is advanced in the cycle after
its head leaves, the empty predecessor mask and the outcome pulses are registered, and the rotation
of slot 0 follows its grant a cycle later.

| Step | Grade | Lane 0 cells | Lane 0 MHz | Lane 4 cells | Lane 4 MHz |
|---|---|---|---|---|---|
| first ready-list build | 8 | 7,584 | 54.79 | 7,060 | 58.64 |
| list RAMs in LUT RAM, outcome RAMs, derived flags, registered head readiness and grants | 8 | 6,716 | 60.00 | 6,271 | 67.42 |
| registered park and host counts | 8 | 6,755 | 66.60 | 6,273 | 68.87 |
| side-by-side picks, readiness of every possible next head | 8 | 6,916 | 79.69 | 6,440 | 87.83 |
| AND-OR acceptance, registered short flag | 8 | 6,992 | 87.86 | 6,559 | 85.54 |
| list advanced a cycle after its head leaves | 8 | 7,071 | 99.03 | 6,578 | 98.00 |
| registered empty mask and outcome pulses | 8 | 7,187 | 101.34 | 6,858 | 102.27 |
| registered empty mask and outcome pulses | 7 | 7,187 | 87.82 | 6,858 | 92.71 |
| rotation of slot 0 a cycle after its grant | 8 | 7,260 | 104.17 | 6,831 | 102.38 |
| rotation of slot 0 a cycle after its grant | 7 | 7,260 | 89.53 | 6,831 | 91.10 |

Final figures, seed 1:

| Lane | Grade, target | Fmax (MHz) | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|---|---|
| `LANE=0` | 8, 125 MHz | 104.17 | 7,260 | 5,342 | 397 | 139 | 2,243 |
| `LANE=4` | 8, 125 MHz | 102.38 | 6,831 | 4,923 | 395 | 138 | 2,293 |
| `LANE=0` | 7, 100 MHz | 89.53 | 7,260 | 5,342 | 397 | 139 | 2,243 |
| `LANE=4` | 7, 100 MHz | 91.10 | 6,831 | 4,923 | 395 | 138 | 2,293 |

```
pnr_lane0_s8.log:  Info:         TRELLIS_COMB:    7260/  83640     8%
pnr_lane0_s8.log:  ERROR: Max frequency for clock 'core_clk': 104.17 MHz (FAIL at 125.00 MHz)
pnr_lane4_s8.log:  Info:         TRELLIS_COMB:    6831/  83640     8%
pnr_lane4_s8.log:  ERROR: Max frequency for clock 'core_clk': 102.38 MHz (FAIL at 125.00 MHz)
pnr_lane0_s7.log:  ERROR: Max frequency for clock 'core_clk': 89.53 MHz (FAIL at 100.00 MHz)
pnr_lane4_s7.log:  ERROR: Max frequency for clock 'core_clk': 91.10 MHz (FAIL at 100.00 MHz)
```

Per module, synthesized with hierarchy kept (subscriber lane, before the last step):

| Module | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|
| `descriptor_queue` | 3,346 | 160 | 98 | 1,032 |
| `ready_lists` | 1,148 | 37 | 45 | 188 |
| `parser` | 566 | 109 | 0 | 310 |
| `word_path` | 567 | 21 | 0 | 225 |
| `transfer` (each) | 96 | 39 | 0 | 268 |

Not met: the area and the clock. A lane places about 6,900 to 7,200 cells against 3,000 (2,600
aimed), so eight lanes would take about 56,000 against 24,000, and neither kind meets 125 MHz on
speed 8 or 100 MHz on speed 7. Synthesizing the descriptor queue with 8 instead of 16 descriptors
(a measurement, not a design change) gave 1,933 instead of 3,122 LUT4, so a descriptor costs about
150 LUT4 of next-state logic, decodes of the ten paths that name a descriptor, and 16-to-1
selections, which `-nowidelut` builds from plain LUT4. Each `TRELLIS_DPR16X4` places as about eight
cells, so the 139 of a subscriber lane take about 1,100. The parser, the word path and the slots,
which this pass did not change, take about 1,800 cells together.

The slowest paths left are short of pipeline stages rather than deep: on speed 8, the word count of
an appended frame, from its host flag through the length selection and the adder into the
word-count RAM (9.6 ns, 2.4 ns of it logic), and on speed 7 the park count into the descriptor
states and the append pick into the descriptor states. Routing is about 70 % of each path.

After these runs the status flags of the descriptors, the list heads and tails, and the start and
descriptor fields of each slot were given resets, and `sink_words` of an empty list was forced to
zero, because the ported `lane_tb` found unknown lane outputs after reset. These edits were linted
and simulated but not placed again.

`make lane-test LANE_BUILD=build/lane-dev/test3`, run on the tree after the edits above with the
ported `lane_tb`, first showed descriptors granted while free. A frame appended to an empty list
had written the next pointer of the list's old tail, which by then sat in another list, and so cut
that list. The link is now written only behind a tail that is still in its list. After the fix the
run passed every test up to `port_down_frees_sink` except `short_frame_wait`, in which the third
short frame to port 5 ended a few cycles after the 1,476-byte host frame that it should pass. The
own latency of a 64-byte frame was 18 cycles on a subscriber lane and 22 on a provider lane
against 24 in a scratch copy of the earlier testbench. Not checked: hold, other seeds, the whole
device, `lane-test-planted`, and the placement of the last RTL edits.

## Pressure wait kept by the list

`make lane-timing-0` and `lane-timing-4` with `LANE_OOC_SPEED=8` and `7`, seed 1, on 2026-12-23,
first on an export of 1d4a35e and then on the RTL of 80d102f, which keeps a ready list's pressure
wait across pressure drops and restarts it in any cycle in which the head does not request. In the
placer reports the change adds 5 flip-flops to lane 0 (2,881 to 2,886) and removes 8 combinational
cells from lane 4 (5,567 to 5,559).

| Lane | Grade | 1d4a35e (MHz) | 80d102f (MHz) | Target (MHz) | Cells (TRELLIS_COMB), 80d102f |
|---|---|---|---|---|---|
| 0 (subscriber) | 8 | 106.77 | 110.73 | 125 | 5,948 |
| 4 (provider) | 8 | 99.59 | 108.72 | 125 | 5,559 |
| 0 (subscriber) | 7 | 95.47 | 95.08 | 100 | 5,948 |
| 4 (provider) | 7 | 82.76 | 93.21 | 100 | 5,559 |

Every worst path lies in the descriptor queue (for example `queue.neighbour_desc` into
`queue.host_added` on lane 4, grade 8, 2.02 ns logic and 7.18 ns routing), none in the ready lists.
The spread between the two commits is placement noise of one seed, and both still miss their
targets. Other seeds were not run.

## Pressure drop for oversubscribed sinks only

`make lane-timing-0` and `lane-timing-4` with `LANE_OOC_SPEED=7` and `8`, seed 1, on 2026-12-23,
on the RTL of 628a26e (each list counts its frames and its head's wait, the largest list loses its
head, and the pressure starts with three descriptors free).

| Lane | Grade | 80d102f (MHz) | 628a26e (MHz) | Target (MHz) | Cells (TRELLIS_COMB), 80d102f / 628a26e |
|---|---|---|---|---|---|
| 0 (subscriber) | 8 | 110.73 | 108.23 | 125 | 5,948 / 6,246 |
| 4 (provider) | 8 | 108.72 | 97.05 | 125 | 5,559 / 5,861 |
| 0 (subscriber) | 7 | 95.08 | 95.08 | 100 | 5,948 / 6,246 |
| 4 (provider) | 7 | 93.21 | 91.85 | 100 | 5,559 / 5,861 |

An earlier version of the change took each slot's list from the acceptance pick, and its grade-8
run on lane 4 had its worst path from `lists.leaving` into that register's enable; the register
now takes the registered grant. The worst paths of the runs above were not all read, and those
that were lie in the descriptor queue and the parser (for example `queue.held_valid` to
`queue.neighbour_desc`, 2.02 ns logic and 7.55 ns routing). Three earlier runs of the same change
on seed 1 gave 84.9 to 95.96 MHz on grade 7, so one seed spreads by several MHz. Other seeds
were not run.
