#!/usr/bin/env python3
"""Count the buffers on scan links of a final netlist, inside clock gate banks and between them, or sum up a
link trace of scan_link_trace.tcl by clock leaf, skew, distance and launch flop."""
import argparse
import os
import re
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


# LINK TRACE
# The trace is the tab-separated table of scan_link_trace.tcl, one line a link and a trailer with the links
# that it did not write.
TRACE_COLUMNS = ("capture_bank", "launch_bank", "capture_leaf", "launch_leaf", "launch_cell", "arrival_difference",
                 "hold_skew", "buffers", "inverters", "distance")
TRACE_TRAILER = "# not written"
GROUPS = (("inside", "same"), ("inside", "other"), ("between", "same"), ("between", "other"))
ARRIVAL_BINS = ((-5, "<-5"), (0, "-5-0"), (2, "0-2"), (5, "2-5"), (10, "5-10"), (None, ">10"))
DISTANCE_BINS = ((1, "<1"), (2, "1-2"), (5, "2-5"), (10, "5-10"), (20, "10-20"), (None, ">20"))
CELL_BINS = (("R", "x1"), ("R", "x2+"), ("L", "x1"), ("L", "x2+"), ("SL", "x1"), ("SL", "x2+"))


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise TraceError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in TRACE_COLUMNS if column not in header]
    if missing:
        raise TraceError(f"{path} has no column {', '.join(missing)}")
    if not lines[-1].startswith(TRACE_TRAILER):
        raise TraceError(f"{path} ends without its trailer, so it was cut short")
    skipped = 0
    for field in lines[-1].split("\t")[1:]:
        words = field.split()
        if len(words) != 2 or not words[1].isdigit():
            raise TraceError(f"{path}: trailer field '{field}' is not a name and a count")
        skipped += int(words[1])
    links = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TraceError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            link = {"side": "inside" if row["capture_bank"] == row["launch_bank"] else "between",
                    "leaf": "same" if row["capture_leaf"] == row["launch_leaf"] else "other",
                    "cell": row["launch_cell"],
                    "arrival": float(row["arrival_difference"]),
                    "skew": float(row["hold_skew"]),
                    "buffers": int(row["buffers"]),
                    "inverters": int(row["inverters"]),
                    "distance": float(row["distance"])}
        except ValueError as error:
            raise TraceError(f"{path} line {number}: {error}")
        links.append(link)
    if not links:
        raise TraceError(f"{path} holds no link")
    return links, skipped


def bin_of(value, bins):
    for index, (limit, label) in enumerate(bins):
        if limit is None or value < limit:
            return index


