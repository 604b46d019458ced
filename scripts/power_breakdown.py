#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# INPUTS

def read_report(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        figures = json.load(handle)["figures"]
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for key in keys:
        if key not in figures:
            fail(f"report.json has no figure {key}")
    return figures


def read_power_table(path, header, state=None):
    rows = {}
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header {first} is not {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                values = [float(value) for value in fields[-4:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures {fields[-4:]}")
            if state is not None:
                if fields[2] != state:
                    continue
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                fail(f"{path}:{number}: unparsed activity line")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need(path), "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
            start = cell.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            pins = directions.setdefault(cell.group(1), {})
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*?direction\s*:\s*"?(\w+)"?', body):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = bus.group(2)
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    ports = {}
    cells = {}
    statement = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^\s(){}]*)\s*\)")
    for raw in text.split(";"):
        body = raw.strip()
        if not body or body.startswith("module") or body == "endmodule":
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        head = body.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            for name in body.split(None, 1)[1].replace("\n", " ").split(","):
                name = name.strip()
                bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", name)
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{unescape(bus.group(3))}[{bit}]"] = head
                else:
                    ports[unescape(name)] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not handled ({body[:60]})")
        match = statement.match(body)
        if not match:
            fail(f"{path}: unparsed statement '{body[:80]}'")
        cell_type, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        if connection.sub("", pins_text).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {name}")
        for pin, net in connection.findall(pins_text):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit.strip()) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        if cell_type not in directions:
            fail(f"{path}: cell type {cell_type} of {name} has no Liberty view")
        cells[name] = (cell_type, pins)
    if not cells:
        fail(f"{path}: no instances")
    return ports, cells


# CONNECTIVITY

class Design:
    def __init__(self, ports, cells, directions):
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.sinks[name].append(("port", name))
        for name, (cell_type, pins) in cells.items():
            table = directions[cell_type]
            inputs, outputs = {}, {}
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = table.get(pin, table.get(base))
                if direction is None:
                    fail(f"pin {pin} of {cell_type} ({name}) has no direction in Liberty")
                if direction == "output":
                    outputs[pin] = net
                    self.driver[net] = (name, pin)
                else:
                    inputs[pin] = net
                    self.sinks[net].append((name, pin))
            self.inputs[name] = inputs
            self.outputs[name] = outputs


def cell_kind(cell_type):
    if cell_type.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "filler"
    if cell_type.startswith("TIE"):
        return "tie"
    if cell_type.startswith("fakeram"):
        return "sram"
    if cell_type.startswith("ICG"):
        return "icg"
    if cell_type.startswith(("SDF", "DFF", "ASYNC_DFF")):
        return "flop"
    if cell_type.startswith("DLL") or cell_type.startswith("DHL"):
        return "latch"
    if cell_type.startswith(("BUF", "HB")):
        return "buffer"
    if cell_type.startswith("INV"):
        return "inverter"
    return "logic"


def clock_network(design, kinds):
    # Walk back from every clock pin of a flop, latch, gate or SRAM through the cells that carry the clock.
    clock_pins = {"CLK", "clk"}
    network = set()
    roots = set()
    stack = []
    for name, inputs in design.inputs.items():
        if kinds[name] in ("flop", "latch", "icg", "sram"):
            for pin, net in inputs.items():
                if pin in clock_pins:
                    stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            continue
        cell, _ = source
        if cell == "port":
            roots.add(net)
            continue
        kind = kinds[cell]
        if kind in ("flop", "latch", "sram", "tie"):
            continue
        network.add(cell)
        for pin, upstream in design.inputs[cell].items():
            if kind == "icg" and pin != "CLK":
                continue
            stack.append(upstream)
    return network, roots, seen


