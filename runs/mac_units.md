# MAC port unit runs

All figures below come from `make mac-synth`, `make mac-timing`, `make mac-test`,
`make mac-selfcheck` and `make mac-lint`, run on 2026-12-21 (date of the machine clock) with
yosys 0.69, nextpnr-0.11.1, Verilator 5.046 and Icarus 13.0.

## Block RAM per buffer

Each buffer was synthesized alone with `synth_ecp5` from the generic `dual_clock_ram`, which yosys
infers as DP16KD.

| Buffer | Depth | DP16KD | Expected |
|---|---|---|---|
| `ingress_buffer` | 1,024 words | 2 | 2 |
| `egress_buffer`, subscriber | 2,048 words | 4 | 4 |
| `egress_buffer`, provider | 1,024 words | 2 | 2 |

The whole port (subscriber depth) takes 1,314 LUT4, 151 CCU2C, 973 TRELLIS_FF,
45 TRELLIS_DPR16X4, 6 DP16KD, 5 IDDRX1F and 6 ODDRX1F. The 45 LUT RAM cells hold the four
header slots and the slot start, end and status registers.

## Out-of-context timing

`mac_port` was placed and routed alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 7
--out-of-context`, with clocks set a third above their rates: 166.7 MHz for `rgmii_rxc` and
`tx_clk`, and 125 MHz for `core_clk` (a third above 93.75 MHz, so it covers both grades). An
out-of-context run has no pads, so IDDRX1F and ODDRX1F cannot be packed. `tests/mac/ooc_io_cells.v`
replaces them with fabric registers on the same clock edges for this run only. The pad-to-register
timing of RGMII is therefore not covered here.

| Seed | `rgmii_rxc` | `tx_clk` | `core_clk` |
|---|---|---|---|
| 1 | 190.6 MHz | 149.7 MHz (miss) | 184.9 MHz |
| 2 | 192.7 MHz | 156.5 MHz (miss) | 172.3 MHz |
| 3 | 183.9 MHz | 158.0 MHz (miss) | 175.1 MHz |
| 4 | 169.1 MHz | 148.8 MHz (miss) | 179.3 MHz |

### First run and the fixes

The first run of the port met the core aim only.

| Clock | First run, seed 1 | Final, seed 1 | Aim |
|---|---|---|---|
| `rgmii_rxc` | 108.4 MHz | 190.6 MHz | 166.7 MHz |
| `tx_clk` | 87.4 MHz | 149.7 MHz | 166.7 MHz |
| `core_clk` | 135.0 MHz | 184.9 MHz | 125.0 MHz |

The transmit path ran through four carry chains in one cycle: the words available, the start
rule, the fetch decision and the read pointer increment with its Gray code. The receive path did
the same with the used count, the room check and the write pointer. The fixes were these:

* The Gray pointer source keeps count + 1 and its Gray code ready, so the increment only selects.
* The room check in the ingress buffer and the available count in the egress buffer are
  registered, each one word conservative.
* The start rule of the transmitter is evaluated over two cycles. It is used only when the same
  start word has stayed at the head of the fetch queue for both.
* The CRC and the FCS insertion of the transmitter run one stage after the byte choice.
* Words and header copies are registered on their way into the ingress block RAM and LUT RAM,
  and the write pointer and header count are published as the words land.
* The receiver tracks length and length limits in registered flags instead of comparing the
  byte count at the end of the frame.

### Remaining miss on tx_clk

Every seed misses on the same path, the read port of the egress DP16KD into its first fabric
register:

```
Info:   clk-to-q  5.05  5.05 Source egress.frames.memory.0.3.DOB3
Info:    routing  1.63  6.68 Net egress.ram_word[30] (46,22) -> (46,7)
Info:      setup  0.00  6.68 Source egress.tx_word_TRELLIS_FF_Q_5.M
```

The block RAM is mapped with `REGMODE_B = "NOREG"`. The ECP5 block RAM map of yosys sets that
value in every case, so the 5.05 ns clock-to-out leaves under 1 ns for routing at 166.7 MHz. The
path meets the real 125 MHz with 1.3 ns to spare on seed 1. To reach the aim, the egress RAM
needs its output register, either through an explicit DP16KD instance with `REGMODE_B =
"OUTREG"` in place of the inferred RAM, or through a mapping option in the flow. Neither was done,
so `make mac-timing` stays failing with this miss listed.

## Simulation

`make mac-test` ran 15 tests in each of three runs, and 45 passed, 0 failed:

| Run | Egress | Core clock | Receive clock | Result |
|---|---|---|---|---|
| Verilator | 2,048 words | 75 MHz, window 7,500 cycles | +100 ppm | 15 passed |
| Verilator | 1,024 words | 93.75 MHz, window 9,375 cycles | −100 ppm | 15 passed |
| Icarus | 2,048 words | 75 MHz, window 7,500 cycles | +100 ppm | 15 passed |

In these runs the port was isolated 0.86 µs (75 MHz core) and 0.70 µs (93.75 MHz core) after
its receive clock stopped, and rejoined 189 µs and 197 µs after the clock returned (a partial
window and then one good window). The header of a 1,518-byte frame led its status by 11.9 µs.

The provider run failed at first in `tx_frames`. A 1,149-byte frame left after 461 bytes with an
inverted FCS, and every frame after it was out of step. The egress buffer took `12'(write_pointer -
read_pointer)`, which widens both 11-bit pointers before the subtraction. Once the 11-bit write
pointer wrapped, the transmitter saw 3,113 words available and read past the written words. The
difference is now taken at pointer width. The 2,048-word buffer has 12-bit pointers, so it never
showed the fault.

## Checks of the checks

`make mac-selfcheck` builds five copies of the design, each with one planted fault, and passes
only if the testbench fails on each. It passed 5 of 5:

| Fault | File | Caught by |
|---|---|---|
| FCS check inverted | `mac_rx.sv` | 9 failed tests |
| transmit FCS never inverted | `mac_tx.sv` | 3 failed tests |
| binary code on a Gray pointer | `gray_pointer_source.sv` | Gray assertion, simulation stopped |
| clock loss never isolates | `clock_monitor.sv` | 1 failed test |
| receiver listens from the middle of a frame after a reset | `mac_rx.sv` | 3 failed tests |

The last fault was at first not caught. The frame cut by the receive reset held ordinary data,
so a receiver that starts listening mid-frame discarded the rest anyway. The test frame now holds
600 preamble bytes and an SFD around the cut, and the faulty receiver takes them as a frame.

## Lint

`make mac-lint` passed 5 of 5: Verilator `-Wall` on `mac_port`, Verilator and Icarus `-g2012` on
the testbench, Icarus on `mac_port`, and `read_slang` with `hierarchy -check` on `mac_port`. The
Verilator waivers are in `tests/mac/mac_lint.vlt`, each with its reason: unused package constants,
and resets that are used both synchronously and asynchronously.

## Not run or not met

* The `tx_clk` aim is not met (see above).
* The testbench is not accepted by yosys `read_slang`, which elaborates for synthesis and stops
  with "Feature unimplemented" on the testbench's string task arguments. Verilator and Icarus
  accept it.
* Paths between clock domains are not timed. The routed delay of the Gray pointer bits and the
  held slot registers was not checked.
* Pad-to-register RGMII timing, the full device and speed grade 8 were not run.

## Egress frame cut by a core reset

A core reset can cut a frame that the fabric is writing into an egress buffer. The committed
buffer closed such a frame with a single aborted end word in the first reset cycle. The frame then
held fewer words than its start word announced, so it left the port short (41 bytes on the pins
for an 800-byte frame cut after 10 data words), and a short frame without the complete bit waited
for later words before the transmitter could start it. The buffer now keeps the remaining data
word count and the length from the start word in flops that only power-on reset clears. When a
core reset is asserted with a frame open, it writes zero data words up to the announced length and
then an aborted end word, one per core cycle, and keeps `port_ready` low and `free_words` at zero
until the end word is in. The closing goes on after the release when the reset is shorter.

The failing case as first stated, a next frame appended to the cut one and sent with a good FCS,
did not appear on either design. With the closing removed altogether (planted fault
`cut_frame_left_open`, run once more with `+verilator+error+limit+1000` so the buffer assertion
does not stop it), the transmitter still ended the cut frame at the next start word with an
inverted FCS, and the next frame left intact. The host exception queue (`frame_queue` in the
bridge) was read, not simulated here. It already pads a cut frame to the length in its start word
and closes it with an aborted end word, with `write_ready` low meanwhile.

| Check, `grade7_sub` in Verilator | Committed buffer | Padded closing |
|---|---|---|
| `core_reset` | failed, ready in the first cycle after the release | passed |
| `core_reset_open_frame` | failed, 9 errors | passed |
| `core_reset_header_taken` | passed | passed |
| whole run | 15 passed, 2 failed | 17 passed, 0 failed |

```
  800-byte frame cut at word 10: port_ready rose 187 cycles after the release
  1500-byte frame cut at word 100: port_ready rose 272 cycles after the release
  60-byte frame cut at word 10: port_ready rose 2 cycles after the release
