#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate netlist, with a check of the chain definitions."""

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


class DefinedChain:
    def __init__(self, index):
        self.index = index
        self.scan_in = None
        self.scan_out = None
        self.length = None
        self.latches = None
        self.output_inverted = None
        self.elements = []

    @property
    def flops(self):
        return sum(1 for element in self.elements if element["kind"] == "flop")


def read_chain_file(path):
    """Protocol and chains of a chain file written by flow/ofec_decoder/scan_definitions.py."""
    protocol = {}
    chains = {}
    chain = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path.name}, line {number}"
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if chain is None:
            if key == "chain" and len(fields) == 2 and fields[1].isdigit():
                chain = DefinedChain(int(fields[1]))
            elif key == "design" and len(fields) == 2:
                protocol["design"] = fields[1]
            elif key == "clock" and len(fields) == 3 and fields[2].isdigit():
                protocol["clock"] = fields[1]
                protocol["period"] = int(fields[2])
            elif key == "test_mode" and len(fields) == 2 and fields[1] in ("0", "1"):
                protocol["test_mode"] = int(fields[1])
            elif key == "scan_en" and len(fields) == 5 and fields[1::2] == ["shift", "capture"] \
                    and all(value in ("0", "1") for value in fields[2::2]):
                protocol["scan_en"] = int(fields[2])
            elif key == "chains" and len(fields) == 2 and fields[1].isdigit():
                protocol["chains"] = int(fields[1])
            else:
                raise netlist.ChainError(f"{where}: cannot read '{line.strip()}'")
            continue
        if key in ("scan_in", "scan_out") and len(fields) == 2:
            setattr(chain, key, fields[1])
        elif key in ("length", "latches", "output_inverted") and len(fields) == 2 and fields[1].isdigit():
            setattr(chain, key, int(fields[1]))
        elif key in ("flop", "latch") and len(fields) == 6 and fields[2] in ("rise", "fall") and fields[3] in ("0", "1"):
            position = len([element for element in chain.elements if element["kind"] == "flop"]) + 1
            if fields[1] != (str(position) if key == "flop" else "-"):
                raise netlist.ChainError(f"{where}: position {fields[1]} out of order")
            chain.elements.append({"kind": key, "edge": fields[2], "inverted": int(fields[3]),
                                   "cell": fields[4], "name": fields[5]})
        elif key == "end" and len(fields) == 1:
            if None in (chain.scan_in, chain.scan_out, chain.length, chain.latches, chain.output_inverted) \
                    or chain.index in chains:
                raise netlist.ChainError(f"{where}: chain {chain.index} is incomplete or given twice")
            if chain.length != chain.flops or chain.latches != len(chain.elements) - chain.flops:
                raise netlist.ChainError(f"{where}: chain {chain.index} gives length {chain.length} and "
                                         f"latches {chain.latches} but lists {chain.flops} flops "
                                         f"and {len(chain.elements) - chain.flops} latches")
            chains[chain.index] = chain
            chain = None
        else:
            raise netlist.ChainError(f"{where}: cannot read '{line.strip()}'")
    missing = {"design", "clock", "test_mode", "scan_en", "chains"} - set(protocol)
    if chain is not None or missing:
        raise netlist.ChainError(f"{path.name} ends inside a chain or lacks {', '.join(sorted(missing))}")
    if sorted(chains) != list(range(protocol["chains"])):
        raise netlist.ChainError(f"{path.name} announces {protocol['chains']} chains and defines {len(chains)}")
    return protocol, [chains[index] for index in sorted(chains)]


def read_def_chains(path, design):
    """Chains of a DEF SCANCHAINS section, each a START pin, ORDERED elements and a STOP pin."""
    tokens = []
    for line in pathlib.Path(path).read_text().splitlines():
        tokens += line.split("#")[0].split()
    if "SCANCHAINS" not in tokens or "DESIGN" not in tokens or tokens[tokens.index("DESIGN") + 1] != design:
        raise netlist.ChainError(f"{path.name} has no SCANCHAINS section for {design}")
    position = tokens.index("SCANCHAINS")

    def take(*expected):
        nonlocal position
        found = tokens[position:position + len(expected)]
        if any(want is not None and got != want for want, got in zip(expected, found)) or len(found) != len(expected):
            raise netlist.ChainError(f"{path.name}: expected {' '.join(e or 'NAME' for e in expected)}, "
                                     f"found {' '.join(found) or 'the end of the file'}")
        position += len(expected)
        return found

    def following():
        return tokens[position] if position < len(tokens) else ""

    count = take("SCANCHAINS", None, ";")[1]
    if not count.isdigit():
        raise netlist.ChainError(f"{path.name}: SCANCHAINS gives no count")
    chains = []
    while following() == "-":
        name = take("-", None)[1]
        if not name.startswith("chain_") or not name[6:].isdigit():
            raise netlist.ChainError(f"{path.name}: chain {name} is not named chain_N")
        chain = DefinedChain(int(name[6:]))
        chain.scan_in = take("+", "START", "PIN", None)[3]
        while tokens[position:position + 2] == ["+", "ORDERED"]:
            position += 2
            while following() not in ("+", ""):
                instance, _, _, into, _, _, _, out, _ = take(None, "(", "IN", None, ")", "(", "OUT", None, ")")
                kind = {("SI", "QN"): "flop", ("D", "Q"): "latch"}.get((into, out))
                if kind is None:
                    raise netlist.ChainError(f"{path.name}: {instance} is chained from {into} to {out}")
                chain.elements.append({"kind": kind, "name": instance.replace("\\", "")})
        chain.scan_out = take("+", "STOP", "PIN", None, ";")[3]
        chain.length = chain.flops
        chains.append(chain)
    take("END", "SCANCHAINS")
    if [chain.index for chain in chains] != list(range(int(count))):
        raise netlist.ChainError(f"{path.name} announces {count} chains and defines chains "
                                 f"{[chain.index for chain in chains]}")
    return chains


