Top routed on the resized lanes (run route-d)
=============================================

Run route-c had left the top with three faults after its tree: hold at FF of -58 ps on scan links, 629.5 ps of
insertion at SS and 108 ps of skew across the block. This run takes the top from floorplan to GDS on the lane of
run route-d, with three changes in the flow (commits c0bbcf0 and 8eeaa7d).

* The spine's ``eq_clk`` chains now take one clock group after another (all flops below one clock gate, or the
  ungated ones), groups in order of their mean x. Stitched by position alone, nearly every link crossed between
  groups whose clocks differed by up to 100 ps. The 10,463 flops fall in 60 groups.
* The 59 clock gates of the spine hang on a branch of their own (``clock_gates``) off the trunk's midpoint.
  On the register branch, each gate was clocked at the depth of the whole register tree, and its own tree came
  on top. The timing path to a flop of the tap hold registers in route-c showed 13 buffer stages of about
  35 ps each.
* The top's clock cells are SLVT (trunk, tree, SRAM buffers). Delay buffers for balancing stay LVT.

A fourth change came from this run itself. The smaller die put the regional gate of lane 7 on a tap, and the
trunk script now slides a fixed cell along its row until it stands two sites clear of any fixed cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - WNS SS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Time (s)
   * - detailed placement, ideal clocks
     - 40,067
     - 6,960.1
     - +36.0
     - +11.8 /
     -
     - 35
   * - clock tree and repair
     - 48,516
     - 7,841.6
     - +18.4
     - +9.1 / +7.5
     -
     - 239
   * - global route and repair
     - 49,098
     - 7,884.8
     - +18.8
     - +10.3 / +7.5
     - 0
     - 414

Hold repair after the tree now inserts 5,224 buffers for 4,283 endpoints, against over 10,000 in route-c, and it
meets its 8 ps margin. On the global routes hold at FF fell to -16.5 ps (470 endpoints), so the global-route
stage now repairs hold at the top too: 573 buffers, and the incremental reroute took about three minutes.

The clock report on the tree's database, with wires estimated from placement:

.. code-block:: text

   PASS slow   gate arrival window          13.0 ps (330.8 to 343.8), limit 20
   PASS slow   insertion                    553.1 ps at most, limit 600
   PASS slow   skew across the block        76.6 ps (476.5 to 553.1), limit 100
   PASS slow   skew within a lane           16.9 ps, limit 80
   PASS fast   gate arrival window          12.2 ps (213.9 to 226.1), limit 20
   PASS fast   insertion                    367.2 ps at most, limit 600
   PASS fast   skew across the block        67.3 ps (299.8 to 367.2), limit 100
   PASS fast   skew within a lane           11.5 ps, limit 80

The latest group of spine registers now arrives at 517 ps, against about 600 ps, and the lanes take three delay
stages in each arm of the H to reach it. The gate window widened from 0.8 to 13 ps, because a macro's halo moved
the west arm buffer 15.1 um off the centre line.

Detailed route
--------------

The first detailed route stalled at 142 markers after 12 iterations and was stopped. All 103 markers other than
the trunk's lay within 1 um of the west edge, M4 spacing faults between the ends of the west pins (M4, 0 to
0.192 um) and the M4 landings of the first M5 strap's via stacks at 0.248 um:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:ch_data[95]
           bbox = (0.2480, 91.5120) - (0.2490, 91.5180) on Layer M4

The other 45 were M5 "Rect Only" faults on the trunk's double-width M5 drops. The spine's M5 straps now start at
2.7 um, and the trunk's rule keeps double spacing on M5 and M6 but double width on M6 only. The route from the new
power grid then converged to 0 markers in 5 iterations (21,984, 3,758, 2,789, 115, 2, 0), in 24.5 minutes at 12
threads.

Extracted timing missed where the global routes had met: setup at SS -37.4 ps on 11 endpoints (the write data of
tap-store macro 7 and one updater path), and hold at FF -23.9 ps on 179 endpoints (lane outputs into the symbol
collect registers, and short paths in the spine). Global route had read +18.8 ps and +7.6 ps.

Its whole sign-off run (signoff-bank-1, on a copy of this layout) passed 17 checks, among them drc (141 of the
die's 703 windows), lvs, routing, placement, macros, bench, coverage, mutants and levels. Five checks could not
read the final netlist, because the trunk script had named each trunk buffer and its net alike, which Verilog
and the parasitics file can't tell apart (rtl, structure, crossings, equiv, and power and ir through the same
Yosys error). The other misses were the timing above, 18 pins over the slew limit at SS, the clock's port skew
and slew, and the grid (see run route-e, which has the same grid).

Run route-e
-----------

Three changes went into a rerun from the tree (commits c95be0a and af2a875):
the trunk's nets carry a ``_net`` suffix, the top's global-route stage repairs setup with a 60 ps margin and slew
with a 20% margin, and shift mode no longer checks the D pins of scan flops (they load SI while ``scan_en`` is 1).
A first try also raised the hold margin at global route, to 40 ps and then 20 ps. They found 17,237 and 11,755
endpoints to buffer, because the tree stage leaves most endpoints just above its 8 ps margin, and both were
stopped. Hold keeps 8 ps.

