include = ["signoff/brx.limits.toml", "signoff/crossings.toml"]
name = "brx_history_clear"
design = "eco/design.json"

# the equiv check compares the ECO's netlist with the patched rtl resynthesized
[files]
synth = "build/flow/brx_history_clear/synth.v"
odb = "build/flow/brx_history_clear/final.odb"
gds = "build/flow/brx_history_clear/final.gds"

[frozen]
start = "build/flow/brx/final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1 adds the clear of the detector history to the 1.0 layout, so logic and netlist change and the rest of the layout must not"
# The check compares no fill cells, and a name that matches no change fails, so the fill
# cells that the eco removes beside the history registers and the ones that fill the gaps
# again are not listed here. eco/place.tcl and eco/fill.tcl count them.
except = []

# the eco's own count
# 80 clear gates and two buffers on the start net, no cell removed, and at most the nets whose
# wires the eco removes: those of the new cells and of every cell within 5 um of them.
[[goal]]
figure = "cells_added"
max = 82

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 504

# the two-state bench cannot see the clear, because earlier_valid masks the history
[[fault]]
name = "history_clear_dropped"
patch = "tests/faults/history_clear_dropped.patch"
build = "make eco-synth"
command = "env NETLIST=build/flow/brx_history_clear/synth.v SIM=build/sim-fault scripts/four_state_check.sh"
says = "FOURSTATE FAIL"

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
