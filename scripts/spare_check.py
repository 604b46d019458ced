#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import print_table  # noqa: E402
from unit_image import PHYSICAL, assign_units, read_def, read_lef  # noqa: E402

FULL_MIX = [
    ("flop_0", "SDFHx1_ASAP7_75t_R"),
    ("flop_1", "SDFHx1_ASAP7_75t_R"),
    ("gate", "ICGx2_ASAP7_75t_R"),
    ("nand_0", "NAND2x1_ASAP7_75t_R"),
    ("nand_1", "NAND2x1_ASAP7_75t_R"),
    ("nor_0", "NOR2x1_ASAP7_75t_R"),
    ("nor_1", "NOR2x1_ASAP7_75t_R"),
    ("aoi", "AOI22x1_ASAP7_75t_R"),
    ("oai", "OAI22x1_ASAP7_75t_R"),
    ("xor", "XOR2x1_ASAP7_75t_R"),
    ("inv_0", "INVx2_ASAP7_75t_R"),
    ("inv_1", "INVx2_ASAP7_75t_R"),
    ("buffer", "BUFx2_ASAP7_75t_R"),
    ("hold", "HB1xp67_ASAP7_75t_R"),
    ("tie_low", "TIELOx1_ASAP7_75t_R"),
    ("tie_high", "TIEHIx1_ASAP7_75t_R"),
]
FIR_MIX = [
    ("inv_0", "INVx2_ASAP7_75t_SL"),
    ("inv_1", "INVx2_ASAP7_75t_SL"),
    ("nand", "NAND2x1_ASAP7_75t_SL"),
    ("nor", "NOR2x1_ASAP7_75t_SL"),
    ("xor", "XOR2x1_ASAP7_75t_SL"),
    ("buffer", "BUFx2_ASAP7_75t_SL"),
    ("tie_low", "TIELOx1_ASAP7_75t_SL"),
]
FLOPS = ("flop_0", "flop_1")
COMBINATIONAL = ("nand_0", "nand_1", "nor_0", "nor_1", "aoi", "oai", "xor", "inv_0", "inv_1", "buffer", "hold")
LOGIC_KINDS = ("INVx2", "NAND2x1", "NOR2x1", "XOR2x1", "BUFx2", "TIELOx1")
ROOTS = (("u_clock_ctrl.u_occ_obs", "clk_obs"), ("u_clock_ctrl.u_occ_kal", "clk_kal"), ("u_clock_ctrl.u_pclk_mux", "pclk"))
DOMAINS = tuple(domain for _, domain in ROOTS)
PHYSICAL_MASTERS = ("TAPCELL", "FILLER", "DECAP")
FULL_NAME = re.compile(r"spare_(\d+)_(\w+)$")
FIR_NAME = re.compile(r"spare_fir_(\d+)_(\w+)$")
FIR_UNIT = "FIR"
CLUSTER_REACH_UM = 5.0
COVER_UM = 25.0
FIR_COVER_UM = 10.0
VOTING_FLOPS = 16
DOMAIN_VOTES = 4
TIE_LOADS = 16
LISTED = 10
MOVES = ("W", "E", "S", "N", "SW", "SE", "NW", "NE")


class InputError(Exception):
    pass


def kind_of(master):
    return master.split("_ASAP7_75t_")[0]


def mix_counts(mix):
    return collections.Counter(kind_of(master) for _, master in mix)


def plain(name):
    return name.replace("\\", "")


def um(value):
    return f"{float(value):.3f}"


# KIT

def read_pins_and_sites(paths):
    directions = collections.defaultdict(dict)
    sites = {}
    for path in paths:
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == site:
                        site = None
                    elif words[1] == macro:
                        macro = None
    return directions, sites


def read_kit(platform):
    folder = os.path.join(platform, "lef")
    paths = sorted(set(glob.glob(os.path.join(folder, "*.lef")) + glob.glob(os.path.join(folder, "fakeram*.lef"))))
    if not paths:
        raise InputError(f"no LEF files in {folder}")
    masters = read_lef(paths)
    directions, sites = read_pins_and_sites(paths)
    if not masters or not sites:
        raise InputError(f"no macros or no sites read from the LEF files in {folder}")
    return masters, directions, sites


# DEF

def read_row(words, where):
    try:
        row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "columns": 1, "rows": 1, "step": None}
        if "DO" in words:
            at = words.index("DO")
            row["columns"], row["rows"] = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            row["step"] = (int(words[at + 1]), int(words[at + 2]))
    except (ValueError, IndexError):
        raise InputError(f"{where}: unparsed ROW statement")
    return row


