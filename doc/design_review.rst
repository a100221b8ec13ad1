Design review
=============

The plan was reviewed before design work by reading it against the requirements. Each finding below was shown
with a failing case. A second reading of the plan added three more cases (S1 to S3). For release 1.1, a reading of
the specification's new floorplan section against the requirements alone added F1 to F8. The table keeps the
result and names the test or run that covers each finding. A run that does not exist yet is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight packets sent back to back at bring-up met a toggle handshake of 6 to 8 ``ch_clk`` cycles, so most
       were lost, and a packet's effect moved by one visit with the clock phase.
     - high
     - Configuration travels in band through its subcarrier's ring with a flag per row. The ingress keeps its own
       mask, and each slot applies a packet at its ring's head.
     - bench run ``bringup`` against the model
   * - R2
     - The platform's macro models OR a write into the old row, so a tap row written twice read the OR of both.
       The 64x64 model's ports don't match its LEF and Liberty.
     - high
     - Each macro has a behavioural model written from its Liberty pins: two clocks, masked overwrite, unknown
       read data unless enabled.
     - wrapper test ``tests/wrappers/run.sh``; every bench run, on RTL and netlists
   * - R3
     - The first visit after activation read history registers that have no reset, so the first output and every
       later tap of that subcarrier were unknown in four-state simulation.
     - high
     - The first visit after activation uses zero history.
     - four-state reset simulation ``tests/reset4``; first visits of every bench run against the model
   * - R4
     - With one active subcarrier the gate closed right after the output loaded, so the spine captured the same
       symbols up to ten times. During ``eq_rst_n`` the gates stayed shut and the lanes never saw their reset.
     - high
     - The enable stays on until one edge after the output register loads, the enable registers reset to 1,
       ``lane_rst_n`` is held for 8 cycles, and the spine captures lane outputs on its own schedule.
     - bench runs ``sparse`` and ``eq_reset``; four-state reset simulation with no subcarrier active
   * - R5
     - A reset of one domain alone replayed a packet, let a packet slip through, or read a stale pointer and a
       two-bit Gray jump.
     - high
     - A ring reset handshake clears all shared state, entered and left in each domain through synchronizers.
     - bench runs ``eq_reset``, ``ch_reset`` and ``overlap``, with a one-cycle pulse and a transfer in the first
       accepted cycle
   * - R6
     - Inferred clock gates tie their test enable low, so scan shift lost bits behind them.
     - high
     - Every clock gate is an explicit ``mimo_icg`` instance with its test enable on ``scan_en``.
     - scan shift simulation ``checks/scan_shift.sh`` on the scan-inserted netlists (all 40 chains shift on the
       placed netlists, and on the routed netlists of runs route-d and route-e)
   * - R7
     - Enable registers clocked from the column taps ran about 300 ps early against a 100 ps skew limit.
     - medium
     - The enable registers are clocked like the spine registers, and the gating check takes the difference.
     - clock report ``flow/clock_report.tcl`` (runs route-c and route-e) and the gating checks of sign-off timing,
       which pass in the top's whole run signoff-bank-2
   * - R8
     - With one M7 track in three reserved, only single minimum-width wires fit on M7, so a double-width trunk
       and wide M7 straps can't be drawn.
     - high
     - The trunk runs on M6 with M5 drops. The supply pins are M7 landing pads feeding the M6 straps. With
       minimum-width M7 at 12.5 ohm/um, pads every 20.736 um across and rows every 17.28 um left the top's drop at
       21.0% (route-g), so the M7 straps stand every 2.304 um (0.768 um over the macro rows), the pad rows every
       8.64 um, and each macro has M5 straps of its own.
     - routing with the reserved tracks blocked (route-h, no router marker, sign-off routing check passed); the IR
       analysis fed at the pads (signoff-bank-5 on route-h, 1.44% on VDD and 1.46% on VSS)
   * - R9
     - About 950 signals cross the spine just west of its midpoint, where the tap-store row blocks M4.
     - medium
     - Spine height 58 um, with the outline redone from synthesis and the measured growth: 367.2 x 183.6 um
       at TAPS 6.
     - global route of the top with no overflow, runs place-a, route-c and route-d, congestion map in ``runs/``
   * - R10
     - The top's registers add up to about 10,700 flops, so the top is about 22,000 cells, not 16,000.
     - medium
     - The plan states the larger count, and the first synthesis measures it.
     - cell counts of both levels at the first synthesis in ``runs/``
   * - L1
     - A tap from 8160 to 8191 wrapped to -128 when rounded to 8 bits.
     - low
     - Saturate after rounding.
     - model unit test; bench run ``deactivate``, which drives a tap to full scale
   * - L2
     - A lone last block never left, so odd block counts read short.
     - low
     - A lone block ahead of a deactivating packet is discarded, and the workload sends even counts.
     - bench run ``deactivate``
   * - L3
     - Deactivation left blocks in the ring for the next activation.
     - low
     - With in-band configuration the ring drains in order.
     - bench run ``deactivate``
   * - L4
     - The middle column taps also carried the spine's loads, which upset the 20 ps window.
     - low
     - The spine's registers hang from their own branch.
     - clock report, gate arrivals within 0.8 ps at SS and FF (run route-c) and within 5.7 ps at SS on the routed
       top (run route-e)
   * - L5
     - Every macro has all its pins on one edge.
     - low
     - Tap-store macros stand in back-to-back pairs with pin channels.
     - floorplan check ``flow/check_floorplan.tcl`` on the placed top, in ``make signoff``
       (``make bank-floorplan-check``)
   * - L6
     - The tree and repair add 8 to 24% of cell area on this kit, not 10%.
     - low
     - The outline derivation took 20%, then 6% once the routed lane had grown by 4.5% (run route-b).
     - placement and routing records in ``runs/``; the routed lane holds 58.1% (run route-d)
   * - L7
     - The first accepted cycle after a reset is a window of one or two cycles.
     - low
     - The interface document states the window, and the bench sends in the first cycle after it.
     - bench runs ``eq_reset``, ``ch_reset``
   * - S1
     - At a 45 degree polarization rotation both outputs can converge to the same polarization under CMA, and
       DD keeps them there.
     - high
     - In CMA mode only the x-output taps adapt, and the y-output taps are written as their orthogonal
       counterpart. All four paths adapt freely in DD. The y output's CMA error is then never read, so the lane
       no longer computes it and ``err_y`` is the zero code in CMA mode (a change after the RTL freeze).
     - model test ``model/tests/test_orthogonal.py``; bench run ``rotation``; lane bench
       ``tests/lane/mimo_lane_tb.sv``, which expects ``err_y`` = 0 in CMA mode
   * - S2
     - A live settings change behind an odd number of blocks discarded the lone block, so four symbols were lost
       and later data came out shifted.
     - high
     - A lone block is discarded only ahead of a deactivating packet. Otherwise the packet is applied and the
       block is kept and paired with the next block.
     - bench run ``bringup``; model test of the held block
   * - S3
     - A ``ch_rst_n`` assertion reached running ``eq_clk`` logic asynchronously, so the pointers caught the reset on
       different edges and a stale visit could be issued.
     - high
     - Each domain learns of the other's reset only through synchronizers, and pointers are cleared only while
       both sides are in ring reset.
     - bench runs ``ch_reset`` and ``overlap``; the crossing check of sign-off
   * - F1
     - The last tap-store pair holds 60 bits of a half-set against 92 for each other pair, and three 14-bit values
       are split between two pairs, so the last quarter carries about 18% of the update engine and three taps'
       carry chains cross a quarter. At the flow's density of 0.60 the east 45 um stayed at 7 to 10% cell area.
     - medium
     - The bit order is the frozen RTL's, so the pairs keep their quarters, and the top is placed at a target
       density of 0.50, at which every bin from the sample feed to x = 345 um holds 34 to 49%. Placing the pairs
       by their bit counts is left open.
     - density per bin of run place-j5; channel cells and density of run route-j (its record)
   * - F2
     - The longest broadcast run, from the last pair to column 0's register, is about 290 um in one cycle, not the
       200 um that the section first gave.
     - medium
     - The section gives 290 um. It is one register stage, with repeaters on M4 and M6.
     - setup at SS of run route-j, the worst path from the store output register to a column register
   * - F3
     - The CMA y-output image runs from the write registers of pair 0 to the write pins of pairs 2 and 3, about
       220 um, and up to 168 bits cross the spine's middle cuts.
     - medium
     - Each write is one register stage, with no timing exception. The assignment of components to macros is the
       frozen RTL's bit order.
     - setup at SS of run route-j, paths from the write registers to the tap-store write pins; the exceptions check
       of sign-off
   * - F4
     - The 3 um between a pair and a column tap of the trunk was not derived, and the last pair's west edge stands
       2.81 um from column 3's tap.
     - medium
     - The section derives the rule from the row cut of 1.08 um around a macro and the tap buffer's 0.65 um half
       width, and gives the pairs' places.
     - the tree stage of run route-j places every trunk cell at its place; gate arrival window in the clock report
   * - F5
     - Soft channel blockages bind only global placement, so repair and hold buffers can be legalized into the
       channels.
     - low
     - The channel cells are counted by module on the final database. Hard blockages fail the placement check on
       the channels' taps and end caps.
     - channel cells of run route-j (its record)
   * - F6
     - The three staging macros stand side by side with their pins east, so the write data from the west pins
       crosses the macros' footprints.
     - low
     - Unchanged since run route-c. Each macro has a pin channel of 8.92 um in front of it, and the macros block
       only M1 to M4.
     - detailed routing of run route-j with no violation
   * - F7
     - Spreading the pairs moves the places where the macros' current enters the grid, which the section does
       not discuss.
     - low
     - Each macro keeps its own M5 pairs, and the M7 straps over the macro rows follow the macros' places.
     - static drop in sign-off and ``checks/ir_split.py`` on run route-j
   * - F8
     - The error of a west lane must reach the last pair's updater units, about 300 um, through the select and the
       shift decode in one cycle, the tightest stage of the update loop.
     - low
     - One register stage, placed by the timing-driven placer between the lanes' return registers and the units.
     - setup at SS of run route-j, paths into the shift and operand registers