# The library cell name gives the drive after "x" and the threshold voltage after the last underscore.
def cell_bin(master):
    match = re.match(r"SDF[HL]x(\d+)_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise TraceError(f"launch cell {master} is not a scan flop of the kit")
    drive = "x1" if match.group(1) == "1" else "x2+"
    return CELL_BINS.index((match.group(2), drive))


def trace_report(path):
    try:
        links, skipped = read_trace(path)
        cells = [cell_bin(link["cell"]) for link in links]
    except TraceError as error:
        print(f"FAIL {error}")
        return 1

    # COUNTS
    print(f"Scan links of {path}")
    print(f"{'links':<28}{'count':>8}{'buffered':>10}{'buffers':>9}{'inverters':>11}")
    labels = {}
    for side, leaf in GROUPS:
        label = f"{'inside a bank' if side == 'inside' else 'between banks'}, {leaf} leaf"
        labels[side, leaf] = label
        group = [link for link in links if (link["side"], link["leaf"]) == (side, leaf)]
        print(f"{label:<28}{len(group):>8}{sum(link['buffers'] > 0 for link in group):>10}"
              f"{sum(link['buffers'] for link in group):>9}{sum(link['inverters'] for link in group):>11}")
    print(f"{'from a port or latch':<28}{skipped:>8}")

    # BINS
    # Each group has a row of links and a row of the buffers on them, so that the rate can be read per bin.
    arrivals = [bin_of(link["arrival"], ARRIVAL_BINS) for link in links]
    skews = [bin_of(link["skew"], ARRIVAL_BINS) for link in links]
    distances = [bin_of(link["distance"], DISTANCE_BINS) for link in links]
    cell_labels = [(None, f"{vt} {drive}") for vt, drive in CELL_BINS]
    tables = (("clock arrival at capture minus launch (ps)", ARRIVAL_BINS, arrivals),
              ("skew in the hold check, capture minus launch (ps)", ARRIVAL_BINS, skews),
              ("distance from QN to SI (um)", DISTANCE_BINS, distances),
              ("launch flop, threshold voltage and drive", cell_labels, cells))
    for title, bins, indices in tables:
        print()
        print(f"Buffers by {title}")
        print(f"{'':<37}" + "".join(f"{label:>8}" for limit, label in bins))
        for side, leaf in GROUPS:
            counts = [0] * len(bins)
            buffers = [0] * len(bins)
            for link, index in zip(links, indices):
                if (link["side"], link["leaf"]) == (side, leaf):
                    counts[index] += 1
                    buffers[index] += link["buffers"]
            print(f"{labels[side, leaf]:<28}{'links':<9}" + "".join(f"{count:>8}" for count in counts))
            print(f"{'':<28}{'buffers':<9}" + "".join(f"{count:>8}" for count in buffers))
    return 0


def netlist_report(netlist, max_buffers=None):
    instances, driver = read_netlist(netlist)

    # LINKS
    # A link is followed back from SI through buffers and the inverter pairs that repair may build.
    counts = {"inside": [0, 0, 0, 0], "between": [0, 0, 0, 0]}
    unknown = 0
    for name, (master, connections) in instances.items():
        if not base_name(master).startswith(("SDFH", "SDFL")) or "SI" not in connections:
            continue
        net = connections["SI"]
        buffers = 0
        inverters = 0
        source = None
        while net in driver:
            other, pin = driver[net]
            kind = base_name(instances[other][0])
            if kind.startswith(("BUF", "HB", "INV")):
                buffers += not kind.startswith("INV")
                inverters += kind.startswith("INV")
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
        counts[side][1] += buffers + inverters > 0
        counts[side][2] += buffers
        counts[side][3] += inverters

    # REPORT
    print(f"Scan links of {netlist}")
    print(f"{'links':<24}{'count':>8}{'buffered':>10}{'buffers':>9}{'inverters':>11}")
    for side, label in (("inside", "inside a bank"), ("between", "between banks")):
        print(f"{label:<24}{counts[side][0]:>8}{counts[side][1]:>10}{counts[side][2]:>9}{counts[side][3]:>11}")
    print(f"{'from a port or latch':<24}{unknown:>8}")
    total = counts["inside"][0] + counts["between"][0]
    buffers = counts["inside"][2] + counts["between"][2]
    if total == 0:
        print("FAIL no scan link was traced")
        return 1
    if max_buffers is not None:
        if buffers > max_buffers:
            print(f"FAIL {buffers} buffers on scan links, more than {max_buffers}")
            return 1
        print(f"PASS {buffers} buffers on scan links, at most {max_buffers}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--trace", help="table of scan_link_trace.tcl to summarize")
    parser.add_argument("--max-buffers", type=int, help="fail if the netlist has more buffers on scan links")
    arguments = parser.parse_args()
    if arguments.netlist is None and arguments.trace is None:
        parser.error("a netlist or --trace is required")
    status = 0
    if arguments.netlist is not None:
        status = netlist_report(arguments.netlist, arguments.max_buffers)
    if arguments.trace is not None:
        if arguments.netlist is not None:
            print()
        status = max(status, trace_report(arguments.trace))
    return status


if __name__ == "__main__":
    sys.exit(main())
