# Unit timing on both grades

## After the cuts for area

The units cut for area were timed again alone, seed 1 unless stated, at the same targets. Each
figure comes from the uncommitted tree that landed in the commit named, and the unit record in
the last column gives the command and the worst paths. The whole lane was timed on commit 80faca7,
whose lane is that of 2a2994e, with `make lane-timing-0` and `lane-timing-4` at
`LANE_OOC_SPEED=8` and `7`, four runs side by side in their own build folders.

| Unit | Clock | Speed 8 (MHz) | Speed 7 (MHz) | Result | Landed in | Record |
|---|---|---|---|---|---|---|
| MAC, both port kinds, seeds 1 to 4 | `rx_clk` | 218.8 to 256.3 | 194.2 to 212.8 | pass | 3825ffd | `mac_units.md` |
| | `tx_clk` | 199.0 to 221.6 | 175.4 to 189.4 | pass | | |
| | `core_clk` | 177.0 to 213.0 | 158.9 to 186.2 | pass | | |
| Bridge | `core_clk` | 131.37 | 117.55 | pass | 045c29e | `bridge_units.md` |
| | `usb_clk` | 149.59 | 127.71 | pass | | |
| Binding table, registered ports | `core_clk` | 126.63 | 105.85 | pass | 975fdd2 | `engine_units.md` |
| Lane, `LANE=0` (5,777 cells placed) | `core_clk` | 104.78 | 93.08 | fail | 2a2994e | this record |
| Lane, `LANE=4` (5,410 cells placed) | `core_clk` | 107.76 | 93.01 | fail | | |
| Parser, word path, transfer, fabric, each alone | `core_clk` | 139 to 201 | 119 to 183 | pass | 3529a5f | this record |

The binding table now meets both targets, with 0.10 ns of slack on grade 8 (a host key compare into
the slot match) and 0.55 ns on grade 7 (the planner's path read into its on-path compare). The
lanes still miss. Their worst paths run from the acceptance picks into the lists' leaving flags
(`LANE=0`, speed 8), around the reclaim ring's loop of RAM reads (`LANE=4`, speed 8) and from the
park and host counts into their limit compares (speed 7). On the tree of its descriptor queue and ready
lists alone, before the parser and word path of 3529a5f were merged, the lane reached 107.61 and
94.38 MHz (`LANE=0`) and 116.32 and 98.16 MHz (`LANE=4`), and a seed-to-seed spread of about 10 %
was seen on one tree (100.2 and 109.8 MHz on speed 8). The fabric now drives each sink's
write straight from its source registers, a path into the egress buffer that no unit run covers.

Each unit was placed and routed alone with nextpnr-ecp5 `--out-of-context --placer static`, seed 1
unless the unit's own record says otherwise, at a third above its clock: core units at 125 MHz on
speed 8 and 100 MHz on speed 7, the MAC's `rx_clk` and `tx_clk` at 166.7 MHz, the bridge's
`usb_clk` at 80 MHz. The figures are copied from the unit records named in the last column, each of
which gives its command, tree and worst paths. They were taken on the uncommitted work of
2026-12-21 that landed in commits 5b57bf5 to a40290a, before the last lane fixes (750b750) and the
aging fix (42fb94d), which were not timed again.

| Unit | Clock | Speed 8 (MHz) | Speed 7 (MHz) | Result | Record |
|---|---|---|---|---|---|
| MAC, both port kinds | `rx_clk` | 210.4 to 242.4 | 187.5 to 209.3 | pass | `mac_units.md` |
| | `tx_clk` | 203.6 to 226.8 | 184.5 to 201.2 | pass | |
| | `core_clk` | 186.8 to 208.0 | 163.8 to 174.0 | pass | |
| Lane, `LANE=0` | `core_clk` | 104.17 | 89.53 | fail | `lane_units.md` |
| Lane, `LANE=4` | `core_clk` | 102.38 | 91.10 | fail | |
| Fabric | `core_clk` | 140.47 | 125.36 | pass | `lane_units.md` |
| Neighbour table | `core_clk` | 180.02 | 144.26 | pass | |
| Binding table, registered ports | `core_clk` | 119.53 | 98.68 | fail | `engine_units.md` |
| Port statistics | `core_clk` | 129.35 | 112.13 | pass | `stats_units.md` |
| Bridge | `core_clk` | 127.53 | 107.53 | pass | `bridge_units.md` |
| | `usb_clk` | 129.89 | 116.71 | pass | |

The MAC ranges cover seeds 1 to 4 of both port kinds. The lookup pipelines were not timed alone
after their four added stages; inside the binding table no lookup path is the worst on either
grade. The lanes miss on both grades, mostly on routing from the append pick and the park count
into the descriptor states. The binding table misses by 5.5 MHz on speed 8 and 1.3 MHz on speed 7,
with a few hundred endpoints within about 2 ns of its worst path. `make unit-timing`, which runs
every unit on four seeds, was not run in full.
