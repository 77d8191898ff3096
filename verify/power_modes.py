import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

import netlist

MODES = ("workload", "idle", "shift")
GROUPS = ("clock", "sequential", "combinational", "macro")


# BENCH INPUTS
def bench_inputs(args):
    """Empty modules for the cells without a model, and the shift's load length. The load
    covers the longest chain, so that every scan flop holds the pattern in the window."""
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    top = modules[args.top]
    chains = top.ports["scan_in"][1]
    lengths = []
    try:
        for chain in range(chains):
            flops, _ = netlist.trace(modules, args.top, top.bits("scan_in")[chain], top.bits("scan_out")[chain])
            lengths.append(len(flops))
    except netlist.ChainError as error:
        sys.exit(f"POWER FAIL scan chains: {error}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = set(re.findall(r"^module\s+(\w+)", pathlib.Path(args.models).read_text(), re.M))
    empty = netlist.physical_cells(modules, models)
    (out / "physical.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in empty))
    (out / "load_edges.txt").write_text(f"{max(lengths) + 16}\n")
    print(f"POWER chains {chains}, flops {', '.join(str(length) for length in lengths)}")


# SUMMARY
def read_totals(folder, macro_mw):
    """Group sums in mW, with leakage in each group, the macro count of each part, and the
    fixed power of its macros by master from the part's own instance table."""
    parts = {}
    with open(folder / "totals.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            part = parts.setdefault(row["part"], {"leakage": 0.0})
            part[row["group"]] = float(row["total_w"]) * 1e3
            part["leakage"] += float(row["leakage_w"]) * 1e3
            if row["group"] == "macro":
                part["macros"] = int(row["cells"])
    for name, part in parts.items():
        part["view"] = sum(part[group] for group in GROUPS)
        with open(folder / f"{name}.tsv") as handle:
            cells = [row["cell"] for row in csv.DictReader(handle, delimiter="\t") if row["cell"] in macro_mw]
        if len(cells) != part.get("macros", 0):
            sys.exit(f"POWER FAIL {folder}: {name} has {part.get('macros', 0)} macros, {len(cells)} of them "
                     f"with a fixed power in the limits")
        part["fixed"] = sum(macro_mw[cell] for cell in cells)
    return parts


def add(parts, times=1):
    total = {key: times * sum(part[key] for part in parts) for key in GROUPS + ("leakage", "view", "macros", "fixed")}
    return total


def signoff_figures(path, fixed, macros):
    """Sign-off's figures of a level in the same form. Its macro group holds the fixed
    macro power, which is taken out here so that the column shows the view alone."""
    if not path.exists():
        return None
    figures = json.loads(path.read_text())["figures"]
    result = {
        "clock": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "macro": figures["macro_power_mw"] - fixed,
        "leakage": figures["leakage_power_mw"],
        "macros": macros,
        "fixed": fixed,
    }
    result["view"] = sum(result[group] for group in GROUPS)
    return result


def rows(label, figures, macro_mw):
    """Lines of one part: its groups with their leakage, the leakage alone, the view's
    total, and the fixed macro figure apart from it."""
    names = [("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational")]
    macros = max(f.get("macros", 0) for f in figures)
    if macros:
        names.append(("macro", "macro view"))
    names += [("leakage", "leakage, in the groups above"), ("view", "total from the views")]
    lines = [(f"{label}, {name}", [f.get(key) for f in figures]) for key, name in names]
    if macros:
        fixed = max(f.get("fixed", 0.0) for f in figures)
        each = set(macro_mw.values())
        count = f"{macros} x {each.pop():g}" if len(each) == 1 else f"of {macros} macros"
        lines.append((f"{label}, fixed macro power {count}", [fixed] * len(figures)))
        lines.append((f"{label}, total", [f["view"] + fixed if "view" in f else None for f in figures]))
    return lines


def table(lines, columns):
    width = max(len(label) for label, _ in lines)
    text = [f"{'mW':<{width}}" + "".join(f"{column:>11}" for column in columns)]
    for label, values in lines:
        cells = "".join(f"{value:11.3f}" if value is not None else f"{'-':>11}" for value in values)
        text.append(f"{label:<{width}}{cells}")
    return text + [""]


def summary(args):
    root = pathlib.Path(args.dir)
    macro_mw = tomllib.loads(pathlib.Path(args.limits).read_text())["power"]["macro_mw"]
    failures = []
    results = {}
    for level in ("engine", "cluster"):
        for mode in MODES:
            folder = root / level / mode
            report = folder / "summary.txt"
            if not report.exists() or not report.read_text().rstrip().endswith("POWER PASS"):
                failures.append(f"{level} {mode}: no passing power run in {folder}")
                continue
            results[level, mode] = read_totals(folder, macro_mw)
    if failures:
        for failure in failures:
            print(f"POWER FAIL {failure}")
        sys.exit(1)

    columns = ["workload", "sign-off", "idle", "shift"]
    if len(set(macro_mw.values())) == 1:
        fixed_each = f"{next(iter(macro_mw.values())):g} mW"
    else:
        fixed_each = ", ".join(f"{figure:g} mW ({master})" for master, figure in sorted(macro_mw.items()))
    text = [f"Power by mode at TT, {args.grade} grade, netlists and parasitics of {args.source}",
            f"The fixed macro power of {fixed_each} a macro is listed apart from the macro view.",
            "Sign-off's column is its workload figure with the fixed macro power taken out of its macro group.", ""]

    # ENGINE LEVEL
    engine = [results["engine", mode]["engine"] for mode in MODES]
    engine_signoff = signoff_figures(pathlib.Path(args.signoff_engine), engine[0]["fixed"], engine[0]["macros"]) or {}
    text.append("ENGINE LEVEL: dfa_engine alone, with the activity of u_engine0 in the cluster runs")
    text += table(rows("engine", [engine[0], engine_signoff, engine[1], engine[2]], macro_mw), columns)

    # CLUSTER LEVEL
    # Sign-off counts every engine at the figure of its own engine run.
    per_mode = [results["cluster", mode] for mode in MODES]
    engines = sorted(name for name in per_mode[0] if name != "top")
    top = [parts["top"] for parts in per_mode]
    top_signoff = {}
    cluster_report = pathlib.Path(args.signoff_cluster)
    if cluster_report.exists():
        top_signoff = signoff_figures(cluster_report, 0.0, 0)
        top_signoff["macro"] = 0.0
        top_signoff["view"] = sum(top_signoff[group] for group in GROUPS)
    every_signoff = add([engine_signoff], len(engines)) if engine_signoff else {}
    cluster_signoff = add([top_signoff, every_signoff]) if top_signoff and every_signoff else {}
    text.append("CLUSTER LEVEL: the top and the engines below it in one session")
    text += table(rows("top", [top[0], top_signoff, top[1], top[2]], macro_mw), columns)
    first = [parts[engines[0]] for parts in per_mode]
    text += table(rows(engines[0], [first[0], engine_signoff, first[1], first[2]], macro_mw), columns)
    every = [add([parts[name] for name in engines]) for parts in per_mode]
    text += table(rows(f"{len(engines)} engines", [every[0], every_signoff, every[1], every[2]], macro_mw), columns)
    cluster = [add(list(parts.values())) for parts in per_mode]
    text += table(rows("cluster", [cluster[0], cluster_signoff, cluster[1], cluster[2]], macro_mw), columns)

    text.append("engines with the fixed macro power, by instance (mW)")
    text.append(f"  {'':<10}" + "".join(f"{mode:>10}" for mode in MODES))
    for name in engines:
        values = [parts[name]["view"] + parts[name]["fixed"] for parts in per_mode]
        text.append(f"  {name:<10}" + "".join(f"{value:10.3f}" for value in values))
    text.append("")

    # RUNS
    text.append("runs (seconds, and the share of pins with activity from the dump)")
    for mode in MODES:
        taken = [root / "sim" / mode / "seconds.txt", root / "engine" / mode / "seconds.txt",
                 root / "cluster" / mode / "seconds.txt"]
        taken = [path.read_text().strip() if path.exists() else "-" for path in taken]
        text.append(f"  {mode}: simulation {taken[0]}, engine session {taken[1]}, cluster session {taken[2]}")
        for level in ("engine", "cluster"):
            for line in (root / level / mode / "summary.txt").read_text().splitlines():
                if line.startswith("window") and level == "cluster":
                    text.append(f"    {line}")
                if line.startswith("pins"):
                    text.append(f"    {level} {line}")
    text.append("POWER MODES PASS")
    output = "\n".join(text) + "\n"
    pathlib.Path(args.out).write_text(output)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("bench-inputs")
    inputs.add_argument("--top", required=True)
    inputs.add_argument("--netlist", action="append", required=True)
    inputs.add_argument("--models", required=True, help="cell models, for the names they define")
    inputs.add_argument("--out", required=True)
    report = commands.add_parser("summary")
    report.add_argument("--dir", required=True)
    report.add_argument("--grade", required=True)
    report.add_argument("--source", required=True, help="the runs the netlists come from")
    report.add_argument("--limits", required=True, help="limits file with the fixed macro power")
    report.add_argument("--signoff-engine", required=True)
    report.add_argument("--signoff-cluster", required=True)
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "bench-inputs":
        bench_inputs(args)
    else:
        summary(args)


if __name__ == "__main__":
    main()
