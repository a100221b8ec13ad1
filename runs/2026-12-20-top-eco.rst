Timing ECO on the routed top
============================

The top's hold at FF fell by about 11 ps from the global route's estimates to extracted wires in route-e, and
six endpoints (sample feed window to tap feed column) missed by 3.0 ps in signoff-bank-2. The flow now has a
stage after detailed routing, ``flow/eco.tcl`` (``make bank-eco``), which repairs on extracted parasitics at SS
and FF and routes only what the repair changed. ``flow/final.tcl`` takes the top's views from its result.

Why the first attempt rerouted every net
----------------------------------------

The first ECO script (route-e, not committed) extracted the routed database in the session that then went on
to repair and route it. The router's first iteration reported 1.58 million markers. Two probes on the lane
separated the causes:

.. list-table::
   :header-rows: 1

   * - Probe on the routed lane
     - Markers at 30% of the first iteration
   * - 11 nets' wires destroyed, guides kept on every net, no extraction
     - 6
   * - the same with the guides of the untouched nets removed
     - 6
   * - extraction, then 118 hold buffers and their nets' wires destroyed
     - 234,407
   * - extraction in a separate session, then the same repair
     - 176

``extract_parasitics`` drops the router's patches from the database that it reads, so every net's wires broke
the rules once the router looked at them again. The ECO now extracts the routed database in a session of its
own (``flow/extract.tcl``), reads the parasitics from there, and saves its own database before the parasitics
of the result are extracted. Guides on untouched nets do no harm: the router keeps their wires.

A second trial on the lane stopped in the third iteration with
``[ERROR DRT-1231] Pin u_filter_y/_16472_/B does not have access point``, on an untouched cell beside a new
buffer. The ECO now also routes again the nets of every cell within 1 um of a changed cell, in its row and the
rows above and below, and a pin that is still left without access has its net routed again, at most three
times. The trial on the lane then routed 118 hold buffers with 0 markers: hold at FF went from +18.5 to +21.3 ps
against a margin of 22 set for the trial.

On the top (route-g)
--------------------

Extracted, route-g's detailed route read setup +12.2 ps at SS, hold -0.1 ps at SS and -8.2 ps at FF. The buffer
ECO then inserted 270 hold buffers (250 endpoints under the 8 ps margin) and 2 slew buffers, and routed 3,541
nets again. The router stopped four times::

    [ERROR DRT-1231] Pin u_datapath/u_tap_feed/g_column\[2\].coef\[76\]$_DFF_P_/SE does not have access point

each time on a scan enable pin of a flop beside a new buffer, whose large net was not routed again. Clearing
the small nets around that cell did not help, and routing every net again from the old guides stopped at
13,204 markers after 64 iterations (shorts on M2 to M4, 6,566 of them). The buffer ECO is not usable on this
database, and it is not the committed stage.

The committed stage swaps cells to another threshold voltage, whose footprint and pins are the same, so that no
wire changes and only the GDS does. In order:

* Insertion: while the latest ``eq_clk`` arrival at SS is over 595 ps, the clock cell nearest that flop that is not
  yet SLVT takes the faster flavour. The first final database of route-g reached 602.7 ps at a flop of the operand
  gate's 648 registers, and the operand gate (``ICGx1``) went from RVT to LVT.
* Hold: each round slows the cell with the most setup slack at SS on the worst hold path at FF (SLVT to LVT, LVT
  to RVT), while that slack stays 15 ps above the setup margin, until every endpoint meets the 8 ps margin or has
  no cell left to slow. Cells in a clock network are left alone.
* Slew: the driver of a net with a pin over the 320 ps limit takes the faster flavour. Extracted wires had left two
  pins 5 ps over it in signoff-bank-3.

.. list-table::
   :header-rows: 1

   * - route-g, extracted
     - before the ECO
     - after (final stage and signoff-bank-4)
   * - setup at SS
     - +12.2 ps
     - +12.2 ps
   * - hold at SS
     - -0.1 ps
     - +5.9 ps
   * - hold at FF, flow's timing with ``scan_en`` free
     - -8.2 ps
     - -1.5 ps, one endpoint
   * - hold at FF, sign-off, functional mode
     -
     - met
   * - hold at FF, sign-off, scan shift
     -
     - -1.9 ps, one endpoint
   * - latest ``eq_clk`` arrival at SS
     - 602.7 ps
     - 594.9 ps
   * - pins over the slew limit at SS
     - 2
     - 0
   * - cells swapped
     -
     - 1 clock gate, 231 for hold (mostly scan flops and hold buffers' drivers to RVT), 2 drivers for slew

Twelve endpoints under the margin had no cell left to slow: their paths are scan links or scan inputs, through
hold buffers and input buffers that are already RVT. The one that misses at sign-off is
``scan_in[22]`` to ``u_datapath/u_update_engine/g_hold_b[3].taps[75]$_DFF_P_/SI``, whose flop's clock arrives after the
mean arrival at the scan input registers, from which the tester's hold budget counts. Sign-off's functional
mode holds ``scan_en`` at 0 and does not time that path. Flat timing across both levels
(``checks/flat_timing.tcl``) reads +1.1 ps as its worst hold in shift at FF; why it and sign-off differ on this
port path was not looked into.

The ECO's own line after the swaps read setup -923.6 ps from the session's incremental timing. A fresh session
on the saved database, and the final stage, read +12.2 ps, as did sign-off.
