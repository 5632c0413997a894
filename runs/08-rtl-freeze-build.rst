Run 08: the frozen RTL from synthesis to sign-off
=================================================

Runs: ``make route`` from an empty build folder on the RTL of commit 700c2bc
(the overflow spacing), with the flow as committed at ffec30c: the balanced
taps of run 07, capture hold, antenna rounds with the neighbours' wires
routed again, and the two-round ECO on extracted wires. Then
``signoff run signoff/brx.toml -j 8 --record`` (out folder build/signoff/brx)
and ``scripts/final_checks.sh`` on the same database and netlist.

The first antenna round after detailed routing stopped with DRT-1231 on
u_mixer.phase[28]_reg/RESET_B, a pin whose only access point a new diode
beside it had taken; the nets of every cell within 5 um of a changed cell are
now routed again, and the stage then ran clean (35 nets, 101 diodes, then
none). The ECO's first round found 40 setup endpoints on the filled
database's extraction, the second round 31 slew and 6 capacitance misses on
the nets that the first had added.

.. table:: Sign-off of the frozen RTL (report.json of build/signoff/brx)

   =========================  ============  ============  ============
   Mode                       ss            tt            ff
   =========================  ============  ============  ============
   wideband setup             +0.161 ns     +2.610 ns     +3.078 ns
   narrowband setup           +3.904 ns     +4.913 ns     +5.220 ns
   shift setup                +4.360 ns     +8.125 ns     +9.578 ns
   wideband hold              +0.448 ns     +0.175 ns     +0.083 ns
   narrowband hold            +0.448 ns     +0.175 ns     +0.083 ns
   shift hold                 +0.421 ns     +0.175 ns     +0.083 ns
   =========================  ============  ============  ============

TNS is 0 in every mode and corner. The verdict is SIGNOFF FAIL with 25
checks passing; the four failing ones stand in signoff/pending:

* electrical: 7 pins over 1.0 ns at ss, worst the NCO table's din0[13]
  (1.101 ns), and bank 3's dout0[1] at 28.8 fF against 27.56 fF.
* clocks: u_window.stage[6][57]_reg/CLK at 157 ps at tt (limit 150 ps).
* drc: one npc.2 marker where an o21ai_0 abuts an and2_0.
* rtl: the naming of unpacked arrays, as in run 06.

LVS, routing (no router violation, no open or short), antennas, crossings,
constrained, sdc, exceptions, gatesim (twelve runs on both netlists from
four starts), equiv, ir and power pass. Power in the workload is 93.8 mW
(42.3 mW in the SRAMs, 20.0 mW in the clock), static drop 7.2 mV (0.40%)
with VDD and VSS fed at the ends of the met5 straps. 75,852 placed cells,
utilization 49.8%, 2.51 m of signal wire and 486,827 vias.

.. table:: Own checks on the routed netlist and database (build/checks)

   =========================  ==================================  ========
   Check                      Figure                              Result
   =========================  ==================================  ========
   scan flush                 8 chains, 1,037 to 1,040 and 446    pass
                              flops, no mismatch
   reset unknowns             650 samples of control outputs      pass
   mode switch, ss            shortest phase 6.033 ns, switch     pass
                              5.45 clk_nb cycles
   mode switch, tt            6.031 ns, 5.43 cycles               pass
   mode switch, ff            6.054 ns, 5.42 cycles               pass
   Doppler latency            48 cycles (limit 64)                pass
   timing loop latency        NCO 1 cycle, late value to W 9      pass
   clock tree, ss             insertion 4.28 ns (wideband),       fail
                              4.22 ns (narrowband), skew 0.93 ns
   clock tree, ff             insertion 1.58 ns, skew 0.36 ns     pass
   floorplan and chains       every rule, eight chains traced     pass
   =========================  ==================================  ========

A copy of this build repaired with 20% slew and capacitance margin in the
ECO (not committed) gave the same electrical misses in
``signoff run --only slack,electrical,clocks``: the flow's timer reads these
nets more than 20% faster than the sign-off's, for a reason not yet found.

The clock tree at ss: root 1.08 ns, trunk 1.76 ns (taps at 2.71 to 2.84
ns), branches 1.57 ns. The routed skew is twice the 0.46 ns that placement
estimates gave in run 07, and its early end is the window flop above, which
hangs on a level of the window gate's tree with ten sinks over 210 um. The
mode-switch phases come from SDF on the clock mux cone alone; the rest of
the netlist runs without delays in Icarus, which has no timing checks.

Outline at RTL freeze (the sign-off's figures): die 2,465.19 x 1,766.57 um
(4.355 mm2), core 2,444.90 x 1,743.52 um (4.263 mm2). The floorplan still
derives it from the synthesized area at 46% utilization, so the overflow
spacing moved it by 0.3 um from run 06; the die and core are not yet fixed
in flow/floorplan.tcl.
