#!/usr/bin/env python3
import argparse
import os
import re
import sys

BEAT = 0
TYPE_SEGMENT = 0
MAX_SEGMENT_BYTES = 2048

START_LINE = re.compile(r"^\s*([\d.]+) ns beat \d+ start type (\d+) session \d+\s*$")
REPORT_LINE = re.compile(r"^\s*([\d.]+) ns report ")
CASE_LINE = re.compile(r"^case (\S+) seed \d+: \d+ stimulus entries, (\d+) expected reports")
RECEIVED_LINE = re.compile(r"^received (\d+) of (\d+) reports, (\d+) lost")


def fail(name, message):
    print(f"FAIL egress {name}: {message}")
    sys.exit(1)


def hex_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def segment_lengths(path):
    # Framing as the ingress does it. Every beat of a case is transferred, so the stimulus alone
    # gives the segments in arrival order.
    lengths = []
    open_type = None
    beats = 0
    for line in hex_lines(path):
        entry = int(line, 16)
        if entry >> 92 != BEAT:
            continue
        control = entry >> 64
        start, end, packet_type = control >> 3 & 1, control >> 4 & 1, control >> 5 & 3
        if open_type is None:
            if not start:
                continue
            open_type, beats = packet_type, 0
        beats += 1
        if end:
            if open_type == TYPE_SEGMENT:
                last = control & 7 or 8
                lengths.append(min(8 * (beats - 1) + last, MAX_SEGMENT_BYTES))
            open_type = None
    return lengths


def expected_reports(path):
    """(reports, match reports) of the case."""
    lines = hex_lines(path)
    matches = 0
    for line in lines:
        flags, word = int(line[8:16], 16), int(line[16:32], 16)
        if word >> 62 == 0 and not flags & 2:
            matches += 1
    return len(lines), matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="case folder under tests/cases")
    parser.add_argument("--log", required=True, help="log of a run with +trace")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of the run")
    parser.add_argument("--fab-period-ns", type=float, default=1.6)
    parser.add_argument("--first", type=int, default=65, help="segment whose start beat opens the window")
    parser.add_argument("--window", type=int, default=512, help="segments in the window")
    parser.add_argument("--at-least", type=float, help="bytes per cycle that the run must reach")
    parser.add_argument("--below", type=float, help="bytes per cycle that the run must stay under")
    arguments = parser.parse_args()
    name = os.path.basename(os.path.normpath(arguments.case))

    try:
        lengths = segment_lengths(os.path.join(arguments.case, "stimulus.hex"))
        expected, matches = expected_reports(os.path.join(arguments.case, "expected.hex"))
        with open(arguments.log, errors="replace") as handle:
            log = handle.read().splitlines()
    except (OSError, ValueError) as error:
        fail(name, f"cannot read the case or the log: {error}")

    # BENCH CHECKS
    if not log or log[-1].strip() != "BENCH PASS":
        fail(name, f"the run does not end in BENCH PASS ({log[-1].strip() if log else 'empty log'})")
    named = next((CASE_LINE.match(line) for line in log if CASE_LINE.match(line)), None)
    if not named or not os.path.normpath(arguments.case).endswith(os.path.normpath(named[1])):
        fail(name, f"the log is not a run of this case ({named[1] if named else 'no case line'})")
    if int(named[2]) != expected:
        fail(name, f"the run expected {named[2]} reports, the case lists {expected}")
    received = next((RECEIVED_LINE.match(line) for line in log if RECEIVED_LINE.match(line)), None)
    if not received:
        fail(name, "the run prints no count of received reports")
    taken, total, lost = (int(value) for value in received.groups())
    if taken != total or lost != 0 or total < matches:
        fail(name, f"received {taken} of {total} reports with {lost} lost, {matches} matches expected")
    if any(line.startswith("FIGURE ") for line in log):
        fail(name, "the run prints a FIGURE line, which sign-off could take as the design's throughput")

    # WINDOW
    starts = []
    reports = []
    for line in log:
        match = START_LINE.match(line)
        if match and int(match[2]) == TYPE_SEGMENT:
            starts.append(float(match[1]))
            continue
        match = REPORT_LINE.match(line)
        if match:
            reports.append(float(match[1]))
    if not starts:
        fail(name, "the log has no traced start beats; the run needs +trace")
    if len(starts) != len(lengths):
        fail(name, f"{len(starts)} segment start beats traced, {len(lengths)} segments in the stimulus")
    first = arguments.first - 1
    last = first + arguments.window
    if last >= len(starts):
        fail(name, f"the window ends at segment {last + 1}, past the {len(starts)} segments of the case")
    window_bytes = sum(lengths[first:last])
    window_ns = starts[last] - starts[first]
    cycles = round(window_ns / arguments.period_ns)
    throughput = window_bytes / cycles
    window_reports = sum(1 for time in reports if starts[first] <= time < starts[last])
    density = matches / sum(lengths)

    summary = (f"{density:.4f} reports per byte, {throughput:.3f} bytes per cycle at {arguments.period_ns:g} ns "
               f"({window_bytes} bytes of segments {arguments.first} to {last} in {cycles} cycles), "
               f"{window_reports / cycles:.3f} reports per core cycle and "
               f"{window_reports * arguments.fab_period_ns / window_ns:.3f} per fab_clk cycle, "
               f"{taken} of {total} reports received")

    # CRITERIA
    if arguments.at_least is not None and throughput < arguments.at_least:
        fail(name, f"{summary}; under {arguments.at_least:g} bytes per cycle")
    if arguments.below is not None and throughput >= arguments.below:
        fail(name, f"{summary}; not under {arguments.below:g} bytes per cycle")
    print(f"PASS egress {name}: {summary}")


if __name__ == "__main__":
    main()
