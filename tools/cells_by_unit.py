#!/usr/bin/env python3
import re
import sys

SECTION = re.compile(r"^=== (.+) ===$")
LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")


def read_report(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            section = SECTION.match(line.strip())
            if section:
                name = section.group(1)
                modules[name] = {"cells": {}, "children": {}}
                continue
            entry = LINE.match(line)
            if name is None or entry is None:
                continue
            count, area, cell = int(entry.group(1)), entry.group(2), entry.group(3)
            if cell in ("ports", "bits", "submodules") or area == "-" and cell in ("port", "ports"):
                continue
            if area == "-":
                modules[name]["children"][cell] = count
            elif cell != "cells":
                modules[name]["cells"][cell] = (count, float(area))
    return modules


def total(modules, name, boxes):
    cells = registers = 0
    area = 0.0
    for cell, (count, cell_area) in modules[name]["cells"].items():
        if cell in boxes:
            continue
        cells += count
        area += cell_area
        registers += count if "DFF" in cell else 0
    for child, count in modules[name]["children"].items():
        if child not in modules:
            sys.exit(f"cells_by_unit: module {child} has no section in the report")
        child_cells, child_registers, child_area = total(modules, child, boxes)
        cells += count * child_cells
        registers += count * child_registers
        area += count * child_area
    return cells, registers, area


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cells_by_unit.py TOP REPORT [BLACK_BOX ...]")
    top, path, boxes = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    modules = read_report(path)
    if top not in modules:
        sys.exit(f"cells_by_unit: the report has no section for {top}")

    rows = [(child, *total(modules, child, boxes)) for child in sorted(modules[top]["children"])]
    own = {"cells": modules[top]["cells"], "children": {}}
    rows.append((f"{top} itself", *total({top: own}, top, boxes)))
    width = max(len(row[0]) for row in rows)
    print(f"{'unit':<{width}}  {'cells':>7}  {'registers':>9}  {'area um2':>9}")
    for name, cells, registers, area in rows:
        print(f"{name:<{width}}  {cells:>7,}  {registers:>9,}  {area:>9.1f}")
    cells, registers, area = (sum(row[column] for row in rows) for column in (1, 2, 3))
    print(f"{'total':<{width}}  {cells:>7,}  {registers:>9,}  {area:>9.1f}")


main()
