#!/usr/bin/env python3
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


# The kit models RVT cells only. LVT and SLVT cells have the same functions, so each gets a
# wrapper around its RVT twin.
def main():
    output, models = sys.argv[1], sys.argv[2:]
    lines = ["`timescale 1ns/1ps\n"]
    for path in models:
        for cell, ports, body in MODULE.findall(open(path).read()):
            declarations = DECLARATION.findall(body)
            names = [port.strip() for port in ports.split(",")]
            connections = ", ".join(f".{name}({name})" for name in names)
            for flavor in ("L", "SL"):
                lines.append(f"module {cell}_ASAP7_75t_{flavor} ({', '.join(names)});")
                lines += [f"    {direction} {signals.strip()};" for direction, signals in declarations]
                lines.append(f"    {cell}_ASAP7_75t_R model ({connections});")
                lines.append("endmodule\n")
    open(output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
