# Full-length rate run

`make rate-test` on commit f2e158a (2026-12-21), Verilator 5.046, both core clocks. All eight ports
send 64-byte frames at line rate on PHY clocks within ±100 ppm, and the four subscriber ports ask for
new bindings at about 1 M/s in all, aiming at 80 % of the pool (9,830 bindings). Each run covers
10 ms of traffic.

| Figure | Target | Grade 8 (93.75 MHz) | Grade 7 (75 MHz) |
|---|---|---|---|
| lookups/s | 11.9 M | 8.99 M | 9.01 M |
| new bindings/s | 1 M | 0.511 M (5,111 made) | 0.509 M (5,087 made) |
| frames dropped | 0 | 27,214 | 26,356 |
| of them at an egress | 0 | 0 | 0 |
| worst 64-byte latency | 3 µs | 1,855 ns | 2,844 ns |
| result | | fail | fail |

Latency distribution of 64-byte frames (count per 250 ns bin):

| Bin | Grade 8 | Grade 7 |
|---|---|---|
| 1.00 to 1.25 µs | 22,923 | 3,239 |
| 1.25 to 1.50 µs | 28,886 | 22,693 |
| 1.50 to 1.75 µs | 10,607 | 16,322 |
| 1.75 to 2.00 µs | 185 | 11,783 |
| 2.00 to 2.25 µs | 0 | 6,134 |
| 2.25 to 2.50 µs | 0 | 3,556 |
| 2.50 to 3.00 µs | 0 | 5 |

Both runs fail. The engine made about half the bindings asked for, so the 1 M/s insert rate is not
met, and about a fifth of the offered frames were dropped at the ingress, none at an egress. The
scoreboard also saw two 25-byte frames with a good FCS leave provider ports (port 7 at 417.5 µs on
grade 8, port 6 on grade 7), which no input explains. The lookup figure is below 11.9 M/s because
the dropped frames were never looked up.

The cause of the insert shortfall was not analysed in this run. A lane keeps one insert in flight,
so the insert rate of a port is bounded by the round trip through the engine and its response,
which is longer than the 20-cycle insert itself; the ingress drops follow once 12 misses are parked
or the header slots fill. The short frames point to an egress path fault under load. Both stay open
in the known issues.

## Cause of the stalled lanes and the short frames

The two short frames of the run above did not have a good FCS. The PHY model printed the size error
without the FCS state, and a run with the state printed gives the inverted FCS that the transmitter
sends for a bad frame (state 1 on both grades). They are the transmitter's view of a lane that
stopped for good.

The two transfer slots of a lane share one checksum adder. A fetch into a slot starts a three-cycle
pass (IPv4 term, layer 4 term, load), and the slot number and ICMP flag were read again in the third
cycle. A second fetch two cycles after the first overwrote them, so both loads went to the second
slot. The first slot then held data word 5 for its checksums forever, its fabric sink was never
released, and a complete frame already started by the transmitter ended as a 21-byte underrun. On
grade 8, lane 3 fetched two frames at 416.831 and 416.852 µs and the runt left port 7 at 417.514 µs.
Grade 7 shows the same on lane 2 (runt on port 6 at 431.954 µs), and a second lane stops later in
each run.

Both misses of the run follow from it. On each grade two of the four subscriber lanes stopped, so
only two lanes made bindings (0.51 M/s is half of the offered rate). Their ports refused about
29,000 frames for want of a header slot, which the rate figure does not count, and every counted
drop is an inbound miss on a provider port answering a stopped subscriber. The engine was never the
limit: it was idle in more than 80 % of the cycles and never idle with a request held, an insert
took 20 engine cycles, and no insert made a move up to 80 % of the pool.

`tests/top/test_checksum_slots` reproduces the stall in a short run. Every subscriber port sends a
new flow's first frame and then a cut-through frame of a bound flow, with the gap between them
growing by one byte per round. On commit 176d30b it fails at a gap of 12 bytes on grade 8 and 32 on
grade 7 (`run_top.py --grades 8,7 --test test_checksum_slots one`), because the frames of that round
never leave.

## After the fix

