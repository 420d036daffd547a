# M8 and M9 carry only the grid, and the kit gives them no resistance, which stops the
# flow's drop analysis (PSM-0021). They get the value that signoff uses.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
