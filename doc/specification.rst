Bindura-MIMO specification
==========================

Bindura-MIMO is one bank of the OLT receiver's polarization demultiplexing equalizer. It adapts a 2x2
fractionally spaced butterfly for each of eight 500 MBd subcarriers and equalizes four dual-polarization
symbols per ``eq_clk`` cycle, which is 4.5 GBd against the 4.0 GBd that the channelizer delivers. The
chip carries four such banks. The bank is built in ASAP7 as two levels: ``mimo_lane``, hardened once and
placed eight times, and the top ``mimo_bank``, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk.

``TAPS`` (taps per path, even, 6 to 10) is the one sizing parameter. It is 6 in this design. The plan
started from 8, but the first synthesis put a lane at 33,793 cells with 8 taps and at 26,393 cells with 6,
against the 24,000 planned, and 6 came nearest. Where a number depends on ``TAPS``, the text gives its
formula and the value for 6.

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
     - window of 20 samples per polarization per visit, history per subcarrier, column slices
   * - tap store
     - ``eq_clk``
     - eight ``fakeregfile_32x46``, 368 bits per row (336 used), ping-pong banks per subcarrier
   * - tap feed
     - ``eq_clk``
     - rounding to 8-bit coefficients and broadcast through four column registers
   * - lane (x8)
     - gated ``eq_clk`` branch
     - four paths of 2x2 butterfly, three complex MACs per path per cycle, error and its power-of-two rounding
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
polarization, ``n[0..15] = b1[0..7], b2[0..7]``. The window of a visit is ``TAPS - 2 + 16`` = 20 samples
per polarization:

* ``w[0..3]`` is ``n[12..15]`` of the subcarrier's previous visit (the history of ``TAPS - 2`` = 4
  samples), or zero for the first visit after the subcarrier was activated;
* ``w[4..19] = n[0..15]``.

Lane ``k`` (0 to 7) computes symbol ``k`` of the visit from ``w[2k .. 2k+TAPS-1]``, which is
``w[2k .. 2k+5]``. With the four paths xx, xy, yx and yy, whose 8-bit coefficients are ``c_p[j]`` for tap
``j`` = 0 to ``TAPS - 1`` (0 to 5):

.. code-block:: text

   acc_x = sum over j of  c_xx[j] * wx[2k+j]  +  c_xy[j] * wy[2k+j]     (complex products, exact)
   acc_y = sum over j of  c_yx[j] * wx[2k+j]  +  c_yy[j] * wy[2k+j]
   sym_x = sat_7((acc_x + 32) >>> 6)      per component
   sym_y = sat_7((acc_y + 32) >>> 6)

The complex product is (a + jb)(c + jd) = (ac - bd) + j(ad + bc). The accumulator has
8 + 6 + 2 + ceil(log2(``TAPS``)) = 19 bits, so every sum is exact. Half-set A holds taps 0 to
``TAPS/2 - 1`` of every path (0 to 2), and half-set B taps ``TAPS/2`` to ``TAPS - 1`` (3 to 5). The lane sums
half A, which it gets in the first cycle of the visit, and half B, which it gets in the second.

Coefficients
~~~~~~~~~~~~

Each 14-bit tap component ``t`` is rounded to its coefficient by ``c = sat_8((t + 32) >>> 6)``. A tap from
8160 to 8191 rounds to 128 and saturates to 127.

Error
~~~~~

The lane forms the error of each output from that output's symbol ``y = (yi, yq)`` (the 7-bit values), in the
visit's mode:

* CMA: ``r = yi^2 + yq^2``, ``d = R2 - r``, ``e = (yi * d, yq * d)``, with R2 = 512 for QPSK and 845 for
  16QAM. 512 is the squared modulus of the QPSK points (+-16, +-16), and 845 is
  ``E|a|^4 / E|a|^2`` = 844.8, rounded, for 16QAM points at +-8 and +-24.
* DD: ``e = (dec(yi) - yi, dec(yq) - yq)``. For QPSK ``dec(v)`` is 16 for v >= 0 and -16 otherwise. For
  16QAM it is -24 for v < -16, -8 for -16 <= v < 0, 8 for 0 <= v < 16, and 24 for v >= 16.

Each error component ``e`` is then rounded down to a power of two and sent as a 6-bit code
``{sign, exponent}``:

* e = 0 gives sign 0, exponent 0 (the value zero);
* otherwise sign = 1 when e < 0, and exponent = ``floor(log2(abs(e))) + 1``, from 1 to 19. The code stands for
  sign x 2^(exponent - 1).

For example e = -5 gives sign 1, exponent 3, standing for -4, and e = 1 gives exponent 1, standing for 1.
``err_x`` and ``err_y`` carry ``{q_code, i_code}``.

Only the x output has a CMA error. In CMA mode the update writes the y-output taps as the counterpart of the new
x-output taps (see Tap update) and reads no y error, so the lane does not compute one. ``err_y`` then carries the
zero code, as the interface document states.

Tap update
~~~~~~~~~~

The update engine takes the error of one lane per visit, lane ``k = visit_count mod 8``. With that lane's
window samples ``v = u[2k+j]`` for j = 0 to ``TAPS - 1`` (u is wx for paths xx and yx, wy for paths xy and
yy) and the error ``E = (Ei, Eq)`` of the path's output polarization (x for xx and xy, y for yx and yy), the
step is ``mu`` = the CMA step exponent in CMA mode and the DD step exponent in DD mode. Define, for a sample
component ``a``, an error code ``(sign, exponent)`` and an extra negation ``n``:

