# Logic cells of the units alone

`make unit-cells BUILD=<separate build folder>` on a checkout of commit 176d30b, with the unit
flow of the uncommitted tree on 57593d2 copied in (`scripts/unit_flow.py`, `flow/unit_synth.tcl`,
`flow/unit_pnr.sh`, `flow/units/`), on 2026-12-21. Yosys 0.69 with `read_slang -D SYNTHESIS` and
`synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 with `--85k --package CABGA381 --speed 8
--out-of-context --pack-only` for each part. The whole design comes from `make pack` in the same
build folder.

Packing is enough for the count. nextpnr prints the utilisation once, after packing, and the placer
places those cells without adding or merging any. The whole design packs at 90,892 cells here, the
same figure as the placement attempt of b992f03.

## Result

| Budget line | Part | Count | Cells each | Cells | DP16KD | Bar | Result |
|---|---|---|---|---|---|---|---|
| RGMII MAC (8) | `mac_port`, 8 KB egress | 4 | 1,882 | 7,528 | 24 | | |
| | `mac_port`, 4 KB egress | 4 | 1,873 | 7,492 | 16 | | |
| | total | 8 | | 15,020 | 40 | 12,000 | fail |
| Lanes (8) | `lane`, `LANE=0` | 4 | 5,075 | 20,300 | 0 | | |
| | `lane`, `LANE=4` | 4 | 4,642 | 18,568 | 0 | | |
| | total | 8 | | 38,868 | 0 | 24,000 | fail |
| Fabric, neighbour table | `fabric` | 1 | 5,871 | 5,871 | 0 | | |
| | `neighbour_table` | 1 | 891 | 891 | 16 | | |
| | total | 2 | | 6,762 | 16 | 3,600 | fail |
| Lookup pipelines (2) | `lookup_pipeline`, internal | 1 | 2,226 | 2,226 | 0 | | |
| | `lookup_pipeline`, external | 1 | 1,684 | 1,684 | 0 | | |
| | `lookup_pool_share` | 1 | 31 | 31 | 0 | | |
| | index banks | 1 | 1,794 | 1,794 | 64 | | |
| | total | 4 | | 5,735 | 64 | 7,500 | pass |
| Table engine, planners, pool | `table_engine` without allocator and scanner | 1 | 10,123 | 10,123 | 0 | | |
| | record pool | 1 | 804 | 804 | 60 | | |
| | total | 2 | | 10,927 | 60 | 7,000 | fail |
| Allocator, scanner, maps | `port_allocator` | 1 | 1,018 | 1,018 | 16 | | |
| | `aging_scanner` | 1 | 225 | 225 | 0 | | |
| | activity maps | 1 | 82 | 82 | 2 | | |
| | total | 3 | | 1,325 | 18 | 1,500 | pass |
| Bridge, register bus | `bridge` | 1 | 8,382 | 8,382 | 3 | 4,500 | fail |
| Port statistics (8) | `port_statistics` | 1 | 7,013 | 7,013 | 0 | 2,500 | fail |
| Top level | whole less units | 1 | | -3,140 | 0 | 900 | fail |
| Whole design | `cgnat_top` | 1 | | 90,892 | 201 | 63,500 | fail |

From the logs:

    pack8/nextpnr.log:                 Info:         TRELLIS_COMB:   90892/  83640   108%
    pack8/nextpnr.log:                 Info:               DP16KD:     201/    208    96%
    lane_subscriber-8/pack/nextpnr.log: Info:        TRELLIS_COMB:    5075/  83640     6%
    table_engine-8/pack/nextpnr.log:   Info:         TRELLIS_COMB:   10123/  83640    12%

Six of the eight unit lines are over their bars. The lanes are the largest miss (14,868 cells), then
the table engine, the bridge and the statistics, each about 4,000 over. The lookup pipelines and
the allocator group are within their bars.

## How the binding table is split

`rtl/table/table_memories.sv` holds the index banks, the record pool and the activity maps of three
budget lines, and `table_engine` contains the allocator and the scanner. The parts are therefore
made as follows. `flow/units/table_memories_part.sv` wraps `table_memories` and ties off the ports of
every share but one, so synthesis removes the other memories and keeps the selected one with its
bypass and row logic. `table_engine` is elaborated with `port_allocator` and `aging_scanner` as black
boxes, and `expose -evert` turns their connections into ports before synthesis, so the engine logic
on both sides stays and is counted once. The allocator and the scanner are packed alone as their own
parts. The EBR counts of the three shares (64, 60, 2) and of the allocator's bitmaps (16) match the
design, which shows that the split kept each memory in exactly one part.

## Top level

The parts alone add up to 94,032 cells, which is 3,140 more than the whole design, so the top-level
line cannot be measured this way yet and is failed. A part packed alone has every input free, while
in the design the top level ties some of them to constants. The flip-flops point at the binding table
(13,727 in its parts, 12,412 in the design), where each lookup pipeline has eight requester inputs
and the design drives four, and at the MAC and the bridge, whose I/O registers are stand-in
flip-flops in a unit run and IOLOGIC in the design. Logic cells were not compared part by part in the
design.

## Block RAM

Synthesis of the whole design gives 201 DP16KD, against 193 in the block RAM table of the budgets.
The DP16KD cells of the netlist, grouped by their hierarchical names:

| Netlist name | DP16KD | Budget table |
|---|---|---|
| `port[i].mac.ingress.frames.memory` | 16 | 16 |
| `port[i].mac.egress.frames.memory` | 24 | 24 |
| `neighbours.bank0`, `neighbours.bank1` | 16 | 8 |
| `bindings.memories.g_index[..].memory` | 64 | 64 |
| `bindings.memories.g_pool_row[i].memory` | 60 | 60 |
| `bindings.engine.allocator.bank[i].bitmap` | 16 | 16 |
| `bindings.memories.g_activity[i].memory` | 2 | 2 |
| `host.exception_queue`, `host.injection_queue` | 3 | 3 |
| Total | 201 | 193 |

The eight blocks are in the neighbour table, and the unit run of `neighbour_table` alone shows the
same 16. Each bank is 1,024 words of 71 bits, four DP16KD at 1024x18. Since the host read port was
added (commit 01e9592), each bank has one write port and two read ports (the lookup read and the
host read at the host address), and Yosys maps it as two copies of four blocks, one per read port,
instead of pairing the host read with the host write on one port of the block. A copy of `neighbour_table.sv` without the two host reads synthesizes to 8
DP16KD. The fix is in the neighbour table RTL, for example a host read that shares the write port's
address and enable as one read-write port, which was not tried here.

## Not run

The whole design was packed on grade 8 only. Grade 7 differs in the PLL setting and a few counter
limits, and its cell count comes from `make pnr7`, which was not run. No unit was placed or routed
for this record.

## After the rebuild

`make unit-cells UNIT_JOBS=3` on a clean clone of commit b1d6a7e (2026-12-21), the same tools and
options as above. The whole design comes from the `make pack` of the same clone.

| Budget line | Part | Count | Cells each | Cells | DP16KD | Bar | Result | First build |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC (8) | 8 KB egress / 4 KB egress | 4 + 4 | 1,556 / 1,553 | 12,436 | 40 | 12,000 | fail | 15,020 |
| Lanes (8) | `LANE=0` / `LANE=4` | 4 + 4 | 7,187 / 6,761 | 55,792 | 0 | 24,000 | fail | 38,868 |
| Fabric, neighbour table | `fabric`, `neighbour_table` | 1 + 1 | 2,048 / 548 | 2,596 | 8 | 3,600 | pass | 6,762 |
| Lookup pipelines | internal, external, pool share, index banks | 4 | | 5,352 | 64 | 7,500 | pass | 5,735 |
| Table engine, planners, pool | engine, record pool | 2 | 9,197 / 804 | 10,001 | 60 | 7,000 | fail | 10,927 |
| Allocator, scanner, maps | | 3 | | 1,385 | 18 | 1,500 | pass | 1,325 |
| Bridge, register bus | `bridge` | 1 | 5,611 | 5,611 | 4 | 4,500 | fail | 8,382 |
| Port statistics (8) | `port_statistics` | 1 | 2,175 | 2,175 | 2 | 2,500 | pass | 7,013 |
| Top level | whole less units | | | -1,551 | 0 | 900 | fail | -3,140 |
| Whole design | `cgnat_top` | | | 93,797 | 196 | 63,500 | fail | 90,892 |

    pack8/nextpnr.log:   Info:         TRELLIS_COMB:   93797/  83640   112%
    pack8/nextpnr.log:   Info:               DP16KD:     196/    208    94%

Every unit but the lanes is within about 1,100 cells of its bar or under it: the statistics lost
4,838 cells by moving their counters to two block RAMs, the fabric 4,166 with restricted sources,
the bridge 2,771 with its counters in LUT RAM, and the MAC 2,584. The ready-list lanes grew by
16,924 cells, so the whole design grew by 2,905. In a lane the descriptor queue alone takes about
3,350 LUT4 and the ready lists about 1,150, against a lane share of 3,000 cells that the parser,
word path and slots (about 1,800) nearly fill by themselves. Each of the 16 descriptors costs about
150 LUT4 in event decodes, next-state logic and 16-to-1 selections, so the bar needs per-descriptor
state held in LUT RAM and updated one event per cycle, not a smaller version of the same structure.
The top-level line stays negative, because parts packed alone keep logic that the top level ties
off. Grade 7 was not packed.

## After the cuts for area

`make unit-cells UNIT_JOBS=3` in a clean worktree of commit 2a2994e (2026-12-21, 20:14 to 20:25),
the same tools and options. The whole design comes from the `make pack` of the same worktree.

| Budget line | Part | Count | Cells each | Cells | DP16KD | Bar | Result | b1d6a7e |
|---|---|---|---|---|---|---|---|---|
| RGMII MAC (8) | 8 KB egress / 4 KB egress | 4 + 4 | 1,384 / 1,385 | 11,076 | 40 | 12,000 | pass | 12,436 |
| Lanes (8) | `LANE=0` / `LANE=4` | 4 + 4 | 5,755 / 5,378 | 44,532 | 0 | 24,000 | fail | 55,792 |
| Fabric, neighbour table | `fabric`, `neighbour_table` | 1 + 1 | 2,042 / 548 | 2,590 | 8 | 3,600 | pass | 2,596 |
| Lookup pipelines | internal, external, pool share, index banks | 4 | 2,022 / 1,505 / 31 / 1,794 | 5,352 | 64 | 7,500 | pass | 5,352 |
| Table engine, planners, pool | engine, record pool | 2 | 6,924 / 797 | 7,721 | 60 | 7,000 | fail | 10,001 |
| Allocator, scanner, maps | | 3 | 1,018 / 287 / 82 | 1,387 | 18 | 1,500 | pass | 1,385 |
| Bridge, register bus | `bridge` | 1 | 4,391 | 4,391 | 4 | 4,500 | pass | 5,611 |
| Port statistics | `port_statistics` | 1 | 2,175 | 2,175 | 2 | 2,500 | pass | 2,175 |
| Top level | whole less units | 1 | | -1,630 | 0 | 900 | fail | -1,551 |
| Whole design | `cgnat_top` | 1 | | 77,594 | 196 | 63,500 | fail | 93,797 |

The MAC and the bridge are now within their bars. The lanes lost 11,260 cells and the engine 2,280,
but both lines still miss, and the whole design is 14,094 cells over the ceiling at 93 % of the
device. Within a subscriber lane, the parser, word path and both transfer slots take about 1,285
cells, and the descriptor queue with the ready lists about 4,400: about 70 LUT4 per descriptor for
its state terms, predecessor tests, flow-tag compare and decoders, about 290 LUT4 to select the
port and next-hop Ethernet addresses when a slot is loaded, 95 LUT RAM blocks, and about 1,100
LUT4 in the ready lists. The engine's remaining cells are spread over the poison-queue compare,
the five key hashes, the host slot read and the record and response registers (see the engine
units record).
