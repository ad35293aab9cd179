# Top-level named tests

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
