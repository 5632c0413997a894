Kangri-BRX integration notes
============================

``brx`` is one receive channel of the modem chip, placed as a hard block of
2,465.19 x 1,766.565 um in sky130hd. It is flat, with six SRAMs inside, and
routes signals on met1 to met4 and its supply grid on met4 and met5. The chip
connects to it at pins on the north, west and east edges, at the ends of its
met5 supply straps, and through the clock that it forwards to the
down-converter and the despreader.

Release 1.3 is release 1.2's RTL and constraints laid out again from
synthesis, with an antenna repair that counts only the gates that the
layout has; its GDS has no net over the technology LEF's antenna rules,
measured with the SRAMs' own layout. The RTL carries release 1.1's clear of
the timing loop's detector history and release 1.2's three repairs: every
output queue entry keeps its burst's Doppler word, the clk_nb gate enable of
the clock mux takes rst_n at a falling edge of clk_nb, and the functional
constraints time the enables of both mux gates. Outline, pins and supply
straps are those of releases 1.0 to 1.2, because the floorplan script places
them. Figures come from run 26, which laid release 1.3 out and ran ``make
signoff`` on it. A figure that run 26 did not produce is named with the run
and release that made it. The function of every port and register is given in the interface
specification, and the block's own design in the block specification.

Pins
----

Pins sit on the routing tracks of their layer at the die edge: met2 pins of
0.14 x 0.49 um on the north edge, met3 pins of 0.8 x 0.3 um on the west and
east edges. The south edge has no pins. Positions below are pin centres in
run 26, read from the final database, in um from the west edge (north pins)
or from the south edge (side pins), and equal run 15's and run 25's. Within
a group, bus bits run in ascending order from west to east or from south to
north.

.. table:: Pin groups in run 26

   =====  ======================================  =====  ==========  ==========
   Edge   Ports, in order                         Pins   First (um)  Last (um)
   =====  ======================================  =====  ==========  ==========
   north  s_axi_araddr, s_axi_arready,            34     23.69       260.59
          s_axi_arvalid, s_axi_awaddr,
          s_axi_awready, s_axi_awvalid,
          s_axi_bready, s_axi_bresp,
          s_axi_bvalid
   north  s_axi_rdata, s_axi_rready,              36     267.95      519.11
          s_axi_rresp, s_axi_rvalid
   north  s_axi_wdata, s_axi_wready,              38     526.47      791.89
          s_axi_wstrb, s_axi_wvalid
   north  irq, rst_n, aresetn, test_mode,         21     799.25      942.77
          scan_en, scan_in, scan_out
   north  clk_wb, clk_nb, aclk, scan_clk,         5      952.43      1,000.27
          clk_core_out
   west   ddc_i, ddc_q, ddc_valid, ddc_gain_hold  26     782.34      982.94
   east   rx_doppler, rx_error, rx_first, rx_i,   58     654.50      1,110.78
          rx_last, rx_q, rx_ready, rx_sync,
          rx_valid
   =====  ======================================  =====  ==========  ==========

The north pins other than the clocks are about 7.1 um apart, the clock pins
about 12 um, and the west and east pins about 8 um. The north pins end 12 um
west of burst bank 2 (at 1,006.44 um), so that the clock root stands right
under the clock pins. The west and east groups are centred on the middle
band between the two SRAM rows.

Keep-outs
~~~~~~~~~

The abstract obstructs every layer from the wells to met5 over
the die from 10.64 um above the south edge to the north edge, so the chip
routes nothing across the block and reaches each pin from outside the edge on
the pin's own layer. The chip's met5 grid meets the block at the strap ends
on the west and east edges (see Power), and no other chip wire may touch
those ends.

Clocks
------

.. table:: Clock pins and constraints

   ============  ===========  ===========  ============================================
   Clock         Period (ns)  Setup unc.   Use
                              (ns)
   ============  ===========  ===========  ============================================
   clk_wb        12.195       0.37         wideband sample clock, 82 MHz
   clk_nb        20.345       0.61         narrowband sample clock, 49.152 MHz,
                                           asynchronous to clk_wb
   aclk          24.390       0.732        AXI4-Lite, treated as asynchronous
   scan_clk      50.0         1.5          scan shift and capture, 20 MHz at most
   clk_core      selected     as source    mux output, clocks the core and the SRAMs
   clk_core_out  as clk_core  as clk_core  clk_core forwarded to the neighbours
   ============  ===========  ===========  ============================================

