#!/usr/bin/env bash
# timing loop latencies: nco update, and interpolator output to the step register
set -euo pipefail
trap 'echo "LOOPLATENCY FAIL"' ERR
netlist="${NETLIST:-}"
sim="${SIM:-build/sim}"
flop_init="${FLOP_INIT:-1}"
[[ "$flop_init" =~ ^[01]$ ]] || { echo "error: FLOP_INIT is $flop_init, not 0 or 1"; false; }

# Each bound is about twelve times the longest run time measured on the
# release 1.0 netlist (or the rtl), and at least 90 s, because one release
# build on a slower machine took over four times as long as here on the
# Doppler cases. TIMEOUT_PERCENT scales every bound (100 by default).
percent="${TIMEOUT_PERCENT:-100}"
[[ "$percent" =~ ^[1-9][0-9]*$ ]] || { echo "error: TIMEOUT_PERCENT is $percent"; false; }

run() {
  local target="$1"
  local bound=$(( ($2 * percent + 99) / 100 ))
  shift 2
  local start=$SECONDS
  local status=0
  rm -f $out/$target.log $out/$target.status
  # line buffered, so that a case ended by its time-out keeps the lines it printed
  timeout -k 10 $bound stdbuf -oL vvp -n $out/sim +target=$target "$@" > $out/$target.log 2>&1 || status=$?
  if [ $status = 124 ] || [ $status = 137 ]; then
    echo "time-out after $bound s" >> $out/$target.log
  fi
  echo "$status $((SECONDS - start)) $bound" > $out/$target.status
}

targets=(nco early on_time late)
if [ -z "$netlist" ]; then
  out=$sim/loop_latency/rtl
  mkdir -p $out
  scripts/rtl_to_verilog.sh $out/loop_rtl.v brx_timing_loop
  iverilog -g2012 -o $out/sim -s loop_latency_tb tests/sim/loop_latency_tb.v $out/loop_rtl.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }
  for target in "${targets[@]}"; do
    run $target 90 "$@"  # measured 1 s
  done
else

  # A flat netlist has no timing loop module to drive on its own, so two
  # whole instances run a case, the perturbed one some cycles behind the other.
  out=$sim/loop_latency/netlist
  mkdir -p $out
  [ -s "$netlist" ] || { echo "error: $netlist missing"; false; }
  cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  primitives=$cells/primitives.v

  # The 1.0 netlist needs FLOP_INIT=1, which starts every flop at 0. Its
  # detector history has no reset or clear, and the gate models carry that X
  # through the valid mask into the replay state at the first burst.
  if [ "$flop_init" = 1 ]; then
    primitives=$out/primitives.v
    sed "/^primitive sky130_fd_sc_hd__udp_d\(ff\|latch\)/,/^endprimitive/ s/^\( *\)reg Q;/\1reg Q;\n\1initial Q = 1'b0;/" \
      $cells/primitives.v > $primitives
    grep -q "initial Q = 1'b0;" $primitives || { echo "error: flop models not initialized"; false; }
  fi
  echo "flop initialization $flop_init"
  iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0.1 -I tests/sim -s loop_latency_netlist_tb \
    tests/sim/loop_latency_netlist_tb.v "$netlist" tb/models/*.v $primitives $cells/sky130_fd_sc_hd.v \
    2> $out/iverilog.log || { cat $out/iverilog.log; false; }

  # four targets at once
  for target in "${targets[@]}"; do
    run $target 1080 +case=tests/cases/timing_early "$@" &  # measured 55 to 84 s
  done
  wait
fi

# one run for each perturbed register and cycle
verdict=PASS
for target in "${targets[@]}"; do
  status=missing
  seconds=0
  [ ! -s $out/$target.status ] || read -r status seconds bound < $out/$target.status
  if [ $status = 124 ] || [ $status = 137 ]; then
    echo "case $target: time-out after $bound s"
  elif [ $status = missing ]; then
    echo "case $target: no exit status"
  else
    echo "case $target: $seconds s (bound $bound s)"
  fi
  [ $status = 0 ] || verdict=FAIL
  grep -v -e '\$finish' -e '^TARGET ' -e 'Not enough words' $out/$target.log || true
  grep -q '^TARGET PASS' $out/$target.log || verdict=FAIL
done

# the two bounded figures must have been measured
nco=$(awk '$1 == "FIGURE" && $2 == "nco_update_cycles" { print $3 }' $out/nco.log)
late=$(awk '$1 == "FIGURE" && $2 == "loop_late_cycles" { print $3 }' $out/late.log)
[[ "$nco" =~ ^[0-9]+$ && "$late" =~ ^[0-9]+$ ]] || verdict=FAIL

echo "LOOPLATENCY $verdict"
[ $verdict = PASS ] || exit 1
