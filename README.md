# Kangri-BRX burst receiver front end

**Release 1.0.** Kangri-BRX (`brx`) is one receive channel of a burst GMSK
spread-spectrum modem, implemented as one flat sky130hd block of
2,465.19 x 1,766.565 um with six SRAMs. It takes 12-bit complex samples from
the down-converter, finds the two sync segments of each burst with
sign-template correlators, estimates the Doppler offset from the two
correlation peaks, and replays the buffered burst through a correction mixer
and a Gardner-type timing loop. The despreader receives one retimed 10-bit
soft chip per four sample clocks over valid/ready: 20.5 Mchip/s at 82 MHz
(wideband) and 12.288 Mchip/s at 49.152 MHz (narrowband). The block forwards
its core clock to both neighbours on clk_core_out.

![routed layout of run 15: met1 to met5 over the die, six SRAMs](doc/layout.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst,
the notes for the chip team doc/integration.rst, and the review findings with
their tests doc/design_review.rst.

## Release 1.0

Release 1.0 is the commit that carries this README. Its RTL, constraints,
flow, scripts, benches, model and sign-off configuration are those of commit
f448297; the commits after f448297 change only documents and run records.

Run 15 (runs/15-release-build.rst) is `make signoff` in a clean clone of
commit f448297 with an empty build folder: synthesis, floorplan, placement,
the scripted clock tree, routing, the ECO on the extraction, GDS, SPEF and
SDF at ss, tt and ff, the hand-off views, `signoff run signoff/brx.toml` and
scripts/final_checks.sh, in one invocation of about 2 hours on 15 cores.

- The sign-off ends in **SIGNOFF PASS**: 30 checks pass and 4 are not applicable (frozen, rebuilt, levels, faults).
- scripts/final_checks.sh passes every check at ss, tt and ff.
- `signoff run signoff/brx.toml --release` on the same build ends in
  **SIGNOFF PASS** as well (report.json: release true, no check left out).
- `make signoff` on commit fd7147c (the documents at 1.0) in the same clone
  redid no stage, since no stage input changed, and ended in SIGNOFF PASS
  with every own check passing.
- The routed database, netlist and DEF of run 15 are byte for byte those of
  run 14, and its GDS, SPEF and SDF differ from run 14's only in their time
  stamps. Every stage database up to the filled one is byte for byte run
  11's: the flow repeats exactly at its pinned thread counts.
- Run 16 (runs/16-mode-switch-release.rst) is the mode-switch record of the
  top-level bench on run 15's routed netlist with SDF at ss, tt and ff.

## Targets and results

Figures come from run 15 unless the source says otherwise. Timing uses the
sign-off's extraction, 5% derates and propagated clocks. The SRAMs have a
typical view only, so paths through them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, wideband (82 MHz) | met at ss | +0.163 ns at ss, +2.641 at tt, +3.089 at ff, TNS 0 | sign-off slack |
| Setup, narrowband (49.152 MHz) | met | +3.964 ns at ss | sign-off slack |
| Setup, scan shift (20 MHz) | met | +3.922 ns at ss | sign-off slack |
| Hold, every mode | met | +0.073 ns (shift, ff), +0.094 ns (functional, ff) | sign-off slack |
| Insertion delay through the mux | 3.5 ns | 3.191 ns at ss, 1.843 ns at tt, 1.240 ns at ff | clock_tree_check |
| Skew over clk_core sinks, SRAMs included | 0.6 ns | 0.370 ns at ss, 0.233 ns at tt, 0.175 ns at ff | clock_tree_check |
| Clock pin slew at tt | 150 ps | 135.6 ps at worst | sign-off clocks |
| Slew and capacitance | Liberty and 1.0 ns | no pin over | sign-off electrical |
| Shortest clk_core phase in a switch | 6.0 ns | 6.079 ns at ss, 6.084 ns at tt, 6.092 ns at ff (mux output); 6.064 ns at clk_core_out | mode_switch_check |
| Switch time | 8 cycles of clk_nb | 5.39 cycles (check); 6.40 cycles for a request during a switch (run 16) | mode_switch_check |
| Top-level bench across switches (run 16) | no soft chip lost or repeated | 4,166 soft chips at ss and tt, 4,165 at ff, none differing; bench passes at each | mode_switch_record |
| Doppler word after the second peak | 64 cycles | 48 cycles (routed netlist) | doppler_latency_check |
| Interpolator output to NCO step | 9 cycles | 9 cycles (routed netlist) | loop_latency_check |
| Clock cycles per 1,000 soft chips | 4,020 | 3,999 | sign-off bench |
| Static IR drop, each rail | 3% | 0.49% (8.78 mV) at 90.2 mW | sign-off ir |
| DRC | clean | clean | sign-off drc |
| LVS, routing, antennas | clean | clean | sign-off |
| RTL against the netlist | every register paired | pass (634 of 23,805 points by random cycles) | sign-off rtl |
| Scan chains | 8, flushed | 8, flushed | scan_flush_check |
| Die area | 4,355,000 um2 | 4,354,918 um2 (frozen outline) | sign-off goals |
| Utilization at the floorplan | 46% | 46.1%; 49.6% routed | floorplan check, sign-off |
| Logic cells | about 38,000 | 67,435 synthesized, 75,264 placed | sign-off size |
| Coverage, lines and branches | 90% | 98.79%, 98.52% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 (+1 proved), 20 of 20 | sign-off mutants |

clk_core_out's latency to the register that the port budgets count from is
1.594 ns at ss, 0.943 ns at tt and 0.655 ns at ff (doc/integration.rst gives
the table with the west and east port registers).

## Status

RTL freeze was declared at commit 700c2bc. The one RTL change since, the
clk_core_out port (commit 80f3e3f), has the second review's S5 as its
reason. The outline is fixed in flow/floorplan.tcl at the frozen die of
2,465.19 x 1,766.565 um and core of 2,444.90 x 1,743.52 um.

Closed: every sign-off check (run 15); the clock tree (insertion 3.191 ns
and skew 0.370 ns at ss, from 4.28 ns and 0.93 ns in run 08); the forwarded
clock clk_core_out (second review S5, third review C1 to C5); the mode
switch's 6.0 ns phase at ss, tt and ff; the slew and capacitance misses (the
ECO repairs on the extraction); the npc.2 DRC marker (placement padding of
and2_0); the rtl check (synthesis names each array element's bits as the
RTL does); the frozen outline; the hand-off views; and one `make signoff`
from an empty build folder.

