#!/usr/bin/env python3
"""Power of the memory BIST pass against the full-rate workload, from simulation activity."""

import argparse
import os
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
RUNS = ("workload", "bist")
ENGINES = 6

# The requirement's estimate: a bank accessed in every cycle draws 2 mW
BANK_MW = 2.0
BANKS = 72

# The broken copy starts the March test of all six engines at once
BROKEN_FILE = "ofec_bist_control.v"
BROKEN_LINE = "                        bist_start <= 6'd1;\n"
BROKEN_DEFINE = "POWER_ALL_ENGINES"
BROKEN_REPLACEMENT = "                        bist_start <= 6'h3F;\n"

ACTIVITY = re.compile(r"^ACTIVITY (\w+) window (\d) closed (\d) cycles (\d+) accesses (\d+) writes (\d+) "
                      r"peak (\d+) framer_words (\d+)$", re.MULTILINE)
POWER_GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.MULTILINE)


class PowerError(RuntimeError):
    pass


def verdict(message, passed):
    print(f"BIST-POWER {'PASS' if passed else 'FAIL'}: {message}")
    return 0 if passed else 1


def broken_copy(build):
    copy = build / "rtl_broken"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)
    path = copy / BROKEN_FILE
    text = path.read_text()
    if BROKEN_LINE not in text:
        raise PowerError(f"{BROKEN_FILE} has no line {BROKEN_LINE.strip()!r} to break")
    guarded = f"`ifdef {BROKEN_DEFINE}\n{BROKEN_REPLACEMENT}`else\n{BROKEN_LINE}`endif\n"
    path.write_text(text.replace(BROKEN_LINE, guarded, 1))
    return copy


def bank_activity(build, rtl, defines, record):
    """Runs of the testbench in which every bank counts its enabled cycles."""
    objects = build / ("verilated_broken" if rtl != ROOT / "rtl" else "verilated")
    sources = [ROOT / "tests/gate/activity_tb.sv", ROOT / "tb/ofec_decoder_tb.sv",
               *sorted(rtl.glob("*.v")), ROOT / "tests/gate/bank_model.v"]
    image = verilate.build(objects, "activity_tb", sources, [*defines, f"+incdir+{ROOT / 'sim'}"],
                           [ROOT / "sim/fakeram_256x64.v"])
    figures = {}
    bench_failures = []
    for test in RUNS:
        command = [str(image), f"+test={test}", f"+activity={test}", "+period_ns=1.0"]
        if record:
            command.append(f"+record={build / test}.record")
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        log = build / f"{test}.log"
        log.write_text(output)
        found = ACTIVITY.search(output)
        if found is None:
            raise PowerError(f"the {test} run printed no activity, see {log}")
        _, opened, closed, cycles, accesses, writes, peak, framer_words = found.groups()
        if opened != "1" or closed != "1" or int(cycles) == 0:
            raise PowerError(f"the {test} run did not complete its window, see {log}")
        bench = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.MULTILINE)
        if bench != ["PASS"]:
            bench_failures.append(f"the testbench's {test} run did not pass ({'; '.join(bench) or 'no verdict'})")
        rate = int(accesses) / int(cycles)
        figures[test] = dict(cycles=int(cycles), accesses=int(accesses), writes=int(writes), peak=int(peak),
                             framer_words=int(framer_words), rate=rate, mw=rate * BANK_MW)
    return figures, bench_failures


def replay(build, test, image):
    result = subprocess.run(["vvp", "-n", str(image), f"+record={build / test}.record", f"+vcd={build / test}.vcd"],
                            cwd=build, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    (build / f"{test}_replay.log").write_text(output)
    found = re.search(r"^REPLAY window .*, (\d+) output mismatches$", output, re.MULTILINE)
    if found is None:
        raise PowerError(f"the {test} replay did not close its window, see {build / (test + '_replay.log')}")
    if found.group(1) != "0":
        raise PowerError(f"the gate-level engine differs from the RTL in {found.group(1)} cycles of the {test} replay")


def report_power(build, test, odb, sdc):
    liberty = [*cells.liberty_files(), cells.BANK_LIBERTY]
    environment = dict(os.environ, POWER_LIBERTY=" ".join(map(str, liberty)), POWER_ODB=str(odb),
                       POWER_SDC=str(sdc), POWER_SCOPE="replay_tb/dut", POWER_VCD=str(build / f"{test}.vcd"),
                       OFEC_ROOT=str(ROOT), PLATFORM_DIR=str(cells.FLOW_HOME / "platforms/asap7"))
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "tests/gate/logic_power.tcl")],
                            env=environment, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    log = build / f"{test}_power.log"
    log.write_text(output)
    groups = {name: float(total) for name, _, _, _, total in POWER_GROUP.findall(output)}
    annotated = re.search(r"^vcd\s+(\d+)$", output, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, re.MULTILINE)
    if result.returncode != 0 or len(groups) != 5 or annotated is None or unannotated is None:
        raise PowerError(f"report_power gave no complete report for the {test} replay, see {log}")
    if int(unannotated.group(1)) != 0:
        raise PowerError(f"{unannotated.group(1)} pins have no activity from the {test} replay, see {log}")
    return groups


