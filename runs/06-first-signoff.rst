Run 06: first routed database and the first full sign-off
===========================================================

Runs: ``make route`` on commit b8e7502 and the stream and extraction fixes of
70490bd (the tree of run 05), then ``signoff run signoff/brx.toml -j 8`` on
its final.odb, final.gds and synth.v (out folder build/signoff/pass1). The
ECO stage did not exist yet.

Detailed routing took 18 minutes on eight threads and ended with no router
violation; 24 nets broke the antenna side-area rule on long met1 runs, and
one round of diodes (38) with a rerouting cleared them. Filler cells, GDS and
extraction at ss, tt and ff followed.

.. table:: Verdicts of the first full run

   ===========  =======  ===================================================
   Check        Result   Cause
   ===========  =======  ===================================================
   slack        fail     setup -1.43 ns at ss in wideband, 42 endpoints,
                         TNS -22.4 ns; hold met everywhere (+0.106 ns at ff)
   electrical   fail     303 pins over the 1.0 ns slew at ss, worst the NCO
                         table's din0 (1.345 ns); the table's dout0[5] drives
                         34 fF against 27.6 fF
   clocks       fail     five clock pins over 150 ps at tt, worst 263 ps
   constrained  fail     scan_in and scan_out had no port delay in the
                         functional modes
   structure    fail     s_axi_bresp[0] and s_axi_rresp[0] constant,
                         s_axi_awaddr[1:0] and s_axi_araddr[1:0] unread
   crossings    fail     324 crossings in each functional mode with no entry
   lvs          fail     the three MX SRAMs stood 416.54 um low in the GDS
   drc          fail     1,709 markers, all but one along the south edge
                         where those SRAMs overlapped the cells (m1.2 1,543,
                         li.3 123, m4.2 22, m3.2 12, li.1 5, m2.2 3), and one
                         npc.2 at (452.26, 817.62)
   rtl          fail     927 registers' next states differ from the RTL
   others       pass     lock, design, size, equiv, antenna, grid,
                         placement, bench, coverage, parasitics, corners,
                         power, routing, macros, exceptions, sdc, gatesim,
                         ir, mutants
   ===========  =======  ===================================================

The worst setup path runs from the mixer's cosine register through a fanout
of 25 and fourteen gates into a product register, launched from tap 2's tree
and captured by tap 1's. On the extracted wires its nets carry 45 to 80 fF
where the flow's estimate gave about a third less, and slews reach 0.86 ns:
placement and global routing had repaired against estimates that read the
routed wires low. The fix is a repair on the extracted parasitics after
routing (flow/eco.tcl): the filled database is extracted at ss and ff, the
repair works on those wires, and the changed nets are routed again.

The SRAM LEFs name no FOREIGN cell, so KLayout kept their abstracts and
placed the three mirrored ones about their abstract's outline; the stream now gives
a run-time LEF copy a FOREIGN line, and fails on any instance outside the
die (seen to fail on this GDS: three macro masters reported). The port
findings are fixed in the SDC and under [[allow]]; the crossings are declared
in signoff/crossings.toml, which passes on this database. The review of the
crossings also found that overflow events could leave the sequencer one core
cycle apart, faster than the toggle into aclk can carry them; the RTL now
spaces them 16 cycles apart (commit 700c2bc).

The rtl check pairs registers by name. Registers of unpacked arrays come out
of synthesis under the flattened name of the array's first element (for
example u_burst_buffer.bank_addr[0][17] for bank_addr[1][8]), so the check
pairs them with the wrong RTL bits; 198 RTL registers and 142 netlist
registers have no partner, and the address pins of banks 1 and 2 follow.
equiv (synthesized to final netlist) and gatesim (all twelve runs on both
netlists from four starts) pass, so the netlist behaves as the RTL in every
bench run, but the rtl check stays failed until synthesis keeps the
elements' names.

Other figures of this run (report.json): power 87.4 mW in the workload, of
which 42.3 mW in the SRAMs and 13.7 mW in the clock; static drop 6.9 mV
(0.38%); 74,785 placed cells, utilization 49.3%; 2.50 m of signal wire and
482,694 vias; clock latency 4.05 ns and skew 2.09 ns as the clocks check
counts them; record failed because runs/signoff.csv had no row yet.