.. code-block:: text

   T(a, sign, exponent, n) = 0                                   if exponent = 0
                           = shift(sign xor n ? -a : a, exponent - 1 - mu)   otherwise
   shift(b, k) = b * 2^min(k, 14)                  for k >= 0
               = sign(b) * (|b| >> min(-k, 6))     for k < 0

   dr = T(vr, Ei, 0) + T(vi, Eq, 0)      real part of E x conj(v)
   di = T(vr, Eq, 0) + T(vi, Ei, 1)      imaginary part
   t_new = sat_14(t + d)                 per component

A right shift rounds toward zero, so a term smaller than one in magnitude is 0 whatever its sign. A floor
would make every such term -1 for a negative operand, and with a small step that bias of about -1/2 per
term moves every tap component by about -1 a visit whatever the error is. The limit of 6 on a right shift
changes nothing, because a 7-bit operand is at most 32 in magnitude and shifted right by 6 is already 0. The
limit of 14 on a left shift keeps the shifters small. Any term that large saturates the tap on its own unless
the two terms of a component cancel, and the model follows the same limit.

In DD mode every path is updated from its own output's error. In CMA mode only the x-output paths (xx and
xy) adapt, and the y-output taps are written as the orthogonal counterpart of the new x-output taps,
reflected about the centre tap ``TAPS/2``. With ``TAPS`` = 6, tap ``j`` takes tap 6 - ``j``, so the centre
tap 3 maps to itself:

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
``xx[TAPS/2] = yy[TAPS/2] = (4096, 0)`` and every other tap zero. Tap ``TAPS/2`` = 3 is the first tap of
half B.

The spike passes the sample under the centre tap, ``w[2k + TAPS/2]``, so the equalizer starts well only when the
channelizer puts the symbol instant on that sample. With TAPS = 6 these are the odd samples of a block (1, 3, 5
and 7). A channelizer that samples the symbol instant on the even samples leaves the taps half a symbol off,
from where QPSK needs about 150 visits to lock and 16QAM may not lock at all.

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
wrap. Each crosses to the other domain as a Gray code through a two-stage synchronizer. A Gray code is safe only
when it moves one step per cycle, and a visit moves the read pointer by two or more entries at once. So each
ring has a second copy of its read pointer that follows the real one by one entry per ``eq_clk`` cycle, and only
that copy crosses. The ch side then sees freed entries up to 8 cycles late, which the 8-entry rings absorb. The occupancy seen by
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
   * - ``h`` is a block, ``e`` is a packet with active = 1, skip = 6
     - discard ``h`` and apply ``e``; skip := 0
     - to the entry after ``e``
   * - ``h`` is a block, ``e`` is a packet with active = 1
     - apply ``e``, keep ``h``; skip := skip + 1
     - unchanged

So a lone block ahead of a packet is discarded only when the packet deactivates the subcarrier, or when it is
the seventh packet behind the block. Seven packets and the block fill the ring, and nothing more could be
written to pair the block with, so the ring would stall for good. Otherwise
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
     - chosen lane's error selected and the shift amounts of every path formed; ``cr_`` output register loaded
       (``cr_valid`` high in cycle 12)
   * - 12
     - update engine
     - new taps of half B, every path from its own output's error
   * - 13
     - update engine
     - new taps of half A, every path from its own output's error
   * - 14
     - tap store
     - half A written to bank !p
   * - 15
     - tap store
     - half B written to bank !p; p flips
   * - 16
     - tap store
     - the subcarrier's next visit reads bank !p

The write-back of half B ends 16 cycles after the read that starts the visit, which is the budget. The two cycles
that the plan kept spare are spent on one tap updater that serves half B and then half A, in place of two
that would serve both halves at once. That halves the largest logic group of the spine. Half B goes first
because in CMA mode the y-output taps of half A are the counterpart of new x-output taps of half B. The
counterpart is formed between the update registers and the macro pins, in the write cycle. The broadcast
(cycles 1 to 4) and the return (cycles 9 to 11) gain no stages: a path that fails timing there is fixed by
placement or logic. An assertion in the update engine holds the latency.

No tap-store row is read and written in the same cycle: a write in cycle 14 or 15 of subcarrier ``s``'s visit
meets reads of other subcarriers only, since the subcarrier's own next read is in cycle 16. No staging row is read and written in the same cycle either, because the
eq side reads only rows behind its synchronized write pointer and the ch side writes only free rows.

Lanes
-----

Lane ``l`` sits in column ``l >> 1``, north of the spine for even ``l`` and south for odd ``l``. A column's
sample slice is ``w[4c .. 4c+TAPS+1]``, which is ``w[4c .. 4c+7]``. Each lane gets ``TAPS/2`` = 3 samples per
polarization per cycle: half A uses ``w[2l .. 2l+2]`` and half B uses ``w[2l+3 .. 2l+5]``. The column
register therefore carries ``TAPS/2 + 2`` = 5 samples per polarization in each cycle, the span of its two
lanes.

