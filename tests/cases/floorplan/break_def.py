import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
DRIVERS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


# DEF SECTIONS
# A section is kept as its header, its statements and its end line. Every statement starts
# with "- NAME" and ends at its ";", over one or more lines.
class Design:
    def __init__(self, text):
        self.text = text

    def section(self, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", self.text, re.S | re.M)
        if not match:
            sys.exit(f"no {name} section")
        statements = re.findall(r"^\s*- .*?;\n", match.group(2), re.S | re.M)
        return match, statements

    def replace_section(self, name, statements):
        match, _ = self.section(name)
        body = f"{name} {len(statements)} ;\n" + "".join(statements) + f"END {name}\n"
        self.text = self.text[:match.start()] + body + self.text[match.end():]

    def edit(self, pattern, replacement, count=1):
        text, done = re.subn(pattern, replacement, self.text, flags=re.M)
        if done != count:
            sys.exit(f"expected {count} match(es) of {pattern!r}, found {done}")
        self.text = text


def name_of(statement):
    return statement.split()[1]


def connections(statement):
    # Connections stand before the first "+" option.
    return CONNECTION.findall(statement.split(" + ")[0])


def component(design, instance):
    pattern = rf"^(    - {re.escape(instance)} )(\S+)( \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)$"
    match = re.search(pattern, design.text, re.M)
    if not match:
        sys.exit(f"no component {instance}")
    return match


def move_component(design, instance, x=None, y=None, orient=None):
    match = component(design, instance)
    line = (match.group(1) + match.group(2) + match.group(3)
            + str(match.group(4) if x is None else x) + " " + str(match.group(5) if y is None else y)
            + match.group(6) + (orient or match.group(7)) + match.group(8))
    design.text = design.text[:match.start()] + line + design.text[match.end():]


def pin_of(nets, instance, pin):
    for index, statement in enumerate(nets):
        if (instance, pin) in connections(statement):
            return index
    sys.exit(f"no net on {instance}/{pin}")


def drop_connection(statement, instance, pin):
    token = f"( {instance} {pin} )"
    if token not in statement:
        sys.exit(f"{token} not in {name_of(statement)}")
    return re.sub(r"\s*" + re.escape(token), "", statement, count=1)


def add_connection(statement, instance, pin):
    return re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} ( {instance} {pin} )", statement, count=1)


def add_wire(statement, wire):
    return re.sub(r" \+ USE ", f" + ROUTED {wire} + USE ", statement, count=1)


def chain_from(design, nets, port):
    # Flops in order from a scan input port. Each step searches breadth first through the
    # buffers and inverters on the way, as the check does.
    _, statements = design.section("COMPONENTS")
    masters = {name_of(statement): statement.split()[2] for statement in statements}
    net_of = {}
    for index, statement in enumerate(nets):
        for connection in connections(statement):
            net_of[connection] = index
    chain = []
    net = net_of[("PIN", port)]
    while net is not None:
        flop = None
        frontier = [net]
        for _ in range(6):
            following = []
            for index in frontier:
                loads = [instance for instance, pin in connections(nets[index]) if pin == "SI"]
                if loads:
                    flop = loads[0]
                    break
                following += [net_of[(instance, "Y")] for instance, pin in connections(nets[index])
                              if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(instance, ""))
                              and (instance, "Y") in net_of]
            if flop or not following:
                break
            frontier = following
        if flop is None or flop in chain:
            break
        chain.append(flop)
        net = net_of.get((flop, "QN"))
    return chain


# ENGINE CASES
def engine_start_utilization(design):
    # The northmost 28 rows (7.56 um) dropped from the floorplan's core.
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", design.text, re.M)
    top = sorted({int(y) for y in rows})[-28:]
    for y in top:
        design.edit(rf"^ROW \S+ \S+ -?\d+ {y} .*\n", "", count=rows.count(str(y)))


def engine_aspect(design):
    # The die 1.3 times as wide, pins left on the north edge.
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", design.text, re.M)
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    design.edit(r"^DIEAREA .*$", f"DIEAREA ( {x0} {y0} ) ( {x0 + round((x1 - x0) * 1.3)} {y1} ) ;")


