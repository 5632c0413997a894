# Kangri-BRX burst receiver front end

**Release 1.1.** Kangri-BRX (`brx`) is one receive channel of a burst GMSK
spread-spectrum modem, implemented as one flat sky130hd block of
2,465.19 x 1,766.565 um with six SRAMs. It takes 12-bit complex samples from
the down-converter, finds the two sync segments of each burst with
sign-template correlators, estimates the Doppler offset from the two
correlation peaks, and replays the buffered burst through a correction mixer
and a Gardner-type timing loop. The despreader receives one retimed 10-bit
soft chip per four sample clocks over valid/ready: 20.5 Mchip/s at 82 MHz
(wideband) and 12.288 Mchip/s at 49.152 MHz (narrowband). The block forwards
its core clock to both neighbours on clk_core_out.

![routed layout of release 1.1 (run 20): met1 to met5 over the die, six SRAMs](doc/layout.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst,
the notes for the chip team doc/integration.rst, and the review findings with
their tests doc/design_review.rst.

## Release 1.2 (in progress)

Release 1.1's equiv check left the 12 registers of one interpolator product
(u_timing_loop.gen_part[1].scaled) undecided, because the resynthesized
patched RTL maps that product in another form than the 1.0 layout. Release
1.2 completes the ECO as the sign-off's notes on ECOs describe it: the
fan-in cones of those registers, listed in eco/cone_registers.txt with the
run that gave them (run 20), are copied from the resynthesized netlist into
the database, and the old cones' gates that then drive nothing are removed.
The equiv reference stays the patched RTL synthesized by the 1.0 script,
and rtl/, constraints/, flow/ and signoff/brx.toml are unchanged.

The ECO now runs in five stages, each saving its database:

- eco/place.tcl: the 80 clear gates and the start net's two buffers (release
  1.1).
- eco/cone.tcl: reads the resynthesized netlist, taps each leaf register on
  the net of its buffer tree nearest the old cones, removes the 729 dead
  gates, places the 792 new cells near the mean place of their connections,
  each in a 10 um square at most 40% full and inside it by the area already
  taken there, takes up the wires of that region, repairs only the new nets
  (42 buffers) and routes them incrementally.
- eco/route.tcl: the detailed route, capped at 24 passes, then up to three
  rounds on what it leaves; it stops on remaining violations.
- eco/antenna.tcl: up to three rounds of antenna repair. Each removes the
  fill beside the gates of the nets that break the rule, adds diodes with
  every other cell locked and a free site on either side of each diode,
  routes the diodes' nets again (in the first round with the cones' whole
  region, later with the nets of the cells within 5 um of a new diode) and
  repairs what the router leaves; it stops on any violation that remains.
- eco/fill.tcl: fills the gaps again.