A scripted ECO on the routed database was tried first, in the order that the kit notes give: extraction, repair
on the extracted parasitics (13 cells resized for setup, 90 hold buffers), the wires of the 364 changed nets
destroyed, an incremental global route and a detailed route. The detailed route reported 1,578,879 markers at
half of its first iteration, so it was rerouting every net over the existing wires, and it was stopped. The
script is not in the repository. Finding out why the router did not keep the existing routes is open work.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - WNS SS (ps)
     - Hold SS / FF (ps)
     - Overflow / markers
     - Time (s)
   * - clock tree and repair
     - 48,516
     - 7,841.6
     - +18.4
     - +9.1 / +7.5
     -
     - 245
   * - global route and repair
     - 49,065
     - 7,888.3
     - +58.0
     - / +7.6
     - 0
     - 415
   * - detailed route, 12 threads
     - 49,065
     - 7,888.3
     -
     -
     - 0 after 5 iterations
     - 1,465
   * - final, extracted
     - 49,065
     - 7,888.3
     - +14.0
     - +18.6 / -3.0
     - 0
     - 264

The clock report on the final database, with extracted wires:

.. code-block:: text

   PASS slow   gate arrival window          5.7 ps (321.8 to 327.5), limit 20
   PASS slow   insertion                    565.4 ps at most, limit 600
   PASS slow   skew across the block        92.1 ps (473.2 to 565.4), limit 100
   PASS slow   skew within a lane           16.9 ps, limit 80
   PASS fast   gate arrival window          5.0 ps (208.1 to 213.1), limit 20
   PASS fast   insertion                    377.6 ps at most, limit 600
   PASS fast   skew across the block        83.7 ps (293.9 to 377.6), limit 100
   PASS fast   skew within a lane           11.5 ps, limit 80

.. image:: images/mimo_bank_routed.png

Sign-off of route-e (signoff-bank-2)
------------------------------------

``signoff run signoff/mimo_bank.toml -j 10`` on route-e, both modes, took 32 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  gatesim      22 of 22 items passed, 393 s
   PASS  power        4 of 4 items passed, 526 s
   ERROR ir           0 of 2 items passed, 536 s
           error drop/VDD: VDD is not in one piece; see the check grid
   FAIL  slack        41 of 42 items passed, 549 s
           fail hold/func/FF: -0.002954 ns (at least 0), u_datapath/u_sample_feed/window_x_stored[138]$_DFF_P_/QN
           to u_datapath/u_tap_feed/column_x[162]$_DFF_P_/D; 6 of 24702 endpoints miss, by 0.007836 ns in all
   PASS  lvs          7 of 7 items passed, 690 s
   FAIL  clocks       5 of 13 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1936 s
   SIGNOFF FAIL mimo_bank (not signed off): 23 passed; failed: structure, crossings, grid, ir, slack, clocks,
   record; not applicable: frozen, antenna, rebuilt, faults

structure and crossings failed for want of configuration: the unused tag bits and the crossings had no entries.
The entries were written from the run's drafts (commit 77e61f6), and ``--only crossings,structure`` on the same
layout then passed 7 of 7 items each. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-e
   * - setup slack, func, SS / TT / FF (ps)
     - +14.0 / +159 / +221
   * - hold slack, func, SS / TT / FF (ps)
     - +18.6 / +12.1 / -3.0
   * - setup and hold slack, shift, SS (ps)
     - +879 / +21.3
   * - power in the workload run (mW)
     - 213.9, of which 175.4 are macros: the eight lanes at 11.61 mW each from the lane's own run, and the
       SRAMs as their Liberty views and the specification's budgets give them
   * - cells, cell area
     - 49,065 cells, 7,888.3 um2
   * - wire length, vias
     - 612,885 um, 595,552 vias, 2,270 um on M7
   * - DRC, LVS
     - 0 judged markers on 141 of 703 windows; LVS clean
   * - mutants
     - 96.7% of all, 80% of control

What is left, each in ``signoff/pending``: the grid (and the IR drop that depends on it), hold at FF on 6 endpoints,
the port skew of ``cr_valid`` against the other output registers, the clock slew at six flops below one gate, and
the port skew in shift between the ch_clk and eq_clk trees. The grid fault is not understood yet. The check finds
every M1 rail of the spine unconnected although each carries an M1 to M2 via array along its whole length, and it
cuts off only the cells west of the first M5 strap. The lane, whose grid is built the same way, passes.

Flat timing across both levels (``checks/flat_timing.tcl`` on both final netlists with each level's extracted
parasitics, the lanes' read at each instance) agrees with the top's own: setup +14.0 ps at SS, hold -3.0 ps at FF,
and in shift +879 ps and +1.4 ps.

The project's own checks then ran on the final databases of both levels (``make checks CHECK_STAGE=final``, each
target by itself):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``checks/utilization.tcl``
     - pass: lane 59.03% planned, 58.07% routed; channels 9.504 um
   * - ``checks/slvt_share.tcl``
     - pass: lane 26.15%, top 21.21%, bank 25.13% (limit 32%)
   * - ``checks/scan_shift.sh``
     - pass: 4 lane chains (295 flops at most) and 36 top chains (3,488 at most), 64 minutes in Icarus
   * - ``checks/idle_power.tcl``
     - pass: 11.69%, 12.99 of 111.14 mW of standard cells at SS, 100% of pins annotated, no wire parasitics
   * - ``checks/flat_timing.tcl``
     - fail: hold -3.0 ps at FF, the top's 6 endpoints; setup +14.0 ps at SS; shift met

The idle power check first stopped on the final netlists, because the SAIF reader took the slashes of the flat
names for hierarchy. Its netlists are now written with the slashes replaced.

