Bindura-MIMO integration notes
==============================

Bindura-MIMO is one polarization demultiplexing equalizer bank, and the chip carries four of them. Each bank is a
hard block in ASAP7 that takes the channelizer's stream on its west edge and gives carrier recovery its symbols on
its east edge. Inside, eight copies of the hardened lane ``mimo_lane`` stand in two rows of four, north and south
of a spine that holds the eleven SRAM macros, the scheduler, the update engine and the clock trunk. The block
routes on M1 to M7. It leaves M8 and above to the chip, and on M7 it keeps one track in three free for the other
banks' sample buses. What the ports carry, and in what order, is in the specification and the interface document.
Here we give what the chip needs to place, supply, clock and time the block.

The figures below are those of release 1.2 (commit 8871d79, release run release-4) where a section says so.
Release 1.2 keeps release 1.0's outline, pins and budgets; release 1.1 changed the clock, power and drop figures,
and release 1.2 changes them again, with the tap update's rounding in the spine.

Outline and pins
----------------

The outline is a 2:1 rectangle, and the lanes are flush with its north and south edges. Every signal pin is
therefore on the west or east edge, within the span of the spine (y = 62.64 to 120.96 um). The pins are M4
rectangles of 0.192 x 0.024 um, three M4 tracks apart. The inputs, clocks, resets and scan inputs are on the west
edge, with ``eq_clk`` on the spine's centre line. The ``cr_`` outputs and the scan outputs are on the east edge.

The tables below are generated from the bank's LEF abstract by ``doc/tools/pin_table.py``, and positions are the
centres of the pins along their edge.

.. include:: integration_pins.inc

Supply pins
-----------

The chip supplies the block only through its M7 landing pads. Each pad is a minimum-width M7 rectangle of
0.032 x 0.864 um on a free track. The pads of one column sit on an M7 strap of the same width that runs over the
whole height of the block and drops through V6 into every M6 strap of its net that it crosses, in the spine, the
channels and the lanes. These straps are what join the lanes' grids to the spine's inside the block.

VDD straps stand every 2.304 um across from x = 1.232 um, and VSS straps every 2.304 um from x = 2.384 um. Over
the two macro rows (the staging store and the tap store, 2 um on either side of their macros) there is one strap
of each net every 0.768 um. The pads sit on every strap in rows for M8 straps of the chip that run east to west,
VDD at y = 1.08 + 8.64k um and VSS at y = 3.24 + 8.64k um in the block's coordinates, each joined to the pads
below it by V7. A pad is left out where its net has no M6 strap below it, so some rows have gaps. The block has
9,886 pads (4,832 VDD, 5,054 VSS) in release-4. The top's static drop of 2.0% at most rests on M8 straps at this pitch. If the chip's
M8 straps use another pitch, the pad rows are set to it in ``flow/mimo_bank/pdn.tcl`` and the drop is analysed
again.

The LEF also shows small VDD and VSS shapes on M1, M2 and M6 where the spine's rails and straps end at the west
and east edges. They lie under the block's obstructions and are not meant for connection.

Reserved M7 tracks
------------------

M7 runs north to south. In the block its tracks start at x = 0.016 um with a pitch of 0.064 um, and every third
track from the first is reserved for the other banks' sample buses. The reserved tracks lie at
x = 0.016 + 0.192k um, for k = 0 to 1912, which is 1,913 tracks. The chip places the block so that these positions
fall on its bus tracks, that is with the block's origin plus 0.016 um on a bus track. Mirrored about the y axis,
the reserved tracks are at 0.080 + 0.192k um from the block's west edge as placed.

The floorplan puts a routing blockage on every reserved track, so the block draws no wire, via or pin there. Its
own M7 is single minimum-width wires on the free tracks: the supply straps and pads above, and short north-south
hops of the tap broadcast. In the LEF, M7 is obstructed by one strip over each pair of free tracks, from
x = 0.064 + 0.192k to 0.160 + 0.192k um over the full height. Each strip keeps one M7 spacing (0.032 um) from the
wire on the reserved tracks beside it, so a minimum-width bus wire fits on every reserved track. M1 to M6 are
obstructed over the whole block.

