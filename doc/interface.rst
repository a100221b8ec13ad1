Bindura-MIMO interface
======================

The bank has one input stream on ``ch_clk``, one output stream on ``eq_clk``, two resets and the scan ports.
There are no software-visible registers. Every setting arrives in band as a configuration packet.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``eq_clk``
     - 1
     - in
     - 
     - west
     - equalizer clock, 888.8 ps
   * - ``eq_rst_n``
     - 1
     - in
     - async
     - west
     - ``eq_clk`` domain reset, active low
   * - ``ch_clk``
     - 1
     - in
     - 
     - west
     - channelizer clock, 1000 ps, asynchronous to ``eq_clk``
   * - ``ch_rst_n``
     - 1
     - in
     - async
     - west
     - ``ch_clk`` domain reset, active low
   * - ``ch_valid``
     - 1
     - in
     - ``ch_clk``
     - west
     - a block or packet is on ``ch_tag`` and ``ch_data``
   * - ``ch_tag``
     - 8
     - in
     - ``ch_clk``
     - west
     - block tag
   * - ``ch_data``
     - 192
     - in
     - ``ch_clk``
     - west
     - samples, or the packet's fields
   * - ``cr_valid``
     - 1
     - out
     - ``eq_clk``
     - east
     - one cycle per visit
   * - ``cr_tag``
     - 8
     - out
     - ``eq_clk``
     - east
     - subcarrier and visit number
   * - ``cr_data``
     - 224
     - out
     - ``eq_clk``
     - east
     - eight dual-polarization symbols
   * - ``scan_clk``
     - 1
     - in
     - 
     - west
     - shift clock, 4000 ps
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     - selects ``scan_clk`` at both clock roots; changes only while both clocks are stopped
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - west
     - shift enable; opens every clock gate
   * - ``scan_in``
     - 36
     - in
     - ``scan_clk``
     - west
     - chain inputs; chain ``4*l + c`` is chain c of lane l, chains 32 to 35 are the spine's
   * - ``scan_out``
     - 36
     - out
     - ``scan_clk``
     - east
     - chain outputs

Inputs on ``ch_`` must be valid 450 ps after ``ch_clk``. Outputs on ``cr_`` leave their register with 355 ps
of the period left for the receiver. No minimum delay is credited to hold.

Block and tag
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``ch_tag[2:0]``
     - 3
     - subcarrier
   * - ``ch_tag[6:3]``
     - 4
     - ignored
   * - ``ch_tag[7]``
     - 1
     - 1 for a configuration packet, 0 for a data block
   * - ``ch_data[12k +: 6]``
     - 6
     - I of X-polarization sample k (k = 0 to 7, 0 is the earliest)
   * - ``ch_data[12k + 6 +: 6]``
     - 6
     - Q of X-polarization sample k
   * - ``ch_data[96 + 12k +: 6]``
     - 6
     - I of Y-polarization sample k
   * - ``ch_data[96 + 12k + 6 +: 6]``
     - 6
     - Q of Y-polarization sample k

Samples are T/2-spaced, so a block holds four symbol periods of one subcarrier.

Configuration packet
--------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - active
     - ``ch_data[0]``
     - 1 activates the subcarrier, 0 deactivates it
   * - format
     - ``ch_data[1]``
     - 0 DP-QPSK, 1 DP-16QAM
   * - CMA step exponent
     - ``ch_data[5:2]``
     - mu in CMA mode, 0 to 15
   * - DD step exponent
     - ``ch_data[9:6]``
     - mu in DD mode, 0 to 15
   * - threshold
     - ``ch_data[25:10]``
     - visits in CMA mode before DD; 0 runs DD from the first visit
   * - reserved
     - ``ch_data[191:26]``
     - ignored; send zero

Every field is written by every packet. A subcarrier that was never configured since reset is inactive.

Output
------

``cr_valid`` is high for one cycle per visit. Symbol ``k`` (lane k) of the visit is at ``cr_data[28k +: 28]``:

.. list-table::
   :header-rows: 1

   * - Bits within the symbol
     - Field
   * - ``[6:0]``
     - X-polarization I
   * - ``[13:7]``
     - X-polarization Q
   * - ``[20:14]``
     - Y-polarization I
   * - ``[27:21]``
     - Y-polarization Q

