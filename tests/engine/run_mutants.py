#!/usr/bin/env python3
# Engine unit tests on planted faults

import argparse
import os
import re
import subprocess
import sys

PACKAGES = ["rtl/pkg/cgnat_pkg.sv", "rtl/pkg/h3_tables_pkg.sv", "rtl/bridge/reg_pkg.sv", "rtl/lane/lane_pkg.sv",
            "rtl/table/engine_pkg.sv"]
UNITS = ["rtl/table/secded.sv", "rtl/table/table_memories.sv", "rtl/table/lookup_pipeline.sv",
         "rtl/table/lookup_pool_share.sv", "rtl/table/port_allocator.sv", "rtl/table/aging_scanner.sv",
         "rtl/table/engine_planner.sv", "rtl/table/table_engine.sv", "rtl/table/binding_table.sv"]
MODEL = "ref/table_model_pkg.sv"
HARNESS = "tests/engine/engine_unit.sv"

# shorter run of the engine testbench, with a full model check every 100 steps
ARGUMENTS = {"tb_table_engine": ["+fill=11000", "+churn=1000", "+check_every=100"]}

# name, file, text, replacement, testbench that must catch it
MUTANTS = [
    ("allocator-no-range-mask", "rtl/table/port_allocator.sv",
     "      issue.mask  = (probe_word == low_word ? low_mask : 32'hFFFF_FFFF) &",
     "      issue.mask  = (1'b1 ? 32'hFFFF_FFFF : 32'hFFFF_FFFF) &",
     "tb_port_allocator"),
    ("allocator-lfsr-held", "rtl/table/port_allocator.sv",
     "    else if (claim && claim_step)",
     "    else if (1'b0 && claim && claim_step)",
     "tb_port_allocator"),
    ("allocator-bitmap-ignored", "rtl/table/port_allocator.sv",
     "    free_bits <= ~word_value & word_tag.mask;",
     "    free_bits <= word_tag.mask;",
     "tb_port_allocator"),
    ("scanner-timeout-inclusive", "rtl/table/aging_scanner.sv",
     "        if (idle_next > timeout)",
     "        if (idle_next >= timeout)",
     "tb_aging_scanner"),
    ("scanner-no-saturation", "rtl/table/aging_scanner.sv",
     "    else if (read_record.idle == '1)",
     "    else if (1'b0)",
     "tb_aging_scanner"),
    ("scanner-epoch-ignores-pass", "rtl/table/aging_scanner.sv",
     "      if (time_up && pass_done && !scan_valid && !busy) begin",
     "      if (time_up && !scan_valid && !busy) begin",
     "tb_aging_scanner"),
    ("planner-victim-same-bank", "rtl/table/engine_planner.sv",
     "          next_bank   <= !last_bank;",
     "          next_bank   <= last_bank;",
     "tb_engine_planner"),
    ("planner-no-path-skip", "rtl/table/engine_planner.sv",
     "      if (path_read.bank == next_bank && path_read.bucket == next_bucket)",
     "      if (1'b0 && path_read.bank == next_bank && path_read.bucket == next_bucket)",
     "tb_engine_planner"),
    ("planner-tie-to-bank1", "rtl/table/engine_planner.sv",
     "      emptier = emptier | (at_least(free1, count) && !at_least(free0, count));",
     "      emptier = emptier | (at_least(free1, count) && !at_least(free0, count + 1));",
     "tb_engine_planner"),
    ("engine-sweep-moves-victim", "rtl/table/table_engine.sv",
     "        int_data               <= move_victim ? '0 : move_content;",
     "        int_data               <= move_content;",
     "tb_table_engine"),
    ("engine-quarantine-short", "rtl/table/table_engine.sv",
     ">= 16'(QUARANTINE);",
     ">= 16'(QUARANTINE - 1);",
     "tb_table_engine"),
    ("engine-high-water-first", "rtl/table/table_engine.sv",
     "          if (free_head != NULL_PTR) begin\n            pointer         <= free_head;",
     "          if (1'b0) begin\n            pointer         <= free_head;",
     "tb_table_engine"),
    ("engine-delete-wrong-port", "rtl/table/table_engine.sv",
     "          release_port    <= record.ext_port;",
     "          release_port    <= record.int_port;",
     "tb_table_engine"),
    ("engine-commit-external-invalid", "rtl/table/table_engine.sv",
     "        ext_data                     <= {1'b1, ext_key.addr_index",
     "        ext_data                     <= {1'b0, ext_key.addr_index",
     "tb_table_engine"),
    ("engine-sweep-one-row-per-step", "rtl/table/table_engine.sv",
     "  localparam int               SWEEP_BURST   = 8;",
     "  localparam int               SWEEP_BURST   = 1;",
     "tb_table_engine"),
    ("engine-free-link-unchecked", "rtl/table/table_engine.sv",
     "          if (link_checking && checked_uncorrectable) begin",
     "          if (1'b0 && link_checking && checked_uncorrectable) begin",
     "tb_table_engine"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Run the engine unit tests on broken copies of the RTL.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    caught = 0
    missed = 0
    for name, path, old, new, bench in MUTANTS:
        folder = os.path.join(args.build, name)
        os.makedirs(folder, exist_ok=True)

        # Plant the fault in a copy
        with open(path) as handle:
            original = handle.read()
        if original.count(old) != 1:
            print(f"mutant {name}: text found {original.count(old)} times, cannot plant")
            missed += 1
            continue
        broken = os.path.join(folder, os.path.basename(path))
        with open(broken, "w") as handle:
            handle.write(original.replace(old, new))
        sources = PACKAGES + [broken if unit == path else unit for unit in UNITS]

        # Build and run the testbench that must catch it
        print(f"mutant {name}: building {bench}", flush=True)
        code = run(["verilator", "--binary", "-j", args.jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--Mdir", folder, "-Itests/engine", "--top-module", bench, *sources, MODEL, HARNESS,
                    f"tests/engine/{bench}.sv", "-o", bench], os.path.join(folder, "build.log"), 600)
        if code != 0:
            print(f"mutant {name}: build failed, see {folder}/build.log")
            missed += 1
            continue
        log = os.path.join(folder, "run.log")
        try:
            code = run([os.path.join(folder, bench), *ARGUMENTS.get(bench, [])], log, 300)
        except subprocess.TimeoutExpired:
            print(f"mutant {name}: timed out")
            missed += 1
            continue
        with open(log) as handle:
            text = handle.read()
        summary = SUMMARY.findall(text)
        if not summary:
            print(f"mutant {name}: no result line (exit {code}), see {log}")
            missed += 1
        elif int(summary[-1][1]) > 0:
            failures = [line for line in text.splitlines() if line.startswith("FAIL:")]
            print(f"mutant {name}: caught, first: {failures[0] if failures else '?'}")
            caught += 1
        else:
            print(f"mutant {name}: NOT caught")
            missed += 1

    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
