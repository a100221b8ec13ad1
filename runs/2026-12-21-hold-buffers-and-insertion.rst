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

Clock slew and macro hold: route-m and route-n
----------------------------------------------

The build folder of route-j to route-l was lost with the machine, so each of these runs is a ``make signoff``
in a clean clone with an empty ``build/``. Two fixes went into the flow with route-l's clones (commit 207fcb1,
run route-m):

* The tree stage judges every clock driver's register and macro sinks at SS on the placement's estimate. The SLVT
  buffers' Liberty gives 1.41 times the TT transition at SS, so a sink over 70 ps at SS (about 50 ps at TT) has its
  driver taken one size up (``BUFx2`` to ``BUFx24``, ``ICGx3`` to ``ICGx5``), the trunk, the regional gates and the
  fixed branch roots excepted.
* In the flow's repair sessions (tree stage and global route), the tap-store macros' ``wclk`` and ``rclk`` pins take
  18 ps of hold uncertainty in place of ``eq_clk``'s 8 ps, with its 27 ps for setup, so that their write pins keep
  10 ps more than the other endpoints through the change to extracted parasitics. A pin's uncertainty replaces
  the clock's in OpenSTA, which a three-cell case in ``sta`` showed before the change (27 ps of setup uncertainty
  vanished when only the pin's hold value was set). Sign-off reads the constraints alone.

