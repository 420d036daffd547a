"""Scan chain definitions of ofec_decoder: a chain file and a DEF SCANCHAINS section.

Run in OpenROAD's Python (openroad -python -no_init -exit scan_definitions.py ARGUMENTS).
"""

import argparse
import pathlib
import sys

import odb

CLOCK = "core_clk"
SHIFT_PERIOD_NS = 10
ENGINE = "ofec_engine"

# Scan input, scan output and the edge of an uninverted clock on which the cell takes data.
# DLLx1 is transparent while its clock is low, so it opens on the falling edge.
ELEMENTS = {"SDFH": ("flop", "SI", "QN", "rise"), "DLL": ("latch", "D", "Q", "fall")}

CHAIN_FILE_HEADER = """\
# Scan chains of ofec_decoder and its six ofec_engine instances
# From {top_chains} and {engine_chains}
#
# The header gives the clock and its period (ns) in shift and capture, the value at which test_mode
# is held, and scan_en in shift and in capture.
# Each chain section lists its elements from scan_in to scan_out, one line each:
#   flop POSITION EDGE INVERTED CELL INSTANCE
#   latch - EDGE INVERTED CELL INSTANCE
# POSITION counts the flops from scan_in, and length is the number of flops, which is also the
# number of shift cycles from scan_in to scan_out. Lockup latches take no shift cycle.
# EDGE is the core_clk edge on which a flop captures or a latch opens. A latch holds from the
# opposite edge, so it passes the bit of the flop before it on to the next flop a half cycle later.
# INVERTED is 1 where the bit at the element's scan input is the complement of the bit applied at
# scan_in. SDFHx1 has only QN, so the polarity changes at every flop. output_inverted gives the
# same for scan_out. Instances inside an engine are named u_engine_N/CELL.
"""


class DefinitionError(RuntimeError):
    pass


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise DefinitionError(f"{path} holds no design")
    return chip.getBlock()


def read_traced(path):
    """Cell names of each chain in a traced chain file: the chain number, then its cells in order."""
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if not fields[0].isdigit() or int(fields[0]) in chains:
            raise DefinitionError(f"{path}, line {number}: no chain number, or one given twice")
        chains[int(fields[0])] = fields[1:]
    if sorted(chains) != list(range(len(chains))):
        raise DefinitionError(f"{path}: the chains are not numbered 0 to {len(chains) - 1}")
    return chains


def plain(name):
    return name.replace("\\", "")


def element_type(inst):
    master = inst.getMaster().getName()
    for prefix, description in ELEMENTS.items():
        if master.startswith(prefix):
            return description
    return None


def pin_index(name, bus):
    if not name.startswith(bus + "["):
        return None
    return int(name[len(bus) + 1:-1])


