Run 21: mode switch of the top-level bench on the release 1.1 netlist
=====================================================================

Runs: ``FLOW=<run 20's release 1.1 folder> CORNER=ss
scripts/mode_switch_record.sh``, and the same with tt and ff, the three
corners at once, each with a simulation folder of its own, on run 20's
routed netlist (build/flow/brx_history_clear/final.v of commit e1861c0 with
its SDF at each corner). Each corner took about 31 minutes. The script and
the bench are run 16's, and the netlist differs from run 16's by the 80
clear gates and two start buffers only.

.. table:: Mode switch on the release 1.1 netlist, run 21

   ====================================  ===============  ===============  ===============
   Figure                                ss               tt               ff
   ====================================  ===============  ===============  ===============
   clk_core (mux output) high, ns        6.117            6.084            6.092
   clk_core (mux output) low, ns         6.079            6.112            6.104
   clk_core_out (port), bench monitor    6.064 / 6.132    6.064 / 6.132    6.087 / 6.109
   switches, clk_nb cycles               3.47, 4.28,      3.49, 4.30,      3.30, 4.31,
                                         6.38             6.40             5.81
   soft chips compared, differing        4,166, 0         4,166, 0         4,165, 0
   bench verdict                         pass             pass             pass
   check's own bench                     pass             pass             pass
   ====================================  ===============  ===============  ===============

Every figure equals run 16's on the release 1.0 netlist. The SDF gives the
mux's A0 to Y arc the same delays (at ss, 0.292 ns rising and 0.194 ns
falling), and the switches, phases and soft chips are the same, so the ECO
changed nothing on the clock mux, its tree or the replay in two-state
simulation. The run ends with::

    BENCH PASS
    soft chips: 4166 compared with the model, 0 differ
    MODESWITCH RECORD PASS