```

The test `core_reset_header_taken` asserts four core resets between the take of a header and the
take of its status. It passed on both designs, so the resync of the ingress buffer already frees
those slots. It fails when a core reset rewinds the header count to the status count (planted
fault `header_rewind`).

The first version of the closing decoded the start word after the padding multiplexer, which put
that multiplexer in front of the length adder and cut `core_clk` to 142 to 150 MHz. The tracking
now decodes the fabric word directly.

| Figure | Before the change | First version | Final |
|---|---|---|---|
| `core_clk`, seeds 1 to 4 | 172.3 to 184.9 MHz | 142.3 to 149.7 MHz | 159.1 to 177.7 MHz |
| LUT4 / CCU2C / TRELLIS_FF | 1,329 / 157 / 974 | 1,148 / 170 / 998 | 1,158 / 170 / 998 |

The LUT4 figure before the change was taken again from the committed buffer in this run, not from
the table above. The drop of about 170 LUT4 with added logic comes from the mapping and was not
traced. `tx_clk` still misses its aim on every seed (149.7 to 154.3 MHz).

These figures come from `make mac-lint` (5 passed), `make mac-test` (51 passed, 0 failed),
`make mac-selfcheck` (8 of 8 faults caught), `make mac-synth` (4 passed) and `make mac-timing`
(8 passed, 4 failed, the `tx_clk` miss) on 2026-12-21. The bridge testbench was not run.

## Placed cells, clock margins, early end word and transmit reset

This section replaces the cell and timing figures above. `make mac-timing` now places each port
kind alone with `nextpnr-ecp5 --85k --package CABGA381 --out-of-context --placer static` after
`synth_ecp5 -nowidelut`, on grade 8 (`core_clk` at 125 MHz) and grade 7 (`core_clk` at 100 MHz),
with `rgmii_rxc`, `tx_clk` and `tx_clk90` at 166.7 MHz, seeds 1 to 4. It multiplies the
TRELLIS_COMB count of each kind by four and checks the sum against 12,000. The baseline is the
committed tree (176d30b) exported with `git archive` and run with the same script, so both columns
come from the same flow.

### Cause and fix

On grade 7 the baseline missed `tx_clk` on 7 of 8 runs and `rgmii_rxc` on 2. The transmit misses
had two causes. The egress block RAM was inferred with `REGMODE_B = "NOREG"`, so its 5.05 ns
clock-to-out ran straight into a fabric register, and the two-word fetch queue in fabric
registers decided its loads from its own fill count and the head word in one cycle.

```
clk-to-q  5.05  5.05 Source egress.frames.memory.0.3.DOB8
   setup  0.00  6.09 Source egress.tx_word_TRELLIS_FF_Q_27.M          (subscriber, seed 1)
