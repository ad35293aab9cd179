# Table load run

Run with `make table-load` (seeds 1 to 5, Verilator 5.046) on 2026-12-21, the date the
machine reported. Each seed starts from an empty table and inserts random flows from 512
subscribers in 100.64.0.0/23 (ports 1024 to 65535, 60% TCP, 35% UDP, 5% ICMP, external
address index equal to the subscriber port, which is `addr[1:0]`) until all 12,288 records
are bound. The invariant check ran after every 256th commit and at both points.

No insert failed on any seed, at 80% or at 100% of the pool. At 100% of the records the
indexes are only 75% full (12,288 of 16,384 slots each), so the pool runs out long before
the cuckoo walk does, and the longest path seen was 6 moves against the limit of 16.
Port preservation kept the internal port for 97.7% to 98.0% of the bindings, and every
other allocation found a free port in the first word it probed.

| Seed | Failures at 80% | Failures at 100% | Inserts with int / ext moves at 100% | Longest int / ext path | Port kept at 100% | One-word probes |
|---|---|---|---|---|---|---|
| 1 | 0 | 0 | 51 / 41 | 4 / 5 | 12,025 | 263 |
| 2 | 0 | 0 | 53 / 49 | 5 / 4 | 12,004 | 284 |
| 3 | 0 | 0 | 53 / 57 | 4 / 6 | 12,037 | 251 |
| 4 | 0 | 0 | 56 / 39 | 5 / 3 | 12,002 | 286 |
| 5 | 0 | 0 | 48 / 51 | 5 / 4 | 12,020 | 268 |

At 80% (9,830 bindings) at most two inserts per seed needed a move, each of one move.
The move histograms of seed 3, the longest walk, read as follows (moves 0 to 16).

```
seed 3 at 100%: 12288 bound, 12288 attempts, 0 existing, failures no-slot 0 no-port 0 no-record 0, check violations 0
seed 3 at 100%: int moves 0..16: 12235 30 20 2 1 0 0 0 0 0 0 0 0 0 0 0 0
seed 3 at 100%: ext moves 0..16: 12231 39 11 3 3 0 1 0 0 0 0 0 0 0 0 0 0
seed 3 at 100%: port kept 12037, probe words 1..16: 251 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
```

Not covered by this run: deletes and churn at full load (the directed churn in
`make table-model-test` runs near 80%), narrow port ranges, keys concentrated on one
external address, and any cycle timing, because the model has none. The 1 M inserts/s
figure of the requirements depends on the engine RTL and was not measured here.
