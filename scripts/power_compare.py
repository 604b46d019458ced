#!/usr/bin/env python3
"""Compares the power by unit of two releases, from the tables that scripts/power_breakdown.py printed.

Each unit's power of the first release is also given scaled by the ratio of the sample rates, so that a
release at a faster clock is judged by its energy per sample. The script fails if a table is missing, a row
does not parse, the two tables do not name the same units, or a table's rows do not add up to its total.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import print_table  # noqa: E402


class CompareError(Exception):
    pass


def read_units(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Power by unit, mW (share of non-SRAM power, %)")
    except ValueError:
        raise CompareError(f"{path}: no table 'Power by unit'")
    rules = [i for i in range(start, len(lines)) if re.fullmatch(r"[= ]+", lines[i] or "x")]
    if len(rules) < 3:
        raise CompareError(f"{path}: the table 'Power by unit' is not closed")
    header, first, last = rules[0], rules[1], rules[2]
    units = {}
    total = None
    for line in lines[first + 1:last]:
        match = re.fullmatch(r"(.+?)\s{2,}(\d+)\s+(?:([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+)?([-\d.]+)(?:\s+([-\d.]+))?\s*",
                             line)
        if line.startswith("total "):
            numbers = line.split()[1:]
            total = float(numbers[-1])
            continue
        if not match:
            raise CompareError(f"{path}: unparsed row '{line}'")
        name = match.group(1).strip()
        units[name] = {"cells": int(match.group(2)), "mw": float(match.group(6))}
    if total is None:
        raise CompareError(f"{path}: the table 'Power by unit' has no total row")
    added = sum(row["mw"] for row in units.values())
    if abs(added - total) > 0.01:
        raise CompareError(f"{path}: the rows add up to {added:.3f} mW, not the total {total:.3f}")
    return units, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="power_breakdown.py output of the earlier release")
    parser.add_argument("new", help="power_breakdown.py output of the later release")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--old-msps", type=float, required=True, help="sample rate of the earlier release")
    parser.add_argument("--new-msps", type=float, required=True, help="sample rate of the later release")
    args = parser.parse_args()
    try:
        old, old_total = read_units(args.old)
        new, new_total = read_units(args.new)
    except (OSError, CompareError) as error:
        print(f"FAIL power compare: {error}")
        return 1
    if set(old) != set(new):
        print(f"FAIL power compare: the tables name different units: {sorted(set(old) ^ set(new))}")
        return 1
    scale = args.new_msps / args.old_msps
    columns = ["unit", f"{args.old_name} cells", f"{args.new_name} cells", args.old_name,
               f"{args.old_name} scaled", args.new_name, "new - scaled"]
    rows = []
    for name in old:
        a, b = old[name], new[name]
        rows.append([name, a["cells"], b["cells"], f"{a['mw']:7.3f}", f"{a['mw'] * scale:7.3f}",
                     f"{b['mw']:7.3f}", f"{b['mw'] - a['mw'] * scale:+7.3f}"])
    logic_old = sum(row["mw"] for name, row in old.items() if not name.startswith("SRAMs"))
    logic_new = sum(row["mw"] for name, row in new.items() if not name.startswith("SRAMs"))
    rows.append(["outside the SRAMs", "", "", f"{logic_old:7.3f}", f"{logic_old * scale:7.3f}", f"{logic_new:7.3f}",
                 f"{logic_new - logic_old * scale:+7.3f}"])
    rows.append(["total", "", "", f"{old_total:7.3f}", f"{old_total * scale:7.3f}", f"{new_total:7.3f}",
                 f"{new_total - old_total * scale:+7.3f}"])
    print_table(f"Power by unit, mW; '{args.old_name} scaled' is {args.old_name} x {args.new_msps:g} / "
                f"{args.old_msps:g} = x {scale:.4f}, its power at {args.new_name}'s sample rate with the same "
                "energy per sample", columns, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
