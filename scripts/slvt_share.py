#!/usr/bin/env python3
import argparse
import re
import sys

# Tap, fill and decap cells have no function and are left out of both counts, so they cannot dilute
# the share. Spare cells and their tie cells (DEF names spare_*) are counted apart. Every other
# standard cell counts, tie cells and clock buffers included.
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT_PCT = 28.0


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    bodies = re.findall(r"^\s*module\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not bodies:
        raise ValueError("no module")
    per_module = [[(name, master) for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)", body, re.M)]
                  for body in bodies]
    if sum(1 for masters in per_module if masters) > 1:
        # Leaf counts of a hierarchical file would need its instance tree.
        raise ValueError("cells in several modules, give one flat level")
    return sum(per_module, [])


def share(path):
    text = open(path).read()
    masters = masters_from_def(text) if path.endswith(".def") else masters_from_verilog(text)
    spares = [m for n, m in masters if n.lstrip("\\").startswith("spare_")]
    cells = [m for n, m in masters if CELL.match(m) and not PHYSICAL.match(m) and not n.lstrip("\\").startswith("spare_")]
    slvt = [m for m in cells if m.endswith("_SL")]
    if not cells:
        raise ValueError("no standard cells")
    return len(slvt), len(cells), len(spares)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level")
    parser.add_argument("inputs", nargs="+", help="flat netlist (.v) or DEF (.def) of one level each")
    args = parser.parse_args()

    failed = False
    for path in args.inputs:
        try:
            slvt, cells, spares = share(path)
        except (OSError, ValueError) as error:
            print(f"FAIL slvt_share {path}: cannot count ({error})")
            failed = True
            continue
        percent = 100.0 * slvt / cells
        verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt_share {path}: {slvt} of {cells} cells SLVT ({percent:.2f}%), "
              f"limit {LIMIT_PCT:g}%, taps, fill and decap not counted, {spares} spare and tie cells apart")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
