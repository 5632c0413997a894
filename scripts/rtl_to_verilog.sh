#!/usr/bin/env bash
# plain verilog of the rtl for icarus, which reads little systemverilog
set -euo pipefail
out="$1"
top="${2:-brx}"
mkdir -p "$(dirname "$out")"
lib="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# icarus resolves a net driven in parts as a strength vector and sends all
# of it on every change of a part. such nets are split at their drivers,
# because the 512-bit window taps otherwise slow the core down 2.5 times.
yosys -q -l "$out.log" -p "
  read_liberty -lib $lib
  read_liberty -lib $sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_liberty -lib $sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_slang $files --top $top
  hierarchy -top $top
  proc
  opt_clean
  splitnets -driver
  opt_clean
  write_verilog -noattr $out
"
