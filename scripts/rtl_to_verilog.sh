#!/usr/bin/env bash
# plain verilog of the rtl for icarus, which reads little systemverilog
set -euo pipefail
out="$1"
mkdir -p "$(dirname "$out")"
lib="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
yosys -q -l "$out.log" -p "
  read_liberty -lib $lib
  read_liberty -lib $sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_liberty -lib $sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_slang $files --top brx
  hierarchy -top brx
  proc
  opt_clean
  write_verilog -noattr $out
"