The lane is a pipeline with a fixed latency. Half A is at its pins in cycle t with ``ctl_valid`` = 1 and
``ctl_half`` = 0, half B in cycle t + 1 with ``ctl_half`` = 1, and the visit's ``sym_`` and ``err_`` are
loaded into the output registers at the end of cycle t + 6 and hold until the next visit's results load
(t = 3 in the table above). The lane has no valid output, so the spine never captures from a lane's valid
bit.

All lane pins are on the spine-facing edge, on M5.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``eq_clk``
     - 1
     - in
     - the lane's branch from its regional gate
   * - ``lane_rst_n``
     - 1
     - in
     - synchronous reset from a spine register
   * - ``tap_coef``
     - 192
     - in
     - the current half-set, 4 x ``TAPS/2`` x 2 x 8 bits. Path ``p`` (0 to 3 for xx, xy, yx, yy) is at
       ``[48p +: 48]``, tap ``i`` of the half at ``[16i +: 16]`` within its path, I in the lower byte
   * - ``smp_x``, ``smp_y``
     - 36 each
     - in
     - ``TAPS/2`` samples of the polarization for the current half, sample ``i`` at ``[12i +: 12]``, I in the
       lower six bits
   * - ``ctl_valid``
     - 1
     - in
     - a half is at the pins
   * - ``ctl_half``
     - 1
     - in
     - 0 for half A, 1 for half B
   * - ``ctl_mode``
     - 1
     - in
     - 0 CMA, 1 DD
   * - ``ctl_format``
     - 1
     - in
     - 0 QPSK, 1 16QAM
   * - ``sym_x``, ``sym_y``
     - 14 each
     - out
     - equalized symbol, ``{Q, I}``
   * - ``err_x``, ``err_y``
     - 12 each
     - out
     - error codes, ``{q_code, i_code}``
   * - ``scan_en``
     - 1
     - in
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - the lane's four chains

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

``ch_clk`` runs at 1000 ps, apart from the tolerance of the ADC clock itself. No other period is supported, and
the reset windows and arrival limits in the interface document are given for that period.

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
     - Gray code of the one-step follower, two-stage synchronizer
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

Floorplan
---------

The bank is a 2:1 rectangle. Four lanes stand in a row north of the spine and four in a row south of it.
The rows are flush with the die's north and south edges, and the outer lanes are flush with its west and
east edges. The channels between neighbouring lanes are at most 12 um wide, and the derivation below plans
10 um. The spine runs the full width between the two rows and holds, from west to east:

* the west pins, the ingress and the scheduler
* the three staging macros
* the sample feed
* the eight tap-store macros in four back-to-back pairs, one in each quarter of the stretch from column 1's
  west edge to the east end, with the update engine and the tap feed spread along them
* the symbol collector's output registers and the ``cr_`` pins at the east edge

The symbol collector's return registers stand beside each column's lane pins.

Columns are counted from the west, so lanes 0 and 1 stand at the west edge. North lanes (even ``l``) are placed
R0 and south lanes (odd ``l``) MX, so the pin edge of every lane faces the spine. Lanes route on M1 to M6 and
have all their pins on that one edge, on M5. The top routes on M1 to M7. Every third M7 track over the whole die
is reserved for the other banks' sample buses, which cross the bank from north to south. The floorplan script
blocks these tracks, so M7 carries only single minimum-width wires between them. These are the vertical hops of
the broadcast and the supply landing pads, and nothing wide.

Macros are placed by script, on track, with their pins toward the logic that uses them. Every macro has all its
signal pins on one edge, on M4. The staging macros stand side by side in the west part of the spine with their
pin edges to the east, where the sample feed reads them. Each tap-store pair is an R0 macro, pins to the west,
and an MY macro, pins to the east, placed back to back, so that each macro has a pin channel of its own.

The tap-store pairs are placed from the update engine's data flow. A half-set is bit-sliced over the eight
macros, 46 bits to a macro, and every bit of it follows one path through the engine: from the macro's read
pins into the tap hold (11 stages of 336 flops), through the updater's unit for that tap (12 units of about
1,175 cells), into the update and write registers and back to the same macro's write pins. Most of the engine's
25,000 cells sit on these paths, so each macro carries its own slice of the engine. Only the error select, the
shift decode and the window are shared by every unit. With the four pairs together at the midpoint (run
route-h), the engine crowded into the 207 um around them at 41 to 53% cell area at global placement, 2,199 of
its cells went into the channels between lanes, and the spine's east 68 um held 6%. The pairs are therefore
spread evenly over the 272.6 um from column 1's west edge (x = 94.608 um) to the east end, one to each 68.1 um
quarter, so that each quarter holds the slice of its pair. The stretch starts east of the sample feed, which
holds the west part of the spine with the scheduler and the staging store. Each pair straddles the spine's centre
line, where the trunk runs on M6 above the macros, so a pair must leave the trunk's column taps free. A pair whose
centre would lie within one macro width and 3 um of a column tap is moved to that distance, which keeps its near
edge about 3 um from the tap's centre: the rows stop 1.08 um short of the macro, and the tap buffer reaches
0.65 um either side of its centre. On the grid of 0.432 um the pairs stand at x = 120.96, 190.94, 258.77 and
328.32 um (west edges; pairs 0 and 3 moved by the rule), 84.24 um from the die's south edge, with each macro
6.08 x 16.8 um. The last pair holds only 60 bits of a half-set, since 8 x 46 = 368 bits hold 336, and three
14-bit values are split between two pairs (at bits 92, 184 and 276), both by the frozen RTL's bit order.

