Run 18: four-state simulation of the release 1.0 netlist
=======================================================

scripts/four_state_check.sh simulates a netlist in Icarus with the kit's cell
models as they are, so every flop without a reset starts unknown, as in the
chip's own gate-level simulation. It resets the block, feeds 268 zero samples
ahead of the gap_smallest case so that every replay reads written buffer
words (interface specification, Soft chip port), and judges every output from
reset release on: the flags, ddc_gain_hold, clk_core_out, irq and the AXI
handshakes always, rx_i, rx_q and rx_doppler while rx_valid is not 0. Every
beat must match the case's expected output, and the burst and false-alarm
counters and LAST_DOPPLER are read at the end, so that a run without a burst
fails. At the first rise of the timing loop's start it lists every flop whose
output is unknown.

Release 1.0 fails
-----------------

On run 15's routed netlist (build/flow/brx/final.v of commit f448297) the
check fails::

    FOURSTATE FAIL: 169038 unknown of 401669 observations, 5 of 600 beats

The first replay starts at 136,748 ns. 47 clock cycles later, at 137,320.9 ns,
rx_valid, rx_first, rx_last, rx_sync, rx_error, rx_i, rx_q and rx_doppler turn
unknown together, and STATUS, IRQ_STATUS, the counters and LAST_DOPPLER read
unknown at the end. Run 15's synthesized netlist fails in the same way at the
same times. The simulation took 57 s here.

Unknown registers at the first replay start
-------------------------------------------

2,101 of the netlist's 8,047 flops are unknown when the first replay starts,
none of them with a reset. A run with the diagnostic plusarg +clear_history,
which deposits 0 into the 80 flops of u_timing_loop.earlier_i and earlier_q at
that moment and nothing else, gets through the same stimulus with no unknown
output, 600 of 600 beats and no beat differing. For this stimulus the
detector history is therefore the only source. The other registers fall in
three groups, read from the RTL:

.. table:: Other unknown registers at the first replay start

   ==================================================================  =====  ===============================================
   Registers                                                           Flops  Why they are not sources
   ==================================================================  =====  ===============================================
   u_mixer sample, table, rotation, product and sum registers          374    loaded every cycle or after each table read
   read_i, read_q, mixed_i, mixed_q, chip_i, chip_q, beat_doppler      104    loaded before their valid bit is set
   u_burst_buffer.bank_rdata                                           96     loaded by each read of the bank, before use
   timing loop sample history (history, middle, older, oldest, bend)   206    cleared by start, as the new clear will be
   timing loop taps, centre, mu, u0 to u2, scaled, rounded             400    loaded every step from the sample history
   timing loop products, plus, minus, cost and loop filter             229    loaded before read, but from the history
   u_output entries, burst_doppler, rx_i, rx_q, rx_doppler             516    written before read, or read with rx_valid
   memory_rdata, u_regs.core_rdata, u_regs.doppler_capture             96     loaded only by a window read or burst_done
   ==================================================================  =====  ===============================================

The counts add up to 2,021; with the 80 history flops that is 2,101. The
products, cost and loop filter registers turn unknown only through the
history and need no change of their own. The history is the one register
group that is read, through the earlier_valid mux, before it has ever been
written: the mux selects 0 in two-state logic, but the gates that
synthesis made of it pass the unknown on.

Release 1.1's patch clears earlier_i and earlier_q on the loop's start, and
nothing else. Its resynthesized netlist and the ECO's routed netlist pass
the same check (run 20 gives the release figures).

Not covered
-----------

Only the gap_smallest case was run. The +clear_history run shows the
history to be the only source for this stimulus, not for every input.
