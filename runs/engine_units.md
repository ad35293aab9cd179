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

## Binding table pipelined, both grades

These runs were made by hand on the uncommitted tree of 2026-12-21 between 12:27 and 15:07, with
the commands that `make engine-timing-table` now runs: Yosys synthesis of `binding_table_ooc`,
the EBR floorplan of `tests/engine/place_table_ebr.py`, then `nextpnr-ecp5 --85k --package
CABGA381 --out-of-context --placer static --seed 1` at 125 MHz on grade 8 and 100 MHz on grade 7,
the two grades side by side. `binding_table_ooc` registers every input and output as the top level
does, so the figures are for paths inside the table.

The run-2 netlist of the section above, with the wrapper but without a floorplan, did not place.
After 3,400 iterations of the static placer the EBR overlap still stood at 21 % on grade 8 and
22.5 % on grade 7, and both runs were stopped. The 142 block RAMs were then fixed to sites, the
internal index in the row at y = 22, the external index and the activity maps at y = 82, pool rows 0
to 5 at y = 46 and pool rows 6 to 11 with the port bitmaps at y = 70. With that floorplan every run
placed in under 3 minutes and routed in 5 to 30 minutes. The whole design should place the table's
block RAMs the same way, or its figures for the table will differ.

The first floorplanned run (the run-2 netlist) routed at 89.94 MHz on grade 8. Its worst path was
the one the section above expected: the state register, the 17:1 multiplexer that read the moving
entry's content out of the planner, and the move register.

```
clk-to-q  0.40  table_unit.engine.state
...       11 LUT levels
setup     table_unit.engine.move_content, 11.12 ns, 2.19 ns logic, 8.92 ns routing
```

Each later run removed the worst paths of the one before. Routing took 75 to 85 % of every worst
path, because the engine touches all four EBR rows, so the fixes below cut LUT levels rather than
distance.

* The planners keep the displaced entries in distributed RAM (16 x 36 bits each) and the engine
  drives the entry index from a register, which removed the 17:1 multiplexers. Run r1, which also
  held the first lookup stages, had 1,237 LUT4 fewer than the base netlist.
* The engine state is a plain FSM without the `resume` register, so Yosys extracts it and recodes
  it one-hot. The waits count down in the state they lead to.
* The next operation is chosen into a register and taken after one whole idle cycle (see the
  engine specification), which took the request logic off the wide enables of the idle state.
* Every decision on a decoded record (the key compare of an insert or find, the checks of a delete,
  a poison report and a host read) uses a registered copy of the decoded record one cycle later.
  The key is compared in byte groups before that register.
* The quarantine release decision is registered in two steps, the poison queue files a report in
  two steps and releases a taken entry one cycle late, and the sweep compares each row into
  registers before it clears it.
* The SECDED flags are a function of the two syndrome nibbles. Written as an OR of the 82 column
  compares they mapped to nine LUT levels, and written as an index into a constant table Yosys
  turned them into a ROM and moved the syndrome register behind it.
* In the lookup pipelines the arbiter uses no carry chain, the granted request is selected one
  cycle before it is hashed, the slot matches are registered before the pool address is chosen,
  the key compare is registered before the merge with earlier matches, and a lookup leaves its
  queue in the cycle after its last read. The bank-1 internal bucket is taken as one XOR matrix of
  the key, so the tag hash no longer precedes it.

```
r3, grade 8: table_unit.engine.poison_held -> next operation -> table_unit.engine.state
             10.77 ns, 2.56 ns logic, 8.22 ns routing
r4, grade 8: table_unit.pool_share.owner -> issue_read -> pop -> queue_lookup[0] enable
             10.32 ns, 2.19 ns logic, 8.12 ns routing
r4, grade 7: table_unit.engine.chosen_op -> choose -> poison queue -> poison_entry[7] enable
             11.22 ns, 2.54 ns logic, 8.68 ns routing
```

