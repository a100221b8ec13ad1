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
     - one phase: eight packets back to back, traffic, then step and threshold changes in traffic, one of them
       behind an odd number of blocks (a lone block ahead of an active packet)
     - R1, second review case 2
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
     - one phase: a subcarrier with step exponent 0 drives its taps to full scale; an odd number of blocks, then
       a deactivating packet; reactivation and more traffic, which starts from the centre spike
     - L1, L2, L3
   * - ``rotation``
     - 1000 ps
     - one phase: subcarrier 1 sees a 45 degree polarization rotation with noise, CMA then DD; the generator
       checks in the model that the two outputs separate the two polarizations
     - second review case 1
   * - ``scan``
     - stopped
     - the vectors of ``bringup`` with ``scan_mode`` = 1 and ``scan_en`` = 0: ``scan_clk`` at 4000 ps clocks both
       domains through the clock muxes, while ``eq_clk`` and ``ch_clk`` stay low
     - the clock muxes

In runs with a reset, the phase that a reset cuts is checked as a prefix, and a phase sent after a reset is
checked in full. The bench sends the first transfer of a phase after a reset in the first cycle after the
window that the interface document gives, the first cycle in which acceptance is guaranteed.
