#!/usr/bin/env bash
# mode_switch run of the top-level bench on a routed netlist, with one corner's delays on the
# clock-mux cone
set -euo pipefail
trap 'echo "MODESWITCH RECORD FAIL"' ERR
start=$SECONDS
flow="${FLOW:-build/flow/brx}"
corner="${CORNER:-ss}"
netlist="${NETLIST:-$flow/final.v}"
sdf="${SDF:-$flow/final_$corner.sdf}"
sim="${SIM:-build/sim}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$netlist" "$sdf" tb/brx_tb.sv design.json; do
  [ -s "$file" ] || { echo "error: $file missing"; false; }
done
echo "netlist $netlist"
echo "sdf $sdf"

# cone netlist, cone sdf and timed cell models, made by the mode-switch check, which then runs
# its own bench on them
cone=$sim/mode_switch/$(basename "$sdf" .sdf)
out=$sim/mode_switch_record/$(basename "$sdf" .sdf)
mkdir -p $out
rm -f $cone/netlist.v $cone/cone.sdf $cone/timed_cells.v
check=0
NETLIST="$netlist" SDF="$sdf" SIM="$sim" scripts/mode_switch_check.sh > $out/check.log 2>&1 || check=$?
for file in $cone/netlist.v $cone/cone.sdf $cone/timed_cells.v; do
  [ -s $file ] || { grep -E '^error' $out/check.log || tail -5 $out/check.log; false; }
done
grep -E '^(path to|sdf root|[0-9]+ cells annotated)' $out/check.log
echo "check bench: $(grep -E '^MODESWITCH (PASS|FAIL)' $out/check.log | tail -1 || echo 'no verdict') ($((SECONDS - start)) s)"

# Icarus takes no output argument of a function and no case on a string. The
# copy of the bench therefore returns the two sums of tap_correlation packed
# and picks its test in an if chain. The timescale is the one design.json
# gives the bench.
python3 - tb/brx_tb.sv $out/brx_tb.sv <<'EOF'
import json
import re
import sys

text = open(sys.argv[1]).read()
timescale = json.load(open('design.json'))['bench']['timescale']

function = re.search(r'function automatic void tap_correlation\((.*?), output longint (\w+),\s*output longint (\w+)\);'
                     r'(.*?)\n  endfunction', text, re.S)
if not function:
    sys.exit('error: tap_correlation not found in the bench')
arguments, real_part, imag_part, body = function.groups()
text = (text[:function.start()] +
        'function automatic logic [127:0] tap_correlation(%s);\n    longint %s;\n    longint %s;%s\n'
        '    return {%s, %s};\n  endfunction' % (arguments, real_part, imag_part, body, real_part, imag_part) +
        text[function.end():])
text, calls = re.subn(r'^(\s*)tap_correlation\((.*), (\w+), (\w+)\);$', r'\1{\3, \4} = tap_correlation(\2);',
                      text, flags=re.M)
if calls != text.count('tap_correlation(') - 1:
    sys.exit('error: a call of tap_correlation left as it was')

tests = re.search(r'^( *)case \((name)\)\n(.*?)\n *endcase\n', text, re.M | re.S)
if not tests:
    sys.exit('error: no case on the test name in the bench')
chain = []
for line in tests.group(3).split('\n'):
    item = re.match(r'\s*"(\w+)": (.*)$', line) or re.match(r'\s*(default): (.*)$', line)
    if not item:
        sys.exit('error: unparsed test item: ' + line)
    chain.append(item.group(2) if item.group(1) == 'default' else 'if (%s == "%s") %s' % ((tests.group(2),) + item.groups()))
indent = tests.group(1)
text = text[:tests.start()] + indent + ('\n' + indent + 'else ').join(chain) + '\n' + text[tests.end():]
open(sys.argv[2], 'w').write('`timescale %s\n' % timescale + text)
EOF

