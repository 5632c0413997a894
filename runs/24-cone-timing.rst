Run 24: the 1.2 candidate's sign-off fails on the copied cones' timing
======================================================================

This run closed the antenna stage of the cone copy, built the whole 1.2
candidate in the development build folder and ran its sign-off, which failed
on the copied cones' setup and slew. It then traced the miss to the cone
stage's timing estimate and tried forms of the cone stage that repair on the
global routes. The trials ran in scratch folders, each from the ECO place
database of run 23 (byte for byte the development build's) with a scratch
copy of the scripts; the development build ran ``make`` in the project's
checkout.

The antenna stage
-----------------

In trial F of run 23 the antenna stage's second round routed the cones'
whole region again for two diodes; its route ended clean after 18 passes,
and one of its rerouted nets then broke the rule (cone041287, met3 side area
ratio 403 against 400), so a third round began. Commit 1d8105a makes the
later rounds route again only the new diodes' nets and the nets of the cells
within 5 um of them. Trial G ran that eco/antenna.tcl on trial F's route
database (whose cone stage, run again from the committed eco/cone.tcl, gave
a cone database byte for byte trial F's):

.. table:: Antenna stage, trial G

   =====  ====  ==========  ======  ===============  ============================================
   Round  Nets  Fill gone   Diodes  Nets rerouted    Router's violations after each pass
   =====  ====  ==========  ======  ===============  ============================================
   1      17    380         29      2,023 (region)   1,624, 1,017, 791, 319, 179, 107, 84, 66, 66, 0
   2      2     71          2       18               72, 52, 47, 44, 44, 0
   =====  ====  ==========  ======  ===============  ============================================

The check then found no net over the rule. The stage took 20 minutes on six
threads.

The 1.2 candidate's sign-off
----------------------------

The development build took trial F's cone and route databases and trial G's
antenna database (their stage inputs hashed as ``make`` hashes them) and ran
``make eco-views``: fill (5,017 fill cells added), GDS, extraction at ss, tt
and ff, timing reports and views. ``signoff run
signoff/brx_history_clear.toml --record`` on it, with the goals of commit
87b9c4d::

    SIGNOFF FAIL brx_history_clear (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, record

Everything else passed, among them equiv (6 of 6 items: every register
decided on the finished database), frozen (7 of 7, with the 729 removed
cells under except), antenna, routing, drc, lvs, faults (the fault
history_clear_dropped caught) and goals. The goals' figures: 916 cells
added, 729 removed, 2,739 nets rerouted, 0 resized, 0 moved. The 916 are the
82 cells of eco/place.tcl and the 834 of eco/cone.tcl; the check counts none
of the 31 diodes. The figures that ``--record`` wrote to runs/signoff.csv
were not kept, since the database failed.

The two failures:

- slack: setup -3.679 ns (wideband, ss), from
  u_timing_loop.gen_part[1].u0[6]_reg to scaled[5]_reg; all 12 scaled
  registers miss, by 32.04 ns in all. The other modes and corners equal
  release 1.1's (wideband +2.641 ns at tt, +3.089 at ff; narrowband and
  shift unchanged; hold +0.073 ns at worst).
- electrical: 131 pins over the 1 ns slew limit at ss in each mode, the worst
  cone108365/A at 1.756 ns, and cone108363/Y at 74.88 fF against 63.18.

The copied cones' registers on this database (scripts/cone_paths.tcl, the
flow's extraction, which gave the same -3.68 ns as the sign-off):

.. table:: u_timing_loop.gen_part[1].scaled, 1.2 candidate of run 24 (ns)

   =====================  ===============================  =============================
   Check                  Worst                            Range over the 12 registers
   =====================  ===============================  =============================
   setup, wideband, ss    -3.68 (scaled[5], from u0[6])    -3.68 to -1.95
   hold, wideband, ff     +0.38 (scaled[9])                +0.38 to +0.60
   =====================  ===============================  =============================

Release 1.0 had +2.27 ns of setup and +0.27 ns of hold on these registers
(run 23).

Why the cones miss
------------------

The cone stage repairs the new cells on placement estimates, which gave the
cones +0.26 ns at ss. The worst routed path has 30 levels of gates. Its net
cone042002 (cone108363/Y to cone108365/A) has 95 um between its pins and
was routed over 342 um, round the crowded region, at 74.9 fF. Its global
route already took that way: the cone database's guides for that net
spanned 90 by 145 um. Over the 771 cone nets of over 10 um the extracted
capacitance is 1.39 times the placement estimate at the median, 1.81 at the
90th percentile and 5.1 at most. A fit over the 678 cone nets of over 20 um of
routed length gives 0.225, 0.171, 0.254 and 0.193 fF/um on met1 to met4, where
estimate_parasitics takes about half as much from the technology LEF for
global routes: on the cone database, the global routes with the LEF's
figures gave the cones +1.13 ns, and with the fitted figures -5.11 ns.

Trials of the cone stage
------------------------

.. table:: Trials of the cone stage (from the ECO place database)

   =====  =======================================================  ===========================================================
   Trial  Change                                                   Result
   =====  =======================================================  ===========================================================
   I      after the global route, the fitted layer figures and a   repair_timing stopped the stage: RSZ-0074, no tree from the
          second repair on global-route parasitics                 global routes for the held net u0[5], whose route no longer
                                                                   reached a resized load
   I2     the same, setup repair sizing only (no buffering or      cones +0.06 ns on global routes inside the repair, -0.21
          cloning)                                                 after legalization and a new global route; 323 cells
                                                                   resized, 10 buffers; the copied cells' area grew from 4,633
                                                                   to 6,161 um2, and 131 of the 179 squares with copied cells
                                                                   were over 40% full (107 of 174 in trial F)
   I3     I2 with -critical_nets_percentage 20 on both global      the same figures as I2
          routes
   I5     I2's repair in two rounds                                +0.20 ns on global routes; 845 cells added, 6,349 um2
   J      the cells placed by global_placement (density 0.5, the   -12.29 ns before repair, +0.29 after it on placement
          existing cells fixed) in place of the spreading          estimates; the region grew to 280 by 331 um; not routed
   K      placement repair with the wire figures 1.8 times the     -0.77 ns after repair (placement estimates); the repair
          settings'                                                spent itself on other paths, which the larger figures made
                                                                   miss; stopped
   M      every net without wires reconnected inside the           the global router still routed the same 879 nets; no
          incremental global route, to route them again            change
   P      I5 with squares at most 30% full                         +0.04 ns on global routes; 854 cells added, 7,511 um2
   R      I5 with the new cells of squares over 40% full moved     round 2 began at -5.53 ns and ended at -3.44: the largest
          out before each legalization, the largest first          cells moved were the sized cells of the worst paths
   R2     R with the cells of most slack moved first, none of      -0.01 ns on global routes; 845 cells added, 6,381 um2,
          under 1.0 ns (65 and 37 cells moved)                     127 of 193 squares over 40% full
   R3     R2 with a reserve of 0.5 ns                              -1.65 ns on global routes; not routed
   S      R with squares up to 45% full                            legalization failed (DPL-0036)
   U      the guides of every net without wires cleared, so that   the global router routed the same 879 nets and left 1,613
          the global router would route them again                 without guides; stopped
   Z      trial F with the global routing reserve of met2 to met4  global wire length 77,970 um against 85,980; cones -3.22
          lowered (met1 0.45, met2 0.15, met3 and met4 0)          ns on global routes (fitted figures) against -5.11
   Z2     the same with met1 0.30 and met2 0                       74,547 um; -2.46 ns on global routes
   ZR     R2 with Z's reserve                                      +0.17 ns on global routes; 6,236 um2
   A1     Z2's reserve, and on global routes only repair_design    -1.83 ns on global routes; 5,301 um2
          with margins of 40% (no setup repair)
   A2     R2 with Z2's reserve                                     +0.15 ns on global routes; 5,953 um2
   J2     J with a timing-driven placement at a density of 0.6     the placer's timing-driven step ran its own repair over the
                                                                   whole design (66,659 endpoints, buffers added on existing
                                                                   nets); stopped after 15 minutes, before it saved anything
   =====  =======================================================  ===========================================================


Each trial's patch to eco/cone.tcl of commit 87b9c4d is in runs/24-trials/
(``git apply``); the squares are counted as in run 23, each cell in the square
of its lower left corner, so a square can read over 100%.

Routes of the trials
--------------------

eco/route.tcl of commit 87b9c4d on each trial's cone database, six threads.
Violations are the router's count after each pass.

.. table:: Routes of the trials

   =====  ==========================================================================  ===============================
   Trial  Violations                                                                  End
   =====  ==========================================================================  ===============================
   F      2,164, 1,261, 999, 281, 166, 33, 4, 4, 0 (run 23)                           clean after 9 passes
   I2     3,161, 2,148, 1,984, 1,099, 832 ... 201, 107, 47, 43, 43, 43, 43 after 24;   stopped in route round 2
          route round 1 from 630 to 43, route round 2 at 43
   I5     3,082, 2,153, 1,986, 1,011, 848 ... 98, 75, 75, 41, 41, 41 after 24; route   stopped
          round 1 from 732 to 585 after 4
   R2     3,605, 2,645, 2,083, 1,220, 908, 738, 725, 718, 568, 564, 453, 392, 282      stopped after 13 passes
   Z      2,679, 1,573, 1,441, 734, 699, 661, 612, 528 ... 187, 165, 165, 118, 118    stopped in route round 1
          after 24; route round 1 began at 690
   A1     5,259, 4,272, 3,627                                                         stopped after 3 passes
   A2     5,578, 4,222, 3,641                                                         stopped after 3 passes
   =====  ==========================================================================  ===============================

Trials R2 and I5 were then routed once more with the route stage's first
detailed route alone (24 passes, runs/24-trials/route_any.tcl, which writes
the database whatever the router leaves), and their route databases
extracted by the flow and read by scripts/cone_paths.tcl
(runs/24-trials/route_timing.sh), to measure the sized forms' timing:

.. table:: Sized trials after 24 passes (flow extraction, ns)

   =====  ==========  =========================  =========================  ==============
   Trial  Markers     Cones' setup at ss         Estimate on global routes  Hold at ff
   =====  ==========  =========================  =========================  ==============
   R2     34          -0.18 (scaled[10], [11])   -0.01                      +0.37
   I5     41          0.00 (scaled[10])          +0.20                      +0.36
   =====  ==========  =========================  =========================  ==============

R2's 34 markers (28 shorts, 6 spacing errors) lie in the squares from
(1,510, 970) to (1,530, 1,000) um. The markers that trial I2's first 24 passes left (43: 38 shorts and 5
spacing errors, on met1 and met2, between nets of the copied cells) lie in
the squares from (1,510, 980) to (1,530, 1,000) um, the densest column of
the cones, where run 23's markers lay too.

The release build
-----------------

``make -j4 signoff`` started at 23:12 in a clean clone of commit 87b9c4d
with an empty build folder, to build the in-square form with the antenna
stage of commit 1d8105a. It was stopped at 23:24, during the 1.0 database's
detailed route, once the cone paths of the development candidate showed
the miss, since its ECO sign-off would fail on the same figures. No release
build of 1.2 has run.

The own checks on the candidate
-------------------------------

``FLOW=build/flow/brx_history_clear ECO=1 scripts/final_checks.sh`` on the
candidate of the development build passed every check (exit 0): scan flush
(1,136 shift cycles), reset unknowns, the mode switch at ss, tt and ff
(5.36 cycles of clk_nb at ss), Doppler latency (48 cycles) and loop latency
(9 cycles) with flops starting unknown, four-state (0 unknown of 163,713
observations, 600 of 600 beats, 2,101 flops unknown at the first replay
start), the clock tree in both functional modes at ss, tt and ff
(insertion 3.193 ns and skew 0.372 ns at ss, wideband) and the floorplan.
They passed with the cones missing setup at ss; whether the mode switch's
gate-level runs with ss delays exercise the scaled registers' paths was not
read.

What follows
------------

A cone stage that meets setup has to see the routed wires before the route
and keep the copied cells' area and density near what the router closed in
trial F (4,633 um2 of copied cells, squares with copied cells 44% full on
average). Two figures bound the next step:

- The sized forms meet setup, or nearly, once routed: I5 at 0.00 ns and
  R2 at -0.18 ns after 24 passes, against +0.20 and -0.01 ns on global
  routes with the fitted figures, so the estimate read about 0.2 ns
  better than the extraction. On trial F's unsized form it read 1.43 ns
  worse (-5.11 against -3.68 ns, after the antenna stage had routed the
  region again), 0.68 ns of it in the capture clock's arrival (required
  time 13.70 against 14.38 ns). A setup margin of 0.5 ns in place of 0.3
  on global routes would cover the 0.2 ns.
- What stops the sized forms is the route: every form that grew the copied
  cells' area by more than a tenth, or lowered the global routing reserve,
  started the detailed route with more violations than trial F (2,164)
  and stalled at 34 to 43 markers in the cones' densest column, from
  (1,510, 970) to (1,530, 1,000) um. The next step is relief of that
  column, for I5's form.

Not tried to the end: a timing-driven global placement of the copied cells
alone that leaves the existing nets alone (trial J2 stopped in the placer's
own repair). Not tried: placing the cells of each worst path beside each
other before the spreading; and taking up the wires of every net that crosses the cones'
region, not only of those with a cell in it, so that the router has the
region's tracks for the cones.
