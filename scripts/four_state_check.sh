#!/usr/bin/env bash
# four-state netlist run, flops starting unknown: no soft chip, flag or doppler word may be unknown
set -euo pipefail
trap 'echo "FOURSTATE FAIL"' ERR
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
netlist="${NETLIST:-}"
sim="${SIM:-build/sim}"
case_dir="${CASE:-tests/cases/gap_smallest}"
[ -n "$netlist" ] || { echo "error: NETLIST not set"; false; }
[ -s "$netlist" ] || { echo "error: $netlist missing or empty"; false; }
[ -s "$case_dir/counts.hex" ] || { echo "error: no case in $case_dir"; false; }
name="${NAME:-$(basename "$netlist" .v)}"
out=$sim/four_state/$name
mkdir -p $out
rm -f $out/sim.log $out/unknown_at_start.txt $out/unknown_registers.txt

# flop list: every flop and latch of the netlist, with its cell and any
# asynchronous reset or set pin
python3 - "$netlist" $out/four_state_flops.vh <<'EOF'
import re
import sys

netlist, include = sys.argv[1:3]
text = open(netlist).read()
instance = re.compile(r'\b(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S)
pin = re.compile(r'\.(\w+)\s*\(')
sequential = re.compile(r'sky130_fd_sc_hd__(s?e?df|s?dl(?!y))')

flops = []
for match in instance.finditer(text):
    cell, name, body = match.groups()
    if not sequential.match(cell):
        continue
    pins = set(pin.findall(body))
    kind = cell[len('sky130_fd_sc_hd__'):]
    base = name.lstrip('\\')
    reference = 'dut.' + (name + ' ' if name.startswith('\\') else name)
    # a clock gate has no Q, its enable latch is m0 in the cell model
    state = 'm0' if 'clkp' in kind else 'Q'
    resets = [p for p in ('RESET_B', 'SET_B', 'RESET', 'SET') if p in pins]
    flops.append((base, reference, kind, state, ' '.join(resets) or 'none'))

if not flops:
    sys.exit(f'error: no flops found in {netlist}')

# the timing loop start, see four_state_tb.v
names = {flop[0]: flop for flop in flops}
start = names.get('replay_start_reg') or names.get('read_start_reg')
if start is None:
    sys.exit('error: neither replay_start_reg nor read_start_reg in the netlist')

history = [flop for flop in flops if re.match(r'u_timing_loop\.earlier_[iq]\[\d+\]\[\d+\]_reg$', flop[0])]
for flop in history:
    if not re.match(r's?df', flop[2]):
        sys.exit(f'error: no flop primitive known in {flop[2]} {flop[0]}')

with open(include, 'w') as file:
    file.write(f'  // generated from {netlist}\n')
    file.write(f'  wire timing_start = {start[1]}.Q;\n')
    file.write(f'  wire timing_start_clock = {start[1]}.CLK;\n')
    file.write(f'  localparam HISTORY_FLOPS = {len(history)};\n\n')
    file.write('  task list_unknown_flops(input integer file, output integer unknown, output integer total);\n')
    file.write('    begin\n')
    file.write('      unknown = 0;\n')
    file.write(f'      total = {len(flops)};\n')
    for base, reference, kind, state, resets in flops:
        file.write(f'      if (^{reference}.{state} === 1\'bx) begin\n')
        file.write(f'        $fdisplay(file, "{base} {kind} {resets.replace(" ", ",")}");\n')
        file.write('        unknown = unknown + 1;\n')
        file.write('      end\n')
    file.write('    end\n')
    file.write('  endtask\n\n')
    # the deposit goes on the flop primitive's output, which holds it until the next clock edge
    file.write('  task deposit_history;\n    begin\n')
    for flop in history:
        file.write(f'      $deposit({flop[1]}.buf_Q, 1\'b0);\n')
    file.write('    end\n  endtask\n\n')
    file.write('  task count_history_zero(output integer zero);\n    begin\n      zero = 0;\n')
    for flop in history:
        file.write(f'      if ({flop[1]}.Q === 1\'b0) zero = zero + 1;\n')
    file.write('    end\n  endtask\n')
print(f'{len(flops)} flops and latches, {len(history)} in the detector history, start {start[0]}')
EOF

iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0.1 -I tests/sim -I $out \
  -s four_state_tb tests/sim/four_state_tb.v "$netlist" tb/models/*.v \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }

# TIMEOUT_PERCENT scales the bound (100 by default)
percent="${TIMEOUT_PERCENT:-100}"
[[ "$percent" =~ ^[1-9][0-9]*$ ]] || { echo "error: TIMEOUT_PERCENT is $percent"; false; }
# The bound is about twelve times the 75 s that a passing run of the routed netlist took here
# on a loaded machine, as in the other netlist checks.
bound=$(( (900 * percent + 99) / 100 ))
start=$SECONDS
status=0
timeout -k 10 $bound vvp -n $out/sim +case=$case_dir +flops=$out/unknown_at_start.txt "$@" > $out/sim.log 2>&1 || status=$?
grep -v -e 'Not enough words' -e '\$finish' $out/sim.log | grep -v '^FOURSTATE' || true
echo "case $name: $((SECONDS - start)) s (bound $bound s)"

# unknown flops at the first replay start, by register
if [ -s $out/unknown_at_start.txt ]; then
  python3 - $out/unknown_at_start.txt <<'EOF'
import collections
import re
import sys

groups = collections.OrderedDict()
for line in open(sys.argv[1]):
    name, kind, resets = line.split()
    if name.endswith('_reg'):
        register = re.sub(r'(\[\d+\])*_reg$', '', name)
    else:
        register = re.sub(r'_\d+$', '', name)
    group = groups.setdefault(register, [0, set(), set()])
    group[0] += 1
    group[1].add(kind)
    group[2].add('no reset' if resets == 'none' else resets)
for register, (count, kinds, resets) in groups.items():
    print(f'UNKNOWN_AT_START {register} {count} flops ({", ".join(sorted(kinds))}, {", ".join(sorted(resets))})')
EOF
fi | tee $out/unknown_registers.txt

if [ $status = 124 ] || [ $status = 137 ]; then
  echo "FOURSTATE FAIL time-out after $bound s" | tee -a $out/sim.log
  exit 1
fi
verdict=$(grep '^FOURSTATE' $out/sim.log | tail -n 1 || true)
[ -n "$verdict" ] || verdict="FOURSTATE FAIL no verdict, vvp exit status $status"
[ $status = 0 ] || verdict="FOURSTATE FAIL vvp exit status $status"
echo "$verdict"

# a run with +clear_history is a diagnostic and never passes the check
case "$verdict" in
  "FOURSTATE PASS"*) exit 0 ;;
  "FOURSTATE DIAGNOSTIC PASS"*) exit 2 ;;
  *) exit 1 ;;
esac