| Run | Netlist | Grade 8 | Grade 7 | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|---|---|---|
| 1 | section above, no wrapper | not run | 59.40 MHz | 16,279 | 274 | 0 |
| base | run-2 RTL, wrapper, no floorplan | stopped in placement | stopped in placement | 16,669 | 258 | 32 |
| base | run-2 RTL, wrapper and floorplan | 89.94 MHz | not run | 16,669 | 258 | 32 |
| r1 | victims in LUT RAM, sweep steps, match and result registers | 85.80 MHz | 72.78 MHz | 15,432 | 263 | 50 |
| r2 | one-hot FSM, registered entry index and record compare | 87.45 MHz | 70.34 MHz | 15,419 | 264 | 50 |
| r3 | two-step quarantine decision, registered sweep compare | 92.82 MHz | 80.76 MHz | 15,074 | 277 | 50 |
| r4 | registered choice, selection stage, carry-free arbiter | 96.91 MHz | 89.09 MHz | 15,256 | 256 | 50 |
| r5 | pop after the last read, registered poison take | stopped in routing (87.46 MHz placed) | stopped in routing (81.79 MHz placed) | 15,355 | 256 | 50 |
| r6 | nibble SECDED flags, two-step filing, registered link check | 113.91 MHz | 97.26 MHz | 15,094 | 256 | 50 |
| r7 | lookup pipelines register the merged pool word | 119.53 MHz | 98.68 MHz | 15,141 | 256 | 50 |

Run r2 lost on grade 7 what it gained on grade 8, because it moved the worst path into the engine's
idle-state enables. The placed estimates of nextpnr were 10 to 24 % below the routed figures in
every run, so the r5 estimates say little. Run r5 was stopped after 30 minutes of routing
to free the two run slots for r6.

Run r6 came within 9 % on grade 8 and 3 % on grade 7. On both grades its worst path ran from a
pool row register across the device into the OR of the twelve rows and the syndrome tree of a
lookup pipeline, so run r7 registers the merged word in each pipeline first.

```
r6, grade 8: table_unit.memories.pool_a_row -> pool_a_data -> ext_lookup.codec.stage_syndrome
             8.78 ns (113.91 MHz), 1.84 ns logic, 6.94 ns routing
r6, grade 7: the same path, 10.28 ns (97.26 MHz), 1.92 ns logic, 8.37 ns routing
```

Run r7 is the best figure of this round and the state of the tree: 119.53 MHz on grade 8 against
125 MHz and 98.68 MHz on grade 7 against 100 MHz, so neither target is met. The worst paths have
moved back into the engine. On grade 8 it is the second step of the poison-queue filing (the
compare with the report filed a cycle before, into the enables of the queue entries), and on grade
7 it is the decision on the registered key compare of an insert, through the next state and the
idle-state choice, into the enable of `record`. Both have four to six LUT levels and about 80 %
routing, and the slack histograms show a few hundred endpoints within 2 ns of failing on each
grade, so the next round must cut the engine's enables further or draw the engine's logic closer
together in the floorplan.

```
r7, grade 8: table_unit.engine.file_pointer -> filing_write -> poison_entry[7] enable
             8.37 ns (119.53 MHz), 1.84 ns logic, 6.53 ns routing
r7, grade 7: table_unit.engine.int_key_group -> state -> choice -> record enable
             10.13 ns (98.68 MHz), 1.92 ns logic, 8.22 ns routing
```

| Figure | Before (run 1 and base) | After (r7) |
|---|---|---|
| binding table, grade 8 | 89.94 MHz (wrapper and floorplan) | 119.53 MHz |
| binding table, grade 7 | 59.40 MHz (no wrapper, no floorplan) | 98.68 MHz |
| LUT4 and CCU2C | 16,669 and 258 | 15,141 and 256 |
| distributed RAM (TRELLIS_DPR16X4) | 32 | 50 |
| flip-flops | 14,182 | 14,067 |
| lookup latency, single match | 9 or 10 cycles | 13 or 14 cycles |
| common insert | 20 cycles | 20 cycles |

## Engine cycles and the insert rate

`make engine-test` on the uncommitted tree of 2026-12-21 at 14:30 (the same figures as the runs at
13:50 and 14:15) measured the following in `tb_table_engine`.

