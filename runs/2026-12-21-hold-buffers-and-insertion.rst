Hold buffers and clock insertion of the top
===========================================

Route-h inserted 5,859 hold buffers at the clock tree stage and 972 at global route, 6,831 in all, which is 13.6%
of the top's 50,249 cells, and its latest ``eq_clk`` insertion was 592.5 ps at SS against 600.

Cause
-----

The endpoints under the flow's hold margin of 8 ps at FF after the tree was built (route-h's ``cts_tree``
database, 4,863 of them) were mostly the stages of the update engine's shift chains, which load each other's
outputs through no logic:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - tap hold, half A (``g_hold_a``)
     - 1,495
   * - tap hold, half B (``g_hold_b``)
     - 1,223
   * - window hold (``g_window``)
     - 416
   * - sample feed's windows and history
     - 467
   * - ingress write data (``ch_clk`` inputs)
     - 192
   * - updater's old taps
     - 189
   * - symbol collector's output data
     - 159

Each stage of a chain sat below its own clock gate, and each gate had a tree of four levels below it and two
delay buffers ahead of it, which the tree stage had added to bring the group's mean latency to the latest
group's. A typical link between two stages at FF:

.. code-block:: text

   launch   gate branch leaf 179.8 ps, 2 delay buffers, gate, 4 tree levels: flop clock 297.5 ps
   capture  gate branch leaf 206.3 ps, 2 delay buffers, gate, 4 tree levels: flop clock 341.7 ps
   clock-to-output 29.3 ps, hold time 3.9 ps, uncertainty 8 ps, reconvergence credit 26.4 ps
   slack -0.3 ps

The two clock paths part at the gate branch's leaf. About 118 ps of each path after that point is its own, and
the 5% derate on each side takes about 12 ps of the 17 ps that the flop's clock-to-output leaves. The groups'
means were balanced, so half the links or more fell short by a few picoseconds, each with a buffer.

The same structure set the insertion. The spine's gated registers reached 550 to 590 ps at SS: 180 ps at the gate
branch's root, about 200 ps more through the branch's tree and the delay buffers to the gates, 30 ps in the gate
and 145 ps through the tree below it. The lanes, at 433 ps on their own, were delayed by four stages in each arm
of the H to match.

Fix
---

Each spine clock gate is cloned by location after global placement (``flow/mimo_bank/chains.tcl``). The gated
registers are cut into regions of at most 320, and each gate gets a clone of ``ICGx3_ASAP7_75t_SL`` for every 32
or fewer of its registers in a region, beside them. The clones are the leaves of the gate branch, whose tree the
tree builder makes, so no gate has a tree below it, and the clones of one region stand together, so that two
stages of a chain share their clock path to a common leaf. The scan chains are stitched after the cloning, one
clone's registers at a time.

The clock tree stage (``flow/mimo_bank/cts.tcl``) then brings the groups to a common target, the 95th percentile
of their means rather than the latest, so that a few late clones at the ends of the branch don't delay the rest.
Delay that a whole branch lacks goes ahead of its root, where its groups share it, and a clone gets delay buffers
of its own only when it is 40 ps early. The tree builder's dummy loads, 1,217 cells in route-h, are no longer
used.

Experiments
-----------

Each was judged at the clock tree stage, on the number of endpoints under the margin and the hold buffers that
repair then inserted.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Clock gates
     - Target (ps, estimated)
     - Endpoints under the margin
     - Hold buffers at the tree stage
   * - route-h
     - route-h
     - one a group
     - 542.8
     - 4,863
     - 5,859
   * - cts-j1
     - route-h
     - clones of up to 32 registers a gate, at the tree stage
     - 483.6
     - 2,566
     - 3,341
   * - cts-j2
     - place-j1
     - clones by region, at the tree stage
     - 487.7
     - 2,531
     - 3,394
   * - cts-j3
     - place-j5
     - clones by region after placement, scan chains by clone
     - 444.4
     - 1,401
     - 2,501

