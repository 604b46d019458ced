import argparse
import collections
import glob
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ingress", "ingress", 0x6A3D9A),
    ("u_wl_fir", "FIR", 0xE69F00),
    ("u_tap_manager", "tap manager", 0x009E73),
    ("u_capture", "capture", 0xCC79A7),
    ("u_kalman", "Kalman engine", 0x0072B2),
    ("u_apb_regs", "APB", 0xD55E00),
    ("u_clock_ctrl", "clock control", 0x111111),
]
OTHER = "other"
OTHER_COLOR = 0xB8B8B8
MACRO_NAMES = [
    (r"u_capture\.g_bank\[(\d)\]\.g_half\[(\d)\]", lambda bank, half: f"capture\n{bank}.{half}"),
    (r"u_kalman\.u_state\.u_state_(\w)\.", lambda copy: f"Kalman\nstate {copy.upper()}"),
    (r"u_tap_manager\.u_(\w+?)_sram", lambda kind: f"{kind} taps"),
]
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP")
NEIGHBOUR_PINS = 40


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return masters


def read_def(path):
    design = {"cells": {}, "pins": {}, "nets": []}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                design["cells"][words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"at": None}
                    design["pins"][words[1]] = pin
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    pin["at"] = (int(words[3]), int(words[4]))
            elif section == "NETS":
                # Only the connections before the first option count: routing points use parentheses too.
                if words[0] == "-":
                    statement = line
                    done = False
                elif not done:
                    statement += line
                if not done and (" + " in statement or statement.rstrip().endswith(";")):
                    done = True
                    head = statement.split(" + ")[0].split(";")[0]
                    name = head.split()[1]
                    use = re.search(r"\+ USE (\w+)", statement)
                    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    design["nets"].append((name, use.group(1) if use else "SIGNAL", connections))
    return design


def unit_of_name(name):
    plain = name.replace("\\", "")
    for prefix, unit, _ in UNITS:
        if plain.startswith(prefix + "."):
            return unit
    return OTHER if plain.startswith("u_") else None


