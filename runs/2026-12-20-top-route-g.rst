Top run route-g
===============

Run route-g took the top from synthesis to GDS on the lane of route-f, with the flow of commit 7e46792 through
detailed routing and the ECO stage of the commit given in the run table. It carries five changes against
route-e.

Scan chains
-----------

Every chain now carries a share of the spine's flops. Chain ``n`` below 32 starts with a run of spine flops near
lane ``n / 4`` and goes on into that lane's chain ``n % 4``; chains 32 to 35 stay in the spine. Chain 32 holds
the 462 ``ch_clk`` registers between two runs of ``eq_clk`` registers, with a lockup latch (``DLLx1``) at each
change of tree, so every chain starts and ends on an ``eq_clk`` register. From the global placement log::

    Scan chain balance: longest 564, mean 547.9, ratio 1.029
    Scan chain 32: 2 lockup latches

.. list-table::
   :header-rows: 1

   * - Chains
     - route-e
     - route-g
   * - longest chain
     - 3,488 flops
     - 564 flops
   * - changes of clock group along the chains
     - 59
     - 83 (32 of them into the lanes)
   * - scan shift simulation through all 40 chains (Icarus)
     - about 64 minutes
     - about 7 minutes, SCAN SHIFT PASS

Clock tree
----------

* ``cr_valid`` and ``cr_tag`` hang on their own buffer of the gate branch beside the output gate, so that they
  and ``cr_data`` share the path to that gate. In route-e, on the spine's ungated tree, ``cr_valid`` was clocked
  53 ps after ``cr_data``, over the port skew limit of 44.4 ps.
* After the tree builder, flops on an upper net of a tree move to the nearest buffer's output (3 in route-g; the
  six flops below ``g_hold_b[2]`` in route-e saw 104 ps of clock slew at TT), and ``repair_clock_nets`` buffers
  one long wire.
* Each spine group ends its balancing with a smaller SLVT buffer when it is still 8 ps or more early. The groups'
  means at the tree stage then lay within -9.3 to +8.0 ps of the target, against -12.7 to +14.0 ps in route-e.

The target rose from 518 to 543 ps, set by the operand gate's 648 registers, and the lanes took four delay stages
in each arm of the H instead of three.

.. list-table::
   :header-rows: 1

   * - Tree stage and global route
     - route-e
     - route-g
   * - hold buffers at the tree stage
     - 5,224
     - 5,882
   * - hold buffers at global route
     - 443
     - 1,095
   * - cells after global route
     - 49,351
     - 50,368

The spread of the groups' means did not bring the hold buffers down. The balanced chains have 24 more changes of
clock group, and each of the 32 links from the spine into a lane crosses from a spine group to a lane's tree.

Power grid
----------

The M7 straps of commit 9af1e5b join the lanes' grids and the spine's inside the block (see the record of the
top's grid). Sign-off's grid check passes on both nets in signoff-bank-3.

Channels
--------

The channels stay open (see the record of the middle channel).

Routing, ECO and final
----------------------

Global routing had no overflow (setup +60.0 ps and hold +4.5 ps at FF on its estimates), and detailed routing
ended with 0 markers after 30 minutes. Extracted, the top read setup +12.2 ps at SS and hold -8.2 ps at FF. The
ECO stage (see its record) swapped the operand gate to LVT for insertion, 231 cells to slower flavours for hold and
two drivers to faster ones for slew.

Sign-off (signoff-bank-4)
-------------------------

The tool's last line::

    SIGNOFF FAIL mimo_bank (not signed off): 23 passed; failed: equiv, rtl, drc, clocks, record; open: ir, slack

``clocks`` and ``record`` failed only on pending rows that nothing failed under any more, and ``equiv`` and ``rtl``
on a pattern of the configuration that the tool refused (``[[inserted]] ports: u_lane_*/scan_in* matches no port of
the final netlist``); the configuration is back as before, and ``--only equiv,rtl`` then failed on the real
difference::

    fail macros: 32 of 3496 macro inputs differ from the synthesised netlist: u_lane_7/scan_in[0], ...

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-bank-2 (route-e)
     - signoff-bank-4 (route-g)
   * - grid
     - fail, VDD and VSS in pieces
     - pass
   * - ir
     - not computed
     - 21.0% (VDD), 13.2% (VSS), limit 2.0%
   * - slack
     - hold -3.0 ps at FF, functional, 6 endpoints
     - hold met in functional mode; -1.9 ps in shift at FF, 1 endpoint
   * - clocks
     - port skew 52.8 ps (limit 44.4), slew 103.9 ps (limit 60), shift port skew 298 ps (limit 200)
     - pass
   * - electrical
     - pass
     - pass (2 slew misses of 5 ps fixed by the ECO)
   * - drc
     - pass on its 141 windows
     - 2 markers of M6.W.3 on its 141 windows
   * - equiv
     - pass
     - 32 lane scan inputs differ

The IR drop is the first that the tool could compute on the top. Over the spine the median drop is 1.6% and
the 99th percentile 8.5%; the worst, 21.0%, is at a clock buffer of the update engine 45 um down the middle
channel, which has no M7 strap and is fed only along its M5 straps, and 12.2% at the tap store in the spine
centre. The lanes' own pins read 2.5% at worst. The grid needs M7 straps on more free tracks over the spine
centre, and the middle channel closed beyond the spine or given straps of its own.

The equivalence difference comes from the new chains: each lane's scan input now comes from the last flop of a
spine run. Stitching the lane's chain first and the spine run after it keeps every lane's scan input on its port,
and the spine flop that then reads the lane's scan output in shift ignores it with ``scan_en`` at 0.

Own checks on the final databases (route-f and route-g): utilization and channels, SLVT share (top 20.7%), scan
shift through all 40 chains, flat timing (setup +12.2 ps at SS, hold +1.6 ps at FF, shift met) and idle power
(10.46% of full load with extracted parasitics) pass; the IR split fails with the top's drop. ``make views`` on
route-g passes, with the M7 check at 0 shapes on reserved tracks and 350 landing pads on free ones.
