#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ("adak_pme", "pme_hub", "pme_slice")
ROW_HEIGHT = 0.27                       # asap7sc7p5t site height, um
RUN_GAP = 40.0                          # um between pins that starts a new row of the table
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")

TOP_INTERFACES = (
    ("ingress", re.compile(r"^in_")),
    ("report", re.compile(r"^(rpt_|fab_clk$)")),
    ("clock", re.compile(r"^core_clk$")),
    ("reset", re.compile(r"_rst_n$")),
    ("test", re.compile(r"^(scan_|test_mode$)")),
)


class DefError(Exception):
    pass


# DEF READING

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    signals = []
    for entry in re.split(r"^\s+- ", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        layer = re.search(r"LAYER (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            raise DefError(f"{path}: pin {name} without direction, layer or position")
        x, y = (int(value) / scale for value in place.groups())
        signals.append({
            "name": name.replace("\\", ""),
            "dir": {"INPUT": "in", "OUTPUT": "out"}.get(direction.group(1), direction.group(1).lower()),
            "layer": layer.group(1),
            "x": x,
            "y": y,
            "edge": edge_of(x, y, x0, y0, x1, y1, name, path),
        })

    rows = [tuple(int(value) for value in match.groups())
            for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not rows:
        raise DefError(f"{path}: no rows")
    core = (min(row[0] for row in rows) / scale,
            min(row[1] for row in rows) / scale,
            max(row[0] + row[2] * row[3] for row in rows) / scale,
            max(row[1] for row in rows) / scale + ROW_HEIGHT)

    blocks = [(match.group(1), match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
               ORIENTATIONS[match.group(5)])
              for match in re.finditer(r"^\s+- (\S+) (pme_slice|pme_hub) \+ FIXED \( (\d+) (\d+) \) (\w+) ;",
                                       text, re.M)]
    return {"die": (x0, y0, x1, y1), "core": core, "pins": signals, "blocks": sorted(blocks)}


def edge_of(x, y, x0, y0, x1, y1, name, path):
    if abs(x - x0) < 0.2:
        return "west"
    if abs(x - x1) < 0.2:
        return "east"
    if abs(y - y0) < 0.2:
        return "south"
    if abs(y - y1) < 0.2:
        return "north"
    raise DefError(f"{path}: pin {name} at ({x}, {y}) is on no edge")


# GROUPING

def along(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def bus_runs(pins):
    """Rows of a table: each bus split where its bits change edge or leave a gap."""
    buses = {}
    for pin in pins:
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses.setdefault(base, []).append((index, pin))
    runs = []
    for base, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        current = [bits[0]]
        for item in bits[1:]:
            last = current[-1][1]
            if item[1]["edge"] != last["edge"] or abs(along(item[1]) - along(last)) > RUN_GAP:
                runs.append((base, current))
                current = []
            current.append(item)
        runs.append((base, current))
    rows = []
    for base, bits in runs:
        first, last = bits[0], bits[-1]
        name = base if first[0] is None else (
            f"{base}[{first[0]}]" if len(bits) == 1 else f"{base}[{last[0]}:{first[0]}]")
        rows.append({
            "name": name,
            "base": base,
            "dir": first[1]["dir"],
            "bits": len(bits),
            "edge": first[1]["edge"],
            "layers": ", ".join(sorted({pin["layer"] for _, pin in bits})),
            "low": along(first[1]),
            "high": along(last[1]),
        })
    return rows


def interface_of(name):
    for interface, pattern in TOP_INTERFACES:
        if pattern.search(name):
            return interface
    return "other"


# RST OUTPUT

def table(caption, header, rows, widths):
    lines = textwrap.wrap(f".. list-table:: {caption}", 110, subsequent_indent="   ", break_on_hyphens=False)
    lines += ["   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(name):
    return f"``{name}``"


def span(row):
    return f"{row['low']:.3f}" if row["bits"] == 1 else f"{row['low']:.3f} to {row['high']:.3f}"


def outline_rows(designs, figures):
    rows = []
    for level in LEVELS:
        x0, y0, x1, y1 = designs[level]["die"]
        c0, d0, c1, d1 = designs[level]["core"]
        rows.append([literal(level), f"{x1 - x0:.2f} x {y1 - y0:.2f}", f"{(x1 - x0) * (y1 - y0):,.0f}",
                     f"({c0:.2f}, {d0:.2f}) to ({c1:.2f}, {d1:.2f})",
                     f"{figures[level]['placed_cells']:,}", f"{figures[level]['macro_area_um2']:,.0f}"])
    return rows


def top_rows(design):
    rows = bus_runs(design["pins"])
    edge_order = {"west": 0, "east": 1, "south": 2, "north": 3}
    rows.sort(key=lambda row: (edge_order[row["edge"]], row["low"]))
    return [[interface_of(row["base"]), literal(row["name"]), row["dir"], str(row["bits"]), row["edge"],
             row["layers"], span(row)] for row in rows]


def slice_rows(design):
    rows = bus_runs(design["pins"])
    rows.sort(key=lambda row: -row["high"])
    return [[literal(row["name"]), row["dir"], str(row["bits"]), row["edge"], row["layers"], span(row)]
            for row in rows]


def hub_rows(design):
    grouped, other = {}, []
    for pin in design["pins"]:
        match = re.match(r"^(s[0-3])_(.*)$", pin["name"])
        if match:
            grouped.setdefault(match.group(1), []).append(dict(pin, name=match.group(2)))
        else:
            other.append(pin)
    faces = {}
    for slice_name, pins in grouped.items():
        for row in bus_runs(pins):
            faces.setdefault(row["name"], {})[slice_name] = row
    slice_table = []
    for name, by_slice in sorted(faces.items(), key=lambda item: -item[1]["s0"]["high"]):
        first = by_slice["s0"]
        cells = [literal(name), first["dir"], str(first["bits"])]
        for slice_name in ("s0", "s1", "s2", "s3"):
            row = by_slice.get(slice_name)
            cells.append(f"{row['edge']} {span(row)}" if row else "none")
        slice_table.append(cells)
    rows = bus_runs(other)
    edge_order = {"west": 0, "east": 1, "south": 2, "north": 3}
    rows.sort(key=lambda row: (edge_order[row["edge"]], row["low"]))
    other_table = [[literal(row["name"]), row["dir"], str(row["bits"]), row["edge"], row["layers"], span(row)]
                   for row in rows]
    layers = ", ".join(sorted({pin["layer"] for pins in grouped.values() for pin in pins}))
    return slice_table, other_table, layers


def render(designs, figures, build, run, commit):
    intro = (
        f"The tables below were generated by ``doc/pin_tables.py`` from the routed DEF of each level "
        f"(``{build}/NAME/layout/final.def``) and the sign-off figures of run *{run}* (commit ``{commit}``). "
        "Positions are in um from the lower left corner of the level's own die, along the edge "
        "(y on the west and east edges, x on the south edge). Where a row gives two positions, the first "
        "is the lowest bit's.")
    lines = [".. Generated by doc/pin_tables.py from the routed DEF of each level; do not edit by hand.", ""]
    lines += textwrap.wrap(intro, 110, break_on_hyphens=False) + [""]
    lines += table(f"Outlines, run *{run}*", ["level", "die (um)", "die area (um2)", "core, rows (um)",
                                                 "placed cells", "macro area (um2)"],
                   outline_rows(designs, figures), [14, 18, 14, 26, 14, 14])
    blocks = [[literal(name), literal(cell), f"({x:.3f}, {y:.3f})", orient]
              for name, cell, x, y, orient in designs["adak_pme"]["blocks"]]
    lines += table("Partitions placed in ``adak_pme`` (DEF origin and orientation)",
                   ["instance", "cell", "origin (um)", "orientation"], blocks, [20, 20, 30, 30])
    lines += table(f"``adak_pme`` signal pins ({len(designs['adak_pme']['pins'])})",
                   ["interface", "port", "dir", "bits", "edge", "layers", "position (um)"],
                   top_rows(designs["adak_pme"]), [12, 22, 8, 8, 10, 12, 28])
    lines += table(f"``pme_slice`` signal pins ({len(designs['pme_slice']['pins'])}), from the north end "
                   "of the east edge, as placed R0 (slice 0)",
                   ["port", "dir", "bits", "edge", "layers", "position (um)"],
                   slice_rows(designs["pme_slice"]), [30, 8, 8, 10, 12, 32])
    slice_table, other_table, layers = hub_rows(designs["pme_hub"])
    lines += table(f"``pme_hub`` port groups toward the slices, as ``s<k>_NAME`` (all on {layers}), from "
                   "the north end of slice 0's group", ["NAME", "dir", "bits", "s0", "s1", "s2", "s3"],
                   slice_table, [22, 6, 6, 16, 16, 16, 16])
    lines += table("``pme_hub`` other signal pins", ["port", "dir", "bits", "edge", "layers", "position (um)"],
                   other_table, [30, 8, 8, 10, 12, 32])
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin and outline tables of the integration notes")
    parser.add_argument("--build", default="build", help="build folder of the run")
    parser.add_argument("--run", default="a0", help="name of the run that built the folder")
    parser.add_argument("--commit", default="f4c4909", help="commit that the run built")
    parser.add_argument("--output", default=str(Path(__file__).with_name("integration_pins.rst")))
    args = parser.parse_args()
    build = Path(args.build)
    designs, figures = {}, {}
    try:
        for level in LEVELS:
            designs[level] = read_def(build / level / "layout" / "final.def")
            if not designs[level]["pins"]:
                raise DefError(f"{level}: no signal pins")
            report = build / "signoff" / level / "report.json"
            figures[level] = json.loads(report.read_text())["figures"]
    except (OSError, DefError, KeyError, ValueError) as error:
        print(f"FAIL pin_tables: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(render(designs, figures, "build", args.run, args.commit))
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
