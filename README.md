# Kangri-BRX burst receiver front end

**Release 1.3.** Kangri-BRX (`brx`) is one receive channel of a burst GMSK
spread-spectrum modem, implemented as one flat sky130hd block of
2,465.19 x 1,766.565 um with six SRAMs. It takes 12-bit complex samples from
the down-converter, finds the two sync segments of each burst with
sign-template correlators, estimates the Doppler offset from the two
correlation peaks, and replays the buffered burst through a correction mixer
and a Gardner-type timing loop. The despreader receives one retimed 10-bit
soft chip per four sample clocks over valid/ready: 20.5 Mchip/s at 82 MHz
(wideband) and 12.288 Mchip/s at 49.152 MHz (narrowband). The block forwards
its core clock to both neighbours on clk_core_out.

![routed layout of release 1.3 (run 26): met1 to met5 over the die, six SRAMs](doc/layout.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst,
the notes for the chip team doc/integration.rst, and the review findings with
their tests doc/design_review.rst.

## Release 1.3

Release 1.3 is release 1.2's design, constraints and floorplan laid out
again with an antenna repair that counts only the gates that the layout
has. The kit's cell LEF gives the diode cell's pin a gate area of
0.4347 um2 beside its diffusion area, and OpenROAD's antenna check adds that
to the net's gate area, so each diode that the repair inserted lowered the
ratio it computed. The flow reads a run-time copy of the cell LEF without
that gate area (flow/antenna_lef.py, which also writes the SRAM LEF copies
with 0.06 um2 on each input pin). The own check antenna_gds measures the
antenna ratios on the final GDS, the SRAMs' own layout included, one metal
step at a time against the technology LEF's rules; on release 1.3 it finds
no net over the rule, and on release 1.2's GDS 46 (run 26).

Release 1.3 is tag v1.3. Its design, flow and checks are those of commit
5467b6c; later commits change only documents, run records, the sign-off
record and the CI script. Run 26 (runs/26-release-1.3-antenna.rst) built it
with one `make -j4 signoff` from an empty build folder in a clean clone of
5467b6c, in 1 hour 36 minutes on 15 cores of this machine shared with other
runs, and a second build gave the same databases byte for byte. The
sign-off on that database, with the record renewed for its figures, is

    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check (scripts/final_checks.sh) passed on it: scan flush,
reset unknowns, mode switch at ss, tt and ff, Doppler and loop latency with
flops starting unknown, four-state, clock tree at ss, tt and ff, the
clock-gating checks of both functional modes, the floorplan and the GDS
antenna ratios. Every figure in this README comes from run 26 unless its
source says otherwise.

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

Release 1.2 is tag v1.2, with the design, constraints, flow and checks of
commit 16a1b38 and the bench of commit 7f4bfe0. Run 25 built it and its
sign-off was SIGNOFF PASS with every own check passing, but its GDS has 46
nets over the antenna rule, which release 1.3 repairs (run 26).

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

Figures come from run 26 on release 1.3's database unless the source says
otherwise; the release 1.2 column gives run 25's, but for the GDS antenna
ratios and the diode count, which come from release 1.2 rebuilt in run 26. Timing uses the sign-off's
extraction, 5% derates and propagated clocks. The SRAMs have a typical view
only, so paths through them are estimates.

| Target | Limit | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Setup, wideband (82 MHz) | met at ss | +0.116 ns at ss, +2.796 at tt, +3.178 at ff, TNS 0 | +0.087, +2.797, +3.179 | sign-off slack |
| Setup, narrowband (49.152 MHz) | met | +3.888 ns at ss, +4.751 at tt, +5.118 at ff | +3.889, +4.751, +5.119 | sign-off slack |
| Setup, scan shift (20 MHz) | met | +4.338 ns at ss, +8.140 at tt, +9.600 at ff | +4.329, +8.136, +9.600 | sign-off slack |
| Hold, every mode | met | +0.096 ns (functional and shift, ff) | +0.099 (functional), +0.105 (shift) | sign-off slack |
| Clock-gating checks of both mux gates | timed and met in both functional modes | setup +3.888 ns (clk_wb gate) and +7.821 ns (clk_nb gate) at ss, hold +6.530 and +10.576 ns at ff | +3.889, +7.821; +6.530, +10.576 | sign-off slack, gate_check |
| Insertion delay through the mux | 3.5 ns | 3.210 ns at ss, 1.849 ns at tt, 1.239 ns at ff | 3.218 ns at ss | clock_tree_check |
| Skew over clk_core sinks, SRAMs included | 0.6 ns | 0.416 ns at ss, 0.278 ns at tt, 0.202 ns at ff | 0.426 ns at ss | clock_tree_check |
| Clock pin slew at tt | 150 ps | 142.0 ps at worst | 138.8 ps | sign-off clocks |
| Slew and capacitance | Liberty and 1.0 ns | no pin over | no pin over | sign-off electrical |
| Shortest clk_core phase in a switch | 6.0 ns | 6.076 ns at the mux output (ss), 6.065 ns at clk_core_out (tt) | 6.079, 6.062 | mode_switch_check |
| Switch time | 8 cycles of clk_nb | 5.88 cycles; 3.21 cycles from rst_n in narrowband | 5.88; 3.21 | mode_switch_check |
| Gate enables change only after their clock's falling edge | within 2 ns | 24 clk_wb and 22 clk_nb enable changes, none away from a falling edge; latest 1.409 ns after it at ss | the same | mode_switch_check |
| Top-level bench across switches | no soft chip lost or repeated | 4,166 soft chips at ss and tt, 4,165 at ff, none differing; switch at most 6.44 cycles | 4,166 at ss and tt, 4,165 at ff, none differing | mode_switch_record |
| Doppler word after the second peak | 64 cycles | 48 cycles, flops starting unknown | 48 | doppler_latency_check |
| Interpolator output to NCO step | 9 cycles | 9 cycles, flops starting unknown (clk_nb running during reset) | 9 | loop_latency_check |
| No unknown output after reset and a burst, flops starting unknown | none | 0 of 163,713 observations, 600 of 600 beats | 0 of 163,713 | four_state_check |
| Clock cycles per 1,000 soft chips | 4,020 | 3,999 | 3,999 | sign-off bench |
| Static IR drop, each rail | 3% | 0.51% (9.10 mV) at 92.0 mW | 0.51% (9.11 mV) at 92.0 mW | sign-off ir |
| DRC | clean | clean | clean | sign-off drc |
| LVS, routing, antennas by check_antennas | clean | clean | clean | sign-off |
| Antenna ratios on the GDS, the SRAMs' layout included | none over the technology LEF's rules | none | 46 nets over, the worst 9,706 against 4,869 on met3 | antenna_gds |
| Netlist against the synthesized RTL | every register proved | 8,169 of 8,169 | 8,169 of 8,169 | sign-off equiv |
| Netlist against the RTL | every register paired | pass (7,588 of 8,233 next states proved, the rest by 64 random runs) | pass, the same | sign-off rtl |
| Scan chains | 8, flushed | 8, flushed in 1,198 shift cycles | 8, 1,198 | scan_flush_check |
| Die area | 4,355,000 um2 | 4,354,918 um2 | same | sign-off placement |
| Utilization | 46% at the floorplan | 50.0% routed | 49.8% routed | sign-off placement |
| Logic cells | about 38,000 | 70,007 synthesized (68,453 without buffers and ties), 79,364 placed, 5,717 of them diodes | 70,007 and 77,082 (3,455 diodes) | sign-off size |
| Coverage, lines and branches | 90% | 98.78%, 98.49% | 98.78%, 98.49% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30 (+1 proved equivalent), 20 of 20 | the same | sign-off mutants |

## Status

RTL freeze was declared at commit 700c2bc. The clk_core_out port (commit
80f3e3f, the second review's S5) is the one RTL change before release 1.0;
release 1.1's history clear and release 1.2's three repairs are the ones
after it; release 1.3 changes the flow alone. The outline is fixed in
flow/floorplan.tcl at the frozen die of 2,465.19 x 1,766.565 um and core of
2,444.90 x 1,743.52 um.

Closed: the antenna ratios of the GDS, which release 1.3 keeps under the
technology LEF's rules with the diode's gate area taken out of the cell
LEF, and which the own check antenna_gds measures with the SRAMs' layout
(it finds 46 nets over the rule on release 1.2's GDS, run 26); release
1.2's three repairs, each with a bench case or check that fails on release
1.1 (run 25); the specification corrections listed under
Release 1.2; the detector-history clear, in the RTL, with equiv deciding
every register; the specification's peak detection, step 1, and the bench
case early_burst; the four-state netlist simulation with flops starting
unknown; the clock tree, the forwarded clock clk_core_out and the mode
switch at ss, tt and ff; the frozen outline; the hand-off views; and
release 1.3's sign-off, SIGNOFF PASS with every own check passing.

Open:

- At power-up clk_nb must run while rst_n is low, since the narrowband gate
  enable takes the reset only at a falling edge of clk_nb (interface
  specification, Resets). Releases 1.0 and 1.1 did not need it.
- At 10 dB SNR 83% of quarter-chip starts settle within 1/16 chip by chip
  320 (99.8% at 15 dB); no loop gain setting modelled does better (run 09,
  signoff/pending). The sign-off has no check on this item, so it does not
  change the verdict.
- Release 1.2 (tag v1.2) has 46 nets over the antenna rule in its GDS,
  though its sign-off passed; release 1.3 replaces it.
- The flow's LEF copies give each SRAM input pin a gate area of 0.06 um2,
  a stated figure rather than one measured from the SRAM's layout, so the
  flow's repair plans on that figure; antenna_gds measures the SRAMs' own
  gates, metal and drivers on the GDS.
- Release 1.1 (tag v1.1) stays SIGNOFF OPEN on its equiv item. Its
  repairs are release 1.2, so no release 1.1 ECO follows.
- Two mutants survive in the sign-off's draw on release 1.3 (28 of 30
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
carry. Sizes are those of run 26. None is committed.

| View | Path | Size (bytes) |
|---|---|---|
| GDS with the SRAM layouts | `final.gds` | 116,639,906 |
| SPEF at ss (max RC), tt (nominal), ff (min RC) | `final_ss.spef`, `final_tt.spef`, `final_ff.spef` | 80,272,121; 79,637,935; 79,033,577 |
| SDF at ss, tt, ff | `final_ss.sdf`, `final_tt.sdf`, `final_ff.sdf` | 35,574,400; 35,574,385; 35,574,413 |
| LEF abstract (met5 straps as VDD/VSS pins) | `views/brx.lef` | 38,168 |
| Netlist | `views/brx.v` | 24,641,148 |
| Netlist with supply pins | `views/brx_power.v` | 46,528,846 |
| Liberty, wideband at ss, tt, ff | `views/brx_wideband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,577; 173,577; 173,581 |
| Liberty, narrowband at ss, tt, ff | `views/brx_narrowband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,653; 173,653; 173,657 |
| Liberty, shift at ss, ff | `views/brx_shift_ss.lib`, `_ff.lib` | 176,805; 176,810 |
| SDC as read, wideband at ss, tt, ff | `views/brx_wideband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 78,441; 75,501; 77,775 |
| SDC as read, narrowband at ss, tt, ff | `views/brx_narrowband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 78,554; 75,614; 77,888 |
| SDC as read, shift at ss, ff | `views/brx_shift_ss.sdc`, `_ff.sdc` | 22,878; 22,942 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang
built in), OpenROAD (with OpenRCX for extraction), KLayout (the GDS stream
and the picture), Verilator, Icarus Verilog, GNU patch (the ECO at commit
9f886c1), Python 3 with NumPy and KLayout's Python module (klayout.db, for
antenna_gds), and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd,
sky130_sram_macros and the OpenRCX rules of libs.tech/openlane). The
machine image has them all; `.ci/run` installs NumPy and the klayout
module from PyPI only where python3 lacks them.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`; the own checks on RTL; the test of antenna_gds on small drawn layouts; the flow through global placement with its constraint, floorplan and clock-gating checks; and `signoff run --early` on the placed database |
| `make route` | synthesis to the routed, filled and repaired database, its GDS, and SPEF and SDF at ss, tt and ff |
| `make views` | the hand-off views |
| `make -j4 signoff` | the sign-off and the own checks (scripts/final_checks.sh); fails if either fails; outside CI |
| `make picture` | the layout picture |
| `python3 scripts/antenna_gds.py --gds F --tlef F [--def F]` | the antenna ratios of a GDS against a technology LEF's rules, nets named from the DEF; about 9 minutes on the block |
| `scripts/four_state_check.sh` | the four-state simulation of a netlist (`NETLIST=...`) with flops starting unknown |
| `scripts/mode_switch_record.sh` | the top-level bench's mode_switch case on the routed netlist with one corner's SDF (`CORNER=ss`, `tt` or `ff`); about 25 minutes a corner |
| `python3 model/make_cases.py` | writes the bench cases in tests/cases/ from the reference model |
| `python3 model/checks.py` | the model's checks of the review findings R1, R4, R6 and R12 |

The flow's cell and SRAM LEFs are run-time copies under
`build/flow/brx/kit/`, written by flow/antenna_lef.py: antenna-cell pins
lose their gate area, and every signal input without one gets 0.06 um2.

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
from an empty folder with the machine to itself (run 25) and 1 hour 36
minutes beside other runs (run 26), and `.ci/run` took 14.0 minutes, beside
other runs, from a clean checkout of commit 5467b6c with an empty HOME. A
slower machine of the same kind took 4 hours 17 minutes for release 1.0's
`make signoff` (run 17).