```
  common inserts (new, no move): 12403, worst 21 cycles; worst of all inserts 52 cycles
  new bindings with 1 moves: 48, mean 26.4 cycles
  new bindings with 2 moves: 20, mean 34.8 cycles
  new bindings with 4 moves: 2, mean 52.0 cycles
  host deletes of live bindings: 1524, 20 to 20 cycles from acceptance to response
  sweep of 2,048 rows: 3866 cycles idle, 3954 cycles behind four inserts (1.89 per row)
  400 inserts in 9581 cycles, 24.0 cycles each, 38 moves
```

| Figure | Before | After |
|---|---|---|
| common insert, start to response | 20, worst 21 | 20, worst 21 |
| each move | not measured | about 8 |
| host delete, acceptance to response | not measured | 20 |
| insert stream on four lanes | not measured | 24.0 per insert |
| poison sweep row | 7 (one row per operation) | 1.89 (eight rows per step) |
| poison sweep, idle engine | about 14,300 (derived) | 3,866 |

The common insert stays at 20 cycles because the idle cycle added before each operation falls
before the insert starts. It shows in the stream figure and in the delete. At the move counts of
`make table-load` (0.014 moves per insert over a fill of the whole pool, seed 3) an insert costs
24.1 cycles on average, against 75 cycles on grade 7 and 94 on grade 8 for one million inserts a
second. The derivation is in the engine specification.

## Record errors at the top level

`test_record_errors` waits for SWEEP_DONE about 100 µs after the traffic that follows the poison
report has drained. The engine's sweep did end and `poison_running` did fall, but one row per
operation took 7 to 8 cycles, so the sweep took about 14,300 cycles when idle: 153 µs on grade 8
and 191 µs on grade 7, longer than the test waits. The cause is in `rtl/table`, and the top level
needs no change. `test_sweep_time` in `tb_table_engine` repeats the case (a poison report, four
inserts, at most 7,500 cycles), and with the sweep planted back to one row per step it reports
16,543 cycles and fails. With steps of eight rows the sweep takes 3,954 cycles, 42 µs on grade 8 and
53 µs on grade 7. The top-level test itself was not run again.

## Cells of the table budget groups

Each unit was synthesized alone and packed with `nextpnr-ecp5 --pack-only --out-of-context` on the
uncommitted tree of 2026-12-21 at 14:02 (`build/table-timing/cells/run.sh`, not committed). The
placed cells are the TRELLIS_COMB figure of the packer.

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|
| lookup_pipeline, internal | 2,113 | 2,230 | 0 |
| lookup_pipeline, external | 1,588 | 1,593 | 0 |
| lookup_pool_share | 31 | 16 | 0 |
| table_memories (index banks, pool rows, activity maps) | 2,690 | 4,264 | 126 |
| table_engine with allocator, scanner and planners | 10,474 | 5,354 | 16 |
| port_allocator | 1,018 | 605 | 16 |
| aging_scanner | 285 | 169 | 0 |
| engine_planner, internal | 1,447 | 520 | 0 |
| engine_planner, external | 1,474 | 508 | 0 |

| Budget group | Cells | Bar |
|---|---|---|
| lookup pipelines (both pipelines, pool share, index-bank logic of the memories) | about 4,600 | 7,500 |
| table engine, planners and record pool (engine less allocator and scanner, pool-row logic) | about 10,900 | 7,000 |
| allocator, scanner and activity maps | about 1,340 | 1,500 |

The memories were not split by unit, so their 2,690 cells were shared out by hand (about 900 for
the index banks, 1,750 for the pool rows and 40 for the activity maps). The engine group misses its
bar by about 3,900 cells. The sequencer alone (engine less allocator, scanner and planners) takes
about 6,250 cells, and its largest parts are the five key hashes, the SECDED encoder and decoder,
the record and response registers with their many sources, and the poison queue. None of that was
reduced in this round.

Not run: seeds other than 1, the heap placer with the floorplan, and the whole design with the
table placed as above.

## Aging boundary and the poison-sweep reachability check

`test_aging_boundary` failed on both grades because an idle binding was deleted one epoch early.
The scanner ended its pass at the live high-water count, so a record made after the pass had
finished reopened it and was read in the epoch it was made in. That read used the previous
epoch's activity map, which cannot hold the new record, and counted the first epoch as idle. The
scanner now latches the pass limit from the high-water count at each epoch pulse. A record reused
from the free list ahead of an open pass had the same fault, so the insert now marks such a record
active in the map under scan (or in the engine's cached word). Insert cycles are unchanged (12,403
common inserts, worst 21 cycles).

