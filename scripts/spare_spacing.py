#!/usr/bin/env python3
"""Spare groups of each routed level: content, count and the distance from every logic cell."""

import argparse
import math
import re
import sys

LIMIT_UM = 40.0
CONTENT = {
    "INVx1_ASAP7_75t_L": 4,
    "BUFx2_ASAP7_75t_L": 2,
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "AOI21x1_ASAP7_75t_L": 2,
    "OAI21x1_ASAP7_75t_L": 2,
    "XOR2x1_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 2,
}
TIE = "TIELOx1_ASAP7_75t_L"
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_g(\d+)_(tie_)?")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for name, master, rest in COMPONENT.findall(section.group(1)):
        place = PLACED.search(rest)
        if place is None:
            raise ValueError(f"{path}: {name} is not placed")
        components.append((name.replace("\\", ""), master, int(place.group(1)) / units,
                           int(place.group(2)) / units))
    return components


def measure(level, components, sizes, blocks, without):
    groups, logic, problems = {}, [], []
    for name, master, x, y in components:
        if master not in sizes:
            problems.append(f"{name}: master {master} not in the LEFs")
            continue
        width, height = sizes[master]
        center = (x + width / 2, y + height / 2)
        spare = SPARE.match(name)
        if spare:
            number = int(spare.group(1))
            if number in without:
                continue
            group = groups.setdefault(number, {"cells": [], "masters": {}, "ties": 0})
            group["cells"].append(center)
            if spare.group(2):
                group["ties"] += 1 if master == TIE else 0
                if master != TIE:
                    problems.append(f"{name}: tie cell of master {master}")
            else:
                group["masters"][master] = group["masters"].get(master, 0) + 1
        elif master not in blocks and not NOT_LOGIC.match(master):
            logic.append((name, center))

    spares_expected = sum(CONTENT.values())
    for number, group in sorted(groups.items()):
        if group["masters"] != CONTENT or group["ties"] != spares_expected:
            problems.append(f"group {number} holds {sum(group['masters'].values())} spares "
                            f"and {group['ties']} tie cells, not its planned content")
    centroids = [(sum(c[0] for c in g["cells"]) / len(g["cells"]), sum(c[1] for c in g["cells"]) / len(g["cells"]))
                 for _, g in sorted(groups.items())]

    worst, worst_name, far = 0.0, None, 0
    for name, (x, y) in logic:
        distance = min((math.hypot(x - gx, y - gy) for gx, gy in centroids), default=math.inf)
        if distance > LIMIT_UM:
            far += 1
        if distance > worst:
            worst, worst_name = distance, name
    if far:
        problems.append(f"{far} of {len(logic)} logic cells beyond {LIMIT_UM:.0f} um of a group, "
                        f"farthest {worst_name} at {worst:.1f} um")
    spares = sum(sum(g["masters"].values()) for g in groups.values())
    summary = (f"{level}: {len(groups)} groups, {spares} spares and {sum(g['ties'] for g in groups.values())} "
               f"tie cells apart from {len(logic)} logic cells, farthest logic cell {worst:.1f} um from a group "
               f"(limit {LIMIT_UM:.0f})")
    return summary, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--without-group", type=int, action="append", default=[],
                        help="leave out spare group N, to show the check failing")
    parser.add_argument("layouts", nargs="+", help="LEVEL=DEF")
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    failed = False
    for item in args.layouts:
        level, _, path = item.partition("=")
        try:
            summary, problems = measure(level, read_components(path), sizes, blocks, set(args.without_group))
        except (OSError, ValueError, AttributeError) as error:
            summary, problems = f"{level}: unreadable layout", [str(error)]
        if problems:
            failed = True
            print(f"FAIL spare_spacing {summary}")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"PASS spare_spacing {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
