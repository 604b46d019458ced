#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import FIR_MIX, FULL_MIX, Block, InputError, Use, find_clusters, gate_domain  # noqa: E402

HEADER = ["instance", "cell", "cluster", "domain", "x_um", "y_um", "orientation"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--csv", required=True, help="list to write")
    parser.add_argument("--mark-used", action="store_true", help="add a column that marks the used spares")
    options = parser.parse_args()

    try:
        block = Block(options.def_file, options.platform)
    except InputError as error:
        sys.exit(f"Spare list: {error}")
    full, fir, unknown = find_clusters(block.cells)
    if unknown:
        sys.exit(f"Spare list: {len(unknown)} spare names outside the mix, such as {unknown[0]}")
    if not full and not fir:
        sys.exit(f"Spare list: no spare cells in {options.def_file}")

    # Cells of a full cluster take the domain of its clock gate; the FIR logic clusters have no clock.
    rows = []
    for ident, roles in full.items():
        domain, end = gate_domain(block, roles)
        if domain is None:
            sys.exit(f"Spare list: the clock of spare_{ident} reaches no domain root, it ends at {end}")
        rows += [(f"spare_{ident}", domain, roles[role]) for role, _ in FULL_MIX if role in roles]
    for ident, roles in fir.items():
        rows += [(f"spare_fir_{ident}", "", roles[role]) for role, _ in FIR_MIX if role in roles]

    used = Use(block, full, fir).cells if options.mark_used else set()
    with open(options.csv, "w", newline="") as output:
        output.write("# Written by scripts/spare_list.py from the final DEF; do not edit.\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(HEADER + ["used"] if options.mark_used else HEADER)
        for cluster, domain, name in rows:
            master, x, y, orient = block.cells[name]
            row = [name, master, cluster, domain, f"{x / block.units:.3f}", f"{y / block.units:.3f}", orient]
            if options.mark_used:
                row.append("yes" if name in used else "no")
            writer.writerow(row)
    marked = f", {len(used)} of them used" if options.mark_used else ""
    print(f"Spare list: {len(rows)} cells of {len(full)} full and {len(fir)} FIR logic clusters{marked} in {options.csv}")


if __name__ == "__main__":
    main()
