Kangri-BRX block specification
==============================

Kangri-BRX (``brx``) is one receive channel of a burst GMSK spread-spectrum
modem. It takes complex samples from the digital down-converter, finds the two
sync segments of a burst with a bank of sign-template correlators, estimates
the Doppler offset from the two correlation peaks, and replays the buffered
burst through a correction mixer and a timing loop. The despreader receives
one retimed soft chip (10-bit I and Q) per chip over a valid/ready port.

The block is one flat level in sky130hd, closed at 82 MHz at the ss, 1.60 V,
100 C corner in two sample-rate modes (wideband and narrowband) and in scan
shift. The ports, registers and the outcome of every collision on a shared
address or resource are given in the interface specification
(doc/interface.rst). This document gives the function, bit for bit, and the
physical plan.

Data flow
---------

Samples enter at the west edge and are registered before any logic. Two paths
share them.

The acquisition path runs on live samples. The sample window keeps the last
256 samples rounded to 4-bit I and Q, and every correlator lane correlates its
64 chip-spaced taps each cycle against the signs of its stored template. The
peak detector finds the first sync peak in any enabled lane and then the
second peak in the same lane, one sync period later. The Doppler estimator
turns the two complex peak values and their spacing into the Doppler word F.

The demodulation path runs on delayed samples. Every accepted sample is
written to the burst buffer. An accepted burst is handed to the demodulation
path as a descriptor (start address, lane, Doppler word) through a two-entry
queue, so the acquisition path searches for the next burst while the current
one is replayed. The replay streams the burst's samples from the buffer
through the correction mixer and the timing loop to the output queue.

.. table:: Units

   ==================  ========================  ===================================================  ==============
   Unit                Module                    Function                                             Planned cells
   ==================  ========================  ===================================================  ==============
   Sample input        ``brx_sample_in``         input registers, rounding to 4 bits, gain hold       400
   Sample window       ``brx_window``            256 x 8-bit shift register, 64 taps                  2,200
   Correlator lane     ``brx_lane`` (x LANES)    template SRAM, sign reference, two adder trees       8,000 each
   Peak detector       ``brx_peak``              threshold, search windows, position, complex value   1,200
   Doppler estimator   ``brx_doppler``           conjugate product, CORDIC, reciprocal scaling        3,000
   Burst buffer        ``brx_burst_buffer``      four 512x32 SRAMs, pointers, overflow                600
   Correction mixer    ``brx_mixer``             32-bit NCO, quarter-wave table SRAM, complex mixer   2,400
   Timing loop         ``brx_timing_loop``       cubic interpolator, detector, loop filter, NCO       7,500
   Output              ``brx_output``            output queue, valid/ready, burst flags               400
   Control             ``brx_regs``,             AXI4-Lite registers, memory windows, crossings,      3,000
                       ``brx_sequencer``         descriptor queue, replay control
   Clocking            ``brx_clock_mux``         glitch-free mux, test clock muxes, reset             100
                                                 synchronizers
   ==================  ========================  ===================================================  ==============

LANES (1 to 3) is a parameter of ``brx``. It is set at the first synthesis to
the value whose logic cell count comes nearest 38,000.

The statement of work (section 1, Scope) counts seven SRAMs, which is the
planned two lanes: four burst banks, the NCO table and two templates. The
first synthesis counted 46,843 cells with two lanes, of which 8,014 were in
each lane, and 38,685 with one. One lane lies 685 cells from 38,000 and two
lie 8,843 above it, so LANES is 1 and the block has six SRAMs: four burst
banks, the NCO table and one template. The adder mapping that replaced the
first one (run 04) raised the one-lane count to 67,251, so two lanes would
now come to about 82,000 cells, above the sign-off's ceiling of 76,000.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``brx_sram_512x32``,
``brx_sram_256x32``, ``brx_clock_gate`` and ``brx_sync``.

Run state and sample numbering
------------------------------

The core is running while CTRL.ENABLE is set, the clock select has settled and
every lane has loaded its sign reference. When the core starts running, the
window is cleared to zero and the sample index n restarts at 0. The sample
index counts accepted samples (``ddc_valid`` high while running) and is 16
bits wide, wrapping. The burst buffer write address of sample n is n mod 2048.
Samples that arrive while the core is not running are dropped. STATUS.RUNNING
tells the host when samples are taken.

