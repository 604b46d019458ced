#!/usr/bin/env python3
"""Count the buffers on scan links of a final netlist, inside clock gate banks and between them."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from scan_chains import base_name, read_netlist  # noqa: E402

CLOCK_CELLS = ("BUF", "HB", "INV")


def clock_bank(name, instances, driver):
    net = instances[name][1].get("CLK", "")
    while net in driver:
        source, pin = driver[net]
        master, connections = instances[source]
        if not base_name(master).startswith(CLOCK_CELLS):
            return source
        net = connections["A"]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    instances, driver = read_netlist(arguments.netlist)

    # LINKS
    counts = {"inside": [0, 0, 0], "between": [0, 0, 0]}
    unknown = 0
    for name, (master, connections) in instances.items():
        if not base_name(master).startswith(("SDFH", "SDFL")) or "SI" not in connections:
            continue
        net = connections["SI"]
        buffers = 0
        source = None
        while net in driver:
            other, pin = driver[net]
            kind = base_name(instances[other][0])
            if kind.startswith(("BUF", "HB")):
                buffers += 1
                net = instances[other][1]["A"]
                continue
            if kind.startswith(("SDFH", "SDFL")) and pin == "QN":
                source = other
            break
        if source is None:
            unknown += 1
            continue
        side = "inside" if clock_bank(source, instances, driver) == clock_bank(name, instances, driver) else "between"
        counts[side][0] += 1
        counts[side][1] += buffers > 0
        counts[side][2] += buffers

    # REPORT
    print(f"Scan links of {arguments.netlist}")
    print(f"{'links':<24}{'count':>8}{'buffered':>10}{'buffers':>9}")
    for side, label in (("inside", "inside a bank"), ("between", "between banks")):
        print(f"{label:<24}{counts[side][0]:>8}{counts[side][1]:>10}{counts[side][2]:>9}")
    print(f"{'from a port or latch':<24}{unknown:>8}")
    total = counts["inside"][0] + counts["between"][0]
    if total == 0:
        print("FAIL no scan link was traced")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
