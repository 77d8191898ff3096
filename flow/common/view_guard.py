#!/usr/bin/env python3
"""Move a timing view's port arcs by the optimism that each port showed against the level's own timing."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--view-ports", required=True)
parser.add_argument("--level-ports", required=True)
parser.add_argument("--guard", type=float, required=True)
parser.add_argument("--early-derate", type=float, required=True)
parser.add_argument("--late-derate", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(path):
    with open(path) as table:
        return {row["port"]: row for row in csv.DictReader(table, delimiter="\t")}


def slack(value):
    if value in ("", "INF", "-INF"):
        return None
    number = float(value)
    return None if abs(number) >= 1e6 else number


# SHIFTS
# Each port's optimism is the view's slack less the level's own. The tables move by that
# and the guard wherever the sum is positive. Delay arcs are derated again by the chip, so
# their move is divided by its derate.
view = read(args.view_ports)
level = read(args.level_ports)
if not view or set(view) != set(level):
    sys.exit("view_guard: the two port lists differ or are empty")
moves = {}
for port, row in level.items():
    pin = re.sub(r"\[(\d+)\]$", r"[\1]", port)
    for check in ("setup", "hold"):
        own = slack(row[check])
        seen = slack(view[port][check])
        if own is None or seen is None:
            continue
        move = max(0.0, seen - own + args.guard)
        if row["direction"] == "output":
            move /= args.late_derate if check == "setup" else args.early_derate
        moves[(pin, check)] = move

# TABLES
# Input pins: setup and hold constraints grow. Output pins: the late clock-to-output group
# grows and the early one, which carries an sdf_cond, shrinks.
with open(args.lib) as source:
    lines = source.read().split("\n")
out = []
pin = None
group = None
moved = set()
for line in lines:
    found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
    if found:
        pin = found.group(1)
    if re.match(r"\s*timing\(\)\s*\{", line):
        group = [line]
        continue
    if group is None:
        out.append(line)
        continue
    group.append(line)
    if not re.match(r"\s{6}\}\s*$", line):
        continue
    text = "\n".join(group)
    group = None
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    kind = kind.group(1) if kind else ""
    if kind.startswith("setup"):
        check, sign, tables = "setup", 1.0, ("rise_constraint", "fall_constraint")
    elif kind.startswith("hold"):
        check, sign, tables = "hold", 1.0, ("rise_constraint", "fall_constraint")
    elif kind in ("rising_edge", "falling_edge"):
        early = "sdf_cond" in text
        check, sign, tables = ("hold", -1.0, ("cell_rise", "cell_fall")) if early else ("setup", 1.0, ("cell_rise", "cell_fall"))
    else:
        out.append(text)
        continue
    move = moves.get((pin, check), 0.0)
    if move == 0.0:
        out.append(text)
        continue

    def shift(table):
        body = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                      lambda number: f"{float(number.group(0)) + sign * move:.2f}", table.group(2))
        return table.group(1) + body + table.group(3)

    for name in tables:
        text = re.sub(rf"({name}\([^)]*\)\s*\{{\s*values\()([^;]*)(\);)", shift, text)
    moved.add((pin, check))
    out.append(text)

if group is not None:
    sys.exit("view_guard: the Liberty file ends inside a timing group")
missing = [key for key, move in moves.items() if move > 0.0 and key not in moved]
if missing:
    sys.exit(f"view_guard: no table found for {missing[:5]}")
with open(args.out, "w") as result:
    result.write("\n".join(out))
largest = max(moves.values(), default=0.0)
print(f"view_guard: {len(moved)} port arcs moved, at most {largest:.2f} ps")