``write_abstract_lef`` cannot write this obstruction by itself. With ``-bloat_occupied_layers``, and with its
default bloat, it covers the whole of M7. With a bloat factor of 0 it copies the floorplan's blockages, which lie
exactly on the reserved tracks. ``flow/views.tcl`` therefore replaces its M7 rectangle with the strips.
``checks/m7_tracks.tcl`` holds the final database and the LEF to the reserve. No wire, via, pin or obstruction
may come within a reserved track's wire plus one spacing, and every landing pad must be one wire on a free track.
``make views`` runs the check after writing the LEF, together with its bad-input test.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``eq_clk``
     - 888.8 ps (1.125 GHz)
     - the spine's registers, the SRAMs, and the eight lanes through their regional gates
   * - ``ch_clk``
     - 1000 ps
     - the ingress and the staging write side in the west of the spine
   * - ``scan_clk``
     - 4000 ps (250 MHz)
     - every register, in scan shift only

Setup uncertainty is 27 ps on ``eq_clk`` and 30 ps on ``ch_clk`` and ``scan_clk``. Hold uncertainty is 8 ps.

``eq_clk`` comes from the DSP PLL. From its pin it passes the root clock mux and then a scripted trunk that runs
east along the spine on M6 and splits as a balanced H into four column taps. Each tap feeds only the regional
clock gates of the north and the south lane of its column. The spine's registers and the SRAMs hang from a
separate branch that leaves the trunk at the midpoint. The insertion from the pin must stay within 600 ps at SS
to any flop or SRAM, which matches the neighbours' budgets. The chip sees only the insertion, but the gate window
in the table is what lets the eight lanes time alike against the spine. The figures are those of the release run
release-4, on extracted parasitics, from ``flow/clock_report.tcl`` (``doc/clock_report.rst`` has them in full), and
the mean arrivals at the port registers are sign-off's figures of release-4's record run of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - ``eq_clk`` insertion, earliest to latest flop or SRAM
     - 600 ps at SS
     - 380.3 to 469.9 ps
     - 241.1 to 314.6 ps
   * - ``eq_clk`` skew across the block, and within a lane
     - 100 ps, 80 ps
     - 89.7 ps, 13.2 ps
     - 73.4 ps, 9.5 ps
   * - trunk arrivals at the eight regional gates, window
     - 20 ps
     - 4.9 ps (227.9 to 232.7 ps)
     - 4.3 ps (152.3 to 156.6 ps)
   * - mean ``eq_clk`` arrival at the port registers (the ``cr_`` outputs and the scan ports)
     -
     - 385.8 ps
     - 249.8 ps
   * - mean ``ch_clk`` arrival at the ingress registers
     -
     - 148.1 ps
     - 83.8 ps

``ch_clk`` is the channelizer's clock, derived from its ADC, and is asynchronous to ``eq_clk``. It runs at 1000 ps,
apart from the tolerance of the ADC clock itself. No other period is supported, and the reset windows and arrival
limits in the interface document are given for that period. It has its own small tree from its root clock mux and
never reaches a lane. Every crossing between the two clocks passes a two-stage synchronizer, either as a Gray-coded
ring pointer or as a reset or handshake bit, and the staging data is read only behind the synchronized write
pointer. The SDC bounds each crossing to one ``eq_clk`` period without a hold check, so the chip need not relate
the two clocks.

While ``eq_rst_n`` is low the regional gates are open, so the lanes see their reset. With every subcarrier
inactive the gates stay shut and the lanes' clocks stop.

Port budgets
------------

The budgets are those of the SDCs of the two modes, ``constraints/mimo_bank.func.sdc`` and
``constraints/mimo_bank.shift.sdc``. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to carry 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget
   * - ``ch_valid``, ``ch_tag``, ``ch_data``
     - functional
     - ``ch_clk``
     - input delay 450 ps
   * - ``cr_valid``, ``cr_tag``, ``cr_data``
     - functional
     - ``eq_clk``
     - output delay 355 ps
   * - ``scan_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
     - functional
     - ``eq_clk``
     - 222.2 ps in and out (a quarter period), since they are quiet in this mode
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``ch_valid``, ``ch_tag``, ``ch_data``, and every output
     - shift
     - ``scan_clk``
     - 1000 ps in and out
   * - ``eq_rst_n``, ``ch_rst_n``
     - both
     -
     - at most 888.8 ps from the pin, no hold check

