#!/usr/bin/env python3
"""Registers and input ports that differ between two synthesized netlists of the block."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")


def read(path):
    text = open(path).read()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"FAIL {path}: no module header")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        inputs.update(name.strip() for name in match.group(2).split(","))
    registers = set()
    read_nets = set()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            registers.add(REGISTER_SUFFIX.sub("", name))
        for pin, net in CONNECTION.findall(body):
            if pin not in ("Y", "Q", "QN", "CON", "SN", "H", "L"):
                read_nets.add(re.sub(r"\[\d+\]$", "", net.strip()))
    if not registers:
        sys.exit(f"FAIL {path}: no registers found")
    unread = {port for port in inputs if port not in read_nets}
    return registers, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    args = parser.parse_args()
    old_registers, old_unread = read(args.released)
    new_registers, new_unread = read(args.patched)
    print("REMOVED_REGISTERS " + " ".join(sorted(old_registers - new_registers)))
    print("ADDED_REGISTERS " + " ".join(sorted(new_registers - old_registers)))
    print("UNREAD_PORTS " + " ".join(sorted(new_unread - old_unread)))
    print("READ_PORTS " + " ".join(sorted(old_unread - new_unread)))
    print(f"registers {len(old_registers)} -> {len(new_registers)}")


if __name__ == "__main__":
    main()
