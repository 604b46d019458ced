#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

BOUND = 9
EXPECTED = 7
SCAN_PINS = {"SI", "SE"}


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_statements(source):
    start = 0
    quoted = False
    for index, character in enumerate(source):
        if character == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif character in "{;}":
            yield character, source[start:index].strip()
            start = index + 1


def read_liberty(path, cells):
    with open_text(path) as text:
        source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
    source = source.replace("\\\n", " ")
    header = re.compile(r"^(\w+)\s*\((.*)\)$", re.S)
    attribute = re.compile(r"^(\w+)\s*:\s*(.*)$", re.S)
    stack = []
    cell = pin = timing = None
    for mark, text in liberty_statements(source):
        if mark == "{":
            match = header.match(text)
            kind = match.group(1) if match else "group"
            name = match.group(2).strip().strip('"') if match else ""
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "combinational": set(), "launch": set(), "checked": set()})
            elif kind in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                pin = name
                cell["pins"].setdefault(pin, "input")
            elif kind == "timing" and pin is not None:
                timing = {"related": [], "type": "combinational"}
        elif mark == ";":
            match = attribute.match(text)
            if not match or cell is None:
                continue
            key, value = match.group(1), match.group(2).strip().strip('"')
            if timing is not None and stack[-1] == "timing":
                if key == "related_pin":
                    timing["related"] = value.split()
                elif key == "timing_type":
                    timing["type"] = value
            elif key == "direction" and pin is not None and stack[-1] in ("pin", "bus"):
                cell["pins"][pin] = value
        else:
            kind = stack.pop() if stack else None
            if kind == "timing" and timing is not None:
                for related in timing["related"]:
                    if timing["type"].startswith(("combinational", "three_state")):
                        cell["combinational"].add((related, pin))
                    elif timing["type"] in ("rising_edge", "falling_edge"):
                        cell["launch"].add(pin)
                    elif timing["type"].startswith(("setup", "recovery")):
                        cell["checked"].add(pin)
                timing = None
            elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                pin = None
            elif kind == "cell":
                cell = None


def default_libraries():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    found = glob.glob(os.path.join(platform, "asap7sc7p5t_*_SS_*.lib*"))
    found += glob.glob(os.path.join(platform, "fakeram*.lib"))
    return sorted(found)


# NETLIST
def parse_module(body):
    widths = {}
    for kind, range_text, names in re.findall(r"\b(input|output|inout|wire)\s*(\[[^\]]*\])?\s*([^;]*);", body):
        bits = None
        if range_text:
            high, low = (int(value) for value in range_text.strip("[]").split(":"))
            bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        for net in names.replace("\n", " ").split(","):
            net = net.strip().lstrip("\\").strip()
            if net:
                widths[net] = bits

    def expand(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            nets = []
            for part in split_top(expression[1:-1]):
                nets.extend(expand(part))
            return nets
        if re.match(r"^\d*'[bhd]", expression) or not expression:
            return [None] * max(1, int(expression.split("'")[0] or 1)) if expression else []
        expression = expression.lstrip("\\").strip()
        if expression in widths and widths[expression]:
            return [expression + bit for bit in reversed(widths[expression])]
        return [expression]

    aliases = []
    for left, right in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", body, flags=re.S):
        aliases.extend(zip(expand(left), expand(right)))

    instances = []
    statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S)
    for cell, instance, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = expand(expression)
        instances.append((cell, instance.lstrip("\\"), pins))
    return widths, expand, aliases, instances


def read_netlist(path, top):
    with open_text(path) as text:
        source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
    source = re.sub(r"//[^\n]*", "", source)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", source, flags=re.S))
    if top not in modules:
        sys.exit(f"{path}: no module {top}")
    parsed = {name: parse_module(body) for name, body in modules.items()}

    # Kept modules are flattened, their nets named below the instance.
    aliases = {}
    instances = []

    def flatten(name, prefix, outside):
        widths, expand, local_aliases, local_instances = parsed[name]

        def rename(net):
            if net is None:
                return None
            return outside.get(net, prefix + net)

        for target, source_net in local_aliases:
            if target is not None and source_net is not None:
                aliases[rename(target)] = rename(source_net)
        for cell, instance, pins in local_instances:
            renamed = {pin: [rename(net) for net in nets] for pin, nets in pins.items()}
            if cell in parsed:
                inner = {}
                child_widths, child_expand = parsed[cell][0], parsed[cell][1]
                for pin, nets in renamed.items():
                    for port_bit, net in zip(child_expand(pin), nets):
                        if net is not None:
                            inner[port_bit] = net
                flatten(cell, prefix + instance + "/", inner)
            else:
                instances.append((cell, prefix + instance, {pin: [net for net in nets if net] for pin, nets in renamed.items()}))

    flatten(top, "", {})
    return parsed[top][0], aliases, instances


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


