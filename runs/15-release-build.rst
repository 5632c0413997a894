Run 15: release build
=====================

Runs: ``make signoff`` in a clean clone of commit f448297 with an empty build
folder (build linked to a new folder under /var/cache), in one invocation:
synthesis, floorplan, placement, the scripted clock tree, routing and
antenna repair, fill, the ECO on the extraction (flow/eco.tcl with
flow/clock_eco.tcl, eight threads), the GDS, SPEF and SDF at ss, tt and ff,
the hand-off views, ``signoff run signoff/brx.toml -j 8`` (out folder
build/signoff/brx) and scripts/final_checks.sh. It took 1 hour 58 minutes on
15 cores: 77 minutes to the final database, 6 more for the views, 24 for the
sign-off and 12 for the own checks. Three runs of the mode-switch record
(run 16) and a CI run shared the machine for part of that time. Then
``signoff run signoff/brx.toml --release -j 8`` ran on the same build (out
folder build/signoff/release).

Commit f448297 differs from the flow of run 14 in two ways: the Makefile's
stage inputs list flow/padding.tcl, flow/sram_buffers.tcl and
flow/clock_balance.tcl, and the timing models are written without the SDC's
input driving cells, which the model writer counted into every arc from an
input, clock pins included (80 to 95 ps on the wideband ss clock arcs of run
14's models). The SDC views carry the driving cells at their end.

Verdicts
--------

- ``make signoff``: ``SIGNOFF PASS brx: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``, and scripts/final_checks.sh passed every check
  (scan flush, reset unknowns, the mode switch at ss, tt and ff, the Doppler
  and timing-loop latencies, the clock tree in both modes at ss, tt and ff,
  and the floorplan and chains). The target exited 0.
- ``signoff run signoff/brx.toml --release -j 8``: ``SIGNOFF PASS brx: 30
  passed; not applicable: frozen, rebuilt, levels, faults``, with release
  set in report.json and no check left out. The release bars add nothing
  that this build misses; the pending row timing_loop_10db names no check
  of the sign-off.
- ``make signoff SIGNOFF_OUT=build/signoff-release-commit`` in the same clone
  after it was brought to commit fd7147c (this record, the README at 1.0 and
  the documents; no flow, RTL, constraint, script or configuration file
  changed): every stage's input hashes were unchanged, so no stage ran, and
  the sign-off and own checks ran again on the same build. ``SIGNOFF PASS
  brx: 30 passed; not applicable: frozen, rebuilt, levels, faults``, every
  own check passed, and the target exited 0.

Repeatability
-------------

Every stage up to the filled database is byte for byte run 11's (the same
stage scripts, at the same thread counts), and the final database, netlist
and DEF are byte for byte run 14's, whose ECO ran on run 11's filled
database with six threads for detailed routing against eight here. The GDS,
SPEF and SDF differ from run 14's only in their time stamps (the GDS compared
record by record with the BGNLIB and BGNSTR dates left out). The
layout picture made from run 15's GDS (scripts/route_picture.py) is byte for
byte the committed doc/layout.png. The pin positions and the eight scan
chains (1,037 to 1,040 flops on clk_core, 446 on aclk) are run 11's. The
ECO's repair found 41 pins over a limit after its first round, one after the
second and none after the third, as in run 14.

Figures
-------

.. table:: Slack from the sign-off (report.json of build/signoff/brx), ns

   ==========  ===========  ===========  ===========  ===========  ===========  ===========
   Mode        Setup ss     Setup tt     Setup ff     Hold ss      Hold tt      Hold ff
   ==========  ===========  ===========  ===========  ===========  ===========  ===========
   wideband    +0.163       +2.641       +3.089       +0.429       +0.194       +0.094
   narrowband  +3.964       +4.981       +5.261       +0.429       +0.194       +0.094
   shift       +3.922       +7.918       +9.469       +0.329       +0.157       +0.073
   ==========  ===========  ===========  ===========  ===========  ===========  ===========

TNS is 0 everywhere. The worst hold is the shift mode's at ff, from
u_regs.timing_phase_register[7]_reg on the aclk tree to initial_phase[7]_reg
on the clk_core tree.

