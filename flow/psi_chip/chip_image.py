import os

import pya

# sealed and filled chip from klayout -rd input, drawn with the platform's layer colours
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input, True)
view.max_hier()
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))

# fill, cell outlines and the layers under Metal1 would hide the floorplan at this scale
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (39, 0), (9, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(image, 800, 800)
print(f"chip image: {image}")
