import argparse
import re
import sys

import netlist


def pin_net(text, instance, pin):
    match = re.search(re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {instance}")
    net = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1))
    return match, net


def replace_pin(text, instance, pin, new_net):
    match, net = pin_net(text, instance, pin)
    body = match.group(1)
    body = body[:net.start(1)] + new_net + body[net.end(1):]
    return text[:match.start(1)] + body + text[match.end(1):], net.group(1)


def written(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--module", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--scan-skip", type=int, metavar="POSITION",
                       help="reconnect the scan input of the flop at POSITION of the first chain "
                            "to the output of the flop two places before it")
    fault.add_argument("--no-reset", metavar="PORT",
                       help="the flop that drives PORT takes its own output in place of its "
                            "reset logic")
    fault.add_argument("--no-reset-flop", metavar="NAME",
                       help="the flop whose name starts with NAME takes its own output in place of "
                            "its reset logic")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    module = modules[args.module]
    text = open(args.netlist).read()

    if args.scan_skip is not None:
        flops, _ = netlist.trace(modules, args.module, module.bits("scan_in")[0], module.bits("scan_out")[0])
        target = flops[args.scan_skip][0][-1]
        source = flops[args.scan_skip - 2][0][-1]
        _, source_net = pin_net(text, written(source), "QN")
        text, old = replace_pin(text, written(target), "SI", source_net.group(1))
        print(f"{target}: SI from {old} to {source_net.group(1)}, the QN of {source}")
    elif args.no_reset_flop is not None:
        found = [inst for inst in module.instances
                 if inst.name.startswith(args.no_reset_flop) and netlist.SCAN_CELL.match(inst.cell)]
        if len(found) != 1:
            sys.exit(f"{len(found)} flops are named {args.no_reset_flop}*")
        driver = found[0]
        text, old = replace_pin(text, written(driver.name), "D", driver.pins["QN"][0])
        print(f"{driver.name}: D from {old} to its own QN {driver.pins['QN'][0]}")
    else:
        links = netlist.Connectivity(module)
        driver = None
        for inst in module.instances:
            if netlist.SCAN_CELL.match(inst.cell) and "QN" in inst.pins:
                for kind, item, _ in functional_reach(links, inst.pins["QN"][0]):
                    if item == args.no_reset:
                        driver = inst
        if driver is None:
            sys.exit(f"no flop drives {args.no_reset} through buffers")
        text, old = replace_pin(text, written(driver.name), "D", driver.pins["QN"][0])
        print(f"{driver.name}: D from {old} to its own QN {driver.pins['QN'][0]}")

    open(args.out, "w").write(text)


def functional_reach(links, net):
    """Ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(links.forward.get(net, []))
        found.append(("net", net, 0))
        for inst, pin, _ in links.loads.get(net, []):
            if (netlist.BUFFER_CELL.match(inst.cell) or netlist.INVERTER_CELL.match(inst.cell)) and pin == "A":
                pending.append(inst.pins["Y"][0])
    return found


if __name__ == "__main__":
    main()