Every delay counts from the mean clock arrival at the block's own registers behind the port, not from the clock
pin, and no minimum delay is credited to hold, so the block pads its own input paths. A neighbour whose registers
see the same insertion therefore meets the block with the delays as written. The ``ch_`` inputs are registered at
the pins and the ``cr_`` outputs leave a register, so no port path passes through an SRAM.

Note that both SDCs take ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``, which they source. A chip flow
that reads them needs that file or its own procedure of that name.

Resets
------

``eq_rst_n`` and ``ch_rst_n`` are active low, asserted asynchronously and released through a reset synchronizer in
their own domain, in either order. Either reset may be as short as one cycle of its own clock, because its
synchronizer clears at once and the handshake holds its ``down`` flag for at least two cycles, which the other
domain always catches. Each one alone empties every ring and leaves every subcarrier inactive on both sides,
because the two domains clear their shared state through a ring reset handshake. The chip's control must therefore
send the configuration packets again after either reset. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it resets
     - Traffic during it
     - First accepted cycle
   * - ``eq_rst_n``
     - rings, masks and settings through the handshake, the scheduler, the update engine's control, and the lanes,
       whose ``lane_rst_n`` stays low for 8 cycles after the release
     - blocks registered in the first cycles after ``eq_rst_n`` falls may be written and are then cleared by the
       ring reset, and all later ones are dropped
     - ``ch_clk`` edges 11 to 14 after the release
   * - ``ch_rst_n``
     - rings, masks and settings through the handshake, and the ingress
     - dropped from the cycle in which ``ch_rst_n`` is seen low
     - ``ch_clk`` edges 11 to 12 after the release

A transfer presented before its window is dropped, and within the window either can happen. After the window a
packet is written, and a block is written only once a packet has activated its subcarrier. A visit issued before a
``ch_rst_n`` finishes and appears on ``cr_``, and one issued before an ``eq_rst_n`` is cut off. ``cr_tag`` is 0
from ``eq_rst_n`` until the first visit after it, and ``cr_data`` is undefined until then. The interface document
gives the details under "Where requests meet" and "First accepted cycle after a reset".

Power
-----

The figures below come from the release run release-4 (release 1.2); release-3's (release 1.1) are given beside
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - How it was measured
   * - bank at full load
     - 184.1 mW, of which 151.5 mW in the lanes (8.64 mW each) and the eleven SRAMs (82.4 mW); release-3:
       189.7 mW (lanes 9.40 mW each)
     - sign-off power of the bench run ``workload`` at SS, with extracted parasitics
   * - standard cells of the whole bank, full load
     - 101.87 mW (release-3: 107.44 mW)
     - ``checks/idle_power.tcl`` at SS on the bench run ``workload``, with extracted parasitics of both levels and
       without SRAMs
   * - standard cells of the whole bank, idle
     - 9.59 mW, 9.41% of full load (limit 15%; release-3: 9.55 mW, 8.89%)
     - the same on the bench run ``idle``, with every subcarrier inactive

When idle, the rings stay empty, no slot runs, the regional gates stay shut and the SRAMs are not enabled. The
ingress still registers its pins on every ``ch_clk`` cycle, and the trunk and the small control registers keep
running.

IR drop
-------

The static drop limit of 3% at SS is shared between the block's two levels, because their drops add. The drop is
analysed from the M7 pads down, so the chip's own drop from its bumps to the pads comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - top, from the M7 pads to every lane pin and spine cell
     - 2.0%
     - 12.6 mV
   * - lane, from its M6 pins
     - 1.0%
     - 6.3 mV
   * - both
     - 3.0%
     - 18.9 mV

The analysis adds a budget of 1.2 mW for each of the eight ``fakeregfile_32x46`` and 1.8 mW for each of the three
``fakeregfile_64x64`` to each macro's own power from its Liberty view at the workload's activity. In release-4 (release
1.2) the top dropped 1.108% on VDD and 1.125% on VSS, and the lane 0.441% and 0.254%, so 1.55% and 1.38% in all
(``checks/ir_split.py``); in release-3 the top dropped 1.111% and 1.126%, and the lane 0.480% and 0.277%, so 1.59%
and 1.40% in all.

SRAM timing
-----------

