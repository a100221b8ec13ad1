Lane without the y output's CMA error (route-f, signoff-lane-4)
================================================================

Run route-f took the lane from synthesis to GDS and abstract with the RTL of commit bc4b733, in which the y
instance of ``mimo_lane_error`` computes the DD error only and gives the zero code in CMA mode. CMA writes the
y-output taps as the counterpart of the x-output taps, so the update engine never read that error (see the
specification, RTL freeze). The flow was that of commit 8163119, unchanged for the lane since route-d. Run
signoff-lane-4 then ran every check on it with ``--record``.

The outline follows the synthesized area, so the lane lost one column step of 1.296 um in width, and the
channels of the top grew from 9.504 to 11.232 um, still under the 12 um limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-d (before)
     - route-f (after)
   * - cells after synthesis
     - 22,188
     - 20,777
   * - registers
     - 1,177
     - 1,101
   * - placed cells, routed
     - 23,599
     - 22,259
   * - cell area (um2)
     - 2,990.5
     - 2,805.1
   * - outline (um)
     - 84.672 x 62.64
     - 83.376 x 62.64
   * - utilization, routed
     - 58.1%
     - 55.3%
   * - setup at SS (ps)
     - +55
     - +39.0
   * - hold at FF (ps)
     - +18
     - +13.8
   * - power in the workload run (mW)
     - 11.6
     - 10.8
   * - static IR drop
     - 0.474%
     - 0.489%

The tool's last line::

    SIGNOFF PASS mimo_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lane's own bench expects the zero code on ``err_y`` in CMA mode and passes at TAPS 6, 8 and 10. With both
benches the lane's mutants are 30 of 30 and 20 of 20, and the bank's bench alone catches 29 of 30 and 19 of 20.

Utilization fell below the planned 59%, since the outline grid steps by whole columns of 1.296 um and the
smaller lane left the planned growth of 6% partly unused. The specification's 60% is a ceiling for the lane,
and it is met. Setup lost 16 ps against route-d on the lane's own filter path, which placement arranges anew in
each run.
