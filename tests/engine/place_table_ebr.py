#!/usr/bin/env python3
# Block RAM floorplan of the binding table

import argparse
import json
import re
import sys

# EBR rows of the LFE5U-85F at y = 22, 46, 70 and 82, each with sites at these columns
SITE_X = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)

# group, pattern, row, first site, then the sites taken in order
PLAN = [
    ("internal index", r"\.memories\.g_index\[0\]\.", 22, 10),
    ("external index", r"\.memories\.g_index\[1\]\.", 82, 10),
    ("activity maps", r"\.memories\.g_activity\[", 82, 42),
    ("pool rows 0 to 5", r"\.memories\.g_pool_row\[[0-5]\]\.", 46, 11),
    ("pool rows 6 to 11", r"\.memories\.g_pool_row\[([6-9]|1[01])\]\.", 70, 3),
    ("port bitmaps", r"\.allocator\.bank\[", 70, 33),
]


def sites(row):
    return [f"X{x}/Y{row}/EBR{index % 4}" for index, x in enumerate(SITE_X)]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Constrain the table block RAMs to fixed EBR sites.")
    parser.add_argument("netlist")
    parser.add_argument("--sites", help="list of DP16KD bel names of the device, to check the sites")
    parser.add_argument("--output", help="write the constrained netlist here instead of in place")
    parser.add_argument("--others-free", action="store_true",
                        help="leave block RAMs outside the table to the placer, as in the whole design")
    args = parser.parse_args()

    known = set(line.strip() for line in open(args.sites) if line.strip()) if args.sites else None
    design = json.load(open(args.netlist))
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top") not in (None, "0", 0, "00000000000000000000000000000000"))
    memories = sorted((name for name, cell in top["cells"].items() if cell["type"] == "DP16KD"), key=natural)

    # Place each group in order along its row
    placed = set()
    for group, pattern, row, first in PLAN:
        members = [name for name in memories if re.search(pattern, name)]
        row_sites = sites(row)[first:first + len(members)]
        if len(row_sites) < len(members):
            sys.exit(f"place_table_ebr: {group} does not fit in row {row}")
        for name, site in zip(members, row_sites):
            if known is not None and site not in known:
                sys.exit(f"place_table_ebr: {site} is not an EBR site of the device")
            top["cells"][name]["attributes"]["BEL"] = site
            placed.add(name)
        print(f"place_table_ebr: {group}, {len(members)} EBR from {row_sites[0]} to {row_sites[-1]}")

    left = [name for name in memories if name not in placed]
    if left and args.others_free:
        print(f"place_table_ebr: {len(left)} block RAMs outside the table left to the placer")
    elif left:
        sys.exit(f"place_table_ebr: {len(left)} block RAMs match no group, first {left[0]}")
    json.dump(design, open(args.output or args.netlist, "w"))
    print(f"place_table_ebr: {len(placed)} block RAMs constrained")


if __name__ == "__main__":
    main()
