Top run route-h
===============

Run route-h took the top from synthesis to GDS on the lane of route-f with commit 4c644ad. It carries four
changes against route-g, each aimed at one miss of signoff-bank-4: the power grid, the order of the scan chains,
the trunk's width on M6 and the hold margin of the scan inputs.

Power grid
----------

In route-g the top dropped 21.0% on VDD and 13.2% on VSS. A minimum-width M7 strap has about 12.5 ohm/um
(0.401 ohm a square at 0.032 um), so with pads every 20.736 um across and pad rows every 17.28 um the current
crossed up to 10 um of M6 and 8.6 um of M7 to reach a pad. The worst place was 45 um down the middle channel,
which had no M7 strap at all, and the next was the tap store, whose macros draw about 12 mA each and were met by
a single pair of the spine's M5 straps.

Before the run we judged the changes with OpenROAD's drop analysis on route-g's routed database, with the M7
straps and pads replaced by script and the instance power of signoff-bank-4 (a what-if, not a sign-off figure).
The analysis gave back 13.2% on VSS for the grid as built, so it matched sign-off.

.. list-table::
   :header-rows: 1

   * - M7 straps of each net
     - Pad rows of each net
     - M5 over the macros
     - Worst drop, VDD
   * - every 20.736 um (route-g)
     - every 17.28 um
     - spine straps only
     - 21.0% (VSS 13.2%)
   * - every 2.304 um
     - every 17.28 um
     - spine straps only
     - 6.6%
   * - every 2.304 um
     - every 8.64 um
     - spine straps only
     - 4.9%
   * - every 2.304 um
     - every 17.28 um
     - own pairs every 0.96 um
     - 3.2%
   * - every 2.304 um, 0.576 um over the macro rows
     - every 17.28 um
     - own pairs every 0.96 um
     - 2.1% (VSS 2.3%)
   * - every 2.304 um, 0.576 um over the macro rows
     - every 8.64 um
     - own pairs every 0.96 um
     - 1.4%

Once the channel had straps, every place but the macro rows was under 1%. The rest sat at the macros: their
current crosses the M4 pins, the V4 and V5 cuts and the M5 straps, and then M7 to the nearest pad row. So
``flow/mimo_bank/pdn.tcl`` now gives each macro M5 pairs of its own every 0.72 um (5 on a tap-store macro, 8 on a
staging macro, kept 1.4 um or more from the pin edge, which pdngen places and joins to the M4 pins and to the
spine's M6), and draws the M7 straps every 2.304 um and every 0.768 um over the two macro rows, with pad rows every
8.64 um for each net. The block now has 9,859 landing pads. The pad rows are the chip's M8 pitch, so the
integration notes state the new one.

Scan chains
-----------

Each chain below 32 now starts at its ``scan_in`` port, which drives the lane's scan input as in the RTL, and the
lane's ``scan_out`` pin feeds the spine segment that ends at ``scan_out``. The segments and their lengths are those
of route-g (longest chain 564 flops, 1.029 of the mean)::

    Scan chain balance: longest 564, mean 547.9, ratio 1.029
    Scan chain 0: u_lane_0 scan_out[0] into 281 flops

Clock trunk
-----------

The two M6.W.3 markers of route-g were the two ends of a 0.4 um piece of the trunk, at twice the minimum width
(0.064 um), on the rule that an M6 wire's height must not be an even multiple of the minimum. The trunk's rule is
now three times the width, with twice the spacing as before.

Scan input hold
---------------

The flow times the scan inputs against ``eq_clk`` with both corners loaded, and sign-off times them against
``scan_clk`` in shift one corner at a time. In route-g the two differed by about 2 ps at FF, and ``scan_in[22]``
missed hold by 1.9 ps in shift. In the flow only, the scan inputs now have a minimum input delay 10 ps lower.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-g
     - route-h
   * - setup after detailed placement (ideal clocks)
     - +21.1 ps
     - +28.2 ps
   * - hold buffers at the tree stage
     - 5,882
     - 5,859
   * - hold buffers at global route
     - 1,095
     - 972
   * - global route: setup, hold at FF, overflow
     - +60.0 ps, +4.5 ps, 0
     - +57.9 ps, +7.1 ps, 0
   * - M7 use at global route
     - 0.77%
     - 1.29%
   * - detailed route: markers, time
     - 0, about 30 minutes
     - 0, 22 minutes
   * - extracted before the ECO: setup SS, hold FF
     - +12.2 ps, -8.2 ps
     - +22.5 ps, -1.4 ps
   * - ECO swaps for hold, for insertion
     - 231, 1
     - 316, 1
   * - cells
     - 50,390
     - 50,249

The new straps did not cost placement or routing anything that we could see: global routing had no overflow, and
M7 carries 1.3% of its capacity.

Clock report (``make clock-report`` on route-h, ``doc/clock_report.rst``): insertion 592.5 ps at SS and 391.7 ps
at FF, skew across the block 75.1 ps at SS (82.7 ps in route-g), within a lane 10.4 ps, gate window 3.9 ps.

Sign-off (signoff-bank-5)
-------------------------

The whole sign-off run on the development build passed every check. It still failed, on the five pending rows of
route-g that nothing failed under any more::

    SIGNOFF FAIL mimo_bank (not signed off): 25 passed; failed: equiv, rtl, ir, drc, slack
    fail pending/*: nothing fails under the pending row mimo_bank:ir: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-bank-4 (route-g)
     - signoff-bank-5 (route-h)
   * - ir
     - 21.0% (VDD), 13.2% (VSS), limit 2.0%
     - 1.44% (VDD), 1.46% (VSS)
   * - slack
     - setup +12.2 ps at SS; hold -1.9 ps in shift at FF, 1 endpoint
     - setup +22.5 ps at SS; hold +6.2 ps (functional) and +8.0 ps (shift) at FF
   * - drc
     - 2 markers of M6.W.3 on its 141 windows
     - pass on its 141 windows
   * - equiv, rtl
     - 32 lane scan inputs differ
     - pass
   * - mutants
     - survivors ``read_enable`` and ``lane_busy`` stuck at 1
     - survivor ``lane_busy`` stuck at 1 (the bench now checks the SRAM enables while idle)

The drop analysis fed VDD over 4,777 pads and VSS over 5,082. Own checks on route-f and route-h: utilization and
channels, SLVT share (top 20.8%), scan shift through all 40 chains, flat timing (setup +18.1 ps at SS, hold
+6.2 ps at FF in functional mode and +8.0 ps in shift), idle power (10.48% of full load) and the IR split
(1.93% on VDD and 1.75% on VSS in all) pass. ``make views`` passes, with the M7 check at 0 shapes on reserved
tracks and 9,859 landing pads on free ones.

Not examined: the middle channel still holds update-engine cells out to the die's edges (see the record of the
middle channel), and the drop analysis rests on the chip's M8 at the new pad pitch.
