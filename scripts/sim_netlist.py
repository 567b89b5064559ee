#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_models import write_models  # noqa: E402
from sim_run import simulate  # noqa: E402

PASS_LINE = "BENCH PASS"
SHOWN_ERRORS = 3


def main():
    parser = argparse.ArgumentParser(description="the top-level bench on a top netlist with its partitions as RTL")
    parser.add_argument("--netlist", required=True, help="the top's netlist, with the partitions as instances")
    parser.add_argument("--rtl", action="append", default=[], help="a file of the partitions' RTL, once for each")
    parser.add_argument("--model", action="append", default=[], help="an SRAM model, once for each")
    parser.add_argument("--bench", required=True, help="the bench's source")
    parser.add_argument("--bench-top", default="adak_pme_tb", help="the bench's module")
    parser.add_argument("--case", action="append", required=True, help="a case under tests/cases, once for each")
    parser.add_argument("--work", required=True, help="folder for the runs, one subfolder for each case")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each case")
    parser.add_argument("plusargs", nargs="*", help="plusargs of every case, such as +period_ns=1.111")
    args = parser.parse_args()

    def fail(reason):
        print(f"FAIL sim_netlist: {reason}")
        sys.exit(1)

    missing = [path for path in [args.netlist, args.bench] + args.rtl + args.model if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    if not args.rtl:
        fail("no partition RTL given")

    # FILE LIST
    # The kit's models bring the clock-gate cell, which the partitions' wrapper instantiates too, so
    # the bench's own clock-gate model stays out.
    os.makedirs(args.work, exist_ok=True)
    cells = write_models(os.path.join(args.work, "kit_cells.v"))
    files = [cells, args.netlist] + list(dict.fromkeys(args.rtl)) + args.model + [args.bench]

    # RUNS
    failed = []
    for case in args.case:
        work = os.path.join(args.work, re.sub(r"[^\w.-]", "_", case))
        start = time.monotonic()
        try:
            status, log = simulate(files, args.bench_top, work, args.timeout,
                                   plusargs=[f"+test={case}"] + args.plusargs)
        except RuntimeError as error:
            fail(str(error))
        seconds = time.monotonic() - start
        lines = log.splitlines()
        last = lines[-1] if lines else ""
        errors = [line for line in lines if line.startswith("ERROR")]
        if status is None:
            verdict = f"timed out after {args.timeout} s"
        elif status != 0:
            verdict = f"ended with status {status}, last line '{last}'"
        elif last != PASS_LINE:
            verdict = f"last line '{last}'"
        else:
            verdict = PASS_LINE
        print(f"  {case}: {verdict}, {len(errors)} errors, {seconds:.0f} s, {work}/sim.log")
        for line in errors[:SHOWN_ERRORS]:
            print(f"    {line}")
        if verdict != PASS_LINE:
            failed.append(case)

    summary = f"{len(args.case) - len(failed)} of {len(args.case)} cases pass on {args.netlist}"
    if failed:
        fail(f"{summary}, failing {' '.join(failed)}")
    print(f"PASS sim_netlist: {summary}")


if __name__ == "__main__":
    main()