Hold uncertainty is 0.05 ns on every clock. Every clock pin is driven like
any other input (see Port timing). clk_core is clk_wb in the wideband mode
and clk_nb in the narrowband mode, and scan_clk in test mode. aclk also
becomes scan_clk in test mode.

Both functional constraint files declare clk_core_out as a generated clock
of clk_core (divide_by 1) on its output port, with the mux output as source
and clk_core's setup uncertainty. The shift constraints declare it
as a generated clock of scan_clk in the same way, with 1.5 ns, because it
carries scan_clk in shift.

Clock switch
~~~~~~~~~~~~

A glitch-free mux inside the block selects clk_core from clk_wb or clk_nb,
and every core register, the SRAMs and clk_core_out follow it. Software
requests and watches a switch through these fields:

.. table:: Clock switch registers

   =======  ===========  =====  =====  ==============================================
   Address  Register     Bit    Reset  Field
   =======  ===========  =====  =====  ==============================================
   0x008    CTRL         0      0      ENABLE, the receiver runs
   0x008    CTRL         1      0      CLOCK_SELECT, 1 requests clk_nb
   0x00C    STATUS       0      0      RUNNING, samples are taken
   0x00C    STATUS       1      0      CLOCK_ACTIVE, 1 while clk_core runs from
                                       clk_nb
   0x02C    IRQ_STATUS   3      0      ABORT, a burst was ended by a switch or a
                                       disable
   =======  ===========  =====  =====  ==============================================

A switch runs as follows:

1. Both clk_wb and clk_nb must be running. A switch to a clk_nb that is
   stopped stops clk_core and clk_core_out until rst_n.
2. Write CTRL.CLOCK_SELECT. ENABLE may stay set. A switch while a burst is
   replayed ends that burst with an error beat, drops the queued bursts and
   counts an abort.
3. Poll STATUS.CLOCK_ACTIVE until it equals CLOCK_SELECT. The switch
   completes within eight clk_nb cycles after the select reaches the mux.
   The mode-switch check on run 26's final netlist with SDF at ss, tt and
   ff measured 5.88 cycles at most. The top-level bench's mode-switch
   record, which counts a request written while the previous switch was
   under way from that second write, gave 6.44 cycles at most on
   run 26's netlist (6.44 on release 1.2, run 25). Neither clk_core nor
   clk_core_out may carry a phase shorter than 6.0 ns. Run 26's shortest
   is 6.076 ns at the mux output (ss) and 6.065 ns at clk_core_out (tt).
4. With ENABLE set, the core starts again from a cleared window once the
   switch has completed and the lane has reloaded its sign reference. Samples
   count from the rise of STATUS.RUNNING.

rst_n returns the select to clk_wb, glitch-free, from either source. A
running clk_nb stops at its next falling edge, so clk_core can run on clk_nb
for one more cycle after rst_n falls before it is handed to clk_wb. rst_n also
restarts clk_core after a switch to a stopped clk_nb (step 1). At power-up
clk_nb must run while rst_n is low, as the interface specification states
(Resets). In the mode-switch check of run 26, with rst_n falling in the
narrowband mode at eight phases of clk_nb, clk_core was handed to clk_wb
within 3.21 clk_nb cycles of rst_n falling, against eight.

Each mux gate's enable changes only while that gate's clock is low, within
2 ns after its falling edge. In run 26 every change of either enable came
within 1.409 ns after the falling edge (ss), judged at the gate cells' pins.

Forwarded clock
~~~~~~~~~~~~~~~

clk_core_out leaves the north edge as the last of the clock pins and carries
clk_core, so the down-converter and the despreader switch sources with the
block and run in phase with it. In test mode it carries scan_clk. Two equal
clock inverters (clkinv_2) beside the mux output and a clkbuf_4 at the port
drive it, chosen for their matched rise and fall delays. In run 26 the path
from the mux output to the port rises later than it falls, by 0.053 ns at ss
(0.493 against 0.440 ns), 0.021 ns at tt and 0.005 ns at ff, which shortens
the high phase at the port (6.067 ns at ss, against 6.120 ns at the mux
output).

The west and east port budgets count from the mean clock arrival at the
core's registers (see Port timing). The chip's clock trees from clk_core_out
to the down-converter's and the despreader's port registers must therefore
have the latency that the block has from clk_core_out to the register that
the constraints take as that mean. Any difference comes out of the outside
budget, and an early tree also out of the hold margin. The table gives that
latency at each corner, with the earliest and latest west and east port
registers beside it (the registers that a west or east input reaches, or
that drive a west or east output). ``make views`` prints these figures from
the corner's extraction in the wideband and narrowband sessions.

