Bindura-MIMO specification
==========================

Bindura-MIMO is one bank of the OLT receiver's polarization demultiplexing equalizer. It adapts a 2x2
fractionally spaced butterfly for each of eight 500 MBd subcarriers and equalizes four dual-polarization
symbols per ``eq_clk`` cycle, which is 4.5 GBd against the 4.0 GBd that the channelizer delivers. The
chip carries four such banks. The bank is built in ASAP7 as two levels: ``mimo_lane``, hardened once and
placed eight times, and the top ``mimo_bank``, whose spine holds the thirteen SRAMs, the scheduler, the
update engine and the clock trunk.

``TAPS`` (taps per path, even, 6 to 10) is the one sizing parameter. It is 8 in this design, and every
number below is given for 8 unless a formula is shown.

Units and data flow
-------------------

Data moves from west to east. The channelizer writes blocks into the staging store on ``ch_clk``. A
scheduler on ``eq_clk`` visits the subcarriers in turn, two cycles per visit, and feeds each visit's
samples and tap set to all eight lanes. Each lane computes one symbol per polarization per visit. The
update engine takes one lane's error per visit and writes the adapted taps back before the subcarrier's
next visit. The eight symbols of a visit leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ingress
     - ``ch_clk``
     - registers the 200-bit block at the pins, keeps its own active mask and writes the block or packet
       into its subcarrier's ring
   * - staging store
     - write ``ch_clk``, read ``eq_clk``
     - three ``fakeregfile_64x64``, one 192-bit entry per row, row = {subcarrier, slot}, with two flag bits
       per row in flops
   * - ring control
     - both
     - write and read pointers per ring, Gray-coded crossings, the ring reset handshake
   * - scheduler
     - ``eq_clk``
     - 16-cycle wheel of eight two-cycle slots, ring head decisions, per-subcarrier settings and counters
   * - sample feed
     - ``eq_clk``
     - window of 22 samples per polarization per visit, history per subcarrier, column slices
   * - tap store
     - ``eq_clk``
     - ten ``fakeregfile_32x46``, 460 bits per row (448 used), ping-pong banks per subcarrier
   * - tap feed
     - ``eq_clk``
     - rounding to 8-bit coefficients and broadcast through four column registers
   * - lane (x8)
     - gated ``eq_clk`` branch
     - four paths of 2x2 butterfly, four complex MACs per path per cycle, error and its power-of-two rounding
   * - update engine
     - ``eq_clk``
     - holds the visit's 14-bit taps and window, forms the new taps from the chosen lane's error
   * - symbol collect
     - ``eq_clk``
     - column return registers and the ``cr_`` output register

Number formats
--------------

All values are two's complement integers. A complex value is a pair (I, Q), always with I in the lower
bits of its field.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits per component
     - Scale
   * - sample
     - 6
     - integer, -32 to 31
   * - tap (stored)
     - 14
     - 4096 is 1.0, -8192 to 8191
   * - coefficient (broadcast)
     - 8
     - 64 is 1.0, -128 to 127
   * - symbol (``sym_``, ``cr_data``)
     - 7
     - sample units, -64 to 63
   * - error code
     - 6
     - {sign, exponent[4:0]}, see below

``sat_n(v)`` limits v to the range of an n-bit signed number. ``v >>> k`` is an arithmetic shift, that is
floor(v / 2^k).

The visit
---------

A visit of subcarrier ``s`` takes two data blocks, ``b1`` (older) and ``b2``, 16 new samples per
polarization, ``n[0..15] = b1[0..7], b2[0..7]``. The window of a visit is 22 samples per polarization:

* ``w[0..5]`` is ``n[10..15]`` of the subcarrier's previous visit (the history), or zero for the first
  visit after the subcarrier was activated;
* ``w[6..21] = n[0..15]``.

Lane ``k`` (0 to 7) computes symbol ``k`` of the visit from ``w[2k .. 2k+7]``. With the four paths
xx, xy, yx and yy, whose 8-bit coefficients are ``c_p[j]`` for tap ``j`` = 0 to 7:

