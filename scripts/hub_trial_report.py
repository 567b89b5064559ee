#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Pass line of the hub floorplan run
PERIOD_PS = 1111.0
WNS_LIMIT_PS = -0.05 * PERIOD_PS
END_EDGES_LIMIT = 9

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)")
TIGHTEST = re.compile(r"GRT-9011\] Tightest area .*: (\d+)% of what detailed routing can fill; ([\d.]+)% of the die")
EXCEED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$")
FREE = re.compile(r"all have free tracks")
SHORT = re.compile(r"(\d+) (?:gcell )?edges? (?:are )?short of free tracks")
CUT = re.compile(r"GRT-1285\] (\d+) nets must cross the edge of the area from (.*?) um, .*?counts (\d+) tracks")
SETUP = re.compile(r"^slow setup_wns_ps (\S+) setup_tns_ps (\S+) setup_worst_slack_ps (\S+)")
UTILIZATION = re.compile(r"utilization ([\d.]+)%")


def fail(message):
    print(f"FAIL hub trial: {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description="Placement and global-route figures of a hub outline trial")
    parser.add_argument("root", help="build/hub_trial/WIDTH")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    args = parser.parse_args()

    logs = os.path.join(args.root, "logs/asap7/pme_hub/base")
    reports = os.path.join(args.root, "reports/asap7/pme_hub/base")
    results = os.path.join(args.root, "results/asap7/pme_hub/base")
    for name in ("3_place.odb", "4_cts.odb"):
        if not os.path.exists(os.path.join(results, name)):
            fail(f"no {name}: the trial did not reach global routing")

    # PLACEMENT
    setup = [SETUP.match(line) for line in read(os.path.join(reports, "3_place_timing.txt")).splitlines()]
    setup = [match for match in setup if match]
    if not setup:
        fail("no slow-corner line in 3_place_timing.txt")
    wns = float(setup[0].group(1))
    crossings = read(os.path.join(args.root, "crossings.txt"))
    utilization = UTILIZATION.search(crossings)
    if not utilization:
        fail("no utilization in crossings.txt")

    # GLOBAL ROUTE
    log = read(os.path.join(logs, "5_1_grt.log"))
    stopped = "GRT-0116" in log
    first = next((TOTAL.match(line) for line in log.splitlines() if TOTAL.match(line)), None)
    tightest = TIGHTEST.search(log)
    if not first or not tightest:
        fail("the global route log has no congestion report of the first route")
    short_most = 0
    for line in log.splitlines():
        if "GRT-9010]" in line:
            match = EXCEED.search(line)
            if not match:
                fail(f"GRT-9010 line not understood: {line[:100]}")
            if not FREE.search(match.group(3)):
                short = SHORT.search(match.group(3))
                if not short:
                    fail(f"GRT-9010 line not understood: {line[:100]}")
                short_most = max(short_most, int(short.group(1)))
        elif "GRT-9012]" in line:
            short = SHORT.search(line)
            if not short:
                fail(f"GRT-9012 line not understood: {line[:100]}")
            short_most = max(short_most, int(short.group(1)))
    ends = [match.groups() for match in map(EXCEED.search, log.splitlines()) if match]
    cuts = CUT.findall(log)

    # PASS LINE
    if stopped:
        end = "stopped on congestion"
    elif ends:
        end = f"{ends[-1][1]} tracks on {ends[-1][0]} edges"
    else:
        fail("global routing neither stopped nor reported its overflow")
    misses = []
    if stopped:
        misses.append("global routing stopped")
    elif int(ends[-1][0]) > END_EDGES_LIMIT:
        misses.append(f"end-of-stage overflow on {ends[-1][0]} edges, more than {END_EDGES_LIMIT}")
    if short_most:
        misses.append(f"{short_most} edges short of free tracks in a pass")
    if wns < WNS_LIMIT_PS:
        misses.append(f"placed WNS {wns:.1f} ps below {WNS_LIMIT_PS:.2f} ps")

    area = args.width * args.height
    print(f"hub trial {args.width:.3f} x {args.height:.2f} um, {area:,.0f} um2")
    netlist = os.path.join(args.root, "netlist.txt")
    if os.path.exists(netlist):
        print(f"netlist, digest, flow commit: {read(netlist).strip()}")
    print(f"placed WNS at SS, ideal clocks     {wns:.1f} ps (limit {WNS_LIMIT_PS:.2f} ps)")
    print(f"placed worst slack at SS           {float(setup[0].group(3)):.1f} ps")
    print(f"utilization                        {utilization.group(1)}%")
    print(f"first route overflow               {int(first.group(1)):,} tracks")
    print(f"die above 100%, peak               {tightest.group(2)}%, {tightest.group(1)}%")
    print(f"edges short of free tracks         {short_most} (most in any pass)")
    print(f"end of stage                       {end}")
    for nets, box, tracks in cuts:
        print(f"router's cut                       {nets} nets across the edge of {box} um, {tracks} tracks")
    print("pass line                          " + ("met" if not misses else "not met: " + ", ".join(misses)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
