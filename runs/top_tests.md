# Top-level named tests

## Full set after the loaded-egress pressure rule

`python3 tests/top/run_top.py all --grades 8,7 --jobs 3` in the main checkout on 2026-12-23 from
13:10, with the RTL of 628a26e and the tests of 870abdb: 95 of the 96 runs pass. The one failure
is `test_four_lanes_latency` on grade 7 at 3,007 ns, the same figure as on 80d102f.

The two new tests, each run with `run_top.py one --test <test> --grades 8,7`, on 870abdb and on
628a26e (worst 64-byte latency into port 0 per round, grade 7 unless noted):

| Test | 870abdb | 628a26e |
|---|---|---|
| `test_pressure_loaded_egress_bursts`, leads 64 / 96 / 128 / 192 ns | fail: one frame for port 0 lost in the 64 ns round; 3,053 / 3,077 / 2,950 / 2,939 ns | pass: 2,934 / 2,887 / 2,856 / 2,791 ns; grade 8 2,852 / 2,821 / 2,789 / 2,724 ns on both commits |
| `test_pressure_loaded_egress_in_phase`, phases 0 / 3 / 6 / 9 ns | fail: one frame for port 0 lost at 9 ns; 3,000 / 2,999 / 3,026 / 2,994 ns | fail: nothing lost; 3,000 / 2,999 / 3,020 / 3,001 ns; grade 8 passes, 2,914 ns worst |

The lost frames of 870abdb were heads for port 0 that had waited 32 to 64 cycles at a sink busy
with other lanes, while the list for oversubscribed port 1 had just been granted. In 628a26e such
a list never takes part. A scratch copy of the in-phase test with idle time in place of the frames
for port 1 gave 2,993 / 2,997 / 2,996 / 2,986 ns on grade 7 with the RTL of 628a26e, so the frames
for port 1 still add up to 24 ns in one phase. That cause was not analysed.

## Full set after the pressure-wait and sweep-end fixes

`python3 tests/top/run_top.py all --grades 8,7 --jobs 10` in the main checkout on 2026-12-23 from
04:31, on the RTL of 80d102f (the tree of 80d102f with the documents and the lane test of 4b4959b
not yet in), Verilator 5.046: 95 of the 96 runs pass (48 tests on each grade).

