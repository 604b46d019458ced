#!/usr/bin/env python3
import re
import sys

netlist, flop = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# The flop keeps its place in the chain, so the trace still passes and only the flush can see it.
statement = re.compile(r"(\s\\?" + re.escape(flop) + r"\s*\([^;]*?\.SE\()[^()]*(\))")
text, count = statement.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text, count=1)
if count != 1:
    sys.exit(f"{netlist}: no scan flop {flop} with an SE pin")
open(netlist, "w").write(text)
print(f"SE of {flop} tied low")
