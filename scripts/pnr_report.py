#!/usr/bin/env python3
# Place-and-route summary

import argparse
import json
import os
import re
import subprocess
import sys
import time

from check_cells import CEILING, utilisation

CORE_MHZ = {8: 93.75, 7: 75.0}
TOLERANCE = 0.001

# Device resources in the summary, with their names in the nextpnr report
RESOURCES = [
    ("LUT4 and carry halves", "TRELLIS_COMB"),
    ("Flip-flops", "TRELLIS_FF"),
    ("EBR (DP16KD)", "DP16KD"),
    ("Distributed RAM", "TRELLIS_RAMW"),
    ("Multipliers", "MULT18X18D"),
    ("I/O pins", "TRELLIS_IO"),
    ("I/O registers", "IOLOGIC"),
    ("Global buffers", "DCCA"),
    ("PLLs", "EHXPLLL"),
]


def expected_clocks(grade):
    clocks = {f"rgmii_rxc[{port}]": 125.0 for port in range(8)}
    clocks.update({
        "clk25": 25.0,
        "usb_clkout": 60.0,
        "tx_clk": 125.0,
        "tx_clk90": 125.0,
        "core_clk": CORE_MHZ[grade],
    })
    return clocks


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[: -len("$TRELLIS_IO_IN")]
    return name


def edge_clock(text):
    if text == "<async>":
        return text
    return clock_name(text.split(" ", 1)[1])


