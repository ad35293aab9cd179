# Bridge units out of context

The bridge (`bridge` with the FIFO protocol, message parser and builder, both queues, the register
handshake, the register block and both MDIO masters) was synthesized with `synth_ecp5 -nowidelut`
and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context
--placer static --seed 1`, by `make bridge-ooc` on 2026-12-21. The targets are a third above the
running clocks: `usb_clkout` at 80 MHz and `core_clk` at 100 MHz (grade 7), set by
`tests/bridge/bridge_ooc_clocks.py`. Without pads, the pad registers lose `syn_useioff` and the
tristate buffers become plain buffers in that run, so the pin paths are not timed.

## Cause and fix

The first run failed both clocks. On `usb_clk` the exception queue reader added the frame length
from the block RAM output to the frame start and fed the sum straight back into the RAM address.
On `core_clk` the register block decoded the held address, ran the whole read multiplexer and the
MDIO list defaults (a divide by three of the entry index) in the cycle of the access.

The register block now copies the held access into core flip-flops, reads each register group into
its own register one cycle later and selects the group in the next cycle. The MDIO defaults are a
constant table. The queue reader registers the frame length before it fetches the end word. That
left `core_clk` short by the block RAM clock-to-out (5.05 ns) in front of the injection queue's drop
and pop decisions, so the read word is now registered before every decision, at one more cycle of
latency per frame.

| Run | Change | usb_clkout (target 80 MHz) | core_clk (target 100 MHz) |
|---|---|---|---|
| 1 | first version | 72.74 MHz, fail | 75.72 MHz, fail |
| 2 | register block pipelined, queue length registered | 94.07 MHz, pass | 90.60 MHz, fail |
| 3 | block RAM output registered in both queues | 111.96 MHz, pass | 100.67 MHz, pass |

```
Info: Max frequency for clock 'usb_clkout': 111.96 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   'core_clk': 100.67 MHz (PASS at 100.00 MHz)
Info:               DP16KD:       3/    208     1%
Info:           TRELLIS_FF:    4812/  83640     5%
Info:         TRELLIS_COMB:    8262/  83640     9%
Info:         TRELLIS_RAMW:      78/  10455     0%
```

The synthesis report of run 3 gives 5,490 LUT4, 985 CCU2C, 4,943 flip-flops, 78 TRELLIS_DPR16X4 and
3 DP16KD. The bridge line of the budget allows 3,000 LUTs and 4 EBR, so the EBR count is met and
the LUT count is not. Most of the logic is the register file (17 global 32-bit counters, the
per-port configuration, the table command arguments and results, and the read multiplexer).

## Tests

`make bridge-test` (Icarus, 2026-12-21) ends with `82 passed, 0 failed` in about 5 s. The check was
seen to fail on a planted fault: with the resend after a refused byte disabled in a copy of
`usb_fifo.sv` (build folder only), the exception frame test failed twice (`80 passed, 2 failed`).
It also failed on two real faults found while it was written (register requests that carried the
previous address, and an MDIO host access that took the previous command).

## Not checked

- The core clock margin is 0.67 % on one seed. Other seeds and grade 8 (`core_clk` 125 MHz) were not run.
- Packing of the pad registers into IOLOGIC was not checked, because the pin plan did not exist
  yet. It needs a full-device run with the bridge pins on banks 0 and 1.
- The timing of the 245 FIFO pins against the chip's figures is not part of this run.
- Icarus 13 gives a wrong `$countones` of an expression, so the Gray checks inside
  `gray_pointer_source` print false errors in the bridge test log. The testbench has its own Gray
  check of all four queue codes, which passed.

## Register file in RAM (uncommitted tree, 2026-12-21 14:40)

`make bridge-ooc` now places the bridge on both grades: `core_clk` at 125 MHz on grade 8 and
100 MHz on grade 7, `usb_clkout` at 80 MHz on both, `nextpnr-ecp5 --85k --package CABGA381
--out-of-context --placer static --seed 1`. The target runs both grades even when the first
misses. The committed RTL was run the same way on an export of HEAD (176d30b).

Most of the bridge was the register block (about 4,600 cells). Its 17 global counters were 32-bit
registers with two adders each, and every readable register fed a 32-bit multiplexer. The global
counters now sit in a 32 x 32 distributed RAM with a 6-bit pending count each, and one row is
updated every cycle, the row of a counter access first. Every register that the host writes and
reads back unchanged (per-port settings, global settings, table and neighbour arguments, MDIO
settings) has a copy in the bridge's fourth block RAM, and a row not written since its reset reads
its reset value. The MDIO masters build the 32 preamble ones from the bit count instead of
shifting 64 bits, and share one list read port between the register read and the replay. The
register block announces counter and list accesses a cycle ahead, from the access as it arrives,
and takes the unwritten-row decision a cycle later, which moved the last long paths off
`core_clk`.

```
make bridge-ooc, grade 8:
Info: Max frequency for clock 'usb_clkout': 129.89 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   'core_clk': 127.53 MHz (PASS at 125.00 MHz)
Info:         TRELLIS_COMB:    5603/  83640     6%
grade 7:
Info: Max frequency for clock 'usb_clkout': 116.71 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   'core_clk': 107.53 MHz (PASS at 100.00 MHz)
bridge-ooc: both grades meet their clocks
```

| Figure | Committed RTL (HEAD 176d30b) | Uncommitted tree |
|---|---|---|
| TRELLIS_COMB | 8,237 | 5,603 |
| TRELLIS_FF | 4,814 | 4,550 |
| TRELLIS_RAMW | 78 | 66 |
| DP16KD | 3 | 4 |
| `core_clk` grade 8, target 125 MHz | 117.44 MHz, fail | 127.53 MHz, pass |
| `usb_clkout` grade 8, target 80 MHz | 136.00 MHz, pass | 129.89 MHz, pass |
| `core_clk` grade 7, target 100 MHz | 105.09 MHz, pass | 107.53 MHz, pass |
| `usb_clkout` grade 7, target 80 MHz | 122.47 MHz, pass | 116.71 MHz, pass |

The grade-8 core clock went from 95 MHz to 128 MHz over four runs, by moving the address decodes of
the counter, list and copy accesses to the cycle in which the access arrives. The 4,500-cell bar is
not met. Before packing nextpnr counts about 3,700 logic LUTs, 1,070 carry LUTs and 396 LUTs of
distributed RAM (66 TRELLIS_DPR16X4 at six each), and packing adds about 400 feed-through LUTs for
flip-flops. By synthesis with the hierarchy kept, the register block still takes about 1,830 LUT4
and 157 CCU2C (the counter engine about 530 cells, the table, neighbour and global status
multiplexers about 550), the two MDIO masters about 340 LUT4 each, the message parser and builder
about 480, and the two queues about 380 LUT4 and 170 CCU2C. The next steps would be the MDIO lists,
the pending counts of the global counters (LFSR counts as in the port statistics), and the carry
chains of the queue pointers.

`make bridge-test` passes 105 of 105, one more than before: the injected start word now carries
`START_COMPLETE_BIT`, and the two checks that expected bits 31:12 clear now expect bit 20 set. On
the committed `inject_source.sv` the new checks fail (5 failures). The bridge testbench and the
top-level testbench now share `tests/bridge/ft245_host.sv`, which keeps its queues in the
top-level scoreboard package unless `FIFO_HOST_OWN_QUEUES` is defined, as `mk/bridge.mk` does for
Icarus. Its chip drives the bus 2 ns after OE# falls through delayed flops, which Verilator accepts.

`make top-test` on the final tree (14:51) passes 14 of 16 tests. Smoke fails on both grades in its
phase 3 on an assertion in `descriptor_queue.sv`, a lane file that was being changed in the same
tree. Its phase 2 reads every
port counter and global counter through the bridge and the real port statistics, with 0
mismatches. A copy of the same tree with the statistics, bridge and host-model files of HEAD fails
smoke on grade 8 with the same assertion, so the failure does not come from this change.

Not checked: other seeds, the pins (as before), and the whole design's cell count with this unit.

## Cells to the bar (uncommitted tree on 15f7ed9, 2026-12-21 18:40)

The bridge packed into 5,611 cells against its bar of 4,500. Carry chains were the largest single
cost. nextpnr 0.11.1 adds to every chain one CCU2C that feeds its carry in and one that brings its
carry out, so a chain costs four cells more than its own CCU2C cells, and the 106 chains of the
bridge took 1,486 cells, a quarter of the unit. Many were short counters and comparisons with a
constant. The register file was the other large cost, with 1,903 of the 3,839 LUT4 of the
hierarchy-kept synthesis in its read multiplexers, written flags and counter logic.

```
Info: Logic utilisation before packing:
Info:     Total LUT4s:      5185/83640     6%
Info:         logic LUTs:   3727/83640     4%
Info:         carry LUTs:   1062/83640     1%
Info: 	        TRELLIS_COMB:    5611/  83640     6%
```

The changes, largest first:

- `CORE_RESET_COUNT` and the two `MDIO_REPLAYS` were 32-bit flip-flop counters, each with its own
  adder and its own input to the read multiplexer. They are now rows 17 to 19 of the counter RAM,
  updated by the same scan. The `CORE_RESET_COUNT` row and its pending count are cleared at
  power-on only.
- The 20 pending counts add their events in LUTs instead of 17 three-CCU2C chains.
- The two frame queues keep the reader's place in the release pointer, which already equals the
  frame start between frames, and compute the end word's address once per frame. Free space takes
  one subtraction, because adding the depth only flips the top bit. The writer closes a cut frame
  from the whole words and a partial-word flag of its length. Together that removes 14 chains.
- The eleven domain-reset timers of `reg_handshake` are 7-bit LFSRs, and the remaining constant
  comparisons and short counters (MDIO bit and entry counts, FIFO pointers, burst count, scan row,
  MDC divider) use LUT functions of `reg_pkg`.
- `bridge_rx` writes each injected byte and each header field into its own byte register, so the
  word and the register request need no shifting or selection, and checks for room with one
  subtraction.
- The written flags of the register copy exist only for the 67 rows that hold a register.

| Figure | HEAD 15f7ed9 | Uncommitted tree, 18:40 |
|---|---|---|
| TRELLIS_COMB, unit flow, grade 8 | 5,611 | 4,391 |
| TRELLIS_COMB, `make bridge-ooc` | 5,603 | 4,387 |
| TRELLIS_FF, `make bridge-ooc` | 4,550 | 4,295 |
| TRELLIS_RAMW | 66 | 66 |
| DP16KD | 4 | 4 |
| Carry chains, CCU2C | 106, 531 | 27, 172 |
| `register_block` LUT4, CCU2C, flip-flops | 1,903, 157, 2,867 | 1,754, 16, 2,724 |
| `mdio_master` LUT4, CCU2C, each | 339, 27 | 339, 11 |
| `core_clk` grade 8, target 125 MHz | 127.53 MHz, pass | 131.37 MHz, pass |
| `usb_clkout` grade 8, target 80 MHz | 129.89 MHz, pass | 149.59 MHz, pass |
| `core_clk` grade 7, target 100 MHz | 107.53 MHz, pass | 117.55 MHz, pass |
| `usb_clkout` grade 7, target 80 MHz | 116.71 MHz, pass | 127.71 MHz, pass |

The cell counts come from `python3 -c "import sys; sys.path.insert(0,'scripts'); import
unit_flow; print(unit_flow.pack('/var/cache/remiremont-cgnat/wt-bridge/units', 'bridge', 8))"`,
the per-module figures from a hierarchy-kept synthesis stopped before LUT mapping, and the
frequencies from `make bridge-ooc` (seed 1, both grades). The HEAD column of `make bridge-ooc` was
run on an export of 15f7ed9 with its own build folder.