class ChainWalker:
    """Flops and latches of the netlist's chains in shift order, with polarity and clock edge."""

    def __init__(self, design, clock):
        self.design = design
        self.clock = clock
        self.drivers = {}

    def driver(self, module, bit):
        if module.name not in self.drivers:
            table = {}
            for cell_name, cell in module.cells.items():
                for port, direction in cell.get("port_directions", {}).items():
                    if direction == "output":
                        for net in cell["connections"].get(port, []):
                            table[net] = (cell_name, port)
            self.drivers[module.name] = table
        return self.drivers[module.name].get(bit)

    def clock_root(self, module, bit):
        """Input port that clocks a net, through buffers, inverters and clock gates, and the inversions."""
        inversions = 0
        for _ in range(64):
            for name, port in module.ports.items():
                if port["direction"] == "input" and bit in port["bits"]:
                    return name, inversions
            found = self.driver(module, bit)
            if found is None:
                return None, inversions
            cell_name, _ = found
            kind = module.cells[cell_name]["type"]
            if netlist.INVERTER.match(kind):
                inversions += 1
            elif not netlist.BUFFER.match(kind) and not kind.startswith("ICG"):
                return None, inversions
            source = "CLK" if kind.startswith("ICG") else "A"
            bit = module.cells[cell_name]["connections"][source][0]
        return None, inversions

    def through(self, module, bit, outside):
        """Clock root of a net and its inversions, followed out of the module when it is an engine's."""
        root, inversions = self.clock_root(module, bit)
        if outside is not None and root == self.clock:
            root, inversions = outside[0], outside[1] + inversions
        return root, inversions

    def edge(self, module, cell_name, kind, outside):
        root, inversions = self.through(module, module.cells[cell_name]["connections"].get("CLK", [None])[0], outside)
        if root != self.clock:
            return f"clocked from {root}"
        rising = (kind == "flop") == (inversions % 2 == 0)
        return "rise" if rising else "fall"

    def chain(self, index):
        top = self.design.modules[self.design.top]
        elements = []
        inversions = 0

        def walk(module, bit, prefix, outside):
            nonlocal inversions
            while True:
                found = self.design.successors(module, bit)
                if len(found) != 1:
                    raise netlist.ChainError(f"{len(found)} scan loads in {prefix or module.name} "
                                             f"after {len(elements)} elements")
                step, target, _, hop = found[0]
                inversions += hop
                if step == "exit":
                    return target
                if step == "enter":
                    cell_name, entry = target
                    cell = module.cells[cell_name]
                    inner = self.design.modules[cell["type"]]
                    clock = self.through(module, cell["connections"].get(self.clock, [None])[0], outside)
                    leaving = walk(inner, inner.ports["scan_in"]["bits"][entry], f"{prefix}{cell_name}/", clock)
                    bit = cell["connections"]["scan_out"][leaving]
                else:
                    elements.append({"kind": step, "name": prefix + target, "cell": module.cells[target]["type"],
                                     "inverted": inversions % 2, "edge": self.edge(module, target, step, outside)})
                    inversions += 1 if step == "flop" else 0
                    bit = module.output_bit(target, "QN" if step == "flop" else "Q")
                if not isinstance(bit, int):
                    raise netlist.ChainError(f"an unconnected output after {len(elements)} elements")

        leaving = walk(top, top.ports["scan_in"]["bits"][index], "", None)
        return elements, leaving, inversions % 2

    def exists(self, name):
        module = self.design.modules[self.design.top]
        *instances, cell_name = name.split("/")
        for instance in instances:
            cell = module.cells.get(instance)
            if cell is None or cell["type"] not in self.design.modules:
                return False
            module = self.design.modules[cell["type"]]
        return cell_name in module.cells


