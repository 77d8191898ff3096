#!/usr/bin/env python3
"""Compare each port's slack through a level's timing view with the level's own timing."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Slack through the view may be lower than the level's own (pessimistic), never higher.
TOLERANCE_PS = 0.005


def read(path):
    ports = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            ports[row["port"]] = row
    if not ports:
        sys.exit(f"VIEW FAIL {args.label}: {path} lists no ports")
    return ports


def slack(value):
    if value in ("", "INF", "-INF"):
        return None
    number = float(value)
    return None if abs(number) >= 1e6 else number


view = read(args.view)
level = read(args.level)
faults = []
if set(view) != set(level):
    faults.append(f"ports differ: {sorted(set(view) ^ set(level))[:5]}")

groups = {}
for port in sorted(set(view) & set(level)):
    group = re.sub(r"\[\d+\]$", "", port)
    for check in ("setup", "hold"):
        own = slack(level[port][check])
        seen = slack(view[port][check])
        if own is None and seen is None:
            continue
        if own is None or seen is None:
            faults.append(f"{port} {check}: timed in only one session (level {own}, view {seen})")
            continue
        difference = seen - own
        entry = groups.setdefault((group, level[port]["direction"], check), [])
        entry.append((difference, port))
        if difference > TOLERANCE_PS:
            faults.append(f"{port} {check}: {difference:+.2f} ps optimistic")

lines = [f"{'group':<16} {'dir':<6} {'check':<5} {'ports':>5} {'least (ps)':>10} {'most (ps)':>10}  worst port"]
for (group, direction, check), entries in sorted(groups.items()):
    entries.sort()
    least, port = entries[-1]
    most = entries[0][0]
    lines.append(f"{group:<16} {direction:<6} {check:<5} {len(entries):>5} {-least:>10.2f} {-most:>10.2f}  {port}")
if not groups:
    faults.append("no port is timed in both sessions")
verdict = f"VIEW {'FAIL' if faults else 'PASS'} {args.label}" + (f": {len(faults)} faults" if faults else "")
with open(args.out, "w") as out:
    out.write("\n".join(lines + faults[:40] + [verdict]) + "\n")
print("\n".join(lines + faults[:40] + [verdict]))
sys.exit(1 if faults else 0)
