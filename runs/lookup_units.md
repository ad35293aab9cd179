# Lookup units alone

The table memories and both lookup pipelines are placed and routed out of context with
`make lookup-timing` (yosys 0.69, nextpnr-ecp5 0.11.1, `--85k --package CABGA381
--out-of-context`, heap placer, seed 1). Grade 7 is run at 100 MHz, a third above its 75 MHz core
clock, and grade 8 at 125 MHz (`LOOKUP_OOC_GRADE=8 LOOKUP_OOC_MHZ=125`), a third above 93.75 MHz.
The wrapper `tests/lookup/lookup_units.sv` registers every input, as the lanes and the engine
would. All runs are from 2026-12-21.

## First round

The first netlist failed at 70.06 MHz. Its worst path ran from the round-robin pointer through the
grant index into the 8:1 request multiplexer, because the request inputs of eight lanes were
multiplexed straight into the hash register. Each requester got its own holding register, `ready`
came from a flop and the grant became one-hot, at the cost of one cycle of latency. The second
netlist failed at 79.33 MHz, with the pool EBR clock-to-out (5.05 ns, no output register) followed
by a route across the device into the 12:1 row multiplexer.

## Second round

Each pool row is now registered next to its EBR and cleared unless addressed, and the rows are
merged by an OR after the register. The read data still arrives two cycles after the address. The
lookup latency was cut at the same time. A request is granted in the cycle it arrives, so the
holding register costs no cycle, and the select and hash share one stage. The first pool read is
chosen in the compare cycle and presented straight to the EBR, without the register that
`lookup_pool_share` used to add.

Run 3 failed at 75.10 MHz. The next read address was computed from the queue's next state, which
chained two carry-chain priority encoders and the pop decision into the address register.

```
clk    13.32 ns  24 levels  external_pipeline.queue_remaining[0] -> external_pipeline.read_address
```

For run 4 the priority was written out as logic, and the head's own next match was taken from the
current state, one cycle late. That is safe because a pool read is always followed by a cycle
without a pool slot. Only a new head, from the compare or from the second queue entry, is chosen
at once. The one-hot choice was registered and the pointer selected after the register. Run 4
failed at 75.83 MHz on grade 7 and 85.49 MHz on grade 8. Its worst path was the pool address
itself, three LUTs after the choice register, then 4.22 ns to the pool-share multiplexer, 2.66 ns
to the memories and five LUTs of the same-cycle bypass compare.

```
clk-to-q  0.46  internal_pipeline.read_select
routing   4.22  pool_read_address[3] (27,9) -> (56,57)
routing   2.66  pool_a_address[3] (56,57) -> (59,21)
clk      13.19 ns, 8 levels, read_select -> memories.pool_bypass
```

For run 5 each pipeline registers the full pool address, and the memories register the port-A and
port-B addresses and compare them one cycle later. The index banks got the same delayed compare.

Run 5 fails on both grades, with 78.46 MHz on grade 7 against 100 MHz and 101.82 MHz on grade 8
against 125 MHz. The pool address path no longer shows. Note that grade 7 is slightly below run 2
(79.33 MHz), so this round traded the pool row path for two cycles of latency without a gain in
clock rate. The grade-7 figure meets the 75 MHz core clock with 4.6 % margin, not the third that
was aimed for. The worst path on grade 8 is the compare of a fresh bucket
to the registered pool address: slot data from the index bank, the external key compare, the
lowest match, the pointer select and the choice between a new head and the old one.

```
clk-to-q  0.40  memories.g_index[1].g_bank[0].a_out
routing   1.33  ext_a_data[30] (66,27) -> (56,29)
clk       9.82 ns, 9 levels, 2.02 ns logic, a_out -> external_pipeline.read_address
```

On grade 7 the worst path is the response stage instead: the registered syndrome, the correction,
the key compare, the merge with an earlier match of the same lookup and the response register.
The two pipelines decode the same pool data, so synthesis merged their decoders, and the path runs
from one pipeline's codec into the other's logic.

```
clk-to-q  0.46  internal_pipeline.codec.stage_syndrome
routing   1.63  internal_pipeline.held_hit_..._Z[2] (31,15) -> (37,4)
clk      12.74 ns, 10 levels, 2.69 ns logic, stage_syndrome -> internal_pipeline.response
```

Both failing stages hold about ten LUT levels with routes of 1 to 1.6 ns between them. The run
with the heap placer and one seed does not show which of them limits the other grade.