Open:

- At 10 dB SNR 83% of quarter-chip starts settle within 1/16 chip by chip
  320 (99.8% at 15 dB); no loop gain setting modelled does better (run 09,
  signoff/pending). The sign-off has no check on this item, so it does not
  change the verdict.
- One mutant survives: a timing-loop cost bit whose change cancels in the
  error term (equivalent, not proved by the tool in time).
- 634 of the rtl check's 23,805 compare points rest on 20,000 random cycles
  rather than a proof.
- The SRAMs have a typical timing view only: every path through them is an
  estimate at ss and ff, and their power is the 5 mW each that the
  sign-off's workload adds.
- The statement of work counts seven SRAMs; with one lane the block has six
  (doc/plan.rst gives the cell counts).
- In four-state netlist simulation the timing loop's unreset history
  registers turn the replay unknown, although the gate mux masks them; the
  two latency checks start the netlist's flops at 0. The registers keep no
  reset, since no report or failing test asks for one.

## Hand-off views

`make views` builds them from the final database, each timing view in an
openroad session of its own with one corner loaded. The timing models are
written without the SDC's input driving cells, which the SDC views carry.
Paths are under `build/flow/brx/`; sizes are run 15's. None is committed.

| View | Target | Path | Size (bytes) |
|---|---|---|---|
| GDS with the SRAM layouts | `make route` | `final.gds` | 114,257,610 |
| SPEF at ss (max RC) | `make route` | `final_ss.spef` | 77,001,758 |
| SPEF at tt (nominal) | `make route` | `final_tt.spef` | 76,386,380 |
| SPEF at ff (min RC) | `make route` | `final_ff.spef` | 75,793,751 |
| SDF at ss, tt, ff | `make route` | `final_ss.sdf`, `final_tt.sdf`, `final_ff.sdf` | 34,182,015; 34,182,015; 34,182,043 |
| LEF abstract (met5 straps as VDD/VSS pins) | `make views` | `views/brx.lef` | 38,168 |
| Netlist | `make views` | `views/brx.v` | 24,234,871 |
| Netlist with supply pins | `make views` | `views/brx_power.v` | 45,894,241 |
| Liberty, wideband at ss, tt, ff | `make views` | `views/brx_wideband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,096; 173,096; 173,099 |
| Liberty, narrowband at ss, tt, ff | `make views` | `views/brx_narrowband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,172; 173,172; 173,175 |
| Liberty, shift at ss, ff | `make views` | `views/brx_shift_ss.lib`, `_ff.lib` | 176,807; 176,811 |
| SDC as read, wideband at ss, tt, ff | `make views` | `views/brx_wideband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 76,695; 80,105; 76,185 |
| SDC as read, narrowband at ss, tt, ff | `make views` | `views/brx_narrowband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 76,808; 80,218; 76,298 |
| SDC as read, shift at ss, ff | `make views` | `views/brx_shift_ss.sdc`, `_ff.sdc` | 22,526; 22,718 |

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
| `scripts/mode_switch_record.sh` | the top-level bench's mode_switch case on the routed netlist with one corner's SDF (`CORNER=ss`, `tt` or `ff`); about 25 minutes a corner |
| `python3 model/make_cases.py` | writes the bench cases in tests/cases/ from the reference model |
| `python3 model/checks.py` | the model's checks of the review findings R1, R4, R6 and R12 |

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of one of its inputs changes. `make signoff`
took 1 hour 58 minutes from an empty folder on 15 cores (run 15): 83 minutes to the
routed and repaired database with its views, the sign-off and own checks the
rest. `.ci/run` (`make -j3 ci`) took 13.9 minutes from a clean checkout of
commit fd7147c with an empty HOME, beside a sign-off run (16.1 minutes on
f448297, beside the flow run of run 15).
