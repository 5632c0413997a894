Run 26: antenna ratios on the GDS, and release 1.3
==================================================

Release 1.2's GDS breaks the technology LEF's antenna rule on 46 nets,
measured with the SRAMs' own layout, while check_antennas in the flow and
in the sign-off found none. The antenna repair counted each diode it
inserted as gate area. Release 1.3 is the same design laid out again with
the cell LEF's diode stating no gate, and the new own check antenna_gds
measures the ratios on the GDS.

Release 1.2's GDS
-----------------

``make -j4 route`` in a clean clone of 1e70c36 with an empty build folder
(26a) rebuilt release 1.2's layout. scripts/antenna_gds.py (commit 5cf5368)
on its final.gds, with the final DEF for the net names, took 510 s and
reported 46 nets over the rule, 41 on met3 and 5 on met4. The worst:

::

    met3: net net4270: 9706 against 4869 (gate 0.1590 um2, diffusion 5.6727 um2, at 932.650 1175.902)
    met3: net net4155: 9434 against 4869 (gate 0.1590 um2, diffusion 5.6727 um2, at 939.090 1138.502)
    met3: net net4191: 9322 against 4869 (gate 0.1590 um2, diffusion 5.6727 um2, at 1011.310 1108.582)
    met3: net net4188: 9318 against 4869 (gate 0.1590 um2, diffusion 5.6727 um2, at 1026.030 1132.382)
    met3: net net4267: 9177 against 5047 (gate 0.1590 um2, diffusion 6.1182 um2, at 945.070 1130.342)
    met3: net net4149: 8966 against 5047 (gate 0.1590 um2, diffusion 6.1182 um2, at 1061.450 1123.542)
    met4: net net4835: 4814 against 3130 (gate 0.2475 um2, diffusion 1.3257 um2, at 1597.580 533.460)

net4270 joins a buf_4 (place4270 at 932.6, 1176.3 um), eleven diodes and
one buf_2 input (place4269/A at 1899.1, 1170.8 um): placement's repair met
the slew of a long net with a buf_2 and buf_4 pair at its driver and left
970 um of wire, most of it on met3, to a gate of 0.159 um2. The diffusion of
5.6727 um2 is the buf_4's 0.891 and the eleven diodes' 0.4347 each. No net
is over the rule through the SRAMs' own metal: every one of the 46 has
standard-cell gates only.

The cause
---------

The kit's cell LEF gives sky130_fd_sc_hd__diode_2/DIODE an ANTENNAGATEAREA
of 0.4347 um2 beside its ANTENNADIFFAREA, though the cell has no gate.
check_antennas adds that area to the net's gate area. On 26a's global-route
database, net6763 (a buf_4, one mux2_1 and one buf_2 input, 15 diodes) read
on met3

::

    with its 15 diodes       Partial area ratio:  115.35   Required ratio: 5564.60 (Side area)
    without them             Partial area ratio: 2754.36   Required ratio: 2956.40 (Side area)

so each diode lowered the computed ratio as a gate would, where on the
layout it only raises the limit, by 400 per um2 of diffusion (174 for a
diode_2). The repair's diodes thus closed nets that stayed over the rule.

The flow now reads a run-time copy of the cell LEF written by
flow/antenna_lef.py, which takes the gate area off antenna-cell pins (the
one pin is diode_2/DIODE) and gives 0.06 um2 to any signal input that has
none (none in the cell LEF; 57 and 59 in the two SRAM LEFs, as before).

Layout with the corrected LEF (26b)
-----------------------------------

The flow of 5467b6c built the block from synthesis in a clean clone of
1e70c36 with the same flow files as 5467b6c. The database is the one of the
release build below, byte for byte.

.. table:: Antenna repair in 26a and 26b

   =============================  =========================  ============================
   Stage                          26a (release 1.2 flow)     26b (release 1.3 flow)
   =============================  =========================  ============================
   global route, jumpers          363 on 323 nets            364 on 324 nets
   global route, diodes           3,276 in three rounds      5,481 in five rounds
   after detailed routing         32 nets, 0 after round 2   32 nets, 1 after round 3
   ECO antenna rounds             10, 1, 0 nets              12, 0 nets
   diodes in the final database   3,455                      5,717
   antenna_gds on the GDS         46 nets over the rule      none over the rule, 523 s
   =============================  =========================  ============================

