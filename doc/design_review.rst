Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now
in the specification and the test or run that covers it. A row stays open
until that test or run has passed. Every cover has passed, in CI, in the
sign-off or in the run record it names. R2 and C5 failed on run 11, where the
mux drove the new tree's four root buffers, and pass on run 14 and on run 15,
the release build from an empty folder, whose routed database is byte for
byte run 14's. The fourth review's covers passed in run 20, the release 1.1
build, in which the ECO's sign-off ended open on one tool row (equiv) that
none of these covers depends on.

Release 1.0 keeps the timing loop's detector history (earlier_i and
earlier_q) without a reset or clear. In a four-state simulation of its
netlist the gates of the valid mask pass the unknown on, and the replay and
the soft chips go unknown at the first burst (run 18). Release 1.1 clears the
history on the loop's start as a functional ECO on the 1.0 database. The
fourth review below covers that ECO.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A +40 kHz burst came out of the mixer at +80 kHz, because F was
       negated and the mixer applied exp(-j phi) as well. A plain
       16-iteration CORDIC reaches only 99.9 degrees.
     - critical
     - F is the offset itself, the mixer applies exp(-j phi) once, and the
       CORDIC has a quadrant pre-rotation.
     - model check R1 (residual phase slope and sign of F at +-40 and
       +-150 kHz wideband, +-90 kHz narrowband); bench runs workload and
       narrowband compare rx_doppler and every chip with the model.
   * - R2
     - clk_wb's 6.098 ns low phase lost 0.47 ns in an or2 and a mux2 at ss,
       because both fall slower than they rise.
     - critical
     - Inverting root (nor2 of the gated clocks, mux2i test mux, clock
       inverter on scan_clk) with a 90 ps duty budget.
     - mode-switch simulation of the RTL, and of the routed netlist with SDF
       at ss, tt and ff (scripts/final_checks.sh): runs 14 and 15 give
       6.079 ns at ss and 6.084 ns at tt at the mux output, switch 5.39
       cycles of clk_nb at most; the top-level bench's run 16 on run 15's
       netlist passes at all three corners. Run 11 gave 5.978 ns at ss,
       with four root buffers on the mux.
   * - R3
     - An aresetn pulse reset enable and clock select in mid-burst. An
       rst_n during a window write left BVALID low for ever.
     - critical
     - aresetn resets only the AXI channels, a core-ready flag gates every
       access with SLVERR, a waiting access completes with SLVERR, either
       reset clears both halves of the window handshake.
     - bench runs reset_axi and reset_core.
   * - R4
     - A strobe a quarter chip early gives e > 0, and W = W0 + v moved the
       strobes earlier still, onto the chip transition.
     - major
     - W = W0 - v.
     - model check R4 (quarter chip early and late, 100 ppm, settling
       within 1/16 chip); bench run timing.
   * - R5
     - The 64-cycle Doppler latency was counted from the close of the
       segment 2 window, up to 17 cycles after the peak.
     - major
     - Counted from the lane's presentation of the second peak; the
       estimator restarts on every new maximum; reciprocal table instead of
       a divider.
     - scripts/doppler_latency_check.sh: second peak on the first, middle
       and last window sample, GAP_CHIPS 0 and 14, both modes; 48 cycles
       against 64. scripts/loop_latency_check.sh for the loop's 9-cycle
       bound.
   * - R6
     - A noise crossing 8 samples ahead held n1 while the true peak fell
       outside the search, and the burst was paired with noise.
     - major
     - The segment 1 search runs until the segment 2 window opens, a larger
       peak replaces the held one, unequal pairs are rejected.
     - model check R6 and bench run noise (spikes 8, 12 and 100 samples
       ahead).
   * - R7
     - A 700-cycle gap in ddc_valid let the replay pass the write pointer and
       send about 100 stale words.
     - major
     - The replay holds while its read address equals the last address
       written.
     - bench run gaps (700-cycle gap in mid-replay and single-cycle gaps).
   * - R8
     - Port 0's west-edge pins and port 1's tie pins were unreachable with
       macros flush with the core edge.
     - major
     - Macro rows 20 um inside the core edges with tie cells in the strip,
       no soft blockage on the west side of a channel.
     - floorplan check (no macro input pin without a net), global routing
       without overflow (run 05), detailed routing without violations and
       LVS passing in the sign-off (runs 07 and 08).
   * - R9
     - With LANES = 3 an eighth SRAM does not fit the south row.
     - major
     - Three-lane arrangement given in the plan.
     - run record 03 (first synthesis: 46,843 cells with two lanes,
       38,685 with one, so LANES = 1 and six SRAMs); the floorplan check
       counts the SRAMs against LANES.
   * - R10
     - Root, trunk, branch and gate came to 3.1 to 3.2 ns of the 3.5 ns
       insertion limit with no budget.
     - major
     - Budget of 0.75 ns root, 1.5 ns trunk, 1.0 ns branches.
     - clock tree runs 05, 07, 08, 10 and 11 and the skew and insertion
       script on the routed database at ss, tt and ff in both modes: runs
       14 and 15 give 3.191 ns and 0.370 ns at ss, run 11 3.285 ns and
       0.384 ns (run 08: 4.28 ns and 0.93 ns).
   * - R11
     - Stage and SRAM read budgets were about 0.8 ns optimistic.
     - minor
     - 9.8 ns stage (seven full-adder levels), 9.4 ns into a gate enable,
       4.2 ns after the falling edge.
     - placed timing at ss with scan flops, gates and derates; worst path
       of each unit in the run record.
   * - R12
     - The plan gave the zero-mean detector spacing as half a chip.
     - minor
     - Corrected to a whole chip.
     - model S-curve table at half-chip and one-chip spacing.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - With banks selected by address[10:9], a lag of 1,600 samples put the
       read and the write in one bank after the write wrapped, so the read
       waited on every cycle and the 8-sample rule ended a healthy burst.
     - major
     - Banks are selected by address[1:0], so one wait cycle separates the
       two pointers at any lag.
     - bench run overflow (a lag of about 1,600 recovered without error).
   * - S2
     - A queued burst could be replayed after its samples were overwritten,
       with a valid Doppler word and no error.
     - major
     - Every queued start address is checked against the write pointer; an
       expired descriptor gives one error beat and an overflow count.
     - bench run overflow.
   * - S3
     - A noise crossing one sync period ahead of a burst ended the segment 1
       search, so the burst's own first peak was paired with noise and lost.
     - major
     - The alternate search runs through the segment 2 window in every lane
       and its peak becomes segment 1 when the pair fails.
     - model case and bench run noise (same lane and other lane, GAP_CHIPS
       0).
   * - S4
     - An asynchronous aresetn clear of the AXI write flops could corrupt
       configuration registers and SRAM inputs that stay live.
     - major
     - Both resets are synchronized on both edges into aclk and act there as
       synchronous clears; SRAM pin flops take a synchronous clear.
     - bench runs reset_axi and reset_core; crossings check of the
       sign-off.
   * - S5
     - The neighbours have no clock that matches clk_core in phase or
       during a switch.
     - major
     - clk_core_out forwards clk_core from an inverter pair beside the mux
       and a clock buffer at the port, as a generated clock in each
       functional SDC (commit 80f3e3f).
     - bench runs mode_switch and reset_core with the neighbours' models on
       clk_core_out; the latency table of the integration notes (run 15);
       the top-level bench's mode-switch record on the routed netlist (run
       16: no soft chip lost or repeated at ss, tt or ff); the third
       review's C3 to C5.
   * - S6
     - Scan capture has unchecked hold paths between the aclk and clk_core
       trees.
     - major
     - The shift mode's view, with scan_clk on both trees, times these
       paths too; they are repaired for hold after the clock tree in a
       session of their own (flow/capture_hold.tcl).
     - run 05 (144 endpoints, worst -0.46 ns, before the repair); the
       sign-off's shift mode holds them at every corner (run 08).

