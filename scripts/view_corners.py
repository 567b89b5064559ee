#!/usr/bin/env python3
"""Hold each level's Liberty views to the order of their corners.

    view_corners.py NAME=VIEWS_DIR [NAME=VIEWS_DIR ...]

Every delay arc (clock to output, clock tree path, combinational) must be faster in NAME_fast.lib
than in NAME_typical.lib, and faster there than in NAME_slow.lib, on the smallest and on the
largest entry of its tables. A view written with several corners loaded gets the slow delays in
its fast view, which would hide hold misses in the level above.
"""
import os
import re
import sys

CORNERS = ("fast", "typical", "slow")
DELAY_TABLES = ("cell_rise", "cell_fall")
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\{)|(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(?=\{)|'
                   r'([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;|([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^)])*)\)\s*;|\\\n)',
                   re.S)


def fail(message):
    print(f"FAIL view_corners: {message}")
    sys.exit(1)


def parse(text, path):
    """Liberty groups as (kind, name, attributes, children)."""
    root = ("library_file", "", {}, [])
    stack = [root]
    pending = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
        comment, opening, closing, group, group_args, attribute, value, complex_name, complex_args = match.groups()
        if group is not None:
            pending = (group, group_args.strip().strip('"'))
        elif opening is not None:
            if pending is None:
                fail(f"{path}: a brace without a group at offset {position}")
            node = (pending[0], pending[1], {}, [])
            stack[-1][3].append(node)
            stack.append(node)
            pending = None
        elif closing is not None:
            if len(stack) == 1:
                fail(f"{path}: an unmatched brace at offset {position}")
            stack.pop()
        elif attribute is not None:
            stack[-1][2][attribute] = value.strip('"')
        elif complex_name is not None:
            stack[-1][2].setdefault(complex_name, []).append(complex_args)
        position = match.end()
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(arguments):
    joined = " ".join(arguments).replace("\\", " ")
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", joined)]


def delay_arcs(path):
    """{(pin, related pin, timing type, table): (smallest, largest)} of one view."""
    with open(path) as handle:
        root = parse(handle.read(), path)
    arcs = {}

    def walk(node, pin):
        kind, name, attributes, children = node
        if kind in ("pin", "bus"):
            pin = name
        if kind == "timing":
            for child_kind, _, child_attributes, _ in children:
                if child_kind in DELAY_TABLES and "values" in child_attributes:
                    values = numbers(child_attributes["values"])
                    if not values:
                        fail(f"{path}: {pin} has an empty {child_kind} table")
                    key = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                           child_kind)
                    arcs[key] = (min(values), max(values))
        for child in children:
            walk(child, pin)

    walk(root, "")
    return arcs


def main():
    if len(sys.argv) < 2:
        fail("give NAME=VIEWS_DIR")
    failures = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        views = {}
        for corner in CORNERS:
            path = os.path.join(folder, f"{name}_{corner}.lib")
            if not os.path.isfile(path):
                fail(f"{name}: {path} is missing")
            views[corner] = delay_arcs(path)
            if not views[corner]:
                fail(f"{name}: {path} has no delay arc")
        keys = set(views["slow"])
        for corner in CORNERS:
            if set(views[corner]) != keys:
                fail(f"{name}: the {corner} view has {len(views[corner])} delay arcs, the slow one {len(keys)}")
        disordered = []
        for key in sorted(keys):
            fast, typical, slow = (views[corner][key] for corner in CORNERS)
            if not (fast[0] < typical[0] < slow[0] and fast[1] < typical[1] < slow[1]):
                disordered.append((key, fast, typical, slow))
        ratios = sorted(views["fast"][key][0] / views["slow"][key][0] for key in keys if views["slow"][key][0] > 0)
        median = ratios[len(ratios) // 2] if ratios else float("nan")
        if disordered:
            (pin, related, kind, table), fast, typical, slow = disordered[0]
            failures.append(f"{name}: {len(disordered)} of {len(keys)} delay arcs out of corner order, first "
                            f"{related} -> {pin} ({kind}, {table}) fast {fast[0]:g}, typical {typical[0]:g}, "
                            f"slow {slow[0]:g}")
        else:
            print(f"PASS view_corners {name}: {len(keys)} delay arcs ordered fast < typical < slow, "
                  f"median fast/slow {median:.2f}")
    if failures:
        for line in failures:
            print(f"FAIL view_corners {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
