Repeated func rounds of the ECO on run 18's layout
==================================================

Run 22 runs the ECO script of b34e98f at four threads on run 18's database after the ECO's shift
round (``build/back/eco/11_shift.odb`` of run 18, commit 1045481, copied in as the finishing
database). The capture and shift rounds found nothing to repair, as expected on that database.
The func round then ran as in run 18, and the script extracted its result and ran the round
again. The RTL is run 18's, without D14 and D15.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair, on the extraction of the layout it starts from
     - The round's own figures after its repair
   * - Func 1
     - setup -0.680 ns (TNS -10.93 ns), hold +0.030 ns; 56 pins over their slew limit and 127
       over their capacitance limit at slow
     - repair_design: 180 buffers on 276 nets, 84 cells resized; 28 drivers sized up, 0 pins
       over a limit after; setup +0.020 ns after 5 resizes and pin swaps on 23 cells; 499 nets
       rerouted
   * - Func 2
     - setup -0.295 ns (TNS -1.37 ns), hold -0.076 ns; 65 pins over their slew limit and 35
       over their capacitance limit
     - repair_design: 20 buffers on 134 nets, 23 cells resized; 7 drivers sized up, 0 pins over
       a limit after; setup -0.083 ns left on u_hfilter.part_q[78] (the path of design review
       D15); hold +0.031 ns after 28 resizes; 185 nets rerouted
   * - Func 3
     - setup -0.165 ns (TNS -0.16 ns), hold +0.030 ns; 3 pins over their slew limit and 7 over
       their capacitance limit
     - repair_design: 6 buffers on 104 nets; 2 drivers sized up; setup -0.030 ns left on
       u_hfilter.part_q[78]; 72 nets to reroute. The run was stopped in this round's routing at
       04:02 to give run 20's ECO the cores, so the third round's result was not extracted

The first round's own figures (0 pins over a limit, setup +0.020 ns) are not what the next
extraction reads. Each changed net and each sized driver is timed on the placement estimate until
it is extracted. Each later round starts from a real extraction, so its misses are real. The counts fall
from one round to the next: capacitance misses 127, 35, then 7; slew misses 56, 65, then 3; setup
-0.680, -0.295, then -0.165 ns. Three rounds may not be enough to reach zero. The script stops
after the third, and its log then says that the last round still repaired. At four threads beside
run 20, a round took 60 to 75 minutes, most of it in detailed routing and the antenna rounds.

The database is not this commit's RTL and no sign-off run read it. Run 20 is the first full run
with the repeated rounds.