The net left after the third route round in 26b, net6322, feeds addr0[2]
of an SRAM (a met3 pin) from a buf_4 339 um to the west and 243 um to the
south: with 0.06 um2 of gate, 30 diodes and 8,808 against 8,173 on met3;
the ECO's antenna round cleared it.

Trial 26c, not adopted
----------------------

A run from 26b's global placement with ``repair_design -max_wire_length
250`` at placement inserted 2,272 buffers in 1,512 nets (OpenROAD warned
that lengths under 3,160 um add wire delay), took 844 diodes at global
route, and left 49 nets over the rule after detailed routing against 26b's
32. It was stopped in the antenna stage once 26b's GDS had come out clean.

Release build (26d)
-------------------

``make -j4 signoff`` in a clean clone of 5467b6c with an empty build
folder took 96 minutes, beside 26b's sign-off and the trial. Every database
from the floorplan to final.odb, and final.def and final.v, are byte for
byte those of 26b; the SPEF differs only in its date line and the GDS only
in its time stamps. The sign-off in the clone (build/signoff/brx) ended::

    SIGNOFF FAIL brx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The clone has no locked limits beside it, so lock had nothing to compare.
The record check failed on one figure: 4,026 excepted endpoints against
4,027. The endpoint lists of the three modes at ss (26a's from a sign-off
run with ``--only exceptions,constrained``) differ only in the shift mode,
where the timer lists diode pins among its endpoints: release 1.2 had
ANTENNA_3314/DIODE and ANTENNA_3315/DIODE there, release 1.3 has
ANTENNA_5522/DIODE. Timed endpoints went from 51,995 to 51,994 for the
same reason. Every other recorded figure is within its band. From the
project's own folder, ``signoff run signoff/brx.toml --record`` on the same
database (build/signoff/brx-record) ended in

::

    SIGNOFF PASS brx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and renewed runs/signoff.csv (commit 414a239). The sign-off run after it
(build/signoff/brx-final) ended in

::

    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Slack of run 26 (sign-off, extracted, 5% derates)

   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode        Setup ss    Setup tt    Setup ff    Hold ss     Hold tt     Hold ff
   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   wideband    +0.116      +2.796      +3.178      +0.461      +0.209      +0.096
   narrowband  +3.888      +4.751      +5.118      +0.461      +0.209      +0.096
   shift       +4.338      +8.140      +9.600      +0.461      +0.209      +0.096
   ==========  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.2 (run 25) had +0.087 ns of wideband setup at ss and +0.099 and
+0.105 ns of hold at ff. Other figures of the sign-off: 79,364 placed cells
(77,082), utilization 50.0% (49.8%), wire 2.63 m, power 91.97 mW and a
static drop of 0.51% (9.10 mV on VDD), mutants 28 of 30 (one more proved
equivalent) and 20 of 20, coverage 98.78% of lines and 98.49% of branches,
equiv 8,169 of 8,169 registers, DRC, LVS, routing and check_antennas clean.

The own checks (build/checks) all passed: scan flush (1,198 shift cycles),
reset unknowns, mode switch at ss, tt and ff (shortest phase 6.076 ns at the
mux at ss and 6.065 ns at clk_core_out at tt, switch 5.88 clk_nb cycles,
hand-over from rst_n in narrowband 3.21 cycles, gate enables at most
1.409 ns after the falling edge), Doppler latency (48 cycles), loop latency
(9 cycles), four-state (0 unknown of 163,713 observations), the clock tree
(insertion 3.210 ns and skew 0.416 ns at ss), both gate checks (clk_wb
gate setup +3.888 ns at ss, hold +6.530 ns at ff; clk_nb gate +7.821 and
+10.576 ns), the floorplan, and antenna_gds (no net over the rule, 530 s).

scripts/mode_switch_record.sh on 26b's netlist, the same as the release's,
passed at ss, tt and ff: 4,166, 4,166 and 4,165 soft chips compared with
the model, none differing, switch at most 6.44, 6.43 and 5.83 clk_nb
cycles.