clk-to-q  0.46  0.46 Source transmit.fill_TRELLIS_FF_Q_1.Q
   setup  0.00  6.48 Source transmit.next_word_TRELLIS_FF_Q_33.DI     (subscriber, seed 2)
clk-to-q  0.46  0.46 Source ingress.claimed_TRELLIS_FF_Q_1.Q
   setup  0.33  6.14 Source ingress.slot_end.0.2$DPRAM_COMB3.WRE     (rgmii_rxc, seed 2)
```

The egress RAM is now an explicit DP16KD with `REGMODE_B = "OUTREG"` (0.78 ns clock-to-out on
grade 7), and its two read stages replace the fabric queue. The output register holds the head
word and the array latch the word behind it, each moving on only when the stage after it is empty.
The framing decisions use a registered copy of the head word's kind, the state machine is
one-hot, the preamble, pad, FCS and gap counts compare six bits, the words of the start rule are
counted only up to 31, and the inversion of a bad FCS is applied in an added output register. On the
receive side the free header slot test is registered. The remaining worst paths have five LUT
levels or fewer.

```
clk-to-q  0.46  0.46 Source transmit.out_crc_..._TRELLIS_FF_Q.Q
   setup  0.00  5.42 Source transmit.out_fcs_TRELLIS_FF_Q.DI           (provider, grade 7, seed 1)
