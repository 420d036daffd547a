# Picture of the routed engine, drawn by KLayout from its GDS with the platform's layer colours
import pya

layout = pya.Layout()
layout.read(gds)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(int(width) * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()))