def table(headers, rows):
    lines = ["| " + " | ".join(headers) + " |", "|" + "|".join("---" for _ in headers) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return "\n".join(lines)


def source_state():
    """Name the commit, or the uncommitted tree and the time, that the run was made from."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "flow", "mk"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "a tree outside git"
    if changed:
        return f"the uncommitted tree on {commit} at {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}"
    return f"commit {commit}"


def tool_version():
    try:
        text = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True).stderr
    except OSError:
        return "nextpnr-ecp5 of unknown version"
    match = re.search(r"Version (\S+)", text)
    return match.group(1).rstrip(")") if match else "nextpnr-ecp5 of unknown version"


def read_seed(folder, seed):
    seed_dir = os.path.join(folder, f"seed{seed}")
    result = {"seed": seed, "errors": [], "fmax": {}, "paths": [], "hold": None,
              "utilization": {}, "status": None, "cells": None, "rams": None, "lines": []}

    # Read the exit status
    status_file = os.path.join(seed_dir, "status")
    if os.path.isfile(status_file):
        result["status"] = open(status_file).read().strip()
    else:
        result["errors"].append("no exit status")

    # Take the packed cells and the key lines from the log, which exists even when placement fails
    log_file = os.path.join(seed_dir, "nextpnr.log")
    log = open(log_file, errors="replace").read() if os.path.isfile(log_file) else ""
    try:
        result["cells"] = (utilisation(log, "TRELLIS_COMB")[0], "packed")
        result["rams"] = utilisation(log, "DP16KD")[0]
    except ValueError as error:
        result["errors"].append(f"nextpnr.log: {error}")
    result["lines"] = [line.rstrip() for line in log.splitlines() if re.search(r"TRELLIS_COMB:|DP16KD:", line)]
    routed = log.rfind("Routing complete.")
    keep = r"Max frequency for clock|Hold/min time violations|ERROR:" if routed >= 0 else r"ERROR:"
    result["lines"] += [line.rstrip() for line in log[max(routed, 0):].splitlines() if re.search(keep, line)]

    # Read the timing report
    report_file = os.path.join(seed_dir, "report.json")
    if not os.path.isfile(report_file):
        result["errors"].append("no report.json")
        return result
    try:
        report = json.load(open(report_file))
        for net, figures in report["fmax"].items():
            result["fmax"][clock_name(net)] = (figures["achieved"], figures["constraint"])
        result["paths"] = report["critical_paths"]
        result["utilization"] = report["utilization"]
        result["cells"] = (report["utilization"]["TRELLIS_COMB"]["used"], "placed")
        result["rams"] = report["utilization"]["DP16KD"]["used"]
    except (ValueError, KeyError) as error:
        result["errors"].append(f"unreadable report.json ({error})")
        return result

    # Count hold violations in the log, which the JSON report omits and which prints no count at zero
    if not log:
        result["errors"].append("no nextpnr.log")
        return result
    if "Slack histogram" not in log:
        result["errors"].append("nextpnr.log has no timing analysis")
    match = re.search(r"(\d+) Hold/min time violations", log)
    result["hold"] = int(match.group(1)) if match else 0
    return result


def judge(result, clocks):
    failures = list(result["errors"])
    if clocks is not None and result["cells"] and result["cells"][0] > CEILING:
        failures.append(f"{result['cells'][0]:,} cells above {CEILING:,}")
    if result["status"] not in (None, "0"):
        failures.append(f"nextpnr exit {result['status']}")
    for name, (achieved, constraint) in result["fmax"].items():
        if clocks is not None:
            if name not in clocks:
                failures.append(f"unexpected clock {name}")
                continue
            if abs(constraint - clocks[name]) > TOLERANCE * clocks[name]:
                failures.append(f"{name} constrained to {constraint:.3f} MHz, expected {clocks[name]:.3f}")
        if achieved < constraint:
            failures.append(f"{name} {achieved:.2f} MHz below {constraint:.2f}")
    if not result["fmax"] and not result["errors"]:
        failures.append("no clock in report")
    if result["hold"]:
        failures.append(f"{result['hold']} hold violations")
    return failures


def path_summary(path):
    steps = path["path"]
    delay = sum(step["delay"] for step in steps)
    logic = sum(1 for step in steps if step["type"] == "logic")
    start = steps[0]["from"]["cell"] if steps else "?"
    end = steps[-1]["to"]["cell"] if steps else "?"
    return delay, logic, start, end


def main():
    parser = argparse.ArgumentParser(description="Summarize nextpnr reports of several seeds")
    parser.add_argument("folder")
    parser.add_argument("--grade", type=int, choices=(7, 8), required=True)
    parser.add_argument("--seeds", nargs="+", required=True, help="seeds, the committed one first")
    parser.add_argument("--out-of-context", action="store_true")
    parser.add_argument("--command", help="make command that made the run, for the record")
    args = parser.parse_args()

    clocks = None if args.out_of_context else expected_clocks(args.grade)
    results = []
    for seed in args.seeds:
        print(f"pnr_report: reading seed {seed}", flush=True)
        results.append(read_seed(args.folder, seed))
    verdicts = [judge(result, clocks) for result in results]
    committed = results[0]

    # Name the run
    if args.command:
        command = f"`{args.command}`"
    elif args.out_of_context:
        command = "A unit placed alone"
    else:
        command = "`make pnr`" if args.grade == 8 else "`make pnr7`"
    out = [f"# Place and route, speed grade {args.grade}", ""]
    if args.out_of_context:
        seeds = ("seed " if len(args.seeds) == 1 else "seeds ") + ", ".join(args.seeds)
        out += [f"{command} on {source_state()}, nextpnr-ecp5 {tool_version()}, {seeds}.", ""]
    else:
        out += [f"{command} on {source_state()}, nextpnr-ecp5 {tool_version()} with `--placer static`, "
                f"seeds {', '.join(args.seeds)} side by side, seed {args.seeds[0]} committed.", ""]

    # Tabulate cells, block RAM, hold and the verdict per seed
    rows = []
    for seed, result, failures in zip(args.seeds, results, verdicts):
        cells = "-" if result["cells"] is None else f"{result['cells'][0]:,} {result['cells'][1]}"
        rams = "-" if result["rams"] is None else str(result["rams"])
        hold = "-" if result["hold"] is None else str(result["hold"])
        rows.append([seed, result["status"] or "-", cells, rams, hold,
                     "met" if not failures else "; ".join(failures)])
    out += ["## Result per seed", "",
            table(["Seed", "Exit", "TRELLIS_COMB", "DP16KD", "Hold violations", "Result"], rows), ""]
    out += ["Cells are counted after placement, or after packing where the seed did not place. "
            "nextpnr prints a hold count only when it is not zero, so a seed whose final timing "
            "analysis ran without one has none.", ""]

    # Tabulate Fmax per clock and seed
    names = sorted({name for result in results for name in result["fmax"]})
    rows = []
    for name in names:
        targets = [result["fmax"][name][1] for result in results if name in result["fmax"]]
        row = [name, f"{targets[0]:.2f}"]
        for result in results:
            if name in result["fmax"]:
                achieved, constraint = result["fmax"][name]
                mark = "" if achieved >= constraint else " (fail)"
                row.append(f"{achieved:.2f}{mark}")
            else:
                row.append("-")
        rows.append(row)
    if rows:
        out += ["## Fmax in MHz", "", table(["Clock", "Target"] + [f"Seed {s}" for s in args.seeds], rows), ""]
    if clocks is not None and names:
        silent = sorted(set(clocks) - set(names))
        if silent:
            out += ["Clocks with no register-to-register path: " + ", ".join(silent) + ".", ""]

    # Tabulate resource use of the committed seed
    rows = []
    for label, key in RESOURCES:
        if key in committed["utilization"]:
            used = committed["utilization"][key]["used"]
            available = committed["utilization"][key]["available"]
            rows.append([label, f"{used:,}", f"{available:,}", f"{100.0 * used / available:.1f} %"])
    if rows:
        out += [f"## Resources, seed {args.seeds[0]}", "", table(["Resource", "Used", "Available", "Use"], rows), ""]

    # List the worst path per clock and per clock pair of the committed seed
    rows = []
    cross = []
    for path in committed["paths"]:
        launch, capture = edge_clock(path["from"]), edge_clock(path["to"])
        delay, logic, start, end = path_summary(path)
        if launch == capture:
            rows.append([launch, f"{delay:.2f}", logic, f"`{start}`", f"`{end}`"])
        elif clocks is not None and launch in clocks and capture in clocks:
            period = 1000.0 / max(clocks[launch], clocks[capture])
            flag = "" if delay < period else " (over)"
            cross.append([f"{launch} to {capture}", f"{delay:.2f}{flag}", f"{period:.2f}", f"`{start}`", f"`{end}`"])
    if rows:
        out += [f"## Worst path per clock, seed {args.seeds[0]}", "",
                table(["Clock", "Delay ns", "Logic levels", "From", "To"], rows), ""]
    if cross:
        out += [f"## Worst crossing path per clock pair, seed {args.seeds[0]}", "",
                table(["Clocks", "Delay ns", "Faster period ns", "From", "To"], cross), ""]

    # Quote the key lines of the committed seed's log
    if committed["lines"]:
        out += [f"## Log lines, seed {args.seeds[0]}", ""]
        out += ["    " + line for line in committed["lines"][-40:]]
        out += [""]
    if os.path.isfile(os.path.join(args.folder, "placement.png")):
        out += [f"The placement of seed {args.seeds[0]} is drawn in `placement.png` next to this record.", ""]

    # Decide
    committed_met = not verdicts[0]
    others_met = sum(1 for failures in verdicts[1:] if not failures)
    if len(results) == 1:
        passed = committed_met
        verdict = "met" if passed else "not met"
    else:
        passed = committed_met and others_met >= 1
        verdict = (f"committed seed {'met' if committed_met else 'not met'}, "
                   f"{others_met} of {len(results) - 1} other seeds met")
    out.append(f"Verdict: {verdict}.")
    text = "\n".join(out) + "\n"

    record = os.path.join(args.folder, "record.md")
    with open(record, "w") as handle:
        handle.write(text)
    print(text)
    print(f"pnr_report: record written to {record}")
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
