Power breakdown and recovery
============================

The bank's standard-cell power at full load is taken at SS with each level's extracted parasitics and the
activity of the bench run ``workload``, on the flat netlist of the top and its eight lanes.
``checks/power_breakdown.tcl`` splits it by level, by group (clock network, registers, combinational, as OpenSTA
groups cells: a cell whose outputs are all clock is clock network, and a register's clock pin counts with the
register) and by component, and gives the leakage and cells of each threshold voltage flavour. Its total
equals the idle power check's full-load figure. Macros are left out.

Before: release-1
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - lanes
     - clock network
     - 5.852
     - 3.788
     - 0.048
     - 9.688
   * - lanes
     - registers
     - 13.225
     - 2.981
     - 0.215
     - 16.421
   * - lanes
     - combinational
     - 30.336
     - 26.882
     - 3.192
     - 60.411
   * - top
     - clock network
     - 7.834
     - 4.182
     - 0.520
     - 12.536
   * - top
     - registers
     - 9.475
     - 2.805
     - 0.279
     - 12.559
   * - top
     - combinational
     - 4.806
     - 7.882
     - 0.558
     - 13.246
   * - bank
     - all
     - 71.527
     - 48.520
     - 4.813
     - 124.860

The lanes take 69% (86.5 mW) and the top 31% (38.3 mW). Leakage is 3.9% of the total at full load, and 81% of it
is in SLVT cells, which are 23% of the cells (a SLVT cell leaks about 74 nW at SS, an LVT cell 18.5 nW and an RVT
cell 1.3 nW). At idle, leakage is 7.8 of 13.2 mW. The clock network and the registers' clock pins take 45 mW, and
the top's clock network alone 12.5 mW, with 1,217 dummy loads of the tree builder. Hold buffers are 10,360 cells
in the lanes (3.31 mW) and 6,831 in the top (1.08 mW).

Recovery
--------

* Leakage, at both levels, by threshold voltage swaps on the routed database in the ECO stage
  (``flow/recover_leakage.tcl``). Every SLVT and LVT cell outside the clock network, flops included, goes one
  flavour slower where its setup slack at SS allows, in batches from the most slack down, with a guard of 20 ps
  at SS at each level so that flat timing keeps 15 ps. Any path that falls under the guard gets its swaps
  undone, largest delay first, and hold at SS and FF keeps the flow's margin. Flops on scan links that only the
  shift mode times (through a lockup latch, or between clocks) stay as they are. The lane now has an ECO stage
  like the top's.
* The top's clock network and hold buffers, by the clock gate clones of the hold buffer record.
* The dummy loads of the tree builder, at both levels: 118 cells in each lane and 1,217 in the top.

The lane is hardened again for its leakage, which is 72% of the bank's: its recovery alone takes about
2.5 mW.

After: route-j
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Against release-1 (mW)
   * - lanes
     - clock network
     - 4.641
     - 3.291
     - 0.032
     - 7.964
     - -1.724
   * - lanes
     - registers
     - 12.890
     - 2.942
     - 0.150
     - 15.982
     - -0.439
   * - lanes
     - combinational
     - 24.441
     - 26.536
     - 0.535
     - 51.512
     - -8.899
   * - top
     - clock network
     - 3.659
     - 3.683
     - 0.208
     - 7.550
     - -4.986
   * - top
     - registers
     - 8.805
     - 2.711
     - 0.062
     - 11.577
     - -0.982
   * - top
     - combinational
     - 3.577
     - 8.107
     - 0.108
     - 11.792
     - -1.454
   * - bank
     - all
     - 58.012
     - 47.270
     - 1.096
     - 106.377
     - -18.483

Full-load standard-cell power fell by 14.8%, from 124.86 to 106.38 mW (the idle power check gives 106.37 mW),
against the goal of 118.6 mW or less. Leakage fell from 4.81 to 1.10 mW. The lanes' combinational cells gave the
most, 8.9 mW, of which 2.7 mW is leakage and most of the rest internal power: the kit's RVT cells draw less
internal power than its SLVT cells at the same load. The top's clock network fell from 12.54 to 7.55 mW, with no
dummy loads, no tree below the gates and 2,685 hold buffers in place of 6,831 (0.73 mW against 1.08 mW). The lanes'
hold buffers are as before (10,464 cells, 3.37 mW), most of them at the lane's inputs, whose minimum input delay
of 0 ps against the spine's mean clock arrival the lane alone must meet.

Idle power is 8.92 mW, 8.39% of full load (release-1: 10.48%). The SLVT share is 0.93% in the lane (23.7%), 3.97%
in the top (20.8%) and 1.53% in the bank (23.1%). In the top, the SLVT cells left are mostly the clock network,
which the swaps leave alone, and they hold 0.25 of the top's 0.38 mW of leakage.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Lanes, cells
     - Lanes, leakage (mW)
     - Top, cells
     - Top, leakage (mW)
   * - LVT
     - 27,232
     - 0.394
     - 3,490
     - 0.052
   * - RVT
     - 148,352
     - 0.205
     - 38,689
     - 0.075
   * - SLVT
     - 1,648
     - 0.119
     - 1,741
     - 0.252

Each level's ECO stage logs the swaps. In the lane, 5,248 SLVT cells went to LVT and 5,787 LVT cells to RVT, and
the lane's setup at SS went from +22.7 to +20.1 ps with hold at FF unchanged at +17.8 ps. In the top, 8,137 went to
LVT and 22,762 to RVT, setup went from +34.4 to +20.0 ps, and 40 drivers went back to their flavour for slew.
Three endpoints of the tap hold were left up to 0.32 ps under the flow's hold margin of 8 ps at FF with no
swapped cell left to revert (the ECO stage reports them). The lane's extracted setup before its ECO was +22.7 ps,
against +39.0 ps in release-1. The only change to the lane's flow ahead of its ECO is that its tree no longer has dummy loads.


Release 1.1: release-3
----------------------

The same breakdown (``make power-breakdown``) in the release run release-3 (commit 32f7f04). The lane is
bit-identical to route-j's, and the lanes' rows are within 0.003 mW of route-j's (the top drives the lanes'
inputs); the top's ECO is that of the later tree (larger
clones, and its own hold and slew swaps).

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Against release-1 (mW)
   * - lanes
     - clock network
     - 4.641
     - 3.291
     - 0.032
     - 7.964
     - -1.724
   * - lanes
     - registers
     - 12.890
     - 2.942
     - 0.150
     - 15.982
     - -0.439
   * - lanes
     - combinational
     - 24.438
     - 26.536
     - 0.535
     - 51.509
     - -8.902
   * - top
     - clock network
     - 4.277
     - 3.855
     - 0.287
     - 8.419
     - -4.117
   * - top
     - registers
     - 8.790
     - 2.712
     - 0.061
     - 11.564
     - -0.995
   * - top
     - combinational
     - 3.722
     - 8.172
     - 0.110
     - 12.004
     - -1.242
   * - bank
     - all
     - 58.757
     - 47.509
     - 1.176
     - 107.442
     - -17.418

Full-load standard-cell power is 107.44 mW, 13.9% under release-1's 124.86 mW (goal: 118.6 mW or less); the idle
power check gives the same 107.44 mW and 9.55 mW idle, 8.89% of full load. Against route-j the top's clock network
takes 0.87 mW more (the six clones of ``ICGx6p67DC`` and the clock cells' SLVT), and the top's leakage is 0.46 mW.
The SLVT share is 0.93% in the lane, 4.22% in the top and 1.58% in the bank (``checks/slvt_share.tcl``).
