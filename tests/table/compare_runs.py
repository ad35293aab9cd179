#!/usr/bin/env python3
# Table run log checker

import argparse
import re
import sys

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
DIGEST = re.compile(r"^digest ([0-9a-f]{8})$", re.M)


def read_result(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"compare_runs: cannot read {path}: {error}")
        return None, None, None
    summary = SUMMARY.findall(text)
    digest = DIGEST.findall(text)
    if not summary:
        print(f"compare_runs: {path} has no result line")
        return None, None, None
    passed, failed = (int(value) for value in summary[-1])
    return passed, failed, digest[-1] if digest else None


def main():
    parser = argparse.ArgumentParser(description="Check table test logs.")
    parser.add_argument("--summary", action="store_true", help="only require every log to pass")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    good = 0
    bad = 0
    digests = set()
    for path in args.logs:
        passed, failed, digest = read_result(path)
        if passed is None:
            bad += 1
            continue
        print(f"compare_runs: {path}: {passed} passed, {failed} failed, digest {digest}")
        if failed > 0 or passed == 0:
            bad += 1
        else:
            good += 1
        if not args.summary:
            if digest is None:
                print(f"compare_runs: {path} has no digest line")
                bad += 1
            else:
                digests.add(digest)

    # Both simulators must place every binding alike
    if not args.summary:
        if len(digests) > 1:
            print(f"compare_runs: digests differ: {' '.join(sorted(digests))}")
            bad += 1
        elif len(digests) == 1:
            print("compare_runs: digests agree")

    print(f"{good} passed, {bad} failed")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
