#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

# Sums in another order than sign-off's may differ in the last bits of a double.
TOLERANCE_MW = 1e-9

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "period_ns")

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
DELAY_CELL = re.compile(r"^HB\d")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CONSTANT = re.compile(r"^\d+'[bBhHdD]")
CELL_NAME = re.compile(r"^(?P<function>[A-Za-z0-9]+?)x(?P<drive>\d*(?:p\d+)?)(?:f|DC|b)?_ASAP7_75t_(?P<vt>R|L|SL)$")

# Instance names that the router and the flow give to the cells they add.
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length)\d+$")
PORT_BUFFER_NAME = re.compile(r"^(port_buffer|input|output)\d+$")
LOGIC_NAME = re.compile(r"^(_\d+_|remap\d+)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SPARE_NAME = re.compile(r"^spare_g\d+_")

# Registers that toggle their output in under HELD_TOGGLES of the cycles, while their clock
# runs at every edge (no gate, or a gate enabled over FREE_RUNNING_DUTY of the time).
FREE_RUNNING_DUTY = 0.95
HELD_TOGGLES = 0.05

ENGINE_ROWS = ("lookup loop", "context store", "match queue", "credit port", "table write", "scheduler",
               "port registers and input logic", "port buffers", "clock tree buffers and inverters",
               "clock gates", "hold cells", "repair buffers", "spares", "SRAMs, Liberty", "SRAMs, fixed",
               "fill and tap")
CLUSTER_ROWS = ("ingress", "column taps", "pass-through stations", "match stations", "credit collectors",
                "credit forwards", "reset stages", "other top logic", "port buffers",
                "clock tree buffers and inverters", "clock gates", "hold cells, west port to ingress",
                "hold cells, other", "repair buffers", "spares", "engines", "fill and tap")


class BreakdownError(Exception):
    pass


def fail_unless(condition, message):
    if not condition:
        raise BreakdownError(message)


def read_file(path):
    fail_unless(Path(path).is_file(), f"missing file {path}")
    return Path(path).read_text()


def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[i]) for row in cells)) if cells else len(str(header))
              for i, header in enumerate(headers)]
    lines = ["  ".join(str(header).ljust(widths[i]) if i == 0 else str(header).rjust(widths[i])
                       for i, header in enumerate(headers))]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(widths[i]) if i == 0 else value.rjust(widths[i])
                               for i, value in enumerate(row)))
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.4f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# INPUTS

def read_report(run):
    report = json.loads(read_file(run / "report.json"))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    fail_unless(not missing, f"{run}/report.json lacks the figures {', '.join(missing)}")
    return report