The placer's target density caps each bin, and at the flow's former target of 0.60 the engine still packed into
230 um and left the spine's east 45 um at 7 to 10% cell area, with the lightly loaded last pair there. The top is
therefore placed at a target density of 0.50. Every
23 um of the spine from the sample feed to x = 345 um then holds 34 to 49%, and the last 22 um, at the east pins,
holds the symbol collector's output registers (run place-j5).

Spreading the pairs lengthens three groups of wires, each of which has a full cycle:

* The store output register rounds each tap where it is read, and each column register gathers the whole
  half-set of 192 coefficient bits from all four pairs. The longest run, from the last pair to column 0's
  register, is about 290 um, against 140 um from the midpoint before.
* In CMA mode the y-output taps are written as the counterparts of the x-output taps, which lie in other
  macros: XX (pair 0) feeds YY (pairs 2 and 3), and XY (pairs 0 and 1) feeds YX (pairs 1 and 2). These 168
  bits run from the write registers to the macros' write pins, one cycle for each write (cycles 14 and 15), up to
  about 220 um.
* The chosen lane's error and the shift decode reach every updater unit, over the whole stretch, so the error of
  a west lane travels about 300 um to the last pair's units in one cycle.

The update loop keeps its 16 cycles, since no stage is added.

Each of these stays one register stage to a cycle, with no timing exception. Spine logic stays out of the channels
between lanes, whose lanes have no pins there. The floorplan script puts soft placement blockages over the
channels beyond the spine, after the taps, so that global placement leaves a channel its taps, rails and straps.
Hard blockages fail the placement check on the taps and end caps that they cover.

Outline
~~~~~~~

The outline is derived from the lane's cell area at synthesis, 2,593 um2 at ``TAPS`` = 6 with the lane RTL of
commit bc4b733. The plan had assumed 24,000 cells at about 0.15 um2 a cell, which is 3,600 um2. The measured
lane has fewer cells and smaller ones, about 0.125 um2 a cell.

Synthesis maps every register to a plain flop, and the scan script later swaps in the kit's scan flop, which is
1.35 um wide in place of 1.08 um. The lane's flops therefore grow by about 80 um2, which gives 2,674 um2. The
clock tree and timing repair then add cell area. On this kit that is 8 to 24% for a block that misses timing,
and the first routed lane (run route-b), which met timing with margin, grew by 4.5%. We take 6%, which gives
2,834 um2. The outline is sized for 59%, one point under the 60% target, because the taps and end caps come on
top of the cell area. The lane core is then 2,834 / 0.59 = about 4,803 um2.

With lane width ``w``, lane height ``h``, spine height ``h_s`` and three channels of 10 um, the die is
``4w + 30`` wide and ``2h + h_s`` high, and the 2:1 ratio gives

.. code-block:: text

   4w + 30 = 2(2h + h_s)

The spine height is set by its wiring. About 780 signals cross the spine's busiest cut: the samples for two
columns (2 columns x 5 samples x 2 polarizations x 12 bits = 240), the chosen lane's window for the update
engine (6 samples x 2 x 12 = 144), a half-set's coefficients (192) and the errors and symbols of two columns
(4 lanes x 52 = 208). The east-west layers are M2, M4 and M6. M2 is left to local wiring, and a tap-store pair
blocks M4 over its 16.8 um height. With ``h_s`` = 58 um, M4 has (58 - 16.8) / 0.048 = about 858 tracks beside a
pair, and M6 has 58 / 0.064 = about 906 tracks, of which the supply straps take about 15%, leaving about 770.
The 780 signals then fill 780 / (858 + 770) = about 48% of these tracks. The rest is left to the spine's own
wiring and to the escape of the tap-store macros' data pins, which use the same layers. The top's global routes
(runs route-c to route-h) had no overflow with ``h_s`` = 58.32 um, so it stays.

With ``h_s`` = 58 the ratio gives ``4w + 30 = 4h + 116``, so ``w = h + 21.5``. With ``w h`` = 4,803:

.. code-block:: text

   h^2 + 21.5 h - 4803 = 0
   h = (-21.5 + sqrt(21.5^2 + 4 x 4803)) / 2 = (-21.5 + 140.3) / 2 = 59.4 um
   w = 59.4 + 21.5 = 80.9 um

The lane's floorplan script makes the same computation from the synthesized netlist and then puts the
outline on the grids that the top needs. The lane height is an odd multiple of 2.16 um, half the M6 strap
pitch, so that north and south lanes share one strap grid, and 1.35 um of it is kept clear of rows for the
pin margin and the last row. The lane width and the channels are multiples of 0.432 um, the channels lie
between 8.64 and 11.664 um, and the spine is 58.32 um high. The next lane height below 62.64 um, 58.32 um, has
room for at most about 4,600 um2 of rows, so the lane is 62.64 um high and the die 183.6 x 367.2 um. The
channels of at most 11.664 um then need a lane at least (367.2 - 3 x 11.664) / 4 = 83.05 um wide, which is
83.376 um on the grid, with 5,110 um2 of rows and 11.232 um channels. The top's floorplan script builds the die
around the lane's abstract.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 367.2 x 183.6 um
   * - lane
     - 83.376 x 62.64 um, rows from 1.08 um above the pin edge to 0.27 um below the far edge
   * - channels between lanes
     - 11.232 um (at most 12 um)
   * - spine
     - 58.32 um high, from y = 62.64 to y = 120.96 um
   * - lane column ``c`` (0 to 3)
     - x from 94.608c to 94.608c + 83.376 um
   * - north lanes (0, 2, 4, 6)
     - R0, y from 120.96 to 183.6 um
   * - south lanes (1, 3, 5, 7)
     - MX, y from 0 to 62.64 um
   * - lane utilization
     - 55.9% planned at the floorplan, 60% at most; 55.3% routed, taps included (release-1)

