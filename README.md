# Kangri-BRX burst receiver front end

**Release 1.2.** Kangri-BRX (`brx`) is one receive channel of a burst GMSK
spread-spectrum modem, implemented as one flat sky130hd block of
2,465.19 x 1,766.565 um with six SRAMs. It takes 12-bit complex samples from
the down-converter, finds the two sync segments of each burst with
sign-template correlators, estimates the Doppler offset from the two
correlation peaks, and replays the buffered burst through a correction mixer
and a Gardner-type timing loop. The despreader receives one retimed 10-bit
soft chip per four sample clocks over valid/ready: 20.5 Mchip/s at 82 MHz
(wideband) and 12.288 Mchip/s at 49.152 MHz (narrowband). The block forwards
its core clock to both neighbours on clk_core_out.

![routed layout of release 1.2 (run 25): met1 to met5 over the die, six SRAMs](doc/layout.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst,
the notes for the chip team doc/integration.rst, and the review findings with
their tests doc/design_review.rst.

## Release 1.2

Release 1.2 repairs three faults of release 1.1 and is laid out again from
the RTL, which now carries release 1.1's detector-history clear as well.

- Output queue. The sequencer started a burst's replay only while at most one
  other burst had a beat in the output queue or at the port, because the
  queue kept the Doppler word of the two newest bursts only. With rx_ready
  low, a third burst waited in the descriptor queue until it expired, and
  later ones were dropped. Each of the sixteen queue entries now holds its
  burst's Doppler word, and the replay of the next descriptor starts once
  the previous burst's last beat has entered the queue, as the block
  specification's burst sequencing gives. Up to 17 one-beat bursts (queue
  and port register) each leave with their own rx_doppler. The bench case
  queue_fill (fourteen one-chip bursts held behind a low rx_ready) gives
  BURST_COUNT 14 and OVERFLOW_COUNT 0, where release 1.1 gave 2 and 12.
- clk_nb gate enable under rst_n. rst_n cleared the falling-edge flop on
  GATE of the clk_nb clock gate asynchronously, so the gate's latch could
  close on a changing enable just before a rising edge of clk_nb and pass a
  short pulse to clk_core. That flop now takes the reset at a falling edge
  of clk_nb, like any other change, while the clk_nb reset and claim
  synchronizers keep their asynchronous reset. A switch to a stopped clk_nb
  still ends on rst_n. At power-up clk_nb must run while rst_n is low
  (interface specification, Resets). The mode-switch check now requires
  every change of either gate enable to fall within 2 ns after its clock's
  falling edge, and drops rst_n in narrowband 0.25 ns before a rising clk_nb
  edge while a burst is replayed, then at seven other phases.
- Clock-gating checks. The functional constraints held both GATE pins of
  the mux by case analysis, which removed both gates' setup and hold checks
  from the timing. Each functional mode now stops the unselected source's
  clock at its gate output (set_sense -stop_propagation on GCLK), and the
  sign-off times both enable-to-gate checks in both modes. At ss the clk_wb
  gate's setup slack is 3.889 ns and the clk_nb gate's 7.821 ns, with hold
  at least 6.530 ns at ff (run 25). scripts/gate_check.tcl reports the eight
  checks of each mode in CI on the placed design and among the own checks
  on the routed one, and fails on a missing check.

The interface and block specifications also state where they were silent
or wrong before: the restart after a replay overflow, read and write order,
when configuration is taken, when a burst counts, rx_sync on error beats,
the timing step's lower limit and the reset pulse width.

Release 1.2 is tag v1.2. Its design, constraints, flow and checks are those
of commit 16a1b38, and its bench that of commit 7f4bfe0; later commits
change only documents, run records and the mode-switch record script. Run
25 (runs/25-release-1.2-repair.rst) built it with one `make -j4 signoff`
from an empty build folder in a clean clone, in 1 hour 18 minutes on 15
cores of this machine; two such builds gave the same databases byte for
byte. The sign-off on that database with the bench of
7f4bfe0 is

    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check (scripts/final_checks.sh) passed on it: scan flush,
