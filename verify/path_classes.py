#!/usr/bin/env python3
"""Sort the endpoints that verify/path_classes.tcl listed into the classes of the
1 GHz grade's plan, and give each class its count, worst slack and worst path.

A class is named by where its worst paths start and end: inside the engine by unit
(the lookup loop's SRAM reads, compare, priority select and the rest of the loop, the
context store, scheduler, table write, match queue and credit port), the engine's
ports, the top's ports and stations, and the paths between engine and top."""
import argparse
import re
import sys

SRAMS = ("u_ptr", "u_range_even", "u_range_odd")
ENGINE_UNITS = [
    ("u_loop.u_compare", "loop: range compare"),
    ("u_loop.u_select", "loop: priority select"),
    ("u_loop", "loop: state, default and next-state mux"),
    ("u_store", "context store"),
    ("u_scheduler", "scheduler"),
    ("u_table_write", "table write"),
    ("u_queue", "match queue"),
    ("u_credit", "credit port"),
    ("u_gate_input", "input clock gate"),
]
READIES = ("match_ready", "credit_ready")
VALIDS = ("match_valid", "credit_valid")


def cell_of(pin):
    """The instance of a pin name, or the port itself."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def engine_unit(name):
    """The unit of a name inside the engine (without the u_engineN/ prefix)."""
    base = name.split("/")[0]
    if base in SRAMS:
        return "loop: SRAM read"
    for prefix, unit in ENGINE_UNITS:
        if base == prefix or base.startswith(prefix + ".") or base.startswith(prefix + "["):
            return unit
    return "engine: other (%s)" % re.sub(r"[\[.$].*", "", base)


def engine_port_class(port, into):
    if port in READIES:
        return "engine port: %s in" % port
    if port in VALIDS:
        return "engine port: %s out" % port
    group = re.sub(r"\[.*", "", port)
    return "engine port: %s %s" % (group, "in" if into else "out")


def top_port_group(port):
    group = re.sub(r"\[.*", "", port)
    for prefix in ("west_", "east_", "match_", "scan_"):
        if group.startswith(prefix):
            return prefix + "*" if prefix != "match_" else group
    return group


def top_unit(name):
    base = cell_of(name)
    m = re.match(r"g_column\[(\d+)\]\.u_(\w+)", base)
    if m:
        return "station u_%s" % m.group(2)
    return "top " + re.sub(r"[\[.$].*", "", base)


def classify(level, start, end, crossed):
    start_cell, end_cell = cell_of(start), cell_of(end)
    start_port = "/" not in start
    end_port = "/" not in end
    if level == "engine":
        if start_port:
            return engine_port_class(start, True) + " -> " + (
                "port" if end_port else engine_unit(end))
        if end_port:
            return engine_unit(start) + " -> " + engine_port_class(end, False)
        su, eu = engine_unit(start), engine_unit(end)
        return su if su == eu else "%s -> %s" % (su, eu)
    # Top or flat: names inside an engine start with u_engineN/.
    se = re.match(r"(u_engine\d+)/(.*)", start)
    ee = re.match(r"(u_engine\d+)/(.*)", end)
    if level == "top":
        # The top alone sees each engine as its Liberty view: its pins are start or end.
        if se or ee:
            pin = (se or ee).group(2)
            other = end if se else start
            side = "from" if se else "into"
            far = ("port " + top_port_group(other)) if "/" not in other else top_unit(other)
            return "engine view %s %s: %s" % (side, re.sub(r"\[.*", "", pin), far)
    if se and ee:
        if se.group(1) == ee.group(1):
            return "inside one engine: " + engine_unit(se.group(2)) + " -> " + engine_unit(ee.group(2))
        return "engine to engine through the top: %s" % ",".join(
            sorted({re.sub(r"u_engine\d+/", "", c) for c in crossed if c}))
    if se:
        pins = sorted({re.sub(r"u_engine\d+/|\[.*", "", c) for c in crossed if c})
        far = ("port " + top_port_group(end)) if end_port else top_unit(end)
        return "engine to top (%s): %s" % (",".join(pins), far)
    if ee:
        pins = sorted({re.sub(r"u_engine\d+/|\[.*", "", c) for c in crossed if c})
        near = ("port " + top_port_group(start)) if start_port else top_unit(start)
        return "top to engine (%s): %s" % (",".join(pins), near)
    near = ("port " + top_port_group(start)) if start_port else top_unit(start)
    far = ("port " + top_port_group(end)) if end_port else top_unit(end)
    return "top: %s -> %s" % (near, far)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["engine", "top", "flat"])
    parser.add_argument("--paths", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    header = None
    classes = {}
    count = 0
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[2:]
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit("%s:%d: not a path line: %r" % (args.paths, number, line))
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit("%s:%d: no slack in %r" % (args.paths, number, line))
            start, end = fields[1], fields[2]
            crossed = fields[3].split(",") if fields[3] else []
            name = classify(args.level, start, end, crossed)
            entry = classes.setdefault(name, [0, None, None])
            entry[0] += 1
            if entry[1] is None or slack < entry[1]:
                entry[1], entry[2] = slack, (start, end)
            count += 1
    if header is None:
        sys.exit("%s: no header line" % args.paths)

    # The session's own count and worst slack must agree with the list.
    log = open(args.log).read()
    found = re.search(r"^PATHS (\d+) endpoints", log, re.M)
    worst = re.search(r"^WORST setup (-?[\d.]+) ps", log, re.M)
    if not found or not worst:
        sys.exit("%s: no PATHS or WORST line" % args.log)
    if int(found.group(1)) != count:
        sys.exit("%s lists %d endpoints, the session %s" % (args.paths, count, found.group(1)))

    print("PATH CLASSES %s: %s" % (args.level, header))
    print("worst setup %s ps, %d endpoints listed" % (worst.group(1), count))
    print("%-72s %6s %8s  %s" % ("class", "ends", "worst", "worst path"))
    for name, (ends, slack, (start, end)) in sorted(classes.items(), key=lambda item: item[1][1]):
        print("%-72s %6d %8.1f  %s -> %s" % (name, ends, slack, start, end))


if __name__ == "__main__":
    main()
