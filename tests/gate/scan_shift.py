#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate netlist."""

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

import cells
import netlist
import verilate

ROOT = pathlib.Path(__file__).resolve().parents[2]
PERIOD_NS = 10


def verdict(message, passed):
    print(f"SCAN-SHIFT {'PASS' if passed else 'FAIL'}: {message}")
    return 0 if passed else 1


def instance_span(text, name):
    """Start and end of the statement that instantiates a cell of this name."""
    match = re.search(r"^[ \t]*\w+[ \t]+\\?" + re.escape(name) + r"[ \t]*\(", text, re.MULTILINE)
    if match is None:
        raise netlist.ChainError(f"instance {name} is not in the netlist text")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def break_netlist(netlists, chains, mode, build):
    """Copy the netlists with one chain cut at a flop's SI pin, or with that flop removed."""
    chain = chains[len(chains) // 3]
    path_name, module_name, cell_name = chain.flops[len(chain.flops) // 2]
    copies = []
    done = False
    for path in netlists:
        text = pathlib.Path(path).read_text()
        module = re.search(r"^module\s+" + re.escape(module_name) + r"\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
        if module is not None and not done:
            body = module.group(0)
            start, end = instance_span(body, cell_name)
            changed = re.sub(r"\.SI\([^)]*\)", ".SI()", body[start:end]) if mode == "cut" else ""
            body = body[:start] + changed + body[end:]
            text = text[:module.start()] + body + text[module.end():]
            done = True
        copy = build / f"broken_{pathlib.Path(path).name}"
        copy.write_text(text)
        copies.append(copy)
    if not done:
        raise netlist.ChainError(f"flop {path_name} of chain {chain.index} was not found to break")
    action = "has its SI pin cut" if mode == "cut" else "is removed"
    print(f"broken netlist: flop {path_name} of chain {chain.index} {action}")
    return copies


def patterns(chains, cycles, seed):
    """Per-chain input bits: a 0011 toggle run, then pseudo-random bits."""
    generator = random.Random(seed)
    rows = []
    for _ in range(chains):
        bits = [0, 0, 1, 1] * 8
        bits += [generator.randrange(2) for _ in range(cycles - len(bits))]
        rows.append(bits[:cycles])
    return rows


def write_bench(path, top, ports, clock, cycles):
    chains = ports["scan_in"][1]
    declarations = []
    connections = []
    drives = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        else:
            declarations.append(f"  reg {vector}{name};")
            if name != clock and name != "scan_in":
                value = 1 if name in ("scan_en", "test_mode") or name.endswith("rst_n") else 0
                drives.append(f"    {name} = {width}'d{value};")
        connections.append(f"    .{name}({name})")
    path.write_text(f"""// Scan shift bench of {top}, written by tests/gate/scan_shift.py
`timescale 1ns/1ps

module scan_tb;

{chr(10).join(declarations)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  reg [{chains - 1}:0] vectors [0:{cycles - 1}];
  integer cycle;
  integer samples;

  initial begin
    {clock} = 1'b0;
    forever #{PERIOD_NS // 2} {clock} = ~{clock};
  end

  // Each bit is driven after a falling edge and scan_out is read just before the next rising edge
  initial begin
{chr(10).join(drives)}
    scan_in = {chains}'d0;
    $readmemb("scan_in.mem", vectors);
    samples = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = vectors[cycle];
      #3 $fdisplay(samples, "%b", scan_out);
      #{PERIOD_NS - 4};
    end
    $fclose(samples);
    $finish;
  end

endmodule
""")


def simulate(build, simulator, sources, cycles):
    if simulator == "icarus":
        image = build / "scan.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image), *map(str, sources)]
        result = subprocess.run(command, cwd=build, capture_output=True, text=True)
        (build / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise netlist.ChainError(f"iverilog failed, see {build / 'compile.log'}")
        run_command = ["vvp", "-n", str(image)]
    else:
        # Two-state, so the flops start from random values
        image = verilate.build(build / "verilated", "scan_tb", sources, ["--x-initial", "unique"])
        run_command = [str(image), "+verilator+rand+reset+2", "+verilator+seed+7"]
    result = subprocess.run(run_command, cwd=build, capture_output=True, text=True, timeout=3600)
    (build / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise netlist.ChainError(f"the simulation failed, see {build / 'run.log'}")
    rows = (build / "scan_out.txt").read_text().split()
    if len(rows) != cycles:
        raise netlist.ChainError(f"{len(rows)} scan_out samples for {cycles} cycles")
    return rows


def measure(inputs, outputs, pattern_bits, four_state):
    """Shift length and inversion of one chain, or None when the pattern does not come out."""
    cycles = len(outputs)
    if four_state:
        known = [index for index, value in enumerate(outputs) if value in "01"]
        if not known:
            return None
        candidates = [known[0]]
    else:
        candidates = range(1, cycles - pattern_bits + 1)
    found = []
    for length in candidates:
        if cycles - length < pattern_bits:
            continue
        inversion = int(outputs[length]) ^ inputs[0] if outputs[length] in "01" else None
        if inversion is None:
            continue
        if all(outputs[cycle] == str(inputs[cycle - length] ^ inversion) for cycle in range(length, cycles)):
            found.append((length, inversion))
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path, help="gate netlists, the top's first")
    parser.add_argument("--top", required=True, help="module at the top of the netlists")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/sims/scan")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--break", dest="broken", choices=("cut", "remove"),
                        help="run a copy of the netlist with one chain cut at a flop, or with that flop removed")
    args = parser.parse_args()

    started = time.time()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    tools = ["yosys", "iverilog", "vvp"] if args.simulator == "icarus" else ["yosys", "verilator"]
    for tool in tools:
        if shutil.which(tool) is None:
            return verdict(f"{tool} is not on PATH", False)
    netlists = [path.resolve() for path in args.netlists]
    for path in netlists:
        if not path.is_file():
            return verdict(f"netlist {path} does not exist", False)

    try:
        design = netlist.read_design(build, netlists, args.top)
        chains = design.chains()
        if args.broken:
            intact = [chain for chain in chains if chain.error is None]
            if not intact:
                return verdict("no intact chain to break", False)
            netlists = break_netlist(netlists, intact, args.broken, build)
            design = netlist.read_design(build, netlists, args.top)
            chains = design.chains()
        models = cells.cell_models(ROOT / "build/sims/cells", build, netlists)
    except (netlist.ChainError, cells.CellError) as error:
        return verdict(str(error), False)

    ports = design.ports()
    for name in (args.clock, "scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            return verdict(f"{args.top} has no port {name}", False)
    count = ports["scan_in"][1]
    lengths = [len(chain.flops) for chain in chains if chain.error is None]
    longest = max(lengths) if lengths else design.scan_flop_count() // count
    cycles = longest + args.pattern_bits + 64
    inputs = patterns(count, cycles, seed=count)
    (build / "scan_in.mem").write_text(
        "".join("".join(str(inputs[chain][cycle]) for chain in reversed(range(count))) + "\n"
                for cycle in range(cycles)))
    bench = build / "scan_tb.sv"
    write_bench(bench, args.top, ports, args.clock, cycles)
    sources = [bench, *netlists, *models, ROOT / "sim/fakeram_256x64.v"]
    try:
        rows = simulate(build, args.simulator, sources, cycles)
    except (netlist.ChainError, verilate.BuildError, subprocess.TimeoutExpired) as error:
        return verdict(str(error), False)

    # Per-chain comparison
    failures = []
    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'buffers':>7}  {'inversions':>10}  {'shifted':>11}  result")
    for chain in chains:
        outputs = [row[count - 1 - chain.index] for row in rows]
        found = measure(inputs[chain.index], outputs, args.pattern_bits, args.simulator == "icarus")
        structure = "" if chain.error is None else chain.error
        if found is None:
            result = "pattern did not come out"
            failures.append(f"chain {chain.index}: {result}")
        else:
            length, inversion = found
            if chain.error is not None:
                result = f"shifted in {length} cycles, but {structure}"
                failures.append(f"chain {chain.index}: {structure}")
            elif length != len(chain.flops) or inversion != chain.parity:
                result = f"netlist says {len(chain.flops)} flops, parity {chain.parity}"
                failures.append(f"chain {chain.index}: shifted {length} cycles with inversion {inversion}, {result}")
            else:
                result = "pattern out exactly"
        shifted = f"{found[0]} inv {found[1]}" if found else "-"
        print(f"{chain.index:5}  {len(chain.flops):5}  {len(chain.latches):7}  {chain.buffers:7}  "
              f"{chain.inversions:10}  {shifted:>11}  {result}")
        if chain.error is not None and found is None:
            print(f"       {structure}")

    on_chains = sum(len(chain.flops) for chain in chains)
    total = design.scan_flop_count()
    seconds = time.time() - started
    print(f"scan flops on chains: {on_chains} of {total}, {cycles} shift cycles, {seconds:.0f} s")
    if on_chains != total:
        failures.append(f"{total - on_chains} scan flops are on no chain")
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        print(f"chain lengths: {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart")
    if failures:
        return verdict(f"{len(failures)} failures, first: {failures[0]}", False)
    return verdict(f"{count} chains of {min(lengths)} to {max(lengths)} flops shift the pattern exactly "
                   f"({args.top}, {seconds:.0f} s)", True)


if __name__ == "__main__":
    sys.exit(main())