In cts-j1 and cts-j2 the scan chains still ran by gate, so about 500 of the remaining endpoints were scan links between
clones. In place-j4 the port registers' buffer stood at the original output gate's place, far from the registers,
and set a target of 566 ps; it now stands among the registers.

After: route-j
--------------

Route-j took the top through every stage with this fix, on the lane of this job.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-h
     - route-j
   * - endpoints under the hold margin after the tree
     - 4,863
     - 1,433
   * - hold buffers at the tree stage
     - 5,859
     - 2,494
   * - hold buffers at global route
     - 972
     - 191
   * - hold buffers in all
     - 6,831 (13.6% of 50,249 cells)
     - 2,685 (6.1% of 43,920 cells)
   * - latest ``eq_clk`` insertion at SS / FF
     - 592.5 / 391.7 ps
     - 485.0 / 319.7 ps
   * - skew across the block at SS / FF
     - 75.1 / 71.3 ps
     - 97.0 / 73.0 ps
   * - skew within a lane at SS / FF
     - 10.4 / 7.6 ps
     - 13.2 / 9.5 ps
   * - trunk arrivals at the regional gates, window at SS / FF
     - 3.9 / 2.8 ps
     - 7.3 / 6.4 ps
   * - delay stages in each arm of the H
     - 4
     - 1
   * - hold at FF, functional / shift (sign-off)
     - +6.2 / +8.0 ps
     - +8.0 / +8.2 ps

Hold buffers fell by 61%, against the goal of 40%, and the latest insertion by 107 ps, to 115 ps under the limit,
with no clock cell swapped by the ECO stage for it. Skew across the block grew to 97.0 ps, 3 ps under its limit:
the earliest register is a column register at 387.9 ps, on a clone that the tree builder left early but less than
the 40 ps at which a clone gets a delay buffer of its own. The lane's skew grew by 3 ps without the tree builder's
dummy loads.

The sign-off run of route-j (signoff-bank-j) failed its clocks check: 1,502 of 10,931 register clock pins of the
top saw more than 60 ps of clock slew at TT, up to 107 ps. A clone of ``ICGx3_ASAP7_75t_SL`` drives up to 32
registers with no buffer, up to 46 fF, and its Liberty view gives 106 ps of output transition at TT on 46 fF. The
flow times SS and FF only and does not hold the clock slew at TT. Run route-k tried clones of
``ICGx8DC_ASAP7_75t_SL``, which gives 41 ps on that load, but its clock pin loads the gate branch more: the tree
builder made a different tree, the groups' 95th percentile rose from 445.7 to 459.6 ps, and 3,287 endpoints were
under the hold margin after the tree (4,660 hold buffers), so route-k was stopped there. Run route-l took clones of ``ICGx5``, which has the
clock pin of ``ICGx3`` (2.35 fF), for each 24 or fewer registers through every stage in a scratch build, with
the flow of this job otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-j
     - route-l
   * - clones
     - 565
     - 661
   * - endpoints under the hold margin after the tree / hold buffers at the tree stage
     - 1,433 / 2,494
     - 1,222 / 2,165
   * - hold buffers in all
     - 2,685
     - 2,290
   * - balance target at the tree stage (estimated), delay stages in each arm
     - 445.7 ps, 1
     - 433.0 ps, 0
   * - register clock pins over 60 ps at TT, worst
     - 1,503, 106.6 ps
     - 1, 66.4 ps (``u_lane_gates/lane_reset_n[4]``, on the register branch)
   * - hold at FF before / after the ECO stage (the stage's own timing)
     - -1.0 / +8.0 ps
     - -9.9 / +2.3 ps, 8 endpoints with no cell left to slow

The clock slew at TT was measured by a short script of our own (OpenSTA at TT on the final database and its
parasitics; on route-j it gave 1,503 pins and 106.6 ps against sign-off's 1,502 and 106.57 ps). Route-l cured the
clones' slew, but its hold at FF after the ECO stage is +2.3 ps, under the flow's margin of 8 ps and the
release's 5 ps, so it is not taken into the flow. Route-l had no sign-off run. The next step is route-l with the
hold left by the ECO mended and the one register-branch pin's slew repaired.
