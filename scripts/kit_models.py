#!/usr/bin/env python3
import glob
import os
import re
import sys

# The kit ships RVT models only. The LVT and SLVT cells behave alike, so each model is written once
# for every flavour under its own suffix, into a run-time file outside the repository. The files
# repeat the same UDPs, which are kept once.
FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^\s*(`celldefine\s*)?^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\2\b(\s*`endcelldefine)?",
                   re.S | re.M)


def write_models(output):
    folder = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get(
        "FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")), "verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    if len(sources) < 6:
        raise FileNotFoundError(f"cell models missing in {folder}")

    seen = set()
    primitives = []
    modules = []
    for path in sources:
        for match in BLOCK.finditer(open(path).read()):
            kind, name = match.group(2), match.group(3)
            if name in seen:
                continue
            seen.add(name)
            (primitives if kind == "primitive" else modules).append(match.group(0).strip())

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n\n".join(primitives) + "\n\n")
        for flavour in FLAVOURS:
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n\n")
    return output


if __name__ == "__main__":
    print(write_models(sys.argv[1]))
