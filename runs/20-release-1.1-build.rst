Run 20: release 1.1 build from an empty folder
==============================================

``make -j4 signoff`` ran in a clean clone of commit e1861c0 with an empty
build folder: synthesis to the 1.0 final database and its views, the patched
RTL's synthesis, the three ECO stages on the 1.0 database, the ECO's GDS,
SPEF and SDF at ss, tt and ff and its views, then ``signoff run
signoff/brx.toml``, ``signoff run signoff/brx_history_clear.toml`` and
scripts/final_checks.sh on each database (ECO=1 for release 1.1). It took
1 hour 48 minutes (6,460 s) on 15 cores of this machine, with a CI run beside it for its first
ten minutes.

.. table:: Stages

   ===========================================  ========  =============================================
   Stage                                        Finished  Result
   ===========================================  ========  =============================================
   1.0 synthesis (started 07:47:32)             07:48     byte for byte run 15's synth.v
   1.0 stages to the filled database            08:18     every database byte for byte run 15's
   1.0 ECO on the extraction (final database)   08:38     final.odb byte for byte run 15's
   1.0 GDS, SPEF, SDF and views                 08:41
   1.1 place (gates, start buffers, global rt.) 08:40     82 cells, 128 fill cells removed, 504 nets
   1.1 route (detailed, eight threads)          08:45     0 violations, no antenna violation
   1.1 fill and final database                  08:46     144 fill cells; final.odb byte for byte run 19's
   1.1 GDS, SPEF, SDF and views                 08:51
   own checks, 1.0                              08:59     every check passes
   sign-off, 1.0                                09:15     SIGNOFF PASS
   own checks, 1.1                              09:21     every check passes
   sign-off, 1.1                                09:35     SIGNOFF OPEN (equiv, tool row)
   ===========================================  ========  =============================================

Verdicts
--------

Release 1.0 (signoff/brx.toml)::

    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 (signoff/brx_history_clear.toml)::

    SIGNOFF OPEN brx_history_clear (not signed off): 31 passed; open: equiv; not applicable: rebuilt, levels

The one failing item of release 1.1 is equiv's registers item, which is the
tool row of signoff/pending (run 19): 12 of 7,740 registers, the bits of
u_timing_loop.gen_part[1].scaled, stay undecided against the resynthesized
patched RTL. Its stand-in, scripts/eco_netlist_check.py in the own checks,
passes: 82 cells added (80 and2b_1, one buf_6, one buf_16), none removed,
80 allowed pin changes (the history registers' D pins), and the 24 scaled
cones identical cell for cell to release 1.0's.

Both sets of own checks passed every check. For release 1.1 these are the
scan flush through the eight chains, the reset unknowns, the mode switch at
ss, tt and ff, the Doppler latency (48 cycles) and the loop latency (9
cycles) with the flops starting unknown, the four-state check, the netlist
comparison, the clock tree in both modes at ss, tt and ff, and the
floorplan.

.. table:: Four-state check, gap_smallest with flops starting unknown

   ===================  =======  ==================================================
   Netlist              Verdict  Figures
   ===================  =======  ==================================================
   release 1.0 routed   FAIL     169,038 unknown of 401,669 observations, 5 of 600 beats (run 18)
   release 1.1 routed   PASS     0 unknown of 163,713 observations, 600 of 600 beats
   ===================  =======  ==================================================

The target exited 0, since the one item that is not met stands in the
pending list. Under ``make -j4`` the own checks shared the machine with both
sign-off runs, and their simulations took two to three times as long as
alone (run 17): the Doppler cases 154 to 459 s against bounds of 1,200 and
1,800 s, the four-state case 258 s against 900 s.

Frozen check and counts
-----------------------

The frozen check of release 1.1 against the 1.0 final database passes with
no exception: placement (0 changes), clock_tree, ports, pins, pin_order and
outline. Its figures are cells_added 82 (goal 82), cells_removed 0 (goal 0),
cells_resized 0, cells_moved 0 and nets_rerouted 421 (goal 504). The goals
come from the ECO's own count: 80 clear gates and the start net's two
buffers, and the 504 nets whose wires eco/place.tcl removes (those of the new
cells and of every cell within 5 um of them). The 128 fill cells removed and
the 144 added are counted by eco/place.tcl and eco/fill.tcl; the frozen
check compares no fill cell.

Timing
------

Slack in ns, the sign-off's, equal in both releases to the picosecond:

.. table:: Setup and hold slack of release 1.1 (ns)

   ==========  ======  ======  ======  ======  ======  ======
   Mode        Setup                   Hold
   ----------  ----------------------  ----------------------
   \           ss      tt      ff      ss      tt      ff
   ==========  ======  ======  ======  ======  ======  ======
   wideband    +0.163  +2.641  +3.089  +0.430  +0.194  +0.094
   narrowband  +3.964  +4.981  +5.261  +0.430  +0.194  +0.094
   shift       +3.922  +7.918  +9.469  +0.329  +0.157  +0.073
   ==========  ======  ======  ======  ======  ======  ======

The worst path of each mode is the one of release 1.0 (run 19 compares them).
The mixer product u_mixer.sine[3]_reg to re_sin[0][21]_reg stays the worst
wideband path at +0.163 ns, and the valid mask path from
u_timing_loop.earlier_valid[3]_reg to real_second[18]_reg, which the clear
leaves alone, has +0.264 ns (+0.197 ns in release 1.0). Other release 1.1
figures: 90.19 mW, IR drop 8.79 mV (0.49%), 75,346 placed cells, cell area
549,286 um2, wire 2.553 m, clock pin slew 135.6 ps at tt.

Not covered
-----------

The mode-switch record of the top-level bench is not part of ``make
signoff``. It ran afterwards on this build's release 1.1 netlist (run 21).
