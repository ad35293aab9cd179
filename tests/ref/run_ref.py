#!/usr/bin/env python3
"""Build the reference model driver and run the reference cases."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = "tests/cases/ref_*.txt"
SELFTEST = "tests/ref/selftest/*.txt"
RUN_TIMEOUT = 120
VERILATOR_FLAGS = ["--binary", "-j", "8", "-Wno-fatal", "-Wno-WIDTHEXPAND",
                   "--top-module", "ref_driver", "-o", "ref_driver"]
LINT_WAIVERS = ["-Wno-DECLFILENAME", "-Wno-WIDTHEXPAND", "-Wno-UNUSEDSIGNAL"]


def sources():
    files = ["rtl/pkg/cgnat_pkg.sv", "rtl/pkg/h3_tables_pkg.sv", "ref/table_model_pkg.sv",
             "ref/nat_ref_pkg.sv", "tests/ref/ref_driver.sv"]
    return [os.path.join(ROOT, name) for name in files]


def build(build_dir):
    files = sources()
    for name in files:
        if not os.path.exists(name):
            print("error: missing source %s" % os.path.relpath(name, ROOT))
            return None
    version = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, text=True).stdout
    digest = hashlib.sha256((version + " ".join(VERILATOR_FLAGS)).encode())
    for name in files:
        digest.update(name.encode())
        with open(name, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(build_dir, "stamp")
    binary = os.path.join(build_dir, "obj", "ref_driver")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print("driver up to date", flush=True)
                return binary
    os.makedirs(build_dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print("building driver with verilator", flush=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["-Mdir", os.path.join(build_dir, "obj")] + files
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        print("error: verilator build failed, see %s" % os.path.join(build_dir, "build.log"))
        return None
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary


class Run:
    def __init__(self, passed, failed, errors, log):
        self.passed = passed
        self.failed = failed
        self.errors = errors
        self.log = log


def run_file(binary, case_file, fault=None):
    command = [binary, "+case=" + case_file]
    if fault:
        command.append("+fault=" + fault)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return Run([], [], 1, "error: time-out after %d s" % RUN_TIMEOUT)
    log = result.stdout
    passed = re.findall(r"^PASS (\S+)", log, re.M)
    failed = re.findall(r"^FAIL (\S+)", log, re.M)
    summary = re.search(r"^RESULT passed=(\d+) failed=(\d+) errors=(\d+)", log, re.M)
    errors = 0
    if result.returncode != 0 or summary is None:
        errors = 1
        log += "\nerror: driver exited with %d and no result line" % result.returncode
    elif (int(summary.group(1)), int(summary.group(2))) != (len(passed), len(failed)):
        errors = 1
        log += "\nerror: result line disagrees with the case lines"
    else:
        errors = int(summary.group(3))
    return Run(passed, failed, errors, log)


def problem_lines(log):
    return [line for line in log.splitlines()
            if not line.startswith("RESULT")
            and ("error" in line or "mismatch" in line or line.startswith("FAIL"))]


def run_tests(binary, pattern):
    files = sorted(glob.glob(os.path.join(ROOT, pattern)))
    passed = failed = errors = 0
    if not files:
        print("error: no case file matches %s" % pattern)
        errors += 1
    for index, case_file in enumerate(files, 1):
        name = os.path.relpath(case_file, ROOT)
        run = run_file(binary, case_file)
        passed += len(run.passed)
        failed += len(run.failed)
        errors += run.errors
        print("[%d/%d] %s: %d passed, %d failed, %d errors"
              % (index, len(files), name, len(run.passed), len(run.failed), run.errors),
              flush=True)
        for line in problem_lines(run.log):
            print("  " + line)
    if errors:
        print("error: %d errors in the case files or the driver" % errors)
    print("%d passed, %d failed" % (passed, failed + errors))
    return 0 if failed == 0 and errors == 0 else 1


def list_faults(binary):
    result = subprocess.run([binary, "+list_faults"], stdout=subprocess.PIPE, text=True,
                            timeout=RUN_TIMEOUT)
    return re.findall(r"^FAULT (\S+)", result.stdout, re.M)


def run_mutants(binary, pattern):
    files = sorted(glob.glob(os.path.join(ROOT, pattern)))
    if not files:
        print("error: no case file matches %s" % pattern)
        print("0 passed, 1 failed")
        return 1

    # every case must pass on the intact model first
    print("baseline run", flush=True)
    for case_file in files:
        run = run_file(binary, case_file)
        if run.failed or run.errors:
            print("error: %s fails on the intact model" % os.path.relpath(case_file, ROOT))
            for line in problem_lines(run.log):
                print("  " + line)
            print("0 passed, 1 failed")
            return 1

    faults = list_faults(binary)
    if not faults:
        print("error: the driver lists no faults")
        print("0 passed, 1 failed")
        return 1
    caught = missed = 0
    for index, fault in enumerate(faults, 1):
        catchers = []
        broken = False
        for case_file in files:
            run = run_file(binary, case_file, fault)
            if run.errors:
                broken = True
                print("error: fault %s on %s" % (fault, os.path.relpath(case_file, ROOT)))
                for line in problem_lines(run.log):
                    print("  " + line)
            catchers += run.failed
        if catchers and not broken:
            caught += 1
            print("[%d/%d] fault %s: caught by %s" % (index, len(faults), fault,
                                                     ", ".join(catchers)), flush=True)
        else:
            missed += 1
            print("[%d/%d] fault %s: NOT caught" % (index, len(faults), fault), flush=True)
    print("%d passed, %d failed" % (caught, missed))
    return 0 if missed == 0 else 1


def run_selftest(binary, build_dir):
    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print("%s %s" % ("PASS" if ok else "FAIL", text), flush=True)

    # each bad file names the outcome it must produce
    for case_file in sorted(glob.glob(os.path.join(ROOT, SELFTEST))):
        name = os.path.relpath(case_file, ROOT)
        with open(case_file) as handle:
            match = re.match(r"#\s*outcome:\s*(mismatch|error)\s*$", handle.readline())
        if not match:
            verdict(False, "%s: first line does not name its outcome" % name)
            continue
        run = run_file(binary, case_file)
        if match.group(1) == "error":
            verdict(run.errors > 0, "%s is refused as an error" % name)
        else:
            verdict(run.errors == 0 and len(run.failed) == 1,
                    "%s is reported as a mismatch" % name)

    # runner refuses an empty set and a missing file
    print("running the runner on no case files (a failure is expected below)", flush=True)
    verdict(run_tests(binary, "tests/ref/selftest/none_*.txt") != 0,
            "an empty set of case files fails")
    run = run_file(binary, os.path.join(build_dir, "missing.txt"))
    verdict(run.errors > 0, "a missing case file is an error")

    # committed smoke case matches its generator
    fresh = os.path.join(build_dir, "ref_smoke.txt")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tests/ref/gen_smoke.py"),
                             "-o", fresh], stdout=subprocess.DEVNULL)
    same = False
    if result.returncode == 0:
        with open(fresh) as new, open(os.path.join(ROOT, "tests/cases/ref_smoke.txt")) as old:
            same = new.read() == old.read()
    verdict(same, "tests/cases/ref_smoke.txt matches its generator")
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def run_lint():
    files = sources()
    failures = 0

    # model and driver with every Verilator warning, waivers in lint.vlt
    print("verilator --lint-only -Wall", flush=True)
    result = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", "ref_driver",
                             os.path.join(ROOT, "tests/ref/lint.vlt")] + files,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or "%Warning" in result.stdout:
        failures += 1
        print(result.stdout)

    # Read the packages alone, because yosys-slang cannot elaborate class objects
    # inside the driver module.
    print("yosys read_slang on the model packages", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", "read_slang " + " ".join(files[:-1])],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        failures += 1
        print(result.stdout)
    print("%d passed, %d failed" % (2 - failures, failures))
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["test", "mutants", "selftest", "lint"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ref"))
    parser.add_argument("--cases", default=CASES, help="glob relative to the repository")
    args = parser.parse_args()

    if args.mode == "lint":
        return run_lint()
    binary = build(os.path.abspath(args.build))
    if binary is None:
        print("0 passed, 1 failed")
        return 1
    if args.mode == "test":
        return run_tests(binary, args.cases)
    if args.mode == "mutants":
        return run_mutants(binary, args.cases)
    return run_selftest(binary, os.path.abspath(args.build))


if __name__ == "__main__":
    sys.exit(main())
