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
