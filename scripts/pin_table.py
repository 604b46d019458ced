#!/usr/bin/env python3
import re
import sys
from collections import OrderedDict


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL: no PINS section in " + path)
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not placed:
            sys.exit("FAIL: pin %s has no layer or position" % name)
        pins.append((name, layer.group(1), int(placed.group(1)), int(placed.group(2))))
    return units, die, pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py FINAL.def")
    units, die, pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit("FAIL: no signal pins")

    # GROUPS
    # Bits of one bus share a row of the table.
    groups = OrderedDict()
    for name, layer, x, y in pins:
        group = re.sub(r"\[\d+\]$", "", name)
        edge = edge_of(die, x, y)
        along = y if edge in ("west", "east") else x
        entry = groups.setdefault((edge, group), {"count": 0, "layers": set(), "low": along, "high": along})
        entry["count"] += 1
        entry["layers"].add(layer)
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)

    print("%-6s %-16s %5s %-7s %s" % ("edge", "pins", "count", "layer", "range_um"))
    for edge in ("west", "east", "north", "south"):
        rows = sorted((k, v) for k, v in groups.items() if k[0] == edge)
        rows.sort(key=lambda item: item[1]["low"])
        for (edge_name, group), entry in rows:
            axis = "y" if edge in ("west", "east") else "x"
            print("%-6s %-16s %5d %-7s %s %.3f to %.3f" % (edge_name, group, entry["count"],
                  "/".join(sorted(entry["layers"])), axis, entry["low"] / units, entry["high"] / units))


if __name__ == "__main__":
    main()
