#!/usr/bin/env python3
"""Plant a delay on one branch of clk_obs's tree: the wires of every net below the root down to the deepest leaf get
RESISTANCE_SCALE times their extracted resistance in the SPEF. The DEF is only read."""
import collections
import re
import sys

ROOT = ("u_clock_ctrl.u_occ_obs.u_clock_or", "Y")
RESISTANCE_SCALE = 20.0


def main():
    path, spef_path = sys.argv[1:3]
    with open(path) as design:
        lines = design.readlines()

    # COMPONENTS AND NETS
    masters, pins_of = {}, {}
    section = net = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            masters[words[1]] = (words[2], number)
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
                pins_of[net] = []
            if net:
                pins_of[net].extend(re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]))
                if "+" in line or ";" in line:
                    net = None
    output_net = {}
    for name, pins in pins_of.items():
        for instance, pin in pins:
            if (instance, pin) == ROOT or pin == "Y" and instance.startswith("clkbuf_"):
                output_net[instance] = name

    # DEEPEST BRANCH
    # The tree's buffers below the root, each with the buffers it drives.
    children = {}
    stack = [ROOT[0]]
    while stack:
        driver = stack.pop()
        children[driver] = [instance for instance, pin in pins_of[output_net[driver]]
                            if pin == "A" and instance.startswith("clkbuf_") and instance in output_net]
        stack.extend(children[driver])
    leaves = {}
    for driver in reversed(list(children)):
        leaves[driver] = sum(leaves[child] for child in children[driver]) or 1
    best = []
    stack = [(ROOT[0], [])]
    while stack:
        driver, branch = stack.pop()
        if not children[driver] and len(branch) > len(best):
            best = branch
        stack.extend((child, branch + [child]) for child in children[driver])

    # Only the part of the branch that drives at most a quarter of the tree's leaves is slowed, so that the trunk
    # and the rest of the tree keep their delays.
    best = [name for name in best if leaves[name] * 4 <= leaves[ROOT[0]]]
    if not best:
        sys.exit("clock_branch_delay: no branch of clk_obs drives a quarter of the leaves or fewer")

    # RESISTANCE
    nets = {output_net[name] for name in best}
    with open(spef_path) as parasitics:
        spef = parasitics.readlines()
    names = {}
    for line in spef:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and words[1] in nets:
            names[words[0]] = words[1]
    scaled = collections.Counter()
    current = None
    section = None
    for number, line in enumerate(spef):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            current = names.get(words[1], words[1] if words[1] in nets else None)
            section = None
        elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
            section = words[0]
        elif words[:1] == ["*END"]:
            current = section = None
        elif current and section == "*RES" and len(words) == 4:
            spef[number] = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * RESISTANCE_SCALE:.6g}\n"
            scaled[current] += 1
    missing = sorted(nets - set(scaled))
    if missing:
        sys.exit(f"clock_branch_delay: no resistance of {', '.join(missing)} in {spef_path}")
    with open(spef_path, "w") as parasitics:
        parasitics.writelines(spef)
    for name in [output_net[name] for name in best]:
        print(f"clock_branch_delay: {name}, {scaled[name]} resistors times {RESISTANCE_SCALE:g}")

if __name__ == "__main__":
    main()
