Run 03: first synthesis and the choice of LANES
===============================================

Run: ``make synth`` (flow/synth.tcl, Yosys with read_slang, units mapped
one by one against the ss 1.60 V, 100 C Liberty before the top is
flattened) on the whole RTL with LANES = 2, after the timing loop had been
brought to one shared Farrow datapath. Counts are from
``reports/synth_units.txt`` and ``reports/synth_cells.txt`` of that run,
before scan and without the SRAMs.

.. table:: Cells per unit against the plan

   =========================  ==========  ========
   Unit                       Cells       Plan
   =========================  ==========  ========
   brx_sample_in              81          400
   brx_window                 4,051       2,200
   brx_lane (each of two)     8,014       8,000
   brx_peak                   1,747       1,200
   brx_doppler                2,436       3,000
   brx_burst_buffer           769         600
   brx_mixer                  5,882       2,400
   brx_timing_loop            10,826      7,500
   brx_output                 1,585       400
   brx_regs, brx_sequencer    3,338       3,000
   brx_clock_mux and top      124         100
   total                      46,843      38,000
   =========================  ==========  ========

With two lanes the block comes to 46,843 cells, 8,843 above the planned
38,000. One lane is about 8,000 cells and the peak detector shrinks by about
200 with one lane fewer, so LANES = 1 gives about 38,600 cells, 600 from the
planned size. The sizing rule of the specification takes the value nearest
38,000, so LANES is 1.

The largest overruns are the window, whose per-flop clear at the start of a
run costs about 2,000 gates, the mixer, whose 12 x 17 complex multiply is
pipelined in full, the timing loop, and the output queue, which holds
sixteen beats instead of eight so that the replay keeps one sample per cycle
(the plan's Output section gives the count).

With one lane the block has six SRAMs: four burst banks, the NCO table and
one template. The floorplan keeps the plan's rows with one template at the
west end of the south row.

The first synthesis mapped every adder as a ripple chain of maj3 cells at
about 0.9 ns a bit at ss, whatever ABC's delay target. Run 04 replaces that
mapping; its cell count (67,251 with one lane) is larger, and two lanes
would come to about 82,000, so LANES stays 1.
