# Line coverage of the RTL

`make coverage` copies the working tree to `build/coverage/tree` and builds every bench from that
copy with Verilator 5.046 and `--coverage-line`, so that edits made during the run cannot shift
line numbers between benches. The `.dat` files are merged with `verilator_coverage --write` and
`--write-info`, and `scripts/coverage_report.py` counts the lines of files under `rtl/`.
Testbench and reference model lines are left out. A line counts when Verilator places a line or
branch point on it (procedural statements and functions, not declarations or most continuous
assignments), and it is reached when any point on it counted at least once in any instance,
grade or run. The script fails when an expected `.dat` file is missing or has a line it cannot
parse, and when the figure is below the bar. Each of these was seen to fail once, on a missing
file, on a garbled file and with the bar set to 99 %.

## Run

The command was `make coverage` with its defaults: every named top-level test on both grades (37
tests, 74 runs, 6 side by side) and the unit testbenches listed below. The tree was commit
9190e4b with uncommitted changes in `rtl/bridge`, `rtl/fabric`, `rtl/lane`, `rtl/stats`,
`rtl/table`, `rtl/top`, `tests/bridge`, `tests/engine`, `tests/fabric`, `tests/lane`,
`tests/lookup`, `tests/stats`, `tests/top`, `doc`, `flow`, `mk`, `model`, `scripts` and `runs`,
copied at 14:57 UTC on 2026-12-21. The run took 43 minutes on a shared machine.

The first pass of `lane_tb` stopped at the error limit of 100,000 that the target then used, so
it was rerun once from the same build with `+verilator+error+limit+1000000000`, the limit the
target now passes, and it reached `$finish`. Its verdict line in `verdicts.txt` was added by hand.

```
coverage_report: 86 of 88 coverage files read
error: top_test_reset_receive_each_g8.dat is missing
error: top_test_reset_receive_each_g7.dat is missing
coverage_report: 47 RTL files, 29 other files left out
rtl/          4629 of  4842 lines   95.6 %  (bar 90 %)
coverage_report: FAIL, 2 coverage files missing or not parsed
```

## Result

