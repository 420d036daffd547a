"""Gate netlists read through Yosys, and the scan chains traced through them."""

import json
import pathlib
import re
import subprocess

import cells

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLL\w*_ASAP7_75t_\w+$")


class ChainError(RuntimeError):
    pass


def read_design(build, netlists, top):
    """Yosys JSON of the netlists, with kit cells and banks as black boxes."""
    libraries = [*cells.liberty_files(), cells.BANK_LIBERTY]
    commands = [f"read_liberty -lib {path}" for path in libraries]
    commands += [f"read_verilog {path}" for path in netlists]
    output = pathlib.Path(build) / f"{top}.json"
    # Assigned nets are merged, and no cell may go for driving nothing
    commands += [f"hierarchy -top {top}", "setattr -set keep 1 c:*", "opt_clean", f"write_json {output}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainError("yosys could not read the netlist:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    return Design(json.loads(output.read_text()), top)


class Module:
    def __init__(self, name, data):
        self.name = name
        self.cells = data.get("cells", {})
        self.ports = data.get("ports", {})
        self.loads = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) != "input":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((cell_name, port, index))
        self.exits = {}
        for index, bit in enumerate(self.ports.get("scan_out", {}).get("bits", [])):
            if isinstance(bit, int):
                self.exits.setdefault(bit, []).append(index)

    def output_bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.buffers = 0
        self.inversions = 0
        self.error = None

    @property
    def parity(self):
        return self.inversions % 2


class Design:
    def __init__(self, data, top):
        self.top = top
        self.modules = {name: Module(name, module) for name, module in data["modules"].items()
                        if not int(module.get("attributes", {}).get("blackbox", 0))}
        if top not in self.modules:
            raise ChainError(f"the netlist has no module {top}")

    def ports(self):
        return {name: (port["direction"], len(port["bits"]))
                for name, port in self.modules[self.top].ports.items()}

    def scan_flop_count(self, module_name=None):
        module = self.modules[module_name or self.top]
        count = 0
        for cell in module.cells.values():
            if SCAN_FLOP.match(cell["type"]):
                count += 1
            elif cell["type"] in self.modules:
                count += self.scan_flop_count(cell["type"])
        return count

    def successors(self, module, bit, depth=0):
        """Scan elements reached from a net through buffers and inverters."""
        found = []
        for index in module.exits.get(bit, []):
            found.append(("exit", index, 0, 0))
        for cell_name, port, index in module.loads.get(bit, []):
            kind = module.cells[cell_name]["type"]
            if kind in self.modules and port == "scan_in":
                found.append(("enter", (cell_name, index), 0, 0))
            elif SCAN_FLOP.match(kind) and port == "SI":
                found.append(("flop", cell_name, 0, 0))
            elif LATCH.match(kind) and port == "D":
                found.append(("latch", cell_name, 0, 0))
            elif (BUFFER.match(kind) or INVERTER.match(kind)) and port == "A" and depth < 32:
                inverting = 1 if INVERTER.match(kind) else 0
                following = module.output_bit(cell_name, "Y")
                if following is None:
                    continue
                for step, target, buffers, inversions in self.successors(module, following, depth + 1):
                    found.append((step, target, buffers + 1, inversions + inverting))
        return found

    def walk(self, chain, module, bit, path):
        """Follow a chain from a net of a module to one of its scan_out bits."""
        while True:
            found = self.successors(module, bit)
            if len(found) != 1:
                where = f"{path}{module.name}"
                if not found:
                    raise ChainError(f"chain {chain.index} ends in {where} after {len(chain.flops)} flops")
                names = ", ".join(f"{step} {target}" for step, target, _, _ in found[:4])
                raise ChainError(f"chain {chain.index} forks in {where} after {len(chain.flops)} flops: {names}")
            step, target, buffers, inversions = found[0]
            chain.buffers += buffers
            chain.inversions += inversions
            if step == "exit":
                return target
            if step == "flop":
                chain.flops.append((path + target, module.name, target))
                chain.inversions += 1
                bit = module.output_bit(target, "QN")
            elif step == "latch":
                chain.latches.append(path + target)
                bit = module.output_bit(target, "Q")
            else:
                cell_name, index = target
                inner = self.modules[module.cells[cell_name]["type"]]
                entry = inner.ports["scan_in"]["bits"][index]
                leaving = self.walk(chain, inner, entry, f"{path}{cell_name}.")
                bit = module.cells[cell_name]["connections"]["scan_out"][leaving]
            if not isinstance(bit, int):
                raise ChainError(f"chain {chain.index} stops at an unconnected output after {len(chain.flops)} flops")

    def chains(self):
        top = self.modules[self.top]
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise ChainError(f"{self.top} has no scan_in or scan_out port")
        traced = []
        for index, bit in enumerate(top.ports["scan_in"]["bits"]):
            chain = Chain(index)
            try:
                leaving = self.walk(chain, top, bit, "")
                if leaving != index:
                    chain.error = f"chain {index} leaves on scan_out[{leaving}]"
            except ChainError as error:
                chain.error = str(error)
            traced.append(chain)
        return traced
