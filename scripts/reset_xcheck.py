#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_models import write_models  # noqa: E402
from sim_run import simulate  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="no unknown control output of adak_pme after reset")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--kit-cells", action="store_true", help="add the kit's cell models, for netlists")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("sources", nargs="+", help="RTL or netlists of every level, and SRAM models")
    args = parser.parse_args()

    def fail(reason):
        print(f"FAIL reset_xcheck: {reason}")
        sys.exit(1)

    missing = [path for path in args.sources if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    files = list(args.sources)
    if args.kit_cells:
        files.insert(0, write_models(os.path.join(args.work, "kit_cells.v")))
    try:
        status, log = simulate(files + [BENCH], "reset_xcheck_tb", args.work, args.timeout)
    except RuntimeError as error:
        fail(str(error))
    if status is None:
        fail(f"simulation timed out after {args.timeout} s, see {args.work}/sim.log")

    for line in re.findall(r"^XCHECK (?!SUMMARY).*$", log, re.M):
        print(f"  {line}")
    summary = re.search(r"^XCHECK SUMMARY (.*)$", log, re.M)
    if status != 0 or not summary:
        fail(f"simulation ended with status {status} and no summary, see {args.work}/sim.log")
    figures = dict(zip(*[iter(summary.group(1).split())] * 2))
    figures = {key: int(value) for key, value in figures.items()}

    unknown = figures["in_ready_unknown"] + figures["rpt_valid_unknown"]
    rise = figures["ready_rise"]
    risen = 0 <= rise <= figures["ready_limit"]
    verdict = "PASS" if unknown == 0 and risen else "FAIL"
    print(f"{verdict} reset_xcheck: from the first edge of each clock after reset, "
          f"{figures['in_ready_unknown']} unknown in_ready samples in "
          f"{figures['core_edges']} core cycles, {figures['rpt_valid_unknown']} unknown rpt_valid samples "
          f"in {figures['fab_edges']} fab cycles, in_ready rose "
          f"{f'{rise} cycles after release' if rise >= 0 else 'never'} (limit {figures['ready_limit']})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
