Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now
in the specification and the test or run that covers it. A row stays open
until that test or run has passed. R10 is open: its script ran on the routed
database and reports skew and insertion over their limits at ss. S5 has no
cover yet. Every other cover has passed, in CI, in the sign-off or in the
run record it names.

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
       at ss, tt and ff (scripts/final_checks.sh): shortest clk_core phase
       6.031 ns (tt), switch 5.45 cycles of clk_nb at most.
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
     - clock tree runs 05, 07 and 08 and the skew and insertion script on
       the routed database at ss and ff in both modes. Open: at ss the
       insertion is 4.28 ns and the skew 0.93 ns; ff passes (1.58 ns,
       0.36 ns).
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
     - Open. The interface specification states that the neighbours clock
       the west and east ports from the selected source; a forwarded clock
       port is not yet in the design.
     - none yet
   * - S6
     - Scan capture has unchecked hold paths between the aclk and clk_core
       trees.
     - major
     - The shift mode's view, with scan_clk on both trees, times these
       paths too; they are repaired for hold after the clock tree in a
       session of their own (flow/capture_hold.tcl).
     - run 05 (144 endpoints, worst -0.46 ns, before the repair); the
       sign-off's shift mode holds them at every corner (run 08).
