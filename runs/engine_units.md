# Engine units and binding table, grades 8 and 7

The port allocator, the cuckoo path planner and the aging scanner were placed and routed out of
context with `make engine-timing` on 2026-12-21 (yosys 0.69, nextpnr-ecp5 0.11.1, `--85k --package
CABGA381 --out-of-context --placer static`, seed 1). The targets are 125 MHz on grade 8 and 100 MHz
on grade 7, a third above the 93.75 MHz and 75 MHz core clocks. Each unit was timed alone, with its
ports left as the netlist's inputs and outputs. The table engine itself was not written, so the
engine with the table memories, which is the timing that matters, has not been run.

The first allocator netlist (run by hand with the same commands, grade 7 only) passed at
102.60 MHz with no margin. Its worst path was the lowest-free-bit search, which the loop had built
as a chain of 12 LUTs from the free-bit register into the claimed word. The lowest free bit is now
isolated on the carry chain (`free & (~free + 1)`) and encoded with OR trees.

The first planner netlist failed on grade 8 at 118.34 MHz. Its worst path compared the next bucket
with every path entry below the move count, through a carry-chain compare of the count and a
12-level OR chain into `on_path`. The comparators are now registered apart from the per-slot OR,
and the OR is a balanced tree (one cycle inside the read wait). The second netlist passed at
126.34 MHz with the worst path from the move count through `move - 1` and a 17:1 path multiplexer
into the alternate-bucket hash. The entry last written is now held in its own registers, so the hash
reads no multiplexer.

```
port_allocator, grade 7: clk-to-q 5.05 bank[1].bitmap.0.1.DOB6, 5.67 ns logic, 2.40 ns routing
Info: Max frequency for clock 'clk': 123.92 MHz (PASS at 100.00 MHz)
engine_planner, grade 8: 1.29 ns logic, 3.85 ns routing
Info: Max frequency for clock 'clk': 194.51 MHz (PASS at 125.00 MHz)
```

| Unit | Run | Change | Grade 8 | Grade 7 |
|---|---|---|---|---|
| port_allocator | 1 | none | not run | 102.60 MHz |
| port_allocator | 2 | carry-chain lowest bit | 143.64 MHz | 123.92 MHz |
| engine_planner | 1 | none | 118.34 MHz, fails | not reached |
| engine_planner | 2 | path compare in two stages | 126.34 MHz | 116.69 MHz |
| engine_planner | 3 | last path entry in registers | 194.51 MHz | 162.63 MHz |
| aging_scanner | 1 | none | 218.72 MHz | 190.88 MHz |

| Unit | LUT4 | Carry cells | Flip-flops | DP16KD |
|---|---|---|---|---|
| port_allocator | 786 | 89 | 605 | 16 |
| engine_planner (one index) | 2,513 | 3 | 1,132 | 0 |
| aging_scanner | 85 | 57 | 137 | 0 |

The allocator's worst path now starts at the EBR data output, which has no output register
(5.05 ns clock-to-out on grade 7), and ends in the word register after the 4:1 address
multiplexer. In the whole device the four bitmaps can land far apart, so this path is the one to
watch.

The planner figure is for one index, and the engine needs two. The allocator's run 1 figure comes
from a hand run before the make target existed. Seeds other than 1 were not run.

## Binding table, grade 7

`binding_table` (memories, both lookup pipelines, the engine, the allocator and the scanner) was
synthesized with the commands of `make engine-timing-table` and placed and routed out of context on
grade 7 at 100 MHz, seed 1, on 2026-12-21. Its ports are left as the netlist's inputs and outputs,
with no registers in front of them.

The first netlist failed at 59.40 MHz with the static placer. Its worst path (3.37 ns logic,
13.46 ns routing) ran from the engine's state register through the 17:1 path-entry multiplexer of
the internal planner, the comparison of the moving entry with the pointer under poison sweep, and
the slot data multiplexer into the enable of `poison_found`. The moves and the commit now fetch
their path entries into registers one cycle before the write, the sweep comparison reads those
registers, the quarantine release decision is registered, and every hash is taken from a register
loaded one cycle earlier. This added three cycles to the common insert (17 to 20 cycles from the
start of the insert, `make engine-test`).

```
Info: Max frequency for clock 'core_clk': 59.40 MHz (FAIL at 100.00 MHz)
clk-to-q 0.46 engine.state, then 14 LUT levels to engine.poison_found CE
3.37 ns logic, 13.46 ns routing
```

| Run | Change | Placer | Grade 7 |
|---|---|---|---|
| 1 | none | static | 59.40 MHz, fails |
| 2 | fetched moves, registered hashes and release decision | static | stopped in placement |
| 2 | the same netlist | heap | stopped in routing |
| 2 | the same netlist | heap, router2 | stopped in routing |

| Netlist | LUT4 | Carry cells | Flip-flops | DP16KD |
|---|---|---|---|---|
| run 1 | 16,279 | 274 | 12,470 | 142 |
| run 2 | 16,209 | 272 | 12,632 | 142 |

The second netlist did not finish placement with the static placer in 35 minutes and was stopped.
The heap placer's estimate after placement was 57.52 MHz. Neither router converged, and both runs
were stopped, router1 after 2,000 s with 52,365 arcs still to route and router2 after ten
iterations with 9,280 wires still overused (41,157 after the first). The first netlist routed with
the static placer at a wire length of 151,553, against about 338,000 for the heap placement of the
second, so the heap placer spread the EBR-heavy netlist far wider. The table target is therefore
not met, and the figure of the second netlist is unknown. The next run should use the static
placer with a longer limit, or registers at the ports as the top level provides. The lookup
pipelines alone reach 79.33 MHz (lookup units run record), so the binding table cannot pass 100 MHz
until their pool row multiplexer is registered, whatever the engine does.

Not run: grade 8 for the binding table, seeds other than 1, and a wrapper that registers the
ports as the top level would.
