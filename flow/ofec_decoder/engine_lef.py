"""Routing copy of the engine's abstract LEF without the obstruction on one layer."""
import re
import sys

# The global router blocks the layer above a macro's highest obstruction, so with the engine's M6
# obstruction in place no net of the top could cross an engine on M7. The floorplan puts a routing
# obstruction on M6 over each placed engine instead.
source, target, layer = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obstruction:
    sys.exit(f"{source}: no OBS section")
body = obstruction.group(1)
kept = re.sub(rf"    LAYER {layer} ;\n(     RECT [^\n]*\n?)+", "", body + "\n").rstrip("\n")
if kept == body:
    sys.exit(f"{source}: no {layer} obstruction")
open(target, "w").write(text[:obstruction.start(1)] + kept + text[obstruction.end(1):])