def read_instances(path):
    text = read_file(path)
    lines = text.split("\n")
    fail_unless(text.endswith("\n"), f"{path} does not end with a newline, so its last row may be cut")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    fail_unless(lines[0] == header, f"{path}: unexpected header {lines[0]!r}")
    rows = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            values = tuple(float(value) for value in fields[2:])
        except ValueError:
            values = ()
        fail_unless(len(fields) == 6 and len(values) == 4,
                    f"{path} line {number} is not an instance row: {line[:80]!r}")
        fail_unless(fields[0] not in rows, f"{path} line {number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1],) + values
    fail_unless(rows, f"{path} holds no instance")
    return rows


def read_activity(path):
    """Per pin {toggles_per_second duty}. The file ends with the loop that applies the values, which is
    recognized by its first line and not read."""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = read_file(path).splitlines()
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach {objects setter} ")),
               len(lines))
    fail_unless(not any(line.startswith("set ") for line in lines[end:]),
                f"{path}: activity lines follow the loop that applies them")
    for number, line in enumerate(lines[:end], start=1):
        if not line.strip():
            continue
        match = pattern.match(line)
        try:
            values = (float(match.group(2)), float(match.group(3))) if match else ()
        except ValueError:
            values = ()
        fail_unless(values, f"{path} line {number} is not an activity line: {line[:80]!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = values
    fail_unless(activity, f"{path} holds no activity")
    return activity


def read_lefs(paths):
    """Pin directions and size of every LEF macro."""
    directions = {}
    areas = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_file(path).splitlines():
            words = line.split()
            if not words:
                continue
            if re.match(r"^MACRO\s", line):
                macro = words[1]
                directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions, areas


def read_liberty_pins(path):
    """Pin directions of each cell of a Liberty file, and each pin's internal energy values."""
    directions = {}
    energies = defaultdict(list)
    cell = None
    pin = None
    for line in read_file(path).splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            directions[cell] = {}
            continue
        match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
        if match and cell:
            pin = re.sub(r"\[\d+\]$", "", match.group(2))
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and cell and pin:
            directions[cell].setdefault(pin, match.group(1))
            continue
        match = re.match(r"\s*values\s*\(\s*\"([^\"]*)\"\s*\)", line)
        if match and cell and pin:
            energies[(cell, pin)].append([float(value) for value in match.group(1).split(",")])
    return directions, energies


# NETLIST

class Design:
    def __init__(self, module, directions, macros):
        self.module = module
        self.macros = macros
        self.instances = {inst.name: inst for inst in module.instances}
        self.alias = dict(module.aliases)
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        for port, (direction, _) in module.ports.items():
            for bit in module.bits(port):
                net = self.net(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        unknown = sorted({inst.cell for inst in module.instances if inst.cell not in directions})
        fail_unless(not unknown, f"no LEF or Liberty pin directions for {', '.join(unknown[:5])}")
        for inst in module.instances:
            outputs = []
            inputs = []
            for pin, nets in inst.pins.items():
                direction = directions[inst.cell].get(pin)
                fail_unless(direction is not None, f"{inst.name}: {inst.cell} has no pin {pin}")
                for net in nets:
                    if CONSTANT.match(net):
                        continue
                    net = self.net(net)
                    if direction == "output":
                        outputs.append(net)
                        self.driver[net] = (inst, pin)
                    else:
                        inputs.append((pin, net))
                        self.loads[net].append((inst, pin))
            self.outputs[inst.name] = outputs
            self.inputs[inst.name] = inputs

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def is_register(self, inst):
        return bool(REGISTER.match(inst.cell))

    def is_macro(self, inst):
        return inst.cell in self.macros

    def is_logic(self, inst):
        return not (self.is_register(inst) or self.is_macro(inst) or CLOCK_GATE.match(inst.cell))


def clock_network(design, clock_port):
    """Nets that the clock reaches through gates and clock gates, as the timer propagates it."""
    fail_unless(clock_port in design.module.ports, f"no clock port {clock_port}")
    nets = set()
    pending = [design.net(clock_port)]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in design.loads.get(net, []):
            if inst == "port" or design.is_register(inst) or design.is_macro(inst):
                continue
            if CLOCK_GATE.match(inst.cell) and pin != "CLK":
                continue
            pending.extend(design.outputs[inst.name])
    return nets


def clock_sinks(design, start, clock_cells, through_gates):
    """Register, clock gate and macro clock pins below a net, through clock buffers and inverters."""
    registers = []
    gates = []
    macros = []
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads.get(net, []):
            if inst == "port":
                continue
            if design.is_register(inst):
                if pin == "CLK":
                    registers.append(inst.name)
            elif design.is_macro(inst):
                macros.append(inst.name)
            elif CLOCK_GATE.match(inst.cell):
                if pin == "CLK":
                    gates.append(inst.name)
                    if through_gates:
                        pending.extend(design.outputs[inst.name])
            elif inst.name in clock_cells:
                pending.extend(design.outputs[inst.name])
    return registers, gates, macros


# UNITS

def engine_unit(name):
    for prefix, label in (("u_loop.", "u_loop"), ("u_store.", "u_store"), ("u_queue.", "u_queue"),
                          ("u_credit.", "u_credit"), ("u_table_write.", "u_table_write"),
                          ("u_scheduler.", "u_scheduler")):
        if name.startswith(prefix):
            return label
    if re.match(r"u_gate_(pointer|even|odd)\.", name):
        return "bank gates"
    return "engine top"


ENGINE_LABEL_ROWS = {"u_loop": "lookup loop", "u_store": "context store", "u_queue": "match queue",
                     "u_credit": "credit port", "u_table_write": "table write", "u_scheduler": "scheduler",
                     "bank gates": "SRAM clock gates", "engine top": "port registers and input logic"}


def cluster_unit(name):
    rules = ((r"^(u_ingress\.|cluster_id_q)", "ingress"),
             (r"^g_column\[(\d)\]\.u_tap\.", "tap {}"),
             (r"^g_column\[(\d)\]\.u_match\.", "M{}"),
             (r"^match_sequence", "M3"),
             (r"^g_column\[(\d)\]\.u_credit\.", "collector {}"),
             (r"^u_credit_forward_([a-z]+)\.", "forward {}"),
             (r"^u_pass(\d)\.", "P{}"),
             (r"^u_egress\.", "egress"),
             (r"^(u_reset_ingress|g_column\[\d\]\.u_reset)\.", "reset"))
    for pattern, label in rules:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()) if "{}" in label else label
    return "top"


def cluster_label_row(label):
    for pattern, row in ((r"^ingress$", "ingress"), (r"^tap \d$", "column taps"), (r"^M\d$", "match stations"),
                         (r"^collector \d$", "credit collectors"), (r"^forward ", "credit forwards"),
                         (r"^(P\d|egress)$", "pass-through stations"), (r"^reset$", "reset stages")):
        if re.match(pattern, label):
            return row
    return "other top logic"


def port_group(bit):
    base = re.sub(r"\[\d+\]$", "", bit)
    if base in ("west_valid", "west_data", "west_tag"):
        return "west port"
    if base in ("east_valid", "east_data", "east_tag"):
        return "east port"
    if base.startswith("chunk_"):
        return "chunk port"
    if base.startswith("match_"):
        return "match port"
    return base.replace("_", " ")


def cone_labels(design, labels, starts, forward):
    """For each net, the set of endpoint (forward) or startpoint (backward) registers it
    reaches through logic and buffers, as a bit mask over labels' indices."""
    masks = {}
    position = {name: index for index, name in enumerate(labels)}

    def visit(root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in masks and not expanded:
                continue
            if not expanded:
                masks[net] = 0
                stack.append((net, True))
                for follower in followers(net):
                    if follower not in masks:
                        stack.append((follower, False))
                continue
            mask = 0
            for follower in followers(net):
                mask |= masks.get(follower, 0)
            masks[net] = mask | own(net)

    def followers(net):
        result = []
        if forward:
            for inst, _ in design.loads.get(net, []):
                if inst != "port" and design.is_logic(inst):
                    result.extend(design.outputs[inst.name])
        else:
            inst = design.driver.get(net, ("port", None))[0]
            if inst != "port" and design.is_logic(inst):
                result.extend(input_net for _, input_net in design.inputs[inst.name])
        return result

    def own(net):
        mask = 0
        if forward:
            for inst, pin in design.loads.get(net, []):
                if inst == "port":
                    continue
                if (design.is_register(inst) and pin == "D") or (CLOCK_GATE.match(inst.cell) and pin == "ENA"):
                    if inst.name in position:
                        mask |= 1 << position[inst.name]
        else:
            inst = design.driver.get(net, ("port", None))[0]
            if inst != "port" and design.is_register(inst) and inst.name in position:
                mask |= 1 << position[inst.name]
        return mask

    for net in starts:
        if net not in masks:
            visit(net)
    return masks


def majority(mask, label_masks):
    """The label that holds most of the mask's registers, or None where none or a tie."""
    counts = sorted(((mask & label_mask).bit_count(), label) for label, label_mask in label_masks.items())
    if not counts or counts[-1][0] == 0 or (len(counts) > 1 and counts[-2][0] == counts[-1][0]):
        return None
    return counts[-1][1]


# LEVEL REPORT

def level_report(args):
    run = Path(args.run)
    report = read_report(run)
    figures = report["figures"]
    top = report.get("top")
    fail_unless(top in ("dfa_engine", "dfa_cluster"), f"{run}/report.json names top {top!r}")
    engine_level = top == "dfa_engine"
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    directions, areas = read_lefs(args.lef)
    liberty_energy = {}
    macro_libs = sorted((run / "power").glob("macro*.lib"))
    for path in macro_libs:
        lib_directions, energies = read_liberty_pins(path)
        for cell, pins in lib_directions.items():
            directions.setdefault(cell, pins)
        liberty_energy.update(energies)
    read_file(run / "layout" / "final.v")
    modules = netlist.read(str(run / "layout" / "final.v"))
    fail_unless(top in modules, f"{run}/layout/final.v has no module {top}")
    module = modules[top]

    # MACROS AND THEIR FIXED POWER
    macro_cells = {inst.cell for inst in module.instances if inst.cell.startswith("fakeram") or inst.cell in
                   (block.split("=")[0] for block in args.block)}
    limits = tomllib.loads(read_file(args.limits)) if args.limits else {}
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    fixed = {}
    block_figures = {}
    for block in args.block:
        cell, _, block_run = block.partition("=")
        block_figures[cell] = read_report(Path(block_run))["figures"]
        fixed[cell] = block_figures[cell]["power_mw"] * 1e-3
    for cell in macro_cells:
        if cell not in fixed:
            fail_unless(cell in macro_mw, f"no macro_mw for {cell} in {args.limits} and no --block run")
            fixed[cell] = macro_mw[cell] * 1e-3
    design = Design(module, directions, macro_cells)

    period_ns = figures["period_ns"]
    cycles_per_second = 1e9 / period_ns
    fail_unless(args.clock in activity, f"no activity on the clock port {args.clock}")
    clock_toggles = activity[args.clock][0]
    fail_unless(abs(clock_toggles / (2 * cycles_per_second) - 1) < 1e-3,
                f"the clock port toggles {clock_toggles:.4g} times a second, not twice at {period_ns} ns")

    def pin_activity(name, pins):
        for pin in pins:
            if f"{name}.{pin}" in activity:
                return activity[f"{name}.{pin}"]
        raise BreakdownError(f"no activity on {name}.{'/'.join(pins)}")

    # GROUPS AS SIGN-OFF SUMS THEM
    clock_nets = clock_network(design, args.clock)
    clock_cells = {name for name, nets in design.outputs.items() if any(net in clock_nets for net in nets)}
    group = {}
    for name, inst in design.instances.items():
        if design.is_macro(inst):
            group[name] = "macro"
        elif name in clock_cells:
            group[name] = "clock"
        elif design.is_register(inst):
            group[name] = "sequential"
        else:
            group[name] = "combinational"
    for name, row in rows.items():
        group.setdefault(name, "combinational")

    sums = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        sums["total"] += total
        sums[group[name]] += total
    fixed_total = sum(fixed[design.instances[name].cell] for name in design.instances
                      if design.is_macro(design.instances[name]))
    macro_count = Counter(inst.cell for inst in design.instances.values() if design.is_macro(inst))
    checks = (("power_mw", sums["total"] + fixed_total, "every row's total, and the fixed power of each macro"),
              ("internal_power_mw", sums["internal"], "every row's internal"),
              ("switching_power_mw", sums["switching"], "every row's switching"),
              ("leakage_power_mw", sums["leakage"], "every row's leakage"),
              ("clock_power_mw", sums["clock"], "cells driving a clock net"),
              ("sequential_power_mw", sums["sequential"], "registers"),
              ("combinational_power_mw", sums["combinational"], "all other cells"),
              ("macro_power_mw", sums["macro"] + fixed_total, "macro rows, and the fixed power of each macro"),
              ("pad_power_mw", 0.0, "no pads"))
    reconciliation = []
    faults = []
    for figure, value, rule in checks:
        difference = figures[figure] - value * 1e3
        reconciliation.append((figure, f"{figures[figure]:.6f}", f"{value * 1e3:.6f}", f"{difference:.1e}", rule))
        if abs(difference) > TOLERANCE_MW:
            faults.append(f"{figure} {figures[figure]:.6f} against {value * 1e3:.6f} from the table")
    fail_unless(not faults, "table sums do not reconcile with report.json: " + "; ".join(faults))

    # EVERY INSTANCE IN BOTH
    netlist_names = set(design.instances)
    missing = sorted(netlist_names - set(rows))
    fail_unless(not missing, f"instances.tsv lacks {len(missing)} netlist instances, such as {missing[:3]}")
    strays = sorted(name for name, row in rows.items() if name not in netlist_names and not PHYSICAL.match(row[0]))
    fail_unless(not strays, f"instances.tsv rows not in the netlist: {strays[:3]}")

    # UNIT OF EVERY CELL
    unit_of = engine_unit if engine_level else cluster_unit
    label_row = ENGINE_LABEL_ROWS.get if engine_level else cluster_label_row
    row_order = ENGINE_ROWS if engine_level else CLUSTER_ROWS
    anchors = [name for name, inst in design.instances.items()
               if (design.is_register(inst) or CLOCK_GATE.match(inst.cell)) and not SPARE_NAME.match(name)]
    anchor_label = {name: unit_of(name) for name in anchors}
    label_masks = defaultdict(int)
    for index, name in enumerate(anchors):
        label_masks[anchor_label[name]] |= 1 << index
    logic = [name for name, inst in design.instances.items() if design.is_logic(inst) and not SPARE_NAME.match(name)
             and (LOGIC_NAME.match(name) or TIE_CELL.match(inst.cell))]
    forward = cone_labels(design, anchors, [net for name in logic for net in design.outputs[name]], True)
    backward = cone_labels(design, anchors, [net for name in logic for _, net in design.inputs[name]], False)
    cell_label = {}
    for name in logic:
        ahead = 0
        for net in design.outputs[name]:
            ahead |= forward.get(net, 0)
        behind = 0
        for _, net in design.inputs[name]:
            behind |= backward.get(net, 0)
        cell_label[name] = majority(ahead, label_masks) or majority(behind, label_masks) \
            or ("engine top" if engine_level else "top")

    def source_of(net):
        """First driver behind a net that is not a buffer or inverter."""
        seen = set()
        while net not in seen:
            seen.add(net)
            inst = design.driver.get(net, ("port", net))[0]
            if inst == "port":
                return port_group(design.driver.get(net, ("port", net))[1])
            if (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)) and inst.name not in clock_cells:
                net = design.inputs[inst.name][0][1]
                continue
            return describe(inst)
        return "loop"

    def sinks_of(net):
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design.loads.get(net, []):
                if inst == "port":
                    found.add(port_group(pin))
                elif (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)) and inst.name not in clock_cells:
                    pending.extend(design.outputs[inst.name])
                else:
                    found.add(describe(inst))
        return found

    def describe(inst):
        if design.is_macro(inst):
            return f"engine {inst.name[len('u_engine'):]}" if inst.name.startswith("u_engine") else inst.name
        if inst.name in cell_label:
            return cell_label[inst.name]
        if inst.name in anchor_label:
            return anchor_label[inst.name]
        if SPARE_NAME.match(inst.name):
            return "spare"
        return "clock" if inst.name in clock_cells else "buffer"

    unit_row = {}
    unit_label = {}
    bus_of = {}
    unknown = []
    for name, (cell, *_) in rows.items():
        inst = design.instances.get(name)
        if inst is None:
            row, label = "fill and tap", "physical"
        elif design.is_macro(inst):
            row, label = ("SRAMs, Liberty", name) if engine_level else ("engines", name)
        elif SPARE_NAME.match(name):
            row, label = "spares", "spare"
        elif CLOCK_GATE.match(cell):
            row, label = "clock gates", anchor_label[name]
        elif name in clock_cells:
            row, label = "clock tree buffers and inverters", "clock"
        elif design.is_register(inst):
            label = anchor_label[name]
            row = label_row(label)
        elif HOLD_NAME.match(name) or REPAIR_NAME.match(name) or PORT_BUFFER_NAME.match(name):
            net = design.outputs[name][0]
            source = source_of(design.inputs[name][0][1])
            sinks = sinks_of(net)
            bus_of[name] = (source, " + ".join(sorted(sinks)) if len(sinks) <= 3 else f"{len(sinks)} units")
            if HOLD_NAME.match(name):
                if engine_level:
                    row = "hold cells"
                elif source == "west port" and sinks == {"ingress"}:
                    row = "hold cells, west port to ingress"
                else:
                    row = "hold cells, other"
            elif REPAIR_NAME.match(name):
                row = "repair buffers"
            else:
                row = "port buffers"
            label = row
        elif name in cell_label:
            label = cell_label[name]
            row = label_row(label)
        else:
            unknown.append(f"{name} ({cell})")
            continue
        unit_row[name] = row
        unit_label[name] = label
    fail_unless(not unknown, f"no unit for {len(unknown)} cells whose names are none that the flow or router "
                             f"gives, such as {', '.join(unknown[:4])}")

    out = []
    out.append(f"POWER {report.get('name')} ({top}) from {run}")
    out.append("")
    out.append(f"Workload {figures['workload_ns']} ns at {period_ns} ns a cycle "
               f"({figures['workload_ns'] / period_ns:.1f} cycles), corner TT, activity of the sign-off run.")
    out.append("")

    # FIGURES
    out.append("FIGURES AND TABLE SUMS (mW)")
    out.append(table(("figure", "report.json", "table", "difference", "table rows summed"), reconciliation))
    fixed_text = ", ".join(f"{count} x {fixed[cell] * 1e3:.4g} mW ({cell})"
                           for cell, count in sorted(macro_count.items()))
    out.append(f"Fixed macro power added to the table: {fixed_total * 1e3:.6f} mW = {fixed_text or 'none'}.")
    out.append(f"RECONCILED within {TOLERANCE_MW:g} mW: {len(rows)} rows, of which "
               f"{sum(1 for name in rows if name not in design.instances)} physical rows outside the netlist.")
    out.append("")

    # BY UNIT
    unit_power = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    label_power = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        inst = design.instances.get(name)
        registers = 1 if inst is not None and design.is_register(inst) and not SPARE_NAME.match(name) else 0
        for entry in (unit_power[unit_row[name]], label_power[(unit_row[name], unit_label[name])]):
            entry[0] += 1
            entry[1] += registers
            entry[2] += internal
            entry[3] += switching
            entry[4] += leakage
            entry[5] += total
    unit_lines = []
    for row in row_order:
        cells, registers, internal, switching, leakage, total = unit_power.get(row, [0, 0, 0.0, 0.0, 0.0, 0.0])
        if row == "SRAMs, fixed":
            unit_lines.append((row, "-", "-", "-", "-", "-", mw(fixed_total),
                               share(fixed_total, figures["power_mw"] * 1e-3)))
            continue
        if row == "engines":
            block = next(iter(block_figures.values()))
            unit_lines.append((row, cells, f"{cells} x {block['registers']:.0f}" if "registers" in block else "-",
                               *(f"{cells * block[part]:.4f}" for part in ("internal_power_mw", "switching_power_mw",
                                                                          "leakage_power_mw")),
                               mw(fixed_total), share(fixed_total, figures["power_mw"] * 1e-3)))
            continue
        unit_lines.append((row, cells, registers, mw(internal), mw(switching), mw(leakage), mw(total),
                           share(total, figures["power_mw"] * 1e-3)))
    unit_lines.append(("all", len(rows), sum(entry[1] for entry in unit_power.values()), mw(sums["internal"]),
                       mw(sums["switching"]), mw(sums["leakage"]), mw(sums["total"] + fixed_total), "100.0%"))
    out.append("BY UNIT (mW)")
    if engine_level:
        out.append("Logic counts with the unit whose registers and clock gate enables its output reaches most, or "
                   "where it reaches none\nor two units alike, with the unit whose registers feed it most. Registers "
                   "exclude spares.")
    else:
        out.append("Logic counts with the station whose registers and clock gate enables its output reaches most, or "
                   "where it reaches none\nor two stations alike, with the station whose registers feed it most. "
                   "Each engine counts with its own run's\npower, whose parts are shown without the fixed macro "
                   "power.")
    out.append(table(("unit", "cells", "registers", "internal", "switching", "leakage", "total", "share"), unit_lines))
    out.append("")
    if not engine_level:
        station_lines = []
        for (row, label), entry in sorted(label_power.items(),
                                          key=lambda item: (row_order.index(item[0][0]), item[0][1])):
            if row in ("fill and tap", "engines") or label == row:
                continue
            station_lines.append((f"{row}: {label}", entry[0], entry[1], mw(entry[2]), mw(entry[3]), mw(entry[4]),
                                  mw(entry[5])))
        out.append("BY STATION (mW)")
        out.append(table(("station", "cells", "registers", "internal", "switching", "leakage", "total"), station_lines))
        out.append("")

    # BUFFERS BY BUS
    bus_power = defaultdict(lambda: Counter())
    for name, (source, sinks) in bus_of.items():
        cell, internal, switching, leakage, total = rows[name]
        entry = bus_power[(source, sinks)]
        entry[unit_row[name]] += 1
        entry["delay cells"] += 1 if DELAY_CELL.match(cell) else 0
        entry["total"] += total
    buffer_rows = [row for row in row_order if row.startswith("hold") or row in ("repair buffers", "port buffers")]
    bus_lines = []
    for (source, sinks), entry in sorted(bus_power.items(), key=lambda item: -item[1]["total"]):
        bus_lines.append((f"{source} -> {sinks}", *(entry[row] for row in buffer_rows), entry["delay cells"],
                          mw(entry["total"])))
    out.append("HOLD, REPAIR AND PORT BUFFERS BY BUS (source -> loads, mW)")
    out.append(table(("bus", *buffer_rows, "delay cells", "total"), bus_lines[:args.rows]))
    if len(bus_lines) > args.rows:
        rest = sorted(bus_power.items(), key=lambda item: -item[1]["total"])[args.rows:]
        buffers = sum(entry[row] for _, entry in rest for row in buffer_rows)
        out.append(f"... {len(rest)} more buses with {buffers} buffers and "
                   f"{sum(entry['total'] for _, entry in rest) * 1e3:.4f} mW")
    out.append("")

    # CLOCK GATING
    gates = [name for name, inst in design.instances.items()
             if CLOCK_GATE.match(inst.cell) and name in clock_cells]
    gate_of = {}
    gate_lines = []
    gate_unit = defaultdict(lambda: [0, 0, [], []])
    for gate in sorted(gates):
        registers, inner_gates, macros = clock_sinks(design, design.net(design.instances[gate].pins["GCLK"][0]),
                                                     clock_cells, False)
        fail_unless(not inner_gates, f"{gate} clocks another gate")
        fail_unless(not (macros and registers), f"{gate} clocks both registers and a macro")
        for register in registers:
            gate_of[register] = gate
        enable = pin_activity(gate, ("ENA",))
        pulses = pin_activity(gate, ("GCLK",))[0] / (2 * cycles_per_second)
        label = anchor_label[gate]
        gate_lines.append((gate, label, f"{enable[1]:.4f}", f"{enable[0] / cycles_per_second:.4f}", f"{pulses:.4f}",
                           f"macro {' '.join(sorted(macros))}" if macros else len(registers)))
        entry = gate_unit[label]
        entry[0] += 1
        entry[1] += len(registers)
        entry[2].append((enable[1], len(registers)))
        entry[3].append((pulses, len(registers)))
    ungated, top_gates, _ = clock_sinks(design, design.net(args.clock), clock_cells, False)
    fail_unless(sorted(top_gates) == sorted(gates), "some clock gates are not clocked from the clock port")
    registers_all = [name for name, inst in design.instances.items() if design.is_register(inst)
                     and not SPARE_NAME.match(name)]
    unclocked = [name for name in registers_all if name not in gate_of and name not in ungated]
    fail_unless(not unclocked, f"{len(unclocked)} registers have no clock traced from {args.clock}, "
                               f"such as {unclocked[:3]}")
    ungated_set = set(ungated)

    # Each clock cell's power is shared out over the register and macro clock pins below it.
    below = {}

    def downstream(net):
        if net in below:
            return below[net]
        count = Counter()
        below[net] = count
        for inst, pin in design.loads.get(net, []):
            if inst == "port":
                continue
            if design.is_register(inst) and pin == "CLK":
                count["ungated" if inst.name in ungated_set else "gated"] += 1
            elif design.is_macro(inst):
                count["macro"] += 1
            elif inst.name in clock_cells:
                for output in design.outputs[inst.name]:
                    count.update(downstream(output))
        return count

    clock_share = Counter()
    for name in clock_cells:
        count = Counter()
        for net in design.outputs[name]:
            count.update(downstream(net))
        pins = sum(count.values())
        if pins == 0:
            clock_share["none"] += rows[name][4]
            continue
        for kind, number in count.items():
            clock_share[kind] += rows[name][4] * number / pins

    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name in registers_all:
        label = anchor_label[name]
        by_unit[label][0] += 1
        if name in ungated_set:
            by_unit[label][1] += 1
            by_unit[label][2] += rows[name][4]
            by_unit[label][3] += rows[name][1]
    gating_lines = []
    for label in sorted(by_unit, key=lambda item: (row_order.index(label_row(item)), item)):
        registers, free, total, internal = by_unit[label]
        gates_here, behind, duties, pulses = gate_unit.get(label, [0, 0, [], []])
        mean_pulse = sum(pulse * weight for pulse, weight in pulses) / behind if behind else None
        gating_lines.append((label, registers, gates_here, behind,
                             "-" if not duties else f"{min(duties)[0]:.3f}" if f"{min(duties)[0]:.3f}" ==
                             f"{max(duties)[0]:.3f}" else f"{min(duties)[0]:.3f} to {max(duties)[0]:.3f}",
                             f"{mean_pulse:.3f}" if mean_pulse is not None else "-",
                             free, share(free, registers), mw(total), mw(internal)))
    sequential = figures["sequential_power_mw"] * 1e-3
    clock_power = figures["clock_power_mw"] * 1e-3
    ungated_power = sum(entry[2] for entry in by_unit.values())
    out.append("CLOCK GATING BY UNIT")
    out.append("Enable duty is the ENA pin's high time. Pulses are the gated clock's rising edges a cycle, weighted "
               "by the registers behind each gate.")
    out.append(table(("unit", "registers", "gates", "behind gates", "enable duty", "pulses/cycle", "ungated",
                      "ungated share", "ungated mW", "of it internal"), gating_lines))
    out.append(f"Ungated registers: {len(ungated_set)} of {len(registers_all)}, {ungated_power * 1e3:.4f} mW, "
               f"{share(ungated_power, sequential)} of the sequential power ({sequential * 1e3:.4f} mW).")
    out.append(f"Clock power shared out by clock pin below each clock cell: ungated registers "
               f"{clock_share['ungated'] * 1e3:.4f} mW ({share(clock_share['ungated'], clock_power)}), gated registers "
               f"{clock_share['gated'] * 1e3:.4f} mW ({share(clock_share['gated'], clock_power)}), macro clock pins "
               f"{clock_share['macro'] * 1e3:.4f} mW ({share(clock_share['macro'], clock_power)}), of "
               f"{clock_power * 1e3:.4f} mW.")
    out.append("")
    out.append("CLOCK GATES")
    out.append(table(("gate", "unit", "enable duty", "ENA toggles/cycle", "pulses/cycle", "registers"), gate_lines))
    out.append("")

    # HELD VALUES
    held = defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
    held_names = defaultdict(lambda: [0, 0, 0, 0.0])
    for name in registers_all:
        gate = gate_of.get(name)
        if gate is not None and pin_activity(gate, ("ENA",))[1] <= FREE_RUNNING_DUTY:
            continue
        label = anchor_label[name]
        held[label][0] += 1
        register = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", name))
        held_names[register][0] += 1
        toggles = pin_activity(name, ("QN", "Q"))[0] / cycles_per_second
        if toggles < HELD_TOGGLES:
            held[label][1] += 1
            held[label][2] += rows[name][1]
            held[label][3] += rows[name][4]
            held[label][4] += 1 if toggles == 0 else 0
            held_names[register][1] += 1
            held_names[register][2] += 1 if toggles == 0 else 0
            held_names[register][3] += rows[name][1]
    held_lines = []
    for label in sorted(held, key=lambda item: (row_order.index(label_row(item)), item)):
        running, count, internal, total, never = held[label]
        held_lines.append((label, running, count, never, mw(internal), mw(total)))
    held_lines.append(("all", *(sum(entry[i] for entry in held.values()) for i in (0, 1, 4)),
                       mw(sum(entry[2] for entry in held.values())), mw(sum(entry[3] for entry in held.values()))))
    out.append("REGISTERS THAT LOAD THEIR OWN VALUE")
    out.append(f"Clocked at every edge: no gate, or a gate whose enable is high over {FREE_RUNNING_DUTY:.0%} of the "
               f"time. Held: the output changes\nin under {HELD_TOGGLES:.0%} of the cycles. Never: no change in "
               f"the whole workload.")
    out.append(table(("unit", "clocked every edge", "held", "never change", "held internal mW", "held total mW"),
                     held_lines))
    name_lines = [(register, f"{entry[1]} of {entry[0]}", entry[2], mw(entry[3]))
                  for register, entry in sorted(held_names.items(), key=lambda item: -item[1][3]) if entry[1]]
    out.append("")
    out.append(f"Held registers by name, indices left out, the {args.rows} that take most internal power:")
    out.append(table(("register", "held", "never change", "internal mW"), name_lines[:args.rows]))
    out.append("")

    # THRESHOLD VOLTAGE AND SIZE
    by_vt = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_drive = defaultdict(lambda: [0, 0.0, 0.0, Counter()])
    no_area = set()
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if name not in design.instances or design.is_macro(design.instances[name]):
            continue
        match = CELL_NAME.match(cell)
        fail_unless(match, f"{name}: cell {cell} has no drive and threshold voltage in its name")
        area = areas.get(cell)
        if area is None:
            no_area.add(cell)
            area = 0.0
        vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group("vt")]
        entry = by_vt[vt]
        entry[0] += 1
        entry[1] += area
        entry[2] += total
        entry[3] += leakage
        drive = match.group("drive").replace("p", ".") or "-"
        drive = "0" + drive if drive.startswith(".") else drive
        entry = by_drive[drive]
        entry[0] += 1
        entry[1] += area
        entry[2] += total
        entry[3][vt] += 1
    cells_all = sum(entry[0] for entry in by_vt.values())
    vt_lines = [(vt, entry[0], share(entry[0], cells_all), f"{entry[1]:.2f}", mw(entry[2]), f"{entry[3] * 1e6:.3f}")
                for vt, entry in sorted(by_vt.items())]
    out.append("CELLS BY THRESHOLD VOLTAGE (macros, fill and taps left out)")
    out.append(table(("VT", "cells", "share", "area um2", "total mW", "leakage uW"), vt_lines))
    if no_area:
        out.append(f"No LEF size for {', '.join(sorted(no_area))}: counted with no area.")

    drive_lines = [(drive, entry[0], f"{entry[1]:.2f}", mw(entry[2]),
                    " ".join(f"{vt} {number}" for vt, number in sorted(entry[3].items())))
                   for drive, entry in sorted(by_drive.items(),
                                              key=lambda item: float(item[0]) if item[0] != "-" else -1.0)]
    out.append("")
    out.append("CELLS BY DRIVE STRENGTH (x in the cell name)")
    out.append(table(("drive", "cells", "area um2", "total mW", "by VT"), drive_lines))
    out.append("")

    # SRAM CLOCK PIN
    srams = sorted(name for name, inst in design.instances.items() if inst.cell.startswith("fakeram"))
    if srams:
        cell = design.instances[srams[0]].cell
        energy = liberty_energy.get((cell, "clk"), [])
        fail_unless(len(energy) >= 2, f"no internal energy on {cell}/clk in {', '.join(map(str, macro_libs))}")
        rise_values, fall_values = energy[0], energy[1]
        per_cycle = max(rise_values) + max(fall_values)
        clock_mw = per_cycle * cycles_per_second * 1e-9
        sram_lines = []
        idle_total = 0.0
        for name in srams:
            duty = pin_activity(name, ("ce_in",))[1]
            idle = (1 - duty) * clock_mw
            idle_total += idle
            sram_lines.append((name, f"{duty:.4f}", f"{clock_mw:.4f}", f"{idle:.4f}", mw(rows[name][1]),
                               mw(rows[name][4]), f"{fixed[cell] * 1e3:.4g}"))
        out.append("SRAM CLOCK PIN")
        out.append(f"Liberty energy of {cell}/clk: rise {'/'.join(map(str, rise_values))}, fall "
                   f"{'/'.join(map(str, fall_values))} pJ, {per_cycle:.3f} pJ a cycle whatever ce_in is.")
        out.append(table(("SRAM", "ce_in duty", "clock pin mW", "of it ce_in low", "internal mW", "total mW",
                          "fixed mW"), sram_lines))
        out.append(f"Per engine: {len(srams)} x {per_cycle:.3f} pJ = {len(srams) * per_cycle:.3f} pJ a cycle, "
                   f"{len(srams) * per_cycle * cycles_per_second * 1e-9:.4f} mW at {period_ns} ns, of which "
                   f"{idle_total:.4f} mW in cycles with ce_in low.")
        out.append("")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out) + "\n")
    stem = Path(args.out).with_suffix("")
    with open(f"{stem}_gates.tsv", "w") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(("gate", "unit", "enable_duty", "enable_toggles_per_cycle", "gated_pulses_per_cycle",
                         "registers"))
        writer.writerows(gate_lines)
    with open(f"{stem}_instances.tsv", "w") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(("instance", "cell", "group", "unit", "label", "bus", "internal_w", "switching_w",
                         "leakage_w", "total_w"))
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if name not in design.instances:
                continue
            bus = " -> ".join(bus_of[name]) if name in bus_of else ""
            writer.writerow((name, cell, group[name], unit_row[name], unit_label[name], bus, internal, switching,
                             leakage, total))
    print(f"POWER {report.get('name')}: {figures['power_mw']:.4f} mW reconciled, report {args.out}")


