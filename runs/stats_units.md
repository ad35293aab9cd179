# Port statistics unit runs

Runs of `make stats-lint`, `make stats-test`, `make stats-test-planted` and `make stats-timing`
on 2026-12-21 (date of the machine clock) with yosys 0.69, nextpnr-0.11.1, Verilator 5.046 and
Icarus 13.0. `stats-timing` synthesizes `port_statistics` alone with `synth_ecp5 -nowidelut`
for the utilisation, then places and routes it behind a flop on every input and on the answer
(`tests/stats/port_statistics_ooc.sv`) with `nextpnr-ecp5 --85k --package CABGA381 --speed 7
--out-of-context --freq 100`. The 100 MHz target is a third above the 75 MHz grade-7 core clock.

## Design

Each port keeps its 64 counters in a 64x32 LUT RAM (32 TRELLIS_DPR16X4) and a 4-bit pending
count per used offset, which steps through an XNOR LFSR. The RAM read port alternates between
a scan and the host. On a scan turn the row's RAM word, pending count, registered event and
stale flag are captured and the pending count is cleared, and on the following host turn the
sum is written back. A clear or core reset marks every row stale, and a stale row reads as zero
until the scan stores it again, so no clearing sweep is needed. Events that arrive while the
core is in reset are not counted.

The register block presents the address in the first cycle of an access (phase 1) and keeps it
until the next access starts, at least four cycles later. It samples the answer at the end of
the second cycle after that (phase 3). The unit relies on exactly this, a two-cycle read latency
with the address held for three cycles. A host turn in the address cycle is answered with the
value plus the event registered in that cycle. A host turn in the cycle after is answered as
captured, because its registered event was raised in the address cycle. The final add is done
once after the port multiplexer. A write is taken one cycle late on a scan turn, which keeps
the write strobe, a decode in the register block, off the row multiplexers.

## Pending count bound

A row is visited every 128 cycles (64 rows, one scan turn in two), plus two cycles for each
write to that port in between, because a write takes one scan turn. A counter pulses at most
once per frame and a port takes at most one frame per 17 cycles. With writes to one port at most
one per 12 cycles the visit interval L satisfies L <= 128 + 2 (L / 12 + 1), so L <= 156 cycles
and a counter gains at most ceil(156 / 17) + 1 = 11 pulses between visits, the extra one for a
frame whose events land late. The LFSR holds 14 before it would reach its lock-up state. An
assertion in `port_counters` reports a 15th pulse, and the testbench fails on it.

The bound is not met if the host writes one port every 4 cycles (the register block's phase
minimum) for 260 cycles. Such a stream would have to pass the register handshake, whose round
trip was not measured here.

## Tests

`stats-test` (Verilator, about 12 s with the build) drives frames every 17 cycles with eight
events each on distinct counters of every port, half or all of them on eight hot counters, with
the events of one frame spread so that a counter can pulse on consecutive cycles. Events on
unused offsets are driven too and must read zero. Reads, writes, clears and other register
accesses start at random times, with pulses forced on the accessed counter in the cycle before,
of and after the access. Twenty core resets of 1 to 6 cycles fall mid-stream, each followed by an
access in its first cycle. Every test phase ends by reading back all 512 counters.

```
test reset_reads_zero: PASS (516 reads)
test worst_rate_reads: PASS (1208 reads)
test read_races: PASS (1864 reads)
test write_races: PASS (1046 reads)
test clear_races: PASS (1331 reads)
test core_reset: PASS (871 reads)
test mixed_long: PASS (6773 reads)
test pending_bound: PASS
8 passed, 0 failed
```

`stats-test-planted` (about 100 s) plants one fault at a time in a copy of the RTL and checks
that a test fails. The faults drop the event taken with a drained count, drop the event added
back on a host-turn answer, lose a write that lands on a host turn, let a clear leave rows
valid, and disable the forward from the write stage. A last run drives one counter on every
cycle (`+overdrive`), and the pending assertion and a readback catch it. Every fault was caught.

The testbench passed with seeds 1 to 4 (`+seed=N`), and the make target runs seed 1. Verilator runs two-state, so the four-state behaviour
after reset was checked only through the Icarus compile in `stats-lint`, which does not run it.

## Timing and area

The first pipelined version moved the add a cycle after the read, which the earlier single-cycle
read-add-write could not fit. Its longest path still ran from the turn flop through the row
multiplexer and the 64:1 stale-flag multiplexer into the write-data choice (12.15 ns). Each
following step shortened that path.

| Step | Fmax, seed 1 (MHz) | LUT4 | FF |
|---|---|---|---|
| pipelined add, row from the turn flop | 82.32 | 4,778 | 2,712 |
| write taken a cycle late, own row-select flop | 87.77 | 5,008 | 2,720 |
| multiplexer outputs straight to flops, decode after the hold flops | 91.14 | 5,132 | 2,848 |
| one-hot AND-OR row select (reverted) | 87.64 | 5,303 | 2,848 |
| hold flops without reset, selection gates the answer (final) | 89.29 | 5,053 | 2,856 |