| Test | Grade 8 | Grade 7 |
|---|---|---|
| `test_four_lanes_latency` | pass, worst 2,903 ns | fail, worst 3,007 ns against 3,000 ns |
| `test_latency_phases` | pass, worst 2,913 ns | pass, worst 2,992 ns |
| `test_back_to_back_headers` | pass, no frame without a header slot | pass, no frame without a header slot (93 of port 6's 800 on 9354455) |
| `test_pressure_idle_port_provider` | pass, 30 of 30 into idle port 3, worst 1,005 ns | pass, 30 of 30, worst 1,380 ns |
| `test_pressure_idle_port_subscriber` | pass, 30 of 30 into idle port 5, worst 990 ns | pass, 30 of 30, worst 1,118 ns |
| `test_poison_sweep_quarantine_head` | pass, both sweeps 3,867 cycles | pass, both sweeps 3,867 cycles |
| `test_status_lights` | pass, 2,309 s of wall time | pass, 1,970 s |
| every other named test (41) | pass | pass |

The new tests and what they showed before their fixes, each run with
`run_top.py one --test <test> --grades 8,7` on 1d4a35e:

| Test | Before the fix (grades 8 / 7) | Fix |
|---|---|---|
| `test_pressure_idle_port_provider` | pass / 27 of 30 frames into idle port 3, `RX_NO_HEADER_SLOT` 8, 208 + 57 of 270 frames for port 2 accounted | 80d102f |
| `test_pressure_idle_port_subscriber` | pass / `RX_NO_HEADER_SLOT` 2, worst 3,492 ns into idle port 5 | 80d102f |
| `test_poison_sweep_quarantine_head` | second sweep still running after 101 µs, 9,436 / 7,549 cycles, `POISON_STATUS` 0x00010043 | 1548604 |

On grade 7 the pressure drop of 1d4a35e freed one list head per 32 to 64 cycles while port 6's
minimum frames arrived every 50 cycles, so the descriptors and then the header slots filled and
the receiver refused frames whatever their egress. The list now keeps its wait across pressure
drops and loses a frame every 9 or 18 cycles. The sweep end of 1d4a35e pushed its record without
counting an operation, so a record that a sweep end put at the head of a full quarantine never
became due on an idle engine.

## Full set after the fault fixes

`python3 tests/top/run_top.py all --grades 8,7 --jobs 12` in the main checkout on 2026-12-22 from
23:24, on the tree that became 25c281d and 9354455 (the RTL of 9354455; that commit also changes
one guard of `lane_tb` and the documents), Verilator 5.046: 89 of the 90 runs pass (45 tests on each grade).

| Test | Grade 8 | Grade 7 |
|---|---|---|
| `test_four_lanes_latency` | pass, worst 2,903 ns | fail, worst 3,007 ns against 3,000 ns |
| `test_latency_phases` | pass, worst 2,913 ns (2,906 to 2,913 ns per phase) | pass, worst 2,992 ns (2,985 to 2,992 ns) |
| `test_back_to_back_headers` | pass, no frame without a header slot | pass, 93 of port 6's 800 frames without a header slot |
| `test_cut_through_trailers` | pass | pass |
| `test_status_lights` | pass, 2,286 s of wall time | pass, 1,887 s |
| every other named test (40) | pass | pass |

The new tests and what they showed before their fixes, each run with
`run_top.py one --test <test> --grades 8,7` on c9db988:

| Test | Before the fix (grades 8 / 7) | Fix |
|---|---|---|
| `test_back_to_back_headers` | 5 / 166 frames counted `DROP_MALFORMED` | a57dc40 |
| `test_bad_status_hit` | the lane's check "answer for descriptor 0 not waiting" at cut byte 40 | a57dc40 |
| `test_short_icmp` | 2 of 10 short ICMP frames in `DROP_MALFORMED`, 8 at the host | a57dc40 |
| `test_status_lights` | led[0] lit while the button held reset, led[1] to led[3] wrong | 2a66170 |
| `test_poison_sweep_idle` | sweep still running after 9,437 / 7,550 cycles | ee84736 |
| `test_transmit_reset_offsets` | 9 of 77 / 10 of 77 offsets lost the frame | 25c281d |
| `test_cut_through_trailers` | 66 / 65 frames left with an inverted FCS | gate of 228af20, merged in the trailer gate |
| `test_latency_phases` | worst 3,007 / 3,119 ns | 9354455 |

On grade 7 the descriptor-pressure drop frees at most one list head per 32 to 64 cycles, while
port 6's minimum frames arrive every 50 cycles, so the four header slots fill and the receiver
refuses some frames (`RX_NO_HEADER_SLOT`) instead of the lane dropping them at the egress. The
counter rule allows it, and it is listed in the README's known issues.
`test_status_lights` simulates about 100 ms and takes 35 to 40 minutes of wall time per grade.

## Full set after the cuts for area

`make top-test-all` in the main checkout on commit 23ab3e4 (2026-12-21, 20:34 to 20:55), whose RTL
is that of 2a2994e, Verilator 5.046: 73 of the 74 runs pass (37 tests on each grade).

| Test | Grade 8 | Grade 7 |
|---|---|---|
| `test_four_lanes_latency` | pass | fail, worst 3,135 ns against 3,000 ns |
| every other named test | pass | pass |

Against the run of 42fb94d below, `test_domain_resets` (host model fixed), `test_idle_egress_behind_busy`
(drop on descriptor pressure) and `test_four_lanes_latency` on grade 8 now pass. On grade 7 a
frame's own latency is about 1,081 ns against the 984 ns share of the specification. It was
measured with a probe outside the project on an isolated frame from port 4 to port 0: about 592 ns
from the pins to the lookup request, 13 cycles of lookup and 5 of neighbour read, which end about
12 cycles after the status has crossed, then about 8 cycles from the append to the start word in
the egress buffer and about 88 ns to the transmit enable. The lookup and the neighbour read after
the header, and the fabric start of about 110 ns against the 40 ns of the plan, are where the time
goes. The test's start, whose first frames arrive in phase, adds about 104 ns.

## Header slots and receive resets after the faster parser

Both tests were run with `make top-one TOP_TEST=<test> TOP_GRADES=8` and `TOP_GRADES=7` on the
uncommitted tree at 20:14 on commit 3529a5f (2026-12-21), Verilator 5.046. Once the parser took 11
cycles per frame, both failed on grade 8 for reasons in their stimulus.

The runts of test_header_slots_full (2 bytes and a 1-byte gap, 120 ns on the wire) left 11.25
cycles per frame at 93.75 MHz, so on grade 8 the parser kept up and no frame found the header slots
full. The burst now sets up review row R2, which does not depend on the parser's speed. Flows of
ports 0, 1 and 2 are bound on address 0, so all three leave on port 4. Port 0 sends a full-size
frame, and 1 µs later port 2 sends a 64-byte frame followed by the 400 runts. Port 1 sends a
full-size frame 8 µs after port 2's, so sink 4 picks it after port 0's frame and before port 2's.
Port 2's frame waits at its list head until port 1's frame has been transferred. The runts behind
it fill the reclaim ring and stop the parser, and the header slots then fill. Both checks are
unchanged, and the held frame is counted with the frames sent on port 2.

The trial flow of test_reset_receive_each (port 0, UDP 20000) had no binding when its only earlier
frame was the one that the receive reset cut. The trial frames then missed, and lane 0 sent an
insert that the testbench did not expect:

    616542667 scoreboard: ERROR lane 0 inserts 100.64.0.10:20000 proto 1, which no waiting frame asks for
    5784663000 scoreboard: ERROR receive 0 trials: frame 145 of port 0 waited for an insert that never came

The test now sends one outbound frame of the trial flow of every port before the first reset.
Ports 4 to 7 use the flows of ports 0 to 3. It then checks that the model holds each binding.
Without those frames the new check fails for ports 0, 1 and 3 on grade 8. The 14 errors of the old
run were the insert above, its answer, one table check against the model and 11 waiting frames.

| Test | Grade | Before (3529a5f) | After |
|---|---|---|---|
| test_header_slots_full | 8 | fail, 400 closed, 0 without a header slot | pass, 308 closed, 93 without a header slot, 401 sent |
| test_header_slots_full | 7 | not run | pass, 264 closed, 137 without a header slot, 401 sent |
| test_reset_receive_each | 8 | fail, 28 checks, 14 scoreboard errors | pass, 32 checks, 0 errors |
| test_reset_receive_each | 7 | not run | pass, 32 checks, 0 errors |

The held frame left port 4 24.2 µs (grade 8) and 24.3 µs (grade 7) after it arrived, behind both
full-size frames. `make top-test` on the same tree gave 16 passed and 0 failed, with the self-test
passing. The full set (`make top-test-all`) was not run. The old stimulus was run on grade 8 only,
test_reset_receive_each by starting the grade-8 binary of 3529a5f with
`+TEST=test_reset_receive_each +TIMEOUT_US=40000`.

## Commit 42fb94d

`python3 tests/top/run_top.py --jobs 10 all` (the recipe of `make top-test-all`) on a clean clone
of commit 42fb94d (2026-12-21), Verilator 5.046, 37 tests on each core clock, with the ready-list
lanes and every fix of that day. 68 passed and 6 failed.

| Test | Grade 8 | Grade 7 | Failure |
|---|---|---|---|
| smoke and the seven other tests of the CI set | pass | pass | |
| test_gray_one_bit, test_core_reset_full_table, test_rate_change_event | pass | pass | |
| test_record_errors, test_aging, test_clock_loss, test_neighbour_collision | pass | pass | |
| test_header_slots_full, test_table_races, test_checksum_slots | pass | pass | |
| test_fit_isolated_cut_through, test_fit_bad_first_frame, test_fit_short_slot | pass | pass | |
| test_fit_oversubscribed_sink | pass | pass | |
| test_exception_path, test_port_range_exhausted, test_host_injection | pass | pass | |
| test_policy_counters, test_aging_boundary, test_ecc_sweep_inserts | pass | pass | |
| test_reset_receive_each, test_reset_transmit, test_reset_core_mid_traffic, test_reset_bridge | pass | pass | |
| test_pool_full | pass | pass | |
| test_mdio_replay | pass | pass | |
| test_domain_resets | fail | fail | the host model reads message type 74 (grade 8) or 34 (grade 7) after the bridge reset |
| test_four_lanes_latency | fail | fail | worst 64-byte latency 3,031 ns and 3,167 ns, limit 3,000 ns |
| test_idle_egress_behind_busy | fail | fail | frames for idle port 1 lost or out of order once frames for busy port 0 hold every descriptor of lane 4 (review row G6) |

Against the run below, test_record_errors now passes (the poison sweep reads eight rows per step),
and the transmit step of test_domain_resets passes (a transmit reset closes the frame on the
wire); that test now fails in its bridge step, which was not analysed. test_four_lanes_latency
improved on grade 8 (3,071 to 3,031 ns) and is unchanged on grade 7, although a lookup now takes
four cycles more.

A trace of the test on 176d30b split the worst latency as follows. The test queues the first frame
of all four provider ports at once, and its first gap is drawn from 12 to 400 bytes while later
gaps are 300 to 396, so seven frames arrive within 1.91 µs and the worst frame finds three frames
queued plus 104 ns of a fourth still on the line. The frame's own latency was 951 ns on grade 8,
within its 984 ns share, and 1,047 ns on grade 7, over it. Of the own latency, the egress part
(start word and first data word to the idle transmitter) took 56 to 59 ns against the 24 ns of
the budgets, and on grade 7 the lane part 26.3 cycles against 23, because a provider frame becomes
ready only at its neighbour result, 8 cycles after its status.

| Worst frame, 176d30b | Grade 8 | Grade 7 |
|---|---|---|
| Latency | 3,071.2 ns | 3,167.3 ns |
| Own latency of the first frame of the busy period | 951.2 ns | 1,047.3 ns |
| Six frame times less the arrival offset of 1,912 ns | 2,120 ns | 2,120 ns |

## Commit f2e158a

`make top-test-all` on commit f2e158a (2026-12-21), Verilator 5.046, 19 tests on each core clock,
12 jobs side by side. 32 passed and 6 failed.

| Test | Grade 8 | Grade 7 | Failure |
|---|---|---|---|
| smoke | pass | pass | |
| test_gray_one_bit | pass | pass | |
| test_short_behind_long | pass | pass | |
| test_short_behind_long_same_egress | pass | pass | |
| test_two_subscribers_one_port | pass | pass | |
| test_four_into_one | pass | pass | |
| test_box_addressed | pass | pass | |
| test_core_reset_register | pass | pass | |
| test_core_reset_full_table | pass | pass | |
| test_rate_change_event | pass | pass | |
| test_aging | pass | pass | |
| test_clock_loss | pass | pass | |
| test_neighbour_collision | pass | pass | |
| test_header_slots_full | pass | pass | |
| test_two_slot_order | pass | pass | |
| test_table_races | pass | pass | |
| test_four_lanes_latency | fail | fail | worst 64-byte latency 3,071 ns on grade 8 and 3,167 ns on grade 7, limit 3,000 ns |
| test_domain_resets | fail | fail | a frame with a bad preamble (grade 8) or a 1-byte frame (grade 7) on port 2 after a transmit-domain reset |
| test_record_errors | fail | fail | no SWEEP_DONE event after a poison sweep |

The top level raises SWEEP_DONE when `poison_running` falls, and the run above already had that, so
the record-error failure is open and its cause was not analysed. The transmit reset no longer sends a
transmit error symbol, but the cut frame still reaches the PHY model as a short or malformed frame,
which the test counts as an error. The latency miss is the frame's own latency of about 1.0 to
1.25 µs with three minimum frames ahead; the budget leaves 0.98 µs.

`make top-test`, the short set in continuous integration, runs the self-test and eight of these on
both grades; on the same commit it gave 16 passed, 0 failed.