Route-n took clones of ``ICGx3_ASAP7_75t_SL`` for each 16 or fewer registers with the same fixes (commit 207fcb1
with two lines of ``flow/mimo_bank/chains.tcl`` changed, in a commit that is not on ``main``). Both ran side by side through global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-m (``ICGx5``, 24)
     - route-n (``ICGx3``, 16)
   * - clones
     - 661
     - 898
   * - clock drivers upsized at the tree stage
     - 11
     - 15
   * - register clock pins over 60 ps at TT on the tree's estimate (own script), worst
     - 1, 64.0 ps (``u_lane_gates/lane_reset_n[4]``)
     - 1, 64.0 ps (same register)
   * - hold buffers at the tree stage / at global route
     - 2,477 / 89
     - 2,661 / 135
   * - cells after the tree stage
     - 43,752
     - 44,261
   * - setup at SS / hold at FF after global route (the stage's own timing)
     - +54.6 / +7.9 ps
     - +60.1 / +7.4 ps

Upsizing did not mend the one register: it stands 92.7 um from its leaf buffer, whose other registers see 21 ps,
so the wire sets its slew and a larger driver changes nothing. The tree stage now gives such a sink, whose driver's
own output is under 60% of the limit, a repeater (``BUFx4_ASAP7_75t_SL``) halfway along its wire, and judges only
register and macro clock pins: a first try that judged every sink put 31 more repeaters ahead of the tree's own
buffers, whose inputs sign-off does not hold. On route-m's placement, the tree stage of commit ac75b39 put three
repeaters (that register and the ``wclk`` pins of two staging macros) and upsized three drivers, and the worst
register clock pin was 46.7 ps at TT on the estimate. Route-m and route-n were stopped (route-m in detailed
routing) to give the machine to the release run of commit ac75b39, release-2, which takes route-m's structure:
its clones had fewer cells and hold buffers and more setup slack than route-n's, with like hold.

Route-o: the release run that stopped at its own checks
--------------------------------------------------------

Route-o is ``make signoff`` of commit ac75b39 in a clean clone with an empty ``build/``. Its lane is bit-identical to
route-j's (same ``final.odb``). Its sign-off steps were refused at once (``signoff`` does not take ``--release``
with ``--record``, since a release compares its figures with the record), so the sign-off runs were made by hand
in the same checkout: signoff-lane-o (``--record``) and a release run of the lane passed (27 and 28 checks), and
signoff-bank-o (``--record``) ran every check. The release run release-2 (``make signoff`` of commit dd795a7, which
drops ``--release`` from the target) was started beside it and stopped at the top's tree stage once route-o's
clock report had failed; its lane was bit-identical to route-o's.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-j
     - route-o
   * - top cells / standard-cell area
     - 43,920 / 7,444.1 um2
     - 43,916 / 7,494.0 um2
   * - hold buffers (tree stage + global route)
     - 2,685
     - 2,542 (2,460 + 82)
   * - clock drivers upsized / repeaters at the tree stage
     - none
     - 3 / 3
   * - hold at FF before / after the ECO stage (the stage's own timing, ``scan_en`` free)
     - -1.0 / +8.0 ps
     - +3.8 / +10.8 ps
   * - SLVT share of the top before / after leakage recovery
     - (not kept)
     - 21.1% / 4.3%
   * - setup at SS (sign-off), hold at FF functional / shift (flat timing)
     - +20.0 ps, +8.0 / +13.4 ps
     - +20.0 ps, +10.8 / +14.2 ps
   * - ``eq_clk`` insertion at SS / FF (clock report)
     - 485.0 / 319.7 ps
     - 492.4 / 319.3 ps
   * - skew across the block at SS / FF
     - 97.0 / 73.0 ps
     - **113.4** / 80.8 ps (limit 100)
   * - register clock pins over 60 ps at TT (sign-off)
     - 1,502, worst 106.6 ps
     - 2, worst 61.6 ps
   * - pins over the 320 ps slew limit at SS (sign-off)
     - 0
     - 1, 328.7 ps
   * - full-load standard-cell power, idle share (``checks/idle_power.tcl``)
     - 106.37 mW, 8.39%
     - 107.24 mW, 8.86% (9.50 mW)

Signoff-bank-o failed three items and route-o's own clock report one:

* ``clocks``: two registers of one clone (``g_history[6]`` of the sample feed, 17 registers within 29 um of an
  ``ICGx5``) at 61.6 ps at TT. The tree stage's placement estimate gave that pin 35.7 ps; the global routes'
  estimate (``estimate_parasitics -global_routing`` on ``groute.odb``) gave 61.5 ps, and 15 register pins over
  55 ps.
* ``electrical``: ``place6016``, a ``BUFx2`` of the sample feed that placement had inserted, drives 209 um to lane 7's
  ``smp_x[26]`` pin; the ECO had swapped it to SLVT for slew, and sign-off's extraction still read 328.7 ps at SS in
  both modes against 320.
* Clock report: the skew across the block at SS was 113.4 ps, from the repeater's register
  (``u_lane_gates/lane_reset_n[4]``, 492.4 ps, 30 ps after the next latest register at 462.4 ps) to the earliest
  register of the tap store's read address (379.0 ps). Without that one register the skew would have been 83.4 ps.
* The idle power check failed to read its own activity files: the simulator named one unnamed primitive of a
  clock gate's cell model ``$unnamedudp1``, which the timing reader can't parse. ``checks/idle_activity.sh`` now
  leaves such blocks out (they are the simulator's own and no instance of the netlist); on route-o's activity
  files the check then passed (8.86%) and the power breakdown matched it within 0.005%.

Fixes, in the flow after commit dd795a7:

* A far register on a fast driver moves to the nearest net of the ungated clock with a pin at less than half
  the distance (for the register branch, the gate branch's nets too) before a repeater is tried. Route-o's
  register moved to a gate-branch net 1.8 um away.
* The tree stage judges at 60 ps at SS in place of 70, and a clone of ``ICGx5`` may go to ``ICGx6p67DC``.
* The global route stage judges the clock drivers again on the global routes' estimate, at 66 ps at SS (the pin
  above read 72.0 ps at SS there, 1.17 times its TT figure, since its wire sets most of the slew), and upsizes them
  before its legalization; the procedures are shared with the tree stage
  (``flow/mimo_bank/clock_slew.tcl``). Moving them there left the tree stage's database bit-identical.
* The global route stage's design repair buffers every wire of 150 um or more at the top.

Route-p runs the first, second and fourth fix from route-o's placement in the development build (its global route
stage ran before the third was written). Its tree stage moved route-o's far register to the gate-branch net and
put repeaters only ahead of two staging macros' ``wclk`` pins; it upsized eight drivers and inserted 2,458 hold
buffers. Result: it was routed (0 router markers) but its ECO, final and sign-off stages were not run before the end of the session. Its routed database, extracted by the flow's own script, read at SS a latest ``eq_clk`` register of 458.2 ps (route-o's clock report: 492.4 ps, next latest 462.4 ps); at TT four register clock pins of ``clone_123`` over 60 ps (the clone that the global routes' check of route-q upsizes, which route-p lacked); and one data pin over the 320 ps slew limit at SS, ``u_tap_feed/_2172_/Y`` at 343.5 ps before the ECO, a net that route-o did not have. On the tree stage's estimate its latest ``eq_clk`` register is at 482.5 ps at SS against route-o's 509.2 ps (route-o's far register, now on the gate-branch net, is no longer the latest), and at its global route ``place6016`` drives a wire buffer 19.4 um away in place of route-o's 209 um wire.