class Level:
    """One level of the hierarchy, walked along its scan connections."""

    def __init__(self, block):
        self.block = block
        self.clock_phases = {}

    def loads(self, net, depth=0):
        """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        if net is None or depth > 64:
            return found
        for bterm in net.getBTerms():
            index = pin_index(bterm.getName(), "scan_out")
            if bterm.getIoType() == "OUTPUT" and index is not None:
                found.append(("exit", index, 0))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            description = element_type(inst)
            if description is not None and pin == description[1]:
                found.append((description[0], inst, 0))
            elif master == ENGINE and pin_index(pin, "scan_in") is not None:
                found.append(("engine", (inst, pin_index(pin, "scan_in")), 0))
            elif master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                inverting = 1 if master.startswith(("INV", "CKINV")) else 0
                for kind, target, inversions in self.loads(inst.findITerm("Y").getNet(), depth + 1):
                    found.append((kind, target, inversions + inverting))
        return found

    def clock_phase(self, net):
        """Input port at the root of a clock net and the number of inversions, through buffers and gates."""
        name = net.getName() if net is not None else None
        if name in self.clock_phases:
            return self.clock_phases[name]
        result = None
        if net is not None:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if ports:
                result = (ports[0], 0)
            elif len(drivers) == 1:
                inst = drivers[0].getInst()
                master = inst.getMaster().getName()
                if master.startswith(("BUF", "HB")):
                    result = self.clock_phase(inst.findITerm("A").getNet())
                elif master.startswith(("INV", "CKINV")):
                    root = self.clock_phase(inst.findITerm("A").getNet())
                    result = (root[0], root[1] + 1) if root else None
                elif master.startswith("ICG"):
                    result = self.clock_phase(inst.findITerm("CLK").getNet())
        self.clock_phases[name] = result
        return result

    def walk(self, net, name):
        """Elements from a net to a scan_out port: (kind, inst or engine entry, inversions before it)."""
        elements = []
        inversions = 0
        while True:
            found = self.loads(net)
            if len(found) != 1:
                where = f"net {net.getName()}" if net is not None else "an unconnected pin"
                raise DefinitionError(f"{name}: {len(found)} scan loads on {where} "
                                      f"after {len(elements)} elements of {self.block.getName()}")
            kind, target, hop = found[0]
            inversions += hop
            if kind == "exit":
                return elements, target, inversions
            elements.append((kind, target, inversions))
            if kind == "engine":
                inst, index = target
                net = inst.findITerm(f"scan_out[{index}]").getNet()
            else:
                inst = target
                net = inst.findITerm(element_type(inst)[2]).getNet()
                inversions += 1 if kind == "flop" else 0
            if net is None:
                raise DefinitionError(f"{name}: an output on the chain is unconnected in {self.block.getName()}")


def edge_of(inst, level, phase_outside=0):
    edge = element_type(inst)[3]
    root = level.clock_phase(inst.findITerm("CLK").getNet())
    if root is None or root[0] != CLOCK:
        raise DefinitionError(f"{plain(inst.getName())} is not clocked from {CLOCK}")
    inverted = (root[1] + phase_outside) % 2
    return edge if not inverted else {"rise": "fall", "fall": "rise"}[edge]


def build_chains(top, engine, top_traced, engine_traced):
    """Each chain with its elements in order: (kind, instance, cell, inversion at its input, edge)."""
    top_level = Level(top)
    engine_level = Level(engine)
    engine_segments = {}
    chains = []
    pins = [bterm for bterm in top.getBTerms() if pin_index(bterm.getName(), "scan_in") is not None]
    if len(pins) != len(top_traced):
        raise DefinitionError(f"{top.getName()} has {len(pins)} scan_in pins, and {len(top_traced)} chains are traced")
    for index in range(len(top_traced)):
        name = f"chain {index}"
        bterm = top.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            raise DefinitionError(f"{top.getName()} has no pin scan_in[{index}]")
        steps, leaving, inversions = top_level.walk(bterm.getNet(), name)
        if leaving != index:
            raise DefinitionError(f"{name} leaves on scan_out[{leaving}]")

        # The top's walk does not see the inversions inside the engines, so they are added here.
        elements = []
        through_engines = 0
        for kind, target, before in steps:
            before += through_engines
            if kind != "engine":
                elements.append((kind, plain(target.getName()), target.getMaster().getName(), before % 2,
                                 edge_of(target, top_level)))
                continue

            # Engine segment, walked once for each scan_in pin
            inst, entry = target
            if entry not in engine_segments:
                start = engine.findBTerm(f"scan_in[{entry}]")
                engine_segments[entry] = engine_level.walk(start.getNet(), f"{ENGINE} segment {entry}")
            inner, exit_index, through = engine_segments[entry]
            if exit_index != entry:
                raise DefinitionError(f"{ENGINE} segment {entry} leaves on scan_out[{exit_index}]")
            flops = [plain(element.getName()) for inner_kind, element, _ in inner if inner_kind == "flop"]
            if flops != engine_traced.get(entry):
                raise DefinitionError(f"{ENGINE} segment {entry} differs from the engine's traced chain file")
            clock_pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == CLOCK]
            outside = top_level.clock_phase(clock_pins[0].getNet()) if clock_pins else None
            if outside is None or outside[0] != CLOCK:
                raise DefinitionError(f"{plain(inst.getName())} is not clocked from {CLOCK}")
            prefix = plain(inst.getName()) + "/"
            for inner_kind, element, inner_before in inner:
                elements.append((inner_kind, prefix + plain(element.getName()), element.getMaster().getName(),
                                 (before + inner_before) % 2, edge_of(element, engine_level, outside[1])))
            through_engines += through

        # The traced file must list the same flops in the same order.
        flops = [element[1] for element in elements if element[0] == "flop"]
        if flops != top_traced[index]:
            differ = next((position for position, (ours, theirs) in enumerate(zip(flops, top_traced[index]))
                           if ours != theirs), min(len(flops), len(top_traced[index])))
            raise DefinitionError(f"{name} differs from the top's traced chain file at flop {differ + 1}")
        chains.append({"index": index, "elements": elements, "output_inverted": (inversions + through_engines) % 2})
    return chains


def write_chain_file(path, chains, sources):
    lines = [CHAIN_FILE_HEADER.format(**sources)]
    lines.append("design ofec_decoder")
    lines.append(f"clock {CLOCK} {SHIFT_PERIOD_NS}")
    lines.append("test_mode 1")
    lines.append("scan_en shift 1 capture 0")
    lines.append(f"chains {len(chains)}")
    for chain in chains:
        index = chain["index"]
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        lines.append("")
        lines.append(f"chain {index}")
        lines.append(f"scan_in scan_in[{index}]")
        lines.append(f"scan_out scan_out[{index}]")
        lines.append(f"length {flops}")
        lines.append(f"latches {len(chain['elements']) - flops}")
        lines.append(f"output_inverted {chain['output_inverted']}")
        position = 0
        for kind, name, cell, inverted, edge in chain["elements"]:
            if kind == "flop":
                position += 1
            lines.append(f"{kind} {position if kind == 'flop' else '-'} {edge} {inverted} {cell} {name}")
        lines.append("end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(path, chains):
    lines = ["# Scan chains of ofec_decoder, whose clock edges and polarities are in the chain file",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ofec_decoder ;", ""]
    lines.append(f"SCANCHAINS {len(chains)} ;")
    for chain in chains:
        index = chain["index"]
        lines.append(f"  - chain_{index}")
        lines.append(f"    + START PIN scan_in[{index}]")
        lines.append("    + ORDERED")
        for kind, name, _, _, _ in chain["elements"]:
            pins = "( IN SI ) ( OUT QN )" if kind == "flop" else "( IN D ) ( OUT Q )"
            lines.append(f"      {def_name(name)} {pins}")
        lines.append(f"    + STOP PIN scan_out[{index}] ;")
    lines.append("END SCANCHAINS")
    lines.append("")
    lines.append("END DESIGN")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-odb", type=pathlib.Path, required=True)
    parser.add_argument("--engine-odb", type=pathlib.Path, required=True)
    parser.add_argument("--top-chains", type=pathlib.Path, required=True, help="the top's traced scan_chains.txt")
    parser.add_argument("--engine-chains", type=pathlib.Path, required=True, help="ofec_engine_scan_chains.txt")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the chain file and the DEF")
    args = parser.parse_args()

    try:
        for path in (args.top_odb, args.engine_odb, args.top_chains, args.engine_chains):
            if not path.is_file():
                raise DefinitionError(f"{path} does not exist")
        top_traced = read_traced(args.top_chains)
        engine_traced = read_traced(args.engine_chains)
        top = read_block(args.top_odb)
        engine = read_block(args.engine_odb)
        chains = build_chains(top, engine, top_traced, engine_traced)
    except DefinitionError as error:
        print(f"SCAN-DEFINITIONS FAIL: {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    chain_file = args.out / "ofec_decoder_scan_chains.txt"
    def_file = args.out / "ofec_decoder_scan_chains.def"
    write_chain_file(chain_file, chains, {"top_chains": args.top_chains.name, "engine_chains": args.engine_chains.name})
    write_def(def_file, chains)
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        print(f"chain {chain['index']:2}: {flops} flops, {len(chain['elements']) - flops} lockup latches, "
              f"scan_out {'inverted' if chain['output_inverted'] else 'true'}")
    print(f"SCAN-DEFINITIONS PASS: {len(chains)} chains written to {chain_file} and {def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