On seed 2 the final version reached 90.74 MHz and the step before it 88.48 MHz. The final
seed-1 report reads:

```
Info: Max frequency for clock 'core_clk': 89.29 MHz (FAIL at 100.00 MHz)
Info:           TRELLIS_FF:    3267/  83640     3%
Info:         TRELLIS_COMB:    7042/  83640     8%
Info:         TRELLIS_RAMW:     256/  10455     2%
```

Synthesized alone, `port_statistics` takes 5,053 LUT4, 177 CCU2C, 2,856 TRELLIS_FF and 256
TRELLIS_DPR16X4, and no block RAM. The critical path runs from the scan row through the row
multiplexer and the 64:1 pending-count multiplexer, about nine LUT levels, into the capture
flops (11.2 ns, of which 2.5 ns is logic).

## Not met

The 100 MHz out-of-context target is not met. The unit meets 75 MHz with about 19% margin on
seed 1. The area is not met either. A port takes about 630 LUT4 and 32 LUT RAM cells against
about 500 LUTs for policy and statistics together. Six 64:1 multiplexers (pending count, event
and stale flag) take roughly 250 LUT4 of that, and the LUT RAM read needs 96 more for its
4:1 bank select. Hold was not checked, because these logs contain no hold analysis.

## Counters in block RAM (uncommitted tree, 2026-12-21 14:10)

The unit was rebuilt to meet the 2,500-cell bar. All 512 counter rows now sit in two DP16KD (a
40-bit row holds the value and the clear epoch of its port), and one row is read, added to and
written back every cycle, the row of a register access in its own cycle and otherwise the next row
of a scan over the 376 rows of the subscriber offset set. The pending count of each counter is a
6-bit XNOR LFSR with taps on its first and last bit, so only its bit 0 needs a LUT and a drain
restarts it from the event of the drain cycle instead of losing that event. A drained state goes
to six flip-flops that every other counter holds at zero through their synchronous reset, so the
states merge through a plain OR tree. A clear steps the port's epoch, and a row with an older epoch
reads as zero. The read protocol changed with it: the register block now presents a counter
address for one cycle and parks on row 0x60 of port 0 otherwise, and a read starts when the address
leaves that row. The port list of `port_statistics` is unchanged. The description and the pending
bound (43 of 62 for a lane that frees 16 frames in a row) are in the registers document.

The first version reached 2,735 cells and 67.6 MHz. The AND-OR merge of the pending states cost
about 0.7 LUT a bit, and an index expression (`7 * offset`) became a multiplier in the scan. The
held-state flip-flops, a table written with constant indices and a count conversion split into
four 16-entry tables brought it to 2,178 cells and 117 MHz on grade 8. The epoch check and the
forwarding choice in front of the adder were then moved a cycle earlier.

```
make stats-timing, grade 8 (seed 1):
Info:         TRELLIS_COMB:    2159/  83640     2%
Info: Max frequency for clock 'core_clk': 129.35 MHz (PASS at 125.00 MHz)
grade 7:
Info: Max frequency for clock 'core_clk': 112.13 MHz (PASS at 100.00 MHz)
```

| Figure | Committed RTL (HEAD 176d30b) | Uncommitted tree |
|---|---|---|
| TRELLIS_COMB | 7,042 | 2,159 |
| TRELLIS_FF | 3,267 | 5,004 |
| DP16KD | 0 (256 TRELLIS_DPR16X4) | 2 |
| Fmax grade 8, target 125 MHz | 98.73 MHz, fail | 129.35 MHz, pass |
| Fmax grade 7, target 100 MHz | 84.79 MHz, fail | 112.13 MHz, pass |

Both columns come from `nextpnr-ecp5 --85k --package CABGA381 --out-of-context --placer static
--seed 1` behind the flops of `tests/stats/port_statistics_ooc.sv`, the left one run on an export
of HEAD. `make stats-timing` now runs both grades. The bar is met, but the aim of a third below it
(about 1,670 cells) is not: the 328 pending counts need two LUTs each (select and bit 0) and the OR
tree about two more, 1,330 cells together, before the RAM path and the address decode. The
flip-flop count rose by 1,700 for the held states.

`make stats-test` passes 10 of 10 (two new tests, `burst_one_counter` and `burst_all_ports`, for
N5), and the largest pending count seen is 37 (seed 1). With `+burst=80` the burst tests and the pending
bound fail, and `+overdrive` still fails the bound. The testbench now parks the address on row
0x60 between accesses, as the register block does, and its checks are unchanged.
`make stats-test-planted` catches all six planted faults (event lost at a drain, epoch check
removed, count conversion broken, forwarding removed, clear not reaching a row's low lines, and
the overdrive run).

Not checked: other seeds, the placed cell count of the whole design with this unit, and the real
spacing of register accesses that the bound relies on.
