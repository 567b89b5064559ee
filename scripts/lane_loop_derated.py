#!/usr/bin/env python3
"""Time every lane loop of routed slices with the SRAM arcs at the kit's corner ratios.

    lane_loop_derated.py --exe "STA COMMAND" --work DIR --run NAME=SIGNOFF_DIR [--run ...]
        [--platform DIR] [--slow-ratio R] [--fast-ratio R] [--lanes N] [--setup FILE]

Each run is a slice's sign-off folder. Its loop is timed for setup at SS and for hold at FF, one
session a corner, and the table of every lane of every run is written to DIR/lane_loop_derated.tsv.
"""
import argparse
import os
import shlex
import subprocess
import sys

from kit_ratios import kit_ratios

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lane_loop_derated.tcl")
CORNERS = (("slow", "SS", "setup_ss"), ("fast", "FF", "hold_ff"))
COLUMNS = ("setup_ss_loop_ps", "setup_ss_address_ps", "hold_ff_loop_ps", "hold_ff_address_ps",
           "signoff_setup_ss_loop_ps", "signoff_hold_ff_loop_ps")


def fail(message):
    print(f"FAIL lane_loop_derated: {message}")
    sys.exit(1)


def inputs(folder, code):
    paths = {"LANE_NETLIST": os.path.join(folder, "layout", "final.v"),
             "LANE_SPEF": os.path.join(folder, "parasitics", f"{code}.spef"),
             "LANE_SDC": os.path.join(folder, "timing", "func", code, "effective.sdc")}
    # A sign-off run writes its report last, so a folder without one may hold a run in progress.
    for path in [os.path.join(folder, "report.json")] + list(paths.values()):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    return paths


def session(exe, log, environment):
    """Lanes {name: {key: value}}, the period and the session's verdict line."""
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(exe) + [SCRIPT], env=dict(os.environ, **environment),
                                stdout=handle, stderr=subprocess.STDOUT)
    lanes = {}
    verdict = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "lane" and len(fields) % 2 == 0:
                lanes[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
            elif fields[:2] in (["PASS", "lane_loop_derated"], ["FAIL", "lane_loop_derated"]):
                verdict = line.strip()
    if verdict is None:
        fail(f"the session ended with status {result.returncode} and no verdict (log {log})")
    if not lanes:
        fail(f"no lane timed: {verdict} (log {log})")
    if verdict.startswith("PASS") != (result.returncode == 0):
        fail(f"the session's verdict and its status {result.returncode} disagree (log {log})")
    period = None
    words = verdict.split()
    if "at" in words and words.index("at") + 1 < len(words):
        period = words[words.index("at") + 1]
    return lanes, period, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--slow-ratio", type=float)
    parser.add_argument("--fast-ratio", type=float)
    parser.add_argument("--lanes", type=int)
    parser.add_argument("--setup")
    options = parser.parse_args()

    runs = []
    for entry in options.run:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            fail(f"--run {entry} is not NAME=SIGNOFF_DIR")
        runs.append((name, folder))

    # KIT RATIOS
    ratios = {"slow": options.slow_ratio, "fast": options.fast_ratio}
    if None in ratios.values():
        measured = kit_ratios(options.platform)
        for corner, code, _ in CORNERS:
            if ratios[corner] is None:
                ratios[corner] = round(measured[("cell_delay", code)][0], 3)
    print(f"lane_loop_derated: SRAM arcs late x{ratios['slow']} at SS, early x{ratios['fast']} at FF")

    # SESSIONS
    table = {}
    periods = {}
    verdicts = []
    for name, folder in runs:
        work = os.path.join(options.work, name)
        os.makedirs(work, exist_ok=True)
        timed = {}
        for corner, code, _ in CORNERS:
            environment = dict(inputs(folder, code), LANE_CORNER=corner, LANE_RATIO=str(ratios[corner]),
                               PLATFORM_DIR=options.platform)
            if options.lanes:
                environment["LANE_COUNT"] = str(options.lanes)
            if options.setup:
                environment["TIMER_SETUP"] = os.path.abspath(options.setup)
            lanes, period, verdict = session(options.exe, os.path.join(work, f"{corner}.log"), environment)
            print(f"{name}: {verdict}")
            verdicts.append(verdict)
            timed[corner] = lanes
            periods.setdefault(name, period)
            if periods[name] != period:
                fail(f"{name}: the corners' constraints give periods of {periods[name]} and {period} ps")
        if set(timed["slow"]) != set(timed["fast"]):
            fail(f"{name}: the corners found different lanes, {sorted(timed['slow'])} and {sorted(timed['fast'])}")
        for lane in timed["slow"]:
            table[(name, lane)] = dict(timed["slow"][lane], **timed["fast"][lane])

    # TABLE
    report = os.path.join(options.work, "lane_loop_derated.tsv")
    header = ("run", "period_ps", "lane") + COLUMNS
    rows = []
    for (name, lane), values in sorted(table.items()):
        missing = [column for column in COLUMNS if column not in values]
        if missing:
            fail(f"{name} {lane}: no {', '.join(missing)} in the sessions' output")
        rows.append((name, periods[name], lane) + tuple(values[column] for column in COLUMNS))
    with open(report, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print(f"lane_loop_derated: table in {report}")

    # VERDICT
    negative = [f"{row[0]} {row[2]} {column} {value}" for row in rows
                for column, value in zip(COLUMNS[:4], row[3:7]) if float(value) < 0]
    figures = []
    for name, _ in runs:
        values = [values for key, values in table.items() if key[0] == name]
        setup = min(float(value[column]) for value in values for column in COLUMNS[:2])
        hold = min(float(value[column]) for value in values for column in COLUMNS[2:4])
        figures.append(f"{name} at {periods[name]} ps: worst setup {setup:.1f} ps, worst hold {hold:.1f} ps")
    summary = "; ".join(figures)
    if negative or any(verdict.startswith("FAIL") for verdict in verdicts):
        fail(f"{len(negative)} negative slacks ({', '.join(negative[:4])}); {summary}")
    print(f"PASS lane_loop_derated: {len(rows)} lanes, {summary}")

if __name__ == "__main__":
    main()
