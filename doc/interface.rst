Kangri-BRX interface specification
==================================

This document gives what is seen at the ports and registers of ``brx``,
fully enough to verify the block from them. The function behind the ports
is given in the block specification (doc/plan.rst).

Ports
-----

.. table:: Ports

   ===================  ====  ====  =========  =================================================
   Port                 Dir   Bits  Clock      Function
   ===================  ====  ====  =========  =================================================
   clk_wb               in    1                wideband sample clock, 82 MHz
   clk_nb               in    1                narrowband sample clock, 49.152 MHz
   aclk                 in    1                AXI4-Lite clock, 41 MHz
   scan_clk             in    1                scan shift clock, 20 MHz
   rst_n                in    1     async      block reset, active low
   aresetn              in    1     async      AXI channel reset, active low
   clk_core_out         out   1                clk_core forwarded to the neighbours
   test_mode            in    1     static     selects scan_clk for every clock
   scan_en              in    1     scan_clk   scan shift enable
   scan_in              in    8     scan_clk   scan chain inputs
   scan_out             out   8     scan_clk   scan chain outputs
   ddc_i, ddc_q         in    12    clk_core   sample, two's complement
   ddc_valid            in    1     clk_core   sample valid, one sample per cycle at most
   ddc_gain_hold        out   1     clk_core   down-converter gain hold
   rx_i, rx_q           out   10    clk_core   soft chip, two's complement
   rx_valid             out   1     clk_core   beat valid
   rx_ready             in    1     clk_core   despreader ready
   rx_first             out   1     clk_core   first beat of a burst
   rx_last              out   1     clk_core   last beat of a burst
   rx_sync              out   1     clk_core   chip lies in a sync segment
   rx_error             out   1     clk_core   burst ended by an error
   rx_doppler           out   32    clk_core   Doppler word F of the burst
   s_axi_*              both        aclk       AXI4-Lite slave, 13-bit address, 32-bit data
   irq                  out   1     aclk       interrupt, active high, level
   ===================  ====  ====  =========  =================================================

The west and east ports are timed to clk_core, which is clk_wb in wideband
and clk_nb in narrowband. The neighbours clock these ports from clk_core_out,
which follows clk_core through every switch and reset, and their clock trees
from clk_core_out must match the block's latency from clk_core_out to the
register that the port budgets count from (integration notes, Clocks). The AXI port carries no AWPROT or ARPROT, since
the block ignores protection.

Sample port
~~~~~~~~~~~

A sample is taken at a rising edge of clk_core with ddc_valid high. Samples
are dropped while the core is not running (STATUS.RUNNING low), so the host
starts the sample stream after RUNNING rises. ddc_gain_hold is high while a
segment 1 peak is held, a burst is queued or a burst is replayed. The replay
ends when the burst's last chip enters the output queue, so ddc_gain_hold can
fall while up to 17 beats of the burst still wait at the port.

Soft chip port
~~~~~~~~~~~~~~

A beat is transferred at a rising edge of clk_core with rx_valid and rx_ready
both high. rx_valid stays high and the beat stays unchanged until it is taken.
rx_ready may stay low for any time. A burst is BURST_CHIPS beats, the first
with rx_first and the last with rx_last. rx_doppler holds the burst's F on
every beat of the burst. A burst that ends by an error ends with one extra
beat with rx_last and rx_error set, rx_sync low and zero data. If no beat of
the burst had been delivered, that beat has rx_first as well. A burst whose
samples were overwritten before its replay began is one beat with rx_first,
rx_last and rx_error set, rx_sync low and zero data. Bursts are delivered in the order in which their first sync
peaks were found.

The replay of a burst starts 268 samples ahead of its segment 1 peak, and the
buffer addresses restart from 0 whenever the core starts running, so a burst
found less than 268 samples into a run begins its replay in words written
before the run, or after power-up in words never written, whose content is
undefined. The lead-in chips of such a burst (rx_i, rx_q) carry those words
and its later chips depend on them through the timing loop, while its beat
count, flags and rx_doppler, and every later burst, do not.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four;
address bits [1:0] are ignored. Byte strobes apply to every writable
register. Fields not listed read as zero and ignore writes.