The checksum pass now copies the slot number and the ICMP flag into its result stage in the second
cycle, while they still belong to the first fetch, and the load uses the copies. On commit 176d30b
with this fix, `test_checksum_slots` passes 120 rounds on both grades, and the two-cycle fetch pair
occurred 15 times on grade 8 and 16 times on grade 7 during the sweep. The full 10 ms rate run gave:

| Figure | Target | Grade 8 | Grade 7 |
|---|---|---|---|
| lookups/s | 11.9 M | 11.91 M | 11.91 M |
| new bindings | 9,830 | 9,830 (0.983 M/s over the run, target reached at about 9.7 ms) | 9,830 |
| frames dropped | 0 | 48 | 48 |
| worst 64-byte latency | 3 µs | 3,011 ns at egress 7 | 2,895 ns |
| result | | fail (latency) | pass |

The 48 drops are inbound misses at the start of the run, 12 on each provider port, for replies
that the testbench sends to unbound flows before the first bindings exist. The rate test passes
them as expected by the model. The grade-8 latency miss was not
analysed. These runs were made on 176d30b with the fix and testbench probes, not on a later commit,
and the lane they ran on is replaced by the ready-list lane.

## On the ready-list lanes

`python3 tests/top/run_top.py --grades 8 rate` and `--grades 7 rate` (the recipe of
`make rate-test`, one grade per process, side by side) on a clean clone of commit 406412d
(2026-12-21), Verilator 5.046, 10 ms of traffic each, about 5.5 minutes of wall time each.

| Figure | Target | Grade 8 (93.75 MHz) | Grade 7 (75 MHz) |
|---|---|---|---|
| lookups/s | 11.9 M | 11.91 M | 11.91 M |
| new bindings | 9,830 at 1 M/s | 9,830 (0.983 M/s over the 10 ms) | 9,830 (0.983 M/s) |
| frames dropped | model's only | 48, none at an egress | 48, none at an egress |
| worst 64-byte latency | 3 µs | 2,869 ns | 3,018 ns |
| result | | pass | fail (latency) |

| Latency bin | Grade 8 | Grade 7 |
|---|---|---|
| 1.00 to 1.25 µs | 5,302 | 21 |
| 1.25 to 1.50 µs | 41,973 | 27,967 |
| 1.50 to 1.75 µs | 31,391 | 24,442 |
| 1.75 to 2.00 µs | 30,866 | 21,302 |
| 2.00 to 2.25 µs | 6,520 | 33,780 |
| 2.25 to 2.50 µs | 2,959 | 9,939 |
| 2.50 to 2.75 µs | 22 | 1,513 |
| 2.75 to 3.00 µs | 1 | 46 |
| 3.00 to 3.25 µs | 0 | 24 |

Both grades now make every binding asked for with no lane stalled and no drop beyond the 48 early
inbound misses that the model expects. On grade 7, 24 of 119,924 minimum frames took 3,000 to
3,250 ns, all on the provider egress ports, whose mean latency rises from port 4 to port 7
(1,768 to 2,084 ns). The cause was not analysed; the own latency of a frame on grade 7 is already
over its share in the four-lane test (`runs/top_tests.md`), and the lookup now takes four cycles
more than before.

## After the cuts for area

`make rate-test` (both grades side by side) in the main checkout on commit 9d24e2e (2026-12-21,
20:17 to 20:30), whose RTL is that of 2a2994e: the rebuilt descriptor queue and ready lists with
the drop on descriptor pressure, the faster parser and word path, the smaller MAC and bridge, and
the engine whose moves cost about 7 cycles more. Verilator 5.046, 10 ms of traffic each, 352 s and
286 s of wall time.

| Figure | Target | Grade 8 (93.75 MHz) | Grade 7 (75 MHz) |
|---|---|---|---|
| lookups/s | 11.9 M | 11.91 M | 11.91 M |
| new bindings | 9,830 at 1 M/s | 9,830, all asked for by 9.8 ms and all made | 9,830, the same |
| frames dropped | 0 at ingress and egress | 48 inbound misses, 0 egress | 48 inbound misses, 0 egress |
| worst 64-byte latency | 3 µs | 2,837 ns at egress 7 | 2,970 ns at egress 7 |
| result | | pass | pass |

