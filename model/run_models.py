#!/usr/bin/env python3
# Murphi model runner

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# checked runs: model, label, constant overrides
RUNS = [
    ("table_messages", "errors", {"HOST_DELETES": 0, "RECORD_ERRORS": 1}),
    ("table_messages", "host", {"HOST_DELETES": 1, "RECORD_ERRORS": 0}),
    ("lookup_pipeline", "deletes", {"SCANNER": 0, "DELETES": 1}),
    ("lookup_pipeline", "activity", {"SCANNER": 1, "DELETES": 0}),
]

# planted faults, each expected to fail its run, with the test case made
# from its counterexample
MUTANTS = [
    ("table_messages", "errors", "commit in two cycles", {"MUTANT": 1}, "commit_split"),
    ("table_messages", "errors", "move clears old slot first", {"MUTANT": 2}, "move_order"),
    ("table_messages", "errors", "quarantine 0", {"MUTANT": 3}, "quarantine_reuse"),
    ("table_messages", "errors", "sweep without move rule", {"MUTANT": 4}, "poison_move"),
    ("lookup_pipeline", "deletes", "commit in two cycles", {"MUTANT": 1}, "commit_split_cycle"),
    ("lookup_pipeline", "deletes", "move clears old slot first", {"MUTANT": 2},
     "move_order_cycle"),
    ("lookup_pipeline", "deletes", "no read bypass", {"MUTANT": 3}, "read_bypass"),
    ("lookup_pipeline", "deletes", "quarantine 0", {"MUTANT": 4}, "quarantine_cycle"),
    ("lookup_pipeline", "deletes", "quarantine 6", {"QUARANTINE": 6}, "quarantine_latency"),
    ("lookup_pipeline", "deletes", "quarantine 7", {"QUARANTINE": 7}, "quarantine_stage_free"),
    ("lookup_pipeline", "activity", "activity map by issue epoch", {"MUTANT": 5},
     "activity_epoch"),
]

INVARIANT_BLOCK = re.compile(r'^invariant "[^"]*"\n(?:.+\n)*', re.M)

TIME_LIMIT = int(os.environ.get("MODEL_TIME_LIMIT", "300"))
THREADS = 15
SET_BYTES = {"table_messages": 8_000_000_000, "lookup_pipeline": 4_000_000_000}

RESULT_LINE = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.")


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(2)


def need_tools():
    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")


def with_constants(text, constants):
    for name, value in constants.items():
        pattern = re.compile(rf"^  {name}: \d+;", re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"model has no single {name} constant")
        text = pattern.sub(f"  {name}: {value};", text)
    return text


# Build a verifier, reusing it when the source text is unchanged.
def build(name, stem_name, constants, build_dir, lookup_checks_only=False):
    source = (Path(__file__).parent / f"{name}.m").read_text()
    text = with_constants(source, constants)
    if lookup_checks_only:
        text, count = INVARIANT_BLOCK.subn("", text)
        if count == 0:
            fail("no invariants found to remove")
    options = ["--threads", str(THREADS), "-s", str(SET_BYTES[name]),
               "--pack-state", "off", "--colour", "off"]
    digest = hashlib.sha256((text + " ".join(options)).encode()).hexdigest()[:16]
    stem = build_dir / stem_name
    binary = stem.with_suffix(".bin")
    stamp = stem.with_suffix(".hash")
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        return binary
    stem.with_suffix(".m").write_text(text)
    subprocess.run(["rumur", *options, str(stem.with_suffix(".m")),
                    "-o", str(stem.with_suffix(".c"))], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary),
                    str(stem.with_suffix(".c")), "-lpthread"], check=True)
    stamp.write_text(digest)
    return binary


# Run a verifier and classify its output.
def run(binary, log):
    Path(log).unlink(missing_ok=True)
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            proc = subprocess.run([str(binary)], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=TIME_LIMIT)
        code = proc.returncode
    except subprocess.TimeoutExpired:
        return "timeout", None, time.monotonic() - start
    elapsed = time.monotonic() - start
    text = Path(log).read_text(errors="replace")
    counts = None
    for line in text.splitlines():
        match = RESULT_LINE.match(line)
        if match:
            counts = (int(match.group(1)), int(match.group(2)))
    if counts is None:
        return "unparsed", None, elapsed
    if code == 0 and "No error found." in text:
        return "pass", counts, elapsed
    found = re.search(r"error trace for the error:\s*\n\s*\n?\s*(.+)", text)
    if code != 0 and found:
        return "error: " + found.group(1).strip(), counts, elapsed
    return "unparsed", counts, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["models", "mutants", "cases"])
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--build", default="build/model")
    args = parser.parse_args()

    need_tools()
    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    if args.mode == "models":
        jobs = [(name, config, "", constants, {}, None) for name, config, constants in RUNS]
    else:
        jobs = []
        for name, config, fault, change, case in MUTANTS:
            base = next(c for n, l, c in RUNS if n == name and l == config)
            jobs.append((name, config, fault, base, change, case))

    passed = failed = 0
    for name, config, fault, base, change, case in jobs:
        label = f"{name} {config}" + (f" with {fault}" if fault else "")
        stem_name = f"{name}_{config}" + ("_" + "_".join(f"{k.lower()}{v}" for k, v in change.items())
                                           if change else "")
        cases = args.mode == "cases"
        if cases:
            stem_name += "_lookups"
            label += ", lookup checks only"
        print(f"[model] building {label}", flush=True)
        binary = build(name, stem_name, {**base, **change}, build_dir, cases)
        print(f"[model] checking {label} (limit {TIME_LIMIT} s)", flush=True)
        log = build_dir / f"{stem_name}.log"
        outcome, counts, elapsed = run(binary, log)
        states = f"{counts[0]} states, {counts[1]} rules" if counts else "no count"
        good = (outcome == "pass") if not fault else outcome.startswith("error: ")
        verdict = ("CAUGHT" if fault else "PASS") if good else "FAIL"
        print(f"[model] {verdict} {label}: {outcome}; {states}; {elapsed:.1f} s; log {log}",
              flush=True)
        if cases and good:
            target = Path(args.cases) / f"table_{case}.txt"
            kind = "pipeline" if name == "lookup_pipeline" else "messages"
            with open(target, "w") as out:
                subprocess.run([sys.executable, str(Path(__file__).parent / "trace_to_case.py"),
                                str(log), kind, f"{label}"], stdout=out, check=True)
            print(f"[model] wrote {target}", flush=True)
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