.. table:: Register map

   =======  ==================  ======  =============  ==============================================
   Address  Name                Access  Reset          Fields
   =======  ==================  ======  =============  ==============================================
   0x000    ID                  RO      0x4B425258     block identifier
   0x004    PARAMS              RO      LANES          [1:0] LANES
   0x008    CTRL                RW      0              [0] ENABLE, [1] CLOCK_SELECT (1 = narrowband)
   0x00C    STATUS              RO      0              [0] RUNNING, [1] CLOCK_ACTIVE (1 = clk_nb)
   0x010    THRESHOLD           RW      0x010000       [20:0] detection threshold on M
   0x014    SYNC                RW      0x0000_0110    [3:0] GAP_CHIPS, [6:4] RATIO,
                                        (one lane)     [10:8] LANE_ENABLE (one bit a lane)
   0x018    TEMPLATE_PHASE      RW      0              [2k+1:2k] phase p of lane k
   0x01C    BURST_CHIPS         RW      512            [15:0] beats per burst
   0x020    TIMING_STEP         RW      0x400000       [23:0] nominal NCO step W0
   0x024    TIMING_PHASE        RW      0              [23:0] NCO state at replay start
   0x028    LOOP_GAIN           RW      see below      [3:0] KP, [11:8] KI
   0x02C    IRQ_STATUS          RW1C    0              [0] BURST_DONE, [1] OVERFLOW,
                                                       [2] FALSE_ALARM, [3] ABORT
   0x030    IRQ_ENABLE          RW      0              [3:0] as IRQ_STATUS
   0x034    BURST_COUNT         RO      0              bursts completed without error
   0x038    FALSE_ALARM_COUNT   RO      0              rejected peak pairs
   0x03C    OVERFLOW_COUNT      RO      0              bursts dropped with the queue full, expired,
                                                       or ended by overflow
   0x040    ABORT_COUNT         RO      0              bursts ended by a mode change or disable
   0x044    LAST_DOPPLER        RO      0              F of the last burst completed without
                                                       error
   0x400    NCO table window    RW      undefined      256 words, {S_t, C_t}
   0x800    template windows    RW      undefined      256 words a lane, {T_q, T_i},
                                                       lane k at 0x800 + 0x400 k
   =======  ==================  ======  =============  ==============================================

LOOP_GAIN resets to KP = 6 and KI = 2 (0x206), the loop gain of the
reference model's default configuration, and SYNC to GAP_CHIPS 0, RATIO 1
and every lane enabled (0x10 + (2^LANES - 1) x 0x100). The LANE_ENABLE bit
and the TEMPLATE_PHASE field of a lane at or beyond LANES read as zero and
ignore writes. TIMING_STEP must stay below 2^24 / 3 - 2^20 (0x455555), so
that strobes stay at least three steps apart; a strobe that comes sooner is
dropped without a chip, and a TIMING_STEP of 0 acts as 1. A template's sign reference is best taken in the
middle of a chip's frequency pulse (TEMPLATE_PHASE 2 for the model's
templates), and TIMING_PHASE 0x800000 then puts the strobes on the chip
centres with chip 4 as the first sync chip.

Counters are 32 bits, wrap, and are cleared only by rst_n. irq is high while
any bit is set in both IRQ_STATUS and IRQ_ENABLE. Events reach the counters
and IRQ_STATUS through a synchronizer into aclk, a few aclk cycles after the
core cycle that causes them. A burst counts as completed when its last chip
enters the output queue. Overflow events that fall close together are
queued in the core and counted one in every 16 core cycles, so each is
counted once whatever the phase of aclk; at most 15 can wait, and a sixteenth
within that time is not counted.

Configuration registers (THRESHOLD to LOOP_GAIN) may be written at any time
and read back at once, but the core takes them when a write that changes
ENABLE from 0 to 1 reaches it, before that write is answered, so a later
write takes effect at the next such write. A restart after a clock switch or a replay overflow
keeps the values in use. CTRL takes effect at once, and a write that changes
ENABLE is answered only when the core has taken the new value (about two
clk_core and three aclk cycles), so that a configuration write that follows
cannot be half taken. Clearing ENABLE or changing CLOCK_SELECT while a burst
is replayed ends that burst with an error beat, drops the queued bursts and
the held peaks, and counts an abort. The core starts running again from a
cleared window once ENABLE is set, the clock switch has completed and every
lane has reloaded its sign reference from its template.