def compare_definitions(source, defined, walker, traced):
    """Failures of one defined chain against the netlist's chain: (elements, leaving, inversion) or an error."""
    label = f"chain {defined.index} ({source})"
    if defined.scan_in != f"scan_in[{defined.index}]" or defined.scan_out != f"scan_out[{defined.index}]":
        return [f"{label}: runs from {defined.scan_in} to {defined.scan_out}"]
    missing = [element["name"] for element in defined.elements if not walker.exists(element["name"])]
    if missing:
        others = f", nor are {len(missing) - 1} other listed cells" if len(missing) > 1 else ""
        return [f"{label}: {missing[0]} is not in the netlist{others}"]
    if isinstance(traced, str):
        return [f"{label}: the netlist's chain cannot be traced: {traced}"]
    elements, leaving, inversion = traced
    failures = []
    if leaving != defined.index:
        failures.append(f"{label}: the netlist's chain leaves on scan_out[{leaving}]")
    flops = sum(1 for element in elements if element["kind"] == "flop")
    if defined.length != flops:
        failures.append(f"{label}: length {defined.length} in the definitions, {flops} in the netlist")
    for position, (ours, theirs) in enumerate(zip(defined.elements, elements), 1):
        differing = [key for key in ours if ours[key] != theirs[key]]
        if differing:
            failures.append(f"{label}: element {position} is {ours['kind']} {ours['name']} in the definitions, "
                            f"{theirs['kind']} {theirs['name']} in the netlist "
                            f"({', '.join(differing)} {'differs' if len(differing) == 1 else 'differ'})")
            break
    else:
        if len(defined.elements) != len(elements):
            failures.append(f"{label}: {len(defined.elements)} elements in the definitions, {len(elements)} in the netlist")
    if defined.output_inverted is not None and defined.output_inverted != inversion:
        failures.append(f"{label}: scan_out inversion {defined.output_inverted} in the definitions, {inversion} in the netlist")
    return failures


