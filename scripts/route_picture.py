# picture of the routed block from its GDS: the metal layers, the SRAMs' outlines and the pins
import os
import pya

gds = os.environ.get("GDS", "build/flow/brx/final.gds")
out = os.environ.get("PICTURE", "doc/layout.png")
properties = os.environ["PDK_ROOT"] + "/sky130A/libs.tech/klayout/tech/sky130A.lyp"

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()

# routing metal only, so that the picture shows the wiring and the grid
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    source = (props.source_layer, props.source_datatype)
    props.visible = source in shown
    layer.current().assign(props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1400, 1000)
print(f"{out} written")
