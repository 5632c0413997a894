#!/usr/bin/env bash
# own checks on the routed netlist and database; every check runs, and any miss fails
set -uo pipefail
flow="${FLOW:-build/flow/brx}"
checks="${CHECKS:-build/checks}"
sim="${SIM:-build/sim}"
openroad="openroad -no_init -exit -threads 4"
mkdir -p "$checks"
summary=$checks/final.txt
: > "$summary"
failed=0

# Every case that a time-out ended is listed under its check.
check() {
  local name="$1"
  shift
  if "$@" > "$checks/$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$summary"
  else
    echo "FAIL $name ($checks/$name.log)" | tee -a "$summary"
    failed=1
  fi
  grep -E '^(case [^ ]+:|[A-Z]+ FAIL) time-out after' "$checks/$name.log" | sed 's/^/  /' | tee -a "$summary"
}

for file in "$flow/final.v" "$flow/final.odb" "$flow/final.gds" "$flow/final.def" "$flow/reports/scan_chains.txt"; do
  [ -s "$file" ] || { echo "FAIL missing $file" | tee -a "$summary"; exit 1; }
done

check scan_flush env NETLIST="$flow/final.v" CHAINS="$flow/reports/scan_chains.txt" SIM="$sim" scripts/scan_flush_check.sh
check reset_x env NETLIST="$flow/final.v" SIM="$sim" scripts/reset_x_check.sh
for corner in ss tt ff; do
  check "mode_switch_$corner" env NETLIST="$flow/final.v" SDF="$flow/final_$corner.sdf" SIM="$sim" \
    scripts/mode_switch_check.sh
done
check doppler_latency env NETLIST="$flow/final.v" SIM="$sim" FLOP_INIT=0 scripts/doppler_latency_check.sh
check loop_latency env NETLIST="$flow/final.v" SIM="$sim" FLOP_INIT=0 scripts/loop_latency_check.sh
check four_state env NETLIST="$flow/final.v" SIM="$sim" scripts/four_state_check.sh
for mode in wideband narrowband; do
  for corner in ss tt ff; do
    check "clock_tree_${mode}_$corner" env FLOW="$flow" MODE=$mode CORNER=$corner ODB="$flow/final.odb" \
      CHECKS="$checks" $openroad scripts/clock_tree_check.tcl
  done
done
for mode in wideband narrowband; do
  check "gate_$mode" env FLOW="$flow" MODE=$mode ODB="$flow/final.odb" $openroad scripts/gate_check.tcl
done
check floorplan env ODB="$flow/final.odb" $openroad scripts/check_floorplan.tcl
# antenna ratios on the GDS, with the SRAMs' own metal, gates and drivers
check antenna_gds python3 scripts/antenna_gds.py --gds "$flow/final.gds" --def "$flow/final.def" \
  --tlef "${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef" \
  --report "$checks/antenna_gds.txt" --threads 4

exit $failed
