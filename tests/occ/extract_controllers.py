#!/usr/bin/env python3
import argparse
import re
import sys

MODEL = re.compile(r"^module\s+(\w+?)_ASAP7_75t_R\s*\(.*?\);(.*?)^endmodule", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# RTL ports of clock_ctrl against the netlist's cells
INPUTS = ["clk_obs", "clk_kal", "pclk", "scan_clk", "scan_en", "test_mode", "test_occ_sel",
          "rst_obs_n", "rst_kal_n", "rst_apb_n"]
OUTPUTS = [
    ("obs_clk", "u_clock_ctrl.u_occ_obs.u_clock_or", "Y"),
    ("kal_clk", "u_clock_ctrl.u_occ_kal.u_clock_or", "Y"),
    ("apb_clk", "u_clock_ctrl.u_pclk_mux.u_clock_or", "Y"),
    ("obs_rst", "u_clock_ctrl.u_obs_reset.retime_stage2$_DFF_P_", "QN"),
    ("kal_rst", "u_clock_ctrl.u_kal_reset.retime_stage2$_DFF_P_", "QN"),
    ("apb_rst", "u_clock_ctrl.u_apb_reset.retime_stage2$_DFF_P_", "QN"),
]

# Synthesis keeps every register in its own polarity, so a QN pin carries the complement.
INVERTED_PINS = {"QN"}

# Scan data is not followed: it leads into the chains and is unused while scan_en is low.
CUT_PINS = {"SI"}

# Reset retiming flops of the two controlled domains, in the bench's order of controllers
RETIMING = [f"u_clock_ctrl.u_{domain}_reset.retime_stage{stage}$_DFF_P_"
            for domain in ("obs", "kal") for stage in (1, 2)]


def cell_outputs(models):
    outputs = {}
    for path in models:
        for base, body in MODEL.findall(open(path).read()):
            names = set()
            for group in OUTPUT.findall(body):
                names.update(name.strip() for name in group.split(","))
            outputs[base] = names
    return outputs


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--whole", action="store_true",
                        help="wrap the whole netlist instead, with its other inputs tied low")
    parser.add_argument("--chains", metavar="FILE",
                        help="take scan data from a port scan_in (the cut's scan data nets in turn, or the "
                             "netlist's own), and write the places of the reset retiming flops to FILE")
    options = parser.parse_args()

    outputs = cell_outputs(options.models)
    text = open(options.netlist).read()
    top = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    ports = {name: direction for direction, _, _, name in PORT.findall(text)}

    # NET DRIVERS
    cells = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        name = name.strip().lstrip("\\")
        pins = [(pin, net_name(net)) for pin, net in PIN.findall(body)]
        base = base_name(cell)
        if base not in outputs:
            continue
        cells[name] = (cell, pins)
        for pin, net in pins:
            if pin in outputs.get(base, ()):
                net = net
                if net in driver:
                    sys.exit(f"net {net} has two drivers")
                driver[net] = name

    # FAN-IN CONES
    kept = set()
    inputs = set()
    cut = set()
    pending = []
    for port, instance, pin in OUTPUTS:
        if instance not in cells:
            sys.exit(f"{instance} is not in {options.netlist}")
        nets = [net for name, net in cells[instance][1] if name == pin]
        if len(nets) != 1:
            sys.exit(f"{instance} has no {pin} connection")
        pending.append(nets[0])
    followed = set()
    while pending:
        net = pending.pop()
        if net in followed:
            continue
        followed.add(net)
        if net in driver:
            instance = driver[net]
            if instance in kept:
                continue
            kept.add(instance)
            cell, pins = cells[instance]
            for pin, source in pins:
                source = source
                if pin in outputs[base_name(cell)] or not source:
                    continue
                if pin in CUT_PINS:
                    cut.add(source)
                else:
                    pending.append(source)
        elif re.fullmatch(r"1'b[01]", net):
            continue
        elif ports.get(net) == "input":
            inputs.add(net)
        else:
            sys.exit(f"net {net} has no driver with a cell model and is no input of {top}")
    cut -= followed
    cut = {net for net in cut if net not in driver or driver[net] not in kept}

    stray = inputs - set(INPUTS)
    if stray:
        sys.exit(f"the controllers reach inputs outside clock_ctrl: {' '.join(sorted(stray))}")

    if options.whole:
        write_wrapper(options, top, text, cells)
        if options.chains:
            width = [int(msb) - int(lsb) + 1 if msb else 1
                     for _, msb, lsb, name in PORT.findall(text) if name == "scan_in"][0]
            write_chains(options, {f"scan_in[{bit}]" if width > 1 else "scan_in": bit for bit in range(width)},
                         driver, cells)
        return

    # MODULE
    nets = set()
    for instance in kept:
        nets.update(net for _, net in cells[instance][1])
    nets -= set(INPUTS)
    nets = {net for net in nets if not re.fullmatch(r"1'b[01]", net)}
    ports = [f"    input  wire {name}" for name in INPUTS]
    if options.chains:
        ports.append(f"    input  wire [{len(cut) - 1}:0] scan_in")
    lines = [f"// Written by tests/occ/extract_controllers.py from {options.netlist}",
             f"// {len(kept)} cells in the fan-in of the controller outputs, {len(cut)} scan data nets "
             + ("from scan_in" if options.chains else "tied low"),
             "module clock_ctrl (",
             ",\n".join(ports + [f"    output wire {name}" for name, _, _ in OUTPUTS]),
             ");"]
    lines += [f"    wire {escape(net)};" for net in sorted(nets)]
    for bit, net in enumerate(sorted(cut)):
        source = f"scan_in[{bit}]" if options.chains else "1'b0"
        lines.append(f"    assign {escape(net)} = {source};")
    for port, instance, pin in OUTPUTS:
        net = [net for name, net in cells[instance][1] if name == pin][0]
        invert = "~" if pin in INVERTED_PINS else ""
        lines.append(f"    assign {port} = {invert}{escape(net)};")
    for instance in sorted(kept):
        cell, pins = cells[instance]
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in pins)
        lines.append(f"    {cell} {escape(instance)} ({connections});")
    lines.append("endmodule")
    open(options.output, "w").write("\n".join(lines) + "\n")

    counts = {}
    for instance in kept:
        counts[base_name(cells[instance][0])] = counts.get(base_name(cells[instance][0]), 0) + 1
    print(f"Extracted {len(kept)} cells from {options.netlist}, inputs {' '.join(sorted(inputs))}")
    print("Cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())))
    print(f"{'Scan data from scan_in' if options.chains else 'Tied low'}: {' '.join(sorted(cut)) or 'none'}")
    if options.chains:
        write_chains(options, {net: bit for bit, net in enumerate(sorted(cut))}, driver, cells)


def write_wrapper(options, top, text, cells):
    ports = [f"    input  wire {name}" for name in INPUTS]
    scan = [(msb, lsb) for direction, msb, lsb, name in PORT.findall(text) if name == "scan_in"]
    if options.chains:
        if len(scan) != 1:
            sys.exit(f"{top} has no scan_in port")
        msb, lsb = scan[0]
        ports.append(f"    input  wire {f'[{msb}:{lsb}] ' if msb else ''}scan_in")
    lines = [f"// Written by tests/occ/extract_controllers.py around {options.netlist}",
             "module clock_ctrl (",
             ",\n".join(ports + [f"    output wire {name}" for name, _, _ in OUTPUTS]),
             ");"]
    connections = []
    for direction, msb, lsb, name in PORT.findall(text):
        if name in INPUTS or (options.chains and name == "scan_in"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({int(msb) - int(lsb) + 1 if msb else 1}'b0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"    {top} core ({', '.join(connections)});")
    for port, instance, pin in OUTPUTS:
        net = [net for name, net in cells[instance][1] if name == pin][0]
        invert = "~" if pin in INVERTED_PINS else ""
        lines.append(f"    assign {port} = {invert}core.{escape(net)};")
    lines.append("endmodule")
    open(options.output, "w").write("\n".join(lines) + "\n")
    print(f"Wrapped {top} of {options.netlist}, {len(cells)} cells with models")


# CHAIN PLACES
# Each flop is followed back from its SI to the net that scan_in drives. The scan flops have only
# QN, so every flop ahead in the chain inverts, as does every inverter; buffers and lockup latches
# pass the bit on.
def chain_place(flop, inputs, driver, cells):
    net = dict(cells[flop][1]).get("SI", "")
    ahead = 0
    inversions = 0
    for _ in range(len(cells)):
        if net in inputs:
            return inputs[net], ahead, inversions % 2
        if net not in driver:
            sys.exit(f"the chain ahead of {flop} stops at net {net}")
        instance = driver[net]
        cell, pins = cells[instance]
        pins = dict(pins)
        kind = base_name(cell)
        if kind.startswith(("BUF", "HB")):
            net = pins["A"]
        elif kind.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif kind.startswith(("DLL", "DHL")):
            net = pins["D"]
        elif kind.startswith(("SDFH", "SDFL")) and pins.get("QN") == net:
            ahead += 1
            inversions += 1
            net = pins.get("SI", "")
        else:
            sys.exit(f"the chain ahead of {flop} stops at {cell} {instance}")
    sys.exit(f"the chain ahead of {flop} loops")


def write_chains(options, inputs, driver, cells):
    places = []
    for flop in RETIMING:
        if flop not in cells:
            sys.exit(f"{flop} is not in {options.netlist}")
        places.append(chain_place(flop, inputs, driver, cells))

    def pairs(field):
        return "'{" + ", ".join("'{" + ", ".join(str(place[field]) for place in places[index:index + 2]) + "}"
                                for index in (0, 2)) + "}"

    lines = [f"// Written by tests/occ/extract_controllers.py from {options.netlist}",
             "// retime_stage1 and retime_stage2 of u_obs_reset and u_kal_reset",
             f"localparam int SCAN_CHAINS = {len(inputs)};",
             f"localparam int RETIME_CHAIN [2][2] = {pairs(0)};",
             f"localparam int RETIME_AHEAD [2][2] = {pairs(1)};",
             f"localparam bit RETIME_INVERTED [2][2] = {pairs(2)};"]
    open(options.chains, "w").write("\n".join(lines) + "\n")
    for flop, (chain, ahead, inverted) in zip(RETIMING, places):
        print(f"{flop}: chain {chain}, {ahead} flops ahead, {'inverted' if inverted else 'not inverted'}")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def escape(name):
    if re.fullmatch(r"1'b[01]", name):
        return name
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


if __name__ == "__main__":
    main()
