#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

LIMIT_PERCENT = 25.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_cells(text):
    inside = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not inside:
        sys.exit("the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", inside.group(1), flags=re.M)


def verilog_cells(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate netlist (.v) or placed design (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    options = parser.parse_args()

    with open_text(options.netlist) as source:
        text = source.read()
    cells = def_cells(text) if re.search(r"\.def(\.gz)?$", options.netlist) else verilog_cells(text)

    # COUNT BY FLAVOR
    flavors = collections.Counter()
    for cell in cells:
        flavor = FLAVOR.search(cell)
        if flavor and not PHYSICAL_ONLY.match(cell):
            flavors[flavor.group(1)] += 1
    total = sum(flavors.values())
    if not total:
        sys.exit("no ASAP7 standard cells found")

    share = 100.0 * flavors["SL"] / total
    for flavor in ("L", "R", "SL", "SRAM"):
        print(f"{flavor:5s} {flavors[flavor]:7d} {100.0 * flavors[flavor] / total:6.2f}%")
    print(f"cells {total:7d}")
    if share > options.limit:
        print(f"FAIL SLVT share {share:.2f}% is over the limit of {options.limit:g}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% within the limit of {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