.. code-block:: text

   acc_x = sum over j of  c_xx[j] * wx[2k+j]  +  c_xy[j] * wy[2k+j]     (complex products, exact)
   acc_y = sum over j of  c_yx[j] * wx[2k+j]  +  c_yy[j] * wy[2k+j]
   sym_x = sat_7((acc_x + 32) >>> 6)      per component
   sym_y = sat_7((acc_y + 32) >>> 6)

The complex product is (a + jb)(c + jd) = (ac - bd) + j(ad + bc). The accumulator needs 19 bits. The
half-set A holds taps 0 to 3 of every path, and half-set B taps 4 to 7; the lane sums half A, which it
gets in the first cycle of the visit, and half B, which it gets in the second.

Coefficients
~~~~~~~~~~~~

Each 14-bit tap component ``t`` is rounded to its coefficient by ``c = sat_8((t + 32) >>> 6)``. A tap from
8160 to 8191 rounds to 128 and saturates to 127.

Error
~~~~~

The lane forms one error per polarization from its own symbol ``y = (yi, yq)`` (the 7-bit values), in the
visit's mode:

* CMA: ``r = yi^2 + yq^2``, ``d = R2 - r``, ``e = (yi * d, yq * d)``, with R2 = 512 for QPSK and 845 for
  16QAM. 512 is the squared modulus of the QPSK points (+-16, +-16), and 845 is
  round(64 x E|a|^4 / E|a|^2) for 16QAM points at +-8 and +-24.
* DD: ``e = (dec(yi) - yi, dec(yq) - yq)``. For QPSK ``dec(v)`` is 16 for v >= 0 and -16 otherwise. For
  16QAM it is -24 for v < -16, -8 for -16 <= v < 0, 8 for 0 <= v < 16, and 24 for v >= 16.

Each error component ``e`` is then rounded down to a power of two and sent as a 6-bit code
``{sign, exponent}``:

* e = 0 gives sign 0, exponent 0 (the value zero);
* otherwise sign = 1 when e < 0, and exponent = floor(log2 |e|) + 1, from 1 to 20. The code stands for
  sign x 2^(exponent - 1).

For example e = -5 gives sign 1, exponent 3, standing for -4, and e = 1 gives exponent 1, standing for 1.
``err_x`` and ``err_y`` carry ``{q_code, i_code}``.

Tap update
~~~~~~~~~~

The update engine takes the error of one lane per visit, lane ``k = visit_count mod 8``. With that lane's
window samples ``v = u[2k+j]`` (u is wx for paths xx and yx, wy for paths xy and yy) and the error
``E = (Ei, Eq)`` of the path's output polarization (x for xx and xy, y for yx and yy), the step is
``mu`` = the CMA step exponent in CMA mode and the DD step exponent in DD mode. Define, for a sample
component ``a``, an error code ``(sign, exponent)`` and an extra negation ``n``:

.. code-block:: text

   T(a, sign, exponent, n) = 0                                   if exponent = 0
                           = shift(sign xor n ? -a : a, exponent - 1 - mu)   otherwise
   shift(b, k) = b * 2^min(k, 14)      for k >= 0
               = b >>> min(-k, 6)      for k < 0

   dr = T(vr, Ei, 0) + T(vi, Eq, 0)      real part of E x conj(v)
   di = T(vr, Eq, 0) + T(vi, Ei, 1)      imaginary part
   t_new = sat_14(t + d)                 per component

The limit of 14 on a left shift keeps the shifters small. Any term that large saturates the tap on its
own unless the two terms of a component cancel, and the model follows the same limit. The limit of 6
on a right shift changes nothing, because a 7-bit value shifted right by 6 is already 0 or -1.

In DD mode every path is updated from its own output's error. In CMA mode only the x-output paths (xx and
xy) adapt, and the y-output taps are written as the orthogonal counterpart of the new x-output taps,
reflected about the centre tap ``TAPS/2``:

.. code-block:: text

   for j = 1 .. TAPS-1:   m = TAPS - j
       yy[j] = ( xx_new[m].I, sat_14(-xx_new[m].Q) )        conj
       yx[j] = ( sat_14(-xy_new[m].I), xy_new[m].Q )        -conj
   yy[0] = yx[0] = 0