reset unknowns, mode switch at ss, tt and ff, Doppler and loop latency with
flops starting unknown, four-state, clock tree at ss, tt and ff, the
clock-gating checks of both functional modes, and the floorplan. The
top-level bench across switches (scripts/mode_switch_record.sh) passed on
the netlist with SDF at ss, tt and ff. Every figure in this README comes
from run 25 unless its source says otherwise.

## Release 1.1

Release 1.1 (tag v1.1; design, flow and ECO of commit e1861c0) is release
1.0's database with the timing loop's detector history (earlier_i and
earlier_q, 80 flops) cleared on the loop's own start, added as a functional
ECO (runs 19 and 20). Its sign-off is SIGNOFF OPEN: every check passes but
equiv, which leaves the 12 registers of one interpolator product undecided
against the resynthesized RTL. It has the three faults that release 1.2
repairs, and release 1.2 replaces it.

## Release 1.0

Release 1.0 is commit 155e7a1 (tag v1.0), with the RTL, constraints, flow,
scripts, benches, model and sign-off configuration of commit f448297. Run
15 (runs/15-release-build.rst), one `make signoff` from an empty build
folder in a clean clone of f448297, ended in **SIGNOFF PASS** (30 checks
passed, 4 not applicable) with every own check passing. Its detector
history has no reset or clear, so its netlist must be simulated with flops
starting at 0 (run 18), and it has the three faults that release 1.2
repairs.

## Targets and results

Figures come from run 25 on release 1.2's database unless the source says
otherwise; the release 1.1 column gives run 20's. Timing uses the sign-off's
extraction, 5% derates and propagated clocks. The SRAMs have a typical view
only, so paths through them are estimates.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, wideband (82 MHz) | met at ss | +0.087 ns at ss, +2.797 at tt, +3.179 at ff, TNS 0 | +0.163, +2.641, +3.089 | sign-off slack |
| Setup, narrowband (49.152 MHz) | met | +3.889 ns at ss, +4.751 at tt, +5.119 at ff | +3.964, +4.981, +5.261 | sign-off slack |
| Setup, scan shift (20 MHz) | met | +4.329 ns at ss, +8.136 at tt, +9.600 at ff | +3.922, +7.918, +9.469 | sign-off slack |
| Hold, every mode | met | +0.099 ns (functional, ff), +0.105 ns (shift, ff) | +0.094, +0.073 | sign-off slack |
| Clock-gating checks of both mux gates | timed and met in both functional modes | setup +3.889 ns (clk_wb gate) and +7.821 ns (clk_nb gate) at ss, hold +6.530 and +10.576 ns at ff | not timed | sign-off slack, gate_check |
| Insertion delay through the mux | 3.5 ns | 3.218 ns at ss, 1.854 ns at tt, 1.237 ns at ff | 3.191 ns at ss | clock_tree_check |
| Skew over clk_core sinks, SRAMs included | 0.6 ns | 0.426 ns at ss, 0.284 ns at tt, 0.201 ns at ff | 0.370 ns at ss | clock_tree_check |
| Clock pin slew at tt | 150 ps | 138.8 ps at worst | 135.6 ps | sign-off clocks |
| Slew and capacitance | Liberty and 1.0 ns | no pin over | no pin over | sign-off electrical |
| Shortest clk_core phase in a switch | 6.0 ns | 6.079 ns at ss (mux output), 6.062 ns at clk_core_out | 6.079, 6.064 | mode_switch_check |
| Switch time | 8 cycles of clk_nb | 5.88 cycles; 3.21 cycles from rst_n in narrowband | 5.39 | mode_switch_check |
| Gate enables change only after their clock's falling edge | within 2 ns | 24 clk_wb and 22 clk_nb enable changes, none away from a falling edge; latest 1.409 ns after it at ss | not checked | mode_switch_check |
| Top-level bench across switches | no soft chip lost or repeated | 4,166 soft chips at ss and tt, 4,165 at ff, none differing; switch at most 6.44 cycles | 4,166, none differing (run 21) | mode_switch_record |
| Doppler word after the second peak | 64 cycles | 48 cycles, flops starting unknown | 48 | doppler_latency_check |
| Interpolator output to NCO step | 9 cycles | 9 cycles, flops starting unknown (clk_nb running during reset) | 9 | loop_latency_check |
| No unknown output after reset and a burst, flops starting unknown | none | 0 of 163,713 observations, 600 of 600 beats | 0 of 163,713 | four_state_check |
| Clock cycles per 1,000 soft chips | 4,020 | 3,999 | 3,999 | sign-off bench |
| Static IR drop, each rail | 3% | 0.51% (9.11 mV) at 92.0 mW | 0.49% at 90.2 mW | sign-off ir |
| DRC | clean | clean | clean | sign-off drc |
| LVS, routing, antennas | clean | clean | clean | sign-off |
| Netlist against the synthesized RTL | every register proved | 8,169 of 8,169 | 12 of 7,740 undecided | sign-off equiv |
| Netlist against the RTL | every register paired | pass (7,588 of 8,233 next states proved, the rest by 64 random runs) | pass | sign-off rtl |
| Scan chains | 8, flushed | 8, flushed in 1,198 shift cycles | 8, flushed | scan_flush_check |
| Die area | 4,355,000 um2 | 4,354,918 um2 | same | sign-off placement |
| Utilization | 46% at the floorplan | 49.8% routed | 49.6% routed | sign-off placement |
| Logic cells | about 38,000 | 70,007 synthesized (68,453 without buffers and ties), 77,082 placed | 67,270 and 75,346 | sign-off size |
| Coverage, lines and branches | 90% | 98.78%, 98.49% | 98.80%, 98.52% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30 (+1 proved equivalent), 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

