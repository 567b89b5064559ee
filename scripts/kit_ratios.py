#!/usr/bin/env python3
"""Delay ratios of the kit's slow and fast corners to its typical one.

    kit_ratios.py [--platform DIR] [--vt LVT]

Prints the median SS/TT and FF/TT ratio of the combinational cells' delay tables, which the lane
loop check puts on the SRAMs' typical-only arcs, and for reference the same ratios of the flops'
clock to output.
"""
import argparse
import glob
import gzip
import os
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")
COMBINATIONAL = ("INVBUF", "SIMPLE", "AO", "OA")
SEQUENTIAL = ("SEQ",)

# Slews of 20, 40 and 80 ps against the third to fifth of the seven loads of each table, where the
# cells of a timed path work. The edge rows and columns are left out, since their extremes stretch
# the ratio both ways.
CENTRAL = (2, 3, 4)

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INDEX = re.compile(r"^\s*(index_1|index_2)\s*\(\s*\"([^\"]*)\"")
ROW = re.compile(r"\"([^\"]*)\"")


def fail(message):
    print(f"FAIL kit_ratios: {message}")
    sys.exit(1)


def library_files(platform, family, vt, corner):
    paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*")))
    if not paths:
        fail(f"no {family} {vt} {corner} library in {platform}/lib/NLDM")
    # The oldest issue of a family is the one that the flow and sign-off read.
    return paths[0]


def delay_tables(path):
    """{(cell, pin, arc number, table): {(slew, load): value}} of the central points, the timing
    type of each arc, and {cell: ff or latch} of the cells that hold a flop or latch."""
    opener = gzip.open if path.endswith(".gz") else open
    tables = {}
    types = {}
    sequential = {}
    stack = []
    cell = pin = table = None
    arc = 0
    index = {}
    rows = []
    in_values = False
    with opener(path, "rt") as handle:
        for line in handle:
            if in_values:
                rows += ROW.findall(line)
                if ")" in line.split("\"")[-1]:
                    in_values = False
                    store(tables, (cell, pin, arc, table), index, rows)
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell":
                    cell, pin, arc = name, None, 0
                elif kind in ("pin", "bus"):
                    pin = name
                elif kind == "timing":
                    arc += 1
                elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    sequential[cell] = kind.split("_")[0]
                elif kind in ("cell_rise", "cell_fall"):
                    table, index, rows = kind, {}, []
                if "}" in line[group.end():]:
                    stack.pop()
                continue
            found = INDEX.match(line)
            if found and stack and stack[-1] in ("cell_rise", "cell_fall"):
                index[found.group(1)] = [float(value) for value in found.group(2).split(",")]
                continue
            if stack and stack[-1] in ("cell_rise", "cell_fall") and line.lstrip().startswith("values"):
                rows = ROW.findall(line)
                if ")" in line.split("\"")[-1] and rows:
                    store(tables, (cell, pin, arc, table), index, rows)
                else:
                    in_values = True
                continue
            if stack and stack[-1] == "timing":
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "timing_type":
                    types[(cell, pin, arc)] = attribute.group(2).strip()
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return tables, types, sequential


def store(tables, key, index, rows):
    values = [[float(value) for value in row.split(",")] for row in rows]
    slews = index.get("index_1", [])
    loads = index.get("index_2", [])
    points = {}
    for i in CENTRAL:
        for j in CENTRAL:
            if i < len(values) and j < len(values[i]) and i < len(slews) and j < len(loads):
                points[(slews[i], loads[j])] = values[i][j]
    tables[key] = points


def ratios(platform, families, vt, select):
    """Ratios {corner: [entry / typical entry]} over every table that select admits."""
    found = {corner: [] for corner in ("SS", "FF")}
    for family in families:
        parsed = {corner: delay_tables(library_files(platform, family, vt, corner)) for corner in CORNERS}
        typical, types, sequential = parsed["TT"]
        for key, points in typical.items():
            if not select(key[:3], types, sequential):
                continue
            for corner in ("SS", "FF"):
                other = parsed[corner][0].get(key)
                if other is None:
                    continue
                for point, value in points.items():
                    if point in other and value > 0:
                        found[corner].append(other[point] / value)
    return found


def combinational(arc, types, sequential):
    return arc[0] not in sequential and types.get(arc, "combinational").startswith("combinational")


def clock_to_output(arc, types, sequential):
    return sequential.get(arc[0]) == "ff" and types.get(arc) in ("rising_edge", "falling_edge")


def summary(values):
    quartiles = statistics.quantiles(values, n=4)
    return statistics.median(values), quartiles[0], quartiles[2]


def kit_ratios(platform, vt="LVT"):
    """{(kind, corner): (median, lower quartile, upper quartile, entries)}."""
    result = {}
    for kind, families, select in (("cell_delay", COMBINATIONAL, combinational),
                                   ("clock_to_output", SEQUENTIAL, clock_to_output)):
        found = ratios(platform, families, vt, select)
        for corner, values in found.items():
            if len(values) < 100:
                fail(f"only {len(values)} {kind} entries of {vt} at {corner} matched the typical corner")
            result[(kind, corner)] = summary(values) + (len(values),)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--vt", default="LVT")
    options = parser.parse_args()

    result = kit_ratios(options.platform, options.vt)
    for (kind, corner), (median, lower, upper, entries) in result.items():
        print(f"kit_ratios {kind} {options.vt} {corner}/TT {median:.3f} quartiles {lower:.3f} {upper:.3f} "
              f"entries {entries}")


if __name__ == "__main__":
    main()