Both grades pass. The 48 drops are the inbound misses that the model expects at the start of the
run, as before. The grade-7 latency of 406412d (worst 3,018 ns, 24 frames over 3 µs) is gone, mostly
because the parser now registers its result a cycle earlier, the start word leaves in the load
cycle and the fabric writes the egress buffer a cycle sooner. The margin on grade 7 is 30 ns.

The latency histogram that the test prints rounds each figure to the nearest 250 ns bin, so on
grade 7 it shows 15 frames in the bin from 3,000 to 3,250 ns although none took more than 2,970 ns.
The pass rests on the worst figure, not on the histogram. The histogram's rounding is listed as a
testbench fault.

## After the pressure-wait and sweep-end fixes

`python3 tests/top/run_top.py rate --grades 8,7 --jobs 2` in the main checkout on 2026-12-23, on
the RTL of 80d102f, and the same command with `--grades 8` on an export of 1d4a35e, Verilator
5.046, 10 ms of traffic each, 454 s, 367 s and 352 s of wall time.

| Figure | Target | Grade 8, 80d102f | Grade 7, 80d102f | Grade 8, 1d4a35e |
|---|---|---|---|---|
| lookups/s | 11.9 M | 11.91 M | 11.91 M | 11.91 M |
| new bindings | 9,830 at 1 M/s | 9,830 | 9,830 | 9,830 |
| frames dropped | 0 at ingress and egress | 48 inbound misses, 0 egress | 48, 0 egress | 48, 0 egress |
| worst 64-byte latency | 3 µs | 3,037 ns at egress 7 | 3,010 ns at egress 7 | 3,037 ns at egress 7 |
| result | | fail (latency) | fail (latency) | fail (latency) |

```
64-byte latency, worst 3037 ns
egress 7: 14886 frames, mean 2076 ns, worst 3037 ns
latency  2500 to  2750 ns: 6
latency  2750 to  3000 ns: 0
latency  3000 to  3250 ns: 1
```

One frame on each grade is over the limit. The grade-8 run of 1d4a35e gives the same figures to
the nanosecond, so the fixes of 2026-12-23 did not cause the rise from 2,837 ns and 2,970 ns on
9d24e2e.

The same command was then run on exports of the commits in between, on grade 8 and for two of
them on grade 7, some with extra testbench prints that left every figure unchanged:

| Commit | Grade 8 worst | Grade 7 worst | Egress 7 mean, grade 8 |
|---|---|---|---|
| ba03b26 | 2,837 ns | not run | 1,875 ns |
| 5199ade | 2,837 ns | not run | 1,875 ns |
| 25c281d | 2,837 ns | 2,970 ns | 1,875 ns |
| 9354455 | 3,037 ns | 3,010 ns | 2,076 ns |

The worst frame on grade 8 is the same on 9354455 and 1d4a35e: the first frame of a new outbound
UDP flow from port 3 to egress 7. It misses, waits 65 cycles for its insert while the engine serves
lanes 0 and 2, is passed by a hit of the next frame, and meets a standing queue at egress 7. Its
3,036.7 ns split into the standing queue set at start-up (1,871.4 ns), the growth of that queue
because port 3's receive clock runs up to 100 ppm faster than the transmit clock while it feeds
egress 7 at line rate (493.2 ns), and the hit ahead of it (672.0 ns). On 25c281d the same parts
are 1,671.2, 493.4 and 672.0 ns.

9354455 returns the lookup answers before the status, so the first inserts of all four subscriber
lanes reach the engine within one cycle, and lane 3 is served fourth (89 cycles instead of 23).
That first frame sets the standing queue 200 ns longer, and 14,841 of the 14,886 frames at egress 7
arrive exactly 200.0 ns later. Every frame over 2,500 ns on either commit is the first frame of a
new flow, and the worst frame on an established binding took 2,419 ns on 9354455 (2,219 ns on
25c281d). The requirement limits the latency of frames on an established binding at an egress that
is not oversubscribed, while the test's check counts every minimum frame, so the check was left as
it is and the miss is listed. Not run: 9d24e2e and 80d102f with the prints, grade 7 on the other
commits, and any change to the test or the design.