We read the 60% target as the most that the lane's rows may hold, counted as standard cells and taps over the
row area. Our own check (``checks/utilization.tcl``) holds the planned and the placed figures to it.

Clock trunk and insertion budget
--------------------------------

``eq_clk`` enters on the west edge at the spine's centre line and passes the root clock mux. From there the
trunk is built by script, with placed buffers and routed wires, and not by the tree builder. It runs east along
the spine on M6, with M5 drops to its buffers, under a double-width and double-spacing rule. At the midpoint it
splits as a balanced H. Each arm of about 103 um ends between two columns and splits again into two branches of
about 52 um, one to each column tap. Equal wire lengths and equal buffer stages keep the four taps alike. Each
column tap feeds the regional gates of the north and the south lane of its column, and nothing else. M7 cannot
carry the trunk, because only single minimum-width wires fit between its reserved tracks.

The spine registers hang from a separate branch that leaves the trunk at the midpoint, and the spine's clock
gates from a second branch beside it. The SRAM clock pins are disconnected before the tree is built, and each
SRAM then gets a buffer of its own from the register branch. Keeping these loads off the column taps leaves
each tap with exactly its two gates. The top's clock cells are SLVT. With LVT cells and the gates on the
register branch, the gated registers reached 630 ps at SS in run route-c, because each gate was clocked at the
depth of the whole register tree and its own tree came on top.

Most of the spine's registers sit behind its 59 clock gates, in groups of up to 648 registers spread over
200 um. With one gate for each group and a tree of four levels below it (run route-h), the tree below the gate
was about 145 ps of every gated register's insertion at SS. It was also clock path that two groups did not
share, and with the 5% derate of each path it left 2,718 of the 3,024 links between the tap hold's stages
short of hold once the tree was built, since each stage loads the one before it through no logic. Each gate is therefore cloned by location
when the placement is done. The gated registers are cut into regions of at most 320 registers, and each gate
gets a clone for every 24 or fewer of its registers in a region, with the gate's own enable and test enable,
beside those registers. The clones are the leaves of the gate branch, which the tree builder makes, and the
clones of one region stand together, so that neighbouring registers of two stages share their clock path down
to their gates. The scan chains are stitched after the cloning and run through one clone's registers at a
time. Clones are equal to their gate in every mode, and the sign-off equivalence check proves clock gates as
enables. A clone drives its registers with no buffer, so its cell and cluster size must keep the clock slew
within the sign-off limit of 60 ps at TT. Run route-j's clones of ``ICGx3_ASAP7_75t_SL`` with up to 32 registers
reached 107 ps on up to 46 fF. The clones are therefore ``ICGx5_ASAP7_75t_SL``, whose clock pin loads the gate
branch no more than ``ICGx3``'s (2.2 fF), for 24 or fewer registers each; ``ICGx8DC`` would drive 32 but loads the
branch 2.7 times as much, and its tree needed 4,660 hold buffers (run route-k).

The flow times SS and FF only, so the tree stage holds the clock slew at TT through SS: the SLVT buffers' Liberty
gives 1.41 times the TT transition at SS, and a register or macro clock pin that sees more than 60 ps at SS on
the placement's estimate (about 43 ps at TT) is mended. Where its driver's own output is slow, the driver goes
one size up (a clone of ``ICGx5`` to ``ICGx6p67DC``); where the driver is fast and only the wire is long, a
register moves to the nearest net of the ungated clock that has a pin at less than half the distance, and
otherwise gets a repeater halfway along the wire. Buffer and gate inputs inside the tree are not held, since
repeaters there would move the tree's balance. In run route-m one register of the lane gates stood 92.7 um from
its leaf buffer, among the clones, and saw 64 ps at TT while the buffer's other registers saw 21 ps. A repeater
took its slew under the limit but clocked it 30 ps after any other register, and the skew across the block rose
to 113.4 ps (route-o); on a net of the gate branch, 1.8 um away, it is clocked with the clones beside it. The
placement's estimate can read far under the routes (35.7 ps at TT for one clone's register whose routes gave
61.6 ps in route-o, where the global routes' estimate gave 61.5 ps), so the global route stage judges the clock
drivers once more on the global routes, at 66 ps at SS (such a wire-bound net reads 1.17 times its TT slew at
SS), before its legalization. Long data wires are buffered
there too (150 um at most): a ``BUFx2`` of the sample feed drove 209 um to lane 7 and missed the 320 ps slew limit
at SS by 9 ps in route-o.

