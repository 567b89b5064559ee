#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from png_note import add_note

# Cells that fill rows and carry no logic
FILLER = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Names the layout tools give to the cells they add
TOOL_NAME = re.compile(r"^(_\d+_|hold\d+|rebuffer\d+|input\d+|output\d+|remap\d+|load_slew\d+|max_cap\d+"
                       r"|max_length\d+|split\d+|wire\d+|clkbuf_.*|clock_.*|s_repeater_.*|ANTENNA.*|PHY_.*)$")

UNIT_NAMES = {
    "control": "job control",
    "stream": "byte stream",
    "report_queue": "report queue",
    "report_fifo": "report FIFO",
    "config": "configuration",
    "flight": "in-flight table",
    "context": "context store",
    "report": "report feedthrough",
    "ingress": "ingress",
    "merger": "report merger",
    "reset": "reset",
}

# Roles of the macros, from their instance paths
MACRO_ROLES = [
    (r"^g_lane\[(\d+)\]\.u_lane\.u_table_(low|high)\.", "lane {0}|{1}"),
    (r"^u_stream\.g_segment\[(\d+)\]\.", "segment|buffer {0}"),
    (r"^u_stream\.u_class_map\.", "class|map"),
    (r"^u_context\.g_bank\[(\d+)\]\.", "bank {0}"),
    (r"^u_slice(\d+)$", "slice {0}"),
    (r"^u_hub$", "hub"),
]

# Unit colours, in the order the units are first listed
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22,
           0x17becf, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5]
GLUE_COLOR = 0x7f7f7f
UNKNOWN_COLOR = 0xd0d0d0
BETWEEN_COLOR = 0x006d6d
CLOCK_COLOR = 0x000000
SPARE_COLOR = 0xff00ff
SPARE = re.compile(r"^spare_g(\d+)_")
MACRO_FILL = 0xe8e8e8
MACRO_FRAME = 0x404040
LEGEND_PIXELS = 360


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    classes = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs, classes