Third review
------------

The cases below came from reading the plan's clock tree and clk_core_out
before they were built; nothing had been run. Figures marked run 11 come from
the full build of the final commit (runs/11-closure-build.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The centroid trunk as first written cannot meet 3.5 ns: a root under
       the north pins cannot drive 860 um alone, and one centroid buffer
       driving eight taps carries 0.6 to 0.83 pF.
     - major
     - The stage budget at each stage's real load showed it before the
       build (3.48 ns at placement, root 1.09 ns). The tree is built in five
       levels below the mux: four root buffers beside it, 24 clkinv_16
       drops beside the root weighted by distance, 40 clkinv_16 taps and
       the leaves, and taps are balanced on the routed extraction.
     - stage budget in the specification (Timing budgets); run 10 (3.19 ns
       on the routed extraction before balance); own insertion script:
       3.285 ns at ss in run 11, 3.191 ns at ss, 1.843 ns at tt and
       1.240 ns at ff in run 14 (wideband).
   * - C2
     - The window's single clock gate (about 2,024 flops) cannot drive the
       leaf level, so window flops get one stage more than free flops.
     - major
     - The gate is cloned into leaf gates of at most 12 flops within
       150 um (269 for the window, 38 for the lane's sign gate), each
       driving its flops as a leaf buffer would. Gates of 250 to 300 flops
       need a buffer below them, which put the window flops 0.4 ns late
       (run 10, form 1).
     - own skew script at ss in both modes with the window flops reported
       as a group: run 14 gives a skew of 0.370 ns at ss, the window's
       flops at 2.866 to 3.148 ns within 2.821 to 3.191 ns (run 11:
       0.384 ns).
   * - C3
     - In narrowband with traffic, rst_n alone switches clk_core and
       clk_core_out to clk_wb, so neighbours that were not reset are clocked
       67% fast.
     - major
     - The specification states that rst_n returns both clocks to clk_wb
       glitch-free and that the neighbours share rst_n.
     - bench run reset_core: rst_n falls in a narrowband high phase under
       traffic; clk_core_out shows 1,626 periods of 20.345 ns before, 58 of
       12.195 ns during (one longer, up to 44.4 ns) and 180 after, shortest
       phase 6.098 ns. A copy of the mux that enables the wideband gate at
       once in reset fails it (a 1.686 ns low phase).
   * - C4
     - at_mean_arrival picks the register nearest the mean of all clk_core
       registers, and port registers may sit 300 ps from it, so a tree
       matched to the east port registers could take 0.3 ns from the
       despreader.
     - minor
     - The integration notes give the latency from clk_core_out to that
       register, with the earliest and latest west and east port registers
       beside it.
     - latency table at ss, tt and ff from the routed database (make
       views), runs 14 and 15: 1.594 ns at ss to the reference register, west port
       registers 1.463 to 1.616 ns, east 1.559 to 1.756 ns; 0.943 ns at
       tt and 0.655 ns at ff.
   * - C5
     - A non-inverting buffer on clk_core_out that falls 43 ps slower than
       it rises would leave a 5.99 ns low phase at the port.
     - minor
     - The port buffer is a clkbuf_4, whose rise and fall match, behind the
       inverter pair; the shortest phase is measured at the port.
     - mode-switch check at ss, tt and ff on the routed netlist with SDF,
       at the mux output and at clk_core_out. The check stops on a netlist
       without the port and fails on a skewed SDF. Runs 14 and 15 give
       6.064 ns at the port at ss and tt; run 11 gave 5.862 ns at ss, when the mux
       drove 46 fF (R2).

Fourth review
-------------

The cases below came from reading the plan's section on release 1.1 before
the ECO was written; nothing had been run. E6 was answered by running the
lock check. Figures marked run 20 come from the release 1.1 build
(runs/20-release-1.1-build.rst), and run 19 is the ECO's first build on
run 15's database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The 1.0 final database is filled, so the clear gates find no free
       site. Removing and refilling the whole block would change about
       100,000 fill cells, which no bound taken from an 80-gate change
       allows.
     - major
     - eco/place.tcl removes, for each new cell, only the fill cells of
       the nearest run wide enough for it, in the same or a neighbouring
       row within 20 um, and eco/fill.tcl fills only the gaps that remain.
     - frozen check (placement, clock_tree, ports, pins, pin_order,
       outline) passes with no exception, and the goals bound cells added
       (82), removed (0) and nets rerouted (504). 128 fill cells removed
       and 144 added (runs 19 and 20). The sign-off's frozen check compares
       no fill cell, so the fill cells cannot be listed under except.
   * - E2
     - Running the 1.0 repair after the incremental route adds unrouted
       buffers, leaves resized pins off their wires and lets the legalizer
       move existing cells.
     - major
     - Every existing instance is locked and held from resizing, and every
       existing net from repair. The gates and the start buffer are placed
       and sized first, repair acts on the new nets alone (one buffer
       added, the start buffer sized to buf_6), and routing, extraction and
       timing follow with no repair.
     - routing, antenna, lvs and frozen checks pass, 0 DRC markers; 421
       nets rerouted (runs 19 and 20).
   * - E3
     - The two-state bench and its mutants cannot see the clear, because
       earlier_valid already masks the history.
     - major
     - A fault of the ECO's configuration drops the clear from the patch
       and resynthesizes, and the four-state check is its command.
     - faults check: history_clear_dropped is caught with FOURSTATE FAIL
       (runs 19 and 20).
   * - E4
     - Registers shown unknown in an output mark where the unknown spreads,
       not where it starts.
     - minor
     - Only registers unknown at the first replay start with neither reset
       nor clear, and read before they are written, are changed.
     - four-state check's list on the 1.0 netlist: 2,101 flops unknown at
       the first replay start; with the 80 history flops set to 0 there
       the run passes, so they are the only source for that stimulus
       (run 18).
   * - E5
     - After rst_n the write pointer starts at 0 and a replay starts its
       lead-in before segment 1, so a first burst within the lead-in
       replays never-written SRAM words.
     - minor
     - The interface specification (Soft chip port) states what those
       chips carry. The four-state check feeds 268 zero samples before its
       case.
     - four-state check on the 1.0 and 1.1 netlists (runs 18 and 20). The
       specification's peak detection, step 1, now says that a run is
       examined from n = 0, as the RTL and the model do, and the bench case
       early_burst (+test=gaps,early_burst) finds a burst at n1 = 255 of a
       second run and matches the model beat for beat (run 22).
   * - E6
     - The lock rule read as requiring a locked limits file of the ECO
       configuration's own name.
     - answered
     - None needed. The ECO's configuration includes the locked
       brx.limits.toml and has a name and build folder of its own.
     - lock check on signoff/brx_history_clear.toml passes (files: 0 of 1
       locked files missing or changed) in CI and in run 20.

Fifth review
------------

The cases below came from reading the plan's section on release 1.2, the
sign-off's notes on ECOs and run records 19 and 20 before the cone copy was
written; nothing had been run. Run 22 is the development build of the cone
copy on run 20's databases (runs/22-cone-copy-eco.rst), and run 23 the
trials that followed and the release build (runs/23-release-1.2-build.rst),
and run 24 the 1.2 candidate's sign-off in the development build and the
trials of the cone stage that followed it (runs/24-cone-timing.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The own netlist check that stood in for equiv fails any removed
       cell, allows only the clear gates and start buffers as new cells, and
       requires every scaled cone in release 1.0's form, so it fails the cone
       copy although both configurations can pass.
     - major
     - scripts/eco_netlist_check.py leaves the own checks in the change
       that takes the ``tool:`` row out of signoff/pending, once the ECO's
       equiv run decides every register.
     - done: equiv decided every register of the cone stage's netlist (6
       of 6 items, run 23, trial A), and commit 765af08 took the row out of
       signoff/pending and the check out of scripts/final_checks.sh
       together. On the finished 1.2 candidate (run 24, development build)
       equiv passed again, 6 of 6 items.
   * - F2
     - The new cones' nets never had the diodes that the flow adds at
       global route, and the ECO's route stage stopped on the first antenna
       violation.
     - major
     - eco/antenna.tcl, a stage between the route and the fill, runs up to
       three rounds of check, diodes, legalization with every other cell
       locked, and a route of the touched nets. Nothing is buffered or resized after routing, and the
       diodes count among the cells added.
     - done for the antenna stage: eco/antenna.tcl runs the rounds as a
       stage of its own, with the fill beside the reported nets' gates
       removed and a free site on either side of each diode, and stops on
       any route violation that remains; from commit 1d8105a a later round
       routes again only the new diodes' nets and their neighbours'. On the
       in-square form (trial G, run 24) the first round (17 nets, 29
       diodes, the region's 2,023 nets) ended clean after 10 passes and the
       second (2 nets, 2 diodes, 18 nets) after 6, and the check then found
       no net over the rule. The 1.2 candidate's antenna, routing, frozen,
       drc and lvs checks passed (run 24). The candidate missed setup in the
       copied cones (run 24), and the ECO was not completed: release 1.2 is
       a new layout from the RTL, which carries the clear (run 25), and the
       ECO stages run at commit 9f886c1, outside the build.
   * - F3
     - The frozen check compares the final layout with the 1.0 database, so
       goals set from the cone step's own count fail by the clear gates and
       start buffers.
     - minor
     - The goals on cells added, cells removed and nets rerouted are set
       from the whole ECO's count against the 1.0 database.
     - done for the in-square form: the goals (947 added, 729 removed,
       5,192 rerouted, commit 87b9c4d) are the sums of what every stage
       prints, the diodes and the antenna stage's nets included, and the
       candidate's goals check passed with 916 added, 729 removed and 2,739
       rerouted (run 24); the check counts none of the 31 diodes. The ECO
       configuration stays in signoff/ for commit 9f886c1, where its stages
       run; release 1.2's new layout has no frozen or goals check.
   * - F4
     - Deriving the registers to copy from an equiv run inside the build
       needs a sign-off run ahead of the ECO.
     - minor
     - eco/cone_registers.txt lists them, with the run whose equiv left
       them undecided (run 20), and the ECO's own equiv run shows whether
       the list is complete.
     - done: the ECO's own equiv run on the cone stage's netlist (trial A)
       decided every register (run 23), so the list is complete, and so did
       the run on the finished 1.2 candidate (run 24).
