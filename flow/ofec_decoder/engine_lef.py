"""Routing copy of the engine's abstract LEF for the top.

usage: engine_lef.py SOURCE TARGET LAYER [NET=PHASE ...] [--pitch P] [--length L]

The copy has no obstruction on LAYER. With NET=PHASE arguments, each of the net's pin shapes on
LAYER is stated as short segments centred on the top's straps of that net, which cross the engine
at PHASE + k * P um from its origin; the metal between the segments stays the engine's own.
"""
import re
import sys

args = sys.argv[1:]
options = {"--pitch": 5.4, "--length": 2.7}
for name in list(options):
    if name in args:
        at = args.index(name)
        options[name] = float(args[at + 1])
        del args[at:at + 2]
source, target, layer = args[:3]
phases = {}
for item in args[3:]:
    net, _, phase = item.partition("=")
    phases[net] = float(phase)
pitch, length = options["--pitch"], options["--length"]

text = open(source).read()

# The global router blocks the layer above a macro's highest obstruction, so with the engine's M6
# obstruction in place no net of the top could cross an engine on M7. The floorplan puts a routing
# obstruction on M6 over each placed engine instead.
obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obstruction:
    sys.exit(f"{source}: no OBS section")
body = obstruction.group(1)
kept = re.sub(rf"    LAYER {layer} ;\n(     RECT [^\n]*\n?)+", "", body + "\n").rstrip("\n")
if kept == body:
    sys.exit(f"{source}: no {layer} obstruction")
text = text[:obstruction.start(1)] + kept + text[obstruction.end(1):]

# Supply pins as segments under the top's straps. Sign-off draws a hardened block's current at the
# middle of each of its supply pin shapes; with one shape a strap the whole length of the engine,
# route-t5 drew it all at the engine's middle and read 2.95% of static drop there. A segment under
# every strap of the net lets the current enter the top's grid where the straps take it.
def segments(match, phase):
    x0, y0, x1, y1 = (float(v) for v in match.group(2).split())
    half = length / 2
    first = phase + pitch * (int((x0 + half - phase) // pitch) + (1 if (x0 + half - phase) % pitch else 0))
    rects = []
    centre = first
    while centre + half <= x1 + 1e-9:
        rects.append(f"{match.group(1)}RECT  {centre - half:.3f} {y0:.3f} {centre + half:.3f} {y1:.3f} ;")
        centre += pitch
    if not rects:
        sys.exit(f"{source}: no strap of phase {phase} crosses the pin shape {match.group(0).strip()}")
    return "\n".join(rects)

for net, phase in phases.items():
    pin = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}\n", text, re.S)
    if not pin:
        sys.exit(f"{source}: no pin {net}")
    port = pin.group(1)
    layer_block = re.search(rf"(      LAYER {layer} ;\n)((        RECT [^\n]*\n?)+)", port + "\n")
    if not layer_block:
        sys.exit(f"{source}: pin {net} has no shape on {layer}")
    rects = re.sub(r"^(\s*)RECT\s+([-0-9. ]+?)\s*;$", lambda m: segments(m, phase),
                   layer_block.group(2).rstrip("\n"), flags=re.M)
    port = port[:layer_block.start(2)] + rects + "\n" + port[layer_block.end(2):]
    text = text[:pin.start(1)] + port.rstrip("\n") + text[pin.end(1):]
    print(f"{target}: pin {net} on {layer} as {rects.count('RECT')} segments of {length} um, every {pitch} um from {phase} um")

open(target, "w").write(text)
