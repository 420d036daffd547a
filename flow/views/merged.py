# The block GDS must hold the engine's own layout in its engine cell
import sys

import pya


def own_shapes(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


engine_layout = pya.Layout()
engine_layout.read(engine)
engine_cell = engine_layout.top_cell()
expected = own_shapes(engine_layout, engine_cell)

block_layout = pya.Layout()
block_layout.read(block)
cell = block_layout.cell(engine_cell.name)
if cell is None:
    print(f"FAIL views: the block GDS has no cell {engine_cell.name}")
    sys.exit(1)

# The negative test empties the cell, as the flow leaves it when the engine GDS is not given.
if globals().get("broken") == "1":
    cell.clear_shapes()

found = own_shapes(block_layout, cell)
placed = sum(1 for _ in cell.each_parent_inst())
if found != expected or expected == 0:
    print(f"FAIL views: {engine_cell.name} in the block GDS has {found} shapes, the engine GDS {expected}")
    sys.exit(1)
print(f"views: block GDS places {placed} {engine_cell.name} with its {found} shapes")
