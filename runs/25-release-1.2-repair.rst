Run 25: release 1.2, the repair of release 1.1 laid out from the RTL
=====================================================================

Release 1.1 had three faults that needed the RTL and the constraints
changed: the output queue held back a third burst, rst_n cleared the clk_nb
gate enable asynchronously, and the case values of the functional SDC
removed the clock-gating checks of both mux gates. The three repairs and
release 1.1's history clear went into rtl/ and constraints/, and the block
was laid out again from synthesis. An ECO on the 1.1 database would have
needed about 500 new flops in the output queue on top of the cone copy that
run 24 could not close.

Output queue
------------

brx_sequencer started a descriptor only while at most one other burst had a
beat in the output queue or at the port, because brx_output kept the Doppler
word for the two newest bursts only. Each queue entry now holds its burst's
32-bit word, and the ready term has no burst count, so the replay of the
next descriptor starts once the previous burst's last beat has entered the
queue, expired descriptors included. The 16 entries grew from 27 to 58 bits.

The bench case queue_fill is the failing case: fourteen one-chip bursts of
lane 0's sync, accepted at n1 = 570 to 8271, with rx_ready low until about
660 cycles after the last pair. On the RTL of 9f886c1 with the history clear
applied it read

::

    BENCH FAIL backpressure: queue_fill BURST_COUNT: 034 reads 0000000a, expected 00000016
    BENCH FAIL backpressure: queue_fill OVERFLOW_COUNT: 03c reads 0000000d, expected 00000001