def engine_slvt_share(design):
    # Every third logic cell swapped to its SLVT master, of the same footprint. The spares
    # keep theirs, so that only the SLVT share misses.
    _, statements = design.section("COMPONENTS")
    swapped = 0
    eligible = 0
    for index, statement in enumerate(statements):
        master = statement.split()[2]
        if not re.search(r"_ASAP7_75t_[RL]$", master) or re.match(r"(TAPCELL|TIE|DECAP|FILL)", master):
            continue
        if name_of(statement).startswith("spare_g"):
            continue
        if eligible % 3 == 0:
            statements[index] = statement.replace(f" {master} ", " " + re.sub(r"_[RL]$", "_SL", master) + " ", 1)
            swapped += 1
        eligible += 1
    design.replace_section("COMPONENTS", statements)
    print(f"{swapped} of {eligible} logic cells now SLVT")


def engine_pin_side(design):
    # match_valid moved from the north edge to the east edge, on the same layer.
    die = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \) ;$", design.text, re.M)
    x = int(die.group(1)) - 120
    y = int(die.group(2)) // 2
    design.edit(r"^(    - match_valid \+ NET .*\n(?:      .*\n)*?        \+ FIXED \( )-?\d+ -?\d+ \) N ;$",
                rf"\g<1>{x} {y} ) E ;")


def engine_routing_signal(design):
    # A signal wire on M7, above the engine's top layer M6.
    _, nets = design.section("NETS")
    index = [name_of(statement) for statement in nets].index("match_valid")
    nets[index] = add_wire(nets[index], "M7 ( 68688 140016 ) ( 68688 153000 )")
    design.replace_section("NETS", nets)


def engine_routing_supply(design):
    # A VDD strap on M7, above the engine's top supply layer M6.
    _, nets = design.section("SPECIALNETS")
    index = [name_of(statement) for statement in nets].index("VDD")
    nets[index] = nets[index].replace("\n      + ROUTED ",
                                      "\n      + ROUTED M7 120 + SHAPE STRIPE ( 42640 2160 ) ( 42640 151470 )"
                                      "\n      NEW ", 1)
    design.replace_section("SPECIALNETS", nets)


def engine_macro_mirror(design):
    # The even range bank placed unmirrored (R0 for MY).
    move_component(design, "u_range_even.u_ram", orient="N")


def engine_macro_lifted(design):
    # The pointer table lifted 2.16 um (eight rows) off the core's south edge.
    match = component(design, "u_ptr.u_ram")
    move_component(design, "u_ptr.u_ram", y=int(match.group(5)) + 2160)


def engine_keepouts(design):
    # The odd range bank moved 4 um west, so the channel beside it narrows to 13 um.
    match = component(design, "u_range_odd.u_ram")
    move_component(design, "u_range_odd.u_ram", x=int(match.group(4)) - 4000)


def engine_macro_overlap(design):
    # The odd range bank moved 18 um west, 1 um into the even bank.
    match = component(design, "u_range_odd.u_ram")
    move_component(design, "u_range_odd.u_ram", x=int(match.group(4)) - 18000)


def engine_scan_flops(design):
    # The chain's first flop keeps its plain master and is left out of the chain: scan_in
    # goes straight to the second flop.
    _, nets = design.section("NETS")
    first, second = chain_from(design, nets, "scan_in")[:2]
    start = pin_of(nets, first, "SI")
    nets[start] = add_connection(drop_connection(nets[start], first, "SI"), second, "SI")
    link = pin_of(nets, first, "QN")
    nets[link] = drop_connection(nets[link], second, "SI")
    enable = pin_of(nets, first, "SE")
    nets[enable] = drop_connection(nets[enable], first, "SE")
    design.replace_section("NETS", nets)
    match = component(design, first)
    master = match.group(2)
    design.text = (design.text[:match.start(2)] + re.sub(r"^SDFHx\d+", "DFFHQNx1", master)
                   + design.text[match.end(2):])
    print(f"{first}: {master} to DFFHQNx1, scan_in now reaches {second}")


def engine_scan_chains(design):
    # The SI of the chain's 100th flop tied low, as if the stitch had stopped there. An open
    # input would not do, because the router refuses to read it.
    _, nets = design.section("NETS")
    chain = chain_from(design, nets, "scan_in")
    flop = chain[99]
    _, statements = design.section("COMPONENTS")
    tie = next(name_of(statement) for statement in statements if statement.split()[2].startswith("TIELO"))
    old = pin_of(nets, flop, "SI")
    nets[old] = drop_connection(nets[old], flop, "SI")
    new = pin_of(nets, tie, "L")
    nets[new] = add_connection(nets[new], flop, "SI")
    design.replace_section("NETS", nets)
    print(f"{flop}: SI tied low by {tie}, after {chain[98]}")


