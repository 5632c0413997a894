#!/usr/bin/env bash
# four-state reset check: no control output unknown once the resets have acted
set -euo pipefail
trap 'echo "XCHECK FAIL"' ERR
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
netlist="${NETLIST:-}"
sim="${SIM:-build/sim}"
if [ -z "$netlist" ]; then
  out=$sim/reset_x/rtl
  mkdir -p $out
  netlist=$out/brx_rtl.v
  scripts/rtl_to_verilog.sh $netlist
  unit_delay=#0
else
  out=$sim/reset_x/netlist
  mkdir -p $out
  [ -s "$netlist" ] || { echo "error: $netlist missing"; false; }
  unit_delay=#0.1
fi
iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=$unit_delay -I tests/sim \
  -s reset_x_tb tests/sim/reset_x_tb.v $netlist tb/models/*.v \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }

# The bound is about twelve times the longest run time measured on the
# release 1.0 netlist (or the rtl), and at least 90 s, because one release
# build on a slower machine took over four times as long as here on the
# Doppler cases. TIMEOUT_PERCENT scales it (100 by default).
percent="${TIMEOUT_PERCENT:-100}"
[[ "$percent" =~ ^[1-9][0-9]*$ ]] || { echo "error: TIMEOUT_PERCENT is $percent"; false; }
bound=90  # measured 1 s
[ -z "${NETLIST:-}" ] || bound=180  # measured 7 to 12 s
bound=$(( (bound * percent + 99) / 100 ))
start=$SECONDS
status=0
# line buffered, so that a case ended by its time-out keeps the lines it printed
timeout -k 10 $bound stdbuf -oL vvp -n $out/sim "$@" > $out/sim.log 2>&1 || status=$?
cat $out/sim.log
if [ $status = 124 ] || [ $status = 137 ]; then
  echo "time-out after $bound s" >> $out/sim.log
  echo "case $(basename $out): time-out after $bound s"
  false
fi
echo "case $(basename $out): $((SECONDS - start)) s (bound $bound s)"
[ $status = 0 ] || { echo "error: vvp exit status $status"; false; }
grep -q '^XCHECK PASS' $out/sim.log || exit 1