The kit gives its register-file macros a timing view at typical only (0.70 V, 25 C), and every corner reads it.
The SDCs put a 10% derate on the macros' arcs in place of the 5% of the other cells. Every figure that rests on an
SRAM path, such as the slack of the staging and tap-store reads and writes and the update loop, is therefore an
estimate, and the run records mark it so. The port budgets and the bank's Liberty do not pass through an SRAM.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Use
   * - ``scan_clk``
     - 1
     - west
     - shift clock, 250 MHz
   * - ``scan_mode``
     - 1
     - west
     - selects ``scan_clk`` at the roots of ``eq_clk`` and ``ch_clk``
   * - ``scan_en``
     - 1
     - west
     - shift enable, opens every clock gate through its test enable
   * - ``scan_in``
     - 36
     - west
     - chain inputs
   * - ``scan_out``
     - 36
     - east
     - chain outputs

``scan_mode`` is static. It changes only while ``eq_clk`` and ``ch_clk`` are both stopped, and it is 0 in
functional use. For shift, the tester stops both clocks, sets ``scan_mode`` to 1, holds ``scan_en`` at 1 and
clocks ``scan_clk``. Every scan flop then loads its scan input, and every clock gate is open. Only shift is
timed, and neither SDC times a capture cycle under ``scan_clk`` with ``scan_en`` at 0. After scan shift, both
resets are asserted before functional use, because shift leaves its pattern in every scanned register, the ring
pointers, masks and counters included.

Every register but the reset synchronizers is on a chain. The kit's scan flop has only an inverted output, which
feeds the next flop's scan input, so a chain inverts at every flop. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. For ``n`` below 32, ``scan_in[n]`` drives the scan input of chain ``n % 4`` of lane ``n / 4``
directly, and the lane's scan output continues into a segment of spine flops that ends at ``scan_out[n]``. Chains 32 to 35 stay in the spine, and chain 32 also holds
every ``ch_clk`` register, between two runs of ``eq_clk`` registers, so that every chain starts and ends on an
``eq_clk`` register. A lockup latch (``DLLx1``, open while its clock is low) joins the two trees at each change in
chain 32. The chain lengths follow the last scan stitching and change from run to run.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
   * - 0 to 31, lane chain and spine segment
     - 529 to 564 (254 to 289 spine flops and 275 or 276 lane flops)
   * - 32, spine with the ``ch_clk`` registers
     - 540 and two lockup latches
   * - 33 to 35, spine
     - 547 to 552

The lane abstract
-----------------

The top is built on the lane's abstract, and the hand-off contains the same files. ``mimo_lane.lef`` has all the
lane's signal pins on M5 at its spine-facing edge (its south edge as drawn, which faces the spine in both the
north lanes, placed R0, and the south lanes, placed MX), its supply pins on its M6 straps, and obstructions over
the whole lane on M1 to M6, where it routes. ``mimo_lane_slow.lib``, ``mimo_lane_typical.lib`` and
``mimo_lane_fast.lib`` are its timing models. ``make views`` writes them with the same commands as the flow's
lane abstract stage and stops if any of them differs from the files that the top was built on.

Hand-off views
--------------

``make views`` builds every view of both levels from the final databases and writes them under
``build/views/LEVEL/``, where ``LEVEL`` is ``mimo_bank`` or ``mimo_lane``. It runs the flow first where a database
is out of date.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - a copy of the final GDS. The top's has the lanes' layout merged in, and the kit's register-file macros,
       which have no layout, are empty cells with the macro's name
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the final database, with the top's M7 obstruction cut back to the free tracks
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` with extracted parasitics, one OpenROAD session for each corner
   * - netlist
     - ``LEVEL.v``
     - the final netlist, scan chains included, without physical-only cells
   * - SPEF
     - ``LEVEL.spef``
     - the final extraction. The kit's extraction rules have one corner, so there is one file, which every corner
       reads
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - copies of the constraints of the two modes

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - slow (SS)
     - 0.63 V
     - 100 C
   * - typical (TT)
     - 0.70 V
     - 25 C
   * - fast (FF)
     - 0.77 V
     - 0 C

Each timing model is written in a session with its corner alone, so that no view takes another corner's
clock-to-output. The model is written from the functional clocks alone, with no driving
cell, uncertainty or derate. A driving cell on the clock port would be counted into every arc, and the chip
applies its own uncertainty and derates. The top's model holds ``scan_mode`` at 0, so it describes the functional
mode and has no arcs on ``scan_clk``. ``scan_en`` is left free, so the arcs of the scan inputs are in it.
