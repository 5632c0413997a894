#!/usr/bin/env bash
# clock mux switch under traffic: shortest clk_core phase and switch time
set -euo pipefail
out=build/sim/mode_switch
mkdir -p $out
netlist="${NETLIST:-}"
if [ -z "$netlist" ]; then
  netlist=$out/brx_rtl.v
  scripts/rtl_to_verilog.sh $netlist
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0 \
  -s mode_switch_tb tests/sim/mode_switch_tb.v $netlist tb/models/*.v \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log
vvp -n $out/sim "$@" | tee $out/sim.log
grep -q '^MODESWITCH PASS' $out/sim.log