```
unit_flow: bridge packs into 4,391 TRELLIS_COMB and 4 DP16KD
grade 8:
Info: Max frequency for clock 'usb_clkout': 149.59 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   'core_clk': 131.37 MHz (PASS at 125.00 MHz)
grade 7:
Info: Max frequency for clock 'usb_clkout': 127.71 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   'core_clk': 117.55 MHz (PASS at 100.00 MHz)
bridge-ooc: both grades meet their clocks
```

The bar is met with 109 cells to spare. The register block is still the largest part (1,754 LUT4),
mostly the read multiplexers of the table results, the neighbour entry and the global status, the
written flags of the copy and the pending counts. The two MDIO masters take 339 LUT4 each and share
nothing but the MDC enable. The four Gray pointer sources in `rtl/common` keep one carry chain each.

## Bridge reset in test_domain_resets

`test_domain_resets` failed on both grades in its bridge step with "unknown message type". A trace
of the bytes taken by the host model showed the bridge reset falling after the first two bytes of
an exception frame header (0x82, port). The first byte after the release was 0x82, the start of
a new frame, as the message format requires, but the model was still waiting for the rest of the
cut header. It read the new frame's bytes as that header and its length, and from then on lost the
message boundaries. The test asks the model to forget the cut message 20 µs after the reset, when
more messages have arrived, and that flush also put the parser back to a type byte in the middle
of whatever message was then under way.

The RTL follows the rule for a bridge reset, so the fault is in the shared host model. In the
top-level build the model now drops a partly received message at the rising edge of the bridge
reset, together with the header and bytes of a cut exception frame, and the test's flush only
forgets the waiting responses. The bridge testbench already discards at the reset from its own
tests and is unchanged. No check was removed or relaxed.

## Tests of this tree

| Command | Result |
|---|---|
| `make bridge-lint` | pass |
| `make bridge-test` | 105 passed, 0 failed |
| `make stats-test` | 10 passed, 0 failed |
| `make top-test` | 16 passed, 0 failed (both grades) |
| `make top-one TOP_TEST=test_domain_resets TOP_GRADES=8` and `7` | pass on both, failed on both before the model fix |
| `make top-one TOP_TEST=test_reset_bridge` | 2 passed (grades 7 and 8) |
| `make top-one` of `test_mdio_replay`, `test_host_injection`, `test_exception_path`, `test_reset_core_mid_traffic`, grades 8 and 7 | all pass |
| `make bridge-ooc` | both grades meet their clocks |
| `make doc-check` | 20 passed |

Not checked: other placement seeds, the whole design's cell count with this unit, the full
top-level set (`make top-test-all`) and the planted-fault table.