.. table:: Latency from clk_core_out, wideband (run 26, release 1.3)

   ======  ==============================================  ============  ==================  ==================
   Corner  Reference register                              Latency (ns)  West registers      East registers
                                                                         (ns)                (ns)
   ======  ==============================================  ============  ==================  ==================
   ss      u_peak.stage_same_magnitude[10]_reg             1.599         1.470 to 1.665      1.571 to 1.751
   tt      u_output.rx_q[4]_reg                            0.948         0.885 to 0.988      0.941 to 1.051
   ff      gen_lane[0].u_lane.win_rdata[0]_reg             0.660         0.620 to 0.683      0.660 to 0.732
   ======  ==============================================  ============  ==================  ==================

The reference register is the one nearest the mean at each corner, so it
differs between corners. Each layout names its own reference registers, so
the chip must take the reference pins from the SDC views of the release
that it uses. Release 1.2 (run 25) gave 1.594, 0.946 and 0.658 ns.

This latency includes the clkbuf_16 that the flow's last repair stage
places between the mux and the root buffers, after the branch to
clk_core_out.

The west figures cover 26 registers, from u_sample_in.pin_i[5]_reg
(earliest) to u_sample_in.pin_valid_reg (latest), at every corner. The east
figures cover 971 registers, since every output queue entry now holds its
burst's Doppler word. They run from u_output.entries[13][36]_reg at ss and
tt, and u_output.entries[10][49]_reg at ff, to u_output.entries[14][6]_reg.
The narrowband sessions print the same figures and the same reference
registers, because both modes take clk_core_out and the core registers
through the same tree.

Resets
------

.. table:: Resets

   =======  ==================================================================
   Reset    Outcome of the reset alone
   =======  ==================================================================
   rst_n    Resets the core, the clock mux and the configuration, and returns
            clk_core and clk_core_out to clk_wb. Samples are dropped,
            rx_valid and ddc_gain_hold are low, and the output queue and any
            burst are lost. Every AXI access completes with SLVERR until the
            core-ready flag rises. SRAM contents stay.
   aresetn  Clears the AXI channel state only. An access in progress is
            dropped without a response, and the AXI ready and valid outputs
            are low. The configuration, the counters, the clock select and
            any burst are untouched.
   =======  ==================================================================

Both resets act as synchronous clears in the aclk domain, and rst_n reaches
the clock mux through a synchronizer in clk_wb, so each reset must stay low
for the time that the interface specification gives (Resets), with clk_wb and
aclk running. During rst_n clk_core is handed to clk_wb (see Clock switch), so
that the core's clears take effect. The two may be released in either order:

- After aresetn rises, the ready outputs rise at the third aclk edge, and an
  access presented earlier waits for them and completes normally.
- After rst_n rises, the core-ready flag rises within six aclk cycles after
  both clk_core and aclk have had two edges with rst_n high. An access before
  that completes with SLVERR and no effect, and a read returns zero.
  Software can poll ID (0x000) until it reads 0x4B425258 with an OKAY
  response, and then write the configuration.

The down-converter and the despreader must be reset by the same rst_n as the
block. rst_n switches their clock to clk_wb, stops the block from taking
samples and drops any burst part way, so a despreader that is not reset with
the block would wait for the rest of a burst, and a down-converter would keep
the state of a clock that it no longer runs on.

Port timing
-----------

Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output loaded
with 10 fF in the block's constraints. The delay outside the block counts
from the mean clock arrival at the block's registers of that clock, at each
corner, through a reference register that lies nearest that mean. The chip
must deliver or take the data within the budget from that edge, with the
minimum delay outside the block 0 ns for every port. The sign-off holds every
port register of clk_core within 0.5 ns of the mean in wideband and 0.61 ns
in narrowband (run 26: 0.152 ns at ss, 0.103 ns at tt and 0.072 ns at ff, in
both modes).

.. table:: Budgets outside the block

   ==============================  ===========  ========  ==========  ==========
   Ports                           Clock        Share     Wideband    Narrowband
                                                          (ns)        (ns)
   ==============================  ===========  ========  ==========  ==========
   ddc_i, ddc_q, ddc_valid (in)    clk_core     65%       7.927       13.224
   ddc_gain_hold (out)             clk_core     65%       7.927       13.224
   rx_ready (in)                   clk_core     45%       5.488       9.155
   rx_* other (out)                clk_core     45%       5.488       9.155
   s_axi_* and irq                 aclk         40%       9.756       9.756
   scan_in, scan_out 0 to 6        clk_core     40%       4.878       8.138
   scan_in, scan_out 7             aclk         40%       9.756       9.756
   ==============================  ===========  ========  ==========  ==========

