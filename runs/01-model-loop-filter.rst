Model run 01: timing loop filter at 10 to 15 dB
===============================================

Run: ``python3 model/checks.py`` on the reference model, with the loop filter
of the first plan (integrator sat_22 added whole to v) and then with the
integrator carrying eight fractional bits.

Cause. With the first filter, KI = 0 still adds every detector output to the
integrator at full weight, so the loop could not be made narrow enough for
the detector's noise (about 206 rms against a slope of about 730 a chip).
Quarter-chip starts with a 100 ppm chip-rate offset settled within 1/16 chip
in every burst only at 20 dB.

Fix. The integrator keeps eight fractional bits (I sat_30, v uses I >>> 8),
with KP = 6 and KI = 2 as reset values. The update delay then moved from 16
to 20 steps and v to sat_21, so that strobes stay at least three steps apart
and one Farrow datapath can serve all three values of a strobe.

.. table:: Bursts settled within 1/16 chip by chip 320 (about 20 bursts a cell)

   ==============================  ======  ======  ======
   Filter                          20 dB   15 dB   10 dB
   ==============================  ======  ======  ======
   first plan, KP 9, KI 4          0%      0%      0%
   first plan, KP 7, KI 0          100%    94%     13%
   fractional integrator, 6 and 2  100%    100%    70%
   ==============================  ======  ======  ======

The last row is from the 20-step delay. The four R4 case bursts (20 dB,
quarter chip early and late, plus and minus 100 ppm) settle by chips 125 to
168 and hold a mean error of at most 0.019 chip over their last 64 chips.

Open. At 10 dB three bursts in ten still settle after chip 320; checks.py
prints these spread rows as open and they do not set its exit code.

The check was seen to fail: ``--fault mixer-sign`` gives 12 failures (the
residual comes out near twice the offset) and ``--fault loop-sign``
(W = W0 + v) 4 failures, with the strobes settling half a chip off.
