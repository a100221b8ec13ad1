Cells in the top's middle channel
=================================

The picture of route-e shows cells in the channel between lane columns 1 and 2, from the spine out to the
die's north and south edges, while the other channels are nearly empty. Counted by module on the route-e
databases (cells with their origin in a channel, outside the spine):

.. list-table::
   :header-rows: 1

   * - Channel
     - global placement
     - final
     - final, by module
   * - columns 0 and 1
     - 28
     - 37
     - sample feed 33
   * - columns 1 and 2 (die midpoint)
     - 1,749
     - 2,268
     - update engine 1,653, hold buffers 327, clock tree 187, tap feed 57, scan enable buffers 26
   * - columns 2 and 3
     - 230
     - 438
     - update engine 219, hold buffers 144, clock tree 64

They are spine logic. The tap store's four pairs of macros stand in the middle of the spine, and the update
engine, which reads and writes them and takes every lane's error, crowds around them. The placer spreads it
into the nearest free rows, which are the channel at the die's midpoint, and not into the half-empty east end
of the spine, about 90 um further.

Two blockages of the channels were judged at global placement on the route-e inputs (lane views
and synthesis of route-e, flow of commit effd488), against the open channels:

.. list-table::
   :header-rows: 1

   * - Channels
     - HPWL (dbu)
     - setup WNS (ps)
     - cells in the middle channel
   * - open (route-e)
     - 437,960,900
     - +36.3
     - 1,749
   * - closed beyond 12.96 um from the spine
     - 439,996,043 (+0.5%)
     - +17.2
     - 353
   * - closed
     - 446,557,364 (+2.0%)
     - -74.1
     - 0

The worst path with closed channels runs from a lane's returned error in the symbol collector through the
update engine's lane select to a tap updater, 160 ps of it in the first long wire. Both blockages cost wire
length and setup slack, and the route-e top met setup by only 14 ps at SS, so the channels stay open in the
next run. The cause, the density of the tap store and the update engine at the spine's centre, is not fixed:
a floorplan that spreads the tap store's pairs along the spine with the update engine between them is the next
thing to try, and it needs its own placement runs.
