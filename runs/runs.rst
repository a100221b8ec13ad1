Runs
====

Each row is one run of the flow or of the sign-off command. Timing is at SS unless a column says otherwise.
"ideal" marks timing with ideal clocks before the clock tree. Areas are standard-cell areas without fill and taps.
The pictures in ``images/`` are written by the flow's report step (``flow/report.tcl``) and reduced for the
repository with ImageMagick, 500 to 900 pixels wide in 32 or 64 colours (``convert FILE -resize 900x -colors 32 PNG8:OUT``).

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - lane-synth-taps8
     - commit 4baeccb
     - lane
     - synthesis
     - +65.6 ideal, no wires
     - 0
     - 
     - 
     - 
     - 33,793
     - 4,014.2
   * - lane-synth-taps6
     - commit 4baeccb, TAPS 6 in a scratch copy
     - lane
     - synthesis
     - +59.9 ideal, no wires
     - 0
     - 
     - 
     - 
     - 26,393
     - 3,103.5
   * - place-a
     - working tree of 06:35, between commits 18ed51d and 0620f00
     - lane
     - detailed placement
     - +68.5 ideal
     - 0
     - +12.4 ideal
     - 
     - 
     - 21,959
     - 2,849
   * - place-a
     - working tree of 06:35
     - top
     - global route
     - +7.4 ideal
     - 0
     - 
     - 0
     - 
     - 41,440
     - 6,879.5
   * - route-b
     - lane RTL of commit 18ed51d, flow of 07:00 to 07:30
     - lane
     - GDS and abstract
     - +37.5
     - 0
     - +45.8 (SS), +17.5 (FF)
     - 0
     - 0
     - 23,663
     - 2,995.7
   * - signoff-lane-1
     - route-b
     - lane
     - full sign-off run
     - +37.5
     - 0
     - +17.5
     - 
     - 0 (deck)
     - 21,133 (synthesis)
     - 2,995.7
   * - route-c
     - top RTL of the working tree at about 07:40 (datapath as in commit 0620f00), flow of commit c134ae6
     - top
     - global route, after the clock tree
     - +11.6
     - 0
     - -46.5 (SS), -58.1 (FF)
     - 0
     - 
     - 54,105
     - 
   * - route-c, detailed route
     - route-c's global route, in a scratch folder
     - top
     - detailed route, first iteration, stopped
     - 
     - 
     - 
     - 
     - 13,421 at 80% of the first iteration
     - 
     - 
   * - route-d
     - RTL of commit fc6a6e6, flow of commit c0bbcf0
     - lane
     - GDS and abstract
     - +54.8
     - 0
     - +47.4 (SS), +18.5 (FF)
     - 0
     - 0
     - 23,599
     - 2,990.5
   * - signoff-lane-3
     - route-d
     - lane
     - full sign-off run, SIGNOFF PASS, recorded
     - +55
     - 0
     - +18 (FF)
     - 
     - 0 (deck)
     - 22,188 (synthesis)
     - 2,990.5
   * - route-d
     - RTL of commit fc6a6e6, flow of commit 8bcc68d
     - top
     - GDS (detailed route after a power grid fix)
     - -37.4
     - -99.0
     - +19.0 (SS), -23.9 (FF)
     - 0
     - 0
     - 48,966
     - 7,874.9
   * - signoff-bank-1
     - route-d, on a copy of the layout
     - top
     - full sign-off run, 17 checks passed
     - -37
     - 
     - -24 (FF)
     - 
     - 0 (deck, 141 windows)
     - 38,835 (synthesis)
     - 7,874.9
   * - route-e
     - RTL of commit fc6a6e6, flow of commit af2a875
     - top
     - GDS
     - +14.0
     - 0
     - +18.6 (SS), -3.0 (FF)
     - 0
     - 0
     - 49,065
     - 7,888.3
   * - signoff-bank-2
     - route-e
     - top
     - full sign-off run, 23 checks passed
     - +14.0
     - 0
     - -3.0 (FF)
     - 
     - 0 (deck, 141 windows)
     - 38,835 (synthesis)
     - 7,888.3
   * - lane-synth-taps8-b
     - commit bc4b733, TAPS 8 in a scratch copy
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 25,935
     - 3,267.4
   * - route-f
     - RTL of commit bc4b733, flow of commit 8163119
     - lane
     - GDS and abstract
     - +39.0
     - 0
     - +38.3 (SS), +12.9 (FF)
     - 0
     - 0
     - 22,259
     - 2,805.1
   * - signoff-lane-4
     - route-f
     - lane
     - full sign-off run, SIGNOFF PASS, recorded
     - +39.0
     - 0
     - +13.8 (FF)
     - 
     - 0 (deck)
     - 20,777 (synthesis)
     - 2,805.1
   * - channels-closed
     - route-e's synthesis and lane views, flow of commit effd488 with the channels blocked
     - top
     - global placement
     - -74.1 ideal
     - -824.2
     - 
     - 
     - 
     - 40,148
     - 6,964.8
   * - channels-reach
     - as channels-closed, channels open for 12.96 um from the spine
     - top
     - global placement
     - +17.2 ideal
     - 0
     - 
     - 
     - 
     - 
     - 
   * - route-g
     - lane of route-f, flow of commit 7e46792 to detailed route, ECO and final of commit 23cf317
     - top
     - GDS, after the ECO
     - +12.2
     - 0
     - +5.9 (SS), -1.5 (FF, ``scan_en`` free)
     - 0
     - 0
     - 50,390
     - 7,998.5 (global route)
   * - signoff-bank-3
     - route-g's first final database (ECO of commit 33ffc22)
     - top
     - full sign-off run, stopped by the kernel at the equivalence check
     - +12.2
     - 0
     - -2.9 (FF, shift)
     - 
     - 
     - 38,835 (synthesis)
     - 
   * - signoff-bank-4
     - route-g
     - top
     - full sign-off run, recorded: 23 passed, failed ir, slack, drc, equiv, rtl
     - +12.2
     - 0
     - -1.9 (FF, shift)
     - 
     - 2 (deck, 141 windows)
     - 38,835 (synthesis)
     - 7,998.5
   * - route-h
     - lane of route-f, commit 4c644ad
     - top
     - GDS, after the ECO
     - +22.5
     - 0
     - +24.8 (SS), +8.0 (FF, ``scan_en`` free)
     - 0
     - 0
     - 50,249
     - 7,984.4 (global route)
   * - signoff-bank-5
     - route-h (development build), commit 4c644ad
     - top
     - full sign-off run: every check passed; it failed only on the five pending rows that nothing failed under
     - +22.5 (flat timing +18.1)
     - 0
     - +6.2 (FF, functional), +8.0 (FF, shift)
     - 
     - 0 (deck, 141 windows)
     - 38,835 (synthesis)
     - 7,984.4
   * - release-1
     - ``make signoff`` in a clean checkout with an empty ``build/``, stages built at commit 4c644ad, sign-off at
       1e5f21e
     - lane and top
     - GDS of both levels, whole sign-off of both levels and every own check
     - lane +39.0, top +22.5
     - 0
     - lane +13.8 (FF); top +6.2 (FF, functional), +8.0 (FF, shift)
     - 0
     - 0 (deck)
     - lane 22,259, top 50,249
     - 
   * - release-lane, release-bank
     - development build (same databases as release-1), commit 1e5f21e
     - lane and top
     - ``signoff run --release`` of each level: SIGNOFF PASS at both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-j1 to place-j5
     - top synthesis and lane views of route-h, flow of this job (``runs/2026-12-21-spine-floorplan.rst``)
     - top
     - global placement (place-j4 and place-j5 through the tree stage)
     - +1.2 to +38.0 ideal
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-j1 to cts-j3
     - route-h's and place-j's placements with clock gate clones (``runs/2026-12-21-hold-buffers-and-insertion.rst``)
     - top
     - clock tree stage
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-j
     - commit a76ccde (the flow of 4329c8e with the leakage ECO's slew check)
     - lane and top
     - GDS of both levels, after the ECO
     - lane +20.1, top +20.0
     - 0
     - lane +17.8 (FF); top +8.0 (FF, ``scan_en`` free)
     - 0
     - 0
     - lane 22,154, top 43,920
     - lane 2,794.4, top 7,444.1
   * - signoff-lane-j
     - route-j
     - lane
     - full sign-off run, recorded: SIGNOFF PASS (27 passed)
     - +20.1
     - 0
     - +17.8 (FF)
     - 
     - 0
     - 22,154
     - 2,794.4
   * - signoff-bank-j
     - route-j
     - top
     - full sign-off run, recorded: every check passed but clocks (clock slew at TT, 107 ps against 60 at 1,502
       pins) and levels, which ran while the lane's own run had emptied its folder and passed when run again
     - +20.0 (flat timing +20.0)
     - 0
     - +8.0 (FF, functional), +8.2 (FF, shift)
     - 
     - 0 (deck)
     - 43,920
     - 7,444.1
   * - route-k
     - route-j with clones of ``ICGx8DC_ASAP7_75t_SL``
     - top
     - clock tree stage, stopped there: 3,287 endpoints under the hold margin and 4,660 hold buffers, against
       1,433 and 2,494 in route-j
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-l
     - route-j with clones of ``ICGx5_ASAP7_75t_SL`` for each 24 or fewer registers, in a scratch build
     - top
     - GDS, after the ECO; no sign-off run
     - +20.0
     - 0
     - +28.7 (SS), +2.3 (FF, ``scan_en`` free), 8 endpoints left by the ECO
     - 0
     - 0 (router)
     - 43,664
     - 7,475.2
   * - route-m
     - commit 207fcb1, ``make signoff`` in a clean clone: route-l's clones with clock drivers upsized for slew and the
       tap-store macros' hold margin
     - top
     - detailed route, stopped there for release-2; 1 register clock pin at 64.0 ps at TT on the tree's estimate
     - +54.6 (global route)
     - 0
     - +7.9 (FF, global route)
     - 
     - 
     - 43,752 (tree stage)
     - 7,473.9 (tree stage)
   * - route-n
     - commit 207fcb1 with clones of ``ICGx3_ASAP7_75t_SL`` for each 16 or fewer registers (two lines of
       ``flow/mimo_bank/chains.tcl``, not on ``main``), ``make signoff`` in a clean clone
     - top
     - global route, stopped there for release-2
     - +60.1 (global route)
     - 0
     - +7.4 (FF, global route)
     - 
     - 
     - 44,261 (tree stage)
     - 7,551.9 (tree stage)
   * - route-o
     - commit ac75b39, ``make signoff`` in a clean clone (its sign-off steps refused; sign-off by hand in the same
       checkout)
     - both
     - GDS; clock report fails (skew across the block 113.4 ps at SS)
     - +20.0 (sign-off)
     - 0
     - +10.8 (FF, flat timing), +14.2 (FF, shift, flat)
     - 
     - 0 (router)
     - 43,916
     - 7,494.0
   * - signoff-lane-o
     - ``signoff run --record`` on route-o's lane (bit-identical to route-j's), then ``signoff run --release``
     - lane
     - SIGNOFF PASS (27 checks), release run SIGNOFF PASS (28 checks)
     - +20.1
     - 0
     - +17.8
     - 
     - 0 (deck)
     - 22,154
     - 2,794.4
   * - signoff-bank-o
     - ``signoff run --record`` on route-o's top
     - top
     - SIGNOFF FAIL: ``clocks`` (2 register pins at 61.6 ps at TT) and ``electrical`` (1 pin at 328.7 ps at SS)
     - +20.0
     - 0
     - +10.8 (FF, both modes)
     - 
     - 0 (deck)
     - 43,916
     - 7,494.0
   * - release-2
     - commit dd795a7, ``make signoff`` in a clean clone
     - both
     - stopped at the top's tree stage after route-o's clock report failed; lane bit-identical to route-o's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-p
     - route-o's placement in the development build with the far register moved, the tree stage's slew limit at
       60 ps and 150 um wires buffered (not the global routes' slew check)
     - top
     - detailed route (0 markers); ECO and later not run. Extracted: latest register 458.2 ps at SS (route-o
       492.4), 4 register clock pins over 60 ps at TT, 1 data pin at 343.5 ps at SS before the ECO
     - +60.2 (global route)
     - 0
     - +7.3 (FF, global route)
     - 
     - 
     - 44,039 (global route)
     - 
   * - route-q
     - ``main``'s global route stage (commit 7dd0464) on route-p's tree database, in a scratch folder
     - top
     - global route; worst register clock pin 49.9 ps at TT on the global routes' estimate
     - +54.6 (global route)
     - 0
     - +4.3 (FF, global route)
     - 
     - 
     - 44,039
     - 7,533.9
   * - route-r
     - commit 32f7f04, ``make bank-final`` in the development build from route-o's placement (bit-identical);
       ``signoff run --only electrical,slack,corners,clocks,parasitics`` on its final database
     - top
     - GDS; the five sign-off checks pass; clock report passes; final DEF and netlist identical to release-3's
     - +19.7 (flow), +20.0 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 
     - 0 (router)
     - 44,039
     - 7,533.9
   * - release-3
     - commit 32f7f04, ``make signoff`` in a clean clone with an empty ``build/``, then ``signoff run --release`` at
       both levels and ``make views``
     - both
     - GDS; SIGNOFF PASS at both levels, every own check passes, both release runs pass, views pass (release 1.1)
     - +20.0 (sign-off, flat)
     - 0
     - +8.6 (FF, both modes; flat +8.6 / +9.5)
     - 
     - 0 (deck)
     - 44,039 top, 22,154 lane
     - 7,533.9 top, 2,794.4 lane
   * - signoff-lane-r3
     - ``signoff run --record`` on release-3's lane (bit-identical to route-o's), then ``signoff run --release``
     - lane
     - SIGNOFF PASS (27 checks), release run SIGNOFF PASS (28 checks)
     - +20.1
     - 0
     - +17.8
     - 
     - 0 (deck)
     - 22,154
     - 2,794.4
   * - signoff-bank-r3
     - ``signoff run --record`` on release-3's top, then ``signoff run --release``
     - top
     - SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks)
     - +20.0
     - 0
     - +8.6 (FF, both modes)
     - 
     - 0 (deck)
     - 44,039
     - 7,533.9
   * - route-s
     - commit 148fddb's flow inputs, ``make signoff`` in the development build
     - top
     - GDS; SIGNOFF PASS at both levels; own checks pass but flat timing (shift hold -2.3 ps at FF)
     - +20.0 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 
     - 0 (router)
     - 46,301
     - 7,738.4
   * - route-t
     - commit 13889be's flow inputs, ``make signoff`` in the development build
     - top
     - GDS; SIGNOFF PASS at both levels; clock report and every own check pass
     - +20.0 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 
     - 0 (router)
     - 46,301
     - 7,738.4
   * - release-4
     - commit 8871d79, ``make signoff`` in a clean clone with an empty ``build/``, then ``signoff run --release`` at
       both levels and ``make views``
     - both
     - GDS; SIGNOFF PASS at both levels (27 and 29 checks), clock report and every own check pass, both release
       runs pass (28 and 30 checks), views pass (release 1.2)
     - +20.0 (sign-off, flat)
     - 0
     - +8.1 (FF, both modes; flat +8.1 / +8.1)
     - 
     - 0 (deck)
     - 46,301 top, 22,154 lane
     - 7,738.7 top, 2,794.4 lane