Release 1.2 is not signed off. Run 24 (runs/24-cone-timing.rst) built the
whole 1.2 candidate in the development build folder: the antenna stage
closed in two rounds (31 diodes), and the candidate's sign-off failed on
two checks only:

    SIGNOFF FAIL brx_history_clear (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, record

- slack: the copied cones miss setup by 3.679 ns at ss in the wideband
  mode (u_timing_loop.gen_part[1].u0[6]_reg to scaled[5]_reg; all 12
  scaled registers miss, 32.04 ns in all). Every other mode and corner
  equals release 1.1's.
- electrical: 131 pins of the copied cones are over the 1 ns slew limit at
  ss, and one output over its capacitance limit.

Everything else passed on the candidate, among them equiv (every register
decided on the finished database), frozen (the 729 removed cells under
except), goals (916 added, 729 removed, 2,739 nets rerouted), faults,
antenna, routing, DRC and LVS. The cause is the cone stage's timing
estimate: it repairs the new cells on placement estimates (+0.26 ns), but
the cones' 30 levels of gates run between squares tens of um apart, and
the global router takes their nets round the crowded region (one net of
95 um between its pins was routed over 342 um). Repairing again on the
global routes with the extraction's wire figures brought the estimate to
about 0 ns, and routed that form's cones met setup at 0.00 ns (trial I5);
but the sizing grew the copied cells' area by a third, and the detailed
router then stalled in the cones' densest squares (41 markers left); lowering the
global routing reserve shortened the routes, and stalled the router too.
The trials and their figures are in run 24. eco/cone.tcl stays at the form
that routes clean (run 23's trial F), so `make eco-route` builds the
candidate, and `make signoff` fails on its slack and electrical checks.
Release 1.1 is tag v1.1.

![the cones' region after the route stage (run 23): copied cells red, existing cells grey, the 16 markers of an antenna round black](doc/cone_region.png)

## Release 1.1

Release 1.1 clears the timing loop's detector history (earlier_i and
earlier_q, 80 flops) on the loop's own start, the start that already clears
its valid bits and sample history. Release 1.0 kept the history without a
reset or clear. Two-state behaviour is the same, but in a four-state
simulation of the 1.0 netlist, with flops starting unknown as the chip's
gate-level simulation starts them, the unknown passes through the gates of
the valid mask, and the replay state and the soft chips turn unknown at the
first burst (run 18). That is release 1.0's miss, and release 1.1 closes it.

The change is a functional ECO on the 1.0 final database. rtl/, constraints/,
flow/ and signoff/brx.toml are those of release 1.0, and `make route` still
builds the 1.0 database byte for byte. eco/history_clear.patch is the RTL
change, which make applies to a copy under build/eco/rtl and resynthesizes.
The three ECO stages (eco/place.tcl, eco/route.tcl, eco/fill.tcl) lock every
existing instance, remove the fill cells of a small gap beside each history
register, place an and2b_1 clear gate there in front of its D pin, buffer
the start net (two buffers), repair the new nets alone, route the new and
touched nets incrementally and fill the gaps again. Extraction, GDS, SDF and
the views follow with no repair. The clock tree, scan chains, pins and
outline are unchanged.

Run 20 (runs/20-release-1.1-build.rst) is one `make -j4 signoff` in a clean
clone of commit e1861c0 with an empty build folder: the 1.0 database and its
sign-off and own checks, then the ECO, its sign-off and its own checks. It
took 1 hour 48 minutes on 15 cores of this machine and exited 0. Commits
after e1861c0 change only documents, run records and the picture target.
The 1.0 database came out byte for byte run 15's, and the 1.1 database byte
for byte run 19's.

- signoff/brx.toml (release 1.0's database): **SIGNOFF PASS** (30 passed;
  frozen, rebuilt, levels and faults not applicable), and its own checks
  pass.
- signoff/brx_history_clear.toml (release 1.1's database): **SIGNOFF OPEN**
  (31 passed, equiv open, rebuilt and levels not applicable), so release
  1.1 is not signed off. Every check passes but equiv, which
  leaves 12 of 7,740 registers undecided (one interpolator product,
  u_timing_loop.gen_part[1].scaled). The item is a `tool:` row in
  signoff/pending: ABC maps the changed timing loop afresh, so the
  resynthesized RTL holds that product in another form than the 1.0 layout,
  and the check's fixed conflict limit does not settle the two. Two other
  codings of the clear gave 13 and 1 undecided registers (run 19).
  scripts/eco_netlist_check.py stood in at release 1.1 (release 1.2 removes
  it, since equiv then decides every register). It found every instance and
  connection of the 1.0 netlist in the 1.1 netlist except the 80 history D
  pins, and the product's cones cell for cell as in release 1.0, whose equiv
  proved them. The rtl check, which compares the 1.1 netlist with the
  patched RTL, passes.
- The ECO's own checks pass, the four-state check among them, which fails on
  the 1.0 netlist.
- The frozen check keeps placement, clock tree, ports, pins, pin order and
  outline. The ECO adds 82 cells (80 gates, 2 buffers), removes none and
  reroutes 421 nets, within goals of 82, 0 and 504 taken from its own count.
  It removes 128 fill cells and adds 144, which the frozen check does not
  compare.

## Release 1.0

Release 1.0 is commit 155e7a1 (tag v1.0). Its RTL, constraints, flow,
scripts, benches, model and sign-off configuration are those of commit
f448297; the commits between them change only documents and run records.

Run 15 (runs/15-release-build.rst) is `make signoff` in a clean clone of
commit f448297 with an empty build folder, in one invocation of 1 hour
58 minutes on 15 cores of this machine. It ended in **SIGNOFF PASS** (30
checks passed, 4 not applicable), with every own check passing, and
`signoff run --release` on the same build passed as well. Its routed
database, netlist and DEF are byte for byte those of run 14, and run 20
rebuilt them byte for byte again.

On a slower machine of the same kind, `make signoff` from a clean clone of
commit 155e7a1 took 4 hours 17 minutes and gave SIGNOFF PASS with every
figure of run 15, but the own checks failed: the three Doppler latency
simulations were ended by their 600 s time-out, and the log did not say so
(run 17). Each simulation bound in the own checks is now about twelve times
the time measured here, a case ended by its time-out says so in its log and
in the summary, and vvp runs line-buffered so that such a case keeps what it
printed.

## Targets and results

Figures come from run 20 on release 1.1's database unless the source says
otherwise; the release 1.0 column gives run 15's. Timing uses the sign-off's
extraction, 5% derates and propagated clocks. The SRAMs have a typical view
only, so paths through them are estimates.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Setup, wideband (82 MHz) | met at ss | +0.163 ns at ss, +2.641 at tt, +3.089 at ff, TNS 0 | same | sign-off slack |
| Setup, narrowband (49.152 MHz) | met | +3.964 ns at ss, +4.981 at tt, +5.261 at ff | same | sign-off slack |
| Setup, scan shift (20 MHz) | met | +3.922 ns at ss, +7.918 at tt, +9.469 at ff | same | sign-off slack |
| Hold, every mode | met | +0.073 ns (shift, ff), +0.094 ns (functional, ff) | same | sign-off slack |
| Insertion delay through the mux | 3.5 ns | 3.191 ns at ss, 1.843 ns at tt, 1.240 ns at ff | same | clock_tree_check |
| Skew over clk_core sinks, SRAMs included | 0.6 ns | 0.370 ns at ss, 0.233 ns at tt, 0.175 ns at ff | same | clock_tree_check |
| Clock pin slew at tt | 150 ps | 135.6 ps at worst | same | sign-off clocks |
| Slew and capacitance | Liberty and 1.0 ns | no pin over | same | sign-off electrical |
| Shortest clk_core phase in a switch | 6.0 ns | 6.079 ns at ss (mux output), 6.064 ns at clk_core_out | same | mode_switch_check |
| Switch time | 8 cycles of clk_nb | 5.39 cycles | same | mode_switch_check |
| Top-level bench across switches | no soft chip lost or repeated | 4,166 soft chips at ss and tt, 4,165 at ff, none differing (run 21) | same (run 16) | mode_switch_record |
| Doppler word after the second peak | 64 cycles | 48 cycles, flops starting unknown | 48, flops starting at 0 | doppler_latency_check |
| Interpolator output to NCO step | 9 cycles | 9 cycles, flops starting unknown | 9, flops starting at 0 | loop_latency_check |
| No unknown output after reset and a burst, flops starting unknown | none | 0 of 163,713 observations, 600 of 600 beats | fails: 169,038 unknown (run 18) | four_state_check |
| Clock cycles per 1,000 soft chips | 4,020 | 3,999 | 3,999 | sign-off bench |
| Static IR drop, each rail | 3% | 0.49% (8.79 mV) at 90.2 mW | same | sign-off ir |
| DRC | clean | clean | clean | sign-off drc |
| LVS, routing, antennas | clean | clean | clean | sign-off |
| Netlist against the synthesized RTL | every register proved | 12 of 7,740 undecided (pending, tool) | pass | sign-off equiv |
| Netlist against the RTL | every register paired | pass | pass | sign-off rtl |
| Frozen layout | placement, tree, ports, pins, outline kept | kept | - | sign-off frozen |
| Scan chains | 8, flushed | 8, flushed | same | scan_flush_check |
| Die area | 4,355,000 um2 | 4,354,918 um2 (frozen outline) | same | sign-off goals |
| Utilization at the floorplan | 46% | 46.1%; 49.6% routed | same | floorplan check, sign-off |
| Logic cells | about 38,000 | 67,270 synthesized, 75,346 placed | 67,435 and 75,264 | sign-off size |
| Coverage, lines and branches | 90% | 98.80%, 98.52% | 98.79%, 98.52% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30 (+1 proved), 20 of 20 | same | sign-off mutants |

clk_core_out's latency to the register that the port budgets count from is
1.594 ns at ss, 0.943 ns at tt and 0.655 ns at ff (doc/integration.rst gives
the table with the west and east port registers).

## Status

RTL freeze was declared at commit 700c2bc. The clk_core_out port (commit
80f3e3f, the second review's S5) is the one RTL change before release 1.0,
and release 1.1's patch in eco/ the one after it. The outline is fixed in
flow/floorplan.tcl at the frozen die of 2,465.19 x 1,766.565 um and core of
2,444.90 x 1,743.52 um.

Closed: the specification's peak detection, step 1, now says that a run is
examined from its first sample, as the RTL and the model do, and the bench
case early_burst (a burst found at n1 = 255 of a second run, whose replay
starts in words that the first run wrote) matches the model beat for beat
in the bench of both configurations; every sign-off check of release 1.0 (runs 15 and 20); the four-state
netlist simulation with flops starting unknown (release 1.1, run 20); the
latency checks without flop initialization on the 1.1 netlist; the own
checks' time-outs (run 17); the clock tree, the forwarded clock clk_core_out
and the mode switch at ss, tt and ff; the frozen outline; the hand-off views;
and one `make signoff` from an empty build folder over both databases.

Open:

- Release 1.1 (tag v1.1) is not signed off: its equiv item was a `tool:`
  row, which release 1.2's cone copy replaces (above).
- At 10 dB SNR 83% of quarter-chip starts settle within 1/16 chip by chip
  320 (99.8% at 15 dB); no loop gain setting modelled does better (run 09,
  signoff/pending). The sign-off has no check on this item, so it does not
  change the verdict.
- Release 1.2 (above): the candidate of run 24 misses setup by 3.679 ns at
  ss in the copied cones and has 131 pins over the slew limit there, so
  its sign-off fails on slack and electrical; no form of the cone stage
  tried in run 24 both met timing on its estimates and routed. No release
  build of 1.2 and no `make signoff` from an empty folder over it has run.
- One mutant survives: a timing-loop cost bit whose change cancels in the
  error term (equivalent, not proved by the tool in time).
- 634 of the rtl check's compare points on release 1.0 rest on 20,000 random
  cycles rather than a proof.
- The SRAMs have a typical timing view only: every path through them is an
  estimate at ss and ff, and their power is the 5 mW each that the
  sign-off's workload adds.
- The statement of work counts seven SRAMs; with one lane the block has six
  (doc/plan.rst gives the cell counts).
- The four-state check runs one case (gap_smallest). Its list of registers
  unknown at the first replay start shows the detector history as the only
  source for that stimulus, not for every input (run 18).

## Hand-off views

Release 1.1's views (run 20) were built under `build/flow/brx_history_clear/`,
where `make views` now builds those of the release 1.2 candidate, and release
1.0's are under `build/flow/brx/`. `make views` builds both, each timing view in
an openroad session of its own with one corner loaded. The timing models are
written without the SDC's input driving cells, which the SDC views carry.
Sizes are run 20's. None is committed.

| View | Path | Size (bytes) |
|---|---|---|
| GDS with the SRAM layouts | `final.gds` | 114,330,984 |
| SPEF at ss (max RC), tt (nominal), ff (min RC) | `final_ss.spef`, `final_tt.spef`, `final_ff.spef` | 77,082,050; 76,467,561; 75,876,453 |
| SDF at ss, tt, ff | `final_ss.sdf`, `final_tt.sdf`, `final_ff.sdf` | 34,222,227; 34,222,227; 34,222,255 |
| LEF abstract (met5 straps as VDD/VSS pins) | `views/brx.lef` | 38,168 |
| Netlist | `views/brx.v` | 24,254,609 |
| Netlist with supply pins | `views/brx_power.v` | 45,919,959 |
| Liberty, wideband at ss, tt, ff | `views/brx_wideband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,096; 173,096; 173,099 |
| Liberty, narrowband at ss, tt, ff | `views/brx_narrowband_ss.lib`, `_tt.lib`, `_ff.lib` | 173,172; 173,172; 173,175 |
| Liberty, shift at ss, ff | `views/brx_shift_ss.lib`, `_ff.lib` | 176,807; 176,811 |
| SDC as read, wideband at ss, tt, ff | `views/brx_wideband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 77,675; 79,713; 78,733 |
| SDC as read, narrowband at ss, tt, ff | `views/brx_narrowband_ss.sdc`, `_tt.sdc`, `_ff.sdc` | 77,788; 79,826; 78,846 |
| SDC as read, shift at ss, ff | `views/brx_shift_ss.sdc`, `_ff.sdc` | 22,974; 23,070 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses Yosys (with read_slang
built in), OpenROAD (with OpenRCX for extraction), KLayout (the GDS stream
and the picture), Verilator, Icarus Verilog, GNU patch, Python 3 with NumPy,
and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd, sky130_sram_macros and
the OpenRCX rules of libs.tech/openlane). No package is installed from a
registry.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff` for brx, and lock, design and bench for the ECO's configuration on the patched RTL; the own checks on RTL; the flow through global placement with its constraint and floorplan checks; and `signoff run --early` on the placed database |
| `make route` | synthesis to release 1.0's routed, filled and repaired database, its GDS, and SPEF and SDF at ss, tt and ff |
| `make eco-route` | the ECO stages on the 1.0 database (clear gates, cone copy, route, antenna repair, fill), its GDS, SPEF and SDF, and timing reports; the release 1.2 candidate |
| `make eco-rtl`, `make eco-synth` | the patched RTL copy under build/eco/rtl, and its synthesis (the equiv reference) |
| `make views` | the hand-off views of both releases |
| `make -j4 signoff` | both sign-off configurations and both sets of own checks (scripts/final_checks.sh, with ECO=1 for the history-clear ECO); fails if any fails; outside CI |
| `make picture` | the layout picture of release 1.1 |
| `scripts/four_state_check.sh` | the four-state simulation of a netlist (`NETLIST=...`) with flops starting unknown |
| `scripts/mode_switch_record.sh` | the top-level bench's mode_switch case on the routed netlist with one corner's SDF (`CORNER=ss`, `tt` or `ff`); about 25 minutes a corner |
| `python3 model/make_cases.py` | writes the bench cases in tests/cases/ from the reference model |
| `python3 model/checks.py` | the model's checks of the review findings R1, R4, R6 and R12 |

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of one of its inputs changes. Times are
those of this machine (15 cores): `make -j4 signoff` took 1 hour 48 minutes
from an empty folder (run 20), and `.ci/run` took 15.9 minutes from a clean
checkout of commit caed41d with an empty HOME (10.5 minutes on commit
72178c1, beside run 20). A slower
machine of the same kind took 4 hours 17 minutes for release 1.0's
`make signoff` (run 17).
