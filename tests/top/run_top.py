#!/usr/bin/env python3
"""Build the top-level testbench and run its tests."""

import argparse
import concurrent.futures
import fcntl
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# short CI set, each under a minute of wall time on one grade
QUICK_TESTS = [
    "smoke",
    "test_box_addressed",
    "test_two_subscribers_one_port",
    "test_short_behind_long",
    "test_short_behind_long_same_egress",
    "test_two_slot_order",
    "test_four_into_one",
    "test_core_reset_register",
    "test_short_icmp",
    "test_bad_status_hit",
    "test_poison_sweep_idle",
    "test_poison_sweep_quarantine_head",
    "test_transmit_reset_offsets",
]

ALL_TESTS = QUICK_TESTS + [
    "test_gray_one_bit",
    "test_domain_resets",
    "test_core_reset_full_table",
    "test_rate_change_event",
    "test_record_errors",
    "test_four_lanes_latency",
    "test_aging",
    "test_clock_loss",
    "test_neighbour_collision",
    "test_header_slots_full",
    "test_table_races",
    "test_checksum_slots",
    "test_fit_isolated_cut_through",
    "test_fit_bad_first_frame",
    "test_fit_short_slot",
    "test_fit_oversubscribed_sink",
    "test_idle_egress_behind_busy",
    "test_exception_path",
    "test_port_range_exhausted",
    "test_pool_full",
    "test_host_injection",
    "test_policy_counters",
    "test_mdio_replay",
    "test_aging_boundary",
    "test_ecc_sweep_inserts",
    "test_reset_receive_each",
    "test_reset_transmit",
    "test_reset_core_mid_traffic",
    "test_reset_bridge",
    "test_back_to_back_headers",
    "test_cut_through_trailers",
    "test_latency_phases",
    "test_status_lights",
    "test_pressure_idle_port_provider",
    "test_pressure_idle_port_subscriber",
    "test_pressure_loaded_egress_bursts",
    "test_pressure_loaded_egress_in_phase",
]

# Protocol-model counterexamples and the top-level test that recreates each situation; the
# cycle-level sequence itself cannot be forced from the pins
TABLE_CASES = {
    "table_activity_epoch.txt": "test_aging",
    "table_commit_split.txt": "test_table_races",
    "table_commit_split_cycle.txt": "test_table_races",
    "table_move_order.txt": "test_table_races",
    "table_move_order_cycle.txt": "test_table_races",
    "table_poison_move.txt": "test_record_errors",
    "table_quarantine_cycle.txt": "test_table_races",
    "table_quarantine_latency.txt": "test_table_races",
    "table_quarantine_reuse.txt": "test_table_races",
    "table_read_bypass.txt": "test_table_races",
}

TB_FILES = [
    "rtl/pkg/h3_tables_pkg.sv",
    "ref/table_model_pkg.sv",
    "ref/nat_ref_pkg.sv",
    "tests/top/top_frames_pkg.sv",
    "tests/top/top_tb_pkg.sv",
    "tests/top/top_test_pkg.sv",
    "tests/top/rgmii_phy_model.sv",
    "tests/top/mdio_phy_model.sv",
    "tests/top/gray_checks.sv",
    "tests/bridge/ft245_host.sv",
]

INCLUDES = ["tests/top/top_probes.svh", "tests/top/fit_tests.svh",
            "tests/top/unit_tests.svh", "tests/top/lane_fault_tests.svh",
            "tests/top/reset_fault_tests.svh", "tests/top/egress_fault_tests.svh"]

VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--build-jobs", os.environ.get("TOP_BUILD_JOBS", "8"), "--timescale", "1ns/1ps", "-CFLAGS", "-O2", "-Itests/top"]

TIME_LIMIT = {"quick": 600, "all": 7200, "rate": 14400}


def read_file_list():
    path = os.path.join(ROOT, "flow", "files.f")
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                files.append(line)
    return files


