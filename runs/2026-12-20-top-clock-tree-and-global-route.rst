Top clock trunk, tree and global route (run route-c)
====================================================

The top was taken from detailed placement through the scripted ``eq_clk`` trunk, the tree of the spine's leaves
and global route, with the routed lane's views (run route-b). It was not detail-routed in this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS SS (ps)
     - Hold SS / FF (ps)
     - Hold TNS FF (ps)
     - Overflow
     - Time (s)
   * - detailed placement, ideal clocks
     - 40,026
     - +34.9
     - +11.7 / 
     - 
     - 
     - 45
   * - clock tree and repair
     - 54,085
     - +9.8
     - -33.3 / -51.1
     - -2,466
     - 
     - 339
   * - global route
     - 54,105
     - +11.6
     - -46.5 / -58.1
     - -8,363
     - 0
     - 322

.. image:: images/mimo_bank_groute.png

The clock report (``flow/clock_report.tcl``) on the database after the tree, with placement-estimated wires:

.. code-block:: text

   PASS slow   gate arrival window          0.8 ps (392.1 to 392.9), limit 20
   FAIL slow   insertion                    629.5 ps at most, limit 600
   FAIL slow   skew across the block        108.0 ps (521.5 to 629.5), limit 100
   PASS slow   skew within a lane           18.1 ps, limit 80
   PASS fast   insertion                    402.7 ps at most, limit 600
   PASS fast   skew across the block        92.8 ps (309.9 to 402.7), limit 100

The first tree failed in another way. With the SRAM clock pins hung on the nearest leaves, 35 to 70 um away, the
SRAMs were clocked up to 140 ps after the registers that write them, and hold repair stopped at its buffer limit
(RSZ-0060) after 9,848 buffers with -120.9 ps left at the tap store's ``wdata_in``. A 20 ps hold margin had also put
a buffer on nearly every scan link. Each SRAM now has its own buffer from the spine branch's root, balanced like a
group of flops, and the top's hold margin is 8 ps.

The tree builder does not balance gated branches against each other, so the spine's groups spread from 470 to
600 ps against 474 ps at the lanes. Every group now gets delay buffers up to the latest group's arrival, capped at
570 ps, and the lanes are brought up by equal delay stages in both arms of the H. The deepest gated trees, under the
336-flop hold registers, still arrive at about 600 ps, which is where the 629.5 ps insertion at SS comes from. The
next step is to start those gates earlier on the spine branch, or split their groups, so that their leaves arrive
with the rest.

The hold that is left (-58 ps at FF) is on scan links from QN to SI. The chains are stitched by position, so they
cross between clock groups whose arrivals differ by up to 100 ps. The fix is to stitch each chain within a clock
group, which ``flow/scan_chains.tcl`` does not do yet.

Global route first overflowed because the router gave all 2,033 clock nets the trunk's layer range (M5 and M6).
During global route the flow now defines a clock that stops at the eight gates and the spine's branch buffers, so
only the 19 trunk nets take that range, and reads the real constraints back afterwards. The platform's 25% layer
derating also kept the router iterating, and the top now takes 15%, which routes with no overflow.

A detailed route of that global route was started in a scratch folder. Its first iteration reported 10,068
violations at 70% and 13,421 at 80% after 11.5 minutes, and the run was ended before it finished, when the session's
work stopped:

.. code-block:: text

       Completing 70% with 10068 violations.
       elapsed time = 00:10:45, memory = 9155.24 (MB).
       Completing 80% with 13421 violations.

A first iteration with that many markers is usual for the router, but it is not known yet whether the top
converges, nor where its markers lie. That is the next run, after the hold fix on the scan links.

Not done in this run: a finished detailed route, the M7 reservation checked against real wires, GDS, and the top's
sign-off.
