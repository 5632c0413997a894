# GDS of the routed block
# The DEF's wires and vias come through the kit's LEF/DEF layer map, with pins on both the
# drawing and the pin datatype, and every cell takes its layout from the kit's GDS.
import os
import sys
import pya


# klayout exits 0 on SystemExit with a message, so failures go through here
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


kit = os.environ["PDK_ROOT"] + "/sky130A"
flow = os.environ["FLOW"]
srams = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

config = pya.LEFDEFReaderConfiguration()
config.map_file = kit + "/libs.tech/klayout/tech/sky130A.map"
config.lef_files = [
    kit + "/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    kit + "/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
] + [f"{flow}/kit/{sram}.lef" for sram in srams]
config.macro_layout_files = [kit + "/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"]
config.macro_resolution_mode = 0
config.read_lef_with_def = False
config.dbu = 0.001

options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(f"{flow}/final.def", options)

# The SRAM LEFs name no FOREIGN cell, so the reader keeps their abstracts: each is replaced
# by the macro's own GDS.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for sram in srams:
    cell = layout.cell(sram)
    if cell is None:
        continue
    cell.clear()
    layout.read(f"{kit}/libs.ref/sky130_sram_macros/gds/{sram}.gds", merge)

top = layout.top_cells()
if len(top) != 1 or top[0].name != "brx":
    fail(f"expected one top cell brx, found {[cell.name for cell in top]}")

# A cell left with the LEF's abstract would stream without its devices: every cell that the
# top places, fill and vias aside, must hold diffusion, tap or poly somewhere below it.
device_layers = [layout.find_layer(layer, 20 if layer != 65 else datatype)
                 for layer, datatype in ((65, 20), (65, 44), (66, 20))]
device_layers = [index for index in device_layers if index is not None]
missing = []
for index in top[0].each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(("sky130_fd_sc_hd__fill_", "VIA_")):
        continue
    if all(cell.bbox_per_layer(layer).empty() for layer in device_layers):
        missing.append(cell.name)
if missing:
    fail(f"cells without device layout: {missing[:10]}")

layout.write(f"{flow}/final.gds.new", pya.SaveLayoutOptions())
os.replace(f"{flow}/final.gds.new", f"{flow}/final.gds")
print(f"brx.gds: {layout.cells()} cells")