clk-to-q  0.46  0.46 Source receive.byte_valid_TRELLIS_FF_Q.Q
   setup  0.00  5.02 Source ingress.write_state_..._TRELLIS_FF_Q.DI    (provider, grade 7, seed 1)
```

The cells came down from the transmitter (the fetch queue and its muxes, the start rule, the FCS
byte mux, now a shift of the CRC register), the clock monitor (a window count offset by the lowest
good count, so the range check needs no comparators), the egress buffer (a byte count for the
closing instead of a word count, and the free count in one subtraction) and the ingress room test.

### Early end word and transmit reset

The egress buffer already accepted an end word before the announced data words, but the
transmitter waited for the whole frame or its first 16 data words, so a frame that ended early
before starting stayed at the head until later frames filled the buffer, and then left as a runt
(21 bytes on the pins for a 1,000-byte frame ended after 5 words). Whether a frame is open in the
buffer now crosses to `tx_clk`, and a closed frame at the head starts. An end word in place of a
data word ends the frame with one zero byte, zero padding to 60 bytes and an inverted FCS.

The top-level failure of `test_domain_resets` came from the transmit reset. It cleared the
transmitter, so TX_EN fell at the next byte and the PHY model received a fragment: a cut preamble
on grade 8 and a 1-byte frame on grade 7. Any fragment is an error there, because the model
accepts only frames of 64 to 1,522 bytes whose FCS is right or exactly inverted. The framing
registers are now cleared by power-on reset only. A frame on the wire is closed with zero bytes
up to 60 bytes and an inverted FCS followed by a full gap, which the PHY model counts as one
spoiled frame.

### Figures

| Figure | Baseline (176d30b) | Uncommitted tree, 2026-12-21 14:18 |
|---|---|---|
| TRELLIS_COMB, subscriber port | 1,884 | 1,563 |
| TRELLIS_COMB, provider port | 1,873 | 1,554 |
| Eight ports, bar 12,000 | 15,028 (miss) | 12,468 (miss) |
| Grade 8, `rgmii_rxc` (166.7) | 186.8 to 215.3 MHz | 210.4 to 242.4 MHz |
| Grade 8, `tx_clk` (166.7) | 184.1 to 194.7 MHz | 203.6 to 226.8 MHz |
| Grade 8, `core_clk` (125) | 188.4 to 214.3 MHz | 186.8 to 208.0 MHz |
| Grade 7, `rgmii_rxc` (166.7) | 163.0 to 184.1 MHz, 2 of 8 miss | 187.5 to 209.3 MHz |
| Grade 7, `tx_clk` (166.7) | 154.2 to 167.7 MHz, 7 of 8 miss | 184.5 to 201.2 MHz |
| Grade 7, `core_clk` (100) | 154.1 to 176.5 MHz | 163.8 to 174.0 MHz |

Each range covers both port kinds and seeds 1 to 4. `make mac-synth` on the new tree gives 2, 4
and 2 DP16KD for the ingress, subscriber egress and provider egress buffers, and 1,019 LUT4,
99 CCU2C, 45 TRELLIS_DPR16X4 and 872 TRELLIS_FF for the subscriber port.

`make mac-test` gave 60 passed, 0 failed (20 tests in each of the two Verilator runs and the
Icarus run). The two new tests were also run against the baseline RTL and failed there, 6 failures
in the three runs:

```
ERROR at 816080 ns: 1000-byte frame ended after 5 words never started
ERROR at 1016566 ns: frame of 21 bytes on the pins, expected 64
FAIL tx_reset_close (6 errors)
```

On the new tree the early-ended frames reach the pins 79 to 103 ns after their end words, and
the transmit reset in the data leaves 201 frame bytes with an inverted FCS. `make mac-lint`
passed 5 of 5. `make mac-selfcheck` caught all eleven planted faults (11 passed, 0 failed). Three
of them are new: the closed frame never starts (`early_end_waits`), an early end word taken as an
underrun (`early_end_unpadded`) and a transmit reset that cuts the wire (`reset_cuts_wire`). The
text of `fcs_invert` follows the rewritten FCS line.

### Not met or not checked

* The cell bar is missed by 468 cells (3.9 %), and the aim of a third below it (about 8,000) is
  far off. The header buffer alone takes about 290 cells per port (32 TRELLIS_DPR16X4 at six cells
  each and a 4:1 read mux of 32 bits), the four Gray pointer pairs in `rtl/common` about 170, and
  the two CRCs about 120.
* `python3 tests/top/run_top.py one --test test_domain_resets --grades 8,7` was run once on the
  uncommitted tree at 14:28, which also held other units' unfinished changes. The transmit reset
  step passed on both grades with no PHY error (grade 8: 548 expected, 540 matched, 8 optional
  left; grade 7: 556 expected, 544 matched, 12 optional left). The test still failed later, in the
  bridge reset step: the host model read unknown message types on grade 7, and exception frames
  never left on grade 8. That step is outside the MAC and was not analysed here.
* The latch of the egress block RAM must hold its word while the other port writes elsewhere.
  The free count keeps one word spare so the latched address is never written, but only the
  nextpnr timing model and the simulation model were used, not the hardware.
* The transmit pipeline has one more register stage, for the FCS inversion, so every frame leaves
  one `tx_clk` cycle (8 ns) later than before. The port-to-port latency was not measured again.

## Logic cells under the bar, and the late end word

This section replaces the cell and timing figures above. The tree before it (15f7ed9) packed the
subscriber port into 1,556 cells and the provider port into 1,553, 12,436 for the eight ports
against a bar of 12,000.

### Cause and fix

The gates per source line before LUT mapping, and the cells that nextpnr creates while packing,
showed two costs that bought nothing. The packer adds a feed CCU2C at each end of every carry
chain, so a chain of n CCU2C takes 2n + 4 cells. The baseline had 18 chains, several of them short
counters and compares that are cheaper as plain logic. And many registers that a frame clears as it
goes had an asynchronous power-on reset, which takes the only reset input of the flip-flop, so each
clear took a LUT per bit.

```
Info:         logic LUTs:   1014/83640     1%        (15f7ed9, subscriber port)
Info:         carry LUTs:    198/83640     0%
Info:           RAM LUTs:    180/10455     1%
Info:          RAMW LUTs:     90/20910     0%
Info: 	        TRELLIS_COMB:    1556/  83640     1%
```

The changes, all inside `rtl/mac`:

* Ingress buffer. The bytes of a word are gathered in place in one 32-bit register without a reset.
  The first byte of a word clears the others, and the status of the end word is loaded into the
  same register, so the 36-bit word mux in front of the block RAM and the store and header data
  registers are gone. The Gray code of the write pointer is taken from the write address a cycle
  late, which removes the second 11-bit counter that `gray_pointer_source` kept one cycle behind
  it. The word count, the cut length, the header flags and the received status have no reset and
  start again in the idle state.
* Clock monitor. The idle gap and the window are timed by LFSRs of 7 and 15 bits, the divider is a
  four-bit counter whose top bit is the toggle, and the rejoin count is compared bit by bit. Two of
  its three carry chains (11 of 18 CCU2C) are gone.
* Transmitter. The byte count restarts at one in every state through the reset of its
  flip-flops, in place of a mux that loaded 0 or 1. The last-byte and minimum-length tests are
  registered from the next count, the CRC and the byte path have no reset, and the end of the
  frame is decided into registers of its own.

The first version of the transmitter also used the restart signal in its state machine. `tx_clk`
then missed on grade 7, seed 2, at 166.4 MHz. Moving the end decision into registers of its own
gave 164.6 and 161.1 MHz on seeds 1 and 2, and registering the end tests as well gave 152.8 and
149.1 MHz, because the restart, shared by the count and the state machine, lengthened the
next-state logic:

```
clk-to-q  0.84  0.84 Source egress.block[3].memory.DOB6
   setup  0.00  6.01 Source transmit.held_end_..._TRELLIS_FF_DI.DI     (subscriber, grade 7, seed 2)
