#!/usr/bin/env bash
# clock mux switch and rst_n under traffic: shortest phase at the mux output and at
# clk_core_out, switch time, and the edges at which the gate enables change
set -euo pipefail
trap 'echo "MODESWITCH FAIL"' ERR
netlist="${NETLIST:-}"
sdf="${SDF:-}"
sim="${SIM:-build/sim}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Each bound is about twelve times the longest run time measured on a
# netlist of the block (or the rtl), and at least 90 s, because one release
# build on a slower machine took over four times as long as here on the
# Doppler cases. TIMEOUT_PERCENT scales every bound (100 by default).
percent="${TIMEOUT_PERCENT:-100}"
[[ "$percent" =~ ^[1-9][0-9]*$ ]] || { echo "error: TIMEOUT_PERCENT is $percent"; false; }

simulate() {
  local bound=$(( ($1 * percent + 99) / 100 ))
  shift
  local start=$SECONDS
  local status=0
  # line buffered, so that a case ended by its time-out keeps the lines it printed
  timeout -k 10 $bound stdbuf -oL vvp -n $out/sim "$@" > $out/sim.log 2>&1 || status=$?
  cat $out/sim.log
  if [ $status = 124 ] || [ $status = 137 ]; then
    echo "time-out after $bound s" >> $out/sim.log
    echo "case $(basename $out): time-out after $bound s"
  else
    echo "case $(basename $out): $((SECONDS - start)) s (bound $bound s)"
  fi
  return $status
}

