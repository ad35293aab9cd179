# Unit timing on both grades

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
