#!/usr/bin/env bash
# doppler word latency from the lane output of the second peak
set -euo pipefail
trap 'echo "DOPPLERLATENCY FAIL"' ERR
out=build/sim/doppler_latency
mkdir -p $out
netlist=$out/brx_rtl.v
scripts/rtl_to_verilog.sh $netlist
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0 \
  -s doppler_latency_tb tests/sim/doppler_latency_tb.v $netlist tb/models/*.v \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }

# each case with the window positions its second peaks must cover
cases=(
  "gap_largest +first +middle +last"
  "gap_smallest +middle +last"
  "narrowband +last"
)

for entry in "${cases[@]}"; do
  read -r name positions <<< "$entry"
  timeout 300 vvp -n $out/sim +case=tests/cases/$name $positions "$@" > $out/$name.log 2>&1 &
done
wait

worst=-1
verdict=PASS
for entry in "${cases[@]}"; do
  read -r name positions <<< "$entry"
  echo "case $name"
  grep -v -e 'Not enough words' -e '\$finish' $out/$name.log | sed "s/^FIGURE /FIGURE ${name}_/" || true
  latency=$(awk '$1 == "FIGURE" && $2 == "worst_latency_cycles" { print $3 }' $out/$name.log)
  if ! grep -q '^CASE PASS' $out/$name.log || ! [[ "$latency" =~ ^[0-9]+$ ]]; then
    verdict=FAIL
  fi
  if [[ "$latency" =~ ^[0-9]+$ ]] && [ "$latency" -gt "$worst" ]; then
    worst=$latency
  fi
done

echo "FIGURE doppler_latency_cycles $worst"
echo "DOPPLERLATENCY $verdict"
[ $verdict = PASS ] || exit 1