Route-q is the global route stage of ``main`` on route-p's tree database, in a scratch folder, to see the third fix:
it upsized six clones to ``ICGx6p67DC`` (``clone_123`` of route-o's two failing registers among them), and on the
global routes' estimate the worst register clock pin then read 49.9 ps at TT, with none over 55 ps (route-o's
global route: 61.5 ps, 15 pins over 55 ps). The pin of route-o's miss read 47.8 ps (was 61.5). The stage's own
timing: setup +54.6 ps at SS, hold +4.3 ps at FF (route-o: +48.3 and +8.0), 44,039 cells. Route-q was not routed
further.

Route-r and release-3: the release run of commit 32f7f04
---------------------------------------------------------

Route-r is ``make bank-final`` of commit 32f7f04 in the development build, from route-o's placement (the
placement stages' inputs are unchanged since, and their databases are bit-identical), with all four fixes. It
was started beside the release run to see its top about 40 minutes ahead of it. Its detailed route ended with 0
router markers; its ECO swapped ``u_tap_feed/_2172_`` (route-p's 343.5 ps pin) to LVT for slew, and
``signoff run --only electrical,slack,corners,clocks,parasitics`` on its final database passed all five checks.
Its own clock report passed.

Release-3 is ``make signoff`` of commit 32f7f04 in a clean clone with an empty ``build/``. Its lane is
bit-identical to route-o's; its top's tree database is bit-identical to route-r's, and its final DEF and netlist
are identical to route-r's. It exited 0: SIGNOFF PASS at both levels with ``--record`` and every own check passed;
``signoff run --release`` then passed at both levels in the same clone, and ``make views`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-o
     - release-3
   * - top cells / standard-cell area
     - 43,916 / 7,494.0 um2
     - 44,039 / 7,533.9 um2
   * - hold buffers (tree stage + global route)
     - 2,542 (2,460 + 82)
     - 2,543 (2,458 + 85)
   * - clock drivers upsized at the global route stage
     - (no such step)
     - 6 clones to ``ICGx6p67DC``
   * - hold at FF before / after the ECO stage (the stage's own timing, ``scan_en`` free)
     - +3.8 / +10.8 ps
     - +1.6 / +8.6 ps
   * - setup at SS (sign-off), hold at FF functional / shift (flat timing)
     - +20.0 ps, +10.8 / +14.2 ps
     - +20.0 ps, +8.6 / +9.5 ps
   * - ``eq_clk`` insertion at SS / FF (clock report)
     - 492.4 / 319.3 ps
     - 456.9 / 302.8 ps
   * - skew across the block at SS / FF
     - **113.4** / 80.8 ps (limit 100)
     - 86.2 / 68.1 ps
   * - worst register clock pin at TT (sign-off)
     - 61.6 ps, 2 pins over 60 ps
     - 50.8 ps, none over 55 ps (own count on sign-off's TT parasitics)
   * - pins over the 320 ps slew limit at SS (sign-off)
     - 1, 328.7 ps
     - 0
   * - full-load standard-cell power, idle share (``checks/idle_power.tcl``)
     - 107.24 mW, 8.86% (9.50 mW)
     - 107.44 mW, 8.89% (9.55 mW)

The latest register at SS is now a tap-feed coefficient register at 456.9 ps, and the earliest the tap store's
read address at 370.7 ps. The hold at FF after the ECO is 2.2 ps below route-o's, from the lower hold at global
route (+4.3 against +8.0 ps) that the six larger clones bring; it keeps the job's margin of +5 ps and release 1.0's
+6.2 ps (functional) and +8.0 ps (shift).