AXI transactions
~~~~~~~~~~~~~~~~

The slave handles one write and one read at a time. AW and W may arrive in
either order or together, and BVALID follows the later of the two. Responses
are OKAY (0) or SLVERR (2):

- An access to an address with no register or window, a write to a read-only
  register, and a lane window beyond LANES give SLVERR with no effect. A read
  that fails returns zero data.
- A memory window access while CTRL.ENABLE is set or the core is running gives
  SLVERR with no effect.
- While the core is in reset (the core-ready flag is low) every access gives
  SLVERR with no effect, and an access already waiting for the core when the
  flag falls completes with SLVERR.

Where requests meet, the outcome is fixed as follows:

.. table:: Collisions

   ==================================================  =============================================
   Case                                                Outcome
   ==================================================  =============================================
   A read and a write whose address and data have      the write is performed first, so a read of
   both been taken, waiting together                   the same address returns the new value. A
                                                       read taken while the write still lacks its
                                                       address or data, or while the previous
                                                       write response waits to be accepted, is
                                                       performed first
   IRQ_STATUS write-one-to-clear and a new event of    the event wins and the bit stays set
   the same bit in the same cycle
   A counter read while the counter increments         either value may be returned (order free)
   Memory window access while the receiver runs        SLVERR, no effect
   Burst buffer write and replay read on one bank      the write goes first and the read waits one
                                                       cycle
   Replay read reaching the newest sample (a gap in    the replay holds, so the output pauses
   ddc_valid)
   Replay falling 2,040 samples behind the writes      the burst ends with an error beat, an
                                                       overflow is counted, and the core restarts
                                                       as after a disable: queued bursts and a held
                                                       peak are dropped without a count, and
                                                       samples are dropped until RUNNING rises
   A queued burst's samples overwritten before its     one beat with rx_first, rx_last and rx_error,
   replay                                              and an overflow is counted
   A third accepted burst while two are queued         the new burst is dropped and counted as an
                                                       overflow
   Mode change or disable during a burst               the burst ends with an error beat after its
                                                       queued beats, an abort is counted
   ==================================================  =============================================

Resets
------

Each reset may be asserted at any time. rst_n must stay low for at least four
aclk cycles, and aresetn for at least two, with clk_wb and aclk running. At
power-up clk_nb must run as well while rst_n is low. While a reset is low, no
port accepts a transfer that the logic behind it would have to take.

.. table:: Outcome of each reset alone

   =============  ===============================================================================
   Reset          Outcome
   =============  ===============================================================================
   rst_n          The core, the clock mux and every register other than the AXI channel state
                  are reset, and the clock select returns to wideband. Samples are dropped,
                  rx_valid and ddc_gain_hold are low, and the output queue and any burst are
                  lost. The core-ready flag falls, so every AXI access completes with SLVERR,
                  including one already waiting for the core. SRAM contents are kept. The
                  core-ready flag rises within six aclk cycles after both clk_core and aclk
                  have had two edges with rst_n high.
   aresetn        Only the AXI channel state is cleared: an access in progress is dropped
                  without a response, and AWREADY, WREADY, BVALID, ARREADY and RVALID are low
                  from the second aclk edge after aresetn falls until the third edge after it
                  rises. The configuration, the counters, the clock select and any burst are
                  untouched. A memory window access in flight is either performed whole or not
                  at all.
   =============  ===============================================================================

Both resets are synchronized into aclk on both edges and act there as
synchronous clears, so aclk must run for them to act on the AXI side. In the
core, rst_n is asserted asynchronously, except on the flops that drive SRAM
pins, so that no assertion can change an SRAM input near its clock edge.

An access presented in the first aclk cycle after aresetn rises waits until
the ready outputs rise and then completes normally. An access presented in
the first cycle after rst_n rises completes with SLVERR until the core-ready
flag has risen.