## Status

RTL freeze was declared at commit 700c2bc. The clk_core_out port (commit
80f3e3f, the second review's S5) is the one RTL change before release 1.0;
release 1.1's history clear and release 1.2's three repairs are the ones
after it. The outline is fixed in flow/floorplan.tcl at the frozen die of
2,465.19 x 1,766.565 um and core of 2,444.90 x 1,743.52 um.

Closed: release 1.2's three repairs, each with a bench case or check that
fails on release 1.1 (run 25); the specification corrections listed under
Release 1.2; the detector-history clear, in the RTL, with equiv deciding
every register; the specification's peak detection, step 1, and the bench
case early_burst; the four-state netlist simulation with flops starting
unknown; the clock tree, the forwarded clock clk_core_out and the mode
switch at ss, tt and ff; the frozen outline; the hand-off views; and
release 1.2's sign-off, SIGNOFF PASS with every own check passing.

Open:

- At power-up clk_nb must run while rst_n is low, since the narrowband gate
  enable takes the reset only at a falling edge of clk_nb (interface
  specification, Resets). Releases 1.0 and 1.1 did not need it.
- At 10 dB SNR 83% of quarter-chip starts settle within 1/16 chip by chip
  320 (99.8% at 15 dB); no loop gain setting modelled does better (run 09,
  signoff/pending). The sign-off has no check on this item, so it does not
  change the verdict.
- Release 1.1 (tag v1.1) stays SIGNOFF OPEN on its equiv item. Its
  repairs are release 1.2, so no release 1.1 ECO follows.
- Two mutants survive in the sign-off's draw on release 1.2 (28 of 30
  caught, one more proved equivalent). One is the timing-loop cost bit whose
  change cancels in the error term, which the tool does not prove in time.
  The other holds the output queue's bypass off, so a beat that meets an
  empty queue reaches the port one cycle later; order, capacity and
  throughput are unchanged, and the specification bounds no such latency,
  so no test can catch it.
- 645 of the rtl check's 8,233 register compare points rest on 64 random
  runs of 20,000 cycles rather than a proof.
- The reference model does not limit the timing step W to 1 .. 2^24 - 1 as
  the RTL and the block specification do; the two agree wherever W stays in
  that range, which every bench case does.
- The bench cases and the model cover one lane. With three lanes the bench
  passes only with lane 0's template copied to the others, a run made
  outside the project's flow.
- The SRAMs have a typical timing view only: every path through them is an
  estimate at ss and ff, and their power is the 5 mW each that the
  sign-off's workload adds.
- The statement of work counts seven SRAMs; with one lane the block has six
  (doc/plan.rst gives the cell counts).
