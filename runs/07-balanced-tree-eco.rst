Run 07: balanced taps, repair on the extracted wires, second sign-off
=====================================================================

Runs: the flow of commit ad44189 in a build folder of its own, from the
placed database of run 05 (RTL before commit 700c2bc), then the sign-off on
its final.odb and final.gds (out folder build/signoff/pass2).

Clock tree. The per-tap spread of run 05 came from three sources: sinks
that hung one level above the leaves in trees of 30-sink clusters (0.55 to
0.7 ns within a tree), a west half spine that drove two taps and both gates
(0.37 pF, the west taps 0.3 ns late), and the tree builder's root buffer
beside every tap. The taps now split the sinks into four groups of equal
count (1,281 to 1,283), the gates take their own clkbuf_16 beside the root,
the tree builder clusters on its own, its buffer beside each tap is removed,
and the lane's sign gate, whose 128 flops clocked ahead of every tap, gets a
delay cell. On placement estimates (scripts/clock_tree_check.tcl, wideband):

.. table:: Clock tree before and after, placement estimates

   =======  =================  ===============  ========
   Corner   Insertion (ns)     Skew (ns)        Check
   =======  =================  ===============  ========
   ss       4.959 to 4.445     1.340 to 0.464   fail
   ff       1.948 to 1.749     0.520 to 0.225   pass
   =======  =================  ===============  ========

Narrowband reads 0.05 ns less at each corner. Insertion at ss stays about
0.95 ns over the 3.5 ns limit: the root takes 1.15 ns (0.28 ns of it the
port's driving cell in the SDC, 0.43 ns the dlclkp_2 gate), the trunk 1.88
ns for three clkbuf_16 stages, and the branches 1.50 ns for three levels
below each tap, where the budget allows about two. Each clkbuf_16 stage
costs 0.35 to 0.6 ns at ss.

Repair on extracted wires. The filled database was extracted at ss and ff
and repaired on those parasitics (flow/eco.tcl, one round then). Before it,
the wideband mode read -1.83 ns, TNS -28.6 ns and 164 slew misses; the
repair reached +0.051 ns on its own extraction and added 31 buffers, and
657 nets were routed again with no router violation.

.. table:: Sign-off of this run (report.json)

   ===============================  ==========================================
   Item                             Result
   ===============================  ==========================================
   setup wideband / narrowband /    -0.030 / +3.982 / +4.366 ns at ss;
   shift                            3 endpoints in the timing loop's Farrow
                                    datapath
   hold                             +0.066 ns (shift, ff), +0.082 ns
                                    (wideband, ff)
   electrical                       76 pins over 1.0 ns of slew at ss, worst
                                    the NCO table's din0[10] at 4.48 ns
   clocks                           pass: latency 3.72 ns, skew 1.47 ns as the
                                    check counts them, clock slew 135 ps at tt
   drc                              one npc.2 marker at (452.26, 817.62)
   lvs, crossings, constrained,     pass
   structure, gatesim, ir
   sdc                              fail: the scan ports had delays in the
                                    functional modes but no port entry
   rtl                              fail, as in run 06
   power, drop                      93.9 mW; 7.2 mV (0.40%)
   ===============================  ==========================================

The slew misses came from the repair itself. A net that the repair adds has
no extracted wire, so its new driver is sized as if it drove nothing: a
clkbuf_1 was left driving 700 um into the NCO table's din0[10]. The ECO
therefore runs a second round that extracts the routed result in its own
session and repairs again, with clkbuf_1 kept out; on a copy of this run's
filled database the second round found 26 slew and 6 capacitance misses
and two setup endpoints left by the first. Setup is repaired with 0.15 ns
of margin, because the flow's own extraction read 80 ps better than the
sign-off's on the worst path. The scan ports take the shift mode's 40% as a
port entry of the project in the functional modes.

The npc.2 marker lies where an o21ai_0 abuts an and2_0 in one row (the
implant spacing of two cells that the placer does not know); runs 06 and 07
share that placement, so both show it.
