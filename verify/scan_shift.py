import argparse
import pathlib
import random
import re
import sys

import netlist


def vector(bits):
    """bits[0] is bit 0 of the literal."""
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", required=True, help="cell models, for the names they define")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    top = modules[args.top]
    chains = top.ports["scan_in"][1]
    in_bits = top.bits("scan_in")
    out_bits = top.bits("scan_out")

    # CHAINS AND POLARITY
    traced = []
    try:
        for chain in range(chains):
            traced.append(netlist.trace(modules, args.top, in_bits[chain], out_bits[chain]))
    except netlist.ChainError as error:
        sys.exit(f"SCAN FAIL trace: {error}")
    on_chains = [path for flops, _ in traced for path, _ in flops]
    every = netlist.scan_flops(modules, args.top)
    if len(set(on_chains)) != len(on_chains) or set(on_chains) != set(every):
        sys.exit(f"SCAN FAIL {len(every)} scan flops, {len(set(on_chains))} on the chains")

    # PATTERN
    # Each chain gets its own random stream of twice the longest chain: the first half loads,
    # the second unloads while loading new bits.
    longest = max(len(flops) for flops, _ in traced)
    cycles = 2 * longest
    generator = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LOADED = {longest - 1};    // last load edge")
    lines += ["", "  logic clk = 1'b0;", f"  logic [{chains - 1}:0] scan_in = '0;",
              f"  wire  [{chains - 1}:0] scan_out;", "  int misses = 0;", ""]
    lines.append(netlist.dut_instance(top, {"clk": "clk", "scan_en": "1'b1", "rst_n": "1'b1",
                                             "scan_in": "scan_in", "scan_out": "scan_out"}))

    listing = []
    for chain, (flops, out_inversions) in enumerate(traced):
        length = len(flops)
        stream = [generator.randint(0, 1) for _ in range(cycles)]
        # After edge c the flop at position i holds stream[c - i] through its own inversions,
        # and scan_out shows stream[c - length + 1] through the whole chain's.
        state = [stream[longest - 1 - i] ^ (parity & 1) for i, (_, parity) in enumerate(flops)]
        unload = [stream[c - length + 1] ^ (out_inversions & 1) if c >= length - 1 else 0
                  for c in range(cycles)]
        lines.append(f"  // CHAIN {chain}")
        lines.append(f"  localparam bit [{cycles - 1}:0] STREAM_{chain} = {vector(stream)};")
        lines.append(f"  localparam bit [{cycles - 1}:0] UNLOAD_{chain} = {vector(unload)};")
        lines.append(f"  localparam bit [{length - 1}:0] STATE_{chain} = {vector(state)};")
        references = ",\n    ".join(f"dut.{netlist.reference(path)}.QN" for path, _ in reversed(flops))
        lines.append(f"  wire [{length - 1}:0] state_{chain} = {{\n    {references}}};")
        lines.append("")
        for position, (path, parity) in enumerate(flops):
            listing.append(f"{chain} {position} {parity & 1} {'/'.join(path)}")

    lines.append("  // SHIFT")
    lines.append("  initial begin")
    lines.append("    for (int c = 0; c < CYCLES; c++) begin")
    for chain in range(chains):
        lines.append(f"      scan_in[{chain}] = STREAM_{chain}[c];")
    lines.append("      #5 clk = 1'b1;")
    lines.append("      #1;")
    for chain, (flops, _) in enumerate(traced):
        lines.append(f"      if (c >= {len(flops) - 1} && scan_out[{chain}] !== UNLOAD_{chain}[c]) begin")
        lines.append("        misses++;")
        lines.append(f"        if (misses <= 20) $display(\"SCAN MISS chain {chain} unload edge %0d: "
                     f"scan_out %b, expected %b\", c, scan_out[{chain}], UNLOAD_{chain}[c]);")
        lines.append("      end")
    lines.append("      if (c == LOADED) begin")
    for chain, (flops, _) in enumerate(traced):
        lines.append(f"        for (int i = 0; i < {len(flops)}; i++)")
        lines.append(f"          if (state_{chain}[i] !== STATE_{chain}[i]) begin")
        lines.append("            misses++;")
        lines.append(f"            if (misses <= 20) $display(\"SCAN MISS chain {chain} position %0d: "
                     f"QN %b, expected %b\", i, state_{chain}[i], STATE_{chain}[i]);")
        lines.append("          end")
    lines.append("      end")
    lines.append("      #4 clk = 1'b0;")
    lines.append("    end")
    summary = ", ".join(f"{len(flops)}" for flops, _ in traced)
    lines.append(f"    $display(\"SCAN chains {chains}, flops {summary}, edges %0d, misses %0d\", CYCLES, misses);")
    lines.append("    if (misses == 0)")
    lines.append("      $display(\"SCAN PASS\");")
    lines.append("    else")
    lines.append("      $error(\"SCAN FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    (out / "chains.txt").write_text("\n".join(listing) + "\n")

    models = set(re.findall(r"^module\s+(\w+)", pathlib.Path(args.models).read_text(), re.M))
    empty = netlist.physical_cells(modules, models)
    (out / "physical.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in empty))
    for chain, (flops, inversions) in enumerate(traced):
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions from scan_in to scan_out")


if __name__ == "__main__":
    main()
