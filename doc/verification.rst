Verification plan
=================

The bank is checked against a bit-exact reference model written in Python from the specification
(``model/``). The model works on transactions. It takes the transfers that the channelizer sends, in order,
and gives every subcarrier's ``cr_`` outputs in order. Which cycle a block is accepted in, and where visits of
different subcarriers fall, is left to the RTL, so the testbench compares each subcarrier's outputs in order
and never the interleaving between subcarriers.

The generator ``tests/cases/generate.py`` runs the model and writes one folder per bench run under
``tests/cases/``. The testbench ``tb/mimo_bank_tb.sv`` replays the stimulus cycle by cycle and checks the
outputs.

Vector files
------------

Both files are read with ``$readmemh``. The first line of each holds the number of entries that follow, as a
full-width word.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Fields, most significant first
   * - ``stimulus.hex``
     - 224 bits (56 hex digits)
     - gap[15:0], phase[7:0], tag[7:0], data[191:0]
   * - ``expected.hex``
     - 248 bits (62 hex digits)
     - flags[7:0], phase[7:0], tag[7:0], data[223:0]

``gap`` is the number of ``ch_clk`` cycles with ``ch_valid`` low that the bench drives before the transfer.
``phase`` numbers the parts of a run that are separated by a bench action (a reset). Expected entries are the
model's ``cr_tag`` and ``cr_data`` of every visit, in the model's order. ``flags`` bit 0 is 1 for an entry
that must be seen. An entry with bit 0 clear belongs to a phase cut short by a reset, and the outputs seen for
its subcarrier must be a prefix of such entries.

The model clears all its state (every ring empty, every subcarrier inactive) at the start of every phase whose
run table entry below says that a reset comes before it.

Runs
----

Each run is ``+test=NAME``. All runs but ``scan`` use ``eq_clk`` at 888.8 ps. The bench ends each run with ``BENCH PASS``
only when every expected entry flagged as required was seen, nothing unexpected came out, and the watchdog
did not fire.

The bench also checks that the SRAMs are not enabled while the bank is idle. While its own stimulus leaves every
subcarrier inactive, no macro may be enabled for a read or a write, from 12 cycles after ``eq_rst_n`` is
released and 160 cycles (ten wheels) after the last transfer that could lead to a visit. The macro models in
``sim/`` count their enables in a package that the bench reads, so the check works on the netlists as well. It
covers all of ``idle`` and, in every other run, the cycles before the first activation.

