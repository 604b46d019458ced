#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
BROKEN_CHAIN = 3
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    driver = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        master, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"):
                driver[net] = (name, pin)
    return instances, driver


def through_buffers(net, instances, driver):
    while net in driver:
        master, connections = instances[driver[net][0]]
        if not base_name(master).startswith(("BUF", "HB")):
            break
        net = connections["A"]
    return net


def trace(chain, instances, driver):
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inversions = 0
    first = True
    while net != f"scan_in[{chain}]":
        if net not in driver:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name, pin = driver[net]
        master, connections = instances[name]
        kind = base_name(master)
        if kind.startswith(("BUF", "HB")):
            net = connections["A"]
            continue
        elif kind.startswith("INV"):
            inversions += 1
            net = connections["A"]
        elif kind.startswith(("SDFH", "SDFL")) and pin == "QN":
            if name in flops:
                raise ValueError(f"chain {chain}: loops back to {name}")
            flops.append(name)
            inversions += 1
            net = connections.get("SI", "")
        elif kind.startswith(("DLL", "DHL")):
            latches.append(name)
            net = connections["D"]
        elif kind.startswith("AND2") and first:
            gated = [connections[side] for side in ("A", "B")
                     if through_buffers(connections[side], instances, driver) != "test_mode"]
            if len(gated) != 1:
                raise ValueError(f"chain {chain}: output gate {name} is not gated by test_mode")
            net = gated[0]
        else:
            raise ValueError(f"chain {chain}: stops at {master} {name} pin {pin}")
        first = False
    flops.reverse()
    return flops, inversions % 2, latches


def write_broken(path, output, flop):
    text = open(path).read()
    start = text.index(f" {flop} ")
    end = text.index(";", start)
    statement = re.sub(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    open(output, "w").write(text[:start] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--broken", help="netlist copy with one SI left open")
    parser.add_argument("--longest", type=int,
                        help="the pattern length: chains may be shorter than one another, none longer than this")
    arguments = parser.parse_args()

    instances, driver = read_netlist(arguments.netlist)
    scan_flops = {name for name, (master, _) in instances.items()
                  if base_name(master).startswith(("SDFH", "SDFL"))}

    # TRACE
    chains = []
    errors = []
    for chain in range(CHAINS):
        try:
            chains.append(trace(chain, instances, driver))
        except ValueError as error:
            errors.append(str(error))
            chains.append(([], 0, []))

    # STRUCTURE
    stitched = [flop for flops, _, _ in chains for flop in flops]
    if len(stitched) != len(set(stitched)):
        errors.append("a flop sits on more than one chain")
    missing = scan_flops - set(stitched)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    lengths = [len(flops) for flops, _, _ in chains]
    if arguments.longest is not None:
        if max(lengths) > arguments.longest:
            errors.append(f"a chain is longer than the pattern length {arguments.longest}: {lengths}")
    elif max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths differ by more than one: {lengths}")

    # REPORT
    with open(arguments.chains, "w") as output:
        for chain, (flops, parity, latches) in enumerate(chains):
            output.write(f"{chain} {len(flops)} {parity} {len(latches)}\n")
            print(f"Chain {chain}: {len(flops)} flops, inversion parity {parity}, "
                  f"{len(latches)} lockup latches")
    print(f"Chains: {len(stitched)} of {len(scan_flops)} scan flops stitched")

    if arguments.broken and not errors:
        flops = chains[BROKEN_CHAIN][0]
        position = len(flops) // 2
        write_broken(arguments.netlist, arguments.broken, flops[position])
        print(f"Broken copy: SI of {flops[position]} (chain {BROKEN_CHAIN}, flop {position}) left open")

    for error in errors:
        print(f"Chains: error, {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
