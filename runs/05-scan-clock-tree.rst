Run 05: scan chains, clock root, trunk and tree, global routing
===============================================================

Runs: ``make cts`` and ``make build/flow/brx/global_route.odb`` on commit
b8e7502 (RTL of 05efbaa, synthesis and placement as in run 04), four
threads. Timing is at ss for setup and ff for hold with placement estimates
(cts) or global-route wires (global_route), 5% derates, propagated clocks.

Scan. The chains are stitched after global placement by
flow/scan_stitch.tcl. The clk_core flops are cut into seven strips of equal
count from west to east; each chain runs south through the western half of
its strip and back north through the eastern half. A synchronizer's first
stage is stitched directly ahead of the flop it drives, so it never ends a
chain and its output reaches that one flop only. The floorplan check traces
every chain from scan_in to scan_out through buffers and follows each flop's
clock back to its mux.

.. table:: Chains (build/flow/brx/reports/scan_chains.txt)

   =====  ========  ======
   Chain  Clock     Flops
   =====  ========  ======
   0      clk_core  1,037
   1      clk_core  1,037
   2      clk_core  1,038
   3      clk_core  1,039
   4      clk_core  1,038
   5      clk_core  1,037
   6      clk_core  1,038
   7      aclk      446
   =====  ========  ======

The chain check was seen to fail on a copy of place.odb in which one scan
input of chain 4 was moved to scan_in[0]: it reported chain 0 forking,
chains 0 and 4 not reaching their scan_out, and 5,635 of 7,710 flops on
chains.

Clock tree, first attempts. The tree builder skipped every tap with
CTS-0105 ("already has clock buffer") because the trunk buffers were marked
as timing-repair cells; the taps then drove up to 1,901 sinks directly and
clk_core arrived 5.8 ns after clk_wb. Its dummy-load step stopped with
CTS-0118 on sky130_fd_sc_hd__clkinv_16, so dummy loads are off. With the
tree built under the taps (root, drop, centre buffer, west and east
buffers, taps), the latest clk_core sink was at 5.85 ns at ss::

   0.39  clk_wb (in)                 slew 0.51 ns, 8 loads on the pin
   0.87  u_gate_wb/GCLK
   1.23  u_core_mux/Y
   1.80  clk_core_trunk_0/X          0.25 pF drop
   2.54  clk_core_trunk_1/X          0.32 pF
   3.23  clk_core_trunk_west/X       0.24 pF
   3.81  clk_core_tap_0/X
   5.85  leaf, four levels of the tree builder

Fixes, each from that path: the clock pins now drive only their gate, with
a clkbuf_2 for the mux's own flops (pin slew 0.18 ns); the centre buffer was
dropped, so two buffers at the centre drive the half spines; the aclk mux,
which the placer had pulled 400 um from its inverter, is fixed with the
root, and drives a clkbuf_16 beside it (aclk latency 3.3 to 2.4 ns); the
tree builder runs without its separate macro tree, with sink clusters of 30.

Capture hold. In test mode scan_clk clocks the aclk and core trees together,
and the register fields that aclk writes into clk_core flops missed hold by
up to 0.46 ns in the shift view (144 endpoints). Reading the shift SDC into
the session of the functional repair kept both sets of constraints, and the
next setup repair then worked on scan_out against scan_clk; the capture
repair therefore runs in a session of its own (flow/capture_hold.tcl), which
added 285 hold buffers.

.. table:: After the tree (cts.odb) and global routing (global_route.odb)

   ============  ==========  ==========  ==========  ==========
   Stage         wideband    narrowband  shift       hold
   ============  ==========  ==========  ==========  ==========
   place         -0.30 ns    +4.06 ns    +4.42 ns    +0.06 ns
   cts           +0.04 ns    +3.94 ns    +4.43 ns    +0.07 ns
   global route  met         -           -           +0.10 ns
   ============  ==========  ==========  ==========  ==========

Clock tree at the cts stage (scripts/clock_tree_check.tcl, placement
estimates, wideband)::

   corner  insertion  skew    root   trunk  branch  taps
   ss      4.959      1.340   1.080  1.836  2.339   2.628 2.916 2.909 2.620
   ff      1.948      0.520   0.384  0.736  0.947   1.009 1.120 1.113 1.001

At ss both limits are missed (3.5 ns insertion, 0.6 ns skew) and every
share is over its budget. Each clkbuf_16 stage costs 0.35 to 0.6 ns at ss,
and the tree builder puts four levels below each tap, so the path has ten
buffer stages after the mux. The two inner taps drive the larger quarters
(1,526 and 1,901 sinks against 951 and 746) and arrive 0.29 ns later than
the outer ones. The check's FAIL line at ss is its first failure on real
data.

Global routing: no overflow on any layer (met1 30.9%, met2 25.7%, met3
12.5%, met4 6.7% of the derated tracks), 3.49 m of wire. Antenna repair
inserted 316 jumpers and 3,131 diodes and left no violation.