The committed scanner in the top-level test, grade 8:

```
    2 epochs on: proto 2 binding deleted
           682590000 tb_top: ERROR proto 2 binding kept 2 epochs on, its timeout
tb_top: test_aging_boundary grade 8: 67 checks, 0 scoreboard errors, 3 errors in all
```

`test_ecc_sweep_inserts` fails in the reachability check and not in the RTL. Each of the 55
failing checks (313.7 µs to 339.6 µs, grade 8) named record 0, the record given the double-bit
error, while its sweep ran. Its external slot had already been cleared (the stored external key
hashes to bank 0 bucket 539, and the first failure came with the sweep at row 540). Checks 70 to
91 then found only its internal slot 0/772/0, and checks 92 to 124 found no slot, with the record
still valid until the sweep ended. No slot of any other record was flagged, and the compare with
the model after the sweep found no difference. Every lookup through either slot reads an
uncorrectable record and answers with a miss, so no lookup could see the binding in one index.
With the poisoned record exempted while its sweep runs (at most one slot per index still
required), the scratch copy of the testbench passed on both grades. The tests under `tests/top`
were not changed.

| Run | Before | After |
|---|---|---|
| `tb_aging_scanner` | 13 passed, 3 failed | 16 passed, 0 failed |
| `tb_table_engine`, `test_aging_reuse` (`+fill=200`) | aged out in epoch 9, made in 7 | epoch 10 |
| `tb_table_engine`, `test_aging_cached` (`+fill=200`) | aged out in epoch 15, made in 13 | epoch 16 |
| `make engine-test`, `tb_table_engine` | 22 passed (14:30) | 26 passed, 0 failed |
| `engine-mutants` (`run_mutants.py`) | 16 of 16 caught (14:30) | 16 of 16 caught |
| `test_record_errors`, grades 8 and 7 | not run | pass |
| `test_aging_boundary`, grade 8 | 3 errors | pass |
| `test_aging_boundary`, grade 7 | fails (not rerun here) | pass |
| `test_aging`, grades 8 and 7 | not run | pass |
| `test_ecc_sweep_inserts`, grade 8, scratch check | 55 reachability errors | pass |
| `test_ecc_sweep_inserts`, grade 7, scratch check | not run | pass |
| `test_ecc_sweep_inserts` as committed, grade 8 | 55 reachability errors | 58, no other error |
| `test_ecc_sweep_inserts` as committed, grade 7 | not run | 39, no other error |

The "before" figure of `test_aging_reuse` is the committed engine with the new scanner, and that
of `test_aging_cached` is the new engine with only the cached-word marking removed. The "after"
figures come from the uncommitted tree of 2026-12-21 at about 16:16, with the lane and fabric files
as they stood then. The sweep was traced in a scratch copy of the tree of about 15:50 with the
committed scanner and an instrumented testbench, and the last two rows were not traced. Not run:
the timing of the binding table with the new compare, and `test_ecc_sweep_inserts` on 3e909d0, so
why it passed there is not shown.

## Engine cells and binding-table timing

The engine part of the budget line "Table engine, its planners and the record pool" was packed
alone with `unit_flow.pack` (below) on the uncommitted tree of 2026-12-21, one run after each step.
The part is `table_engine` with the allocator and the scanner cut out as black boxes, as in the
unit-cells run record. The record pool part (804 cells) was not changed in these steps.

```
python3 -c "import sys; sys.path.insert(0,'scripts'); import unit_flow; \
  print(unit_flow.pack('<build>/units', 'table_engine', 8))"
```

Before the first step the part packed at 9,403 cells, against 9,197 in the unit-cells run of
b1d6a7e, whose tree was older. A gate profile per source line (`profile_gates.sh`) and a count of
the LUTs in the input cone of each register showed where they were. The two planners took about 2,800 LUT4. Each kept its 17 path entries in registers, so it had
a 17:1 multiplexer for the engine's reads, a write decoder per entry, 17 bucket comparators for the
on-path check and an 8:1 multiplexer for the first victim beside the one for later victims. In the
sequencer the largest cones were the host slot read (a 16:1 multiplexer of 36 bits, 475 LUT4), the
poison queue (its compare and a 16:1 read of the taken report), two sets of eight pointer
comparators (delete and sweep), and the registers with many sources.