``cr_tag[2:0]`` is the subcarrier and ``cr_tag[7:3]`` the low five bits of its visit counter, which is 0 for the
first visit after activation. ``cr_tag`` and ``cr_data`` hold their values between visits. ``cr_tag`` is 0 from
``eq_rst_n`` until the first visit after it, and ``cr_data`` is undefined until then. Visits leave in wheel order. Within one subcarrier they leave in stream order,
16 cycles or more apart. ``cr_valid`` is high at most once every two cycles. There is no back-pressure.

Throughput
----------

A visit takes 16 samples per polarization and gives eight symbols per polarization. The wheel gives each
subcarrier one slot of two cycles in 16, so the bank equalizes 8 symbols every 2 cycles at 1.125 GHz,
4.5 GBd in all, or 562.5 MBd for each subcarrier against its 500 MBd. Blocks can arrive at up to one per
``ch_clk`` cycle (1.0 GHz, 4.0 GBd of symbols).

Each subcarrier has eight staging rows, and freed rows reach the ``ch_clk`` side late, so the order of arrival
matters as well as the rate. Each subcarrier may get at most two blocks in every frame of 16 ``ch_clk`` cycles, in
any order within the frame. Runs of five blocks of one subcarrier, in frames of 40 cycles, lose blocks.

Each packet takes a slot of its subcarrier and a cycle of the interface, so at 4.0 GBd there is no cycle for a
packet. A subcarrier that carries its full 500 MBd as one block in every frame of eight ``ch_clk`` cycles may take
one packet in every nine of its visits (18 blocks), in any cycle; one in seven loses blocks. Traffic beyond these
limits fills a ring, which then drops without any status.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - block or packet finds its ring full
     - dropped without any status; a dropped packet changes nothing, not even the ingress mask
   * - block for a subcarrier inactive in the ingress mask
     - dropped
   * - packet at a ring's head
     - applied in its slot; the slot does no lane work
   * - lone block ahead of a packet with active = 0
     - the block is discarded and the packet applied, in one slot
   * - lone block ahead of a packet with active = 1
     - the packet is applied, the block is kept and paired with the next block; no samples are lost
   * - lone block with nothing behind it
     - waits in its ring
   * - block at the head of an inactive subcarrier's ring
     - discarded (it can only be there if the ingress mask and the eq side's setting disagree)
   * - staging row read and written in one cycle
     - does not happen: the eq side reads only written rows, the ch side writes only free rows
   * - tap-store row read and written in one cycle
     - does not happen: reads and write-backs in one cycle belong to different subcarriers
   * - two packets for one subcarrier in a row
     - applied in order, one per slot
   * - traffic during ``ch_rst_n``
     - dropped from the cycle ``ch_rst_n`` is seen low until the first accepted cycle below. A transfer
       registered at the last ``ch_clk`` edge before ``ch_rst_n`` falls is still written, and a visit may use it
       before the ring reset clears the ring.
   * - traffic during ``eq_rst_n``
     - blocks registered in the first cycles after ``eq_rst_n`` falls may be written and are then cleared by the
       ring reset; all later ones are dropped until the first accepted cycle below
   * - visit already issued when a reset arrives
     - a visit issued before a ``ch_rst_n`` finishes and appears on ``cr_``, and one issued before an
       ``eq_rst_n`` is cut off

First accepted cycle after a reset
----------------------------------

These windows count rising edges of ``ch_clk`` after the reset rises, and after the later release when both resets
are low together. A transfer presented before the window is dropped, and within the window either can happen.
After the window a packet is written, and a block is written only once a packet has activated its subcarrier,
since either reset leaves every subcarrier inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Window
   * - ``ch_rst_n`` alone
     - edges 11 to 12
   * - ``eq_rst_n`` alone
     - edges 11 to 14
   * - both, overlapping or at power-up
     - edges 11 to 14 after the later release

Lane outputs
------------

Each lane (``mimo_lane``) is hardened once and has its own abstract. Its ports and the cycle in which its outputs
load are given in the specification (Lanes), and the symbols and error codes in the specification (The visit,
Error). The outputs of one visit are:

.. list-table::
   :header-rows: 1

   * - Output
     - CMA mode
     - DD mode
   * - ``sym_x``, ``sym_y``
     - the output's symbol
     - the output's symbol
   * - ``err_x``
     - code of the x output's CMA error
     - code of the x output's DD error
   * - ``err_y``
     - zero code (sign 0, exponent 0) in both components, so ``err_y`` = 0
     - code of the y output's DD error

In CMA mode ``err_y`` is zero for every symbol, including symbols whose CMA error would not be zero.
