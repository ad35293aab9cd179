# remiremont-cgnat

The production image of an eight-port gigabit carrier-grade NAT44 engine for the Lattice ECP5
LFE5U-85F in the CABGA381 package. Ports 0 to 3 face subscribers and ports 4 to 7 face the provider,
each through an RGMII PHY. The engine shares four public IPv4 addresses among its subscribers with
endpoint-independent mapping and filtering, holds 12,288 ECC-protected binding records reached from
two cuckoo indexes, and talks to a management host over a USB FIFO bridge. The same sources and pin
plan build for speed grade 8 (93.75 MHz core) and speed grade 7 (75 MHz core). Everything is
SystemVerilog.

The user guide starts at [doc/index.rst](doc/index.rst). What is seen at the ports and registers is
in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `mac`, `lane`, `fabric`, `table`, `bridge`, `stats`, `common`, `pkg`, `top` |
| `ref/` | the bit-exact table model and the NAT reference model |
| `model/` | Murphi models of the table's ordering protocol |
| `tests/` | unit testbenches, the top-level testbench, `cases/` written here, `faults/` |
| `constraints/`, `flow/` | the LPF, synthesis and place-and-route scripts |
| `scripts/` | generators and checks |
| `doc/` | the specification |
| `runs/` | short records of the runs that decided something |

## Running the tests

The test command is

    make test

It needs Yosys with `read_slang`, Verilator 5, Icarus Verilog, nextpnr-ecp5 with the Trellis
database, ecppack and Python 3, all as installed on this project's machines. `.ci/run` installs the
Debian packages it uses, checks for the rest and runs `make -j$(nproc) test`. The set covers lint of
every unit and of the whole design, every unit testbench, the reference model's cases and planted
model faults, the bit-exact table model on Verilator and Icarus, the document check, the constraint
check and its self-test, the short top-level testbench on both grades, synthesis of the whole design
with packing for the device and the check that it packs into at most 63,500 logic cells (with its
self-test), and the planted-fault check of `tests/faults/planted_faults.tsv`.

Runs outside CI, each one make target from committed files:

| Target | What it does |
|---|---|
| `make model` | the protocol models with rumur (Debian package `rumur`), about 80 s |
| `make model-mutants` | the models' planted faults, each must be caught |
| `make table-load` | the bit-exact model from empty to 80 % and 100 % on five seeds |
| `make top-test-all` | every named top-level test on both grades |
| `make rate-test` | all eight ports at line rate with 1 M/s new bindings, both grades |
| `make pnr`, `make pnr7` | synthesis, nextpnr on four seeds side by side, ecppack, and `record.md` and `placement.png` of the run for `runs/` |
| `make unit-cells` | every unit packed alone, its logic cells against its bar, about 20 minutes with the whole design |
| `make unit-timing` | every unit placed and routed alone on both grades and four seeds, `UNITS=` to choose some |
| `make synth-ooc UNIT=name` | one unit alone, out of context |
| `make coverage` | line coverage of `rtl/`, from every named top-level test on both grades and the unit testbenches that build in Verilator, merged per file against the 90 % bar, with the lines never reached, in `build/coverage/report/` |
| `make release` | all of the above |

Build output goes to `build/`, and a stage is redone when the content of its inputs changes.

## Status

The figures below come from commit f2e158a and the commits after it on 2026-12-21; each run
record in `runs/` names its own commit and command.

### Met

- The specification, the interface document and the review table are written, with the five cases
  of the second review and the ten findings of the review of the changed plan.
- `make model` passes: both protocol models in four configurations, each under a minute, and all
  ten planted model faults are caught (`runs/protocol_models.md`).
- The bit-exact table model fills 12,288 records with no insert failure on five seeds, at 80 % and
  at 100 %, with at most 6 moves (`runs/table_load.md`).
- The reference model passes its 43 cases, written from the specification, and each of its 26
  planted faults is caught by at least one case.
