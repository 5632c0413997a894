#!/usr/bin/env bash
# scan shift through every chain of the stitched netlist
set -euo pipefail
trap 'echo "SCANFLUSH FAIL"' ERR
netlist="${NETLIST:-build/flow/brx/final.v}"
chains="${CHAINS:-build/flow/brx/reports/scan_chains.txt}"
out=${SIM:-build/sim}/scan_flush
mkdir -p $out
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "error: $file missing"; false; }
done

# chain report: eight chains, chain 7 on aclk, every line parsed
pattern='^chain ([0-9]+) clock ([a-z_]+) length ([0-9]+) first ([^ ]+) last ([^ ]+)$'
declare -A lengths
while IFS= read -r line; do
  [[ "$line" =~ $pattern ]] || { echo "error: unparsed chain line: $line"; false; }
  chain=${BASH_REMATCH[1]}
  clock=${BASH_REMATCH[2]}
  expected=clk_core
  [ "$chain" = 7 ] && expected=aclk
  [ "$clock" = "$expected" ] || { echo "error: chain $chain on $clock, not $expected"; false; }
  [ -z "${lengths[$chain]:-}" ] || { echo "error: chain $chain listed twice"; false; }
  lengths[$chain]=${BASH_REMATCH[3]}

  # the report escapes brackets, the netlist escapes whole names
  for end in "${BASH_REMATCH[4]}" "${BASH_REMATCH[5]}"; do
    instance=${end//\\/}
    grep -qF -e "\\$instance " -e " $instance (" "$netlist" || { echo "error: $instance of chain $chain not in $netlist"; false; }
  done
done < "$chains"
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  [ -n "${lengths[$chain]:-}" ] || { echo "error: chain $chain not in $chains"; false; }
  plusargs+=("+length$chain=${lengths[$chain]}")
done
[ ${#lengths[@]} = 8 ] || { echo "error: ${#lengths[@]} chains in $chains"; false; }

# flop outputs change 0.1 ns after the clock, so that a flop deeper in the
# clock tree, which sees its edge some delta cycles later, still takes the old bit
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0.1 -I tests/sim \
  -s scan_flush_tb tests/sim/scan_flush_tb.v "$netlist" tb/models/*.v \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }

# The bound is about twelve times the longest run time measured on the
# release 1.0 netlist (or the rtl), and at least 90 s, because one release
# build on a slower machine took over four times as long as here on the
# Doppler cases. TIMEOUT_PERCENT scales it (100 by default).
percent="${TIMEOUT_PERCENT:-100}"
[[ "$percent" =~ ^[1-9][0-9]*$ ]] || { echo "error: TIMEOUT_PERCENT is $percent"; false; }
bound=$(( (540 * percent + 99) / 100 ))  # measured 25 to 43 s
start=$SECONDS
status=0
# line buffered, so that a case ended by its time-out keeps the lines it printed
timeout -k 10 $bound stdbuf -oL vvp -n $out/sim "${plusargs[@]}" "$@" > $out/sim.log 2>&1 || status=$?
cat $out/sim.log
if [ $status = 124 ] || [ $status = 137 ]; then
  echo "time-out after $bound s" >> $out/sim.log
  echo "case scan_flush: time-out after $bound s"
  false
fi
echo "case scan_flush: $((SECONDS - start)) s (bound $bound s)"
[ $status = 0 ] || { echo "error: vvp exit status $status"; false; }
grep -q '^SCANFLUSH PASS' $out/sim.log || exit 1
