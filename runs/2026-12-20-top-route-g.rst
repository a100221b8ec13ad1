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
     - 85 (32 of them into the lanes)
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

The spread of the groups' means did not bring the hold buffers down. The balanced chains have 26 more changes of
clock group, and each of the 32 links from the spine into a lane crosses from a spine group to a lane's tree.

Power grid
----------

The M7 straps of commit 9af1e5b join the lanes' grids and the spine's inside the block (see the record of the
top's grid). Sign-off's grid check passes on both nets in signoff-bank-3.

Channels
--------

The channels stay open (see the record of the middle channel).
