#!/usr/bin/env python3
"""Compare the top's own Liberty view with its routed layout at the output ports.

    view_arrivals.py --exe "STA COMMAND" --corner slow|fast --work DIR --netlist TOP.v --spef TOP.spef
        --sdc APPLIED.sdc --view TOP_CORNER.lib --lib LIB [--lib LIB ...]

The layout session reads the routed netlist with its partitions' views, sign-off's parasitics and
the constraints that sign-off applied at that corner. The model session puts the top's view in a
wrapper with the same ports, and the same clocks, drivers, loads, derates and case analysis, which
are the applied constraints' lines that name no internal pin. Both give every output port's latest
and earliest arrival, and the differences are printed by port. A port missing on either side, or
without a path, fails.
"""
import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_arrivals.tcl")


def fail(message):
    print(f"FAIL view_arrivals: {message}")
    sys.exit(1)


def ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        fail(f"no module {top} in {netlist}")
    body = text[start:text.find("endmodule", start)]
    declared = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not declared:
        fail(f"no port declarations in module {top} of {netlist}")
    return declared


def wrapper(declared, top, path):
    names = [name for _, _, name in declared]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {kind} {width} {name};" for kind, width, name in declared]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_constraints(sdc, path):
    """The applied constraints that name no internal pin or cell, one command a line."""
    with open(sdc) as handle:
        joined = handle.read().replace("\\\n", " ")
    kept = [line for line in joined.splitlines()
            if line.strip() and not line.startswith("#")
            and not re.search(r"get_pins|get_cells|get_nets|-reference_pin|current_design", line)]
    if not any(line.startswith("create_clock") for line in kept):
        fail(f"no clock in {sdc}")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def session(exe, work, name, environment):
    out = os.path.join(work, f"{name}.tsv")
    env = dict(os.environ, ARRIVAL_OUT=out, **environment)
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(exe.split() + [SCRIPT], env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f"the {name} session ended with status {result.returncode} (log {log})")
    arrivals = {}
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {out}: {line.strip()}")
            port, delay, value = fields
            if value == "none":
                fail(f"{name}: no path to {port} ({delay})")
            arrivals[(port, delay)] = float(value)
    if not arrivals:
        fail(f"{name}: no output port")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True)
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="adak_pme")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--partition-lib", action="append", default=[])
    options = parser.parse_args()

    for path in [options.netlist, options.spef, options.sdc, options.view] + options.lib + options.partition_lib:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(options.work, exist_ok=True)
    wrapped = os.path.join(options.work, "wrapper.v")
    wrapper(ports(options.netlist, options.top), options.top, wrapped)
    constraints = os.path.join(options.work, "ports.sdc")
    port_constraints(options.sdc, constraints)

    layout = session(options.exe, options.work, f"layout_{options.corner}", {
        "ARRIVAL_LIBS": " ".join(options.lib + options.partition_lib), "ARRIVAL_NETLIST": options.netlist,
        "ARRIVAL_TOP": options.top, "ARRIVAL_SPEF": options.spef, "ARRIVAL_SDC": options.sdc})
    model = session(options.exe, options.work, f"model_{options.corner}", {
        "ARRIVAL_LIBS": " ".join(options.lib + [options.view]), "ARRIVAL_NETLIST": wrapped,
        "ARRIVAL_TOP": f"{options.top}_wrapper", "ARRIVAL_SPEF": "", "ARRIVAL_SDC": constraints})
    if set(layout) != set(model):
        fail(f"the sessions timed different ports: {sorted(set(layout) ^ set(model))[:4]}")

    report = os.path.join(options.work, f"arrivals_{options.corner}.txt")
    with open(report, "w") as handle:
        handle.write("port\tdelay\tlayout_ps\tview_ps\tview_minus_layout_ps\n")
        for key in sorted(layout):
            handle.write(f"{key[0]}\t{key[1]}\t{layout[key]:.1f}\t{model[key]:.1f}\t{model[key] - layout[key]:+.1f}\n")
    for delay in ("max", "min"):
        differences = sorted((model[key] - layout[key], key[0]) for key in layout if key[1] == delay)
        low, high = differences[0], differences[-1]
        print(f"view_arrivals {options.corner} {delay}: {len(differences)} output ports, view minus layout "
              f"{low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]})")
    print(f"view_arrivals: table in {report}")


if __name__ == "__main__":
    main()
