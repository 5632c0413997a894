Runs
====

One row a run that decided something. Timing is at ss for setup and ff for
hold, in the wideband mode unless noted, on the database that the stage
column names. Overflow and DRC wait for routing.

.. table:: Runs

   ===  ===================================  ==========  ========  ==========  =======  ========  =====  ================
   Run  What                                 Stage       WNS (ns)  TNS (ns)    Hold     Overflow  DRC    Cell area (um2)
   ===  ===================================  ==========  ========  ==========  =======  ========  =====  ================
   01   model: timing loop filter            model       -         -           -        -         -      -
   02   own reset and mode-switch checks     RTL         -         -           -        -         -      -
   03   first synthesis, two lanes           synthesis   -         -           -        -         -      468,190
   04a  one lane, ripple adders              placement   -10.12    -1,149.5    +0.06    -         -      not recorded
   04b  one lane, prefix adders              placement   -0.23     -0.67       +0.06    -         -      512,747
   05   scan chains, trunk and tree          global rt.  met       0           +0.10    0         -      not recorded
   06   first routed database, sign-off      sign-off    -1.43     -22.4       +0.105   0         1,709  539,064
   07   balanced taps, one-round ECO         sign-off    -0.030    -0.062      +0.066   0         1      552,298
   08   frozen RTL, two-round ECO            sign-off    +0.161    0           +0.083   0         1      558,910
   09   model: loop gains at 10 dB SNR       model       -         -           -        -         -      -
   10   clock tree rebuilt by script         routed      -         -           -        0         -      not recorded
   11   closure build of the final commit    sign-off    +0.193    0           +0.052   0         0      548,326
   12   mode switch on the final netlist     netlist     -         -           -        -         -      -
   13   ECO repairing on the extraction      sign-off    +0.181    0           +0.050   0         0      548,580
   14   root buffer and source buffers, ECO  sign-off    +0.163    0           +0.073   0         0      548,646
   15   release build from an empty folder   sign-off    +0.163    0           +0.073   0         0      548,646
   16   mode switch on the release netlist   netlist     -         -           -        -         -      -
   17   1.0 on a slower machine, time-outs   sign-off    +0.163    0           +0.073   0         0      548,646
   18   four-state check on release 1.0      netlist     -         -           -        -         -      -
   19   history clear ECO on run 15          sign-off    +0.163    0           +0.073   0         0      549,286
   20   release 1.1 build, empty folder      sign-off    +0.163    0           +0.073   0         0      549,286
   21   mode switch on the 1.1 netlist       netlist     -         -           -        -         -      -
   22   cone copy, route not ended           detail rt.  +0.28     -           +0.40    0         12     not recorded
   23   1.0 rebuilt; cone copy, antenna      sign-off    +0.163    0           +0.073   0         0      548,646
   24   1.2 candidate fails on the cones     sign-off    -3.679    -32.04      +0.073   0         0      550,597
   25   release 1.2, the repair, new layout  sign-off    +0.087    0           +0.099   0         0      560,285
   26   release 1.3, antenna repair          sign-off    +0.116    0           +0.096   0         0      566,284
   ===  ===================================  ==========  ========  ==========  =======  ========  =====  ================

Narrowband and shift after run 04b: +4.06 ns and +4.41 ns, no TNS. From run
06 on, the figures are the sign-off's, at ss for setup and at the worst
corner for hold, with extracted parasitics; run 06's DRC count comes from
SRAMs that the stream had placed wrongly. Run 22's timing is that of the
copied cones alone with estimated wires (eco/cone.tcl's report), and its DRC
figure is the detailed router's violation count when its record was written.
Run 23's figures are release 1.0's sign-off on the rebuilt database; its
cone copy stopped in the antenna stage and has no sign-off figures. Run 24's figures are
the 1.2 candidate's sign-off in the development build, which failed; its
figures were not recorded in runs/signoff.csv. Run 25 is a new layout of the
repaired RTL, and run 26 a new layout of the same RTL with the corrected
cell LEF. runs/signoff.csv holds the figures written by ``signoff run
--record``. The rows of brx are run 26's; before it they were run 25's, and
before that run 08's,
with power and the excepted endpoints renewed on run 14's database, which
runs 15 and 20 passed against. The rows of brx_history_clear, the release
1.1 ECO's configuration, were written by run 19 on the ECO's database. Each run has a record of the same number in
this folder.