Hold into the tap-store macros needs a margin of its own: in run route-l the extracted routes left eight of their
write pins at +2.3 ps at FF after the ECO, on paths with no cell left to slow. In the flow's repair sessions the
tap-store macros' clock pins therefore carry 10 ps more hold uncertainty than ``eq_clk``'s 8 ps. The constraints
and sign-off keep the clock's own uncertainty.

Delay that every group below a branch lacks goes ahead of the branch's root, where the groups share it.
After that, a group of registers (a clone's registers, the ungated ones, an SRAM) gets delay buffers ahead of
it only if its mean latency is well under that of the latest group (15 ps for the register branch, 40 ps for
a clone), and the lanes reach the same latency through equal delay stages in both arms of the H, so that a
spine register and the lane register that it talks to see a similar clock.

The insertion budget at SS, for the clock path from the ``eq_clk`` pin to a lane flop, is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - trunk to gate input, root clock mux included
     - 260 ps
   * - regional gate
     - 50 ps
   * - lane pin to flop
     - 250 ps
   * - margin
     - 40 ps
   * - total, the limit for any flop or SRAM
     - 600 ps

Spine registers and SRAMs are held to the same 600 ps. Skew must stay within 100 ps across the block and
within 80 ps inside a lane. The trunk arrivals at the eight regional gates must lie within a 20 ps window, so
that the lanes time alike against the spine. The project's clock report measures insertion, skew and the gate
arrivals at SS and FF, and its figures replace the budget above.

Each regional gate's enable register sits beside the gate on the spine register branch, so its clock arrives
at about the lane flops' latency, about 560 ps, while the gate's clock input sees about 260 ps. The gating check
on the one wire from the register to the gate therefore loses about 300 ps of the 888.8 ps period, which leaves
about 590 ps. The register's clock-to-output time, the gate's setup time and the 27 ps uncertainty take less
than 100 ps of that, so about 500 ps remain for a wire of a few micrometres. The same offset makes the gate's
hold check easy, because the new enable arrives while the gate's clock is high and its latch is closed.

``ch_clk`` serves only the ingress, the ring write side and the staging write ports, all in the west part of the
spine. It has its own small tree from its root clock mux and never reaches a lane.

A clock mux wrapper at the root of each domain selects ``scan_clk`` when ``scan_mode`` is 1. ``scan_mode``
changes only while both clocks are stopped. In shift, every clock gate is held open by its test enable,
which is ``scan_en``.

Power grid and IR drop
----------------------

Each lane has M1 and M2 rails along its rows and M5 and M6 straps. Its supply pins are its M6 straps. The top
has the same rails and straps in the spine and the channels. Each macro has M5 strap pairs of its own every
0.72 um, 1.4 um or more from its pin edge, which meet its M4 supply pins and drop into the spine's M6 straps.
Above that, minimum-width M7 straps on free tracks run over the whole height of the block, a VDD and a VSS
strap every 2.304 um and one of each every 0.768 um over the macro rows. Each drops through V6 into every M6
strap of its net that it crosses, in the spine, the channels and the lanes. The bank's supply pins are short
landing pads on these straps, where the chip's M8 straps will cross. The pad rows are given in the
integration notes, and the drop analysis feeds the grid at the pads only.

M7 is the weak layer here. A minimum-width M7 wire has about 12.5 ohm/um, so the pads must be close together
and the straps many. With pads every 20.736 um across and rows every 17.28 um per net (run route-g), the top's
drop was 21.0%, most of it in a channel without a strap and at the tap store. The macros draw about 12 mA each,
and with only the spine's M5 straps (one pair every 5.4 um) a single pair crossed a tap-store macro.

The static drop limit of 3% is shared between the two levels, because their drops add. A lane cell sees the
top's drop at the lane's M6 pins plus the lane's own drop from there.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - lane, from its M6 pins
     - 1.0%
     - 6.3 mV
   * - top, from the M7 pads to every lane pin and spine cell
     - 2.0%
     - 12.6 mV
   * - in all
     - 3.0%
     - 18.9 mV

Drop is analysed at SS with the power of the workload. The sign-off command adds the following budget to each
macro's own power from its Liberty view, and the macros sit in the spine, so they load only the top's grid.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Power in all
   * - ``fakeregfile_32x46`` (tap store)
     - 8
     - 1.2 mW
     - 9.6 mW
   * - ``fakeregfile_64x64`` (staging store)
     - 3
     - 1.8 mW
     - 5.4 mW
   * - bank
     - 11
     -
     - 15.0 mW

With their Liberty power at the workload's activity, a tap-store macro came to 7.4 mW and a staging macro to
7.7 mW in signoff-bank-4, so the eleven macros draw about 130 mA in all at 0.63 V.

Idle power
----------

With every subcarrier inactive, the standard-cell power must be at most 15% of the power at full load. With
the mask clear the rings stay empty and no slot runs. The regional gates stay shut, so the lanes' clocks stop
at the gates, and the SRAMs are not enabled. The spine's large register groups (the tap hold, the windows, the
history and the column registers) sit behind their own clock gates. The ingress still runs, since it registers
the pins on every ``ch_clk`` cycle and drops the blocks of inactive subcarriers. The trunk, the spine register
branch and the small control registers also keep running.

Both figures come from the same routed netlist at SS. The full-load figure uses the activity of the bench run
``workload`` and the idle figure that of the bench run ``idle``. The project's own script forms the ratio from
the standard cells only, without macro power.

