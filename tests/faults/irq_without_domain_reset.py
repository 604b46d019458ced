#!/usr/bin/env python3
import re
import sys

netlist = sys.argv[1]
text = open(netlist).read()

# The term of bits 2 and 3 reaches the gate that now takes it ORed with bit 4's. Its net is the input of the
# inverter ahead of that OR.
inverter = re.search(r"\.A\(([^()]+?)\s*\),\s*\.Y\(\\u_apb_regs\.irq_bits_high_n \)\)", text)
if not inverter:
    sys.exit(f"{netlist}: no inverter drives u_apb_regs.irq_bits_high_n")
bits_high = inverter.group(1).strip()

statement = re.compile(r"(OA21x\d+_ASAP7_75t_\w+ \S+ \(\.A1\()\\u_apb_regs\.irq_bits_high (\))")
text, count = statement.subn(lambda match: match.group(1) + bits_high + " " + match.group(2), text)
if count != 1:
    sys.exit(f"{netlist}: {count} irq gates take u_apb_regs.irq_bits_high, not one")
open(netlist, "w").write(text)
print(f"irq takes {bits_high} without the domain reset term")