A change of the clock select, a clear of CTRL.ENABLE or a replay that falls
2,040 samples behind never leaves a half-processed state behind: the core
stops running, ends the burst being replayed (see Burst sequencing), drops the
queued descriptors and the held peaks, and starts running again from a cleared
window when the conditions above hold again.

Algorithms
----------

All arithmetic below is on two's complement integers. ``a >>> k`` is an
arithmetic right shift (floor division by 2^k), ``sat_N(a)`` limits a to the
N-bit signed range [-2^(N-1), 2^(N-1) - 1], and ``clamp(a, lo, hi)`` limits a
to [lo, hi]. These definitions are exact: the reference model and the RTL
agree bit for bit on every output.

Sample rounding
~~~~~~~~~~~~~~~

An input sample is x = ddc_i + j ddc_q (12-bit signed each). For the window
each component is rounded to 4 bits with symmetric saturation::

    r4(a) = clamp((a + 128) >>> 8, -7, 7)

The burst buffer keeps the full 12-bit sample in one word:
``{8'h00, ddc_q[11:0], ddc_i[11:0]}``.

Correlator lane
~~~~~~~~~~~~~~~

Lane L holds a template T of 256 complex samples, four per chip, in its
256x32 SRAM: word k is ``{T_q[15:0], T_i[15:0]}``. With the lane's template
phase p (0 to 3, register TEMPLATE_PHASE), the sign reference is

    a_c = -1 if T_i[4c + p] < 0 else +1, b_c = -1 if T_q[4c + p] < 0 else +1,
    for chips c = 0 .. 63.

The 128 sign bits are read from the SRAM when the core starts running and are
held in the lane. With the rounded sample x_c = r4 of sample n - 4(63 - c)
(zero for samples before the start of the run), the correlation at sample n is
C(n) = sum over c of x_c conj(a_c + j b_c)::

    Re C = sum_c ( a_c Re x_c + b_c Im x_c )
    Im C = sum_c ( a_c Im x_c - b_c Re x_c )
    M    = (Re C)^2 + (Im C)^2

Re C and Im C lie within plus or minus 896 (11 bits signed) and M is below
2^21 (21 bits unsigned). A lane presents (M, C) for every accepted sample, a
fixed number of cycles later.

Peak detector
~~~~~~~~~~~~~

The detector runs once for every accepted sample n, on the (M, C) of every
lane whose bit is set in SYNC.LANE_ENABLE. THRESHOLD is the detection
threshold, D = 256 + 4 GAP_CHIPS is the sync period in samples, and
GAP_CHIPS (0 to 15) is the number of chips between the end of the first sync
segment and the start of the second. The burst format makes the phase advance
from the start of one segment to the start of the other a whole number of
turns (the chips in between sum to a multiple of four), so GAP_CHIPS is even
in use; with an odd gap the two peaks lie a quarter turn apart and F is off
by about fs / (4 s). "Best" among lanes means the largest M,
and the lowest lane number on a tie. "Larger" is always strict, so the
earliest of equal values is kept.

The detector holds at most one segment 1 peak H = (M1, lane, n1, C1). Its
segment 2 window is the 17 samples n1 + D - 8 to n1 + D + 8.

1. With no peak held, the best lane with M >= THRESHOLD becomes H. This
   holds from the first sample of a run (n = 0). A burst with n1 < 268 starts
   its replay in buffer words written before the run, or never written after
   power-up (interface specification, Soft chip port).
2. Before the window of H opens, the best lane replaces H when its M is
   larger than M1. The window then moves with the new n1.
3. Inside the window, two searches run. Segment 2 (S2) keeps the largest
   M >= THRESHOLD of H's lane, with its position n2 and value C2. Every new
   maximum of S2 starts the Doppler estimator on (C1, C2, n2 - n1), so F is
   ready within 64 cycles of the cycle in which the lane presents that M,
   wherever it lies in the window. The alternate search A keeps the best lane
   with M >= THRESHOLD over all enabled lanes, in the same way as step 1
   and 2 but without moving any window.
4. After the last sample of the window, the pair is accepted when S2 exists
   and the two magnitudes agree: the larger of M1 and M2 is at most the
   smaller shifted left by SYNC.RATIO. An accepted pair becomes a burst
   descriptor (below) and the detector holds nothing.
5. A pair that is not accepted counts as a false alarm. Note that a second
   peak on the last sample of its window can leave the rest of its main lobe
   above the threshold after acceptance; that lobe is then held as a new
   segment 1 peak and counted as a false alarm one period later. The alternate peak A,
   if there is one, becomes the new H with its own window; otherwise the
   detector holds nothing.

Step 3 keeps searching while the window is open, so a noise crossing up to
one sync period ahead of a burst cannot hide the burst's own first peak: that
peak is the alternate and takes over when the noise pair fails. Step 2 keeps a
crossing a few samples ahead of the true peak from capturing the burst.

Doppler estimator
~~~~~~~~~~~~~~~~~

The estimator follows the two-peak method of "Research on A Short Burst GMSK
Spread Spectrum Doppler Estimation Algorithm" (section 2.2). With
s = n2 - n1 (248 to 324)::

    Zr = Re C2 Re C1 + Im C2 Im C1
    Zi = Im C2 Re C1 - Re C2 Im C1          (22 bits signed each)

The angle of Z is found by a CORDIC in vectoring mode, in units of 2^-24 turn,
with a quadrant pre-rotation because 16 plain iterations reach only plus or
minus 99.9 degrees::

    if Zr < 0:  x = -Zr, y = -Zi, z = 2^23     else  x = Zr, y = Zi, z = 0
    for i = 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A_i
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A_i
    angle = z taken modulo 2^24 as a 24-bit signed value

A_i = round(2^24 atan(2^-i) / (2 pi)), rounded half away from zero, and x and
y are 25 bits signed. The angle is scaled by the measured spacing with a
reciprocal table R_s = round(2^24 / s) for s = 248 to 324::

    F = (angle R_s + 2^15) >>> 16           (32 bits signed)

F is the estimated offset in units of 2^-32 cycles per sample, positive when
the received signal lies above its nominal frequency. The estimate is
unambiguous for offsets within fs / (2 s): about 160 kHz in wideband and
96 kHz in narrowband for s = 256.

Burst descriptor
~~~~~~~~~~~~~~~~

An accepted pair gives the descriptor (start, lane, F) with
start = (n1 - 252 - 16) mod 2048: the replay begins four chips ahead of the
first chip of segment 1. The queue holds two descriptors waiting besides the
one being replayed, which leaves the queue when its replay starts. A pair accepted
while the queue is full is dropped and counted as an overflow.

While a descriptor waits, its age (write address of the newest sample minus
start, modulo 2048) is checked every time a sample is written. A descriptor
whose age reaches 2040 has lost its oldest samples: it is marked expired, and
when its turn comes it produces one beat with rx_first, rx_last and rx_error
set (data zero, rx_doppler its F) and counts as an overflow.

Burst sequencing and burst buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst buffer holds the last 2,048 samples in four 512x32 SRAMs. Sample
address a is held in bank a mod 4 at row a / 4 (address bits [1:0] select the
bank). Every accepted sample is written. A replay reads one sample per cycle
when it can. A write and a read can meet on one bank: the write has priority,
because samples cannot be held back, and the read waits one cycle. Both
pointers then advance by one per cycle in different banks, so they do not
meet again until the input pauses.

The replay of a descriptor reads addresses start, start + 1, ... and holds
while its read address equals the address of the last sample written at the
SRAMs, so a gap in ``ddc_valid`` pauses the output instead of replaying stale
words. It also holds while the output queue lacks room for every chip already
in flight. The replay ends when the output has taken BURST_CHIPS chips of the
burst (BURST_CHIPS of 0 counts as 1). Samples read after that are discarded.

The age of the replay (write address of the newest sample minus the next
read address, modulo 2048) is checked on every write. When it reaches 2040 the
replay stops with an error: the burst ends with one extra beat that has
rx_last and rx_error set and zero data, and an overflow is counted. A burst
ended by a change of the clock select or a clear of CTRL.ENABLE ends in the
same way with rx_error set, once its beats already in the output queue have
been delivered. The replay of the next descriptor starts when the previous
burst's last beat has entered the output queue.

Correction mixer
~~~~~~~~~~~~~~~~

The k-th sample of a replay (k = 0 for the sample at start) is multiplied by
exp(-j phi_k) with the phase phi_k = k F modulo 2^32 (a 32-bit accumulator,
cleared at the start of each replay, that advances by F per sample). The
table SRAM holds the first quadrant: word t is ``{S_t[15:0], C_t[15:0]}``, by
default C_t = round(32767 cos(2 pi t / 1024)) and S_t = round(32767
sin(2 pi t / 1024)). With q = phi[31:30] and t = phi[29:22]::

    q = 0:  (c, s) = ( C_t,  S_t)
    q = 1:  (c, s) = (-S_t,  C_t)
    q = 2:  (c, s) = (-C_t, -S_t)
    q = 3:  (c, s) = ( S_t, -C_t)
    Re y = sat_14((Re x c + Im x s + 2^14) >>> 15)
    Im y = sat_14((Im x c - Re x s + 2^14) >>> 15)

where x is the 12-bit buffered sample and y the 14-bit corrected sample.

Timing loop
~~~~~~~~~~~

The timing loop follows "A Digital Timing Tracking Loop Based on Laurent
Representation for GMSK Modulations" (sections 2 and 3). It advances once per
corrected sample (a step); the whole loop stalls with its input, so every
delay below is counted in steps and the result does not depend on gaps or
backpressure. At the start of a replay the NCO state eta is loaded from
TIMING_PHASE, the integrator, the sample history and the detector history are
cleared to zero, and W = TIMING_STEP (W0).

Timing NCO. eta is a 24-bit unsigned fraction. At step m, with the W in force
at that step::

    d = eta - W
    if d < 0:  strobe k at step m,  mu_k = min(255, eta >>> 14),  eta = d + 2^24
    else:      eta = d

Interpolator. For strobe k at step m with mu = mu_k, the cubic Lagrange
interpolant between samples y(m) and y(m+1) is computed from four samples
(a, b, c, d) = (y(m-1), y(m), y(m+1), y(m+2)), separately for I and Q, in
Farrow form::

    t3 = -a + 3b - 3c + d
    t2 = 3a - 6b + 3c
    t1 = -2a - 3b + 6c - d
    u2 = t2 + ((t3 mu) >>> 8)
    u1 = t1 + ((u2 mu) >>> 8)
    u0 = (u1 mu) >>> 8
    interp = sat_14(b + ((u0 10923 + 2^15) >>> 16))

Samples before the start of the replay are zero. The on-time value O_k uses
(y(m-1) .. y(m+2)), the early value E_k uses the samples one step earlier
(y(m-2) .. y(m+1)) and the late value L_k one step later (y(m) .. y(m+3)), all
with the same mu.

Soft chip. ``rnd10(v) = sat_10((v + 8) >>> 4)`` on each component. Chip k of
the burst is rnd10(O_k).

Detector. With e_k and l_k the rnd10 of E_k and L_k, and e_(k-2), l_(k-2) the
same values two strobes earlier (zero before the third strobe)::

    p(u, v) = u conj(v):  pr = ur vr + ui vi,  pi = ui vr - ur vi
    p' = sat_12((p + 2^8) >>> 9)              on each component
    cost(u, v) = p'r^2 - p'i^2
    err_k = cost(l_k, l_(k-2)) - cost(e_k, e_(k-2))

A strobe that is early gives err_k > 0. Samples a whole chip apart would give
a detector with zero mean, because the expected cost has a period of one chip,
so the history is two strobes deep.

Loop filter and step. With the shifts KP and KI of register LOOP_GAIN::

    I_k = sat_30(I_(k-1) + sat_30(err_k << KI))
    v_k = sat_21(sat_22(err_k << KP) + (I_k >>> 8))
    W   = clamp(W0 - v_k, 1, 2^24 - 1)

v is limited to plus or minus 2^20, so with W0 below 2^24 / 3 - 2^20 the step
stays below a third of a turn and two strobes are always at least three steps
apart. A strobe that comes sooner, which only a larger TIMING_STEP allows, is
dropped: the NCO wraps as usual but the strobe gives no chip and no update.

The integrator keeps eight fractional bits, so that the integral path can be
made narrow enough for the detector's noise. The defaults (KP = 6, KI = 2)
also serve low SNR, since no other LOOP_GAIN setting modelled does better at
10 or 15 dB. A quarter-chip start with a 100 ppm chip-rate offset settles
within 1/16 chip by chip 320 in 99.8% of model bursts at 15 dB SNR per sample
and in 83% at 10 dB (model run 09, 942 and 820 bursts). Nearly every 10 dB
burst that misses has settled and then leaves the band, because the loop's
jitter of 0.025 chip rms puts 1/16 chip only 2.5 standard deviations out.
KP = 5 lowers the jitter to 0.018 chip, but the pull-in from a quarter chip
then needs the whole 320 chips, and KI = 3 or 4 with it settles at most 77%
at 10 dB and 95% at 15 dB. The 10 dB case therefore stays short of settling
every burst.

A smaller step moves the following strobes later. The W that results from
strobe k is in force from step s_k + 20 on, where s_k is the step of strobe k;
before the first update W = W0. The NCO state updates in one cycle, and the
path from the late value's interpolator output register to the W register is
nine cycles: product 2, square and difference 2, filter 3 (one shifter
serves KP and KI), v held 1, step 1.

Because strobes are at least three steps apart, one Farrow datapath for I and
one for Q serve all three values of a strobe: the early, on-time and late
values pass through it in three consecutive steps once the late value's last
sample has arrived, and the detector's two cost terms share one product and
square datapath in the same way. The remaining steps of the twenty cover the
three samples that the late value waits for and the interpolator pipeline.

Output
~~~~~~

The output queue holds sixteen beats behind the port register, each with
{rx_i, rx_q, rx_first, rx_last, rx_sync, rx_error} and its burst's F for
rx_doppler. The queue and the port register can thus hold up to 17 one-beat
bursts, each with its own F. A read first shows in the queue's fill 14
cycles after it issues (buffer 4, mixer 7, loop 1, beat 1, queue 1), and the
replay reserves an entry for every read in flight, so eight entries would
stall it below one sample per cycle. Chip k (k = 0 .. BURST_CHIPS - 1) has
rx_first for k = 0, rx_last for the last chip, and rx_sync when it lies in a
sync segment: 4 <= k < 68 or 68 + GAP_CHIPS <= k < 132 + GAP_CHIPS. rx_ready
drives only the queue's control.

Gain hold
~~~~~~~~~

``ddc_gain_hold`` is high while the peak detector holds a segment 1 peak, a
descriptor is queued, or a burst is replayed, so the down-converter keeps its
gain constant for the whole burst. It leaves the block from a flop.

Clocks and modes
----------------

.. table:: Clocks

   ============  =============================  ===========  =============  ==========================
   Clock         Source                         Period (ns)  Setup unc.     Domain
   ============  =============================  ===========  =============  ==========================
   clk_wb        pin                            12.195       0.37           wideband side of the mux
   clk_nb        pin, asynchronous to clk_wb    20.345       0.61           narrowband side of the mux
   clk_core      clock mux output               selected     as its source  datapath and SRAMs
   clk_core_out  clk_core, forwarded            selected     as its source  down-converter, despreader
   aclk          pin, treated as asynchronous   24.390       0.732          AXI4-Lite registers
   scan_clk      pin                            50.0         1.5            every scan flop, shift
   ============  =============================  ===========  =============  ==========================

Hold uncertainty is 0.05 ns on every clock. aclk is half of clk_wb at its
source but is crossed as asynchronous, because the core may run on clk_nb.

The glitch-free mux has an enable flop on the falling edge of each source and
a ``sky130_fd_sc_hd__dlclkp`` gate on each source. CTRL.CLOCK_SELECT reaches
the mux through a two-flop synchronizer in clk_wb only, and the wideband side
alone decides: it raises a claim, which is synchronized into clk_nb, and the
narrowband side runs whenever it sees no claim. In a switch the claim is
raised only while the narrowband enable is seen high, clk_wb starts once that
enable is seen low, and the claim drops only after clk_wb has stopped. Two
sides that each synchronized the select could both enable their clocks when
the select reverses in mid-handshake; a single owner of the decision cannot.
clk_core therefore never carries a pulse shorter than the shorter phase of
either source, and a switch completes within eight cycles of the slower clock
(clk_nb) after the select changes at the mux.

While rst_n is low, the clk_nb reset synchronizer holds the narrowband
enable's input low, and the enable flop takes it at the next falling edge of
clk_nb like any other change, so each gate enable changes only at its
source's falling edge. clk_core thus runs on clk_nb for at most one more
cycle. The wideband side raises its claim once it sees the reset and starts
clk_wb two clk_wb edges later, when the synchronized narrowband enable can no
longer hold a value from before the reset, and clk_core then runs on clk_wb
through the reset, so that the synchronous clears of the core take effect. A
switch to a clk_nb that is not running stops clk_core until rst_n, which
starts clk_wb because that narrowband enable never rose. At power-up clk_nb
must run while rst_n is low, since the narrowband enable takes the reset only
at a falling edge. rst_n therefore returns clk_core and clk_core_out to
clk_wb, glitch-free, even from narrowband, and the down-converter and the
despreader must be reset with rst_n, since they run on clk_core_out.

clk_core_out forwards clk_core to the neighbours, so that they switch sources
with the block and run in phase with it. A pair of clkinv_2 beside the mux
output and a clkbuf_4 at the port drive it, and the pin leaves the north edge
among the clock pins. Each functional SDC makes it a generated clock of
clk_core (divide_by 1) with its source's uncertainty; in shift it carries
scan_clk. Its shortest phase is measured at the port in the same SDF
simulations as clk_core's and held to the same 6.0 ns.

At 82 MHz each phase of clk_wb is 6.098 ns, so only 98 ps of duty distortion
is allowed between the pin and clk_core. An or2 and a mux2 each fall about
0.2 ns slower than they rise at ss, which would leave a low phase of 5.65 ns.
The root is therefore built from inverting stages whose mismatches cancel: a
nor2 of the two gated clocks, then an inverting test mux (mux2i) with
scan_clk entering through a clock inverter. The root's duty distortion budget
is 90 ps at every corner. A second inverting test mux selects scan_clk for
aclk in test mode.

.. table:: Modes

   ===========  ==============================================  ======================================
   Mode         Case analysis                                   Timed clocks
   ===========  ==============================================  ======================================
   wideband     test_mode 0, scan_en 0                          clk_core from clk_wb, clk_wb, clk_nb,
                                                                aclk
   narrowband   test_mode 0, scan_en 0                          clk_core from clk_nb, clk_wb, clk_nb,
                                                                aclk
   shift        test_mode 1, scan_en 1                          scan_clk
   ===========  ==============================================  ======================================

Each functional mode stops the clock of the unselected source at the output
of its gate (``set_sense -type clock -stop_propagation`` on the GCLK pin), so
clk_core has a single master. The GATE pins carry no case value, and the
clock-gating setup and hold checks of both gates, from their falling-edge
enable flops, are timed in both functional modes.

Scan capture (test_mode 1, scan_en 0) uses scan_clk on both trees and is not
a timed mode of the sign-off. Its hold paths between the aclk and clk_core
trees are checked by a capture view of the project's own after clock tree
synthesis.

Resets
------

``rst_n`` is the block reset. It resets the core, the clock mux and the
configuration registers, enable and clock select included. In clk_core and
clk_nb it is asserted asynchronously and released on the second clock edge.
clk_wb and aclk take it through two-flop synchronizers that sample it, so
rst_n must stay low for the time that the interface specification gives
(Resets).
Flops that drive SRAM pins and the clk_core half of the memory-window
handshake take a synchronous clear from a copy of rst_n synchronized on both
edges, so an assertion can never change an SRAM input near its clock edge.

``aresetn`` resets only the AXI channel logic. It is synchronized into aclk on
both edges and acts as a synchronous clear, because the configuration
registers, which it does not reset, sample the channel flops: an asynchronous
clear there could change enable or clock select. A fabric reset alone leaves
the configuration and any burst in progress untouched.

The core raises a core-ready flag when its reset synchronizer releases, and
the flag is synchronized into aclk. While it is low every AXI access completes
with SLVERR and has no effect, and an access already waiting for the core when
it falls completes with SLVERR. Either reset clears both halves of the
memory-window handshake. The outcome of each reset seen at the ports is given
in the interface specification.

In test mode the synchronized resets are replaced by rst_n, so that scan
controls every reset.

Timing budgets
--------------

Stage budget. At ss a scan flop costs 1.2 ns (clock to Q 0.74 ns, setup
0.46 ns). With 0.37 ns of uncertainty, 5% derate on the data path (0.5 ns) and
about 0.25 ns of clock variation below the common point, a stage has
12.195 - 1.2 - 0.37 - 0.5 - 0.25 = 9.8 ns for logic and wire: seven full-adder
levels at 1.2 ns and about 1.4 ns of wire. A path into a clock gate's enable
has about 9.4 ns, because the gate's latch needs about 0.4 ns more setup than
a flop.

SRAM read. Read data follow the falling edge, so a read has half a cycle to
its capture flop beside the macro: 6.10 ns, less 0.37 ns of uncertainty,
0.58 ns of derated clock to data at the macro (typical view plus 10%), the
setup of the flop and the late falling edge, leaves about 4.2 ns.

Port budgets. The west ports have 65% of the period outside the block
(7.93 ns in wideband, 13.22 ns in narrowband), so 12.195 - 7.93 - 0.37 = 3.9 ns
remain from pin to flop at 82 MHz. The first flops are placed beside the
pins and nothing is decoded before them. The east ports have 45% outside
(5.49 ns, 9.16 ns), the AXI ports 40% of aclk (9.76 ns). Every port delay
counts from the mean clock arrival at the registers.

Clock tree. Skew stays within 0.6 ns over every clk_core sink, SRAM clock pins
included, in each functional mode, and insertion delay within 3.5 ns at every
corner from either clock pin through the mux. The two sources share every
cell below the nor2, so the modes differ only by the two mux arcs, which are
placed as a matched pair beside the clock pins.

The tree is built by script (no tree builder on clk_core) in five levels
below the mux, each placed where the stage budget below wants it:

* four clkbuf_16 root buffers beside the mux, which drives nothing else but
  the clk_core_out inverter;
* 24 clkinv_16 drops beside the root, six on each root buffer, each running
  to one or two taps. The taps are split among the drops with each tap
  weighed by its wire distance from the root, so that a far tap has its
  drop to itself;
* 40 clkinv_16 taps, each at the centroid of an equal share of the leaves;
* leaves: a clkbuf_16 for at most 22 flops or SRAM clock pins within 250 um,
  or a clone of the unit's clock gate (sdlclkp_4) for at most 12 of its
  flops within 150 um. The window's gate becomes 269 leaf gates and the
  lane's sign gate 38, so gated and free flops see the same stages.

Drops and taps are inverters because a clkinv_16 at 0.35 pF takes 0.45 ns at
ss where a clkbuf_16 takes 0.65 ns, and their two inversions cancel above the
leaves and gates. The tree's nets take the default width and spacing. With a
double-width rule on the root, drop and tap nets the ECO's router left the tap
nets open (DRT-0206) in two trials (run 10), so the rule is not used.

.. table:: Stage budget at ss (late derate 5%), on the latest sink of the
   placed tree, from the Liberty tables at each stage's load

   ===========  ==============  =========  ==========  ==========
   Stage        Cell            Load (pF)  Slew in     Delay (ns)
   ===========  ==============  =========  ==========  ==========
   pin          buf_2 (SDC)     0.012      --          0.085
   source gate  dlclkp_2        0.007      0.113       0.334
   nor          nor2_2          0.009      0.093       0.101
   mux          mux2i_4         0.046      0.057       0.568
   root buffer  clkbuf_16       0.265      0.608       0.757
   drop         clkinv_16       0.489      0.410       0.574
   tap          clkinv_16       0.328      0.528       0.623
   leaf         clkbuf_16       0.074      0.354       0.441
   total                                               3.483
   ===========  ==============  =========  ==========  ==========

The budget comes to 1.09 ns for the root, 1.95 ns for the trunk (root buffer,
drop and tap) and 0.44 ns for the leaf, 3.48 ns in all. It does not reach the
3.3 ns that routing and ECO buffering need below the 3.5 ns limit. The root
alone takes 1.09 ns against the 0.75 ns planned, because mux2i_4, the largest
inverting mux, rises in 0.57 ns into the four root buffers, and the drop to
the far corner carries 0.49 pF whichever cell drives it. Structures with
fewer cells on the mux or more levels below it were tried at placement and
came out later (run 10). The placed tree spans 3.03 to 3.48 ns over 7,281
sinks, a skew of 0.46 ns.

aclk has a clkbuf_16 beside its test mux and a tree from the tree builder.
The clock pins drive only the gates of the mux and a clkbuf_2 right below
each gate, which takes the mux's own flops.

The block is flat, with no hardened partition, so timing across levels is
the block's own sign-off timing and no separate flat analysis applies.

Floorplan
---------

The outline has an aspect of 1.4:1 (width to height) at 46% utilization,
counted as OpenROAD's initialize_floorplan counts it: the area of all
instances, macros included, over the core area, from the first synthesized
netlist before scan. OpenROAD's aspect ratio is height over width (0.714).
With about 0.44 mm2 of cells and 1.71 mm2 of SRAM the core is about 4.7 mm2,
2,560 by 1,830 um. The outline is taken from the first synthesis and frozen at
RTL freeze.

.. table:: Memories

   ===============  =================================  ====================================
   Instance         Macro (479.78 x 397.50 / 683.10    Use
                    x 416.54 um)
   ===============  =================================  ====================================
   burst bank 0..3  sky130_sram_2kbyte_1rw1r_32x512_8  samples, bank = address[1:0]
   NCO table        sky130_sram_1kbyte_1rw1r_32x256_8  quarter-wave cosine and sine
   template 0..L-1  sky130_sram_1kbyte_1rw1r_32x256_8  lane template, 16-bit I and Q
   ===============  =================================  ====================================

Only port 0 is used. Port 1 is tied inactive (csb1 high, clk1 and addr1 low).
Port 0's data, mask and one address bit lie on the bottom edge in R0, and the
other address bits, csb0, web0 and (on the 512x32) clk0 on the west edge;
port 1's pins lie on the top and east edges, so every macro needs routing room
on all four sides.

Macros stand in two rows 20 um inside the south and north core edges, wide
pin edges facing the middle band, with 40 to 60 um channels between
neighbours and a 10 um halo. The 20 um strip outside each row holds rows with
taps and the tie cells for port 1, and the west side of every channel stays
free of soft blockages, because port 0's address and select pins are there.
The south row (MX) holds the template at the west, under the lane, and
burst banks 0 and 1 at the east, at least 20 um clear of the west and east
core edges. The north row (R0) holds burst banks 2 and 3 at the east. The NCO
table stands inside the east half of the middle band next to the mixer. A
second template would join the south row beside the first; with three lanes,
the third joins the north row west of bank 2, the block has eight SRAMs, and
the outline and the north pin span are derived again.

The north pins occupy the western 1,100 um of the north edge, with the clock
pins at its east end and the clock mux just south of them. The west half of
the middle band is the acquisition region: input flops at the west pins, the
window as a horizontal strip with the lane beside it, then the peak
detector, the Doppler estimator and the registers near the north pins. The
east half is the demodulation region: the burst buffer interface between the
four banks, the mixer around the NCO table, the timing loop, and the output
queue at the east pins. Burst buffer writes are pipelined across the die,
which only adds a fixed delay.

Signals route on met1 to met4. The grid has vertical met4 straps and
horizontal met5 straps, and the met5 straps cross every SRAM to reach its
vccd1 and vssd1 pins.

Power
-----

VDD and VSS are fed at both ends of every met5 strap, on the west and east
edges, where the chip grid meets the block. Static drop must stay within 3% of
the supply on each rail (48 mV at 1.60 V), with 5 mW counted for every SRAM.
The block is one of two channels on the chip, and the chip grid above it
takes its own share of the chip's drop budget, so the 3% is the block's own.
At about 80 mW in total, 3 um met5 straps at a 100 um pitch carry about
1.2 mA each over at most 1,280 um to the nearer edge, which stays under 1%
along the straps.

Test
----

Every clk_core and aclk flop is a scan flop (sdfxtp) on one of eight chains,
stitched by location: chains 0 to 6 in clk_core and chain 7 in aclk. The
clock mux enable flops and the reset synchronizers are left off the chains,
and no chain ends on a synchronizer's first stage. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` with scan_en on the test pin. Capture uses
scan_clk as well.

The clk_core flops are cut into seven strips of equal count from west to
east, and each chain runs south through the western half of its strip and
back north through the eastern half, so both ends lie near the scan pins. A
synchronizer's first stage is stitched directly ahead of the flop that it
drives. Chains 0 to 6 hold about 1,038 flops each and chain 7 about 450; the
flow writes the exact lengths to reports/scan_chains.txt, which the scan
shift simulation reads.

Verification
------------

The bit-accurate model (model/) follows this document and writes the
expected values of every bench case into tests/cases/. The self-checking
top-level bench compares every soft chip, flag, Doppler word and register
against it. Its sustained wideband workload prints ``FIGURE cycles_per_kchip``:
clock cycles per 1,000 soft chips accepted, counted from each burst's first
chip to its last with rx_ready high, at most 4,020. The project's own scripts
cover what ``signoff`` does not measure: the mode switch under traffic, skew
and insertion delay, utilization, scan shift through every chain, unknowns
after reset, the timing loop and Doppler latencies, and the floorplan rules.