# BUS TOGGLES

def bus_report(args):
    text = read_file(args.log)
    fail_unless(re.search(r"^BENCH PASS$", text, re.M), f"{args.log} has no BENCH PASS line")
    pattern = re.compile(r"^BUS (.+) index (\d+) width (\d+) lanes (\d+) low (\d+) (\d+) (\d+) "
                         r"high (\d+) (\d+) (\d+)$")
    buses = defaultdict(lambda: [0, 0, Counter()])
    order = []
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.startswith("BUS "):
            continue
        match = pattern.match(line)
        fail_unless(match, f"{args.log} line {number} is not a bus line: {line[:80]!r}")
        name = match.group(1)
        if name not in buses:
            order.append(name)
        entry = buses[name]
        entry[0] = int(match.group(3))
        entry[1] += 1
        values = [int(value) for value in match.groups()[4:]]
        entry[2].update(dict(zip(("low", "low toggles", "low unknown", "high", "high toggles", "high unknown"),
                                 values)))
    fail_unless(buses, f"{args.log} has no BUS line")
    lines = []
    for key in order:
        width, copies, count = buses[key]
        fail_unless(count["low"] + count["high"] > 0, f"{args.log}: {key} counted no cycle")
        cycles = count["low"] + count["high"]
        toggles = count["low toggles"] + count["high toggles"]
        lines.append((key, f"{copies} x {width}" if copies > 1 else width, share(count["high"], cycles),
                      f"{count['low toggles'] / count['low']:.2f}" if count["low"] else "-",
                      f"{count['high toggles'] / count['high']:.2f}" if count["high"] else "-",
                      count["low toggles"], count["high toggles"], share(count["low toggles"], toggles),
                      share(count["low unknown"], count["low"]), share(count["high unknown"], count["high"])))
    header = re.search(r"^test .*$", text, re.M)
    out = [f"BUS TOGGLES from {args.log}", header.group(0) if header else "", "",
           "A toggle is a data bit that differs from its value a cycle earlier, counted in the cycle whose valid it "
           "meets.\nLanes of the credit registers count against their own valid bit. Unknown: cycles with an X in "
           "the data,\nwhose X bits count no toggle.", "",
           table(("bus", "bits", "valid high", "bits/cycle low", "bits/cycle high", "toggles low", "toggles high",
                  "share low", "X low", "X high"), lines)]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"BUSES {len(order)} buses, report {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level")
    level.add_argument("run")
    level.add_argument("--lef", nargs="+", required=True)
    level.add_argument("--limits")
    level.add_argument("--block", action="append", default=[], metavar="CELL=RUN")
    level.add_argument("--clock", default="clk")
    level.add_argument("--rows", type=int, default=16, help="rows of the longer tables")
    level.add_argument("--out", required=True)
    buses = commands.add_parser("buses")
    buses.add_argument("log")
    buses.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "level":
            level_report(args)
        else:
            bus_report(args)
    except BreakdownError as error:
        print(f"POWER FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"POWER FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
