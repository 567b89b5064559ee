#!/usr/bin/env python3
import argparse
import re
import sys

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_report(path):
    """Gcell edges over capacity from the router's congestion report: (kind, tracks, x, y)."""
    edges = []
    kind = tracks = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("srcs:"):
                continue
            match = VIOLATION.match(line)
            if match:
                kind, tracks = match.group(1), None
                continue
            match = COMMENT.match(line)
            if match and kind:
                tracks = int(match.group(3))
                continue
            match = BOX.match(line)
            if match and kind and tracks is not None:
                x0, y0, x1, y1 = map(float, match.groups())
                edges.append((kind, tracks, (x0 + x1) / 2, (y0 + y1) / 2))
                kind = tracks = None
                continue
            raise SystemExit(f"FAIL {path}:{number}: line not understood: {line[:80]}")
    if kind is not None:
        raise SystemExit(f"FAIL {path}: report ends inside a violation")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Overflowed tracks of a global route by region")
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=24)
    args = parser.parse_args()

    width, height = args.die
    edges = read_report(args.report)
    grid = [[0] * args.columns for _ in range(args.rows)]
    totals = {"Horizontal": 0, "Vertical": 0}
    for kind, tracks, x, y in edges:
        column = min(max(int(x / width * args.columns), 0), args.columns - 1)
        row = min(max(int(y / height * args.rows), 0), args.rows - 1)
        grid[row][column] += tracks
        totals[kind] += tracks

    # North at the top, as the layout is drawn
    step = height / args.rows
    print(f"overflowed tracks by region, {width:.2f} x {height:.2f} um die, rows of {step:.1f} um")
    for row in reversed(range(args.rows)):
        print(f"{row * step:7.1f} " + " ".join(f"{value:5d}" for value in grid[row]))
    print(f"edges {len(edges)}, vertical {totals['Vertical']} tracks, horizontal {totals['Horizontal']} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