.. list-table::
   :header-rows: 1

   * - Run
     - ``ch_clk``
     - Phases and bench actions
     - Covers
   * - ``workload``
     - 1000 ps
     - one phase: eight packets (all active, 0 to 3 QPSK, 4 to 7 16QAM), then an even number of blocks per
       subcarrier round robin at full rate; prints ``FIGURE sustained_mbaud``
     - throughput, power activity
   * - ``capacity``
     - 888.8 ps
     - as ``workload``; prints ``FIGURE capacity_mbaud``
     - capacity
   * - ``idle``
     - 1000 ps
     - one phase: blocks for every subcarrier at full rate and no packet, so all are dropped; no output
     - idle power
   * - ``bringup``
     - 1000 ps
     - one phase: eight packets back to back, traffic, then step and threshold changes in traffic, some of them
       behind an odd number of blocks (a lone block ahead of an active packet); one such packet of subcarrier 1
       lands in staging row 13; then a row sweep, in which every ring keeps eight lone blocks behind an active
       packet and discards eight at a deactivating packet, each followed by a reactivation, so every staging
       row's active flag is read once as 1 and once as 0
     - R1, second review case 2, the row flags
   * - ``sparse``
     - 1000 ps
     - phase 0: subcarrier 3 alone, paced; phase 1 (no reset): subcarrier 6 joins
     - R4
   * - ``eq_reset``
     - 1000 ps
     - phase 0 traffic; ``eq_rst_n`` low for 20 ``eq_clk`` cycles in its middle; phase 1 from the first
       accepted cycle; a one-cycle ``eq_rst_n`` pulse in its middle; phase 2 from the first accepted cycle
     - R5, L7
   * - ``ch_reset``
     - 1000 ps
     - as ``eq_reset`` with ``ch_rst_n`` (20 ``ch_clk`` cycles, then a one-cycle pulse)
     - R5, L7, second review case 3
   * - ``overlap``
     - 1000 ps
     - phase 0; ``eq_rst_n`` falls, ``ch_rst_n`` falls, ``eq_rst_n`` rises, ``ch_rst_n`` rises; phase 1; the same
       with the order of the two releases swapped; phase 2
     - R5
   * - ``deactivate``
     - 1000 ps
     - one phase: a subcarrier with both step exponents 0 and a threshold of 8 drives its taps to full scale in
       CMA mode, then keeps pushing them past it in DD mode; an odd number of blocks, then a deactivating packet;
       reactivation and more traffic, which starts from the centre spike; beside them a step sweep on
       subcarrier 3 (16QAM), a packet every two blocks, in turn one CMA visit with step exponents 0 to 3 and one
       DD visit with 15 down to 0, then 32 more such pairs with DD step exponents 0 to 2; the generator checks in
       the model that every path's tap updates saturate high, saturate low and stay in range, those of the
       x-output paths also from terms of opposite signs
     - L1, L2, L3, tap saturation, the tap updater
   * - ``rotation``
     - 1000 ps
     - one phase: first 4000 blocks of DP-QPSK that needs no equalization on subcarrier 2, a block every 8 ns,
       in DD mode from the first visit with DD step exponent 10; the generator checks in the model, with
       ``TAPS`` = 6 and 10, that the taps stay exactly at the centre spike and that no decision is wrong; then,
       once subcarrier 2 has drained, subcarrier 1 sees a 45 degree polarization rotation with noise, CMA then
       DD; the generator checks in the model that the two outputs separate the two polarizations
     - second review case 1, rounding of the tap update
   * - ``scan``
     - stopped
     - the vectors of ``bringup`` with ``scan_mode`` = 1 and ``scan_en`` = 0: ``scan_clk`` at 4000 ps clocks both
       domains through the clock muxes, while ``eq_clk`` and ``ch_clk`` stay low
     - the clock muxes

In runs with a reset, the phase that a reset cuts is checked as a prefix, and a phase sent after a reset is
checked in full. The bench sends the first transfer of a phase after a reset in the first cycle after the
window that the interface document gives, the first cycle in which acceptance is guaranteed.

Lane bench
----------

Two parts of the lane never show at the bank's ports. In CMA mode the update engine makes the y-output taps
from the new x-output taps and never reads ``err_y``, so the zero code that ``err_y`` must carry then is seen by
no port. The spine also captures ``sym_`` and ``err_`` only in the cycle after the lane loads them, so the lane's
output registers are never watched while they hold. The lane's unit test ``tests/lane/mimo_lane_tb.sv`` checks every
output of the lane after every edge against its own reference of the lane arithmetic. It runs in ``make
unit-test`` and also as an extra bench of the lane's sign-off configuration, where it counts for the mutants and
coverage checks but not at a release.

Besides its random visits, the unit test runs a CMA sweep in both formats. The symbol's I component takes every
level from -66 to 65 (both saturations included) and Q a permutation of the same levels, so the x output's CMA
product sees every Booth digit pattern. Then, for each of the 68 error codes that a CMA symbol can give (33 for
QPSK and 35 for 16QAM), one symbol that gives it is sent once as I and once as Q. The y output gets the same
symbols, so ``err_y`` is checked for the zero code also where a CMA error would not be zero.

Tap updater test
----------------

The unit test ``tests/adapt/mimo_tap_adapt_tb.sv`` drives one tap updater with 200,000 random samples, error
signs, shifts and taps, a right shift in every third trial and a tap near the centre spike in every other one,
and checks each new tap against the specification's Tap update rule. It runs in ``make unit-test``.

Model tests
-----------