Over the runs that wrote their data, 4,629 of 4,842 RTL lines were reached, which is 95.6 %
against the 90 % bar. The target still fails, because `test_reset_receive_each` stopped on both
grades at a `$error` in `descriptor_queue.sv` (line 1068, "neighbour answer for descriptor 0
not waiting"), and Verilator writes no coverage for a run that stops. The figure leaves those two
runs out.

| Folder | File | Lines reached | Lines | Coverage |
|---|---|---|---|---|
| `rtl/bridge/` | | 1057 | 1089 | 97.1 % |
| | bridge.sv | 26 | 26 | 100.0 % |
| | bridge_rx.sv | 92 | 93 | 98.9 % |
| | bridge_tx.sv | 65 | 68 | 95.6 % |
| | frame_queue.sv | 102 | 115 | 88.7 % |
| | inject_source.sv | 29 | 30 | 96.7 % |
| | mdio_master.sv | 126 | 127 | 99.2 % |
| | reg_handshake.sv | 97 | 97 | 100.0 % |
| | register_block.sv | 388 | 400 | 97.0 % |
| | usb_clock_monitor.sv | 19 | 19 | 100.0 % |
| | usb_fifo.sv | 113 | 114 | 99.1 % |
| `rtl/common/` | | 76 | 83 | 91.6 % |
| | ddr_in.sv | 11 | 15 | 73.3 % |
| | ddr_out.sv | 9 | 12 | 75.0 % |
| | distributed_ram.sv | 3 | 3 | 100.0 % |
| | dual_clock_ram.sv | 6 | 6 | 100.0 % |
| | gray_pointer_source.sv | 17 | 17 | 100.0 % |
| | gray_pointer_sync.sv | 12 | 12 | 100.0 % |
| | level_sync.sv | 7 | 7 | 100.0 % |
| | reset_sync.sv | 4 | 4 | 100.0 % |
| | toggle_sync.sv | 7 | 7 | 100.0 % |
| `rtl/fabric/` | | 146 | 150 | 97.3 % |
| | fabric.sv | 81 | 82 | 98.8 % |
| | neighbour_table.sv | 65 | 68 | 95.6 % |
| `rtl/lane/` | | 1017 | 1083 | 93.9 % |
| | descriptor_queue.sv | 484 | 514 | 94.2 % |
| | lane.sv | 31 | 31 | 100.0 % |
| | parser.sv | 175 | 182 | 96.2 % |
| | ready_lists.sv | 136 | 136 | 100.0 % |
| | transfer.sv | 102 | 103 | 99.0 % |
| | word_path.sv | 89 | 117 | 76.1 % |
| `rtl/mac/` | | 576 | 584 | 98.6 % |
| | clock_monitor.sv | 68 | 71 | 95.8 % |
| | egress_buffer.sv | 47 | 47 | 100.0 % |
| | ingress_buffer.sv | 171 | 171 | 100.0 % |
| | mac_port.sv | 17 | 17 | 100.0 % |
| | mac_rx.sv | 61 | 65 | 93.8 % |
| | mac_tx.sv | 208 | 209 | 99.5 % |
| | rgmii_rx.sv | 4 | 4 | 100.0 % |
| `rtl/stats/` | | 107 | 111 | 96.4 % |
| | port_counters.sv | 21 | 21 | 100.0 % |
| | port_statistics.sv | 86 | 90 | 95.6 % |
| `rtl/table/` | | 1539 | 1619 | 95.1 % |
| | aging_scanner.sv | 67 | 67 | 100.0 % |
| | binding_table.sv | 18 | 18 | 100.0 % |
| | engine_planner.sv | 143 | 149 | 96.0 % |
| | lookup_pipeline.sv | 222 | 222 | 100.0 % |
| | lookup_pool_share.sv | 9 | 9 | 100.0 % |
| | port_allocator.sv | 168 | 168 | 100.0 % |
| | secded.sv | 19 | 48 | 39.6 % |
| | table_engine.sv | 830 | 875 | 94.9 % |
| | table_memories.sv | 63 | 63 | 100.0 % |
| `rtl/top/` | | 111 | 123 | 90.2 % |
| | cgnat_top.sv | 82 | 82 | 100.0 % |
| | core_pll.sv | 29 | 41 | 70.7 % |
| **all of `rtl/`** | | **4629** | **4842** | **95.6 %** |

The packages (`cgnat_pkg`, `h3_tables_pkg`, `reg_pkg`, `lane_pkg`, `mac_pkg`, `engine_pkg`) and
`rgmii_tx.sv` carry no line point in any run, so they are not in the table.

## Lines never reached

About half of the 213 lines never reached cannot be reached by a test, or are not counted by the
tool. The figures count them as missed. Without them the figure would be about 97.7 %.

| Kind | Lines | Where |
|---|---|---|
| functions evaluated only at elaboration | 33 | `secded.sv` 23 to 60 (the code tables), `port_statistics.sv` 36 to 39 |
| a `return` inside a function | 33 | `word_path.sv` 43 to 100 and 167 to 170, `descriptor_queue.sv` 383 to 386, `engine_planner.sv` 102 to 103 |
| functions that are never called | 4 | `table_engine.sv` 133 to 138 (`record_int_equal`, `record_ext_equal`) |
| clock generators of the PLL model | 12 | `core_pll.sv` 136 to 163 |
| reset branches of the DDR cells, whose reset is tied low | 7 | `ddr_in.sv`, `ddr_out.sv` |
| `default` arms of complete case statements | 16 | fabric, parser, transfer, bridge, table engine and planner |

A `return` line is a tool effect. A small test module showed that Verilator 5.046 leaves the count
of a line point at zero when its statement is a `return`, although the function was called 40
times and took every branch. The `word_path.sv` rewrite codes are used by every translated
frame. The `core_pll.sv` generators drive every clock of the top-level tests, and why their
first lines count zero was not analysed.

The remaining 108 lines need real cases, by unit:

| Unit | Lines | Cases that would reach them |
|---|---|---|
| `table_engine` | 36 | an insert whose move chain fails in either index (`FAIL_NO_SLOT`), so its allocated port is released. The engine itself meeting an uncorrectable record, both at the insert's key check and in the aging scan (`SCAN_POISON`), so it raises its own report. A poison sweep that clears an external move victim and releases its port. A delete of an uncorrectable or invalid record, and of the record under sweep. A poison read past the high-water count |
| `descriptor_queue` | 27 | a neighbour lookup taken from a parked result while a result fetch holds the read port (the deferred `neighbour_load` path and `D_NB_PENDING`). A fetch grant that waits in `pending` behind another fetch. A frame whose status turns bad after its lookup result. An ingress overflow counted as `BAD_OVERFLOW` |
| `frame_queue` | 12 | a reader that lost its place, such as after a bridge or core reset in the middle of a queued frame, skipping to the next frame boundary |
| `register_block` | 11 | host writes of `addr_owner` (0x15), `rejoin_windows` (0x1B), a port's MAC high half, the table external key (0x04) and location (0x06) and the neighbour address (0x05), and a read of the high bits of a table result's slot |
| `parser` | 6 | an IPv4 multicast destination in a unicast MAC frame, an ICMP message that is neither a query nor an error, and a malformed outbound frame |
| `mac_rx` | 4 | a frame that starts with a byte other than preamble or SFD, a preamble cut short by `RX_DV` falling, and a bad preamble byte |
| `clock_monitor` | 3 | the clean window at another rate that raises `rate_pulse` (lines 113 and 114), and a rejoin that needs more than one good window. Note that `test_rate_change_event` passes on both grades without reaching lines 113 and 114, which should be looked at |
| `neighbour_table` | 3 | a host read of a neighbour entry |
| `engine_planner` | 3 | a plan that fails (`success` cleared at 293 to 295), the same case as the first row |
| `bridge_tx` | 2 | the branch at 137 to 138 back to `TX_IDLE` |
| `mac_tx` | 1 | the branch to `TX_PAD` at 340 |

Every line is listed with its text in `build/coverage/report/unreached.txt` of the run.

## Runs and their verdicts

The coverage of a run counts whatever its checks said. These verdicts come from the coverage
builds, not from the benches' own targets.

| Bench | Runs | Verdict |
|---|---|---|
| `tb_port_allocator`, `tb_aging_scanner`, `tb_engine_planner`, `tb_table_engine` | 4 | 50 passed, 0 failed |
| `tb_table_model` | 1 | 43 passed, 0 failed |
| `tb_secded`, `tb_table_memories`, `tb_lookup` | 3 | 21 passed, 0 failed |
| `port_statistics_tb` | 1 | 10 passed, 0 failed |
| `mac_port_tb`, both configurations | 2 | 40 passed, 0 failed |
| `fabric_tb` | 1 | 8 passed, 0 failed |
| `lane_tb` (Verilator, error limit raised) | 1 | 27 passed, 9 failed, 223,514 `%Error` lines |
| `tb_bridge` (Verilator) | 1 | 104 passed, 1 failed |
| `tb_top`, 37 tests on each grade | 74 | 57 passed, 17 failed |

The lane testbench is written for Icarus, which goes on after a `$error`, so Verilator's limit is
raised to match. On this tree it fails `descriptor_limit`, `short_slot_limit`,
`short_frame_wait`, `busy_sink_holds_no_slot`, `oldest_head_drop`,
`bad_first_frame_descriptor`, `port_down_frees_sink` and `meet_slot_release_and_head`, then hits
its 20 ms time limit, with "head drop of descriptor n in state 0" from `descriptor_queue.sv` line
1079 repeated to the end. An Icarus run of `lane_tb` on the tree about 40 minutes earlier also
reported the `$error` at line 1047 in `follower_missed_same_key` and still counted that test as
passed. The bridge testbench builds in Verilator unchanged. Its one failure there ("write of 5 in
the cycle of an increment leaves 6") passed in an Icarus run of the bridge testbench earlier that
day, so it looks like an ordering race between the write and the counter in the same cycle.

The top-level failures were `test_aging_boundary`, `test_domain_resets`,
`test_ecc_sweep_inserts`, `test_four_lanes_latency` (3,031 ns and 3,167 ns against 3,000 ns),
`test_idle_egress_behind_busy`, `test_reset_receive_each` and `test_reset_transmit` on both
grades, and `test_fit_oversubscribed_sink`, `test_host_injection` and `test_policy_counters` on
grade 7. They were not analysed here.

## Not measured

- `test_reset_receive_each` on both grades, because the runs stopped at a `$error` and wrote no
  data (see above).
- The rate test (`make rate-test`), which is not a named test, and the top-level self-test, which
  contains no RTL beyond a package.
- `tb_table_load` (`make table-load`), which is a full-size run of the table model and reaches only
  the hash package, which carries no line point.
- The reference model's own cases (`tests/ref`), which contain no RTL beyond the packages.
- The planted-fault copies of every unit, which are not the design.
- Expression and toggle coverage, which the bar does not ask for.