In the shift mode scan_in and scan_out have 40% of scan_clk (20.0 ns) outside
the block, and every other data port is held by the tester and only bounded
to 12 ns. rst_n and aresetn reach only synchronizers (in test mode every
reset pin) and are bounded to 12 ns without a hold check. At 82 MHz the west
inputs leave 3.9 ns inside the block from pin to register.

Power
-----

The met5 straps are 3 um wide and run across the whole die, 17 for VDD and
17 for VSS, alternating at 50 um, each net at a 100 um pitch. VSS straps
start 59.38 um and VDD straps 109.38 um above the south edge (lower edge of
the strap). The chip feeds both nets at both ends of every strap, on the west
and east edges, where its own met5 grid meets them. The abstract gives each
strap as a pin of its net over its whole length. The block has no other
supply pins and the SRAMs take their supply from the straps above them.

.. table:: Power and static drop in run 26 (sign-off workload, tt, 1.80 V)

   ========================================  =============
   Figure                                    Run 26
   ========================================  =============
   Power in the workload                     92.0 mW
   of which the six SRAMs (5 mW each added)  42.3 mW
   of which the clock                        17.0 mW
   Worst static drop, VDD or VSS             9.1 mV (0.51%)
   Share of a 3% chip budget                 17%
   ========================================  =============

The worst drops lie at the clock tree's drop cells under the north edge, near
the clock root (9.1 mV on VDD, 8.2 mV on VSS). The drops of the chip grid and
of the block add at the block's cells, so the block takes 0.51% of the supply
from the strap ends inward, and the chip's grid and package may drop at most
the remaining 2.5% (45 mV at 1.80 V, or 40 mV at the 1.60 V slow corner) to
the strap ends. The block draws about 51 mA at 1.80 V.

Scan
----

Every clk_core and aclk register is a scan flop on one of eight chains,
stitched by location. The clock mux enable flops and the reset synchronizers
are not on chains. Chain n runs from scan_in[n] to scan_out[n].

.. table:: Scan chains in run 26

   =====  ==========================  =====
   Chain  Clock in functional mode    Flops
   =====  ==========================  =====
   0      clk_core                    1,099
   1      clk_core                    1,099
   2      clk_core                    1,100
   3      clk_core                    1,102
   4      clk_core                    1,099
   5      clk_core                    1,099
   6      clk_core                    1,100
   7      aclk                        446
   =====  ==========================  =====

test_mode high puts scan_clk on the clk_core and aclk trees and on
clk_core_out, and replaces every synchronized reset by rst_n, so rst_n must
stay high through shift and capture. clk_wb, clk_nb and aclk are held low,
as the shift constraints assume. scan_en high selects the scan input of every
flop and enables every clock gate:

1. Shift: test_mode 1, scan_en 1. scan_in is taken on each rising edge of
   scan_clk (50 ns or longer), and scan_out changes after it. 1,102 edges
   load or unload the longest chain.
2. Capture: scan_en 0, then one or more scan_clk pulses. Both trees run on
   scan_clk, and each flop takes its functional input.
3. Unload with scan_en 1, overlapped with the next load.

Capture is not a timed mode of the sign-off. Its hold paths between the aclk
and clk_core trees were repaired after clock tree synthesis in the shift
mode's constraints, on placement estimates at ss and ff with a 0.1 ns
margin. The sign-off's shift mode times the same flop inputs, because the
scan flops' hold checks on D do not depend on scan_en. Run 26's worst hold
in the shift mode is +0.096 ns at ff, from u_mixer.sample_i[0][0]_reg to
u_mixer.sample_i[1][0]_reg on the clk_core tree. Of the clk_core register
endpoints whose worst hold path starts at an aclk register, the closest is
+0.177 ns at ff, from gen_lane[0].u_lane.win_wmask[1]_reg to
gen_lane[0].u_lane.sram_mask[1]_reg. The eight chains were flushed on the
final netlist of run 26 without a mismatch.

Gate-level simulation
---------------------

The netlist can be simulated with every flop starting unknown, as the kit's
cell models start them, provided clk_nb has a falling edge while rst_n is
low: the narrowband gate enable takes the reset only there, and until then it
and clk_core stay unknown. After rst_n and a burst no soft chip, flag, error
or Doppler word is unknown (run 26). Release 1.0's netlist needs its flops
started at 0, because its detector history has no reset or clear and the
gates of the valid mask carry the unknown into the replay.

