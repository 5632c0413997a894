# picture of the routed block from its GDS: the metal layers and the die outline
import os
import sys
import pya

gds = os.environ.get("GDS", "build/flow/brx/final.gds")
out = os.environ.get("PICTURE", "doc/layout.png")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()

# met1 to met5 from light to dark, each half transparent over the one below
layers = [(68, 20, 0x9ecae1), (69, 20, 0xfdae6b), (70, 20, 0x74c476), (71, 20, 0x9e9ac8), (72, 20, 0x636363),
          (235, 4, 0x000000)]
for layer, datatype, colour in layers:
    props = pya.LayerProperties()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if layer != 235 else 1
    props.transparent = layer != 235
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
if not view.save_image(out, 980, 700) is None and not os.path.exists(out):
    print(f"{out} not written", file=sys.stderr)
    sys.exit(1)
print(f"{out} written")