| Step | Change | Cells |
|---|---|---|
| base | tree at 17:48 | 9,403 |
| 1 | path entries in distributed RAM, on-path check one entry per cycle, first victim read again | 7,778 |
| 2 | one comparator set for deletes and sweeps, one quarantine release block, allocator port hashed by the key hash register, insert response held | 7,651 |
| 3 | delete keys loaded from the record, scan takes the registered decode, slot read and victim by one-hot masks, taken report from distributed RAM, queued-report counter | 7,120 |
| 4 | slot pointer through the match pointers, raw write path replaced by a check-bit correction, registered record match, registered pool write | 6,921 |
| 5 | scanner record copy, registered release pick (timing only) | 6,924 |

The part still misses its share of the bar. With the pool it takes 6,924 + 804 = 7,728 cells
against 7,000, so the line misses by 728 cells, against 3,207 before the first step. What remains
is spread thin: the poison queue with its 16-entry compare (about 450 LUT4), the five key hashes
(about 440), the host slot read (about 310), the record and response registers with their sources
(about 500), the victim selection of both planners (about 370), the quarantine reads (about 220) and
the sweep release (about 140). Most of these follow from the engine's rules (a report already
queued is dropped, the host reads any slot of either index, a delete finds its own buckets), so
further savings probably need a change to those rules or logic shared with the lookup pipelines,
such as their key hashes.

### Timing of the binding table

`make engine-timing-table ENGINE_BUILD=<build>` placed and routed the binding table out of context
after steps 3 and 4 and after two fixes of the paths they showed, both grades side by side, seed 1,
with the block RAMs on the sites of the engine specification. Each run's worst path names its cause.

```
t1, grade 8: engine.int_key_group -> next state -> record enable, 9.56 ns, 1.84 ns logic
t1, grade 7: engine.record_out -> SECDED encoder -> pool row 5 data input, 10.36 ns, 2.11 ns logic
t2, grade 8: memories.pool_read -> bypass compare -> pool_a_row clear, 8.25 ns, 1.94 ns logic
t2, grade 7: the same path, 9.54 ns, 2.27 ns logic
t3, grade 8: engine.record -> scanner idle increment and timeout compare -> decision_action,
             8.03 ns, 2.02 ns logic
t3, grade 7: engine.release_pending -> lowest bit (carry chain) -> slot selection -> release_port,
             10.22 ns, 2.54 ns logic
t4, grade 8: engine.ext_key -> FIND_EXT key compare -> hit_slots, 7.90 ns, 1.84 ns logic
t4, grade 7: engine.int_entry_index -> planner path read -> on-path compare -> on_path enable,
             9.45 ns, 1.92 ns logic
```

On grade 8, t1 still had the key compare of an insert in front of the state logic, as the previous
round did, and on grade 7 the SECDED encoder drove the pool's data inputs across the device. Step 4
therefore also registers the decision on the record compare and makes every pool write from
registers a cycle after it is asked for. The bypass compare of the record pool then drove the
clears of all twelve pool rows through six LUT levels, so t3 compares the two addresses before the
register and lets each row decide its own clear. For
t4 the scanner reads its own copy of the record, away from the many loads of the engine's record
register, and the one-hot pick of the sweep release is a register set with the pending mask.

| Run | Netlist | Grade 8 | Grade 7 | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|---|---|---|
| r7 | previous round | 119.53 MHz | 98.68 MHz | 15,141 | 256 | 50 |
| t1 | step 3 | 104.62 MHz | 96.54 MHz | 12,850 | 274 | 70 |
| t2 | step 4 | 121.24 MHz | 104.85 MHz | 12,749 | 274 | 70 |
| t3 | pool bypass per row | 124.52 MHz | 97.87 MHz | 12,667 | 274 | 70 |
| t4 | scanner record copy, registered release pick | 126.63 MHz | 105.85 MHz | 12,749 | 278 | 70 |

