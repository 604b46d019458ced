#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The enables of the first two clock gates that synthesis made trade places.
gates = list(re.finditer(r"(clockgate\$_\d+\s*\([^;]*?\.ENA\()([^()]*)(\))", text))
if len(gates) < 2:
    sys.exit(f"{source}: fewer than two clock gates from synthesis")
first, second = gates[0], gates[1]
text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
        + text[second.end(2):])
open(target, "w").write(text)
print(f"ENA of {first.group(1).split()[0]} and {second.group(1).split()[0]} swapped")
