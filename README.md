# Kangri-BRX burst receiver front end

Kangri-BRX (`brx`) is one receive channel of a burst GMSK spread-spectrum
modem, implemented as one flat sky130hd block. It takes 12-bit complex
samples from the down-converter, finds the two sync segments of each burst
with sign-template correlators, estimates the Doppler offset from the two
correlation peaks, and replays the buffered burst through a correction mixer
and a Gardner-type timing loop. The despreader receives one retimed 10-bit
soft chip per four sample clocks over valid/ready: 20.5 Mchip/s at 82 MHz
(wideband) and 12.288 Mchip/s at 49.152 MHz (narrowband).

![placed layout, flops coloured by unit, SRAMs dark](doc/layout.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst,
and the review findings with their tests doc/design_review.rst.

## Targets and results

Figures come from the runs on commit 8e558dd (RTL of 05efbaa); each names
its run record in runs/. Placed timing is at ss with scan flops, 5% derates,
ideal clocks and estimated wires.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, wideband (82 MHz, ss) | met after routing; within 0.6 ns placed | WNS -0.23 ns, TNS -0.67 ns placed | run 04 |
| Setup, narrowband (49.152 MHz) | met | WNS +4.06 ns placed | run 04 |
| Setup, scan shift (20 MHz) | met | WNS +4.41 ns placed | run 04 |
| Hold, every mode (ff) | met | +0.06 ns placed, ideal clocks | run 04 |
| Skew, each functional mode | 0.6 ns | not measured (no clock tree) | - |
| Insertion delay through the mux | 3.5 ns | not measured (no clock tree) | - |
| Shortest clk_core pulse in a switch | 6.0 ns | 6.098 ns (RTL, zero delay) | run 02 |
| Switch time | 8 cycles of clk_nb | 5.41 cycles (RTL) | run 02 |
| Doppler word after the second peak | 64 cycles | 48 cycles | doppler_latency_check |
| Timing NCO update | 1 cycle | 1 cycle | loop_latency_check |
| Interpolator output to NCO step | 9 cycles | 9 cycles | loop_latency_check |
| Clock cycles per 1,000 soft chips | 4,020 | 3,999 | signoff bench, workload |
| Utilization at the floorplan | 46% | 46.1% (48.7% placed) | run 04 |
| Aspect, width to height | 1.4 | 1.402 | run 04 |
| Logic cells | about 38,000 | 38,685 first synthesis, 67,251 delay-mapped | runs 03, 04 |
| Coverage, lines and branches | 90% | 98.8%, 97.7% | signoff coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff mutants |
| Static IR drop | 3% | not run | - |
| DRC, LVS | clean | not run | - |

## Status

The block is not signed off: no full `signoff run` has been made, because
the flow ends at detailed placement.

Closed: the specification and interface, the review table, the bit-accurate
model with its cases, the whole RTL with LANES = 1 (chosen by the sizing
rule: 46,843 cells with two lanes, 38,685 with one), the self-checking bench
(twelve runs, `signoff run --only lock,design,bench,mutants,coverage`
passes), the own checks (reset unknowns, mode switch, Doppler and timing
loop latency), constraints for the three modes, and the flow through
placement on the designed floorplan with its check. CI runs all of these,
the flow through global placement and `signoff run --early` on it.

Open, each also in signoff/pending:

- Clock tree, scan stitching, routing, GDS and the full sign-off run.
  Skew, insertion delay, IR drop, DRC and LVS are therefore unmeasured, and
  the mode-switch figures are zero-delay RTL figures until the routed
  netlist is simulated with SDF.
- Wideband setup misses by 0.23 ns after placement (mixer partial products
  and the Farrow mu register), before any timing repair.
- The neighbours get no forwarded clock that matches clk_core (second
  review S5), and the scan capture view (S6) waits for the clock tree.
- At 10 dB SNR 70% of quarter-chip starts settle within 1/16 chip by chip
  320 (every burst at 15 dB).
- Two mutants survive: the test mux's scan_clk polarity, which no
  functional run reaches, and a timing-loop cost bit whose change cancels in
  the error term (equivalent, not proved by the tool in time).
- The statement of work counts seven SRAMs; with one lane the block has six.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang
built in), OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the
sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). No
package is installed from a registry.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants in `signoff`, the own checks, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement, with timing reports in every mode |
| `make picture` | the layout picture of the placed design |
| `python3 model/make_cases.py` | writes the bench cases in tests/cases/ from the reference model |
| `python3 model/checks.py` | the model's checks of the review findings R1, R4, R6 and R12 |

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of one of its inputs changes. `make ci`
took 32 minutes from a clean checkout on 15 cores, 16 of them in global
placement, which is above the 20 minutes aimed at.
