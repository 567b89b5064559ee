#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_models import write_models  # noqa: E402
from netlist import drivers, read_netlists  # noqa: E402
from sim_run import simulate  # noqa: E402

EXTRA_CYCLES = 64        # compared bits per chain beyond its length
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7")
INVERTER = re.compile(r"^(INV|CKINVDC)\w+_ASAP7")  # CKINVDC: the kit's clock inverter, which repair also uses


class BrokenChain(Exception):
    pass


def trace(modules, module_name, bit, cache):
    """Follows a scan path back from an output bit to the input port that feeds it.
    Returns (input port bit, flops, inversions)."""
    key = (module_name, bit)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    driven = cache.setdefault(("drivers", module_name), drivers(module, modules))
    flops, inversions = 0, 0
    seen = set()
    while True:
        if bit in seen:
            raise BrokenChain(f"loop at {bit} in {module_name}")
        seen.add(bit)
        if bit.startswith("1'b"):
            raise BrokenChain(f"tied to {bit} in {module_name}")
        source = driven.get(bit)
        if source is None:
            raise BrokenChain(f"{bit} in {module_name} has no driver")
        if source[0] == "port":
            result = (bit, flops, inversions)
            break
        if source[0] == "assign":
            bit = source[1]
            continue
        _, index, pin, position = source
        cell, instance, connections = module.instances[index]
        if cell in modules:
            port_bit = modules[cell].ports[pin][1][position]
            entry, inner_flops, inner_inversions = trace(modules, cell, port_bit, cache)
            flops += inner_flops
            inversions += inner_inversions
            port = entry.partition("[")[0]
            if port not in connections:
                raise BrokenChain(f"{instance}.{port} is not connected in {module_name}")
            bit = connections[port][modules[cell].ports[port][1].index(entry)]
            continue
        if SCAN_FLOP.match(cell) and pin in ("QN", "Q"):
            flops += 1
            inversions += pin == "QN"
            bit = connections.get("SI", [None])[0]
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            bit = connections.get("A", [None])[0]
        else:
            raise BrokenChain(f"stops at {cell} {instance} pin {pin} in {module_name}")
        if bit is None:
            raise BrokenChain(f"{instance} has no scan input in {module_name}")
    cache[key] = result
    return result


def bench(module, chains, cycles, pattern_file):
    connections = []
    for port, (direction, bits) in module.ports.items():
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port == "scan_in":
            value = "scan_in"
        elif re.search(r"clk", port):
            value = "clock"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = f"{len(bits)}'b" + "1" * len(bits)
        else:
            value = f"{len(bits)}'b0"
        connections.append(f"    .{port}({value})")
    return f"""`timescale 1ns/1ps

module scan_shift_tb;
  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

  always #5 clock = !clock;

  // Each output is sampled before the next bit is driven, half a period after the edge.
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--model", action="append", default=[], help="an SRAM model, once for each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("netlists", nargs="+", help="stitched netlists of every level")
    args = parser.parse_args()

    def fail(reason):
        print(f"FAIL scan_shift: {reason}")
        sys.exit(1)

    missing = [path for path in args.netlists + args.model if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    try:
        modules = read_netlists(args.netlists)
    except (ValueError, IndexError) as error:
        fail(f"cannot read the netlists ({error})")
    top = modules.get(args.top)
    if top is None or "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail(f"no module {args.top} with scan_in and scan_out")
    chains = len(top.ports["scan_out"][1])

    # STRUCTURE
    cache = {}
    found = {}
    broken = []
    for chain in range(chains):
        try:
            entry, flops, inversions = trace(modules, args.top, f"scan_out[{chain}]", cache)
        except BrokenChain as error:
            broken.append(f"chain {chain} {error}")
            continue
        if entry != f"scan_in[{chain}]":
            broken.append(f"chain {chain} starts at {entry}")
        elif flops == 0:
            broken.append(f"chain {chain} holds no flop")
        else:
            found[chain] = (flops, inversions % 2)

    # SHIFT
    cycles = max([flops for flops, _ in found.values()] + [0]) + EXTRA_CYCLES
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    os.makedirs(args.work, exist_ok=True)
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
    with open(pattern_file, "w") as out:
        out.writelines("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern)
    bench_file = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench_file, "w") as out:
        out.write(bench(top, chains, cycles, pattern_file))
    files = [write_models(os.path.join(args.work, "kit_cells.v"))] + args.model + args.netlists + [bench_file]
    try:
        status, log = simulate(files, "scan_shift_tb", args.work, args.timeout)
    except RuntimeError as error:
        fail(str(error))
    if status is None:
        fail(f"simulation timed out after {args.timeout} s, see {args.work}/sim.log")
    samples = {int(cycle): word[::-1] for cycle, word in re.findall(r"^SCAN (\d+) ([01xzXZ]+)$", log, re.M)}
    if status != 0 or len(samples) != cycles:
        fail(f"simulation ended with status {status} after {len(samples)} of {cycles} cycles, "
             f"see {args.work}/sim.log")

    for chain, (flops, inverted) in sorted(found.items()):
        expected = [str(pattern[cycle - flops][chain] ^ inverted) for cycle in range(flops, cycles)]
        seen = [samples[cycle][chain] for cycle in range(flops, cycles)]
        wrong = sum(a != b for a, b in zip(expected, seen))
        print(f"  chain {chain:2d} {flops:6d} flops, {'inverting' if inverted else 'not inverting'}, "
              f"{wrong} of {len(seen)} bits wrong")
        if wrong:
            broken.append(f"chain {chain} shifts {wrong} bits wrong")
    for reason in broken:
        print(f"  {reason}")
    lengths = [flops for flops, _ in found.values()]
    summary = (f"{len(found)} of {chains} chains traced, {sum(lengths)} flops, "
               f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    if broken:
        summary += f", {len(broken)} of {chains} chains broken"
    print(f"{'FAIL' if broken else 'PASS'} scan_shift: {summary}")
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