def break_definitions(chain_file, def_file, build):
    """Copies of the definitions with two flops swapped in one chain and one flop left out of another."""
    chain_lines = pathlib.Path(chain_file).read_text().splitlines()
    def_lines = pathlib.Path(def_file).read_text().splitlines()
    flop_lines = {}
    for number, line in enumerate(chain_lines):
        fields = line.split()
        if fields[:1] == ["chain"] and len(fields) == 2:
            chain = int(fields[1])
            flop_lines[chain] = []
        elif fields[:1] == ["flop"]:
            flop_lines[chain].append(number)
    swapped_chain = len(flop_lines) // 3
    dropped_chain = 2 * len(flop_lines) // 3
    middle = len(flop_lines[swapped_chain]) // 2
    swapped = flop_lines[swapped_chain][middle:middle + 2]
    dropped = flop_lines[dropped_chain][len(flop_lines[dropped_chain]) // 2]
    first, second = (chain_lines[number].split()[5] for number in swapped)
    left_out = chain_lines[dropped].split()[5]
    print(f"broken definitions: {first} and {second} swapped in chain {swapped_chain}, "
          f"{left_out} left out of chain {dropped_chain}")

    # Chain file: the two names exchanged, and the flops after the left-out one renumbered and inverted
    for number, name in zip(swapped, (second, first)):
        fields = chain_lines[number].split()
        chain_lines[number] = " ".join(fields[:5] + [name])
    number = dropped + 1
    while chain_lines[number] != "end":
        fields = chain_lines[number].split()
        if fields[0] == "flop":
            fields[1] = str(int(fields[1]) - 1)
        fields[3] = str(1 - int(fields[3]))
        chain_lines[number] = " ".join(fields)
        number += 1
    header = max(number for number in range(dropped) if chain_lines[number] == f"chain {dropped_chain}")
    for number in range(header, dropped):
        fields = chain_lines[number].split()
        if fields[0] == "length":
            chain_lines[number] = f"length {int(fields[1]) - 1}"
        elif fields[0] == "output_inverted":
            chain_lines[number] = f"output_inverted {1 - int(fields[1])}"
    del chain_lines[dropped]

    # DEF: the same two components exchanged and the same one removed
    def_index = {line.split()[0].replace("\\", ""): number for number, line in enumerate(def_lines)
                 if line.split()[:1] and "(" in line}
    one, other = def_index[first], def_index[second]
    def_lines[one], def_lines[other] = def_lines[other], def_lines[one]
    del def_lines[def_index[left_out]]

    copies = []
    for path, lines in ((chain_file, chain_lines), (def_file, def_lines)):
        copy = build / f"broken_{pathlib.Path(path).name}"
        copy.write_text("\n".join(lines) + "\n")
        copies.append(copy)
    return copies


def write_bench(path, top, ports, clock, cycles, period, held):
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
                value = held.get(name, 1 if name.endswith("rst_n") else 0)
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
    forever #{period // 2} {clock} = ~{clock};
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
      #{period - 4};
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
    parser.add_argument("--chain-file", type=pathlib.Path, help="scan chain definitions to check, with --scan-def")
    parser.add_argument("--scan-def", type=pathlib.Path, help="DEF SCANCHAINS section of the same definitions")
    parser.add_argument("--break-definitions", action="store_true",
                        help="check copies of the definitions with two flops swapped and one left out")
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
    if (args.chain_file is None) != (args.scan_def is None) or (args.break_definitions and args.chain_file is None):
        return verdict("the definitions need both --chain-file and --scan-def", False)
    for path in (args.chain_file, args.scan_def):
        if path is not None and not path.is_file():
            return verdict(f"definitions {path} do not exist", False)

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
        protocol = {"clock": args.clock, "period": PERIOD_NS, "test_mode": 1, "scan_en": 1}
        defined = {}
        if args.chain_file:
            chain_file, scan_def = args.chain_file, args.scan_def
            if args.break_definitions:
                chain_file, scan_def = break_definitions(chain_file, scan_def, build)
            protocol, defined["chain file"] = read_chain_file(chain_file)
            defined["DEF"] = read_def_chains(scan_def, args.top)
            if protocol["design"] != args.top:
                return verdict(f"the definitions are for {protocol['design']}, not {args.top}", False)
    except (netlist.ChainError, cells.CellError) as error:
        return verdict(str(error), False)

    ports = design.ports()
    for name in (protocol["clock"], "scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            return verdict(f"{args.top} has no port {name}", False)
    count = ports["scan_in"][1]

    # Definitions against the netlist, element by element
    failures = []
    if defined:
        walker = ChainWalker(design, protocol["clock"])
        traced = []
        for index in range(count):
            try:
                traced.append(walker.chain(index))
            except netlist.ChainError as error:
                traced.append(str(error))
        for source, listed in defined.items():
            if len(listed) != count:
                failures.append(f"the {source} defines {len(listed)} chains, {args.top} has {count}")
            for chain in listed[:count]:
                failures += compare_definitions(source, chain, walker, traced[chain.index])
        print(f"definitions: {len(defined['chain file'])} chains in {chain_file.name} and {scan_def.name}, "
              f"{len(failures)} differences from the netlist")
        for failure in failures:
            print(f"  {failure}")

    lengths = [len(chain.flops) for chain in chains if chain.error is None]
    longest = max(lengths) if lengths else design.scan_flop_count() // count
    cycles = longest + args.pattern_bits + 64
    inputs = patterns(count, cycles, seed=count)
    (build / "scan_in.mem").write_text(
        "".join("".join(str(inputs[chain][cycle]) for chain in reversed(range(count))) + "\n"
                for cycle in range(cycles)))
    bench = build / "scan_tb.sv"
    held = {"test_mode": protocol["test_mode"], "scan_en": protocol["scan_en"]}
    write_bench(bench, args.top, ports, protocol["clock"], cycles, protocol["period"], held)
    sources = [bench, *netlists, *models, ROOT / "sim/fakeram_256x64.v"]
    try:
        rows = simulate(build, args.simulator, sources, cycles)
    except (netlist.ChainError, verilate.BuildError, subprocess.TimeoutExpired) as error:
        return verdict(str(error), False)

    # Per-chain comparison
    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'buffers':>7}  {'inversions':>10}  {'defined':>11}  "
          f"{'shifted':>11}  result")
    listed = {chain.index: chain for chain in defined.get("chain file", [])}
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
        definition = listed.get(chain.index)
        if found is not None and definition is not None and found != (definition.length, definition.output_inverted):
            result = "pattern out, not after the defined length and inversion"
            failures.append(f"chain {chain.index}: shifted {found[0]} cycles with inversion {found[1]}, the definitions "
                            f"give length {definition.length} and inversion {definition.output_inverted}")
        shifted = f"{found[0]} inv {found[1]}" if found else "-"
        expected = f"{definition.length} inv {definition.output_inverted}" if definition else "-"
        print(f"{chain.index:5}  {len(chain.flops):5}  {len(chain.latches):7}  {chain.buffers:7}  "
              f"{chain.inversions:10}  {expected:>11}  {shifted:>11}  {result}")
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
    matching = ", as the definitions give them" if defined else ""
    return verdict(f"{count} chains of {min(lengths)} to {max(lengths)} flops shift the pattern exactly{matching} "
                   f"({args.top}, {seconds:.0f} s)", True)


if __name__ == "__main__":
    sys.exit(main())
