include = "signoff/brx.limits.toml"
design = "design.json"

[files]
synth = "build/brx/synth/brx.v"
odb = "build/brx/final/brx.odb"
gds = "build/brx/final/brx.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "wideband"
sdc = ["constraints/brx_wideband.sdc"]

[[mode]]
name = "narrowband"
sdc = ["constraints/brx_narrowband.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement"
