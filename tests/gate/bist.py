#!/usr/bin/env python3
"""Memory BIST through the TAP on gate-level engines, with clean banks and with stuck cells."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import cells
import verilate

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Stuck cells: engine, bank, row, bit, each stuck at 0 and at 1. The first
# and last words of the column, the example of Ports and registers (Memory
# BIST) and one more mid-array bit.
PLACES = [
    (0, 0, 0, 0),
    (5, 11, 255, 63),
    (2, 7, 0x35, 17),
    (3, 5, 128, 40),
]
STUCK_CELLS = [(*place, value) for place in PLACES for value in (0, 1)]

# That example, stuck at 1 in engine 2, bank 7, row 0x35
EXAMPLE = ((2, 7, 0x35, 17, 1), "0d5d6")

# Broken inputs: a clean case with a stuck cell hidden in it, and a report
# checked against the row after the stuck cell's
HIDDEN_CELL = (4, 3, 17, 5, 1)
WRONG_ROW_CELL = (2, 7, 0x35, 17, 1)


def verdict(message, passed):
    print(f"BIST {'PASS' if passed else 'FAIL'}: {message}")
    return 0 if passed else 1


def plusargs(cell):
    engine, bank, row, bit, value = cell
    return [f"+stuck_engine={engine}", f"+stuck_bank={bank}", f"+stuck_row={row}", f"+stuck_bit={bit}",
            f"+stuck_value={value}"]


def case_name(cell):
    return "stuck_e{}_b{}_r{}_bit{}_sa{}".format(*cell)


def run(image, name, arguments, build):
    try:
        result = subprocess.run([str(image), *arguments], cwd=build, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "BIST FAIL: the run timed out after 600 s\n"
    (build / f"{name}.log").write_text(output)
    lines = re.findall(r"^BIST (PASS|FAIL): (.*)$", output, re.MULTILINE)
    if len(lines) != 1:
        return False, f"no single verdict, see {build / (name + '.log')}"
    return lines[0][0] == "PASS", lines[0][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--top-netlist", type=pathlib.Path,
                        help="the top's gate netlist; without it the top is its RTL")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/sims/bist")
    parser.add_argument("--break", dest="broken", choices=("hidden", "row"),
                        help="hidden: the clean case with a stuck cell in engine 4, bank 3; "
                             "row: the example's stuck cell checked against row 0x36")
    args = parser.parse_args()

    started = time.time()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            return verdict(f"{tool} is not on PATH", False)
    netlists = [path.resolve() for path in (args.engine_netlist, args.top_netlist) if path is not None]
    for path in netlists:
        if not path.is_file():
            return verdict(f"netlist {path} does not exist", False)
    try:
        models = cells.cell_models(build.parent / "cells", build, netlists)
    except cells.CellError as error:
        return verdict(str(error), False)

    if args.top_netlist is None:
        top = [path for path in sorted((ROOT / "rtl").glob("*.v"))
               if path.name not in ("ofec_engine.v", "ofec_bank.v")]
    else:
        top = [args.top_netlist.resolve()]
    sources = [ROOT / "tests/gate/bist_tb.sv", *top, *netlists[:1], *models, ROOT / "tests/gate/bank_model.v"]
    include = [f"+incdir+{ROOT / 'sim'}"]
    depends = [ROOT / "sim/fakeram_256x64.v"]

    # Two images: the project's bank model, and the variant with a stuck cell
    try:
        builds = []
        if args.broken is None:
            builds.append(verilate.start(build / "clean", "bist_tb", sources, include, depends))
        builds.append(verilate.start(build / "stuck", "bist_tb", sources, [*include, "-DBANK_STUCK_BIT"], depends))
        for finish in builds:
            if finish is not None:
                finish()
    except verilate.BuildError as error:
        return verdict(str(error), False)

    stuck_image = build / "stuck/Vbist_tb"
    if args.broken == "hidden":
        cases = [("clean_with_hidden_stuck_cell", stuck_image, [*plusargs(HIDDEN_CELL), "+expect_clean"], HIDDEN_CELL)]
    elif args.broken == "row":
        cases = [(case_name(WRONG_ROW_CELL) + "_expect_r54", stuck_image,
                  [*plusargs(WRONG_ROW_CELL), f"+expect_row={WRONG_ROW_CELL[2] + 1}"], WRONG_ROW_CELL)]
    else:
        cases = [("clean", build / "clean/Vbist_tb", [], None)]
        cases += [(case_name(cell), stuck_image, plusargs(cell), cell) for cell in STUCK_CELLS]

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda case: run(case[1], case[0], case[2], build), cases))

    failures = []
    for (name, _, _, cell), (passed, detail) in zip(cases, results):
        print(f"{name:40} {'pass' if passed else 'FAIL'}  {detail}")
        if not passed:
            failures.append(f"{name}: {detail}")
        if passed and cell == EXAMPLE[0] and not detail.startswith(f"status {EXAMPLE[1]} "):
            failures.append(f"{name}: the example of Ports and registers reads 0x{EXAMPLE[1].upper()}, "
                            f"not {detail.split()[1]}")

    seconds = time.time() - started
    where = "top netlist" if args.top_netlist else "top RTL"
    if failures:
        return verdict(f"{len(failures)} of {len(cases)} runs failed, first: {failures[0]} ({seconds:.0f} s)", False)
    return verdict(f"clean banks pass and {len(STUCK_CELLS)} stuck cells of {len(PLACES)} places, each stuck at 0 "
                   f"and at 1, are reported at exactly their engine, bank and row ({where} with "
                   f"{args.engine_netlist.name}, {seconds:.0f} s)", True)


if __name__ == "__main__":
    sys.exit(main())
