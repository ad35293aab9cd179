# Whole-design place and route, both grades

## After the cuts for area, 2a2994e

`make pnr` and `make pnr7` were run side by side in a clean worktree of commit 2a2994e
(2026-12-21, started at 20:05), eight nextpnr processes at once with `--placer static`, seeds 1 to
4, seed 1 committed, the binding table's block RAMs fixed to their rows as before.

| Grade | Cells | DP16KD | TRELLIS_FF | TRELLIS_RAMW | Placed | Routed |
|---|---|---|---|---|---|---|
| 8 | 77,594 (92 %) | 196 | 51,208 | 1,292 | no, strict legalisation unfinished after 2 h 14 min on every seed | no |
| 7 | 77,680 (92 %) | 196 | 51,205 | 1,292 | no, the same | no |

Every seed finished its 640 to 720 spreading iterations at about 20:24 with 10 % of the logic cells
still overlapping, then stayed in strict legalisation of 91,426 cells (91,501 on grade 7):

    Info: overlap: COMB=9.9%, FF=1.9%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 91426 cells...

The runs were stopped at 22:38, so no clock figure, hold figure, worst path, placement picture
or bitstream exists for this commit. To see whether the other placer fares better, seed 1 of each
grade was also started with `--placer heap` beside them. Both stopped within ten minutes:

    ERROR: Unable to find legal placement for cell 'statistics.g_port[5].counters.g_row[41].g_used.count_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

The cause is the fill of the device, not a setting. The 1,292 distributed RAMs each take slices A
and B of a logic block for their four LUTs and slice C for their write port (TRELLIS_RAMW), whose
two LUT sites are then lost to logic. That removes about 2,600 of the 83,640 logic sites, so the
77,594 cells fill about 96 % of what is left, beside 51,208 flip-flops whose clock, reset and
enable must match within each slice. The earlier 39e8b38 below placed at 95 % with fewer
distributed RAMs. The fix is the one the budgets demand, a design at or under 63,500 cells, which
needs the lanes at their bar.

Mapping adders of up to 8 bits to LUTs instead of carry chains was tried on the same netlist in
synthesis alone, because nextpnr adds cells at the ends of every carry chain. It saved 1,008 cells
(76,586), and of up to 4 bits 80 cells, too little to change the outcome, so the flow was left as
it is.

## Rebuilt design, b1d6a7e

The design with the ready-list lanes packs into 93,797 logic cells (112 %) and 196 DP16KD on
grade 8, from the `make pack` of the clean-clone CI run of b1d6a7e. It cannot be placed, so
`make pnr` and `make pnr7` were not run on it. The cause is the lanes, 55,792 cells against their
24,000 bar (`runs/unit_cells.md`).

    Info:               DP16KD:     196/    208    94%
    Info:         TRELLIS_COMB:   93797/  83640   112%

## Earlier lanes with the rebuilt units, 39e8b38

To have a first placement, `make pnr` and `make pnr7` were run side by side on a clean clone of
commit 39e8b38 (2026-12-21, started at about 15:25). That commit has the earlier lanes and fabric and the
rebuilt MAC, statistics, bridge and binding table, and fixes the table's 142 block RAMs to their
rows (`tests/engine/place_table_ebr.py --others-free`). Eight nextpnr processes ran at once with
`--placer static`, seeds 1 to 4, seed 1 committed.

| Grade | Seed | Cells | DP16KD | Placed | `core_clk` | `tx_clk` | Worst `rx_clk` | `usb_clk` | Routed |
|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 79,955 (95 %) | 204 | yes | 45.89 | 72.52 | 95.79 | 70.25 | no |
| 8 | 2 | 79,955 | 204 | yes | 49.33 | 86.53 | 85.62 | 73.62 | no |
| 8 | 3 | 79,955 | 204 | yes | 50.22 | 77.62 | 94.28 | 60.19 | no |
| 8 | 4 | 79,955 | 204 | yes | 44.23 | 64.41 | 97.97 | 67.73 | no |
| 7 | 1 | 79,888 (95 %) | 204 | yes | 42.57 | 75.08 | 60.22 | 59.72 | no |
| 7 | 2 | 79,888 | 204 | yes | 39.92 | 62.56 | 78.19 | 54.84 | no |
| 7 | 3 | 79,888 | 204 | yes | 39.47 | 72.00 | 77.01 | 48.69 | no |
| 7 | 4 | 79,888 | 204 | yes | 38.54 | 67.20 | 69.08 | 55.67 | no |

The clock figures are nextpnr's estimates after placement, in MHz, against 93.75 or 75 MHz for
`core_clk`, 125 MHz for `tx_clk` and every `rx_clk`, and 60 MHz for `usb_clk`. Every seed placed,
and every seed misses `core_clk` and `tx_clk` by far on both grades. The runs were stopped at
16:54, after 20 to 35 minutes of routing, with no routed result, so no hold figure, worst path or
bitstream exists. Router1 still had between 279,508 and 331,255 of about 352,000 arcs to route,
for example on grade 8 seed 1:

    Info:     264000 |    54606     209393 |  266   734 |    282517|      34.30    1506.75|

The placement of grade 8 seed 1 is `runs/images/placement_39e8b38_grade8_seed1.png`.

At 95 % of the logic cells the static placer had to spread every unit over the whole device, which
is what the 80 % ceiling of the budgets is meant to prevent. The lanes' replacement made the design
larger, not smaller, so the next step is the descriptor state of the lanes in LUT RAM, after which
the whole design can be placed below the ceiling and these runs repeated.
