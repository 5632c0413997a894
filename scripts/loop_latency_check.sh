#!/usr/bin/env bash
# timing loop latencies: nco update, and interpolator output to the step register
set -euo pipefail
trap 'echo "LOOPLATENCY FAIL"' ERR
out=build/sim/loop_latency
mkdir -p $out
scripts/rtl_to_verilog.sh $out/loop_rtl.v brx_timing_loop
iverilog -g2012 -o $out/sim -s loop_latency_tb tests/sim/loop_latency_tb.v $out/loop_rtl.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }

# one run for each perturbed register and cycle
verdict=PASS
for target in nco early on_time late; do
  if ! timeout 60 vvp -n $out/sim +target=$target "$@" > $out/$target.log 2>&1; then
    verdict=FAIL
  fi
  grep -v -e '\$finish' -e '^TARGET ' $out/$target.log || true
  grep -q '^TARGET PASS' $out/$target.log || verdict=FAIL
done

# the two bounded figures must have been measured
nco=$(awk '$1 == "FIGURE" && $2 == "nco_update_cycles" { print $3 }' $out/nco.log)
late=$(awk '$1 == "FIGURE" && $2 == "loop_late_cycles" { print $3 }' $out/late.log)
[[ "$nco" =~ ^[0-9]+$ && "$late" =~ ^[0-9]+$ ]] || verdict=FAIL

echo "LOOPLATENCY $verdict"
[ $verdict = PASS ] || exit 1