clk-to-q  0.46  0.46 Source transmit.count_TRELLIS_FF_Q.Q
   setup  0.00  6.71 Source transmit.start_ready_LUT4_C_B_TRELLIS_FF_Q.DI   (149.1 MHz, with both)
```

The state machine now compares the count directly, as before, and the restart only drives the
reset of the count. An attempt to publish the status of a frame one receive cycle
later, which saved nine cells, was dropped, because it would have added 8 ns to the latency of
every frame.

### Figures

| Figure | 15f7ed9 | Uncommitted tree, 2026-12-21 18:39 |
|---|---|---|
| TRELLIS_COMB, subscriber port (`unit_flow.pack`, grade 8) | 1,556 | 1,384 |
| TRELLIS_COMB, provider port (`unit_flow.pack`, grade 8) | 1,553 | 1,385 |
| Eight ports, bar 12,000 | 12,436 (miss) | 11,076 |
| TRELLIS_COMB in `make mac-timing`, subscriber and provider | 1,563 and 1,554 | 1,396 and 1,381 |
| Grade 8, `rgmii_rxc` (166.7) | 210.4 to 242.4 MHz | 218.8 to 256.3 MHz |
| Grade 8, `tx_clk` (166.7) | 203.6 to 226.8 MHz | 199.0 to 221.6 MHz |
| Grade 8, `core_clk` (125) | 186.8 to 208.0 MHz | 177.0 to 213.0 MHz |
| Grade 7, `rgmii_rxc` (166.7) | 187.5 to 209.3 MHz | 194.2 to 212.8 MHz |
| Grade 7, `tx_clk` (166.7) | 184.5 to 201.2 MHz | 175.4 to 189.4 MHz |
| Grade 7, `core_clk` (100) | 163.8 to 174.0 MHz | 158.9 to 186.2 MHz |

The cells of 15f7ed9 come from `unit_flow.pack` run on that tree at 17:49. Its clock ranges are
those of the section above, and a check of grade 7, seeds 1 and 2, on its subscriber port agreed
(`tx_clk` 190.8 and 201.2 MHz). With the grade-7 window the ports pack into 1,381 and 1,380 cells. In the
synthesis with the hierarchy kept, the ingress buffer went from 373 to 318 cells, the transmitter
from 304 to 265, the Gray pointers and their synchronizers from 184 to 162 and the clock monitor
from 108 to 61. The header slots (292), the egress buffer (133) and the receiver (128) did not
change.

`make mac-timing` passed 49 of 49. `make mac-synth` passed 4 of 4, with 2, 4 and 2 DP16KD for
the three buffers and 897 LUT4, 78 CCU2C, 45 TRELLIS_DPR16X4 and 831 TRELLIS_FF for the
subscriber port. `make mac-lint` passed 5 of 5. `make mac-test` gave 63 passed,
0 failed (21 tests in each of the two Verilator runs and the Icarus run). `make top-test` passed
16 of 16 and its self-test 7 of 7.

### Late end word (R6)

A good frame must leave intact. The specification accepts a frame that carries bytes after its IPv4
packet and forwards it without them, and only a frame whose status turns out bad may be ended with a
wrong FCS. Such a frame is lost today when it moves in cut-through. The transmitter starts a frame
of more than 64 bytes without `START_COMPLETE_BIT` on its first 16 data words, while the lane
forwards the frame up to the end of the IPv4 packet and writes the end word only after the rest of
the frame and its FCS have arrived and the status has crossed. An ad hoc copy of the testbench, not
kept, wrote a 300-byte frame one data word per 32 ns and its good end word a set time after the last
data word:

```
R6 probe: 300-byte frame, end word 550 ns after its last data word: underruns 0, errors 0
R6 probe: 300-byte frame, end word 575 ns after its last data word: underruns 1, errors 1   (75 MHz core)
R6 probe: 300-byte frame, end word 575 ns after its last data word: underruns 0, errors 0
R6 probe: 300-byte frame, end word 600 ns after its last data word: underruns 1, errors 1   (93.75 MHz core)
```

15f7ed9 gave the same result at 550 and 600 ns with the 75 MHz core. No start rule in the MAC can
cover a trailer whose length is known only from the status, short of waiting for the end word, and
that would contradict the start rule that `tx_early_end` and `tx_underrun` check. The fix proposed
is in the lane: a frame of more than 64 bytes moves only once its status is good, with
`START_COMPLETE_BIT` set, so the transmitter starts it on its first word and the fabric writes it at
the full word rate. Frames of at most 64 bytes already wait for their end word in the egress buffer,
so their latency is unchanged. Longer frames would leave only once they have fully arrived, which
the latency limit, stated for 64-byte frames, allows. The change was not made, because the lane is
outside the MAC.

The new test `tx_late_end` holds the MAC to its side of that contract, an end word 450 ns after the
last data word, for frames of 100, 800 and 1,500 bytes. It passes on the new tree (on 15f7ed9 the
probe left a 300-byte frame intact at 450 ns), and it fails on the planted fault
`short_start_lead`, which starts such a frame on 12 words.

### Checks of the checks

`make mac-selfcheck` now plants thirteen faults and caught all of them (13 passed, 0 failed). Two
rows are new: the Gray code of the ingress write pointer replaced by the binary address
(`ingress_write_gray`, caught by the new one-bit check in `ingress_buffer`) and the shorter start
lead (`short_start_lead`). The texts of `clock_loss`, `fcs_invert` and `early_end_unpadded` follow
their rewritten lines. The elaboration check that the two LFSR timers fit their periods was seen to
stop an Icarus run with a window of 40,000 cycles.

### Not met or not checked

* R6 is not fixed, and the lane change proposed above is not built.
* The header slots remain the largest part at 292 cells. Their read mux needs three LUT4 per bit
  without wide LUTs.
* The port-to-port latency was not measured again beyond the quick top-level set.
* The routed delays of the crossings and the pad-to-register RGMII timing were not checked.