For the compare, a further step would keep two address registers, one loaded from the compare and
one from the queue, and select between them after the register, which takes the choice and the pop
decision off this path at the cost of one LUT on the pool address. Adding a cycle after the compare instead
would bring the lookup back to 10 or 11 cycles. For the response stage, the key could be compared
with the uncorrected record in the syndrome cycle, leaving only the effect of the corrected bit for
the last cycle. None of these was tried.

| Run | Change | Grade 7 | Grade 8 | Worst path |
|---|---|---|---|---|
| 1 | none | 70.06 MHz | not run | arbiter grant to request multiplexer |
| 2 | holding register per requester, one-hot grant | 79.33 MHz | not run | pool EBR to `pool_a_data` |
| 3 | pool row registers, shorter pipeline | 75.10 MHz | not run | queue state to read address |
| 4 | priority as logic, registered one-hot choice | 75.83 MHz | 85.49 MHz | pool address to pool bypass |
| 5 | registered pool address, bypass compare one cycle later | 78.46 MHz | 101.82 MHz | response stage (grade 7), compare to pool address (grade 8) |

## Third round, inside the binding table

The third round was driven by the whole binding table (engine units run record) rather than by
the lookup units alone, and was run on the uncommitted tree of 2026-12-21. Five changes went into
the pipelines.

* The arbiter keeps the requesters after the last grant as a mask and takes the first one by
  logic, so no carry chain sits between the requests and the grant.
* The granted request is selected into a register one cycle before it is hashed, and the bank-1
  internal bucket is computed as one XOR matrix of the key.
* The eight slot matches are registered before the queue and the pool address choice, which was
  the grade-8 worst path of run 5.
* The corrected record is compared with the key in byte groups into a register, and the merge
  with earlier matches and the response follow a cycle later, which was the grade-7 worst path of
  run 5. The SECDED flags are a function of the two syndrome nibbles.
* A lookup leaves its queue in the cycle after its last read, so the queue enables depend on flops
  and not on the pool slot. That path was the grade-8 worst path of the binding table in its run
  r4. The pipeline model was changed to the same rule first (protocol models run record).
* Each pipeline registers the merged pool word before the syndrome. The OR of the twelve row
  registers, spread over the EBR rows at y = 46 and y = 70, followed by the syndrome tree was the
  worst path of the binding table on both grades in its run r6.

`make lookup-timing` was not run again in this round, because both run slots went to the binding
table, so the figures of the units alone in the table below are still those of run 5. Inside the
binding table (engine units run record, static placer, floorplan) the pipelines set the worst path
of run r4 on grade 8 (the queue enables, 96.91 MHz) and of run r6 on both grades (the pool word
into the syndrome, 113.91 MHz on grade 8 and 97.26 MHz on grade 7). In run r7, with the merged
pool word registered, no lookup path is the worst on either grade, so the pipelines pass at least
119.53 MHz on grade 8 and 98.68 MHz on grade 7 there. That is not their figure alone, and
`make lookup-timing` should be run on this RTL on both grades.

## Latency and throughput

These figures are from `make lookup-test`, those of the third round on the uncommitted tree of
2026-12-21 at 14:55.

| Figure | Run 2 RTL | Run 5 RTL | Third round |
|---|---|---|---|
| single-match lookup alone, request valid to response | 11 or 12 cycles | 9 or 10 cycles | 13 or 14 cycles |
| lookup without a match, alone (derived from the stage timing) | 11 cycles | 9 cycles | 13 cycles |
| each further match | 2 cycles | 2 cycles | 2 cycles |
| lookups per cycle per pipeline, every requester busy | 0.50 | 0.50 | 0.314 |
| bucket read to last pool read, worst case | 50 cycles (derived) | 48 cycles (measured) | 49 cycles (measured) |

The two values of the single-match latency depend on whether the first read falls on the
pipeline's own pool slot. The third round costs four cycles of latency and, because the three
credits now span more stages and are released a cycle after the last read, about a third of the
throughput. 0.314 lookups per cycle is 23.5 M lookups/s at 75 MHz, against the 5.95 M/s that one
index needs.

## Resources

| Resource | Run 2 | Run 5 |
|---|---|---|
| DP16KD | 126 | 126 (64 index, 60 pool, 2 activity) |
| LUT4 and carry halves | 6,729 | 6,308 |
| Flip-flops | 6,834 | 8,854 |

The 2,160 pool row registers account for most of the added flip-flops.

`make lookup-ebr` finds 124 DP16KD at 1024x18 on both ports and 2 at 16384x1 with 1024x18.

## Not run

Seeds other than 1 and the static placer were not run. The static placer was stopped after 21
minutes on the first-round netlist, still in global placement with 23.8 % EBR overlap, so the
target uses the heap placer. The whole-design flow uses the static placer, so its figures can
differ.