Leakage is most of the idle power, and in release 1.0 81% of it was in SLVT cells, which leak about 4 times as
much as LVT cells and 60 times as much as RVT cells at SS. The ECO stage of each level therefore swaps every
SLVT and LVT cell outside the clock network one flavour slower wherever its setup slack at SS allows, with a
guard of 20 ps at each level, so that flat timing across both levels keeps the 15 ps that the release asks.
Hold at SS and FF keeps the flow's margin, and every pin keeps its slew and capacitance limits.

Test
----

Every register but the reset synchronizers is scanned, in 36 chains. Chain ``n`` runs from ``scan_in[n]`` on
the west edge to ``scan_out[n]`` on the east edge. Below 32, ``scan_in[n]`` drives the scan input of chain ``c``
of lane ``l`` directly (``n = 4*l + c``), as in the RTL, and the lane's ``scan_out`` pin continues into a segment
of spine registers that ends at ``scan_out[n]``. No spine register stands ahead of a lane. Chains 32 to 35 stay
in the spine.

Test time follows the longest chain, so the spine's registers are shared out until every chain holds about the
mean: a lane chain takes the mean less the lane's own chain, and a spine chain takes the mean. The longest chain
may be at most 15% over the mean. The table gives the lengths in the placed top of run route-h, with the lane's
chains of 275 and 276 registers.

.. list-table::
   :header-rows: 1

   * - Chains
     - Spine registers
     - Lane registers
     - Length
   * - 0 to 31
     - 254 to 289
     - 275 or 276
     - 529 to 564
   * - 32
     - 540 (462 on ``ch_clk``)
     - none
     - 540
   * - 33 to 35
     - 547 or 548
     - none
     - 547 or 548

The longest chain (564 registers) is 2.9% over the mean of 548. The segments move by a few registers from one
placement to the next.

Every register at a port is on the ``eq_clk`` tree, because the ``ch_clk`` tree reaches its registers about
300 ps earlier and the port registers must stay within the port skew limit in shift. All ``ch_clk`` registers
therefore sit in the middle of chain 32, between two runs of ``eq_clk`` registers. Where a chain passes from one
tree to the other, a lockup latch (``DLLx1``) stands between the last register of one tree and the first of the
next. It is clocked with the register that launches into it and is open while that clock is low, so it holds
each bit for half a ``scan_clk`` period, which covers the difference between the trees. Chain 32 has the only
two lockup latches.

Mode shift leaves out only the D pins of the scan flops, which load SI while ``scan_en`` is 1. The link into
each lockup latch and the reset synchronizers, which are not scanned, capture D in shift and stay timed. The
flat timing check fails when any register other than a scan flop has no setup or hold check in shift.

A link between two clock groups (the registers under one clock gate) costs a hold buffer, so each segment is
cut at a group's edge where one lies within 4% of a share of its planned end. Every lane chain has one such
link out of the lane, and the placed top of route-h has 51 more inside the spine.