def read_def_details(path):
    # The statements that read_def leaves out: rows, placement status, port directions and the declared counts.
    details = {"rows": [], "status": {}, "declared": {}, "statements": collections.Counter(), "ports": {}}
    section = None
    words_so_far = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if section is None:
                if words[0] == "ROW":
                    details["rows"].append(read_row(words, where))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    try:
                        details["declared"][section] = int(words[1])
                    except (ValueError, IndexError):
                        raise InputError(f"{where}: unparsed {section} count")
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if words_so_far:
                    raise InputError(f"{where}: the last statement of {section} has no ';'")
                section = None
                continue
            if words[0] == "-":
                details["statements"][section] += 1
                if words_so_far and section != "NETS":
                    raise InputError(f"{where}: the statement before this line has no ';'")
                words_so_far = []
            if section == "NETS":
                continue
            words_so_far += words
            if not line.rstrip().endswith(";"):
                continue
            name = words_so_far[1]
            if section == "COMPONENTS":
                status = [words_so_far[at + 1] for at, word in enumerate(words_so_far[:-1]) if word == "+"
                          and words_so_far[at + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED")]
                if len(status) != 1:
                    raise InputError(f"{where}: component {name} has no placement status")
                details["status"][name] = status[0]
            else:
                options = {words_so_far[at + 1]: words_so_far[at + 2] for at, word in enumerate(words_so_far[:-2])
                           if word == "+" and words_so_far[at + 1] in ("NET", "DIRECTION")}
                details["ports"][plain(name)] = {"net": options.get("NET"), "direction": options.get("DIRECTION", "INOUT")}
            words_so_far = []
    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    return details


class Block:
    def __init__(self, def_path, platform):
        self.masters, self.directions, sites = read_kit(platform)
        if not os.path.isfile(def_path):
            raise InputError(f"no DEF {def_path}")
        try:
            design = read_def(def_path)
        except (ValueError, IndexError) as error:
            raise InputError(f"{def_path}: unparsed statement ({error})")
        details = read_def_details(def_path)
        self.path = def_path
        self.cells = design["cells"]
        self.nets = design["nets"]
        self.status = details["status"]
        self.ports = details["ports"]
        if "units" not in design:
            raise InputError(f"{def_path}: no UNITS statement")
        self.units = design["units"]

        # COUNTS
        for section, found in (("COMPONENTS", len(self.cells)), ("NETS", len(self.nets)), ("PINS", len(design["pins"]))):
            declared = details["declared"].get(section)
            statements = details["statements"][section]
            if declared is None or declared != statements or statements != found:
                raise InputError(f"{def_path}: {section} declares {declared}, holds {statements} statements, "
                                 f"{found} were read")
        missing = sorted({master for master, *_ in self.cells.values() if master not in self.masters})
        if missing:
            raise InputError(f"{def_path}: no LEF for {len(missing)} masters, such as {missing[0]}")
        unplaced = sorted(name for name, status in self.status.items() if status == "UNPLACED")
        if unplaced:
            raise InputError(f"{def_path}: {len(unplaced)} components are unplaced, such as {unplaced[0]}")

        # CORE
        if not details["rows"]:
            raise InputError(f"{def_path}: no ROW statements")
        corners = []
        for row in details["rows"]:
            if row["site"] not in sites:
                raise InputError(f"{def_path}: no LEF for site {row['site']}")
            width, height = (round(value * self.units) for value in sites[row["site"]])
            step_x, step_y = row["step"] or (width, height)
            corners.append((row["x"], row["y"], row["x"] + (row["columns"] - 1) * step_x + width,
                            row["y"] + (row["rows"] - 1) * step_y + height))
        self.core = tuple(Fraction(value, self.units) for value in (
            min(corner[0] for corner in corners), min(corner[1] for corner in corners),
            max(corner[2] for corner in corners), max(corner[3] for corner in corners)))

        # CONNECTIONS
        self.pins = collections.defaultdict(dict)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for net, _, connections in self.nets:
            for inst, pin in connections:
                if inst == "PIN":
                    port = plain(pin)
                    if port not in self.ports:
                        raise InputError(f"{def_path}: net {net} names port {port}, which PINS does not hold")
                    direction = self.ports[port]["direction"]
                    if direction in ("INPUT", "INOUT"):
                        self.drivers[net].append(("PIN", port))
                    if direction in ("OUTPUT", "INOUT"):
                        self.loads[net].append(("PIN", port))
                    continue
                if inst not in self.cells:
                    raise InputError(f"{def_path}: net {net} names {inst}, which COMPONENTS does not hold")
                master = self.cells[inst][0]
                direction = self.directions[master].get(plain(pin))
                if direction is None:
                    raise InputError(f"{def_path}: net {net} names pin {pin} of {inst}, which {master} does not have")
                self.pins[inst][pin] = net
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((inst, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append((inst, pin))

    def master(self, name):
        return self.cells[name][0]

    def size(self, name):
        return self.masters[self.master(name)]["size"]

    def centre(self, name):
        _, x, y, _ = self.cells[name]
        width, height = self.size(name)
        return x / self.units + width / 2, y / self.units + height / 2

    def pins_of(self, name, direction):
        return [pin for pin, way in self.directions[self.master(name)].items() if way == direction]

    def net_of(self, name, pin):
        return self.pins[name].get(pin)

    def output_net(self, name):
        outputs = self.pins_of(name, "OUTPUT")
        return self.net_of(name, outputs[0]) if len(outputs) == 1 else None

    def single_input(self, name):
        inputs = self.pins_of(name, "INPUT")
        return self.net_of(name, inputs[0]) if len(inputs) == 1 else None

    def is_macro(self, name):
        return self.masters[self.master(name)]["class"].startswith("BLOCK")

    def is_physical(self, name):
        return self.master(name).startswith(PHYSICAL_MASTERS) or name.lower().startswith("fill")

    def macro_box(self, name):
        _, x, y, orient = self.cells[name]
        width, height = (Fraction(str(value)) for value in self.size(name))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = Fraction(x, self.units), Fraction(y, self.units)
        return left, bottom, left + width, bottom + height

    # TRACES

    def trace_clock(self, net, through_gates):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"net {net} with {len(drivers)} drivers"
            inst, _ = drivers[0]
            if inst == "PIN":
                return None, f"port {drivers[0][1]}"
            for prefix, domain in ROOTS:
                if plain(inst).startswith(prefix):
                    return domain, inst
            master = self.master(inst)
            if inst.startswith(("clkbuf_", "clkinv_")) or master.startswith(("BUF", "INV")):
                net = self.single_input(inst)
            elif through_gates and master.startswith("ICG"):
                net = self.net_of(inst, "CLK")
            else:
                return None, f"{inst} ({master})"
        return None, "an open input" if net is None else f"a loop at net {net}"

    def is_buffer(self, name):
        return self.master(name).startswith(("BUF", "HB"))

    def passes(self, name, inverters):
        return self.is_buffer(name) or (inverters and self.master(name).startswith("INV"))

    def scan_enable_nets(self, inverters=False):
        # Each net reached from port scan_en, with the number of inverters on the way.
        reached = {net: 0 for net, drivers in self.drivers.items() if ("PIN", "scan_en") in drivers}
        queue = list(reached)
        while queue:
            net = queue.pop(0)
            for inst, _ in self.loads.get(net, []):
                if inst != "PIN" and self.passes(inst, inverters):
                    output = self.output_net(inst)
                    if output is not None and output not in reached:
                        reached[output] = reached[net] + self.master(inst).startswith("INV")
                        queue.append(output)
        return reached

    def scan_source(self, net, inverters=False):
        buffered = False
        count = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"net {net} with {len(drivers)} drivers", count
            inst, pin = drivers[0]
            if inst == "PIN":
                if pin.startswith("scan_in") and buffered:
                    return f"buffered port {pin}", None, count
                return None, f"port {pin}", count
            master = self.master(inst)
            if master.startswith("SDF") and pin == "QN":
                return f"{inst} QN", None, count
            if master.startswith(("DLL", "DHL")):
                return f"lockup latch {inst}", None, count
            if not self.passes(inst, inverters):
                return None, f"{inst} ({master})", count
            buffered = True
            count += master.startswith("INV")
            net = self.single_input(inst)
        return None, "an open input" if net is None else f"a loop at net {net}", count

    def scan_sink(self, net, inverters=False):
        # Only a chain end may pass the scan-out gate, which is an AND with test mode.
        queue = [(net, False, 0)]
        seen = set()
        while queue:
            net, gated, count = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        return f"port {pin}", count
                    continue
                master = self.master(inst)
                if not gated and master.startswith("SDF") and pin == "SI":
                    return f"{inst} SI", count
                if not gated and master.startswith(("DLL", "DHL")) and pin == "D":
                    return f"lockup latch {inst}", count
                if self.passes(inst, inverters):
                    queue.append((self.output_net(inst), gated, count + master.startswith("INV")))
                elif master.startswith("AND"):
                    queue.append((self.output_net(inst), True, count))
        return None, 0

    def off_chain_loads(self, net):
        # Pins reached from a flop output through buffers and inverters that are not a scan input, a lockup
        # latch, a scan-out gate or a scan port.
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if not pin.startswith("scan_out"):
                        found.append(f"port {pin}")
                    continue
                master = self.master(inst)
                if self.passes(inst, True):
                    queue.append(self.output_net(inst))
                elif not ((master.startswith("SDF") and pin == "SI") or (master.startswith(("DLL", "DHL")) and pin == "D")
                          or master.startswith("AND")):
                    found.append(f"{inst} {pin}")
        return found


# SPARES

def find_clusters(cells):
    full_roles = {role for role, _ in FULL_MIX}
    fir_roles = {role for role, _ in FIR_MIX}
    full = collections.defaultdict(dict)
    fir = collections.defaultdict(dict)
    unknown = []
    for name in cells:
        if not name.startswith("spare_"):
            continue
        match = FIR_NAME.match(name)
        if match and match.group(2) in fir_roles:
            fir[match.group(1)][match.group(2)] = name
            continue
        match = FULL_NAME.match(name)
        if match and match.group(2) in full_roles:
            full[match.group(1)][match.group(2)] = name
            continue
        unknown.append(name)
    return by_number(full), by_number(fir), sorted(unknown)


def by_number(clusters):
    return dict(sorted(clusters.items(), key=lambda item: int(item[0])))


class Use:
    # A combinational spare is used when its output is on a net, a flop when its D is on no tie net, and a
    # clock gate when its ENA is on a tie_high net.
    def __init__(self, block, full, fir):
        self.ties = {}
        for stem, roles in clusters_by_stem(full, fir):
            for role in ("tie_low", "tie_high"):
                net = block.output_net(roles[role]) if role in roles else None
                if net is not None:
                    self.ties[net] = (stem, role)
        self.cells = set()
        for stem, roles in clusters_by_stem(full, fir):
            for role, name in roles.items():
                if role in ("tie_low", "tie_high"):
                    continue
                if role in FLOPS:
                    net = block.net_of(name, "D")
                    used = net is not None and net not in self.ties
                elif role == "gate":
                    used = self.tie_role(block.net_of(name, "ENA")) == "tie_high"
                else:
                    used = any(block.net_of(name, pin) for pin in block.pins_of(name, "OUTPUT"))
                if used:
                    self.cells.add(name)

    def tie_role(self, net):
        return self.ties.get(net, (None, None))[1]

    def tie_owner(self, net):
        return self.ties.get(net, (None, None))[0]


def clusters_by_stem(full, fir):
    return [(f"spare_{ident}", roles) for ident, roles in full.items()] + \
        [(f"spare_fir_{ident}", roles) for ident, roles in fir.items()]


def gate_domain(block, roles):
    if "gate" not in roles:
        return None, "no gate"
    return block.trace_clock(block.net_of(roles["gate"], "CLK"), through_gates=False)


# GEOMETRY

class BucketGrid:
    def __init__(self, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        self.bounds = None

    def add(self, x, y, item):
        column, row = math.floor(x / self.size), math.floor(y / self.size)
        self.buckets[(column, row)].append((x, y, item))
        if self.bounds is None:
            self.bounds = [column, row, column, row]
        else:
            self.bounds = [min(self.bounds[0], column), min(self.bounds[1], row),
                           max(self.bounds[2], column), max(self.bounds[3], row)]

    def ring(self, column, row, radius):
        if radius == 0:
            return [(column, row)]
        keys = [(column + step, row + side) for step in range(-radius, radius + 1) for side in (-radius, radius)]
        keys += [(column + side, row + step) for step in range(-radius + 1, radius) for side in (-radius, radius)]
        return keys

    def nearest(self, x, y, count=1):
        # Buckets are searched ring by ring, until the ring's inner edge is farther than the count-th point found.
        if self.bounds is None:
            return []
        column, row = math.floor(x / self.size), math.floor(y / self.size)
        reach = max(column - self.bounds[0], self.bounds[2] - column, row - self.bounds[1], self.bounds[3] - row)
        found = []
        for radius in range(reach + 1):
            for key in self.ring(column, row, radius):
                for other_x, other_y, item in self.buckets.get(key, ()):
                    found.append((abs(other_x - x) + abs(other_y - y), item))
            if len(found) >= count:
                found.sort()
                if found[count - 1][0] <= radius * self.size:
                    break
        found.sort()
        return found[:count]


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def strictly_inside(box, x, y):
    return box[0] < x < box[2] and box[1] < y < box[3]


def build_grid(core, boxes, pitch, merge):
    xmin, ymin, xmax, ymax = core
    width, height = xmax - xmin, ymax - ymin
    columns = max(1, round_half_up(width / pitch))
    rows = max(1, round_half_up(height / pitch))
    grid = {"columns": columns, "rows": rows, "pitch_x": width / columns, "pitch_y": height / rows,
            "kept": [], "moved": [], "dropped": [], "stranded": [], "overlapped": 0}
    for j in range(rows):
        for i in range(columns):
            x = xmin + (i + Fraction(1, 2)) * width / columns
            y = ymin + (j + Fraction(1, 2)) * height / rows
            point = {"i": i, "j": j, "grid": (x, y), "x": x, "y": y, "move": None}
            blocking = [index for index, box in enumerate(boxes) if inside(box, x, y)]
            if not blocking:
                grid["kept"].append(point)
                continue
            if len(blocking) > 1:
                grid["overlapped"] += 1
            candidates = []
            for index in blocking:
                left, bottom, right, top = boxes[index]
                places = [(left, y), (right, y), (x, bottom), (x, top),
                          (left, bottom), (right, bottom), (left, top), (right, top)]
                for rank, (move, (to_x, to_y)) in enumerate(zip(MOVES, places)):
                    if not inside(core, to_x, to_y):
                        continue
                    if any(strictly_inside(other, to_x, to_y) for number, other in enumerate(boxes) if number != index):
                        continue
                    candidates.append((abs(to_x - x) + abs(to_y - y), rank, index, move, to_x, to_y))
            if not candidates:
                grid["stranded"].append(point)
                continue
            _, _, _, point["move"], point["x"], point["y"] = min(candidates)
            grid["moved"].append(point)
    for point in sorted(grid["moved"], key=lambda point: (point["j"], point["i"])):
        near = [kept for kept in grid["kept"] if abs(kept["x"] - point["x"]) + abs(kept["y"] - point["y"]) < merge]
        if near:
            point["dropped_for"] = near[0]
            grid["dropped"].append(point)
        else:
            grid["kept"].append(point)
    grid["kept"].sort(key=lambda point: (point["j"], point["i"]))
    return grid


def square_of(grid, core, x, y):
    column = math.floor((x - float(core[0])) / float(grid["pitch_x"]))
    row = math.floor((y - float(core[1])) / float(grid["pitch_y"]))
    return min(max(column, 0), grid["columns"] - 1), min(max(row, 0), grid["rows"] - 1)


# RULES

def label(rule):
    return f"rule {rule}" if isinstance(rule, int) else rule


class Failures:
    def __init__(self):
        self.count = 0
        self.by_rule = collections.Counter()

    def add(self, rule, text):
        print(f"FAIL {label(rule)}: {text}")
        self.count += 1
        self.by_rule[rule] += 1

    def add_list(self, rule, texts, rest):
        for text in texts[:LISTED]:
            print(f"FAIL {label(rule)}: {text}")
        if len(texts) > LISTED:
            print(f"FAIL {label(rule)}: {rest.format(len(texts) - LISTED)}")
        self.count += len(texts)
        self.by_rule[rule] += len(texts)


def cluster_problems(block, roles, mix, anchor):
    problems = []
    missing = [role for role, _ in mix if role not in roles]
    if missing:
        problems.append("no " + ", ".join(missing))
    wrong = [f"{role} is {block.master(roles[role])}" for role, master in mix
             if role in roles and block.master(roles[role]) != master]
    if wrong:
        problems.append(", ".join(wrong))
    far = max(((abs(block.centre(name)[0] - anchor[0]) + abs(block.centre(name)[1] - anchor[1]), role)
               for role, name in roles.items()), default=(0.0, None))
    if far[0] > CLUSTER_REACH_UM:
        problems.append(f"its {far[1]} {far[0]:.3f} um away")
    return problems


def centroid(block, names):
    centres = [block.centre(name) for name in names]
    return sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres)


def check_grid_points(block, grid, full, failures):
    matched = {}
    used = set()
    centroids = {ident: centroid(block, roles.values()) for ident, roles in full.items()}
    for point in grid["kept"]:
        anchor = (float(point["x"]), float(point["y"]))
        near = sorted((abs(x - anchor[0]) + abs(y - anchor[1]), ident) for ident, (x, y) in centroids.items())
        found = None
        for _, ident in near:
            if ident not in used and not cluster_problems(block, full[ident], FULL_MIX, anchor):
                found = ident
                break
        where = f"grid point ({point['i']}, {point['j']}) at ({um(anchor[0])}, {um(anchor[1])})"
        if found is not None:
            used.add(found)
            matched[found] = point
            continue
        if near and near[0][0] <= float(max(grid["pitch_x"], grid["pitch_y"])):
            distance, ident = near[0]
            reason = "; ".join(cluster_problems(block, full[ident], FULL_MIX, anchor)) or "it serves another point"
            failures.add(1, f"{where} has no complete cluster within {CLUSTER_REACH_UM:g} um: "
                            f"the nearest, spare_{ident} (centroid {distance:.3f} um away), has {reason}")
        else:
            failures.add(1, f"{where} has no spare cluster near it")
    return matched


def check_counts(block, full, fir, unknown, grid, failures):
    if unknown:
        failures.add_list(2, [f"{name} is not a spare name of the mix" for name in unknown],
                          "and {} more spare names not of the mix")
    rows = []
    for group, clusters, mix in (("full", full, FULL_MIX), ("FIR logic", fir, FIR_MIX)):
        found = collections.Counter(kind_of(block.master(name)) for roles in clusters.values() for name in roles.values())
        per_cluster = mix_counts(mix)
        for kind in list(per_cluster) + sorted(set(found) - set(per_cluster)):
            expected = len(clusters) * per_cluster[kind]
            rows.append([group, kind, per_cluster[kind], expected, found[kind], "ok" if expected == found[kind] else "FAIL"])
            if expected != found[kind]:
                failures.add(2, f"{group} spares hold {found[kind]} {kind}, {len(clusters)} clusters need {expected}")
    print_table("Spare cells by kind", ["clusters", "kind", "per cluster", "expected", "found", "status"], rows)
    for ident, roles in fir.items():
        problems = cluster_problems(block, roles, FIR_MIX, centroid(block, roles.values()))
        if problems:
            failures.add(2, f"FIR logic cluster spare_fir_{ident} is not complete: " + "; ".join(problems))


def check_full_connections(block, ident, roles, scan_enable, scan_enable_inverted, use, failures):
    stem = f"spare_{ident}"
    members = set(roles.values())
    tie_nets = {role: block.output_net(roles[role]) if role in roles else None for role in ("tie_low", "tie_high")}
    tie_low = tie_nets["tie_low"]

    def on_tie_low(name, pin):
        net = block.net_of(name, pin)
        if tie_low is None or net != tie_low:
            failures.add(3, f"{name} {pin} is on {net or 'no net'}, not on the tie_low net of {stem}")

    def on_scan_enable(name):
        net = block.net_of(name, "SE")
        if net in scan_enable or net in scan_enable_inverted and scan_enable_inverted[net] % 2 == 0:
            return
        if net in scan_enable_inverted:
            failures.add(3, f"{name} SE is on {net}, which scan_en reaches only through buffers and "
                            f"{scan_enable_inverted[net]} inverters, an odd number")
        else:
            failures.add(3, f"{name} SE is on {net or 'no net'}, which scan_en does not reach through buffers")

    domain, where = gate_domain(block, roles)
    gated_clock = None
    if "gate" in roles:
        gate = roles["gate"]
        if domain is None:
            failures.add(3, f"{gate} CLK reaches no clock root through clock buffers: it ends at {where}")
        if gate not in use.cells:
            on_tie_low(gate, "ENA")
        on_scan_enable(gate)
        gated_clock = block.net_of(gate, "GCLK")
        loads = sorted(block.loads.get(gated_clock, [])) if gated_clock else []
        expected = sorted((roles[flop], "CLK") for flop in FLOPS if flop in roles)
        if gated_clock is None or loads != expected or len(block.drivers[gated_clock]) != 1:
            shown = ", ".join(f"{inst} {pin}" for inst, pin in loads) or "nothing"
            failures.add(3, f"{gate} GCLK drives {shown}, not exactly the CLK of the two flops")
    for role in FLOPS:
        if role not in roles:
            continue
        flop = roles[role]
        if flop not in use.cells:
            on_tie_low(flop, "D")
        on_scan_enable(flop)
        if gated_clock is None or block.net_of(flop, "CLK") != gated_clock:
            failures.add(3, f"{flop} CLK is on {block.net_of(flop, 'CLK') or 'no net'}, not on the GCLK net of {stem}_gate")
        source, end, count = block.scan_source(block.net_of(flop, "SI"), inverters=True)
        if source is None or count % 2:
            also = f" (through {count} inverters it comes from {source})" if source else ""
            failures.add(3, f"{flop} SI is not driven through buffers and inverter pairs by a chain: "
                            f"it comes from {end}{also}")
        sink, count = block.scan_sink(block.net_of(flop, "QN"), inverters=True)
        if sink is None or count % 2:
            also = f" (through {count} inverters it reaches {sink})" if sink else ""
            failures.add(3, f"{flop} QN reaches no SI, lockup latch or scan_out through buffers and inverter pairs{also}")
    for role in COMBINATIONAL:
        if role not in roles or roles[role] in use.cells:
            continue
        name = roles[role]
        for pin in block.pins_of(name, "INPUT"):
            net = block.net_of(name, pin)
            if net is None or net not in tie_nets.values():
                failures.add(3, f"{name} {pin} is on {net or 'no net'}, not on a tie net of {stem}")
    check_ties(block, [roles[role] for role in ("tie_low", "tie_high") if role in roles], members, stem, failures)
    check_fixed(block, roles.values(), failures)
    return domain


def check_ties(block, ties, members, stem, failures):
    for tie in ties:
        net = block.output_net(tie)
        if net is None:
            continue
        loads = block.loads.get(net, [])
        if len(loads) > TIE_LOADS:
            failures.add(3, f"{tie} drives {len(loads)} pins, more than {TIE_LOADS}")
        strangers = sorted({inst for inst, _ in loads + block.drivers.get(net, []) if inst not in members})
        if strangers:
            failures.add(3, f"tie net {net} of {tie} carries pins of {', '.join(strangers[:3])}, outside {stem}")


def check_fixed(block, names, failures):
    for name in names:
        if block.status.get(name) != "FIXED":
            failures.add(3, f"{name} is {block.status.get(name)}, not FIXED")


def check_fir_connections(block, ident, roles, use, failures):
    stem = f"spare_fir_{ident}"
    tie_low = block.output_net(roles["tie_low"]) if "tie_low" in roles else None
    for role, name in roles.items():
        if role == "tie_low" or name in use.cells:
            continue
        for pin in block.pins_of(name, "INPUT"):
            net = block.net_of(name, pin)
            if tie_low is None or net != tie_low:
                failures.add(3, f"{name} {pin} is on {net or 'no net'}, not on the tie_low net of {stem}")
    check_ties(block, [roles["tie_low"]] if "tie_low" in roles else [], set(roles.values()), stem, failures)
    check_fixed(block, roles.values(), failures)


def check_use(block, full, fir, domains, use, failures):
    clusters = [(f"spare_{ident}", domains.get(ident), roles) for ident, roles in full.items()]
    clusters += [(f"spare_fir_{ident}", None, roles) for ident, roles in fir.items()]
    rows = []
    for stem, domain, roles in clusters:
        for role, name in roles.items():
            if role in ("tie_low", "tie_high"):
                continue
            used = name in use.cells
            combinational = role not in FLOPS and role != "gate"
            for pin in block.pins_of(name, "INPUT"):
                net = block.net_of(name, pin)
                owner = use.tie_owner(net)
                if owner is not None and owner != stem:
                    failures.add(7, f"{name} {pin} is on {net}, a tie net of {owner}")
                elif used and combinational and net is None:
                    failures.add(7, f"{name} {pin} is on no net, but {name} drives a net")
            if used:
                if combinational:
                    net = ", ".join(block.net_of(name, pin) for pin in block.pins_of(name, "OUTPUT")
                                    if block.net_of(name, pin))
                else:
                    net = block.net_of(name, "ENA" if role == "gate" else "D")
                rows.append([stem, domain or "-", kind_of(block.master(name)), name, net])
            elif role in FLOPS:
                strangers = block.off_chain_loads(block.net_of(name, "QN"))
                if strangers:
                    failures.add(7, f"{name} is unused (D on a tie net), but its QN reaches {len(strangers)} pins "
                                    f"outside the scan chain, such as {strangers[0]}")

        # Flops against their gate
        if "gate" not in roles:
            continue
        gate = roles["gate"]
        enable = block.net_of(gate, "ENA")
        used_flops = [roles[role] for role in FLOPS if role in roles and roles[role] in use.cells]
        if use.tie_role(enable) == "tie_low":
            for flop in used_flops:
                failures.add(7, f"{flop} D is on {block.net_of(flop, 'D')}, but {gate} ENA is still on the "
                                f"tie_low net {enable}")
        if gate in use.cells and not used_flops:
            failures.add(7, f"{gate} ENA is on the tie_high net {enable}, but neither flop of {stem} is used")

    if not rows:
        print("No spare is used")
        return
    print_table("Used spares", ["cluster", "domain", "kind", "instance", "D, ENA or output net"], rows)
    used = collections.Counter(row[2] for row in rows)
    spares = collections.Counter(kind_of(block.master(name)) for _, _, roles in clusters for name in roles.values())
    print_table("Used spares by kind", ["kind", "used", "spares"], [[kind, used[kind], spares[kind]] for kind in sorted(used)])
    print(f"{len(rows)} spares used in {len({row[0] for row in rows})} clusters")


def coverage(block, cells, spares, kinds, reach, rule, failures):
    # Nearest spare of every kind for every cell, with the worst cell of each kind.
    rows = []
    for kind in kinds:
        index = BucketGrid(reach)
        for name in spares:
            if kind_of(block.master(name)) == kind:
                index.add(*block.centre(name), name)
        if index.bounds is None:
            failures.add(rule, f"no spare {kind} in the DEF, so none of {len(cells)} cells has one within {reach:g} um")
            rows.append([kind, 0, "-", "-", len(cells)])
            continue
        worst = (-1.0, None, None)
        beyond = []
        for name in cells:
            distance, spare = index.nearest(*block.centre(name))[0]
            if distance > worst[0]:
                worst = (distance, name, spare)
            if distance > reach:
                beyond.append((distance, name, spare))
        beyond.sort(reverse=True)
        failures.add_list(rule, [f"{name} is {distance:.3f} um from the nearest spare {kind} ({spare}), more than {reach:g} um"
                                 for distance, name, spare in beyond],
                          f"and {{}} more cells farther than {reach:g} um from a spare {kind}")
        count = sum(1 for name in spares if kind_of(block.master(name)) == kind)
        rows.append([kind, count, f"{worst[0]:.3f}" if worst[1] else "-", worst[1] or "-", len(beyond)])
    return rows


def check_domains(block, grid, full, matched, domains, failures):
    flops = [name for name in block.cells if block.master(name).startswith("SDF") and not name.startswith("spare_")]
    flop_domain = {}
    untraced = []
    for name in flops:
        domain, where = block.trace_clock(block.net_of(name, "CLK"), through_gates=True)
        flop_domain[name] = domain
        if domain is None:
            untraced.append(f"scan flop {name} CLK reaches no clock root: it ends at {where}")
    failures.add_list(6, untraced, "and {} more scan flops whose clock reaches no root")
    index = BucketGrid(10.0)
    for name in flops:
        index.add(*block.centre(name), name)
    rows = []
    for ident, roles in full.items():
        point = matched.get(ident)
        if point is not None:
            anchor, place = (float(point["x"]), float(point["y"])), f"({point['i']}, {point['j']})"
        else:
            anchor, place = centroid(block, roles.values()), "centroid"
        votes = collections.Counter(flop_domain[name] for _, name in index.nearest(*anchor, VOTING_FLOPS))
        top = max(votes.values(), default=0)
        leaders = sorted(str(domain) for domain, count in votes.items() if count == top)
        domain = domains.get(ident)
        status = "ok" if domain is not None and votes[domain] >= DOMAIN_VOTES else "FAIL"
        if status == "FAIL":
            failures.add(6, f"spare_{ident} at {place} is in {domain or 'no domain'}, but {votes[domain] if domain else 0} "
                            f"of the {VOTING_FLOPS} nearest scan flops are, fewer than {DOMAIN_VOTES}")
        rows.append([f"spare_{ident}", place, um(anchor[0]), um(anchor[1]), domain or "-",
                     " ".join(f"{votes[name]}" for name in DOMAINS), "/".join(leaders), status])
    print_table(f"Cluster domains against the {VOTING_FLOPS} nearest scan flops (votes {' '.join(DOMAINS)})",
                ["cluster", "point", "x um", "y um", "domain", "votes", "majority", "status"], rows)
    # A cluster at no grid point is allowed only where its domain has fewer than two clusters at grid points,
    # and most of the flops around it are that domain's.
    at_points = collections.Counter(domains.get(ident) for ident in full if ident in matched)
    extras = []
    for ident in sorted(set(full) - set(matched), key=int):
        domain = domains.get(ident)
        votes = collections.Counter(flop_domain[name] for _, name in index.nearest(*centroid(block, full[ident].values()),
                                                                                    VOTING_FLOPS))
        needed = domain is not None and at_points[domain] + len([e for e in extras if domains.get(e) == domain]) < 2
        if needed and 2 * votes[domain] > VOTING_FLOPS:
            extras.append(ident)
        else:
            failures.add(2, f"spare_{ident} stands at no grid point, and its domain {domain or 'none'} needs no "
                            f"more clusters or its flops are not mostly that domain's")
    print(f"{len(matched)} clusters at grid points and {len(extras)} more in the region of a domain with fewer than two")
    if len(full) != len(grid["kept"]) + len(extras):
        failures.add(2, f"{len(full)} full clusters for {len(grid['kept'])} kept grid points and {len(extras)} more")
    count = collections.Counter(domains.values())
    print_table("Clusters per domain", ["domain", "clusters"], [[domain, count[domain]] for domain in DOMAINS]
                + ([["none", count[None]]] if count[None] else []))
    for domain in DOMAINS:
        if count[domain] < 2:
            failures.add(6, f"{domain} has {count[domain]} clusters, fewer than 2")


# REPORT

def print_worst(rule, rows, reach):
    measured = [row for row in rows if row[2] != "-"]
    if not measured:
        print(f"Worst for rule {rule}: no spare to measure against")
        return
    kind, _, distance, cell, _ = max(measured, key=lambda row: float(row[2]))
    print(f"Worst for rule {rule}: {cell} is {distance} um from a spare {kind} (limit {reach:g} um)")


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def report_grid(grid, core, macros, merge):
    print_table("Grid", ["core (um)", "columns", "rows", "pitch x um", "pitch y um", "macros"],
                [[f"({um(core[0])}, {um(core[1])}) ({um(core[2])}, {um(core[3])})", grid["columns"], grid["rows"],
                  um(grid["pitch_x"]), um(grid["pitch_y"]), len(macros)]])
    unblocked = len(grid["kept"]) - (len(grid["moved"]) - len(grid["dropped"]))
    print_table("Grid points", ["points", "unblocked", "moved and kept", "moved and dropped", "blocked, no place",
                                "kept"],
                [[grid["columns"] * grid["rows"], unblocked, len(grid["moved"]) - len(grid["dropped"]),
                  len(grid["dropped"]), len(grid["stranded"]), len(grid["kept"])]])
    rows = []
    for point in sorted(grid["moved"] + grid["stranded"], key=lambda point: (point["j"], point["i"])):
        if point["move"] is None:
            outcome = "no place"
        elif point.get("dropped_for"):
            other = point["dropped_for"]
            outcome = f"dropped, ({other['i']}, {other['j']}) within {um(merge)} um"
        else:
            outcome = "kept"
        rows.append([f"({point['i']}, {point['j']})", f"({um(point['grid'][0])}, {um(point['grid'][1])})",
                     point["move"] or "-", f"({um(point['x'])}, {um(point['y'])})", outcome])
    if rows:
        print_table("Blocked grid points", ["point", "grid x, y um", "move", "to x, y um", "outcome"], rows)
    if grid["overlapped"]:
        print(f"Note: {grid['overlapped']} grid points lie in more than one expanded macro box; "
              "their moves take the nearest candidate of all those boxes.")


def check_fir_coverage(block, grid, functional, spares, fir, failures):
    logic = {name: value for name, value in block.cells.items() if not name.startswith("spare_")
             and not block.is_macro(name) and not any(word in block.masters[value[0]]["class"] for word in PHYSICAL)}
    unit, passes = assign_units(logic, block.nets)
    squares = collections.defaultdict(lambda: [0, 0])
    fir_cells = collections.defaultdict(list)
    for name in functional:
        square = square_of(grid, block.core, *block.centre(name))
        squares[square][0] += 1
        if unit.get(name) == FIR_UNIT:
            squares[square][1] += 1
            fir_cells[square].append(name)
    fir_squares = sorted((square for square, (cells, fir_count) in squares.items() if 2 * fir_count > cells),
                         key=lambda square: (square[1], square[0]))
    checked = [name for square in fir_squares for name in fir_cells[square]]
    total = sum(len(names) for names in fir_cells.values())
    print(f"\nRule 5: FIR cells in FIR squares within {FIR_COVER_UM:g} um of a spare of each logic kind "
          f"({total} FIR cells after {passes} passes, {len(checked)} in {len(fir_squares)} FIR squares)")
    print_table("FIR squares", ["square", "functional cells", "FIR cells"],
                [[f"({i}, {j})", *squares[(i, j)]] for i, j in fir_squares])
    if not fir_squares:
        failures.add(5, "no grid square has more than half of its functional cells in the FIR")
    rows = coverage(block, checked, spares, LOGIC_KINDS, FIR_COVER_UM, 5, failures)
    print_table("Rule 5: nearest spare of each logic kind", ["kind", "spares", "worst um", "worst cell", "beyond"], rows)
    print_worst(5, rows, FIR_COVER_UM)

    # Where the logic clusters stand is only reported: the flow chose its FIR squares on its own placement.
    unblocked = {(point["i"], point["j"]): point for point in grid["kept"] if point["move"] is None}
    middles = [((point["x"] + unblocked[other]["x"]) / 2, (point["y"] + unblocked[other]["y"]) / 2)
               for (i, j), point in unblocked.items() for other in ((i + 1, j), (i, j + 1)) if other in unblocked]
    astray = []
    for ident, roles in fir.items():
        x, y = centroid(block, roles.values())
        if not any(abs(x - float(middle[0])) + abs(y - float(middle[1])) <= CLUSTER_REACH_UM for middle in middles):
            astray.append(f"spare_fir_{ident} at ({um(x)}, {um(y)})")
    print(f"{len(fir) - len(astray)} of {len(fir)} FIR logic clusters stand within {CLUSTER_REACH_UM:g} um of the "
          "middle of two unblocked grid neighbours" + (": not " + ", ".join(astray) if astray else ""))


def report_area(block):
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name in block.cells:
        width, height = block.size(name)
        if name.startswith("spare_"):
            group = "spare"
        elif block.is_macro(name):
            group = "macro"
        elif block.is_physical(name):
            group = "physical only"
        else:
            group = "functional"
        groups[group][0] += 1
        groups[group][1] += width * height
    total = sum(area for _, area in groups.values())
    rows = [[group, groups[group][0], f"{groups[group][1]:.3f}", f"{100 * groups[group][1] / total:.3f} %"]
            for group in ("functional", "spare", "physical only", "macro")]
    rows.append(["all", sum(count for count, _ in groups.values()), f"{total:.3f}", "100.000 %"])
    print_table("Area", ["cells", "count", "area um2", "share"], rows)
    spare = groups["spare"][1]
    standard = groups["functional"][1] + spare
    print(f"Spare cells: {groups['spare'][0]}, {spare:.3f} um2, {100 * spare / total:.3f} % of all cells' area, "
          f"{100 * spare / standard:.3f} % of functional and spare cells' area")


def run(options, failures):
    print(f"Spare check: {options.def_file}")
    block = Block(options.def_file, options.platform)
    pitch, merge, halo = (Fraction(str(value)) for value in (options.pitch, options.merge, options.halo))

    # GRID
    macros = sorted(name for name in block.cells if block.is_macro(name))
    boxes = []
    for name in macros:
        left, bottom, right, top = block.macro_box(name)
        boxes.append((left - halo, bottom - halo, right + halo, top + halo))
    grid = build_grid(block.core, boxes, pitch, merge)
    report_grid(grid, block.core, macros, merge)

    # CLUSTERS
    full, fir, unknown = find_clusters(block.cells)
    spares = [name for name in block.cells if name.startswith("spare_")]
    print(f"\nSpares: {len(spares)} cells, {len(full)} full clusters, {len(fir)} FIR logic clusters")

    print("\nRule 1: a complete cluster at every kept grid point")
    if not spares:
        failures.add(1, "the DEF holds no spare cells (no component is named spare_*)")
    matched = check_grid_points(block, grid, full, failures)
    print(f"{len(matched)} of {len(grid['kept'])} kept grid points have a complete cluster within {CLUSTER_REACH_UM:g} um")

    print("\nRule 2: counts by kind")
    check_counts(block, full, fir, unknown, grid, failures)

    print("\nRule 3: connections and placement status")
    scan_enable = block.scan_enable_nets()
    scan_enable_inverted = block.scan_enable_nets(inverters=True)
    if not scan_enable:
        failures.add(3, "no net is driven by port scan_en")
    before = failures.count
    use = Use(block, full, fir)
    domains = {ident: check_full_connections(block, ident, roles, scan_enable, scan_enable_inverted, use, failures)
               for ident, roles in full.items()}
    for ident, roles in fir.items():
        check_fir_connections(block, ident, roles, use, failures)
    print(f"{len(full)} full and {len(fir)} FIR logic clusters, {failures.count - before} connection failures, "
          f"scan_en reaches {len(scan_enable)} nets through buffers")

    # COVERAGE
    functional = [name for name in block.cells
                  if not name.startswith("spare_") and not block.is_macro(name) and not block.is_physical(name)]
    print(f"\nRule 4: every functional cell within {COVER_UM:g} um of a spare of each kind ({len(functional)} cells)")
    rows = coverage(block, functional, spares, list(mix_counts(FULL_MIX)), COVER_UM, 4, failures)
    print_table("Rule 4: nearest spare of each kind", ["kind", "spares", "worst um", "worst cell", "beyond"], rows)
    print_worst(4, rows, COVER_UM)
    check_fir_coverage(block, grid, functional, spares, fir, failures)

    print("\nRule 6: domains")
    check_domains(block, grid, full, matched, domains, failures)

    print("\nRule 7: used spares")
    check_use(block, full, fir, domains, use, failures)
    report_area(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch target in um")
    parser.add_argument("--merge", type=float, required=True, help="drop distance of moved points in um")
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--report", help="a copy of the report")
    options = parser.parse_args()

    report = open(options.report, "w") if options.report else None
    if report:
        sys.stdout = Tee(sys.__stdout__, report)
    failures = Failures()
    stopped = True
    try:
        run(options, failures)
        stopped = False
    except InputError as error:
        failures.add("input", str(error))
    except Exception:
        traceback.print_exc(file=sys.stdout)
        failures.add("input", "the check stopped on the error above")
    rules = [1, 2, 3, 4, 5, 6, 7] + sorted(rule for rule in failures.by_rule if not isinstance(rule, int))
    print_table("Failures by rule", ["rule", "failures"],
                [[rule, failures.by_rule[rule] or ("not run" if stopped else 0)] for rule in rules])
    print()
    print("Spare check: PASS" if failures.count == 0 else f"Spare check: FAIL ({failures.count} failures)")
    if report:
        sys.stdout = sys.__stdout__
        report.close()
    return 0 if failures.count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
