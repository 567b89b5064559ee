#!/usr/bin/env python3
"""Compare a level's Liberty view with its routed layout at the ports.

    view_arrivals.py --exe "STA COMMAND" --corner slow|fast --work DIR [--top NAME] --netlist LEVEL.v
        --spef LEVEL.spef --sdc APPLIED.sdc --view LEVEL_CORNER.lib --lib LIB [--lib LIB ...]
        [--partition-lib LIB ...]

The layout session reads the routed netlist with the libraries of its macros (--partition-lib: the
SRAMs' for a partition, the partitions' views for the top), sign-off's parasitics and the
constraints that sign-off applied at that corner. The model session puts the level's view in a
wrapper with the same ports, and the same clocks, drivers, loads, derates and case analysis, which
are the applied constraints' lines that name no internal pin. Both sessions count the port budgets
from the clock, without the reference registers that sign-off counts them from. Both give, clock
by clock, every output's latest and earliest arrival and the worst setup and hold slack of the
paths from every data input; the differences are printed by port. An output that either side does
not reach fails, and so does a check that the layout makes and the view does not. An input that
neither side times (held by case analysis, or reaching no timed end) is listed.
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


REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")


def plain_budgets(sdc, path):
    """The applied constraints with the port budgets' reference registers taken out.

    A budget counted from a register's clock pin inside the block cannot be given to the view, so both
    sessions count every input and output delay from the clock itself; the slack at an input then
    differs between them only where the view's check arcs differ from the layout.
    """
    with open(sdc) as handle:
        joined = handle.read().replace("\\\n", " ")
    lines = [REFERENCE.sub("", line) if re.match(r"set_(input|output)_delay", line) else line
             for line in joined.splitlines()]
    if any("-reference_pin" in line for line in lines):
        fail(f"unparsed -reference_pin in {sdc}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_constraints(sdc, path):
    """The constraints that name no internal pin or cell, one command a line."""
    with open(sdc) as handle:
        joined = handle.read().replace("\\\n", " ")
    kept = [line for line in joined.splitlines()
            if line.strip() and not line.startswith("#")
            and not re.search(r"get_pins|get_cells|get_nets|-reference_pin|current_design", line)]
    if not any(line.startswith("create_clock") for line in kept):
        fail(f"no clock in {sdc}")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


KINDS = {"arrival_max": "output ports, latest arrival", "arrival_min": "output ports, earliest arrival",
         "slack_max": "data inputs, setup slack", "slack_min": "data inputs, hold slack"}


def session(exe, work, name, environment):
    out = os.path.join(work, f"{name}.tsv")
    env = dict(os.environ, ARRIVAL_OUT=out, **environment)
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(exe.split() + [SCRIPT], env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f"the {name} session ended with status {result.returncode} (log {log})")
    values = {}
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in KINDS:
                fail(f"unparsed line in {out}: {line.strip()}")
            port, clock, kind, value = fields
            if value == "none":
                values[(port, clock, kind)] = None
                continue
            try:
                values[(port, clock, kind)] = float(value)
            except ValueError:
                fail(f"unparsed value in {out}: {line.strip()}")
    if not any(kind.startswith("arrival") for _, _, kind in values):
        fail(f"{name}: no output port")
    return values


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
    plain = os.path.join(options.work, f"layout_{options.corner}.sdc")
    plain_budgets(options.sdc, plain)
    constraints = os.path.join(options.work, f"ports_{options.corner}.sdc")
    port_constraints(plain, constraints)

    layout = session(options.exe, options.work, f"layout_{options.corner}", {
        "ARRIVAL_LIBS": " ".join(options.lib + options.partition_lib), "ARRIVAL_NETLIST": options.netlist,
        "ARRIVAL_TOP": options.top, "ARRIVAL_SPEF": options.spef, "ARRIVAL_SDC": plain})
    model = session(options.exe, options.work, f"model_{options.corner}", {
        "ARRIVAL_LIBS": " ".join(options.lib + [options.view]), "ARRIVAL_NETLIST": wrapped,
        "ARRIVAL_TOP": f"{options.top}_wrapper", "ARRIVAL_SPEF": "", "ARRIVAL_SDC": constraints})
    if set(layout) != set(model):
        fail(f"the sessions timed different ports or clocks: {sorted(set(layout) ^ set(model))[:4]}")

    report = os.path.join(options.work, f"arrivals_{options.corner}.txt")
    with open(report, "w") as handle:
        handle.write("port\tclock\tkind\tlayout_ps\tview_ps\tview_minus_layout_ps\n")
        for key in sorted(layout):
            shown = ["none" if value is None else f"{value:.1f}" for value in (layout[key], model[key])]
            both = layout[key] is not None and model[key] is not None
            handle.write("\t".join(key) + f"\t{shown[0]}\t{shown[1]}\t"
                         + (f"{model[key] - layout[key]:+.1f}" if both else "n/a") + "\n")

    # An output that neither side reaches from any clock fails; so does a check that the layout makes
    # and the view does not. Checks in the view alone (paths between the clocks that the layout's
    # crossing exceptions remove, which the view cannot carry) are pessimistic and are counted.
    # An output that the mode's constraints cut (scan_out in func) is reached on neither side and is
    # listed; one reached on one side only fails.
    outputs = {port for port, _, kind in layout if kind.startswith("arrival")}
    compared_outputs = {port for (port, _, kind), value in layout.items()
                        if kind.startswith("arrival") and value is not None and model[(port, _, kind)] is not None}
    cut_outputs = sorted(port for port in outputs - compared_outputs
                         if all(layout[key] is None and model[key] is None
                                for key in layout if key[0] == port and key[2].startswith("arrival")))
    unreached = sorted(outputs - compared_outputs - set(cut_outputs))
    layout_only = sorted(f"{port} {kind} {clock}" for (port, clock, kind) in layout
                         if layout[(port, clock, kind)] is not None and model[(port, clock, kind)] is None)
    for kind, what in KINDS.items():
        keys = [key for key in layout if key[2] == kind]
        compared = sorted((model[key] - layout[key], f"{key[0]} {key[1]}") for key in keys
                          if layout[key] is not None and model[key] is not None)
        view_only = [key for key in keys if layout[key] is None and model[key] is not None]
        if not compared:
            fail(f"no {what} timed on both sides")
        low, high = compared[0], compared[-1]
        line = (f"view_arrivals {options.corner} {what}: {len(compared)} port and clock pairs, view minus layout "
                f"{low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]})")
        if view_only:
            line += f"; {len(view_only)} in the view only"
        print(line)
    untimed = sorted({port for port, _, kind in layout if kind.startswith("slack")}
                     - {port for key, value in layout.items() if key[2].startswith("slack")
                        and (value is not None or model[key] is not None) for port in [key[0]]})
    if untimed:
        print(f"view_arrivals {options.corner}: data inputs timed on neither side: {', '.join(untimed)}")
    if cut_outputs:
        print(f"view_arrivals {options.corner}: outputs timed on neither side: {', '.join(cut_outputs)}")
    print(f"view_arrivals: table in {report}")
    if unreached:
        fail(f"{len(unreached)} output ports not reached on both sides: {', '.join(unreached[:8])}")
    if layout_only:
        fail(f"{len(layout_only)} checks in the layout that the view does not make: {', '.join(layout_only[:8])}")


if __name__ == "__main__":
    main()
