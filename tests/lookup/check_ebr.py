#!/usr/bin/env python3
# Block RAM inference check of the table memories

import argparse
import collections
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# DP16KD cells by (port A width, port B width): 64 index and 60 pool EBR at
# 1024x18, and two activity maps with port A at 16384x1
EXPECTED = {(18, 18): 124, (1, 18): 2}


def synthesize(folder, memories):
    """Map the memories alone, return the DP16KD count by port widths or None"""
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "table_memories.json")
    script = (f"read_slang -D SYNTHESIS {ROOT}/rtl/pkg/cgnat_pkg.sv {memories} --top table_memories; "
              f"synth_ecp5 -nowidelut -top table_memories -json {netlist}")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script],
                            capture_output=True, text=True, env=env)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        return None
    counts = collections.Counter()
    design = json.load(open(netlist))
    for module in design["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] == "DP16KD":
                parameters = cell["parameters"]
                counts[(int(parameters["DATA_WIDTH_A"], 2), int(parameters["DATA_WIDTH_B"], 2))] += 1
    return counts


def judge(counts):
    if counts is None:
        return ["synthesis failed"]
    failures = []
    for widths in sorted(set(EXPECTED) | set(counts)):
        if counts.get(widths, 0) != EXPECTED.get(widths, 0):
            failures.append(f"{counts.get(widths, 0)} DP16KD with widths {widths[0]}/{widths[1]}, "
                            f"expected {EXPECTED.get(widths, 0)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the EBR inference of the table memories")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    passed = 0
    failed = 0

    # The committed memories must map exactly
    print("check_ebr: mapping rtl/table/table_memories.sv", flush=True)
    counts = synthesize(os.path.join(args.build, "committed"),
                        os.path.join(ROOT, "rtl/table/table_memories.sv"))
    failures = judge(counts)
    if counts is not None:
        total = sum(counts.values())
        print(f"check_ebr: {total} DP16KD: " +
              ", ".join(f"{n} at {a}/{b}" for (a, b), n in sorted(counts.items())), flush=True)
    if failures:
        failed += 1
        for failure in failures:
            print(f"check_ebr: FAIL: {failure}", flush=True)
    else:
        passed += 1
        print("check_ebr: committed memories map as planned", flush=True)

    # Without the collision attribute yosys duplicates an array, which the check must see
    planted = os.path.join(args.build, "planted")
    os.makedirs(planted, exist_ok=True)
    text = open(os.path.join(ROOT, "rtl/table/table_memories.sv")).read()
    attribute = "(* no_rw_check *) logic [POOL_W-1:0] memory [ROW_WORDS];"
    if text.count(attribute) != 1:
        print("check_ebr: FAIL: no pool attribute to remove for the planted fault", flush=True)
        failed += 1
    else:
        copy = os.path.join(planted, "table_memories.sv")
        open(copy, "w").write(text.replace(attribute, "logic [POOL_W-1:0] memory [ROW_WORDS];"))
        print("check_ebr: mapping a copy without the collision attribute", flush=True)
        if judge(synthesize(planted, copy)):
            passed += 1
            print("check_ebr: planted fault caught", flush=True)
        else:
            failed += 1
            print("check_ebr: FAIL: planted fault not caught", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
