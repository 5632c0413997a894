Runs
====

One row a run that decided something. Timing is at ss for setup and ff for
hold, in the wideband mode unless noted, on the database that the stage
column names. Overflow and DRC wait for routing.

.. table:: Runs

   ===  ===================================  ==========  ========  ==========  =======  ========  =====  ================
   Run  What                                 Stage       WNS (ns)  TNS (ns)    Hold     Overflow  DRC    Cell area (um2)
   ===  ===================================  ==========  ========  ==========  =======  ========  =====  ================
   01   model: timing loop filter            model       -         -           -        -         -      -
   02   own reset and mode-switch checks     RTL         -         -           -        -         -      -
   03   first synthesis, two lanes           synthesis   -         -           -        -         -      468,190
   04a  one lane, ripple adders              placement   -10.12    -1,149.5    +0.06    -         -      not recorded
   04b  one lane, prefix adders              placement   -0.23     -0.67       +0.06    -         -      512,747
   ===  ===================================  ==========  ========  ==========  =======  ========  =====  ================

Narrowband and shift after run 04b: +4.06 ns and +4.41 ns, no TNS. The
records are 01-model-loop-filter.rst, 02-own-rtl-checks.rst,
03-first-synthesis-lanes.rst and 04-placement.rst.