def assign_units(cells, nets):
    # Cells that keep an RTL name (flops, macros, clock gates) belong to the unit their name starts with.
    # Each pass then gives every cell still without a unit the one most common among its neighbours that
    # have one, on nets of up to 40 pins, so a cell goes with the unit that holds most of its fan-in and
    # fan-out. Clock, reset and scan enable nets are too wide to vote, and cells that reach no unit stay grey.
    unit = {name: unit_of_name(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for _, use, connections in nets:
        members = [inst for inst, _ in connections if inst in cells]
        if use != "SIGNAL" or len(members) > NEIGHBOUR_PINS:
            continue
        for member in members:
            if unit[member] is None:
                neighbours[member].extend(other for other in members if other != member)
    order = {name: index for index, (_, name, _) in enumerate(UNITS)}
    order[OTHER] = len(UNITS)
    passes = 0
    while True:
        found = {}
        for name, others in neighbours.items():
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[other] for other in others if unit[other] is not None)
            if votes:
                found[name] = max(votes, key=lambda key: (votes[key], -order[key]))
        if not found:
            return unit, passes
        unit.update(found)
        passes += 1


def macro_label(name):
    plain = name.replace("\\", "")
    for pattern, text in MACRO_NAMES:
        match = re.search(pattern, plain)
        if match:
            return text(*match.groups())
    return plain.replace(".u_macro", "")


def pin_groups(pins, die):
    # Ports on one edge less than 8 um apart form a run. A run of four or more is named by its one stem
    # (eq_i) or by the first words that four or more of its ports share (obs, ref).
    sides = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin["at"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["at"]
        side = min((x - die[0], "W"), (die[2] - x, "E"), (y - die[1], "S"), (die[3] - y, "N"))[1]
        sides[side].append((y if side in "WE" else x, name))
    groups = []
    for side, members in sides.items():
        members.sort()
        runs = [[members[0]]]
        for member in members[1:]:
            if member[0] - runs[-1][-1][0] < 8000:
                runs[-1].append(member)
            else:
                runs.append([member])
        for run in runs:
            if len(run) < 4:
                continue
            stems = collections.Counter(re.sub(r"\[\d+\]$", "", name) for _, name in run)
            stem, most = stems.most_common(1)[0]
            words = collections.Counter()
            for name, count in stems.items():
                words[name.split("_")[0]] += count
            text = stem if most >= 0.75 * len(run) else ", ".join(word for word, count in words.most_common() if count >= 4)
            groups.append((side, (run[0][0] + run[-1][0]) / 2, text))
    return groups


def png_comment(path, text):
    with open(path, "rb") as picture:
        data = picture.read()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end_of_header = 8 + 8 + 13 + 4
    with open(path, "wb") as picture:
        picture.write(data[:end_of_header] + chunk + data[end_of_header:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--spares", action="store_true", help="draw the spare clusters (instances spare_*)")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "fakeram*.lef")))
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    if not design["cells"] or not design["nets"] or "die" not in design:
        raise SystemExit(f"unit_image: no cells, nets or die in {arguments.def_file}")
    missing = {master for master, *_ in design["cells"].values() if master not in masters}
    if missing:
        raise SystemExit(f"unit_image: no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")

    logic = {}
    macros = {}
    for name, (master, x, y, orient) in design["cells"].items():
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros[name] = (master, x, y, orient)
        elif not any(word in kind for word in PHYSICAL):
            logic[name] = (master, x, y, orient)
    spares = {}
    if arguments.spares:
        spares = {name: logic.pop(name) for name in list(logic) if name.startswith("spare_")}
        if not spares:
            raise SystemExit(f"unit_image: no spare cells in {arguments.def_file}")
    unit, passes = assign_units(logic, design["nets"])
    count = collections.Counter(unit.values())
    print(f"unit_image: {len(logic)} cells, {len(macros)} macros, {passes} passes, "
          + ", ".join(f"{name} {count[name]}" for _, name, _ in UNITS)
          + f", {OTHER} {count[OTHER]}, no unit {count[None]}")

    # LAYOUT
    scale = design.get("units", 1000)
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("orxeq")
    colors = {name: color for _, name, color in UNITS}
    colors[OTHER] = OTHER_COLOR
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate([OTHER] + [name for _, name, _ in UNITS])}
    outline_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    pin_layer = layout.layer(22, 0)
    text_layer = layout.layer(23, 0)
    spare_layers = {"full": layout.layer(24, 0), "FIR": layout.layer(25, 0)}

    def box(name):
        master, x, y, orient = design["cells"][name]
        width, height = (round(value * scale) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    regions = collections.defaultdict(db.Region)
    for name in logic:
        regions[unit[name] or OTHER].insert(box(name))
    for name, region in regions.items():
        top.shapes(layers[name]).insert(region.merged())

    # SPARES
    # Each cluster is drawn as a square mark 3 um wide around the middle of its cells.
    clusters = collections.defaultdict(list)
    for name in spares:
        kind = "FIR" if name.startswith("spare_fir_") else "full"
        clusters[kind, re.match(r"spare_(fir_)?\d+", name).group(0)].append(box(name).center())
    half = round(1.5 * scale)
    for (kind, _), centres in clusters.items():
        x = round(sum(point.x for point in centres) / len(centres))
        y = round(sum(point.y for point in centres) / len(centres))
        top.shapes(spare_layers[kind]).insert(db.Box(x - half, y - half, x + half, y + half))

    die = design["die"]
    top.shapes(outline_layer).insert(db.Box(*die))
    for name in macros:
        outline = box(name)
        top.shapes(macro_layer).insert(outline)
        label = db.Text(macro_label(name), db.Trans(outline.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # PINS
    # A mark on the die edge for each port, in the colour of the unit its net reaches most, and a name for
    # each run of ports outside the edge.
    mark = round(1.2 * scale)
    pin_units = {}
    for _, _, connections in design["nets"]:
        votes = collections.Counter(unit[inst] or OTHER for inst, _ in connections if inst in unit)
        for inst, port in connections:
            if inst == "PIN":
                pin_units[port] = votes.most_common(1)[0][0] if votes else OTHER
    for name, pin in design["pins"].items():
        if pin["at"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["at"]
        x = min(max(x, die[0] + mark), die[2] - mark)
        y = min(max(y, die[1] + mark), die[3] - mark)
        shape = db.Box(x - mark, y - mark, x + mark, y + mark)
        top.shapes(layers[pin_units.get(name, OTHER)]).insert(shape)
        top.shapes(pin_layer).insert(shape)

    gap = round(2.5 * scale)
    for side, position, text in pin_groups(design["pins"], die):
        where = {"W": (die[0] - gap, position), "E": (die[2] + gap, position),
                 "S": (position, die[1] - gap), "N": (position, die[3] + gap)}[side]
        label = db.Text(text, db.Trans(db.Point(round(where[0]), round(where[1]))))
        label.halign = {"W": db.HAlign.HAlignRight, "E": db.HAlign.HAlignLeft}.get(side, db.HAlign.HAlignCenter)
        label.valign = {"S": db.VAlign.VAlignTop, "N": db.VAlign.VAlignBottom}.get(side, db.VAlign.VAlignCenter)
        top.shapes(text_layer).insert(label)

    # LEGEND
    # Two rows under the die, four entries a row.
    entries = [(name, layers[name]) for _, name, _ in UNITS] + [(OTHER, layers[OTHER])]
    if spares:
        entries += [("spare cluster", spare_layers["full"]), ("FIR spare gates", spare_layers["FIR"])]
    column = (die[2] - die[0]) / 4
    swatch = round(3 * scale)
    for index, (name, layer) in enumerate(entries):
        x = die[0] + round((index % 4) * column)
        y = die[1] - round((13 + 7 * (index // 4)) * scale)
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        label = db.Text(name, db.Trans(db.Point(x + swatch + round(1.5 * scale), y + swatch // 2)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0")
    view.set_config("text-color", "#202020")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame, dither, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = False
        properties.visible = True
        view.insert_layer(view.end_layers(), properties)

    for name in [OTHER] + [name for _, name, _ in UNITS]:
        show(layers[name], colors[name], colors[name], 0)
    show(spare_layers["full"], 0xE0002A, 0x000000, 0, width=2)
    show(spare_layers["FIR"], 0x00C8FF, 0x000000, 0, width=2)
    show(outline_layer, 0x000000, 0x606060, 1)
    show(macro_layer, 0xF4F4F4, 0x303030, 0, width=2)
    show(pin_layer, 0x000000, 0x202020, 1)
    show(text_layer, 0x000000, 0x202020, 1)
    view.max_hier()

    margin_x = round(24 * scale)
    margin_bottom = round((20 + 7 * ((len(entries) - 1) // 4)) * scale)
    margin_top = round(8 * scale)
    target = db.DBox((die[0] - margin_x) / scale, (die[1] - margin_bottom) / scale,
                     (die[2] + margin_x) / scale, (die[3] + margin_top) / scale)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 1, 2, 0, target, False)
    png_comment(arguments.png, "Written by scripts/unit_image.py (make unit_image) from the final DEF")


if __name__ == "__main__":
    main()