This keeps the two outputs on different transmitted polarizations while CMA converges. Left to adapt on
their own, both outputs of a channel that rotates the polarization by about 45 degrees can settle on the
same polarization, since CMA rewards either one equally. Once a subcarrier has switched to DD, each output
is held near its own decisions and all four paths adapt freely.

The start value, read in place of the store by the first visit after activation, is the centre spike:
``xx[TAPS/2] = yy[TAPS/2] = (4096, 0)`` and every other tap zero. Tap ``TAPS/2`` is the first tap of half B.

Per-subcarrier counters
~~~~~~~~~~~~~~~~~~~~~~~

Each subcarrier has a visit counter (16 bits, saturating at 65535) cleared on activation. A visit runs in
DD mode when the counter, before it counts that visit, is at least the subcarrier's threshold, and in CMA
mode otherwise. The visit counter also picks the lane whose error is used (its low three bits) and gives
``cr_tag`` its visit number (its low five bits).

Configuration
-------------

A configuration packet is a block with ``ch_tag[7]`` = 1. It sets every field of its subcarrier
(``ch_tag[2:0]``). Its layout is in the interface document. Configuration travels in band. The packet is
written into its subcarrier's ring like a block, with a flag beside the row, so it takes effect in stream
order.

Activation is a packet with active = 1 for an inactive subcarrier. It clears the visit counter, sets the
start flag (the next visit reads the centre spike in place of the store) and the history flag (the next
visit uses zero history). A packet with active = 1 for an active subcarrier changes its format, steps and
threshold only. A packet with active = 0 deactivates the subcarrier. Visits already issued finish and
write their taps back, which does no harm because the next activation starts from the spike.

Staging store and rings
-----------------------

Each subcarrier has an eight-entry ring in the staging store, at rows ``{s, slot[2:0]}``. The write pointer
(ingress, ``ch_clk``) and the read pointer (scheduler, ``eq_clk``) are 4-bit counters whose top bit marks the
wrap. Each crosses to the other domain as a Gray code through a two-stage synchronizer. The occupancy seen by
the writer is ``wptr - rptr_sync``, and the ring is full at 8. The reader sees ``wptr_sync - rptr``.

