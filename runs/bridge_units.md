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
