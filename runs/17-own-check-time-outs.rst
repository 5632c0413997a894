Run 17: release 1.0 on a slower machine, and the own checks' time-outs
=====================================================================

``make signoff`` was run from a clean clone of release 1.0 (commit 155e7a1)
with an empty build folder on another 15-core machine of the same kind. It
took 4 hours 17 minutes, against 1 hour 58 minutes here (run 15). The
sign-off gave::

    SIGNOFF PASS brx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

lock was not applicable there because that machine held no locked copy of
the limits. Every figure equals run 15's: setup +0.163, +3.964 and +3.922 ns
at ss, hold +0.073 ns, 67,435 cells, 90.185 mW, 3,999 cycles per 1,000 chips
and 16 of 16 record figures.

scripts/final_checks.sh failed one check, doppler_latency, so the target
exited with an error. Its three routed-netlist simulations were killed by
their 600 s time-out at the same second. Each had printed the latency of both
bursts (48 cycles), and none had reached its CASE PASS line. The log ended
with::

    FIGURE doppler_latency_cycles -1
    DOPPLERLATENCY FAIL

and did not say that a time-out had ended the cases. The other own checks
passed with run 15's figures.

Cause
-----

Every simulation bound in the own checks was a round figure (300, 600 or
900 s) with no stated basis. The Doppler cases take 94 to 146 s here with the
three running at once, so the 600 s bound left a factor of four; that machine
needed more. Here the second burst's latency prints 48 to 60 s into
gap_largest, which ends at about 108 s, so that machine ran these
simulations between 5.5 and 10 times slower than this one. Its Icarus
version and load were not recorded. A case killed by ``timeout`` also lost the
lines that vvp had not yet flushed.

Fix
---

- Each bound is now about twelve times the longest time measured here on the
  release 1.0 netlist (or the RTL), with the measured figure beside it, and
  TIMEOUT_PERCENT scales every bound.
- vvp runs line-buffered, so a case ended by its time-out keeps what it
  printed.
- A case ended by its time-out writes ``time-out after N s`` to its log, the
  script prints ``case NAME: time-out after N s`` and fails, and
  scripts/final_checks.sh lists the line under its check in the summary. A
  simulator exit status other than 0 also fails the case.

.. table:: Run time of each netlist case here and its bound (s)

   ================================  ======================  =====  =====
   Case                              Measured here           Was    Bound
   ================================  ======================  =====  =====
   doppler gap_largest               94 to 146               600    1,800
   doppler gap_smallest              60 to 100               600    1,200
   doppler narrowband                93 to 145               600    1,800
   loop latency, four targets        55 to 84                900    1,080
   mode switch with SDF, ss tt ff    15 to 26                600    360
   reset unknowns                    7 to 12                 300    180
   scan flush                        25 to 43                900    540
   four-state (new)                  57 to 78                -      900
   ================================  ======================  =====  =====

The measured range covers three runs of the own checks on run 15's netlist
here with other jobs loading the machine (load average 7 to 21), and the
file times of run 15 itself.

Result
------

With the new bounds, scripts/final_checks.sh on run 15's database passes
every one of its 14 checks with the same figures as run 15 (Doppler latency
48 cycles, NCO update 1 cycle, interpolator to step 9 cycles), and the logs
differ from run 15's only in the new time lines. With TIMEOUT_PERCENT=10
every simulation check fails and names its time-out, for example
``case gap_largest: time-out after 60 s``. Run 20 runs the checks again
inside ``make signoff``.

Not checked
-----------

The new bounds were not tried on the slower machine, which is not available
here. A machine more than twelve times slower than this one on these
simulations would still end them by time-out, and would now say so.
