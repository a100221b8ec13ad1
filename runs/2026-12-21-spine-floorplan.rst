Spine floorplan
===============

The placed and routed pictures of route-h show the spine dense from the staging store to the tap store, the
update engine spilling into the channel at the die's midpoint, and the spine's east end nearly empty. The tap
store's four pairs stood together at the midpoint, and the engine, which holds, updates and writes back every
bit of a half-set beside the macro that stores it, crowded around them.

The new floorplan spreads the pairs evenly over the spine from column 1's west edge to the east end, puts soft
placement blockages over the channels, and places the top at a target density of 0.50 (the specification's
floorplan section derives it). Each variant was judged at global placement on the inputs of route-h (the top's
synthesis and the lane's views of release 1.0) and the flow of this job. Setup is the worst ``eq_clk`` slack at
SS with ideal clocks and estimated wires, and density is the standard-cell area over the free area of each
23 um of the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Pairs
     - Channels
     - Density target
     - HPWL (um)
     - Setup (ps)
     - Cells in channels
     - Spine east of x = 322 um
   * - route-h
     - at the midpoint
     - open
     - 0.60
     - 438,927
     - +28.5
     - 2,481 (update engine 2,199)
     - 6%, 7%
   * - place-j1
     - spread
     - open
     - 0.60
     - 426,499
     - +1.2
     - 705 (update engine 643)
     - 6%, 7%
   * - place-j2
     - spread
     - hard blockages
     - 0.60
     - 431,086
     - +38.0
     - 0
     - 10%, 7%
   * - place-j3
     - spread
     - hard blockages
     - 0.45
     - 456,135
     - -4.5
     - 0
     - 34%, 37%
   * - place-j4
     - spread
     - soft blockages
     - 0.60
     - 431,086
     - +38.0
     - 0
     - 10%, 7%
   * - place-j5
     - spread
     - soft blockages
     - 0.50
     - 444,639
     - +20.6
     - 0
     - 43%, 10%

In place-j1 the worst path ran from the error select's register to the shift registers through an AND gate that
the placer had put 146 um east, beside column 3's return registers, and back. The path is the same in every
variant, and its slack moves by tens of picoseconds with such placement choices. Hard blockages kept every cell out
of the channels, but the detailed placement check then failed on the taps and end caps under them (DPL-0033), so
the flow uses soft ones, which bind global placement alike. At 0.60 the engine packed into 230 um of the spine
and left the east 45 um nearly empty, with the last pair, which holds only 60 bits of a half-set. At 0.45 the
spine filled evenly, but the wire length rose by 4% and setup went negative. The flow takes 0.50, at 1.3% more
wire than route-h, with every 23 um from the sample feed to x = 345 um at 34 to 49%:

.. code-block:: text

   route-h   0:10% 23:39% 46:31% 69:28% 92:47% 115:53% 138:44% 161:46% 184:41% 207:46% 230:45% 253:46% 276:34% 299:6% 322:6% 345:7%
   place-j5  0:25% 23:41% 46:25% 69:35% 92:42% 115:41% 138:49% 161:36% 184:37% 207:39% 230:41% 253:38% 276:34% 299:39% 322:43% 345:10%

The last 22 um, at the east pins, hold the symbol collector's output registers.

A reading of the new floorplan section against the requirements alone gave eight findings (F1 to F8 in
``doc/design_review.rst``), each with the run that covers it.

Route-j took the new floorplan through every stage. Its global placement matches place-j5 (HPWL 444,668 um). On
its final database no cell of the top stands in a channel, hold and repair buffers included (route-h's record of
the middle channel counted 2,268 at route-e). Global route had no overflow, detailed route no violation, and the
top's setup at SS was +34.4 ps extracted before the leakage ECO, which takes it to its guard of +20.0 ps
(route-h: +22.5 ps). The worst paths of route-j at SS after the ECO, by findings of the review:

.. code-block:: text

   +20.0  u_datapath/descriptor -> u_tap_feed/feed_coef (store output register)
   +20.1  u_update_engine/write_x -> u_tap_store/g_ram[N] write pins (F3)
   +21.0  visit_at -> u_update_engine/.../u_adapt/imag_by_i (F8)
   +22.1  u_symbol_collect/return_error_y -> u_update_engine/shift_i (F8)
   > +72  u_tap_feed/feed_coef -> u_tap_feed/g_column[N].coef (F2, the broadcast to the columns)

.. image:: images/mimo_bank_placed_route-h.png

.. image:: images/mimo_bank_placed_route-j.png

.. image:: images/mimo_bank_routed_route-j.png

The pictures are route-h's global placement, route-j's global placement and route-j's routed top.

