#!/usr/bin/env python3
# Logic-cell ceiling of the packed design

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CEILING = 63500


def utilisation(text, resource):
    """Return (used, available) from the last utilisation line of a nextpnr log."""
    lines = [line for line in text.splitlines() if re.match(rf"^Info:\s+{resource}:", line)]
    if not lines:
        raise ValueError(f"no {resource} utilisation line")
    match = re.match(rf"^Info:\s+{resource}:\s+(\d+)/\s*(\d+)\s+\d+%\s*$", lines[-1])
    if not match:
        raise ValueError(f"unparsed {resource} line '{lines[-1].strip()}'")
    return int(match.group(1)), int(match.group(2))


def check(path, ceiling):
    """Return (passed, message) for one pack log."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        return False, f"cannot read {path} ({error.strerror})"
    try:
        used, available = utilisation(text, "TRELLIS_COMB")
    except ValueError as error:
        return False, f"{path}: {error}"
    verdict = "within" if used <= ceiling else "above"
    return used <= ceiling, (f"{path}: {used:,} TRELLIS_COMB of {available:,}, "
                             f"{verdict} the ceiling of {ceiling:,}")


def selftest(ceiling):
    cases = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "pack_cells_*.log")))
    if not cases:
        print("selftest: no pack_cells_*.log case found")
        return 1
    failures = 0
    for case in cases:
        first = open(case).readline()
        match = re.match(r"#.*\bexpect\s+(pass|fail)\b", first)
        if not match:
            print(f"selftest: {os.path.basename(case)} does not name its expected result on line 1")
            failures += 1
            continue
        passed, message = check(case, ceiling)
        ok = passed == (match.group(1) == "pass")
        failures += 0 if ok else 1
        print(f"selftest: {os.path.basename(case)}: {'pass' if ok else 'FAIL'} "
              f"(checker {'passed' if passed else 'failed'}, expected {match.group(1)}; "
              f"{message.split(': ', 1)[-1]})", flush=True)
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Fail when the packed design exceeds the logic-cell ceiling")
    parser.add_argument("log", nargs="?", help="nextpnr log of the packed whole design")
    parser.add_argument("--ceiling", type=int, default=CEILING)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.ceiling)
    if not args.log:
        parser.error("give the pack log or --selftest")
    passed, message = check(args.log, args.ceiling)
    print(f"check_cells: {message}")
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
