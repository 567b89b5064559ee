#!/usr/bin/env python3
"""Check that the top's power analysis carries each partition copy at its own signed-off power.

Usage: power_sum.py TOP.toml TOP_REPORT.json TOP.def NAME=PARTITION_REPORT.json ...

A partition's timing view has no power, so the top's sign-off configuration gives each
partition its total power under [power] macro_mw. This check holds those figures to the
partitions' own sign-off reports, and the top's analysed macro power to the sum over the
partition instances of the top's layout. A missing file, figure or instance fails.
"""
import json
import re
import sys
import tomllib

TOLERANCE_MW = 0.001


def fail(message):
    print(f"FAIL power sum: {message}")
    sys.exit(1)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def main():
    if len(sys.argv) < 5:
        fail("usage: power_sum.py TOP.toml TOP_REPORT.json TOP.def NAME=REPORT.json ...")
    config_path, top_report_path, def_path = sys.argv[1:4]
    partitions = dict(argument.split("=", 1) for argument in sys.argv[4:])

    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_path}: {error}")
    given = config.get("power", {}).get("macro_mw", {})

    # Partition copies in the top's layout
    counts = {name: 0 for name in partitions}
    try:
        with open(def_path) as handle:
            in_components = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                    if match and match.group(1) in counts:
                        counts[match.group(1)] += 1
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")

    errors = []
    expected = 0.0
    for name, report_path in partitions.items():
        if counts[name] == 0:
            errors.append(f"{name} has no instance in {def_path}")
            continue
        if name not in given:
            errors.append(f"{config_path} gives no power.macro_mw.{name}")
            continue
        signed_off = figure(load_json(report_path), "power_mw", report_path)
        if abs(float(given[name]) - signed_off) > TOLERANCE_MW:
            errors.append(f"{name} is given {given[name]} mW, its own run measured {signed_off:.3f} mW")
        expected += counts[name] * float(given[name])
        print(f"  {name}: {counts[name]} x {float(given[name]):.3f} mW, own run {signed_off:.3f} mW")

    analysed = figure(load_json(top_report_path), "macro_power_mw", top_report_path)
    print(f"  analysed macro power {analysed:.3f} mW, sum of the partition copies {expected:.3f} mW")
    if abs(analysed - expected) > TOLERANCE_MW * max(1, sum(counts.values())):
        errors.append(f"the top analysed {analysed:.3f} mW of macro power against {expected:.3f} mW")
    if errors:
        fail("; ".join(errors))
    print(f"PASS power sum: {analysed:.3f} mW of partition power in the top's analysis")


if __name__ == "__main__":
    main()
