#!/usr/bin/env bash
# four-state reset check: no control output unknown once the resets have acted
set -euo pipefail
out=build/sim/reset_x
mkdir -p $out
scripts/rtl_to_verilog.sh $out/brx_rtl.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0 \
  -s reset_x_tb tests/sim/reset_x_tb.v $out/brx_rtl.v tb/models/*.v \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log
vvp -n $out/sim "$@" | tee $out/sim.log
grep -q '^XCHECK PASS' $out/sim.log