``model/tests/test_orthogonal.py`` checks the polarization separation in CMA, the held-block rule and the
arithmetic corner cases at ``TAPS`` 6, 8 and 10, in ``make ci``. One test is a listed miss, which the runner
reports and counts apart, and which fails the run if it starts to pass:

.. list-table::
   :header-rows: 1

   * - Test
     - Miss
   * - ``test_orthogonal_y_taps_separate`` at ``TAPS`` 10
     - With seed 8 the two outputs are on different polarizations, but the y output reaches a correlation of
       only 0.857 against the bar of 0.9 after the test's 1600 CMA visits (x output 0.990). The stream starts
       half a symbol off the centre tap. The test passed before the tap update's right shift rounded toward zero. A
       probe outside the tests ran the same seed for 2400, 3200 and 4800 visits (the stream is drawn for its
       length, so its symbols differ from run to run): both outputs then reached 0.988 or more, on different
       polarizations, so the miss looks like slow convergence from that start rather than a wrong lock; the test
       keeps its 1600 visits.

Mutants
-------

The figures with every bench come from the release run release-1 on the current RTL and bench. The bank's
figures count the bank bench only, which is what a release counts. A release counts no extra bench,
so the lane's figures are given with and without the lane bench. ``signoff run --release`` runs every check and
takes no ``--only``, so the lane's figures without the lane bench come from its configuration with the
``extra_bench`` entry left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Benches
     - All modules
     - Control logic
   * - ``mimo_lane``
     - bank and lane
     - 30 of 30
     - 20 of 20
   * - ``mimo_lane``
     - bank
     - 29 of 30
     - 19 of 20
   * - ``mimo_bank``
     - bank
     - 30 of 30
     - 19 of 20

The bars are 26 of 30 and 14 of 20. With the bank bench alone, coverage is 100% of lines and branches at the
lane, and 100% of lines and 99.5% of branches at the bank. The one branch that no run takes is the visit
counter's saturation at 65535, which needs that many visits of one subcarrier. The two lane mutants that only the
lane bench catches change the lane's output registers while they hold (bit 10 of ``symbol_out`` stuck at 1, and
``output_load`` stuck at 1), and the spine never samples them then.

These survivors of the bank's draw are left, because no test at the bank's ports can see them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports cannot see it
     - Runs
   * - ``lane_busy`` stuck at 1 in the regional gates
     - The lane clocks never stop. The lanes load their output registers only with a visit's results, and the
       spine captures them on the same schedule. It costs clock power while the bank is idle.
     - survives in every run
   * - ``gate_enable[2]`` stuck at 1 in the regional gates
     - Lane 2's clock never stops, with the same effect as above for one lane. The sign-off command tries to
       prove a survivor equivalent, and the proof of this enable takes about as long as the check allows, so a
       run either proves it equivalent or lists it as a survivor.
     - survived in an earlier run, in the clean ``make signoff`` of commit 15419eb and in release-3's record run
       (signoff-bank-r3), proved equivalent in release-1

The specification says that the SRAMs are not enabled and the regional gates stay shut while no subcarrier is
active. The bench checks the SRAMs through the macro models, which caught the tap store's ``read_enable`` stuck
at 1 in the run ``idle``. The gated lane clocks have no such model, and the sign-off rules do not let the bench
reach inside ``dut``, by a path or by a bind. A gate left open adds clock power to the idle power figure of the
routed netlists.

Earlier draws also left the carry of one tap updater's sum (bit 20), row 13's active flag stuck at 0 and the
scheduler's staging ``read_address`` loaded in every cycle. The step sweep of ``deactivate`` and the row sweep of
``bringup`` now cover the first two for every tap and every row. Two related faults can't be seen at the ports
at all:

* A row's active flag stuck at 1 applies a deactivating packet behind its lone block, in place of discarding the
  block with it. The block is discarded in the next slot because its subcarrier is inactive, and the outputs are
  the same.
* ``read_address`` loaded in every cycle changes only in cycles in which the staging read enable is low, so every
  read sees the same address as before.
