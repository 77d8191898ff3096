#!/usr/bin/env python3
"""Write a one-instance wrapper around a level, with the level's own ports."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

ports = []
inside = False
with open(args.netlist) as netlist:
    for line in netlist:
        if re.match(rf"\s*module\s+{re.escape(args.top)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
        if declaration:
            ports.append((declaration.group(1), (declaration.group(2) or "").strip(), declaration.group(3)))
        elif re.match(r"\s*(wire|endmodule)\b", line):
            break
if len(ports) < 10:
    sys.exit(f"view_wrapper: found {len(ports)} ports of {args.top} in {args.netlist}")

with open(args.out, "w") as out:
    names = ", ".join(name for _, _, name in ports)
    out.write(f"module {args.top}_chip ({names});\n")
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    out.write(f"  {args.top} u_{args.top} (\n    {connections});\n")
    out.write("endmodule\n")
print(f"view_wrapper: {len(ports)} ports of {args.top}")
