import pathlib
import re
import sys

# The kit's behavioural models name the RVT cells only. The LVT and SLVT cells behave alike,
# so each module is written again under their suffixes. The primitives, which every file
# repeats, are kept once, and the clock gates are left to the testbench's own model.
source = pathlib.Path(sys.argv[1])
text = "".join(path.read_text() for path in sorted(source.glob("asap7sc7p5t_*_RVT_*.v")))
if not text:
    sys.exit(f"no RVT models in {source}")

primitives = {}
for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\n", text, re.S | re.M):
    primitives.setdefault(match.group(1), match.group(0))
modules = [match.group(0) for match in re.finditer(r"^module\s+\w+.*?^endmodule\n", text, re.S | re.M)
           if not match.group(0).startswith("module ICG")]

out = ["`timescale 1ns/1ps\n"]
out += primitives.values()
for suffix in ("R", "L", "SL"):
    out += [re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", module) for module in modules]
pathlib.Path(sys.argv[2]).write_text("".join(out))
print(f"{len(modules)} cells, {len(primitives)} primitives, three thresholds")