def digest_of(files, flags):
    version = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, text=True).stdout
    digest = hashlib.sha256((version + " ".join(flags)).encode())
    for name in files:
        digest.update(name.encode())
        with open(os.path.join(ROOT, name), "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def build(build_dir, top, files, flags, label):
    """Build one binary under a lock, so runners started side by side share one build."""
    os.makedirs(build_dir, exist_ok=True)
    with open(os.path.join(build_dir, "lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(build_dir, top, files, flags, label)


def build_locked(build_dir, top, files, flags, label):
    """Build one binary, skipped when the content of every input is unchanged."""
    missing = [name for name in files if not os.path.exists(os.path.join(ROOT, name))]
    if missing:
        print("error: %s: missing %s" % (label, ", ".join(missing)), flush=True)
        return None
    stamp_value = digest_of(files + INCLUDES, flags)
    stamp = os.path.join(build_dir, "stamp")
    binary = os.path.join(build_dir, "obj", top)
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == stamp_value:
                print("%s: up to date" % label, flush=True)
                return binary
    os.makedirs(build_dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print("%s: building with verilator" % label, flush=True)
    started = time.time()
    command = (["verilator"] + flags + ["--top-module", top, "-o", top,
                                        "-Mdir", os.path.join(build_dir, "obj")] + files)
    log_name = os.path.join(build_dir, "build.log")
    with open(log_name, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(binary):
        print("error: %s: verilator build failed, see %s" % (label, log_name), flush=True)
        with open(log_name) as log:
            lines = [line.rstrip() for line in log if "%Error" in line]
        for line in lines[:12]:
            print("  " + line)
        return None
    with open(stamp, "w") as handle:
        handle.write(stamp_value + "\n")
    print("%s: built in %.0f s" % (label, time.time() - started), flush=True)
    return binary


def rtl_sources():
    """The synthesis file list, or every file under rtl/ with the packages first when that list
    does not reach the top level yet."""
    listed = [name for name in read_file_list() if name.endswith(".sv") or name.endswith(".v")]
    if "rtl/top/cgnat_top.sv" in listed:
        return listed
    print("note: flow/files.f does not list rtl/top/cgnat_top.sv, so every file under rtl/ is used",
          flush=True)
    found = sorted(glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv")))
    found = [os.path.relpath(name, ROOT) for name in found]
    order = ["rtl/pkg/cgnat_pkg.sv", "rtl/pkg/h3_tables_pkg.sv"]
    packages = order + [name for name in found if name.endswith("_pkg.sv") and name not in order]
    return packages + [name for name in found if name not in packages]


def build_top(build_root, grade, coverage=None):
    """Build tb_top with the probe list, or without it when the names do not resolve."""
    rtl = rtl_sources()
    files = rtl + [name for name in TB_FILES if name not in rtl]
    files += ["tests/top/gray_bind.sv", "tests/top/tb_top.sv"]
    flags = VERILATOR_FLAGS + ["-GGRADE=%d" % grade]
    if coverage:
        flags.append("--coverage-line")
    binary = build(os.path.join(build_root, "g%d" % grade), "tb_top", files,
                   flags + ["-DTOP_PROBES"], "tb_top grade %d" % grade)
    if binary is not None:
        return binary, True
    print("error: grade %d: the probe list does not resolve; building without it, so every test "
          "fails its table check" % grade, flush=True)
    binary = build(os.path.join(build_root, "g%d_noprobe" % grade), "tb_top", files, flags,
                   "tb_top grade %d without probes" % grade)
    return binary, False


# simulated time limits above the default of 20 ms
SIM_LIMIT_US = {"test_rate_change_event": 45000, "test_table_races": 60000,
                "test_pool_full": 60000, "test_mdio_replay": 45000, "test_reset_receive_each": 40000}


def run_one(binary, test, grade, log_dir, limit, extra, coverage=None):
    log_name = os.path.join(log_dir, "%s_g%d.log" % (test, grade))
    command = [binary, "+TEST=" + test] + extra
    if coverage:
        command.append("+verilator+coverage+file+%s" % os.path.join(coverage, "top_%s_g%d.dat"
                                                                     % (test, grade)))
    if test in SIM_LIMIT_US and not any(arg.startswith("+TIMEOUT_US=") for arg in extra):
        command.append("+TIMEOUT_US=%d" % SIM_LIMIT_US[test])
    started = time.time()
    status = "FAIL"
    detail = ""
    try:
        with open(log_name, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit,
                                    cwd=log_dir)
        with open(log_name) as log:
            text = log.read()
        verdict = re.search(r"^RESULT \S+ grade \d+ (PASS|FAIL)", text, re.M)
        if result.returncode == 0 and verdict and verdict.group(1) == "PASS":
            status = "PASS"
        elif verdict is None:
            detail = "no result line, exit %d" % result.returncode
        errors = [line for line in text.splitlines() if "ERROR" in line or "%Error" in line]
        if status == "FAIL" and errors:
            detail = errors[0].strip()
    except subprocess.TimeoutExpired:
        detail = "time-out after %d s" % limit
    return test, grade, status, time.time() - started, detail, log_name


def check_table_cases(tests):
    """Every protocol-model case needs a top-level test in the set being run."""
    problems = 0
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "table_*.txt"))):
        name = os.path.basename(path)
        test = TABLE_CASES.get(name)
        if test is None:
            print("error: %s has no top-level test" % name, flush=True)
            problems += 1
        elif test in tests:
            print("case %s: covered by %s" % (name, test), flush=True)
    return problems


def run_tests(build_root, tests, grades, limit, extra, jobs, coverage=None):
    binaries = {}
    failed = check_table_cases(tests)
    for grade in grades:
        binary, _ = build_top(build_root, grade, coverage)
        if binary is None:
            failed += len(tests)
        binaries[grade] = binary
    work = [(test, grade) for grade in grades for test in tests if binaries[grade] is not None]
    if not work:
        print("error: no test ran")
        print("0 passed, %d failed" % max(failed, 1))
        return 1
    log_dir = os.path.join(build_root, "logs")
    os.makedirs(log_dir, exist_ok=True)
    passed = 0
    done = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, binaries[grade], test, grade, log_dir, limit, extra,
                               coverage) for test, grade in work]
        for future in concurrent.futures.as_completed(futures):
            test, grade, status, seconds, detail, log_name = future.result()
            done += 1
            if status == "PASS":
                passed += 1
            else:
                failed += 1
            print("[%d/%d] %s %s grade %d, %.0f s%s" % (done, len(work), status, test, grade, seconds,
                                                       (": " + detail) if detail else ""), flush=True)
            if status != "PASS":
                print("  log %s" % os.path.relpath(log_name, ROOT), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


def run_selftest(build_root):
    files = ["rtl/pkg/cgnat_pkg.sv"] + [name for name in TB_FILES if "test_pkg" not in name
                                        and "ft245_host" not in name] + ["tests/top/tb_top_selftest.sv"]
    files = [name for name in files if name != "tests/top/gray_checks.sv"]
    files.append("tests/top/gray_checks.sv")
    build_dir = os.path.join(build_root, "selftest")
    binary = build(build_dir, "tb_top_selftest", files, VERILATOR_FLAGS, "tb_top_selftest")
    if binary is None:
        print("0 passed, 1 failed")
        return 1
    result = subprocess.run([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600, cwd=build_dir)
    print(result.stdout, end="")
    summary = re.search(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
    if result.returncode != 0 or summary is None:
        print("error: self-test exited with %d" % result.returncode)
        print("0 passed, 1 failed")
        return 1
    return 0 if int(summary.group(2)) == 0 and int(summary.group(1)) > 0 else 1


def run_rate(build_root, grades, extra):
    status = 0
    for grade in grades:
        out = os.path.join(build_root, "rate_%d.txt" % grade)
        if os.path.exists(out):
            os.remove(out)
        code = run_tests(build_root, ["rate"], [grade], TIME_LIMIT["rate"],
                         extra + ["+RATE_OUT=" + out, "+TIMEOUT_US=60000"], 1)
        if os.path.exists(out):
            with open(out) as handle:
                print(handle.read(), end="")
        else:
            print("error: %s was not written" % os.path.relpath(out, ROOT))
            code = 1
        status |= code
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["quick", "all", "rate", "selftest", "one"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "top"))
    parser.add_argument("--grades", default="8,7")
    parser.add_argument("--test", default="smoke")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--coverage", metavar="DIR",
                        help="build with line coverage and write top_<test>_g<grade>.dat there")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    build_root = os.path.abspath(args.build)
    coverage = os.path.abspath(args.coverage) if args.coverage else None
    if coverage:
        os.makedirs(coverage, exist_ok=True)
    grades = [int(value) for value in args.grades.split(",")]
    extra = ["+" + value.lstrip("+") for value in args.plusargs]

    if args.mode == "selftest":
        return run_selftest(build_root)
    if args.mode == "rate":
        return run_rate(build_root, grades, extra)
    if args.mode == "one":
        return run_tests(build_root, [args.test], grades, TIME_LIMIT["all"], extra, args.jobs,
                         coverage)
    tests = QUICK_TESTS if args.mode == "quick" else ALL_TESTS
    return run_tests(build_root, tests, grades, TIME_LIMIT[args.mode], extra, args.jobs, coverage)


if __name__ == "__main__":
    sys.exit(main())
