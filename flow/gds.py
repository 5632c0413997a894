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
# The reader takes relative LEF paths from the DEF's folder, so every path is absolute.
flow = os.path.abspath(os.environ["FLOW"])
srams = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# The SRAM LEFs name no FOREIGN cell, so the reader would keep their abstracts. Copies that
# name the macro's own cell let it place the macro's GDS with the DEF's orientation.
foreign = f"{flow}/gds_lef"
os.makedirs(foreign, exist_ok=True)
for sram in srams:
    with open(f"{flow}/kit/{sram}.lef") as source:
        text = source.read()
    marker = f"MACRO {sram}\n"
    if marker not in text:
        fail(f"{sram}.lef has no MACRO {sram}")
    with open(f"{foreign}/{sram}.lef", "w") as copy:
        copy.write(text.replace(marker, f"{marker}  FOREIGN {sram} ;\n", 1))

config = pya.LEFDEFReaderConfiguration()
config.map_file = kit + "/libs.tech/klayout/tech/sky130A.map"
config.lef_files = [
    kit + "/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    kit + "/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
] + [f"{foreign}/{sram}.lef" for sram in srams]
config.macro_layout_files = [kit + "/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"] + [
    f"{kit}/libs.ref/sky130_sram_macros/gds/{sram}.gds" for sram in srams
]
config.macro_resolution_mode = 0
config.read_lef_with_def = False
config.dbu = 0.001

options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(f"{flow}/final.def", options)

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

# every instance inside the die
die = pya.Region(top[0].shapes(layout.find_layer(235, 4))).bbox()
outside = [inst.cell.name for inst in top[0].each_inst() if not die.contains(inst.bbox().p1) or not die.contains(inst.bbox().p2)]
if outside:
    fail(f"instances outside the die: {outside[:10]}")

layout.write(f"{flow}/final.gds.new", pya.SaveLayoutOptions())
os.replace(f"{flow}/final.gds.new", f"{flow}/final.gds")
print(f"brx.gds: {layout.cells()} cells")
