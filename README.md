# Kangri-BRX burst receiver front end

Kangri-BRX (`brx`) is one receive channel of a burst GMSK spread-spectrum
modem, implemented as one flat sky130hd block. It takes 12-bit complex
samples from the down-converter, finds the two sync segments of each burst
with sign-template correlators, estimates the Doppler offset from the two
correlation peaks, and replays the buffered burst through a correction mixer
and a Gardner-type timing loop. The despreader receives one retimed 10-bit
soft chip per four sample clocks over valid/ready: 20.5 Mchip/s at 82 MHz
(wideband) and 12.288 Mchip/s at 49.152 MHz (narrowband).

![routed layout: met1 to met5 over the die, six SRAMs](doc/layout.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst,
and the review findings with their tests doc/design_review.rst.

## Targets and results

Figures come from run 08 (runs/08-rtl-freeze-build.rst): the RTL of commit
700c2bc built from an empty folder with the flow of commit ffec30c, signed
off by `signoff run signoff/brx.toml --record` (runs/signoff.csv) and checked
by scripts/final_checks.sh on the same database and netlist. Timing uses
extracted parasitics, 5% derates and propagated clocks. The SRAMs have a
typical view only, so paths through them are estimates. The bench figures
come from the sign-off of commit 230994c.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, wideband (82 MHz) | met at ss | +0.161 ns at ss, TNS 0 | sign-off slack |
| Setup, narrowband (49.152 MHz) | met | +3.904 ns at ss | sign-off slack |
| Setup, scan shift (20 MHz) | met | +4.360 ns at ss | sign-off slack |
| Hold, every mode | met at ff | +0.083 ns (ff), +0.175 ns (tt) | sign-off slack |
| Skew, each functional mode | 0.6 ns | 0.93 ns at ss, 0.36 ns at ff | clock_tree_check |
| Insertion delay through the mux | 3.5 ns | 4.28 ns at ss, 1.58 ns at ff | clock_tree_check |
| Clock pin slew at tt | 150 ps | 157 ps at one pin | sign-off clocks |
| Slew and capacitance | Liberty and 1.0 ns | 7 pins up to 1.101 ns, one SRAM output at 28.8 fF | sign-off electrical |
| Shortest clk_core phase in a switch | 6.0 ns | 6.031 ns (routed, SDF at tt) | mode_switch_check |
| Switch time | 8 cycles of clk_nb | 5.45 cycles | mode_switch_check |
| Doppler word after the second peak | 64 cycles | 48 cycles (routed netlist) | doppler_latency_check |
| Interpolator output to NCO step | 9 cycles | 9 cycles (routed netlist) | loop_latency_check |
| Clock cycles per 1,000 soft chips | 4,020 | 3,999 | sign-off bench |
| Static IR drop, each rail | 3% | 0.40% (7.2 mV) at 93.8 mW | sign-off ir |
| DRC | clean | 1 marker (npc.2) | sign-off drc |
| LVS, routing, antennas | clean | clean | sign-off |
| Scan chains | 8, flushed | 8 (1,037 to 1,040 and 446 flops), flushed | scan_flush_check |
| Utilization at the floorplan | 46% | 46%; 49.8% routed | runs 04, 08 |
| Logic cells | about 38,000 | 67,433 synthesized, 75,852 placed | sign-off size |
| Coverage, lines and branches | 90% | 98.79%, 98.52% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 (+1 proved), 20 of 20 | sign-off mutants |

## Status

RTL freeze is declared at commit 700c2bc. Later RTL changes need a reason from
a report, a review or a failing test. The frozen outline is a die of
2,465.19 x 1,766.57 um (4.355 mm2) with a core of 2,444.90 x 1,743.52 um.

The block is not signed off: the last full run ends in SIGNOFF FAIL with 25
checks passing. Every miss stands in signoff/pending with its figure.

Closed: the RTL, bench and model; scan chains stitched by location and
flushed on the routed netlist; the clock root, scripted trunk and tree;
capture hold; global and detailed routing with no overflow and no router
violation; antenna repair; filler cells and a GDS with the kit's cell and
SRAM layouts; the ECO on extracted wires; crossings declared and checked;
setup and hold met in every mode and corner; LVS, IR drop and the own
netlist checks (reset unknowns, mode switch with SDF at ss, tt and ff,
Doppler and timing loop latency); hand-off views (`make views`).

Open, each in signoff/pending:

- Clock insertion at ss (4.28 ns against 3.5 ns) and skew at ss (0.93 ns
  against 0.6 ns). Each clkbuf_16 stage costs 0.35 to 0.6 ns at ss, and
  the tree builder puts three levels below each tap (run 07).
- Seven slew misses (up to 1.101 ns) and one SRAM output load (28.8 fF
  against 27.56 fF) at ss; one clock pin at 157 ps at tt.
- One npc.2 DRC marker where an o21ai_0 abuts an and2_0.
- The rtl check pairs registers of unpacked arrays with the wrong RTL bits,
  because synthesis names them after the array's first element; equiv and
  gatesim pass.
- No forwarded clock for the neighbours (second review S5).
- At 10 dB SNR 70% of quarter-chip starts settle within 1/16 chip by chip
  320 (every burst at 15 dB).
- One mutant survives: a timing-loop cost bit whose change cancels in the
  error term (equivalent, not proved by the tool in time).
- The statement of work counts seven SRAMs; with one lane the block has six.
- The floorplan still derives the outline from the synthesized area; the
  frozen die and core are not yet fixed in flow/floorplan.tcl.
- In four-state netlist simulation the timing loop's unreset history
  registers turn the replay unknown, although the gate mux masks them; the
  two latency checks therefore start the netlist's flops at 0.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang
built in), OpenROAD (with OpenRCX for extraction), KLayout (the GDS stream
and the picture), Verilator, Icarus Verilog, Python 3 with NumPy, and the
sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd, sky130_sram_macros and the
OpenRCX rules of libs.tech/openlane). No package is installed from a
registry.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, the own checks on RTL, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make route` | synthesis to the routed, filled and repaired database, its GDS, and SPEF and SDF at ss, tt and ff |
| `make views` | the hand-off views as well: timing models at each corner, the constraints as read and the abstract |
| `make signoff` | `signoff run signoff/brx.toml` on the routed design, then every own check on the routed netlist and database (scripts/final_checks.sh); outside CI |
| `make picture` | the layout picture of the routed design |
| `python3 model/make_cases.py` | writes the bench cases in tests/cases/ from the reference model |
| `python3 model/checks.py` | the model's checks of the review findings R1, R4, R6 and R12 |

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of one of its inputs changes. `make route`
takes about 80 minutes on 15 cores (detailed routing runs on eight threads),
and the sign-off about 25 more. `.ci/run` (`make -j3 ci`) took 13.5
minutes from a clean checkout of commit c2672ee with an empty HOME.
