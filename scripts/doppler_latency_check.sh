#!/usr/bin/env bash
# doppler word latency from the lane output of the second peak
set -euo pipefail
trap 'echo "DOPPLERLATENCY FAIL"' ERR
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
netlist="${NETLIST:-}"
sim="${SIM:-build/sim}"
flop_init="${FLOP_INIT:-1}"
[[ "$flop_init" =~ ^[01]$ ]] || { echo "error: FLOP_INIT is $flop_init, not 0 or 1"; false; }
if [ -z "$netlist" ]; then
  out=$sim/doppler_latency/rtl
  mkdir -p $out
  netlist=$out/brx_rtl.v
  scripts/rtl_to_verilog.sh $netlist
  defines=(-DUNIT_DELAY=#0)
  primitives=$cells/primitives.v
else
  out=$sim/doppler_latency/netlist
  mkdir -p $out
  [ -s "$netlist" ] || { echo "error: $netlist missing"; false; }
  defines=(-DUNIT_DELAY=#0.1 -DNETLIST)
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
fi
iverilog -g2012 -o $out/sim -DFUNCTIONAL "${defines[@]}" -I tests/sim \
  -s doppler_latency_tb tests/sim/doppler_latency_tb.v $netlist tb/models/*.v \
  $primitives $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }

# Each bound is about twelve times the longest run time measured on the
# release 1.0 netlist (or the rtl), and at least 90 s, because one release
# build on a slower machine took over four times as long as here on the
# Doppler cases. TIMEOUT_PERCENT scales every bound (100 by default).
percent="${TIMEOUT_PERCENT:-100}"
[[ "$percent" =~ ^[1-9][0-9]*$ ]] || { echo "error: TIMEOUT_PERCENT is $percent"; false; }

run() {
  local name="$1"
  local bound=$(( ($2 * percent + 99) / 100 ))
  shift 2
  local start=$SECONDS
  local status=0
  rm -f $out/$name.log $out/$name.status
  # line buffered, so that a case ended by its time-out keeps the lines it printed
  timeout -k 10 $bound stdbuf -oL vvp -n $out/sim +case=tests/cases/$name "$@" > $out/$name.log 2>&1 || status=$?
  if [ $status = 124 ] || [ $status = 137 ]; then
    echo "time-out after $bound s" >> $out/$name.log
  fi
  echo "$status $((SECONDS - start)) $bound" > $out/$name.status
}

# each case with its bounds in seconds (rtl, netlist) and the window
# positions its second peaks must cover, run three at once
cases=(
  "gap_largest 120 1800 +first +middle +last"  # measured 8 s, and 94 to 146 s
  "gap_smallest 90 1200 +middle +last"  # measured 6 s, and 60 to 100 s
  "narrowband 120 1800 +last"  # measured 8 s, and 93 to 145 s
)
kind=$(basename $out)

for entry in "${cases[@]}"; do
  read -r name rtl_bound netlist_bound positions <<< "$entry"
  bound=$rtl_bound
  [ $kind = rtl ] || bound=$netlist_bound
  run $name $bound $positions "$@" &
done
wait

worst=-1
verdict=PASS
for entry in "${cases[@]}"; do
  read -r name rest <<< "$entry"
  status=missing
  seconds=0
  [ ! -s $out/$name.status ] || read -r status seconds bound < $out/$name.status
  if [ $status = 124 ] || [ $status = 137 ]; then
    echo "case $name: time-out after $bound s"
  elif [ $status = missing ]; then
    echo "case $name: no exit status"
  else
    echo "case $name: $seconds s (bound $bound s)"
  fi
  grep -v -e 'Not enough words' -e '\$finish' $out/$name.log | sed "s/^FIGURE /FIGURE ${name}_/" || true
  latency=$(awk '$1 == "FIGURE" && $2 == "worst_latency_cycles" { print $3 }' $out/$name.log)
  if [ $status != 0 ] || ! grep -q '^CASE PASS' $out/$name.log || ! [[ "$latency" =~ ^[0-9]+$ ]]; then
    verdict=FAIL
  fi
  if [[ "$latency" =~ ^[0-9]+$ ]] && [ "$latency" -gt "$worst" ]; then
    worst=$latency
  fi
done

echo "FIGURE doppler_latency_cycles $worst"
echo "DOPPLERLATENCY $verdict"
[ $verdict = PASS ] || exit 1
