#!/usr/bin/env python3
# Table model mutant run

import argparse
import os
import re
import subprocess
import sys

MODEL = "ref/table_model_pkg.sv"
PACKAGES = ["rtl/pkg/cgnat_pkg.sv", "rtl/pkg/h3_tables_pkg.sv"]
TESTBENCH = "tests/table/tb_table_model.sv"

# name, text in the model, replacement; each must break one directed check
MUTANTS = [
    ("no-existing-check",
     "            if (record.valid && record_int_key(record) == key) begin\n"
     "              response.result = INSERT_EXISTING;",
     "            if (1'b0) begin\n"
     "              response.result = INSERT_EXISTING;"),
    ("delete-keeps-int-slot",
     "            if (int_entry.valid && int_entry.ptr == ptr)\n"
     "              write_int(bank, int_bucket, slot, '0);",
     "            if (1'b0)\n"
     "              write_int(bank, int_bucket, slot, '0);"),
    ("no-port-preservation",
     "      if (port_in_range(preferred) && !port_in_use(addr, preferred)) begin",
     "      if (1'b0) begin"),
    ("no-range-mask",
     "          free_bits = ~read_port_word(addr, word) & word_range_mask(word);",
     "          free_bits = ~read_port_word(addr, word);"),
    ("bitmap-ignored",
     "          free_bits = ~read_port_word(addr, word) & word_range_mask(word);",
     "          free_bits = word_range_mask(word);"),
    ("no-quarantine-wait",
     "      model_quarantine_release[tail] = operations + QUARANTINE;",
     "      model_quarantine_release[tail] = operations;"),
    ("victim-same-bank",
     "          bank   = 1 - model_path_bank[index][move-1];",
     "          bank   = model_path_bank[index][move-1];"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Run the table self-test on broken copies of the model.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", default="4")
    args = parser.parse_args()

    with open(MODEL) as handle:
        original = handle.read()

    caught = 0
    missed = 0
    for name, old, new in MUTANTS:
        folder = os.path.join(args.build, name)
        os.makedirs(folder, exist_ok=True)

        # plant the fault in a copy
        if original.count(old) != 1:
            print(f"mutant {name}: text found {original.count(old)} times, cannot plant")
            missed += 1
            continue
        model = os.path.join(folder, "table_model_pkg.sv")
        with open(model, "w") as handle:
            handle.write(original.replace(old, new))

        # build and run the self-test on it
        print(f"mutant {name}: building", flush=True)
        binary = "tb_table_model"
        code = run(["verilator", "--binary", "-j", args.jobs, "-Wno-fatal", "--Mdir", folder,
                    "--top-module", "tb_table_model", *PACKAGES, model, TESTBENCH, "-o", binary],
                   os.path.join(folder, "build.log"))
        if code != 0:
            print(f"mutant {name}: build failed, see {folder}/build.log")
            missed += 1
            continue
        log = os.path.join(folder, "run.log")
        try:
            code = run([os.path.join(folder, binary), "+check_every=50"], log)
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
            print(f"mutant {name}: caught, {summary[-1][1]} checks failed, first: {failures[0] if failures else '?'}")
            caught += 1
        else:
            print(f"mutant {name}: NOT caught")
            missed += 1

    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
