import argparse
import pathlib
import re

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--control", action="append", default=[],
                        help="further output bits to hold known, such as west_credit[7]")
    parser.add_argument("--internal", action="append", default=[], metavar="INSTANCE/PIN",
                        help="a cell pin inside the level to hold known, such as a clock gate's ENA")
    parser.add_argument("--reset-edges", type=int, default=4)
    parser.add_argument("--idle-edges", type=int, default=8)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    top = modules[args.top]

    # Every valid and ready output, and the bits named on the command line.
    controls = [port for port, (direction, _) in top.ports.items()
                if direction == "output" and re.search(r"_(valid|ready)$", port)]
    controls += args.control
    for name in controls:
        if re.sub(r"\[\d+\]$", "", name) not in top.ports:
            raise SystemExit(f"RESET FAIL {args.top} has no port {name}")
    cells = {inst.name: inst for inst in top.instances}
    for name in args.internal:
        instance, _, pin = name.rpartition("/")
        if instance not in cells or pin not in cells[instance].pins:
            raise SystemExit(f"RESET FAIL {args.top} has no cell pin {name}")
        controls.append(f"dut.\\{instance} .{pin}")

    # Ready inputs stay high so that nothing is held back, other inputs low.
    connections = {"clk": "clk", "rst_n": "rst_n", "scan_en": "1'b0"}
    outputs = []
    for port, (direction, width) in top.ports.items():
        if direction == "input" and port.endswith("_ready"):
            connections[port] = "1'b1"
        elif direction == "output":
            connections[port] = port
            outputs.append(f"  wire [{width - 1}:0] {port};")

    total = args.reset_edges + args.idle_edges
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", "",
             "  logic clk = 1'b0;", "  logic rst_n = 1'b0;", "  int unknown = 0;", ""]
    lines += outputs + [""]
    lines.append(netlist.dut_instance(top, connections))
    lines.append("  // RESET AND IDLE")
    lines.append("  initial begin")
    lines.append(f"    for (int edge_number = 1; edge_number <= {total}; edge_number++) begin")
    lines.append(f"      rst_n = (edge_number > {args.reset_edges});")
    lines.append("      #5 clk = 1'b1;")
    lines.append("      #1;")
    lines.append(f"      if (edge_number >= {args.reset_edges}) begin")
    for name in controls:
        lines.append(f"        if ($isunknown({name})) begin")
        lines.append("          unknown++;")
        label = name.replace("\\", "")
        lines.append(f"          $display(\"RESET UNKNOWN edge %0d: {label} = %b\", edge_number, {name});")
        lines.append("        end")
    lines.append("      end")
    lines.append("      #4 clk = 1'b0;")
    lines.append("    end")
    listing = ", ".join(f"{name.replace(chr(92), '')} %b" for name in controls)
    lines.append(f"    $display(\"RESET after {args.reset_edges} low and {args.idle_edges} high edges: "
                 f"{listing}\", {', '.join(controls)});")
    lines.append("    if (unknown == 0)")
    lines.append("      $display(\"RESET PASS\");")
    lines.append("    else")
    lines.append("      $error(\"RESET FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_x_tb.sv").write_text("\n".join(lines) + "\n")
    models = set(re.findall(r"^module\s+(\w+)", pathlib.Path(args.models).read_text(), re.M))
    empty = netlist.physical_cells(modules, models)
    (out / "physical.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in empty))
    print(f"{args.top}: {len(controls)} control outputs: {' '.join(controls)}")


if __name__ == "__main__":
    main()
