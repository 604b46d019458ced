#!/usr/bin/env python3
import argparse
import re
import sys

CLUSTER_CELLS = 16
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)\s?")


def statements(lines, section):
    # Yields (None, line) outside the section and (start, lines) for each statement in it.
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if words[:1] == [section]:
            inside = True
            yield "header", [line]
        elif words[:2] == ["END", section]:
            inside = False
            yield None, [line]
        elif inside and (statement or words[:1] == ["-"]):
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield "statement", statement
                statement = []
        else:
            yield None, [line]
    if statement:
        sys.exit(f"{section}: the last statement has no ';'")


def recount(lines, index, change):
    declared = int(lines[index].split()[1])
    lines[index] = re.sub(r"\d+", str(declared + change), lines[index], count=1)


parser = argparse.ArgumentParser()
parser.add_argument("source", help="DEF with spares")
parser.add_argument("output", help="DEF to write")
which = parser.add_mutually_exclusive_group(required=True)
which.add_argument("--cluster", help="number of the full cluster whose cells are removed")
which.add_argument("--instance", help="one spare cell to remove")
options = parser.parse_args()

lines = open(options.source).read().split("\n")
if options.cluster is not None:
    wanted = re.compile(r"spare_" + re.escape(options.cluster) + r"_\w+$")
else:
    wanted = re.compile(re.escape(options.instance) + "$")

# COMPONENTS
removed = set()
kept = []
header = None
for kind, part in statements(lines, "COMPONENTS"):
    if kind == "statement" and wanted.match(part[0].split()[1]):
        removed.add(part[0].split()[1])
        continue
    if kind == "header":
        header = len(kept)
    kept.extend(part)
if header is None:
    sys.exit(f"{options.source}: no COMPONENTS section")
if options.cluster is not None and len(removed) != CLUSTER_CELLS:
    sys.exit(f"{options.source}: cluster spare_{options.cluster} has {len(removed)} cells, not {CLUSTER_CELLS}")
if not removed:
    sys.exit(f"{options.source}: no component {options.instance}")
recount(kept, header, -len(removed))

# NETS
# Only the connections before a net's first option are edited: routing points use parentheses too.
lines, kept = kept, []
header = None
pins_removed = 0
nets_removed = 0
for kind, part in statements(lines, "NETS"):
    if kind == "header":
        header = len(kept)
    if kind != "statement":
        kept.extend(part)
        continue
    left = 0
    lost = 0
    for index, text in enumerate(part):
        head, plus, tail = text.partition(" + ")
        connections = CONNECTION.findall(head)
        lost += sum(1 for inst, _ in connections if inst in removed)
        left += sum(1 for inst, _ in connections if inst not in removed)
        head = CONNECTION.sub(lambda match: "" if match.group(1) in removed else match.group(0), head)
        part[index] = head + plus + tail
        if plus or head.rstrip().endswith(";"):
            break
    pins_removed += lost
    if lost and not left:
        nets_removed += 1
    else:
        kept.extend(part)
if header is None:
    sys.exit(f"{options.source}: no NETS section")
recount(kept, header, -nets_removed)

open(options.output, "w").write("\n".join(kept))
shown = ", ".join(sorted(removed)[:3]) + (", ..." if len(removed) > 3 else "")
print(f"Removed {len(removed)} components ({shown}), {pins_removed} net pins and {nets_removed} nets left without pins")
