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
