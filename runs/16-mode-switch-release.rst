Run 16: mode switch of the top-level bench on the release netlist
=================================================================

Runs: ``FLOW=<run 15's flow folder> CORNER=ss scripts/mode_switch_record.sh``,
and the same with tt and ff, the three corners at once, each with a
simulation folder of its own (SIM), on run 15's routed netlist (commit
f448297: final.v with final_ss.sdf, final_tt.sdf and final_ff.sdf). That
netlist is byte for byte run 14's. Each corner took about 26 minutes.

The script is run 12's. It first has the mode-switch check prepare the
netlist: each corner's SDF is annotated on 46 cells, the fan-in of the clock
mux back to the flops outside it and the path from the mux output to
clk_core_out (the inverter pair and the port buffer output7084), and the
check then runs its own bench on them. Next the mode_switch case of the
top-level bench runs in Icarus on the same netlist, with the sky130 cell
models, the SRAM models of tb/models and the bench's clk_wb period of
12.195 ns. Both clocks run throughout, samples are driven, and rx_ready
toggles on every cycle of clk_core_out, on which the bench's down-converter
and despreader models run. The case switches to narrowband in mid-burst and
back to wideband, then requests narrowband and wideband in two back-to-back
writes, so that the second request arrives while the first switch is still
under way, and ends with a disable in mid-burst. Every soft chip that the
bench takes is compared with the model, by the bench and once more by the
script against the case's expected file.

A probe beside the bench measures the shortest phases at the mux output and
at the port. The switch time counts from the select's change at the
synchronizer input to the first mux output edge from the new source, in
cycles of clk_nb (20.345 ns); for the back-to-back request it counts from
the second write.

.. table:: Mode switch on the release netlist, run 16

   ====================================  ===============  ===============  ===============
   Figure                                ss               tt               ff
   ====================================  ===============  ===============  ===============
   clk_core (mux output) high, ns        6.117            6.084            6.092
   clk_core (mux output) low, ns         6.079            6.112            6.104
   clk_core_out (port) high, ns          6.064            6.064            6.087
   clk_core_out (port) low, ns           6.132            6.132            6.109
   clk_core_out, bench monitor, ns       6.064 / 6.132    6.064 / 6.132    6.087 / 6.109
   mux output to clk_core_out, ns        0.493            0.261            0.167
   switches, clk_nb cycles               3.47, 4.28,      3.49, 4.30,      3.30, 4.31,
                                         6.38             6.40             5.81
   soft chips compared, differing        4,166, 0         4,166, 0         4,165, 0
   bench verdict                         pass             pass             pass
   check's own bench                     pass             pass             pass
   ====================================  ===============  ===============  ===============

The limits are 6.0 ns for every phase and 8 cycles of clk_nb for a switch.
Every phase at the mux output and at the port is above 6.0 ns at all three
corners, every switch finishes within 6.40 cycles, and no soft chip is lost,
repeated or changed across the switches, the back-to-back request and the
disable. Each switch ends the burst in flight with an error beat and the
bench resumes at the next burst with none lost in the restart. The check's
own bench measured the same phases and its longest switch at 5.36 (ss), 5.38
(tt) and 5.39 cycles (ff).

Against run 12 (run 11's netlist), the ECO's clkbuf_16 beside the mux takes
the four root buffers off it: the mux's A0 to Y arc at ss now rises in
0.292 ns and falls in 0.194 ns (0.523 and 0.276 ns in run 12), and the path
from the mux output to the port rises 0.053 ns later than it falls (0.116 ns
in run 12). The shortest high phase at clk_core_out at ss went from
5.862 ns to 6.064 ns.

Lines from the ss run::

    sdf root A0 to Y: rise (0.289::0.292) fall (0.194::0.194) ns
    46 cells annotated
    check bench: MODESWITCH PASS (49 s)
    switch to narrowband at 169.020 us after 3.47 cycles of clk_nb
    note mode_switch: switch to narrowband and back: second write answered 105.8 ns after the first began, before a period of clk_nb at clk_core_out
    switch to wideband at 405.237 us after 6.38 cycles of clk_nb
    note mode_switch: clk_core_out from the switch to narrowband and back: 6303 periods of 12.195 ns, after 6 of 12.195 ns, 5 longer up to 58.524 ns (3 of the other source), shortest high 6.064 ns, low 6.132 ns
    note mode_switch: 39786 core cycles, 549.8 us
    BENCH PASS
    soft chips: 4166 compared with the model, 0 differ
    MODESWITCH RECORD PASS

and from the ff run::

    switch to wideband at 405.309 us after 5.81 cycles of clk_nb
    clk_core_out at the port: shortest high 6.087 ns, low 6.109 ns
    soft chips: 4165 compared with the model, 0 differ
    MODESWITCH RECORD PASS
