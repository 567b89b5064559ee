#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_UM = 12.0
HUB = "pme_hub"
SLICE = "pme_slice"
PLANNED = ["V1", "V2", "H1", "H2", "S"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
    xs = [int(x) / units for x, _ in points]
    ys = [int(y) / units for _, y in points]
    die = (min(xs), min(ys), max(xs), max(ys))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
    macros = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
        if master not in (HUB, SLICE):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise ValueError(f"{name} is not placed")
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        macros.append((name, master, (x, y, x + width, y + height)))
    return die, macros


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def nearest(box, side, die, macros):
    """Gap from one face of a box to the nearest macro or die edge facing it."""
    x0, y0, x1, y1 = box
    best = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}[side]
    neighbour = None
    for name, master, (u0, v0, u1, v1) in macros:
        if side in ("west", "east") and overlap(y0, y1, v0, v1):
            gap = x0 - u1 if side == "west" else u0 - x1
        elif side in ("south", "north") and overlap(x0, x1, u0, u1):
            gap = y0 - v1 if side == "south" else v0 - y1
        else:
            continue
        if -1e-6 <= gap < best + 1e-6:
            best, neighbour = gap, (name, master, (u0, v0, u1, v1))
    return best, neighbour


def channel_name(side, master, box, neighbour, hub_centre):
    if neighbour is None:
        return {"west": "W", "east": "E", "south": "S", "north": "N"}[side]
    other = neighbour[1]
    if {master, other} == {SLICE, HUB} and side in ("west", "east"):
        slice_box = box if master == SLICE else neighbour[2]
        return "V1" if slice_box[0] < hub_centre else "V2"
    if master == SLICE and other == SLICE and side in ("south", "north"):
        return "H1" if box[0] < hub_centre else "H2"
    return f"{master}-{other}-{side}"


def main():
    parser = argparse.ArgumentParser(description="widths of the top's channels between partitions")
    parser.add_argument("def_file", help="the top's placed DEF")
    parser.add_argument("lefs", nargs="+", help="LEF views of the partitions")
    args = parser.parse_args()

    try:
        die, macros = read_def(args.def_file, read_sizes(args.lefs))
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL channel_widths: cannot read the floorplan ({error})")
        sys.exit(1)
    hubs = [box for _, master, box in macros if master == HUB]
    if len(hubs) != 1 or len(macros) != 5:
        print(f"FAIL channel_widths: expected one {HUB} and four {SLICE}, found {len(macros)} partitions")
        sys.exit(1)
    hub_centre = (hubs[0][0] + hubs[0][2]) / 2

    # Widest gap of each channel, seen from every partition face
    channels = {}
    for name, master, box in macros:
        for side in ("west", "east", "south", "north"):
            gap, neighbour = nearest(box, side, die, macros)
            if gap <= 1e-6:
                continue
            channel = channel_name(side, master, box, neighbour, hub_centre)
            if gap > channels.get(channel, (0.0, ""))[0]:
                channels[channel] = (gap, f"{name} {side}")

    failed = False
    for channel in PLANNED + sorted(set(channels) - set(PLANNED)):
        if channel not in channels:
            print(f"  {channel:4s} missing")
            failed = True
            continue
        gap, where = channels[channel]
        wide = gap > LIMIT_UM + 1e-6
        failed |= wide
        print(f"  {channel:4s} {gap:7.2f} um  ({where}){'  too wide' if wide else ''}")
    widest = max(gap for gap, _ in channels.values()) if channels else 0.0
    print(f"{'FAIL' if failed else 'PASS'} channel_widths: widest {widest:.2f} um over "
          f"{len(channels)} channels, limit {LIMIT_UM:g} um")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
