#!/usr/bin/env python3
# Units placed alone: logic cells and timing

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys

from check_cells import CEILING, utilisation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILES = "flow/files.f"
CORE_KHZ = {8: 93750, 7: 75000}
WINDOW_CYCLES = {8: 9375, 7: 7500}


# Synthesis parts: top module, parameters for a grade, modules cut out as ports
def parts(grade):
    memories = "table_memories_part"
    return {
        "mac_subscriber": ("mac_port", ["EGRESS_WORDS=2048", f"WINDOW_CYCLES={WINDOW_CYCLES[grade]}"], []),
        "mac_provider": ("mac_port", ["EGRESS_WORDS=1024", f"WINDOW_CYCLES={WINDOW_CYCLES[grade]}"], []),
        "lane_subscriber": ("lane", ["LANE=0"], []),
        "lane_provider": ("lane", ["LANE=4"], []),
        "fabric": ("fabric", [], []),
        "neighbour_table": ("neighbour_table", [], []),
        "lookup_internal": ("lookup_pipeline", ["EXTERNAL=0"], []),
        "lookup_external": ("lookup_pipeline", ["EXTERNAL=1"], []),
        "lookup_pool_share": ("lookup_pool_share", [], []),
        "index_banks": (memories, ["INDEX=1", "POOL=0", "ACTIVITY=0"], []),
        "table_engine": ("table_engine", [], ["port_allocator", "aging_scanner"]),
        "record_pool": (memories, ["INDEX=0", "POOL=1", "ACTIVITY=0"], []),
        "port_allocator": ("port_allocator", [], []),
        "aging_scanner": ("aging_scanner", [], []),
        "activity_maps": (memories, ["INDEX=0", "POOL=0", "ACTIVITY=1"], []),
        "bridge": ("bridge", [f"GRADE={grade}"], []),
        "port_statistics": ("port_statistics", [], []),
        "binding_table": ("binding_table", [f"CORE_KHZ={CORE_KHZ[grade]}"], []),
    }


# Budget lines: label, placed-cell bar, EBR budget, parts with their instance counts
BUDGET = [
    ("RGMII MAC (8)", 12000, 40, [("mac_subscriber", 4), ("mac_provider", 4)]),
    ("Lanes (8)", 24000, 0, [("lane_subscriber", 4), ("lane_provider", 4)]),
    ("Fabric, neighbour table", 3600, 8, [("fabric", 1), ("neighbour_table", 1)]),
    ("Lookup pipelines (2)", 7500, 64, [("lookup_internal", 1), ("lookup_external", 1),
                                        ("lookup_pool_share", 1), ("index_banks", 1)]),
    ("Table engine, planners, pool", 7000, 60, [("table_engine", 1), ("record_pool", 1)]),
    ("Allocator, scanner, maps", 1500, 18, [("port_allocator", 1), ("aging_scanner", 1),
                                            ("activity_maps", 1)]),
    ("Bridge, register bus", 4500, 4, [("bridge", 1)]),
    ("Port statistics (8)", 2500, 2, [("port_statistics", 1)]),
]
TOP_BAR = 900

# Timing units: part and clock targets in MHz for grades 8 and 7, a third above the running clocks
CORE = {8: 125.0, 7: 100.0}
LINE = {8: 166.67, 7: 166.67}
USB = {8: 80.0, 7: 80.0}
TIMING = {
    "mac_subscriber": {"core_clk": CORE, "rgmii_rxc": LINE, "tx_clk": LINE, "tx_clk90": LINE},
    "mac_provider": {"core_clk": CORE, "rgmii_rxc": LINE, "tx_clk": LINE, "tx_clk90": LINE},
    "lane_subscriber": {"core_clk": CORE},
    "lane_provider": {"core_clk": CORE},
    "fabric": {"core_clk": CORE},
    "neighbour_table": {"core_clk": CORE},
    "binding_table": {"core_clk": CORE},
    "bridge": {"core_clk": CORE, "usb_clkout": USB},
    "port_statistics": {"core_clk": CORE},
}