def read_def(path):
    design = {"components": {}, "nets": [], "clock_wires": []}
    section = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                heading = line.split()[:1]
                if heading == ["UNITS"]:
                    design["dbu"] = int(line.split()[3])
                elif heading == ["DIEAREA"]:
                    corners = line.split()
                    design["die"] = (int(corners[2]), int(corners[3]), int(corners[6]), int(corners[7]))
                elif heading in (["COMPONENTS"], ["NETS"]):
                    section = heading[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                if section == "COMPONENTS":
                    read_component(design, words)
                else:
                    read_net(design, words)
                words = []
    for part in ("dbu", "die"):
        if part not in design:
            sys.exit(f"floorplan_picture: the DEF gives no {part}")
    return design


def read_component(design, words):
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            design["components"][words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            return


def read_net(design, words):
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        pins.append((words[position + 1], words[position + 2]))
        position += 4
    design["nets"].append((words[1], use, pins))
    if use == "CLOCK":
        design["clock_wires"].extend(route_segments(words[position:]))


def route_segments(words):
    segments = []
    previous = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            previous = None
            position += 2
            continue
        if word == "RECT":
            position += 6
            continue
        if word == "(":
            end = words.index(")", position)
            x, y = words[position + 1], words[position + 2]
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            if previous is not None and point != previous:
                segments.append((previous, point))
            previous = point
            position = end + 1
            continue
        position += 1
    return segments


def footprint(size, orient, dbu):
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def unit_of(name, level):
    """The unit of a named cell: the first level of its path."""
    name = unescape(name)
    if TOOL_NAME.match(name):
        return None
    first = name.split(".")[0] if "." in name else None
    if first is None:
        return f"{level} top module"
    lane = re.match(r"g_lane\[(\d+)\]$", first)
    if lane:
        return f"lane {lane.group(1)}"
    first = re.sub(r"^u_", "", first)
    return UNIT_NAMES.get(first, first.replace("_", " "))


def macro_role(name):
    name = unescape(name)
    for pattern, role in MACRO_ROLES:
        match = re.match(pattern, name)
        if match:
            return role.format(*match.groups())
    return name


def assign_units(design, level, outputs, classes):
    components = design["components"]
    blocks = {name for name, (master, *_) in components.items() if classes.get(master) == "BLOCK"}
    partitions = {name for name in blocks if components[name][0] in ("pme_slice", "pme_hub")}

    # Drivers and loads of every signal net
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    clock_cells = set()
    for name, use, pins in design["nets"]:
        if use in ("POWER", "GROUND"):
            continue
        net_drivers = [inst for inst, pin in pins if inst != "PIN" and pin in outputs[components[inst][0]]]
        net_loads = [inst for inst, pin in pins if inst != "PIN" and inst not in net_drivers]
        if use == "CLOCK":
            clock_cells.update(inst for inst in net_drivers if inst not in blocks)
            continue
        for driver in net_drivers:
            loads[driver].extend(net_loads)
            for load in net_loads:
                drivers[load].append(driver)

    # Named cells and macros give the first units
    units = {}
    for name, (master, *_) in components.items():
        if FILLER.match(master) or name in partitions:
            continue
        unit = unit_of(name, level)
        if unit is not None:
            units[name] = unit
    named = len([name for name in units if name not in blocks and name not in clock_cells])

    # Other cells take the unit of the cells they drive, and failing that of their drivers
    open_cells = sorted(name for name, (master, *_) in components.items()
                        if name not in units and name not in blocks and not FILLER.match(master))
    def votes_for(name, neighbours):
        return collections.Counter(units[other] for other in neighbours[name]
                                   if other in units and other not in clock_cells and other not in partitions)

    while open_cells:
        for neighbours in (loads, drivers):
            taken = {}
            for name in open_cells:
                votes = votes_for(name, neighbours)
                if votes:
                    taken[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
            if taken:
                break
        if not taken:
            break
        units.update(taken)
        open_cells = [name for name in open_cells if name not in taken]

    # What is left at the top lies on wires from one partition to another
    for name in open_cells:
        between = any(other in partitions for other in loads[name] + drivers[name])
        units[name] = "between partitions" if between else "unassigned"
    return units, clock_cells, blocks, named


def label(string, x, y, centred=False):
    text = db.Text(string, db.Trans(x, y))
    text.valign = db.VAlign.VAlignCenter
    if centred:
        text.halign = db.HAlign.HAlignCenter
    return text


def add_layer(view, index, layer, color, filled, width=1, frame=None):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.source_cellview = index
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=1200)
    parser.add_argument("--note", default="")
    parser.add_argument("--placed", action="store_true", help="a placed layout, drawn without a clock tree")
    args = parser.parse_args()

    sizes, outputs, classes = read_lefs(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    missing = sorted({master for master, *_ in design["components"].values() if master not in sizes})
    if missing:
        sys.exit(f"floorplan_picture: no LEF gives the size of {', '.join(missing)}")
    if not design["clock_wires"] and not args.placed:
        sys.exit("floorplan_picture: the DEF has no routed clock net")
    units, clock_cells, blocks, named = assign_units(design, args.level, outputs, classes)

    # Spare cells are drawn apart, as one marker a group at its centroid
    spare_groups = collections.defaultdict(list)
    for name in list(units):
        spare = SPARE.match(unescape(name))
        if spare:
            spare_groups[int(spare.group(1))].append(name)
            del units[name]

    # Legend order: lanes, the other units by size, then the cells outside units
    counts = collections.Counter(unit for name, unit in units.items()
                                 if name not in blocks and name not in clock_cells)
    own = f"{args.level} top module"
    order = sorted((unit for unit in counts if unit not in (own, "between partitions", "unassigned")),
                   key=lambda unit: (not unit.startswith("lane"), unit if unit.startswith("lane") else "",
                                     -counts[unit], unit))
    order += [unit for unit in (own, "between partitions", "unassigned") if unit in counts]
    colors = {unit: PALETTE[position % len(PALETTE)] for position, unit in enumerate(order)}
    colors[own] = GLUE_COLOR
    colors["unassigned"] = UNKNOWN_COLOR
    colors["between partitions"] = BETWEEN_COLOR

    view = lay.LayoutView()
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(args.level)
    cellview.cell = top
    # The picture's longer side spans the die and its margin, and the legend has a fixed width
    x0, y0, x1, y1 = design["die"]
    longer = max(x1 - x0, y1 - y0)
    margin = longer // 50
    per_pixel = (longer + 2 * margin) / args.size
    font_height = 14 * per_pixel
    legend_width = round(LEGEND_PIXELS * per_pixel)

    # Die and macros
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
    for name in sorted(blocks):
        master, x, y, orient = design["components"][name]
        width, height = footprint(sizes[master], orient, dbu)
        top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))
        lines = macro_role(name).split("|")
        for number, text in enumerate(lines):
            offset = round((len(lines) - 1 - 2 * number) * 0.6 * font_height)
            top.shapes(label_layer).insert(label(text, x + width // 2, y + height // 2 + offset, True))

    # Standard cells by unit, then the clock tree over them
    unit_layers = {unit: layout.layer(10 + position, 0) for position, unit in enumerate(order)}
    for name, unit in units.items():
        if name in blocks or name in clock_cells:
            continue
        master, x, y, orient = design["components"][name]
        width, height = footprint(sizes[master], orient, dbu)
        top.shapes(unit_layers[unit]).insert(db.Box(x, y, x + width, y + height))
    wire_layer = layout.layer(50, 0)
    buffer_layer = layout.layer(51, 0)
    wire_width = max(1, round(0.7 * per_pixel))
    for start, end in design["clock_wires"]:
        top.shapes(wire_layer).insert(db.Path([db.Point(*start), db.Point(*end)], wire_width))
    marker = max(1, round(1.5 * per_pixel))
    for name in clock_cells:
        master, x, y, orient = design["components"][name]
        width, height = footprint(sizes[master], orient, dbu)
        cx, cy = x + width // 2, y + height // 2
        top.shapes(buffer_layer).insert(db.Box(cx - marker, cy - marker, cx + marker, cy + marker))

    spare_layer = layout.layer(52, 0)
    spare_marker = max(1, round(3 * per_pixel))
    for names in spare_groups.values():
        centers = []
        for name in names:
            master, x, y, orient = design["components"][name]
            width, height = footprint(sizes[master], orient, dbu)
            centers.append((x + width // 2, y + height // 2))
        cx = sum(c[0] for c in centers) // len(centers)
        cy = sum(c[1] for c in centers) // len(centers)
        top.shapes(spare_layer).insert(db.Box(cx - spare_marker, cy - spare_marker, cx + spare_marker, cy + spare_marker))

    # Legend to the right of the die
    legend = top.shapes(layout.layer(60, 0))
    step = round(24 * per_pixel)
    left = x1 + 2 * margin
    line = y1 - step
    legend.insert(label(f"{args.level} floorplan", left, line))
    entries = [(unit_layers[unit], f"{unit} ({counts[unit]:,})") for unit in order]
    entries.append((buffer_layer, f"clock tree ({len(clock_cells):,} cells)"))
    if spare_groups:
        entries.append((spare_layer, f"spare groups ({len(spare_groups)})"))
    entries.append((macro_layer, "partition" if args.level == "adak_pme" else "SRAM macro"))
    for layer, text in entries:
        line -= step
        top.shapes(layer).insert(db.Box(left, line - step // 3, left + step * 2 // 3, line + step // 3))
        legend.insert(label(text, left + step, line))
    legend.insert(label(f"{named:,} of {sum(counts.values()):,} cells by their path,", left, line - 2 * step))
    legend.insert(label("the others by the cells they drive", left, line - 3 * step))

    # Bottom layers first, each later one drawn over it
    add_layer(view, index, die_layer, 0xffffff, False, 2, frame=0x000000)
    add_layer(view, index, macro_layer, MACRO_FILL, True, 2, frame=MACRO_FRAME)
    for unit in order:
        add_layer(view, index, unit_layers[unit], colors[unit], True)
    add_layer(view, index, wire_layer, CLOCK_COLOR, True)
    add_layer(view, index, buffer_layer, CLOCK_COLOR, True)
    add_layer(view, index, spare_layer, SPARE_COLOR, True)
    add_layer(view, index, label_layer, 0x000000, False, 0)
    add_layer(view, index, layout.layer(60, 0), 0x000000, False, 0)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "1")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-point-mode", "false")
    view.max_hier()
    area = db.Box(x0 - margin, y0 - margin, x1 + margin + legend_width, y1 + margin)
    width, height = round(area.width() / per_pixel), round(area.height() / per_pixel)
    view.save_image_with_options(args.png, width, height, 0, 0, 0, area.to_dtype(layout.dbu), False)
    if args.note:
        add_note(args.png, args.note)


main()