# CLUSTER CASES
def cluster_pin_layer(design):
    # match_ready on M5, a vertical layer, in place of M4 or M6. A port without an east_* or
    # west_* partner, so that the pin pairs stay alike.
    design.edit(r"^(    - match_ready \+ NET .*\n(?:      .*\n)*?        \+ LAYER )M[46] ", r"\g<1>M5 ")


def cluster_pin_pair(design):
    # east_data[5] moved 0.192 um up the east edge, on its own layer, off the height of
    # west_data[5].
    pattern = r"^(    - east_data\[5\] \+ NET .*\n(?:      .*\n)*?        \+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)"
    match = re.search(pattern, design.text, re.M)
    if not match:
        sys.exit("no pin east_data[5]")
    design.text = design.text[:match.start(2)] + str(int(match.group(2)) + 192) + design.text[match.end(2):]


def cluster_station_moved(design):
    # Every register of match station M1 moved one column pitch (89.856 um) east, into column
    # 2, as the placer had left it without a fence.
    _, statements = design.section("COMPONENTS")
    moved = 0
    for statement in statements:
        instance = name_of(statement)
        if instance.replace("\\", "").startswith("g_column[1].u_match.") and statement.split()[2].startswith("SDFH"):
            match = component(design, instance)
            move_component(design, instance, x=int(match.group(4)) + 89856)
            moved += 1
    if not moved:
        sys.exit("no register of g_column[1].u_match")
    print(f"{moved} registers of g_column[1].u_match moved 89.856 um east")


def cluster_pin_side(design):
    # match_valid, an east port, moved to the west edge at the same height.
    design.edit(r"^(    - match_valid \+ NET .*\n(?:      .*\n)*?        \+ PLACED \( )-?\d+ ", r"\g<1>42 ")


def cluster_routing_signal(design):
    # A signal wire on M8, above the top's signal layer M7.
    _, nets = design.section("NETS")
    index = [name_of(statement) for statement in nets].index("east_valid")
    nets[index] = add_wire(nets[index], "M8 ( 300116 166196 ) ( 363076 166196 )")
    design.replace_section("NETS", nets)


def cluster_macro_orientation(design):
    # u_engine5 in the north row left unflipped (R0 for MX).
    move_component(design, "u_engine5", orient="N")


def move_column(design, column, x):
    # Both engines of the column to x, and the registers of the stations that stand on the
    # column (its tap, match station, collector and reset register, and on column 3 also P1,
    # P2 and the east credit register) by as much, so that only the columns' spacing changes.
    south = f"u_engine{column}"
    step = x - int(component(design, south).group(4))
    for instance in (south, f"u_engine{column + 4}"):
        move_component(design, instance, x=x)
    prefixes = [f"g_column[{column}]."] + (["u_pass1.", "u_pass2.", "u_credit_forward_east."] if column == 3 else [])
    _, statements = design.section("COMPONENTS")
    for statement in statements:
        instance = name_of(statement)
        registers = statement.split()[2].startswith("SDFH")
        if registers and any(instance.replace("\\", "").startswith(prefix) for prefix in prefixes):
            match = component(design, instance)
            move_component(design, instance, x=int(match.group(4)) + step)


def cluster_channels(design):
    # The two east columns pushed against the core's east edge, so the middle channel
    # opens to 13.39 um.
    core_east = 363528
    width = 85320
    move_column(design, 3, core_east - width)
    move_column(design, 2, core_east - 2 * width)


def cluster_column_overlap(design):
    # The second column moved 5.54 um west, 1 um into the first. The channel east of it
    # opens to 10.07 um, still inside the limit.
    move_column(design, 1, int(component(design, "u_engine1").group(4)) - 5536)


def cluster_engine_count(design):
    # u_engine7 taken out. Its scan input net is joined to its scan output net, so that the
    # top's chain still reaches scan_out[7], and the loads of its other outputs are tied low
    # by one tie cell, because the router refuses a net that nothing drives.
    _, statements = design.section("COMPONENTS")
    tie = next(name_of(statement) for statement in statements if statement.split()[2].startswith("TIELO"))
    statements = [statement for statement in statements if name_of(statement) != "u_engine7"]
    design.replace_section("COMPONENTS", statements)
    _, nets = design.section("NETS")
    into = pin_of(nets, "u_engine7", "scan_in")
    out = pin_of(nets, "u_engine7", "scan_out")
    for instance, pin in connections(nets[out]):
        if instance != "u_engine7":
            nets[into] = add_connection(nets[into], instance, pin)
    nets[out] = ""
    tied = []
    for index, statement in enumerate(nets):
        engine_pins = [pin for instance, pin in connections(statement) if instance == "u_engine7"]
        for pin in engine_pins:
            statement = drop_connection(statement, "u_engine7", pin)
        rest = connections(statement)
        if engine_pins and not any(instance == "PIN" or pin in DRIVERS for instance, pin in rest):
            tied += rest
            rest = []
        nets[index] = statement if rest else ""
    low = pin_of(nets, tie, "L")
    for instance, pin in tied:
        nets[low] = add_connection(nets[low], instance, pin)
    design.replace_section("NETS", [statement for statement in nets if statement])
    print(f"u_engine7 removed, {len(tied)} loads tied low by {tie}")


