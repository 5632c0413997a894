include = ["signoff/brx.limits.toml", "signoff/crossings.toml"]
design = "design.json"

[files]
synth = "build/flow/brx/synth.v"
odb = "build/flow/brx/final.odb"
gds = "build/flow/brx/final.gds"

# the run-time LEFs add the antenna gate area that the kit's LEFs leave out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/brx/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/brx/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no sky130hd driver meets; its tables are flat, so the SDC's 1.0 ns limit holds them"

# scan ports in the functional modes, with the shift mode's 40% outside against the clock of
# their chain
[[timing.port]]
name = "scan_in*"
modes = ["wideband", "narrowband"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["wideband", "narrowband"]
output_pct = [0, 40]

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

# AXI4-Lite ports that the protocol leaves fixed
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"