Other sign-off figures: clock-pin slew at tt 135.6 ps at worst (limit 150);
no pin over a slew or capacitance limit; port registers within 0.162 ns of
the mean arrival at ss and 0.085 ns at ff (limit 0.5 ns wideband); DRC 0
markers; LVS 11 of 11; routing and antennas clean; IR drop 8.78 mV (0.49%)
on VDD at clk_core_drop_14 and 7.89 mV on VSS, at 90.2 mW of workload power
(SRAMs 42.3 mW, clock 16.5 mW); 67,435 synthesized and 75,264 placed cells;
utilization 49.6%; 2.55 m of wire; the bench's 3,999 cycles per 1,000 chips;
coverage 98.79% of lines and 98.52% of branches; mutants 29 of 30 and 20 of
20 control; gatesim 24 of 24; the rtl check passes with 634 of 23,805
compare points resting on 20,000 random cycles. The record check passes
against runs/signoff.csv (16 of 16 figures within 2%).

.. table:: Own checks, scripts/final_checks.sh on the final database and netlist

   =======================  ===========  ========  ===================================
   Check                    Figure       Limit     Note
   =======================  ===========  ========  ===================================
   insertion, wideband ss   3.191 ns     3.5 ns    root 0.828, trunk 1.940, branch
                                                   0.757 ns; 7,286 sinks
   skew, wideband ss        0.370 ns     0.6 ns    window's flops 2.866 to 3.148 ns
                                                   within 2.821 to 3.191 ns
   insertion / skew, tt     1.843 /      3.5 /
                            0.233 ns     0.6 ns
   insertion / skew, ff     1.240 /      3.5 /
                            0.175 ns     0.6 ns
   insertion / skew,        3.175 /      3.5 /     tt 1.834 / 0.233 ns,
   narrowband ss            0.370 ns     0.6 ns    ff 1.235 / 0.175 ns
   mode switch, ss          6.117 /      6.0 ns    clk_core_out 6.064 / 6.132 ns;
                            6.079 ns               5.36 clk_nb cycles
   mode switch, tt          6.084 /      6.0 ns    clk_core_out 6.064 / 6.132 ns;
                            6.112 ns               5.38 cycles
   mode switch, ff          6.092 /      6.0 ns    clk_core_out 6.087 / 6.109 ns;
                            6.104 ns               5.39 cycles
   Doppler word             48 cycles    64        wideband and narrowband
   interpolator to step     9 cycles     9
   scan flush               8 chains     8         1,136 shift cycles
   =======================  ===========  ========  ===================================

The mode-switch figures are the shortest high and low phases at the mux
output, with SDF on the clock-mux cone. clk_core_out's latency to the
reference register is 1.594 ns at ss, 0.943 ns at tt and 0.655 ns at ff, as
the views' sessions print it (doc/integration.rst gives the table).

Views
-----

.. table:: Hand-off views of run 15 (build/flow/brx)

   ====================================  ===========
   View                                  Bytes
   ====================================  ===========
   final.gds                             114,257,610
   final_ss.spef                         77,001,758
   final_tt.spef                         76,386,380
   final_ff.spef                         75,793,751
   final_ss.sdf, final_tt.sdf            34,182,015
   final_ff.sdf                          34,182,043
   views/brx.lef                         38,168
   views/brx.v                           24,234,871
   views/brx_power.v                     45,894,241
   views/brx_wideband_ss.lib, _tt.lib    173,096
   views/brx_wideband_ff.lib             173,099
   views/brx_narrowband_ss.lib, _tt.lib  173,172
   views/brx_narrowband_ff.lib           173,175
   views/brx_shift_ss.lib                176,807
   views/brx_shift_ff.lib                176,811
   views/brx_wideband_ss.sdc             76,695
   views/brx_wideband_tt.sdc             80,105
   views/brx_wideband_ff.sdc             76,185
   views/brx_narrowband_ss.sdc           76,808
   views/brx_narrowband_tt.sdc           80,218
   views/brx_narrowband_ff.sdc           76,298
   views/brx_shift_ss.sdc                22,526
   views/brx_shift_ff.sdc                22,718
   ====================================  ===========

The abstract has 220 pins, with 17 VDD and 17 VSS met5 straps as pins over
the die's width. Each wideband, narrowband and shift model has one
combinational arc for clk_core_out from the mode's source clock pin.

Open
----

The sign-off has nothing open. signoff/pending keeps timing_loop_10db (model
run 09: 83% of quarter-chip starts settle within 1/16 chip by chip 320 at
10 dB SNR), on which the sign-off has no check.