def table(headers, rows):
    widths = [len(h) for h in headers]
    for row in rows:
        widths = [max(w, len(str(cell))) for w, cell in zip(widths, row)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def run(command, log, timeout):
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the whole group, because the stage wrapper starts the tool as a child
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            handle.write(f"\nunit_flow: stopped after {timeout} s\n")
            return -1


def part_folder(build, name, grade):
    return os.path.join(build, f"{name}-{grade}")


def synthesize(build, name, grade):
    """Synthesize one part through the content-keyed stage; return the netlist or None."""
    top, params, cut = parts(grade)[name]
    folder = os.path.join(part_folder(build, name, grade), "synth")
    sources = open(os.path.join(ROOT, FILES)).read().split()
    inputs = [FILES] + sources + ["flow/unit_synth.tcl", "flow/units/ddr_stand_ins.v",
                                  "flow/units/tbuf_map.v", "flow/units/table_memories_part.sv"]
    command = ["sh", "flow/stage.sh", folder] + inputs + [
        "--", "env", f"UNIT_TOP={top}", f"UNIT_PARAMS={' '.join(params)}", f"UNIT_CUT={' '.join(cut)}",
        f"FLOW_FILES={FILES}", f"UNIT_OUT={folder}",
        "yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-c", "flow/unit_synth.tcl"]
    os.makedirs(part_folder(build, name, grade), exist_ok=True)
    print(f"unit_flow: synthesizing {name} for grade {grade}", flush=True)
    code = run(command, os.path.join(part_folder(build, name, grade), "synth.out"), 3600)
    netlist = os.path.join(folder, f"{top}.json")
    if code != 0 or not os.path.isfile(netlist):
        print(f"unit_flow: {name} synthesis failed, see {part_folder(build, name, grade)}/synth.out", flush=True)
        return None
    return netlist


def pack(build, name, grade):
    """Synthesize and pack one part; return (cells, block RAMs) or an error text."""
    netlist = synthesize(build, name, grade)
    if netlist is None:
        return "synthesis failed"
    folder = os.path.join(part_folder(build, name, grade), "pack")
    code = run(["sh", "flow/unit_pnr.sh", "pack", str(grade), netlist, folder],
               os.path.join(part_folder(build, name, grade), "pack.out"), 1800)
    try:
        text = open(os.path.join(folder, "nextpnr.log"), errors="replace").read()
        cells = utilisation(text, "TRELLIS_COMB")[0]
        rams = utilisation(text, "DP16KD")[0]
    except (OSError, ValueError) as error:
        return f"pack failed (exit {code}, {error})"
    if code != 0:
        return f"pack exit {code}"
    print(f"unit_flow: {name} packs into {cells:,} TRELLIS_COMB and {rams} DP16KD", flush=True)
    return cells, rams


def cells_command(args):
    build = os.path.abspath(args.build)
    names = sorted({name for _, _, _, members in BUDGET for name, _ in members})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(names, pool.map(lambda name: pack(build, name, 8), names)))

    # Read the whole design as packed by make pack
    try:
        text = open(args.whole, errors="replace").read()
        whole = utilisation(text, "TRELLIS_COMB")[0], utilisation(text, "DP16KD")[0]
    except (OSError, ValueError) as error:
        whole = f"{args.whole}: {error}"

    # Tabulate every part and each budget line
    rows = []
    failures = []
    missing = False
    unit_cells = 0
    unit_rams = 0
    for label, bar, rams_budget, members in BUDGET:
        total = 0
        rams = 0
        broken = False
        for index, (name, count) in enumerate(members):
            result = results[name]
            first = label if index == 0 else ""
            if isinstance(result, str):
                rows.append([first, name, count, "-", "-", "-", "", "", result])
                broken = True
                continue
            rows.append([first, name, count, f"{result[0]:,}", f"{count * result[0]:,}",
                         count * result[1], "", "", ""])
            total += count * result[0]
            rams += count * result[1]
        if broken:
            missing = True
            verdict = "fail, figure missing"
        else:
            verdict = "pass" if total <= bar else "fail"
        if verdict != "pass":
            failures.append(label)
        rows.append(["", "total", sum(count for _, count in members), "", f"{total:,}" if not broken else "-",
                     rams, f"{bar:,}", rams_budget, verdict])
        unit_cells += total
        unit_rams += rams

    if isinstance(whole, str):
        failures.append("whole design")
        rows.append(["Top level", "whole less units", 1, "-", "-", "-", f"{TOP_BAR:,}", 0, "fail, figure missing"])
        rows.append(["Whole design", "cgnat_top", 1, "-", "-", "-", f"{CEILING:,}", "", whole])
    else:
        top = whole[0] - unit_cells
        if missing:
            top_verdict = "fail, unit figure missing"
        elif top < 0:
            top_verdict = "fail, units alone exceed the whole"
        else:
            top_verdict = "pass" if top <= TOP_BAR else "fail"
        if top_verdict != "pass":
            failures.append("top level")
        whole_verdict = "pass" if whole[0] <= CEILING else "fail"
        if whole_verdict != "pass":
            failures.append("whole design")
        rows.append(["Top level", "whole less units", 1, f"{top:,}", f"{top:,}", whole[1] - unit_rams,
                     f"{TOP_BAR:,}", 0, top_verdict])
        rows.append(["Whole design", "cgnat_top", 1, f"{whole[0]:,}", f"{whole[0]:,}", whole[1],
                     f"{CEILING:,}", 208, whole_verdict])

    text = table(["Unit", "Part", "Count", "Cells each", "Cells", "DP16KD", "Bar", "EBR", "Result"], rows)
    whole_log = os.path.abspath(args.whole)
    if whole_log.startswith(ROOT + os.sep):
        whole_log = os.path.relpath(whole_log, ROOT)
    text += (f"\n\nCells are TRELLIS_COMB after packing each part alone out of context on grade 8 "
             f"(nextpnr --pack-only), and the whole design from {whole_log}.\n")
    with open(os.path.join(build, "cells.txt"), "w") as handle:
        handle.write(text)
    print()
    print(text)
    print(f"{len(BUDGET) + 2 - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def final_fmax(log_text):
    """Return {clock: (achieved, constraint)} after routing, and every error that is not an Fmax miss."""
    routed = log_text.rfind("Routing complete.")
    if routed < 0:
        return {}, ["not routed"]
    found = {}
    tail = log_text[routed:]
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                             tail):
        found[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    errors = [line.strip() for line in log_text.splitlines()
              if line.startswith("ERROR:") and "Max frequency for clock" not in line]
    return found, errors


def route(build, name, grade, seed, clocks_file, netlist, timeout):
    folder = os.path.join(part_folder(build, name, grade), f"seed{seed}")
    print(f"unit_flow: {name} grade {grade} seed {seed} started", flush=True)
    code = run(["sh", "flow/unit_pnr.sh", "route", str(grade), netlist, folder, clocks_file, str(seed)],
               os.path.join(part_folder(build, name, grade), f"seed{seed}.out"), timeout)
    try:
        fmax, errors = final_fmax(open(os.path.join(folder, "nextpnr.log"), errors="replace").read())
    except OSError:
        fmax, errors = {}, ["no log"]
    print(f"unit_flow: {name} grade {grade} seed {seed} exit {code}"
          f"{', ' + errors[0] if errors else ''}", flush=True)
    return code, fmax, errors


def timing_command(args):
    build = os.path.abspath(args.build)
    units = args.units or list(TIMING)
    unknown = [unit for unit in units if unit not in TIMING]
    if unknown:
        print(f"unit_flow: no timing unit {', '.join(unknown)}; known are {', '.join(TIMING)}")
        return 1
    jobs = [(unit, grade) for unit in units for grade in args.grades]

    # Synthesize each unit and grade, then write its clock targets
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        netlists = dict(zip(jobs, pool.map(lambda job: synthesize(build, *job), jobs)))
    clock_files = {}
    for unit, grade in jobs:
        path = os.path.join(part_folder(build, unit, grade), "clocks.py")
        with open(path, "w") as handle:
            for net, targets in TIMING[unit].items():
                handle.write(f'ctx.addClock("{net}", {targets[grade]})\n')
        clock_files[(unit, grade)] = path

    # Place and route every seed, one nextpnr per core
    runs = [(unit, grade, seed) for unit, grade in jobs if netlists[(unit, grade)] for seed in args.seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = dict(zip(runs, pool.map(
            lambda job: route(build, job[0], job[1], job[2], clock_files[job[:2]], netlists[job[:2]],
                               args.timeout), runs)))

    # Judge each clock: the first seed must meet it, and one other seed too when there are several
    rows = []
    failures = 0
    for unit, grade in jobs:
        if not netlists[(unit, grade)]:
            rows.append([unit, grade, "-", "-"] + ["-"] * len(args.seeds) + ["fail, no netlist"])
            failures += 1
            continue
        seen = set()
        for seed in args.seeds:
            seen |= set(outcomes[(unit, grade, seed)][1])
        notes = sorted({error for seed in args.seeds for error in outcomes[(unit, grade, seed)][2]})
        for clock in sorted(set(TIMING[unit]) | seen):
            target = TIMING[unit].get(clock, {}).get(grade)
            cells = []
            met = []
            for seed in args.seeds:
                code, fmax, errors = outcomes[(unit, grade, seed)]
                if clock in fmax:
                    achieved = fmax[clock][0]
                    ok = not errors and target is not None and achieved >= target
                    cells.append(f"{achieved:.1f}" + ("" if ok else " (fail)"))
                else:
                    ok = False
                    cells.append(f"exit {code}" if code else "none")
                met.append(ok)
            routed = all(not outcomes[(unit, grade, seed)][2] for seed in args.seeds)
            if target is None:
                verdict = "fail, clock has no target"
            elif clock not in seen and routed:
                # A clock that only drives output registers (tx_clk90) has no path to time
                verdict = "no register path"
            elif met[0] and (len(met) == 1 or any(met[1:])):
                verdict = "pass"
            else:
                verdict = "fail"
            failures += verdict not in ("pass", "no register path")
            rows.append([unit, grade, clock, f"{target:.2f}" if target else "-"] + cells + [verdict])
        for note in notes:
            print(f"unit_flow: {unit} grade {grade}: {note}")

    text = table(["Unit", "Grade", "Clock", "Target MHz"] + [f"Seed {seed}" for seed in args.seeds] + ["Result"],
                 rows)
    text += ("\n\nFmax in MHz after routing each unit alone out of context with --placer static. "
             "A clock passes when the first seed meets it and, with several seeds, one other does too.\n")
    with open(os.path.join(build, "timing.txt"), "w") as handle:
        handle.write(text)
    print()
    print(text)
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures or not rows else 0


def main():
    parser = argparse.ArgumentParser(description="Count the logic cells of each unit, or time each unit, alone")
    parser.add_argument("step", choices=["cells", "timing"])
    parser.add_argument("--build", required=True, help="folder for the unit runs")
    parser.add_argument("--whole", help="nextpnr log of the packed whole design (cells)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--units", nargs="*", help="timing units to run, all by default")
    parser.add_argument("--grades", nargs="+", type=int, choices=(8, 7), default=[8, 7])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--timeout", type=int, default=7200, help="seconds per nextpnr run")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    if args.step == "cells":
        if not args.whole:
            parser.error("cells needs --whole")
        return cells_command(args)
    return timing_command(args)


if __name__ == "__main__":
    sys.exit(main())
