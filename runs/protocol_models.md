# Protocol models

Both Murphi models were checked with `make model` and their planted faults with
`make model-mutants` on 2026-12-21 (rumur v2025.02.02, gcc -O2 -mcx16, 15 threads, a machine
shared with other jobs). `doc/protocol_models.rst` describes the models and sizes.

The first message model, with three keys, three records, two outbound lanes and two moves per
index, explored 81 M states in 600 s without finishing. It was cut to two aliasing keys, two
records, one insert source and one move per index, and lane replies were taken in the step that
sends them. That version had 18,004,434 states and took 141 s to 233 s, most of it in the
invariants, and rumur's liveness pass did not finish. Liveness was replaced by progress
invariants, and host deletes and record errors were split into two runs.

The first pipeline model failed "a freed record is never reachable" with a quarantine of 4
cycles: a lookup with two tag matches, stalled behind another and by the other pipeline on pool
port A, read a record after it was freed. A quarantine of 6 still fails and 7 passes, so the
model now uses 7 and keeps 6 as a planted fault. The RTL's bound is 50 cycles against a quarantine
of 64 operations.

```
[model] PASS table_messages errors: pass; 5153678 states, 23001513 rules; 34.7 s
[model] PASS lookup_pipeline deletes: pass; 2865908 states, 4525324 rules; 9.5 s
[model] CAUGHT lookup_pipeline deletes with quarantine 6: error: miss on a binding that was whole at the bucket read
10 passed, 0 failed
```

| Run | Before | After |
|---|---|---|
| messages, one run | over 81 M states, not finished in 600 s | split |
| messages, errors | | 5,153,678 states, 35 s |
| messages, host | | 386,817 states, 4 s |
| pipeline, quarantine 4 | fails | quarantine 7 |
| pipeline, deletes | | 2,865,908 states, 10 s |
| pipeline, activity | | 1,250,806 states, 2 s |

All ten planted faults were caught. The runner was seen to fail with a 2 s time limit
(`MODEL_TIME_LIMIT=2`, three runs timed out) and with rumur missing from the path.

Unchecked: host deletes together with record errors, rumur liveness, chains of moves, the
external lookup pipeline cycle by cycle, and an uncorrectable free-list link.

## Stage 2 frees after its last read

The lookup pipelines now release a queue entry in the cycle after its last pool read instead of in
the cycle of that read, so that the queue enables depend on flops only. The pipeline model was
changed first to the same rule (`stage2_frees_when`), and `make model` was run on the uncommitted
tree of 2026-12-21 (14:27 and 14:35, 15 threads, a machine with a load of about 30).

With the quarantine of 7 cycles the deletes run failed. A lookup with two tag matches, delayed by
the other pipeline on pool port A, now holds stage 2 one cycle longer, and its second record was
freed and reused before it was read.

```
[model] FAIL lookup_pipeline deletes: error: miss on a binding that was whole at the bucket read; 1085046 states, 1528772 rules; 9.3 s
```

The model's quarantine is now 8 cycles, and 7 is a new planted fault next to 6. The RTL bound is
unchanged in kind: `tb_lookup` measures 49 cycles from bucket read to last pool read against its
check of 50, and the quarantine is 64 engine operations.

```
[model] PASS table_messages errors: pass; 5153678 states, 23001513 rules; 152.2 s
[model] PASS table_messages host: pass; 386817 states, 1854700 rules; 6.4 s
[model] PASS lookup_pipeline deletes: pass; 2724092 states, 4109012 rules; 10.2 s
[model] PASS lookup_pipeline activity: pass; 716454 states, 1093992 rules; 3.4 s
4 passed, 0 failed
```

| Run | Before | After |
|---|---|---|
| pipeline, deletes | 2,865,908 states, quarantine 7 | 2,724,092 states, quarantine 8 |
| pipeline, activity | 1,250,806 states | 716,454 states |
| pipeline, deletes, quarantine 7 | passes | fails |

The other added stages of the pipelines (request selection, match register, result register) are
not modelled, because they add latency without a stall or a bypass. `make model-mutants` was not
run after the change, and the quarantine-7 counterexample has not been turned into a test case.
The engine's sweep now reads eight rows per step. The message model lets sweep rows follow each
other with no request between them, so it already includes that order.