- In the ECO scripts kept for commit 9f886c1, eco/route_markers.tcl drops a
  marker that has no box line without saying so, and eco/route.tcl and
  eco/antenna.tcl repeat the loop that finds the cells in a box, which
  flow/reroute_nets.tcl also has. Neither is part of the build.
- The four-state check runs one case (gap_smallest). Its list of registers
  unknown at the first replay start shows the detector history as the only
  source for that stimulus, not for every input (run 18).

## Hand-off views

`make views` builds the views under `build/flow/brx/`, each timing view in
an openroad session of its own with one corner loaded. The timing models
are written without the SDC's input driving cells, which the SDC views
carry. Sizes are those of run 25. None is committed.

| View | Path | Size (bytes) |
|---|---|---|
| GDS with the SRAM layouts | `final.gds` | 116,230,598 |
| SPEF at ss (max RC), tt (nominal), ff (min RC) | `final_ss.spef`, `final_tt.spef`, `final_ff.spef` | 79,644,095; 79,031,950; 78,421,008 |
| SDF at ss, tt, ff | `final_ss.sdf`, `final_tt.sdf`, `final_ff.sdf` | 35,389,241; 35,389,226; 35,389,254 |
| LEF abstract (met5 straps as VDD/VSS pins) | `views/brx.lef` | 38,168 |
| Netlist | `views/brx.v` | 24,519,076 |
| Netlist with supply pins | `views/brx_power.v` | 46,291,834 |
| Liberty, wideband at ss, tt, ff | `views/brx_wideband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,578; 173,577; 173,581 |
| Liberty, narrowband at ss, tt, ff | `views/brx_narrowband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,654; 173,653; 173,657 |
| Liberty, shift at ss, ff | `views/brx_shift_ss.lib`, `_ff.lib` | 176,805; 176,810 |
| SDC as read, wideband at ss, tt, ff | `views/brx_wideband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 76,873; 78,833; 77,343 |
| SDC as read, narrowband at ss, tt, ff | `views/brx_narrowband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 76,986; 78,946; 77,456 |
| SDC as read, shift at ss, ff | `views/brx_shift_ss.sdc`, `_ff.sdc` | 22,974; 22,590 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang
built in), OpenROAD (with OpenRCX for extraction), KLayout (the GDS stream
and the picture), Verilator, Icarus Verilog, GNU patch (the ECO at commit
9f886c1), Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT`
(sky130_fd_sc_hd, sky130_sram_macros and the OpenRCX rules of
libs.tech/openlane). No package is installed from a registry.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`; the own checks on RTL; the flow through global placement with its constraint, floorplan and clock-gating checks; and `signoff run --early` on the placed database |
| `make route` | synthesis to the routed, filled and repaired database, its GDS, and SPEF and SDF at ss, tt and ff |
| `make views` | the hand-off views |
| `make -j4 signoff` | the sign-off and the own checks (scripts/final_checks.sh); fails if either fails; outside CI |
| `make picture` | the layout picture |
| `scripts/four_state_check.sh` | the four-state simulation of a netlist (`NETLIST=...`) with flops starting unknown |
| `scripts/mode_switch_record.sh` | the top-level bench's mode_switch case on the routed netlist with one corner's SDF (`CORNER=ss`, `tt` or `ff`); about 25 minutes a corner |
| `python3 model/make_cases.py` | writes the bench cases in tests/cases/ from the reference model |
| `python3 model/checks.py` | the model's checks of the review findings R1, R4, R6 and R12 |

The ECO of release 1.1 and the cone copy tried for 1.2 (eco/,
signoff/brx_history_clear.toml, scripts/cone_paths.tcl, cone_picture.* and
frozen_except.py) are outside the build and CI; they run at commit 9f886c1,
with `make eco-route` and `make signoff` there.

When the antenna or ECO route stage stops on a pin without access point
(DRT-1231), it records the pin's cell, and make runs the stage again, which
then routes the nets around the recorded cells as well; make gives up after
four runs.

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of one of its inputs changes. Times are
those of this machine (15 cores): `make -j4 signoff` took 1 hour 18 minutes
from an empty folder (run 25), and `.ci/run` took 12.7 minutes from a
clean checkout of commit 56518fe with an empty HOME. A slower machine of the same
kind took 4 hours 17 minutes for release 1.0's `make signoff` (run 17).
