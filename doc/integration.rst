Bindura-MIMO integration notes
==============================

Bindura-MIMO is one polarization demultiplexing equalizer bank, and the chip carries four of them. Each bank is
a hard block of 401.76 x 200.88 um. That is the outline that the flow builds from the lane's first synthesis,
and the LEF gives the final one. The block contains eight copies of the lane block ``mimo_lane`` and eleven SRAM
macros, three ``fakeregfile_64x64`` and eight ``fakeregfile_32x46``. It takes the channelizer's stream on the
west edge and gives the carrier recovery its symbols on the east edge. The function, the ports and the reset
behaviour are in the specification and the interface document. These notes give what the chip needs to place,
supply, clock and time the block.

Hand-off views
--------------

``make views`` builds every view below from a clean checkout, running the flow of both levels where needed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``build/flow/mimo_bank/final.gds``
     - the lanes' layout merged in
   * - LEF, bank
     - ``build/flow/mimo_bank/views/mimo_bank.lef``
     - outline, pins and M7 landing pads, obstructions on M1 to M6 and on M7 beside the reserved tracks
   * - LEF, lane
     - ``build/flow/mimo_lane/views/mimo_lane.lef``
     - for the chip's own checks of the bank's inside. The lane's pins are listed in the specification, with
       ``tap_coef`` of 192 bits and ``smp_x`` and ``smp_y`` of 36 bits each
   * - Liberty
     - ``build/flow/LEVEL/views/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one per corner and level, each written from its own corner
   * - netlist
     - ``build/flow/LEVEL/views/LEVEL.v``
     - final netlist, scan chains included
   * - SPEF
     - ``build/flow/LEVEL/views/LEVEL.spef``
     - one extraction, since the kit has one set of RC rules
   * - SDC
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - one per mode, kept in the repository

``LEVEL`` is ``mimo_bank`` or ``mimo_lane``. The corners are those of the kit.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - setup, insertion, IR drop, power
   * - TT
     - 0.70 V
     - 25 C
     - reference
   * - FF
     - 0.77 V
     - 0 C
     - hold, skew

The kit ships no layout for its register-file macros, so the GDS holds each of them as an empty cell with the
macro's name, to be filled at chip assembly.

Pins and layers
---------------

The lanes fill the west and east edges above and below the spine, so every signal pin lies within the spine's
span of its edge (y from 71.28 to 129.6 um in the outline above). The LEF gives each pin's position.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``eq_clk``
     - west, at the spine's centre line
     - M6
   * - ``ch_clk``, ``eq_rst_n``, ``ch_rst_n``, ``ch_valid``, ``ch_tag``, ``ch_data``
     - west
     - M4
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
     - west
     - M4
   * - ``cr_valid``, ``cr_tag``, ``cr_data``, ``scan_out``
     - east
     - M4
   * - ``VDD``, ``VSS``
     - landing pads over the whole block
     - M7

``eq_clk`` is on M6 because the clock trunk starts on M6 at that point. The block uses no layer above M7, and
leaves M8 and above to the chip.

Reserved M7 tracks
------------------

One M7 track in three over the whole block is left free for the other banks' sample buses, which cross the block
from north to south. The floorplan script puts a routing blockage on each of these tracks, so the block draws
nothing on them, neither wires nor pads nor vias. The reserved tracks are those whose index, counted from the
block's first M7 track at x = 0.016 um, is a multiple of three, which repeats every 0.192 um. This phase is the
floorplan script's setting. The chip places the block on its M7 track grid so that these tracks meet its buses.

The block uses the two free tracks of each three for single minimum-width wires and its landing pads, so the
chip routes nothing over the block on M7 but its buses on the reserved tracks.

Supply landing pads
-------------------

The block's supply pins are short minimum-width M7 pads on free tracks. Each drops through V6 into an M6 strap
of its own net, in the spine or in a lane, and is meant to sit under one of the chip's M8 straps, which connects
to it through V7. The block's IR analysis feeds the grid at these pads only.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned value
   * - layer
     - M7, minimum width, on a free track
   * - rows, north to south
     - VDD and VSS rows alternate 10 um apart, so each net repeats every 20 um
   * - columns, west to east
     - 19.2 um, which is 100 repeats of the three-track pattern, so every pad is on the same free track of its
       repeat
   * - strap alignment
     - the M6 strap pitch divides the row spacing, and the lanes are placed on that grid