- Every unit testbench passes, and the short top-level test passes on both grades (16 passed).
  Of the 38 named top-level runs, 32 pass (`runs/top_tests.md`).
- The pin and bank plan comes from the Trellis database, every port has its ball and I/O standard,
  and `check-constraints` catches each of its planted bad LPFs and flow settings.
- The whole design synthesizes with `read_slang` and `synth_ecp5` and packs for LFE5U-85F
  CABGA381, with two DP16KD per 4 KB buffer.
- `.ci/run` passed on a clean clone of commit 581a7b6 with an empty HOME in about 14 minutes. The
  planted-fault table holds four active faults (F01 and F05 in the RTL, F03 in the LPF, F04 in the
  flow settings), and each was caught; F02 left the table because it does not build.

### Known issues

Misses against the customer's targets:

1. The design does not fit the device. At packing it needs 90,892 LUT sites of 83,640 (108 %),
   67,126 LUT4 and 5,786 carry cells against the 52,400 LUTs of the customer's table, and 201 of
   208 block RAMs against 151. So the grade-8 place and route cannot complete, and grade 7 was not
   run (`runs/pnr_grade8.md`). The lanes take about 29,100 LUTs against 14,400, the fabric 6,221
   against 2,500, the bridge about 5,490 against 3,000 and the port statistics about 630 a port.
2. Out of context on grade 7, against about 100 MHz: the table with its engine reached 59.4 MHz, the
   lookup pipelines 78.5 MHz, the port statistics 89 MHz; the MAC's transmit clock reached 150 to
   158 MHz against 167 MHz. No whole-design timing exists.
3. The rate run fails on both grades: about 0.51 M new bindings/s against 1 M/s, a fifth of the
   frames dropped at the ingress, and two 25-byte frames with a good FCS on provider ports
   (`runs/rate_test.md`).
4. The 3 µs latency is missed with four provider lanes at 20 % each into one subscriber port: worst
   3,071 ns on grade 8 and 3,167 ns on grade 7 (`test_four_lanes_latency`).
5. `test_record_errors` fails on both grades: no SWEEP_DONE event is seen after a poison sweep.
   The cause was not analysed.
6. A transmit-domain reset still leaves a cut frame on the wire that the PHY model counts as an
   error (`test_domain_resets`).
7. A lane requests its sink per transfer slot, so two frames for a busy egress can hold a frame for
   an idle one for about 16 µs (review row R3). Not built.
8. A cut-through frame with more than about 90 bytes of trailer beyond its IPv4 length underruns and
   leaves with an inverted FCS (R6).
9. Fifteen drops of one flow freed on consecutive cycles can overflow a port counter's pending count
   of 14 (N5).

Parts not built or not checked:

10. Hairpinning is not built.
11. The routed delays of the clock crossings are not checked bit by bit; `pnr_report.py` shows only
    the worst path per clock pair.
12. Line coverage, the smoke test on the synthesized netlist and a four-state Icarus run were not
    done.
13. The protocol models' counterexamples in `tests/cases/table_*.txt` are not replayed cycle by
    cycle on the RTL; the top-level runner maps each to the nearest top-level test.
14. The models are cut down (two keys, two records, one move per index per insert); chains of moves
    and the 16-move limit are checked only in the bit-exact model and the engine testbench.
15. Icarus 13 cannot compile the NAT reference model (queues and class handles in classes), so it
    and the top-level testbench run on Verilator only, and `read_slang` does not read the model
    classes.
16. Turning PHY downshift off needs a vendor-specific register, so the default MDIO write list only
    advertises 1000BASE-T full duplex; a clock that returns at another rate is reported.
17. Injected frames leave without the complete bit, which only costs latency.
18. The FIFO bridge's data enable flop stays in the fabric, because its eight equal bits merge in
    synthesis and cannot be packed into the pads.
19. A free-list record whose link becomes uncorrectable has no rule; the next insert takes the
    corrupt link.