A burst found less than 268 samples into a run replays buffer words from
before the run (interface specification, Soft chip port). After power-up
those words were never written, so the SRAM models return unknown and the
burst's lead-in chips are unknown in any simulation. A testbench should
drive at least 268 samples before the first burst.

Views
-----

``make views`` writes the views from the final database after ``make
route``, each timing view in an openroad session of its own with one corner
loaded: the flat database, that corner's Liberty, its extraction and the
mode's constraints. They are under build/flow/brx.

.. table:: Views

   ==========================  ============================================================
   View                        Contents
   ==========================  ============================================================
   final.gds                   the block with the cells' and SRAMs' layouts
   views/brx.lef               abstract: pins on their layers, met5 straps as VDD and VSS
                               pins, obstructions over the die on every layer
   views/brx_MODE_CORNER.lib   timing model of wideband and narrowband at ss, tt and ff,
                               shift at ss and ff
   views/brx_MODE_CORNER.sdc   the mode's constraints as read at that corner
   views/brx.v                 final netlist
   views/brx_power.v           final netlist with supply pins
   final_CORNER.spef           extraction at ss (max RC), tt and ff (min RC)
   ==========================  ============================================================

Each model relates the core's checks and outputs to the pin of the mode's
source clock: clk_wb in wideband, clk_nb in narrowband, scan_clk in shift,
and aclk for the AXI ports. clk_core_out has one positive unate arc from that
pin, so the chip declares its forwarded clock as a generated clock
(divide_by 1) on the instance's clk_core_out pin, with that pin as source.
The models are written without the input driving cells of the block's
constraints (``sky130_fd_sc_hd__buf_2`` on every input), because the model
writer counts a driving cell into every arc from its input, clock pins
included, and the chip's timer adds its own driver on top. Each model's arcs
therefore start at the block's pin and take the chip's slew there. The SDC
view of each model carries the driving cells at its end, as the sign-off
read them. The constraint files name the block's internal reference
registers, so they serve only with the block's netlist.

The gate of the source that a mode does not select still has its clock arc
in the netlist, so the view session disables that arc before it writes the
model, and stops if clk_core_out has an arc from any other pin than the
mode's source.

Known misses and estimates
--------------------------

Release 1.3's sign-off on run 26's database is::

    SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check of the block passed on the same database: the scan
flush, reset unknowns, the mode switch at ss, tt and ff, the Doppler and
loop latency with flops starting unknown, the four-state check, the clock
tree at ss, tt and ff, the clock-gating checks of both functional modes,
the floorplan and the antenna ratios measured on the GDS with the SRAMs'
layout (none over the rule). The flow's antenna repair plans SRAM input
pins at a stated gate area of 0.06 um2 each; the GDS check measures the
SRAMs' own gates, metal and drivers. Release 1.2's GDS has 46 nets over the
antenna rule by the same measurement (run 26); release 1.3 replaces it.

The SRAMs have a typical Liberty view only. Every path through an SRAM is
timed with that view at every corner, derated by 10% instead of 5%, and is
an estimate, in the sign-off and in the models. The drop assumes 5 mW for
each SRAM. The models come from the flow's own extraction, not from the
sign-off's.

The equiv check proves 8,169 of 8,169 registers of the final netlist equal
to the block's own synthesis. The rtl check proves the final netlist equal
to the RTL except at 645 of 25,092 compare points (the next states of 645
of 8,233 registers), which rest on 64 random runs of 20,000 cycles without
a difference.

.. table:: Other open items of release 1.3 (run 26 unless named)

   =====================  ==========================================================
   Item                   Figure
   =====================  ==========================================================
   timing loop            at 10 dB SNR 83% of 820 quarter-chip starts settle within
                          1/16 chip by chip 320, and 99.8% of 942 at 15 dB (model
                          run 09). Nearly every miss has settled and then leaves the
                          band on the loop's jitter (0.025 chip rms). No loop gain
                          setting that the registers allow does better in the
                          model. The sign-off has no check on this item.
   mutants                28 of 30 caught, one more proved equivalent. The two
                          survivors are a timing-loop cost bit whose change
                          cancels in the error term, which the sign-off does not
                          prove equivalent, and the output queue's bypass held
                          off, which delays a beat into an empty queue by one
                          cycle, a latency that the interface specification does
                          not bound
   lanes                  the bench cases and the reference model cover one lane;
                          LANES = 3 is not checked in the project's flow
   =====================  ==========================================================