Run t4 meets both targets, on the uncommitted tree of 18:54. Its slack histograms start at +0.10 ns
on grade 8 and +0.55 ns on grade 7, and routing is about 80 % of both worst paths. Grade 7 fell
from 104.85 MHz in t2 to 97.87 MHz in t3 although only the pool bypass had changed, so placement
alone moves these figures by several per cent, and the grade-8 margin is thin. Not run: seeds other than 1, and the whole design with the table placed this way.

```
Info: Max frequency for clock 'core_clk': 126.63 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'core_clk': 105.85 MHz (PASS at 100.00 MHz)
```

### Operation cycles

`make engine-test` on the tree of 18:54 measured the following in `tb_table_engine`. The common
insert is unchanged, because its pool read is a read of the free-list link that no write precedes
and the external buckets are hashed as soon as the allocator answers.

| Figure | Before | After |
|---|---|---|
| common insert, start to response | 20, worst 21 | 20, worst 21 |
| insert with 1, 2, 3 or 4 moves (mean) | 26.4, 34.8, 46.0, 52.0 | 33.4, 42.5, 53.0, 59.0 |
| first move of an index | about 6 | about 13 |
| each further move | about 8 | about 9 |
| host delete, acceptance to response | 20 | 22 |
| insert stream on four lanes (400 inserts, 38 moves) | 22.7 per insert | 23.1 per insert |
| poison sweep, idle engine and behind four inserts | 3,866 and 3,954 | 3,866 and 3,954 |

A first move costs 7 cycles more because the first victim's bucket is read again, and a delete 2
more, one to load its keys from the record and one because its record read waits in case a
quarantine release has just taken port B. A sweep row is unchanged at 1.89 cycles. At the displacement of `make table-load` (0.014 moves
per insert when seed 3 fills the whole pool, its longest paths 4 internal and 6 external moves)
an insert costs at most 23.1 + 0.014 x 13 = 23.3 cycles on average, against the 75 cycles of one
million inserts a second on grade 7, and the longest insert of that fill about 118 cycles.
`make table-load` itself was not run again, because the table model did not change.

### Tests of the end state

All on the uncommitted tree of 18:54, which is the netlist of run t4.

| Command | Result |
|---|---|
| `make engine-lint` | pass |
| `make engine-test` | allocator 10, scanner 16, planner 4 and `tb_table_engine` 26 passed, 0 failed |
| `make engine-mutants` | 16 of 16 planted faults caught |
| `make lookup-test` | 21 passed, 0 failed (`tb_secded`, `tb_table_memories`, `tb_lookup`) |
| `make table-model-test` | 43 passed on Verilator and Icarus, equal digests |
| `make model` | 4 passed (the models were not changed) |
| `make top-test` | 16 passed, 0 failed, both grades |
| `make top-one TOP_TEST=test_record_errors` | passed on grades 8 and 7 |
| `make top-one TOP_TEST=test_aging` | passed on grades 8 and 7 |

The anchor of the planted fault `planner-no-path-skip` in `tests/engine/run_mutants.py` follows the
rewritten on-path compare of the planner, with the same fault (no path entry ever matches). The
pipeline model was not changed, because no stall or bypass of a lookup changed. The engine still
writes a record at least one cycle before the commit that points to it, which is the order the
model assumes. Not run: `make table-load` (the table model did not change), the full top-level set
and the whole design's place and route.

## Binding table after the counted sweep end

`make engine-timing-table` on 2026-12-23 on the RTL of 1548604, in which a sweep end takes three
cycles (quarantine release, clear and push, operation count), seed 1, both grades side by side:

```
engine-timing: binding_table grade 8: Info: Max frequency for clock 'core_clk': 128.50 MHz (PASS at 125.00 MHz)
engine-timing: binding_table grade 7: Info: Max frequency for clock 'core_clk': 106.06 MHz (PASS at 100.00 MHz)
```

The worst paths start at `engine.scanner.decision_action` (grade 8, 1.65 ns logic, 6.13 ns routing)
and at `engine.int_entry_index` (grade 7, 1.92 ns logic, 7.51 ns routing). The later commits
change only simulation checks of the engine. Hold and other seeds were not checked.
