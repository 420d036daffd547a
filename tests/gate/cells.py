"""ASAP7 cell models for gate-level simulation, written from the kit's Liberty."""

import os
import pathlib
import re
import subprocess

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
BANK_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/fakeram_256x64.lib"
FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")

# read_liberty leaves out the integrated clock gate, so it gets this model.
# The latch is open while the clock is low, as in the cell.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Taps, fillers and decaps have no pins in the netlist
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")


class CellError(RuntimeError):
    pass


def liberty_files(corner="TT"):
    files = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise CellError(f"no {group} {flavour} {corner} Liberty in {LIBERTY_DIR}")
            files.append(found[-1])
    return files


def netlist_cells(netlists):
    """Names of the kit cells instantiated in the netlists."""
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.MULTILINE)
    names = set()
    for netlist in netlists:
        names.update(pattern.findall(pathlib.Path(netlist).read_text()))
    return names


def cell_models(cache, build, netlists):
    """Model files for every kit cell in the netlists. The Liberty part is kept in cache."""
    cache = pathlib.Path(cache)
    cache.mkdir(parents=True, exist_ok=True)
    library = cache / "asap7_liberty_cells.v"
    if not library.exists():
        commands = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files())
        # Each flop model keeps a second copy of its state for the unused inverted output
        commands += f"; opt_clean -purge; opt_merge; opt_clean -purge; write_verilog -noattr {library}.part"
        result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
        if result.returncode != 0:
            raise CellError("yosys could not read the Liberty:\n" + result.stdout + result.stderr)
        os.replace(f"{library}.part", library)

    defined = set(re.findall(r"^module (\w+)", library.read_text(), re.MULTILINE))
    extra = []
    missing = []
    for name in sorted(netlist_cells(netlists) - defined):
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=name))
        elif PHYSICAL.match(name):
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        raise CellError("no model for " + ", ".join(missing))
    models = pathlib.Path(build) / "asap7_extra_cells.v"
    models.write_text("// Clock gates and physical cells\n\n" + "\n".join(extra))
    return [library, models]
