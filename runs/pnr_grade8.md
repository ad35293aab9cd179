# First place and route, grade 8

`make pnr` on the design of commit b992f03 (2026-12-21): yosys 0.69 with `read_slang` and
`synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 with `--85k --package CABGA381 --speed 8
--placer static` on seeds 1 (committed), 2, 3 and 4 side by side. Synthesis took 731 s.

## Result

No seed produced a placement, so there is no timing, no bitstream and no placement picture. The
design needs more logic cells than the device has:

    Info:          TRELLIS_FF:   46820/  83640    55%
    Info:        TRELLIS_COMB:   90892/  83640   108%
    Info:        TRELLIS_RAMW:    1354/  10455    12%
    Info:              DP16KD:     201/    208    96%
    Info:          TRELLIS_IO:     129/    365    35%
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

| Seed | Result |
|---|---|
| 1 (committed) | still in strict legalisation after about 25 minutes; stopped once seed 2 had failed |
| 2 | `Unable to find legal placement for all cells` |
| 3 | still in strict legalisation; stopped at the same time |
| 4 | still in analytic placement; stopped at the same time |

Synthesis gives 67,126 LUT4, 5,786 CCU2C (two logic cells each), 1,258 TRELLIS_DPR16X4 and 201
DP16KD. Every 4 KB buffer maps to two DP16KD and every 8 KB buffer to four (design review B6).

## Cause

The units are larger than the customer's table allows. From the unit runs in this folder:

| Unit | LUT4 | Customer's table |
|---|---|---|
| Eight lanes (parser, translation, descriptors) | about 29,100 | 14,400 |
| Fabric | 6,221 | 2,500 with the neighbour table |
| Binding table (pipelines, engine, allocator, scanner) | 16,209 | 15,000 |
| Eight MAC ports | about 9,300 | 16,000 |
| Bridge and register block | about 5,490 | 3,000 |
| Eight port statistics | about 5,000 | 4,000 with the policy |

The lanes are the main excess, chiefly their descriptor queues (about 2,200 to 2,400 LUT4 each
after the reduction of the fourth lane pass). A second synthesis without `-nowidelut` gave 110 %
of the logic cells, so wide multiplexers do not help.

## Next

The lane's descriptor queue and word path, the fabric's arbitration and the register block need a
smaller structure before the design can be placed. Grade 7 was not run, because it needs the same
cells. Nothing here was checked for timing, hold or crossing delays.