The flow has no scan insertion step that we can use, because the kit's flop that synthesis maps to has no scan
twin among the cells that the flow allows (the kit's scan flops are excluded). Our own script therefore swaps a
scan flop in for every register after placement and stitches the chains by location. No chain ends on a
synchronizer's first stage, and neither does a run of registers ahead of a lockup latch or a port, so a value
that such a stage captures from the other domain passes at least one more flop first.

A scan shift simulation on the scan-inserted netlists of both levels shifts a pattern through every chain and
checks each chain's length and contents at ``scan_out``. It is one of the project's own checks.

Sizing
------

The plan put a lane at 24,000 cells, about 3,600 um2, and the top at 16,000 cells. It left ``TAPS`` to be set
within 6 to 10 at the first synthesis to bring the lane nearest to its figure. The lane's MACs, the half-set and
the tap store follow ``TAPS``, and throughput does not.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Complex MACs per path per cycle, ``TAPS/2``
     - Half-set, 56 x ``TAPS`` bits
     - ``tap_coef`` width, 32 x ``TAPS``
     - Tap-store macros, ceil(56 x ``TAPS`` / 46)
   * - 6
     - 3
     - 336 bits
     - 192
     - 8
   * - 8
     - 4
     - 448 bits
     - 256
     - 10
   * - 10
     - 5
     - 560 bits
     - 320
     - 13

A half-set is 4 paths x ``TAPS/2`` taps x 2 components x 14 bits, which is 4 x 3 x 2 x 14 = 336 bits at
``TAPS`` = 6, and the broadcast rounds it to 4 x 3 x 2 x 8 = 192 coefficient bits. A tap-store row holds one
half-set, so the store needs ceil(56 x 6 / 46) = 8 macros side by side.

The lane's counts at synthesis are given below. The first synthesis was of the lane RTL of commit 4baeccb,
before the lane's rework. The second is of the lane RTL of commit bc4b733, whose y output has no CMA error. Each
synthesis ran as the flow's does, with ``TAPS`` set in the package or in a copy of it.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Lane RTL
     - Cells
     - Cell area
   * - 8
     - commit 4baeccb
     - 33,793
     - 4,014 um2
   * - 6
     - commit 4baeccb
     - 26,393
     - 3,104 um2
   * - 8
     - commit bc4b733
     - 25,935
     - 3,267 um2
   * - 6
     - commit bc4b733
     - 20,777
     - 2,593 um2
   * - planned
     -
     - 24,000
     - about 3,600 um2

At the first synthesis ``TAPS`` = 6 came nearest, and as the smallest value allowed it left the lane 10% above
the plan, so the lane's planned size was corrected to about 26,400 cells. The reworked lane is smaller, and the
plan's sizes are placed cells, so both values were taken through placement with the flow's own settings (the
lane through detailed placement, and at ``TAPS`` = 8 the top too, on the placed lane's early views, in a scratch
copy with ``TAPS`` set in the package). The final counts at 8 taps are estimated from those at 6 by the ratio of
final to placed cells, which is 1.076 for the lane and 1.253 for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``TAPS`` = 6
     - ``TAPS`` = 8
     - Plan
   * - lane, synthesized
     - 20,777
     - 25,935
     -
   * - lane, placed
     - 20,683
     - 25,889
     - 24,000
   * - lane, final
     - 22,259
     - about 27,900
     -
   * - top, placed
     - 40,091
     - 51,806
     - 16,000
   * - bank (eight lanes and the top), placed
     - 205,555
     - 258,918
     - about 208,000
   * - tap-store macros
     - 8
     - 10
     - 10
   * - die
     - 367.2 x 183.6 um
     - 401.76 x 200.88 um
     -

By placed cells a lane comes nearer the plan with 8 taps (8% above) than with 6 (14% below), but the bank comes
nearer with 6 (1% below, against 24% above with 8), because the top grows with ``TAPS`` as well: its tap hold,
tap feed and sample feed widen with the half-set. The design is built with ``TAPS`` = 6, which keeps the bank at
its planned size, needs eight tap-store macros instead of ten and a smaller die, and gives the same throughput,
since throughput does not depend on ``TAPS``. The lane's cells are smaller than the plan assumed, so its area
stays below the planned 3,600 um2 at either value, and the outline derivation uses the measured area.

The top's planned size is corrected to about 38,800 cells, which is what it synthesizes to (38,835 cells with
10,929 flops), against the 16,000 that the plan gave it. About two thirds of the top (25,233 cells) is the update
engine. The engine holds each visit's taps from the tap read until the chosen lane's error returns in cycle 11,
and a new visit starts every two cycles, so 11 half-sets of 336 bits are held at once (six stages for half A and
five for half B). That is 336 x 11 = 3,696 flops at ``TAPS`` = 6, and 4,928 with eight taps. The engine's tap
updater makes the new taps of one half-set a cycle, with one update unit for each of the 12 taps of a half-set
(4 paths x 3 taps). Each unit is 1,175 cells, so the updater is 14,100 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Source
   * - lane, each
     - 20,777
     - lane RTL of commit bc4b733, ``TAPS`` = 6
   * - eight lanes
     - 166,216
     -
   * - top (spine)
     - 38,835
     - top RTL of commit 0620f00
   * - bank
     - 205,051
     -

The sign-off configuration sets each level's ``cells`` to twice the plan's first estimate, 48,000 for the lane
and 32,000 for the top. This is a ceiling and not the planned size. Synthesis settings alone can move a count by
about half, and the sign-off size check allows up to 1.5 times the ceiling (72,000 and 48,000 cells), which both
levels meet.

Nothing is padded and no function is cut.

RTL freeze
----------

The RTL is frozen at commit 0620f00, the last commit that changed ``rtl/`` before the changes listed below. Both
levels were taken from that RTL through scan, clock trees, routing and GDS, and each had a whole sign-off run (see
``runs/runs.rst``). Coverage of lines and branches is checked in CI from here on. An RTL change after the freeze
needs a reason from a report, a review or a failing test, and it is listed in this section with that reason.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Covered by
   * - The y instance of the lane's error unit computes the DD error only, and ``err_y`` carries the zero code
       in CMA mode. ``sym_y`` and the DD error are unchanged (commit bc4b733).
     - In CMA mode the update engine writes the y-output taps as the counterpart of the new x-output taps (second
       review case S1) and never reads ``err_y``. The y output's CMA error had no consumer, so it was logic in
       all eight lanes that served no function.
     - lane bench ``tests/lane/mimo_lane_tb.sv`` at ``TAPS`` 6, 8 and 10, and the model test of the lane's
       errors. The bank's vectors did not change, since no bank output depended on that error.
   * - Every right-shifted term of the tap update rounds toward zero in place of the floor, in all four paths,
       both terms of each component and both modes. The tap updater adds each term's round bit as a carry
       into its component's adder, and the update loop keeps its 16 cycles.
     - With the floor, every tap component moves by about -1 a visit whatever the error is. In the model, a
       QPSK channel that needs no equalization, adapted in DD at step exponent 10 from the centre spike, drew
       the centre taps of xx and yy to about (2320, -1480) and those of xy and yx to about (-1480, -1460) in
       2000 visits, and in the last 200 visits 1,123 and 1,113 of each output's 1,600 decisions were wrong.
       With the rounding toward zero the taps stay at the spike and no decision is wrong.
     - the bench run ``rotation``, whose first part is that channel on subcarrier 2 (taps at the spike and no
       wrong decision, in the model at ``TAPS`` 6 and 10), and the updater's own test ``tests/adapt``.