# STAGES
def stage_graph(cells, aliases, instances):
    edges = collections.defaultdict(list)
    unknown = set()
    for target, source in aliases.items():
        edges[source].append((target, 0))
    for cell_name, instance, pins in instances:
        cell = cells.get(cell_name)
        if cell is None:
            unknown.add(cell_name)
            continue
        for related, output in cell["combinational"]:
            for source in pins.get(related, []):
                for target in pins.get(output, []):
                    edges[source].append((target, 0))
        for output in cell["launch"]:
            for data_pin in cell["checked"] - SCAN_PINS:
                for source in pins.get(data_pin, []):
                    for target in pins.get(output, []):
                        edges[source].append((target, 1))
    return edges, unknown


def stages_from(edges, starts):
    distance = {net: 0 for net in starts}
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        for target, weight in edges.get(net, []):
            reached = distance[net] + weight
            if reached < distance.get(target, sys.maxsize):
                distance[target] = reached
                if weight:
                    queue.append(target)
                else:
                    queue.appendleft(target)
    return distance


def port_bits(widths, names):
    bits = []
    for name in names:
        if name not in widths:
            sys.exit(f"the netlist has no port {name}")
        bits.extend([name + bit for bit in widths[name]] if widths[name] else [name])
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="orxeq")
    parser.add_argument("--lib", nargs="*", default=None)
    parser.add_argument("--expect", type=int, default=EXPECTED)
    parser.add_argument("--bound", type=int, default=BOUND)
    options = parser.parse_args()

    cells = {}
    libraries = options.lib if options.lib else default_libraries()
    if not libraries:
        sys.exit("no Liberty files found")
    for library in libraries:
        read_liberty(library, cells)

    widths, aliases, instances = read_netlist(options.netlist, options.top)
    edges, unknown = stage_graph(cells, aliases, instances)
    if unknown:
        sys.exit("cells without a Liberty model: " + " ".join(sorted(unknown)))

    # DATA AND VALID
    failures = []
    figures = {}
    for label, inputs, outputs in (("samples", ["obs_i", "obs_q"], ["eq_i", "eq_q"]),
                                   ("valid", ["obs_valid"], ["eq_valid"])):
        distance = stages_from(edges, port_bits(widths, inputs))
        counts = {}
        for bit in port_bits(widths, outputs):
            counts[bit] = distance.get(bit)
        missing = sorted(bit for bit, count in counts.items() if count is None)
        if missing:
            failures.append(f"{label}: no path to {' '.join(missing)}")
            continue
        values = sorted(set(counts.values()))
        figures[label] = values
        print(f"{label}: {' '.join(inputs)} to {' '.join(outputs)}: {values[0]} to {values[-1]} register stages over {len(counts)} output bits")
        if len(values) > 1:
            spread = ", ".join(f"{bit}={count}" for bit, count in sorted(counts.items()) if count != values[0])
            failures.append(f"{label}: the stages differ between output bits ({spread})")
        if values[-1] > options.bound:
            failures.append(f"{label}: {values[-1]} stages, over the bound of {options.bound}")

    if "samples" in figures and "valid" in figures and figures["samples"][0] != figures["valid"][0]:
        failures.append(f"eq_valid takes {figures['valid'][0]} stages and the samples {figures['samples'][0]}")
    if "samples" in figures and figures["samples"][0] != options.expect:
        failures.append(f"the samples take {figures['samples'][0]} stages, the testbench measures {options.expect}")

    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print(f"PASS latency {figures['samples'][0]} cycles, constant, bound {options.bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
