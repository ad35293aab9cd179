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