def clock_fanout(design, kinds, network, start):
    # Clock cells, flops and SRAMs that a gate's output reaches through the clock network.
    flops, srams, cells = set(), set(), set()
    stack = list(design.outputs[start].values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in design.sinks.get(net, []):
            if cell == "port":
                continue
            kind = kinds[cell]
            if kind in ("flop", "latch") and pin == "CLK":
                flops.add(cell)
            elif kind == "sram" and pin == "clk":
                srams.add(cell)
            elif cell in network and not (kind == "icg" and pin != "CLK"):
                cells.add(cell)
                stack.extend(design.outputs[cell].values())
    return flops, srams, cells


# UNITS

UNIT_PREFIXES = [
    (r"u_ingress\.", "ingress"),
    (r"u_wl_fir\.g_tap\[\d+\]\.", "FIR taps"),
    (r"u_wl_fir\.", "FIR sum and output"),
    (r"u_tap_manager\.", "tap manager"),
    (r"u_capture\.", "capture"),
    (r"u_kalman\.", "Kalman engine"),
    (r"u_(apb_regs|obs_regs|tap_link)\.", "APB (apb_regs, obs_regs, tap_link)"),
    (r"u_clock_ctrl\.", "clock control"),
    (r"spare_", "spare cells"),
    (r"scan_", "scan chain ports and lockups"),
]
UNIT_ORDER = [unit for _, unit in UNIT_PREFIXES[:-1]] + ["clock tree", UNIT_PREFIXES[-1][1]]


def named_unit(name):
    for pattern, unit in UNIT_PREFIXES:
        if re.match(pattern, name):
            return unit
    return None


def assign_units(design, kinds, network):
    unit = {}
    for name in design.cells:
        if kinds[name] == "filler":
            continue
        if name in network:
            unit[name] = named_unit(name) or "clock tree"
            continue
        found = named_unit(name)
        if found:
            unit[name] = found
    how = {name: "name" for name in unit}

    # Spare cells give no votes, or a spare flop takes the scan-link buffers in front of it and the
    # functional inverter that drives them.
    def spread(frontier, step, label):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                if unit[cell] in ("clock tree", "spare cells"):
                    continue
                for neighbour in step(cell):
                    if neighbour not in unit and kinds[neighbour] != "filler":
                        votes[neighbour][unit[cell]] += 1
            frontier = []
            for cell, counter in votes.items():
                best = max(counter.values())
                unit[cell] = sorted(choice for choice, count in counter.items() if count == best)[0]
                how[cell] = label
                frontier.append(cell)

    def drivers(cell):
        for net in design.inputs[cell].values():
            source = design.driver.get(net)
            if source and source[0] != "port":
                yield source[0]

    def loads(cell):
        for net in design.outputs[cell].values():
            for sink, _ in design.sinks.get(net, []):
                if sink != "port":
                    yield sink

    spread([name for name in unit], drivers, "fan-out")
    spread([name for name in unit], loads, "fan-in")
    return unit, how


# ROLES

def two_input_one_net(design, name):
    nets = list(design.inputs[name].values())
    return len(nets) != len(set(nets))


def roles(design, kinds, network, power):
    role = {}
    for name, (cell_type, _) in design.cells.items():
        kind = kinds[name]
        if name.startswith("spare_"):
            role[name] = "spare cell"
        elif kind == "filler":
            role[name] = "filler, decap and tap"
        elif kind == "sram":
            role[name] = "SRAM model"
        elif kind in ("flop", "latch"):
            role[name] = "flop and latch"
        elif kind == "icg":
            role[name] = "clock gate (ICG)"
        elif name in network:
            role[name] = "clock buffer" if kind in ("buffer", "inverter") else "clock logic (OR, mux)"
        elif name.startswith("hold"):
            role[name] = "hold buffer"
        elif name.startswith(("rebuffer", "split", "load_slew", "wire", "max_")):
            role[name] = "repair buffer"
        elif name.startswith(("input", "output")) or name.startswith("scan_") and kind == "buffer":
            role[name] = "port buffer"
        elif kind == "tie":
            role[name] = "tie"
        elif two_input_one_net(design, name):
            role[name] = "two inputs on one net"
        elif name.startswith("remap"):
            role[name] = "remapped logic"
        elif kind in ("buffer", "inverter"):
            role[name] = "other buffer and inverter"
        else:
            role[name] = "other logic"
    return role


def hold_mode(design, kinds, name):
    # Follow the buffer chain to the first real loads. A chain that ends only at scan inputs is there for shift.
    stack = list(design.outputs[name].values())
    seen = set()
    endpoints = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in design.sinks.get(net, []):
            if cell == "port":
                endpoints.add("scan" if net.startswith("scan_out") else "func")
            elif kinds[cell] == "buffer":
                stack.extend(design.outputs[cell].values())
            elif kinds[cell] in ("flop", "latch") and pin == "SI":
                endpoints.add("scan")
            elif kinds[cell] == "latch" or cell.startswith("scan_"):
                endpoints.add("scan")
            else:
                endpoints.add("func")
    if not endpoints:
        return "no load"
    return "scan shift" if endpoints == {"scan"} else "functional"


def root_net(design, kinds, net):
    while True:
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            return net
        cell = source[0]
        if kinds[cell] != "buffer" or len(design.inputs[cell]) != 1:
            return net
        net = next(iter(design.inputs[cell].values()))


def pin_activity(design, activity, net):
    source = design.driver.get(net)
    if source is None:
        return None
    cell, pin = source
    return activity.get(net if cell == "port" else f"{cell}.{pin}")


def bank_name(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", base)


def find_enables(design, kinds, activity, flops):
    # The enable of a DFFE bit is the select of the mux on D that feeds back its own output.
    candidates = collections.defaultdict(collections.Counter)
    bits = collections.Counter()
    for name in flops:
        bank = bank_name(name)
        bits[bank] += 1
        pins = design.cells[name][1]
        output = pins.get("QN") or pins.get("Q")
        data = pins.get("D")
        if not output or not data:
            continue
        source = design.driver.get(root_net(design, kinds, data))
        if not source or source[0] == "port":
            continue
        mux = source[0]
        inputs = {root_net(design, kinds, net) for net in design.inputs[mux].values()}
        feedback = {root_net(design, kinds, output)}
        for sink, _ in design.sinks.get(output, []):
            if sink != "port" and kinds[sink] == "inverter":
                feedback |= {root_net(design, kinds, net) for net in design.outputs[sink].values()}
        if not inputs & feedback:
            continue
        for net in inputs - feedback:
            candidates[bank][net] += 1
    enables = {}
    for bank, counter in candidates.items():
        net, count = counter.most_common(1)[0]
        if bits[bank] > 1 and count * 2 > bits[bank] and (len(counter) == 1 or counter.most_common(2)[1][1] < count):
            enables[bank] = (net, pin_activity(design, activity, net))
    return enables


# TABLES

def mw(value):
    return f"{value * 1e3:8.3f}"


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of the design")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--limits", required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--flops", help="flop power with still data, from power_breakdown_clock.tcl")
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    parser.add_argument("--watch", default=r"(obs_valid|busy|write_valid|capture_valid|active|loaded)")
    args = parser.parse_args()

    figures = read_report(args.signoff)
    power = read_power_table(os.path.join(args.signoff, "power", "instances.tsv"),
                             ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    with open(need(args.limits), "rb") as handle:
        budget_mw = tomllib.load(handle)["power"]["macro_mw"]
    macro_libs = sorted(glob.glob(os.path.join(args.signoff, "power", "macro*.lib")))
    directions = read_directions(args.liberty + macro_libs)
    ports, cells = read_netlist(args.netlist, directions)
    design = Design(ports, cells, directions)
    tolerance = args.tolerance_mw * 1e-3

    # reconcile with the sign-off
    missing = set(cells) - set(power)
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in the power table, e.g. {sorted(missing)[:3]}")
    physical = set(power) - set(cells)
    for name in physical:
        if cell_kind(power[name][0]) != "filler" or power[name][4] != 0.0:
            fail(f"{name} ({power[name][0]}) is in the power table only and is not a zero-power filler")
    for name, (_, internal, switching, leakage, total) in power.items():
        if abs(internal + switching + leakage - total) > 1e-9:
            fail(f"{name}: internal + switching + leakage is not total")
    sums = [sum(row[index] for row in power.values()) for index in range(1, 5)]
    for value, key in zip(sums, ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(value - figures[key] * 1e-3) > tolerance:
            fail(f"instance {key} {value * 1e3:.3f} mW against report {figures[key]:.3f} mW")
    kinds = {name: cell_kind(cell_type) for name, (cell_type, _) in cells.items()}
    srams = [name for name in cells if kinds[name] == "sram"]
    budget = 0.0
    for name in srams:
        cell_type = cells[name][0]
        if cell_type not in budget_mw:
            fail(f"SRAM {name} ({cell_type}) has no power.macro_mw")
        budget += budget_mw[cell_type] * 1e-3
    model = sum(power[name][4] for name in srams)
    if abs(sums[3] + budget - figures["power_mw"] * 1e-3) > tolerance:
        fail(f"instances {sums[3] * 1e3:.3f} + SRAM budget {budget * 1e3:.3f} mW is not power_mw {figures['power_mw']:.3f}")
    if abs(model + budget - figures["macro_power_mw"] * 1e-3) > tolerance:
        fail(f"SRAM models {model * 1e3:.3f} + budget {budget * 1e3:.3f} mW is not macro_power_mw")
    parts = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["macro_power_mw"]
    if abs(parts - figures["power_mw"]) > args.tolerance_mw:
        fail("report groups do not add up to power_mw")
    logic_total = sums[3] - model
    print(f"power_mw {figures['power_mw']:.3f} = instances {sums[3] * 1e3:.3f} + SRAM budget {budget * 1e3:.3f} "
          f"({len(srams)} SRAMs: {', '.join(f'{k} {v} mW' for k, v in sorted(budget_mw.items()))})")
    print(f"SRAM models {model * 1e3:.3f} mW, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"non-SRAM {logic_total * 1e3:.3f} mW")

    network, roots, clock_nets = clock_network(design, kinds)
    units, how = assign_units(design, kinds, network)
    role = roles(design, kinds, network, power)

    # units
    rows = []
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in cells:
        if kinds[name] in ("filler", "sram"):
            continue
        entry = table[units.get(name, "no unit")]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[name][index + 1]
    # The row of cells without a unit stands in every table, with 0 cells where there are none, so that two
    # releases' tables name the same units for scripts/power_compare.py.
    order = UNIT_ORDER + ["no unit"]
    check = 0.0
    for unit in order:
        count, internal, switching, leakage, total = table.get(unit, [0, 0.0, 0.0, 0.0, 0.0])
        check += total
        rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(total), f"{100 * total / logic_total:5.1f}"])
    rows.append(["SRAMs, models", len(srams), "", "", "", mw(model), ""])
    rows.append(["SRAMs, budget", len(srams), "", "", "", mw(budget), ""])
    rows.append(["total", "", mw(sums[0] - sum(power[n][1] for n in srams)), mw(sums[1] - sum(power[n][2] for n in srams)),
                 mw(sums[2] - sum(power[n][3] for n in srams)), mw(check + model + budget), ""])
    if abs(check + model + budget - figures["power_mw"] * 1e-3) > tolerance:
        fail("unit rows do not add up to power_mw")
    print_table("Power by unit, mW (share of non-SRAM power, %)",
                ["unit", "cells", "internal", "switching", "leakage", "total", "share"], rows)
    given = collections.Counter(how.values())
    unnamed = [name for name in cells if kinds[name] != "filler" and how.get(name) != "name"]
    print(f"units: {given['name']} cells by name, {given['fan-out']} by fan-out, {given['fan-in']} by fan-in, "
          f"{len([n for n in unnamed if n not in units])} without a unit")

    # groups
    flops = [name for name in cells if kinds[name] in ("flop", "latch")]
    flop_total = [sum(power[n][index] for n in flops) for index in range(1, 5)]
    clock_cells = [name for name in network]
    clock_total = [sum(power[n][index] for n in clock_cells) for index in range(1, 5)]
    pin_part = None
    if args.flops:
        workload = read_power_table(args.flops, ["instance", "cell", "state", "internal_w", "switching_w", "leakage_w", "total_w"], "workload")
        still = read_power_table(args.flops, ["instance", "cell", "state", "internal_w", "switching_w", "leakage_w", "total_w"], "still")
        if set(still) != set(flops):
            fail(f"{args.flops}: {len(set(still) ^ set(flops))} flops differ from the netlist's")
        for name in flops:
            if abs(workload[name][4] - power[name][4]) > 1e-9:
                fail(f"{args.flops}: {name} reads {workload[name][4]} W at the workload, the sign-off {power[name][4]} W")
        pin_part = {name: still[name][1] + still[name][2] for name in flops}
    rows = []
    group_sum = 0.0
    if pin_part is not None:
        pin = sum(pin_part.values())
        rows.append(["clock network: buffers, gates, clock logic", len(clock_cells)] + [mw(v) for v in clock_total])
        rows.append(["clock network: flop clock pins (estimate)", len(flops), mw(pin), mw(0), mw(0), mw(pin)])
        rows.append(["sequential: rest of flop power", len(flops), mw(flop_total[0] - pin), mw(flop_total[1]),
                     mw(flop_total[2]), mw(flop_total[3] - pin)])
        group_sum += clock_total[3] + flop_total[3]
    else:
        rows.append(["clock network: buffers, gates, clock logic", len(clock_cells)] + [mw(v) for v in clock_total])
        rows.append(["sequential: flops, clock pins not split", len(flops)] + [mw(v) for v in flop_total])
        group_sum += clock_total[3] + flop_total[3]
    other = [name for name in cells if kinds[name] not in ("filler", "sram", "flop", "latch") and name not in network]
    other_total = [sum(power[n][index] for n in other) for index in range(1, 5)]
    rows.append(["combinational", len(other)] + [mw(v) for v in other_total])
    rows.append(["SRAMs, models (estimate)", len(srams)] + [mw(sum(power[n][index] for n in srams)) for index in range(1, 5)])
    rows.append(["SRAMs, budget", len(srams), "", "", "", mw(budget)])
    group_sum += other_total[3] + model + budget
    rows.append(["total", "", mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(group_sum)])
    if abs(group_sum - figures["power_mw"] * 1e-3) > tolerance:
        fail("group rows do not add up to power_mw")
    print_table("Power by group and kind, mW", ["group", "cells", "internal", "switching", "leakage", "total"], rows)
    print(f"sign-off groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
          f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f} mW")
    print(f"clock roots: {', '.join(sorted(roots))}")

    # roles
    rows = []
    by_role = collections.defaultdict(list)
    for name, value in role.items():
        by_role[value].append(name)
    for value in sorted(by_role, key=lambda key: -sum(power[n][4] for n in by_role[key])):
        members = by_role[value]
        rows.append([value, len(members)] + [mw(sum(power[n][index] for n in members)) for index in range(1, 5)])
    print_table("Cells by role, mW", ["role", "cells", "internal", "switching", "leakage", "total"], rows)

    modes = collections.defaultdict(list)
    for name in by_role["hold buffer"]:
        modes[hold_mode(design, kinds, name)].append(name)
    rows = [[mode, len(names), mw(sum(power[n][4] for n in names))] for mode, names in sorted(modes.items())]
    print_table("Hold buffers by the mode that needs them (loads at the end of their chain)", ["mode", "cells", "total"], rows)

    repair = collections.defaultdict(list)
    for name in by_role["repair buffer"] + by_role["port buffer"]:
        repair[re.sub(r"_?\d+$", "", name)].append(name)
    rows = [[prefix, len(names), mw(sum(power[n][4] for n in names))] for prefix, names in sorted(repair.items())]
    print_table("Repair and port buffers by name", ["name", "cells", "total"], rows)

    doubled = collections.defaultdict(list)
    for name in by_role["two inputs on one net"]:
        doubled[cells[name][0]].append(name)
    rows = [[cell_type, len(names), mw(sum(power[n][4] for n in names))]
            for cell_type, names in sorted(doubled.items(), key=lambda item: -len(item[1]))]
    rows.append(["total", len(by_role["two inputs on one net"]), mw(sum(power[n][4] for n in by_role["two inputs on one net"]))])
    print_table("Gates with two inputs on one net", ["cell", "cells", "total"], rows)

    # clock gates
    rows = []
    for name in sorted(n for n in cells if kinds[n] == "icg"):
        behind, sram_behind, tree = clock_fanout(design, kinds, network, name)
        enable = activity.get(f"{name}.ENA")
        pins = sum(pin_part[n] for n in behind) if pin_part else 0.0
        rows.append([name, cells[name][0], len(behind), len(sram_behind), len(tree), mw(sum(power[n][4] for n in tree)),
                     mw(pins), f"{enable[1]:.4f}" if enable else "none", f"{enable[0]:.4g}" if enable else ""])
    print_table("Clock gates: flops behind, clock cells and their power, flops' clock-pin power, ENA duty and rate",
                ["gate", "cell", "flops", "SRAMs", "clock cells", "tree", "flop pins", "ENA duty", "ENA rate/s"], rows)
    gated = set()
    for name in cells:
        if kinds[name] == "icg":
            gated |= clock_fanout(design, kinds, network, name)[0]
    print(f"flops behind no clock gate: {len(set(flops) - gated)} of {len(flops)}")

    watch = re.compile(args.watch)
    rows = []
    for name in sorted(activity):
        if "." in name and not name.endswith((".QN", ".Q")):
            continue
        if "." not in name and name in ports and watch.search(name) or "." in name and watch.search(name.rsplit(".", 1)[0]):
            rate, duty = activity[name]
            rows.append([name, f"{rate:.4g}", f"{duty:.4f}"])
    print_table("Workload activity of watched registers and ports (QN is inverted)", ["pin", "rate/s", "duty"], rows[:80])

    # enable banks
    dffe = [name for name in flops if "$_DFFE_" in name]
    enables = find_enables(design, kinds, activity, dffe)
    banks = collections.defaultdict(list)
    for name in dffe:
        banks[bank_name(name)].append(name)
    rows = []
    for bank, names in sorted(banks.items(), key=lambda item: -sum(power[n][4] for n in item[1])):
        total = sum(power[n][4] for n in names)
        pins = sum(pin_part[n] for n in names) if pin_part else 0.0
        enable = enables.get(bank)
        duty = f"{enable[1][1]:.4f}" if enable and enable[1] else "not found"
        rows.append([bank, len(names), mw(total), mw(pins), duty, enable[0] if enable else ""])
    rows.append(["total", len(dffe), mw(sum(power[n][4] for n in dffe)),
                 mw(sum(pin_part[n] for n in dffe)) if pin_part else "", "", ""])
    print_table("Enable banks ($_DFFE_ registers): bits, flop power, clock-pin part, select-net duty",
                ["bank", "bits", "flops", "clock pins", "select duty", "select net"], rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