# probes on the mux output, the port and the select at the synchronizer input
cat > $out/probe.v <<'EOF'
`timescale 1ns/1ps
module mode_switch_probe;
  wire clk_core = brx_tb.dut.u_clock_mux_u_core_mux_u_cell.Y;
  wire clk_core_out = brx_tb.clk_core_out;
  wire select_at_mux = brx_tb.dut.u_clock_mux_u_select_sync_stage1_reg.D;
  wire measuring = brx_tb.clock_watch;

  string sdf_file;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, brx_tb.dut);
    else $display("error: no +sdf=FILE");
  end

  mode_switch_phases root_phases (.clock(clk_core), .measuring(measuring));
  mode_switch_phases port_phases (.clock(clk_core_out), .measuring(measuring));

  // delay from the mux output to the port, which shows the annotation
  real root_edge = 0;
  real port_delay = 0;
  always @(clk_core) root_edge = $realtime;
  always @(clk_core_out) if (clk_core_out === 1'b1) port_delay = $realtime - root_edge;

  // a core edge belongs to the source that rose within 4 ns before it
  real select_time = 0;
  reg target_nb = 0;
  reg switching = 0;
  real wb_rise = -100;
  real nb_rise = -100;
  real core_edge;
  reg from_wb;
  reg from_nb;
  real cycles;
  real worst_cycles = 0;
  integer switches = 0;
  always @(select_at_mux) begin
    select_time = $realtime;
    target_nb = select_at_mux;
    switching = measuring;
  end
  always @(posedge brx_tb.clk_wb) wb_rise = $realtime;
  always @(posedge brx_tb.clk_nb) nb_rise = $realtime;
  always @(posedge clk_core) begin
    core_edge = $realtime;
    #0.001;
    from_wb = core_edge - wb_rise >= 0 && core_edge - wb_rise <= 4.0;
    from_nb = core_edge - nb_rise >= 0 && core_edge - nb_rise <= 4.0;
    if (switching && (target_nb ? from_nb && !from_wb : from_wb && !from_nb)) begin
      cycles = (core_edge - select_time) / brx_tb.period_nb;
      worst_cycles = cycles > worst_cycles ? cycles : worst_cycles;
      switches = switches + 1;
      $display("switch to %0s at %0.3f us after %0.2f cycles of clk_nb", target_nb ? "narrowband" : "wideband",
               select_time / 1000.0, cycles);
      switching = 0;
    end
  end

  final begin
    $display("FIGURE root_min_high_ns %0.3f", root_phases.min_high);
    $display("FIGURE root_min_low_ns %0.3f", root_phases.min_low);
    $display("FIGURE root_edges %0d", root_phases.edges);
    $display("FIGURE port_min_high_ns %0.3f", port_phases.min_high);
    $display("FIGURE port_min_low_ns %0.3f", port_phases.min_low);
    $display("FIGURE port_edges %0d", port_phases.edges);
    $display("FIGURE port_delay_ns %0.3f", port_delay);
    $display("FIGURE switches %0d", switches);
    $display("FIGURE switch_cycles %0.2f", worst_cycles);
    $display("FIGURE switch_pending %0d", switching);
  end
endmodule
EOF

# Flops without a reset start at 0, as in the other netlist checks, because
# the gate models would otherwise carry the X of unwritten registers into the
# replay. The phase module comes from the check's bench, read last because it
# defines the input delay of that bench.
sed "/^primitive sky130_fd_sc_hd__udp_d\(ff\|latch\)/,/^endprimitive/ s/^\( *\)reg Q;/\1reg Q;\n\1initial Q = 1'b0;/" \
  $cells/primitives.v > $out/primitives.v
grep -q "initial Q = 1'b0;" $out/primitives.v || { echo "error: flop models not initialized"; false; }
iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0.1 -gspecify -ginterconnect -Tmax -I tests/sim \
  -s brx_tb -s mode_switch_probe $out/brx_tb.sv $out/probe.v $cone/netlist.v tb/models/*.v \
  $out/primitives.v $cells/sky130_fd_sc_hd.v $cone/timed_cells.v tests/sim/mode_switch_tb.v \
  2> $out/iverilog.log || { grep -v 'warning:' $out/iverilog.log; false; }

# the run as the sign-off bench starts it, with every compared beat printed
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
bench=$SECONDS
timeout -k 10 3600 vvp -n $out/sim +test=mode_switch +period_ns=$period +dump_beats +sdf=$cone/cone.sdf \
  > $out/sim.log 2>&1 || true
echo "bench run: $((SECONDS - bench)) s"
grep -vE '^(beat [0-9]|WARNING: .*readmemh|FIGURE)|: \$finish called' $out/sim.log | awk '!/^BENCH FAIL/ || ++fails <= 5 || /checks failed$/' || true

# verdict and figures
status=0
python3 - $out/sim.log $out/check.log $check <<'EOF' || status=1
import re
import sys

log = open(sys.argv[1]).read()
check_passed = sys.argv[3] == '0' and re.search(r'^MODESWITCH PASS$', open(sys.argv[2]).read(), re.M)
limit_phase = 6.0
limit_cycles = 8.0
misses = []

figures = dict(re.findall(r'^FIGURE (\w+) (\S+)$', log, re.M))
needed = ['root_min_high_ns', 'root_min_low_ns', 'root_edges', 'port_min_high_ns', 'port_min_low_ns',
          'port_edges', 'port_delay_ns', 'switches', 'switch_cycles', 'switch_pending']
if any(name not in figures for name in needed):
    sys.exit('error: probe figures missing from ' + sys.argv[1])
figures = {name: float(value) for name, value in figures.items()}

verdicts = re.findall(r'^BENCH (?:PASS|FAIL).*$', log, re.M)

# The bench prints only its first 40 misses, so every printed beat is also
# compared here with the model's file of its case. A case's beats start again
# at index 0, and each case ends its burst once with an error beat.
cases = re.findall(r'^note mode_switch: .*: error beat after beat \d+ of case (\w+)$', log, re.M)
runs = []
for index, beat in re.findall(r'^beat (\d+) (\S+) ', log, re.M):
    if not runs or int(index) <= runs[-1][-1][0]:
        runs.append([])
    runs[-1].append((int(index), beat.lower()))
if len(runs) != len(cases):
    sys.exit('error: %d runs of beats for %d cases' % (len(runs), len(cases)))
chips = 0
differ = 0
for case, beats in zip(cases, runs):
    expected = open('tests/cases/%s/expected.hex' % case).read().split()
    chips += len(beats)
    differ += sum(index >= len(expected) or expected[index].lower() != beat for index, beat in beats)
monitor = [tuple(map(float, pair)) for pair in
           re.findall(r'^note mode_switch: clk_core_out .*shortest high (\S+) ns, low (\S+) ns$', log, re.M)]
if not verdicts or not monitor:
    sys.exit('error: no bench verdict or clk_core_out note in ' + sys.argv[1])
if re.search(r'SDF ERROR|VVP ERROR|Assertion', log):
    misses.append('errors in the simulation log')
if verdicts != ['BENCH PASS']:
    misses.append('bench: ' + verdicts[-1])
if not check_passed:
    misses.append('check bench failed')
if figures['port_delay_ns'] <= 0:
    misses.append('delay from the mux output to clk_core_out not annotated')
if figures['root_edges'] == 0 or figures['port_edges'] + 1 < figures['root_edges']:
    misses.append('%d edges at clk_core_out for %d at the mux output' % (figures['port_edges'], figures['root_edges']))
if figures['switches'] < 3 or figures['switch_pending']:
    misses.append('%d switches finished, %d unfinished' % (figures['switches'], figures['switch_pending']))
if chips == 0 or differ:
    misses.append('%d of %d soft chips differ from the model' % (differ, chips))

monitor_high = min(pair[0] for pair in monitor)
monitor_low = min(pair[1] for pair in monitor)
phases = [('clk_core at the mux output', figures['root_min_high_ns'], figures['root_min_low_ns']),
          ('clk_core_out at the port', figures['port_min_high_ns'], figures['port_min_low_ns']),
          ('clk_core_out, bench monitor', monitor_high, monitor_low)]
for name, high, low in phases:
    print('%s: shortest high %.3f ns, low %.3f ns' % (name, high, low))
    if min(high, low) < limit_phase:
        misses.append('%s phase %.3f ns, below %.1f ns' % (name, min(high, low), limit_phase))
print('switch time: at most %.2f cycles of clk_nb over %d switches' % (figures['switch_cycles'], figures['switches']))
if figures['switch_cycles'] > limit_cycles:
    misses.append('switch of %.2f cycles, limit %.0f' % (figures['switch_cycles'], limit_cycles))
print('delay from the mux output to clk_core_out: %.3f ns' % figures['port_delay_ns'])
print('bench: %s' % verdicts[-1])
print('soft chips: %d compared with the model, %d differ' % (chips, differ))
for miss in misses:
    print('miss: ' + miss)
sys.exit(1 if misses else 0)
EOF
echo "runtime $((SECONDS - start)) s"
trap - ERR
[ $status -eq 0 ] || { echo "MODESWITCH RECORD FAIL"; exit 1; }
echo "MODESWITCH RECORD PASS"
