#!/usr/bin/env python3
"""Merge Verilator line coverage and report it per RTL file."""

import argparse
import collections
import importlib.util
import os
import re
import subprocess
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def expected_files(args):
    """Names of the .dat files that the run must have written."""
    names = list(args.expect)
    if args.top != "none":
        spec = importlib.util.spec_from_file_location(
            "run_top", os.path.join(args.tree, "tests", "top", "run_top.py"))
        run_top = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(run_top)
        tests = run_top.QUICK_TESTS if args.top == "quick" else run_top.ALL_TESTS
        grades = [int(value) for value in args.grades.split(",")]
        names += ["top_%s_g%d" % (test, grade) for grade in grades for test in tests]
    return names


def parse_data(path):
    """Return the number of points in one coverage file, or raise ValueError."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise ValueError("no coverage header")
    points = 0
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if not POINT.match(line):
            raise ValueError("line %d not parsed: %s" % (number, line[:80]))
        points += 1
    if points == 0:
        raise ValueError("no coverage points")
    return points


def parse_info(path):
    """Per-file line counts from an lcov file: {source: {line: count}}."""
    counts = collections.defaultdict(dict)
    source = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("SF:"):
                source = line[3:]
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if source is None or len(fields) < 2:
                    raise ValueError("%s:%d: not parsed: %s" % (path, number, line))
                line_number, count = int(fields[0]), int(fields[1])
                counts[source][line_number] = max(count, counts[source].get(line_number, 0))
            elif line == "end_of_record":
                source = None
            elif not re.match(r"^(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", line):
                raise ValueError("%s:%d: not parsed: %s" % (path, number, line))
    return counts


def relative_name(source, tree):
    """Path of a source inside the tree, or None when it lies outside."""
    if os.path.isabs(source):
        source = os.path.realpath(source)
        if not source.startswith(tree + os.sep):
            return None
        return os.path.relpath(source, tree)
    return os.path.normpath(source)


def line_ranges(numbers):
    """Collapse sorted line numbers into (first, last) pairs."""
    ranges = []
    for number in numbers:
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ranges


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def top_verdicts(log_dir):
    verdicts = {}
    for name in sorted(os.listdir(log_dir)) if os.path.isdir(log_dir) else []:
        if not name.endswith(".log"):
            continue
        with open(os.path.join(log_dir, name), errors="replace") as handle:
            found = re.search(r"^RESULT (\S+) grade (\d+) (PASS|FAIL)", handle.read(), re.M)
        verdicts["top_" + name[:-4]] = found.group(3).lower() if found else "no result line"
    return verdicts


def unit_verdicts(path):
    verdicts = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                name, _, result = line.strip().partition(" ")
                verdicts[name] = result
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="copy of the tree that the benches ran on")
    parser.add_argument("--data", required=True, help="folder of the .dat files")
    parser.add_argument("--tree-info", help="commit, time and status of the copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", choices=["quick", "all", "none"], default="all")
    parser.add_argument("--grades", default="8,7")
    parser.add_argument("--top-logs", default="")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--expect", nargs="*", default=[])
    args = parser.parse_args()
    args.tree = os.path.realpath(args.tree)
    os.makedirs(args.out, exist_ok=True)

    # Check every expected file
    problems = []
    found = []
    points = {}
    for name in expected_files(args):
        path = os.path.join(args.data, name + ".dat")
        if not os.path.exists(path):
            problems.append("%s.dat is missing" % name)
            continue
        try:
            points[name] = parse_data(path)
            found.append(path)
        except ValueError as error:
            problems.append("%s.dat is not parsed: %s" % (name, error))
    print("coverage_report: %d of %d coverage files read"
          % (len(found), len(found) + len(problems)), flush=True)
    for problem in problems:
        print("error: " + problem, flush=True)
    if not found:
        print("error: nothing to merge")
        return 1

    # Merge with verilator_coverage
    merged = os.path.join(args.out, "merged.dat")
    info = os.path.join(args.out, "merged.info")
    print("coverage_report: merging with verilator_coverage", flush=True)
    for command in (["verilator_coverage", "--write", merged] + found,
                    ["verilator_coverage", "--write-info", info, merged]):
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        if result.returncode != 0 or "%Error" in result.stdout:
            print(result.stdout[-2000:])
            print("error: %s failed" % command[1])
            return 1
    try:
        counts = parse_info(info)
    except ValueError as error:
        print("error: %s" % error)
        return 1

    # Keep the RTL lines only
    files = {}
    outside = set()
    for source, lines in counts.items():
        name = relative_name(source, args.tree)
        if name is None or not name.startswith("rtl" + os.sep):
            outside.add(name or source)
            continue
        merged_lines = files.setdefault(name, {})
        for number, count in lines.items():
            merged_lines[number] = max(count, merged_lines.get(number, 0))
    if not files:
        print("error: no line of rtl/ in the merged data")
        return 1
    print("coverage_report: %d RTL files, %d other files left out" % (len(files), len(outside)),
          flush=True)
    listed = sorted(os.path.relpath(os.path.join(folder, name), args.tree)
                    for folder, _, names in os.walk(os.path.join(args.tree, "rtl"))
                    for name in names if name.endswith((".sv", ".v", ".svh")))
    without = [name for name in listed if name not in files]

    # Add up per file and folder
    folders = collections.OrderedDict()
    for name in sorted(files):
        lines = files[name]
        hit = sum(1 for count in lines.values() if count > 0)
        folders.setdefault(os.path.dirname(name), []).append((name, hit, len(lines)))
    total_hit = sum(hit for rows in folders.values() for _, hit, _ in rows)
    total_lines = sum(lines for rows in folders.values() for _, _, lines in rows)
    overall = percent(total_hit, total_lines)

    # Write the report
    report = []
    if args.tree_info and os.path.exists(args.tree_info):
        with open(args.tree_info) as handle:
            status = handle.read().splitlines()
        commit = next((line.split()[1] for line in status if line.startswith("commit ")), "?")
        taken = next((line[6:] for line in status if line.startswith("taken ")), "?")
        changed = sorted({os.path.dirname(line[3:].split(" -> ")[-1]) or line[3:]
                          for line in status if re.match(r"^.. \S", line)
                          and not line.startswith(("commit ", "taken "))})
        report.append("Tree: commit %s, copied %s" % (commit[:12], taken))
        report.append("Uncommitted changes in: %s" % (", ".join(changed) if changed else "none"))
        report.append("")
    report.append("| File | Lines hit | Lines | Coverage |")
    report.append("|---|---|---|---|")
    for folder, rows in folders.items():
        folder_hit = sum(hit for _, hit, _ in rows)
        folder_lines = sum(lines for _, _, lines in rows)
        report.append("| **%s/** | %d | %d | **%.1f %%** |" % (folder, folder_hit, folder_lines,
                                                            percent(folder_hit, folder_lines)))
        for name, hit, lines in rows:
            report.append("| %s | %d | %d | %.1f %% |" % (os.path.basename(name), hit, lines,
                                                       percent(hit, lines)))
    report.append("| **all of rtl/** | %d | %d | **%.1f %%** |" % (total_hit, total_lines, overall))
    report.append("")
    if without:
        report.append("RTL files with no line point in any run: %s" % ", ".join(without))
        report.append("")
    report.append("| Run | Points | Verdict |")
    report.append("|---|---|---|")
    verdicts = unit_verdicts(os.path.join(args.data, "verdicts.txt"))
    verdicts.update(top_verdicts(args.top_logs))
    for name in expected_files(args):
        report.append("| %s | %s | %s |" % (name, points.get(name, "missing"),
                                            verdicts.get(name, "not recorded")))
    for problem in problems:
        report.append("")
        report.append("Error: " + problem)
    with open(os.path.join(args.out, "coverage.md"), "w") as handle:
        handle.write("\n".join(report) + "\n")

    # List the lines never reached, with their text
    unreached = []
    for name in sorted(files):
        missed = sorted(number for number, count in files[name].items() if count == 0)
        if not missed:
            continue
        with open(os.path.join(args.tree, name), errors="replace") as handle:
            text = handle.read().splitlines()
        for first, last in line_ranges(missed):
            span = "%d" % first if first == last else "%d-%d" % (first, last)
            unreached.append("%s:%s" % (name, span))
            for number in range(first, last + 1):
                source = text[number - 1].rstrip() if number <= len(text) else ""
                unreached.append("    %5d  %s" % (number, source))
    with open(os.path.join(args.out, "unreached.txt"), "w") as handle:
        handle.write("\n".join(unreached) + "\n")

    # Print the summary
    for folder, rows in folders.items():
        folder_hit = sum(hit for _, hit, _ in rows)
        folder_lines = sum(lines for _, _, lines in rows)
        print("%-12s %5d of %5d lines  %5.1f %%" % (folder + "/", folder_hit, folder_lines,
                                                   percent(folder_hit, folder_lines)))
    print("%-12s %5d of %5d lines  %5.1f %%  (bar %.0f %%)"
          % ("rtl/", total_hit, total_lines, overall, args.bar))
    print("coverage_report: wrote %s and %s" % (os.path.join(args.out, "coverage.md"),
                                                os.path.join(args.out, "unreached.txt")))
    if problems:
        print("coverage_report: FAIL, %d coverage files missing or not parsed" % len(problems))
        return 1
    if overall < args.bar:
        print("coverage_report: FAIL, %.1f %% is below the %.0f %% bar" % (overall, args.bar))
        return 1
    print("coverage_report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
