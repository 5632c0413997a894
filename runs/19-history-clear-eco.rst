Run 19: the history clear as an ECO on run 15's database
========================================================

The first build of the release 1.1 ECO ran the three stages of eco/ (place,
route and fill) of commit 374b23e, the GDS and the extraction at ss, tt and
ff on a copy of run 15's build folder, then ``signoff run
signoff/brx_history_clear.toml`` and scripts/final_checks.sh with ECO=1 (the
own checks of commit 80ef0f4). The three stages took about 9 minutes:
about 3 for the edits and the incremental global route, 3 for the detailed
route on eight threads and one for the fill.

What the ECO did
----------------

The start of the timing loop is read_start_reg's output in the netlist,
because synthesis merged the sequencer's replay_start with read_start, an
equal register. Its buffer tree reaches the loop's valid logic on net6439,
250 um from the history registers, and the new buffer taps that net::

    start tapped from net6439, 250.497 um from the history registers
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    82 cells changed, 504 nets to route again
    history clear: 80 gates placed with the start buffer, 128 fill cells removed
    history clear: 144 fill cells added

Each of the 80 history registers gets an and2b_1 in front of its D pin,
placed in the nearest run of fill cells wide enough beside it. Repair of the
new nets alone sized the start buffer to buf_6 and added one buf_16, which
drives 50 of the 80 gates. The detailed route ended with 0 violations, and
check_antennas found none.

.. table:: Counts, sign-off frozen check and own records

   =====================================  ======  =========================================
   Figure                                 Count   Bound or source
   =====================================  ======  =========================================
   cells added (sign-off)                 82      goal 82: 80 gates, 2 buffers
   cells removed, resized, moved          0       goal 0 for removed
   nets rerouted (sign-off)               421     goal 504: the nets whose wires eco/place.tcl removes
   fill cells removed / added             128     144, eco/place.tcl and eco/fill.tcl
   frozen: placement, clock_tree, ports,  pass    no exception
   pins, pin_order, outline
   cell area                              549,286 548,646 um2 in release 1.0
   =====================================  ======  =========================================

The sign-off's frozen check compares no fill cell. A configuration that
listed the 128 removed fill cells under except failed with ``128
frozen.except names that match no change``, so except stays empty.

Timing
------

The sign-off's slack figures are those of release 1.0 to the picosecond in
every mode and corner: setup +0.163, +3.964 and +3.922 ns at ss for
wideband, narrowband and shift, hold +0.073 ns (shift at ff). The flow's
timing report (flow/report_timing.tcl on each database's own extraction)
names the same worst path in each mode before and after:

.. table:: Worst setup path of each mode at ss in the flow's report, run 15 and run 19 (ns)

   ==========  ================================================  =======  =======
   Mode        Path                                              Run 15   Run 19
   ==========  ================================================  =======  =======
   wideband    u_mixer.sine[3]_reg to u_mixer.re_sin[0][21]_reg  +0.163   +0.163
   narrowband  ddc_valid to u_sample_in.pin_valid_reg            +3.883   +3.883
   shift       rst_n to u_regs.overflow_count[18]_reg            +3.922   +3.922
   ==========  ================================================  =======  =======

The valid mask path, u_timing_loop.earlier_valid[3]_reg to
real_second[18]_reg, was the third worst in wideband at +0.197 ns and is
+0.264 ns after the ECO. Its cells are the same; its nets within 5 um of the
new gates were routed again and are shorter (place4979's net carries 113 fF
instead of 118 fF). The new paths have room: read_start_reg through the
start buffers and a clear gate to earlier_q[3][9]_reg has +6.657 ns at ss,
and the worst hold through the start net is +0.982 ns at ff. The history
registers' D pins have +4.073 ns of setup at ss (+4.353 before) and
+0.314 ns of hold at ff (+0.253 before).

Sign-off and own checks
-----------------------

The sign-off ended in SIGNOFF FAIL with 30 checks passed, rebuilt and levels
not applicable, and two failures:

- record, because runs/signoff.csv had no row for brx_history_clear yet. A
  run with --record wrote it.
- equiv, with 12 of 7,740 registers undecided::

      error registers: 12 of 7740 registers' next states are undecided: u_timing_loop.gen_part[1].scaled[0]_reg, ...

  These are the 12 bits of one interpolator product. ABC maps each unit on
  its own, so the patched timing loop was mapped afresh (17,561 cells
  against 17,667) and the product took another form than in release 1.0,
  whose layout the ECO keeps. The check runs ABC with a conflict limit of
  50,000 (``&fraig -x -C 50000; &sat -a -z -C 50000``), and a run with
  patience = 8 used the same limit. Two other codings of the same clear
  (the clear as a last assignment in the block, and the clear folded into
  each assignment) were resynthesized and compared too: they left 13
  registers (the same product) and 1 register (real_second[14]) undecided,
  so the undecided points follow ABC's mapping rather than the change. The
  patch keeps its first coding, and the item is in signoff/pending as a
  tool row. scripts/eco_netlist_check.py stands in: it finds every instance and
  connection of the 1.0 netlist in the ECO netlist except the 80 history D
  pins, 82 added cells of the allowed kinds, and the 24 scaled cones (557 to
  722 cells) identical cell for cell to release 1.0's, which the 1.0
  sign-off's equiv proved against the synthesis of the same RTL. The rtl
  check, which compares the ECO netlist with the patched RTL, passed. The
  script fails when one pin in a scaled cone is rewired.

The faults check caught history_clear_dropped (the patch without the clear,
resynthesized) with FOURSTATE FAIL. Bench, coverage (98.80% of lines, 98.52%
of branches) and mutants (29 of 30, 20 of 20 control) ran on the patched
copy. scripts/final_checks.sh with ECO=1 passed every check: scan flush,
reset unknowns, the mode switch at ss, tt and ff, the Doppler latency
(48 cycles) and the loop latency with the flops starting unknown, the
four-state check (0 unknown of 163,713 observations, 600 of 600 beats), and
the clock tree in both modes at ss, tt and ff.

Not covered
-----------

The eco_netlist check was added after this run's own checks, so it ran
here only by hand; run 20 runs it inside scripts/final_checks.sh.
