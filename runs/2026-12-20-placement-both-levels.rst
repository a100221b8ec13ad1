First placement of both levels (run place-a)
============================================

Both levels were taken through the project's own stages to detailed placement, and the top through global
route, on the working tree of 06:35 UTC: TAPS 6, the lane with its carry-save product tree, and the spine with
the update engine partly reworked. That tree lies between commits 18ed51d and 0620f00, so the figures are a
record of the stage and not reproducible from one commit.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Cells
     - Utilization
     - SLVT
     - WNS / TNS (ps)
   * - lane, synthesis
     - 22,188
     - 
     - 37.0%
     - +222 / 0 (no wires)
   * - lane, global placement
     - 21,959
     - 50.0%
     - 32.8%
     - +73.9 / 0
   * - lane, detailed placement
     - 21,959
     - 50.0%
     - 28.0%
     - +68.5 / 0
   * - top, synthesis
     - 40,656
     - 
     - 23.9%
     - +222.5 / 0 (no wires)
   * - top, global placement
     - 41,444
     - 28.0%
     - 18.3%
     - -132.9 / -456
   * - top, detailed placement
     - 41,440
     - 28.0%
     - 18.4%
     - +7.9 / 0
   * - top, global route
     - 41,440
     - 28.0%
     - 18.4%
     - +7.4 / 0

The lane's outline came out at 87.696 x 66.960 um from its synthesized area, and the die at 384.48 x 192.24 um
(2:1), with 11.232 um channels and a 58.32 um spine. Global route of the top had no overflow. Usage was 25.6%
overall and 34.5% on M4, the busiest layer, and the map below shows the spine around the tap-store row as the
hottest part, as the review's finding R9 expected.

.. image:: images/mimo_bank_groute_congestion.png

What failed on the way and what fixed it:

* Global placement of the top first showed the scan enable at -4 ns: left to the placer and repair, its net
  became a chain of 80 buffers. The flow now holds that net during global placement and then builds a tree by
  location (512, 64 and 8 buffers at the top).
* Synthesis first gave 36 to 38% SLVT cells. Repair plus a swap back to LVT for SLVT cells with more than 30 ps
  of slack brings the share to 28% in the lane and 18% at the top. Synthesis with LVT and RVT alone missed by
  16 ps at 42,700 cells, so it was not used.
* An earlier global route of the top, on the 71,000-cell spine at TAPS 8, ran 17 extra iterations without
  converging and was stopped. It led to the update engine's rework.
* ``ctl_valid`` enabled every lane input register straight from the pin, -476 ps before repair. The lane now
  loads its input registers on every edge of its gated clock.

.. image:: images/mimo_lane_placed.png

The lane above is its detailed placement in run route-b, whose placement stages are those of this run on the
lane RTL of commit 18ed51d.

Not checked here: timing with a clock tree, hold, and anything after global route.
