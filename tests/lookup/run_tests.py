#!/usr/bin/env python3
# Lookup testbench runner

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

PACKAGES = ["rtl/pkg/cgnat_pkg.sv", "rtl/pkg/h3_tables_pkg.sv", "rtl/table/engine_pkg.sv"]
RTL = ["rtl/table/secded.sv", "rtl/table/table_memories.sv", "rtl/table/lookup_pipeline.sv",
       "rtl/table/lookup_pool_share.sv"]

# Testbench, its sources beyond the RTL, and its run arguments
BENCHES = {
    "tb_secded": (["tests/lookup/tb_secded.sv"], []),
    "tb_table_memories": (["tests/lookup/tb_table_memories.sv"], []),
    "tb_lookup": (["ref/table_model_pkg.sv", "tests/lookup/tb_lookup.sv"], []),
}

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def sources(bench, rtl_root):
    extra, _ = BENCHES[bench]
    files = [os.path.join(ROOT, f) for f in PACKAGES]
    files += [os.path.join(rtl_root, f) for f in RTL]
    files += [os.path.join(ROOT, f) for f in extra]
    return files


def build(bench, folder, rtl_root, jobs, flags=()):
    """Compile one testbench with Verilator, return the binary or None"""
    mdir = os.path.join(folder, bench)
    shutil.rmtree(mdir, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(jobs), "--Mdir", mdir, "-Wno-WIDTHTRUNC",
               "-Wno-WIDTHEXPAND", "--top-module", bench, "-o", bench] + list(flags)
    command += sources(bench, rtl_root)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return os.path.join(mdir, bench)


def run(binary, arguments, log_file, timeout, echo):
    """Run one testbench, return (passed, failed) or None when it gave no summary"""
    try:
        result = subprocess.run([binary] + arguments, capture_output=True, text=True,
                                timeout=timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
    with open(log_file, "w") as log:
        log.write(text)
    if echo:
        for line in text.splitlines():
            if line.startswith("tb_") or "timed out" in line or "%Error" in line:
                print("  " + line, flush=True)
    matches = SUMMARY.findall(text)
    if len(matches) != 1:
        return None
    return int(matches[0][0]), int(matches[0][1])


def main():
    parser = argparse.ArgumentParser(description="Build and run the lookup testbenches")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--coverage", metavar="DIR",
                        help="build with line coverage and write <bench>.dat there")
    parser.add_argument("bench_arguments", nargs="*", help="plusargs for tb_lookup")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    passed = 0
    failed = 0
    for bench in BENCHES:
        print(f"run_tests: building {bench}", flush=True)
        flags = ["--coverage-line"] if args.coverage else []
        binary = build(bench, args.build, ROOT, args.jobs, flags)
        if binary is None:
            print(f"run_tests: {bench} did not build", flush=True)
            failed += 1
            continue
        print(f"run_tests: running {bench}", flush=True)
        arguments = BENCHES[bench][1] + (args.bench_arguments if bench == "tb_lookup" else [])
        if args.coverage:
            os.makedirs(args.coverage, exist_ok=True)
            dat = os.path.join(os.path.abspath(args.coverage), bench + ".dat")
            arguments = arguments + ["+verilator+coverage+file+" + dat]
        result = run(binary, arguments, os.path.join(args.build, bench + ".log"), args.timeout,
                     echo=True)
        if result is None:
            print(f"run_tests: {bench} ended without a summary line", flush=True)
            failed += 1
            continue
        print(f"run_tests: {bench}: {result[0]} passed, {result[1]} failed", flush=True)
        passed += result[0]
        failed += result[1]
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
