Lane on its measured outline, and its first passing sign-off run (runs route-d and signoff-lane-3)
===================================================================================================

Run route-b had left the lane at 52.1% utilization, because its outline planned 20% growth from the scan netlist
to the routed lane, and the lane grew 4.5% (2,866 um2 of scan netlist, 2,995.7 um2 routed). The outline now plans
6% at 59%, one point under the specification's 60% so that the taps fit. The outline search kept the die at
2:1, the channels on the 0.432 um grid and the lane heights on the strap half pitch, and it found an
84.672 x 62.640 um lane in place of 87.696 x 66.960 um. The die became 367.2 x 183.6 um with 9.504 um channels.
A target of 8% growth would have missed the next smaller outline by 0.4% of core area and kept the old one.

The RTL is that of commit fc6a6e6, and the flow that of commit c0bbcf0. Every stage ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS SS (ps)
     - Hold SS / FF (ps)
     - Overflow / DRC
     - Time (s)
   * - clock tree
     - 23,596
     - +41.4
     - +47.6 / +19.9
     -
     - 79
   * - global route
     - 23,599
     - +48.4
     - +48.1 / +20.1
     - 0
     - 54
   * - detailed route
     - 23,599
     - +48.4
     - +48.1 / +20.1
     - 0 / 0
     - 676
   * - final (extracted)
     - 23,599
     - +54.8
     - +47.4 / +18.5
     - 0 / 0
     - 62

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - route-b
     - route-d
   * - Core area (um2)
     - 5,753.7
     - 5,189.5
   * - Utilization, cells and taps
     - 52.1%
     - 58.1%
   * - Setup WNS at SS, extracted (ps)
     - +37.5
     - +54.8
   * - Hold WNS at FF (ps)
     - +17.5
     - +18.5
   * - SLVT share
     - 26.1%
     - 26.1%

``signoff run signoff/mimo_lane.toml --record`` then passed every check (signoff-lane-3, 1,007 s at ``-j 4``).
The stale pending rows of the first run had been removed, since a run before it (signoff-lane-2) had failed only
on them:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 640 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  gatesim      22 of 22 items passed, 874 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1007 s
   SIGNOFF PASS mimo_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its main figures, now in ``runs/signoff.csv``: setup slack +55 ps at SS, hold slack +18 ps at FF in both modes,
static IR drop 0.474% (limit 1.0%), 11.6 mW in the workload run, clock insertion 145 ps at SS with 16 ps of skew,
and 0 DRC and router violations.

The lane bench of ``tests/lane/mimo_lane_tb.sv`` joined the lane's configuration as an extra bench while this
run was under way. Bench, coverage, mutants and gate simulation of the committed bench are run again with the top.