Beside the macros, two flag flops per row are written on ``ch_clk`` with the row: ``config`` (the entry is a
packet) and ``config_active`` (the packet's active bit). The eq side reads flags and macro rows only behind its
synchronized write pointer, so they are stable when read.

The ingress registers ``ch_valid``, ``ch_tag`` and ``ch_data`` at the pins on every ``ch_clk`` cycle and
decides on the next cycle:

.. list-table::
   :header-rows: 1

   * - Registered transfer
     - Outcome
   * - any, while the ch side is in ring reset
     - dropped
   * - packet, ring full
     - dropped; the ingress mask is unchanged
   * - packet, ring not full
     - written; the ingress mask bit takes the packet's active bit
   * - block, subcarrier inactive in the ingress mask
     - dropped
   * - block, ring full
     - dropped
   * - block, otherwise
     - written

Scheduler
---------

A wheel counter runs through 16 cycles. Slot ``s`` covers wheel cycles ``2s`` and ``2s+1``, and is the slot in
which a visit of subcarrier ``s`` reads its tap half-sets. Every slot looks at its ring whether the
subcarrier is active or not. Let ``h`` be the entry at the read pointer and ``e`` the entry at
``rptr + 1 + skip``, where ``skip`` (per subcarrier, 0 to 6) counts packets behind a held block that have
already been applied. The slot's decision, three cycles ahead of its tap read, is the first row that applies:

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
     - Read pointer
   * - eq side in ring reset, or ring empty
     - idle
     - unchanged
   * - ``h`` is a packet
     - apply ``h``
     - +1
   * - ``h`` is a block, subcarrier inactive
     - discard ``h``
     - +1
   * - ``h`` is a block, ``e`` not yet written
     - idle (the block is held)
     - unchanged
   * - ``h`` is a block, ``e`` is a block
     - visit with ``h`` and ``e``; skip := 0
     - to the entry after ``e``
   * - ``h`` is a block, ``e`` is a packet with active = 0
     - discard ``h`` and apply ``e``; skip := 0
     - to the entry after ``e``
   * - ``h`` is a block, ``e`` is a packet with active = 1
     - apply ``e``, keep ``h``; skip := skip + 1
     - unchanged

So a lone block ahead of a packet is discarded only when the packet deactivates the subcarrier. Otherwise
the packet is applied in its slot, the block waits, and it is paired with the next block. The visit that
uses the pair runs with the new settings, and no samples are lost. Entries that have been applied behind a
held block still count as occupied until the visit moves the read pointer past them.

Skipping never shortens the wheel, so the update loop always has 16 cycles. A slot reads at most two staging
rows, in the two cycles before its tap read.

The update loop
---------------

Cycle 0 is the cycle in which the half-A read address of a visit is at the tap store's pins. A value loaded
at the end of cycle n is seen in cycle n + 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - What is loaded at the end of the cycle
   * - -3
     - scheduler
     - visit decision and visit descriptor
   * - -2, -1
     - staging store
     - staging read of b1, b2 (rows at the pins)
   * - -1, 0
     - sample feed
     - b1, b2 registered from the macro outputs
   * - 0, 1
     - tap store
     - half A, half B read (address at the pins); the read bank is the subcarrier's bank p
   * - 1
     - sample feed
     - window register (history or zeros, b1, b2); history of the subcarrier updated
   * - 1, 2
     - tap feed
     - store output register A, B: coefficients rounded and saturated; the update engine holds the 14-bit taps
   * - 2, 3
     - tap feed, sample feed
     - column registers A, B (coefficients, column's samples, control)
   * - 3, 4
     - lane
     - lane input registers A, B
   * - 5 to 9
     - lane
     - products and adder tree, sum of the halves, symbol, error and its rounding; ``sym_`` and ``err_``
       registered at the lane's output at the end of cycle 9
   * - 10
     - spine
     - column return registers take ``sym_`` and ``err_`` on the spine's schedule
   * - 11
     - spine
     - chosen lane's error selected; ``cr_`` output register loaded (``cr_valid`` high in cycle 12)
   * - 12
     - update engine
     - all new taps, both halves, both outputs
   * - 13, 14
     - tap store
     - half A, half B written to bank !p; p flips
   * - 16
     - tap store
     - the subcarrier's next visit reads bank !p

The write-back of half B ends 15 cycles after the read that starts the visit, within the 16-cycle budget,
and one cycle is spare. The broadcast (cycles 1 to 4) and the return (cycles 9 to 11) gain no stages: a path
that fails timing there is fixed by placement or logic. An assertion in the update engine holds the latency.

No tap-store row is read and written in the same cycle: a write in cycle 13 or 14 of subcarrier ``s``'s visit
meets reads of other subcarriers only. No staging row is read and written in the same cycle either, because the
eq side reads only rows behind its synchronized write pointer and the ch side writes only free rows.

Lanes
-----

Lane ``l`` sits in column ``l >> 1``, north of the spine for even ``l`` and south for odd ``l``. A column's
sample slice is ``w[4c .. 4c+9]``. Each lane gets four samples per polarization per cycle: half A uses
``w[2l .. 2l+3]``, half B uses ``w[2l+4 .. 2l+7]``.

The lane is a pipeline with a fixed latency. Half A is at its pins in cycle t with ``ctl_valid`` = 1 and
``ctl_half`` = 0, half B in cycle t + 1 with ``ctl_half`` = 1, and the visit's ``sym_`` and ``err_`` are
loaded into the output registers at the end of cycle t + 6 and hold until the next visit's results load
(t = 3 in the table above). The lane has no valid output, so the spine never captures from a lane's valid
bit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and use
   * - ``eq_clk``
     - 888.8 ps (1.125 GHz)
     - DSP PLL, enters on the west edge; the scheduler, sample and tap feed, update engine, collect, and the
       eight lanes through their regional gates
   * - ``ch_clk``
     - 1000 ps
     - channelizer, asynchronous to ``eq_clk``; ingress and the staging write side only
   * - ``scan_clk``
     - 4000 ps
     - scan shift; selected at the root of each domain by a clock mux when ``scan_mode`` is 1

Setup uncertainty is 27 ps on ``eq_clk``, 30 ps on ``ch_clk`` and ``scan_clk``; hold uncertainty is 8 ps.

Regional gates
~~~~~~~~~~~~~~

Each lane's clock is its own ICG, placed in the spine beside the lane's clock pin, with its enable register
beside it on the spine's register branch. The enable register's output is high from cycle 3 to cycle 10 of
every visit, so the gate passes the edges that load the lane input registers through the edge after the output
registers load. During ``eq_clk``'s reset the enable registers are 1, so the lanes see their reset. The test
enable of every gate is ``scan_en``.

Resets
------

``eq_rst_n`` and ``ch_rst_n`` assert asynchronously and are released through a reset synchronizer in their own
domain. Control registers reset synchronously from their domain's synchronized reset. Datapath registers have no
reset and are qualified by valid bits.

A reset of either domain empties every ring and leaves every subcarrier inactive on both sides. The state
that the two domains share (pointers, flags, masks and the eq side's settings) is cleared by a ring reset
handshake in which no signal crosses a domain except through a synchronizer:

* Each domain has a ``down`` flop, high while its own synchronized reset is asserted, which crosses to the
  other domain through a two-stage synchronizer.
* A domain is in ring reset while its own ``down`` or the other's synchronized ``down`` is high, and for 8 more
  cycles after both have fallen. Its ring reset also crosses through a two-stage synchronizer.
* A domain clears its own pointers only while it is in ring reset and sees the other domain in ring reset too.
  It ignores the other side's synchronized pointer while it is in ring reset.

So the ch side stops writing and the eq side stops issuing visits before any pointer moves, and neither side
trusts a pointer until the other's cleared value has crossed. The synchronizers of this handshake have no reset,
so they always carry the other side's true state. Visits already issued finish. ``eq_rst_n`` also resets the
scheduler, the update engine's control and, through ``lane_rst_n``, the lanes. ``lane_rst_n`` comes from a
spine register per lane, held low for 8 cycles after the eq reset is released, with the regional gates open.

First accepted cycle
~~~~~~~~~~~~~~~~~~~~

The ingress accepts no transfer while the ch side is in ring reset. The exact windows are in the interface
document. They are windows of a few cycles because a release crosses a synchronizer.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ring write pointers, ch to eq
     - Gray code, two-stage synchronizer
   * - ring read pointers, eq to ch
     - Gray code, two-stage synchronizer
   * - staging macro data, config flags
     - qualified by the synchronized write pointer
   * - ``down`` and ring reset of each domain
     - two-stage synchronizer
   * - ``eq_rst_n``, ``ch_rst_n`` pins
     - reset synchronizer in their own domain

The longest bound on a crossing is one ``eq_clk`` period.

Internal interfaces
-------------------

The spine is written as a control part (``mimo_control``: ingress, staging store, ring pointers and crossings,
reset handshake, scheduler and per-subcarrier settings) and a datapath part (``mimo_datapath``: sample feed, tap
store, tap feed, update engine, symbol collect, regional gates). The visit descriptor passes between them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``visit_valid``
     - 1
     - high in cycle -2 of a visit, for one cycle
   * - ``visit_subcarrier``
     - 3
     - subcarrier of the visit
   * - ``visit_format``
     - 1
     - 0 QPSK, 1 16QAM
   * - ``visit_mode``
     - 1
     - 0 CMA, 1 DD
   * - ``visit_step``
     - 4
     - step exponent of the visit's mode
   * - ``visit_start``
     - 1
     - read the centre spike in place of the store
   * - ``visit_history_zero``
     - 1
     - use zero history
   * - ``visit_count``
     - 5
     - low five bits of the visit counter before this visit
   * - ``visit_bank``
     - 1
     - bank p to read; the update writes bank !p
   * - ``stage_data``
     - 192
     - the staging macros' read data: b1 in cycle -1, b2 in cycle 0
   * - ``eq_reset``
     - 1
     - synchronized ``eq_clk`` reset, active high

Floorplan, power and test
-------------------------

The floorplan, power grid, clock trunk and scan sections are given in the plan's derivation and are completed
with the figures of the first synthesis.
