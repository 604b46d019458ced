#!/usr/bin/env python3
"""Add a metal-only release's unused spare flops and their clock gates to the synthesized netlist.

The equivalence check pairs every register of the final netlist with one of the reference. The spare flops
that no change took hold no register of the RTL, so the reference gets them as the final netlist has them:
the same names, D and enable on the same constants, scan enable on scan_en, and each gate clocked by the net
that clocks, in the synthesized netlist, a register on the same clock net as the gate in the final one.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}


class Failure(Exception):
    pass


def read(path):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return text, cells, loads, drivers


def constant(net, cells, drivers):
    driver = drivers.get(net)
    if driver is None:
        return None
    cell = cells[driver[0]][0]
    if cell.startswith("TIELO"):
        return "1'b0"
    if cell.startswith("TIEHI"):
        return "1'b1"
    return None


def sibling_register(net, cells, loads, drivers):
    """A register of the design on the clock net, or on a net joined to it by clock buffers."""
    seen = set()
    queue = collections.deque([net])
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell = cells[name][0]
            if pin == "CLK" and cell.startswith(("SDF", "DFF")) and not name.startswith("spare_"):
                return name
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if cell.startswith("BUF"):
                queue.append(pins["Y"])
        driver = drivers.get(net)
        if driver and cells[driver[0]][0].startswith("BUF"):
            queue.append(cells[driver[0]][1]["A"])
    raise Failure(f"no register shares the clock net {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="netlist of the patched RTL")
    parser.add_argument("final", help="final netlist of the metal-only release")
    parser.add_argument("output")
    options = parser.parse_args()

    synth_text, synth_cells, _, _ = read(options.synth)
    _, cells, loads, drivers = read(options.final)

    # UNUSED SPARE FLOPS
    flops = {}
    for name, (cell, pins) in cells.items():
        if re.fullmatch(r"spare_\d+_flop_\d", name):
            value = constant(pins.get("D", ""), cells, drivers)
            if value is not None:
                flops[name] = value
    if not flops:
        raise Failure(f"{options.final}: no unused spare flop")

    # THEIR GATES
    lines = ["", "  // Unused spare flops and their clock gates, as the final netlist has them"]
    gates = sorted({re.sub(r"_flop_\d$", "_gate", name) for name in flops}, key=lambda n: int(n.split("_")[1]))
    for gate in gates:
        cell, pins = cells[gate]
        enable = constant(pins["ENA"], cells, drivers)
        if enable is None:
            raise Failure(f"{gate}: its enable {pins['ENA']} is on no tie cell")
        register = sibling_register(pins["CLK"], cells, loads, drivers)
        if register not in synth_cells:
            raise Failure(f"{register}, on {gate}'s clock net, is not in {options.synth}")
        clock = synth_cells[register][1]["CLK"]
        lines.append(f"  wire {gate}_clock;")
        lines.append(f"  {cell} {gate} (.CLK({clock}), .ENA({enable}), .SE(scan_en), .GCLK({gate}_clock));")
        print(f"{gate}: enable {enable}, clocked as {register}")
    for name in sorted(flops, key=lambda n: [int(part) for part in re.findall(r"\d+", n)]):
        cell = cells[name][0]
        gate = re.sub(r"_flop_\d$", "_gate", name)
        lines.append(f"  {cell} {name} (.CLK({gate}_clock), .D({flops[name]}), .SE(scan_en), .SI(1'b0), .QN());")
    print(f"{len(flops)} unused spare flops behind {len(gates)} gates")

    end = synth_text.rindex("endmodule")
    with open(options.output, "w") as stream:
        stream.write(synth_text[:end] + "\n".join(lines) + "\n" + synth_text[end:])


if __name__ == "__main__":
    try:
        main()
    except (Failure, KeyError) as error:
        sys.exit(f"equiv_reference: FAIL {error}")
