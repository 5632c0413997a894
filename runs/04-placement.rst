Run 04: placement of the one-lane design, ripple and prefix adders
==================================================================

Runs: ``make place`` on the one-lane RTL, first with the synthesis of run 03
(yosys's own adder map, ABC with its default script at -D 12195), then with
sklansky carries (``-extra-map +/choices/sklansky.v``) and a delay-sized ABC
script (``strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c;
dnsize -c``). Scan flops are in, clocks ideal, wires estimated with the
flow's per-micron figures, 5% derates, ss for setup and ff for hold. No
repair_timing has run.

Cause. With the first synthesis every adder came out as a chain of maj3
cells, about 0.9 ns a bit at ss, and ABC's delay target did not change that.
The worst paths were the timing loop's step update (nominal_step to
step_size, 33 stages, an 18-deep maj3 chain, -10.12 ns), the mixer's partial
products (-4.67 ns) and the CORDIC shift and add (-3.65 ns).

Fix. Prefix carries before ABC and a mapping that buffers and sizes for
delay. The cell count rose from 38,685 to 67,251 (small gates, buffers and
the prefix trees) for 17% more area; LANES stays 1 by the sizing rule, since
two lanes would be about 82,000 cells.

.. table:: Placed timing at ss (place.odb)

   ===========  ====================  ====================
   Mode         ripple adders         prefix adders
   ===========  ====================  ====================
   wideband     -10.12 ns, -1,149.5   -0.23 ns, -0.67 ns
   narrowband   -2.21 ns, -44.8 ns    +4.06 ns, 0
   shift        +0.78 ns, 0           +4.41 ns, 0
   worst hold   +0.06 ns              +0.06 ns
   ===========  ====================  ====================

Worst setup path of each unit, wideband, prefix adders::

   u_mixer        -0.234  cosine[6] -> re_cos[0][22]
   u_timing_loop  -0.055  gen_part[0].mu3[1] -> gen_part[0].u0[14]
   u_output       +1.277  rx_ready -> rx_doppler[25]
   ports          +2.209  ddc_gain_hold_reg -> ddc_gain_hold
   u_sample_in    +2.272  ddc_valid -> pin_valid
   u_doppler      +2.359  count[2] -> scale_partial[16]
   u_burst_buffer +2.596  bank dout0[1] -> bank_rdata[97]
   u_peak         +2.745  stage_best_magnitude[15] -> held_magnitude[12]
   gen_lane[0]    +3.149  template dout0[15] -> win_rdata[15]
   u_sequencer    +3.528  last_written[10] -> queued_doppler[0][27]
   u_window       +4.267  lane load -> stage[2][17]
   u_regs         +6.257  win_ack -> core_rdata[25]

Wideband misses by 0.23 ns, within the 0.6 ns (5%) allowed at this stage.
The two failing paths are a cosine or sine register that feeds four partial
products in the mixer and the mu register of the Farrow datapath; both
registers drive many loads, and repair_timing after the clock tree is
expected to take them.

Outline: die 2,464.9 x 1,766.4 um, core 2,444.4 x 1,743.5 um (aspect
1.402), 46.1% utilization at the floorplan, 48.7% placed with 70,520 cells,
35,194 taps and 7,710 scan flops. The floorplan check passes on the placed
database. ``signoff run --early`` on it gives SIGNOFF PARTIAL with lock,
constrained, sdc, exceptions and the tap rule passing.

Not run: clock tree, scan stitching (every SCD pin is still open), routing,
parasitic extraction, power and drop.
