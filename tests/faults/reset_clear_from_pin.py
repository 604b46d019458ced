#!/usr/bin/env python3
import re
import sys

netlist = sys.argv[1]
text = open(netlist).read()

# The hold flops of the clk_obs and clk_kal reset synchronizers take their clear from the reset
# pin alone, as if test_mode's term were missing, so the pin clears them in test mode too.
for domain in ("obs", "kal"):
    for stage in (1, 2):
        flop = f"u_clock_ctrl.u_{domain}_reset.hold_stage{stage}"
        statement = re.compile(r"(\s\\?" + re.escape(flop) + r"\$_DFF_\w*\s*\([^;]*?\.RESETN\()([^()]*)(\))")
        pin = f"rst_{domain}_n"
        found = statement.search(text)
        if not found:
            sys.exit(f"{netlist}: no hold flop {flop} with a RESETN pin")
        if found.group(2).strip() == pin:
            sys.exit(f"{netlist}: {flop} already takes its clear from {pin}")
        text = text[:found.start(2)] + pin + text[found.end(2):]
        print(f"RESETN of {flop} moved from {found.group(2).strip()} to {pin}")
open(netlist, "w").write(text)
