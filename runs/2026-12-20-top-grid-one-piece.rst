Top power grid in one piece
===========================

Sign-off's grid check failed on the top in signoff-bank-1 and signoff-bank-2 (route-d and route-e), on both
supply nets::

    FAIL connected/VDD  2000 pins and shapes are cut off: PHY_EDGE_ROW_235_Left_941/VDD, ... and 1995 more
    [WARNING PSM-0038] Unconnected shape on net VDD at (0.000um, 63.711um) - (367.200um, 63.729um), layer: M1.
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_235_Left_941/VDD at location (0.054um, 63.720um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The earlier reading, that only the cells west of the first M5 strap were cut off, came from the first 1,000
messages, which the tool lists in order of position before its message limit. With ``-error_file``,
``check_power_grid`` on the route-e database lists 10,000 unconnected shapes (its own cap) and 10,000 unconnected
instances, every layer from M1 to M7 among them.

Diagnosis
---------

The check was repeated on copies of the route-e pdn database with parts of the grid taken away:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - as built
     - every instance cut off, the macros and lanes too
   * - pins on every M6 strap in place of the M7 pads
     - every instance cut off
   * - lanes or SRAMs removed
     - every other instance cut off
   * - M7 pads and V6 removed, pins on every M6 strap
     - all shapes connected
   * - cells and M1 to M4 removed, M7 pads kept
     - every M5, M6 and M7 shape cut off except the first pad

The check joins every shape to one start and reports what it can't reach. The top's supply pins were short M7
pads, each dropping through V6 into the M6 strap below it, and a pad over a lane lands on that lane's M6 pin.
Nothing inside the block joined one pad to the next, so the lanes' grids and the spine's grid were nine
separate pieces that only the chip's M8 straps would have joined. The lane passes the same check because its
grid is one piece below its M6 pins.

Fix
---

``flow/mimo_bank/pdn.tcl`` (commit 9af1e5b) now draws a minimum-width M7 strap over the whole die height at
every pad column, on the same free track as the pads, with three V6 cuts at every M6 strap of its net that it
crosses, in the spine, the channels and the lanes (1,396 places). The pads stay where they were, as the block's
pins on these straps. ``check_power_grid`` on the new pdn database::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The straps take one free M7 track in 324 for VDD and one for VSS, and no reserved track. The drop itself is
measured in the top's next sign-off run, since the analysis needs the grid in one piece.