# rtl
if [ -z "$netlist" ]; then
  [ -z "$sdf" ] || { echo "error: SDF needs NETLIST"; false; }
  out=$sim/mode_switch/rtl
  mkdir -p $out
  scripts/rtl_to_verilog.sh $out/brx_rtl.v
  iverilog -g2012 -o $out/sim -DFUNCTIONAL -DUNIT_DELAY=#0 -I tests/sim \
    -s mode_switch_tb tests/sim/mode_switch_tb.v $out/brx_rtl.v tb/models/*.v \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v 2> $out/iverilog.log || { cat $out/iverilog.log; false; }
  simulate 90 +case=tests/cases/narrowband "$@"  # measured 6 s
  grep -q '^MODESWITCH PASS' $out/sim.log || exit 1
  exit 0
fi

out=$sim/mode_switch/netlist
[ -z "$sdf" ] || out=$sim/mode_switch/$(basename "$sdf" .sdf)
mkdir -p $out
for file in "$netlist" $sdf; do
  [ -s "$file" ] || { echo "error: $file missing"; false; }
done

# Icarus splits SDF names at every dot, escaped or not, and looks up each SDF
# instance by a linear search of the flat top, which took more than ten
# minutes for the whole block. Names are therefore made plain, and only the
# fan-in of the clk_core root, back to the flops outside the clock mux, and
# the cells from the root to the clk_core_out port are annotated. These cells
# get the timing models under the name timed_*, while the rest stays
# functional. No clock tree below a root is timed, because a delay on part of
# a tree would make hold races in the zero-delay rest, so a cell on the port
# path that also drives the tree stops the check.
python3 - "$netlist" "$out" $sdf <<'EOF'
import re
import sys

netlist, out = sys.argv[1:3]
sdf = sys.argv[3] if len(sys.argv) > 3 else None
root = 'u_clock_mux_u_core_mux_u_cell'
port = 'clk_core_out'
outputs = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM', 'Z', 'dout0', 'dout1'}

def plain(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name)

# plain names
text = open(netlist).read()
escaped = set(re.findall(r'\\(\S+)', text))
existing = set(re.findall(r'(?<![\\\w$])([A-Za-z_]\w*)', re.sub(r'\\\S+', ' ', text)))
names = {}
for name in escaped:
    names.setdefault(plain(name), []).append(name)
clashes = [name for name, sources in names.items() if len(sources) > 1 or name in existing]
if clashes:
    sys.exit('error: plain names clash: ' + ' '.join(clashes[:5]))
text = re.sub(r'\\(\S+)', lambda match: plain(match.group(1)), text)

# cells, pins and drivers
cell_re = re.compile(r'^ *(sky130_\w+) +(\w+) *\((.*?)\);', re.S | re.M)
cells = {}
driver = {}
loads = {}
for match in cell_re.finditer(text):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
    cells[match.group(2)] = (match.group(1), pins, match.start(1))
    for pin, net in pins.items():
        if pin in outputs and net:
            driver[net] = match.group(2)
        elif net:
            loads.setdefault(net, []).append(match.group(2))
if root not in cells:
    sys.exit('error: no ' + root + ' in ' + netlist)
if not re.search(r'^\s*output\s+' + port + r'\s*;', text, re.M):
    sys.exit('error: no output port ' + port + ' in ' + netlist)
if port not in driver:
    sys.exit('error: nothing drives ' + port + ' in ' + netlist)

# root fan-in, which ends at the flops outside the clock mux
def sequential(cell):
    return re.match(r'sky130_fd_sc_hd__(s?e?df|s?dl[^y])', cells[cell][0])

def fan_in(start):
    found = {start}
    todo = [start]
    while todo:
        cell = todo.pop()
        for pin, net in cells[cell][1].items():
            source = driver.get(net)
            if pin in outputs or not source or source in found:
                continue
            if sequential(source) and not source.startswith('u_clock_mux_'):
                continue
            found.add(source)
            todo.append(source)
    return found

cone = fan_in(root)

# the path from the root to the port, which must drive nothing else
port_cone = fan_in(driver[port])
if root not in port_cone:
    sys.exit('error: ' + port + ' is not driven from ' + root)
path = port_cone - cone
for cell in sorted(path):
    for pin, net in cells[cell][1].items():
        if pin not in outputs:
            continue
        others = [load for load in loads.get(net, []) if load not in path and 'diode' not in cells[load][0]]
        if others:
            sys.exit('error: %s on the path to %s also drives %s' % (cell, port, ' '.join(sorted(others)[:5])))
print('path to %s: %s' % (port, ' '.join(sorted(path))))
cone |= path
with open(out + '/cone.txt', 'w') as listing:
    for cell in sorted(cone):
        listing.write(cells[cell][0] + ' ' + cell + '\n')

if sdf:
    positions = sorted(cells[cell][2] for cell in cone)
    pieces = []
    last = 0
    for position in positions:
        pieces.append(text[last:position])
        pieces.append('timed_')
        last = position
    pieces.append(text[last:])
    text = ''.join(pieces)

    # sdf of the fan-in only
    source = re.sub(r'\\([^A-Za-z0-9_])', '_', open(sdf).read()).rstrip()
    if not source.endswith(')'):
        sys.exit('error: sdf ends early')
    divider = re.search(r'\(DIVIDER (\S)\)', source)
    divider = divider.group(1) if divider else '.'
    blocks = re.split(r'\n(?= \(CELL\n)', source[:-1])
    kept = [blocks[0]]
    found = {}
    for block in blocks[1:]:
        instance = re.search(r'\(INSTANCE\s*([^)\s]*)\s*\)', block)
        if not instance:
            sys.exit('error: unparsed sdf cell: ' + block[:200])
        instance = instance.group(1)
        if instance == '':
            lines = [line for line in block.split('\n')
                     if 'INTERCONNECT' not in line or line.split()[2].rsplit(divider, 1)[0] in cone
                     or line.split()[2] == port]
            kept.append('\n'.join(lines))
        elif instance in cone:
            block = re.sub(r'\n  \(TIMINGCHECK\n.*?\n  \)', '', block, flags=re.S)
            kept.append(block.replace('(CELLTYPE "sky130_fd_sc_hd__', '(CELLTYPE "timed_sky130_fd_sc_hd__'))
            found[instance] = block
    missing = {cell for cell in cone - set(found) if not cells[cell][0].startswith('sky130_fd_sc_hd__conb')}
    if missing:
        sys.exit('error: no sdf delays for ' + ' '.join(sorted(missing)[:5]))
    open(out + '/cone.sdf', 'w').write('\n'.join(kept) + '\n)\n')
    iopath = re.search(r'\(IOPATH A0 Y \(([^)]*)\) \(([^)]*)\)', found.get(root, ''))
    if not iopath:
        sys.exit('error: no A0 to Y delay of the root in the sdf')
    print('sdf root A0 to Y: rise (%s) fall (%s) ns' % iopath.groups())
    print('%d cells annotated' % len(found))

open(out + '/netlist.v', 'w').write(text)
EOF

# timing models of the fan-in, without FUNCTIONAL, under their own names
# OpenSTA leaves the typical field of its triples empty, so -Tmax picks the
# maximum. Icarus has no timing checks, so the TIMINGCHECK entries are dropped.
defines=(-DFUNCTIONAL -DUNIT_DELAY=#0.1 -DNETLIST)
timed=()
if [ -n "$sdf" ]; then
  iverilog -E -o $out/timed_cells.v $cells/sky130_fd_sc_hd.v
  sed -i 's/^module sky130_/module timed_sky130_/' $out/timed_cells.v
  timed=(-gspecify -ginterconnect -Tmax $out/timed_cells.v)
  defines+=(-DSDF)
fi

iverilog -g2012 -o $out/sim "${defines[@]}" -I tests/sim -s mode_switch_tb tests/sim/mode_switch_tb.v \
  $out/netlist.v tb/models/*.v $cells/primitives.v $cells/sky130_fd_sc_hd.v "${timed[@]}" \
  2> $out/iverilog.log || { grep -v 'warning:' $out/iverilog.log; false; }
plusargs=()
[ -z "$sdf" ] || plusargs=("+sdf=$out/cone.sdf")
bound=480  # measured 38 s on the synthesized netlist
[ -z "$sdf" ] || bound=1400  # measured 89 to 114 s at ss, tt and ff with the clock tree stage's delays
simulate $bound +case=tests/cases/narrowband "${plusargs[@]}" "$@"
if grep -q 'SDF ERROR' $out/sim.log; then
  echo "error: annotation incomplete"
  exit 1
fi
grep -q '^MODESWITCH PASS' $out/sim.log || exit 1