def cluster_engine_chains(design):
    # scan_out[2] and scan_out[3] cross-connected, each on the other's chain.
    design.edit(r"^(    - scan_out)\[2\]( \+ NET scan_out)\[2\]", r"\g<1>[2]\g<2>[3]")
    design.edit(r"^(    - scan_out)\[3\]( \+ NET scan_out)\[3\]", r"\g<1>[3]\g<2>[2]")
    _, nets = design.section("NETS")
    for index, statement in enumerate(nets):
        if name_of(statement) == "scan_out[2]":
            nets[index] = statement.replace("( PIN scan_out[2] )", "( PIN scan_out[3] )")
        elif name_of(statement) == "scan_out[3]":
            nets[index] = statement.replace("( PIN scan_out[3] )", "( PIN scan_out[2] )")
    design.replace_section("NETS", nets)


def cluster_scan_chains(design):
    # On chain 5 the SI of the 100th flop taken from the QN of the 98th, so that the 99th
    # drops out of the chain.
    _, nets = design.section("NETS")
    chain = chain_from(design, nets, "scan_in[5]")
    flop = chain[99]
    skipped = chain[98]
    source = chain[97]
    old = pin_of(nets, flop, "SI")
    nets[old] = drop_connection(nets[old], flop, "SI")
    new = pin_of(nets, source, "QN")
    nets[new] = add_connection(nets[new], flop, "SI")
    design.replace_section("NETS", nets)
    print(f"{flop}: SI from {source}, skipping {skipped}")


def spare_group_missing(design):
    # Every cell and tie of spare group 3 is taken out, with its tie nets.
    components_match, components = design.section("COMPONENTS")
    kept = [c for c in components if not name_of(c).startswith("spare_g3_")]
    removed = len(components) - len(kept)
    if removed == 0:
        sys.exit("no spare group 3")
    design.replace_section("COMPONENTS", kept)
    _, nets = design.section("NETS")
    design.replace_section("NETS", [n for n in nets if not name_of(n).startswith("spare_g3_")])
    print(f"spare group 3: {removed} cells removed")


def engine_spare_group(design):
    spare_group_missing(design)


def cluster_spare_group(design):
    spare_group_missing(design)


CASES = {
    "engine_start_utilization": engine_start_utilization,
    "engine_aspect": engine_aspect,
    "engine_slvt_share": engine_slvt_share,
    "engine_pin_side": engine_pin_side,
    "engine_routing_signal": engine_routing_signal,
    "engine_routing_supply": engine_routing_supply,
    "engine_macro_mirror": engine_macro_mirror,
    "engine_macro_lifted": engine_macro_lifted,
    "engine_keepouts": engine_keepouts,
    "engine_macro_overlap": engine_macro_overlap,
    "engine_scan_flops": engine_scan_flops,
    "engine_scan_chains": engine_scan_chains,
    "cluster_pin_layer": cluster_pin_layer,
    "cluster_pin_pair": cluster_pin_pair,
    "cluster_station_moved": cluster_station_moved,
    "cluster_pin_side": cluster_pin_side,
    "cluster_routing_signal": cluster_routing_signal,
    "cluster_macro_orientation": cluster_macro_orientation,
    "cluster_channels": cluster_channels,
    "cluster_column_overlap": cluster_column_overlap,
    "cluster_engine_count": cluster_engine_count,
    "cluster_engine_chains": cluster_engine_chains,
    "cluster_scan_chains": cluster_scan_chains,
    "engine_spare_group": engine_spare_group,
    "cluster_spare_group": cluster_spare_group,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    with open(args.good) as good:
        design = Design(good.read())
    CASES[args.case](design)
    with open(args.bad, "w") as bad:
        bad.write(design.text)


if __name__ == "__main__":
    main()