def logic_power(build, odb, sdc):
    """Engine power at TT from gate-level replays of engine 0 in both runs."""
    netlist = build / "ofec_engine.v"
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "tests/gate/write_netlist.tcl")],
                            env=dict(os.environ, NETLIST_ODB=str(odb), NETLIST_OUT=str(netlist)),
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        raise PowerError(f"openroad could not write the netlist of {odb}")
    models = cells.cell_models(ROOT / "build/sims/cells", build, [netlist])
    image = build / "replay.vvp"
    command = ["iverilog", "-g2012", "-s", "replay_tb", "-o", str(image), f"-I{ROOT / 'sim'}",
               str(ROOT / "tests/gate/replay_tb.sv"), str(netlist), *map(str, models),
               str(ROOT / "tests/gate/bank_model.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        (build / "replay_compile.log").write_text(result.stdout + result.stderr)
        raise PowerError(f"iverilog failed, see {build / 'replay_compile.log'}")
    with ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(lambda test: replay(build, test, image), RUNS))
        return dict(zip(RUNS, pool.map(lambda test: report_power(build, test, odb, sdc), RUNS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/sims/power")
    parser.add_argument("--logic", type=pathlib.Path, metavar="ODB",
                        help="also report the engine's power at TT from this placed database")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="run a copy of the RTL whose BIST tests all six engines at once")
    args = parser.parse_args()

    started = time.time()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    tools = ["verilator"] + (["iverilog", "vvp", "openroad"] if args.logic else [])
    for tool in tools:
        if shutil.which(tool) is None:
            return verdict(f"{tool} is not on PATH", False)
    if args.logic and not args.logic.is_file():
        return verdict(f"database {args.logic} does not exist", False)

    try:
        rtl = ROOT / "rtl"
        defines = ["-DBANK_ACCESS_COUNT"]
        if args.broken:
            rtl = broken_copy(build)
            defines.append(f"-D{BROKEN_DEFINE}")
        figures, bench_failures = bank_activity(build, rtl, defines, args.logic is not None)
        engine_power = None
        if args.logic:
            odb = args.logic.resolve()
            engine_power = logic_power(build, odb, odb.with_suffix(".sdc"))
    except (PowerError, verilate.BuildError, cells.CellError, subprocess.TimeoutExpired) as error:
        return verdict(str(error), False)

    # Bank accesses
    failures = []
    print("run       window cycles  bank accesses  writes    per cycle  peak  estimate mW  framer words")
    for test, figure in figures.items():
        print(f"{test:9} {figure['cycles']:13}  {figure['accesses']:13}  {figure['writes']:8}  {figure['rate']:9.2f}  "
              f"{figure['peak']:4}  {figure['mw']:11.1f}  {figure['framer_words']:12}")
    workload = figures["workload"]
    bist = figures["bist"]
    print(f"estimate: {BANK_MW:.0f} mW for each of the {BANKS} banks accessed in a cycle, from the requirement")
    if workload["framer_words"] != workload["cycles"]:
        failures.append(f"the workload window is not at full rate ({workload['framer_words']} framer words "
                        f"in {workload['cycles']} cycles)")
    if not bist["rate"] < workload["rate"]:
        failures.append(f"BIST draws {bist['mw']:.1f} mW of banks, not less than the workload's {workload['mw']:.1f} mW")
    if not bist["peak"] < workload["rate"]:
        failures.append(f"BIST peaks at {bist['peak']} bank accesses in a cycle, the workload averages "
                        f"{workload['rate']:.2f}")

    # Engine power at TT, six times engine 0's
    if engine_power:
        print("run       engine mW: sequential  combinational  clock  logic  banks  total   six engines mW: logic  total")
        for test in RUNS:
            groups = engine_power[test]
            logic = groups["Total"] - groups["Macro"]
            groups["logic"] = logic
            print(f"{test:9} {groups['Sequential'] * 1e3:21.2f}  {groups['Combinational'] * 1e3:13.2f}  "
                  f"{groups['Clock'] * 1e3:5.2f}  {logic * 1e3:5.2f}  {groups['Macro'] * 1e3:5.1f}  "
                  f"{groups['Total'] * 1e3:5.1f}  {ENGINES * logic * 1e3:21.1f}  {ENGINES * groups['Total'] * 1e3:5.1f}")
        print(f"estimate: report_power at TT on {args.logic.name} with placement parasitics, activity from a "
              f"gate-level replay of engine 0 (one block of decoding, or the whole BIST pass), six engines taken "
              f"as six times engine 0; banks from their Liberty, which charges every clock edge")
        if not engine_power["bist"]["logic"] < engine_power["workload"]["logic"]:
            failures.append("the engine's logic draws no less in the BIST pass than in the workload")
        if not engine_power["bist"]["Total"] < engine_power["workload"]["Total"]:
            failures.append("the engine draws no less in the BIST pass than in the workload")
    failures += bench_failures

    seconds = time.time() - started
    if failures:
        for failure in failures:
            print(f"failure: {failure}")
        return verdict(f"{len(failures)} failures, first: {failures[0]} ({seconds:.0f} s)", False)
    message = (f"BIST {bist['mw']:.1f} mW (peak {bist['peak'] * BANK_MW:.0f} mW) against the workload's "
               f"{workload['mw']:.1f} mW of bank accesses")
    if engine_power:
        message += (f", engines {ENGINES * engine_power['bist']['Total'] * 1e3:.0f} mW against "
                    f"{ENGINES * engine_power['workload']['Total'] * 1e3:.0f} mW at TT")
    return verdict(f"{message} ({seconds:.0f} s)", True)


if __name__ == "__main__":
    sys.exit(main())
