#!/usr/bin/env python3
# Planted-fault draw and check

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "planted_faults.tsv"
COLUMNS = ["id", "file", "operator", "anchor", "status", "note"]

# The fixed operator list. Each entry: name, kind of file, pattern, replacement.
OPERATORS = [
    ("equal-invert", "rtl", r"==", "!="),
    ("unequal-invert", "rtl", r"!=", "=="),
    ("less-invert", "rtl", r"(?<![<=])<(?![<=])", ">="),
    ("and-to-or", "rtl", r"&&", "||"),
    ("or-to-and", "rtl", r"\|\|", "&&"),
    ("plus-to-minus", "rtl", r"(?<=\s)\+(?=\s)", "-"),
    ("minus-to-plus", "rtl", r"(?<=\s)-(?=\s)", "+"),
    ("constant-step", "rtl", r"(?<=\d'd)(\d+)\b", "STEP"),
    ("drop-invert", "rtl", r"~(?=[A-Za-z_(])", ""),
    ("frequency-tenth", "lpf", r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([0-9.]+)", "TENTH"),
    ("iotype-swap", "lpf", r"LVCMOS25|LVCMOS33", "SWAPIO"),
    ("locate-shift", "lpf", r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([A-Z]+)(\d+)(\")", "SHIFTSITE"),
    ("speed-change", "flow", r"--speed\s+(\d)", "SPEED"),
    ("allow-fail", "flow", r"nextpnr-ecp5(?!\S)", "nextpnr-ecp5 --timing-allow-fail"),
]


def kind_of(path):
    if path.suffix == ".lpf":
        return "lpf"
    if path.parts[0] == "flow" or path.suffix == ".mk":
        return "flow"
    return "rtl"


def is_comment(text):
    stripped = text.strip()
    return stripped.startswith("//") or stripped.startswith("#") or not stripped


def mutate(text, operator):
    name, kind, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    match = re.search(pattern, text)
    if not match:
        return None
    if replacement == "STEP":
        new = str(int(match.group(1)) + 1)
    elif replacement == "TENTH":
        new = match.group(1) + f"{float(match.group(2)) / 10:g}"
    elif replacement == "SWAPIO":
        new = "LVCMOS33" if match.group(0) == "LVCMOS25" else "LVCMOS25"
    elif replacement == "SHIFTSITE":
        new = f"{match.group(1)}{match.group(2)}{int(match.group(3)) + 1}{match.group(4)}"
    elif replacement == "SPEED":
        new = "--speed " + ("7" if match.group(1) == "8" else "8")
    else:
        new = replacement
    return text[: match.start()] + new + text[match.end():]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            sys.exit(f"planted_faults.tsv line {number}: expected {len(COLUMNS)} fields")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# Planted faults, drawn by scripts/planted_faults.py draw; rows are only added",
             "\t".join(COLUMNS)]
    lines += ["\t".join(row[c] for c in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def candidates(kind):
    globs = {"rtl": ["rtl/**/*.sv"], "lpf": ["constraints/*.lpf"], "flow": ["flow/*", "mk/flow.mk"]}
    found = []
    for pattern in globs[kind]:
        for path in sorted(ROOT.glob(pattern)):
            relative = path.relative_to(ROOT)
            if not path.is_file() or "generated" in path.read_text()[:400].lower():
                continue
            seen = {}
            for text in path.read_text().splitlines():
                if is_comment(text):
                    continue
                seen[text.strip()] = seen.get(text.strip(), 0) + 1
                usable = [op[0] for op in OPERATORS if op[1] == kind and mutate(text, op[0])]
                if usable:
                    found.append((str(relative), text, usable, seen[text.strip()]))
    return found


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed + len(rows))
    plan = ["rtl"] * args.rtl + ["lpf"] * args.lpf + ["flow"] * args.flow
    for kind in plan:
        pool = [c for c in candidates(kind)
                if not any(r["file"] == c[0] and r["anchor"] == c[1].strip() for r in rows)]
        if not pool:
            sys.exit(f"no candidate line of kind {kind}")
        file, text, usable, occurrence = rng.choice(pool)
        operator = rng.choice(usable)
        rows.append({"id": f"F{len(rows) + 1:02d}", "file": file, "operator": operator,
                     "anchor": text.strip(), "status": "active",
                     "note": f"occurrence {occurrence}"})
        print(f"drew {rows[-1]['id']}: {file}: {operator}: {text.strip()}")
    write_table(rows)


def apply_fault(tree, row):
    path = tree / row["file"]
    if not path.exists():
        raise RuntimeError(f"{row['id']}: file {row['file']} is gone; move the row with its line")
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, text in enumerate(lines) if text.strip() == row["anchor"]]
    occurrence = re.match(r"occurrence (\d+)", row["note"])
    if occurrence and len(hits) >= int(occurrence.group(1)):
        hits = [hits[int(occurrence.group(1)) - 1]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}; "
                           "update the row to follow its line")
    index = hits[0]
    ending = "\n" if lines[index].endswith("\n") else ""
    mutated = mutate(lines[index].rstrip("\n"), row["operator"])
    if mutated is None:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} no longer applies")
    lines[index] = mutated + ending
    path.write_text("".join(lines))


def run_fault(work, row):
    tree = work / row["id"]
    shutil.copytree(ROOT, tree, ignore=shutil.ignore_patterns(".git", "build", "build-*"),
                    symlinks=False)
    apply_fault(tree, row)
    started = time.time()
    result = subprocess.run(["make", "-C", str(tree), f"BUILD={tree / 'build'}", "fault-checks"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={k: v for k, v in os.environ.items() if k != "MAKEFLAGS"})
    (work / f"{row['id']}.log").write_text(result.stdout)
    return row, result.returncode, time.time() - started, result.stdout


def check(args):
    rows = [r for r in read_table() if r["status"] == "active"]
    if len(rows) < 3:
        sys.exit("fewer than three active planted faults")
    if not any(kind_of(Path(r["file"])) in ("lpf", "flow") for r in rows):
        sys.exit("no planted fault in the constraints or flow settings")
    work = Path(args.build).resolve() / "faults"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for row in rows:
        print(f"fault {row['id']}: {row['file']}: {row['operator']}: {row['anchor']}", flush=True)
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(rows)) as pool:
        for row, code, seconds, output in pool.map(lambda r: run_fault(work, r), rows):
            if code != 0:
                tail = [l for l in output.splitlines() if l.strip()][-2:]
                print(f"fault {row['id']}: caught after {seconds:.0f} s: " + " | ".join(tail),
                      flush=True)
            else:
                missed += 1
                print(f"fault {row['id']}: MISSED after {seconds:.0f} s", flush=True)
    print(f"planted faults: {len(rows) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, default=20261221)
    d.add_argument("--rtl", type=int, default=2)
    d.add_argument("--lpf", type=int, default=1)
    d.add_argument("--flow", type=int, default=1)
    c = sub.add_parser("check")
    c.add_argument("--build", default="build")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else check(args)


if __name__ == "__main__":
    main()
