# GDS of the routed block
# The DEF's wires and vias come through the kit's LEF/DEF layer map, with pins on both the
# drawing and the pin datatype, and every cell takes its layout from the kit's GDS.
import os
import pya

kit = os.environ["PDK_ROOT"] + "/sky130A"
flow = os.environ["FLOW"]
srams = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

config = pya.LEFDEFReaderConfiguration()
config.map_file = kit + "/libs.tech/klayout/tech/sky130A.map"
config.lef_files = [
    kit + "/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    kit + "/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
] + [f"{flow}/kit/{sram}.lef" for sram in srams]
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
    raise SystemExit(f"expected one top cell brx, found {[cell.name for cell in top]}")

# A cell left with the LEF's abstract would stream without its devices.
missing = []
for cell in layout.each_cell():
    if cell.name == "brx":
        continue
    if cell.is_empty() or cell.name.endswith("_LEF") or "LEF" in cell.qname():
        missing.append(cell.name)
if missing:
    raise SystemExit(f"cells without layout: {missing[:10]}")

layout.write(f"{flow}/final.gds.new", pya.SaveLayoutOptions())
os.replace(f"{flow}/final.gds.new", f"{flow}/final.gds")
print(f"brx.gds: {layout.cells()} cells")