These pitches are the floorplan script's values and are chosen to suit M8 straps that alternate VDD and VSS
every 10 um. If the chip's M8 straps lie on another pitch, the script's row pitch follows them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``eq_clk``
     - 888.8 ps (1.125 GHz)
     - the spine registers, the SRAMs, and the eight lanes through their regional gates
   * - ``ch_clk``
     - 1000 ps
     - the ingress and the staging write side in the west part of the spine, asynchronous to ``eq_clk``
   * - ``scan_clk``
     - 4000 ps
     - every register in shift, through the clock mux at the root of each domain

Setup uncertainty is 27 ps on ``eq_clk`` and 30 ps on ``ch_clk`` and ``scan_clk``. Hold uncertainty is 8 ps.

``eq_clk`` insertion from the block's pin is at most 600 ps at SS to any flop or SRAM, which matches the
neighbours' budgets. Skew is at most 100 ps across the block and 80 ps within a lane. The trunk arrivals at the
eight regional gates lie within a 20 ps window. The chip sees only the insertion, but the window is what lets the
eight lanes time alike against the spine. The clock report gives the measured insertion, skew and gate arrivals at
SS and FF.

While ``eq_rst_n`` is low the regional gates are open, so the lanes' clocks run during the reset. With every
subcarrier inactive they are shut.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Delay
   * - ``ch_valid``, ``ch_tag``, ``ch_data``
     - functional
     - ``ch_clk``
     - input, 450 ps
   * - ``cr_valid``, ``cr_tag``, ``cr_data``
     - functional
     - ``eq_clk``
     - output, 355 ps
   * - ``scan_in``
     - shift
     - ``scan_clk``
     - input, 1.0 ns
   * - ``scan_out``
     - shift
     - ``scan_clk``
     - output, 1.0 ns

The delays count from the mean clock arrival at the block's port registers, not from the clock pin. A
neighbour whose registers see the same insertion therefore meets the block with the delays as written. No
minimum delay is credited to hold, so the block pads its own input paths. Every port is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The ``ch_`` inputs are registered at the pins and the ``cr_`` outputs
leave a register, so no port path passes through an SRAM.

Resets
------

``eq_rst_n`` and ``ch_rst_n`` are asserted asynchronously and may be released in any order. Each is
synchronized in its own domain. A reset of either one alone empties every ring and leaves every subcarrier
inactive on both sides, so the chip's control must send the configuration packets again after it. Transfers
sent before the first accepted cycle are dropped. That window, counted in ``ch_clk`` edges after the release,
is in the interface document under "First accepted cycle after a reset". Its "Where requests meet" table says
what happens to traffic during each reset.

``scan_mode`` is static in functional use and changes only while both clocks are stopped.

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
     - shift enable, opens every clock gate
   * - ``scan_in``
     - 36
     - west
     - chain inputs
   * - ``scan_out``
     - 36
     - east
     - chain outputs

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chain ``4*l + c`` is chain ``c`` of lane ``l`` (``l``
from 0 to 7, ``c`` from 0 to 3), and chains 32 to 35 are the spine's. Every register but the reset synchronizers
is on a chain. The chain lengths are those of the scan-inserted netlist and are read from it.

IR drop share
-------------

The 3% static drop at SS covers this block's two levels only. It is shared out between them because their drops
add. The chip's own drop, from its bumps down to the block's M7 pads, comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - bank top, from the M7 pads to the lanes' M6 pins and the spine's cells
     - 2.0%
     - 12.6 mV
   * - lane, from its M6 pins
     - 1.0%
     - 6.3 mV

The analysis uses the workload's standard-cell power and a macro budget of 1.2 mW for each of the eight
``fakeregfile_32x46`` and 1.8 mW for each of the three ``fakeregfile_64x64``, 8 x 1.2 + 3 x 1.8 = 15.0 mW in
all.

SRAM timing
-----------

The kit gives its register-file macros one timing view, at typical (0.70 V, 25 C). The block's slow and fast
analyses use that view with a 10% derate on the macros' arcs. Every figure that rests on an SRAM path, such as the
slack of the staging and tap-store reads and writes, is an estimate and is marked so in the run records. The port
timing above does not pass through an SRAM and is not affected.
