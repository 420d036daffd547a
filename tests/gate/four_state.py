#!/usr/bin/env python3
"""Four-state Icarus run of the top from unknown registers through reset and traffic."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The broken copy drops the reset of the BIST controller's busy flag, which
# holds dm_ready through the input stage.
BROKEN_FILE = "ofec_bist_control.v"
BROKEN_LINE = "            busy <= 1'b0;\n"
BROKEN_DEFINE = "FOUR_STATE_DROP_RESET"


def verdict(message, passed):
    print(f"FOUR-STATE {'PASS' if passed else 'FAIL'}: {message}")
    return 0 if passed else 1


def broken_copy(build):
    copy = build / "rtl_broken"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)
    path = copy / BROKEN_FILE
    text = path.read_text()
    if BROKEN_LINE not in text:
        raise RuntimeError(f"{BROKEN_FILE} has no line {BROKEN_LINE.strip()!r} to break")
    guarded = f"`ifndef {BROKEN_DEFINE}\n{BROKEN_LINE}`endif\n"
    path.write_text(text.replace(BROKEN_LINE, guarded, 1))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/sims/four_state")
    parser.add_argument("--words", type=int, default=4096, help="demapper words to feed")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="run a copy of the RTL in which one control register has no reset")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return verdict(f"{tool} is not on PATH", False)

    sources = ROOT / "rtl"
    defines = []
    name = "four_state"
    if args.broken:
        try:
            sources = broken_copy(build)
        except RuntimeError as error:
            return verdict(str(error), False)
        defines = [f"-D{BROKEN_DEFINE}"]
        name = "four_state_broken"

    started = time.time()
    image = build / f"{name}.vvp"
    log = build / f"{name}.log"
    compile_command = ["iverilog", "-g2012", *defines, "-s", "four_state_tb", "-o", str(image),
                       str(ROOT / "tests/gate/four_state_tb.sv"),
                       *sorted(str(path) for path in sources.glob("*.v")),
                       str(ROOT / "sim/fakeram_256x64.v")]
    result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        log.write_text(result.stdout + result.stderr)
        return verdict(f"iverilog failed, see {log}", False)

    run_command = ["vvp", "-n", str(image), f"+words={args.words}"]
    try:
        result = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return verdict("the simulation timed out after 900 s", False)
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FOUR-STATE ")]
    failures = [line for line in result.stdout.splitlines() if line.startswith("failure:")]
    for line in failures[:5]:
        print(line)
    for line in result.stdout.splitlines():
        if line.startswith("watchdog") or " words fed" in line:
            print(line)
    seconds = time.time() - started
    if result.returncode != 0 or len(lines) != 1:
        return verdict(f"the simulation gave no single verdict (exit {result.returncode}), see {log}", False)
    passed = lines[0].startswith("FOUR-STATE PASS")
    detail = lines[0].split(": ", 1)[1]
    source = "broken copy of the RTL" if args.broken else "rtl/"
    return verdict(f"{detail} ({source}, {args.words} words, {seconds:.0f} s)", passed)


if __name__ == "__main__":
    sys.exit(main())