(counts since the run's start: 2 bursts and 12 overflows, against 14 and 0).
On the new RTL all 14 beats leave in 14 consecutive cycles once rx_ready
rises, each with its own rx_doppler, matching the model beat for beat. Three
bench expectations had followed the old limit and were corrected to the
block specification's burst sequencing: queue_depth under back-pressure now
delivers all five bursts, the drop and expiry trials first fill the queue
and port register with 17 one-chip bursts so that the descriptor drop and
expiry paths still run, and reset_core allows clk_nb periods on
clk_core_out until the reset stops clk_nb.

clk_nb gate enable under rst_n
------------------------------

u_nb_reset took rst_n on its asynchronous clear, and nb_enable, the
falling-edge flop on GATE of the clk_nb dlclkp, cleared at once. nb_enable
now has no asynchronous clear and takes the synchronizer's output at its
falling edge, so it changes only while clk_nb is low. The clk_nb reset
synchronizer and the claim synchronizer keep their asynchronous reset, which
also stops a claim drop that a switch had just sent. The first form of the
repair (cefbf0e) took rst_n off the clk_nb side altogether and cleared it
after eight clk_wb cycles of reset. In a simulation of the mux alone with
rst_n falling 0 to 35 ns after the wideband gate closed at the start of a
switch, at six clk_nb phases, that form raised clk_wb while the claim drop
still reached clk_nb in 34 of 48 trials and gave clk_core phases down to
0.1 ns. The form of 262a258 gave none. A switch to a stopped clk_nb still
ends on rst_n, because that enable never rose. At power-up clk_nb must run
while rst_n is low, which the interface specification now states.

The mode-switch check (scripts/mode_switch_check.sh) now requires each
gate's enable to change only while its clock is low, within 2 ns after the
falling edge, at the gate cell's pins, and drops rst_n in narrowband 0.25 ns
before a rising clk_nb edge while a burst is replayed, then at seven other
phases. On the RTL of 9f886c1 it failed:

::

    error: mode_switch_tb.nb_enable_edges to 0 at 163208.488 ns, clock 0, 9.922 ns after its falling edge
    MODESWITCH FAIL

Clock-gating checks
-------------------

constraints/brx_functional.sdc held both GATE pins by case analysis, so
OpenSTA timed neither gate's enable. Each functional mode now stops the
unselected source's clock at its gate's GCLK (set_sense -type clock
-stop_propagation), and both enables stay free. scripts/gate_check.tcl
reports both gating checks, setup and hold at ss and ff, in both functional
modes, and fails on a missing one. It runs in CI on the placed database and
among the own checks on the routed one. With the constraints of 9f886c1 it
reported, for each gate, corner and check:

::

    FAIL wideband u_gate_wb ss max: no gating check on u_clock_mux.u_gate_wb.u_cell/GATE
    Error: gate_check.tcl, 42 wideband: 8 clock-gating checks missing or failing

Antenna round stopped on a pin without access point
---------------------------------------------------

A trial layout of cefbf0e routed clean, but its first antenna round (33 nets,
98 diodes, 613 nets taken up) stopped with

::

    [ERROR DRT-1231] Pin u_mixer.valid_at\[4\]_reg/RESET_B does not have access point

No cell near that flop had changed. Its 30-pin reset net had been taken up
for a diode elsewhere, and wires that stayed covered the pin's access point.
A second detailed_route in the same session ran on from the aborted one and
held 1,184 violations for five passes. In a new session, with the 18 nets
around that flop taken up as well, the round ended clean after four passes
(1,952, 208, 107, 0). The route stages (flow/route_antennas.tcl and the
route rounds of flow/eco.tcl) now record such a pin's cell and stop, and make
runs the stage again, which then takes up the nets around the recorded
cells in the same round; it gives up after four runs.

Build
-----

The layout ran in a clone of the repository with an empty build folder:
``make -j4 views`` on commit 6be0f5a, stopped in the antenna stage once the
trial above had shown the DRT-1231 stop, then again on 5f93b74, which
redid no earlier stage, and ``make -j4 signoff`` on b7e9966's bench and
checks. Every stage's database before the antenna stage is byte for byte
the same in a second clean build (below).

.. table:: Stages

   =================================  ==================================================
   Stage                              Result
   =================================  ==================================================
   synthesis                          70,007 cells (68,453 without buffers and ties)
   global route, repair               no setup violation, 12 hold buffers
   detailed route                     0 violations
   antenna stage                      32 nets, 111 cells changed (diodes), 636 nets
                                      routed again, clean in one run; round 2 none
   ECO on the extraction              three rounds (281, 122 and 15 cells changed;
                                      73 and then 3 slew or capacitance misses), then
                                      antenna rounds of 10, 1 and 0 nets; worst slack
                                      +0.09 ns setup and +0.10 ns hold on the flow's
                                      extraction
   =================================  ==================================================

The sign-off (build/signoff/brx) ended::

    SIGNOFF FAIL brx (not signed off): 28 passed; failed: crossings, record; not applicable: frozen, rebuilt, levels, faults

The crossings check found the narrowband gate enable entering its two
synchronizers in clk_wb and clk_core without an entry. In release 1.1 the
case value on u_gate_nb's GATE had held that net constant in both modes, so
the crossing was never searched; b7e9966 lists it. The record check compared
the figures with release 1.0's in runs/signoff.csv: synthesized cells 70,007
against 67,433, timed endpoints 51,995 against 48,546, excepted endpoints
4,027 against 3,655, exceptions 24 against 25 and wire 2.63 m against
2.51 m, each beyond its 2% band. The cells are mostly the queue's Doppler
words (16 entries of 31 more bits), the excepted endpoints the same
registers' inputs behind the held functional ports of the shift mode, and
the exception count the two case values replaced by one set_sense.
With the crossing listed, ``signoff run signoff/brx.toml --record`` on the
same database (build/signoff/brx-record) ended in ``SIGNOFF PASS brx: 29
passed; not applicable: frozen, rebuilt, levels, faults, record`` and wrote
the figures into runs/signoff.csv (commit 16a1b38).

.. table:: Slack of run 25 (sign-off, extracted, 5% derates)

   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode        Setup ss    Setup tt    Setup ff    Hold ss     Hold tt     Hold ff
   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   wideband    +0.087      +2.797      +3.179      +0.467      +0.210      +0.099
   narrowband  +3.889      +4.751      +5.119      +0.467      +0.210      +0.099
   shift       +4.329      +8.136      +9.600      +0.467      +0.210      +0.105
   ==========  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.1 (run 20) had +0.163, +2.641 and +3.089 ns of wideband setup.
The worst wideband path at ss now runs inside the timing loop
(gen_part[0].mu3[1] to gen_part[0].u0[13]). The narrowband worst setup
path is the clk_wb gate's enable, which the constraints now time. The
sign-off's timing lists both gating checks in both functional modes:

.. table:: Clock-gating checks in the sign-off's timing, both functional modes (ns)

   ============  ========  ========  ========  ========
   Gate          Setup ss  Setup ff  Hold ss   Hold ff
   ============  ========  ========  ========  ========
   u_gate_wb     +3.889    +5.119    +7.504    +6.530
   u_gate_nb     +7.821    +8.989    +11.502   +10.576
   ============  ========  ========  ========  ========

The own checks (build/checks) passed but one: scan flush (1,198 shift
cycles), reset unknowns, mode switch at ss, tt and ff (shortest phase
6.079 ns at the mux and 6.062 ns at clk_core_out, switch 5.88 clk_nb
cycles, hand-over from rst_n in narrowband 3.21 cycles, gate enables 1.409 ns
after the falling edge at most), Doppler latency (48 cycles), four-state
(0 unknown of 163,713 observations), the clock tree at ss, tt and ff
(insertion 3.218 ns and skew 0.426 ns at ss), both gate checks and the
floorplan. The loop latency check ran into its 1,080 s time-out in every
case: its netlist bench held clk_nb low from the start, so the narrowband
gate enable, which now takes the reset only at a falling edge, stayed
unknown with flops starting unknown, and so did clk_core. With clk_nb
running for four cycles of the reset (cc75f02) it passed on the same
netlist: 9 cycles from the interpolator output to the step, each case in
124 to 137 s.

Four of the eight timing models had clk_core_out's arc from the wrong
source pin (clk_nb in wideband at tt, clk_wb in narrowband), because the
gate of the unselected source, no longer held by a case value, gave the
model writer a second arc and flow/views.tcl kept the last one read. The
views now disable that gate's clock arc in the model's session and stop
unless every clk_core_out arc comes from the mode's source (d15d530). On
run 25's database the wideband tt and narrowband ss models then came out
with clk_wb and clk_nb, and a copy without the disable stopped the
wideband tt view on arcs from both clk_nb and clk_wb.

Second build
------------

``make -j4 signoff`` ran in a clean clone with an empty build folder,
started at 22:33 on commit db8e7f6. The commits up to 16a1b38 were pulled
into the clone while the layout stages ran, each before the first stage
that reads what it changed: the crossing entry, the loop latency bench, the
views' source check and the recorded figures. The design, constraints and
flow of every stage are therefore those of 16a1b38. (The clone's last
commit was an earlier form of 16a1b38 whose tree differs only in documents
and the layout picture.) It ended at 23:51 after
4,658 s with exit 0.

.. table:: Second build against the first

   ===================================  =================================================
   Output                               Against the first build
   ===================================  =================================================
   synth.v and every database up to     byte for byte the same
   fill.odb
   final.odb, final.v, final.def        byte for byte the same
   final.gds                            the same records but the time stamps of the
                                        library and its cells (11,588,568 records)
   SPEF and SDF at ss, tt and ff        the same but the date line
   timing models                        clk_core_out from clk_wb in wideband, clk_nb in
                                        narrowband and scan_clk in shift, as the views'
                                        check now requires
   ===================================  =================================================

::

    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal the first build's: setup +0.087 ns and hold +0.099 ns,
power 91.96 mW, 70,007 synthesized cells, 2.63 m of wire, and the record
check passed against runs/signoff.csv. Every own check passed, the loop
latency check with each case in 108 to 124 s (bound 1,080 s), the Doppler
cases in 136 to 253 s and the four-state case in 118 s, with the sign-off
running beside them.

Mode-switch record
------------------

scripts/mode_switch_record.sh had stopped since commit 4062bd1 with "no case
on test_name in the bench", because the bench's test selection moved into
run_test as a case on name; 130e7dc reads that case. On the second build's
netlist with SDF the top-level bench's mode_switch case then passed at every
corner:

.. table:: Top-level bench across switches (runs of 1,808 to 1,927 s)

   ======  ===========  ======  ==================  ==============================
   Corner  Soft chips   Differ  Switch (clk_nb)     Shortest clk_core_out phase
   ======  ===========  ======  ==================  ==============================
   ss      4,166        0       6.44 cycles         6.062 ns high, 6.134 ns low
   tt      4,166        0       6.43 cycles         6.065 ns high, 6.131 ns low
   ff      4,165        0       5.83 cycles         6.086 ns high, 6.110 ns low
   ======  ===========  ======  ==================  ==============================

Mutants
-------

The sign-off's draw on the new RTL caught 27 of 30 mutants and proved one
more equivalent. Three survived:

* 13, a timing-loop cost bit stuck at 1, the equivalent survivor of every
  release.
* 14, the output queue's bypass held off. A beat that meets an empty queue
  then reaches the port one cycle later, with order, capacity and
  throughput unchanged. The interface specification's soft chip port gives
  the handshake and the 17 places but no latency, and cycles per 1,000
  soft chips count from a burst's first chip to its last, so no test from
  the specification can catch it.
* 21, queued_start on a pop taking pair_start when a second descriptor is
  queued. The bench case queue_drop (7f4bfe0, in the overflow run) replays
  the head of the descriptor queue after an expiry, with a later pair
  dropped with the queue full. With the mutation applied by hand, beat 531,
  the first chip of the replayed burst, came out as q 71, i 50 against the
  model's q 67, i -64.

Final sign-off
--------------

``signoff run signoff/brx.toml -j 8`` on the second build's database, with
the checkout at 7f4bfe0 (bench with queue_drop), ended in::

    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as before, the record check passing, and mutants 28
of 30 caught (survivors 13 and 14). It took 1,392 s.
